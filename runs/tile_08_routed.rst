==================================================
Tile run 08: clock tree, routing and sign-off
==================================================

The placed tile of run 07 (``build/rsse_tile/3_place.odb``) was taken through the new stages at 4 threads:
``make tile-cts tile-grt tile-route tile-eco tile-final tile-views``, then ``signoff run signoff/rsse_tile.toml
-j 4 --record``. The clock tree step ran as the same script, started by hand before its make rule existed.
Repair runs with the slow and the fast corner loaded together (SS and FF), in the flow's mode,
where the test controls are free. The figures of the final stage and of sign-off are timed in the functional mode
on parasitics extracted with the platform's rules.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair (``4_cts.odb``)
     - 4 min 21 s
     - setup -30.6 ps and hold -6.1 ps before repair, +2.3 and +9.5 ps after it, 180 buffers and 239 hold
       buffers added
   * - global route and repair (``5_1_grt.odb``)
     - 12 min 32 s
     - setup -29.2 ps and hold +6.4 ps before repair, -15.6 ps (TNS -94.5 ps) and -1.0 ps after it
   * - detailed route (``5_2_route.odb``)
     - 34 min 25 s
     - 7,409 markers after the first pass, none after the last, no antenna violation
   * - repair on extracted parasitics (``5_3_eco.odb``)
     - 23 min 10 s
     - 11 buffers, 26 hold buffers, 150 cells resized, 481 nets routed again to no marker
   * - filler, final writes, extraction, GDS
     - 48 s
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
   * - views at SS, TT and FF
     - 1 min
     - ``views/rsse_tile.lef`` and ``rsse_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``

The global router wrote none of its congestion reports. Setup at global route, -15.6 ps, read 11.8 ps worse than
the extracted slack after detailed routing, which was -3.8 ps at SS with a hold slack of +1.7 ps at FF. The repair round raised hold to +10.0 ps and left setup at -8.3 ps.

Final figures
=============

From ``flow/tile/final_report.tcl``::

   cells 24176
   slvt 5059 (20.9%)
   SS setup wns -8.3 ps, tns -8.3 ps
   SS hold wns 14.2 ps, tns 0.0 ps
   FF setup wns 295.8 ps, tns 0.0 ps
   FF hold wns 10.0 ps, tns 0.0 ps
   final: clock at SS, 1212 registers, insertion 176.0 to 204.5 ps, skew 28.5 ps
   final: clock at FF, 1212 registers, insertion 106.9 to 126.5 ps, skew 19.6 ps

.. list-table::
   :header-rows: 1

   * - figure (functional mode, extracted)
     - run 08
   * - placed cells, SLVT share
     - 24,176, 20.9%
   * - cell area (um2) and utilization
     - 2,937.4 and 64.6% (65.1% with taps, as sign-off counts it)
   * - worst setup slack at SS (ps), TNS
     - -8.3, -8.3
   * - worst hold slack at FF (ps)
     - +10.0
   * - clock insertion at the registers, SS (ps)
     - 176.0 to 204.5, skew 28.5
   * - clock insertion at the registers, FF (ps)
     - 106.9 to 126.5, skew 19.6
   * - router markers, DRC markers
     - 0 and 0
   * - static drop (sign-off, TT)
     - 0.097% (0.68 mV)

The one path that misses is in the add-compare-select loop, from ``g_acs[6].u_acs.chosen`` to
``g_acs[4].u_acs.residual[15]``. Each add-compare-select slice has its own clock gate, and with derates the
capture clock arrives at 174.6 ps and the launch clock at 210.7 ps. A further pass that only swapped cell flavours
on the repaired routing gave -8.5 ps once extracted, so it was dropped from the flow.

Sign-off
========

``signoff run signoff/rsse_tile.toml -j 4 --record`` on the final database took 13 minutes 20 seconds and
printed::

   FAIL  slack        29 of 30 items passed, 470 s
           fail setup/func/SS: -0.008288 ns (at least 0), g_acs[6].u_acs.chosen$_DFF_P_/QN to g_acs[4].u_acs.residual[15]$_DFF_P_/D; 1 of 2434 endpoints miss, by 0.008288 ns in all
   OPEN  gatesim      0 of 22 items passed, 745 s
   figures: bench_symbols_per_cycle=6 bench_cycles=4513 synth_cells=21125 die_area_um2=4843.8 core_area_um2=4545.2 cell_area_um2=2937.4 wire_length_um=99972 power_mw=6.9875 period_ns=1.0667 setup_slack_ns=-0.008288 hold_slack_ns=0.010047 timed_endpoints=5030 exceptions=4 excepted_endpoints=0
   SIGNOFF FAIL rsse_tile (not signed off): 24 passed; failed: slack; open: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The same database had been judged once before, with the same figures, as ``SIGNOFF OPEN`` with gatesim and
slack open. The slack row of the pending list was missing when this run started, so slack counts as failed here.
A run without ``--record`` after the row was added took 13 minutes 23 seconds and printed::

   SIGNOFF OPEN rsse_tile (not signed off): 25 passed; open: gatesim, slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - verdict and figure
   * - lvs, routing, drc
     - pass, no router marker, 0 DRC markers outside the rules that stock blocks break
   * - clocks
     - pass, mean register arrival 191.7 ps at SS, skew 28.5 ps, clock slew 27.1 ps
   * - power and ir
     - pass, 6.99 mW, drop 0.097% (0.68 mV) against 0.5%
   * - slack
     - setup -8.3 ps at SS on one endpoint, hold +10.0 ps at FF
   * - gatesim
     - open, 0 of 22 items

Every gate-level test stops at 1000 ps from random starts 1 and 2, on both netlists, on the output-valid assertion
of ``rsse_top`` (``rsse_top.sv`` line 722). It is checked from the first clock edge, before reset has acted,
while ``sym_out_valid`` and ``advance_last`` hold random start values. Start 3 and the all-ones start pass. The
fault lies in the top's RTL, not in the tile's netlist.

The views in ``build/rsse_tile/views`` are from this database, written at SS, TT and FF in a session each, with
the extracted parasitics and propagated clock.

Gate-level runs after the assertion guards
==========================================

The gate-level runs had stopped at 1,000 ps from random starts 1 and 2 on assertions of the top's RTL, which
the tile's bench simulates around the tile's netlist. Those assertions were checked before the reset had reached
their registers. With every assertion of the band and the control unit waiting for the reset synchronizer's
output, ``signoff run signoff/rsse_tile.toml --only gatesim`` passed 22 of 22 runs on the synthesized and the
final netlist, and the pending row for it was removed.
