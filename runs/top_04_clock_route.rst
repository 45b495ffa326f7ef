=====================================================
Top run 04: power grid, clock tree and routing
=====================================================

The top of run 03 (41,706 synthesized cells) was placed again on the grid below and taken on through the
new stages in ``build/rsse_top``: ``clock.tcl`` (4_1_cts), ``cts.tcl`` (4_cts), ``global_route.tcl`` (5_1_grt),
``detail_route.tcl`` (5_2_route) and ``finish.tcl`` (6_final), all on four threads. The tree was built against
the tile's routed views (``build/rsse_tile/views`` as the tile flow wrote them from its final database).
Figures are from the scripts' own lines in the stage logs.

Power grid
==========

``flow/top/ir.tcl`` (``make top-ir``) measures the static drop with ``analyze_power_grid`` at TT, fed at the
bump points that ``signoff/rsse_top.toml`` lists, with M8 and M9 at the extraction rules' resistance. Every
output pin toggles in half the cycles, clock buffers and gates twice, tie cells and the test controls not at
all. Each memory counts 7 mW and each tile 19 mW (the tile's own analysis).

The configuration's bump list still came from the 370 x 185 um die of run 02, so that some points lay
outside the current die and its rows missed the band's middle. With the points of the current die, one bump
row along the band and M5 straps every 5.4 um, the drop was far over the top's share. The rows below were
measured on the database of a first tree, with the grid rebuilt in a scratch session for the later rows, and
the last row's grid and bumps are the committed ones. Most of it lay in M9 between the band's single bump row
and the cell strips beside the memory row (a run with M8 and M9 ten times less resistive read 4.5 mV at the
median cell against 21.7 mV).

.. list-table::
   :header-rows: 1

   * - grid and bumps
     - VDD drop
     - VSS drop
   * - M5 every 5.4 um, one bump row over the band
     - 68.0 mV (9.7%)
     - 50.8 mV (7.3%)
   * - M5 every 1.728 um, one bump row over the band
     - 43.5 mV (6.2%)
     - 29.5 mV (4.2%)
   * - M5 every 1.728 um, three bump rows over the band
     - 25.0 mV (3.6%)
     - 25.2 mV (3.6%)
   * - the same, activity set on pins (tie cells and test controls still)
     - 13.0 mV (1.86%)
     - 8.3 mV (1.18%)

The first three rows set one global activity, which OpenSTA lets overrule every pin's own, so that a tie
cell and the scan-enable buffer each drew 0.75 mW and made the two worst spots. In the last row the worst
points are the tiles' own supply nodes, where the analysis puts each tile's 19 mW at one point. The median
cell of the band reads 2.9 mV and the 99.9th percentile 5.6 mV.

Clock tree
==========

``core_clk`` runs from the pin at the southwest corner to a ``BUFx24`` at the band's southwest end and a
second at the band's centre, then through a west and an east ``BUFx16f`` branch to four column taps, each in
the gap between memory pairs nearest its tiles' clock pins. A tap drives its two tile pins, the column's
clock gates, a band buffer for the column's free registers and a branch for the memory gates. Clock gates
whose registers spread over several columns are copied into each column (13 copies of six gates). The
tree builder then builds only the column trees, the gates' trees and ``ring_clk``'s tree, given by name.
Delay buffers ahead of the band buffer and of early gates bring each column to its tiles' pin arrival plus
the tile's insertion (171.4 ps at SS in its view), and the memory branches to about 60 ps before that. The
memory gates are raised to ``ICGx4``, since the wrapper's smallest gate gave the memory's clock pin a slew
near 400 ps at SS.

Arrivals after timing repair (``cts.tcl``), placement parasitics, no derates:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ps)
     - memories (ps)
     - tile registers (ps)
   * - SS
     - 516.8 to 585.7, mean 544.1
     - 481.8 to 500.3, mean 490.1
     - 529.0 to 542.3
   * - FF
     - 284.2 to 327.6, mean 298.8
     - 269.4 to 282.5, mean 274.8
     - 325.5 to 338.1

