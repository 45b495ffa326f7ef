=====================================================
Tile run 07: the tile RTL with deferred selects
=====================================================

The tile RTL of commit 58bf922 keeps both metric and history candidates with the registered choice, so the compare
result selects only the residual and the decision byte. It has 1,212 flops, which need four scan chains
(``TILE_SCAN_CHAINS`` = 4 since commit b4cb085). The run was ``make tile-place tile-views tile-ir`` at 4 threads
on commit 8e23b9b, 3 minutes 28 seconds in all::

   place: worst setup slack -47.6 ps before timing repair
   setup wns 8.4 ps
   ir: VDD worst drop 3.13 mV, 0.447% of 0.70 V, limit 0.50%

.. list-table::
   :header-rows: 1

   * - figure (SS, 5% OCV, ideal clocks, placement parasitics)
     - run 06
     - run 07
   * - worst setup slack (ps), before and after repair
     - +9.7 after
     - -47.6 and +8.4
   * - total negative slack (ps)
     - 0.0
     - 0.0
   * - worst hold slack (ps)
     - 38.3
     - 38.3
   * - placed cells, flops, SLVT share
     - 20,084, 1,036, 12.0%
     - 23,054, 1,212, 13.4%
   * - cell area (um2) and utilization
     - 2,458.8 and 58.2%
     - 2,798.7 and 61.6%
   * - outline (um)
     - 76.68 x 58.86
     - 79.38 x 61.02
   * - static drop, VDD and VSS
     - 0.397% and 0.480%
     - 0.447% and 0.374%

The worst path after repair is in the add-compare-select loop, from ``g_acs[6].u_acs.chosen`` to
``g_acs[4].u_acs.residual[15]``. Utilization is over the 58% of the floorplan because timing repair and port
buffers add about 3,000 cells to the 20,000 that the outline was sized for. The views in ``build/rsse_tile/views``
are from this run.
