Top floorplan
=============

The top is a row of eight partitions along its north edge, ``u_part0`` at the west end and ``u_part7`` at the east end, above a strip of standard cells along the south edge. Every wide link enters and leaves on the south edge, under the strip. The strip holds the top's own logic: the descriptor steering, the refill arbiter, the response buffer and broadcast, the lane registers, the head of the ring and the BIST controller. The channels between the partitions hold no cells and carry only the ring hops, the scan segments and the supply straps.

Outline
-------

The outline follows from the partition's outline (109 x 216 um, from the partition outline note), the channel width and the strip height.

- Partition origins sit on a 0.576 um grid in x, a multiple of every vertical pitch (M3, M5, M7), and on a 0.192 um grid in y, a multiple of the M4 and M6 pitches. The partition's own tracks and pins then lie on the top's tracks.
- The channel is 10 um, rounded up to the grid, which gives a partition pitch of 119.232 um and a channel of 10.232 um, against the limit of 12 um. The row is 7 x 119.232 + 109 = 943.62 um wide.
- An edge margin of about 2.4 um on each side takes the west and east pins. The die is 948.4 um wide.
- The strip is 48 um high (see below). With a 1.08 um margin at the south edge, the 2 um row keep-out under the partitions and a 1.02 um margin at the north edge, the die is 266.16 um high.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 948.4 x 266.16 um (3.56:1)
   * - core
     - (1.026, 1.08) to (947.322, 265.14) um
   * - partition row
     - x from 2.304 um at a pitch of 119.232 um, y from 48.96 to 264.96 um
   * - channels
     - 10.232 um
   * - strip rows
     - 169 rows from 1.08 to 46.71 um (45.6 um)
   * - strip area
     - about 43,000 um2

Every number above is set in the flow configuration (die and core) or computed by the floorplan script from the partition's abstract (origins and pitch). The script stops if the row does not fit the core, if the strip comes out below 45 um, or if a channel comes out above 12 um. The floorplan check (``make check-floorplan-top``) holds the placed top to the same outline, the pin sides and order, the row and the routing layers.

Strip height
------------

The strip is sized by its horizontal wires, not by its cells. At the worst vertical cut, near the middle of the row, it carries:

- the response broadcast, 256 data bits with the tag and the valids, about 270 wires
- the descriptor broadcast, 128 bits with the valids, about 135 wires
- half of the lane bus on its way to the field groups, about 280 of 560 wires
- the request bus of each half of the row, about 2 x 58 wires
- the BIST commands and the ring return, about 60 wires

That is about 860 wires, or about 900 with the handshakes. The strip routes them on M4 (48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um). M2 is left to the cells, and the supply via stacks between the M2 rails and the M7 straps block part of the M4 and M6 tracks at every strap. With half of the M4 and M6 tracks counted as usable for long wires, 900 wires need 900 / (0.5 x 36.4) = 49 um, so we use 48 um.

A global route of the first placed top (before the clock tree) found no overflow in the strip, with M4 at 26% and M6 at 20% of their capacity over the whole die. Its 1,390 overflowed routing cells all lie over the partitions and at the die's west and east edges, where the ring and chain pins of a partition stand 96 nm apart on M4 and the router has no room beside the partition's blockage.

The top's own cells need far less than this area. At first synthesis the strip logic is about 2,600 um2 of cells in 43,000 um2 of rows, about 6% before the scan swap, the tie cells, the taps and repair. The placement density is set to 0.45 so that the registers spread along the buses they serve.

Pins
----

