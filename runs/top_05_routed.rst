=====================================================
Top run 05: scan enable, ties, clock routing and GDS
=====================================================

Run 04 ended with a global route whose clock arrivals had doubled and a detailed route stopped after its first
round. Before routing again, the placed database of run 04 was read for the causes, and every fix that they
justified went into one run, made with ``make top-gds top-views`` on eight threads against the views of tile run
09.

Causes found
============

Two nets spanned the whole band. Synthesis had tied all 1,280 write-mask pins of the 20 memories (and ten more
pins) to one ``TIEHIx1``, so a single net ran along the memory row through every pair gap, where only M6 crosses
a memory. The scan enable reached its 5,257 scan flops and eight tile pins through one ``BUFx2``: the flow read the
constraints in mode ``func``, where ``scan_en`` is a constant, so ``repair_design`` never buffered it. Both were
seen in the global router's own warnings::

   [WARNING GRT-0281] Net _40559_ has a large fanout of 1290 terminals.
   [WARNING GRT-0281] Net net252 has a large fanout of 5266 terminals.

The clock nets had been routed on whatever layers the router chose. A leaf buffer with 7.2 fF of load took 360
ps, so the delay lay in detoured wires on the crowded lower layers, not in the loads.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - constraints: a mode ``flow``, the flow's default, with ``scan_en`` and ``scan_mode`` free, an input delay
       of 0 on both, no hold check from them, and one exception from ``scan_mode`` and the raw ``ring_rst_n`` to
       ``ring_out_valid`` through the ring node's reset bypass (the path exists only in test mode)
     - ``constraints/rsse_top.sdc``
   * - a tie cell beside each of its loads (``repair_tie_fanout``), 1,289 ``TIEHI`` and 55 ``TIELO``
     - ``flow/top/global_place.tcl``
   * - clock nets on M4 to M7, and the 16 hand-built trunk, h-tree, tap, band and memory branch nets at twice the
       width and spacing
     - ``flow/top/global_route.tcl``, ``detail_route.tcl``
   * - gate copies of at most 256 registers, split by position within a column
     - ``flow/top/clock.tcl``
   * - balancing measured again after its delay steps are placed, with a step added or taken out where a branch
       lands more than half a step (21 ps) off its target
     - ``flow/top/clock.tcl``

Two trial orders were stopped and redone. With only the input delay on the free test controls, placement read
-3,678 ps on ``scan_mode`` to ``ring_out_valid``, a path through the reset bypass that the core-to-ring bound of
1,066.7 ps cannot meet against the output's 4.0 ns budget. With that path excepted, the tree stage inserted 1,399
hold buffers on the scan enable tree, since an input delay of 0 met a clock that arrives about 550 ps later at
every scan flop. Both artefacts exist only in mode ``flow``. Sign-off's modes hold the test controls constant.

Clock tree
==========

The balance converged in two passes. Its first pass placed the steps, and the second added one step to seven
branches. The memories' branches arrive about 50 ps ahead of the registers, against the plan's 60 ps, and no
step can bring them earlier.

