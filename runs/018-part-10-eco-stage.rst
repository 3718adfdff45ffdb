Partition rebuilt on the rtl fix, clock leaves split, ECO stage (run part-10)
=============================================================================

Run part-10: ``make views-part`` on the RTL of commit eafb878 and the flow of commit 4f2d22a, then the ECO stage of commit d8e3f02 (``make views-part`` again, which runs ``eco-part``), which passed the database on unchanged. Synthesis to placement ran on four threads and the back end on eight, beside ECO trials of the top on six threads in a separate folder. The top was not rebuilt on part-10: its figures stay those of run top-9 (record 017).

Changes
-------

- RTL (commit eafb878): ``u_level_seq`` writes the constant low bit of the odd push entry when it moves it, for sign-off's ``rtl`` row of record 016 (``push_buffer_address[0][0]`` not equal to the RTL). The bench passed on it (``signoff run --only lock,design,bench``, 16 items).
- Clock tree (commit 4f2d22a): a leaf whose sinks span more than 70 um (half perimeter) keeps the half nearer its buffer and gives the far half a copy of the buffer, fed from the same parent. On part-10's tree 12 leaves were split, among them the gate leaves of contexts 0 to 3 in ``u_desc_intake`` that spanned 74 to 102 um, one of which had a 70.1 ps edge on part-9.
- Repair keeps 50 ps of setup in hand after the tree and at global route (40 before).
- Partition views: the scan inputs carry no ``max_transition``, since the top leaves its chain links as stitched and they shift at 10 ns; 77 of them were over the 80 ps limit on top-9.
- ECO stage (commits 36c7c24, d8e3f02 and 5040cc6): ``eco-part`` and ``eco-top`` repair the final database on its own extracted parasitics (no extraction in the ECO session), with incremental global routing, legalization of new and resized cells only (every other cell locked), the wires of changed nets taken off, the detailed router, and fill. The result is the fill database of the flow variant ``eco``, whose final stage extracts, reports and streams it, and which sign-off, the views, the own checks and the simulations now read. A database with no setup, hold, slew or capacitance violation goes on unchanged; the repairs then aim at the level's margins (10 ps of setup and hold in the partition, 20 and 10 ps at the top). Threshold swaps keep their wires, since the kit's R, L and SL cells of one name differ only in their implant layers. The top runs two rounds (variants ``eco1`` and ``eco``).

Partition, part-10
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS
     - other
   * - synthesis
     -
     -
     - 50,312 cells, 10,502 um2 (part-9: 49,894)
   * - clock tree and repair
     - +50 ps reached by the repair (flow margin 50 ps)
     -
     - 12 leaves split, 44 balance delay cells; ``core_clk`` latency 542.7 to 650.7 ps (mean 576.2) at the slow corner and 303.1 to 356.9 ps at the fast one, over 8,756 pins; 228 hold buffers
   * - global route and repairs
     - +50.1 ps (repair's own figure)
     -
     - 89 buffers from the slew repair, 80 buffers and 461 resized cells from the setup repair, 159 hold buffers
   * - detailed route, finish
     - +35.2 ps (flow final report), TNS 0
     - +7.0 ps
     - 0 violations after eight passes (16,050, 2,947, 2,337, 82, 8, 7, 7, 0); 60,804 cells, 8,515 um2 without taps and fill

The stages took 156 s (synthesis), 111 s (floorplan), 572 s (placement), 1,444 s (clock tree), 669 s (global route), 5,240 s (detailed route), 240 s (finish) and 260 s (views).

The picture ``fit_part_routed.png`` beside this record shows part-10 after the ECO stage.

First sign-off of part-10
~~~~~~~~~~~~~~~~~~~~~~~~~

Run: ``make signoff-part`` (whole) on part-10 as the ECO stage of commit d8e3f02 passed it on unchanged (18.9 minutes). It ended ``SIGNOFF FAIL`` with 23 checks passing:

- ``rtl``, ``clocks`` and the setup part of ``slack`` failed only because their pending rows had nothing left to cover: all 26,566 compare points are equal to the RTL (one, ``u_level_seq.product[32]``, on 20,000 random cycles), the clock slew limit holds on every pin, and setup is met (+35.2 ps).
- ``slack``: hold at the fast corner -0.9 ps in ``func``, ``shift`` and ``bist``, one endpoint, ``u_crd_reader/crd0_we`` into ``u_crd0``'s write enable, where the flow read +7.0 ps. Sign-off times the SRAMs with their typical view at every corner. A round that would have repaired it is described below.
- ``crossings``: the chains are stitched by place, so the segments that end on ring registers are now chains 25, 26 and 27, and the listed lockups were those of part-9. The list now names the new ones.
- ``record``: the figures moved from part-9's (setup +35.2 ps against -3.7 ps, 6,410 excepted endpoints against 6,398).

ECO round on part-10
~~~~~~~~~~~~~~~~~~~~

With the pass-through judged against the partition's margins (commit 45d9188), ``make views-part`` ran a round on part-10: the hold repair put in 13 hold buffers (hold +10.4 ps, setup +35.2 ps on the round's estimates), and all 60,804 other cells were held in place. The round found none of the 26 changed nets with a wire to take off, where on top-9 521 of 542 had one. The detailed router then left 1,138 violations after its first pass (16 minutes on eight threads, 22 GB) and 1,132 at 80% of the second, and the round was stopped as not converging, as in the trial on part-9 of record 017. The pass-through went back to judging violations against zero, and part-10's ``eco`` variant is the unchanged database of the first start. Why the partition's incremental route does not converge where the top's did is not found; the changed nets that had already lost their wires are the first lead.

