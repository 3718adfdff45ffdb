Partition hold closed by threshold swaps (part-10 ECO), top rebuilt on part-10 (run top-10)
==========================================================================================

Run part-10 (record 018) went through the ECO stage of commit f459279 (``make eco-part``, eight threads), then ``make views-part``. The top was rebuilt from synthesis on part-10's views as run top-10 (``make eco-top``, commit b4326b6 for the flow up to the final stage, four threads to placement and eight after), started before the partition's ECO round and run beside it.

Cause of the partition's hold miss
----------------------------------

Sign-off read -0.9 ps of hold at the fast corner on ``u_crd_reader/crd0_we`` into ``u_crd0``'s write enable, where the flow read +7.0 ps. The path was reported in both (``report_checks -path_delay min -to u_crd0/u_macro/we_in`` in a session on the final database with its extracted parasitics, against sign-off's ``timing/func/FF/hold.rpt``): the arrival is the same, 382.1 ps, and the difference is the 8 ps of clock uncertainty that sign-off adds and the flow does not. The flow's constraints give each SRAM clock pin its own setup uncertainty (75 ps, for the SRAM paths' 40 ps of margin), and a pin's own uncertainty stands in for the clock's at both checks, so the flow timed every SRAM hold check with none. Record 018 gave the SRAMs' typical view as the cause; that was wrong. Register endpoints read the same in both (``u_desc_intake/intake_desc[17]``'s scan input +9.7 ps in each).

The flow's constraints set that hold uncertainty from commit 10e3d39 on, after part-10 was built; the partition's ECO round gives those pins the clock's 8 ps of hold uncertainty in its own session as well.

Why the partition's earlier ECO round did not converge
-------------------------------------------------------

Not settled. Two facts were found on the way:

- Ending the incremental global route (``global_route -end_incremental``) takes the wires off every net that an edit made inside it touched, threshold swaps included. A first form of the round, not committed, made four swaps inside it and ended with 14 nets without wires, among them the clock leaf of ``ring_clock``, and its final stage read hold -3.6 ps on the estimated nets. The round's detailed route had been skipped, so nothing routed them. That result was replaced by the next round before any sign-off read it.
- The detailed router's track assignment in the round of record 018 took all 264,952 vertical and 185,143 horizontal wires, as in a full route, for 26 changed nets.

The ECO stage (commits f459279 and 77121c9)
-------------------------------------------

- A level may give the round constraints of its own session (``eco_constraints``) and threshold swaps (``eco_swaps``), which run on the extracted wires ahead of the incremental global route, so their nets keep their wires.
- ``eco_hold_swaps``: for each path under the hold margin that a register launches, the cells of the data path, from the endpoint back, take the next slower threshold (SL, then L, then R) where that raises the endpoint's hold slack, keeps every pin of the cell at the setup floor or above, and lowers no pin's hold slack under the margin. Clock networks, do-not-touch cells (the scan muxes) and paths from ports are left alone: a partition's port paths are judged at the top through its views.
- The pass-through now judges hold against the level's margin (10 ps at both levels), setup, slew and capacitance against zero.
- With no net changed, the detailed router does not run. Every round then checks that each signal net with two pins or more has wires, and stops if one has none; ``make check-eco-wires-fails`` sees that check fail on the placed partition (53,190 nets without wires) and on the routed one with one net's wires taken off.
- The partition round: SRAM clock pins get the clock's 8 ps of hold uncertainty; hold swaps to 10 ps with setup kept at 10 ps; hold buffers only where a miss is left (none were).

Partition ECO round on part-10
------------------------------

