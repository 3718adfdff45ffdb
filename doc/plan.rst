Bernau-FIT plan
===============

Bernau-FIT is the fiber walker of one cluster of the sparse accelerator. It takes 128-bit fiber descriptors, walks up to four nested levels of a compressed tensor in fabric memory, and sends the coordinates to the cluster's intersect unit on eight lanes. It is built in ASAP7 for 800 MHz as eight copies of one hardened partition, ``fit_part``, standing in a row under the top level ``fit_top``. Each partition serves one lane and holds its own six SRAMs, 48 in the block. The top holds what the partitions share: the refill arbiter, the response fan-out, the lane merge, the head of the register ring and the BIST controller.

Ports, formats and registers are specified in the Bernau-FIT interface note and are not repeated here.

Walk
----

A descriptor names its lane, the number of levels, the root position range and a fiber identifier. Each level is compressed, bitmap or dense, as its level registers say, and the partition walks the tensor depth first. Every element gives a coordinate token and is followed by its children before its next sibling. A fiber below the root ends with a stop token of its own level, the root fiber with a stop token of level 0, and the descriptor with a done token that carries the fiber identifier. The field layouts and the exact token sequence are in the interface note, sections Descriptor, Walk and Tokens.

The memory read at each level depends on its format:

.. list-table::
   :header-rows: 1

   * - format
     - read for each parent
     - read for each child
     - unit
   * - compressed
     - the pair ``pos[p]``, ``pos[p+1]``
     - one coordinate entry
     - ``ptr_bounds``, ``crd_reader``
   * - bitmap
     - the entry ``pos[p]`` and one 64-bit mask
     - nothing
     - ``ptr_bounds``, ``bitmap_pop``
   * - dense
     - nothing
     - nothing
     - ``level_seq`` (the product ``p*dim``)

Level 0 has no parent. Its positions come from the descriptor, and it reads coordinates only when it is compressed.

Tokens on a lane follow the order in which the lane's descriptors were accepted, and the tokens of one descriptor are never interleaved with another's. Both hold because a partition has one walker, which queues the commands of one context after those of the context before, and every token passes through one command queue and one streamer. Every accepted descriptor ends with exactly one terminal token, done or error (section Errors).

Partition
---------

A partition walks the descriptors of its lane in the order in which they were accepted. One walker in ``level_seq`` reads the levels above the leaf itself and hands each leaf fiber to ``crd_reader`` as a single command. ``crd_reader`` turns leaf commands into coordinate tokens at one a cycle, passes the walker's own tokens through in order, and feeds ``out_pack``. The walker therefore runs ahead of the lane by the depth of the command queue.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - SRAMs
   * - ``desc_intake``
     - takes a descriptor, makes the intake checks, writes the context and its root state, keeps the context queue
     -
   * - ``level_seq``
     - the walker of the levels above the leaf, the slot pool, the refill request port, the landing buffer and the stack
     - ``u_stack`` (128x64)
   * - ``ptr_bounds``
     - the pointer SRAM port and the one-cycle pointer-pair-to-bounds stage
     - ``u_ptr0``, ``u_ptr1`` (256x64)
   * - ``crd_reader``
     - the command queue and the leaf streamer, one token a cycle
     - ``u_crd0``, ``u_crd1`` (256x64)
   * - ``bitmap_pop``
     - the mask SRAM port, the mask cut to ``dim``, the popcount and the next set bit
     - ``u_bmp`` (256x64)
   * - ``out_pack``
     - four tokens of buffer behind the lane register, and the release of the oldest context
     -

Beside them stand ``ring_node`` (ring domain) with ``part_regs`` (core domain), one collar for each SRAM inside the wrappers ``sram_256x64`` and ``sram_128x64``, and the wrappers ``clock_gate``, ``sync_2ff``, ``reset_sync`` and ``clock_mux``. No SRAM, clock gate or synchronizer is instantiated outside its wrapper.

Contexts
^^^^^^^^

A partition keeps ``CONTEXTS`` contexts in a circular queue. The head (the oldest context) and the tail are kept in ``desc_intake``, and the walk pointer in ``level_seq``. ``desc_intake`` takes a descriptor into a one-entry register, checks it in the next cycle, writes the context's fields and its root state, and advances the tail. ``desc_ready`` is registered and stays high while a context is free, counting the one in the intake register, so descriptors can be taken back to back. A context is released one cycle after its terminal token leaves the lane register, and the head then moves on.

.. list-table::
   :header-rows: 1

   * - context state
     - kept in
     - bits
   * - loaded
     - ``desc_intake``, flop
     - 1
   * - levels less one, intake error code, ``fiber_id``
     - ``desc_intake``, written once on the context's own gated clock
     - 2, 3, 32
   * - walked
     - ``level_seq``, flop
     - 1
   * - pending level states
     - stack words ``8c + 2l`` and ``8c + 2l + 1`` for context ``c`` and level ``l``
     - 128 a level

The root state ``{root_hi, root_lo}`` is the first word of level 0, written by ``desc_intake``. Eight words a context fit twelve contexts in the 128-word stack. A context that fails the intake checks holds only its code, and the walker queues its error token when it reaches it, without reading the stack.

The walker starts the next context as soon as the last command of the current one is queued, and the prefetch cursor fetches each context's first leaf blocks in descriptor order, within the quotas of a younger context (section Allocation). The tokens of a younger context wait in the command queue behind those of the older ones, so a descriptor change costs no more than a fiber change and no token is ever sent out of order.

Walker
^^^^^^

The walker keeps the state of its current level in flops. When it descends to a child that is not a leaf, it pushes the parent's state onto the context's stack words. A level state is two words:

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

The state is advanced past the element before it is pushed, so a pop resumes at the next sibling. Pushes go through a two-word write buffer while the walker carries on. A pop waits until that buffer is empty and then reads both words, whose data return two cycles after the grant. The first word goes straight into the walker's ``q`` and ``hi`` (or the bitmap counter), and the second into the coordinate address, the mask or the dense base.

A compressed level keeps its coordinate address in the second word, so a pop restores it without an adder. Only the root forms it, as ``crd_base + 4*root_lo`` in ``S_RESTORE``. The address moves on by one word in the cycle after an element is taken, since every compressed element above the leaf is followed by its descent. The group part of that step uses two 20-bit halves incremented a cycle ahead, so the step has no 46-bit carry. The position of a dense element, ``base + i``, has its own register and counts up with ``i``.

The walker reads the level registers through views that are registered every cycle: the format of the current level, the format, leaf flag, dimension and three bases of the child level, and the format of level 0. A descent in ``S_ACT`` loads the views of the new level ahead of time, and every other change of level is followed by ``S_RESTORE``, so the views are current in every state that uses them.

For each element the walker queues its coordinate token and then either descends or queues one leaf command. A bitmap level needs no popcount to find positions, because its counter starts at ``pos[p]`` and counts the set bits taken. ``bitmap_pop`` still gives the popcount of the masked word, which is used only for the overflow check of a bitmap leaf.

A dense product ``p*dim`` matters only up to 2^32. When the leading zeros of ``p`` and ``dim`` add up to 31 or more the product fits in 33 bits, and one factor is then below 2^16. Only the low 33 bits are built, with one 32 x 16 multiplier whose narrow factor is ``dim`` when it is below 2^16 and ``p`` otherwise, in the first cycle. The second cycle saturates, and the rest is judged from the leading-zero counts.

Descent pipeline
^^^^^^^^^^^^^^^^

The addresses of an element are formed in the cycle before it is accepted. The coordinate address of a compressed element is kept incrementally, and one adder on the registered base view gives the pointer address ``pos_base + 4p`` and the next word. Whether the pair continues the held one is decided in the same cycle, so cycle 0 starts from registers. For resident data the descent into a compressed child takes five cycles from the parent's acceptance to the first child coordinate read at the SRAM:

.. list-table::
   :header-rows: 1

   * - cycle
     - walker state
     - work
   * - 0
     - ``S_DESCEND``
     - parent accepted, pointer hit check, pointer address flop loaded (and the mask address for a bitmap child)
   * - 1
     - ``S_SECOND`` or ``S_PINS``
     - address at the SRAM, and for a pair that straddles two words the hit check and address of the second word
   * - 2
     - ``S_FLIGHT``
     - first word returns and is registered in ``ptr_bounds``
   * - 3
     - ``S_BOUNDS``
     - pair to ``[lo, hi)``, ``hi < lo`` and empty checks, coordinate address of ``lo``, all registered
   * - 4
     - ``S_ACT``
     - leaf command pushed, taken by ``crd_reader`` through the queue bypass, block looked up and SRAM address flop loaded, and the address of ``hi`` for the prefetch range formed from the registered ``hi``; above the leaf, the walker's lookup of ``lo`` and its read sent to the same flop
   * - 5
     -
     - first child coordinate read at the SRAM

The bounds stage is one cycle from flops to flops. A straddling pair takes no extra cycle. Its second word returns in cycle 3 and goes from the SRAM output straight to the ``hi`` compare, while ``lo`` and the address adders use the registered first word. This 32-bit compare is the one place where SRAM read data meets logic before a flop.

The block hit check of a leaf fiber is made by the streamer when it takes the leaf command, not in the bounds cycle. With the queue bypass this keeps the first child read in cycle 5. For a compressed child that is not a leaf, the walker reads the first child coordinate itself. In ``S_ACT`` its data lookup takes the registered address of ``lo``, and a resident block sends the read unregistered to the SRAM address flops of ``crd_reader``, which holds off the streamer and landings in that cycle on registered state alone. The child's first element then takes that word without a read of its own. When it cannot (queue full, slot allocated again) the word is dropped and the element reads later. A dense child takes ``S_PRODUCT`` and ``S_SUM`` in place of the pointer read.

A pair that continues the previous one (sequential siblings) reuses ``hi`` as the next ``lo``. The walker keeps the last ``hi`` with its level and index and reads only the word of the new ``hi``. The held pointer is dropped at the end of each context's walk, since the level registers may change between descriptors.

While the streamer sends one leaf fiber, the walker already reads the next sibling's pointer pair and queues its leaf command, so a fiber change costs no lane cycle beyond the tokens that mark it (design review, fault 11). A miss parks the walker until its block is resident, while the streamer goes on with the commands already queued.

Command queue and streamer
^^^^^^^^^^^^^^^^^^^^^^^^^^

