Bernau-FIT verification
=======================

The top-level testbench ``fit_tb`` (``tb/fit_tb.sv``) instantiates ``fit_top`` once, as ``dut``, and works only through its ports. It is written from the interface note and the plan, not from the RTL. The expected token streams come from a reference model of the walk, ``model/refmodel.py``, which also writes every input that the bench reads into ``tests/cases/``.

Testbench
---------

The bench plays every neighbour of the walker:

- The fabric holds the memory image of the case and answers every refill with the 32 bytes at ``req_addr`` and the request's tag. The round trip is 100 cycles at the pins unless a run sets a range, in which case each request draws its own latency and responses leave earliest due first, so they are reordered. It counts ``resp_credit`` pulses and sends only while it holds a credit. In one run it holds the responses for one partition until four are due and then sends them back to back. It follows the integration rule on ``core_rst_n``: it drops its credits and every request in flight and can be released up to seven cycles after the walker.
- The ring master sends 7-byte frames on ``ring_clk`` (10 ns, with a phase against ``core_clk`` that differs from run to run), collects frames from ``ring_out`` and checks each returned frame and status. Writes and reads on distinct hops go back to back, followed by one fetch for each, and a batch may leave a set number of idle cycles between its frames. Level registers are always written over the ring.
- The descriptor source keeps at most ``CONTEXTS`` descriptors outstanding on each lane, counted from transfer to terminal token, and reads ``CONTEXTS`` from the ``ID`` registers.
- Each lane sink compares every token with the model's stream for that lane, in order and bit for bit. ``lane_ready`` follows a pattern per lane and run.

The bench also checks these rules on every cycle:

- valid and payload stay unchanged until taken, on the lanes and on the refill request link
- no transfer while ``core_rst_n`` is low or ``bist_mode`` is high (``desc_ready``, ``req_valid``, ``lane_valid``, ``resp_credit``)
- no token on a lane whose partition holds no descriptor, and exactly one terminal token for each descriptor
- a descriptor waits in ``desc_steer`` for at most two cycles while the source rule is kept
- ``req_addr`` is 32-byte aligned, the tag names a slot below 40, no tag is outstanding twice, and a partition never has one block outstanding twice
- the fabric never holds more than eight credits, and holds exactly eight once the walker is idle
- ``ring_out_data`` is zero whenever ``ring_out_valid`` is low, from the first ring edge in reset on (every node sends a zero byte with its valid low, and the top registers the return from ``u_part7``)
- a refill is for a block that the walk reads (the errors run allows any block of its image, since a stopped walk may have asked for its next fiber)

