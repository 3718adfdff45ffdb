Partition rebuilt with its own SRAM clock leaves, top rebuilt with registered descriptor readies
================================================================================================

Run part-9: ``make views-part`` on the partition flow of commit 7b8f0f2 (RTL of e0aa8c7 for the partition), synthesis to placement on four threads, clock tree to views on eight, each view corner in its own session. Run top-8: ``make views-top`` on the flow of commit b294158 and the RTL of commit ea5bb0e, on part-9's views. A trial of the top (top-8a) ran beside part-9 on part-9's clock-tree views to global route.

Changes
-------

The whole sign-off of top-7 (record 015) failed ``func`` setup on 283 endpoints, all on links to ``u_part7``: its ``desc_ready`` into ``desc_steer`` (253 endpoints, -62.6 ps), the descriptor data into ``u_part7`` (24, -56.3 ps) and its ``resp_ready`` into the clock-gate enables of ``resp_fanout``'s broadcast register (6, -11.1 ps). The partition's whole run (part-8, record 012) had left three pending rows: data slew on ``u_level_seq`` inputs, 81 ps of clock slew on a leaf that also drove two SRAM clock pins, and one register that sign-off's pairing could not show equal to the RTL.

- RTL (commit e3d5f61, after the freeze, for the top-7 report): ``desc_steer`` registers the partitions' ``desc_ready`` and offers a descriptor, for one cycle, only to a partition whose ready was high a cycle earlier and which had no offer in the two cycles before, as ``resp_fanout`` does since commit 076931c. An immediate assertion fails a run in which an offered descriptor is refused; it failed on a copy of the RTL without the two-cycle rule (``limits`` run). ``resp_fanout``'s broadcast register loads in every cycle, since an offered response is always taken, so ``resp_ready`` reaches no enable in the cycle it arrives.
- RTL (commit ea5bb0e): top-8a's synthesis merged the new offer data register into the skid register, whose next state is the same in every cycle, so ``desc_steer`` now drives the partitions' data from the skid register, as the netlist did. Bench 15 of 15 and coverage pass on ``fit_top`` (99.9% of 2,119 lines, 99.4% of 993 branches), the lane rate stays 7.5, and mutants stay at 24 of 30 with the same survivors.
- Top flow (commit b294158): the slew repair after global routing works to a 35% margin (20% before), and hold repair aims 25 ps past zero (15 before).
- Partition flow (commit 7b8f0f2): each SRAM clock pin gets a leaf of its own, a copy of the nearest register leaf's buffer fed from that buffer's input and placed beside the pin; every register is kept through synthesis; the slew margin of repair is 35% (20 before).

Partition, part-9
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - other
   * - synthesis
     -
     -
     - 49,888 cells (50,509 in part-8)
   * - clock tree and repair
     - +0.5 ps after repair (flow margin 40 ps)
     - -12.8 ps within the 15 ps margin
     - six SRAM leaves, their nearest register leaves 2.8 to 56.4 um away; ``core_clk`` latency 547 to 633 ps (mean 570) slow, mean 328 ps fast; 46 balance cells; 234 hold buffers
   * - global route and repair
     - +28.2 ps (flow)
     - +15.0 ps
     - 0 overflow, 507,108 um; 245 hold buffers
   * - detailed route, finish
     - -3.7 ps (flow final report, ``u_crd_reader/write_pointer[2]``, 4 endpoints)
     - +4.1 ps
     - 0 violations (21,290, 3,363, 2,433, 58, 11, 11, 0 over seven passes)

The stages took 180 s (synthesis), 119 s (floorplan), 528 s (placement), 1,868 s (clock tree, 1,660 s of it timing repair), 1,501 s (global route), 5,413 s (detailed route), 287 s (finish) and 293 s (views). The clock tree stage ran a second time after its first start stopped on EST-0104 (``insert_buffer`` after the parasitics estimate); the leaves are now made in the database directly.

