====
Runs
====

Each row is one run of the flow, named after its record in this folder. Unless a record says otherwise, timing
is at SS with 5% OCV, with ideal clocks before the clock tree and parasitics estimated from placement. WNS and
TNS are setup figures, and hold is the worst hold slack. Overflow and DRC count are filled in once a run
reaches routing. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - tile_01_scan_enable
     - tile, legal placement
     - -115.9
     - -9,619.8
     - 40.2
     -
     -
     - 3,154.8
   * - tile_02_timing_repair
     - tile, legal placement
     - -6.4
     - -75.9
     - 38.2
     -
     -
     - 3,121.3
   * - tile_03_power_grid
     - tile, legal placement
     - -128.4
     - -29,321.2
     - 37.9
     -
     -
     - 3,561.5
   * - tile_04_chain_length
     - tile, legal placement (scratch package with four chains)
     - -5.4
     - -65.2
     - 38.4
     -
     -
     - 3,103.4
   * - tile_05_taps8
     - tile, legal placement
     - -2.0
     - -2.0
     - 38.3
     -
     -
     - 2,458.2
   * - tile_06_repair_margin
     - tile, legal placement
     - +9.7
     - 0.0
     - 38.3
     -
     -
     - 2,458.8
   * - tile_07_final_rtl
     - tile, legal placement
     - +8.4
     - 0.0
     - 38.3
     -
     -
     - 2,798.7
   * - tile_08_routed
     - tile, routed, GDS and sign-off (extracted, propagated clock)
     - -8.3
     - -8.3
     - 10.0
     - none reported
     - 0
     - 2,937.4
   * - tile_09_useful_skew
     - tile, routed, GDS and sign-off (SIGNOFF PASS)
     - +3.5
     - 0.0
     - 7.6
     - none reported
     - 0
     - 2,937.5
   * - top_04_clock_route
     - top, global route; detailed route stopped unfinished
     - -1,208.5 (global-route parasitics)
     - -491,082.6
     - -525.6
     - 0
     - 33,511 after the first round
     - 6,164.6
   * - top_05_routed
     - top, routed, GDS and views (flow's extraction)
     - -296.9
     - -6,735.3
     - -19.1
     - 0
     - 264 router markers
     - see record
   * - top_06_unit_places
     - top, placement studies to global route; none routed in detail
     - see record
     -
     -
     - 387 to 40,052 by study
     -
     - see record
   * - top_07_global_route
     - top, global route (stopped before its repair)
     - -1,002.6 (global-route parasitics, before repair)
     -
     - -56.9
     - 0
     -
     - see record
   * - top_08_clock_first
     - top, scratch build against the tile's placement views, global route and its repair
     - +5.3 (global-route parasitics, after repair)
     - 0.0
     - +2.2
     - 0
     -
     - see record
   * - top_09_global_route
     - top, global route and its repair on the routed tile's views
     - +12.1 (global-route parasitics, after repair)
     - 0.0
     - +0.5
     - 0
     -
     - see record
   * - top_10_graded_adjustment
     - top, global route at a graded layer adjustment and detailed route on run 09's tree stage
     - +1.5 (global-route parasitics, after repair)
     - 0.0
     - +0.7
     - 0
     - 63,850 router markers after the third round, 58,290 at 70% of the fourth; not converging
     - see record
   * - top_11_placement_modes
     - top, global placement in its timing-driven and routability-driven modes and half the band's M5 straps, to
       the detailed route's sixth round
     - +7.7 (global-route parasitics, after repair)
     - 0.0
     - +4.9
     - 0
     - 60,524 router markers after the first round, 33,378 after the second, 31,499 after the third and
       18,512 after the fifth; stopped in the sixth
     - see record
   * - top_12_band_margins
     - top, north and south margins of 0.5 um, from the floorplan to the detailed route of nine rounds, the repair
       stage, GDS and views
     - +19.8 (global-route parasitics, after repair); -29.2 extracted after the route; -139.3 after the repair
       stage
     - -955.2 after the repair stage
     - +5.3 at global route; -1.0 after the route; +4.0 after the repair stage
     - 0
     - 36,554 router markers after the first round, 484 after the ninth; 1,156 after the repair stage
     - see record
   * - top_13_clock_feeds
     - top, tile clock drivers, register taps in the south strip and leaf steps, from run 12's legal placement to
       the global route; its detailed route was started twice and stopped both times, by a session's end and for
       run 14
     - +18.5 (global-route parasitics, after repair)
     - 0.0
     - +5.1
     - 0
     - 36,618 router markers after the first round, 11,684 after the second, 997 after the fifth; not finished
     - see record
   * - top_14_names_and_swaps
     - top, synthesis with the arrays mapped element by element, from synthesis to GDS and views, with the repair
       stage's threshold swaps, clock slew buffers and tile hold margin; the swap stage's database left 33 nets
       unrouted, so the final database was made from the repair stage's
     - +6.9 (global-route parasitics, after repair); -32.6 extracted after the route; -20.1 after the repair
       stage and in the final report
     - -107.2 in the final report
     - +5.0 at global route; -0.2 after the route; +5.4 in the final report
     - 0
     - 37,377 router markers after the first round, 559 after the ninth; 494 after the repair stage
     - see record
   * - top_15_leaf_clock_and_slew
     - top, run 14's detailed route through the repair stage of commit 0125b16 (leaf clock buffer moved, halfway
       slew buffers, no swaps), the swap stage in two sessions, the final stages and the whole sign-off run
     - -32.6 extracted after the route; -11.8 after the repair stage; +5.8 after 5 swaps and in the final report
       and sign-off
     - 0.0 in the final report
     - -0.2 after the route; +1.7 in the final report and sign-off
     - 0
     - 504 router markers after the repair stage; 494 at sign-off
     - see record
   * - release_1_0
     - both levels from a clean clone with an empty build folder (``make signoff``, top stages at commit 0125b16),
       then ``signoff run --release`` at both levels at commit 2760e9a; final netlists identical to tile run 09's
       and top run 15's
     - +5.8 at sign-off (top); +3.5 (tile)
     - 0.0
     - +1.7 at sign-off (top); +7.6 (tile)
     - 0
     - 494 route markers and 87 DRC markers at sign-off (top); 0 (tile)
     - 6,376 (top, sign-off's cell area)
   * - top_16_read_side_guides
     - top from the power grid of run 15 with the traceback units' read side held in the pin gaps, late-leaning
       leaf clock steps and a repair stage 10% under the limits (flow of 2760e9a with ``runs/top_16_flow.diff``,
       not landed), through sign-off and the own clock report
     - -39.2 extracted after the route; +10.7 after 1 swap, in the final report and sign-off
     - 0.0 in the final report
     - -1.0 after the route; +3.3 in the final report and sign-off
     - 0
     - 657 router markers after the route, 526 after the repair stage; 521 route markers and 69 DRC markers at
       sign-off
     - 6,413 (sign-off's cell area)
   * - top_17_grid_and_register_steps
     - top from synthesis (run 14's netlist) with the west and east pins off the grid's conflicts, M5 straps out of
       the SRAM halos and pin edges, late-leaning leaf steps and registers on inner clock nets stepped apart (flow of
       0da3a2e), through the final stage; no sign-off run
     - +7.4 after the global route's repair; -37.4 extracted after the route; +5.8 after 1 swap, in the final
       report
     - 0.0 in the final report
     - +5.2 after the global route's repair; +2.0 after the route; -0.9 in the final report
     - 0
     - 737 router markers after the route; 4,700 after the repair stage, whose router restarted twice on a pin
       without an access point
     - 6,373 (cells of the final database without taps, fill and decaps; run 15's by the same count: 6,376)
   * - ring_core_reset_split
     - tile, every stage after synthesis again with the shift constraints that time every register (the layout of
       tile run 09 rebuilt), and its whole sign-off run; the top's RTL and constraints changed, no top layout
     - +3.5 (tile, sign-off)
     - 0.0
     - +7.6 (tile, sign-off)
     - 0
     - 0 (tile)
     - 2,937.5 (tile)
   * - top_18_core_reset_mend
     - top from synthesis with the ring node's fix and the shift constraints (flow of 926b5b2, the first whole run
       of the current flow), through the whole sign-off run and the own checks
     - +21.3 after the global route's repair; -16.3 extracted after the route; +17.6 after the repair stage, in
       the final report and sign-off
     - 0.0 in the final report
     - +5.3 after the global route's repair; +3.8 in the final report and sign-off
     - 0
     - 968 router markers after the route, 481 after the repair stage; 477 route markers and 35 DRC markers at
       sign-off
     - 6,367.7 (sign-off's cell area)
   * - top_19_leaf_steps_and_shorts
     - top run 18's route through the repair stage of 6c029f3 and the short repair of 3a37af7, then swaps and
       final by hand in the order of 95fc81c; LVS and the clock report only
     - -16.3 extracted after the route; +5.4 after the first swaps; -4.6 after the short repair; +4.6 after the
       second swaps, in the final report
     - 0.0 in the final report
     - +3.6 in the final report
     - 0
     - 429 router markers after the repair stage, 337 after the short repair; 26 LVS shorts
     -
   * - top_20_reordered_flow
     - top run 18's route through the repair stage, the short repair, the swaps and the final stage of 95fc81c by
       make (the first whole run of that flow), through the whole sign-off run and the own checks
     - +17.6 after the repair stage on its estimates; -62.4 extracted after the short repair; +4.6 after the
       swaps, in the final report and sign-off
     - 0.0 in the final report
     - +3.6 in the final report and sign-off
     - 0
     - 429 router markers after the repair stage, 337 after the short repair; 333 route markers, 28 DRC markers
       and 26 LVS shorts at sign-off
     - 6,367.7 (sign-off's cell area)
   * - top_21_detour_guides
     - top run 18's route through top run 19's repair stage and the short repair of 160f88c (guides for nets laid
       round their pins, 13 router rounds), then swaps and final by make, through the whole sign-off run and the
       own checks
     - +18.4 extracted after the short repair; +18.4 in the final report; +18.5 at sign-off
     - 0.0 in the final report
     - +3.6 in the final report and sign-off
     - 0
     - 197 router markers and 9 sets of shorted nets after the short repair; 200 route markers, 17 DRC markers
       and 9 LVS shorts at sign-off
     - 6,367.7 (sign-off's cell area)
   * - top_22_slew_and_tile_feed
     - top run 21's short repair through the slew repair and the swap stage's tile clock feeds of 8d2566a, then
       final by make, through the whole sign-off run and the own checks
     - +16.9 extracted after the slew repair; +16.9 in the final report and at sign-off
     - 0.0 in the final report
     - +3.4 in the final report and sign-off
     - 0
     - 193 router markers and 9 sets of shorted nets after the slew repair; 199 route markers, 17 DRC markers
       and 9 LVS shorts at sign-off
     - 6,368.0 (sign-off's cell area)
   * - top_23_drive_buffers
     - top run 21's short repair through the slew repair of a6a212c (a buffer beside a driver with no stronger
       cell), the swaps and final by make, through the whole sign-off run and the own checks
     - +16.9 extracted after the slew repair; +16.9 in the final report and at sign-off
     - 0.0 in the final report
     - +3.4 in the final report and sign-off
     - 0
     - 193 router markers and 9 sets of shorted nets after the slew repair; 199 route markers, 17 DRC markers
       and 9 LVS shorts at sign-off
     - 6,368.3 (sign-off's cell area)
   * - top_24_metal_gaps
     - rebuild of top run 23's flow on a new machine through the detailed route (top run 18's route), with the own
       check of M1 to M3 gaps on the route's stream
     - +21.3 at global route
     - 0.0 at global route
     - +5.3 at global route
     - 0
     - 968 router markers; 41 gaps under 18 nm on M2 and M3, each on a router marker
     - -
   * - top_25_pad_clearance
     - top run 24's slew repair through the pad clearance of fa98be2, the swaps, final, stream and views by make,
       through the whole sign-off runs of both levels and the own checks
     - +18.3 extracted after the pad clearance; +18.2 in the final report, +18.5 at sign-off
     - 0.0 in the final report
     - +3.4 in the final report and sign-off
     - 0
     - 192 router markers and 9 sets of shorted nets after the pad clearance; 198 route markers, 17 DRC markers
       and 9 LVS shorts at sign-off; no M1 to M3 gap under 18 nm
     - 6,368.3 (sign-off's cell area)