The command queue in ``crd_reader`` has eight entries and is first-word-fall-through for leaf commands, so a leaf command pushed into an empty queue reaches the streamer in the same cycle. It is pushed in ``S_ACT`` from the registered bounds and level views on its own fields, so no lookup of the walker reaches the streamer's lookup in one cycle. Tokens always pass through a queue entry and are issued from it a cycle later, which costs nothing while the walker runs ahead. A command is a token (kind, level, coordinate, reference) or a leaf (format, level, context and three operand fields: ``lo``, ``hi`` and the byte address of ``crd[lo]``, or ``i``, ``limit`` and the base, or the position and the mask). The coordinate token of a compressed element is pushed in the cycle of its read request with its coordinate marked pending, and the returning word fills it two cycles later. A pending entry is never popped.

With four entries the queue was full while the last fiber of a context streamed (its parent token, leaf command, stop and done), so the next context could not queue its root token and did not even start its misses. Eight entries let the next context's first commands and prefetches overlap that fiber. ``DEPTH`` must be a power of two.

The streamer issues one token a cycle into a three-stage pipeline (issue, SRAM, data), then a token register, then ``out_pack``. Compressed leaves read the coordinate SRAMs, and dense and bitmap leaves are generated from the command alone. A coordinate word holds two coordinates, so a read is made only for a word not already held. Every issue makes its own lookup of the coordinate slot, so crossing into a new group costs no cycle. The stop token of a leaf and the walker's own tokens take the same pipeline, which keeps them in order with the coordinates.

Issue waits for room. ``out_pack`` holds five tokens (four in its buffer and the lane register), and the streamer counts the tokens in its own stages, so nothing is issued that the lane cannot hold. A token that finds ``out_pack`` empty goes straight to the lane register. While ``lane_ready`` is low the queue fills and the walker stops at its next push.

Streams and slots
^^^^^^^^^^^^^^^^^

A stream is the sequence of entries that one context reads from one array at one level. In a well-formed tensor every stream moves forward over consecutive positions, since the children of consecutive parents are consecutive. A malformed tensor costs refills, never correctness.

Each of the three buffer arrays is a pool of slots:

- 16 position slots in the two pointer SRAMs (bank A slots 0 to 7, bank B slots 8 to 15)
- 16 coordinate slots in the two coordinate SRAMs, banked the same way
- 8 mask slots in the mask SRAM

A slot is 32 SRAM words and holds one aligned group of eight 32-byte blocks (256 bytes of memory). The pool's size does not depend on ``CONTEXTS``. Each slot has:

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
   * - prefetch hold, one a context, and the leaf fiber that it is for (coordinate slots)
     - ``CONTEXTS`` + 4
   * - stale
     - 1

Only the valid bits are reset. Every other field is written whole when a slot is allocated and is not read while the slot is invalid.

The tag keeps 28 bits of the group. Every stream of one array and level lies in the 2^35 bytes above its level base (8-byte masks at up to 2^32 positions), and two groups in such a window cannot agree in bits ``[35:8]``, so the 28 bits tell its groups apart as the full 40 would while the level registers stand. The level registers change only while the partition holds no descriptor, and a slot can outlive that only with a block outstanding from an error exit. Every valid slot is therefore marked stale in any cycle in which no context is loaded. A stale slot is never hit, still lands its blocks, and is free when the last one has landed. A descriptor that follows an error exit may therefore fetch again a block that an earlier descriptor still had outstanding.

A slot is valid from its first allocation until a core reset. It is busy while some context holds it or one of its blocks is outstanding, and free otherwise. A free slot keeps its tag and its resident blocks, so a lookup still hits it until the request port allocates it again for another group. The next descriptor of a lane therefore finds the root coordinate block and the pointer blocks that the descriptor before it read, and does not fetch them again. A block is read only when it is resident, and a block whose slot has it outstanding is a wait, not a miss, so no second request is made. A lookup compares the group and level of every valid slot of one array that is not stale, whichever context holds it, so a block that two adjacent fibers share is fetched once (design review, fault 3). A group is held by one slot at most, so a match is one-hot and the slot number and block bits are OR-reduced. There are four lookup units: the walker's pointer unit and data unit (coordinate or mask tags), the streamer's, and the request port's, which compares all 40 slots at once.

Holds are set and cleared as follows:

- The request port sets the requester's hold on a hit or an allocation, so a prefetch that finds its group already in a slot holds it as a read would. The prefetch cursor sets a prefetch hold, kept apart from the read holds and marked with the number of its leaf fiber. Compressed leaf fibers are numbered modulo 16 as the walker pushes their ranges and again as the streamer starts them. A prefetch hold ends when the streamer reads the slot in that fiber or starts a later one.
- Every walker read holds its slot and lets go of the slot that the same stream (array and level) read before. A walker miss lets go of the stream's old slot before it asks for a new one, so a stream never needs more than its quota to move on.
- Every streamer read holds its slot. When the streamer reads a different slot or for a different context, the previous slot's read hold is cleared. A later leaf fiber of the same context may read the group again, so that release must not clear a prefetch hold.
- When the walk of a context ends, its holds are cleared except those on leaf coordinate slots, and when the context is released all of them are.

Walker and streamer holds and releases reach the table a cycle after their read, from registers, so no lookup feeds the table in the same cycle. A slot is free, judged from its registered bits, once its last hold has cleared and its last block has landed, and a walker or streamer hold on its way to the slot keeps it busy in that cycle. A read can still meet a free slot in the cycle in which the request port allocates it again, before its hold reaches the table. Its data are correct, since the allocation clears the slot's resident bits at once and its first word cannot land for several cycles, so the SRAM still holds the old block, and the stream's next lookup misses and asks again. The hold of that read then lands on the new allocation and pins it until the stream moves on. A coordinate from the word that the streamer already holds needs no read, so it is issued from that word whatever has become of its slot. A slot is never allocated again with a block outstanding, also after an error exit (design review, second review, case 2).

Allocation
^^^^^^^^^^

At level ``l`` a compressed format needs a position stream (for ``l`` of 1 or more) and a coordinate stream, a bitmap format a position stream and a mask stream, and a dense format none. From the four format registers each array has a guarantee ``G`` for the oldest context: two position slots for each pointer level (a pair may straddle two groups), one coordinate slot for each compressed level and one mask slot for each bitmap level. ``G`` is at most 6 of the 16 position slots, 4 of the 16 coordinate slots and 3 of the 8 mask slots.

- The oldest context may always allocate for a stream that holds fewer slots than its share (one, or two for a position stream).
- Every other allocation needs the array's free count (empty and free slots) to stay at or above what the oldest context lacks of its guarantee afterwards, summed over its streams. The oldest context's lack and the free count of each array are counted from the slot table into registers every cycle, a cycle ahead of the request that uses them, and the free count is corrected for an allocation made in the cycle in which it was counted. Allocations that rely on the reserve are held off for two cycles after the head changes, since the registered reserve was computed for the old head.
- Beyond its share, the oldest context may hold up to four slots in its leaf coordinate stream. A streamer demand of the oldest context is for the block that it reads next, so it needs no quota and no reserve, and it may take a younger context's slot beyond the share. A younger context may hold one slot for each stream above its leaf and three for each leaf stream, and they allocate in descriptor order. With two, a short last fiber of the oldest context ran into a next fiber prefetched only 128 coordinates deep (runs/003). The ``level_seq`` model has three younger leaf slots, which its walks never fill.
- A stream takes its groups in walk order. A prefetch never allocates a later group of a stream before the stream holds every earlier group that it still has to read.
- When no slot is free, the oldest context may take, within its share, a slot that it does not hold and that has nothing outstanding. The younger holders lose their hold. A younger walker stream misses and asks again, and a younger leaf stream is served by the streamer's demand path when it reaches the block.
- A younger context's hit on a slot that another context holds sets its hold without a quota check. It can at worst pin slots until it becomes the oldest, which the reserve and the take rule allow for.
- A request that hits a free slot takes it back into use, so it needs the quota and the reserve of an allocation. A walker or streamer read of a resident block in a free slot holds it without a check, since each of their streams holds one slot at a time.
- An allocation takes an empty slot first, then a free slot of the requesting level, then any free slot. Leaf slots that the stream has left are then reused before the root coordinate slot that the next descriptor needs. Within that choice the bank rule of section Refill requests applies.

The take rule is needed because the reserve alone can hang the oldest context. The reserve counts a slot that the oldest holds toward its guarantee, but the slot that it gives up when it moves to its next group is not always freed. A younger context may hold the same group, since a later descriptor may read any root range, or an error exit may have left a block outstanding in it. The oldest then lacks a slot with none free while every younger context waits for it. The ``level_seq`` model found this case with two descriptors on one lane (section Protocol models). With the take rule the oldest context can always make progress, a descent or a return always finds a slot, and a parked context always wakes (design review, fault 2, and second review, case 1).

Refill requests
^^^^^^^^^^^^^^^

Three clients ask for blocks:

.. list-table::
   :header-rows: 1

   * - client
     - asks for
   * - walker
     - the missing block, then the following blocks of the same group that the current fiber still reads (for a compressed or dense parent, its remaining elements and one pointer), and the pointer blocks ahead of a descent (below)
   * - prefetch cursor
     - every block of each compressed leaf fiber, in the order in which the walker pushed the fibers' ranges with their leaf commands (three ranges)
   * - streamer demand
     - a block that the streamer needs and finds neither resident nor outstanding, because its slot was taken by the oldest context or allocated again before this context held it

No request is made for data that a walk without error will not read, and short fibers cost no extra traffic. The request port serves the clients round robin, one request every two cycles. A client whose commit finds the request queue full keeps its turn. The cursor asks in nearly every cycle while leaves stream, and the refill arbiter takes a partition's request only every six cycles, so without that rule the cursor took every place that freed in the queue and a walker miss waited a whole round trip. In the first cycle the lookup, the free-slot search, the quota counts and the reserve are computed from registered state into a stage register, and in the second the request commits. Only the commit allocates or makes a block outstanding, so the need for a request found in the first cycle still stands. A free slot chosen in the first cycle may have been hit by a read since, so the commit checks again that it is still free and otherwise waits. The allocation is then in the table before the next lookup, and no bypass is needed. The walker client registers the number of entries that the fiber still reads with its first block and works out its last block from that register, and a fill of more than 64 entries runs to the end of the group. A miss is placed in the bank away from the array's previous allocation when a slot is free there, and otherwise in either bank. Each request carries the tag of the slot and block that reserve its landing place, so a partition can always land what it asks for, and leaves through a two-entry queue in the order of commit.

One request every two cycles is 0.5 blocks a cycle, four coordinates a cycle, against the one block every eight cycles that a partition's share of the refill link gives it.

