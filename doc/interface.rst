Bernau-FIT interface
====================

Bernau-FIT is seen from outside through four valid/ready links on the south edge (descriptors in, refill requests out, refill responses in, eight coordinate lanes out), a byte-wide register ring on its own clock, and static test controls. This note gives every port, every format and register, and the outcome wherever two requests can meet on one address or resource. It is written so that a testbench can be built from it alone.

A transfer on a valid/ready link happens in a cycle in which both valid and ready are high at the rising edge of ``core_clk``. Once valid is raised it stays high, with its payload unchanged, until the transfer. Ready may rise and fall freely. The exceptions are the refill response link, which uses credits, and the ring.

Top ports
---------

Every input and output of ``fit_top`` except the clocks, resets and static test controls is registered inside the top, so each budget below is met by one flop and wiring. Budgets are the external delays, counted from the mean arrival of the clock at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock, budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - 1.25 ns
     - core clock
   * - ``ring_clk``
     - in
     - 1
     - west
     - 10 ns
     - register ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - west
     - asynchronous
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - asynchronous
     - ring domain reset, active low
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 128, 1
     - south
     - ``core_clk``, 560 ps
     - descriptor link
   * - ``req_valid``, ``req_addr``, ``req_tag``, ``req_ready``
     - out, out, out, in
     - 1, 48, 12, 1
     - south
     - ``core_clk``, 625 ps
     - refill request link
   * - ``resp_valid``, ``resp_tag``, ``resp_data``, ``resp_credit``
     - in, in, in, out
     - 1, 12, 256, 1
     - south
     - ``core_clk``, 625 ps
     - refill response link, eight credits
   * - ``lane_valid``, ``lane_ready``
     - out, in
     - 8, 8
     - south
     - ``core_clk``, 500 ps
     - lane handshakes, bit k for lane k
   * - ``lane_kind``, ``lane_level``, ``lane_crd``, ``lane_ref``
     - out
     - 16, 16, 256, 256
     - south
     - ``core_clk``, 500 ps
     - lane token fields
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - ``ring_clk``, 4 ns
     - ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
     - ``ring_clk``, 4 ns
     - ring output; ``ring_out_data`` is zero while ``ring_out_valid`` is low
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - scan test: ring domain on ``core_clk``, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - west
     - static in ``func`` and ``bist``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 103
     - west
     - ``core_clk`` in ``shift``, 4 ns
     - chain inputs: 0 to 95 through the partitions, 96 to 102 through the top
   * - ``scan_out``
     - out
     - 103
     - east
     - ``core_clk`` in ``shift``, 4 ns
     - chain outputs
   * - ``bist_mode``
     - in
     - 1
     - west
     - static
     - selects the memory collars' test path
   * - ``bist_start``
     - in
     - 1
     - west
     - asynchronous, synchronized
     - a rising edge held for at least two ``core_clk`` cycles, or a high level as the core leaves reset, starts March C- while ``bist_mode`` is high
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - west
     - static
     - BIST finished; some macro failed

Lane k carries partition ``u_part<k>``. Its token is ``lane_kind[2k+1:2k]``, ``lane_level[2k+1:2k]``, ``lane_crd[32k+31:32k]`` and ``lane_ref[32k+31:32k]``, handshaked by ``lane_valid[k]`` and ``lane_ready[k]``. Lanes are independent: a lane that is held by its ``lane_ready`` never stops another lane.

The south edge holds, west to east: the descriptor link, the refill request link, the refill response link, then the lane bus by field across lanes in the order ``lane_valid``, ``lane_ready``, ``lane_kind``, ``lane_level``, ``lane_crd``, ``lane_ref``, each field with lane 0 to the west. Within a bus, bit 0 is to the west.

Partition ports
---------------

