Top clock tree and global route, trial runs
===========================================

Runs: ``make grt-top`` on the partition's clock-tree views (``TOP_PART_VIEWS=build/fit_part/views-cts``, four threads), on the working tree between commits 105e736 and the commit of this record. They decided the changes below and were not carried further.

First trial
-----------

The trunk, its taps and the balance step (``cts.tcl``, ``clock_balance.tcl``) worked as written. ``core_clk`` reaches each partition pin about 565 ps after the port (eight repeaters from the west edge to the middle of the row, then four levels of branches), and the partition's registers sit 556 ps behind the pin, so the target for the strip's registers was 1,152 ps at the slow corner. The strip's groups started at 657 to 894 ps and took 308 pad cells (``BUFx2``) to come within 8 ps of it.

After the tree's repair the top stood at -477 ps setup and -52 ps hold, and global routing failed with 4,528 overflows::

  M2  ... 2 / 0 / 3041
  M4  ... 1 / 0 / 956
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion lay over ``u_part0`` and ``u_part7``, on the nets of the partition chain ports. Port buffering had put a buffer for each of them in the strip, and the detour from the edge pin to the buffer and back crosses the partition, where only M7 is free. The worst setup path ran from ``scan_in[98]`` to a ring register of the top, timed against ``ring_clk`` through the bound on crossings between the clocks. The next ones were partition ``scan_out`` ports, launched by the lockup latches on the falling edge and held to a 500 ps output budget at 1.25 ns.

Changes:

- ``place.tcl`` removes the 192 port buffers of the partition chains and keeps those nets untouched until the tree is built.
- The flow SDC gives the scan ports no external delay, as the partition's does, and cuts the scan ports' pairs with ``ring_clk``, which never occur.
- The balance step also pads the ``core_clk`` input of the clock mux, so the ring registers follow the rest in shift.

Second and third trials
-----------------------

Global routing passed with no overflow. Two more pairs that never occur stood out: the partitions' ring ports, which their views time on ``core_clk`` as well, against the top's ``ring_clk`` ring node (-300 ps), and they are cut in the flow SDC. Hold repair stopped at the buffer ceiling (``RSZ-0060`` after 6,633 buffers, -38 ps left), because about 2,300 data inputs (``resp_data``, ``desc_data``) reach registers that the fast corner clocks 50 to 150 ps after the mean arrival that their budgets count from. The ceiling is raised to 60% of the instances.

Open after the trials:

- Eight clock-gate enables in the strip fed from ``resp_tag`` miss setup by up to 203 ps. The gates are clocked about 60 ps ahead of their registers, and the path from the south pins across the strip takes about 400 ps of the 590 ps left by the 625 ps input budget.
- With the chain nets untouched, hold at the partition ``scan_in`` pins stays at -51 ps, so the nets are released to hold repair once the tree is built.

Run on the routed partition's views (top-3)
-------------------------------------------

Run: ``make final-top`` on the views of record 010 (eight threads), commit 3072212 with the chain nets kept untouched through hold repair. The clock tree put the partition registers at 1,127 to 1,129 ps and the strip's groups at 1,036 to 1,145 ps (289 pad cells). After the tree's repair: setup -77.4 ps at ``_18819_/ENA``, one of the strip's clock gates fed from ``resp_tag``, and hold -43.8 ps at ``u_part0/scan_in[85]``. Global routing: no overflow. After its repair: setup -102.9 ps at ``u_part4/scan_in[94]`` and hold -51.4 ps at ``u_part0/scan_in[85]``; 455 hold buffers went in.

The ``scan_in`` setup miss is a chain link between neighbouring partitions, launched by a lockup latch on the falling edge and timed at 1.25 ns by the flow SDC; it exists only in ``shift``, at 10 ns. The hold misses at ``u_part0``'s chain inputs need delay that the top cannot place beside the pins, so the partition must take it, with a negative minimum input delay on ``scan_in`` in its own SDC. Hold repair spent most of the global-route stage (about 25 minutes) on these endpoints, which it cannot touch.

Detailed routing of top-3 went from 15,674 violations after the first pass to 3,527, then 58 by the fifth pass, and stalled at 53: 51 shorts and 2 spacing violations, all on M3 in the strip, nearly all between a signal wire and ``VDD`` or ``VSS``::

  violation type: Short
    srcs: net:VDD net:net3615
    bbox = (225.1800, 32.6530) - (225.1980, 32.6870) on Layer M3

They sit on the via stacks that join the M2 rails straight to the M7 straps (``add_pdn_connect -layers {M2 M7}``), which block M3 to M6 at every crossing, 0.54 um apart along each strap. The next top grid needs intermediate straps (M5 and M6, as in the partition) so that the stacks are fewer, or a wider cut pitch on that connect. The route was still running when this record was written.