Run: ``signoff run signoff/fit_part.toml --record`` (whole) on part-9 at commit 7b8f0f2. It ends ``SIGNOFF FAIL``: 22 checks pass, among them ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power`` (36.0 mW) and ``ir`` (0.32%).

- ``electrical`` failed only because its pending row for data slew had nothing left to cover: the 35% margin removed all 28 misses of part-8. The row is gone.
- ``slack``: setup -3.7 ps in ``func`` and ``bist`` at the slow corner on 4 of 16,819 endpoints (``u_ptr_bounds.result_bad`` into ``u_crd_reader``'s write pointer and entry flags); hold met (+4.9 ps). Pending row.
- ``crossings``: three segments (3, 4 and 7) now end on ring registers, so their lockup latches run on ``ring_clk`` outside shift, and ``scan_out`` is timed on ``core_clk``. ``scan_out`` is read only while shifting, when ``test_mode`` puts the ring registers and the latch on ``core_clk``; the three latches are listed with that reason for ``func`` and ``bist``.
- ``clocks`` (open): the SRAM pins of part-8's 81 ps are within the limit; 5 clock pins now see 70.1 ps against 60 ps at the typical corner, all on one leaf behind the clock gate of descriptor context 3, whose BUFx8 drives 7 loads spread over 72 um in y.
- ``rtl`` (open): the same register as in part-8. ``push_buffer_address[1][0]`` of ``u_level_seq`` has no reset and is only ever loaded with 1, so synthesis makes it a constant even with every register kept, and ``push_buffer_address[0][0]``, which takes it on a stack write, differs from the RTL while the RTL register is still unset. Keeping the registers did not change this; the fix is an RTL that writes the constant bit itself.

Own scripts on the part-9 exports: the floorplan check passes (22 items; utilization 51.1% in its band of 50.7 to 52.0%, 96 segments of 90 to 91 flops), and the SRAM path script passes (14 items, worst 430.0 ps against 40 ps).

The picture ``fit_part_routed.png`` beside this record shows part-9.

Top, top-8a and top-8
---------------------

Top-8a (the RTL of commit e3d5f61 and the top flow of b294158, on part-9's clock-tree views, ``make grt-top`` in a second checkout) reached global route with +20.2 ps in the flow; under the sign-off ``func`` constraints (own script, global-route parasitics) its worst setup was +9.3 ps (``desc_data`` into ``u_desc_steer.offer_valid[0]``), hold +28.2 ps, and no path from ``u_part7``'s ``desc_ready`` was among the failing ones. Its one slew miss was ``u_part7/desc_data[45]`` (326.7 ps). Its synthesis had merged the offer data register into the skid register, which led to commit ea5bb0e.

Top-8 stages:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS
     - other
   * - synthesis
     -
     -
     - 22,658 cells (21,392 in top-7), 5,339 flops
   * - clock tree and repair
     - +17.8 ps after repair (flow margin 20 ps)
     - +23.6 ps (margin 25 ps)
     - partition insertion 517.8 ps from the views (457.0 to 578.5), 184 pads, strip groups 1,008.5 to 1,124.9 ps and partition registers 1,106.4 to 1,109.1 ps after balancing
   * - global route and repairs
     - -66.0 ps (flow); -41.6 ps under the sign-off ``func`` constraints on 3 endpoints, all partition pins of ``u_part7`` (``desc_data[17]``, ``resp_data[0]``, ``desc_data[123]``)
     - +22.5 ps (flow), +27.0 ps (sign-off constraints)
     - 0 overflow, 931,561 um; 606 buffers from the first slew repair, 62 hold buffers, 716 buffers in 556 nets from the second slew repair at the 35% margin
   * - detailed route, finish
     - -59.7 ps (flow final report, ``u_part7/desc_data[17]``), TNS -578.2 ps
     - -0.8 ps (``u_desc_steer.offer_valid[3]``, fast)
     - 0 violations (16,069, 2,162, 1,484, 29, 1, 1, 0 over seven passes); 6,372 hold buffers in the final netlist

The stages took 20 s (synthesis), 120 s (floorplan), 520 s (placement), 380 s (clock tree), 1,480 s (global route), 3,668 s (detailed route, beside a CI run for its first 17 minutes), 385 s (finish and GDS).

The global-route setup misses came after timing repair: the flow repairs slew a second time once timing is repaired (the change of this run raised that repair's margin to 35%), and nothing repairs timing after it. The worst path shows both effects. ``u_desc_steer.skid_data[17]`` reaches ``u_part7/desc_data[17]`` through eight repeaters along the top row of the strip, and the last of them, a BUFx3 at x = 649 um, drives ``u_part6`` 44 um away and ``u_part7`` 159 um away. It reaches ``u_part7``'s pin with 303 ps of slew and 98 ps of wire delay, and the partition's view then asks 238 ps of setup at that slew. The second slew repair did not split this net, although it is over its margin. A timing repair after the second slew repair, and a repeater beside the far partition pins of each broadcast, are the next changes; neither has run.

The picture ``fit_top_routed.png`` beside this record shows top-8.

Sign-off of top-8
-----------------

Run: ``signoff run signoff/fit_top.toml --only`` with every check but ``mutants`` and ``drc`` on top-8 at commit ea5bb0e's design (``mutants`` ran alone on the same RTL, 24 of 30 caught with the same six survivors as before; ``drc`` in a run of its own, below). It ended ``SIGNOFF FAIL`` with 24 checks passing, among them ``rtl`` (all 5,343 registers and 626 outputs proved equal to the RTL), ``equiv``, ``gatesim``, ``lvs``, ``routing``, ``crossings``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``power`` (301.7 mW) and ``ir`` (0.91% on VDD, 0.88% on VSS, fed at the 1,188 bump points). It failed ``slack`` also because its pending row for hold had nothing left to cover, and ``record`` because the figures moved from top-7's (22,650 synthesized cells against 21,384, 5,989 um2 of cells against 5,698); ``levels`` was open on part-9's whole run, which had ended ``FAIL``. ``signoff run signoff/fit_top.toml --only drc`` on the same layout passed (3 items, 3,226 s). A second whole run of the partition and a ``--record`` run of the top with the same checks were started after the pending list was updated and had not finished when this record was written.

.. list-table::
   :header-rows: 1

   * - item
     - top-7 (record 015)
     - top-8
   * - setup, ``func`` and ``bist`` slow
     - -62.6 ps, 283 endpoints, -10.5 ns
     - -59.7 ps, 26 endpoints, -0.51 ns; the five worst reported end at ``u_part7``'s ``desc_data`` pins
   * - hold
     - -3.3 ps (slow), -1.5 ps (fast), 3 endpoints
     - met (+6.9 ps)
   * - slew
     - 8 pins, worst 371 ps
     - 1 pin, ``place18105/A`` at 331.9 ps
   * - port buffers
     - 192 chain ports
     - 192 chain ports

Own scripts on the exports of part-9 and top-8: the top's floorplan check passes (28 items), the chain script passes (13 items: 103 chains of 720 to 763 flops, 74,571 flops, the top's own 7 of 762 to 763), SLVT is 11.7% in the partition and 0.7% at the top, the partition's SRAM paths and ring ports pass. ``scripts/scan_shift.sh fit_top`` on the final netlists of top-8 and part-9 shifts all 103 chains of up to 763 flops, with 11,537 bits compared and no mismatch (74,571 flops on chains, the 36 reset synchronizer flops among them).

Flat timing (``make check-flat-func-slow``, both levels' final netlists and each copy's sign-off parasitics, four threads) reported setup -176.0 ps (TNS -7,820.7 ps) and hold -13.9 ps (TNS -56.7 ps) at the slow corner in ``func``, then was stopped by the kernel's out-of-memory killer (11.2 GB, beside the partition's sign-off, the top's ``drc`` run and the scan shift simulation) before its SRAM part and its path reports, so it exits failed and its paths are not known. The other modes and corners were not run on top-8.
