Test note
=========

Bernau-FIT is tested in two ways. The 48 SRAM macros are tested at core speed by one March C- controller in the top, whose results are read over the register ring. Every flop of both levels is on a scan chain that shifts at 100 MHz, with the macros bypassed. Ports, register fields and command codes are given in the interface note (sections Top ports, Partition ports, Register ring and BIST) and are not repeated here.

Memory BIST
-----------

Controller
^^^^^^^^^^

``bist_ctrl`` sits at the west end of the strip. It runs March C- on all macros in parallel:

``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``

Each element runs over addresses 0 to 255, and a pass is 10 operations an address, 2,560 commands. A run is one clear command, a pass with the solid background, a pass with the checkerboard and 16 drain cycles, one command a cycle. With the start synchronizer that is about 5,140 core cycles, against the interface note's 5,200 and the specification's limit of 20,000. ``BIST_STATUS`` records the length of the last run, and the bench figure ``bist_cycles`` reads it.

A run starts on a rising edge of ``bist_start`` (through a ``sync_2ff``) or on a write of 1 to ``BIST_CTRL[0]``, and only while ``bist_mode`` is high. Because the pin is sampled by that synchronizer, it must be held high for at least two ``core_clk`` cycles, and a level that is high when the core leaves reset counts as a rising edge. ``bist_mode`` itself changes only while ``core_rst_n`` is asserted.

Command bus
^^^^^^^^^^^

Every command is complete in itself: valid, operation, address, data background (``bist_checker``) and inversion (``bist_invert``), 13 bits in all. The expected data of a read is formed from the command at the collar, and a command never depends on the one before it. The bus can therefore be registered freely on its way along the strip:

- The sequencer's command register feeds the first strip stage, and each stage feeds the next one further east. Pair ``p`` (``u_part<2p>`` and ``u_part<2p+1>``) takes its command from stage ``p``, so the western pair sees a command two cycles after it is formed and the eastern pair five cycles after.
- Each partition registers the command at its south pins and passes it to its six collars.

The partitions therefore run the same sequence at different offsets, and no alignment between them is needed. The 16 drain cycles cover the deepest path, from the last read through the strip stages, the partition's input register, the macro, the compare, the sticky flag and the partition's fail register, with one register to spare.

Collars
^^^^^^^

Each SRAM wrapper (``sram_256x64``, ``sram_128x64``) holds a collar. While ``bist_mode`` is high the collar drives the macro's enable, write enable, address and data from the command, and the functional port is ignored. A read is compared in the cycle in which the macro returns its data, against the pattern rebuilt from the registered address and background, and the result is registered.

- On the first mismatch the collar sets its sticky fail flag and keeps the failing address. Later mismatches change neither.
- A compare flag records that the collar has compared at least once since the last clear. A collar that never received commands is seen by it.
- A clear travels through the same two stages as a compare, so it never overtakes the result of an earlier read.
- The collar of a 128-word macro ignores commands with ``bist_addr[7]`` set.

Results
^^^^^^^

A partition's ``bist_fail`` is the OR of its six fail flags. At the end of the run ``bist_ctrl`` raises ``bist_done`` and sets ``bist_fail`` to the OR of the eight partitions' flags. Both stay until the next start or a core reset. The result of every macro is read over the ring from ``BIST_RESULT_m`` (``0x40 + m``) of its partition, at hops 1 to 8, while ``bist_mode`` is still high. The ring runs on ``ring_clk`` in this mode, so the results can be read without leaving BIST.

Scan
----

Chains
^^^^^^

Each partition cuts its flops into ``S`` segments of equal length. Top chain ``k`` below ``S`` enters at ``scan_in[k]`` on the west edge, runs through segment ``k`` of ``u_part0`` to ``u_part7`` and leaves at ``scan_out[k]`` on the east edge. It holds eight segments. The top's own flops form ``T`` chains along the strip on ports ``S`` to ``S+T-1``. Every chain holds at most 800 flops, and all are within 10% of the longest.

