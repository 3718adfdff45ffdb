Bernau-FIT design review
========================

The plan was reviewed from the requirements alone by working concrete cases through it: area and pins against the floorplan, timing budgets across the levels and corners, clocks, power, and the design's own hazards. A fault is listed only with a case that fails. Each row gives the fix, or its status, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One long leaf fiber (4,096 coordinates) at ``CONTEXTS`` = 8 with a private 32-word slot pair for each context. Refill only into the bank not being read hides about 54 cycles of round trip, so at 100 cycles a lane gives 0.58 coordinates a cycle (4.7 for the block). At 12 contexts the block gives about 2.9, so more contexts make it worse.
     - high
     - Slots form one pool for the partition. The oldest context may hold four leaf slots, and a miss goes to the bank away from the array's previous allocation where a slot is free there, otherwise to either bank.
     - ``workload`` at a 100-cycle round trip, and the long-fiber run rebuilt at ``CONTEXTS`` = 4 and 12 by a project script (planned), since the signoff bench cannot override a parameter
   * - 2
     - Two-level walk on one lane. Prefetched leaf blocks fill bank B while the stream reads bank A, and the next ancestor block may only go into B. The context parks and never wakes.
     - high
     - One slot of each array is kept for the oldest context's demand misses at ancestor levels, later widened to the guarantee of section Second review, case 1.
     - ``model/level_seq.m``, and ``limits``, built from the model's shape
   * - 3
     - One descriptor for each CSR row of 32 coordinates starting at offset 32r+4. Every context fetches the block it shares with the row before, 160 bytes for 32 coordinates, which caps the link at 6.4 coordinates a cycle.
     - medium
     - The hit check matches every valid slot, whichever context holds it, and a slot is freed only when no context holds it.
     - ``short_rows``, counting refill requests against the reference model
   * - 4
     - A tag (array, level, block address) for each of the 320 blocks costs 10,560 to 15,680 flops against 6,000 for the whole partition, and breaks the area, utilization and scan plans.
     - high
     - One tag for each of the 40 slots with a resident bit for each block.
     - first synthesis cell and flop count, recorded in runs/
   * - 5
     - ``CONTEXTS`` = 4 and a source that sends five descriptors for lane 3 and then one for lane 5. The fifth waits in ``desc_steer``, lane 5 never gets its descriptor, and an intersect unit that waits for lane 5 holds lane 3. Deadlock.
     - high
     - A source keeps at most ``CONTEXTS`` descriptors outstanding on a lane, counted to the terminal token, and reads ``CONTEXTS`` from ``ID``.
     - ``limits``, at the limit on every lane with one lane stalled, checking that the others keep flowing
   * - 6
     - A read of ``u_part3``. The acknowledge returns at the second ring edge after the request, but the node must pass the next byte on at the first, so the frame carries stale data.
     - medium
     - A read returns its data in a later fetch frame, never in its own.
     - ``ring_phases``, reads at several core-to-ring phase offsets
   * - 7
     - A ring reset during an open write to a level base: the core side has taken the request, the ring side clears address and data, and the core writes 0 to register 0. A core reset during a read: the ring side takes a cleared acknowledge and returns 0 with good status.
     - high
     - Each side lowers its half of the handshake only while idle, and acts on the other half only while the other domain's synchronized reset flag shows it out of reset.
     - ``ring_reset`` and ``core_reset``, each reset alone at every handshake phase
   * - 8
     - A core reset with tag 0x000 in flight. The first refill after the reset reuses the tag and the late response lands old data as resident. A fabric port released a cycle late misses a credit, and one that is not reset holds sixteen.
     - high
     - ``core_rst_n`` resets both refill links and the fabric port discards what it holds (integration rule). Credits are granted one a cycle from the eighth cycle after release. Responses in reset or with an unknown slot are discarded, and those with an unknown slot are counted.
     - ``core_reset`` in mid-traffic with the fabric model following the rule, with a stale tag injected and the fabric released up to seven cycles late
   * - 9
     - Shifting 0101 through a chain that holds a ``reset_sync``. Its output pulses low every other cycle and clears the partition's flops, and the pattern is lost.
     - medium
     - In ``test_mode`` each ``reset_sync`` passes its reset pin through, and the tester holds the resets released.
     - scan shift simulation through every chain
   * - 10
     - The first outline of 72 x 144 um with 6,000 scan flops and 18,000 cells at a realistic 0.09 um2 comes to 66% utilization, not 52%.
     - medium
     - First outline 80 x 160 um from the same counts with scan flops at 0.365 um2 and 10% for the tree and repair, and the top about 718 x 210 um. The final outline follows the measured area at RTL freeze.
     - floorplan check script on the placed partition
   * - 11
     - Only the oldest context sends and nothing overlaps a fiber change, so rows of 8 give 6.0 to 6.5 coordinates a cycle and rows of 16 about 7.0. The workload behind the target was not defined.
     - medium
     - ``level_seq`` reads the next sibling's pointer pair and hit check while ``crd_reader`` streams. The workload is two-level compressed walks with leaf fibers of 64 to 512 coordinates behind a 100-cycle round trip.
     - ``workload``, and ``short_rows`` with its rate recorded

