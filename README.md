# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL was frozen at commit e0aa8c7; commits 076931c, e3d5f61 and ea5bb0e changed top-level units after the freeze, each for a sign-off report of the top (records 015 and 016), and commit eafb878 changed `level_seq` for the partition's `rtl` report (record 018). Partition figures come from `signoff run signoff/fit_part.toml --record` (whole, every mode) at commit b5d717f on run part-10 after its ECO round of commit f459279 (RTL of eafb878, flow of 4f2d22a, records 018 and 019), which ended `SIGNOFF PASS`. Top figures come from run top-10 (`make eco-top` on the flow of b4326b6 with the ECO stage of f459279, RTL of ea5bb0e, on part-10's views, record 019) and `signoff run signoff/fit_top.toml --record` at commit c4cd80e with every check but `mutants` and `drc`, and `drc` in a run of its own; `mutants` ran with the bench of commit 6e6a595. Flat timing is the own script on top-10 and part-10. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` +35.2 ps in sign-off (part-9: -3.7 ps); `fit_top` +1.2 ps in sign-off after two ECO rounds (-57.0 ps before them; top-9: -70.5 ps), the worst at `u_part7`'s pins; flat timing across both levels -130.0 ps in `func` and -32.4 ps in `bist` (top-9: -94.7 ps), met at the fast corner | part-10, top-10 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +8.3 ps in sign-off after the ECO round's seven threshold swaps (before it: -0.9 ps on `u_crd0`'s write enable, where the flow's SRAM pins lacked the hold uncertainty); `fit_top` +12.1 ps in sign-off, met in every mode and corner; flat timing -37.1 ps at the slow corner and -10.2 ps at the fast one in `func`, on ring data from `u_ring_node` into `u_part0` (top-9: -10.6 ps), met in `bist` and `shift` at the fast corner | part-10, top-10 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` 0, sign-off `drc` (its own run) and `lvs` pass | part-10, top-10 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 358.2 ps in the partition, into `u_crd0` (own SRAM script on the sign-off exports; part-9: 430.0 ps) | part-10 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` 0.32% on part-9, and sign-off `ir` passes on part-10; `fit_top` 0.88%, power fed at the bump array | part-9, part-10, top-10 |
| cells per partition | about 24,000 | 50,312 at synthesis, `CONTEXTS` = 4 (part-9: 49,888); sign-off `size` passes | part-10 |
| partition utilization | 52% on the final partition | 51.2% (8,592 um2 of cells in the free core of 105 x 210 um, floorplan check) | part-10 |
| top outline | about 3.5:1 | 911.2 x 260.1 um (3.50:1), floorplan check passes on the routed top | top-10 |
| channels | at most 12 um | 9.624 um | top-10 |
| SLVT share | at most 32% | `fit_part` 11.9%, `fit_top` 9.1% (own script) | part-10, top-10 |
| scan chains | at most 800 flops, within 10% | 103 chains of 720 to 763 flops through both levels (96 partition chains, 7 of the top of 762 to 763), 74,571 flops (own chain script on top-10); the partition's 96 segments shifted in the scan shift simulation on part-10's final netlist (0 mismatches in 7,090 bits) | part-10, top-10 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | part-9, top-8 |
| sustained rate | at least 7.2 coordinates a cycle | 7.5 (partition and top runs) | part-9, top-8 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27% on part-9's RTL, and sign-off `coverage` passes on eafb878's; `fit_top` 99.91% / 99.40% | part-9, part-10, top-9 |
| mutants | the limits' bar | `fit_part` pass (26 of 30 on part-9, and pass again on eafb878's RTL), `fit_top` 26 of 30 (bar 26), 15 of 20 in control logic, and pass again on eafb878's RTL | part-9, part-10, 6e6a595 |
| partition power | | 36.1 mW (sign-off `power`); 302.1 mW for the top with its eight partitions | part-10, top-10 |

## Status

