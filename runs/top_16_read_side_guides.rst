=====================================================================
Top run 16: traceback read side in the pin gaps, late-leaning leaves
=====================================================================

Run 16 starts from top run 15's power grid (the same netlist, floorplan and grid) and goes through every later
stage, on tile run 09's views. It puts into one run the changes that run 15's record and sign-off run justify:

- Placement. The guide step holds each traceback unit's read side in the pin gap of its tile's decision memory
  pair while the placer spreads the band: the read word register (48 flops) beside the read-data pins of its bit,
  the read position (8 flops) and the bank flop beside the address pins. In run 15 the read side of traceback unit
  1 stood east of ``u_decision_mem1_1``, and its read data, its address and 150 local nets crossed that memory on
  M6, where the detailed router left most of its markers. The floorplan check now holds these 57 registers of each
  unit to the gap. On run 15's placed database it fails, as it should: 8 faults, units 0, 1, 3, 6 and 7 with none
  of their 57 registers in the gap, unit 2 with 31, unit 4 with 35 and unit 5 with 48.
- Clock tree. A leaf whose registers arrive more than three tenths of a delay step (21 ps) ahead of the target now
  takes a step; the threshold was half a step. The skew over the nine instances is set by the earliest top
  registers against the tiles' latest flops (run 15: 435.8 ps against 496.0 ps at SS, skew 100.1 ps), and the top's
  registers came out 15 ps ahead of the tiles' mean at sign-off (453.4 against 468.4 ps), so a top leaf may stand late
  by up to seven tenths of a step and stays inside the tiles' window.
- Repair stage (slew). Read by net, 36 of run 15's 53 slew pins sit on ``net10667``, where the stage's halfway
  buffer (a BUFx4 after a BUFx24) took all 85 scan-enable pins of the traceback units' symbol registers beside the
  reorder stage; the other 17 sit on four nets that flops drive, which the stage had not repaired. The stage now
  repairs 10% under the slew and capacitance limits (on run 14's extracted route that takes the nets to repair from
  80 to 168), and repairs the halfway buffers' new nets once more.

A reserve of M6 capacity over the memories in the global route was tried on the same tree-stage database and not
kept (below).

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 and 15
     - run 16
   * - placed setup at SS (ideal clocks)
     - +60.1 ps
     - +5.1 ps
   * - placed hold
     - +10.5 ps
     - +10.5 ps
   * - design area (legal placement)
     - 50,546 um2
     - 50,539 um2
   * - read-side registers in their pair's pin gap (floorplan check)
     - 0 to 48 of 57 per unit
     - 57 of 57 in every unit

Nets whose pins all stand in the two gaps beside a memory, within the memory row, and lie on both sides of it
(scratch script on the placed databases), for the memories that carried most of them:

.. list-table::
   :header-rows: 1

   * - memory
     - run 14 and 15
     - run 16
   * - ``u_decision_mem1_1`` (R0)
     - 140
     - 100
   * - ``u_decision_mem2_1`` (R0)
     - 52
     - 115
   * - ``u_decision_mem4_0`` (MY)
     - 17
     - 105
   * - ``u_decision_mem7_1`` (R0)
     - 45
     - 85
   * - all 18 inner memories
     - 1,107
     - 1,313

Most of the new crossing nets join numbered gates on both sides, and no register on them names their unit.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - figure, tree stage at SS (placement parasitics)
     - run 14 and 15
     - run 16
   * - leaves stepped in the three leaf passes
     - 26, 40, 11 of 537
     - 110, 45, 14 of 600
   * - top registers
     - 455.4 to 492.1 ps, mean 473.4
     - 460.5 to 509.8 ps, mean 477.1
   * - tiles' clock pins
     - 496.8 to 500.6 ps
     - 496.8 to 500.6 ps
   * - setup before and after the stage's repair
     - -115.8 ps, +18.7 ps
     - -277.5 ps, +27.7 ps
   * - hold after the stage's repair
     - +8.2 ps
     - +8.1 ps

Global route
============

