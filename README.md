# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL was frozen at commit e0aa8c7; commits 076931c, e3d5f61 and ea5bb0e changed top-level units after the freeze, each for a sign-off report of the top (records 015 and 016), and commit eafb878 changed `level_seq` for the partition's `rtl` report (record 018). Partition figures come from `signoff run signoff/fit_part.toml --record` (whole, every mode) at commit b5d717f on run part-10 after its ECO round of commit f459279 (RTL of eafb878, flow of 4f2d22a, records 018 and 019), which ended `SIGNOFF PASS`. Top figures come from run top-11 (record 020: `make eco-top` on the flow files of commit 17893b5 with the ECO stage of 65e8921, RTL of ea5bb0e, on part-10's views, mended for on-chip variation by commit eab64ac during its global route) with `signoff run signoff/fit_top.toml --only electrical,slack` on its hand-off (the files of commit 65e8921, the port-buffer pending row already taken out), and where a row says so from run top-10 (`make eco-top` on the flow of b4326b6, record 019) and `signoff run signoff/fit_top.toml --record` at commit c4cd80e with every check but `mutants` and `drc`, and `drc` in a run of its own. `mutants` passed in CI at commit eab64ac. Flat timing is the own script on top-10 and part-10 (record 020). Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` +35.2 ps in sign-off (part-9: -3.7 ps); `fit_top` top-11 -52.6 ps after its two ECO rounds in the flow's final report and in `signoff run --only electrical,slack` (-82.5 ps after the first, -125.6 ps before them; flat timing across both levels -52.1 ps in `func` on the hand-off), on the partition views mended for on-chip variation, the worst at `u_part7`'s `resp_data` and `desc_data` pins; the 1.25 ns ring return bound met (+0.4 ps); top-10 +1.2 ps in sign-off on the views before the mend, where flat timing across both levels read -32.4 ps in `func` and `bist` and the mended views -40.3 ps | top-11, part-10, top-10 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +8.3 ps in sign-off after the ECO round's seven threshold swaps; `fit_top` top-11 +14.6 ps in `signoff run --only electrical,slack` on its hand-off (+11.6 ps in the flow's final report); top-10 +12.1 ps in sign-off, and flat timing +10.9 ps at the fast corner and +26.4 ps at the slow one in `func` (`shift` +2.7 ps at the fast corner) | top-11, part-10, top-10 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` top-11 0 after routing and after each ECO round, `drc` and `lvs` not run on it; top-10 0, sign-off `drc` (its own run) and `lvs` pass | part-10, top-11, top-10 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 358.2 ps in the partition, into `u_crd0` (own SRAM script on the sign-off exports; part-9: 430.0 ps) | part-10 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` 0.32% on part-9, and sign-off `ir` passes on part-10; `fit_top` 0.88% on top-10, power fed at the bump array (not run on top-11, whose bump list is generated again for the wider die) | part-9, part-10, top-10 |
| cells per partition | about 24,000 | 50,312 at synthesis, `CONTEXTS` = 4 (part-9: 49,888); sign-off `size` passes | part-10 |
| partition utilization | 52% on the final partition | 51.2% (8,592 um2 of cells in the free core of 105 x 210 um, floorplan check) | part-10 |
| top outline | about 3.5:1 | 921.6 x 260.1 um (3.54:1) from top-11 on, with edge rows for the chain port buffers; floorplan check passes on its placed top (top-10: 911.2 x 260.1 um) | top-11 |
| channels | at most 12 um | 9.624 um | top-11 |
| SLVT share | at most 32% | `fit_part` 11.9%, `fit_top` 9.1% (own script; top-10 and top-11's first ECO round) | part-10, top-11 |
| scan chains | at most 800 flops, within 10% | 103 chains of 720 to 763 flops through both levels (96 partition chains, 7 of the top of 762 to 763), 74,571 flops (own chain script on top-10; the top's floorplan check on top-11's placed top reads the same); the scan shift simulation through all 103 chains on top-11's routed netlist before its ECO rounds and part-10's: 11,537 bits, 0 mismatches | top-11, part-10, top-10 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | part-9, top-8 |
| sustained rate | at least 7.2 coordinates a cycle | 7.5 (partition and top runs) | part-9, top-8 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27% on part-9's RTL, and sign-off `coverage` passes on eafb878's; `fit_top` 99.91% / 99.40% | part-9, part-10, top-9 |
| mutants | the limits' bar | `fit_part` and `fit_top` pass (`signoff run --only ...,mutants` in CI at commit eab64ac; earlier `fit_top` 26 of 30, bar 26, and 15 of 20 in control logic) | eab64ac |
| partition power | | 36.1 mW (sign-off `power`); 302.1 mW for the top with its eight partitions | part-10, top-10 |

## Status

The block is not signed off. `fit_part` (run part-10 after its ECO round) is signed off: its whole `--record` run at commit b5d717f ends `SIGNOFF PASS fit_part` with 27 checks passing (setup +35.2 ps, hold +8.3 ps). `fit_top` is not: run top-11, the first top with a buffer at every chain port and on the partition views mended for on-chip variation, misses setup by 52.6 ps after its two ECO rounds (flow's final report) on the strip-long response and descriptor broadcasts into `u_part7` (record 020).

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7 with the top-level changes of 076931c, e3d5f61 and ea5bb0e and the `level_seq` change of eafb878, and a testbench of twelve runs plus the long-fiber run, passing on the RTL of both levels and in `gatesim` on the final netlists of part-10 and top-10. The mutants of both levels meet the bar (CI at eab64ac).
- `fit_part`: routed clean at 105 x 210 um (run part-10, record 018), and signed off after the ECO round of record 019.
- The ECO stage of both levels (`make eco-part`, `make eco-top`): repairs on the final stage's extracted parasitics, hold by threshold swaps ahead of the incremental global route, no detailed route when no net changed, a guard against RSZ-0074, a check that every signal net has its wires (`make check-eco-wires-fails`, in CI), and now a buffer halfway on each net whose loads are over their slew limit on the extracted wires, and the supplies of do-not-touch cells joined. On top-11 the first round split the two nets over their limit (433.5 and 326.8 ps) and left none.
- Partition views (record 020): `write_timing_model` leaves the SDC's derates out of its check arcs, so the top read the partitions' inputs about 40 ps better than flat timing. The view script now adds each input's derate effect to its setup and hold arcs; on top-10 the mended views read -40.3 ps at the slow corner where flat timing reads -32.4 ps (before: +1.5 ps), and hold within 3 ps of flat timing at both corners.
- `fit_top` electrical (record 020): the die is 921.6 um wide, edge rows beside `u_part0` and `u_part7` hold one buffer for each of the 192 chain ports, and the ECO round splits nets over their slew limit. `signoff run signoff/fit_top.toml --only electrical,slack` on top-11's hand-off passes every `electrical` item (no pin over its slew limit, a buffer at every port); both pending rows are gone.
- Flat timing of top-10 read again (record 020): record 019's `func` figures (-130.0 ps setup, -37.1 and -10.2 ps hold) came from another top export left by a stopped sign-off run. On top-10's own export: setup -32.4 ps in `func` and `bist` at the slow corner, met at the fast one; hold met in every mode and corner (worst +2.7 ps, `shift` at the fast corner). The script now names its inputs by SHA-256.
- The own scripts: floorplan of both levels (22 items on part-10; 29 on top-11's placed top and on its first ECO round, among them the new edge-row items, seen to fail on the database before the tap step), chains (103 chains of 720 to 763 flops), SLVT (11.9% and 9.1% on part-10 and top-10), SRAM paths (worst 358.2 ps), ring ports pass. The scan shift simulation (103 chains, 11,537 bits, 0 mismatches) and the four-state reset simulation (184 samples of 15 control outputs, none unknown) pass on top-11's routed netlist before its ECO rounds with part-10's.
- CI: a clean clone of commit 507bcbb passed `.ci/run` with an empty HOME in 31.7 minutes on this machine (mutants of both levels pass there), and one of eab64ac in 31.9 minutes beside run top-11; the later commits change only documents.

Open:

- `fit_top` setup (top-11): -52.6 ps after both ECO rounds on `u_part7`'s `resp_data` and `desc_data` pins (pending row). Each round estimated +20.1 ps on its changed nets' placement estimates, and the routed wires read 102.6 and 72.7 ps less. With the mended views these broadcasts need about 40 ps more than top-10 had. Flat timing puts 288 ps of the worst path in the partition's own input hold buffers, which its input budgets (a minimum delay of zero from the mean clock arrival) call for although the top launches these inputs a strip away; a minimum budget that follows the top's paths would free most of them, but needs the partition rebuilt. A register stage on the east half of the broadcasts is the other lever. Neither is done.
- `fit_top` sign-off on top-11 has not run whole: only `--only electrical,slack` on the hand-off (setup -52.6 ps, hold +14.6 ps; `slack` 58 of 60 items) and probes of earlier stages. `drc`, `lvs`, `ir`, `power`, `gatesim` and the rest were last run on top-10, and `mutants` in CI. `drc`, `lvs`, `ir`, `power` and the rest were last run on top-10.
- Flat timing on top-11 ran only in `func` at the slow corner: -52.1 ps setup and +26.4 ps hold on the hand-off (-68.3 ps after the first round), within 1 ps of the mended views; the other modes and corners did not run. On top-10 it misses setup by 32.4 ps (above).
- The views were mended and written again by running the view script directly, and top-11 read the mended views only from its detailed route on. `make` would rebuild the partition from its clock tree (the flow's SRAM hold uncertainty came after part-10) and the top from synthesis (new views); neither rebuild nor `make signoff` end to end has run.
- The top's post-route slew repair on top-11 took 3,429 s against 421 s on top-10, with a full detailed placement after almost every inserted buffer; the cause is not found.
- Why the partition's ECO rounds with hold buffers did not converge in the detailed router (records 017 and 018) is not found; the partition's round now needs no detailed route.
- Weaknesses: the `level_seq` model took 374 s on four threads; the eight port maps of `fit_top` repeat; the ECO round times changed nets on placement estimates, which read 19 to 27 ps more setup slack than the routed wires on top-10 and 73 to 103 ps more on top-11's rounds; hold swaps skip do-not-touch scan muxes; the mended views time every data input at an 80 ps edge and read 8 ps more pessimistic than flat timing on top-10's worst path.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every level; read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, and the Debian package `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | three parts side by side: `signoff run --only lock,design,bench,coverage,mutants` on each level, and the partition and the top through placement with their floorplan checks, a deliberate failure of one, and `signoff run --early` on each placed level |
| `make synth-part floorplan-part place-part` | the partition flow, one stage at a time (four threads); a stage reruns when its inputs' content changes |
| `make cts-part grt-part route-part final-part eco-part` | the partition back end to GDS (eight threads); `eco-part` repairs the routed partition in the flow variant `eco`, whose results are the hand-off |
| `make views-placed-part`, `make views-cts-part`, `make views-part` | the partition's abstract and timing views from the placed, clock-tree and routed databases, each corner in its own session |
| `make synth-top floorplan-top place-top` | the top flow, with the partition as a macro |
| `make cts-top grt-top route-top final-top eco-top views-top` | the top back end to GDS, two ECO rounds (variants `eco1` and `eco`) and its hand-off views (eight threads), on the routed partition's views |
| `make signoff-part`, `make signoff-top` | the whole `signoff run` of each level (hours; outside CI) |
| `make checks`, `make checks-fail` | the own scripts on the sign-off exports (flat timing, SRAM paths, partition ring ports, floorplan and utilization, SLVT share, chains), and each of them once on a bad input |
| `make signoff` | every level to GDS, both whole sign-off runs and the own scripts |
| `make check-floorplan-part check-floorplan-top` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi models of the refill links and the block states (outside CI) |
| `python3 model/refmodel.py` | regenerates the bench cases in tests/cases |
| `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` | the scan shift simulation and the four-state reset simulation |
| `scripts/layout_png.sh LEVEL ODB PNG` | a picture of a placed or routed level |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files. `runs/signoff.csv` is written by `signoff run ... --record` on each level, and the `record` check compares later runs with it.
