Partition, pipelining and area pass
===================================

Runs: ``make synth-part place-part`` after each RTL change, ending at commit 124eead (``CONTEXTS`` = 8), slow corner, ideal clocks.

What changed in the RTL:

- Holds and releases reach the slot table one cycle after the read, and slots are freed from registered bits, so no path crosses from ``level_seq`` to ``crd_reader`` and back in one cycle.
- Reserve and free counts and the level fields that the walker reads are registered a cycle ahead.
- The dense position is counted instead of multiplied on the walk path, and the coordinate address steps in two halves.
- Slot tags narrow from 40 to 28 bits, exact while the level registers stand, with a stale bit for slots left from an earlier configuration.
- Only control state keeps an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - figure
     - record 001
     - this run
   * - cells at synthesis
     - 59,046
     - 50,699
   * - flops, with reset
     - 8,609, 4,296
     - 8,434, 1,194
   * - WNS at global placement, register paths
     - -1,749 ps
     - +21 ps
   * - WNS after placement, register paths
     -
     - +18 ps
   * - WNS after placement, all paths
     -
     - -173 ps, TNS -10,153 ps
   * - worst SRAM pin slack, ``func``
     -
     - 537 ps

All of the remaining negative slack was on 81 paths from the scan lockup latches to ``scan_out``, which the one-mode flow SDC timed at 1.25 ns. Chains shift at 10 ns, so the flow SDC now gives the scan ports no external delay, and the ``shift`` constraints time them.

Cell counts at three values of ``CONTEXTS`` (same RTL):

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

Not done in this run: the clock tree and hold repair, and a check of the partition's placement legality, whose flow check read an empty result from ``check_placement`` as a failure (fixed in commit 0366946).
