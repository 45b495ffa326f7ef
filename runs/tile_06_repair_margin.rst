=====================================================
Tile run 06: a margin for timing repair
=====================================================

In run 05 timing repair read +3.0 ps in the flow's own mode, where ``scan_en`` and ``scan_mode`` are free, and
left ``decision_data_out[38]`` 2 ps short in mode ``func``. ``repair_timing`` now aims 10 ps past the period
(``-setup_margin 10``). On the same RTL (commit 1c1ce35, ``TAPS`` = 8) it repaired three endpoints with six
buffers::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 6 buffers.

.. list-table::
   :header-rows: 1

   * - figure (SS, 5% OCV, ideal clocks, placement parasitics)
     - run 05
     - run 06
   * - worst setup slack (ps)
     - -2.0
     - +9.7
   * - total negative slack (ps)
     - -2.0
     - 0.0
   * - add-compare-select loop, worst slack (ps)
     - +13.3
     - +17.1
   * - worst hold slack (ps)
     - 38.3
     - 38.3
   * - placed cells, SLVT share
     - 20,078, 12.0%
     - 20,084, 12.0%
   * - cell area (um2) and utilization
     - 2,458.2 and 58.2%
     - 2,458.8 and 58.2%

The loop's worst path now runs from ``g_acs[6].u_acs.residual[4]`` to ``g_acs[5].u_acs.residual[5]``. The
drop is unchanged (VDD 0.397%, VSS 0.480%). The views of this run are in ``build/rsse_tile/views``.
