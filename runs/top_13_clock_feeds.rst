============================================================
Top run 13: tile clock drivers, register taps and leaf steps
============================================================

Run 12's tree stage, read by the own clock report, put the top's registers at 517.5 to 589.3 ps and the tiles'
flops at 576.1 to 612.2 ps at SS with derates (``runs/top_12_band_margins.rst``). Run 13 read the tree branch by
branch, changed the clock tree stage at three causes, and ran from run 12's legal placement to the global route.

Cause
=====

The tree below a column tap was read from run 12's tree-stage database (scratch scripts, the own clock report's
session log and the tap nets' loads):

- The four column taps arrived within 2 ps of each other (381 to 383 ps at SS with derates), but the first buffer
  inside the tiles did not: 435 and 436 ps in column 3, 442 ps in column 0, 450 and 452 ps in columns 1 and 2. Each
  tap drove its two tile pins together with the column's gates and their delay steps, whose wires ran east and
  west over up to 80 um (tap 0: loads from x = 3.0 to 83.9 um; tap 1: from x = 86.3 to 160.5 um). The tiles'
  clock pins therefore saw a different load and slew in each column.
- The taps stood in the gaps behind the SRAM pairs at the middle of the band's height. The routed database of
  run 12 has ``clock_branch_west_net`` on M6 from x = 36.9 to 132.8 um at y = 86.2 um, across five memories, and
  the clock nets' global routes held 968 um of M6 over the memories. Over a memory only M6 runs east to west, and
  the router's 118 M6 shorts of run 12 lie over the memory row. The clock nets take part in 30 of its 484 markers.
- Below a branch, the tree builder's leaf buffers spread widely. Under ``clock_band_2`` (378 registers) the
  level above the leaves arrived at 517 to 520 ps, and the leaves at 554 to 582 ps, by the length of their wires
  from that level.

Flow change
===========

``flow/top/clock.tcl``:

- Each column's two tile pins take a driver of their own, ``clock_tile_k`` (BUFx16f), fed from the h-tree branch
  and placed where the tap stood, in the pair gap at the band's middle. Its net reaches only the two tile pins,
  north and south.
- The register tap ``clock_tap_k``, which feeds the column's gates and its band buffer, stands in the south strip,
  where M4 and M6 both run east to west, beside the h-tree branches.
- The memory branch buffers stay beside the tile drivers, among the memories' gates. Placed in the strip with the
  register tap (variant a below), the memories' clock spread over 23.8 ps at SS at the tree stage, against 9.8 ps
  in run 12.
- After the branch balance, a leaf buffer of the tree builder whose registers arrive more than half a delay step
  (21 ps) ahead of the target gains delay steps ahead of its input. A late leaf stays as it is.

``flow/top/global_route.tcl`` gives the ``clock_tile_k`` nets the trunk nets' double spacing.

A variant that counted only the registers on a leaf's own net, not those below a deeper buffer that the leaf also
drives, spread the registers over 68.1 ps at the tree stage instead of 51.1 ps, because a leaf's steps then delayed
its deeper branch as well. It was dropped.

Results
=======

Each variant ran the tree stage and the global route from run 12's ``3_place.odb`` in a scratch build, on one
thread; the flow pins eight for these stages, and the tree stage is single-threaded. Variant a is the change
above with the memory branch buffers in the strip; variant c is the flow as landed. Figures at SS without derates,
from the stages' own reports (``report_top_clock``).