``S`` and ``T`` are ``SCAN_SEGMENTS`` and ``SCAN_TOP_CHAINS`` in ``fit_pkg``. The stitching and the checks read them from the netlist's scan ports, and a change of either needs no script change. The first scan count, from the synthesized RTL of both levels, is:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - reset flops behind a scan mux
     - flops
     - at ``S`` = 64, ``T`` = 5
     - at ``S`` = 96, ``T`` = 7
   * - ``fit_part``
     - 4,313
     - 4,296
     - 8,609
     - segments of 134 to 135, chains of 1,072 to 1,080
     - segments of 89 to 90, chains of 712 to 720
   * - ``fit_top``
     - 52
     - 5,082
     - 5,134
     - chains of 1,026 to 1,027
     - chains of 733 to 734

The plan's values of 64 and 5 give chains above 800, so ``S`` must be raised to 96 and ``T`` to 7. All chains are then between 712 and 734 flops, within 3% of each other, and a partition has room for 9,600 flops before ``S`` must grow again.

Scan cells
^^^^^^^^^^

Synthesis maps plain flops to ``DFFHQN``, and the scan swap after the floorplan replaces each by the ``SDFH`` of the same drive and threshold, with SE on ``scan_en``. ASAP7 has no scan flop with an asynchronous set or reset, so a flop with a reset keeps its ``DFFASRHQNx1`` and gets an ``AO22x1`` in front of D: A1 is the functional data, A2 ``scan_en_n`` from one inverter, B1 the scan input and B2 ``scan_en``. The mux costs about 0.13 um2 for each of the 4,296 reset flops of a partition, and one gate delay on their data paths. The tester holds both resets released during shift, so these flops shift like the others.

Every clock gate takes ``scan_en`` as its test enable and passes the clock while shifting. In capture the gates work as in function and are tested with the rest.

``SDFHx1`` and ``DFFASRHQNx1`` have only an inverted output. Each flop therefore inverts the shifted bit, and a chain with an odd number of flops delivers the inverse of what entered it. The partition chains hold eight equal segments and never invert. A top chain inverts when its length is odd.

Order and stitching
^^^^^^^^^^^^^^^^^^^

Chains are stitched by location after global placement (the placement hook ``flow/common/scan_stitch.tcl``). The flops are cut by height into one band for each chain, and each band is chained from west to east, from the scan input pins on the west edge to the scan output pins on the east edge. The cut falls at equal counts, so segments differ by one flop at most, or two where a cut moves past a synchronizer.

No chain ends on the first stage of a synchronizer. A chain end drives a long wire to the next partition or to a pin, and the first stage of a ``sync_2ff`` or ``reset_sync`` must drive only its second stage to keep its resolution time. The stitching therefore keeps every first stage directly ahead of the flop that it feeds, whose scan input is then the only other load of the first stage. The first stages are found by the name ``stage1`` on the flop or on its output net, and the script stops if a chain would still end on one.

Lockup latches
^^^^^^^^^^^^^^

Each partition segment ends in a ``DLLx1`` before its ``scan_out`` port, clocked by the clock of the segment's last flop. The latch is open while the clock is low, so it passes the last flop's new value half a cycle after the rising edge and holds it through the next rising edge. The next partition's first flop thus sees half a shift cycle of hold margin whatever the clock arrivals at the two levels. The latch adds no cycle to the chain and is not counted as one of its flops. The top's own chains run from pin to pin and have no lockup latch.

Clocks and resets in shift
^^^^^^^^^^^^^^^^^^^^^^^^^^

``test_mode`` is set before the resets are released and stays high for the whole test. Each level's ``clock_mux`` then puts the ring-domain flops on ``core_clk``, so every chain shifts on one clock. Each ``reset_sync`` passes its reset pin straight through, and the tester holds ``core_rst_n`` and ``ring_rst_n`` high. The synchronizer flops stay on the chains and shift the pattern like any other flop, without ever driving a reset (design review, fault 9).

Checks
------

Scan shift simulation
^^^^^^^^^^^^^^^^^^^^^

``scripts/scan_shift.sh`` shifts a pattern through every chain of a level's final netlist in Icarus, with the kit's cell models and the project's SRAM models:

.. code-block:: sh

   scripts/scan_shift.sh fit_part
   scripts/scan_shift.sh fit_top

