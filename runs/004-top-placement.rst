Top, first placement
====================

Run: ``make synth-top floorplan-top place-top`` at commit 0a33d14, with the partition read through an abstract and timing views written from the partition's global placement of the first RTL (record 001), patched to 96 scan segments. Four threads.

The top synthesized to 21,218 cells without clock gates and 12,247 with them (54 gates), against the plan's 14,000. At placement it holds 28,209 cells, of which 5,085 are ties, 6,384 buffers and 5,082 scan muxes in front of reset flops, in 43,180 um2 of strip rows (9.6%).

The first real run missed by 167 ps: ``test_mode`` reached the partitions' ``test_mode`` pin, whose timing view carries 751 ps of setup, under the flow SDC's 1.25 ns bound. The static test controls are bounded at 5 ns in the flow SDC (they change only in reset), and the run then met timing:

.. code-block:: text

   scan_in[101] -> first flop of a top chain      +53.5 ps
   resp_tag[6]  -> response buffer clock gate      +71.7 ps
   req_ready    -> arbiter                          about +80 ps
   hold (ideal clocks)                              +6.6 ps

A global route of this placement found no overflow in the strip (M4 at 26%, M6 at 20%). All 1,390 overflowing routing cells lay over the partitions' west and east edges, where the ring and scan pins stood 96 nm apart on M4. The partition's side pins were spread to every eighth M4 track (commit e59a990). ``signoff run --early`` on this placement passed lock, placement, constrained, exceptions and sdc.

Not run: the clock tree, hold repair, flat timing across both levels and the IR drop check. The OpenROAD grid analysis with 33 mW a partition and 40 um bumps gave 0.53% of drop per rail, an estimate only.
