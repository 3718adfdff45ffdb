RTL repairs of the walker and the ring node, run part-11
========================================================

Four faults were found in the RTL of both levels after their sign-off. Each is mended at its cause, and each has a bench run that fails on the RTL before the mend and passes after it. The partition was laid out again on the repaired RTL as run part-11; the top was not.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
     - bench run, result before the mend
   * - a lane stops for good when a leaf fiber reads again groups of the leaf fiber before it in the same context
     - one hold bit a context on each slot, set by the prefetch cursor and the streamer alike; the streamer's release for the first fiber cleared the cursor's hold for the second, the cursor then allocated later groups in the freed slot, and the oldest context's demand was refused at its cap of four leaf slots; a coordinate from the word already held stalled on its slot's residency without a read, so without a demand
     - prefetch holds kept apart from read holds, with the number of their leaf fiber; the oldest context's demand needs no quota or reserve and may take a younger slot beyond its share; a held word issues without its slot (fb5d742)
     - ``leaf_overlap``: five lanes stop, "no token for 20000 cycles; lane 0 waits for kind 0 level 2 crd 000002fe ref 00000749 after 2599 tokens, 2 descriptors outstanding" (``CONTEXTS`` 4, the same at 12)
   * - a descent with a held ``lo`` asks for one pointer entry too many, and fetches the block behind a fiber's last pointer when that pointer ends a block
     - the count ``hi - lo + 2`` (2 for a bitmap parent) started at ``pos[q]`` while the request started at ``pos[q+1]``
     - one entry fewer for a held ``lo`` (ea916d6)
     - ``pointer_end``: "5 requests for blocks that the walk never reads, the first for lane 1 address 000021020440"
   * - a write or read to a node right after a write is refused with ``BUSY``; after a core reset a write is judged at byte 1
     - every frame was decided at its address byte, with the handshake wholly idle, which it is only about three ring cycles after the access completes
     - a read decided at byte 1 and a write at byte 5, the write's address and first data bytes in registers of the frame, and a read that finds the handshake not yet idle accepted and started once it is (1c08aa4)
     - ``ring_back_to_back``: "write right after a write: cmd 1 hop f addr 03 data 5a000002 status 1 returned BUSY, expected OK", and four writes per node refused after a core reset where a read at their byte 5 starts
   * - a compressed descent above the leaf reads its first child coordinate at the SRAM in cycle 7, and the assertion of the five-cycle bound stopped counting a flop or two before the SRAM
     - the walker's element read was registered twice on its way to the coordinate SRAM
     - the assertion counts to the read at the SRAM for every compressed child and holds it to 5; the walker looks up ``lo`` in ``S_ACT`` and sends a resident read unregistered to the SRAM address flops, in a cycle in which ``crd_reader`` holds off the streamer and landings (6256105)
     - the new assertion fails in ``formats``, ``limits`` and ``slot_quotas``; ``descent`` exercises every kind of compressed descent
   
Descent cycles counted by a testbench probe on the runs, parent accepted (cycle 0) to the read at the SRAM, resident data:

.. list-table::
   :header-rows: 1

   * - run
     - compressed child above the leaf, before / after
     - compressed leaf, before / after
   * - ``formats``
     - 7 / 5 (29 descents)
     - 5 / 5 (79)
   * - ``limits``
     - 7 / 5 (186)
     - 5 / 5 (8)
   * - ``slot_quotas``
     - 7 / 5 (21)
     - 5 / 5 (18)

The workload (7.5 coordinates a cycle), short-row (1.54) and long-fiber runs give the same cycle counts as before the mends. The ring node has 33 more flops (185), all on ``ring_clk``; its crossings are unchanged.

The ``level_seq`` model (``make model``, four threads, 4 min 15 s) now walks two leaf fibers a descriptor that may overlap, with one prefetch cursor that never goes back: the design passes (6,828,270 states), and configuration 4, with the old hold and demand rules, deadlocks (18,290 states). With the overlap taken out, configuration 4 passes, which is why the model had not found the hang.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on the files of commit 7bef51c:

