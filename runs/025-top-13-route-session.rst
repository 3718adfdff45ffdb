Run top-13: the mended third round, routed in a new session
============================================================

Run top-13 is the top on the repaired RTL and part-11's views, from top-12's finished layout through three ECO rounds again, with the third round's mended choice of trees (commit c0df350). Its third round first stopped in its detailed route: after DRT-1231 the route, started again in the same session, stopped improving. Started again in a new session (commit 751036c), it routed clean, and the round's result meets setup and hold in the flow's report.

The first two rounds
--------------------

``make eco-top`` at commit 7d8c3fb, eight threads, run alone but for the trial below. Every round reads ``flow/fit_top/broadcast.tcl``, so the stamps of ``eco1`` and ``eco2`` no longer stood and both ran again: ``eco1`` in 54 minutes and ``eco2`` in 53. Their logs give the same figures as top-12's (record 024), and ``eco2``'s netlist and SPEF are byte for byte top-12's, but for the SPEF's date line.

The third round, routed in the same session
-------------------------------------------

A trial of the round on a copy of top-12's second round, run by hand as the variant ``eco3try`` on six threads beside the stage, made the edits of record 024 (327 trees rebuilt, 2,602 BUFx12f, +23.0 ps and +11.0 ps estimated, 3,062 nets changed). Its detailed route went 33,869 and 942 violations in two passes and stopped in the third with ``[ERROR DRT-1231] Pin u_resp_fanout.entry_data\[1368\]$_DFFE_PN0P_/RESETN does not have access point``. The round took that net's wires off (``net27848``, 55 pins) and started the route again in the same session, as the common round does (``flow/common/eco.tcl``). That route went 34,781, 1,864, 1,285 and 916 violations, and then ran 61 more passes of under a second each at 916 (in the router's source a routing window is skipped when it holds no violation of its own, so none found one), and the round stopped on its check of 916 violations left (20:08). Of the 916, 674 named a rebuilt broadcast net; they lay along the whole strip, at y = 10 to 50 um.

The stage's own third round, on eight threads, made the same edits and left the same 33,869 violations after its first pass. It was stopped there, since the router had so far given the same counts on six threads and eight.

A route started again in a new session
--------------------------------------

The third round now uses ``flow/fit_top/eco_route.tcl`` as its common script (commit 751036c): it sources ``flow/common/eco.tcl`` and replaces its route loop, so that after DRT-1231 the named net loses its wires, the database is written, and a new OpenROAD session routes it, places fill, checks that every net has wires and writes the round's fill database. The first two rounds and the partition's ECO stage keep ``flow/common/eco.tcl``, so their stamps stand.

``make eco-top`` at commit 751036c ran the third round alone (eco1 and eco2 current), eight threads, from 20:16 to 22:11:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - edits
     - counted in the next row
     - 327 trees collapsed (6,589 buffers removed) and rebuilt (2,602 BUFx12f); +23.0 ps and +11.0 ps estimated, so the setup and hold repairs changed nothing; 2,735 cells new or resized, 3,062 nets changed
   * - first route, in the round's session
     - 43 minutes for two passes; the edits and this route ended at about 21:06
     - 33,869 and 942 violations, then DRT-1231 on the same pin as the trial's
   * - route in a new session
     - 54 minutes of routing, 58 with loading and fill
     - 33,863, 952, 368 and 0 violations; fill, every signal net with wires
   * - final report, GDS
     - 7 minutes
     - setup +16.3 ps (``ring_return_data[6]``, the ring's return from ``u_part7``), hold +11.5 ps, TNS 0; in ``core_clk`` the worst is ``u_resp_fanout.send_data[43]`` at +17.6 ps

The round's estimate, +23.0 ps, was 6.7 ps above its routed result; on top-10 to top-12 the rounds' estimates had read 19 to 103 ps above theirs. The rebuilt trees now leave the strip's own logic alone, and the ring's return, estimated at +76.1 ps and worse in the routed result, is the worst path at +16.3 ps.

So the same session could not route again after DRT-1231 on this round, and a new session could. The partition's ECO stage met the same sequence on part-11 (record 023): DRT-1231, a route again in the same session, and 1,257 and 1,209 violations after two passes, when that stage was stopped. Whether the same cause held there was not tried: the partition's stage now changes no net and does not route.

Views and own simulations
-------------------------

- ``make views-top`` (four threads): 194 s.
- ``scripts/layout_png.sh`` on the third round's database: ``fit_top_routed.png``, 45,569 cells without taps and fill, 6,343 um2.
- ``scripts/scan_shift.sh fit_top`` on the third round's netlist and part-11's: 103 chains of 736 to 766 flops, 76,116 flops on chains, 36 reset synchronizer flops on chains, 10,301 bits compared, 0 mismatches, PASS.
- ``scripts/reset_xcheck.sh`` on the same two netlists: 184 samples of 15 control outputs, none unknown, PASS.

Sign-off
--------

``signoff run signoff/fit_top.toml --record -j 8`` at commit 751036c on the third round's result, Yosys on one thread, beside the views, the own simulations and, from its 20th minute, the own scripts: ``SIGNOFF OPEN fit_top (not signed off): 28 passed; open: mutants`` in 68 minutes (peak 14.5 GB for one process). ``record`` wrote its 16 figures to runs/signoff.csv (setup +17.4 ps, hold +15.0 ps, 304.7 mW, 893,819 um of wire).

- ``slack``: 60 of 60 items. Setup +17.4 ps in ``func`` at the slow corner (``desc_valid`` to ``u_desc_steer.ready``), +17.6 ps in ``bist`` (``u_resp_fanout.ready_seen[7]`` to ``u_resp_fanout.send_data[43]``), +542.3 ps in ``shift``; hold +15.0 ps (``shift``, fast corner, ``req_ready`` to ``u_refill_arb.pin_data[59]``), +15.6 ps in ``func`` and ``bist``.
- ``electrical``: 19 of 19 items; no pin over its slew or capacitance limit in any mode or corner.
- ``mutants``: open under its pending row, 25 of 30 of the draw caught (bar 26), the same five survivors as in records 023 and 024; the control draw 15 of 20 (2,968 s).
- Passing, among others: ``drc`` (3 items, 4,086 s, on 503 of the die's 2,511 windows), ``lvs`` (7 items), ``gatesim`` (24 items), ``rtl``, ``equiv``, ``bench`` (16 items), ``coverage`` (99.95% of lines, 99.41% of branches), ``crossings`` (18 items), ``clocks`` (21 items), ``routing``, ``ir`` (0.95% drop on VSS, 0.90% on VDD, power at the bump array), ``power`` (304.7 mW with the eight partitions), ``levels`` (part-11's sign-off) and ``goals``.

Own scripts on the sign-off exports
-----------------------------------

``make -k checks`` (four threads, two scripts at a time, started while the sign-off ran its later checks): ``check-floorplan-top-final`` 29 items pass, ``check-scan-chains`` 13 items pass, ``check-slvt`` passes (``fit_top`` 3.8%, 1,746 of 45,569 cells), and the partition's scripts pass as in record 023 but for its utilization (52.4%, FAIL). Flat timing, both levels' netlists linked with each partition copy's parasitics under its instance:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner
     - setup, fast corner
     - hold, slow corner
     - hold, fast corner
   * - ``func``
     - -6.3 ps (TNS -8.1 ps, 2 endpoints), FAIL
     - +214.7 ps
     - +31.1 ps
     - +11.0 ps
   * - ``shift``
     - +559.4 ps
     - +707.5 ps
     - +30.7 ps
     - +11.0 ps
   * - ``bist``
     - -1.9 ps (1 endpoint), FAIL
     - +214.7 ps
     - +31.1 ps
     - +11.0 ps

Both misses run from the input ``desc_valid`` to ``u_desc_steer``'s ``ready`` (-6.3 ps) and ``skid_valid`` (-1.9 ps). The port's budget counts its 560 ps from the clock at its reference pin, ``u_lane_merge.gen_lane[2].skid_data[23]``'s clock pin, which flat timing reads at 1,214.2 ps and sign-off at 1,190.6 ps; the capture clock at ``ready`` reads 1,041.1 ps in both. Sign-off, which times the partitions by their views, reads the same path at +17.4 ps. So the top's clock tree reaches that register 23.6 ps later with the partitions' own netlists and wires in place of their views; why the views give the tree less delay there was not traced for this record. The flat misses stay listed: sign-off passes, and the top is not changed for them in this run.
