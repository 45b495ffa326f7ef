=====================================================
Top run 02: first synthesis, floorplan and placement
=====================================================

The first top RTL was taken through ``make top-synth top-floorplan top-pdn top-gp`` with the tile's trial
views (``build/rsse_tile/views``, an outline of 84.996 x 65.340 um from the tile's placement of that hour).
Synthesis and the floorplan ran in ``build/rsse_top``. Global placement stopped at the scan chains, so the run
was carried on to legal placement in a scratch checkout whose package had 15 core-domain chains in place of 12.
Nothing of that scratch checkout was committed.

Synthesis
=========

``flow/common/synth.tcl`` with the tiles and memories as black boxes gave 51,975 cells with 5,802 flops, 12.1%
of them SLVT, in 1 minute 52 seconds. Without buffers and tie cells the count is about 47,900, over the 45,000
that sign-off's size check allows (1.5 times the specification's 30,000). The adaptation unit alone
(``rsse_control``) synthesized to 38,568 cells.

Floorplan
=========

The floorplan derives every size from the synthesized areas and printed::

   scan: 5792 flops replaced, 4 excluded
   floorplan: tile 84.996 x 65.340 um, 8 tiles take 44429 um2
   floorplan: top cells 6954 um2 and 20 memories 5618 um2 at 52% need 24176 um2
   floorplan: die 370.224 x 185.220 um, channels 8.22 um, middle channel 10.0 um, margins 2.0 um
   floorplan: band 50.540 um tall from y = 67.340 to 117.880, top utilization 52.1% of 24144 um2
   floorplan: memory pairs every 36.622 um, gap 13.248 um inside a pair, 6.654 um between pairs, row at y = 75.792

.. list-table::
   :header-rows: 1

   * - item
     - place (um)
   * - ``u_tile0`` to ``u_tile3``, R0
     - x = 2.016, 95.184, 190.224, 283.392 at y = 117.882
   * - ``u_tile4`` to ``u_tile7``, MX
     - the same x at y = 1.998
   * - memory row
     - y = 75.792 to 109.392, ten pairs from x = 5.328 to 364.904
   * - standard-cell rows
     - y = 68.58 to 116.64, the band less the tiles' 1 um halos

Global placement
================

The stitching stopped the stage::

   Error: global_place.tcl, 26 scan: 5742 flops of core_clk need chains of 479, over 400

The package gives the top 12 core-domain chains (``CORE_SCAN_CHAINS``). At most 400 flops a chain, its 5,742
core-domain flops need 15. The constraints, the stitching and the floorplan check take the chain count from the
ports, so only the package constant has to change.

Placement in the scratch checkout
=================================

With 15 core-domain chains the stitching gave chains 24 to 38 of 380 to 383 flops and chain 39 of 50 ring
flops, and ``check_flow_setup`` found setup, macros and supplies clean. ``detail_place.tcl`` buffered 108
inputs and 142 outputs, repaired 368 nets with 878 buffers and resized 102 cells. Placed timing at SS, with
ideal clocks, placement parasitics, 5% derates and 32 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``core_clk``
     - +59.97 ps (``u_control.u_lms_accumulator.restart`` to ``increments[100]``)
   * - setup TNS
     - 0
   * - hold WNS
     - +10.83 ps
   * - worst crossing bound
     - +175.49 ps of the 1,066.7 ps ``set_max_delay`` (ring request address to reply data)
   * - utilization by the floorplan check
     - 53.7% of 24,144 um2
   * - time, synthesis to legal placement
     - under 3 minutes on 4 threads

``scripts/check_floorplan.py`` passed on that database, and ``signoff run signoff/rsse_top.toml --early`` on it
gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions passed. The tile's Liberty was
left out there (``-D tile_views``), because the tile flow writes no typical view yet and sign-off wants one for
each corner. Paths through the tiles are timed only by the trial views of the tile, and the clock tree is not
built, so these figures are estimates.

Sign-off checks on the placed database
======================================

The scratch checkout's configuration was pointed at the placed database in place of the final one, with the
tile's SS view standing in for all three corners, to try the top's crossings and structure before routing.
``signoff run signoff/rsse_top.toml --only crossings,structure`` found both clean: the two resets in mode
``func``, the ring request and acknowledge synchronizers, and the held request and reply fields as qualified
data. Only their pending rows failed, because nothing failed under them. A first version with a separate
reset entry for mode ``shift`` failed, since sign-off searches no crossing in a mode that only shifts::

   fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken

and that entry was dropped. The early run with the tile's Liberty found every path into and out of the tiles
constrained (19 of 19 items), and failed only on the derate of a tile with a single view, which the real
views at SS, TT and FF do not have.
