=====================================================
Tile run 04: chain length at TAPS = 12
=====================================================

The tile's RTL at ``TAPS`` = 12 with a copy of ``G`` and ``3G`` in every state and the negated tap terms
registered at the window start has 1,312 flops. Three chains would each hold 438, over the limit of 400, and
global placement stopped there, as it should::

   Error: global_place.tcl, 21 scan: 1312 flops of core_clk need chains of 438, over 400

``make tile-gp`` therefore fails for this RTL until ``TILE_SCAN_CHAINS`` is 4 or more.

To time the RTL regardless, it was copied from the repository's last commit into a scratch folder with
``TILE_SCAN_CHAINS`` = 4 in that copy of the package, and run through ``make tile-place`` in a build folder of
its own (``make TILE=build/rsse_tile_trial TILE_RTL=...``). The copy was not committed.

.. list-table::
   :header-rows: 1

   * - figure (SS, 5% OCV, ideal clocks, placement parasitics)
     - run 04
   * - synthesized cells, flops and area at SS
     - 23,861, 1,312 and 2,815.9 um2 (15.0% SLVT)
   * - outline (um)
     - 83.376 x 63.990
   * - chains
     - 4 of 328 flops
   * - worst setup slack before and after timing repair (ps)
     - -366.0 and -5.4
   * - total negative slack (ps)
     - -65.2
   * - add-compare-select loop, worst slack (ps)
     - -4.7
   * - worst hold slack (ps)
     - 38.4
   * - placed cells, SLVT share
     - 25,847, 8.8%
   * - cell area (um2) and utilization
     - 3,103.4 and 61.8%

The worst path runs from ``g_acs[3].u_acs.residual[2]`` to ``decision_data_out[63]`` and the loop's from
``g_acs[5].u_acs.residual[7]`` to ``g_acs[2].u_acs.residual[10]``, both within the target of 5% of the period.
The figure before repair was read in the flow's own mode, where the scan enable is timed as well.