Pointer blocks ahead. The root coordinate block, the pointer block and the first leaf blocks of a descriptor would otherwise be fetched one after the other, since the walker asks for the pointer block only when it descends. While the walker waits on an element of a compressed level, for its coordinate block or for queue room, and the child's pointer stream holds no slot, the walker client asks for the pointer blocks of that element and its remaining siblings (``hi - q + 1`` entries from ``pos[q]``, one fewer for a bitmap child). This is done once for each element, and in practice at the start of each walk, since the pointer stream holds a slot after the first descent. The request is made like a miss, without a hold or release of the walker's own streams, and the descent then finds its block outstanding or resident. It also covers a pair of the first element that straddles into a block that no earlier descriptor read.

Landing
^^^^^^^

The landing buffer has two entries, each on its own gated clock. ``resp_ready`` is registered and is high while an entry will be free. A response is taken into the older free entry, and entries land in order. In its first cycle an entry is checked, and a block that is not outstanding, or whose slot is gone, is discarded and counted in ``STALE_COUNT``. Otherwise the entry offers its four words, one a cycle, to the unit that owns the SRAM, which grants when it makes no read of that SRAM in the cycle. The grant of the fourth word updates the table a cycle later from a register, so the block becomes resident two cycles after that grant, and a read that finds it resident reaches the SRAM after the write. A response for the same block that is checked in the cycle right after the grant is stale.

SRAM ports
^^^^^^^^^^

Every SRAM's chip enable, write enable and address come from flops in the unit that owns it. Each cycle the next access is chosen in this order:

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
     - walker coordinate read, registered a cycle earlier, or its first read of a descent in ``S_ACT``, unregistered
     - streamer read
     - landing
   * - ``u_bmp``
     - walker mask read
     - landing
     -
   * - ``u_stack``
     - intake root write
     - walker push
     - walker read, only with no push waiting

The walker's coordinate request is registered before it reaches ``crd_reader``, so the streamer sees a settled conflict and stalls for that cycle if it wanted the same bank. The streamer reads a bank at most every other cycle while it streams, so landings find free cycles.

No landing grant waits for a lookup, and two readers let a landing go first to avoid waiting on themselves:

- The walker holds the pointer and mask landings off in the first cycle of ``S_DESCEND`` and ``S_SECOND``, where it may read. A walker that waits there on a miss reads only in a cycle without a landing grant, since it may be waiting for that landing.
- A coordinate landing waits while the streamer may read its bank: the bank of the stream's last read while the stream stays in its group, and either bank when it starts a leaf or enters a new group. A streamer that could not issue in the last cycle lets the landing go first, and stalls if the landing took the bank that its lookup found.

In every other cycle the read goes first, as the interface note states for a landing and a walk read that meet. The exceptions show only in the timing of ``resp_ready`` and of the tokens, never in their order or content.

Stalls and bypasses
^^^^^^^^^^^^^^^^^^^

These are the only stalls and bypasses of the partition's pipeline:

- The walker waits until its block is resident. Its miss starts a refill through the walker client, which may go on filling the group while the walker proceeds.
- The walker waits for queue room before a push, and for a free range entry before a compressed leaf command.
- The streamer waits for a block that is not resident, for the walker's read of the same bank, and for room in ``out_pack``. In ``S_ACT`` of a descent into a compressed level above the leaf, the streamer and the coordinate landings wait a cycle for the walker's first read.
- The command queue passes a leaf command straight to the streamer when it is empty, ``out_pack`` passes a token straight to the lane register when it is empty, the second word of a straddling pair goes straight from the SRAM to the ``hi`` compare, and the walker's first coordinate read of a descent above the leaf goes straight to the SRAM address flops of ``crd_reader``.

Assertions in the RTL check that the bounds result is valid exactly one cycle after the bounds stage, that the first child coordinate read of a compressed child, leaf or not, is at the SRAM within five cycles of the parent's acceptance when the data are resident and nothing ahead holds the streamer, that a slot is never allocated again with a block outstanding, and that every landing write is for a block outstanding in a valid slot.

Nothing ahead holds the streamer when, at the parent's acceptance, it has no leaf in progress and the queue holds at most the parent's own coordinate token. With eight entries the walker can run far enough ahead that older tokens and short leaf commands still wait in the queue when it descends, and the streamer takes at least a cycle for each of them before the child's leaf command. The formats run met that case (a bitmap level over compressed leaves) when the queue first had eight entries, and the descent itself then still took five cycles.

Pipelining for 1.25 ns
^^^^^^^^^^^^^^^^^^^^^^

The first version of the RTL was 1,749 ps short of the period at global placement, with about 60 logic levels on its worst paths. They ran from a walker lookup through the queue bypass into the streamer's lookup, and on into the slot table through the streamer's hold and the landing grant. Every path that crossed between ``level_seq`` and ``crd_reader`` in one cycle, and every path from a lookup into the slot table, was cut:

.. list-table::
   :header-rows: 1

   * - path
     - cut
     - cost
   * - walker lookup to the streamer's lookup through the queue bypass
     - only leaf commands pass the queue, on their own fields from the registered bounds
     - a token issues a cycle after its push
   * - walker or streamer lookup to the slot table through holds and releases
     - holds and releases registered, slot judged free from registered bits
     - a hold and a free take effect a cycle later
   * - lookup to the landing grant and on into the table
     - landing grant judged from registered state, fourth word registered
     - a block becomes resident a cycle later
   * - request port reserve and quotas
     - the oldest context's lack and the free counts registered a cycle ahead
     - reserve allocations wait two cycles after a head change
   * - level register fields to every walker adder
     - views of the current and child level registered
     - none
   * - coordinate address step, pop restore and dense position adders
     - address stepped a cycle later in two halves, kept on the stack, position counted
     - none

One path crosses again, from the walker's data lookup in ``S_ACT`` through one mux into the coordinate SRAM address flops, so that a descent above the leaf also reads at the SRAM in cycle 5. The descent still takes five cycles, the bounds stage one cycle, and a fiber change no lane cycle beyond its stop token. Every SRAM input comes from a flop through the collar mux only. SRAM read data meet logic before a flop only at the ``hi`` compare of a straddling pair, a mask AND in ``bitmap_pop``, and the stack words into the walker's state.

Only control state has a reset. The slot table resets its valid bits alone, and every datapath register is plain, so it needs no scan mux and is written before it is read.

Top
---

The top connects the eight partitions to the block's pins and holds the units that they share:

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``desc_steer``
     - registers a descriptor and offers it to the partition that its ``lane`` field names
   * - ``refill_arb``
     - round robin over the eight request ports, one arbiter for each half of the row and one near the ``req_`` pins, which adds the partition index as tag bits ``[11:9]``
   * - ``resp_fanout``
     - eight-entry response buffer, one ``resp_credit`` pulse for each entry freed, a registered broadcast along the strip to the partition that tag ``[11:9]`` names
   * - ``lane_merge``
     - registers each partition's token near the pins of its fields
   * - ``ring_node``, ``top_regs``
     - head of the ring (hop 0): BIST control, arbiter enables, identification, response counters
   * - ``bist_ctrl``
     - one March C- sequencer for all 48 macros at core speed

Every top port except the clocks, resets and static test controls is registered inside the top, next to its pin.

Requests and responses
^^^^^^^^^^^^^^^^^^^^^^

A request is first taken into a hold register for its partition, whose ready is registered, so no grant has to travel back along the strip in the cycle in which it is made. A partition can therefore send a request every other cycle, well above its share of the link. Each half of the row has its own round-robin arbiter, placed in the strip under the middle of its half, and feeds a two-entry queue near the ``req_`` pins, where a third arbiter alternates between the halves. A cleared bit of ``ARB_ENABLE`` holds that partition's requests at its half arbiter. The arbiter reads a registered copy of ``ARB_ENABLE``, so a write takes effect one cycle after it reaches the register. Each partition's requests leave in the order it made them.

``resp_fanout`` keeps up to eight responses and sends the oldest whose partition can take it, so responses for one partition keep their order while responses for different partitions may pass each other. The response link is registered at the pins, and a response is buffered in the cycle after it arrives. A response travels along the strip as one registered broadcast, and only the named partition's ``resp_valid`` is raised. The partitions' ``resp_ready`` signals cross the strip and are registered before they select an entry, so a partition is offered a response only if its ready was high a cycle earlier, and never in the two cycles after the broadcast register has held one for it. Since a partition lowers its ready only after it takes a response, an offered response is always taken, and the landing buffer gets two cycles to lower its ready. The buffer entry is freed when its response is sent, and a credit pulse follows for it. A response that finds every entry full breaks the credit rule. It is discarded and counted, and earns no credit, so the fabric's count is not inflated.

Eight credits keep the link at one response a cycle as long as the loop from a stored response, through the credit that its departure earns, to the next response lasts at most eight cycles. The top takes four of them (the input register, the buffer entry, the credit count and the credit register), which leaves four for the fabric to turn a credit into a response.

Descriptors and lanes
^^^^^^^^^^^^^^^^^^^^^

``desc_steer`` has one descriptor register behind a registered ``desc_ready``. It takes the link in every cycle in which it holds no waiting descriptor and drives the partitions' ``desc_data``, and a held descriptor always goes before a new one, so the link keeps its order. The partitions' ``desc_ready`` signals cross the strip and are registered before they decide an offer, as in ``resp_fanout``: a descriptor is offered, for one cycle, only if its partition's ready was high a cycle earlier, and never in the two cycles after an offer to that partition. A partition lowers its ready only after it takes a descriptor or on ``bist_mode``, which also stops every offer, so an offered descriptor is always taken, and an assertion in ``desc_steer`` fails any run in which one is refused. One partition can therefore take a descriptor every third cycle, while descriptors for different partitions leave one a cycle. Within the source rule of the interface note (at most ``CONTEXTS`` descriptors outstanding a lane) the bench sees no descriptor refused at the link for more than two cycles. ``lane_merge`` puts each partition's token into registers near the pins of its six fields, so the lane bus crosses itself once in the strip and not at the pins.

Register ring
-------------

The ring's frame format, commands, status codes and register map are in the interface note, section Register ring. Each level has one ``ring_node`` on ``ring_clk`` and its registers (``top_regs`` or ``part_regs``) on ``core_clk``. A node passes every byte on one ``ring_clk`` cycle after it arrives, decrements the hop of a frame addressed further on, and marks a frame that it takes with hop ``0xF``.

