=========================================
Top run 07: global route of the new flow
=========================================

Run 07 took the flow of run 06 (commit 92b128d) through placement, the clock tree and global route, with ``make
top-route`` on eight threads against the views of tile run 09. It stopped at global route: the router's overflow
did not clear at the flow's layer adjustment, and without an adjustment the clock tree's h-tree was taken round
the memory row.

Placement and clock tree
========================

.. image:: ../doc/images/rsse_top_run07_tree.png

The picture (``doc/images/rsse_top_run07_tree.png``, made by ``scripts/layout_picture.py`` from the tree stage's
database of this run) shows the band after the clock tree, with the h-tree in the south strip.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - legal placement, ideal clocks
     - setup +2.1 ps, hold +11.2 ps, floorplan check passed
   * - tree stage, SS, placement parasitics, no derates
     - registers 505.5 to 543.8 ps (mean 521.3), tile clock pins plus the view's longest path 539.9 to 549.4 ps,
       memories 462.6 to 482.1 ps
   * - tree stage after repair
     - setup +15.0 ps, hold +6.0 ps, 1,285 hold buffers

Global route
============

At the layer adjustment of 0.10 that run 05 used, the router still had overflow after 80 rounds, more than
50 minutes in, and was stopped. A global route of the same database in a session of its own, with the flow's
layers and trunk rule and no adjustment, cleared in 22 rounds, and the flow's own stage cleared too::

   [INFO GRT-0018] Total wirelength: 672466 um
   [INFO GRT-0303] Global routing runtime = 00:12:55
   grt: setup -1002.6 ps, hold -56.9 ps before repair
   grt: core_clk at SS, 5319 registers, insertion 624.5 to 757.1 ps, mean 685.8, spread 132.6

The clock arrivals rose by 120 to 210 ps over the tree stage's. On the latest register's clock path the trunk's
centre buffer took 164.8 ps and the east branch buffer 173.9 ps, against about 50 ps each at the tree stage. Read
by guide, the centre net, which joins the centre buffer to the two branch buffers across 172 um at the middle of
the memory row, was given 186 um of M4 and 194 um of M5. Over a memory only M6 runs east to west, and without an
adjustment the signal nets took it, so the net dropped into the cell strips on M4 and came back on M5. The run was
stopped during the repair that followed, which the late clock made slow and pointless.

The h-tree in the south strip
============================

The trunk's centre buffer and the two branch buffers were then moved into the south cell strip (y = 66 um), where
M4 and M6 both run east to west, with the taps left in the gaps between the memory pairs. On the same placement,
with the tree stage and its repair run again and the global route without its repair, in a session of its own on
three threads:

.. list-table::
   :header-rows: 1

   * - global route, SS, global-route parasitics
     - h-tree over the memory row
     - h-tree in the south strip
   * - top registers
     - 624.5 to 757.1 ps, mean 685.8
     - 492.4 to 631.4 ps, mean 551.4
   * - tile clock pins plus the view's longest path
     - 658.4 to 749.5 ps
     - 525.8 to 611.5 ps
   * - memories
     - 580.1 to 686.1 ps
     - 446.9 to 548.6 ps
   * - setup before repair
     - -1,002.6 ps
     - -999.3 ps
   * - wire
     - 672,466 um
     - 666,438 um

The insertion fell by up to 126 ps, but the spread did not. Read by guide, the centre net still took 184 um of M4
and 136 um of M5 for its 172 um in the strip, and the tap nets, which the flow confines to M4 to M7, were given up
to 112 um of M2 and M3 each. The flow keeps the h-tree in the strip.

Next
====

The tree's upper nets need routes of their own before the signal nets take the tracks: routed first, or given
their layers by the flow. The layer adjustment stays a setting of the flow (``TOP_LAYER_ADJUSTMENT``, 0.0), since
at 0.10 the stage does not end.
