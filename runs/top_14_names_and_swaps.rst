=====================================================================
Top run 14: register names, threshold swaps and the repair stage
=====================================================================

Run 14 is the first top built from synthesis with the register names of commit 6ef224f, and the first to pass
through the repair stage of commits 0307f73, 92ad963 and f16b622. It was started from synthesis in a scratch
build at commit 0307f73, on tile run 09's views, and moved to commit f16b622 before its repair stage; the flow
files of the stages up to the detailed route are the same at both commits.

RTL comparison
==============

Top run 12's sign-off run failed the ``rtl`` check with 1,055 of 5,435 registers unpaired or different, while
``equiv`` and ``gatesim`` passed. Its points file and the synthesized netlist show one cause. ``read_slang`` takes
each small unpacked array as a memory: ``adapt_index_pipe`` in the dealer, ``history`` and ``address_pipe`` in each
traceback unit. Inside ``synth``, the memory passes merged each array's write ports and widened it into one word,
and ``memory_map`` named that word after element 0. The flops came out as ``history[0][0]`` to ``history[0][11]``,
where bits 4 to 11 hold the RTL's ``history[1]`` and ``history[2]``, and as ``adapt_index_pipe[0][0]`` to
``[0][5]``. The check paired ``history[0]`` by name with a 4-bit RTL register and found it different, found no
partner for the other elements, and then none for the registers that they feed: the dealer's ring (512), the
reliability bits of ``collect`` and, through the ring, the adaptation unit's sums and carries.

Synthesis now maps the arrays element by element before ``synth`` (``memory_collect`` and ``memory_map``). Every
flop then carries its element's name, ``history[1][3]`` and ``adapt_index_pipe[1][0]`` for example, and their D
inputs were read to hold what the names say. The tile's netlist is unchanged (same sha256). The top's has the same
5,375 flops, 115 of them renamed, and 42,206 cells against 42,416, since ABC maps the flat design a little
differently. The ``rtl`` check, run on an unplaced database of the new netlist in a scratch configuration, passed:
5,571 registers proved, 16 bits of ``address_pipe`` that nothing reads dropped by synthesis, and 4 undecided bits
(``u_coefficient_stageK.index_q[3]``) left to the random runs.

Repair stage
============

Top run 12's repair stage took setup from -29.2 to -139.3 ps and the router's markers from 484 to 1,156. Its
worst path ran through a long-wire buffer that ``repair_design`` had added and a connection of 52 um that its
router laid round 237.7 um. Four changes, each tried on run 12's databases with scratch scripts:

- Setup is repaired first by threshold swaps (``repair_timing -sequence vt_swap``). The three flavours of a cell
  share one layout and differ only in their implant layers, so a swap moves nothing. On run 12's route, 18 swaps
  took setup from -29.2 to +0.3 ps. The full repair runs only where swaps leave a miss. With the global router's
  incremental state loaded, a swap takes out the wires of the cell's nets (found in run 14, below), and the
  stage's router lays them again.
- A swap stage (``make top-swap``) runs the same swaps on the extracted parasitics of the repaired route, and the
  final database was written from it. On run 12's repaired route, 89 swaps took setup from -139.3 to -97.0 ps
  on that route's extraction. Without ``-skip_last_gasp`` the repair also resized 4 cells, which would need new
  wires. Run 14 showed that this stage left the swapped cells' nets without wires, and it now stands outside
  the chain (below).
- Hold into the tiles is repaired with 10 ps more uncertainty at the tiles' clock pins. On run 12's final
  database the top read +9.3 ps at ``u_tile7/reset_in`` through the tile's view, and flat timing read -1.8 ps at
  ``u_tile7/reset_q`` on the same path.
- Registers whose clock slews over 60 ps at SS take a buffer of their own, placed among them on their leaf net.
  On run 12's route this gave 3 nets with 17 registers a buffer (``u_dealer.g_tile[7].shift[3]`` from 98.3 to
  16.1 ps), which arrived 0.4 to 21 ps later. The 40 memory clock pins over 60 ps at SS are left out.

Route
=====

The stages up to the global route ran as the flow stands; only the netlist was new.

