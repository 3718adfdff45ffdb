Partition, placement checks by mode and the outline
===================================================

Runs: ``make place-part`` at commit 0366946 and again at 98c8a2f (outline 109 x 216 um), the placement checks of every mode again at bb74f13 on the second database, and ``signoff run --early`` on it. Four threads.

The first run failed its own placement checks in ``func``:

.. code-block:: text

   FAIL func check_setup: Warning: There are 483 unconstrained endpoints.
   FAIL func check_setup:   scan_out[70]
   func   slow  setup WNS   -244.9 ps  TNS   -13065.0 ps
   Startpoint: scan_lockup_85 (negative level-sensitive latch clocked by core_clk)
   Endpoint: scan_out[85] (output port clocked by core_clk)

Three causes, three fixes:

- The SRAM collars' scan bypass registers loaded only in ``test_mode``. Held low in ``func``, their clock gate never opened, and every scan input and lockup latch behind them was left untimed. They now load on every access (commit 98c8a2f).
- ``bist_mode`` held low did the same to the collars' compare registers. It is now left free in ``func``, so both collar paths are timed there (commit bb74f13). The worst SRAM input slack in ``func`` moved from 609.7 ps to 40.4 ps (``u_ptr1``, from the ``bist_mode`` port through the collar mux), which still meets the 40 ps target.
- The lockup latch opens on the falling edge, so a half-period ``scan_out`` budget can't be met in any mode. In ``func`` and ``bist`` the scan ports are cut, since ``scan_en`` is low, and in ``shift`` ``scan_out`` keeps 25% of the period outside and ``scan_in`` 60% (commit bb74f13).

The placement check now leaves out scan-path endpoints (scan flop ``SI``, lockup latch ``D``, ``scan_out``) where ``scan_en`` is held low, and prints how many: 74 in ``func`` and 179 in ``bist``. Every other unconstrained endpoint still fails it. ``signoff run --early`` on the same database passed lock, placement, constrained (26 items), exceptions and sdc.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow
     - setup TNS
     - hold WNS, fast, ideal clocks
   * - ``func``
     - +3.0 ps
     - 0
     - -5.4 ps
   * - ``shift``
     - +802.4 ps
     - 0
     - -8.6 ps
   * - ``bist``
     - +3.0 ps
     - 0
     - -0.1 ps
   * - flow SDC (test controls free)
     - -69.3 ps
     - -107.4 ps
     - -601.2 ps

The floorplan check then failed on utilization:

.. code-block:: text

   outline 109.00 x 216.00 um, core 22840.7 um2, SRAMs with keep-out 4411.3 um2, cells 7233.7 um2, utilization 39.3%
   scan: 96 chains of 84 to 85 flops, 8098 of 8098 scan flops on chains
   FAIL utilization 39.3% outside 40% to 52%

The outline had been derived from the first synthesis (59,046 cells). It was derived again from this placement's cell area: 100 x 200 um for the partition and 874.9 x 250.16 um for the top (commit a61847b, the plan's sections Partition outline and Top outline and strip).

Not checked here: hold after a clock tree, and any routing.
