Partition views with real input edges, top rebuilt (run top-9)
==============================================================

Run top-9: ``make views-top`` on the flow of commit 802813e (RTL of ea5bb0e, bench of 6e6a595), on part-9's layout with views written again by the view scripts of commit 4a18fb4. The partition's layout is part-9's (record 016), unchanged. Synthesis to placement ran on four threads and the back end on eight, with an ECO trial of the partition on six threads beside the top's detailed route.

Cause
-----

Flat timing of top-8 (``make check-flat-func-slow CHECKS_SOURCE=flow``, run again alone) read -176.0 ps of setup and -13.9 ps of hold at the slow corner, where the top's sign-off read -59.7 ps and +15.2 ps on the same paths. The worst path, ``u_desc_steer.skid_data[17]`` into ``u_part7``, shows why:

- The partition's timing views are scalar. They were written from an SDC with no driving cell and no input transition, so each arc held for an ideal edge at the pin.
- The top brought ``desc_data[17]`` to ``u_part7`` with a 236 ps edge. The first cell behind the pin is a hold buffer (HB4xp67), which took 261 ps at that edge, and flat timing allowed the data 121.5 ps after the pin's clock edge where the view allowed 237.8 ps.
- On the ring, ``ring_clk`` reached ``u_part0`` with a 66 ps edge, and the partition's ring registers sat 323 ps behind the pin in flat timing against the view's 248 to 293 ps.

Changes
-------

- Partition views (commit 4a18fb4): data inputs are timed with an 80 ps edge at the slow corner (65 ps typical, 50 ps fast), ``core_clk`` with 25 ps and ``ring_clk`` with 65 ps, the edges of the top's trees. Every data input of each view carries ``max_transition : 80``, which the top's repair then keeps. At ``desc_data[17]`` the view's setup arc moved from -237.8 to -218.6 ps (fall) and the partition's insertion from 457.0 to 462.5 ps (minimum, rise). The LEF is unchanged.
- Top flow (commit 4a18fb4): setup and hold are repaired in an incremental round of their own after the slew repair at global route. A trial of the old stage on top-8's clock-tree database showed that a setup repair right after the slew repair found no violation, and the stage still ended at -4.3 ps once the moved cells were legalized and routed again (top-8 had ended at -66.0 ps). The top's setup margin is 50 ps (20 before).
- Top flow (commit 802813e): the hold repairs may spend setup slack down to 20 ps. Held to the new 50 ps, the repair after the tree left 2,832 endpoints short in a first start of top-9 (worst -20.8 ps, ``resp_data`` into ``u_resp_fanout.in_data``), which was stopped at global route.
- Bench (commit 6e6a595): a twelfth run, ``slot_quotas``, on every lane. The top's mutants rose from 24 to 26 of 30.

Partition
---------

``make views-part`` wrote the views again in 306 s. ``signoff run signoff/fit_part.toml`` (whole, ``make signoff-part``) on part-9 at commit 4a18fb4 ended ``SIGNOFF OPEN``: 25 checks pass, ``record`` among them, and ``rtl``, ``slack`` and ``clocks`` are open on their pending rows (25.7 minutes). The figures are record 016's.

The fix for the ``rtl`` row was tried and is not in: ``u_level_seq`` writing bit 0 of ``push_buffer_address[0]`` as 1 when it takes the odd entry changes synthesis from 49,894 to 50,312 cells (ABC maps ``level_seq`` differently), so it needs a full partition run and then a full top run, which did not fit with this run. A synthesis of the unchanged RTL in a separate folder gave the committed netlist byte for byte.

ECO trials
----------

An ECO round on the routed partition was written and tried on a copy of part-9 (not committed): extracted parasitics, the slow-slew clock leaves split by a copy of their buffer, setup repair to 10 ps and hold repair to 10 ps, legalization of new and resized cells only, and the detailed router on the whole block.

- The edits did what they should: three leaves split (the context 1, 2 and 3 gates of ``u_desc_intake``), 5 cells resized for setup, 11 hold buffers.
- With extraction in the same session, the router saw the reordered wires as new routing and reported 1,404,473 violations at 60% of its first pass (26 GB), and it was stopped.
- With extraction in a session of its own, the first pass left 1,310 violations and the second 1,107, at about 25 minutes a pass on six threads and 22 GB. The first start of this form was stopped by the kernel's out-of-memory killer beside a mutants run of the bench, the second was stopped as not converging. A routing from scratch of part-9 had left 15,350, 3,363 and 2,433 after its first three passes.

No ECO stage is in the flow.