Immediate assertions in the RTL run in every bench run. At the top, ``desc_steer`` and ``resp_fanout`` each fail a run in which a partition refuses a descriptor or response that it was offered; each failed on a copy of the RTL without the two-cycle offer rule (``desc_steer`` in the ``limits`` run, ``resp_fanout`` in the ``backpressure`` run).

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
     - all eight lanes walk two-level compressed tensors with leaf fibers of 64 to 512 coordinates, including one-leaf descriptors with a 512-coordinate leaf, behind a 100-cycle round trip. It prints ``FIGURE lane_coords_per_cycle`` (coordinate tokens over all lanes per cycle, first to last coordinate token) and fails below 7.2, or when a lane makes more refills than its distinct blocks plus a sixteenth and two. It is also the run for power.
     - review faults 1 and 11
   * - ``formats``
     - compressed, bitmap and dense levels mixed on each lane, four levels, empty fibers, bitmaps of ``dim`` 0 and 64, bases with set low bits, an address range that wraps at 48 bits; ``DESC_COUNT`` of every partition; then a second case (``format_corners``) that uses every mask slot (masks of ten groups in one walk, and one level-1 mask group held while level 2 reads nine more) and every position slot (18 position groups in one stream of descriptors), walks two bitmap levels whose last level-2 position entry opens a block with an unread block behind it, and returns to a dense level whose base is above 2^25
     -
   * - ``backpressure``
     - random ``lane_ready`` on every lane (20% to 90%), ``req_ready`` at 45%, round trip 60 to 140 cycles, the responses for ``u_part1`` sent in bursts of four or more
     -
   * - ``latency``
     - round trip 300 to 600 cycles, reordered
     -
   * - ``core_reset``
     - a core reset alone in traffic during a ring read; ring accesses in reset return ``CORE_RESET``; a descriptor and a ring write in the first cycle after the reset (the descriptor is taken once ``desc_ready`` rises and walks with the reset register values, the write is either done or refused with ``CORE_RESET`` or ``BUSY``); core registers read as reset, the ring still works; core resets at 13 phases of a ring read, from before the read starts to after it completes; a core reset between the address byte and the last data byte of a write frame, which returns ``CORE_RESET`` and writes nothing; a second reset in traffic with the fabric released seven cycles late, which must still see eight credits; traffic resumes
     - review faults 7 and 8, reset rules of the requirements
   * - ``ring_reset``
     - ring resets alone in traffic, mid-frame and at six phases of a write's handshake (to the top's ``ARB_ENABLE`` and an idle partition's ``DIM_3``): the write is done at once or never; a frame sent in the first ring cycle after a reset is dropped whole (nothing comes back, a fetch gives ``NOTHING``, and its data bytes, which look like a write header, write nothing); core registers and traffic unaffected
     - review fault 7, reset rules of the requirements
   * - ``bist``
     - ``bist_mode`` set during core reset, level register writes refused, March C- started by ``bist_start``; ``BIST_STATUS`` read 2,400 cycles into the run, which must show running, neither done nor fail, and the cycles counted so far (between the bench's count at the read's start less eight and at its fetch); prints ``FIGURE bist_cycles`` and fails above 5,200 cycles (plus three for the start synchronizer); all 48 ``BIST_RESULT`` registers compared and clean, with no failing address; then a stuck-at-1 bit in ``u_part3.u_crd1`` at address 0x5A, a run started through ``BIST_CTRL``, ``bist_fail`` set and only that macro's result failing, at 0x5A; then a stuck-at-0 bit in the stack SRAM ``u_part6.u_stack`` at 0x33, a run started by ``bist_start``, and only that macro failing
     - BIST target
   * - ``ring_phases``
     - ``NOTHING`` before any access; writes and reads on several hops at eight core-to-ring phases; repeated fetch; bad addresses in a partition and in the top, and writes to read-only registers; a frame with no target; ``BUSY`` while ``core_clk`` is stopped, with the refused write not performed; level register writes refused while a descriptor is held, and the walk uses the old values; a descriptor and a write of its coordinate base meeting in the core domain, swept a cycle at a time across the point where they cross (a write fetched as ``OK`` must give tokens from the new base, a ``REFUSED`` one from the old); ``test_mode`` with ``scan_en`` low, where the ring runs on ``core_clk`` and the reset synchronizers pass their pins through: ``NOTHING`` on the first fetch, ``ID`` read, a frame's round trip in core cycles equal to its round trip in ring cycles in ``func`` (bytes change just after a rising edge, so a ring that samples on the falling edge shows), a level register written and read back
     - review fault 6, second review case 5
   * - ``errors``
     - every error code, intake checks in code order, errors in mid-walk on bitmap, dense and compressed levels with traffic on the other lanes; position overflow at a dense and a bitmap level above the leaf, and at a dense level whose ``dim`` is 2^16 or more, at the leaf and above it; a response with slot 45 (``RESP_DROP_COUNT``), a stale tag into an idle partition, and 20 repeats of real responses for ``u_part1``, right behind them and then 2 to 7 cycles later so that some are checked just as the first lands (``STALE_COUNT``, which must count every repeat); ``ERROR_COUNT``, ``LAST_ERROR``, ``DESC_COUNT`` and ``RESP_COUNT``; then three cases that run on every lane at once: the dense overflows with every descriptor check (``errors_dense``), the bitmap overflows with format code 3 at level 3 (``errors_bitmap``), and the decreasing pointer pair with a bitmap of ``dim`` 65 at level 2 (``errors_pointers``), each descriptor sent twice with complementary fiber identifiers; ``ERROR_COUNT``, ``LAST_ERROR`` and ``DESC_COUNT`` of every partition after each case
     - review fault 8
   * - ``limits``
     - every lane at its ``CONTEXTS`` limit with lane 3 held by ``lane_ready`` until all other lanes finish, then two more descriptors for lane 3, which wait in ``desc_steer`` with ``desc_ready`` low until a context frees; unaligned adjacent rows of 32 coordinates at offset 32r+4, one descriptor a row, with at most the distinct blocks plus 1/16 plus two refills per lane; the oldest descriptor walking 64 empty level-1 fibers of a compressed, compressed, bitmap tensor while younger ones wait; one-row descriptors of short fibers with a 150 to 320 cycle round trip, so blocks are outstanding when descriptors end
     - review faults 2, 3 and 5
   * - ``short_rows``
     - two-level walks with leaf fibers of 8 (lanes 0 to 3) and 16 (lanes 4 to 7); prints ``FIGURE short_row_coords_per_cycle``, with no bound, and fails when a lane makes more refills than its distinct blocks plus a sixteenth and two
     - review fault 11
   * - ``slot_quotas``
     - three parts on every lane, each from a core reset. First lane 2's tensor of ``ring_reset``: row 1 alone, then rows 3 to 6 in two descriptors, then rows 0 to 2, whose fourth leaf group is the second group of row 1. The two descriptors in between fill the command queue, so the younger walk reaches that group only after row 1 has ended. Until the last older descriptor ends, no request may name a block of that group that row 1 did not read, since a younger context holds at most three leaf slots and takes its groups in walk order. Then a pointer pair that straddles two position groups, walked by the only context of each lane. Every lane first walks lane 4's tensor of ``format_corners``, one descriptor for each of 7 - k level-1 groups on lane k, so that groups of the same level stand in the pool, stale once the lane is idle, and the pair's first group lands in a different slot on every lane. Each lane then walks its own ``limits_slots`` tensor from the first root position whose level-1 pointer is the last word of a 256-byte group (position 39) to the end of the case's first descriptor. The bench finds that position from ``POS_BASE_1``. The third part walks the pair again after (7 - k) ^ 1 groups on lane k. Empty slots are taken from the two banks in turn, so the first group then lands at the same index in the other bank (lane 3 in slots 2 and 10, lane 4 in 9 and 1). Walks that start inside a case's root range take the model's tokens for that descriptor, cut at the level-0 coordinate token of their first position.
     - the slot quotas (Bernau-FIT plan, section Allocation)
   * - ``leaf_overlap``
     - six descriptors back to back on every lane, each with two leaf fibers in a coordinate range of its own, the second starting at or inside the first and running on past its end, behind a round trip of 20 to 150 cycles, reordered. Lanes 0 to 5 walk compressed, bitmap (``dim`` 10), compressed, with two root elements whose single bits lead to level-1 positions X and X + 17, a first leaf fiber of 150 to 500 coordinates and the second starting at its start or a fifth to three quarters into it. Lane 6 has the overlap at level 2 of compressed, bitmap, compressed, compressed, over leaf fibers of 1 to 4 coordinates, and lane 7 walks dense, bitmap, bitmap, compressed with the second leaf fiber inside the first. Blocks that are read again may be fetched again, so no refill bound applies, and every descriptor must end with its done token
     - Interface note, sections Walk (the children of a compressed parent for any pointers with ``pos[p+1] >= pos[p]``) and Tokens; a malformed tensor costs refills, never correctness (plan, section Streams and slots)
   * - ``pointer_end``
     - fibers whose pointer entries run from one position group into the next and end in the last word of a block, with nothing that the walk reads in the block behind it: three compressed levels with one root element whose level-1 fiber has the level-2 pointers 0x18F0 to 0x1907 at a 256-byte aligned base (lane 0), the same below a dense level of ``dim`` 23 (lane 1), one level lower in four compressed levels (lane 2), a root range as the parent (lane 3), and a fiber of 87 elements across two group boundaries (lane 4). A request for any block that the walk does not read fails the run
     - no request for data that the walk will not read (plan, section Refill requests)
   * - ``descent``
     - small tensors whose compressed levels lie in a few groups each, so that a walk finds its pointer and coordinate blocks resident after its first element, with compressed children of compressed, bitmap and dense parents, above the leaf and at it, on eight lanes; walked with one descriptor at a time on each lane, so that walks start with the streamer idle, and again at the ``CONTEXTS`` limit. The bench checks the tokens, and the RTL's descent assertion judges each descent of resident data
     - the level descent target of the requirements (five cycles, plan, section Descent pipeline)
   * - ``ring_back_to_back``
     - on each of the nine hops, a write followed by a write or a read to the same node with no, one or two idle cycles between the frames, so that the second frame's byte 0 reaches the node 7, 8 or 9 ring cycles after the first. Both frames must return ``OK``, a fetch ``OK``, the second write's value must read back, and the read must return the first write's value. A write, write and fetch sent back to back, where the fetch must return ``OK`` and both writes must have taken effect. Then, at hop 3 and at hop 0, a core reset released a set number of ring cycles before a frame: reads find the first cycle in which byte 1 starts an access, and writes with byte 5 from one cycle before that to four after it must be started exactly when a read with byte 1 in the same cycle is, whatever the node answered at their byte 1, and must show in the register accordingly
     - Interface note, section Register ring (a read starts at byte 1 and a write at byte 5, an access completes within eight ring cycles of its byte 0, ``BUSY`` only while an earlier access is in progress)
   * - ``lane_streams``
     - two lanes at a time, one in each half of the request arbiter, stream their descriptors back to back behind a round trip of 20 to 40 cycles: one root element each, over four compressed levels with leaf fibers of 200 to 500 coordinates on the even lanes and rows of 300 to 900 on the odd lanes. Each lane must reach 0.9 coordinates a cycle from its first coordinate token to its last. Then all lanes walk the case again with ``lane_ready`` at 50%, so that the streamer stalls inside its groups while the prefetch cursor runs ahead. Both parts keep to the refill bound of ``workload``. A group that loses its hold before it is read costs a refetch, and a lane with the fabric to itself a round trip as well, which neither shows while all lanes stream at full rate
     - one coordinate a cycle for each partition while it streams (requirements), held to the 90% of ``workload``; holds and prefetch holds (plan, sections Streams and slots, Allocation)

