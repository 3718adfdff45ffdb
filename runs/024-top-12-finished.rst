Run top-12 finished, and the third round's choice of trees
=========================================================

Run top-12, the top on the repaired RTL and on part-11's views, is finished here: detailed route, finish, three ECO rounds, views and a whole sign-off. It ends ``SIGNOFF FAIL fit_top``: setup in ``func`` and ``bist`` and the slew limit on 20 pins fail, and ``mutants`` stays open under its pending row. The setup misses come from the third round, which also rebuilt trees inside the strip's logic; its choice of trees is mended, but the mended round has not yet run as a stage.

Run top-12 to the hand-off
--------------------------

``make eco-top`` at commit da34773 (the flow of f1d5596; the commits between change documents only) started again at the detailed route, since the stamps of synthesis to global route stood (record 023). Eight threads, run alone.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's final report of each stage, on its own extraction)
   * - detailed route, fill
     - 4,536 s
     - 17,317, 3,006, 2,132, 23, 2, 2 and 0 violations after its seven passes
   * - finish
     - 511 s
     - setup -81.7 ps (``u_part7/desc_data[113]``, TNS -4,029.8 ps), hold +3.9 ps; the ring's return to its registers -23.7 ps against its 1.25 ns bound
   * - ECO round 1 (``eco1``)
     - 3,866 s
     - 9 slew buffers, setup repair and 8 hold buffers: +20.0 ps and +10.2 ps estimated, 336 cells new or resized, 671 nets changed; the router went 8,581, 677, 505, 11, 2, 2, 0; setup -49.4 ps, hold +10.7 ps, two pins over their slew limit
   * - ECO round 2 (``eco2``)
     - 3,336 s
     - 2 nets split for slew, +20.1 ps and +10.7 ps estimated, 152 cells, 303 nets; the router went 7,425, 622, 329, 11, 2, 2, 0; setup -41.2 ps (``u_part7/resp_data[22]``), hold +11.0 ps, the ring's return -34.8 ps
   * - ECO round 3 (``eco``, broadcast trees)
     - 3,997 s
     - 332 trees collapsed (6,644 buffers removed) and rebuilt (2,638 BUFx12f); -279.4 ps estimated after the trees and +25.1 ps after the repair, 2,784 cells, 3,124 nets; the router went 34,383, 982, 412, 7, 0; setup -57.6 ps (``u_resp_fanout.entry_tag[38]``), hold +10.3 ps, the ring's return -19.5 ps
   * - views (``make views-top``, four threads)
     - 213 s
     - LEF, GDS and timing views of the hand-off

As on top-10 and top-11, each round's estimate, which times the nets that it changes on their placement estimates, read 62 to 83 ps more setup slack than its routed result.

Sign-off
--------

``signoff run signoff/fit_top.toml --record -j 8`` at commit da34773 on the third round's result, Yosys on one thread, beside the views, the own simulations and the trial below: ``SIGNOFF FAIL fit_top`` in 67 minutes: 26 checks pass, ``slack`` and ``electrical`` fail, ``mutants`` is open. ``record`` wrote its 16 figures to runs/signoff.csv (setup -57.6 ps, hold +14.6 ps, 304.7 mW, 896,052 um of wire).

- ``slack``: 58 of 60 items. ``setup/func/SS`` -57.6 ps, ``u_resp_fanout.entry_valid[4]`` to ``u_resp_fanout.entry_tag[38]``, 29 of 9,836 endpoints; ``setup/bist/SS`` -30.5 ps, ``u_resp_fanout.ready_seen[7]`` to ``u_resp_fanout.send_data[5]``, 9 of 9,809 endpoints. Hold passes in every mode. The partitions' inputs pass: ``u_part7`` at +85.6 ps is the worst in ``func``.
- ``electrical``: 16 of 19 items; ``slew`` in each mode at the slow corner, 20 pins over 0.32 ns, the worst ``_25544_/C`` at 0.3219 ns. The nets of these pins were not traced for this record, so whether the third round's rebuilt trees drive them is not known.
- ``mutants``: open under its pending row, 25 of 30 of the draw caught (bar 26), the same five survivors as in record 023 (2,760 s).
- Passing, among others: ``drc`` (3 items, 4,013 s, on 503 of the die's 2,511 windows), ``lvs`` (7 items), ``gatesim`` (24 items), ``rtl``, ``equiv``, ``bench`` (16 items), ``coverage`` (99.95% of lines, 99.41% of branches), ``crossings`` (18 items), ``clocks``, ``routing``, ``ir`` (0.95% drop, power at the bump array), ``power`` (304.7 mW with the eight partitions), ``levels`` (part-11's sign-off) and ``goals``. Hold: +14.6 ps at the fast corner in ``func`` and ``bist``, +14.7 ps in ``shift``.

