Bernau-FIT verification
=======================

The top-level testbench ``fit_tb`` (``tb/fit_tb.sv``) instantiates ``fit_top`` once, as ``dut``, and works only through its ports. It is written from the interface note and the plan, not from the RTL. The expected token streams come from a reference model of the walk, ``model/refmodel.py``, which also writes every input that the bench reads into ``tests/cases/``.

Testbench
---------

The bench plays every neighbour of the walker:

- The fabric holds the memory image of the case and answers every refill with the 32 bytes at ``req_addr`` and the request's tag. The round trip is 100 cycles at the pins unless a run sets a range, in which case each request draws its own latency and responses leave earliest due first, so they are reordered. It counts ``resp_credit`` pulses and sends only while it holds a credit. It follows the integration rule on ``core_rst_n``: it drops its credits and every request in flight and can be released up to seven cycles after the walker.
- The ring master sends 7-byte frames on ``ring_clk`` (10 ns, with a phase against ``core_clk`` that differs from run to run), collects frames from ``ring_out`` and checks each returned frame and status. Writes and reads on distinct hops go back to back, followed by one fetch for each. Level registers are always written over the ring.
- The descriptor source keeps at most ``CONTEXTS`` descriptors outstanding on each lane, counted from transfer to terminal token, and reads ``CONTEXTS`` from the ``ID`` registers.
- Each lane sink compares every token with the model's stream for that lane, in order and bit for bit. ``lane_ready`` follows a pattern per lane and run.

The bench also checks these rules on every cycle:

- valid and payload stay unchanged until taken, on the lanes and on the refill request link
- no transfer while ``core_rst_n`` is low or ``bist_mode`` is high (``desc_ready``, ``req_valid``, ``lane_valid``, ``resp_credit``)
- no token on a lane whose partition holds no descriptor, and exactly one terminal token for each descriptor
- a descriptor waits in ``desc_steer`` for at most two cycles while the source rule is kept
- ``req_addr`` is 32-byte aligned, the tag names a slot below 40, no tag is outstanding twice, and a partition never has one block outstanding twice
- the fabric never holds more than eight credits, and holds exactly eight once the walker is idle
- a refill is for a block that the walk reads (the errors run allows any block of its image, since a stopped walk may have asked for its next fiber)

A watchdog ends every run, and a run also fails after 20,000 cycles without a token while tokens are expected. The last line of a passing run is ``BENCH PASS``.

Reference model
---------------

``model/refmodel.py`` implements the walk of the interface note: intake checks in code order, the three level formats, depth-first order with stop and done tokens, the two errors found during the walk, 48-bit address wrap and the ignored low bits of the bases. It builds each case's tensors at fixed seeds and writes six files for it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.regs``
     - level register writes (hop, address, data)
   * - ``NAME.desc``
     - descriptors in the order the model gives them; the source keeps this order within each lane
   * - ``NAME.tokens``
     - expected tokens, each with its lane
   * - ``NAME.image``
     - 32-byte blocks with their byte addresses
   * - ``NAME.reads``
     - every block that the walk reads, with its lane
   * - ``NAME.info``
     - counts, distinct blocks, error counts and last error per lane

