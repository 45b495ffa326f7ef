======================================================
Top run 03: placement with 16 chains and setup repair
======================================================

After the package moved to four chains a tile and 16 core-domain chains at the top, and ``TAPS`` to 8, the top
was run through ``make top-place`` in ``build/rsse_top``. The tile views in ``build/rsse_tile/views`` still
had three chains, so the tile's views were rebuilt by ``make tile-views`` in a scratch checkout of the same
commit and named on the command line (``TOP_TILE_LEF``, ``TOP_TILE_LIB``). Their outline is 79.380 x 61.020 um.

Stitching against stale views
=============================

The first try read the stale views. The stitching counted three chains a tile from the tile's master, took
ports 24 to 31 for the top's flops, and removed the drivers that it found dead behind those ports, which were
tiles 6 and 7. The setup check then stopped the stage::

   check: check_setup reports 285 lines
   Error: global_place.tcl, 38 checks failed: 1

with 284 unconstrained endpoints on the write ports of ``u_decision_mem6_*`` and ``u_decision_mem7_*``. The
stage now takes a chain as the tile's when a tile drives its output port, and the floorplan check does the
same through the port buffers.

Floorplan
=========

::

   floorplan: tile 79.380 x 61.020 um, 8 tiles take 38750 um2
   floorplan: top cells 5661 um2 and 20 memories 5618 um2 at 52% need 21691 um2
   floorplan: die 347.760 x 173.880 um, channels 8.08 um, middle channel 10.0 um, margins 2.0 um
   floorplan: band 47.840 um tall from y = 63.020 to 110.860, top utilization 51.9% of 21718 um2
   floorplan: memory pairs every 34.376 um, gap 11.808 um inside a pair, 5.848 um between pairs, row at y = 70.128

Synthesis gave 41,706 cells with 5,267 flops, 12.3% SLVT. The chains came out as 32 of the tiles, 16 of the
top's core domain with 317 to 326 flops, and one of 50 ring flops.

Timing repair
=============

``detail_place.tcl`` first had port buffers and ``repair_design`` alone. Placed timing at SS then missed the
architecture's bound of 5% of the period:

.. list-table::
   :header-rows: 1

   * - figure
     - electrical repair only
     - with ``repair_timing -setup``
   * - setup WNS
     - -93.06 ps
     - +16.00 ps
   * - setup TNS
     - -309.08 ps
     - 0
   * - hold WNS
     - +10.88 ps
     - +10.88 ps

Every failing path ran from ``sample_in_valid`` to a replicated advance register (``u_advance.advance_tile_q``,
``advance_band_q``, ``advance_unit_q``), which the placer had drawn toward its tiles and clock gates, so that
the input crossed the band on a chain of eight ``BUFx6f`` wire buffers after its 430 ps budget. The
stage now buffers the test controls as well as the ports, repairs setup with a 10 ps margin after
``repair_design``, and only then legalizes. The figures are from ideal clocks and placement parasitics.

Checks
======

``scripts/check_floorplan.py`` passed on ``build/rsse_top/3_place.odb`` (53.4% of 21,718 um2). With a scratch
copy of ``flow/top/top.mk`` that set ``TOP_UTILIZATION ?= 0.60`` and ``TOP_ROUTING_LAYERS ?= M2-M8`` it failed::

   check_floorplan: FAIL setting TOP_UTILIZATION = 0.60, target 0.52
   check_floorplan: FAIL setting TOP_ROUTING_LAYERS = M2-M8, target up to M7
   check_floorplan: rsse_top fails 2 checks

``signoff run signoff/rsse_top.toml --early build/rsse_top/3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passed, with the tile's Liberty left out (``-D tile_views``) because
the tile flow writes no typical view yet.