Without further arguments it reads ``6_final.v`` of the level's flow results (for the top, the top's and the partition's). Other netlists can be named after the level. ``make scan-shift`` runs both levels and the two broken partition runs on the netlists in ``VERIF_PART_NETLIST`` and ``VERIF_TOP_NETLIST``, by default the final ones. ``make placed-netlists`` writes the netlists of the placed databases to ``build/verif/placed`` for use before routing. The script works as follows:

- It follows every chain of the netlist from ``scan_in[k]`` to ``scan_out[k]`` through scan inputs, scan muxes, buffers, inverters and lockup latches, and into the partitions' own chains (``tests/scan/scan_chains.tcl``). Timing repair may put buffers between a scan mux and its flop and swap the two inputs of the mux's scan pair, so the trace follows buffers and inverters there too and takes the chain on either input. It fails if a chain forks, breaks, holds no flop, or if any flop is on no chain, and writes each chain's length and inversion.
- It counts the flops of the reset synchronizers (``stage1`` and ``stage2`` of every ``reset_sync``) on the chains and fails unless every one is there. The shift then passes ``0011 0101`` through each of them, which is the case of design review fault 9, while the tester holds both resets released and ``test_mode`` keeps the synchronizer outputs on the reset pins.
- The testbench (``tests/scan/scan_shift_tb.sv``) holds ``test_mode`` and ``scan_en`` high, both resets released and every other input low, and clocks ``core_clk`` at 10 ns. It shifts ``0011 0101`` followed by a 16-bit LFSR sequence into every chain, for the longest chain's length plus 72 cycles.
- From cycle ``L`` of a chain of length ``L`` on, every bit at ``scan_out`` is compared with the bit that entered ``L`` cycles before, inverted where the chain inverts. Starting from unknown flops, a chain that is one flop too long or too short, loses a bit or never clears its unknown values fails.

The script then holds the lengths to the specification's limit of 800 flops a chain, all within 10% of the longest. On ``fit_part`` the limit is 100 flops a segment, an eighth of a chain, with the same balance. The check fails on a mismatch, a missing netlist, a chain of no flops, a compile error, a timeout or a length beyond these limits. The kit's cell models have no delay. The script gives flop and latch outputs 10 ps in a run-time copy of the models, because a flop behind a clock buffer would otherwise capture its neighbour's new value in the same time step.

Two broken runs show that the bypasses of design review fault 9 are needed. Each passes only if the simulation reaches its summary line with mismatches, so a compile error, a crash or a timeout of a broken run fails the script as well.

- ``scripts/scan_shift.sh --broken LEVEL`` runs the same netlist with ``test_mode`` held low, which removes both bypasses. The shifted pattern then reaches the resets through the synchronizers and the ring domain stays on ``ring_clk``, so the run must fail. The ring domain alone would make it fail, so this run does not show that the reset bypass is needed.
- ``scripts/scan_shift.sh --broken-reset LEVEL`` removes the reset bypass alone. ``test_mode`` stays high, so the ring domain shifts on ``core_clk`` as in the passing run. In a run-time copy of the netlists, the script walks back from every ``core_rst_sync_n`` and ``ring_rst_sync_n`` net through the output mux of its ``reset_sync`` and ties each input that comes from the ``test_mode`` buffers low. Each synchronized reset then follows its ``stage2`` flop, and the shifted pattern resets the flops behind it. The script fails if it finds none of these nets, or one whose mux has no such input, and it prints the number of tied pins for each net.

Four-state reset simulation
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/reset_xcheck.sh`` simulates ``fit_top`` in Icarus from power-up with all flops unknown. Given netlists (the top's, then the partition's), it simulates them with the kit's cell models, and ``make reset-xcheck`` does so on the final netlists in ``VERIF_TOP_NETLIST`` and ``VERIF_PART_NETLIST``. Without netlists it simulates the RTL. Icarus does not read every construct of the RTL, so yosys elaborates it first and writes it back as plain Verilog. Registers keep their asynchronous resets, and a register without a reset starts unknown. The testbench (``tests/xcheck/reset_xcheck_tb.sv``) runs in ``func`` with every input idle and the lanes ready:

- both resets asserted shortly after power-up and released after about 30 ns (core) and 40 ns (ring), then 40 core cycles
- a core reset alone for 8 cycles, then 40 cycles
- a ring reset alone for two ring cycles, then six ring cycles

