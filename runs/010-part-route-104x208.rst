Partition at 104 x 208 um, routed clean
========================================

Run: ``make views-part`` at commit 105e736 (flow of de84dd6 and 46015cd, RTL of e0aa8c7), synthesis to placement on four threads, clock tree to views on eight. Figures are the flow's own reports, with the extracted parasitics read into each corner (``6_final_corners.rpt``), and the floorplan check on the final database.

Changes against record 009:

- Outline 104 x 208 um, the final one derived in the plan.
- The SRAMs of a column stand 1.92 um apart, which removes the four M4 spacing violations at their lowest read-data pins.
- The repair after the tree keeps 20 ps of setup in hand, since the routed wires took about that much in record 009.
- The flow SDC carries the 40 ps SRAM margin (40 ps more setup uncertainty at the SRAM clock pins, 40 ps more late clock-to-output).
- The lockup latches stand at their ``scan_out`` ports and are ``DLLx2``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - TNS
     - hold WNS (fast)
     - other
   * - placement
     - -3.1 ps (ideal clocks)
     - -6.2 ps
     -
     - 46.6% of the free core
   * - clock tree and repair
     - +19.8 ps
     - 0
     - +5.4 ps
     - ``core_clk`` latency 565 to 676 ps (mean 587) slow, mean 338 ps fast; 55 balance delay cells
   * - global route and repair
     - +20.0 ps
     - 0
     - +15.0 ps
     - 0 overflow, 532,767 um
   * - detailed route, finish
     - -15.1 ps
     - -30.4 ps
     - +6.4 ps
     - 0 violations; 61,483 cells, 8,551 um2 of cells; 52.6% of the free core

Detailed routing converged in 1 h 16 min (record 009: 3 h 55 min, 64 iterations against four violations it could not remove). The stages took 169 s (synthesis), 107 s (floorplan), 493 s (placement), 1,234 s (clock tree, most of it hold repair over 6,179 endpoints), 761 s (global route), 4,826 s (detailed route), 255 s (finish) and 325 s (views).

The setup misses are again the clock-gate enables in ``u_crd_reader``::

  u_crd_reader/_16615_/ENA (ICGx1_ASAP7_75t_L) 1587.6 1602.7  -15.1 (VIOLATED)
  u_crd_reader/_16618_/ENA (ICGx1_ASAP7_75t_L) 1587.0 1601.0  -14.0 (VIOLATED)

The 20 ps held at global route was lost in detailed routing once more, so these paths need an ECO on the routed database or more margin before routing.

The final report lists 17 max-slew misses at 320 ps, the worst on scan inputs fed through long hold-buffer chains (``u_ptr0/bypass_data[43]``, 398 ps) and on two lockup latch inputs (``scan_lockup_80/D``, 390 ps), whose wires now run from the last flop to the port.

The partition uses 52.6% of its free core on the floorplan check's definition, against the plan's 52%, so the utilization item fails by 0.6 points.

The picture ``fit_part_routed.png`` beside this record shows this run.

Sign-off
--------

``signoff run signoff/fit_part.toml`` on this database (every check, about 20 minutes) failed ``slack``, ``electrical``, ``clocks`` and ``rtl``, and passed the other 22 checks, among them ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim`` (all runs on both netlists from random starts), ``ir``, ``power``, ``crossings``, ``constrained`` and ``sdc``::

  fail setup/func/SS: -0.01514 ns (at least 0), u_crd_reader/job_active$_DFFE_PN0P_/QN to u_crd_reader/_16615_/ENA
  fail slew/func/SS: 19 pins over; worst u_ptr0/bypass_data[43]$_DFFE_PP_/SI 0.3976 ns (at most 0.32)
  fail port_buffers: 101 ports meet logic with no buffer or pad between: scan_in[44], ...
  fail slew/func/TT: 178.92 ps (at most 60), scan_lockup_94/CLK; 41 of 8745 pins over
  fail registers: 3863 of 7484 registers' next states differ from the RTL: u_level_seq.slot_group[1][0], ...

Its figures: 50,906 cells at synthesis, 8,550.7 um2 of cells, 432,470 um of wire, 36.2 mW, setup -15.1 ps, hold +4.8 ps. Each miss stands in signoff/pending with its cause. Moving the lockup latches to the ports traded the output slew of record 009 for a slow clock edge at the latches and slow inputs, so the next run puts them back beside their last flops with a buffer at the port.

An ECO round on the routed database (repair on extracted parasitics, port buffers, incremental global and detailed route) was tried and stopped: its detailed route reported 1.46 million violations at 60% of the first pass, since it routed every net again over the existing wires. The script is not part of the flow.