Second review
-------------

The revised plan (shared slot pool, allocation rules, ring handshake) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 3 42 8 28 19

   * - #
     - failing case
     - severity
     - status
     - covered by
   * - 1
     - Younger contexts take every mask slot while walking ahead, and the oldest context's bitmap level finds none free. It parks, and the younger ones wait for it.
     - high
     - Fixed by the oldest context's guarantee (Bernau-FIT plan, section Allocation). The ``level_seq`` model then showed that the guarantee alone can still hang when the oldest leaves a group that a younger context holds, so the oldest may also take a slot that only younger contexts hold.
     - ``model/level_seq.m`` (design and both broken configurations), ``limits``
   * - 2
     - A slot is freed, and its tag reused, while a refill for one of its blocks is still outstanding. The late response lands in the new group.
     - high
     - Fixed: a slot is freed only when no block is outstanding, also after an error exit.
     - ``model/refill.m``, ``model/level_seq.m``, ``limits``, ``errors``
   * - 3
     - A younger context with one prefetch slot cannot cover a 100-cycle round trip, so every descriptor change stalls the lane.
     - medium
     - Fixed in the allocation rules: a younger context gets one slot for each ancestor stream and three leaf slots, in descriptor order. The RTL's walker queues a younger context's first leaf only one command queue ahead, so after a short last fiber the lane can still wait (Bernau-FIT plan, section Throughput). Still open: the workload run, which holds one-leaf descriptors, gives 6.26 coordinates a cycle against 7.2 (runs/003).
     - ``workload`` with one-leaf descriptors
   * - 4
     - With ``test_mode`` = 1 and ``scan_en`` = 0 the ring registers run on ``core_clk``, so the capture paths between the ring and core registers are same-edge synchronous, and no mode times them.
     - high
     - Fixed: ``shift`` is constrained with ``test_mode`` = 1 only and ``scan_en`` free, so these paths are timed as synchronous for setup and hold at both corners.
     - ``shift`` constraints, and sign-off timing in ``shift``
   * - 5
     - A level register is written while its lane walks. The walk mixes two tensors, and a slot tag without the full group address can alias between them.
     - high
     - Fixed: a level register changes only while the lane holds no descriptor, and other writes return ``REFUSED``. The slot tag tells apart every group within reach of the level's base, and a slot left valid while no descriptor is held is marked stale and never hit.
     - ``ring_phases``
   * - 6
     - A register access is interrupted by a reset and is then carried out after the reset ends.
     - high
     - Fixed: either reset cancels the access, each reset flag is held until the other side acknowledges it, and no new request starts until both halves are seen idle.
     - ``core_reset``, ``ring_reset``
