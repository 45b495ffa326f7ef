===================================================
Tile run 03: strap pitch and the fold path
===================================================

This run took the tile's RTL after the change that drops the postcursor sum at the window start behind the
tree (instead of masking every tap), and a power grid with M5 straps at 1.728 um in place of 2.7 um.

Power grid
==========

``make tile-ir`` analyses the static drop of the placed tile at the typical corner, with the M6 straps (the
tile's supply pins) as the sources. Activity propagated from the inputs counts every glitch of the adder
trees. It gave 159 mW for one tile, about twenty times the power density of a whole die, and a drop of 3.4%.
The grid is therefore sized with every net toggling in half the cycles (14.5 to 19 mW a tile), which lies
above what a random sample stream gives the data path. Sign-off will judge the drop with the bench's own
activity.

The strap pitch was tried on the placement of run 02, with the grid rebuilt in a scratch session. Most of the
drop lies in the M1 and M2 rails and in the vias between two M5 straps, so the M5 pitch sets it.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - VDD drop
     - VSS drop
   * - 2.7
     - 2.7
     - 3.91 mV (0.56%)
     - 4.55 mV (0.65%)
   * - 1.8
     - 2.7
     - 2.90 mV (0.41%)
     - 3.11 mV (0.44%)
   * - 1.35
     - 2.7
     - 2.36 mV (0.34%)
     - 2.23 mV (0.32%)

The pitch of 1.728 um (36 M5 tracks) was taken, and this run's placement read::

   ir: VDD worst drop 2.20 mV, 0.314% of 0.70 V, limit 0.50%
   ir: VSS worst drop 2.35 mV, 0.336% of 0.70 V, limit 0.50%

Timing
======

The new RTL synthesized to 25,880 cells (2,970 um2 at SS, 18.2% SLVT), and placed timing fell back beyond the
target even after timing repair::

   place: worst setup slack -190.0 ps before timing repair
   Startpoint: tap_mask_q[3]$_SDFF_PP0_
   Endpoint: g_acs[6].u_acs.residual[15]$_DFF_P_
        -128.4   slack (VIOLATED)

The worst paths end at the residual registers of the add-compare-select units, through the fold
(``rsse_tile_fold``): a survivor's history bit or a tap mask selects the leaf terms, the 3:2 compressor tree
reduces eleven of them, the start mark drops the sum, and a carry-propagate add forms each subset's next
residual before the survivor select. The loop's own worst path, from ``g_acs[7].u_acs.points[0]`` to
``g_acs[6].u_acs.residual[15]``, has 35 cells after the flop, nearly all SLVT after repair, and a slack of
-127.1 ps. The metric path from the main cursor level (``u_coefficients.level[0]``) to
``g_acs[6].u_acs.metric[11]`` has -92.9 ps. These are RTL matters and no exception covers them.

.. list-table::
   :header-rows: 1

   * - figure (SS, 5% OCV, ideal clocks, placement parasitics)
     - run 02
     - run 03
   * - synthesized cells
     - 23,873
     - 25,880
   * - placed cells
     - 27,158
     - 32,088
   * - outline (um)
     - 82.134 x 63.450
     - 84.996 x 65.340
   * - worst setup slack (ps)
     - -6.4
     - -128.4
   * - total negative slack (ps)
     - -75.9
     - -29,321.2
   * - add-compare-select loop, worst slack (ps)
     - -2.0
     - -127.1
   * - worst hold slack (ps)
     - 38.2
     - 37.9
   * - SLVT share
     - 16.5%
     - 20.5%
   * - cell area (um2) and utilization
     - 3,121.3 and 63.7%
     - 3,561.5 and 68.1%