.. list-table::
   :header-rows: 1

   * - stage
     - top run 12
     - top run 14
   * - synthesis: cells, flops, SLVT
     - 42,416, 5,375, 12.0%
     - 42,206, 5,375, 11.6%
   * - legal placement: setup before repair
     - -206.4 ps
     - -289.0 ps
   * - tree stage: setup and hold after repair
     - +12.5 ps, +4.3 ps
     - +18.7 ps, +8.2 ps
   * - tree stage: top registers, tiles at SS (no derates)
     - 443.9 to 505.5 ps, 499.9 to 509.6 ps
     - 455.4 to 492.1 ps, 496.8 to 500.6 ps
   * - global route: wire, overflow
     - 558,686 um, none
     - 550,502 um, none
   * - global route: setup and hold after repair
     - +19.8 ps, +5.3 ps
     - +6.9 ps, +5.0 ps
   * - detailed route: markers after rounds 1 to 9
     - 36,554, 11,446, 9,623, 1,922, 1,324, 839, 662, 527, 484
     - 37,377, 11,211, 8,896, 1,844, 977, 826, 683, 637, 559
   * - detailed route: wire, vias, time on 14 threads
     - 480,891 um, 614,163, 1 h 58 min
     - 474,935 um, 607,202, 2 h 19 min
   * - extracted after the route: setup, hold
     - -29.2 ps, -1.0 ps
     - -32.6 ps, -0.2 ps

The own clock report on the tree stage (``make check-clocks``, placement parasitics, derates) read 116.1 ps of
skew and 603.9 ps of insertion at SS, and 107.6 ps of skew at FF. Run 12 read 139.4 ps, 612.2 ps and 126.4 ps,
and run 13 (same clock flow, run 12's placement) 124.9 ps, 597.8 ps and 112.5 ps.

Of the route's 559 markers, 393 lie in one box of 9 x 11 um, x = 127.7 to 136.9 um and y = 80.3 to 91.0 um, over
``u_decision_mem1_1`` next to its pin edge (``scripts/route_map.py``, picture
``doc/images/rsse_top_run14_markers.png``). They are M6 shorts and end-of-line spacing on M5, M6 and V5, on the
tile's decision data (``decision_data[85]``, ``[93]``, ``[103]`` and others) and on two clock root nets. The tree
builder put the root buffers of two column-1 trees (``clkbuf_0_clock_band_1_net`` and
``clkbuf_0_u_control.datapath_clk_column1_1_net``) and the column's datapath gate copy at x = 126.0 to 127.0 um,
y = 86.7 to 87.5 um, at the centre of their registers in both strips. That spot is in the pair gap, 1.2 um from
the memory's pins, and their children stand on the far side of the memory at x = 137.7 to 142.4 um. Their nets,
with the root nets' double spacing, cross the memory on M6, the only layer that runs east to west over it, at the
height where the data pins are reached. Run 12's markers were at the same place (x = 128 to 137 um).

A trial moved the gate copies and the tree builder's inner buffers (those that drive other buffers) out of the
memory row, into the strip on the side of their loads, before the branch balance. On run 14's placement it moved
143 inner buffers, and the tree stage's own report then read the top's registers at 482.9 to 523.5 ps, the
memories over 18.9 ps and the tiles over 17.9 ps at SS, against 458.0 to 493.9 ps, 9.5 ps and 3.9 ps. The moved
gate copies arrived up to 29 ps behind the target with no delay step to take out, so the balance moved them up to
the h-tree branches, whose added load then delayed the tile drivers unevenly. The trial was stopped at the tree
stage and is not in the flow.

Repair stage and final database
===============================

Run 12's column is its repair stage as it ran then (commit 003e105), and its swap figure is the scratch trial
above.

.. list-table::
   :header-rows: 1

   * - step
     - top run 12
     - top run 14
   * - repair stage: pins over slew or capacitance at SS
     - 447 on 115 nets
     - 351 on 74 nets
   * - clock nets given a buffer
     - (no such step)
     - 1
   * - setup after threshold swaps
     - (no such step)
     - -0.5 ps (25 swaps)
   * - repair
     - 144 buffers in 113 nets, 21 resized, 1 swap for setup, 19 hold buffers
     - 100 buffers in 76 nets, 6 resized, 40 hold buffers
   * - setup and hold after repair, on the global route's estimate for changed nets
     - +23.5 ps, +5.1 ps
     - +5.4 ps, +5.0 ps
   * - nets routed again
     - 320
     - 256
   * - router markers by round
     - 4,269, 883, stopped in the third round by DRT-1231 and started again: 5,113, 1,728, 1,670, 1,288,
       1,216, 1,181, 1,162, 1,157, 1,156
     - 3,490, 1,115, 1,073, 543, 521, 504, 495, 495, 494; no DRT-1231
   * - router time on 14 threads
     - about 2 h 26 min: 47 min to the stop and 1 h 39 min after it
     - 1 h 38 min
   * - extracted after the repair stage: setup
     - -139.3 ps, TNS -955.2 ps
     - -20.1 ps, TNS -107.2 ps
   * - swap stage (see below: its database was not sound)
     - -97.0 ps after 89 swaps (trial)
     - +6.6 ps after 11 swaps, TNS 0
   * - final report on extracted parasitics, from the repair stage's database: setup, hold
     - -139.3 ps, +4.0 ps
     - -20.1 ps, +5.4 ps
   * - final report: top registers, memories, tiles at SS (no derates)
     - 427.7 to 483.0 ps (own check, with derates)
     - 435.8 to 496.5 ps, 380.4 to 390.5 ps, 473.6 to 479.9 ps

The swap stage's database was not sound. A first whole sign-off run on it (scratch build, stopped before its
DRC) failed ``parasitics`` with 33 of 48,947 loaded nets without parasitics, and its LVS and routing checks found
the same 33 nets open (``_11259_``: ``_42869_/Y`` on M1 does not reach ``_42904_/A``). Read in the databases,
each of these nets has wires in ``5_3_eco.odb`` and none in ``5_4_swap.odb``: they are the nets of the 11 swapped
cells. With the global router's incremental state loaded, ``swapMaster`` takes out the wires of the cell's nets.
The repair stage's router lays such nets again, so its own swaps are harmless, but the swap stage routes nothing,
and its final report's +10.0 ps came from a database with 33 unrouted nets.

