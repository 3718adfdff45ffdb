Top rebuilt on the routed partition's views
============================================

Run top-6: ``make final-top`` on the top flow of commit 663bbf5, with the routed partition of record 012 and its views (LEF and Liberty of ``6_final``, each corner written in its own session), synthesis to placement on four threads and clock tree to GDS on eight. Top-5 (record 013) had read the partition's clock-tree views, whose clock latency is not the routed partition's.

Changes against top-5:

- The partition's routed views (above).
- Synthesis names every flop after its register, as the partition's does, so the crossing list and the proofs name the RTL's registers.
- The response buffer's entries and the lane merge's registers keep their enable muxes instead of clock gates (30 gates remain of 54). Their enables come from ``resp_tag`` and ``lane_ready`` in the same cycle, and a gate checks its enable at its own clock pin, ahead of its registers by the gate and its tree: those enables missed setup by up to 102 ps in top-5's sign-off.
- Clock gates are cloned into runs of at most 24 registers and 40 um along the strip (56 clones), where top-5 cloned only gates of more than 72 registers; one uncloned gate spread over 145 um broke the clock slew limit on five pins there.
- The flow SDC keeps the hold check from ``scan_en`` and the ring ports' hold on ``core_clk``, so that repair sees the shift hold misses of top-5.
- The top's ``func`` and ``bist`` constraints cut the partition views' ``core_clk`` arcs at the ring ports (the -188 ps path of top-5), with the ring port check of the own scripts behind the cut.
- Slew and capacitance are repaired with margins of 20% and 10%, and once more after timing repair at global route, which no longer removes buffers.
- Setup repair aims 20 ps past zero.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - TNS
     - hold WNS (fast)
     - other
   * - synthesis
     -
     -
     -
     - 18,908 cells (12,955 in top-5, the difference being the enable muxes), 101,278 um2 with the partitions' area
   * - clock tree and repair
     - -23.9 ps
     - -6,559 ps
     - +15.0 ps
     - strip groups 981 to 1,091 ps and partition registers 1,073 to 1,076 ps after 279 pads (slow corner, placement parasitics); 753 hold buffers (6,172 in top-5)
   * - global route and repair
     - -69.2 ps
     -
     - -50.0 ps
     - 0 overflow; hold repair met 2,950 endpoints short of its margin and stopped at -50 ps on ``u_resp_fanout.older[1]`` after 36 minutes; the slew repair after it found 229 misses and left none
   * - detailed route, finish
     - -81.3 ps (``u_part7/resp_data[53]``)
     - -32,990.5 ps
     - -35.8 ps
     - 0 violations (17,160, 2,067, 1,345, 34, 0 over five passes, 57 minutes); 202,597 instances with fill, 11,689 of them repair buffers; 65 slew misses, worst 385 ps (top-5: 308, worst 728 ps); ``core_clk`` latency 1,016 to 1,340 ps over the top's registers at the slow corner

The stages took 19 s (synthesis), 104 s (floorplan), 185 s (global placement), 722 s (clock tree), 2,507 s (global route, 2,189 s of it in timing repair) and 3,402 s (detailed route), then 291 s to finish and GDS.

Setup at global route came out worse than after the tree, and hold repair there spent half an hour on the response buffer. The global-route parasitics moved the top's clock about 200 ps later than the clock-tree step's estimate (``set_wire_rc -clock`` on M5), and the strip's registers spread to 1,016 to 1,340 ps after routing, against 981 to 1,091 ps at the balance step. Every port path is timed from a reference register picked at the mean arrival, with no clock path in common with its far end, so the 5% derates open about 130 ps of that latency between launch and capture, at both corners. The response buffer's inputs then need delay for hold at the fast corner and have none to spare for setup at the slow one.

The picture ``fit_top_routed.png`` beside this record shows this run. The response buffer's 2,144 entry registers sit under ``u_part1`` to ``u_part3``, near the response pins in the west third of the south edge, and the response broadcast from there reaches ``u_part7`` over 400 to 700 um of strip (80% of the entry registers stand between x = 205 and 379 um).

ECO trial
---------

A repair round on the routed database of top-5 (slew, setup and hold with parasitics extracted from its wires, only new and resized cells moved, their nets' wires destroyed) did not finish. With the flow's guides kept on every net, the detailed router routed each net again beside its own wires and stood at 680,000 violations after 30% of its first pass; with guides kept only on the 1,935 nets to route again it stood at 152,400 after 10% (the moved cells sit under wires of nets that may no longer be rerouted). With ten nets destroyed and nothing else changed, it needed six minutes for each 10% of its first pass on four threads. No ECO stage is in the flow yet.

Sign-off
--------

First run: ``signoff run signoff/fit_top.toml --record`` (whole) on top-6 at commit c907c16 (constraints) and 663bbf5 (flow), run alone on the machine, 35 minutes. It ended ``SIGNOFF FAIL`` with 21 checks passing, among them ``drc``, ``lvs``, ``rtl``, ``equiv``, ``gatesim``, ``ir`` and ``routing``:

- ``crossings``, ``clocks`` and ``electrical`` failed only because their pending rows for unlisted crossings, clock slew and capacitance had nothing left to cover: the crossing list passes all 18 of its items, the clock slew limit holds on every top clock pin, and no capacitance limit is broken.
- ``constrained`` failed on the cut of the partition views' ``core_clk`` arcs at the ring ports (a full false path removes a crossing's bound), and ``exceptions`` on the cut of the ring inputs, which the routed views give no ``core_clk`` arc. Commit 7b8f0f2 bounds the pairs from the partitions' ``core_clk`` pins to ``ring_clk`` by one ring period instead; ``--only constrained,exceptions`` on top-6 then passes both.
- Open: ``slack`` (setup -83.5 ps in ``func`` from ``resp_tag[6]`` into the response buffer's entries, 2,529 endpoints; -81.3 ps in ``bist`` on the response broadcast into ``u_part7``; hold -14.3 ps at the fast corner on ``u_resp_fanout.older[1]``; output hold -7.6 ps on three ring ports in ``shift``), ``mutants`` and ``levels`` (the partition is ``OPEN``).

Against top-5: the -188 ps ring path and the clock-gate enables are gone, the shift hold misses from ``scan_en`` (-76 ps) are gone, slew misses fell from 304 pins to 65 and capacitance misses from 2 to none, and five clock-slew pins and 590 unlisted crossings are gone. Setup WNS moved from -188 ps to -83.5 ps but now misses on 2,529 endpoints, most of them the response buffer's entry inputs, where top-5 missed on 152.

Second run: ``signoff run signoff/fit_top.toml --record`` (whole) on the same layout at commit 7b8f0f2, run alone, about 40 minutes (``drc`` 2,202 s). It ends ``SIGNOFF OPEN``: 25 checks pass, among them ``drc``, ``lvs``, ``rtl``, ``equiv``, ``gatesim``, ``crossings`` (18 items), ``clocks``, ``constrained``, ``exceptions``, ``routing`` and ``ir``; open under signoff/pending: ``slack`` and ``electrical`` with the figures above, ``mutants`` (24 of 30) and ``levels`` (the partition is ``OPEN``). Its figures are in runs/signoff.csv.

Not run on top-6: the own scripts on its sign-off exports (flat timing, chains, SLVT share, floorplan of the final top) and the scan shift simulation on its final netlist; their last figures are those of record 013, on top-5.
