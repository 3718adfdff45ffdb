# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top placed](runs/fit_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL is frozen at commit e0aa8c7. Placement figures come from commit a61847b (runs part-5 and top-2), routed partition figures from commit 9be130f (run part-6, the flow's own reports with extracted parasitics), and function figures from `signoff run --only lock,design,bench,coverage,mutants` on the tree of commit bb88f32. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS 0.63 V 100 C), 35 ps uncertainty, 5% OCV | 1.25 ns | routed `fit_part` -21.3 ps, TNS -123.1 ps (flow SDC), worst at clock-gate enables in `u_crd_reader`; placed `fit_top` +26.0 ps | part-6, top-2 |
| hold at the fast corner, 8 ps uncertainty | met | routed `fit_part` +4.5 ps | part-6 |
| detailed-route violations | none | `fit_part` 4 (M4 spacing at abutting SRAMs) | part-6 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | not measured on the routed partition | |
| cells per partition | about 24,000 (ceiling 48,000) | 50,912 at synthesis, `CONTEXTS` = 4 (miss) | part-6 |
| cells at the top | about 14,000 | 12,955 at synthesis | top placement on clock-tree views |
| partition utilization | 52% on the final partition | 57.4% routed at 100 x 200 um (8,564 um2 of cells); the final outline of 104 x 208 um gives 51.7% and is not yet built | part-6 |
| top outline | about 3.5:1 | 874.9 x 250.16 um (3.50:1); 911.2 x 260.1 um with the final partition | top-2 |
| channels | at most 12 um | 10.016 um; 10.624 um with the final partition | top-2 |
| scan chains | at most 800 flops, within 10% | partition segments of 90 to 91 flops (96 segments, 8,649 flops), floorplan check on the placed partition | part-6 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | bench, bb88f32 |
| sustained rate | at least 7.2 coordinates a cycle | 7.53 | bench, bb88f32 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27%, `fit_top` 99.90% / 99.29% | bench, bb88f32 |
| mutants | the limits' bar | `fit_part` 86.7% caught (pass), `fit_top` 20 of 30 (miss) | bench, bb88f32 |
| static IR drop | 2% a rail | not measured | |

## Status

The block is not signed off. No whole `signoff run` has been made on either level.

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7, and a testbench of eleven runs plus the long-fiber run. `signoff run --only lock,design,bench,coverage` passes at both levels, and `mutants` at `fit_part`.
- Constraints by mode and flows for both levels; the partition routed to GDS with its clock tree, SRAM clock pins on the register tree and a branch balance (record 009).
- The RTL freeze and the final outlines, derived in doc/plan.rst.

Open:

- `fit_part`: setup -21.3 ps at clock-gate enables, four M4 spacing violations where SRAMs abut in a column, max-slew misses on scan lockup latch outputs, 57.4% utilization at the current outline. The next run moves to 104 x 208 um with a gap between stacked SRAMs (record 009).
- `fit_top`: placed on the partition's clock-tree views only. The top's clock tree, routing, GDS and views are not run; scripts for them exist only as work in progress outside this commit.
- Not run: a whole `signoff run` on either level in any mode, the hand-off views of the routed partition, flat timing, the SRAM path, SLVT share and chain scripts on routed levels, IR drop, the scan shift and four-state simulations on final netlists, gate-level BIST on the new netlist (`fit_part:gatesim` rows in signoff/pending), `make signoff`.
- `fit_top` mutants: 20 of 30 caught against 26 (signoff/pending).
- Partition size 50,912 cells against the ceiling of 48,000.
- CI takes longer than the 20-minute aim: the function checks alone took 10 minutes at `fit_part` and 30 at `fit_top` (mostly the top's mutants), before the placements.
- Weaknesses: the `level_seq` model took 374 s on four threads, above the five-minute bound; the eight port maps of `fit_top` repeat, since the plan names each instance.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every level; read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, and the Debian package `rumur` for `make model`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | `signoff run --only lock,design,bench,mutants` on both levels, both levels through placement with their checks, the floorplan checks and a deliberate failure of one, `signoff run --early` on each placed level |
| `make synth-part floorplan-part place-part` | the partition flow, one stage at a time; a stage reruns when its inputs' content changes |
| `make cts-part grt-part route-part final-part` | the partition back end to GDS (eight threads) |
| `make views-placed-part`, `make views-cts-part`, `make views-part` | the partition's abstract and timing views from the placed, clock-tree and routed databases, each corner in its own session |
| `make synth-top floorplan-top place-top` | the top flow, with the partition as a macro |
| `make check-floorplan-part check-floorplan-top` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi models of the refill links and the block states (outside CI) |
| `python3 model/refmodel.py` | regenerates the bench cases in tests/cases |
| `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` | the scan shift simulation and the four-state reset simulation |
| `scripts/layout_png.sh LEVEL ODB PNG` | a picture of a placed or routed level |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files.