The final database is therefore made from the repair stage's database again (commit ec1ab60), and run 14's final
database, GDS and views were made that way. Its final report reads setup -20.1 ps (TNS -107.2 ps) and hold
+5.4 ps at SS and FF on extracted parasitics. A scratch trial then applied the same 11 swaps to ``5_3_eco.odb`` in
a session of its own, with no global router loaded: every swapped cell's nets kept their wires, and a fresh
extraction of that database read setup +6.6 ps, TNS 0 and hold +5.4 ps. The swap stage in two sessions (swaps
chosen in one, applied in another) is the next change; it is not in the flow yet.

Rewriting a comment in ``eco.tcl`` after the repair stage had run (commit b86276a) changed the stage's stamp, and
``make`` started the repair stage again. It was stopped within a minute, before it wrote its database, but its
log was overwritten; the figures above were read from it before. The stamp's date was then set back by hand, so
that the final database was made from the repair stage's database of commit f16b622, whose ``eco.tcl`` differs
from b86276a's only in that comment.

Sign-off and own checks
=======================

``signoff run signoff/rsse_top.toml -j 7 --record`` ran on the final database (repair stage's) in the scratch
build at commit b86276a, with tile run 09's sign-off run beside it.

.. list-table::
   :header-rows: 1

   * - check
     - top run 12
     - top run 14
   * - rtl
     - 1,055 registers unpaired or different
     - passes (4 of 19,883 compare points rest on 20,000 random cycles: ``u_coefficient_stageK.index_q[3]``)
   * - clocks
     - clock slew 94.6 ps at TT at 8 pins
     - passes
   * - slack
     - setup -139.3 ps, 16 endpoints
     - setup -20.1 ps, 7 endpoints, 107.1 ps in all; hold met
   * - electrical
     - 56 slew pins at SS, worst 1.138 ns; 4 over capacitance
     - 27 slew pins at SS, worst 363.1 ps
   * - routing
     - 300 markers in 23 classes
     - 486 markers in 21 classes, 405 over ``u_decision_mem1_1``
   * - lvs
     - 31 shorts
     - 19 shorts, no opens
   * - drc
     - 10 classes, 58 markers
     - 9 classes, 74 markers on 126 of 630 windows
   * - ir
     - VDD 0.772%, VSS 0.791%
     - VDD 0.70%, VSS 0.84%
   * - verdict
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 21 passed; rtl and clocks failed only on their pending rows, which are now removed; open:
       routing, drc, lvs, slack, electrical

The own checks ran in the same build (``CHECKS_STAGE=final`` for all but the reset simulation):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - PASS, top 55.2% routed, SLVT 10.8%
   * - scan shift
     - PASS, 49 chains, 64 bits through 15,061 flops
   * - reset simulation
     - PASS, no unknown control output from the reset on
   * - flat timing
     - FAIL, func SS setup -20.1 ps at ``echo_err_data[40]``; hold +5.4 ps (func FF) and +6.9 ps (shift FF);
       the add-compare-select loop +3.6 ps in each tile
   * - clock report
     - FAIL, skew 100.6 ps at SS (70.7 ps at FF), insertion 496.5 ps at SS

The clock report's latest flops are the 15 registers that the repair stage's clock slew buffer drives, 14 of them
in ``u_coefficient_stage1``, at 496.5 ps against the earliest top register at 435.8 ps. The buffer took their clock
pins under the slew limit and added its own delay to them. How much of the 0.6 ps miss it accounts for was not
computed. Taking the buffer's delay out of the branch above it is the next change to the step.

The hand-off set was collected again from run 14 and tile run 09 (``make handoff-collect`` in the scratch build):
20 files, manifest PASS at commit b86276a, with ``runs/signoff.csv`` changed in the tree by the sign-off run's
figures.