The pins are placed by script, in the pin order of the intersect unit and the fabric, so the order is exact and repeatable.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer and pitch
   * - south, west to east
     - ``desc_valid``, ``desc_data``, ``desc_ready``, ``req_valid``, ``req_addr``, ``req_tag``, ``req_ready``, ``resp_valid``, ``resp_tag``, ``resp_data``, ``resp_credit``, then ``lane_valid``, ``lane_ready``, ``lane_kind``, ``lane_level``, ``lane_crd``, ``lane_ref``, each with bit 0 (lane 0) to the west
     - M5, 1,022 pins at 0.912 um
   * - west, facing the strip, south to north
     - ``ring_out_valid``, ``ring_out_data``, ``ring_in_valid``, ``ring_in_data``, ``core_rst_n``, ``ring_rst_n``, ``core_clk``, ``ring_clk``, ``test_mode``, ``scan_en``, ``bist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``, then ``scan_in`` of the top's own chains (from index S)
     - M4, spread evenly over the strip's height
   * - west, facing ``u_part0``
     - ``scan_in[0]`` to ``scan_in[S-1]``, each level with the partition's ``scan_in`` pin of the same index
     - the partition pin's layer
   * - east, facing the strip
     - ``scan_out`` of the top's own chains (from index S)
     - M4
   * - east, facing ``u_part7``
     - ``scan_out[0]`` to ``scan_out[S-1]``, level with the partition's ``scan_out`` pins
     - the partition pin's layer

S is the number of chain segments in a partition. The script counts it from the partition's abstract and the top's chains from its own ports, so a change of S or T needs no edit.

The partition chains therefore enter and leave in straight wires across the 2.3 um edge margins. The ring enters the top's node in the strip, runs through the partitions west to east across the channels, and returns along the strip to the west edge.

Power grid
----------

The top's grid has M7 straps over the whole core, M8 and M9 straps for power only, and the M1 and M2 rails of the strip's rows.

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

VSS straps lie 4 um beside the VDD straps of the same layer. The M7 straps cross the partitions' M6 supply pins (at a 5.4 um pitch) and join them with V6 arrays at a cut pitch of 78 nm, since the default of 66 nm breaks the V6 spacing rule. V8 arrays use a cut pitch of 114 nm for the same reason. In the strip, via stacks join the M2 rails to the M7 straps.

The top is fed like the chip around it. Each rail has bumps on a 40 um pitch, and the VSS bumps are offset from the VDD bumps by 20 um in both directions. Every bump sits on a 16 um pad over the M9 straps of its own rail. Sign-off takes the bumps as source points on those straps: three straps under each pad, at three heights across it. The list is generated from the floorplan by ``make power-sources-top`` and committed with its generator.

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns (x)
     - bump rows (y)
     - bumps
   * - VDD
     - 25 to 905 um
     - 23 to 223 um
     - 138
   * - VSS
     - 45 to 925 um
     - 43 to 243 um
     - 138

IR drop
^^^^^^^

The static drop limit of 2% per rail is shared between the levels, since their drops add: 0.5% inside a partition and 1.5% in the top, which is 10.5 mV at the typical 0.7 V.

At the plan's 300 mW each rail carries about 430 mA, or 3.1 mA a bump. The M8 and M9 straps form a mesh of about 2 ohm per square in each direction (0.4 ohm per square, 1.6 um wide every 8 um). For a square array of 40 um with a pad of 16 um, the drop from a pad to the point midway between bumps is about R I / (2 pi) (ln(a / 2r) + 0.5), about 1.4 mV or 0.2%. The M7 straps and the V6 arrays into the partitions add to that.

As a check we ran OpenROAD's grid analysis on the placed top, with each partition as a 33 mW load on its M6 pins (264 mW in all), the strip's cells at their own estimated power, and bumps every 40 um. It gave a worst drop of 3.7 mV (0.53%) on each rail, at the centre of a partition. Both figures are estimates from the plan's power and the platform's layer resistances. The figure that counts is sign-off's, on the routed top with the partitions' own grids and the committed source points.

Placement
---------

Cells are placed only in the strip. The rows above the strip are removed before the taps go in, because rows in a 10 um channel would be shorter than the 14 um that a tap needs beside a macro, and the channels are kept for the wires between neighbours. Taps stand every 25 um in a checkerboard, inside the kit's 30 um.

The flops are swapped for scan flops after the floorplan, and the top's own chains are stitched by location after global placement, west to east in bands of the strip (seven chains of 733 or 734 flops at first placement).

Placement is timing driven at both corners. The routability mode is off: the strip's height already provides for its wires, and congestion is judged by the global router at the routing stage. After the placer's own buffering, one bounded pass of setup repair runs on the placed design with ideal clocks. Hold waits for the clock tree.
