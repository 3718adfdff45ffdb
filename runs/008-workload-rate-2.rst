Workload rate, second pass
==========================

Runs: the testbench's ``+test=workload`` and the other ten runs, Verilator, on copies of the RTL at ``CONTEXTS`` = 4, with a copy of the bench that adds throughput probes. The target is 7.2 coordinate tokens a cycle over all lanes. The RTL of the last record gave 6.26.

The probes showed three causes on every lane, and a fourth on two lanes:

- each descriptor fetched again the root coordinate block and the pointer block that the descriptor before it had read, because a slot was freed, and its tag dropped, as soon as nobody held it
- the root coordinate block, the pointer block and the first leaf blocks of a descriptor were fetched one after the other
- with four entries the command queue was full while the last fiber of a context streamed, so the next context could not queue its first commands or start its misses
- lanes 3 and 6 each waited a whole round trip in mid-stream. Their fourth descriptor reads one row whose pointer pair straddles into a block that no earlier descriptor read. The walker asked for it ahead of its descent, but the request port's round robin moved on after a commit that found the request queue full, and the prefetch cursor took every place that freed in the queue, so the walker's request waited until the row was reached

The fixes, in the order in which they were measured:

- A free slot keeps its tag and its resident blocks and can be hit until the request port allocates it again. An allocation takes an empty slot first, then a free slot of its own level, then any free slot, and checks a free slot again at its commit. A request that hits a free slot needs the quota and the reserve of an allocation.
- While the walker waits on an element of a compressed level, for its coordinate block or for queue room, it asks for the pointer blocks of the element and its remaining siblings, once, if the child's pointer stream holds no slot.
- The command queue has eight entries. The five-cycle descent assertion then fired in the formats run: a bitmap level over compressed leaves left older tokens and short leaf commands in the queue when the walker descended, and the streamer took a cycle for each before the child's leaf command. The descent itself still took five cycles. The assertion now starts only when the streamer has no leaf in progress and the queue holds at most the parent's own token, which is the case that the five-cycle bound covers.
- A client whose commit finds the request queue full keeps its turn.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lane_coords_per_cycle``
     - ``short_row_coords_per_cycle``
   * - last record
     - 6.26
     - 0.63
   * - free slots stay hittable
     - 6.79
     - 0.93
   * - and an eight-entry queue
     - 6.97
     -
   * - free slots and pointer blocks ahead on a coordinate miss, four entries
     - 7.05
     - 0.96
   * - all but the kept turn
     - 7.24
     - 1.55
   * - all four
     - 7.53
     - 1.55
   * - all four but a four-entry queue
     - 7.05
     - 0.97

With all four, the lanes end between cycles 2,744 and 2,760 of the window and each spends 118 to 123 cycles at its start waiting for its first leaf blocks, which no change of the walker can save, since they are named by the pointer block. The refills are 2,620, one for each distinct block that the walk reads. The workload at ``CONTEXTS`` = 12 gives 7.53, and the long-fiber run 0.970 on its lane at both 4 and 12 (6.93 over all lanes).

In the same pass ``bist_mode`` is registered once in each partition, and the six collars and the functional units take the flop. At placement the ``func`` slack of the path from the ``bist_mode`` pin through the collar mux of ``u_crd0`` was 14.2 ps against the 40 ps that the specification asks for. The mode flop has no reset and follows the pin in reset too.

The runs of the final RTL, with the bench and cases as they stand, all pass:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figure
   * - workload
     - pass
     - ``lane_coords_per_cycle`` 7.53
   * - formats
     - pass
     - 
   * - backpressure
     - pass
     - 
   * - latency
     - pass
     - 
   * - core_reset
     - pass
     - 
   * - ring_reset
     - pass
     - 
   * - bist
     - pass
     - ``bist_cycles`` 5140
   * - ring_phases
     - pass
     - 
   * - errors
     - pass
     - 
   * - limits
     - pass
     - 
   * - short_rows
     - pass
     - ``short_row_coords_per_cycle`` 1.55
   * - long_fiber
     - pass
     - ``long_fiber_lane_coords_per_cycle`` 0.970

The ``level_seq`` model describes free slots that stay hittable: the design configuration gives no error in 16,946,486 states (721 s on two threads, no verdict within 300 s on three), and configurations 1, 2 and 3 still fail (deadlock, old data landed as resident, deadlock) with three younger leaf slots. To keep the run down the model keeps free slots of the ancestor level only. The synthesized partition (the flow's own synthesis, run on a copy) goes from 48,639 to 50,912 cells, 2,001 of them in the eight-entry queue. Both counts are above the ceiling of 48,000.

Not checked: timing and placement of the changed RTL, and the SRAM input slack of ``u_crd0`` with the mode flop, which waits for the next placement. The bench was built with Verilator and ``--assert``.