- Before: setup +35.2 ps, hold -0.9 ps (the sign-off figure, now that the SRAM pins carry the uncertainty).
- Swaps: 17 paths under 10 ps, 7 cells swapped in the first pass and none in the second: ``u_crd0/place8449`` and ``u_ptr0/place8400`` (BUFx2, L to R), ``u_crd_reader/crd0_we`` and ``u_ptr_bounds.ptr0_we`` (DFFASRHQNx1, L to R), ``u_ring_node.fetch_data_taken`` (DFFASRHQNx1, L to R), ``wire10195`` (BUFx4f, L to R) and ``u_part_regs/_5490_`` (OR4x1, SL to L). The 12 paths left under 10 ps run through do-not-touch scan muxes, already-R hold buffers and launching flops whose swap was refused, or start at ports.
- No net changed, so no detailed route: the round and its final stage took 6.7 minutes. All nets have their wires (a check on the result's database: 0 signal nets without wires).
- Result: setup +35.2 ps, hold +7.0 ps in the flow's final report (the scan input path from ``scan_in[89]``, a port path). With the SRAM uncertainty in place, the worst internal hold is +7.45 ps at ``u_part_regs/level_pos_base[174]``; the SRAM write enables are no longer among the worst twelve.
- Views: the LEF is unchanged; the Liberty of each corner moved by up to 0.03 ps on some arcs.

Sign-off of part-10 after the round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run signoff/fit_part.toml --record`` (whole) on the files of commit f459279, with the hold row still pending: ``SIGNOFF FAIL``, 26 checks passing, ``slack`` failing only because its pending hold row had nothing left to cover (20.8 minutes). Hold +8.3 ps at the fast corner.
- The same run at commit b5d717f, with the row removed: ``SIGNOFF PASS fit_part``, 27 checks passing (23.8 minutes, beside the top's run). Setup +35.2 ps, hold +8.3 ps, power 36.1 mW, 50,306 cells at synthesis, 8,515 um2 of cells. runs/signoff.csv holds these figures.

Own scripts on part-10 after the round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check-sram-paths check-floorplan-part-final check-slvt-part check-ring-ports``: all pass; worst SRAM path 358.2 ps (into ``u_crd0``), 22 floorplan items (utilization 51.2%, 96 segments of 90 to 91 flops), SLVT 11.9%, ring ports 4 items in ``func`` and in ``bist``.
- ``scripts/scan_shift.sh fit_part`` on the final netlist: 96 chains of up to 91 flops, 7,090 bits compared, 0 mismatches, PASS. The ``--broken`` and ``--broken-reset`` runs failed as they must (2,308 mismatches in the first). 14.5 minutes for the three, at low priority beside the other runs.

The picture ``fit_part_routed.png`` is unchanged: the round moved no cell and changed no wire.

Top, run top-10
---------------

Run: ``make eco-top`` from synthesis on part-10's views, on the flow of commit b4326b6 (the ECO stage's common script as of commit f459279, which the stage read when it started), RTL of ea5bb0e. Synthesis to the clock tree read part-10's views from before the partition's ECO round; global route on read them as written after it (their arcs differ by up to 0.03 ps). The whole run took 235.7 minutes on four threads to placement and eight after, beside the partition's ECO round, its sign-off runs and a CI run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS
     - other
   * - global route and repairs
     - +10.7 ps (repair's own figure)
     - +25.0 ps (repair margin)
     -
   * - detailed route, finish
     - -57.0 ps, TNS -1,829.4 ps (top-9: -70.5 ps)
     - +1.0 ps
     - 0 violations after seven passes (18,300, 2,932, 2,202, 25, 2, 2, 0); 51,350 cells without taps and fill
   * - ECO round 1 (variant ``eco1``)
     - -7.4 ps, TNS -41.1 ps (the round's estimate: +20.0 ps)
     - +0.8 ps (estimate +10.3 ps)
     - 174 threshold swaps, 217 cells new or resized, 435 nets changed (207 with wires taken off); one net held after RSZ-0074 (``_05136_``); detailed route 5,048, 441, 327, 8, 0
   * - ECO round 2 (variant ``eco``, the hand-off)
     - +1.5 ps, TNS 0 (estimate +20.2 ps)
     - +1.0 ps (estimate +10.6 ps)
     - 63 threshold swaps, 49 cells new or resized, 100 nets changed (99 with wires taken off); detailed route 2,756, 204, 171, 2, 0; 51,418 cells in the picture

The stages took 22 s (synthesis, from its cache), 122 s (floorplan), 449 s (placement), 368 s (clock tree), 1,743 s (global route), 4,482 s (detailed route), 435 s (finish and GDS) and 6,518 s (both ECO rounds with their final stages and the GDS). The worst setup endpoints after round 2 are ``u_part7``'s ``desc_data`` and ``resp_tag`` pins (+1.5 to +3.6 ps). The flow's final report reads one slew miss, ``_26767_/A1`` at 338.6 ps against 320 ps, besides 70 partition ``scan_in`` pins over the 80 ps that the partition views then still set on the ``scan_in`` bus.

Partition views mended: ``flow/fit_part/views.sh`` added an input limit after the first ``direction : input`` line that followed a pin group, and a bus group did not end the match, so a bus that followed an output pin took the limit: the ``scan_in`` bus kept 80 ps although its pins had none. A bus group now ends the match as a pin group does; the views were written again from part-10's ECO result (``flow/fit_part/views.sh`` run directly, 5.2 minutes), and the top's sign-off reads them. The top was not rebuilt on them: the limit changes no arc.

``flow/fit_top/views.sh`` wrote the top's views from the ``eco`` variant (4.2 minutes); ``make views-top`` was not used, since its stamps would rebuild the top from synthesis on the views written after the partition's round. ``runs/fit_top_routed.png`` shows the ``eco`` variant.

Sign-off of top-10
~~~~~~~~~~~~~~~~~~

- ``signoff run signoff/fit_top.toml --only drc`` on top-10's ``eco`` variant: ``drc`` passes (3 items, 38.7 minutes, beside other runs).
- ``signoff run signoff/fit_top.toml --record --only`` with every check but ``mutants`` and ``drc``: a first start at commit 50d553f was stopped by the kernel's out-of-memory killer after 6 minutes, beside the ``drc`` run and three flat timing runs; its first 18 checks had passed or were open as below (``slack`` 60 of 60, setup +1.2 ps, hold +12.1 ps; ``electrical`` open on its rows). The run again alone at commit c4cd80e (12.0 minutes): ``SIGNOFF PARTIAL fit_top``, 26 checks passing, among them ``slack`` (60 items; setup +1.2 ps at the slow corner in ``func`` and ``bist``, hold +12.1 ps at the fast corner in ``shift``), ``levels`` (the partition's passing report), ``gatesim``, ``lvs``, ``routing``, ``clocks``, ``crossings``, ``power`` (302.1 mW) and ``ir`` (0.88% at the 1,188 bump points); ``electrical`` is open on its two pending rows, the slew of ``_26767_/A1`` (338.6 ps at the slow corner against 320 ps, in every mode) and the 192 unbuffered chain ports. ``record`` wrote the top's figures to runs/signoff.csv. ``mutants`` did not run on top-10.

Flat timing and own checks on top-10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 check-flat-timing CHECKS_THREADS=2`` on both final netlists with their extracted parasitics (each copy's SPEF by path); ``shift`` at the slow corner was stopped by the out-of-memory killer and ran again alone (10.4 minutes):

.. list-table::
   :header-rows: 1

   * - mode
     - slow corner setup / hold
     - fast corner setup / hold
   * - ``func``
     - -130.0 ps (TNS -5,577 ps) / -37.1 ps (TNS -196 ps)
     - met / -10.2 ps (TNS -50 ps)
   * - ``bist``
     - -32.4 ps (TNS -1,262 ps) / met
     - met / met
   * - ``shift``
     - +673.7 ps / +26.4 ps
     - +780.2 ps / +2.7 ps

The worst setup path runs from ``u_desc_steer.skid_data[23]`` through 23 repeaters along the strip into ``u_part7``, where it meets two of the partition's input hold buffers (251 ps together); its capture clock arrives 97 ps earlier than its launch clock (1,078.4 against 1,175.1 ps). The worst hold paths run from the top's ``u_ring_node.ring_out_data`` into ``u_part0``'s ring node, as on top-9 (-10.6 ps there), now worse; the top's ECO rounds repaired ring-clock hold against the views with 40 ps of uncertainty, which was not enough. The flat SRAM paths pass (worst 358.2 ps, every copy).

``check-floorplan-top-final`` (28 items), ``check-slvt-top`` (9.1%) and ``check-scan-chains`` (103 chains of 720 to 763 flops, 74,571 flops) pass on top-10.

CI
~~

A clean clone of commit 10e3d39 passed ``.ci/run`` with an empty HOME in 37.5 minutes, beside the top's first ECO round; it ran ``check-eco-wires-fails`` on the placed partition.

Simulations on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scripts/scan_shift.sh fit_top`` on top-10 and part-10: 103 chains of up to 763 flops, 11,537 bits compared, 0 mismatches, PASS (46.8 minutes at low priority).
- ``scripts/reset_xcheck.sh`` on the same netlists: 184 samples of 15 control outputs, none unknown, PASS; the ``--broken`` run had 72 unknown and failed as it must.
