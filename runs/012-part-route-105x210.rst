Partition at 105 x 210 um, routed clean at +21.9 ps
===================================================

Run part-8: ``make views-part`` on the partition flow of commit d76042f (RTL of e0aa8c7), synthesis to placement on four threads, clock tree to views on eight. The mode constraints in its views are those of commit 47da07c. Figures are the flow's own reports with the extracted parasitics read into each corner (``6_final_corners.rpt``) and the floorplan and SLVT scripts on the final database.

Changes against record 010:

- Outline 105 x 210 um, derived again from the routed area of record 010 (plan, section Partition outline).
- Synthesis maps unpacked arrays word by word and keeps FSM encodings, so that the final netlist's register names are the RTL's (``rtl`` check of record 010).
- Every ``scan_in`` and ``scan_out`` port meets a buffer; the lockup latch stands beside the last flop of its chain and a ``BUFx4`` drives the wire to the east edge.
- The flow SDC lets ``scan_in`` data arrive 80 ps before the mean clock arrival, so the partition takes the hold delay that the top's straight chain inputs need.
- ``repair_design`` works to a 20% slew margin, and the repair after the tree keeps 40 ps of setup in hand.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - TNS
     - hold WNS (fast)
     - other
   * - synthesis
     -
     -
     -
     - 50,515 cells
   * - clock tree and repair
     - +38.6 ps
     - 0
     - -9.9 ps
     - ``core_clk`` latency 504 to 601 ps (mean 530) slow, mean 304 ps fast; 88 hold buffers
   * - global route and repair
     - +40.0 ps
     - 0
     - +15.0 ps
     - 0 overflow, 508,668 um; 167 hold buffers
   * - detailed route, finish
     - +21.9 ps
     - 0
     - +5.6 ps
     - 0 violations; 60,472 cells, 8,553 um2 of cells; 50.9% of the free core

Detailed routing went from 20,237 violations to 3,320, 2,307, 71, 12, 12 and 0 in 1 h 14 min. The stages took 169 s (synthesis), 112 s (floorplan), 461 s (placement), 878 s (clock tree), 494 s (global route), 4,466 s (detailed route), 235 s (finish) and 247 s (views). A first start of the detailed route was stopped by the kernel's out-of-memory killer (19.4 GB) while a trial route of the top ran beside it, and was started again alone.

Setup now holds after routing: the 40 ps kept at global route lost 18 ps in detailed routing. The floorplan check passes all 22 items, among them 50.9% utilization (band 50.7% to 52.0%), 96 segments of 89 to 90 flops and the partition's outline and pin sides. SLVT is 13.0% of the cells.

The final report still lists 35 max-slew misses at the slow corner, all on inputs of ``u_level_seq`` cells (A2, B2 and C pins) and up to 341 ps against 320 ps. The slew margin removed the misses of record 010 on scan inputs and lockup latches but not these.

The picture ``fit_part_routed.png`` beside this record shows this run.

Sign-off
--------

Run: ``signoff run signoff/fit_part.toml --record`` (whole, every mode and corner) on this run, with the signoff configuration and pending list of the commit of this record. It ends ``SIGNOFF OPEN``: 24 checks pass and the three open ones stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - item
     - record 010
     - this run
   * - setup, slow corner (``func``, ``bist``)
     - -15.1 ps
     - +21.9 ps
   * - hold, fast corner
     - +4.8 ps
     - +2.6 ps
   * - ``port_buffers``
     - 101 ports without a buffer
     - passes
   * - data slew over 320 ps
     - 19 pins, worst 398 ps
     - 28 pins at SS, 37 at FF, worst 341 ps (``u_level_seq`` cell inputs)
   * - clock slew over 60 ps (typical)
     - 41 pins, 179 ps (lockup latches)
     - 10 pins, 81 ps (``u_ptr0/compare_pending``)
   * - ``rtl``
     - 3,863 registers and 3 outputs not shown equal
     - 1 register (``u_level_seq.push_buffer_address[0][0]``), every output equal
   * - power, IR drop
     - 36.2 mW, passes
     - 36.0 mW, 0.32%
   * - ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``crossings``
     - pass
     - pass

A first whole run of the same layout failed ``crossings`` on the exception for chains that end among the ring registers, which no chain does any more in this placement, and on two pending rows that nothing failed under any more (setup, port buffers). The exception and the rows were removed before the run above. The own SRAM script on its exports gives 585 ps of worst SRAM path slack (at least 40 ps).

Not done: the ten clock pins over the slew limit and the last ``rtl`` register were not analysed in this session.
