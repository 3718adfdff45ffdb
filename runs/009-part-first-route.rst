Partition, first route to GDS
=============================

Run: ``make final-part`` at commit 9be130f (RTL of e0aa8c7), synthesis to placement on four threads, clock tree to GDS on eight. Figures are the flow's own reports (``6_final_corners.rpt``, with the extracted parasitics read into each corner). No ``signoff run`` was made on this database.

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
     - 50,912 cells, 10,555 um2 with the SRAMs
   * - placement
     -
     -
     -
     - 51.2% of the free core (floorplan check)
   * - clock tree and repair
     - -0.7 ps
     - -0.7 ps
     - +14.6 ps
     - ``core_clk`` latency 556 to 656 ps (mean 580) slow, 334 ps mean fast; 45 balance delay cells
   * - global route
     -
     -
     -
     - 0 overflow, 522,916 um
   * - detailed route, finish
     - -21.3 ps
     - -123.1 ps
     - +4.5 ps
     - 4 spacing violations left after 64 iterations; 61,013 cells; 8,564 um2 of cells

The worst setup paths end on clock-gate enables in ``u_crd_reader``::

  u_crd_reader/_16612_/ENA (ICGx1_ASAP7_75t_L) 1584.9 1606.2  -21.3 (VIOLATED)
  u_crd_reader/_16614_/ENA (ICGx1_ASAP7_75t_L) 1555.8 1571.4  -15.6 (VIOLATED)
  u_level_seq/child_crd_base[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1788.3 1801.1  -12.7 (VIOLATED)

A gate's enable is required at the gate's own clock pin, which is ahead of its gated subtree, so the enable loses the subtree's delay (about 240 ps) against a flop path. The tree repair left only -0.7 ps there, and the routed wires took the rest.

The four detailed-route violations are M4 spacing at the first read-data pin (``rdata[0]``) of an SRAM that abuts the one below it in its column, one for each abutting pair::

  violation type: Metal Spacing
    srcs: inst:u_bmp/u_macro net:u_ptr1/macro_rdata\[0\]
    bbox = (17.7760, 114.7200) - (17.8000, 114.7680) on Layer M4

The pin wire has no room beside the lower macro's obstruction. A small gap between stacked macros removes it, which needs a new floorplan and so a new run from the floorplan on.

The final report also lists max-slew misses on scan lockup latch outputs (up to 399 ps against 320) and on one hold buffer.

Not run on this database: ``signoff run`` in any mode, the hand-off views from the routed partition, flat timing, the SRAM path script, the scan shift and four-state simulations on the final netlist, and the gate-level BIST run.

The picture is ``fit_part_routed.png`` beside this record.