``fit_part`` has one link of each kind for its own lane. Every output is driven from a flop, and every input goes to a flop through a few gates at most.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - clocks and raw resets, as at the top
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 128, 1
     - south
     - descriptor link
   * - ``req_valid``, ``req_addr``, ``req_tag``, ``req_ready``
     - out, out, out, in
     - 1, 48, 9, 1
     - south
     - refill requests, tag as below
   * - ``resp_valid``, ``resp_tag``, ``resp_data``, ``resp_ready``
     - in, in, in, out
     - 1, 9, 256, 1
     - south
     - refill responses, valid/ready into the landing buffer
   * - ``lane_valid``, ``lane_data``, ``lane_ready``
     - out, out, in
     - 1, 68, 1
     - south
     - token link: ``lane_data[1:0]`` kind, ``[3:2]`` level, ``[35:4]`` crd, ``[67:36]`` ref
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - east
     - ring to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 96, 96
     - west, east
     - chain segments
   * - ``bist_mode``
     - in
     - 1
     - south
     - as at the top
   * - ``bist_valid``, ``bist_op``, ``bist_addr``, ``bist_invert``, ``bist_checker``
     - in
     - 1, 2, 8, 1, 1
     - south
     - one self-contained BIST command a cycle
   * - ``bist_fail``
     - out
     - 1
     - south
     - OR of the six collars' sticky fail flags

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:0]``
     - ``root_lo``
     - first position of the root fiber at level 0
   * - ``[63:32]``
     - ``root_hi``
     - one past the last root position
   * - ``[95:64]``
     - ``fiber_id``
     - returned in the descriptor's terminal token
   * - ``[98:96]``
     - ``lane``
     - target lane and partition
   * - ``[101:99]``
     - ``levels``
     - number of levels walked, 1 to 4
   * - ``[127:102]``
     - reserved
     - must be zero

The top's ``desc_steer`` registers a descriptor and offers it to the partition that ``lane`` names. ``desc_ready`` is high while that register is empty or is being emptied in the same cycle. A partition accepts a descriptor while it has a free context, so a descriptor for a full lane waits in ``desc_steer`` and holds the link. A source must therefore keep at most ``CONTEXTS`` descriptors outstanding on each lane, counting a descriptor from its transfer until its terminal token transfers, and it may send a new one in that cycle. It reads ``CONTEXTS`` from the ``ID`` register. Within these rules no descriptor waits in ``desc_steer`` for more than two cycles.

Walk
----

Each of the four level register sets holds a format, a dimension ``dim``, and the 48-bit byte bases of the level's position, coordinate and mask arrays. Position and coordinate entries are 32-bit little-endian words at ``base + 4*i``, and masks are 64-bit words at ``mask_base + 8*p``. The low two bits of a position or coordinate base and the low three bits of a mask base are ignored. Address arithmetic wraps at 48 bits.

Level 0 is the root fiber: positions ``q`` from ``root_lo`` to ``root_hi - 1``. For a compressed level 0 the coordinate of ``q`` is ``crd[q]``; for a dense level 0 it is ``q`` itself. For a level ``l`` of 1 to 3 and a parent position ``p`` at level ``l-1``, the children are:

.. list-table::
   :header-rows: 1

   * - format
     - code
     - children of ``p``
     - child coordinate and position
     - arrays read
   * - compressed
     - 0
     - ``pos[p]`` to ``pos[p+1] - 1``
     - ``crd[q]`` at position ``q``
     - position, coordinate
   * - bitmap
     - 1
     - each set bit ``i`` of ``mask[p]`` with ``i < dim``
     - ``i`` at position ``pos[p] + popcount(mask[p][i-1:0])``
     - position (one entry), mask
   * - dense
     - 2
     - ``i`` from 0 to ``dim - 1``
     - ``i`` at position ``p*dim + i``
     - none

