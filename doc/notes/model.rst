Models of the refill protocol and level_seq
===========================================

We check two Murphi models with Rumur before ``level_seq`` is written. The first, ``model/refill.m``, covers the messages of the refill links. The second, ``model/level_seq.m``, covers the sequencer's block states, cycle by cycle. ``make model`` runs ``model/run.sh``, which builds each model with ``rumur`` and ``gcc -O2 -mcx16``, runs the design configuration, and then runs every broken configuration, which must fail. The script fails on any error, on a run that gives no verdict within 300 s, and on a broken configuration that passes. Rumur comes from the Debian package ``rumur``.

Both models check ownership (a block is written only by the response for its own request), data (a landed block holds the group that its slot is tagged with), order (requests and reads follow the walk) and deadlock. A state in which every rule either is disabled or leaves the state unchanged is a deadlock.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - verdict
     - states
     - time
   * - refill
     - design
     - no error
     - 67,410
     - 1 s
   * - refill
     - 1, fabric port ignores ``core_rst_n``
     - credits not conserved
     - 237
     - 0 s
   * - refill
     - 2, top grants before the fabric leaves reset
     - credits not conserved
     - 66
     - 0 s
   * - refill
     - 3, slot freed with a block outstanding
     - old data landed as resident
     - 15,246
     - 0 s
   * - level_seq
     - design
     - no error
     - 14,199,334
     - 146 s
   * - level_seq
     - 1, no reserve and no taking of younger slots
     - deadlock
     - 18,315
     - 0 s
   * - level_seq
     - 2, slot freed with a block outstanding
     - old data landed as resident
     - 289,956
     - 3 s
   * - level_seq
     - 3, no taking of younger slots (the plan as written)
     - deadlock
     - 2,040
     - 0 s

Times are for 15 threads. A broken configuration stops at its first error, and the number of states searched by then changes from run to run because the search is multi-threaded. The broken configurations are set by the constant ``BROKEN`` at the top of each model, and the script writes each one to ``build/model``.

Refill model
------------

The model has two partitions, so responses meet in the top's buffer. Each partition has one slot of two blocks, which can be tagged with either of two groups. A partition allocates its slot, requests its blocks one at a time through its request port, lands responses through a one-entry landing buffer and frees the slot when no block is outstanding. The top has two credits and a two-entry buffer and sends the oldest buffered response whose partition can take it. The fabric port holds up to four requests and answers them in any order while it has a credit.

``core_rst_n`` is asserted once after power-on, at any point. It clears the partitions, the top and, by the integration rule, the fabric port. Each level then leaves reset on its own, in any order. The top grants its two credits one at a time.

Checks:

- every outstanding block has its request or response somewhere in flight
- a landing never writes the data of another group into an outstanding block
- no response reaches a block that is not outstanding
- once every level is out of reset, the fabric's credits plus the buffered responses plus the grants still to come equal the credit count
- a response never arrives at a full top buffer
- from every state the links can drain (a liveness property)

Sizes against the design:

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - partitions
     - 8
     - 2
   * - tags a partition
     - 40 slots of 8 blocks
     - 1 slot of 2 blocks
   * - credits and top buffer entries
     - 8
     - 2
   * - landing buffer entries
     - 2
     - 1
   * - core resets
     - any number
     - one after power-on

Left out: the request arbiter's order (the fabric answers in any order anyway), the tag bits that the top adds, and the check of a slot above 39. The grant timing is taken as the interface note gives it. The model lets the top grant only after the fabric port has left reset, which the eighth-cycle start and the seven-cycle limit of the integration rule guarantee, and does not check the cycle counts.

level_seq model
---------------

The model is one buffer array, the coordinate array of a two-level compressed walk. Level 0 is the ancestor stream and level 1 the leaf stream, and both take slots from one pool. Each descriptor reads five blocks in walk order: its row 0 coordinate, two leaf blocks of row 0, its row 1 coordinate, and the first leaf block of row 1. A descriptor picks its groups freely, so a row 1 coordinate may sit in the same group as row 0 or in the next one, and two descriptors may share any group. A descriptor can also carry a bad pointer pair in row 1, found when row 1 is read. The walk then stops after its row 1 coordinate block was requested.

One rule firing is one cycle. In each cycle:

#. A context is picked into stage 0 (any ready context, and never none while one is ready).
#. One response may arrive in the landing buffer.
#. Stage 4 reads the coordinate block that passed its hit check in the cycle before. The read checks that the slot is still there and the block resident.
#. The landing buffer writes its block unless stage 4 reads the same bank in this cycle.
#. Stage 3 runs the hit check of its read. With no read, it makes one prefetch request, for the oldest context first and then in descriptor order.
#. The pipeline advances, the oldest context retires after its last read or its error, and slots with no hold and nothing outstanding are freed.

Stages 1 and 2 only carry the context number. The tables are the context queue, the slot table (valid, level, group, a hold bit per context, and a state per block of idle, outstanding or resident), the landing buffer and the responses in flight. The allocation rules are those of the plan. The oldest context may take a slot for a stream that holds none, other allocations must leave enough free slots for what the oldest lacks of its guarantee, the oldest holds at most two leaf slots, and a younger context holds one ancestor slot and two leaf slots at most. A younger context reads only its first ancestor block and prefetches its first leaf fiber.

Checks:

- a read at stage 4 finds its slot and its block resident
- a landing never writes the data of another group into an outstanding block
- a group is held by one slot at most
- a slot is held only by active contexts
- no younger context reads a leaf coordinate
- no deadlock

