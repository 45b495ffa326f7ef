===============================================
Top run 12: north and south margins to the band
===============================================

Runs 10 and 11 left the top's detailed route slowing at tens of thousands of markers. Run 12 read the cause from
the placement and the first-round markers, and gave the die's north and south margins to the band's cell strips.

Cause
=====

The band holds the SRAM row (33.6 um) and a cell strip along each side of it. Over an SRAM only M6 runs east to
west, so the band's east-west wiring passes in the two strips, beside their cells. With margins of 2.0 um each
strip was 7.1 um tall, and its rows 5.6 um. Run 11's global-route database, read cell by cell in 20 um slices
of each strip (scratch script), showed the strips' rows filled to 61% to 89%, with 15 to 20 signal pins per um2.

The markers that the router left after its first round on run 09's database (``runs/top_10_graded_adjustment.rst``)
were counted by place in the same way. Per um of die width, the two strips together held 88 to 95 markers, and
the SRAM gaps that hold the memories' pins 112 over 33.6 um of height. Per um2 the strips therefore held about
twice as many markers as the pin gaps, and four times as many as the gaps behind the SRAMs.

Nothing of the top runs along the die's north and south edges: the ports stand on the west and east edges of the
band and in the south row's middle channel, and the M7 to M9 power straps cross the margins as they cross the
tiles. The outline is frozen, so the margins were the only height that the strips could gain.

Flow change
===========

``flow/top/floorplan.tcl``: north and south margins of 0.5 um (built 0.486 um) in place of 2.0 um. The west and
east margins, the channels, the SRAM row and the outline stay as they were. ``signoff/rsse_top.toml`` takes the
supply bumps that the power grid stage prints for the new rows of the grid (y = 30.753, 69.986, 86.940, 103.894
and 143.127 um). The top's detailed route runs on fourteen threads (cores 0 to 13), which took run 11's first
round in 26 min against 60 min on seven.

.. list-table::
   :header-rows: 1

   * - floorplan
     - run 11
     - run 12
   * - band
     - 47.844 um, y = 63.018 to 110.862 um
     - 50.868 um, y = 61.506 to 112.374 um
   * - strips beside the SRAM row
     - 7.110 and 7.134 um
     - 8.622 and 8.646 um
   * - rows, with the SRAM gaps
     - 8,470 um2
     - 9,596 um2
   * - placer's target density (GPL-0302, raised from 0.60)
     - 0.76
     - 0.67

The own drop check on the new tree stage (``make top-ir``) reads VDD 1.857% and VSS 1.557% of 0.70 V, against
1.871% and 1.600% in run 11 and the top's share of 2.0%.

Results
=======

Every stage ran from the floorplan on the netlist of run 11, with the flow of commit 05a632f and the two changes
above, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - stage, SS
     - run 11
     - run 12
   * - global placement: iterations
     - 826
     - 763
   * - legal placement: setup before and after repair
     - -319.3 ps, +41.2 ps
     - -206.4 ps, +83.1 ps
   * - tree stage: setup and hold after repair, hold buffers
     - +17.8 ps, +8.0 ps, 1,256
     - +12.5 ps, +4.3 ps, 1,298
   * - global route: wire, route time
     - 656,369 um, 13 min 18 s
     - 558,686 um, 2 min 43 s
   * - global route: setup before repair
     - -887.6 ps
     - +15.4 ps
   * - global route: repair buffers, hold buffers
     - 1,068 in 413 nets, 91
     - 107 in 56 nets, 22
   * - global route: setup and hold after repair
     - +7.7 ps, +4.9 ps
     - +19.8 ps, +5.3 ps
   * - global route: top registers
     - 478.2 to 534.7 ps
     - 469.2 to 526.2 ps
   * - detailed route: markers after the first round
     - 60,524 (60 min, seven threads)
     - 36,554 (21 min, fourteen threads)

The global route's demand fell on every layer but M6 (M2 159,466 against 175,543 tracks, M3 215,234 against
268,646, M4 147,629 against 163,007, M5 97,505 against 148,421, M6 186,593 against 182,141). Setup before repair
is positive for the first time at global route: the long nets whose slew run 11 repaired with 1,068 buffers no
longer take detours round full edges.

.. image:: ../doc/images/rsse_top_run12_grt.png