- ``fit_part``: every check passes; ``bench`` 16 items, ``coverage`` 3 items, ``mutants`` 3 items (335 s). The first draws, before ``lane_streams`` was added, caught 24 and then 25 of 30.
- ``fit_top``: ``lock``, ``design``, ``bench`` (16 items) and ``coverage`` pass; ``mutants`` fails its ``all`` item with 24 of 30 caught against a bar of 26 (1,242 s). The survivors are ``u_part5.command_valid`` stuck at 1, ``u_part5.u_ring_node``'s core reset synchronizer without its reset, two terms of the slot hold update (``hold_next``: the walker's release and the cursor's commit), and two slot-table address bits in ``data_hit`` and ``slot_holder``. The control draw passes. The check is a pending row (``fit_top:mutants``): ``--only lock,design,mutants`` with it ended with ``mutants`` open and exit 0, once after a Yosys crash and once with the draw complete (24 of 30 again).
- Yosys stops with a segmentation fault in ``opt_clean`` while the mutants check reads the flattened top (``read_slang``, ``flatten``, then the ``opt_clean`` passes; the log ends at "Executing OPT_CLEAN pass" and the kernel logs a fault at the stack's end). The check's script run by hand on the repaired RTL crashed in 5 of 8 reads, two of them with a 1 GiB stack limit, and once did not crash on the RTL of bb027c7; the partition's read passed 4 of 4. A crash fails the check, so the pending row covers the whole check rather than its ``all`` item. The cause in the RTL is not found.

``make ci-layout`` in a clean work tree of commit a917152 passed: the partition and the top placed, their floorplan checks, the deliberate failure, the ECO wire check and ``signoff run --early`` on each placed level.

Run part-11
-----------

``make views-part`` on the RTL of 6256105 and the flow files of 9301c19 (the same as those of bb027c7), at four threads to placement and eight after:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS
     - other
   * - synthesis
     -
     -
     - 50,847 cells, 10,562 um2 (part-10: 50,312)
   * - placement
     - +2.2 ps (``func``, ideal clocks; part-10's RTL on this machine -4.4 ps)
     - +12.1 ps slow, -5.4 ps fast (ideal clocks)
     - 47.1% of the free core (45.1% on part-10's RTL)
   * - clock tree and repair
     - +7.6 ps (flow margin 50 ps not reached)
     - +1.1 ps (RSZ-0064, margin 15 ps not reached)
     - ``core_clk`` latency 583.8 to 676.8 ps (mean 602.8) slow, 312.2 to 376.7 ps fast, over 8,947 pins; 57 hold buffers
   * - global route and repairs
     - +8.2 ps (an OpenROAD session on the database, flow constraints); worst at ``u_crd_reader``'s clock gate enables and ``u_level_seq.pos_next_address``
     -
     - no overflow; 93 buffers from the setup repair, 165 hold buffers
   * - detailed route, finish
     - +2.9 ps (flow final report), TNS 0
     - -0.9 ps
     - 0 violations after seven passes (21,178, 3,306, 2,355, 37, 5, 5, 0); 8,792 um2 of cells, 52.4% of the free core

The clock tree took 1,790 s, the global route 1,344 s, the detailed route 5,036 s and the finish 314 s, against 1,444 s, 669 s, 5,240 s and 240 s on part-10; in both the repair after the tree or the route took most of it (1,543 s and 1,045 s) and did not reach its setup margin. The worst paths at global route are the clock-gate enables in ``u_crd_reader`` and the walker's address registers; the early read of a descent adds a source to the walker's data lookup, which feeds both.

The picture ``part-11_routed.png`` beside this record shows part-11 after its finish stage (``scripts/layout_png.sh`` on the ``base`` variant's ``6_final.odb``).

The own floorplan check on the routed database (``make check-floorplan-part-final`` with ``CHECKS_PART_DB`` set to the ``base`` variant's ``6_final.odb``) fails one of its 22 items: utilization 52.4% against the band of 50.7% to 52.0% (8,792.3 um2 of cells; part-10 had 8,592 um2 and 51.2%). Its chain items pass: 96 segments of 92 to 93 flops, 8,845 scan flops. The repairs add about 200 um2 of cells, so the outline of 105 x 210 um no longer holds the target; the miss stands.

ECO stage
---------

The ECO stage's first start (``make eco-part``) swapped 10 cells to a slower threshold for hold (setup +10.4 ps and hold +3.9 ps on its estimates), changed 13 nets, and stopped 4 minutes into the detailed router's first pass with ``[ERROR DRT-1231] Pin u_crd_reader/entry_c\[6\]\[6\]$_DFFE_PP_/SE does not have access point``, a net that no edit touched. The stage now destroys that net's wires and routes again (commit c280ca0). The second start (commit d6163dc) reached the same point, logged ``eco: net10898 unrouted after DRT-1231 on u_crd_reader/entry_c\[6\]\[6\]$_DFFE_PP_/SE, detailed route started again``, and routed on. Its first pass read 0 violations at 20%, 482 at 30% to 50% and 761 at 60% (8.4 minutes), when the kernel's out-of-memory killer stopped it (24 GB, beside a mutants run of the top). The stage has not run to its end. Whether the route converges is not known; on part-10 a round with 13 hold buffers did not (record 018).

Not run
-------

- The top was not laid out again on the repaired RTL, and neither level's sign-off ran on it. The hand-offs of part-10 and top-11 and their sign-off figures are of the RTL before these mends.