Second sign-off of part-10
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: ``signoff run signoff/fit_part.toml --record`` (whole) at commit 5040cc6 on the same database, with the pending rows of ``rtl``, ``clocks`` and setup removed, a row for the hold miss, and the new lockup names (24.1 minutes, beside the top's function checks). It ended ``SIGNOFF OPEN``: 26 checks pass, among them ``rtl``, ``clocks``, ``crossings`` (13 items), ``drc``, ``lvs``, ``gatesim``, ``mutants``, ``coverage``, ``power`` (36.1 mW) and ``ir``, and ``slack`` is open on the hold row alone (-0.9 ps). ``record`` wrote the new figures to runs/signoff.csv.

``signoff run signoff/fit_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of eafb878 passed all five. The own scripts on part-10's sign-off exports passed: ``check-sram-paths`` (14 items, worst 358.2 ps into ``u_crd0``), ``check-floorplan-part-final`` (22 items, utilization 51.2%), ``check-slvt-part`` (11.9%) and ``check-ring-ports`` (4 items). Flat timing, the chain check and the scan shift and reset simulations have not run on part-10.

Top ECO trials on top-9
-----------------------

The first form of the top's ECO round ran on a copy of top-9's final database, on part-9's views (without the new scan-input rule), in a separate folder on six threads:

- Before: setup -70.5 ps, TNS -2,201 ps, hold +3.8 ps, the same as sign-off.
- The repairs on the extracted wires (slew and capacitance at 10%, setup to 20 ps, hold to 10 ps) resized 251 cells (140 of them threshold swaps) and added 7 buffers and 1 hold buffer, and read setup +20.5 ps and hold +10.3 ps on placement estimates for the 542 changed nets. 521 of them lost their wires.
- The detailed router ended with 0 violations after five passes (4,503, 321, 279, 2, 0) in 47.6 minutes; the round took 52 minutes and the final stage 6.8.
- Routed and extracted: setup -43.6 ps, TNS -662.3 ps, hold +10.4 ps. The worst path is now ``u_resp_fanout.send_data[32]`` to ``u_part7/resp_data[32]``, with the first repeaters resized (a BUFx24 and a BUFx6f) and 15 BUFx2 and BUFx3 behind them. The routed wires read 64 ps less setup slack than the round's estimates, which is why the top's stage runs a second round on the first one's extracted wires.
- A second round on that result stopped twice in ``repair_timing -setup`` with RSZ-0074 (a tree built from incremental global routes that do not join a net's pins, at ``u_desc_steer.skid_data[4]``'s output). The first start used a placement estimate source that did not prevent it; the second caught the error but looked for the net's name in the Tcl message, which holds only the code. The stage now reads the logger's text, holds that net unchanged and runs the repair again; this form has not run.

The partition's LEF of part-10 is the same as part-9's. The top has not been rebuilt or repaired on part-10's views, and its sign-off files now name the ``eco`` variant, which ``make eco-top`` writes.