Three global routes were made from run 16's tree-stage database, one for each M6 reserve over the memories (a
region adjustment over each memory's outline on M6, in the global route and the later stages):

.. list-table::
   :header-rows: 1

   * - M6 reserve
     - result
   * - 0.25
     - overflow: 50 extra rounds to remove it, then the router took the non-default rule off a clock net
       (GRT-0273) and started a second set of rounds; stopped after 45 minutes, at the tenth of those
   * - 0.10
     - overflow: stopped after 35 minutes, at the twentieth extra round
   * - none
     - no overflow, routed in 2 min; setup -10.0 ps before repair and +6.5 ps after, hold +5.4 ps

With a reserve the band's east-west traffic over the memory row does not fit, since over a memory only M6 runs
east to west. The run goes on without a reserve.

M6 over each memory in the global route (``5_1_merged.segs``, the route before its repair), counted as in run 15's
record: the most nets across any gcell edge of each gcell row over the memory, summed over its 57 rows, against
the M6 tracks outside the power straps.

.. list-table::
   :header-rows: 1

   * - memory
     - run 14: M6 use, rows full
     - run 16: M6 use, rows full
   * - ``u_decision_mem1_1`` (R0)
     - 88%, 26
     - 78%, 7
   * - ``u_decision_mem2_1`` (R0)
     - 68%, 5
     - 83%, 19
   * - ``u_decision_mem6_1`` (R0)
     - 71%, 9
     - 65%, 2
   * - ``u_decision_mem0_1`` (R0)
     - 67%, 5
     - 66%, 9
   * - ``u_decision_mem5_0`` (MY)
     - 68%, 6
     - 68%, 5
   * - ``u_decision_mem7_1`` (R0)
     - 39%, 0
     - 57%, 5

The read side in the gap relieves ``u_decision_mem1_1`` (26 full rows to 7) and loads ``u_decision_mem2_1`` (5 to
19), where 254 of the 380 M6 nets over it join numbered gates only and 45 are tile 2's write data.

Detailed route
==============

Nine rounds on fourteen threads, as run 14:

.. list-table::
   :header-rows: 1

   * - round
     - run 14 markers
     - run 16 markers
   * - 1
     - 37,377
     - 36,144
   * - 2
     - 11,211
     - 10,828
   * - 3
     - 8,896
     - 8,850
   * - 4
     - 1,844
     - 1,899
   * - 5
     - 977
     - 996
   * - 6
     - 826
     - 807
   * - 7
     - 683
     - 741
   * - 8
     - 637
     - 687
   * - 9 (the route's end)
     - 559
     - 657

Markers by place (within 2 um of a memory's outline), from the router's report after the sixth round and at the
route's end:

.. list-table::
   :header-rows: 1

   * - place
     - run 14, sixth round
     - run 16, sixth round
     - run 14, end
     - run 16, end
   * - ``u_decision_mem1_1``
     - 403
     - 148
     - 393
     - 146
   * - ``u_decision_mem2_1``
     - 83
     - 392
     - 64
     - 363
   * - ``u_decision_mem0_1``
     - 66
     - 31
     - 8
     - 31
   * - ``u_decision_mem3_1``
     - 50
     - 25
     - 1
     - 17
   * - ``u_decision_mem6_1``
     - 27
     - 0
     - 16
     - 0
   * - elsewhere
     - 197
     - 211
     - 77
     - 100

The hot spot moved from ``u_decision_mem1_1`` to ``u_decision_mem2_1``, as the global route's figures foretold.
Read by unit (the named instances within four cells of each net, a scratch script on the tree-stage databases and
the global routes), the M6 nets over the two memories are:

.. list-table::
   :header-rows: 1

   * - memory
     - run 14: nets, of them ``u_control``, the pair's own wrapper, the column's traceback unit
     - run 16: the same
   * - ``u_decision_mem1_1``
     - 414: 218, 50, 40 (``u_traceback1``)
     - 368: 176, 55, 17
   * - ``u_decision_mem2_1``
     - 307: 181, 51, 9 (``u_traceback2``)
     - 380: 228, 52, 19

The guide took most of ``u_traceback1``'s nets off ``u_decision_mem1_1``, as planned. The largest load over every
hot memory, though, is ``u_control``, whose adaptation unit (25,116 placed cells) takes delayed samples from the
dealer at the west end and decided symbols from the reorder stage at the east end, so that its wiring runs east to
west along the band, and over the memory row only M6 does. Where its cells gather, the memory under them fills:
the held read sides moved them, and with them the hot spot.

The detailed route took 2 h 21 min on fourteen threads, as run 14's.

Repair, swap and final stages
=============================

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (on run 14's route)
     - run 16
   * - extracted after the route: setup, hold
     - -32.6 ps, -0.2 ps
     - -39.2 ps, -1.0 ps
   * - pins over slew or capacitance on extracted parasitics, before the repair
     - 351 on 74 nets
     - 516 on 99 nets
   * - ``repair_design``: slew violations found, buffers inserted
     - 77, 100 in 76 nets
     - 209, 290 in 200 nets (10% under the limits)
   * - pins over slew after it; halfway buffers; after their repair
     - 22; 8; not repaired
     - 2; 2; 0
   * - after the stage's setup and hold repair (estimates)
     - +6.4 ps, +5.0 ps
     - +9.8 ps, +5.2 ps
   * - nets routed again
     - 273
     - 599
   * - router markers, first round and end
     - 3,783 and 504
     - 7,182 and 526
   * - swap stage
     - 5 swaps, -11.8 to +5.8 ps
     - 1 swap, -2.6 to +10.7 ps
   * - final, on the stage's own extraction: setup, hold
     - +5.8 ps, +1.7 ps
     - +10.7 ps, +3.3 ps
   * - final report: pins over the slew limit at SS, worst
     - 53, 359.1 ps
     - 23, 368.5 ps
   * - top registers at SS (final report)
     - 435.8 to 474.6 ps, mean 453.4
     - 431.6 to 484.7 ps, mean 453.4
   * - tiles' clock pins at SS (final report)
     - 473.8 to 480.0 ps
     - 469.9 to 476.2 ps

The repair stage took 1 h 33 min. Its margin doubled the nets that it repaired and routed again, and its router
started from twice run 15's markers and ended with 22 more. The 23 slew pins of the final report stand on nets
that the stage did not time over the limit: 19 are scan-enable pins of ``u_control.u_lms_accumulator``'s
``block_sum`` and ``block_carry`` registers, two are inputs of setup repair's clones, one is the input of a repair
buffer and one the scan-enable pin of ``u_dealer.tile_start[7]``. The late-leaning leaves
did not move the earliest top registers later: they stand 4.2 ps earlier than run 15's, while the latest stand
10.1 ps later and the mean is unchanged.

Sign-off
========

The whole sign-off run of run 16 ran in the scratch build with the pending list of commit 2760e9a. Its build had
no sign-off run of the tile, so ``levels`` failed there (no run of its own had judged the tile's GDS) and the
power check counted the tiles by their Liberty only (85.0 mW at TT, against 140.6 mW for run 15 with the tile's
own 6.99 mW each); ``record`` failed on that power and on the wire length.

.. list-table::
   :header-rows: 1

   * - check
     - run 15 (release 1.0)
     - run 16
   * - setup at SS, hold at FF
     - +5.8 ps, +1.7 ps
     - +10.7 ps, +3.3 ps
   * - electrical: pins over the slew limit
     - 53 at SS (worst 359.1 ps); none at TT and FF
     - 13 at SS (worst 339.8 ps), 14 at TT, 23 at FF (worst 368.5 ps at ``clone8860/A``)
   * - routing: failing items, markers
     - 494 markers
     - 26 items, 521 markers
   * - drc: rule classes that stock blocks never break, markers
     - 9, 87
     - 10, 69
   * - lvs: shorts
     - 21
     - 37
   * - wire length
     - 476,250 um
     - 489,537 um
   * - IR drop, worst rail
     - 0.84%
     - 0.57% (tiles by Liberty only, see above)

The DRC markers at the west pins stand as in run 15 (M4 spacing at x = 0.30 um, y = 64.6 to 65.6 um); the others
gather at ``u_decision_mem2_1`` (x = 196.9 to 197.8 um) and at ``u_decision_mem0_1`` (x = 59.4 um).

Own clock report
================

``make check-clocks CHECKS_STAGE=final`` in the same build, on tile run 09's and run 16's sign-off netlists and
parasitics: **PASS**, skew 94.1 ps at SS and 71.4 ps at FF, insertion 491.8 ps at SS and 324.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - instance
     - run 15: insertion at SS, skew
     - run 16: insertion at SS, skew
   * - top
     - 435.8 to 474.6 ps, 74.3 ps
     - 431.6 to 484.7 ps, 88.1 ps
   * - tiles (each 62.2 ps)
     - 447.8 to 496.0 ps
     - 444.1 to 491.8 ps
   * - all nine
     - 435.8 to 496.0 ps, 100.1 ps
     - 431.6 to 491.8 ps, 94.1 ps

The span from the earliest to the latest flop is 60.2 ps in both runs. The skew is smaller by 6.0 ps in the
derated, unshared part of the paths to the extreme flops; which branches give it was not traced. The tiles' flops
arrive 4.2 ps earlier, with their clock pins (469.9 to 476.2 ps against 473.8 to 480.0 ps), and the top's
earliest registers 4.2 ps earlier too, so the late-leaning leaves did not act on the earliest registers as
planned.

.. figure:: ../doc/images/rsse_top_run16.png

   Top run 16, final database (``make top-picture``'s script, ``scripts/layout_picture.py``, on the run's final
   DEF): tiles, memories, flops and logic. The release's picture, of top run 15, is ``rsse_top_run15.png``.

Outcome
=======

- Not landed: the read-side guide with its floorplan check, the late-leaning leaves and the repair stage's 10%
  margin. The guide moved the route's hot spot from ``u_decision_mem1_1`` to ``u_decision_mem2_1`` and the routed
  top got worse (521 markers and 37 shorts at sign-off, against 494 and 21). The margin doubled the nets that the
  repair stage routed again and left slew pins at TT and FF that run 15 did not have. The leaves passed the clock
  report, but not by the effect they were made for, and the run's other changes could not be told apart from it.
- Landed: the halfway buffers' second repair (commit 3d647ff), which took the halfway buffers' new nets to no pin
  over the limit in this run and addresses the net behind 36 of run 15's 53 slew pins.
- Best routed top: top run 15 stays the best routed database (release 1.0). Run 16 is better on setup, hold, DRC,
  slew at SS and the clock report, and worse on routing, LVS and slew at TT and FF.
- Next, from these figures: the adaptation unit's wiring along the band is the largest M6 load over every hot
  memory. A fix has to give that wiring a path that does not cross the memory row's pin edges, for example by
  keeping the unit's registers in the strips beside the row, or by taking the decided symbols to the unit from one
  end of the band. Neither was tried. A global route that measures M6 over every memory (``grt.py``-style counts)
  should judge each change before a detailed route, as here.

The trial's flow changes against commit 2760e9a stand in ``runs/top_16_flow.diff`` (written by ``git diff`` in the
scratch worktree), so that the run can be made again. The M6 reserve is not in it: its two global routes ran from a
scratch copy of the flow with a region adjustment over each memory's outline on M6.

Wall time
=========

Guides and global placement 11 min 37 s, legal placement 1 min 17 s, clock tree and its repair 6 min 10 s, global
route about 11 min (the run without a reserve; the two reserve runs were stopped after 35 and 45 minutes), detailed
route 2 h 21 min 21 s on fourteen threads, extraction and repair stage 1 h 34 min 26 s on fourteen threads,
extraction of the repair and swap stage 2 min 14 s, final, GDS and views 4 min 48 s, sign-off run 31 min at
``-j 12``, clock report 7 min.