The walk is depth first. Every element gives one coordinate token, and its children follow it before its next sibling. Each fiber below the root ends with a stop token of its own level, which follows the last child's subtree, and an empty fiber gives its stop token alone. The root fiber ends with a stop token of level 0, and the descriptor ends with a done token. A walk of two compressed levels with root elements a and b therefore gives ``C0(a) C1 ... C1 S1 C0(b) C1 ... S1 S0 D``.

Tokens on a lane appear in the order in which the lane's descriptors were accepted, and the tokens of one descriptor are never interleaved with another's. A lane may serve a later descriptor from blocks that its earlier descriptors read while it holds any descriptor, so memory that a lane reads must not change while its ``STATUS[0]`` is set.

Tokens
------

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - level
     - crd
     - ref
   * - 0
     - coordinate
     - the element's level
     - coordinate
     - position
   * - 1
     - stop
     - the level of the fiber that ended
     - 0
     - 0
   * - 2
     - done
     - 0
     - ``fiber_id``
     - 0
   * - 3
     - error
     - the level at which the walk stopped (0 at intake)
     - ``fiber_id``
     - error code

Done and error are the terminal tokens: every accepted descriptor gives exactly one of them, as its last token.

Errors
------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
     - detected
   * - 1
     - ``BAD_DESC``
     - ``levels`` is 0 or above 4, or a reserved bit is set
     - at intake
   * - 2
     - ``EMPTY_RANGE``
     - ``root_hi`` is not above ``root_lo``
     - at intake
   * - 3
     - ``BAD_FORMAT``
     - a level below ``levels`` has format code 3, or level 0 is bitmap
     - at intake
   * - 4
     - ``BAD_DIM``
     - a bitmap level below ``levels`` has ``dim`` above 64
     - at intake
   * - 5
     - ``POS_OVERFLOW``
     - a child position of a dense or bitmap level is 2^32 or more
     - during the walk
   * - 6
     - ``BAD_POINTERS``
     - a compressed pair has ``pos[p+1] < pos[p]``
     - during the walk

An error found at intake gives the error token alone, with level 0. The intake checks are made in code order and the first that fails is reported. An error found during the walk stops it: the tokens already sent stand, no stop token follows for the open fibers, and the error token ends the descriptor. Blocks that the walk had requested are still landed and then freed. A walk that stops on an error may have requested blocks past the failing element. The lane then goes on with its next descriptor.

Refill links
------------

A partition requests whole 32-byte blocks. ``req_addr`` is the byte address of the block (low five bits zero) and ``req_tag`` names the landing place: at the partition ``[8:3]`` is the slot (0 to 15 position slots, 16 to 31 coordinate slots, 32 to 39 mask slots) and ``[2:0]`` the block within it, and the top adds the partition index as ``[11:9]``. The fabric answers each request exactly once, with the 32 bytes at ``req_addr`` (byte ``i`` on ``resp_data[8i+7:8i]``) and the request's tag, in any order and after any delay.

The response link carries eight credits. The fabric holds a count of credits, adds one for each cycle in which ``resp_credit`` is high, and sends a response (``resp_valid`` high for one cycle) only while its count is above zero, taking one. The top grants the first eight credits one a cycle, starting in the eighth cycle after its own core reset is released, and then one for each buffer entry freed.

Integration rule: ``core_rst_n`` resets both refill links. The fabric port that serves the walker must be reset with it. It then clears its credit count and discards every request that it has taken and every response not yet sent. A partition reuses tags after a reset, so a response that outlives a reset would land old data in a new block. The fabric port may leave reset up to seven cycles after the walker and still sees every grant.

A response whose tag names a slot above 39 is discarded by the top, uses no buffer entry, returns its credit at once, and is counted in ``RESP_DROP_COUNT``. A response that arrives while the top's core domain is in reset is discarded and not counted, since the counter is held in reset too. A response whose tag names a block that its partition does not have outstanding is discarded by the partition and counted in its ``STALE_COUNT``.

