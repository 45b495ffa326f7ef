=====================================================
Tile run 05: the committed tile at TAPS = 8
=====================================================

This run took the tile's RTL as committed at ``TAPS`` = 8 (commit 1c1ce35), copied into a build folder of its
own because the working tree then held an unfinished change to ``rsse_tile_acs.sv``, and ran ``make tile-views
tile-ir`` on it with the flow's default settings. The views were then copied to ``build/rsse_tile/views`` for
the top.

The floorplan printed::

   floorplan: cell area 2450.5 um2 at 58% gives a core of 74.520 x 56.700 um, die 76.680 x 58.860 um

The outline is within 8% of the plan's 71 x 54 um in each direction.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure (SS, 5% OCV, ideal clocks, placement parasitics)
     - run 05
   * - synthesized cells, flops and area at SS
     - 20,081, 1,036 and 2,375.0 um2 (17.9% SLVT)
   * - chains
     - 346, 346 and 344 flops
   * - placed cells, SLVT share
     - 20,078, 12.0%
   * - cell area (um2) and utilization
     - 2,458.2 and 58.2%
   * - worst setup slack (ps)
     - -2.0
   * - total negative slack (ps)
     - -2.0
   * - add-compare-select loop, worst slack (ps)
     - +13.3
   * - worst hold slack (ps)
     - 38.3
   * - static drop, VDD and VSS (activity 0.5, typical corner)
     - 2.78 mV (0.397%) and 3.36 mV (0.480%)

The one failing endpoint is ``decision_data_out[38]``, from ``g_acs[2].u_acs.residual[4]``, 2 ps short. The
loop's worst path, from ``g_acs[2].u_acs.residual[4]`` to ``g_acs[4].u_acs.points[4]``, meets the period with
13 ps to spare. Timing repair found nothing to do in the flow's own reading (+3.0 ps before it).

The drop on VSS leaves 0.02 points of the tile's share. An M5 pitch of 1.44 um, tried on this placement in a
scratch session, gave 3.04 mV (0.43%). The pitch stays at 1.728 um until sign-off's drop with the bench's
activity is known.

After this run the working tree's tile reached 1,212 flops, which need chains of 404 with three chains, and
``make tile-gp`` stops on it as in run 04.
