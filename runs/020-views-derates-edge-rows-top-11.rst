Flat timing of top-10 read again, partition views with on-chip variation, edge rows for the chain port buffers (run top-11)
=========================================================================================================================

Flat timing of top-10, read again
---------------------------------

The ``func`` figures of record 019 (setup -130.0 ps, hold -37.1 ps at the slow corner and -10.2 ps at the fast one) came from a top export that was not top-10's. Their worst path runs through ``place33131``, ``wire37109`` and ``wire35062``, and no netlist of top-10 (``base``, ``eco1``, ``eco``) holds a ``wire35062`` or a ``wire37109``: the ``func`` runs read the files that the sign-off run stopped by the out-of-memory killer had left under its export folder. The ``bist`` and ``shift`` runs of record 019 came after the export was written again.

``make check-flat-func-slow check-flat-func-fast check-flat-bist-slow check-flat-bist-fast check-flat-shift-slow check-flat-shift-fast CHECKS_THREADS=2`` on top-10's sign-off export (commit 310c099, two runs side by side, beside run top-11):

.. list-table::
   :header-rows: 1

   * - mode
     - slow corner setup / hold
     - fast corner setup / hold
   * - ``func``
     - -32.4 ps (TNS -1,262 ps) / +26.4 ps
     - +181.7 ps / +10.9 ps
   * - ``bist``
     - -32.4 ps (TNS -1,262 ps) / +26.4 ps
     - +181.7 ps / +10.9 ps
   * - ``shift``
     - +673.7 ps / +26.4 ps
     - +780.2 ps / +2.7 ps

The flat SRAM paths pass (worst 358.2 ps, every copy). The flat timing script now writes the SHA-256 of each netlist and SPEF that it reads into its log and summary, so that a record can name the export it timed.

The worst setup path runs from ``u_desc_steer.skid_data[52]`` along the strip into ``u_part7``'s intake register (-32.4 ps); the top's own timing of the same path through part-10's views read +1.5 ps.

Partition views without on-chip variation in their check arcs
--------------------------------------------------------------

Cause: ``write_timing_model`` leaves the SDC's derates out of the setup and hold arcs that it writes. Part-10's slow view was written twice in scratch sessions, with the constraints' 5% derates and with all derates set to 1.0: both views are equal to the last digit (``desc_data[52]`` setup, falling edge, -233.30066 ps in each), while the partition's own ``report_checks`` from ``desc_data[52]`` to ``u_desc_intake/intake_desc[52]`` moved from 288.2 ps of slack without derates to 219.8 ps with them. At the top, the derates reach the view's delay arcs (outputs) but not its checks, so the capture clock's early latency inside the partition and the late data path from the pin were timed without their 5%. That is about 40 ps on the descriptor inputs at the slow corner (a data path of about 280 ps and a clock latency of about 540 ps).

Mend (commit eab64ac, ``flow/fit_part/views.tcl``): after ``write_timing_model``, the view session reads each data input's worst path of each edge with the derates and then without them (one search for every side and edge, the worst path to each endpoint from any input), takes the data path from the input (its arrival at the endpoint less its arrival at the input, which holds the budget's reference pin latency) and the capture clock latency, and adds to the setup arc the late data path's growth plus the early clock's loss, and to the hold arc the early data path's loss plus the late clock's growth. A first form that took slacks at the ports counted the budget's reference pin latency, which the derates move as well, and moved ``desc_data[52]`` by 68.5 ps; the committed form moves it by 41.7 ps.

Checked on top-10 (its sign-off export, the sign-off's constraints and parasitics, part-10's views so written, OpenROAD sessions in scratch):

.. list-table::
   :header-rows: 1

   * - figure
     - views before
     - views with the derates
     - flat timing
   * - setup, slow corner, ``u_part7/desc_data[52]``
     - +1.5 ps
     - -40.3 ps (the worst of the top)
     - -32.4 ps
   * - hold, slow corner, worst
     - 
     - +29.8 ps
     - +26.4 ps
   * - hold, fast corner, worst
     - +12.1 ps (sign-off)
     - +10.1 ps
     - +10.9 ps

The views with the derates read 8 ps more pessimistic than flat timing at the slow corner's worst setup path; the views time every data input at an 80 ps edge (views.tcl, section input edges), where the top brings 45 ps there. Every corner's view moves 1,959 or 1,960 check values of 516 inputs, by at most 86.8 ps (slow), 73.8 ps (fast) and 64.2 ps (typical). The LEF, the mode constraints, the pin order, the GDS, the netlist and the SPEF links come out unchanged.

