Top routed to GDS on the 105 x 210 um partition
================================================

Runs top-4 and top-5, ``make`` of the top flow stages on eight threads (top-4 on seven).

Trial top-4 (grid only)
-----------------------

Top-4 is top-3 of record 011 with one change, the top grid climbing from the M2 rails to the M7 straps through M5 and M6 straps at 5.4 um, as in the partition, instead of via stacks straight from M2 to M7. It ran on the views of record 010 at commit c67fe49 with that change. Clock tree and global route gave the figures of top-3 again (-77.4 ps setup and -43.8 ps hold after the tree, no overflow), and detailed routing went from 16,162 violations after its first pass to 2,356 after the second (top-3: 15,674 and 3,527). It was stopped there to free the cores for top-5, which carried the same grid.

Top-5
-----

Top-5 ran on the flow of commit eb2b140, with the partition of record 012 as a macro. To start before the partition was routed it read the partition's clock-tree views (LEF and Liberty of ``4_cts``, each corner in its own session), and its GDS merged the routed partition's GDS. The LEF abstracts of the two are identical. Changes against top-3:

- The grid change of top-4.
- Partition 105 x 210 um, channel 9.624 um.
- Each clock gate of more than 72 registers is cloned, one clone for each run of at most 72 registers along the strip (29 clones). The eight response-tag gates each drove 268 registers through about 210 ps of tree, so their enables were checked that early.
- The flow SDC leaves the setup of the chain links between partitions to the shift constraints (a lockup latch opening on the falling edge cannot meet 1.25 ns).
- Synthesis maps arrays word by word (12,955 cells).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - TNS
     - hold WNS (fast)
     - other
   * - clock tree and repair
     - -30.3 ps (``_18823_/ENA``)
     - -119.3 ps
     - +14.3 ps
     - partition registers at 1,096 to 1,099 ps, strip groups 1,006 to 1,114 ps; 345 pads, 6,172 hold buffers
   * - global route and repair
     - -139.5 ps (``_18798_/ENA``)
     - -612.9 ps
     - +15.0 ps
     - 0 overflow; 191 hold buffers
   * - detailed route, finish
     - -97.3 ps (``_18823_/ENA``)
     - -3,606.8 ps
     - -9.1 ps
     - 0 violations; 36,887 cells

Detailed routing went from 16,007 violations to 2,096, 1,313, 22, 7, 6, 6 and 0 in 1 h 17 min, so the grid change removed the stall of top-3. The stages took 13 s (synthesis), 167 s (global placement), 469 s (clock tree), 1,055 s (global route) and 4,593 s (detailed route).

Hold at the partition chain inputs, which stood at -51 ps in top-3, is met: the partition now takes that delay itself. The clock-gate enables fed from ``resp_tag`` still miss setup after routing::

  _18823_/ENA (ICGx1_ASAP7_75t_R)      2164.2 2261.5  -97.3 (VIOLATED)
  _18825__clone3/ENA (ICGx1_ASAP7_75t_R) 2183.7 2272.0  -88.3 (VIOLATED)

The clones took about 47 ps off these paths after the tree (from -77.4 to -30.3 ps), but routing took 67 ps back. The path from the ``resp_tag`` pins runs through eight cells to the enables (top-4, after the tree), and the clock gate's own setup is 68 ps at the slow corner. The enable of ``_18798_``, fed from ``lane_ready[7]``, crosses the strip through four repeaters. The final report also lists 308 max-slew misses, the worst 728 ps on strip-long descriptor nets (``part_desc_data[18]``, driven by an ``INVx5``), which the repair at global route did not see.

The picture ``fit_top_routed.png`` beside this record shows this run.

Open after top-5:

- Setup of the response-tag and lane-ready clock-gate enables, and the slew of the strip-long broadcast nets. Both need repair on the routed database (an ECO stage) or placement of the gates and broadcast buffers nearer their pins.
- The top was built on the partition's clock-tree views, which the routed views replace for sign-off.

Sign-off
--------

Run: ``signoff run signoff/fit_top.toml --record`` (whole) on top-5, with the routed partition of record 012 and its views, at commit 652acde. Two earlier starts were stopped by the kernel's out-of-memory killer (the run's own process at 10 to 12 GB, with CI and flat timing beside it); the third ran with only CI's layout part beside it and took 37 minutes, 2,224 s of it in ``drc``. It ends ``SIGNOFF FAIL``:

- pass (22): ``lock``, ``design``, ``size``, ``bench``, ``coverage``, ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``sdc``, ``exceptions``, ``goals``;
- open under signoff/pending: ``slack`` (setup -188 ps at the slow corner in func and bist at ``u_part7/ring_out_data[5]``, 152 endpoints with the clock-gate enables among them; hold -76 ps in shift from ``scan_en``; output hold -7 ps on six ring ports), ``electrical`` (slew up to 728 ps on 304 pins, two capacitance misses, 192 chain ports without buffers), ``crossings`` (no crossing listed yet), ``mutants`` (24 of 30) and ``levels`` (the partition is OPEN);
- failed: ``clocks``, with 5 strip clock pins at 131.7 ps against 60 ps at the typical corner, whose pending row was written while the run went on, and ``constrained``, with 32 core_clk to ring_clk crossings unbounded at ``u_part0/scan_in``, since the links were cut where some segments begin at a ring-domain flop. The constraints of commit 0bb94e8 bound the links by the shift period instead, and ``signoff run --only constrained,slack`` on the same layout then passes ``constrained`` (26 items) with the same slack figures.

A whole run of the committed state has therefore not been made. It would differ from this one in ``clocks`` (now pending) and ``constrained`` (now passing).

The top's gate-level BIST run first failed on both netlists: the bench's fault hook never matched the macro, because the top's gate-level simulation keeps the partitions as RTL under a ``u_`` prefix (``u_u_part3.u_crd1.u_macro``). With the bench's third candidate path changed to that spelling, ``signoff run --only gatesim`` on this layout passes all 22 runs.

Flat timing
-----------

Run: ``make check-flat-timing`` (own script, both levels' final netlists linked flat, each partition copy's parasitics read under its path from the sign-off exports, the top's constraints of each mode):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - -411.8 ps
     - +0.2 ps
   * - bist SS
     - -411.8 ps
     - +0.2 ps
   * - shift SS
     - +649.5 ps
     - -87.2 ps
   * - shift FF
     - +759.1 ps
     - -48.8 ps
   * - bist FF
     - +94.6 ps
     - -5.9 ps
   * - func FF
     - not run
     - not run

The -411.8 ps path runs from a strip register through the descriptor broadcast to ``u_part7``: the long wire arrives with a slew far over the limit, and the partition's first hold cell then takes 725 ps. The shift hold misses start at ``scan_en``, as in sign-off. Every run reads 48 SRAMs with at least 40 ps of SRAM path slack (worst 590 ps). The func FF run was stopped by the out-of-memory killer and not repeated. A first run of func SS on the flow's parasitics failed on the chain links between partitions, since the cut in the top's constraints named the partition pins as endpoints, which are hierarchical pins once the partitions' netlists are read; the constraints now cut them with ``-through`` as well.