Sign-off takes at most twelve runs, so the last five runs above also run at the end of a sign-off run: ``descent`` and ``pointer_end`` after ``formats``, ``ring_back_to_back`` after ``ring_phases``, ``leaf_overlap`` after ``slot_quotas`` and a core reset, and ``lane_streams`` after ``short_rows`` and a core reset. Each of them can still be run alone with its own ``+test``.

The long-fiber case of review fault 1 is a run of its own, ``long_fiber``, which is not in the sign-off list because it is made at other sizes. Lane 0 walks one leaf fiber of 4,096 coordinates while the other lanes stream rows of 64 to 512, and the run prints ``FIGURE long_fiber_lane_coords_per_cycle`` (lane 0) and ``FIGURE long_fiber_coords_per_cycle`` (all lanes), with no bound. ``scripts/verif/long_fiber.sh`` (``make long-fiber``) builds the testbench on a copy of the RTL with ``CONTEXTS`` set to 4 and to 12, runs the case at each size and prints the rates. It fails when a build or run fails or prints no rate, and it does so at ``CONTEXTS`` = 3, which the bench refuses.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - lane 0
     - all lanes
   * - 4
     - 0.970
     - 6.93
   * - 12
     - 0.970
     - 6.93

Both sizes give the same cycle counts, since one walker queues a younger context only after the one before it is fully queued. The other lanes finish before lane 0, which sets the span of the all-lane rate, so that rate is not held to 7.2.

