=====================================================================
Top run 10: the router's markers read by place, a graded adjustment
=====================================================================

Run 10 asked why the detailed router did not converge on run 09's global route, and changed the global route's
layer adjustment from one figure (0.0) to one figure a layer. Every stage here ran in a build folder of its own
on the databases of run 09 (``runs/top_09_global_route.rst``), with the flow files of commit 9ae84c5 and the
layer adjustment read one layer at a time (``flow/top/layers.tcl``, landed with this record). The comment above
the adjustment in ``flow/top/global_route.tcl`` was rewritten after these runs; nothing else in the file changed.

.. image:: ../doc/images/rsse_top_run09_markers.png

The picture (``doc/images/rsse_top_run09_markers.png``, made by ``scripts/route_map.py``) shows the band of run 09
from west to east, north up. Above: the markers that the detailed router's first round left on run 09's global
route (red). Below: the gcell edges that the global route filled to 95% or more of their tracks, on any layer
(blue). Both crowd into the east half of the two cell strips, from x = 160 to 280 um, and into two memory gaps
near x = 50 and x = 255 um.

The markers of run 09's global route
====================================

The router's first round (``detailed_route -droute_end_iter 0`` on run 09's ``5_1_grt.odb``, twelve threads,
43 min, 20.4 GB) left 108,844 markers, the same count as the earlier scratch route of this database on seven
threads. The router's own table::

   [INFO DRT-0199]   Number of violations = 108844.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2962      0   1722      0    459      0    130      0
   EOL                  0   3183      0   2145      0   1578      0    312      0     75      0     13
   Metal Spacing       49   2459      0   7497      0   3137      0    549      0    290      0     28
   Recheck             15   2816      0   2049      0    921      0    408      0    188      0     17
   Short                0  21363    795   7531    228   9118     98    778     99   2185     20     40
   eolKeepOut           0  14158      0   7028      0  10016      0   1778      0    556      0     45

The report file keeps at most 10,000 markers of a type, so it lists 50,239. Read by place
(``scripts/route_map.py``), with the strips taken as the 7 um beside the memory row:

.. list-table::
   :header-rows: 1

   * - x (um)
     - south strip
     - memory row and gaps
     - north strip
   * - 0 to 160
     - 4,607
     - 8,793
     - 3,140
   * - 160 to 280
     - 11,146
     - 7,566
     - 8,993
   * - 280 to 360
     - 2,013
     - 2,168
     - 1,749

Four of ten markers lie in the east half of the strips, which hold about a third of the band's rows. In the
strips a marker is twice as likely under the pair of M5 straps (1.56 times the mean at their phase of the
1.728 um pitch, 0.74 half a pitch away), where the stacked vias from the M2 rails to the straps block M3 and M4.
VDD or VSS is a source of about 9,600 of the listed markers.

The causes read from the route and the placement
================================================

* **Full edges.** Without an adjustment the global route cleared its overflow by filling edges to their last
  track: 1,372 M3 edges, 814 M4 edges and 1,778 M6 edges at 95% or more of their tracks, in the same places as the
  markers. The detailed router cannot use the last tracks of an ASAP7 layer beside pins, vias and line ends.
* **Crowded rows.** The placer found cells of 6,293 um2 for 8,283 um2 of free rows, and raised its target
  density from 0.60 to the least it could reach::

     [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
     Automatically adjusting to uniform density 0.7600.

  After the tree and the global route's repair the cells fill 76.5% of the rows, and 10 um slices of the east
  half up to 97%. The outline is frozen, so the rows cannot grow.
* **Long nets.** Half of the east strips' horizontal wire (51%) belongs to nets that span 40 um or more: the
  control unit's registers (adaptation, configuration, ring node) lie from x = 91 to 296 um (10th to 90th
  percentile), and some repair buffers stand well beyond the pins of their nets (``wire5210`` at the east edge,
  x = 347 um, on a net whose other pins lie at x = 295 to 320 um).

Global route with a graded adjustment
=====================================

The adjustment now holds back a share of each layer's tracks (``TOP_LAYER_ADJUSTMENT``): M2, which the cells'
pins reach first and which had two fifths of the markers, a fifth; M3 and M4 a tenth; M5 a twentieth; M6 and M7,
the only layers that cross a memory, none. Each variant ran the flow's global-route stage on run 09's
``4_cts.odb``, on one thread, beside the router's first round:

.. list-table::
   :header-rows: 1

   * - adjustment
     - overflow
     - wire
     - route time
     - edges at 95% or more (M2, M3, M4, M5, M6)
     - setup and hold after repair
   * - 0.0 on every layer (run 09)
     - none after 38 rounds
     - 668,970 um
     - 27 min
     - 1, 1,372, 814, 137, 1,778
     - +12.1 ps, +0.5 ps
   * - 0.10 on every layer
     - not cleared after the 50 rounds and a second pass; stopped at 2 h 25 min
     -
     -
     -
     -
   * - graded (M2 0.20, M3 0.10, M4 0.10, M5 0.05, M6 0.0, M7 0.0)
     - none
     - 709,720 um
     - 63 min
     - 0, 1, 1, 13, 2,368
     - +1.5 ps, +0.7 ps, TNS 0

