=========================================
Top run 07: global route of the new flow
=========================================

Run 07 took the flow of run 06 (commit 92b128d) through placement, the clock tree and global route, with ``make
top-route`` on eight threads against the views of tile run 09. It stopped at global route: the router's overflow
did not clear at the flow's layer adjustment, and without an adjustment the clock tree's h-tree was taken round
the memory row.

Placement and clock tree
========================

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

Next
====

The h-tree's east-west nets need an east-west layer of their own over the memory row: either the trunk, centre
and branch buffers move into a cell strip, where M4 and M6 both run east to west, or M6 is held back for them
along the row before the signal nets are routed. The layer adjustment stays a setting of the flow
(``TOP_LAYER_ADJUSTMENT``, 0.0), since at 0.10 the stage does not end.