The picture (``doc/images/rsse_top_run12_grt.png``, made by ``scripts/layout_picture.py`` from run 12's
``5_1_grt.odb``) shows the band after the global route's repair, west to east, north up.

Clock nets routed with the signal nets
======================================

The clock nets are routed alone before the signal nets, and their routes replace those of the full route
(``runs/top_08_clock_first.rst``). Since the full route counts the clock nets' own routes, not the replacing ones,
the replacement could overfill edges. Read from run 11's segment files (``scripts/route_map.py``), it adds 29 M6
edges at 95% or more of their tracks to the 1,409 of the full route, and three each on M3 and M5. Clock nets take
part in 4% of the markers of run 09's first round. A scratch global route of run 11's tree stage without the
clock-first step (the same script with that step taken out) put the top registers at 568.9 to 748.5 ps at SS,
against 472.2 to 528.0 ps with it, before repair. The flow keeps the step.

Clock at the tree stage
=======================

The own clock report (``make check-clocks CHECKS_STAGE=placed``, in the scratch build) read run 12's tree stage and
the tile's tree stage, both with parasitics estimated from placement and with the derates of 0.95 and 1.05::

   instance   corner  flops   min ps   max ps  mean ps  skew ps
   top        SS       5319    517.5    589.3    559.3    116.5
   top        FF       5319    352.0    414.0    381.5     89.9
   u_tile1    SS       1212    593.8    612.0    602.6     42.3
   all        SS      15015    517.5    612.2    582.1    139.4
   all        FF      15015    352.0    450.4    409.7    126.4
   clock_report: FAIL 3 faults (SS insertion 612.2 ps; SS skew 139.4 ps; FF skew 126.4 ps), limits 595 and 100 ps

These are not the design's figures: the tile's tree stage is not its routed clock, against which the top's tree
is balanced, and no wire is routed. They show, though, that the top's registers alone spread over 116.5 ps at SS
with derates, so the skew limit will need work on the top's register branches once the top is routed.

Detailed route
==============

The flow's detailed route ran on run 12's global route, on fourteen threads. Its rounds against run 11's (seven
threads):

.. list-table::
   :header-rows: 1

   * - after round
     - run 11
     - run 12
   * - 1
     - 60,524
     - 36,554 (21 min)
   * - 2
     - 33,378
     - 11,446 (27 min)
   * - 3
     - 31,499
     - 9,623 (21 min)
   * - 4
     - 21,193
     - 1,922 (14 min)
   * - 5
     - 18,512
     - 1,324 (7 min)
   * - 6
     -
     - 839 (8 min)
   * - 7
     -
     - 662 (6 min)
   * - 8
     -
     - 527 (7 min)
   * - 9
     -
     - 484 (12 min)
   * - 10
     -
     - 464 (19 min)

During the ninth and tenth rounds the CI check of a clean checkout shared the machine with the router, at a higher
priority. The eleventh round ran alone and had reached 90% after 14.5 min, with 414 markers. The ninth round's
table::

   [INFO DRT-0199]   Number of violations = 484.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0      4      0     23      0      5      0
   EOL                 15      0      1      0      2      0      5      0      5      0      1
   Metal Spacing       12      0      3      0     15      0      7      0     23      0      3
   Short               45      1      9      2     20      1      5      1    118      0      0
   eolKeepOut          51      0      6      0     36      0     24      0     38      0      3

Run 05, the last routed top, fell from 39,514 markers after its first round to 1,217 after its fifth, and then
stayed between about 260 and 480 until its 30 rounds ended at 264. Twenty more rounds at about 15 min would have
taken the route past four hours for a few hundred markers at most, so it was stopped in its eleventh round. The
flow's route and its repair now stop after nine rounds (``TOP_ROUTE_ROUNDS``, commit d284cd2), and the route was
started again from the same global route. It repeated the counts above round for round and ended with 484
markers (``route: 484 markers after detailed route``) in 2 h 5 min, the later rounds again beside a CI check.

Read by place from the route's report (scratch script), the markers lie in three spots:

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - nets
   * - x = 125 to 140 um, y = 80 to 95 um, at the west pin edge of ``u_decision_mem1_1``
     - 211
     - ``decision_data`` bits 89 to 118 and their neighbours
   * - x = 195 to 200 um, y = 65 to 70 um, the south mouth of the pin gap of ``u_decision_mem2_1``
     - 112
     - signal nets of the gap's logic
   * - x = 245 to 250 um, y = 65 to 70 um, beside the pin edge of ``u_decision_mem3_0``
     - 53
     - signal nets of the gap's logic

