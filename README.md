# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL was frozen at commit e0aa8c7; commits 076931c, e3d5f61 and ea5bb0e changed top-level units after the freeze, each for a sign-off report of the top (records 015 and 016), and commit eafb878 changed `level_seq` for the partition's `rtl` report (record 018). Partition figures come from `signoff run signoff/fit_part.toml --record` (whole, every mode) at commit 5040cc6 on the routed partition of run part-10 (RTL of eafb878, flow of 4f2d22a, which the ECO stage passed on unchanged, record 018). Top figures come from run top-9 (flow of commit 802813e, RTL of ea5bb0e, on part-9's layout with the views of commit 4a18fb4, record 017) and `signoff run signoff/fit_top.toml --record` at commit 6e6a595 with every check but `mutants` and `drc`; `drc` ran in a run of its own, which passed, and `mutants` with the bench of commit 6e6a595. The top has not been rebuilt on part-10. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` +35.2 ps in sign-off (part-9: -3.7 ps); `fit_top` -70.5 ps in sign-off (`func` and `bist`, 92 endpoints, the worst at `u_part7`'s pins; top-8: -59.7 ps on 26 against views with ideal input edges); flat timing across both levels -94.7 ps in `func` and `bist` (top-8: -176.0 ps), met in `shift` and at the fast corner | part-10, top-9 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +8.3 ps in sign-off after the ECO round's seven threshold swaps (before it: -0.9 ps on `u_crd0`'s write enable, where the flow's SRAM pins lacked the hold uncertainty); `fit_top` +4.3 ps in sign-off, met in every mode and corner; flat timing -10.6 ps at the slow corner in `func` and `bist` on ring data into `u_part0`, met at the fast corner | part-10, top-9 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` 0, sign-off `drc` (its own run) and `lvs` pass | part-10, top-9 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 358.2 ps in the partition, into `u_crd0` (own SRAM script on the sign-off exports; part-9: 430.0 ps) | part-10 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` 0.32% on part-9, and sign-off `ir` passes on part-10; `fit_top` 0.91%, power fed at the bump array | part-9, part-10, top-9 |
| cells per partition | about 24,000 | 50,312 at synthesis, `CONTEXTS` = 4 (part-9: 49,888); sign-off `size` passes | part-10 |
| partition utilization | 52% on the final partition | 51.2% (8,592 um2 of cells in the free core of 105 x 210 um, floorplan check) | part-10 |
| top outline | about 3.5:1 | 911.2 x 260.1 um (3.50:1), floorplan check passes on the routed top | top-9 |
| channels | at most 12 um | 9.624 um | top-9 |
| SLVT share | at most 32% | `fit_part` 11.9%, `fit_top` 9.1% (own script) | part-10, top-9 |
| scan chains | at most 800 flops, within 10% | 103 chains of 720 to 763 flops through both levels (96 partition chains, 7 of the top of 762 to 763), 74,571 flops (own chain script on top-9); every chain shifted in the scan shift simulation on top-8's final netlists, which has not run on top-9 | part-9, top-9 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | part-9, top-8 |
| sustained rate | at least 7.2 coordinates a cycle | 7.5 (partition and top runs) | part-9, top-8 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27% on part-9's RTL, and sign-off `coverage` passes on eafb878's; `fit_top` 99.91% / 99.40% | part-9, part-10, top-9 |
| mutants | the limits' bar | `fit_part` pass (26 of 30 on part-9, and pass again on eafb878's RTL), `fit_top` 26 of 30 (bar 26), 15 of 20 in control logic, and pass again on eafb878's RTL | part-9, part-10, 6e6a595 |
| partition power | | 36.1 mW (sign-off `power`); 301.8 mW for the top with its eight partitions of part-9 | part-10, top-9 |

## Status