The top sends the oldest buffered response whose partition can take it, so responses for one partition keep their order and responses for different partitions may pass each other. The request arbiter is round robin, first within each half of the row (``u_part0`` to ``u_part3``, ``u_part4`` to ``u_part7``) and then between the halves.

Register ring
-------------

The ring is eight bits wide with a valid, clocked by ``ring_clk``. It runs from ``ring_in`` through the top's node (hop 0), then ``u_part0`` to ``u_part7`` (hops 1 to 8), and back to ``ring_out``. Each node passes a byte on one cycle after it receives it.

A frame is seven consecutive bytes with ``ring_in_valid`` high. Frames may follow each other directly or with idle cycles between them.

.. list-table::
   :header-rows: 1

   * - byte
     - field
     - meaning
   * - 0
     - ``[7:6]`` command, ``[5:4]`` zero, ``[3:0]`` hop
     - command 0 no-op, 1 write, 2 read, 3 fetch
   * - 1
     - address
     - register address in the target node
   * - 2 to 5
     - data
     - write data, or read data as returned; least significant byte first
   * - 6
     - status
     - sent as 0, returned by the target

A node that receives a frame with hop 0 and a command other than no-op is its target, and passes byte 0 on with hop ``0xF``. Any other node passes it on with hop decremented, except that hop ``0xF`` passes unchanged. A frame that comes back with a hop other than ``0xF`` found no target.

A write or read starts an access in the target's core domain and returns at once. The result comes back in a later fetch frame, never in the frame that started it. The status byte of the three commands is:

.. list-table::
   :header-rows: 1

   * - status
     - name
     - write or read
     - fetch
   * - 0
     - ``OK``
     - the access is started
     - the last access is complete; for a read, bytes 2 to 5 carry its data
   * - 1
     - ``BUSY``
     - an earlier access is still in progress; nothing is started
     - the last access is still in progress
   * - 2
     - ``CORE_RESET``
     - the core domain is in reset, or has been since; nothing is started
     - the last access was cancelled by a reset
   * - 3
     - ``REFUSED``
     -
     - the last write was refused and had no effect
   * - 4
     - ``BAD_ADDRESS``
     -
     - the last access named no register, or wrote a read-only one; it had no effect
   * - 5
     - ``NOTHING``
     -
     - no access since the ring domain left reset

A read starts when byte 1 has arrived and a write when byte 5 has, and the frame's status byte reports the decision. A fetch carries data in bytes 2 to 5 only when the last access was a read that completed with ``OK``; otherwise those bytes pass through unchanged. If a read completes while a fetch is passing, the fetch returns ``BUSY``. While a node is still clearing the handshake after a reset of either domain, a write or read returns ``BUSY`` or ``CORE_RESET`` and is not started.

A fetch changes nothing, so it may be repeated. An access takes at most eight ``ring_clk`` cycles from the frame's byte 0 to completion, so a fetch sent in the frame after the one that started it returns the result. The next access may start as soon as a fetch has returned a status other than ``BUSY``.

Resets and the ring
^^^^^^^^^^^^^^^^^^^

Each node crosses into ``core_clk`` by a request and acknowledge handshake. A reset of either domain cancels the access in flight: both halves of the handshake are cleared, each domain keeps a flag of its own reset until the other domain has acknowledged it, and no new access starts until both halves have been seen idle.

- A ring reset alone loses the frame in flight and keeps every core register. A write that was in flight when ``ring_rst_n`` fell has either been performed by the third ``core_clk`` cycle after it, or is never performed. It is never performed after the ring leaves reset.
- A core reset alone clears the core registers. Until the core domain is out of reset and the cancellation has been acknowledged, every write and read returns ``CORE_RESET`` and is not started. This lasts at most ten ``ring_clk`` cycles after ``core_rst_n`` rises. A write or read decided within four ``ring_clk`` cycles after ``core_rst_n`` falls may still return ``OK``, and the reset then cancels it. A fetch of an access that the reset cancelled returns ``CORE_RESET``, and a cancelled write is never performed after the core leaves reset.
- While either domain is in reset no frame is taken by that domain.
- The ring nodes leave reset two ``ring_clk`` cycles after ``ring_rst_n`` rises. A frame that is under way when they leave reset is dropped whole, and a node takes frames again after one idle cycle on its input. A source must therefore leave at least one idle cycle after a ring reset before its next frame.