The graded route's figures, from its stage log::

   grt: setup -1309.0 ps, hold 1.2 ps before repair
   grt: setup 1.5 ps, hold 0.7 ps after repair
   grt: core_clk at SS, 5319 registers, insertion 480.7 to 522.1 ps, mean 500.6, spread 41.4
   grt: core_clk at SS, 40 memories, insertion 432.5 to 444.4 ps, mean 437.2, spread 11.8

Its repair put 1,292 buffers in 518 nets for slew and capacitance and 18 hold buffers. The M6 edges over the
memories fill up instead, where the markers were few (706 of 50,239 on M6).

Half as many M5 straps (not adopted)
====================================

To read the straps' share, the top was also run from its power grid to global route with the band's M5 straps
at twice the pitch (3.456 um), in a scratch folder with a copy of ``flow/top/pdn.tcl``. Its global route without
an adjustment took 17 min 50 s for 656,954 um (against 27 min and 668,970 um) and gave M3 3% and M5 10% more
tracks. The own drop check on its tree stage (``flow/top/ir.tcl``) read VDD 1.871% and VSS 1.614% of 0.70 V,
against 1.871% and 1.181% with the straps at 1.728 um, both inside the top's 2.0% share. Its stage then stopped
with a Tcl error, because its script was edited while it ran: OpenROAD reads a script one command at a time. It
was started again with the graded adjustment, from a copy of the script. That route did not clear: 1,338
overflowed edges after the 50 rounds (57 min 39 s, 723,554 um), with 301 M4 edges and 2,048 M6 edges full, where
the graded route with the flow's straps cleared with one M4 edge full. After repair (1,377 buffers in 540 nets,
42 hold buffers) it read setup +10.8 ps and hold +4.0 ps. The flow keeps its straps at 1.728 um.

Detailed route
==============

The flow's detailed-route script then ran on the graded route (twelve threads on cores 0 to 11, from 07:30 UTC).
Its rounds against those of run 09's route:

.. list-table::
   :header-rows: 1

   * - after round
     - run 09's route (adjustment 0.0)
     - graded route
     - run 05 (0.10, before the coefficient stages)
   * - 1
     - 108,844 (43 min)
     - 90,469 (35 min)
     - 39,514
   * - 2
     - 83,611 at 90%, stopped
     - 65,400 (39 min)
     -
   * - 3
     -
     - 63,850 (about 45 min)
     -
   * - 4
     -
     - 58,290 at 70% (51 min)
     -
   * - 5
     -
     -
     - 1,217

The graded route starts with 17% fewer markers and loses 28% in the second round, against 23% on run 09's route.
Its first round's table::

   [INFO DRT-0199]   Number of violations = 90469.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2260      0   1364      0    582      0    169      0
   EOL                  0   2737      0   1965      0   1553      0    368      0    101      0     20
   Metal Spacing       40   2041      0   6903      0   2901      0    637      0    391      0     47
   Recheck             16   2456      0   1772      0    808      0    418      0    235      0     31
   Short                0  13126    565   5673    206   7055     86    801    114   3363     17     57
   eolKeepOut           0  11997      0   6064      0   8855      0   1912      0    682      0     78

M2 shorts fell from 21,363 to 13,126 and M4 shorts from 9,118 to 7,055; M6 shorts rose from 2,185 to 3,363, where
the graded route now fills M6. Run 05's global route needed 598,939 um of wire and 3 min 47 s, where this design
needs 668,970 to 709,720 um and 27 to 63 min: since run 05 the band carries the coefficient stages, the echo-error
registers beside the west pins, and a repair that closes setup at global route (1,292 buffers here, against a
run 05 that ended at -287.0 ps).

The third round took off 2% of the markers and the first 70% of the fourth 9%, where run 05's rounds took off half
or more, so this route does not converge within the flow's 30 rounds either, and it was stopped at 70% of the
fourth round (3 h into the route). The graded adjustment stays in the flow, since it clears the global route and
leaves fewer markers than 0.0 in both rounds that were compared, but it does not cure the cause: the band's east
strips carry more wire than the detailed router can place beside their cells. Three causes are left to fix at the
next run, each read above: the control unit's registers spread over the east half of the band, where the
specification puts the adaptation unit beside the west pins; repair buffers legalized far from their nets (the
global route's repair lets the legalizer move a cell up to 100 um); and the 76% fill of the rows, to which the
tree's hold buffers (1,236) and the global route's repair buffers (1,292) add. Run 10's wire (709,720 um) is 18%
over run 05's (598,939 um).
