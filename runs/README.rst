Runs
====

One row for each run that decided something. Times are slow-corner setup with ideal clocks and placement parasitics unless a row says otherwise; hold is at the fast corner with ideal clocks, so it is not yet meaningful before the clock tree. Overflow is global-route overflow where a global route was made. The DRC column is the detailed router's count of violations left.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - part-1
     - before e1e728e
     - ``fit_part``
     - global placement
     - -1,749 ps
     - -1.56e6 ps
     -
     -
     -
     - 59,046 cells, 7,879 um2 cells
     - 001
   * - part-2
     - 124eead
     - ``fit_part``
     - placement
     - +18 ps registers, -173 ps all (scan ports)
     - -10,153 ps
     -
     -
     -
     - 50,699 cells
     - 002
   * - top-1
     - 0a33d14
     - ``fit_top``
     - placement
     - +53.5 ps
     - 0
     - +6.6 ps
     - 1,390 gcells at the partition side pins
     -
     - 28,209 cells, 4,132 um2 cells, 9.6% of the strip
     - 004
   * - part-3
     - 0366946
     - ``fit_part``
     - placement
     - -69 ps flow, -245 ps func (scan ports)
     - -13,065 ps func
     - -4.9 ps func
     -
     -
     - 11,104 um2, 49%
     - 005
   * - part-4
     - 98c8a2f, checks at bb74f13
     - ``fit_part``
     - placement
     - func +3.0 ps, shift +802 ps, bist +3.0 ps
     - 0
     - func -5.4 ps
     -
     -
     - 7,234 um2 cells, 39.3% of free core
     - 005
   * - part-5
     - a61847b
     - ``fit_part``
     - placement
     - func +1.5 ps, shift +885 ps, bist +1.5 ps
     - 0
     - func -6.3 ps
     -
     -
     - 48,639 cells at synthesis, 7,305 um2 cells, 49.0% of free core
     - 006
   * - top-2
     - a61847b
     - ``fit_top``
     - placement
     - +26.0 ps (flow SDC)
     - 0
     -
     -
     -
     - 12,947 cells at synthesis, 4,203 um2 cells, 10.6% of the strip
     - 007
   * - part-6
     - 9be130f
     - ``fit_part``
     - GDS (flow reports, no sign-off run)
     - -21.3 ps (flow SDC, extracted)
     - -123.1 ps
     - +4.5 ps
     - 0
     - 4
     - 50,912 cells at synthesis, 61,013 routed, 8,564 um2 cells
     - 009
   * - part-7
     - 105e736
     - ``fit_part``
     - GDS and a whole ``signoff run``
     - -15.1 ps (sign-off, func and bist, slow)
     - -30.4 ps
     - +4.8 ps
     - 0
     - 0
     - 50,906 cells at synthesis, 61,483 routed, 8,551 um2 cells, 52.6% of free core
     - 010
   * - top-3
     - 3072212
     - ``fit_top``
     - global route, then detailed route
     - -102.9 ps (flow SDC, global route)
     - -472.3 ps
     - -51.4 ps
     - 0
     -
     - strip 911.2 x 260.1 um
     - 011
   * - top-4
     - c67fe49 and the grid change
     - ``fit_top``
     - detailed route, stopped after two passes
     - -135.7 ps (flow SDC, global route)
     -
     - -53.5 ps
     - 0
     - 2,356 after two passes
     - views of record 010
     - 013
   * - part-8
     - d76042f
     - ``fit_part``
     - GDS and a whole ``signoff run``
     - +21.9 ps (sign-off, func and bist, slow)
     - 0
     - +2.6 ps
     - 0
     - 0
     - 50,509 cells at synthesis, 60,472 routed, 8,553 um2 cells, 50.9% of free core
     - 012
   * - top-5
     - eb2b140
     - ``fit_top``
     - GDS and a whole ``signoff run``
     - -97.3 ps (flow final report, clock-gate enables)
     - -3,606.8 ps
     - -9.1 ps
     - 0
     - 0
     - 12,955 cells at synthesis, 36,887 routed (top cells), die 911.2 x 260.1 um
     - 013
   * - top-6
     - 663bbf5
     - ``fit_top``
     - GDS and two whole ``signoff run``
     - -81.3 ps (flow final report, response broadcast into ``u_part7``)
     - -32,990.5 ps
     - -35.8 ps
     - 0
     - 0
     - 18,908 cells at synthesis, 41,092 routed (top cells), die 911.2 x 260.1 um
     - 014
   * - top-7a
     - c245948 (RTL, constraints and synthesis only)
     - ``fit_top``
     - global route
     - -79.2 ps (flow), -86.7 ps under the sign-off ``func`` constraints (``lane_ready`` into the lane registers)
     -
     - +15.0 ps
     - 0
     -
     - 21,392 cells at synthesis
     - 015
   * - top-7
     - c245948
     - ``fit_top``
     - GDS and a whole ``signoff run``
     - -62.6 ps (flow final report, ``u_desc_steer.offer_data[76]``)
     - -10,460.2 ps
     - -1.4 ps
     - 0
     - 0
     - 21,392 cells at synthesis, 42,261 routed (top cells), die 911.2 x 260.1 um
     - 015
   * - part-9
     - 7b8f0f2
     - ``fit_part``
     - GDS, views and a whole ``signoff run``
     - -3.7 ps (sign-off and flow final report, ``u_crd_reader/write_pointer[2]``, 4 endpoints)
     - -8.4 ps
     - +4.9 ps (sign-off)
     - 0
     - 0
     - 49,888 cells at synthesis, 60,833 routed, 51.1% utilization at 105 x 210 um
     - 016
   * - top-8a
     - e3d5f61 (on part-9's clock-tree views)
     - ``fit_top``
     - global route
     - +20.2 ps (flow), +9.3 ps under the sign-off ``func`` constraints (``u_desc_steer.offer_valid[0]``)
     - 0
     - +28.2 ps (sign-off constraints)
     - 0
     -
     - 20,803 cells at synthesis
     - 016
   * - top-8
     - b294158 (flow), ea5bb0e (RTL)
     - ``fit_top``
     - GDS, views and ``signoff run`` (every check, ``drc`` in a run of its own)
     - -59.7 ps (sign-off and flow final report, ``u_part7/desc_data[17]``, 26 endpoints)
     - -511 ps (sign-off)
     - +6.9 ps (sign-off)
     - 0
     - 0
     - 22,658 cells at synthesis, 46,342 routed (top cells), die 911.2 x 260.1 um
     - 016
   * - top-9
     - 802813e (flow), ea5bb0e (RTL), part-9 with views of 4a18fb4
     - ``fit_top``
     - GDS, views and ``signoff run`` (every check, ``drc`` in a run of its own)
     - -70.5 ps (sign-off and flow final report, ``u_part7/resp_data[15]``, 92 endpoints); flat timing -94.7 ps
     - -2,201 ps (sign-off)
     - +4.3 ps (sign-off); flat timing -10.6 ps at the slow corner on ring data into ``u_part0``
     - 0
     - 0
     - 22,658 cells at synthesis, 51,377 routed (top cells), 6,327 um2
     - 017
   * - part-10
     - 4f2d22a (flow), eafb878 (RTL), ECO stage of d8e3f02 (passed on unchanged)
     - ``fit_part``
     - GDS, views and two whole ``signoff run`` (the second ``--record``)
     - +35.2 ps (sign-off and flow final report)
     - 0
     - -0.9 ps (sign-off, ``u_crd0``'s write enable at the fast corner); +7.0 ps in the flow
     - 0
     - 0
     - 50,312 cells at synthesis, 60,804 routed, 8,515 um2
     - 018
   * - part-10 ECO
     - ECO stage of f459279 on part-10
     - ``fit_part``
     - ECO round (seven threshold swaps, no detailed route), views, two whole ``signoff run --record``; ``SIGNOFF PASS``
     - +35.2 ps (sign-off)
     - 0
     - +8.3 ps (sign-off, fast corner)
     - 0
     - 0
     - 60,804 cells, 8,515 um2
     - 019
   * - top-10
     - b4326b6 (flow), ECO stage of f459279, ea5bb0e (RTL)
     - ``fit_top``
     - GDS after two ECO rounds, views, sign-off without ``mutants``, ``drc`` alone, flat timing
     - +1.2 ps (sign-off); -57.0 ps before the ECO rounds; flat -32.4 ps in ``func`` and ``bist`` (record 020; record 019's ``func`` figure of -130.0 ps read another export); -40.3 ps on part-10's views written with the derates (record 020)
     - 0
     - +12.1 ps (sign-off); flat +26.4 ps (slow corner) and +10.9 ps (fast corner) in ``func`` (record 020)
     - 0
     - 0
     - 51,418 cells without taps and fill
     - 019, 020
   * - top-11
     - 17893b5 (flow), ECO stage of 65e8921, ea5bb0e (RTL), part-10's views mended by eab64ac from detailed route on
     - ``fit_top``
     - GDS after two ECO rounds; ``electrical`` passes and ``slack`` fails in sign-off probes; own scripts and flat ``func`` at the slow corner
     - -52.6 ps (``signoff --only electrical,slack`` and the flow); flat -52.1 ps in ``func``; -82.5 ps after round 1 (flat -68.3 ps), -125.6 ps before the rounds
     - 0
     - +14.6 ps (sign-off probe); +14.9 ps after round 1
     - 0
     - 0
     - 51,405 cells without taps and fill
     - 020
   * - top-11, round 3
     - ea0524b (third ECO round, rebuilt broadcast trees) on top-11's second round; sign-off on the files of 40c4a72
     - ``fit_top``
     - GDS after three ECO rounds; whole sign-off ``SIGNOFF PASS``; own scripts and flat timing in every mode and corner
     - +17.2 ps (sign-off); +19.3 ps on ``core_clk`` in the flow's report; flat +1.4 ps (``func``, ``bist``); a first try of the round without the resistance-aware route -65.8 ps
     - 0
     - +15.3 ps (sign-off); +13.3 ps in the flow's report
     - 0
     - 0
     - 47,244 cells without taps and fill
     - 021
   * - part-11
     - 6256105 (RTL repairs), flow of bb027c7, ECO stage of d6163dc
     - ``fit_part``
     - detailed route and finish; the ECO stage's first start stopped on DRT-1231
     - +2.9 ps (flow final report); +8.2 ps at global route
     - 0
     - -0.9 ps (flow final report), +3.9 ps on the ECO stage's estimates
     - 0
     - 0
     - 50,847 cells at synthesis, 8,792 um2 cells, 52.4% of the free core (over the 52% target)
     - 022
   * - part-11, ECO stage
     - ECO stage and shift session of 1b7143b on part-11; sign-off at f1d5596
     - ``fit_part``
     - GDS after 41 threshold swaps, no net changed; whole sign-off ``SIGNOFF PASS``; own scripts (utilization fails)
     - +10.7 ps (sign-off and the flow's final report); a first form with a buffer and pin swaps left 1,209 detailed-route violations after two passes and was stopped
     - 0
     - +7.1 ps (sign-off; -2.8 ps on the ring outputs in shift before the shift session), +6.0 ps in the flow's final report
     - 0
     - 0
     - 8,715.5 um2 cells in sign-off's count, 52.4% of the free core
     - 023
   * - top-12
     - f1d5596, on part-11's views
     - ``fit_top``
     - global route
     - +18.9 ps (flow report after the global route and its repairs); +23.8 ps after the clock tree
     - 0
     - +25.0 ps (flow report after the global route); +23.4 ps after the clock tree
     - 0
     -
     - 20,823 cells at synthesis
     - 023
   * - top-12, to the hand-off
     - da34773 (flow of f1d5596), from the detailed route on
     - ``fit_top``
     - GDS after three ECO rounds, views; whole sign-off ``SIGNOFF FAIL`` (``slack``, ``electrical``; ``mutants`` open); own scripts, scan shift and reset simulations pass
     - -57.6 ps in ``func`` and -30.5 ps in ``bist`` (sign-off), inside ``u_resp_fanout`` after the third round's rebuilt trees; -81.7, -49.4 and -41.2 ps in the flow's reports before the three rounds
     - -892.3 ps (sign-off, ``func``, 29 endpoints)
     - +14.6 ps (sign-off)
     - 0
     - 0
     - 45,563 cells without taps and fill, 6,348.6 um2 in sign-off's count
     - 024
   * - top-12, mended third round (trial)
     - c0df350, by hand on top-12's second round, six threads
     - ``fit_top``
     - the round's edits; stopped in its detailed route after DRT-1231 and a restart
     - +23.0 ps estimated (changed nets on placement estimates), the ring's return +76.1 ps
     -
     - +11.0 ps estimated
     -
     - 942 after two passes, before the restart
     - 327 trees rebuilt, 2,602 buffers
     - 024
   * - top-13, third round routed again in the same session (trial)
     - 7d8c3fb, by hand on a copy of top-12's second round, six threads
     - ``fit_top``
     - the round's edits and detailed route; DRT-1231 after two passes, then a route again in the same session that stopped improving at 916 violations
     - +23.0 ps estimated
     -
     - +11.0 ps estimated
     -
     - 916 after 65 passes of the second route
     - 327 trees rebuilt, 2,602 buffers
     - 025
   * - top-13, to the hand-off
     - ``eco1`` and ``eco2`` at 7d8c3fb (equal to top-12's), ``eco`` at 751036c, on part-11's views
     - ``fit_top``
     - GDS after three ECO rounds, the third routed in a new session after DRT-1231; views; whole sign-off ``SIGNOFF OPEN`` (``mutants`` open, every other check passing); own scripts pass but flat setup at the slow corner (-6.3 ps) and the partition's utilization; scan shift and reset simulations pass
     - +16.3 ps (flow's final report, ``ring_return_data[6]``); +17.4 ps in ``func`` and +17.6 ps in ``bist`` (sign-off); flat timing -6.3 ps in ``func``, -1.9 ps in ``bist``
     - 0
     - +11.5 ps (flow's final report); +15.0 ps (sign-off); +11.0 ps flat
     -
     - 0
     - 45,569 cells without taps and fill, 6,342.8 um2 in sign-off's count
     - 025
   * - bench
     - 0366946
     - both
     - RTL simulation
     - workload 6.26 coordinates a cycle
     -
     -
     -
     -
     -
     - 003
