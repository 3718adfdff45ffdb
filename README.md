# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top routed, run top-13 after its third ECO round](runs/fit_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL was frozen at commit e0aa8c7; commits 076931c, e3d5f61 and ea5bb0e changed top-level units after the freeze, each for a sign-off report of the top (records 015 and 016), and commit eafb878 changed `level_seq` for the partition's `rtl` report (record 018). Commits ea916d6, fb5d742, 6256105 (`level_seq`, `crd_reader`, `fit_part`) and 1c08aa4 (`ring_node`, in both levels) then mended four faults found after sign-off, each with a bench run that fails before its mend (record 022). Partition figures are of the repaired RTL: run part-11 after its ECO stage (records 022 and 023), whose whole `signoff run signoff/fit_part.toml --record` at commit f1d5596 ended `SIGNOFF PASS fit_part`, and the own scripts on that sign-off's exports. Top figures are of the repaired RTL: run top-13 after its third ECO round (record 025, on part-11's views), whose whole `signoff run signoff/fit_top.toml --record` at commit 751036c ended `SIGNOFF OPEN fit_top` (every check passing but `mutants`, which is open under its pending row); flat timing and the own scripts of the top ran on that sign-off's exports. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` +10.7 ps in sign-off (part-11; +2.9 ps before its ECO stage); `fit_top` +17.4 ps in `func` and +17.6 ps in `bist` in sign-off (top-13), flat timing across both levels -6.3 ps in `func` and -1.9 ps in `bist` at the slow corner, from the input `desc_valid` into `u_desc_steer` (a listed miss), every other mode and corner met | part-11, top-13 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +7.1 ps in sign-off (part-11, after 41 threshold swaps; -0.9 ps before); `fit_top` +15.0 ps in sign-off (top-13, `shift`; +15.6 ps in `func` and `bist`), flat timing +11.0 ps at the fast corner in `func`, `shift` and `bist` | part-11, top-13 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass (part-11); `fit_top` 0, sign-off `drc` and `lvs` pass (top-13) | part-11, top-13 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 355.0 ps in the partition, out of `u_ptr0` (own SRAM script on part-11's sign-off exports) | part-11 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` sign-off `ir` passes (part-11); `fit_top` sign-off `ir` passes, 0.95%, with power fed at the bump array of the 921.6 um die (top-13) | part-11, top-13 |
| cells per partition | about 24,000 | 50,841 at synthesis, `CONTEXTS` = 4; sign-off `size` passes | part-11 |
| partition utilization | 52% on the final partition | 52.4% (8,792 um2 of cells in the free core of 105 x 210 um), a miss: the floorplan check fails this item (part-10, before the repairs: 51.2%) | part-11 |
| top outline | about 3.5:1 | 921.6 x 260.1 um (3.54:1), with edge rows for the chain port buffers; floorplan check passes on the hand-off (29 items) | top-13 |
| channels | at most 12 um | 9.624 um | top-13 |
| SLVT share | at most 32% | `fit_part` 12.7% (part-11), `fit_top` 3.8% (top-13) | part-11, top-13 |
| scan chains | at most 800 flops, within 10% | partition: 96 segments of 92 to 93 flops, 8,845 scan flops (part-11); through both levels 103 chains of 736 to 766 flops, 76,116 scan flops, and the scan shift simulation through all 103 chains, 10,301 bits, 0 mismatches (top-13 on part-11) | part-11, top-13 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | bench, part-11 sign-off |
| level descent, parent accepted to first child coordinate read | at most 5 cycles | 5 cycles for every compressed child, leaf or not, with resident data (the RTL assertion counts to the read at the SRAM in every bench run; 7 cycles for a child above the leaf before commit 6256105) | bench, record 022 |
| sustained rate | at least 7.2 coordinates a cycle | 7.5 (partition and top runs) | part-11 sign-off, bench |
| coverage | at least 90% of lines and branches | `fit_part` 99.95% / 99.30% (part-11 sign-off); `fit_top` 99.95% / 99.41% (top-13 sign-off) | part-11, top-13 |
| mutants | the limits' bar | `fit_part` passes (part-11 sign-off, 26 of 30); `fit_top` catches 25 of 30 of its draw on the repaired RTL (bar 26), a pending row | part-11, top-13 |
| partition power | | 36.4 mW (sign-off `power`, part-11); 304.7 mW for the top with its eight partitions (top-13) | part-11, top-13 |

## Status

