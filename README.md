# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL is frozen at commit e0aa8c7. Partition figures come from `signoff run signoff/fit_part.toml` (whole, every mode) on the routed partition of run part-8 (flow of commit d76042f, record 012), top figures from run top-6 (flow of commit 663bbf5, record 014) and its whole `signoff run signoff/fit_top.toml` at commit 7b8f0f2, except where a row names top-5 (record 013), and function figures from the partition's whole run. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` +21.9 ps (sign-off, every mode); `fit_top` -83.5 ps in sign-off (`func`, `resp_tag` into the response buffer's entries, 2,529 endpoints; -81.3 ps in `bist` on the response broadcast into `u_part7`); flat timing across both levels -412 ps on top-5, not run on top-6 | part-8, top-6 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +2.6 ps; `fit_top` -14.3 ps at the fast corner on `u_resp_fanout.older[1]` (10 endpoints), output hold -7.6 ps on three ring ports in `shift` (sign-off) | part-8, top-6 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` 0, sign-off `drc` and `lvs` pass | part-8, top-6 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 585 ps in the partition (own SRAM script on the sign-off exports) | part-8 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` 0.32%; `fit_top` passes (`ir`, power fed at the bump array) | part-8, top-6 |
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

The block is not signed off. `fit_part` ends `SIGNOFF OPEN` (run part-8). `fit_top`, rebuilt on the routed partition's views (run top-6, record 014), ends `SIGNOFF OPEN` in a whole run at commit 7b8f0f2: 25 checks pass, among them `drc`, `lvs`, `rtl`, `equiv`, `gatesim`, `crossings`, `clocks`, `constrained`, `exceptions` and `ir`, and every failed item stands in signoff/pending.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7, and a testbench of eleven runs plus the long-fiber run, passing on the RTL and on both levels' netlists (`gatesim`).
- The partition at 105 x 210 um, routed clean with setup and hold met in sign-off (record 012).
- The top routed to GDS with no violations on the routed partition's views, with its hand-off views (`make views-top`); its clock-domain crossings listed and passing; the shift hold misses from `scan_en`, the partition-view ring path, the clock slew and capacitance misses of top-5 gone (record 014).
- The own ring port check (`make check-ring-ports`), which shows on the partition's netlist that no path joins `core_clk` to a ring port in `func` and `bist`, behind the top's bound on those pairs; it fails as it must without the `test_mode` case analysis (`make checks-fail-ring`).
- Scan chains, scan shift simulation, reset x-check and the floorplan, SLVT, SRAM and chain scripts ran on the routed levels of records 012 and 013, each seen to fail on a bad input.
- CI: a clean clone of commit 663bbf5 passed `.ci/run` with an empty HOME in 26 minutes on this machine, above the 20-minute aim; later commits change constraints and documents only, and the early run of the top on those constraints passes.

Open:

- `fit_top` setup and hold (signoff/pending): the response buffer's entries take `resp_tag`'s decode through enable muxes and miss by up to 83.5 ps on 2,529 endpoints; the broadcasts into `u_part6` and `u_part7` miss by up to 81 ps; the top's clock insertion is about 1.3 ns, so the 5% derates take about 130 ps of every port path; hold -14.3 ps, output hold -7.6 ps.
- `fit_top` electrical: 65 slew misses up to 385 ps on response broadcast repeaters; the 192 partition chain ports have no port buffers, since the 1.9 um edge margins hold no rows.
- No ECO stage on the routed databases: a trial on top-5 did not converge in the detailed router (record 014).
- `fit_part` (signoff/pending): data slew on 28 pins up to 341 ps in `u_level_seq`; clock slew of 81 ps on the ten loads of one leaf that also drives two SRAM clock pins; one `rtl` register, most likely a merge of two registers into it.
- Not run on top-6: flat timing across both levels, the chain, SLVT and floorplan scripts on the final top, and the scan shift simulation on its final netlist (last figures from top-5, record 013, where flat timing was -412 ps and func at the fast corner was not run). `make signoff` end to end has not run.
- `fit_top` mutants: 24 of 30 caught against 26.
- Weaknesses: the `level_seq` model took 374 s on four threads; the eight port maps of `fit_top` repeat; the global-route hold repair of the top took 36 minutes on the response buffer.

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
| `make checks`, `make checks-fail` | the own scripts on the sign-off exports (flat timing, SRAM paths, partition ring ports, floorplan and utilization, SLVT share, chains), and each of them once on a bad input |
| `make signoff` | every level to GDS, both whole sign-off runs and the own scripts |
| `make check-floorplan-part check-floorplan-top` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi models of the refill links and the block states (outside CI) |
| `python3 model/refmodel.py` | regenerates the bench cases in tests/cases |
| `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` | the scan shift simulation and the four-state reset simulation |
| `scripts/layout_png.sh LEVEL ODB PNG` | a picture of a placed or routed level |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files. `runs/signoff.csv` is written by `signoff run ... --record` on each level, and the `record` check compares later runs with it.