The views were written by ``flow/fit_part/views.sh`` run directly on part-10's ECO result into a scratch folder (NUM_CORES=2, about 25 minutes with the three corners one after another), and the three Liberty files were moved into the partition's view folder at 00:50, while run top-11 was in its global route: top-11's synthesis to global route read the views before the mend, its detailed route, final report and ECO rounds read the mended ones. ``make views-part`` was not used, since the flow's constraints changed after part-10 was built and make would rebuild the partition from its clock tree.

Edge rows and chain port buffers (commits 6803fb2 and 65e8921)
--------------------------------------------------------------

Sign-off's ``electrical`` wants a buffer at each port that switches, and the 192 partition chain ports had none: the 1.7 um margins between the die edges and the partition row held no rows, and port buffers placed in the strip had overflowed global routing (record 011). The die grows from 911.2 to 921.6 um (3.54:1), so that the partition row stands at x = 6.912 um and the margins are about 7 um wide. The tap step cuts each row above the strip to its parts in the margins, clear of the partitions by the 2 um macro halo (786 rows on each side, from 1.026 to 4.912 um and from 916.28 to 920.516 um, a tap at either end of each), and placement removes the port buffers of the chain ports, inserts one ``BUFx2_ASAP7_75t_L`` for each port one micron inside the core level with its pin, legalizes, and marks the buffers and their nets do-not-touch. The clock trunk and the port-buffer move took the strip's top from every row and would have put the trunk over the partitions (a first start of top-11, stopped in its clock tree step: trunk at y = 255.93 um, partition registers at 1,743 ps); they now read the rows under the partitions' lower edge only (48.6 um, the edge rows in the keep-out band included, where the strip's own rows end at 46.71 um).

