Partition port budgets
======================

Every partition port that carries data is registered on both sides of the boundary. Each partition output is driven by a flop, each input goes to a flop through a few gates, and the top registers every partition link in the strip, on its north side right under the partition's south edge. A path that crosses the boundary therefore has one flop, some wire and a few gates on each side, and the budget shares the period between the two sides.

We give each side half of the period. The external delay of every port is half the period of its clock, counted from the mean clock arrival at the port registers (``at_mean_arrival``), so the partition keeps half a period less the setup uncertainty for its own half of the path.

Geometry
--------

The numbers follow the top's first outline: partitions in a row with 10 um channels, and the top's strip, 48 um high, below the row. The measured partition outline (109 x 216 um, in the outline note) changes none of the distances below, since the link logic stays in the south band.

- The wide links leave the partition on its south edge, straight into the strip. The top's register for a partition link stands at most about 20 um below the pin and at most about 40 um to either side of it, where the strip's rows under the partition are. That is about 60 um of wire with one repeater.
- Inside the partition, the link logic (``desc_intake``, the landing buffer, ``out_pack`` and the request queue) is placed in the south band. A port flop is at most about 40 um from its pin along the edge and about 30 um up from it.
- The ring enters on the west edge and leaves on the east edge in the south band. Between two partitions it crosses a 10 um channel, so ``ring_out`` of one partition faces ``ring_in`` of the next at the same height. The scan segments cross the channels the same way.

At the slow corner (SS, 0.63 V, 100 C) a flop's clock-to-output is about 50 ps, its setup about 25 ps, a gate 20 to 30 ps, and 60 um of buffered M4 or M5 about 40 ps. Either side of a core link needs about 150 ps, against the 590 ps that half of the period less the setup uncertainty leaves it.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - input or output delay, max
     - min
     - partition's share
   * - ``desc_valid``, ``desc_data``, ``req_ready``, ``resp_valid``, ``resp_tag``, ``resp_data``, ``lane_ready``
     - in
     - ``core_clk``
     - 625 ps
     - 0 ps
     - 590 ps to the flop's setup
   * - ``desc_ready``, ``req_valid``, ``req_addr``, ``req_tag``, ``resp_ready``, ``lane_valid``, ``lane_data``
     - out
     - ``core_clk``
     - 625 ps
     - 0 ps
     - 590 ps from the clock
   * - ``bist_mode``, ``bist_valid``, ``bist_op``, ``bist_addr``, ``bist_invert``, ``bist_checker``, ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - ``core_clk`` (10 ns in ``shift``)
     - half the period
     - 0 ps
     - half the period less 35 ps
   * - ``bist_fail``, ``scan_out``
     - out
     - ``core_clk`` (10 ns in ``shift``)
     - half the period
     - 0 ps
     - half the period less 35 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``, ``core_clk`` in ``shift``
     - 5 ns
     - 0 ps
     - 4.97 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``, ``core_clk`` in ``shift``
     - 5 ns
     - 0 ps
     - 4.97 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - none
     - bounded by 1.25 ns
     -
     - the whole bound

The minimum delays are 0 ps on both sides. An input then holds for the partition's own flop with no help from the top's clock-to-output (about 20 ps at the fast corner), and an output needs only the 8 ps hold uncertainty from its flop. Both sides keep their hold margin whatever the other does.

Drivers and loads
-----------------

Every input is driven by a ``BUFx4_ASAP7_75t_R``, as the top's repeater or register output would drive it, and every output carries 5 fF, which is about 20 um of wire and one flop input.

Resets and crossings
--------------------

The resets are asynchronous and are released through each domain's ``reset_sync``. Their ports carry no budget, only a bound of one core period (``set_max_delay -ignore_clock_latency``) with the hold check dropped, so the tree that fans them out, and the ``test_mode`` bypass behind it, stay timed.

Inside the partition ``core_clk`` and ``ring_clk`` meet only at the ring node's handshake. Each crossing is bounded to one core period in the same way. In ``shift`` the ring registers run on ``core_clk``, so the ring ports and the ring-to-core paths are timed there as ordinary synchronous paths, for setup and hold at both corners.

Checks
------

The integration check compares both levels flat. A pair of budgets across the boundary is consistent when the two shares and the wire between them fit in one period less the setup uncertainty, which holds for every row above with more than 400 ps to spare on the core links.