Partition registers
^^^^^^^^^^^^^^^^^^^

Hops 1 to 8. Every register is 32 bits. Level ``l`` (0 to 3) has its set at ``0x10 + 8*l``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``ID``
     - RO
     - 
     - ``[7:0]`` ``CONTEXTS``, ``[11:8]`` 1 (partition), ``[15:12]`` 4 (levels), ``[31:16]`` ``0xF17A``
   * - ``0x01``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` a descriptor is held, ``[7:4]`` contexts in use, ``[8]`` ``bist_mode``, ``[9]`` BIST fail seen by a collar
   * - ``0x02``
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors accepted, wrapping
   * - ``0x03``
     - ``ERROR_COUNT``
     - RO
     - 0
     - error tokens sent, wrapping
   * - ``0x04``
     - ``STALE_COUNT``
     - RO
     - 0
     - responses discarded because their block was not outstanding, wrapping
   * - ``0x05``
     - ``LAST_ERROR``
     - RO
     - 0
     - ``[7:0]`` code and ``[9:8]`` level of the last error token
   * - ``0x10 + 8l``
     - ``FORMAT_l``
     - RW
     - 0
     - ``[1:0]`` format code
   * - ``0x11 + 8l``
     - ``DIM_l``
     - RW
     - 0
     - ``dim``
   * - ``0x12 + 8l``, ``0x13 + 8l``
     - ``POS_BASE_l``
     - RW
     - 0
     - position array base, bits 31:0 and 47:32
   * - ``0x14 + 8l``, ``0x15 + 8l``
     - ``CRD_BASE_l``
     - RW
     - 0
     - coordinate array base, bits 31:0 and 47:32
   * - ``0x16 + 8l``, ``0x17 + 8l``
     - ``MASK_BASE_l``
     - RW
     - 0
     - mask array base, bits 31:0 and 47:32
   * - ``0x40 + m``
     - ``BIST_RESULT_m``
     - RO
     - 0
     - ``[0]`` fail, ``[1]`` compared since the last clear, ``[15:8]`` first failing address

Bits outside the listed fields read as zero and ignore writes. Macros ``m`` are 0 and 1 the position SRAMs (``u_ptr0``, ``u_ptr1``), 2 and 3 the coordinate SRAMs (``u_crd0``, ``u_crd1``), 4 the mask SRAM (``u_bmp``) and 5 the stack SRAM (``u_stack``).

A level register may change only while its partition holds no descriptor. A write to ``FORMAT``, ``DIM`` or a base while ``STATUS[0]`` is set, or while ``bist_mode`` is high, is refused: the register keeps its value and a fetch returns ``REFUSED``. A source therefore writes a lane's level registers only after the terminal tokens of all its descriptors on that lane have arrived, and before it sends the next one. A descriptor always walks with the values that stood when it was accepted.

Top registers
^^^^^^^^^^^^^

Hop 0. Bits outside the listed fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``ID``
     - RO
     -
     - ``[7:0]`` ``CONTEXTS``, ``[11:8]`` 0 (top), ``[15:12]`` 8 (partitions), ``[31:16]`` ``0xF17A``
   * - ``0x01``
     - ``BIST_CTRL``
     - RW
     - 0
     - ``[0]`` start: writing 1 while ``bist_mode`` is high starts March C-; reads as 0
   * - ``0x02``
     - ``BIST_STATUS``
     - RO
     - 0
     - ``[0]`` done, ``[1]`` fail, ``[2]`` running, ``[31:16]`` core cycles of the last run, counting while it runs
   * - ``0x03``
     - ``ARB_ENABLE``
     - RW
     - ``0xFF``
     - ``[7:0]`` request enable of each partition; a cleared bit holds that partition's requests
   * - ``0x04``
     - ``RESP_DROP_COUNT``
     - RO
     - 0
     - responses discarded by the top, wrapping
   * - ``0x05``
     - ``RESP_COUNT``
     - RO
     - 0
     - responses buffered, wrapping

BIST
----

March C- runs on all 48 macros in parallel at core speed, once with a solid background and once with a checkerboard: ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, each element over addresses 0 to 255. One command is sent each cycle and reaches every collar through registers along the strip, so partitions at different depths need no alignment.

.. list-table::
   :header-rows: 1

   * - ``bist_op``
     - command
   * - 0
     - none
   * - 1
     - write the pattern at ``bist_addr``
   * - 2
     - read ``bist_addr`` and compare with the pattern
   * - 3
     - clear the collar's fail flag, compare flag and first failing address

The pattern is zero for a solid background and ``0x5555_5555_5555_5555`` at even addresses and ``0xAAAA_AAAA_AAAA_AAAA`` at odd ones for a checkerboard (``bist_checker``), inverted when ``bist_invert`` is set. A collar of a 128-word macro ignores commands with ``bist_addr[7]`` set. On the first mismatch a collar sets its sticky fail flag and keeps the address. One run takes at most 5,200 core cycles from its start to ``bist_done``.

``bist_mode`` changes only while ``core_rst_n`` is asserted. While it is high no functional port takes a transfer: ``desc_ready``, ``req_valid``, ``lane_valid`` and ``resp_credit`` stay low. A rising edge of ``bist_start``, or a write of ``BIST_CTRL[0]``, starts a run. A start while a run is in progress is ignored, and a write of 1 to ``BIST_CTRL[0]`` then, or while ``bist_mode`` is low, is refused and its fetch returns ``REFUSED``. ``bist_start`` must be held high for at least two ``core_clk`` cycles, and a level that is high when the core leaves reset counts as a rising edge. ``bist_done`` rises at its end and stays high until the next start or a core reset, and ``bist_fail`` is then the OR of all collars' fail flags. Each macro's result is read over the ring from ``BIST_RESULT_m`` of its partition.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a landing write and a walk read on one SRAM in one cycle
     - the read goes first, unless the walk is waiting for a missing block or its read could not issue in the cycle before, in which case the landing goes first; a waiting landing stays in the landing buffer, which holds ``resp_ready`` low once both entries are full
   * - two responses for one partition in successive cycles
     - both are taken while the landing buffer has room; otherwise the second waits in the top's buffer
   * - two responses for one block
     - only one can be outstanding; the second is stale and is discarded and counted
   * - a ring access while either domain is in reset
     - as in Resets and the ring: not started or cancelled, status ``CORE_RESET``, or the frame is lost with the ring domain
   * - a level register write while the lane holds a descriptor
     - refused, status ``REFUSED``, the register keeps its value
   * - a descriptor for a lane at its ``CONTEXTS`` limit
     - the descriptor waits in ``desc_steer`` and ``desc_ready`` stays low until a context frees; the source rule above keeps this from happening
   * - BIST commands against functional access
     - cannot meet: functional ports take nothing while ``bist_mode`` is high, and ``bist_mode`` changes only in core reset
   * - two contexts that need one block
     - the block is fetched once, and both read it while either holds its slot
   * - a descriptor and a ring write to the same lane in one cycle
     - the descriptor is accepted first if ``STATUS[0]`` was clear; the write is then refused
   * - two partitions' requests in one cycle
     - order free between partitions; each partition's requests leave in the order it made them
   * - a ring frame whose target is busy
     - ``BUSY``; the frame has no effect
