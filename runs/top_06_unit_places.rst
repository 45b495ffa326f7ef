==================================================
Top run 06: unit places, clock balance and outline
==================================================

Run 05 read SIGNOFF FAIL on slack, electrical, routing and drc. Its paths showed the echo-error output registers in
the band's middle, 300 um from their pins (-292.0 ps on the output budget), traceback units split between their
column and the reorder stage, and a clock gate copy of traceback unit 0 in column 3 whose enable crossed the die
(-196.7 ps). Its routed wires showed the cause of most slew misses: short nets taken round crowded spots, for
example ``net4083`` with pins 25 um apart and 343.5 um of wire. This run is a series of placement studies on the
revised rtl (the coefficient stages), all on one floorplan and netlist, each taken to legal placement or global
route and compared there. None was routed in detail.

Outline
=======

The floorplan stage derives the die from the synthesized cells. With the coefficient stages the top's cells take
5,757 um2, and the derived die grew to 348.192 x 174.150 um (60,638 um2), over the outline that the limits fix at RTL freeze
(at most 60,469 um2). The stage now takes the frozen width, 347.760 um (``TOP_DIE_WIDTH``), and reports the
derived one::

   floorplan: derived die width 348.192 um, frozen at 347.760 um
   floorplan: die 347.760 x 173.880 um, channels 8.12 um, middle channel 10.0 um, margins 2.0 um

Unit places
===========

Each study ran the guide step, global placement and, where stated, legal placement with its repair, then a global
route of ten congestion rounds on M2 to M7 at the flow's layer adjustment of 0.10. Wire length is the half
perimeter of every net after global placement.

.. list-table::
   :header-rows: 1

   * - study
     - half-perimeter wire, um
     - global route, um
     - overflow
     - note
   * - fences for the dealer, every traceback unit with its logic, the echo-error registers, the ring node and
       the reorder stage, the adaptation unit free
     - 495,631
     - 1,032,713
     - 28,474
     - routed after the tree stage, clock nets on M4 to M7; legalization after the tree's hold repair failed
       on five dealer registers (DPL-0036)
   * - the same with the adaptation unit split into fences for its error path, working set and accumulators
     - 436,259
     - not run
     -
     -
   * - fences for the echo-error registers, the traceback units with their logic, the ring node and the
       reorder stage
     - 312,213
     - 497,834
     - 40,052
     - global placement only; up to 213 wires on one edge where the free cells piled at fence and memory edges
   * - the same, with the traceback fences holding registers alone
     - 276,074
     - 417,522
     - 36,816
     - global placement only; legalization was stopped after 7 minutes
   * - registers held in the same places, no fences
     - 446,622
     - 823,230
     - 8,863
     - after legal placement (setup +37.2 ps)
   * - no place set
     - 370,024
     - 535,296
     - 387
     - after legal placement (setup +34.7 ps)

Fences made the placer pile free cells at their edges and against the memories, and every form that held the
traceback units in their columns raised the routed wire by half or more. The flow therefore sets a place only for
the 48 echo-error output registers, which are held in the rows between the west edge and the first memory while
the placer runs (``flow/top/guides.py``). The floorplan check holds those registers and the reorder stage's to
their places. Run on the placement of run 05, where nothing held them, it failed::

   check_floorplan: FAIL 48 registers of the echo-error registers stand outside its place, for example
   u_control.u_error_path.echo_err_data\[0\]$_SDFF_PN0_

The traceback units, the dealer and the ring node keep the places that the placer gives them, and the check holds
none of them. The clock gates of a traceback unit whose registers lie in two columns are copied into both, as
before.

Clock balance
=============

Run 05 balanced each branch to its own column's tile, changed branches while it measured the rest, and left the
taps and branch buffers movable. Four changes to ``flow/top/clock.tcl``:

- every branch aims at one target, the tiles' mean clock pin arrival plus the middle of the tile's own register
  window (130.6 to 180.0 ps at SS in the tile's view);
- every branch is measured before any is changed, the steps are legalized before the next measurement, and a
  branch that would undo its last change keeps it, because a step is up to 30 ps where the wire to it is long;
- a branch that is late with no step left moves up to the h-tree branch ahead of its tap;
- trunk, h-tree, taps, band buffers and memory branch buffers stand on fixed, free sites at their planned places,
  and the memory branches hang on the h-tree branches, so that the memories can lead their registers by 60 ps.

The first two alone, on one placement of this design, left registers at 512.8 to 571.7 ps at SS: the tap of column
0 had been pushed 13 um north by legalization, its south tile's pin arrived 36 ps after its north tile's, and two
dealer gate copies were late with no step to take out. With all four, on the same placement:

.. list-table::
   :header-rows: 1

   * - tree stage, SS, placement parasitics
     - first two changes
     - all four
   * - top registers
     - 512.8 to 571.7 ps, mean 536.9
     - 512.3 to 548.2 ps, mean 528.9
   * - tile clock pins plus the view's longest path
     - 541.9 to 580.9 ps
     - 542.1 to 556.2 ps
   * - memories
     - 450.6 to 484.9 ps
     - 450.8 to 494.3 ps

Constraints
===========

After the tree stage's repair, the first fence study still read -95.3 ps on the raw ``core_rst_n`` into the advance
copies (``u_advance.advance_band_q[1]`` and 17 more), a path through the core reset synchronizer's bypass that
exists only when ``scan_mode`` is high. Mode ``flow`` now
excepts it, from ``core_rst_n`` to every register's data pin outside the reset synchronizers. Mode ``func`` holds
the bypass off and mode ``shift`` holds the reset released, so sign-off times no such path.

Repair on extracted parasitics
==============================

A new stage, ``make top-eco`` (``flow/top/eco.tcl``), repairs slew, setup and hold on the extracted parasitics of
the routed top and routes the changed nets again, with the nets over the slew or capacitance limit. It was tried on
the routed database of run 05 and did not finish there: the electrical repair stopped with EST-0104 while the fill
was taken out after the parasitics were read, and the incremental global route overflowed its edge counts
(GRT-0228) after a fresh global route in the same session. With the fill taken out first and the stored guides
taken up instead, the repair ran (236 nets over the limits, 787 nets routed again), and the detailed route stopped
after its first round on a pin without an access point (DRT-1231), on a net that the repair had not touched. The
stage now takes out that net's wires too and routes again, up to four times. It has not yet finished on a routed
database.