Gate-level runs
---------------

Sign-off runs every run of the bench on the synthesized netlist and on the final netlist, from three random starts and from all ones, which also fill the SRAM models and the bench's own variables. The bench is written so that a random start changes nothing that it judges:

- Port rules are judged only from the fourth core cycle of a reset on.
- A level register that the bench has not written since the last core reset is expected at its reset value, not read from the bench's record of writes, whose default a random start would set.
- The SRAM fault hook names a macro by its instance path, which the RTL, the flattened synthesized netlist and the final netlist spell differently (``u_part3.u_crd1.u_macro``, ``u_part3.u_u_crd1.u_macro``, ``u_part3.u_crd1/u_macro``). The ``bist`` run tries them in that order, and a path that matches no macro gives a clean BIST run, after which the next one is tried. A BIST that finds no fault fails with every path.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - ``fit_part`` synthesized (``1_2_yosys.v``), inside the top's RTL
     - 9 of 11 runs pass from every start, ``bist`` included. ``workload`` misses its rate (6.26), since this netlist was synthesized before the walker change that brought the RTL to 7.53. ``limits`` fails from every start: lane 5 of ``limits_slots`` sends the level-0 coordinate of position 80 (``crd`` 0) with the start value of a register that no reset or write has set.
   * - ``fit_part`` final
     - not run, the partition is not routed yet

The ``limits`` failure was the bench's. It read a block of its memory image with ``image.exists(a) ? image[a] : '0``, and Verilator evaluates the read ahead of the test, which adds the missing block with the array's default. From a random start that default is random, so a response for a block outside the image (position 80 of lane 5 lies in the gap after its coordinate array) carried random data. The bench now reads the image under an ``if``, and all eleven runs pass on the RTL built with ``--x-initial unique`` from ``+verilator+rand+reset+2`` (seeds 4 and 5), from ``+verilator+rand+reset+1`` and from zeros. The same runs showed a second start-up effect: the ring return register can start set, and its reset, low from the start, has no edge in simulation, so the bench collects ring frames only while ``ring_rst_n`` is released. The gate-level runs have not been repeated with these changes.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all runs of the bench (``signoff run ... --only coverage``), for ``fit_part`` as the modules of one partition and for ``fit_top`` as the whole design. It measures nothing while a run fails, so there was no figure while the workload run missed its rate.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``fit_part``
     - 99.95% (1,846 of 1,847)
     - 99.30% (852 of 858)
   * - ``fit_top``
     - 99.95% (2,185 of 2,186)
     - 99.41% (1,019 of 1,025)

