Top at 874.9 x 250.16 um
========================

Run: ``make views-part place-top check-floorplan-top`` at commit a61847b, on the partition views written from the 100 x 200 um placement (record 006), one corner a session. Four threads; placement 7 minutes.

.. code-block:: text

   12955 9.08E+04 cells          (eight of them the partitions)
   scan stitch: 5158 flops on 7 chains from scan port 96, 736 to 737 flops
   worst slack max 25.97
   tns max 0.00
   outline 874.90 x 250.16 um (3.50:1), strip 45.6 um, cells 4202.5 um2 in 39823.5 um2 of rows (10.6%)
   check_floorplan: top floorplan passes

The top follows the smaller partition with 10.016 um channels and keeps its strip. Its own logic synthesizes to 12,947 cells against the plan's 14,000, and placement brings it to 31,752 with ties, buffers, taps and the scan muxes of its 5,082 reset flops. Timing at placement has 26 ps to spare under the flow SDC, with the partitions timed through their placement views.

The top chains (736 to 737 flops) and the partition chains (eight segments of 84 to 85, so 672 to 680) are within 8.8% of each other and under 800.

Not run: clock tree, routing, flat timing across both levels, IR drop.