Sizes against the design:

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - contexts
     - 8 (4 to 12)
     - 2
   * - slots of the array
     - 16 in two banks
     - 3 (two in bank A, one in bank B)
   * - blocks a slot
     - 8
     - 2
   * - groups a level
     - 2^40
     - 2
   * - leaf slots of the oldest context
     - 4
     - 2
   * - landing buffer entries, write cycles
     - 2, 4
     - 1, 1

Left out: the position and mask arrays, which are taken to hit (their rules are the same, with a share of two slots for a position stream), walks of three and four levels, dense and bitmap levels, more than one younger context (so the descriptor order among younger contexts is not exercised), the stack SRAM, and the token path after ``crd_reader``. With four slots the two groups of each level always fit, so the pool is cut to three slots to make the contexts compete for slots at all.

Decisions the plan left open
----------------------------

The model had to settle these points. ``level_seq`` should follow them.

- A stream takes its groups in walk order. A prefetch never allocates a later group of a stream before the stream holds every earlier group that it still has to read. Without this rule the ancestor stream of the oldest context can spend its one guaranteed slot on the row 1 group and never get the row 0 group (found by the model with one context).
- A prefetch that finds its group already in a slot sets the context's hold bit there, as a hit does, and a younger context's hits count against its quotas.
- When a stream reads its first block of a new group, its hold on the old group is cleared in the hit check, before the lookup, so that the old slot can be freed for this miss.
- The allocation is written in the cycle of the hit check (stage 3). The hit check of the next cycle then sees the new tag, and no bypass is needed.
- A slot is freed one cycle after its last hold clears and its last block lands, from the registered bits. A hold set in the same cycle keeps the slot.
- A parked context is picked again only when its hit check can make progress, that is when its block is resident, or when it can take a slot or a hold.
- An error exit clears the context's holds at once. Its slots are freed when their outstanding blocks have landed.
- When the oldest context needs a slot and none is free, it takes a slot that only younger contexts hold, with no block outstanding and no read in stage 4. The younger contexts lose their hold and look the group up again when they reach it. This rule is new and is explained below.

Findings
--------

The plan as written can hang the oldest context (configuration 3). The reserve counts a slot that the oldest context holds toward its guarantee, but when the oldest moves on to its next group, the slot that it gives up is not always freed. A younger context may hold the same group, because a later descriptor may read any root range, including one in a group that the oldest has already left. An error exit may also have left a block outstanding in it. The oldest then lacks a slot with none free, and every younger context is waiting to become the oldest. The counterexample has two descriptors on one lane:

- D0 reads its row 0 coordinate in level 0 group A and its row 1 coordinate in group A+1, with leaf fibers in leaf groups L and L+1.
- D1 reads both of its rows in group A and its leaf fiber in group L.
- D1 hits D0's slots of groups A and L. D0 prefetches leaf group L+1 for row 1 into the third slot, so all three slots are taken.
- D0 reads row 1, gives up group A, which D1 still holds, and finds no free slot. Nothing moves.

Counting only the slots that the oldest holds alone does not close the hole, because a slot with a block outstanding from an error exit is still not freed when the oldest gives it up (the model found this case next). Taking a slot that only younger contexts hold does close it. With that rule, the design configuration passes.

The plan's Allocation section needs the new rule. The other rules held. Freeing a slot only when no block is outstanding, error exits included, prevents the old response of the second review's case 2 from landing in a reused tag (configuration 2), and the reserve is needed for the hang of review fault 2 and the second review's case 1 (configuration 1). In the refill model, the integration rule and the grant start are both needed, and freeing only with nothing outstanding keeps old data out of a reused tag.

Counterexamples as bench tests
------------------------------

Each counterexample becomes a bench case. Each case passes when every descriptor's tokens match the reference model and the named counters stay as stated.

.. list-table::
   :header-rows: 1

   * - case
     - from
     - what the bench does
     - pass condition
   * - fabric that ignores reset
     - refill 1, review fault 8
     - asserts ``core_rst_n`` with requests and responses in flight, keeps the fabric model following the integration rule, and continues the traffic after release
     - ``resp_credit`` pulses exactly eight times before the first response after release, and ``STALE_COUNT`` and ``RESP_DROP_COUNT`` do not change
   * - late fabric release
     - refill 2, review fault 8
     - releases the fabric model seven cycles after the walker and runs traffic that keeps all eight credits in use
     - the fabric model counts eight credits and the traffic completes
   * - late response after an error exit
     - level_seq 2, refill 3, second review case 2
     - sends a descriptor whose second root row has ``pos[p+1] < pos[p]`` after its row coordinate block was requested, holds that response in the fabric model for 200 cycles, and sends the next descriptor on the lane meanwhile
     - no ``req_tag`` is issued again while it is outstanding, the error token comes first, the next descriptor's tokens are correct, and ``STALE_COUNT`` stays zero
   * - younger contexts fill the pool
     - level_seq 1, review fault 2, second review case 1
     - sends, on one lane, a two-level walk whose leaf fibers each span two or more coordinate groups, followed by ``CONTEXTS`` - 1 descriptors that prefetch their leaf fibers before the first one descends into its next row
     - every descriptor completes, and the lane never waits more than one fabric round trip for a resident block
   * - oldest leaves a group that a younger context holds
     - level_seq 3
     - sends D0 with root rows 62 to 65 (level 0 coordinates across the boundary of a 64-entry group) and long leaf fibers, then ``CONTEXTS`` - 1 descriptors whose root rows lie in rows 0 to 61 and whose leaf fibers take the rest of the coordinate slots
     - D0 completes after it moves to row 64, and so does every later descriptor
