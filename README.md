# Bernau-FIT

Bernau-FIT is the sparse-tensor fiber walker of one accelerator cluster. It takes 128-bit fiber descriptors, walks up to four nested compressed, bitmap or dense levels of a tensor in fabric memory, and streams coordinate tokens to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, `fit_part` (six SRAMs each, 48 in all), in a row under the top level `fit_top`, with memory BIST and full scan.

![fit_top placed](runs/fit_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the test note on BIST and scan chains in [doc/test.rst](doc/test.rst), and the testbench in [doc/verification.rst](doc/verification.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The RTL is frozen at commit e0aa8c7. Partition figures come from `signoff run signoff/fit_part.toml` (whole, every mode) on the routed partition of commit 105e736 (run part-7, record 010), placement figures of the top from commit a61847b (top-2), and function figures from the same whole run. Each row names its run in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS), 35 ps uncertainty, 5% OCV | 1.25 ns | `fit_part` -15.1 ps in `func` and `bist` (four clock-gate enables in `u_crd_reader`), `shift` met; `fit_top` -102.9 ps at global route (flow SDC; partition `scan_in` pins and clock-gate enables fed from `resp_tag`) | part-7, top-3 |
| hold at the fast corner, 8 ps uncertainty | met | `fit_part` +4.8 ps; `fit_top` -51.4 ps at global route (partition chain inputs, whose nets the top leaves untouched) | part-7, top-3 |
| detailed-route violations, DRC, LVS | none | `fit_part` 0, sign-off `drc` and `lvs` pass; `fit_top` 53 after five passes (stalled) | part-7, top-3 |
| SRAM path setup slack in `func`, collars in | at least 40 ps | worst 364 ps (`u_ptr0` read data), own SRAM script on the sign-off exports | part-7 |
| static IR drop | 2% a rail (0.5% in the partition) | `fit_part` passes (`ir`) | part-7 |
| cells per partition | about 24,000 | 50,906 at synthesis, `CONTEXTS` = 4; sign-off `size` passes | part-7 |
| partition utilization | 52% on the final partition | 52.6% (8,627 um2 of cells in the free core of 104 x 208 um, floorplan check), a miss of 0.6 points | part-7 |
| top outline | about 3.5:1 | 911.2 x 260.1 um (3.50:1), floorplan check passes | top-3 |
| channels | at most 12 um | 10.624 um | top-3 |
| SLVT share | at most 32% | `fit_part` 11.5% (own script) | part-7 |
| scan chains | at most 800 flops, within 10% | partition segments of 90 to 91 flops (96 segments, 8,649 flops) | part-7 |
| March C- on all 48 macros | at most 20,000 core cycles | 5,140 | part-7 |
| sustained rate | at least 7.2 coordinates a cycle | 7.53 | part-7 |
| coverage | at least 90% of lines and branches | `fit_part` 99.89% / 99.27%, `fit_top` 99.90% / 99.29% | bench, 105e736 |
| mutants | the limits' bar | `fit_part` pass (26 of 30), `fit_top` 24 of 30 against 26 (miss) | bench, 105e736 |
| partition power | | 36.2 mW (sign-off `power`) | part-7 |

## Status

The block is not signed off. `fit_part` ends `SIGNOFF OPEN`: every failed item stands in signoff/pending. `fit_top` has no whole sign-off run yet: its detailed route stalled at 53 M3 shorts against supply via stacks in the strip (record 011).

Closed:

- The specification, interface note and review table; Murphi models of the refill links and the block states (`make model`).
- The full RTL of both levels, frozen at e0aa8c7, and a testbench of eleven runs plus the long-fiber run. The bench passes on the RTL and, at `fit_part`, on the synthesized and the final netlist from random starts (`gatesim`).
- The partition routed to GDS at its final outline with no routing violations, and a whole `signoff run` on it: 23 checks pass, among them `drc`, `lvs`, `equiv`, `gatesim`, `ir`, `power`, `crossings` and `sdc`.
- The top's back end scripts: clock trunk with partition taps and strip leaf taps balanced to the partition's view insertion, routing, GDS and views.

Open:

- `fit_part` (signoff/pending): setup -15.1 ps at four clock-gate enables; 19 data pins over the 320 ps slew limit; 41 lockup latch clock pins over the 60 ps clock slew limit, since the latches now stand at their ports; the `scan_in` ports have no buffer; `rtl` cannot pair 1,194 registers of unpacked arrays with the RTL's names (cause not yet found; `equiv` and `gatesim` pass); utilization 52.6% against 52%.
- `fit_top` (record 011): detailed routing stalls at 53 M3 shorts where the M2 rails join the M7 straps through via stacks, so the top grid needs intermediate straps; eight clock-gate enables fed from `resp_tag` miss setup by about 77 ps after repair; hold at the partition `scan_in` pins (-51 ps), which the partitions must take over; the partition chains between neighbours are timed at 1.25 ns in the flow SDC; no whole `signoff run`.
- An ECO round on the routed partition was tried and stopped (its detailed route rerouted every net); the last violations are not yet fixed by ECO.
- Own scripts: the floorplan, SLVT and SRAM scripts ran on the partition's sign-off exports; flat timing, chains across both levels and `make signoff` have not run, and of `make checks-fail` only the SRAM and SLVT parts ran (both failed as they should); the top floorplan script lacks the summary line that the check runner needs.
- Not run on the final netlists: the scan shift simulation and the four-state reset simulation (own scripts).
- `fit_top` mutants: 24 of 30 caught against 26 (signoff/pending, doc/verification.rst section Mutants).
- CI runs the function checks and the layout side by side; a clean clone of commit 11bb5b4 passed `.ci/run` with an empty HOME in 28 minutes on this machine, above the 20-minute aim.
- Weaknesses: the `level_seq` model took 374 s on four threads, above the five-minute bound; the eight port maps of `fit_top` repeat, since the plan names each instance; the top's clock insertion is about 1.13 ns at the slow corner (565 ps of trunk and 538 ps inside the partition), and the strip's registers reach it through chains of up to 30 pad cells.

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

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from committed files. `runs/signoff.csv` is written by `signoff run signoff/fit_part.toml --record`, and the `record` check compares later runs with it.
