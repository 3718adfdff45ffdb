# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL is frozen at commit e0aa8c7. Partition figures come from `signoff run signoff/fit_part.toml` (whole, every mode) on the routed partition of run part-8 (flow of commit d76042f, record 012), top figures from run top-5 (flow of commit eb2b140, record 013) and its whole `signoff run signoff/fit_top.toml`, and function figures from the partition's whole run. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` +21.9 ps (sign-off, every mode); `fit_top` -188 ps in sign-off (`func` and `bist`, at `u_part7/ring_out_data[5]`, with the clock-gate enables fed from `resp_tag` and `lane_ready` among 152 endpoints); flat timing across both levels -412 ps | part-8, top-5 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +2.6 ps; `fit_top` -8.5 ps in `func`, -76 ps in `shift` from `scan_en` (sign-off) | part-8, top-5 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` 0, sign-off `drc` and `lvs` pass | part-8, top-5 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 585 ps in the partition (own SRAM script on the sign-off exports) | part-8 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` 0.32%; `fit_top` passes (`ir`, power fed at the bump array) | part-8, top-5 |
| cells per partition | about 24,000 | 50,509 at synthesis, `CONTEXTS` = 4; sign-off `size` passes | part-8 |
| partition utilization | 52% on the final partition | 50.9% (8,553 um2 of cells in the free core of 105 x 210 um, floorplan check) | part-8 |
| top outline | about 3.5:1 | 911.2 x 260.1 um (3.50:1), floorplan check passes on the routed top | top-5 |
| channels | at most 12 um | 9.624 um | top-5 |
| SLVT share | at most 32% | `fit_part` 13.0%, `fit_top` 1.7% (own script) | part-8, top-5 |
| scan chains | at most 800 flops, within 10% | 103 chains of 712 to 737 flops through both levels (96 partition chains, 7 of the top), 74,246 flops, own chain script on the routed levels | part-8, top-5 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | part-8 |
| sustained rate | at least 7.2 coordinates a cycle | 7.53 | part-8 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27%, `fit_top` 99.90% / 99.29% | part-8, bench of 105e736 |
| mutants | the limits' bar | `fit_part` pass (26 of 30), `fit_top` 24 of 30 against 26 (miss) | part-8, bench of 105e736 |
| partition power | | 36.0 mW (sign-off `power`) | part-8 |

## Status

The block is not signed off. `fit_part` ends `SIGNOFF OPEN`: every failed item stands in signoff/pending. `fit_top` is routed to GDS with no routing violations, and its first whole `signoff run` (commit 652acde) ends `SIGNOFF FAIL` with 22 checks passing, among them `drc`, `lvs`, `rtl`, `equiv`, `gatesim` and `ir`. Of its two failures, `constrained` passes with the constraints of commit 0bb94e8 (`--only` run) and `clocks` now has a pending row, so a whole run of the committed state is still to be made.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7, and a testbench of eleven runs plus the long-fiber run. The bench passes on the RTL and, at `fit_part`, on the synthesized and the final netlist from random starts (`gatesim`).
- The partition at its final outline of 105 x 210 um (derived in the plan from the routed area), routed clean with setup and hold met in sign-off, and a whole `signoff run` on it ending `OPEN` with 24 checks passing, among them `slack`, `drc`, `lvs`, `equiv`, `gatesim`, `ir`, `power` and `crossings`.
- The top routed to GDS on the final partition with no routing violations, after the grid gained M5 and M6 straps in the strip; hold at the partition chain inputs, which the partition now pads itself.
- Scan: chains through both levels within the limits (own chain script on the routed levels), the scan shift simulation through every chain on the placed top and the routed partition, with a broken run that removes only the reset bypass of review fault 9 failing as it must, and the four-state reset simulation on both netlists.
- The own floorplan, SLVT, SRAM and chain scripts run on the routed levels; each is seen to fail on a bad input. A structural item of the chain script proves the cut of the chain links at the partition pins in the top's `func` and `bist` constraints.

Open:

- `fit_part` (signoff/pending): data slew on 28 pins up to 341 ps against 320 ps in `u_level_seq`; clock slew of 81 ps against 60 ps on ten clock pins; `rtl` leaves one register (`u_level_seq.push_buffer_address[0][0]`) unproven, where record 010 left 3,863.
- `fit_top` (record 013, signoff/pending): setup of the clock-gate enables fed from `resp_tag` and `lane_ready` (about -97 ps), and slew on strip-long broadcast nets (up to 728 ps); hold in `shift` from `scan_en`; five strip clock pins at 131.7 ps against 60 ps; the 192 partition chain ports have no port buffers; the top's clock-domain crossings have no `[[crossing]]` entries yet; the top was built on the partition's clock-tree views, and its GDS merges the routed partition. No ECO stage exists yet for the routed databases.
- Flat timing across both levels with the sign-off parasitics ran in five of six mode and corner pairs (func at the fast corner was stopped by the out-of-memory killer): setup -412 ps in `func` and `bist` on a broadcast net into `u_part7`, hold -87 ps in `shift` from `scan_en`, SRAM paths at least 590 ps (record 013).
- `fit_top` mutants: 24 of 30 caught against 26 (signoff/pending, doc/verification.rst section Mutants).
- `make signoff` end to end (every level from a clean checkout) has not run; its parts ran one by one as the records say.
- CI runs the function checks and the layout side by side. A clean clone of commit 197dd2a passed `.ci/run` with an empty HOME in 26 minutes on this machine, above the 20-minute aim.
- Weaknesses: the `level_seq` model took 374 s on four threads, above the five-minute bound; the eight port maps of `fit_top` repeat, since the plan names each instance; the top's clock insertion is about 1.1 ns at the slow corner, and the strip's registers reach it through chains of pad cells (345 in top-5); the clock tree's hold repair at the top adds about 6,200 buffers.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every level; read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, and the Debian package `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | three parts side by side: `signoff run --only lock,design,bench,coverage,mutants` on each level, and the partition and the top through placement with their floorplan checks, a deliberate failure of one, and `signoff run --early` on each placed level |
| `make synth-part floorplan-part place-part` | the partition flow, one stage at a time (four threads); a stage reruns when its inputs' content changes |
| `make cts-part grt-part route-part final-part` | the partition back end to GDS (eight threads) |
| `make views-placed-part`, `make views-cts-part`, `make views-part` | the partition's abstract and timing views from the placed, clock-tree and routed databases, each corner in its own session |
| `make synth-top floorplan-top place-top` | the top flow, with the partition as a macro |
| `make cts-top grt-top route-top final-top views-top` | the top back end to GDS and its hand-off views (eight threads), on the routed partition's views |
| `make signoff-part`, `make signoff-top` | the whole `signoff run` of each level (hours; outside CI) |
| `make checks`, `make checks-fail` | the own scripts on the sign-off exports (flat timing, SRAM paths, floorplan and utilization, SLVT share, chains), and each of them once on a bad input |
| `make signoff` | every level to GDS, both whole sign-off runs and the own scripts |
| `make check-floorplan-part check-floorplan-top` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi models of the refill links and the block states (outside CI) |
| `python3 model/refmodel.py` | regenerates the bench cases in tests/cases |
| `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` | the scan shift simulation and the four-state reset simulation |
| `scripts/layout_png.sh LEVEL ODB PNG` | a picture of a placed or routed level |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files. `runs/signoff.csv` is written by `signoff run ... --record` on each level, and the `record` check compares later runs with it.