The block is not signed off. `fit_part` (run part-10 after its ECO round) is signed off: its whole `--record` run at commit b5d717f ends `SIGNOFF PASS fit_part` with 27 checks passing (setup +35.2 ps, hold +8.3 ps). `fit_top` (run top-10, on part-10) ends `SIGNOFF PARTIAL` in its `--record` run at commit c4cd80e with every check but `mutants` and `drc`: 26 checks pass, `slack` among them (setup +1.2 ps, hold +12.1 ps) and `levels` on the passing partition report, and only `electrical` is open on its pending rows (one slew pin and the 192 unbuffered chain ports); `drc` passes in its own run, and `mutants` met the bar on the same RTL (commit 6e6a595). Flat timing across both levels (own script on top-10 and part-10) misses setup by 130.0 ps in `func` and 32.4 ps in `bist` at the slow corner, and hold by 37.1 ps (slow corner) and 10.2 ps (fast corner) in `func` on ring data into `u_part0`; `shift` passes at both corners.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7 with the top-level changes of 076931c, e3d5f61 and ea5bb0e and the `level_seq` change of eafb878, and a testbench of twelve runs plus the long-fiber run, passing on the RTL of both levels and in `gatesim` on the final netlists of part-10 and top-10. The top's mutants meet the bar (26 of 30).
- `fit_part`: routed clean at 105 x 210 um (run part-10, record 018), and signed off after the ECO round of record 019. The hold miss of record 018 (-0.9 ps) came from the flow's constraints, which gave the SRAM clock pins their own setup uncertainty and so no hold uncertainty; seven threshold swaps, which keep every wire, took sign-off's hold to +8.3 ps with no detailed route. The flow's constraints now set that hold uncertainty too.
- The ECO stage of both levels (`make eco-part`, `make eco-top`): repairs on the final stage's extracted parasitics, hold by threshold swaps ahead of the incremental global route, no detailed route when no net changed, a guard against RSZ-0074 (it held one net in top-10's first round), and a check that every signal net has its wires, seen to fail on a bad input (`make check-eco-wires-fails`, in CI).
- `fit_top` rebuilt on part-10's views (run top-10, record 019): routed clean, and two ECO rounds took setup from -57.0 ps to +1.2 ps in sign-off; hold +12.1 ps in sign-off; `slack` passes in every mode and corner.
- Partition views: a fault in the view script left an 80 ps limit on the `scan_in` bus; mended, and the views written again from part-10's ECO result.
- The own scripts on part-10 and top-10: floorplan of both levels (22 and 28 items), chains (103 chains of 720 to 763 flops), SLVT (11.9% and 9.1%), SRAM paths (worst 358.2 ps), ring ports (4 items in each mode) pass; flat timing ran in every mode and corner. The partition's scan shift simulation passed on part-10's final netlist, and its two broken runs failed as they must. Each script was seen to fail on a bad input (earlier records; the ECO wire check in record 019).
- CI: a clean clone of commit 040f331 passed `.ci/run` with an empty HOME in 34.0 minutes on this machine, with no other run beside it; the later commit changes only this README line.

Open:

- `fit_top` electrical (signoff/pending): `_26767_/A1` at 338.6 ps against 320 ps at the slow corner in every mode (332 and 330 ps at the other corners), which the ECO rounds left; and the 192 partition chain ports have no port buffers, since the 1.9 um edge margins hold no rows.
- `fit_top` is not signed off: `mutants` was not run on top-10 (it reads only the RTL and bench, which did not change since it met the bar), and `electrical` is open.
- Flat timing (own script, top-10 on part-10): setup -130.0 ps in `func` at the slow corner on descriptor broadcasts from `u_desc_steer` into `u_part7` (the capture clock at `u_part7` 97 ps earlier than the launch, and 251 ps of the partition's own input hold buffers on the path), -32.4 ps in `bist`; hold -37.1 ps (slow) and -10.2 ps (fast) in `func` on ring data from `u_ring_node` into `u_part0`, where the views read the top's hold as met. The gap between the views and flat timing is not explained; the top's ECO repaired ring-clock hold with 40 ps of uncertainty and it was not enough.
- The flow's SRAM hold uncertainty and the view script's fix are committed after part-10 was built, so `make` rebuilds the partition from its clock tree and the top from synthesis; that rebuild has not run. The top's synthesis to clock tree read part-10's views from before its ECO round (up to 0.03 ps different).
- Why the partition's ECO rounds with hold buffers did not converge in the detailed router (records 017 and 018) is not found; the partition's round now needs no detailed route.
- `make signoff` end to end has not run; its steps ran one by one (record 019). The scan shift (103 chains of up to 763 flops, 11,537 bits, 0 mismatches) and the four-state reset simulation (184 samples of 15 control outputs, none unknown) passed on the final netlists of top-10 and part-10, and their broken runs failed as they must.
- Weaknesses: the `level_seq` model took 374 s on four threads; the eight port maps of `fit_top` repeat; the top-10 netlist holds 6,034 hold buffers and 10,502 repeaters (counted by name in the final netlist); the ECO round times changed nets on placement estimates, which read 19 to 27 ps more setup slack than the routed wires on top-10 (round 1: +20.0 estimated, -7.4 routed; round 2: +20.2 and +1.5); hold swaps skip do-not-touch scan muxes.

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