The 118 M6 shorts lie between y = 69.5 and 94.5 um, over the memory row, and clock nets take part in 30 of the
484 markers (``clock_tap_1_net`` 15, ``clock_branch_west_net`` 12).

The repair stage on extracted parasitics (``make top-eco``) then read setup -29.2 ps and hold -1.0 ps, 447 pins
over slew or capacitance on 115 nets, and added the 263 signal nets of the markers to the 320 nets it routes again.
Its first two runs stopped before the router, on two errors in the script's call of the router: the
bracketed expression inside tee's argument (fixed in commit a427241), and then tee's passing of its argument
without substitution, which gave the router the text ``$last_round`` (STA-0574, fixed in commit 8008efc by
building the command as a list). The call had never run in this form, since no routed top of the current flow
had reached the stage. It was started a third time, with finish, GDS and views behind it. Its router left 6,589
markers after its first round, with the 583 nets laid again, and was in its second round when the session ended.

Repair stage
============

The stage was run a fourth time, alone on the machine, with the flow of commit 0b99816 (``make top-gds top-views``
in the scratch build). Its repair read and did::

   eco: setup -29.2 ps, hold -1.0 ps extracted
   eco: 447 pins over slew or capacitance on 115 nets
   [INFO RSZ-0034] Found 119 slew violations.
   [INFO RSZ-0038] Inserted 144 buffers in 113 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: 263 more nets from the route's markers, 0 of them taken out by the repair
   eco: 583 nets routed again

In the router's third round a pin lost its access point (DRT-1231 on ``u_traceback0.address_pipe[0][0]``, net
``_06302_``). The stage took that net's wires out and started the router again, as it is written to. The second
router run left 7,541, 1,965, 1,793, 1,299, 1,252, 1,246, 1,239 and 1,236 markers after its first eight rounds,
and ended at 1,229 (``eco: 1229 markers after detailed route``) after 1 h 27 min. The final stage then read::

   final: setup -137.1 ps, hold 3.9 ps on extracted parasitics
   tns max -940.64

The worst path runs from ``u_control.u_error_path.clamped[13]`` in column 2 to the echo-error register of bit 14
beside the west pins. A buffer that the repair added for the wire's length, ``wire10579`` at x = 156.5 um, drives
``_41644_`` at x = 104.2 um, 52 um away, through 237.7 um of routed wire (49.3 fF), and that stage took 271.8 ps.
The final report also lists pins far over the slew limit (1,129 ps at ``_62707_/B``, against 320 ps).

The repair stage thus left the route worse on both counts than it found it: 1,229 markers against 484, and setup
-137.1 ps against -29.2 ps. Of its 583 nets laid again, 263 were the markers' nets, which the stage had taken out
since commit b95a383; its router had never run to its end with them before this run. A fifth run, in a scratch
build on the same route, leaves the markers' nets as the route laid them (next section).

Repair stage without the markers' nets
======================================

A fifth run of the stage, in a second scratch build on the same route, left the markers' nets as the route laid
them (``flow/top/eco.tcl`` as landed with this section). Its repair did the same as the fourth run's (144 buffers
in 113 nets, 21 resized cells, 19 hold buffers), and it laid 320 nets again (``eco: 320 nets routed again``). The
router left 4,269 markers after its first round and 883 after its second. In its third round the same pin lost its
access point (DRT-1231 on ``u_traceback0.address_pipe[0][0]``), and the stage started the router again with that
net's wires taken out: 5,113, 1,728, 1,670, 1,288, 1,216, 1,181, 1,162 and 1,157 markers after eight rounds, and
1,156 at the end (``eco: 1156 markers after detailed route``), after 1 h 39 min for both router runs. The final
stage read::

   final: setup -139.3 ps, hold 4.0 ps on extracted parasitics
   tns max -955.23

.. list-table::
   :header-rows: 1

   * - after
     - markers
     - setup at SS
     - hold at FF
   * - detailed route (nine rounds)
     - 484
     - -29.2 ps
     - -1.0 ps
   * - repair stage, markers' nets laid again (fourth run)
     - 1,229
     - -137.1 ps
     - +3.9 ps
   * - repair stage, markers' nets left in place (fifth run)
     - 1,156
     - -139.3 ps
     - +4.0 ps