.. list-table::
   :header-rows: 1

   * - arrivals at SS, no derates, placement parasitics (ps)
     - run 04
     - run 05
   * - top registers
     - 516.8 to 585.7, mean 544.1
     - 527.2 to 577.1, mean 545.7
   * - memories
     - 481.8 to 500.3
     - 484.3 to 504.9
   * - tile registers (pin arrival plus the view's insertion)
     - 529.0 to 542.3
     - 541.1 to 555.0

A trial of the same script on run 04's placement, with the view of tile run 08, gave 519.6 to 561.8 ps. With the
view of run 09 the target rose by 9 ps and the latest registers stayed near 580 ps. Setup after the tree's repair
was -6.1 ps (TNS -79 ps) on the raw core reset into ``u_control.u_error_path.echo_err_data``, which reaches those
registers only through the reset bypass in mode ``flow``, and hold +6.4 ps, with 1,389 hold buffers.

Global route
============

No overflow, 598,939 um of wire, M2 to M6 used 24% to 34%, in 3 minutes 47 seconds. The clock arrivals stayed
close to the tree stage's (524.5 to 577.5 ps at SS, against up to 1,221.2 ps in run 04). Data paths did not:
setup read -728.3 ps before repair and -287.0 ps after it. A later session on the same database, with a fresh
global route, showed where. Single nets of 58 to 64 fF, several hundred um of wire, hang on small drivers, for
example ``u_traceback1.complete`` (586 ps of slew on its ``QN``) and the accumulators of
``u_control.u_lms_accumulator``. The traceback units keep part of their registers beside the reorder stage at the
east end, and the adaptation unit's registers lie across the east half of the band, so their nets cross much of
the die.

Detailed route
==============

The detailed route ran all 30 rounds in 3 hours 20 minutes on eight threads (peak 23 GB). The markers fell from
39,514 after the first round to 1,217 after the fifth and then stayed between about 260 and 480::

   [INFO DRT-0199]   Number of violations = 264.
   Viol/Layer          M2     M3     V3     M4     M5     M6
   CutSpcTbl            0      0      1      0      0      0
   Metal Spacing        4      3      0      3      0      1
   Rect Only           27      3      0     21    201      0
   route: 264 markers after detailed route

Read by net in the report of round 15, nearly every ``Rect Only`` marker lies on the 16 hand-built clock nets that
carry the double-width rule (``clock_tap_0_net`` 36, ``clock_tap_2_net`` 36, ``clock_memory_2_net`` 30 and so
on). ASAP7 allows only rectangles on these layers, and the wide wires' jogs and via enclosures break that rule,
which no later round could mend. The next run gives those nets double spacing at the default width instead, as
the tree builder does for its own root nets. That change is not in this run.

Final database
==============

``flow/top/finish.tcl`` wrote ``6_final.odb``, DEF, netlist and SPEF, ``make top-gds`` streamed the GDS with the
tile's GDS and the kit's cells (the memories' empty cells allowed), and ``make top-views`` wrote the LEF, the
Liberty at SS, TT and FF in a session each, and the functional SDC. From the final stage's own report on the
flow's extraction::

   final: setup -296.9 ps, hold -19.1 ps on extracted parasitics
   tns max -6735.30
   final: core_clk at SS, 5211 registers, insertion 499.5 to 575.1 ps, mean 524.9, spread 75.6
   final: core_clk at SS, 40 memories, insertion 453.1 to 471.0 ps, mean 458.1, spread 17.9
   final: core_clk at SS, 8 tiles, insertion 509.2 to 522.9 ps, mean 513.9, spread 13.8
   final: core_clk at FF, 5211 registers, insertion 273.9 to 332.2 ps, mean 291.9, spread 58.3

The routed clock arrivals are 20 to 30 ps earlier than the tree stage's estimate, and the top's registers spread
75.6 ps at SS, against the plan's 30 ps share. The setup miss is the one already seen at global route, on the long
nets of the traceback and adaptation units. Their registers need to sit with their own logic (a region for the
adaptation unit beside the west pins, as the floorplan plans, and the traceback units' output registers in their
own columns), and a repair on extracted parasitics (an ECO stage like the tile's) has to follow.

Sign-off
========

``signoff run signoff/rsse_top.toml -j 14 --record`` on this database, with every earlier ``rsse_top`` row taken
out of ``signoff/pending`` so that each check shows its own verdict, took about 14 minutes (its last check, drc,
ended at 799 s) and printed::

   FAIL  electrical   1 of 13 items passed, 96 s
           fail slew/func/SS: 1074 pins over; worst u_traceback3.u_gate.u_icg/SE 1.606 ns (at most 0.32), ...
           fail capacitance/func/SS: 3 pins over; worst _67359_/Y 97.3 fF (at most 92.16), ...
   FAIL  slack        30 of 39 items passed, 97 s
           fail setup/func/SS: -0.19671 ns (at least 0), u_advance.reset_unit_q[0]$_DFF_P_/QN to u_traceback0.u_gate.u_icg_column3_0/ENA; 77 of 12480 endpoints miss, by 2.867 ns in all
           fail output_setup/func/SS: -0.29204 ns (at least 0), u_control.u_error_path.echo_err_data[11]$_SDFF_PN0_/QN to echo_err_data[11]; 3 of 151 endpoints miss, by 0.3176 ns in all
           fail hold/func/FF: -0.019091 ns (at least 0), u_dealer.g_tile[5].shift[26]$_SDFF_PP0_/QN to u_dealer.g_tile[5].shift[18]$_SDFF_PP0_/D; 60 of 12476 endpoints miss, by 0.6026 ns in all
   FAIL  routing      5 of 14 items passed, 500 s
           fail rules/Rect_Only/M5: 201 in .../routing/violations.txt: clock_branch_east_net at 210.486 86.532 um, ...
   FAIL  drc          3 of 9 items passed, 799 s
           fail rule/M5.AUX.3: 71 of 'M5 may not bend' at (58.42, 86.26) in rsse_top, ... stock blocks have none
           fail rule/M4.W.3: 47 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=41812 ... cell_area_um2=6414.8 wire_length_um=5.2703e+05 power_mw=141.16 ... setup_slack_ns=-0.29204 hold_slack_ns=-0.019091 timed_endpoints=25264 exceptions=9 excepted_endpoints=1360
   SIGNOFF FAIL rsse_top (not signed off): 25 passed; failed: routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Static drop at TT, with the bumps of ``signoff/rsse_top.toml`` as sources and the memories' power as stated,
was 0.73% (5.13 mV), inside the top's 2.0% share (the memories' power is an estimate). Every other group passed:
lock, placement, size, grid, crossings, structure, equiv, macros, bench, design,
coverage, parasitics, corners, constrained, clocks, exceptions, sdc, gatesim, power, ir, lvs, rtl, mutants, levels
and goals. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - failed check
     - cause
     - next step
   * - routing (263 markers) and drc (192 markers)
     - 252 of the router's markers and every judged DRC marker lie on the 16 clock nets with the double-width rule.
       The kit forbids a width that is an even multiple of the minimum on M4 to M7 and a bend on M4 and M5.
     - ``flow/top/global_route.tcl`` now gives those nets double spacing at the default width. No run has used it
       yet.
   * - slack
     - setup -292.0 ps on ``echo_err_data`` (output budget) and -196.7 ps from the advance register to a copied
       traceback clock gate, on the long nets above; hold -19.1 ps at FF on 60 endpoints
     - placement regions for the adaptation and traceback units, then a repair stage on extracted parasitics
   * - electrical
     - 1,074 pins over the slew limit at SS, worst the clock gates' test enables (1.6 ns) on the ``scan_mode``
       net, and 3 pins over capacitance
     - the ``scan_mode`` net was not read; a buffer tree for it, and the repair stage above

Each miss stands in ``signoff/pending`` with its figure.