The block is not signed off. `fit_part` (run part-10) ends `SIGNOFF OPEN` in its whole `--record` run at commit 5040cc6: 26 checks pass and hold is open on its pending row, -0.9 ps at the fast corner on one SRAM write enable. `fit_top` (run top-9, built on part-9) ends with 24 checks passing in its `--record` run, `drc` passing in its own run and `mutants` at the bar; `slack`, `electrical` and `levels` are open on pending rows. The top has not been rebuilt on part-10. Flat timing across both levels (on top-9 and part-9) misses setup by 94.7 ps and hold by 10.6 ps at the slow corner in `func` and `bist`.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7 with the top-level changes of 076931c, e3d5f61 and ea5bb0e and the `level_seq` change of eafb878, and a testbench of twelve runs plus the long-fiber run, passing on the RTL of both levels and in `gatesim` on the partition netlist of part-10 and the top netlist of top-9. The top's mutants meet the bar (26 of 30).
- The partition at 105 x 210 um, routed clean (run part-10, record 018). Sign-off's `rtl` (every register equal to the RTL), `clocks` (the clock slew limit, after the long clock leaves were split) and setup (+35.2 ps) now pass, and the partition's scan lockups on ring registers are listed under their new names.
- An ECO stage on the routed databases of both levels (`make eco-part`, `make eco-top`), which repairs on the final stage's own extracted parasitics and hands its result to a flow variant's final stage. On a copy of top-9 one round took setup from -70.5 to -43.6 ps and hold from +3.8 to +10.4 ps, and routed clean in 52 minutes (record 018).
- The top routed to GDS with no violations on the routed partition's views, with its hand-off views, and hold met in sign-off in every mode and corner (run top-9, record 017).
- The own scripts on the exports of part-9 and top-9: floorplan (both levels), chains, SLVT, SRAM paths and ring ports pass, and flat timing runs in every mode and corner (`make check-flat-timing`). Each script was seen to fail on a bad input in earlier records. On part-10's sign-off exports, the SRAM paths (worst 358.2 ps), the partition's floorplan and utilization (22 items, 51.2%) and its SLVT share (11.9%) pass; its ring ports pass (4 items); flat timing and the chains have not run on part-10.
- CI: a clean clone of commit 2ffd9eb passed `.ci/run` with an empty HOME in 34.9 minutes on this machine, with no other run beside it; the later commit changes only this README line. On the RTL of eafb878, `signoff run --only lock,design,bench,coverage,mutants` passed on `fit_top`, as did the whole run on `fit_part`.

Open:

- Why the partition's ECO rounds with hold buffers did not converge in the detailed router (records 017 and 018) is not found; the partition's round now needs no detailed route. The flow's constraints still give the SRAM clock pins no hold uncertainty (record 019); the partition's ECO round adds it in its own session.
- The top on part-10: `make eco-top` (two rounds) and the top's sign-off on part-10's views have not run. Its second round's guard against RSZ-0074 has not run either. Until then the top's figures are top-9's on part-9.
- `fit_top` setup (signoff/pending): -70.5 ps on 92 endpoints, all of the worst at `u_part7`'s pins; the broadcast registers of `resp_fanout` and `desc_steer` sit in the west half of the strip. One ECO round took it to -43.6 ps on a copy of top-9; placing those registers near the middle of the strip is the other change.
- Flat timing: setup -94.7 ps on the same paths, and hold -10.6 ps on ring data from `u_ring_node` into `u_part0` at the slow corner, where the views read +16.6 ps. The top's ECO round repairs ring-clock hold with 40 ps of uncertainty for it; the cause of the gap is not found.
- `fit_top` electrical: on top-9, 77 partition `scan_in` pins over the views' 80 ps limit (part-10's views no longer set a limit on scan inputs), one `resp_data` pin at 89.9 ps and one pin at 341.0 ps against 320 ps; the 192 partition chain ports have no port buffers, since the 1.9 um edge margins hold no rows.
- `fit_top` levels: it takes only a partition report that passes.
- `make signoff` end to end has not run; its steps ran one by one. The scan shift and four-state reset simulations have not run on the final netlists of part-10 and top-9.
- Weaknesses: the `level_seq` model took 374 s on four threads; the eight port maps of `fit_top` repeat; the top-9 netlist holds 6,034 hold buffers and 10,475 repeaters; the ECO round times changed nets on placement estimates, which read 64 ps more setup slack than the routed wires on top-9.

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
