Partition at 100 x 200 um
=========================

Run: ``make place-part check-floorplan-part`` at commit a61847b (``CONTEXTS`` = 4, outline 100 x 200 um), four threads. Synthesis 3 minutes, floorplan 2, placement 10.

.. code-block:: text

   48639 1.03E+04 cells
   outline 100.00 x 200.00 um, core 19328.0 um2, SRAMs with keep-out 4410.4 um2, cells 7305.3 um2, utilization 49.0%
   pins: south 547, west 105, east 105
   scan: 96 chains of 84 to 85 flops, 8098 of 8098 scan flops on chains
   check_floorplan: pass

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow
     - setup TNS
     - hold WNS, fast, ideal clocks
   * - ``func``
     - +1.5 ps
     - 0
     - -6.3 ps
   * - ``shift``
     - +884.7 ps
     - 0
     - -8.7 ps
   * - ``bist``
     - +1.5 ps
     - 0
     - +0.2 ps
   * - flow SDC (test controls free)
     - -67.8 ps
     - -73.8 ps
     - -604.0 ps

The smaller outline cost nothing in setup (``func`` +3.0 ps at 109 x 216 um, +1.5 ps here). SRAM outputs keep 576 ps or more. The worst SRAM input is ``u_crd0`` at 14.2 ps, against the 40 ps target:

.. code-block:: text

   Startpoint: bist_mode (input port clocked by core_clk)
   Endpoint: u_crd0/u_macro (rising edge-triggered flip-flop clocked by core_clk)
    625.0  625.0 v input external delay
    152.2  826.8 v place10658/Y (BUFx10_ASAP7_75t_L)
    190.3 1017.1 ^ u_crd0/_435_/Y (INVx1_ASAP7_75t_R)
          14.2   slack (MET)

The path is the static ``bist_mode`` port with half a period of input budget, fanned out to the collar mux selects of all six SRAMs through an inverter in each collar. A buffer tree on ``bist_mode`` in each collar, or a smaller budget for this static port, is the next step; the functional SRAM inputs have 49 ps or more. SLVT cells are 17.7% at synthesis and 12.7% of the placed cells. The flow SDC's -67.8 ps lies on paths from the free test controls, which no sign-off mode has.

Not run: clock tree, hold repair, routing.