Tile registers are the tile pin's arrival plus the view's largest insertion (171.4 ps at SS, 112.7 ps at
FF). A first tree, built before the routed views existed with the tile's tree-stage figure of 196 ps, put
the band 25 ps late and was rebuilt. The slowest flop of all nine
instances is 585.7 ps at SS, over the plan's 560 ps and under its 595 ps limit. The trunk and h-tree alone
take about 340 ps at SS to a tap (58 ps of it in the pin's own driver and the wire up the west margin), and
the top's registers spread over 69 ps, against the 30 ps budget, mostly from the depth of the large gated
trees (the dealer's gate has 1,577 registers) and from delay steps of about 20 ps. At FF the delay buffers
shrink more than the tile's own tree, so the tiles' registers come about 30 ps after the band's.

Timing after the tree, placement parasitics: setup -125.4 ps and hold -63.6 ps before repair, +2.3 ps and
+5.0 ps after it, TNS 0.

Routing
=======

The first global route at the platform's layer adjustment of 0.25 overflowed 7,543 gcell edges after three
rounds (M4 2,789, M6 2,065, M2 1,906). Read by place, 3,541 lay east-west over the memory row, nearly all
between x = 190 and 290 um, where the adaptation unit's registers (752 and 329 of them in the two east
columns) and its coefficient buses cross a row in which only M6 runs east to west; 2,255 lay over the east
tiles' edges next to that stretch. At an adjustment of 0.10 the same three rounds left 1,151.

With the adjustment at 0.10, global routing reached no overflow after about 20 rounds (617,717 um). Timing on
its parasitics then fell apart: setup -1,185.7 ps and hold -85.3 ps, with the top's registers clocked
from 509.8 to 696.1 ps at SS. Electrical repair added 827 buffers for 346 slew misses, and setup repair
started from -1,022 ps at 845 endpoints (``u_control.u_lms_accumulator``) and had not finished its first
round after four minutes, so it was stopped, and the route was taken on without repair (``GRT_REPAIR=0``).
That second global route, also without overflow, read setup -1,208.5 ps, hold -525.6 ps and TNS -491 ns,
with clock arrivals at SS from 512.9 to 1,221.2 ps. The latest register's path spends 349 ps from the east branch
through ``clock_tap_3`` (which drives 47.5 fF) and 360 ps from a column buffer through one leaf buffer (7.2
fF), so the clock nets' global routes, not their loads, carry the delay.

The filler step first stopped on SLVT cells (``DPL-0050``, no fill for their implant), and now places each
flavour's own fill and decap cells (38,709 instances). The detailed route, bounded at 30 rounds, then ran
from the global route without repair. Its first round took 32 minutes on four threads (17 GB) and left
33,511 markers::

   [INFO DRT-0199]   Number of violations = 33511.

The run was stopped at the start of the second round, because it could not end, nor the final views and a
sign-off run follow it, within the time set for this pass. The top therefore has no routed database, DEF,
final netlist or GDS yet.

Sign-off
========

``signoff run signoff/rsse_top.toml --early build/rsse_top/4_cts.odb`` on the built tree, with the tile's
routed views, gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 25 s
   PASS  exceptions   3 of 3 items passed, 574 s
   PASS  constrained  19 of 19 items passed, 575 s
   PASS  sdc          21 of 21 items passed, 575 s
   SIGNOFF PARTIAL rsse_top (not signed off): 5 passed; not run: design, bench, ...

No whole sign-off run was made, since the top has no routed database or GDS yet.

Open
====

- The clock nets' global routes: clock arrivals at SS rise from at most 585.7 ps after the tree to 1,221.2
  ps on global-route parasitics. The worst setup path itself was not read. The clock nets need their own
  layers and width, or their routes first, before timing on routed parasitics can be judged.
- The adaptation unit's registers stand in the east columns, so that its buses cross the memory row where
  only M6 runs east to west. A region for it beside the west pins, as the floorplan plans, is the cause to
  fix, not the layer adjustment.
- The top's registers spread over 69 ps at SS (30 ps budget), and the slowest flop of all nine instances
  is 585.7 ps (560 ps budget), both on placement parasitics.
- The drop of 1.86% is analyze_power_grid's with the activity above, not sign-off's with the workload.