The runs were extended for code that they did not reach: overflow above the leaf and wide dense dimensions (``errors``), descriptors beyond the limit (``limits``), a fault in a 128-word macro and a start by the pin (``bist``), a core reset inside a write frame and early in a read (``core_reset``), an unknown top register and ``test_mode`` (``ring_phases``), and bursts of responses for one partition (``backpressure``). No code is excluded. These branches are not reached by any run:

- the ``default`` item of the walker's state machine, whose case names every state
- the oldest context taking a slot that only younger contexts hold (``level_seq``), since one walker starts a younger context only after the oldest is fully queued
- the walker waiting for a full prefetch range queue, or for a full command queue at an intake error (``level_seq``)
- the descent assertion's case of an inner compressed descent whose early read of the first child coordinate was dropped (``level_seq``), which ``descent`` does not meet even when walked again with ``lane_ready`` at 30%

Mutants
-------

Sign-off draws mutants from the RTL and counts those that make a run fail or hang (``--only mutants``). Every survivor of the first draw on ``fit_part`` was examined, and the bench was extended where a survivor showed a gap in its checks:

.. list-table::
   :header-rows: 1

   * - survivor
     - test that now catches it
   * - the first failing address of a collar rewritten on every compare
     - ``bist``: a clean macro must read ``0x2``, with no failing address
   * - the ring's test clock inverted in ``clock_mux``
     - ``ring_phases``: the round trip in ``test_mode`` against the one in ``func``
   * - the stale check of a response checked as the first copy lands
     - ``errors``: repeats of real responses at 2 to 7 cycles, each counted in ``STALE_COUNT``
   * - the position entries that the walker fetches below a bitmap level
     - ``formats``: the block behind the last level-2 position entry is never read, so a request for it fails
   * - the allocation of the last mask and position slots, and the empty-slot view of the mask array
     - ``formats``: ``format_corners`` fills every mask and position slot
   * - a bit of the base of a dense level restored from the stack
     - ``formats``: a dense level above 2^25 that the walker returns to
   * - bit 27 of the top's register read, which only ``BIST_STATUS`` sets, as bit 11 of its cycle count
     - ``bist``: ``BIST_STATUS`` read 2,400 cycles into a run
   * - the top's ring return data without reset
     - port rule on ``ring_out_data`` while ``ring_out_valid`` is low, failing in ``ring_reset`` when a reset cuts a returning frame
   * - the large-product flag of a dense level (``u_part0``)
     - ``errors``: ``errors_dense`` runs the dense overflows on every lane
   * - bit 15 of the fiber identifier in a bad-pointer error token (``u_part1``)
     - ``errors``: ``errors_pointers`` runs the bad pointer pair on every lane, with complementary fiber identifiers
   * - bit 3 of the walker's position hold slot stuck at zero in the decode of slot 1 (``u_part4``), so that a read of slot 9 also holds slot 1
     - ``slot_quotas``: the oldest context's pair across two position groups, with its first group in slot 9 on lane 4, counts two slots already and never gets the second group
   * - the busy flag of coordinate slot 17 stuck at one (``u_part7``), so that a hit on that free slot skips the quota check
     - ``slot_quotas``: the younger walk asks for blocks of its fourth leaf group, which row 1 left in slot 17
   * - the leaf fiber number of one coordinate slot's prefetch hold written to another slot, so that the hold ends early or late
     - ``lane_streams``: lanes 0 and 6 stream alone at 0.70 coordinates a cycle
   * - coordinate slot 18 counted busy from the read holds of slot 26, so that the slot that the streamer reads can look free
     - ``lane_streams``: with the streamer stalled, lane 0 fetches groups again, 1,042 refills for 912 distinct blocks (bound 971)
   * - the holds of position slot 10 read for slot 2 (``u_part3``)
     - ``slot_quotas``: with the pair's first group in slot 10 and a stale level-1 group in slot 2, lane 3's position stream counts two held slots and never gets the second group

.. list-table::
   :header-rows: 1

   * - level
     - all modules, caught of 30 (bar 26)
     - control logic, caught of 20 (bar 14)
     - time
   * - ``fit_part``, first draw, bench before these changes
     - 21
     - 11
     - 4.7 minutes
   * - ``fit_part``
     - 26
     - 14
     - 10.1 minutes
   * - ``fit_top``, bench before the last four rows above
     - 20
     - 15
     - 19.1 minutes
   * - ``fit_top``, bench before ``slot_quotas``
     - 24
     - 15
     - 21.1 minutes
   * - ``fit_top``, bench before the pair in the other bank
     - 24
     - 15
     - 35.3 minutes
   * - ``fit_top``
     - 25
     - 15
     - 18.8 minutes

