===================================================
Tile run 02: timing repair at placement
===================================================

With the scan enable buffered (run 01), the placed tile was still 66 ps short of the period at SS with 5% OCV,
13 ps beyond the target of 5% of the period::

   place: worst setup slack -66.2 ps before timing repair

In run 01 the worst path ran from the registered window start (``start_q``) through the branch metric, the add
and the compare into the next residual (``g_acs[0].u_acs.residual``). The start mark fans out to every state's
metric select, and its buffer tree took 165 ps before the first gate of the loop. The paths of this run were
not read before the repair.

Fix
===

``repair_timing -setup`` runs after ``repair_design`` at placement, before legalization. It swapped 681 cells to
a faster flavour, sized 173 up and added 143 buffers::

   [INFO RSZ-0051] Resized 854 instances: 173 up, 0 up match, 0 down, 681 VT

The SLVT share stays well inside the specification's 32%.

.. list-table::
   :header-rows: 1

   * - figure (SS, 5% OCV, ideal clocks, placement parasitics)
     - before timing repair
     - after timing repair
   * - worst setup slack (ps)
     - -66.2
     - -6.4
   * - total negative slack (ps)
     -
     - -75.9
   * - add-compare-select loop, worst slack (ps)
     -
     - -2.0
   * - worst hold slack (ps)
     -
     - 38.2
   * - cells
     -
     - 27,158
   * - SLVT share
     -
     - 16.5%
   * - cell area (um2) and utilization
     -
     - 3,121.3 and 63.7%

The figure before repair was read in the flow's own mode (test controls free), the others in mode ``func``.
The loop's worst path after repair runs from ``g_acs[6].u_acs.points[3]`` to ``g_acs[4].u_acs.residual[15]``.
