# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL was frozen at commit e0aa8c7; commits 076931c, e3d5f61 and ea5bb0e changed top-level units after the freeze, each for a sign-off report of the top (records 015 and 016). Partition figures come from `signoff run signoff/fit_part.toml --record` (whole, every mode) on the routed partition of run part-9 (flow of commit 7b8f0f2, record 016). Top figures come from run top-8 (flow of commit b294158, RTL of ea5bb0e, on part-9's views, record 016) and `signoff run signoff/fit_top.toml` on the working tree of commit b74d93f (the design, constraints and flow of this commit) with every check but `mutants` and `drc`; `mutants` ran alone on the same RTL and `drc` in a run of its own, which passed. Function figures come from those runs. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` -3.7 ps in sign-off (`func` and `bist`, 4 endpoints in `u_crd_reader`); `fit_top` -59.7 ps in sign-off (`func` and `bist`, 26 endpoints, the five worst on `u_part7`'s `desc_data` pins; top-7: -62.6 ps on 283); flat timing across both levels reported -176.0 ps at the slow corner in `func` before it was stopped out of memory (top-7: -141.7 ps) | part-9, top-8 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +4.9 ps; `fit_top` +6.9 ps in sign-off, met in every mode and corner (top-7: -3.3 ps); flat timing reported -13.9 ps at the slow corner in `func` before it was stopped | part-9, top-8 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` 0, sign-off `drc` (its own run) and `lvs` pass | part-9, top-8 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 430.0 ps in the partition (own SRAM script on the sign-off exports) | part-9 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` 0.32%; `fit_top` 0.91% (VDD) and 0.88% (VSS), power fed at the bump array | part-9, top-8 |
| cells per partition | about 24,000 | 49,888 at synthesis, `CONTEXTS` = 4; sign-off `size` passes (45,775 cells, buffers and ties aside) | part-9 |
| partition utilization | 52% on the final partition | 51.1% (8,588 um2 of cells in the free core of 105 x 210 um, floorplan check) | part-9 |
| top outline | about 3.5:1 | 911.2 x 260.1 um (3.50:1), floorplan check passes on the routed top | top-8 |
| channels | at most 12 um | 9.624 um | top-8 |
| SLVT share | at most 32% | `fit_part` 11.7%, `fit_top` 0.7% (own script) | part-9, top-8 |
| scan chains | at most 800 flops, within 10% | 103 chains of 720 to 763 flops through both levels (96 partition chains, 7 of the top of 762 to 763), 74,571 flops (own chain script); every chain shifts in the scan shift simulation on the final netlists | part-9, top-8 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | part-9, top-8 |
| sustained rate | at least 7.2 coordinates a cycle | 7.5 (partition and top runs) | part-9, top-8 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27%, `fit_top` 99.91% / 99.40% | part-9, top-8 |
| mutants | the limits' bar | `fit_part` pass (26 of 30), `fit_top` 24 of 30 against 26 (miss) | part-9, ea5bb0e |
| partition power | | 36.0 mW (sign-off `power`) | part-9 |

## Status

The block is not signed off. `fit_part` ends `SIGNOFF FAIL` in its whole run of part-9 (22 checks pass), on two items that are new to that run and now stand as a pending row and a listed crossing; with them, `--only slack,electrical,crossings,clocks` ends open. `fit_top` (run top-8) ended `SIGNOFF FAIL` with 24 checks passing and `drc` passing in its own run. It failed `slack` also on a pending row for hold that had nothing left to cover (the row is gone), and `record` because the figures moved from top-7's; `levels` was open on the partition's report, which said `FAIL`. A second partition run and a `--record` run of the top were still running when this README was written, so neither has a result here and runs/signoff.csv keeps top-7's figures for the top.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7 with the top-level changes of 076931c, e3d5f61 and ea5bb0e, and a testbench of eleven runs plus the long-fiber run, passing on the RTL and on both levels' netlists (`gatesim`). Assertions in `desc_steer` and `resp_fanout` fail a run in which a partition refuses an offer; each was seen to fail on a copy without the two-cycle offer rule.
- The partition at 105 x 210 um, routed clean, with its data slew misses gone and its SRAM clock pins on leaves of their own (record 016).
- The top routed to GDS with no violations on the routed partition's views, with its hand-off views (`make views-top`); the partitions' readies registered, so no failing path starts at one, setup misses down from 283 endpoints to 26, hold met, slew misses down from 8 to 1 (record 016).
- The own ring port check (`make check-ring-ports`), which shows on the partition's netlist (part-9) that no path joins `core_clk` to a ring port in `func` and `bist`, behind the top's bound on those pairs; it fails as it must without the `test_mode` case analysis (`make checks-fail-ring`).
- The own scripts on the exports of part-9 and top-8: floorplan (both levels), chains, SLVT, SRAM paths and ring ports pass; the scan shift simulation on the final netlists shifts all 103 chains. Each script was seen to fail on a bad input in earlier records.
- CI: a clean clone of commit b74d93f passed `.ci/run` with an empty HOME in 35 minutes on this machine, while the partition sign-off and the top's global route ran beside it; the later commits change the top's pending list, the records and documents only.

Open:

- `fit_top` setup (signoff/pending): -59.7 ps on 26 endpoints. The five worst that sign-off reports end at `u_part7`'s `desc_data` pins at the far east end of the strip: the last repeater of the worst drives two partitions over 159 um. The flow repairs slew a second time after its timing repair at global route and repairs no timing after that. A timing repair after that slew repair and a repeater beside the far partition pins are the next flow changes.
- `fit_top` electrical: one slew miss of 331.9 ps; the 192 partition chain ports have no port buffers, since the 1.9 um edge margins hold no rows.
- `fit_part` (signoff/pending): setup -3.7 ps on 4 endpoints after routing; 70.1 ps of clock slew on 5 pins of one gated leaf whose loads spread over 72 um; one `rtl` register, `push_buffer_address[1][0]`, which is only ever loaded with 1 and which synthesis makes a constant even with every register kept (an RTL that writes the constant bit is the fix).
- No ECO stage on the routed databases: a trial on top-5 did not converge in the detailed router (record 014).
- Flat timing on top-8: the `func` slow-corner run reported -176.0 ps of setup and -13.9 ps of hold, then was stopped by the out-of-memory killer beside three other runs, so its paths are not known; the other modes and corners were not run on top-8.
- `make signoff` end to end has not run; its steps ran one by one in this record.
- `fit_top` mutants: 24 of 30 caught against 26.
- Weaknesses: the `level_seq` model took 374 s on four threads; the eight port maps of `fit_top` repeat; the top-8 netlist holds 6,372 hold buffers at a 25 ps hold margin.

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