`fit_part` is signed off on the repaired RTL: run part-11 after its ECO stage, whose whole `--record` run at commit f1d5596 ends `SIGNOFF PASS fit_part` with 27 checks passing (setup +10.7 ps, hold +7.1 ps; record 023). `fit_top` on the repaired RTL and part-11's views is run top-13 (record 025): its whole `--record` run at commit 751036c ends `SIGNOFF OPEN fit_top`, with 28 checks passing, `drc`, `lvs`, `gatesim`, `slack`, `electrical` and `ir` among them, and `mutants` open under its pending row. Setup, hold and slew pass: setup +17.4 ps in `func` and +17.6 ps in `bist`, hold +15.0 ps, no pin over its slew limit. The last `SIGNOFF PASS fit_top`, at commit 40c4a72 on run top-11, is of the RTL before the repairs and of part-10's views.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`, every configuration as expected in 4 min 15 s on four threads). The `level_seq` model walks two leaf fibers a descriptor that may overlap, and its configuration 4, with the hold and demand rules before commit fb5d742, deadlocks.
- RTL repairs (record 022): a lane hang when a leaf fiber reads again groups of the fiber before it, an extra pointer block after a held `lo`, ring accesses refused right after a write, and the five-cycle descent bound, now asserted to the read at the SRAM and met for a compressed child above the leaf. The bench runs `leaf_overlap`, `pointer_end` and `ring_back_to_back` fail on the RTL before the repairs, the descent assertion fails in `formats`, `limits` and `slot_quotas`, and all pass after them.
- The full RTL of both levels and a testbench of twelve sign-off runs (five more runs chained behind them) plus the long-fiber run, passing on the RTL of both levels. `gatesim` passes on part-11's final netlist.
- `fit_part` on the repaired RTL (records 022 and 023): routed clean at 105 x 210 um, repaired by threshold swaps alone (28 in the flow's constraints, 13 for the ring outputs' hold in shift), and signed off. The own scripts on its sign-off exports pass but for utilization: SRAM paths (14 items, worst 355.0 ps), SLVT (12.7%), ring ports (both modes, 4 items each) and the floorplan check's other 21 items, chains among them.
- The partition's ECO stage (`make eco-part`) changes no net: hold and then setup are raised toward their margins of 10 ps by threshold swaps, which keep every wire, and a second session in shift mode does the same for the ring outputs, a pair that the flow's constraints cut. The detailed router, which has not converged on this partition once nets changed (records 017, 018 and 023), does not run.
- `fit_top` on the RTL before the repairs: routed clean at 921.6 x 260.1 um and signed off after its third ECO round, which rebuilds the strip-long broadcast trees (records 020 and 021). Flat timing and the own scripts passed on that hand-off with part-10.
- `fit_top` on the repaired RTL, run top-13 (record 025): three ECO rounds, the third with the broadcast trees rebuilt only where they meet a partition pin (commit c0df350) and its detailed route started again in a new session after DRT-1231 (commit 751036c), routed clean; views written; every sign-off check passes but `mutants`, which is open under its pending row. On its hand-off the scan shift simulation (10,301 bits, 0 mismatches), the reset simulation (184 samples of 15 control outputs, none unknown), the floorplan check (29 items), the chain check (13 items) and the SLVT check (3.8%) pass.
- Yosys's threaded `opt_clean` races on the flattened top of the repaired RTL, whose 216 memories trigger it (record 023); the top's sign-off runs in `make` give Yosys one thread, with which ten of ten reads passed.
- CI: `.ci/run` passed on a clean checkout of commit 7d8c3fb in 1,847 s on this machine. The commits after it change the top's third ECO round (flow/fit_top/eco_route.tcl and the rounds' make rule in flow/fit_top/top.mk), documents, runs files, runs/signoff.csv and the layout picture, none of which CI runs; `make -n ci` parses on the last one.

Open:

- `fit_top` mutants on the repaired RTL: 25 of 30 of the draw caught (top-13 sign-off, the same five survivors as on top-12), against a bar of 26 (pending row in signoff/pending); the control draw passes. The five survivors change nothing that the interface note defines at a port in any run (verification note, section Mutants), so no check that follows the specification has been found for them.
- `fit_top` flat timing on top-13: setup misses by 6.3 ps in `func` and 1.9 ps in `bist` at the slow corner, on the paths from the input `desc_valid` into `u_desc_steer`, which sign-off reads at +17.4 ps. Flat timing puts the clock at the port budget's reference pin 23.6 ps later than sign-off, which times the partitions by their views; why is not traced (record 025).
- Partition utilization: part-11 ends at 52.4% of the free core, over the 52% target (the repairs add about 200 um2), and the own floorplan check fails that item; a larger outline or a smaller netlist is not done.
- The partition's stage stamps match the committed files (every stage of `make views-part` current when the stage hashes were computed without running the stages); no rebuild from scratch or `make signoff` end to end has run.
- The broadcast rebuild lives in the third ECO round only: a top built again from synthesis gets the small-buffer chains from placement and needs that round.
- The flow's own constraints leave `test_mode` free and cut `core_clk` from the ring outputs, so the flow never times the ring outputs' hold in shift; the partition's ECO stage does, in a session of its own.
- The partitions' input hold buffers (about 290 ps on the worst broadcast inputs, for a minimum input budget of zero from the mean clock arrival) stay: a budget that follows the top's paths needs the partition rebuilt.
- The top's post-route slew repair took 4,295 s on top-12 and 3,429 s on top-11, against 421 s on top-10: it runs inside an incremental global route, and its log shows a detailed placement of every cell again and again as it goes through the nets; the cause is not found.
- Why the partition's detailed router does not converge after an ECO that changes nets is not found; the violations are metal spacing on M1 and M2 across the whole partition. On part-11 that route was a second one in the same session after DRT-1231, as on top-13's third round, where a new session then converged (record 025); the partition's ECO stage changes no net, and a new session has not been tried there.
- Only the top's third ECO round routes again in a new session after DRT-1231 (flow/fit_top/eco_route.tcl); the first two rounds and the partition's ECO stage keep the common loop, which routes again in the same session.
- Weaknesses: the `level_seq` model has one block a slot and three pipeline stages, covers an overlap only at the start of a descriptor's first leaf fiber, does not model the held coordinate word, and cannot tell which half of the hang's mend the RTL needs, since either alone passes; the bench's `core_reset` run expects `CORE_RESET` for a write frame cut by a core reset near its byte 5, where the interface note allows `OK` within four ring cycles after the reset falls; the eight port maps of `fit_top` repeat; flow/fit_top/eco_route.tcl repeats the common round's reading of a DRT-1231 message and its steps after the route, since a change to flow/common/eco.tcl, an input of the partition's ECO stage, would start that stage again, and every later stage of both levels whose inputs then change; the top's ECO rounds time changed nets on placement estimates, which read 19 to 103 ps more setup slack than the routed wires on top-10, top-11 and top-12 and 6.7 ps more on top-13's third round; hold swaps skip do-not-touch scan muxes; the partition's hold at +7.1 ps leaves little of the 4 to 6 ps by which hold inside a block reads worse in flat timing; the mended views time every data input at an 80 ps edge and read 8 ps more pessimistic than flat timing on top-10's worst path; flat timing read top-11's worst setup path 15.8 ps worse than sign-off, for a cause not found; a sign-off run of the top without the one-thread setting for Yosys can crash or hang in the mutants check.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every level; read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, and the Debian package `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | three parts side by side: `signoff run --only lock,design,bench,coverage,mutants` on each level, and the partition and the top through placement with their floorplan checks, a deliberate failure of one, and `signoff run --early` on each placed level |
| `make synth-part floorplan-part place-part` | the partition flow, one stage at a time (four threads); a stage reruns when its inputs' content changes |
| `make cts-part grt-part route-part final-part eco-part` | the partition back end to GDS (eight threads); `eco-part` repairs the routed partition by threshold swaps in the flow variant `eco`, whose results are the hand-off |
| `make views-placed-part`, `make views-cts-part`, `make views-part` | the partition's abstract and timing views from the placed, clock-tree and routed databases, each corner in its own session |
| `make synth-top floorplan-top place-top` | the top flow, with the partition as a macro |
| `make cts-top grt-top route-top final-top eco1-top eco2-top eco-top views-top` | the top back end to GDS, three ECO rounds, each a stage of its own (variants `eco1`, `eco2` and `eco`, the third with the broadcast trees rebuilt and its detailed route started again in a new session after DRT-1231), and its hand-off views (eight threads), on the routed partition's views |
| `make signoff-part`, `make signoff-top` | the whole `signoff run` of each level (hours; outside CI) |
| `make checks`, `make checks-fail` | the own scripts on the sign-off exports (flat timing, SRAM paths, partition ring ports, floorplan and utilization, SLVT share, chains), and each of them once on a bad input |
| `make signoff` | every level to GDS, both whole sign-off runs and the own scripts |
| `make check-floorplan-part check-floorplan-top` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi models of the refill links and the block states (outside CI) |
| `python3 model/refmodel.py` | regenerates the bench cases in tests/cases |
| `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` | the scan shift simulation and the four-state reset simulation |
| `scripts/layout_png.sh LEVEL ODB PNG` | a picture of a placed or routed level |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files. `runs/signoff.csv` is written by `signoff run ... --record` on each level, and the `record` check compares later runs with it.