The worst path in ``func`` runs from ``u_resp_fanout``'s entry valid flags through the unit's entry enable, an AND3x4 that drives 27 flops and gates spread over the unit. The third round took that net for a broadcast, since a path through it was under its 60 ps margin and its tree spanned more than 200 um with three buffers or more, and rebuilt it as a chain on the strip's top row: the path passed three, then six BUFx12f of such chains in series. The round's estimate after the trees was -279.4 ps, and its setup repair then resized along those chains to an estimated +25.1 ps; routed, the path read -57.6 ps. The ring's return from ``u_part7`` ran through a chain whose first repeater stood 120 um from the partition's pin: ``ring_out_data[5]`` drove 33.4 fF at 273 ps of slew, 559 ps from the partition's ``ring_clk`` pin in its view, against 456 ps into 2 fF.

Own scripts on the hand-off
---------------------------

- ``scripts/scan_shift.sh fit_top`` on the third round's netlist and part-11's: 103 chains of 736 to 766 flops, 76,116 flops on chains, 36 reset synchronizer flops on chains, 10,301 bits compared, 0 mismatches, PASS.
- ``scripts/reset_xcheck.sh`` on the same two netlists: 184 samples of 15 control outputs, none unknown, PASS.
- ``make checks`` on the sign-off exports (four threads; the flat sessions three at a time): ``check-floorplan-top-final`` 29 items pass, ``check-scan-chains`` 13 items pass, ``check-slvt-top`` passes (3.9%, 1,755 of 45,563 cells), and the partition's scripts pass as in record 023 but for its utilization (52.4%). Flat timing, both levels' netlists linked with each partition copy's parasitics under its instance:

  .. list-table::
     :header-rows: 1

     * - mode
       - setup, slow corner
       - setup, fast corner
       - hold, slow corner
       - hold, fast corner
     * - ``func``
       - -57.6 ps (TNS -895.8 ps), FAIL
       - +215.6 ps
       - +31.1 ps
       - +11.0 ps
     * - ``shift``
       - +559.2 ps
       - +710.5 ps
       - +30.7 ps
       - +11.0 ps
     * - ``bist``
       - -30.5 ps (TNS -151.0 ps), FAIL
       - +215.6 ps
       - +31.1 ps
       - +11.0 ps

  Flat timing reads the same setup misses as sign-off, which lie in the top's own logic; its hold, +11.0 ps, is 3.6 ps under sign-off's +14.6 ps, which times the partitions by their views.

The layout is in ``fit_top_routed.png`` (``scripts/layout_png.sh`` on the third round's database): 45,563 cells without taps and fill, 6,349 um2.

The third round's choice of trees
---------------------------------

The round now rebuilds only trees whose root or one of whose leaves is a partition pin, which are the broadcasts and the ring's return that it was written for, and a tree rooted at a partition output gets its first buffer at the pin (commit c0df350, ``flow/fit_top/broadcast.tcl``).

A trial of the mended round on top-12's second round, run by hand as the variant ``eco3try`` on six threads beside the sign-off (the stage runs on eight, so its result may differ), first stopped ahead of the detailed router: 327 trees collapsed and rebuilt (6,589 buffers removed, 2,602 inserted), and the estimate after the trees was +23.0 ps with hold +11.0 ps, so the setup repair changed nothing; the ring's return was estimated at +76.1 ps to +96.2 ps and the worst path, ``u_resp_fanout.send_data[43]``, +23.0 ps on nets that the round does not touch. The whole trial round then routed: 33,869 and 942 violations after the router's first two passes, then DRT-1231 (``u_resp_fanout.entry_data[1368]``'s ``RESETN`` without an access point), on which the round takes that net's wires off and starts the route again, as it is written to. The trial was stopped in that second route, so it has no routed result.

The mended round runs as a stage only when the top's three ECO rounds run again: every round reads ``flow/fit_top/broadcast.tcl``, so ``make eco-top`` starts again at ``eco1`` (about 3.5 hours on eight threads), then the views and the sign-off.