.. list-table::
   :header-rows: 1

   * - stage
     - run 12
     - variant a
     - variant c (landed)
   * - tree stage: top registers
     - 443.9 to 505.5 ps (61.6)
     - 443.3 to 494.4 ps (51.1)
     - 442.9 to 494.0 ps (51.1)
   * - tree stage: memories
     - 418.3 to 428.1 ps (9.8)
     - 413.8 to 437.6 ps (23.8)
     - 402.9 to 413.3 ps (10.3)
   * - tree stage: tiles, pin arrival plus the view's mean latency
     - 499.9 to 509.6 ps (9.7)
     - 496.8 to 500.6 ps (3.9)
     - 496.7 to 500.6 ps (3.9)
   * - tree stage: leaves given steps in the three leaf passes
     - none (no leaf pass)
     - 25, 18, 1 of 583
     - 34, 17, 2 of 583
   * - tree stage: setup and hold after repair, hold buffers
     - +12.5 ps, +4.3 ps, 1,298
     - +16.5 ps, +7.2 ps, 1,367
     - +16.5 ps, +7.2 ps, 1,361
   * - global route: wire, overflow
     - 558,686 um, none
     - 560,198 um, none
     - 559,822 um, none
   * - global route: setup and hold before repair
     - +15.4 ps, -1.1 ps
     - +2.1 ps, +3.2 ps
     - +20.9 ps, +1.9 ps
   * - global route: setup and hold after repair
     - +19.8 ps, +5.3 ps
     - +18.5 ps, +5.7 ps
     - +18.5 ps, +5.1 ps
   * - global route: top registers after repair
     - 469.2 to 526.2 ps (57.0)
     - 470.6 to 520.3 ps (49.7)
     - 470.4 to 519.9 ps (49.5)
   * - global route: tiles after repair
     - 511.6 to 519.2 ps (7.7)
     - 510.9 to 514.1 ps (3.2)
     - 510.8 to 514.1 ps (3.2)
   * - global route: memories after repair
     - 433.8 to 443.4 ps (9.5)
     - 433.0 to 455.5 ps (22.5)
     - 421.6 to 431.7 ps (10.1)

The clock nets' own global routes (``5_1_clock.segs``, read with a scratch script) hold 968.1 um of M6 over the
memories in run 12, 870.7 um in variant a and 862.4 um in variant c. The branch nets no longer cross the memory
row (50.2 um each in run 12), but the register taps and the memory branches still do, on their way from the strip
to the gates and memory gates in the pair gaps. The change therefore removes about a tenth of the clock's M6 over
the memories, not all of it.

The own clock report (``make check-clocks``, placed stage, in the scratch build) read variant c's tree stage and
the tile's tree stage with parasitics estimated from placement and the derates of 0.95 and 1.05, as it read run
12's::

   instance   corner  flops   min ps   max ps  mean ps  skew ps
   top        SS       5319    518.5    585.5    557.4    112.6
   top        FF       5319    355.9    406.8    383.4     79.9
   u_tile1    SS       1212    579.4    597.6    588.2     42.3
   u_tile3    SS       1212    571.7    589.8    580.5     42.2
   all        SS      15015    518.5    597.8    574.7    124.9
   all        FF      15015    355.9    439.4    405.8    112.5
   clock_report: FAIL 3 faults (SS insertion 597.8 ps; SS skew 124.9 ps; FF skew 112.5 ps), limits 595 and 100 ps

Run 12 read 139.4 ps of skew and 612.2 ps of insertion at SS, and 126.4 ps of skew at FF, on the same inputs.
Variant a read 124.1 ps, 597.5 ps and 111.6 ps. The report estimates the clock wires with the platform's
resistance, not with M5's as the tree stage does, and puts the tiles of columns 1 and 2 about 6 ps behind those
of columns 0 and 3, where the tree stage's own report puts all eight within 3.9 ps.

Read by register (scratch script on the report's session log), 1,293 of the top's 5,319 registers arrive before
550 ps at SS, below 151 drivers. Leaving them out of the pairs, the skew over all flops would be 100.0 ps. They
are the registers that the leaf pass, which measures each leaf's mean with the tree stage's own wire estimate, did
not find more than half a step early.

Open
====

- The skew over all flops stays over the limit on this estimate (124.9 ps at SS). The early tail of the top's
  registers is what remains; balancing the leaves on the global route's parasitics, where the estimate is closer
  to the routed one, is the next step.
- Run 13 is not routed in detail. Whether the tile drivers and the register taps lower the router's markers over
  the memory row is not known.
