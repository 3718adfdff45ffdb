Partition hold closed by threshold swaps (part-10 ECO), top rebuilt on part-10 (run top-10)
==========================================================================================

Run part-10 (record 018) went through the ECO stage of commit f459279 (``make eco-part``, eight threads), then ``make views-part``. The top was rebuilt from synthesis on part-10's views as run top-10 (``make eco-top``, commit b4326b6 for the flow up to the final stage, four threads to placement and eight after), started before the partition's ECO round and run beside it.

Cause of the partition's hold miss
----------------------------------

Sign-off read -0.9 ps of hold at the fast corner on ``u_crd_reader/crd0_we`` into ``u_crd0``'s write enable, where the flow read +7.0 ps. The path was reported in both (``report_checks -path_delay min -to u_crd0/u_macro/we_in`` in a session on the final database with its extracted parasitics, against sign-off's ``timing/func/FF/hold.rpt``): the arrival is the same, 382.1 ps, and the difference is the 8 ps of clock uncertainty that sign-off adds and the flow does not. The flow's constraints give each SRAM clock pin its own setup uncertainty (75 ps, for the SRAM paths' 40 ps of margin), and a pin's own uncertainty stands in for the clock's at both checks, so the flow timed every SRAM hold check with none. Record 018 gave the SRAMs' typical view as the cause; that was wrong. Register endpoints read the same in both (``u_desc_intake/intake_desc[17]``'s scan input +9.7 ps in each).

The flow's constraints still carry the gap for a new run of the partition; the partition's ECO round gives those pins the clock's 8 ps of hold uncertainty in its own session.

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
