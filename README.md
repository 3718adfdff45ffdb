# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top placed](runs/fit_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Placement figures come from commit a61847b (runs part-5 and top-2); each row names its run in [runs/](runs/README.rst). Timing at placement uses ideal clocks and placement parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS 0.63 V 100 C), 35 ps uncertainty, 5% OCV | 1.25 ns, placed within about 5% (-62 ps) | `fit_part` func +1.5 ps, shift +885 ps, bist +1.5 ps, TNS 0, ideal clocks, placement parasitics; `fit_top` +26.0 ps, TNS 0 (flow SDC) | part-5, top-2 |
| hold at the fast corner, 8 ps uncertainty | met after the clock tree | not measured: no clock tree yet | |
| SRAM path setup slack in `func`, collars in | at least 40 ps | outputs 576 ps or more; inputs 14.2 ps at `u_crd0` (through the free `bist_mode` port and the collar mux), 48.9 to 120.6 ps at the others | part-5 |
| cells per partition | about 24,000 (ceiling 48,000) | 48,639 at synthesis, `CONTEXTS` = 4 | part-5 |
| cells at the top | about 14,000 | 12,947 at synthesis (31,752 placed, with ties, buffers, taps and scan muxes) | top-2 |
| partition utilization | 52% on the final partition | 49.0% at placement, 100 x 200 um | part-5 |
| top outline | about 3.5:1 | 874.9 x 250.16 um (3.50:1) | top-2 |
| channels | at most 12 um | 10.016 um | top-2 |
| SLVT share | at most 32% of cells | 17.7% at synthesis, 12.7% placed (partition) | part-5 |
| scan chains | at most 800 flops, within 10% | partition segments of 84 to 85 flops (chains of 672 to 680, within 8.8% of the longest); top chains of 736 to 737 | part-5, top-2 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | bench `+test=bist` at 5f29408 |
| sustained rate | at least 7.2 coordinates a cycle | 6.26 (miss) | bench `+test=workload`, record 003 |
| static IR drop | 2% a rail (0.5% partition, 1.5% top) | not measured; a grid analysis on the first top placement estimated 0.53% | top-1 |
| layers | partitions M1 to M6, top to M7, power M8 and M9 | set in the flows and held by the floorplan checks | part-5, top-2 |

## Status

The block is not signed off. `.ci/run` passed on a clean clone of commit 4edcc95 with an empty HOME in 34 minutes, above the 20-minute aim: the two placements and the top's mutant analysis take most of it. Both levels are synthesized and placed on their designed floorplans; no level has a clock tree, routing or GDS yet, so no whole `signoff run` has been made.

Closed:

- The specification, interface note and review table, with both review rounds' cases entered.
- Murphi models of the refill links and the block states (`make model`); they found a hang in the plan's allocation rules, now fixed in the plan and the RTL.
- The full RTL of both levels, the reference model, and a testbench of eleven runs, ten of which pass (`signoff run --only bench`: 14 of 15 items).
- Constraints by mode for both levels, and flows through placement for both levels on the designed floorplans, with the placement and floorplan checks.
- `CONTEXTS` set to 4, the partition outline derived again from the placed area, scan segments and top chains set from the flop counts.
- The partition meets setup in `func`, `shift` and `bist` at placement; `signoff run --early` passes on the placed partition.

Open:

- Sustained rate 6.26 against 7.2 (`fit_part:bench:run/test=workload`, `fit_top:bench:run/test=workload` in signoff/pending). Each descriptor fetches its root and pointer blocks again, and one after another, before its first leaf block (record 003).
- Mutants: the unmutated design must pass every run, so no mutant is judged while the workload run misses its rate (`fit_part:mutants`, `fit_top:mutants`).
- Partition size: 48,639 cells at `CONTEXTS` = 4 against the plan's 24,000 and its ceiling of 48,000; the four slot lookup units and the hold matrix of `level_seq` dominate.
- SRAM input slack of 14.2 ps at `u_crd0` in `func`, against 40 ps.
- Not yet run: clock trees, routing, GDS, hand-off views, a whole `signoff run` in any mode, flat timing, coverage, gate-level simulation, IR drop, the scan shift simulation on a final netlist, and the long-fiber runs at `CONTEXTS` = 4 and 12.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every level; read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, and the Debian package `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | `signoff run --only lock,design,bench,mutants` on both levels, both levels through placement with their checks, the floorplan checks and a deliberate failure of one, `signoff run --early` on each placed level |
| `make synth-part floorplan-part place-part` | the partition flow, one stage at a time; a stage reruns when its inputs' content changes |
| `make views-part` | the partition's abstract and timing views for the top |
| `make synth-top floorplan-top place-top` | the top flow, with the partition as a macro |
| `make check-floorplan-part check-floorplan-top` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi models of the refill links and the block states (outside CI) |
| `python3 model/refmodel.py` | regenerates the bench cases in tests/cases |
| `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` | the scan shift simulation and the four-state reset simulation |
| `scripts/layout_png.sh LEVEL ODB PNG` | a picture of a placed or routed level |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files.