Top, top-9
----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS
     - other
   * - synthesis
     -
     -
     - 22,658 cells, as top-8
   * - clock tree and repair
     - +27.1 ps (flow margin 50 ps)
     - +25.0 ps (margin 25 ps)
     - partition insertion 523.2 ps from the views (462.5 to 584.0), 192 pads, strip groups 1,017.7 to 1,127.6 ps, partition registers 1,111.2 to 1,114.5 ps
   * - global route and repairs
     - +19.9 ps (flow)
     - +25.1 ps
     - 549 buffers in 678 nets from the second slew repair; 98 slew violators left, all partition ``scan_in`` pins over the views' 80 ps (up to 97.3 ps), whose nets the flow leaves alone
   * - detailed route, finish
     - -70.5 ps (flow final report, ``u_part7/resp_data[15]``), TNS -2,201 ps
     - +3.8 ps
     - 0 violations (12,889, 2,644, 1,826, 47, 11, 11, 0 over seven passes); 51,377 cells without taps and fill, 6,327 um2, 6,034 hold buffers and 10,475 repeaters

The stages took 412 s (clock tree), 1,494 s (global route), 4,632 s (detailed route, beside the partition ECO trial), 448 s (finish and GDS) and 236 s (views).

The worst path runs from ``u_resp_fanout.send_data[15]``, in the west half of the strip, to ``u_part7`` at its east end: an inverter and 17 BUFx2 and BUFx3 repeaters take 927 ps from the register's output to the pin. The pin is reached with a 28 ps edge, so the view's arc now holds there. Routing took 90 ps from the global route's +19.9 ps on these paths. The repeaters are small cells at short spacing, and the broadcast registers sit far from ``u_part7``. Placing the broadcast registers of ``resp_fanout`` and ``desc_steer`` near the middle of the strip would cut the longest run by about half.

The picture ``fit_top_routed.png`` beside this record shows top-9.

Sign-off of top-9
-----------------

Run: ``signoff run signoff/fit_top.toml --record --only`` with every check but ``mutants`` and ``drc``, on top-9 at commit 6e6a595 (12.2 minutes; its pending rows were then those of record 016, which covered the same checks). It ended with 24 checks passing, among them ``rtl``, ``equiv``, ``gatesim`` (the twelve runs), ``lvs``, ``routing``, ``crossings``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``power`` (301.8 mW) and ``ir`` (0.91%). ``slack``, ``electrical`` and ``levels`` are open on their pending rows, and ``record`` wrote the new figures to runs/signoff.csv. ``signoff run signoff/fit_top.toml --only drc`` on the same layout passed (3 items, 1,966 s). ``mutants`` ran on the same RTL with the bench of 6e6a595: 26 of 30 caught (bar 26), 15 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - item
     - top-8 (record 016)
     - top-9
   * - setup, ``func`` and ``bist`` slow
     - -59.7 ps, 26 endpoints, -0.51 ns
     - -70.5 ps, 92 endpoints, -2.20 ns; the worst end at ``u_part7``'s pins
   * - hold, worst of all modes and corners
     - +6.9 ps
     - +4.3 ps (``shift``, fast)
   * - slew
     - 1 pin over 320 ps
     - 80 pins at the slow corner: 77 partition ``scan_in`` pins (up to 93.5 ps against 80 ps), ``u_part2/resp_data[30]`` at 89.9 ps and ``_27801_/A2`` at 341.0 ps against 320 ps
   * - port buffers
     - 192 chain ports
     - 192 chain ports
   * - cells, cell area
     - 46,342, 5,989 um2
     - 51,377, 6,327 um2

Flat timing
-----------

``make check-flat-timing`` on the sign-off exports of part-9 and top-9 (four threads, one run at a time):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func`` slow
     - -94.7 ps, TNS -5,794 ps (top-8: -176.0 ps)
     - -10.6 ps, TNS -50.1 ps (top-8: -13.9 ps)
   * - ``func`` fast
     - +213.0 ps
     - +6.2 ps
   * - ``shift`` slow
     - +662.5 ps
     - +29.8 ps
   * - ``shift`` fast
     - +761.9 ps
     - +4.3 ps
   * - ``bist`` slow
     - -94.7 ps, as ``func``
     - -10.6 ps, as ``func``
   * - ``bist`` fast
     - +213.0 ps
     - +6.2 ps

Flat and sign-off setup now differ by 24 ps on the worst path, against 116 ps on top-8. The hold misses are the ring data from ``u_ring_node.ring_out_data[1]`` into ``u_part0``'s ring registers, where sign-off reads +16.6 ps at the slow corner.

Own scripts on the exports of part-9 and top-9: floorplan (22 items at the partition, 28 at the top), chains (13 items), SLVT (11.7% in the partition, 9.1% at the top), the partition's SRAM paths (worst 430.0 ps) and ring ports pass. The scan shift simulation was not run on top-9.

Not run or not met
------------------

- ``make signoff`` end to end did not run; its steps ran one by one.
- The partition's three open rows (setup -3.7 ps, clock slew 70.1 ps, the ``rtl`` register) stay, since neither the ECO nor a full partition run went through.
- The scan shift simulation and the four-state reset simulation were not run on top-9's netlist.

CI: a clean clone of commit 544d637 passed ``.ci/run`` with an empty HOME in 27.5 minutes, beside the flat timing runs.