``global_connect`` skips do-not-touch cells (ODB-0383), and the buffers were marked before the supplies were joined: top-11 reached global route with their 384 supply pins open. Placement now joins them first (commit 65e8921, after top-11's placement), and the ECO round joins every do-not-touch cell's supply pins and stops if one stays open; top-11's first ECO round joined the 192.

The floorplan check counts the edge rows apart from the strip, fails on a row above the strip that is not in a margin (779 rows on the floorplan database before the tap step) and on a cell above the strip outside the margins.

Run top-11
----------

Run: ``make eco-top`` from synthesis on the flow files of commit 17893b5 (the run started before that commit, on the same content), RTL of ea5bb0e, part-10's views; four threads to placement, eight after. The views were mended while its global route ran (above): synthesis to global route read the views without the derates, detailed route, the final report and the ECO rounds the mended ones. The ECO stage read the common ECO script of commit 65e8921 (supply joins, slew splits).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS
     - other
   * - placement
     -
     -
     - 192 chain port buffers beside their pins, 488 other port buffers moved beside their pins
   * - clock tree and balance
     - +21.1 ps
     - -25.0 ps (repair within its 25 ps margin)
     - trunk at y = 45.60 um; partition insertion 535.1 ps from the views, strip groups 1,042.0 to 1,142.5 ps against a target of 1,128.3 ps
   * - global route and repairs
     - +8.7 ps (repair's own figure, on the views without the derates)
     - +25.0 ps
     - no overflow; ``_26765_/A1`` at 349.8 ps of slew; the post-route slew repair at a 35% margin took 3,429 s against 421 s on top-10, with a full detailed placement after almost every buffer that it inserted (not explained)
   * - detailed route, finish
     - -125.6 ps, TNS -10,256.8 ps, on the mended views (worst ``u_part7/resp_data[16]``); -50.6 ps on the ring return bound (``ring_return_data[1]``, 1.25 ns ``set_max_delay``)
     - +2.2 ps
     - 0 violations after seven passes (17,738, 2,997, 2,039, 72, 1, 1, 0); slew ``_26765_/A1`` 433.5 ps and ``wire25766/A`` 326.8 ps against 320 ps
   * - ECO round 1 (variant ``eco1``)
     - -82.5 ps, TNS -5,938.8 ps (the round's estimate: +20.1 ps); ring return bound -25.9 ps
     - +11.9 ps (estimate +10.1 ps)
     - the 192 chain port buffers joined to their supplies; two nets split for slew (``_26765_/A1``, ``wire25766/A``), none left over the limit; 312 threshold swaps, 421 cells new or resized (65 hold buffers), 843 nets changed (767 with wires taken off); detailed route 11,449, 642, 424, 1, 1, 0
   * - ECO round 2 (variant ``eco``, the hand-off)
     - -52.6 ps, TNS -3,415.3 ps (estimate +20.1 ps), worst ``u_part7/resp_data[21]``; ring return bound met (+0.4 ps)
     - +11.6 ps (estimate +10.1 ps)
     - no pin over its slew limit; 255 threshold swaps, 276 cells new or resized (1 hold buffer), 552 nets changed (539 with wires taken off); detailed route 11,335, 563, 368, 3, 0

The stages took 26 s (synthesis), 136 s (floorplan), 446 s (placement), 402 s (clock tree), 5,125 s (global route, of which 3,429 s in the post-route slew repair), 3,994 s (detailed route), 413 s (finish and GDS) and 6,290 s (both ECO rounds with their final stages and the GDS), beside a CI run and the other work of this record. Each round's estimate read about +20 ps and the routed result 102.6 ps (round 1) and 72.7 ps (round 2) less, against 19 to 27 ps on top-10: the rounds time the nets they change on placement estimates, and the strip-long broadcasts into ``u_part7`` route longer than those estimates.

Checks on top-11
~~~~~~~~~~~~~~~~

Sign-off was not run whole on top-11. Probes, each with its own output folder, read a copy of ``signoff/fit_top.toml`` whose files name a flow variant (``build/probe/fit_top.toml``, not committed):

- ``--only electrical`` on the routed database before the ECO rounds (``base``): the port-buffer item passes (its pending row had nothing left to cover), and slew fails on ``_26765_/A1`` (433.5 ps) and ``wire25766/A`` (326.8 ps) against 320 ps.
- ``signoff run signoff/fit_top.toml --only electrical,slack`` on the hand-off (variant ``eco``, 3.0 minutes): ``electrical`` passes every item but the two pending rows, which had nothing left to cover (no pin over its slew limit in any mode or corner, a buffer at every port), and both rows are taken out; ``slack`` 58 of 60, setup -52.6 ps at the slow corner in ``func`` and ``bist`` (``u_resp_fanout.send_data[21]`` to ``u_part7/resp_data[21]``, 183 of 9,803 endpoints, 3.415 ns in all), hold +14.6 ps. The setup miss is now a pending row.
- ``--only electrical,slack`` on round 1's result (``eco1``): ``electrical`` passes every item but the pending slew row, which had nothing left to cover; ``slack`` 58 of 60, setup -82.5 ps at the slow corner in ``func`` and ``bist`` (``u_resp_fanout.send_data[16]`` to ``u_part7/resp_data[16]``, 202 of 9,803 endpoints, 5.886 ns in all), hold +14.9 ps.

Own scripts on round 1's result (the probe's export): ``check-floorplan-top-final`` 29 items pass (921.6 x 260.1 um, 3.54:1, a strip of 45.63 um, 1,572 edge rows), ``check-slvt-top`` passes (9.1%), ``check-scan-chains`` 13 items pass (103 chains of 720 to 763 flops, 74,571 flops). Flat timing in ``func`` at the slow corner: setup -68.3 ps (TNS -3,711 ps), hold +26.4 ps. On the hand-off (the probe's export of variant ``eco``): setup -52.1 ps (TNS -1,533 ps), hold +26.4 ps, within 0.5 ps of the mended views' -52.6 ps. The other modes and corners did not run on top-11. ``flow/fit_top/views.sh`` wrote the top's views from the hand-off. The worst flat path ends at ``u_part7/u_level_seq/g_entry[1].data[16]``, and 288 ps of it lie in the partition's own input buffers (``hold16614``, ``hold11159``, ``input1740``, ``hold11160``): the partition's budgets give its inputs a minimum delay of zero from the mean clock arrival, and its hold repair pads every response and descriptor input to that, although at the top these inputs come from registers a whole strip away.

On the routed netlist before the ECO rounds, with part-10's: ``scripts/scan_shift.sh fit_top`` passes (103 chains of up to 763 flops, 11,537 bits compared, 0 mismatches), and ``scripts/reset_xcheck.sh`` passes (184 samples of 15 control outputs, none unknown). Neither was run on the ECO results; the rounds change no chain connection but may put buffers on chain paths.

``runs/fit_top_routed.png`` shows the hand-off (variant ``eco``, 51,405 cells without taps and fill).

Open after this record
----------------------

- Setup at the top, -52.6 ps on the broadcasts into ``u_part7`` (pending row). The partition's input hold buffers (about 290 ps on the worst inputs, for a minimum input budget of zero) and a register stage on the east half of the broadcasts are the two levers; neither is tried.
- Whole sign-off, ``drc``, ``lvs``, ``ir`` and flat timing in every mode and corner on top-11; the scan shift and reset simulations on its ECO result.
- ``make`` rebuilds the partition from its clock tree and the top from synthesis; neither rebuild has run.

