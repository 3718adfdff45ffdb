Workload rate
=============

Runs: the testbench's ``+test=workload`` (all eight lanes, two-level compressed walks with leaf fibers of 64 to 512 coordinates, 100-cycle round trip), Verilator, on the RTL of each commit below. The target is 7.2 coordinate tokens a cycle over all lanes.

The first full run gave 2.97. Counters added to a copy of the bench showed where the rate went:

- the fabric had a response due but no credit in 5,714 of 6,545 cycles
- the top's eight-entry response buffer held 7 or 8 entries for 3,964 cycles, and for 3,607 of them every buffered response belonged to a partition whose landing buffer was full
- a prefetch burst of one partition (a whole slot, one request every other cycle) came back as a burst of responses faster than that partition could land them, so one partition held every credit and all lanes stalled
- a landing entry waited for the older entry's check, so back-to-back blocks took five cycles each, and eight or nine against the bank that the stream reads
- a descriptor's first leaf fiber was prefetched only 128 coordinates deep when the fiber before it was short

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - ``lane_coords_per_cycle``
   * - working copy near e1e728e
     - first full RTL, with the bench's ring inputs moved to the falling edge in a copy
     - 3.18
   * - 0a33d14
     - each partition's requests taken at most one every six cycles
     - 5.97
   * - 0366946
     - each landing entry checked on arrival; three leaf slots for a younger context; ``CONTEXTS`` = 4
     - 6.26

Tried and not taken: a command queue of eight entries gave 6.72 with the other changes, but the five-cycle descent assertion in ``level_seq`` fired in the formats run, so the queue stays at four. Returning a credit in the cycle that an entry frees gave no gain.

The run still misses 7.2. What remains, from the same counters: the first leaf coordinate of a lane comes about 230 cycles after the first root coordinate, since the root, pointer and leaf blocks are fetched one after another; each descriptor fetches again the root and pointer blocks that the descriptor before it just used, because a walk frees its slots when it ends; and a few waits of about one round trip in mid-stream were not traced. The short-rows run (rows of 8 and 16) gives 0.63 for the same reasons. Requesting the pointer block with the root block, and keeping a freed slot hittable until it is reused, are the next changes; neither is built.
