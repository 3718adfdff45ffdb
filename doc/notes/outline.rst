Partition outline
=================

The partition's outline is set from its first synthesis of the full RTL, at the 52% utilization of the plan. Utilization counts standard cells with taps, buffers and clock cells, and leaves fill and decap out. It is taken over the core less the SRAMs and their 2 um keep-out.

Measured area
-------------

.. list-table::
   :header-rows: 1

   * - item
     - first synthesis
     - first outline of the plan
   * - cells
     - 59,046
     - 24,000
   * - flops
     - 8,609 (4,296 with an asynchronous reset)
     - 6,000
   * - clock gates
     - 219
     -
   * - standard-cell area
     - 7,879 um2
     - 3,800 um2
   * - SLVT share of cells
     - 19.9%
     - at most 32%

Most of the cells are in ``level_seq`` (39,053 cells, 5,142 um2). The count is above the locked ceiling of 48,000 cells, so ``CONTEXTS`` or the RTL has to come down before the outline is final.

Derivation
----------

- The scan swap adds 0.073 um2 to each of the 4,313 plain flops (``DFFHQNx1`` to ``SDFHx1``), and each reset flop gets an ``AO22x1`` scan mux of 0.087 um2, so about 690 um2 in all.
- Taps, the clock tree and timing repair add about 10% more.
- That gives about 9,500 um2 of cells, which need 18,300 um2 of free core at 52%.
- The SRAM columns with their keep-out take about 4,400 um2. The west column is 126 um high (three 42 um macros), the east column 105.6 um, both 16.72 um wide, flush with the core edges and with a 2 um keep-out toward the logic.
- The core is therefore about 22,700 um2. At the plan's aspect of 1:2, and with a 1.08 um margin on every side for the pins and the end of the rows, the outline is 109 x 216 um (core 106.84 x 213.84 um, 22,850 um2), which gives 51.6% at the estimate above.

The south band below the west column is then about 86 um deep and the middle column about 69 um wide, so the link logic, the landing buffer and ``out_pack`` have room along the south edge. The outline grows each partition by 29 um in width and 56 um in height, which the top's floorplan has to follow.