The remaining survivors of ``fit_part`` change no output that the specification defines, or only timing. Two are in synchronizers (a reset synchronizer's first stage stuck at one, and a flag synchronizer's second stage without reset) and differ only within a cycle of a reset, which the top's own synchronizers and the ring handshake hide. Two are in the holds and counts of the slot pool:

- The busy flag of mask slot 5 inverted in the free count of the mask array. Only the context being walked holds mask slots, and it needs one for each bitmap level, so the reserve that the count feeds leaves it enough slots either way.
- The walker holds of context 2 cleared in every cycle of its walk and kept after it. Its slots can then be allocated again while it walks, but a walk moves forward through each stream and a miss releases the stream's old slot first, so no run loses a group that it still reads. The kept holds end when the context is released.

The survivors of the control draw lie in the walker's lookups, the take rule's slot view and its quotas, whose loss costs a lookup again but neither a refill nor a cycle of the workload. With each of the four survivors of the first draw on, every case of every run ended in the same cycle as with none on.

At the top, a mutant sits in one instance (``u_part0`` to ``u_part7``) and only the traffic of that lane can catch it, so a feature that a case tests on one lane guards one partition in eight. The error cases, ``slot_quotas`` and ``lane_streams`` therefore run on every lane. Five survivors remain, so ``fit_top`` is one short of its bar of 26, and none of them changes a port in any run:

- ``command_valid`` of ``u_part5`` stuck at one. The strip sends operation ``NONE`` in every cycle in which it sends no command, since its registers reset to zero and idle at that value, and a collar that takes ``NONE`` does nothing. A core reset in a run clears the strip at once, but the partition's command register keeps the last command for one more cycle. The collar then repeats a write that it has just made, or a compare or clear whose flops are held in reset.
- Bit 5 of the mask slot index in the data lookup of ``u_part1`` inverted. In the mutated netlist this is the read of lookup entry 10, whose mask branch is gated off by ``j < 8``, so the value read never reaches a match.
- The ring-side first stage of the core reset flag synchronizer in ``u_part5`` without reset. It keeps sampling through a ring reset, so a core reset flag that is set when the ring leaves reset arrives one ring cycle sooner, and the cancellation handshake ends one cycle sooner. The interface note allows ``BUSY`` or ``CORE_RESET`` while the handshake clears and ``OK`` after it, and gives no cycle for the end of the handshake, so a frame that meets the shifted cycle gets an allowed answer either way.
- Context 1 always released in the release of position slot 10 of ``u_part2``. Position slots are held only for the context being walked, and a context is walked once, so the hold that this clears early is one that nothing reads any more. The slot can only be reused sooner.
- No hold for context 3 when a walker or demand request of ``u_part4`` hits one slot that already holds its group. The block is outstanding until it lands, and the reader holds the slot with its first read of it, so the slot could be lost only to an allocation in the cycles between, which no run makes.

Every run of the bench was run on the mutated netlist with each of these survivors on, and every case ended in the same cycle as with none on. The second is equivalent, since the mask branch of entry 10 is held off whatever the tag read. The fourth can only clear a hold that the plan does not keep, because a walk's holds on position slots end with the walk. For the fifth, a copy of the RTL with the hit hold of every slot and context of every partition removed walked 13 cases on all lanes in 456 runs, with ``lane_ready`` down to 10% or stalled in bursts of up to 1,500 cycles, ``req_ready`` at 30%, round trips of 20 to 400 cycles and one, two or ``CONTEXTS`` descriptors outstanding on each lane. Every case ended in the same cycle with the same refills, so in none of them did the hit hold alone keep a slot from being allocated again. The first and third change only a macro word during a core reset and the cycle in which a reset handshake ends, which the interface note leaves open, so no check that follows it can tell them apart.

The two survivors of the earlier draw that ``slot_quotas`` now catches changed only how many slots a stream seemed to hold or was allowed to take. Neither changed a token or a request in the cases as they stood, since no case put the oldest context's second position group, or a younger context's fourth leaf group, where the fault acts. The run builds both situations from the quotas of the plan.

The survivor of the present draw that ``slot_quotas`` now catches in its third part also changed only how many slots a stream seemed to hold. In the second part the pair's first group on lane 3 stands in slot 2, whose count reads the holds of the still empty slot 10, so the fault did not act.

Running the bench
-----------------