The target node decides a read at its address byte and a write at byte 5. A write frame's address and first data bytes wait in registers of the frame until then, so the payload of an access in progress is never overwritten. A started access loads the payload registers and raises a request level to its core side through ``sync_2ff``. The core side performs the access in one cycle, stores the status and read data in registers, and raises an acknowledge level back through ``sync_2ff``. The held address and data need no synchronizer, because they are stable from before the request rises until the acknowledge is seen. Each side lowers its half only while the handshake is idle, and acts on the other half only while the other domain's synchronized reset flag shows it out of reset.

An access finishes within eight ``ring_clk`` cycles of the frame's byte 0. For a write, byte 5 arrives in cycle 5 and the request rises in cycle 6. The two ``core_clk`` synchronizer flops, the access and the acknowledge register take at most 5 ns, inside the same ring cycle, and two ``ring_clk`` flops bring the acknowledge back by cycle 8. A read starts at its address byte and finishes earlier. An access that finds the one before it complete but the acknowledge not yet low is accepted with ``OK`` and raises its request once the handshake is idle, which only a read right after a write can meet, and it still finishes by cycle 7. A fetch sends read data from byte 2 and the status in byte 6, so a read that completes between them is reported as ``BUSY``, because its data missed the frame. The next frame to reach the node starts in cycle 7 at the earliest and returns its status in byte 6, so a fetch sent in the frame after the one that started the access always finds it complete.

Throughput
----------

The peak is one coordinate a cycle on each lane, eight a cycle in all. At 4 bytes a coordinate and 800 MHz this is 25.6 GB/s, exactly one 32-byte response a cycle, so the refill link matches the peak with no room for position entries or ancestor coordinates. The target is 7.2 coordinate tokens a cycle over all lanes in the sustained workload: two-level compressed walks on all eight lanes, leaf fibers of 64 to 512 coordinates, a fabric round trip of 100 cycles, and coordinate tokens counted from the first to the last.

Lane cycles. A leaf fiber of ``n`` coordinates gives ``n`` leaf tokens, its parent's coordinate token and its stop token. The bound allows one more cycle for the fiber change, which the streamer normally does not need, so a lane sends at least ``(n+1)/(n+3)`` coordinate tokens a cycle. A descriptor adds its stop token of level 0 and its done token, so the worst case is a descriptor with a single leaf fiber of 64:

.. list-table::
   :header-rows: 1

   * - case
     - coordinate tokens
     - lane cycles
     - all lanes, a cycle
   * - leaf fiber of 512 in a long descriptor
     - 513
     - 515
     - 7.97
   * - leaf fiber of 64 in a long descriptor
     - 65
     - 67
     - 7.76
   * - one-leaf descriptor, fiber of 64
     - 65
     - 69
     - 7.54

Refill blocks. A block carries eight coordinates. A leaf fiber of 64 costs eight blocks of coordinates (its boundary blocks are shared with its neighbours through the hit check), an eighth of a position block and an eighth of a root coordinate block, so about 8.25 blocks for 65 coordinate tokens. The link can then carry 7.9 coordinate tokens a cycle, above the 7.54 that the lanes can send in the worst case. The link runs at about 95% in that case, which is why refill requests are made for known ranges only.

Latency. A leaf fiber's blocks are requested by the prefetch cursor as soon as the walker queues its leaf command. Inside a descriptor the queue holds the parent token and leaf command of the next two fibers, so the first block of a fiber is requested while the two fibers before it stream, at least 128 cycles ahead at the shortest fibers of the workload. It needs the 100-cycle round trip, its turn at the partition's request port (two cycles) and at the arbiter (at most eight cycles while all partitions stream), so about 110 cycles, which leaves about 18 cycles at the worst. Longer fibers run into the oldest context's quota of four leaf slots, 256 coordinates, which still leaves the group three slots ahead 192 cycles to arrive.

At a descriptor change the queue also holds the stop token of level 0 and the done token, so the next descriptor's first leaf command is queued about when the last fiber of the descriptor before it starts to stream. Its time ahead is the streaming time of that fiber, and a fiber shorter than about 110 coordinates there costs the lane about 110 cycles less its length. A descriptor whose ancestor blocks miss adds a round trip for its root coordinate block and one for its first leaf blocks before its first leaf coordinate, since its pointer blocks are asked for together with the root block. Later descriptors of a lane find both ancestor blocks in their free slots. With leaf fibers spread over 64 to 512 coordinates, the last fiber of a descriptor is under 110 coordinates in about one descriptor in ten, so the loss in the workload is well under 1%. A stream of one-leaf descriptors of 64 coordinates, by contrast, would wait about 45 cycles each and run at about 0.6 coordinates a cycle a lane. The command queue sets this time ahead, and the workload run with one-leaf descriptors measures it (design review, second review, case 3).

Contexts. ``CONTEXTS`` sets how many descriptors a source can keep outstanding on a lane and how many contexts can hold slots, but with one walker that runs one queue depth ahead, a younger context only starts its walk when the one before it is fully queued. More contexts therefore add little to the sustained rate beyond the first two or three, and ``CONTEXTS`` can be chosen mainly for area. The long-fiber run at ``CONTEXTS`` = 4 and 12 checks this, and the workload run at the chosen value gives ``lane_coords_per_cycle`` (measured by the workload run: see runs/).

Errors
------

The intake checks are made in the interface note's code order, and the first that fails is reported. A walk error stops the walk where it is found. In both cases the error token carries the fiber identifier and the code, ``ERROR_COUNT`` counts it, and ``LAST_ERROR`` keeps its code and level.

.. list-table::
   :header-rows: 1

   * - code
     - found by
     - outcome
   * - ``BAD_DESC``, ``EMPTY_RANGE``, ``BAD_FORMAT``, ``BAD_DIM``
     - ``desc_intake``, from the descriptor and the level registers that stand at acceptance
     - the context holds only the code and takes no slot, and the walker queues the error token, with level 0, when it reaches the context
   * - ``BAD_POINTERS``
     - ``ptr_bounds`` in the bounds stage, acted on by the walker in ``S_ACT``
     - the error token, with the level of the child fiber that could not be formed, follows the parent's coordinate token
   * - ``POS_OVERFLOW`` above the leaf
     - the walker, when it takes the element whose position reaches 2^32
     - the error token, with that element's level, takes the element's place
   * - ``POS_OVERFLOW`` at a dense or bitmap leaf
     - the walker in ``S_ACT``, from ``base + dim`` or ``pos[p]`` plus the popcount of the masked word
     - the leaf command is queued and the walk ends, and the streamer sends the leaf's tokens up to the overflowing child and then the error token in place of the stop token

When the walk stops, the tokens already sent stand and no stop token follows for the open fibers. The walker ends the context, and the walker's own streams let go of their slots at once. The leaf coordinate holds stay until the terminal token leaves the lane, because leaf commands queued before the error may still be streaming. Outstanding blocks still land, their slots are then freed, and the lane goes on with its next descriptor. Since a younger context's tokens wait in the command queue, the lane sees the same tokens whether the error was found early or late.

The other failed requests have outcomes of their own, none of which stops a walk:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a response for a block that its partition does not have outstanding
     - discarded by the partition, counted in ``STALE_COUNT``
   * - a response whose tag names a slot above 39
     - discarded by the top, credit returned at once, counted in ``RESP_DROP_COUNT``
   * - a response while the top's core domain is in reset
     - discarded by the top, and not counted, because the counter is held in reset with the rest of the domain
   * - a level register write while the lane holds a descriptor, or while ``bist_mode`` is high
     - refused, the register keeps its value, a fetch returns ``REFUSED``
   * - a ring access that names no register, or writes a read-only one
     - no effect, a fetch returns ``BAD_ADDRESS``
   * - a write or read while the node's last access is in progress
     - nothing started, status ``BUSY``
   * - a write or read after the node's ring side has seen a core reset and before the core side has acknowledged it
     - nothing started, status ``CORE_RESET``
   * - a frame whose hop reaches no node
     - returned at ``ring_out`` with a hop other than ``0xF``
   * - a BIST mismatch
     - the collar's sticky fail flag and first failing address are set, ``bist_fail`` rises at the end of the run

Protocol models
---------------

The refill protocol and the sequencer's block states are model-checked in Murphi. ``make model`` builds each model with Rumur and ``gcc -O2 -mcx16``, runs the design, and then runs each configuration with a fix removed, which must fail. It fails on any error, on a model with no verdict within 300 s, and on a broken configuration that passes. It runs outside CI.

