Partition micro-architecture
============================

These notes fill in the plan's Partition section with what the RTL does. A partition walks its contexts in descriptor order with one walker in ``level_seq``. The walker reads the non-leaf levels itself and hands every leaf fiber to ``crd_reader`` as one command, so the walker runs ahead of the lane by the depth of the command queue. ``crd_reader`` turns leaf commands into coordinate tokens at one a cycle, passes the walker's single tokens through in order, and feeds ``out_pack``. Refill requests come from three clients (the walker, a leaf prefetch cursor and the reader's demand path) through one request port that owns the slot pool.

Data flow
---------

- ``desc_intake`` takes a descriptor into a one-entry register, checks it in the next cycle, writes the context's fields and its root state, and advances the tail.
- ``level_seq`` walks the first context that is loaded and not yet walked. For each non-leaf element it pushes a coordinate token, then reads the child's bounds and either descends or pushes one leaf command.
- ``crd_reader`` holds the command queue (four entries) and streams leaf commands. Compressed leaves read the coordinate SRAMs, dense and bitmap leaves are generated from the command alone.
- ``out_pack`` buffers four tokens behind the lane register and frees the head context when its terminal token leaves the lane.

Contexts
--------

The context queue is circular over ``CONTEXTS`` entries, with the head (oldest) in ``desc_intake`` and the walk pointer in ``level_seq``. A context is loaded at intake and released one cycle after its terminal token leaves the lane, which advances the head.

.. list-table::
   :header-rows: 1

   * - state
     - where
     - bits a context
   * - loaded
     - ``desc_intake``, flop
     - 1
   * - levels less one, intake error code, ``fiber_id``
     - ``desc_intake``, written once on the context's own gated clock
     - 2, 3, 32
   * - walked
     - ``level_seq``, flop
     - 1
   * - root state ``{root_hi, root_lo}``
     - stack word ``8c``
     - 64
   * - pending level states
     - stack words ``8c + 2l`` and ``8c + 2l + 1``
     - 128 a level

``desc_ready`` is registered and stays high while a context is free, counting the one in the intake register, so descriptors can be taken back to back. The intake's root write always wins the stack port, which keeps the intake register one cycle deep.

A context with an intake error holds only its code. The walker pushes its error token when it reaches it and never reads the stack for it.

Walker
------

The walker keeps the state of its current non-leaf level in flops and pushes the parent level onto the context's stack words when it descends to a non-leaf child. A level state is two words:

.. list-table::
   :header-rows: 1

   * - format
     - word 0
     - word 1
   * - compressed
     - ``{hi, q}``
     - byte address of ``crd[q]``
   * - dense
     - ``{limit, i}``
     - base ``p*dim``, 33 bits, saturated at 2^32
   * - bitmap
     - position counter, 33 bits
     - remaining mask, already cut to ``dim``

The state is advanced past the element before it is pushed, so a pop resumes at the next sibling. Pushes go through a two-word write buffer and the walker carries on. A pop waits until the buffer is empty, then reads both words (the data of a read returns two cycles after its grant). The first word goes straight into the walker's ``q`` and ``hi`` (or the bitmap counter) and the second into the mask, dense base or coordinate address.

A compressed level keeps its coordinate address in the second word, so a pop restores it without an adder. Only the root forms it, as ``crd_base + 4*root_lo`` in ``S_RESTORE``. The address moves on by one word in the cycle after an element is taken, since every compressed element of a non-leaf level is followed by its descent. The group part of that step takes two 20-bit halves incremented a cycle ahead, so the step has no 46-bit carry. The position of a dense element, ``base + i``, is kept in its own register and counts up with ``i``.

The walker reads the level registers through views that are registered every cycle: the format of the current level, and the format, leaf flag, dimension and the three bases of the child level, plus the format of level 0. A descent in ``S_ACT`` loads the views of the new level ahead of time, and every other change of level is followed by ``S_RESTORE``, so the views are current in every state that uses them.

A bitmap level needs no popcount to find positions: the counter starts at ``pos[p]`` and counts the set bits taken. ``bitmap_pop`` still gives the popcount of the masked word, which the walker uses only for the overflow check of a bitmap leaf.

Descent pipeline
^^^^^^^^^^^^^^^^

Addresses of an element are formed in the cycle before it is accepted: the coordinate address of a compressed element is kept incrementally, and the pointer address ``pos_base + 4p`` (and the next word) comes from one adder on the registered base view. Whether the pair continues the held one is decided in the same cycle, from the element about to be taken, so cycle 0 starts from registers. Cycle 0 is the hit check of the pointer word.

.. list-table::
   :header-rows: 1

   * - cycle
     - walker state
     - work
   * - 0
     - ``S_DESCEND``
     - pointer hit check, pointer address flop loaded (mask address too for a bitmap child)
   * - 1
     - ``S_SECOND`` or ``S_PINS``
     - address at the SRAM; for a straddling pair, hit check and address of the second word
   * - 2
     - ``S_FLIGHT``
     - first word returns and is registered in ``ptr_bounds``
   * - 3
     - ``S_BOUNDS``
     - pair to ``[lo, hi)``, ``hi < lo`` and empty checks, coordinate address of ``lo``, all registered
   * - 4
     - ``S_ACT``
     - leaf command pushed; ``crd_reader`` takes it through the queue bypass, looks up the block and loads its address flop; the address of ``hi`` for the prefetch range is formed from the registered ``hi``
   * - 5
     -
     - first child coordinate read at the SRAM

For a non-leaf compressed child the walker reads the first child coordinate itself: it loads its registered coordinate request in cycle 5 and the reader gives that request the SRAM in cycle 6.

A straddling pair takes no extra cycle. The second word returns in cycle 3 and goes from the SRAM output straight to the ``hi`` compare, while ``lo`` and the coordinate address adders use the registered first word. This is the one place where SRAM read data meets logic before a flop, and it is a 32-bit compare.

A pair that continues the previous one reuses ``hi`` as the next ``lo``: the walker keeps the last ``hi`` with its level and index, and reads only the word of the new ``hi``. The held pointer is dropped at the end of each context's walk, since the level registers may change between descriptors.

Dense children take ``S_PRODUCT`` and ``S_SUM`` instead of the pointer read. The product ``p*dim`` is needed only up to 2^32. When the leading zeros of ``p`` and ``dim`` add up to 31 or more the product fits in 33 bits, and one factor is then below 2^16. We build only the low 33 bits, with one 32 x 16 multiplier whose narrow factor is ``dim`` when it is below 2^16 and ``p`` otherwise (cycle 1), saturate in cycle 2, and judge the rest from the leading-zero counts.

Errors
^^^^^^

- ``BAD_POINTERS`` is found in ``S_ACT`` and pushed as the error token right after the parent's coordinate token.
- ``POS_OVERFLOW`` of a non-leaf element is found when the element is taken.
- For a dense or bitmap leaf the walker already knows in ``S_ACT`` whether some child position reaches 2^32 (``base + dim`` or ``pos[p] + popcount`` above 2^32). It pushes the leaf command and ends the walk. ``crd_reader`` sends the leaf's tokens up to the overflowing child and then the error token in place of the stop token.

After an error the walker ends the context. The leaf streams of the context keep their holds until the terminal token leaves the lane, because leaf commands pushed before the error may still be streaming. The walker's own streams let go of their slots at once.

Command queue and streamer
--------------------------

A command is a token (kind, level, coordinate, reference) or a leaf (format, level, context and three operand fields: ``lo, hi`` and the byte address of ``crd[lo]``; ``i, limit`` and the base; or the position and the mask). The coordinate token of a compressed element is pushed in the cycle of its read request with its coordinate marked pending, and the returning word fills it two cycles later. A pending entry is never popped.

The queue is first-word-fall-through for leaf commands only: a leaf command pushed into an empty queue is visible to the streamer in the same cycle. It is pushed in ``S_ACT`` from the registered bounds and level views, on its own set of fields, so no lookup of the walker reaches the streamer's lookup. Tokens always go through a queue entry and are issued from it a cycle later, which costs nothing while the walker runs ahead.

The streamer issues one token a cycle into a three-stage pipeline (issue, SRAM, data), then a token register, then ``out_pack``. A coordinate word holds two coordinates, so a read is made only for a word not already held and the second half reuses the held word. Every issue does its own lookup of the coordinate slot, so crossing into a new group costs no cycle. The stop token of a leaf and the walker's single tokens take the same pipeline, which keeps them in order with the coordinates.

Issue waits for room: ``out_pack`` holds five tokens (four in its buffer and the lane register) and the streamer counts the tokens in its own stages, so nothing is issued that the lane cannot hold. A token that finds ``out_pack`` empty goes straight to the lane register.

Slot pool
---------

Per slot the table holds:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - valid
     - 1
   * - level
     - 2
   * - group, byte address ``[35:8]``
     - 28
   * - resident and outstanding, one of each a block
     - 8 + 8
   * - hold, one a context
     - ``CONTEXTS``
   * - stale
     - 1

Only the valid bits are reset. Every other field is written whole when a slot is allocated and is not read while the slot is invalid.

The tag keeps 28 bits of the group. Every stream of one array and level lies in the 2^35 bytes above its level base (8-byte masks at up to 2^32 positions), so 28 bits tell its groups apart exactly as the full 40 would, as long as the level registers stand. They change only while the partition holds no descriptor, and a slot can outlive that only with a block outstanding from an error exit. Every valid slot is therefore marked stale in any cycle in which no context is loaded, and a stale slot is never hit. It still lands its blocks and is freed when the last one has landed.

A slot is valid exactly while some context holds it or one of its blocks is outstanding. Walker and reader holds and releases reach the table a cycle after their read, from registers, so no lookup feeds the table in the same cycle. A slot is freed from its registered bits, one cycle after its last hold clears and its last block lands, and a hold or a commit on its way to the slot in that cycle keeps it. A read can therefore meet a slot in the cycle in which it is freed. Its data are still correct, since a new allocation cannot land data for several cycles, and the stream's next lookup misses and asks again.

Lookups compare the group and the level of every valid slot of one array, whichever context holds it. A group is held by one slot at most, so matches are one-hot and the slot number and block bits are OR-reduced. There are four lookup units: the walker's pointer unit and data unit (coordinate or mask tags), the streamer's, and the request port's, which compares all 40 slots at once rather than passing 16 tags through an array view.

Holds are set and cleared as follows:

- The request port sets the requester's hold on a hit or an allocation.
- Every walker read holds its slot, and lets go of the slot that the same stream (array and level) read before it. A walker miss lets go of the stream's old slot before it asks for a new one, so a stream never needs more than its quota to move on.
- Every streamer read holds its slot. When the stream reads a different slot or a different context, the previous slot's hold is cleared.
- When the walk of a context ends, its holds are cleared except those on leaf coordinate slots. When the context is released, all its holds are cleared.

Refill requests
---------------

The request port serves one request every two cycles: the lookup, free-slot search, quota counts and reserve are computed from registered state into a stage register, and the next cycle commits. The commit checks again that a hit slot is still valid. Only the commit allocates, so the free slot found in the first cycle is still free in the second, and only a commit makes a block outstanding, so whether the block needs a request is taken from the lookup. A steal candidate needs no second check for the same reason.

The head's lack and the free count of each array are counted every cycle from the slot table into registers, a cycle ahead of the request that uses them. The free count is corrected for an allocation in the cycle in which it was counted.

.. list-table::
   :header-rows: 1

   * - client
     - asks for
   * - walker
     - the missing block, then the following blocks of the same group that the current fiber still reads (for a compressed or dense parent: its remaining elements, plus one pointer)
   * - prefetch cursor
     - every block of each compressed leaf fiber, in the order the fibers were pushed; the walker pushes the fiber's range with the leaf command
   * - reader demand
     - a block that the streamer needs and finds neither resident nor outstanding
   

The walker client registers the number of entries that the fiber still reads with its first block, and works out its last block from that register. A fill of more than 64 entries always runs to the end of the group.

The clients are served round robin. A request leaves through a two-entry queue whose head drives ``req_valid``, ``req_addr`` and ``req_tag``, so requests leave in the order they were committed.

Quotas follow the plan. The head may always allocate for a stream that holds fewer than its share (one slot, two for a position stream). Every other allocation needs the array's free count to stay at or above what the head lacks of its guarantee after it, summed over the head's streams. The head's leaf coordinate stream may hold four slots, a younger context one slot an ancestor stream and two a leaf stream. Allocations that rely on the reserve are held off for two cycles after a head change, since the registered reserve was computed for the old head.

When no slot is free, the head may take, within its share, a slot that it does not hold and that has nothing outstanding. The younger holders lose their hold. A younger walker stream misses and asks again, and a younger leaf stream is covered by the reader's demand path once the streamer reaches it.

A miss is placed in the bank away from the previous allocation of the same array when a slot is free there, else in either bank.

The prefetch cursor keeps its next block in a register beside the current one. It is on its last block when the block equals the block of the range end, or the one before it when the end is block aligned, which is an equality compare because the cursor moves one block at a time.

Landing
-------

Two entries, each with its own gated clock. ``resp_ready`` is registered and is high while an entry will be free. A response is taken into the older free entry, and entries land in order. In its first cycle an entry is checked: a block that is not outstanding (or whose slot is gone) is dropped and pulses ``stale_response``. Otherwise the entry offers its four words, one a cycle, to the unit that owns the SRAM, and each unit grants when it makes no read of that SRAM in the cycle. The written word comes from one shared ``land_wdata`` flop. The grant of the fourth word updates the table a cycle later from a register, so the block becomes resident two cycles after that grant and a read that finds it resident reaches the SRAM after the write. A response for the same block that is checked in the cycle right after the grant is stale.

SRAM port priorities
--------------------

Every SRAM's chip enable, write enable and address come from flops in the owning unit. The next-cycle choice is:

.. list-table::
   :header-rows: 1

   * - SRAM
     - first
     - second
     - third
   * - ``u_ptr0``, ``u_ptr1``
     - walker pointer read
     - landing
     -
   * - ``u_crd0``, ``u_crd1``
     - walker coordinate read (registered a cycle earlier)
     - streamer read
     - landing
   * - ``u_bmp``
     - walker mask read
     - landing
     -
   * - ``u_stack``
     - intake root write
     - walker push
     - walker read (only with no push waiting)

The walker's coordinate request is registered before it reaches ``crd_reader``, so the streamer sees a settled conflict and stalls that cycle if it wanted the same bank.

No landing grant waits for a lookup. The walker holds the pointer and mask landings off in the first cycle of ``S_DESCEND`` and ``S_SECOND``, where it may read, and its read goes first. A walker that waits there on a miss reads only in a cycle without a landing grant, since it may be waiting for that landing. A coordinate landing waits while the streamer may read its bank: the bank of the stream's last read while the stream stays in its group, and either bank when it starts a leaf or enters a new group. A streamer that could not issue in the last cycle lets the landing go first, and stalls if the landing took the bank that its lookup found.

Stalls and bypasses
-------------------

- The walker waits in a state until its block is resident; a miss starts a refill through the walker client, which may then go on filling the group while the walker proceeds.
- The walker waits for queue room before it pushes, and for range room before a compressed leaf command.
- The streamer waits on a block that is not resident, on the walker's read of the same bank, and on ``out_pack`` room.
- Bypasses: the command queue passes a leaf command straight to the streamer when empty, ``out_pack`` passes a token straight to the lane register when empty, and the second word of a straddling pair goes straight from the SRAM to the ``hi`` compare.

Departures from the plan
------------------------

- Younger contexts walk ahead through the command queue: the walker starts the next context as soon as the current one's last command is queued, and the cursor prefetches each context's first leaf blocks, in descriptor order, within the younger quota. A younger context does not keep its path's tokens in the stack; when it becomes the oldest its commands are already queued.
- The block hit check of a child fiber is made by the streamer when it takes the leaf command, not in the bounds cycle. With the queue bypass this keeps the first child read at cycle 5.
- A younger context's hit on a slot that another context holds sets its hold without a quota check. The reserve and the take rule keep the head moving; a younger context can at worst pin slots until it becomes the oldest.
- An error exit clears the leaf coordinate holds when the terminal token leaves, not at once (see Errors).
- A walker that waits on a miss in ``S_DESCEND`` or ``S_SECOND``, and a streamer that could not issue in the last cycle, let a landing into their SRAM go first. In every other cycle the read goes first, as the interface note states. The difference shows only in the cycle in which a read is made.
- Only leaf commands pass an empty command queue. A token enters an entry and issues a cycle after its push.
- The second stack word of a compressed level holds the coordinate address of ``q``, which the plan leaves unused.
- Slots left valid across an idle period are never hit (see Slot pool). A descriptor that follows an error exit may therefore fetch a block again that an earlier one had still outstanding.

From the models
---------------

We took these points from the model note:

- Streams take their groups in walk order. The cursor takes leaf blocks in push order, and the walker asks only for its current group.
- A prefetch hit sets the hold, as a read does.
- A stream that moves to a new group lets go of its old one before it asks for a slot.
- The allocation is committed before the next lookup is made, so no bypass of the slot table is needed.
- A hold set in the cycle of a free keeps the slot.
- The head takes a slot that only younger contexts hold when none is free. The reader's demand path was added so that a younger leaf stream whose slot was taken asks again.

Pipelining for 1.25 ns
----------------------

The first version of the RTL was 1,749 ps short of the period at global placement, with about 60 logic levels on its worst paths. The long paths ran from a walker lookup through the command queue bypass into the streamer's lookup, and from there back into the slot table through the streamer's hold and the landing grant. We cut every path that crossed between ``level_seq`` and ``crd_reader`` in the same cycle, and every path from a lookup into the slot table.

.. list-table::
   :header-rows: 1

   * - path
     - cut
     - cost
   * - walker lookup to the streamer's lookup through the queue bypass
     - only leaf commands pass the queue, on their own fields from the registered bounds
     - a token issues a cycle after its push
   * - walker or streamer lookup to the slot table through holds and releases
     - holds and releases registered, slot freed from registered bits
     - a hold and a free take effect a cycle later
   * - lookup to the landing grant and on into the table
     - landing grant judged from registered state, fourth word registered
     - a block becomes resident a cycle later
   * - request port reserve and quotas
     - the head's lack and the free counts registered a cycle ahead
     - reserve allocations wait two cycles after a head change
   * - commit to the client's next block
     - need taken from the lookup, prefetch end found by an equality compare
     - none
   * - level register fields to every walker adder
     - views of the current and child level registered
     - none
   * - coordinate address step, pop restore and dense position adders
     - address stepped a cycle later in two halves, address kept on the stack, position counted
     - a stack word that was unused now holds the address
   * - queue count to the streamer
     - empty flag registered
     - none

The descent of a compressed leaf still takes five cycles from the pointer read to the first child coordinate read, the bounds stage is still one cycle, and a fiber change still costs no lane cycle beyond its stop token. Every SRAM input comes from a flop through the collar mux only. SRAM read data meet logic before a flop only at the ``hi`` compare of a straddling pair, a mask AND in ``bitmap_pop`` and the stack words into the walker's state.

Area
----

These changes removed flops and cells without removing function:

- Only control state is reset. The slot table keeps its reset on the valid bits alone, and every datapath register is plain, so it needs no scan mux.
- The tag is 28 bits of the group instead of 40 (see Slot pool), which shortens all four lookups.
- The request port compares all 40 slots directly, without a 16-slot view of the tags, and the head's lack is found from whether it holds none, one or more slots of a level, without counting.
- The dense product uses one 32 x 16 multiplier. A product that fits in 33 bits has a factor below 2^16, so the narrow factor is chosen by whether ``dim`` reaches 2^16, and the sum of two partial products is gone.

The intake keeps the reserved field as one flag, and the pop loads the walker's state straight from the stack instead of through a holding word.

Results
-------

We synthesized with ``make synth-part`` and the flow's own settings, and checked the netlist at the slow corner with the ``func`` constraints. Placement ran with ``make place-part``. The table gives ``CONTEXTS`` = 8. Register paths are all paths but those from the scan lockup latches to ``scan_out``, which fail by up to 273 ps at global placement and 173 ps after it and belong to the scan constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - first version
     - now
   * - cells at synthesis
     - 57,853
     - 50,699
   * - flops, of them with asynchronous reset
     - 8,622, 4,347
     - 8,434, 1,194
   * - worst slack at global placement, register paths
     - -1,749 ps (all paths)
     - +21 ps
   * - worst slack after placement, register paths
     -
     - +18 ps
   * - worst slack on an SRAM pin after placement
     -
     - 537 ps
   * - smoke workload (two levels, leaf fibers of 64 to 512, 100-cycle round trip)
     - 0.933 coordinates a cycle
     - 0.930 coordinates a cycle

Cells at synthesis against ``CONTEXTS``:

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - flops
   * - 4
     - 47,997
     - 8,099
   * - 8
     - 50,699
     - 8,434
   * - 12
     - 54,054
     - 8,769

About 7,300 of these cells are outside the walker (``part_regs``, ``ring_node`` and the six collars), and ``level_seq`` alone is about 31,200 at ``CONTEXTS`` = 8. Its four lookup units and the hold matrix of 40 slots by ``CONTEXTS`` remain the largest parts. Sharing one lookup unit per array between the walker, the streamer and the request port would take cycles from the walk and has not been done.

Assertions
----------

The checks are immediate assertions in clocked processes, so every simulator of the project reads them. Each one has been seen to fail on a unit changed to break it.


- ``ptr_bounds``: the bounds result is valid exactly one cycle after the bounds stage.
- ``level_seq``: from the cycle a parent is accepted (pointer read issued for a compressed child) to the first child coordinate read is at most five cycles, checked when the data are resident and nothing ahead of the child holds the streamer.
- ``level_seq``: a slot is never freed with a block outstanding.
- ``level_seq``: every landing write is for a block that is outstanding in a valid slot.