Each case places its arrays in its own address range, so that blocks left in a slot by one case never match the next.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - all eight lanes walk two-level compressed tensors with leaf fibers of 64 to 512 coordinates, including one-leaf descriptors with a 512-coordinate leaf, behind a 100-cycle round trip. It prints ``FIGURE lane_coords_per_cycle`` (coordinate tokens over all lanes per cycle, first to last coordinate token) and fails below 7.2. It is also the run for power.
     - review faults 1 and 11
   * - ``formats``
     - compressed, bitmap and dense levels mixed on each lane, four levels, empty fibers, bitmaps of ``dim`` 0 and 64, bases with set low bits, an address range that wraps at 48 bits; ``DESC_COUNT`` of every partition
     -
   * - ``backpressure``
     - random ``lane_ready`` on every lane (20% to 90%), ``req_ready`` at 45%, round trip 60 to 140 cycles
     -
   * - ``latency``
     - round trip 300 to 600 cycles, reordered
     -
   * - ``core_reset``
     - a core reset alone in traffic during a ring read; ring accesses in reset return ``CORE_RESET``; a descriptor and a ring write in the first cycle after the reset (the descriptor is taken once ``desc_ready`` rises and walks with the reset register values, the write is either done or refused with ``CORE_RESET`` or ``BUSY``); core registers read as reset, the ring still works; core resets at eight phases of a ring read's handshake; a second reset in traffic with the fabric released seven cycles late, which must still see eight credits; traffic resumes
     - review faults 7 and 8, reset rules of the requirements
   * - ``ring_reset``
     - ring resets alone in traffic, mid-frame and at six phases of a write's handshake (to the top's ``ARB_ENABLE`` and an idle partition's ``DIM_3``): the write is done at once or never; a frame sent in the first ring cycle after a reset is dropped whole (nothing comes back, a fetch gives ``NOTHING``, and its data bytes, which look like a write header, write nothing); core registers and traffic unaffected
     - review fault 7, reset rules of the requirements
   * - ``bist``
     - ``bist_mode`` set during core reset, level register writes refused, March C- started by ``bist_start``; prints ``FIGURE bist_cycles`` and fails above 5,200 cycles (plus three for the start synchronizer); all 48 ``BIST_RESULT`` registers compared and clean; then a stuck-at-1 bit in ``u_part3.u_crd1`` at address 0x5A, a run started through ``BIST_CTRL``, ``bist_fail`` set and only that macro's result failing, at 0x5A
     - BIST target
   * - ``ring_phases``
     - ``NOTHING`` before any access; writes and reads on several hops at eight core-to-ring phases; repeated fetch; bad addresses and writes to read-only registers; a frame with no target; ``BUSY`` while ``core_clk`` is stopped, with the refused write not performed; level register writes refused while a descriptor is held, and the walk uses the old values; a descriptor and a write of its coordinate base meeting in the core domain, swept a cycle at a time across the point where they cross (a write fetched as ``OK`` must give tokens from the new base, a ``REFUSED`` one from the old)
     - review fault 6, second review case 5
   * - ``errors``
     - every error code, intake checks in code order, errors in mid-walk on bitmap, dense and compressed levels with traffic on the other lanes; a response with slot 45 (``RESP_DROP_COUNT``), a stale tag into an idle partition and a second response for a block right behind the real one (``STALE_COUNT``); ``ERROR_COUNT``, ``LAST_ERROR``, ``DESC_COUNT`` and ``RESP_COUNT``
     - review fault 8
   * - ``limits``
     - every lane at its ``CONTEXTS`` limit with lane 3 held by ``lane_ready`` until all other lanes finish; unaligned adjacent rows of 32 coordinates at offset 32r+4, one descriptor a row, with at most the distinct blocks plus 1/16 plus two refills per lane; the oldest descriptor walking 64 empty level-1 fibers of a compressed, compressed, bitmap tensor while younger ones wait; one-row descriptors of short fibers with a 150 to 320 cycle round trip, so blocks are outstanding when descriptors end
     - review faults 2, 3 and 5
   * - ``short_rows``
     - two-level walks with leaf fibers of 8 (lanes 0 to 3) and 16 (lanes 4 to 7); prints ``FIGURE short_row_coords_per_cycle``, with no bound
     - review fault 11

The long-fiber runs at ``CONTEXTS`` of 4 and 12 that review fault 1 asks for need a rebuild with another parameter, which this bench does not do.

Running the bench
-----------------

.. code-block:: sh

   python3 model/refmodel.py
   verilator --binary --timing -Wno-fatal --top-module fit_tb -Mdir build/bench/obj \
     rtl/fit_pkg.sv tb/sram_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv \
     rtl/*.sv tb/fit_tb.sv
   for run in workload formats backpressure latency core_reset ring_reset bist ring_phases errors limits short_rows; do
     build/bench/obj/Vfit_tb +test=$run +period_ns=1.25
   done

``+keep_going`` reports every failure of a run instead of stopping at the first, and ``+trace`` prints each ring frame.