From two core cycles after the first assertion to the end, the control outputs ``desc_ready``, ``req_valid``, ``resp_credit``, ``lane_valid``, ``ring_out_valid``, ``bist_done`` and ``bist_fail`` are sampled every core cycle, and any unknown bit fails the check.

``scripts/reset_xcheck.sh --broken`` gives the registers of ``desc_steer`` an active-high reset, as if the unit's reset were wired with the wrong polarity. ``desc_ready`` is then unknown while the core is in reset, so the run must fail. On netlists the broken run never asserts ``core_rst_n`` in its first phase, so the core flops and the control outputs stay unknown. The script passes only if the simulation reaches its summary line with unknown samples.

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - check
     - netlist or design
     - result
     - time
   * - reset xcheck
     - RTL of ``fit_top``
     - pass, 184 samples, none unknown
     - about 3.5 minutes, most of it in the Icarus compile
   * - reset xcheck, broken
     - RTL of ``fit_top``, ``desc_steer`` reset inverted
     - fails as it must, 25 unknown samples
     - about 4 minutes
   * - reset xcheck
     - placed netlists of ``fit_top`` and ``fit_part``
     - pass, 184 samples, none unknown
     - 2.5 minutes
   * - reset xcheck, broken
     - the same netlists, no core reset in the first phase
     - fails as it must, 72 unknown samples
     - 2.5 minutes
   * - scan shift, ``fit_part``
     - placed netlist (``S`` = 96)
     - pass, 96 chains of 84 to 85, all 8,098 flops on chains, 4 of 4 reset synchronizer flops, 7,070 bits compared
     - 41 seconds
   * - scan shift, ``fit_part``, broken
     - the same netlist, ``test_mode`` low
     - fails as it must, 4,084 mismatches
     - 41 seconds
   * - scan shift, ``fit_top``
     - placed netlists of ``fit_top`` (``T`` = 7) and ``fit_part`` in all eight places
     - pass, 103 chains of 672 to 737 flops (within 8.8% of the longest), all 69,942 flops on chains, 32 of 32 reset synchronizer flops, 13,488 bits compared
     - 18 minutes

   * - scan shift, ``fit_part``
     - final netlist of record 010 (routed partition, ``S`` = 96)
     - pass, 96 chains of 90 to 91, all 8,649 flops on chains, 4 of 4 reset synchronizer flops, 7,095 bits compared
     - 57 seconds
   * - scan shift, ``fit_part``, broken
     - the same netlist, ``test_mode`` low
     - fails as it must, 2,995 mismatches
     - 60 seconds
   * - scan shift, ``fit_part``, broken reset
     - the same netlist, ``test_mode`` tied low on the 4 pins of the two reset muxes
     - fails as it must, 2,561 mismatches
     - 35 seconds

   * - reset xcheck
     - placed netlist of ``fit_top`` and final netlist of ``fit_part`` (record 010)
     - pass, 184 samples, none unknown
     - about 2 minutes
   * - reset xcheck, broken
     - the same netlists, no core reset in the first phase
     - fails as it must, 72 unknown samples
     - about 2 minutes
   * - scan shift, ``fit_top``
     - placed netlist of ``fit_top`` (``T`` = 7) and final netlist of ``fit_part`` (record 010) in all eight places
     - pass, 103 chains of 720 to 737 flops (within 2.3% of the longest), all 74,350 flops on chains, 32 of 32 reset synchronizer flops, 9,080 bits compared
     - 17 minutes
   * - scan shift, ``fit_top``, broken
     - the same netlists, ``test_mode`` low
     - fails as it must, 7,038 mismatches
     - 10 minutes
   * - scan shift, ``fit_top``, broken reset
     - the same netlists, ``test_mode`` tied low on the 4 reset mux pins of the top and the 4 of the partition
     - fails as it must, 3,983 mismatches
     - 9 minutes

The placed netlists are written from the placed databases by ``make placed-netlists``. The last five runs read the routed partition of record 010 (104 x 208 um) in every place, with the top as placed before its clock tree around the 105 x 210 um abstract. The partition's ports, its 96 scan segments among them, are the same in both. The top's routed netlist has not been simulated.
