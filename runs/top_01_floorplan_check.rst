==============================================
Top run 01: the floorplan check on bad inputs
==============================================

``scripts/check_floorplan.py`` holds a placed database and the flow's settings to the floorplan and scan
targets: utilization, halos and the band's rows, pin edges, tile and memory orientation and order, chain
lengths and clock domains, and the top layers of pins and supply wires. Before it went into CI it was run
once on a deliberately wrong input at each level, from scratch copies outside the repository.

Tile, wrong utilization setting
===============================

A copy of ``Makefile`` with ``TILE_UTILIZATION ?= 0.65`` was checked against the tile's global placement
(``build/rsse_tile/3_1_place_gp.odb``)::

   openroad -python -no_init -exit scripts/check_floorplan.py rsse_tile build/rsse_tile/3_1_place_gp.odb scratch/Makefile
   check_floorplan: utilization 63.6% of 4902 um2, target 58%
   check_floorplan: chain 0 on core_clk: 301 flops
   check_floorplan: chain 1 on core_clk: 301 flops
   check_floorplan: chain 2 on core_clk: 299 flops
   check_floorplan: FAIL setting TILE_UTILIZATION = 0.65, target 0.58
   check_floorplan: rsse_tile fails 1 checks

The script exited with 1. With the committed ``Makefile`` the same database passes.

Top, under-filled die
=====================

The top flow was first exercised on a scratch netlist with the top's ports, eight tile instances, the 20
memories and about 3,000 flops of filler logic, so its cell area (1,393 um2) was far below the real top's.
The floorplan kept its channels at their 4 um minimum and the die came out larger than the cells need::

   floorplan: die 305.856 x 152.820 um, channels 4.00 um, middle channel 10.0 um, margins 2.0 um
   floorplan: band 40.820 um tall from y = 56.000 to 96.820, top utilization 43.6% of 16069 um2

and the check on its placed database failed on utilization alone::

   check_floorplan: utilization 48.8% of 16069 um2, target 52%
   check_floorplan: FAIL utilization 48.8% is outside 52% to 64%
   check_floorplan: rsse_top fails 1 checks

Every other target held there: tiles R0 in the north row and MX in the south row, memories in the planned
order with alternate ones mirrored, no cell outside the band or in a halo, pins on their edges, and chains 24
to 35 of 276 flops on ``core_clk`` and chain 36 on ``ring_clk``. The netlist was not committed.