.. code-block:: sh

   python3 model/refmodel.py
   verilator --binary --timing -Wno-fatal --top-module fit_tb -Mdir build/bench/obj \
     rtl/fit_pkg.sv tb/sram_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv \
     rtl/*.sv tb/fit_tb.sv
   for run in workload formats backpressure latency core_reset ring_reset bist ring_phases errors limits short_rows slot_quotas; do
     build/bench/obj/Vfit_tb +test=$run +period_ns=1.25
   done

``descent``, ``pointer_end``, ``ring_back_to_back``, ``leaf_overlap`` and ``lane_streams`` run the same way on their own. ``+keep_going`` reports every failure of a run instead of stopping at the first, and ``+trace`` prints each ring frame. A run from a random start, as gate-level sign-off makes it, needs ``--x-initial unique`` in the build and ``+verilator+rand+reset+2 +verilator+seed+N`` on the command line. The twelve runs take 14 to 19 s of simulation together at each level (sign-off's ``rtl_simulation_s``, which varies with the load on the machine), against the 40 s that sign-off allows. Sign-off's bench check builds the bench first, which takes another 20 to 30 s and does not count against that limit.

Own sign-off scripts
--------------------

The ``signoff`` command times each level on its own, with the partition as a Liberty view at the top, and it does not judge the targets below. The project's own scripts cover them on the final results of both levels. Each prints one ``PASS`` or ``FAIL`` line for every item with its figure, and ends with a summary line. ``scripts/checks/run.sh`` passes a run only when the script exits 0 and has printed that line, so a missing file or report, a crash or a time-out (one hour by default) fails.

``make checks`` runs them all. They read the exports of the whole sign-off runs by default: ``layout/final.odb``, ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` under ``build/signoff/fit_part`` and ``build/signoff/fit_top``. ``CHECKS_SOURCE=flow`` reads the flows' ``6_final`` files instead, with the flow's one SPEF for both corners, since ASAP7 has one RC set. The other ``CHECKS_*`` variables of ``scripts/checks/checks.mk`` point each script at any other result. Logs and reports go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target and script
     - what it checks
     - what it leaves out
   * - ``check-flat-timing``, ``flat_timing.tcl`` (sta)
     - Both final netlists linked flat, the top's SPEF and the partition's SPEF read under each of the eight copies, the top's SDC of the mode with propagated clocks. One session for each of ``func``, ``shift`` and ``bist`` at SS and at FF. Worst setup (recovery included) and hold (removal included) slack must not be negative. At SS in ``func`` and ``bist`` it also reports every SRAM copy, as below.
     - Pulse width, slew, capacitance and unconstrained endpoints, which sign-off judges at each level.
   * - ``check-sram-paths``, ``sram_paths.tcl``
     - The partition alone, from its final netlist and SS parasitics with its ``func`` SDC. The worst setup slack into the input pins and out of the read data of each macro must be at least 40 ps, and each figure names the far end of that path. The partition's ``func`` leaves ``bist_mode`` free, so the collar paths are timed with the functional ones.
     - Hold and the FF corner, which the timing checks cover.
   * - ``check-floorplan-part-final``, ``flow/check_floorplan.tcl``
     - Routing layers, the outline (104 x 208 um, 1:2), SRAM orientation and position, keep-outs, utilization, pin sides and layers, ring and scan pins below the SRAM columns, and every segment from ``scan_in[k]`` to ``scan_out[k]``.
     - The order of the south pins.
   * - ``check-floorplan-top-final``, ``flow/fit_top/check_floorplan.tcl``
     - Routing layers (M2 to M7), the die against the flow's ``DIE_AREA`` and its aspect (3.0 to 4.0), the eight partitions fixed in one row at R0, each channel (at most 12 um), the strip's height (at least 45 um) with no rows under the partitions and no cells above the strip, every pin on its edge, the south pins in order, signal pins on M2 to M7 and supply pins on M9. Each chain below the segment count must run through ``u_part0`` to ``u_part7`` to its own ``scan_out``, and the top's own chains are held to the chain limits among themselves, with every scan flop of the top on a chain.
     - The partition origins against the plan's table, and the flops inside the partitions, since the top's database holds only their abstract. The chain check counts them.
   * - ``check-slvt``, ``slvt_share.tcl``
     - SLVT cells over standard cells at each level, at most 32%.
     - The share of the whole block.
   * - ``check-scan-chains``, ``scan_chains.tcl``
     - Every partition segment and every top chain, traced through the netlists of both levels, with its flop count, balance, end and route. No segment or chain ends on the first stage of a ``sync_2ff``, and every scan flop is on a chain. In the partition, every ``scan_in`` port must reach, through buffers and hold cells alone, only the ``SI`` pin of an SDFH whose ``SE`` is on the ``scan_en`` tree or the chain input of a scan mux.
     - Shifting, which the scan shift simulation checks, and the timing of the lockup latches.

A few limits are derived here:

- The floorplan script holds the placed partition to the plan's 40% to 52% utilization. On the final partition (``FLOORPLAN_STAGE=final``) the band runs from the figure that the next smaller outline would give up to 52%. The outline moves in steps of 1 x 2 um to keep 1:2, and at 104 x 208 um the band is 50.7% to 52.0%. A lower figure means that the outline is larger than the target needs.
- The top's script accepts an aspect of 3.0 to 4.0, wider than the requirement's 3.5:1. The outline of 921.6 x 260.1 um gives 3.54:1 (911.2 um and 3.50:1 up to run top-10).
- The top's script counts the edge rows beside the partition row apart from the strip: a row above the strip must lie wholly west of the first partition or east of the last, clear of them by the macro halo, and a cell above the strip must stand in those margins. On the floorplan database before the tap step (rows still across the partitions) the row item failed as it must (779 rows beside or over a partition); on run top-11's placed top it passes (1,572 edge rows, a strip of 45.63 um).
- A partition segment holds at most 100 flops, one eighth of the 800 that a chain may hold. Balance is checked on segments and on chains.
- Taps, fill and decap are left out of the SLVT share. The flow places them in one threshold and they carry no logic. The log gives the share with them as well.

The flat run reads the top's SDC, which sees the partitions as blocks and so gives the SRAM arcs no derate of their own. The script adds the 10% that the partition's SDC gives them. The mean clock arrival of the top's port budgets is then taken over every register, the partitions' included. In ``func`` the top holds ``bist_mode`` low, so the collars' command and compare paths at the top are timed in ``bist``.

A scan mux of a reset flop has the chain on ``B1`` and ``scan_en`` on ``B2``, but timing repair may swap the two. The trace takes the pin whose partner is on the ``scan_en`` tree.

The top's ``func``, ``bist`` and ``flow`` constraints cut the links between partitions at ``u_part*/scan_in``, although launch and capture are on one clock. That exception rests on the partition's scan input item. With ``scan_en`` low, every pin that a ``scan_in`` port reaches is deselected, so no functional path starts at the port. A buffer on the way that also drives another load, an output port or an inverter fails the item, as does a port that reaches no scan data input.

