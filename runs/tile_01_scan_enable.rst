========================================================
Tile run 01: first placement and the scan enable net
========================================================

The first run of the tile's RTL through ``make tile-place`` (synthesis, scan flops, floorplan, global
placement with the chains stitched, port buffers, ``repair_design`` and legal placement) read the constraints
in mode ``func`` at every stage. Synthesis gave 23,844 cells with 901 flops and 2,767 um2 at SS, 22.9% of the
cells SLVT.

Findings
========

The outline came out larger than planned. With the scan flops the cells take 2,833 um2, and at the
specification's 58% the floorplan printed::

   floorplan: cell area 2832.9 um2 at 58% gives a core of 80.082 x 61.020 um, die 82.242 x 63.180 um

That is about 82 x 63 um against the plan's 71 x 54 um, since the plan counted 0.10 um2 a cell and the tile's
cells average 0.12 um2 with its scan flops.

The scan enable was left unbuffered. Under case analysis ``scan_en`` is a constant, so ``repair_design`` passed
over its net, and 901 scan enable pins hung on one port::

   u_coefficients.tap[111]$_DFFE_PP_/SE  320.00 7598.95 -7278.95 (VIOLATED)

Placed timing at SS with 5% OCV was 116 ps short of the period, part of it on paths that global placement had
weighed against that slew::

   Startpoint: start_q$_SDFF_PP0_
   Endpoint: g_acs[0].u_acs.residual[12]$_DFF_P_
                               -115.9   slack (VIOLATED)

Fix
===

The constraints gained a third reading for the implementation flow (``SIGNOFF_MODE`` unset), in which
``scan_en`` and ``scan_mode`` have no case analysis. Their nets are then buffered like any other, and the shift
paths are timed and get hold repair. Sign-off and the placed reports still read mode ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - worst slew at a scan enable pin (ps)
     - 7,599
     - within limits (no slew violation left)
   * - worst setup slack before timing repair (ps)
     - -115.9
     - -66.2