Both models check ownership (a block is written only by the response to its own request), data (a landed block holds the group of its slot's tag), order (requests and reads follow the walk) and deadlock, where a state in which every rule is disabled or changes nothing counts as a deadlock.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - verdict
   * - ``refill``
     - design
     - no error, 67,410 states
   * - ``refill``
     - fabric port ignores ``core_rst_n``
     - credits not conserved
   * - ``refill``
     - top grants before the fabric leaves reset
     - credits not conserved
   * - ``refill``
     - slot freed with a block outstanding
     - old data landed as resident
   * - ``level_seq``
     - design
     - no error, 6,828,270 states
   * - ``level_seq``
     - no reserve and no taking of younger slots
     - deadlock
   * - ``level_seq``
     - slot allocated again with a block outstanding
     - old data landed as resident
   * - ``level_seq``
     - reserve alone, without taking younger slots
     - deadlock
   * - ``level_seq``
     - one hold for each context, cleared by the streamer's release, and the oldest context's demand under the share, cap and reserve of an allocation
     - deadlock

With ``MODEL_THREADS=4`` the ``level_seq`` design run takes 143 s and ``make model`` 4 min 15 s in all. ``run.sh`` takes every thread of the machine unless ``MODEL_THREADS`` is set, and it has been timed at four threads only. The ``level_seq`` configuration with a slot allocated again takes about a minute, and every other run at most 10 s. A broken configuration stops at its first error, after a number of states that varies from run to run because the search is multi-threaded.

Refill model. Two partitions share the top's buffer, so their responses meet there. Each partition has one slot of two blocks that can be tagged with either of two groups, requests its blocks one at a time, lands responses through a one-entry landing buffer and frees the slot when nothing is outstanding. The top has two credits and two buffer entries, and the fabric holds up to four requests and answers them in any order while it has a credit. ``core_rst_n`` is asserted once at any point, clears every level and the fabric port, and each level leaves reset on its own in any order. The model checks that every outstanding block has its request or response in flight, that no landing writes another group's data, that no response reaches a block that is not outstanding, that credits are conserved once every level is out of reset, that no response meets a full buffer, and that the links can always drain. It leaves out the arbiter's order, the top's tag bits, the check of a slot above 39 and the cycle counts of the credit grant. It lets the top grant only after the fabric has left reset, which the eighth-cycle start and the seven-cycle limit guarantee.

``level_seq`` model. One buffer array, the coordinate array of a two-level compressed walk, with the ancestor and leaf streams drawing on one pool. One rule firing is one cycle of a three-stage pipeline (pick, hit check with any allocation, read), while one response may arrive and the landing buffer writes unless the read takes the same bank. Its tables are the context queue, the slot table, the landing buffer and the responses in flight. The RTL makes the leaf hit check in the streamer and allocations in a two-cycle request port, so the model stands for the allocation and freeing rules and the block states, not for the RTL's exact cycles.

Each descriptor reads six blocks in walk order: a row coordinate, a first leaf fiber from the last block of its group into the next group, the next row coordinate (in the same ancestor group or the next), and a second leaf fiber. The second fiber starts in the next leaf group, or back in the first group when the descriptor overlaps, and ends in the third, so a walk spans all three leaf groups. A fiber's reads between its first and last group are left out. A descriptor picks its groups freely, so descriptors can share any group, and may carry a bad pointer pair in its second row. A younger context reads only its first row coordinate and asks ahead for its first leaf fiber.

The hit check stage makes one prefetch in a cycle without a read, for the oldest context first and then in descriptor order. One prefetch cursor walks the leaf reads of every context in descriptor order, asks for each block once and never goes back. Its holds are kept apart from the read holds and tagged with the fiber that they are for, and they end when the streamer reads the slot in that fiber or starts a later fiber. The walker asks ahead only for its next read, in its first group or the group that its stream holds. The walker lets go of its stream's old slot before the lookup of a new group, while the streamer lets go of its slot only when it reads another. A demand of the oldest context needs only a free slot, and when none is free it takes a slot that only younger contexts hold and that has nothing outstanding, beyond the share.

A slot that no context holds and that has nothing outstanding is free but keeps its group and blocks, and can be hit until it is allocated again, which takes an empty slot first and then a free one of the same level. A prefetch that hits a free slot needs the quota of an allocation. To keep the run short the model keeps free slots of the ancestor level only, and makes a free leaf slot, a free slot without a resident block and every free slot while no context is loaded empty (the last is what the stale bit does in the RTL). States are stored with the groups renumbered so that the oldest context's are 0, since nothing in the model depends on a group's number. The model checks that a read finds its slot and its block resident, that no landing writes another group's data, that a group is held by one slot at most and only by active contexts, that no younger context reads a leaf coordinate, and that nothing deadlocks.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - ``refill`` model
     - ``level_seq`` model
   * - partitions
     - 8
     - 2
     - 1
   * - contexts
     - 4 to 12
     -
     - 2
   * - slots of an array, blocks a slot
     - 16, 8
     - 1, 2
     - 4 (two in each bank), 1
   * - groups a level
     - 2^40
     - 2
     - 2 ancestor, 3 leaf
   * - leaf slots of the oldest context
     - 4
     -
     - 2
   * - leaf slots of a younger context
     - 3
     -
     - 3
   * - credits and top buffer entries
     - 8
     - 2
     -
   * - landing buffer entries, write cycles
     - 2, 4
     - 1, 1
     - 1, 1

The ``level_seq`` model leaves out the position and mask arrays, which are taken to hit (their rules are the same, with a share of two slots for a position stream), so the pointer blocks that the walker asks for ahead are not modelled, the cycle between a read's lookup and its hold reaching the table (covered by the check at the commit), walks of three and four levels, dense and bitmap levels, more than one younger context (so the descriptor order among younger contexts is not exercised), the stack SRAM and the token path. It has no coordinate words, so the word that the streamer holds, whose coordinates issue without a read while its slot may be allocated again, is not modelled. To stay within the time limit a slot has one block and the pipeline three stages. Fibers overlap only at the start of the first fiber, and never one level up. A slot's fiber is the fiber index of the youngest context with a prefetch hold on it, not a 4-bit number, so the wrap of the fiber numbers is not covered. A younger context holds at most two leaf slots, so its quota of three never binds. The model checks for deadlock only, not liveness.

The pool has four slots, so that a younger context holding its ancestor slot cannot keep the oldest from its next leaf group. With three, the configuration with one hold for each context hangs without any overlap, which the RTL's pool does not allow, so it would not show the hang of overlapping fibers. That configuration finds no error with the overlap taken out, and either the separate prefetch holds or the design's demand rule alone is enough for no error, so the model cannot tell which of the two the RTL needs.

Each counterexample is a bench case, which passes when every descriptor's tokens match the reference model and the named counters are as stated:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - stimulus
     - pass condition
   * - fabric that ignores reset
     - ``core_reset``
     - ``core_rst_n`` asserted with requests and responses in flight, the fabric model following the integration rule, traffic continued after the release
     - exactly eight ``resp_credit`` pulses before the first response after the release, ``STALE_COUNT`` and ``RESP_DROP_COUNT`` unchanged
   * - late fabric release
     - ``core_reset``
     - the fabric model released seven cycles after the walker, traffic that keeps all eight credits in use
     - the fabric model counts eight credits and the traffic completes
   * - late response after an error exit
     - ``errors``
     - a descriptor whose second root row has ``pos[p+1] < pos[p]`` after its row block was requested, that response held 200 cycles, the next descriptor sent meanwhile
     - no ``req_tag`` reissued while outstanding, the error token first, the next descriptor correct, ``STALE_COUNT`` zero
   * - younger contexts fill the pool
     - ``limits``
     - on one lane, a two-level walk whose leaf fibers span two or more coordinate groups, then ``CONTEXTS`` - 1 descriptors that prefetch before the first descends into its next row
     - every descriptor completes, and the lane never waits more than one round trip for a resident block
   * - oldest leaves a group that a younger context holds
     - ``limits``
     - D0 with root rows 62 to 65 (across a 64-entry group) and long leaf fibers, then ``CONTEXTS`` - 1 descriptors with root rows in 0 to 61 whose leaf fibers take the other coordinate slots
     - D0 completes after it moves to row 64, and so does every later descriptor
   * - a leaf fiber re-reads groups of the one before
     - ``leaf_overlap``
     - on every lane, six descriptors back to back whose second leaf fiber starts at or inside the first and runs past its end (lane 6 with the overlap one level up), round trip 20 to 150 cycles, reordered
     - every descriptor completes with its done token

Clocks and resets
-----------------

Clocks
^^^^^^

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - ``bist``
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - 1.25 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - not used, the ring domain runs on ``core_clk``
     - 10 ns, asynchronous to ``core_clk``

Each level has one ``clock_mux`` that gives its ring-domain flops ``ring_clk``, or ``core_clk`` while ``test_mode`` is high, so every chain shifts on one clock. The mux is a static select and is not glitch free, so ``test_mode`` is set before the resets are released and changes only while both are asserted.

``core_clk`` enters on the west edge of the top and runs as a trunk along the strip, with one tap for each partition's clock pin and leaf clusters for the strip's registers. The strip's leaves are balanced to the partitions' insertion delay as their timing views give it. ``ring_clk`` has a small tree of its own, since its 10 ns period leaves a wide margin.

In ``func`` and ``bist`` the two clocks meet only in the ring handshake and in the reset flags. Each request, acknowledge and reset flag crosses through ``sync_2ff``. The held address, data and status registers of the handshake are read across the boundary without a synchronizer. Every path between the domains, synchronizer inputs and held registers alike, is bounded by a maximum delay of one ``core_clk`` period with the clock latencies ignored and no hold check. A held register must settle before the earliest synchronized use, two destination edges after the request or acknowledge, and one period does that with margin. These bounds are the only timing exceptions between the domains. ``bist_start`` is asynchronous and is synchronized into the core domain.

In ``shift`` the constraints set ``test_mode`` = 1 only and leave ``scan_en`` free. The ring and core registers are then on one clock, and the paths between them are timed as synchronous paths at 10 ns for setup and hold at both corners, for shift and capture alike (design review, second review, case 4).

Resets
^^^^^^

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage ``reset_sync`` for each domain in each level, two in the top and two in every partition. In ``test_mode`` each ``reset_sync`` passes its reset pin straight through, the tester holds both resets released during shift, and the synchronizer flops stay on the chains (design review, fault 9).

Because each level synchronizes the same pin, two levels can leave reset one cycle apart. This is harmless, since every link between the levels is valid/ready and a level in reset raises neither. While the logic behind a port is in reset the port takes nothing: ``desc_ready``, ``req_valid``, ``lane_valid``, ``resp_credit`` and a partition's ``resp_ready`` are low, and a node in reset takes no frame. The top grants its eight credits one a cycle from the eighth cycle after its own release, when every partition is out of reset and a fabric port released up to seven cycles later still sees every grant.

A core reset alone does the following:

- Every core control flop of both levels is cleared: contexts, slot valid bits, landing and response buffers, arbiters, counters, the level registers (to 0), ``ARB_ENABLE`` (to ``0xFF``), the BIST controller and every collar's flags. Datapath registers have no reset and are written before they are read.
- The SRAMs keep their contents, but no slot is valid, so none of it is read again.
- Descriptors held by the partitions are lost without a terminal token. The source must treat every outstanding descriptor as lost, write the level registers again and send the descriptors again.
- The fabric port is reset with the walker and discards what it holds (the interface note's integration rule), so no response outlives the reset and reused tags are safe.
- The ring keeps running and frames pass every node. Once a node's ring side has seen the reset, and until its core side is out of reset and has acknowledged the cancellation, a write or read to it returns ``CORE_RESET``, and a fetch of an access that the reset cancelled returns ``CORE_RESET``. A cancelled write is never performed later.
- ``bist_done`` falls and a BIST run in progress stops. This is also the only time at which ``bist_mode`` may change.

A ring reset alone does the following:

- Every ring flop of both levels is cleared, including each node's half of the handshake. The frame in flight is lost and ``ring_out_valid`` stays low until the release.
- Core registers and the walk are untouched, and the lanes keep flowing.
- A write in flight when ``ring_rst_n`` fell is performed by the third ``core_clk`` cycle after the fall, or never. It is never performed after the ring leaves reset.
- A frame that is already running when the reset ends is dropped whole, so its tail is never taken for a new frame.
- After the release the first fetch of each node returns ``NOTHING``.

The bench runs ``core_reset`` and ``ring_reset`` assert each reset alone in mid-traffic and at every phase of the handshake, and make an access in the first cycle after each reset ends.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``core_clk``
     - use
   * - ``func``
     - 0
     - 0
     - 0
     - 1.25 ns
     - walking
   * - ``shift``
     - 1
     - 1 in shift, 0 in capture
     - 0
     - 10 ns
     - scan test
   * - ``bist``
     - 0
     - 0
     - 1
     - 1.25 ns
     - March C- on every macro

``test_mode`` and ``bist_mode`` are static. ``bist_mode`` changes only while ``core_rst_n`` is asserted, with the clock running, and while it is high no functional port takes a transfer (``desc_ready``, ``req_valid``, ``lane_valid`` and ``resp_credit`` stay low) and level register writes are refused. BIST commands and functional accesses therefore never meet on an SRAM. The ring works in every mode except ``shift``, so BIST results are read while ``bist_mode`` is still high.

Each partition registers ``bist_mode`` once, in a flop on ``core_clk`` without a reset, and drives its six collars, its functional ports and its registers from that flop. The collar muxes then sit on a flop-to-SRAM path with a whole cycle for the fanout, where the pin had only half a cycle after its input delay (14.2 ps of slack on ``u_crd0`` at placement). A change takes effect in the partition one cycle after the pin. The flop follows the pin during reset too, and the core reset leaves ``reset_sync`` two cycles after ``core_rst_n`` rises, so a change made while ``core_rst_n`` is asserted has taken effect before the partition leaves reset.

Test
----

Scan
^^^^

Every flop is on a scan chain. Each ``clock_gate`` takes ``scan_en`` as its test enable, so gated flops shift, and in capture the gates work as in function and are tested with the rest. The ``clock_mux`` and ``reset_sync`` bypasses of ``test_mode`` (section Clocks and resets) put every flop on ``core_clk`` and keep resets released during shift.

Each partition has ``S`` segments of equal length. Top chain ``k`` below ``S`` enters at ``scan_in[k]`` on the west edge, runs through ``u_part0`` to ``u_part7`` across the channels, and leaves at ``scan_out[k]`` on the east edge. The top's own flops form ``T`` chains along the strip, on ``scan_in`` and ``scan_out`` bits ``S`` to ``S+T-1``. The RTL has ``S`` = 96 and ``T`` = 7 (103 scan ports), derived in section Scan chains. The top's own flops are stitched by location after global placement, west to east in bands of the strip.

- A lockup latch, transparent while the clock is low, ends each segment at the partition's ``scan_out``. It gives half a shift cycle of hold margin where the chain crosses to a level with a different clock arrival.
- No chain ends on the first stage of a synchronizer. A chain end drives a long wire to the next partition or to a pin, and the first stage's output must drive only its second stage to keep its resolution time.
- Lockup latches are not counted as flops of a chain.

The SRAM macros are not on the chains and are tested by BIST. In ``test_mode`` each wrapper replaces the macro's read data by a register loaded from its write data, so the logic on both sides of every macro is controllable and observable in scan.

BIST
^^^^

``bist_ctrl`` in the strip runs March C- on all 48 macros in parallel at core speed. It sends one command a cycle (``bist_valid``, ``bist_op``, ``bist_addr``, ``bist_invert``, ``bist_checker``). The command passes through one register for each pair of partitions along the strip, each pair a stage further east than the one before, and through a register at each partition's south pins to the six collars. A command is self-contained. It gives the operation, the address and the data background, and the expected data of a read is formed from the command at the collar. Partitions at different pipeline depths therefore need no alignment.

A run is a clear command, then the six March elements with the solid background and again with the checkerboard, then 16 cycles for the deepest pipeline to drain before ``bist_done`` rises. The drain covers the strip stages, the partition's input register, the macro read, the compare, the sticky flag and the partition's fail register, with one register to spare. A run starts on a rising edge of ``bist_start`` or on a write of ``BIST_CTRL[0]``, both only while ``bist_mode`` is high, and ``BIST_STATUS`` records its length in core cycles.

Each collar sits inside its SRAM wrapper. While ``bist_mode`` is high it drives the macro's chip enable, write enable, address and data from the command, and it compares the read data with the expected pattern in the cycle after the read. On the first mismatch it sets its sticky fail flag and keeps the failing address. A clear command travels through the same stages as a compare, so it never overtakes the result of an earlier read. A collar of a 128-word macro ignores commands with ``bist_addr[7]`` set. A partition's ``bist_fail`` is the OR of its six flags, and ``bist_fail`` at the pin is the OR of the eight partitions'. Each macro's flag, compare flag and first failing address are read over the ring from ``BIST_RESULT_m`` of its partition.

The collar muxes sit in the SRAM address, data and read paths that the descent loop uses. Section SRAM paths gives their margin.

Floorplan
---------

Top
^^^

The top is 921.6 x 260.1 um (3.54:1). The eight partitions stand in a row along the north edge, ``u_part0`` at the west end, with channels of 9.624 um between them and edge margins of about 7 um to the west and east die edges. The top logic fills a strip about 46 um high along the south edge. Every wide interface is on the south edge, in the pin order of the intersect unit and fabric, so ``desc_steer``, the request side of ``refill_arb`` and ``resp_fanout`` sit at the west end of the strip and ``lane_merge`` spreads along the rest. ``bist_ctrl`` and the top's ``ring_node`` are at the west end too, near their pins.

The channels hold no cells. Their rows are removed before the taps go in, since a row 10 um long is shorter than the 14 um that a tap needs beside a macro. The edge margins keep their rows, each with a tap at either end: they hold one buffer for each partition chain port, level with its pin. A channel carries only the ring hop, the scan segments and the supply straps between two neighbours, and ``ring_out`` and ``scan_out`` of one partition face ``ring_in`` and ``scan_in`` of the next at the same height. The ring enters the top's node in the strip, runs through the partitions west to east, and returns along the strip to ``ring_out`` on the west edge.

The pins are placed by script in this order:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer and pitch
   * - south, west to east
     - the descriptor, refill request and refill response links in port order, then ``lane_valid``, ``lane_ready``, ``lane_kind``, ``lane_level``, ``lane_crd``, ``lane_ref``, each with bit 0 to the west
     - M5, 1,022 pins at 0.912 um
   * - west, beside the strip, south to north
     - ``ring_out_valid``, ``ring_out_data``, ``ring_in_valid``, ``ring_in_data``, ``core_rst_n``, ``ring_rst_n``, ``core_clk``, ``ring_clk``, ``test_mode``, ``scan_en``, ``bist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``, the top's own chain inputs ``scan_in[S]`` to ``scan_in[S+T-1]``
     - M4, at 1.344 um
   * - west, beside ``u_part0``
     - ``scan_in[0]`` to ``scan_in[S-1]``, each level with the partition's ``scan_in`` pin of the same index
     - the partition pin's layer
   * - east, beside the strip
     - ``scan_out[S]`` to ``scan_out[S+T-1]``
     - M4
   * - east, beside ``u_part7``
     - ``scan_out[0]`` to ``scan_out[S-1]``, level with the partition's ``scan_out`` pins
     - the partition pin's layer

The partition chains therefore enter and leave the row in straight wires across the edge margins, each through its port buffer in the edge rows.

Cells are placed in the strip and in the edge rows, timing driven at both corners. The placement density is set to 0.45 to spread the registers along the buses they serve, and taps stand every 25 um in a checkerboard, inside the kit's 30 um.

Partition
^^^^^^^^^

The partition is 100 x 200 um (1:2), derived in section Partition outline. The pointer SRAMs and the mask SRAM stand in a column against the west and north edges, mirrored so that their pins (all on one edge, M4) face east. The coordinate SRAMs and the stack stand in a column against the east and north edges with pins facing west. The logic fills the column between them and the band along the south edge, where the wide pins are. The placement follows the descent loop: ``level_seq`` in the middle, ``ptr_bounds`` and ``bitmap_pop`` against the west column, ``crd_reader`` against the east column, and ``desc_intake``, the landing buffer and ``out_pack`` in the south band.

Wide links, clocks, resets, test and BIST controls face south. ``ring_in`` and ``scan_in`` are on the west edge and ``ring_out`` and ``scan_out`` on the east edge, in the south band below the SRAM columns.

Layers
^^^^^^

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``fit_part``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``fit_top``
     - M2 to M7
     - M1 and M2 rails in the strip, M7 straps over the whole core, M8 and M9

Power grid
^^^^^^^^^^

The partition grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over the SRAMs that reach their M4 pins. Its M6 straps, at a 5.4 um pitch, are its supply pins.

The top grid is a mesh over the whole core:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of one rail
     - VDD centre lines
   * - M7
     - vertical
     - 0.544 um
     - 8 um
     - x = 9 + 8k um
   * - M8
     - horizontal
     - 1.6 um
     - 8 um
     - y = 7 + 8k um
   * - M9
     - vertical
     - 1.6 um
     - 8 um
     - x = 9 + 8k um

VSS straps lie 4 um beside the VDD straps of the same layer. The M7 straps cross the partitions' M6 pins and join them with V6 arrays at a cut pitch of 78 nm, because the default of 66 nm breaks the V6 spacing rule. V8 arrays use a cut pitch of 114 nm for the same reason. In the strip, via stacks join the M2 rails to the M7 straps.

The top is fed like the chip that contains it. Each rail has bumps on a 40 um pitch, 138 for VDD and 138 for VSS, with the VSS bumps offset by 20 um in both directions. Every bump is a 16 um pad over the M9 straps of its own rail, and sign-off takes it as source points on three straps under the pad. The list of source points is generated from the floorplan by ``make power-sources-top`` and committed with its generator.

Sizes and margins
-----------------

Partition outline
^^^^^^^^^^^^^^^^^

Utilization is standard-cell area (taps, buffers and clock cells in, fill and decap out) over the core less the SRAMs and their 2 um keep-out, and must be 52% on the final partition. The first outline comes from the plan's estimate:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area
   * - scan flops at 0.365 um2
     - 6,000
     - 2,190 um2
   * - other cells at 0.09 um2
     - 18,000
     - 1,620 um2
   * - clock tree and repair, 10%
     -
     - 380 um2
   * - cells
     -
     - 4,190 um2
   * - placeable area at 52%
     -
     - 8,060 um2

The SRAM sizes come from the kit's LEF: ``fakeram_256x64`` is 16.72 x 42.0 um and ``fakeram7_128x64`` 16.72 x 21.6 um. The macros of a column abut one another, and each column stands flush with its side and the north edge of the core, so it needs the 2 um keep-out only toward the logic. The west column (three 256x64) is 18.72 x 128 um with its keep-out and the east column (two 256x64 and the stack) 18.72 x 107.6 um, about 4,400 um2 together.

The core then needs about 12,470 um2, which at 1:2 is 79.0 x 157.9 um. With a 1.08 um margin on every side for the pins and the ends of the rows, this was rounded to an outline of 80 x 160 um. The columns leave a south band about 30 um deep under the west column and 50 um under the east one for the link logic.

First synthesis. The full RTL at ``CONTEXTS`` = 8 came out well above the estimate (measured at first synthesis: see runs/):

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - first synthesis
   * - cells
     - 24,000
     - 59,046
   * - flops
     - 6,000
     - 8,609, of which 4,296 with an asynchronous reset
   * - clock gates
     -
     - 219
   * - standard-cell area
     - 3,800 um2
     - 7,879 um2
   * - SLVT share of cells
     - at most 32%
     - 19.9%

Most of it is in ``level_seq`` (39,053 cells, 5,142 um2). Scan adds about 690 um2: 0.073 um2 for each of the 4,313 plain flops swapped from ``DFFHQNx1`` to ``SDFHx1``, and an ``AO22x1`` scan mux of 0.087 um2 for each reset flop. Taps, the clock tree and repair add 10%, so about 9,500 um2 of cells need 18,300 um2 of free core at 52%. With the same columns the core needs about 22,700 um2. At 1:2 and with the same 1.08 um margins the outline is 109 x 216 um (core 106.84 x 213.84 um, 22,850 um2), which gives 51.6% at this estimate. The south band below the west column is then about 86 um deep and the middle column about 69 um wide.

That outline was used until the pipelining and area changes (section Cell counts and contexts) brought the partition down to 47,997 cells at ``CONTEXTS`` = 4. Placed at 109 x 216 um (commit 98c8a2f, runs/005), its cells took 7,234 um2 with taps, scan flops and placement buffers, 39.3% of the free core. The outline was derived again from that area:

- The clock tree and timing repair add about 10%, so about 8,000 um2 of cells at the final partition.
- At 52% they need about 15,400 um2 of free core, and with the SRAM columns and their keep-out (4,411 um2) about 19,800 um2 of core.
- At 1:2 that is 99.5 x 199 um, rounded to an outline of 100 x 200 um (core 97.84 x 197.84 um, 19,357 um2), which gives about 48% at placement and 52% after the tree and repair.

The floorplans use 100 x 200 um from commit a61847b on. The outline is set finally at RTL freeze, from the routed partition's area in the same way.

The RTL is frozen at commit e0aa8c7. Commit 076931c changed three top-level units after the freeze, for the top's sign-off report of record 014: the response link and the partitions' readies are registered in ``resp_fanout``, and the arbiter reads a copy of ``ARB_ENABLE``. A later commit, for the top's sign-off report of record 015, registers the partitions' ``desc_ready`` in ``desc_steer`` the same way and lets the broadcast register of ``resp_fanout`` load in every cycle, since an offered response is always taken. The partition's RTL has not changed since the freeze. The first routed partition of that RTL (runs/, record 009) holds 8,564 um2 of standard cells, 57.4% of the free core at 100 x 200 um, above the 52% that the final partition must have. The final outline follows from that area:

- At 52% the cells need 16,470 um2 of free core, and with the SRAM columns and their keep-out (4,411 um2) about 20,880 um2 of core.
- At 1:2 that is a core of about 102.2 x 204.4 um, and with the 1.08 um margins an outline of 104 x 208 um (core 101.84 x 205.84 um, 20,963 um2), which gives 51.7%.
- At the top, a partition pitch of 114.624 um (199 steps of the 0.576 um grid) leaves channels of 10.624 um, under the limit of 12 um. The row is then 7 x 114.624 + 104 = 906.4 um, the die about 911.2 um wide with the 2.4 um end margins, and 260.1 um high (1.08 + 48 + 2 + 208 + 1.02 um), 3.50:1.

The floorplans use 104 x 208 um from commit de84dd6 on, and the top 911.2 x 260.1 um from commit 46015cd. The SRAMs of a column stand 1.92 um apart, since abutting ones left no room for the wire of each lowest read-data pin (record 009). The floorplan check script measures the utilization of the placed partition and fails outside 40% to 52%.

The routed partition at 104 x 208 um (record 010) holds 8,551 um2 of standard cells, 52.6% of its free core, so the SRAM columns with their gaps and keep-out take 4,706 um2 of the 20,963 um2 core. The outline is derived once more from that area:

- At 52% the cells need 16,444 um2 of free core, and with the columns about 21,150 um2 of core.
- At 1:2 and with the 1.08 um margins that is an outline of 104.5 x 209 um, rounded up to 105 x 210 um (core 102.84 x 207.84 um, 21,375 um2), which gives 51.3% at the same area.
- At the top, a 9.5 um channel rounded up to the 0.576 um grid gives the same pitch of 114.624 um and channels of 9.624 um. The row is 7 x 114.624 + 105 = 907.4 um, which fits the 911.2 um die with about 1.7 um at the ends. The partitions stand from y = 48.768 to 258.768 um, which leaves a strip of 45.7 um under the row keep-out. The die stays 911.2 x 260.1 um (3.50:1); from run top-11 on it is 921.6 um wide for the edge rows (section Top outline and strip).

The partition and the top use these from the commit of record 012 on.

Cell counts and contexts
^^^^^^^^^^^^^^^^^^^^^^^^

The plan's estimates are about 24,000 cells a partition and 14,000 at the top, and the locked ceilings are twice these. ``CONTEXTS`` is set within 4 to 12, to the value whose count comes nearest to the estimate and whose long-fiber rate meets the target. After the pipelining and the area changes (only control state reset, a 28-bit tag, direct lookups in the request port), the partition synthesizes as follows (see runs/):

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

``CONTEXTS`` moves the count by only about 1,400 cells for each step of four. ``CONTEXTS`` = 4 comes nearest the estimate and was the only value under the ceiling of 48,000, so the RTL is set to 4. The workload run gives 7.53 coordinates a cycle at ``CONTEXTS`` = 4 and also at 12 (see runs/), since the walker runs only one command queue ahead of the lane and the fourth younger context is seldom reached. The long-fiber run gives 0.970 coordinates a cycle on its lane at both 4 and 12. The changes for the workload rate (free slots that stay hittable, the pointer blocks ahead, the eight-entry queue, the turn kept on a full request queue) and the registered ``bist_mode`` move the synthesized count at ``CONTEXTS`` = 4 from 48,639 to 50,912 cells, 2,001 of them in the queue. Both counts are above the ceiling of 48,000. With four queue entries the workload run gives 7.05. About 7,300 cells are outside the walker (``part_regs``, ``ring_node`` and the six collars), and ``level_seq`` alone is about 31,200 at ``CONTEXTS`` = 8. Its four lookup units and the hold matrix of 40 slots by ``CONTEXTS`` are the largest parts. Sharing one lookup unit for each array between the walker, the streamer and the request port would take cycles from the walk and has not been done.

The slot table costs 40 x (1 valid + 2 level + 28 group + 8 resident + 8 outstanding + ``CONTEXTS`` hold + 1 stale) flops, about 2,240 at ``CONTEXTS`` = 8. This is far below a tag for each block (design review, fault 4), but more than a third of the 6,000 flops that the plan estimated for the whole partition.

At ``CONTEXTS`` = 8 the worst register-to-register slack is -3 ps at global placement and -5 ps after placement, and the worst slack on an SRAM pin after placement is 587 ps. The paths from the scan lockup latches to ``scan_out`` still fail by up to 279 ps at global placement, which is a matter for the ``shift`` constraints. A smoke workload on the partition (two levels, leaf fibers of 64 to 512, 100-cycle round trip) gives 0.93 coordinates a cycle on its lane. These are placement figures. The bench's ``lane_coords_per_cycle`` and the routed timing are recorded in runs/.

Top outline and strip
^^^^^^^^^^^^^^^^^^^^^

The plan's first outline was 718 x 210 um: a row of 8 x 80 + 7 x 10 = 710 um with 4 um at each end, and 160 um of partitions over the 48 um strip with 2 um at the north edge. The top now follows the final 105 x 210 um partition (section Partition outline):

- Partition origins sit on a 0.576 um grid in x, a multiple of every vertical pitch (M3, M5, M7), and on a 0.192 um grid in y, a multiple of the M4 and M6 pitches, so the partition's tracks and pins lie on the top's tracks.
- The 9.5 um channel, rounded up to that grid, gives a partition pitch of 114.624 um and a channel of 9.624 um. The row is 7 x 114.624 + 105 = 907.368 um wide.
- An edge margin of about 7 um at each end takes the west and east pins and rows for the partition chain port buffers (2 um of halo beside the partition, about 4 um of rows), so the die is 921.6 um wide. Until run top-10 the margins were about 1.7 um with no rows, and the chain ports had no buffers (signoff electrical).
- The height is a 1.08 um margin at the south edge, the strip, the 2 um row keep-out under the partitions, the 210 um row and the north margin, 260.1 um in all.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 921.6 x 260.1 um (3.54:1)
   * - core
     - (1.026, 1.08) to (920.516, 259.08) um
   * - partition row
     - x from 6.912 um at a pitch of 114.624 um, y from 48.768 to 258.768 um
   * - channels
     - 9.624 um
   * - strip rows
     - 169 rows from 1.08 to 46.71 um (45.6 um)
   * - edge rows
     - 786 rows on each side from 46.71 um up, west from 1.026 to 4.912 um and east from 916.28 to 920.516 um, each with a tap at either end

The ratio stays at about 3.5:1 because the strip's height is set by its wires, not by the partitions. The die was 911.2 um wide up to run top-10; the edge rows came with run top-11. The die and core are set in the flow configuration, and the floorplan script computes the origins and pitch from the partition's abstract. It stops if the row does not fit, if the strip comes out below 45 um, or if a channel comes out above 12 um, and the floorplan check (``make check-floorplan-top``) holds the placed top to the same outline, the pin sides and order, the row and the routing layers.

The strip is sized by its horizontal tracks, not by its cells. The worst cut, under the middle of the row, carries about 900 wires:

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - response broadcast (data, tag, valids)
     - 270
   * - descriptor broadcast (data, valids)
     - 135
   * - half of the lane bus, on its way to the field groups
     - 280
   * - one request bus for each half of the row
     - 2 x 58
   * - BIST commands and ring return
     - 60

That is about 860 wires, and about 900 with the handshakes and controls. The long wires use the horizontal layers M4 (0.048 um pitch, 20.8 tracks a um) and M6 (0.064 um, 15.6 tracks a um), 36.4 tracks a um together. M2 is left to the cells, and the grid's M5 and M6 straps (5.4 um pitch, as in the partition) and their vias take part of the M4 and M6 tracks. With half of the M4 and M6 tracks counted as usable for long wires, 900 wires need 900 / 18.2 = 49 um, and the strip is 48 um.

The descriptor and response broadcasts are buffered as one chain on each side of their source, with a buffer below each partition's pin that drives the pin and the rest of the chain, and repeaters at most 120 um apart where no partition pin comes sooner: a bit crosses the strip in six to eight links of 85 to 100 ps each at the slow corner. Placement and the resizer build them instead as chains of small buffers, two or three for each partition pitch, which on run top-11 left the broadcasts 52.6 ps short after two ECO rounds; the top's third ECO round rebuilds every such tree that meets a partition pin on a path under 60 ps of setup slack, with a first buffer at the pin where a partition drives the tree, as the ring's return from ``u_part7`` does (see runs/).

A global route of the first placed top (948.4 x 266.16 um, before the partition outline was derived again), before the clock tree, found no overflow in the strip, with M4 at 26% and M6 at 20% of their capacity over the whole die (see runs/). Its 1,390 overflowed routing cells all lie over the partitions and at the west and east edges of the die, where a partition's ring and chain pins then stood 96 nm apart on M4 and the router had no room beside the partition's blockage. The congestion came from the pin spacing on those edges, not from the strip, and those pins now stand on every eighth M4 track. At the first synthesis the strip's cells are about 3,400 um2 in 43,000 um2 of rows, about 8% before the scan swap, taps and repair, so its utilization is not a concern.

Channels
^^^^^^^^

The channels are 9.624 um wide, under the limit of 12 um. A channel has no cells. It carries the ``S`` scan segments (96) and the 9 ring wires straight across from one partition's east edge to the next one's west edge, and these short wires need no buffer. The floorplan check script measures the width on the placed top.

IR drop
^^^^^^^

The limit is a static drop of 2% per rail. The drops of the two levels add, so the limit is shared out as 0.5% inside a partition and 1.5% in the top. A partition's drop runs from its M6 pins through a short grid to its cells, while the top's drop includes the spreading from the bumps through M9 to M7 and the strip's own load, so the top takes the larger share. At the typical 0.7 V the shares are 3.5 mV and 10.5 mV.

The estimate is about 300 mW at the typical corner: 136 mW for the macros (40 at 3 mW and 8 at 2 mW) and the rest in logic and clock. Each rail then carries about 430 mA, or 3.1 mA a bump. The M8 and M9 straps, 1.6 um wide every 8 um in metal of about 0.4 ohm per square, form a mesh of about 2 ohm per square in each direction. For a square bump array of pitch ``a`` = 40 um with pads of radius ``r`` = 8 um, the drop from a pad to the point midway between bumps is about ``R I / (2 pi) (ln(a / 2r) + 0.5)``, about 1.4 mV or 0.2%. The M7 straps and the V6 arrays into the partitions add to that. A grid analysis in OpenROAD on the placed top, with each partition as a 33 mW load on its M6 pins (264 mW in all), the strip's cells at their estimated power and bumps every 40 um, gave a worst drop of 3.7 mV (0.53%) on each rail, at the centre of a partition, well inside the top's 1.5%. Both figures are estimates from the plan's power and the platform's layer resistances. The figures that count are sign-off's, on the routed levels with the partitions' own grids and the workload's activity (see runs/).

Scan chains
^^^^^^^^^^^

A chain holds at most 800 flops, and every chain is within 10% of the longest. A partition chain is eight segments, one in each partition, so a segment holds at most 100 flops.

The plan's first estimate was 6,000 flops a partition and 4,000 in the top. ``S`` = 64 then gave segments of 94 and chains of 752, and ``T`` = 5 gave top chains of 800.

The first synthesis has 8,609 flops a partition (see runs/), which would make chains of 1,080 with ``S`` = 64. The scan count sets the final values:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - count
     - flops a chain
   * - partition chains, ``S`` = 96
     - 8 x 8,434 (current synthesis)
     - 96
     - 696 or 704 (segments of 87 or 88)
   * - top chains, ``T`` = 7
     - about 5,135
     - 7
     - 733 or 734, at first placement

All chains are then between 696 and 734 flops, within 6% of each other and 66 or more below the limit. If a partition's flop count moves by more than about 10%, ``S`` is set again, since the segment length follows from the flop count and ``S`` alone. The scan shift simulation and the chain check script measure length and balance.

BIST cycles
^^^^^^^^^^^

March C- is ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, ten operations an address. Over 256 addresses and two backgrounds that is 5,120 commands, one a cycle. The clear command, the 16 drain cycles and the start synchronizer add about 20, so a run takes about 5,140 cycles. That is inside the 5,200 that the interface note states and about a quarter of the limit of 20,000. The bench figure ``bist_cycles`` measures it (see runs/).

SRAM paths
^^^^^^^^^^

Every path to or from an SRAM pin must keep 40 ps of ``func`` setup slack at the slow corner with the collars in. A cycle is 1,250 ps, less 35 ps of setup uncertainty, so 1,215 ps:

.. list-table::
   :header-rows: 1

   * - path
     - fixed part
     - left for gates and wire, with 40 ps slack
   * - flop to SRAM input
     - flop clock-to-output 50 ps, macro setup 50 ps
     - 1,075 ps
   * - SRAM output to flop
     - macro clock-to-output 218 ps, flop setup about 30 ps
     - 930 ps

Both are well above the 25 gate levels (about 700 ps) that the plan allows between flops, so the margin is there for wire and OCV, not for logic. Every SRAM input comes from a flop through the collar mux only, and read data meet logic before a flop only at the ``hi`` compare of a straddling pair, a mask AND in ``bitmap_pop``, the stack words into the walker's state and the collar's 64-bit compare. Address arithmetic, the hit check and the popcount stay in the stages before and after the SRAM cycle, as the descent table shows, and the macros' pins face the logic that uses them. The worst slack on an SRAM pin after placement is 587 ps, and the SRAM path script reports the worst slack on each macro pin of the routed partition.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Every partition link is registered on both sides of the boundary. A partition output comes from a flop, an input goes to a flop through a few gates, and the top registers each link in the strip right under the partition's south edge. Each side gets half of the period, so every port's external delay is half the period of its clock, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay, max
     - delay, min
     - partition's share
   * - core link inputs (``desc_valid``, ``desc_data``, ``req_ready``, ``resp_valid``, ``resp_tag``, ``resp_data``, ``lane_ready``)
     - ``core_clk``
     - 625 ps
     - 0 ps
     - 590 ps to the flop's setup
   * - core link outputs (``desc_ready``, ``req_valid``, ``req_addr``, ``req_tag``, ``resp_ready``, ``lane_valid``, ``lane_data``)
     - ``core_clk``
     - 625 ps
     - 0 ps
     - 590 ps from the clock
   * - ``bist_mode``, BIST command, ``test_mode``, ``scan_en``
     - ``core_clk``, 10 ns in ``shift``
     - half the period
     - 0 ps
     - half the period less 35 ps
   * - ``bist_fail``
     - ``core_clk``, 10 ns in ``shift``
     - half the period
     - 0 ps
     - half the period less 35 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``, ``core_clk`` in ``shift``
     - 5 ns
     - 0 ps
     - 4.97 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``, ``core_clk`` in ``shift``
     - 5 ns
     - 0 ps
     - 4.97 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - one core period, as a maximum delay
     -
     - the whole bound

The scan ports are split otherwise. A segment ends in a lockup latch that opens on the falling edge, so ``scan_out`` leaves in the second half of the cycle and the next segment captures it on the following rising edge. ``scan_out`` keeps 25% of the period outside the partition and ``scan_in`` 60%, which leaves the latch the first quarter of the second half and the next partition 40% to its first flop. At the 10 ns shift period that is 2.5 ns and 6 ns. In ``func`` and ``bist`` ``scan_en`` is held low and the scan ports are cut.

The shares come from the geometry of the south edge, which the larger outline does not change, since the link logic stays in the south band. The top's register for a link stands within about 20 um below the pin and 40 um to either side, about 60 um of wire with one repeater. Inside the partition the link logic (``desc_intake``, the landing buffer, ``out_pack`` and the request queue) is in the south band, about 30 um deep, so a port flop is within about 40 um along the edge and 30 um up from its pin. At the slow corner a flop's clock-to-output is about 50 ps and its setup about 25 ps, a gate 20 to 30 ps, and 60 um of buffered M4 or M5 about 40 ps. Either side of a core link then needs about 150 ps of its 590 ps.

The minimum delays are 0 ps on both sides. An input then holds for the partition's own flop without help from the top's clock-to-output (about 20 ps at the fast corner), and an output needs only the 8 ps hold uncertainty from its flop, so each side keeps its hold margin whatever the other does. Inputs are driven by ``BUFx4_ASAP7_75t_R``, as the top's repeater or register would drive them, and outputs carry 5 fF, about 20 um of wire and one flop input.

The resets carry no budget. Their ports are bounded to one core period with the clock latency ignored and no hold check, so the tree that fans them out and the ``test_mode`` bypass behind it stay timed. Two budgets across the boundary agree when both shares and the wire between them fit in one period less the setup uncertainty. Every core link does so with more than 400 ps to spare, and the flat timing check confirms it on the routed levels.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured for ``fit_part`` and ``fit_top`` with both levels' limits locked. ``fit_part`` is tested where it stands, by the top's bench, and is run first. ``fit_top`` then uses its views. CI runs ``signoff run --only lock,design,bench`` on every landing, the flow through global placement of the partition, and ``signoff run --early`` on every level.

The project's own scripts cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - check
     - what it measures
     - limit
   * - flat timing
     - both levels' routed netlists and extracted parasitics linked flat, every mode, slow and fast corners
     - no negative setup or hold slack
   * - scan shift simulation
     - a pattern shifted through every chain
     - the pattern arrives intact on every ``scan_out``
   * - four-state reset simulation
     - a short Icarus run from reset
     - no control output unknown after reset
   * - SRAM path slack
     - ``func`` setup slack on every SRAM pin, slow corner
     - 40 ps
   * - utilization
     - cell area over the partition core less SRAMs and keep-out
     - 52%
   * - channel width
     - gaps between the partitions
     - 12 um
   * - SLVT share
     - SLVT cells over all cells, at each level
     - 32%
   * - chain length and balance
     - flops on each chain
     - 800, all within 10% of the longest
   * - pin sides and order
     - each port's edge, and the south edge's order against the pin order
     - as in the interface note
   * - outline
     - both levels' outlines and the partition's aspect
     - as in section Floorplan

The design is signed off when one run of ``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` at both levels and these scripts pass. Each miss until then stands in the pending list with its figure.