Before the routed levels exist, ``FLAT_TRIAL=1`` and ``SRAM_TRIAL=1`` run the two timing scripts on placed netlists with ideal clocks (no parasitics in the flat run, placement estimates for the SRAM run). Every item of such a run is labelled ``TRIAL`` and fails, so a trial is never taken for a result.

On the partition of record 010 (sign-off exports of part-7), ``check-sram-paths`` passes (worst 364.4 ps, out of ``u_ptr0``), ``check-slvt-part`` passes (11.5%), and ``check-floorplan-part-final`` fails on utilization alone (52.6% against 52.0%). ``checks-fail-sram`` and ``checks-fail-slvt`` failed as they should. On the placed top with that partition, ``check-floorplan-top-final`` passes all 28 items (channels of 9.624 um, a strip of 45.6 um, 3.50:1) and ``check-scan-chains`` passes all 13: 103 chains of 720 to 737 flops, 2.3% apart, with all 74,350 scan flops on them. Its scan input item finds 96 ``scan_in`` ports reaching 81 SDFH ``SI`` pins and 15 scan mux inputs through 118 buffers, and no other load. ``checks-fail-floorplan``, ``checks-fail-chains`` and ``checks-fail-scan-inputs`` failed as they should. In the last, ``scan_in[0]`` of the copy also drives ``_2638_/A``, and the item reports that load. The flat run and the top's scripts on its final database wait for the routed top.

``make checks-fail`` runs each script once on a bad input, and passes only when each of them prints the ``FAIL`` line of the item that the input breaks:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - item that must fail
   * - ``checks-fail-flat``
     - a copy of the top's ``func`` SDC with 2 ns of setup uncertainty, at SS
     - ``flat setup func``
   * - ``checks-fail-sram``
     - a margin of 2,000 ps given on the command line
     - ``SRAM input``
   * - ``checks-fail-floorplan``
     - a 30% utilization target and a 100 x 190 um outline; a 5 um channel limit and an aspect of 3.0 to 3.4
     - ``utilization``; ``channel west of u_part1``
   * - ``checks-fail-slvt``
     - a 5% limit on the partition
     - ``SLVT share``
   * - ``checks-fail-chains``
     - a chain limit of 700 flops
     - ``top chain length``
   * - ``checks-fail-scan-inputs``
     - a copy of the partition's database in which ``scan_in[0]`` also drives the ``A`` input of the first 2-input gate
     - ``partition scan inputs``