The worst path is the same in both runs, through the repair's ``wire10579`` and its 237.7 um detour. The markers
are again at the pin edge of ``u_decision_mem1_1`` (606 of them between x = 120 and 140 um), with 265 M6 shorts
over the memory row, and ``clock_tap_1_net`` and ``clock_branch_west_net`` take part in 63. Laying the markers'
nets again therefore does not explain the repair stage's losses. Two things are seen in both runs and are the
likely causes, neither of them measured alone: the router restarting from its first round after DRT-1231, which
threw away the rounds that had brought the fifth run to 883, and the global route of the repair's new nets, which
led a 52 um connection round 238 um. Both stay open. The fifth
run's database is the best routed top of the current flow, and its sign-off run follows.

Sign-off run and own checks
===========================

The fifth run's build (route of the flow of commit 0b99816, repair stage of commit 003e105) was copied into the
project's build folder, and ``signoff run signoff/rsse_top.toml -j 7 --record`` ran on it while the project
stood at commit 9a55c88, beside the own checks below. The RTL, bench, constraints and sign-off configuration that
it reads are the same at the later commits of this record, but for the pending list. The tile's whole sign-off run at commit 0b99816 read SIGNOFF PASS with 27 checks
passed, as before.

Own checks on the routed levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-reset``
     - PASS, no unknown control output from the reset on, 13 output beats of 300
   * - ``make check-scan-tile``
     - PASS, 4 of 4 chains shift 64 bits through 1,212 flops (tile run 09's ``6_final.odb``)
   * - ``make check-scan-top``
     - PASS, 49 of 49 chains shift 64 bits through 15,061 flops (355 s)
   * - ``make check-utilization CHECKS_STAGE=final``
     - PASS, top 52.4% at the floorplan and 55.3% routed, SLVT 11.1%; tile 64.6% routed, SLVT 20.9%
   * - ``make check-clocks CHECKS_STAGE=final``
     - FAIL on skew at SS: 110.3 ps over all flops (limit 100 ps), 78.8 ps at FF; insertion 499.9 ps at SS and
       330.7 ps at FF (limit 595 ps); the top's registers 427.7 to 483.0 ps and the tiles' flops 450.5 to 499.9 ps
       at SS, each tile 62.2 ps alone

The clock report's final figures, with sign-off's parasitics and the derates of 0.95 and 1.05::

   instance   corner  flops   min ps   max ps  mean ps  skew ps
   top        SS       5319    427.7    483.0    456.9     93.9
   top        FF       5319    271.7    316.4    288.3     67.2
   u_tile0    SS       1212    455.7    496.4    473.2     62.2
   u_tile4    SS       1212    450.5    491.2    468.0     62.2
   u_tile7    SS       1212    459.3    499.9    476.8     62.2
   all        SS      15015    427.7    499.9    467.4    110.3
   all        FF      15015    271.7    330.7    303.9     78.8
   clock_report: FAIL 1 faults (SS skew 110.3 ps), limits 595 and 100 ps, SS insertion 499.9 ps skew 110.3 ps, FF insertion 330.7 ps skew 78.8 ps, final inputs

The tree-stage report of the same run, with placement parasitics, had read 612.2 ps of insertion and 139.4 ps of
skew: that estimate is pessimistic against the routed tree by about 110 ps of insertion and 30 ps of skew.

``make check-flat-timing CHECKS_STAGE=final`` on the same inputs (sessions of 770, 328, 243 and 320 s, beside the sign-off run and a detailed route) failed
on three faults::

   flat_timing: func SS worst setup slack -140.1 ps at u_control.u_error_path.echo_err_data[14]$_SDFF_PN0_/D
   flat_timing: func FF worst hold slack -1.8 ps at u_tile7/reset_q$_DFF_P_/D
   flat_timing: shift SS worst setup slack 408.4 ps at u_control.u_working_set.working_taps[72]$_SDFFE_PP0P_/D
   flat_timing: shift FF worst hold slack -1.8 ps at u_tile7/reset_q$_DFF_P_/D
   instance   registers  slack ps  worst path
   u_tile0          488       3.5  u_tile0/g_acs[6].u_acs.chosen$_DFF_P_/QN -> u_tile0/g_acs[4].u_acs.residual[13]$_DFF_P_/D
   u_tile4          488       3.6  u_tile4/g_acs[6].u_acs.chosen$_DFF_P_/QN -> u_tile4/g_acs[4].u_acs.residual[13]$_DFF_P_/D
   flat_timing: FAIL 3 faults (func SS setup -140.1 ps; func FF hold -1.8 ps; shift FF hold -1.8 ps), worst loop 3.5 ps, final inputs

The add-compare-select loop's worst setup slack per instance, timed flat in place, with no exception:

.. list-table::
   :header-rows: 1

   * - instance
     - loop registers
     - worst setup slack at SS
   * - ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3``, ``u_tile5``, ``u_tile6``, ``u_tile7``
     - 488 each
     - +3.5 ps
   * - ``u_tile4``
     - 488
     - +3.6 ps

The coefficient broadcast, which missed by 309.6 ps on top run 05, is no longer among the misses.

The whole sign-off run took about 45 minutes beside the own checks and run 13's route (its drc check ended at
2,724 s) and printed::

   OPEN  electrical   1 of 13 items passed, 286 s
           fail slew/func/SS: 56 pins over; worst _62707_/B 1.138 ns (at most 0.32), ...
           fail capacitance/func/SS: 4 pins over; worst u_control.u_lms_accumulator.single[56]$_DFF_P_/QN 63.44 fF (at most 46.08), ...
   OPEN  slack        38 of 39 items passed, 290 s
           fail setup/func/SS: -0.13932 ns (at least 0), u_control.u_error_path.clamped[13]$_SDFF_PN1_/QN to u_control.u_error_path.echo_err_data[14]$_SDFF_PN0_/D; 16 of 12695 endpoints miss, by 0.9552 ns in all
   FAIL  clocks       14 of 16 items passed, 739 s
           fail slew/func/TT: 94.623 ps (at most 60), u_dealer.g_tile[7].shift[3]$_SDFF_PP0_/CLK; 8 of 5375 pins over
   FAIL  lvs          6 of 7 items passed, 936 s
           fail shorts: 31 shorts: VDD to echo_err_data[25] to sample_in_data[21] to sample_in_data[36], VSS to _05082_ to _05181_ to _22156_, ...
   OPEN  routing      4 of 28 items passed, 1183 s
   FAIL  rtl          5 of 6 items passed, 1336 s
           fail registers: 1055 of 5435 registers' next states differ from the RTL: u_dealer.adapt_index_pipe[0], u_traceback0.history[0], ...
   OPEN  drc          3 of 13 items passed, 2724 s
   SIGNOFF FAIL rsse_top (not signed off): 22 passed; failed: rtl, lvs, clocks; open: routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing lists 300 markers in 23 rule classes (130 M6 shorts), drc 58 in 10 rule classes that stock blocks never
break, both from the router's markers. Reset recovery at the synchronizers is +392.9 ps at SS, and the port
registers of ``core_clk`` lie within 16.4 ps of their mean arrival (425.2 ps at SS; limit 53.3 ps). The checks
clocks, lvs and rtl, which run 05's whole run had passed, now stand in ``signoff/pending``. The rtl check's cause
is not yet read: equiv proves the final netlist equal to the synthesized one and gatesim runs the bench on both
in the same run.

Hand-off set
============

``make handoff-collect`` on the same build (run 12's top, tile run 09) wrote the hand-off set and its manifest
(``handoff_manifest: PASS 20 files, 301,610,014 bytes, commit b1eb84c``). The top's files from the manifest::

   rsse_top/rsse_top.gds            114695524  b913a17347069b532b1c0a7aa83016089179bb68b2349b429302edf09b36d18e
   rsse_top/rsse_top.lef                81610  fc0e2ea97fb96b56d83bb710111742ed6a6f88054c8a603471df749d3d33e34e
   rsse_top/rsse_top_ss.lib            236716  d8dc71df9e69160f02139cd480c8236d126355709ee5f91f5e1d3c2223975d8a
   rsse_top/rsse_top.v                7850583  544456810f70d7335a607a9b35e37faa1743ad2937c25d2921ce34e0dc3d36be
   rsse_top/rsse_top.spef            99915523  945d66ce6a47500e44126b8209a6693449041c6a256275b9a76e595bcbe11f09

The set is that of a top that is not signed off; the open items above go with it.
