============================================
Add-compare-select slice at SS
============================================

The add-compare-select loop was timed on its own before the tile was completed. The slice holds one state as the
tile builds it: the branch units of its two predecessors with their copies of ``G`` and ``3G``, the postcursor
trees of both predecessors, and the state's add-compare-select unit (``rsse_tile_branch``, ``rsse_tile_fold``,
``rsse_tile_acs``). Launch registers stand for the predecessors' residuals, metrics and histories and for the
tap terms. Capture registers take the state's survivor, its decision byte and the branch metrics, points and
residuals that the sibling state would take, so that every output of the predecessors carries its real load.
The wrapper and the scripts of these runs were not kept in the repository.

Synthesis was Yosys (``read_slang``, ``synth -flatten -run :fine``, the Sklansky map for every carry chain,
``dfflibmap`` without ``DFFHQx4``, then ``abc`` with a delay script of ``&syn2``, ``&dch -f``, ``&nf`` and
gate sizing) on the SS LVT Liberty. OpenROAD then made a floorplan at 50% utilization, placed it globally, ran
``repair_design`` and legal placement and, last, ``repair_timing -setup``. Timing used placement parasitics, a
1066.667 ps clock with 32 ps of setup uncertainty and derates of 0.95 early and 1.05 late, with ideal clocks.

First runs
==========

With Yosys' own script (which maps every carry chain with ``abc -fast`` before the delay-driven ``abc``), the
adders came out as ripple chains of ``MAJx2`` cells and the slice was far from the period::

   after repair_design
   worst slack max -528.04

Mapping the carry chains as Sklansky prefix adders, with no area pass before the delay-driven mapping and the
ORFS speed script in ABC, brought the same slice to -120.8 ps and then to -6.4 ps after ``repair_timing``. The
shorter delay script above gave -80.2 ps and +0.5 ps. The path then ran through the 16-bit slicer adder
(330 ps), the clamp and point select (140 ps), the carry-save level and 12-bit compare (410 ps) and the select's
buffer tree and multiplexer (140 ps).

Changes
=======

The arithmetic of the loop is the specification's. From the first version the metric spread of the two
predecessors was formed from registers, so that the compare holds one 3:2 level and one 12-bit carry chain after
the branch metrics, and the metric difference was taken from a negated sum formed beside the compare. The changes
that followed moved work out of the cycle or gave the tools less to undo:

- The carry chains are mapped as Sklansky adders before any area pass, as above.
- The slicer error keeps only bits 15 to 2 and the clamp works on the quartered value.
- In the tile trial the worst path ran through two adders in series at the end of the postcursor tree, because
  synthesis shared the sum of the tree's two words among the four codes. Each subset now has one 3:2 level with
  the newest term selected by its point, which arrives before the tree is summed. The slice was widened at this
  point to hold both predecessors' trees.
- Every state keeps its own copy of ``G`` and ``3G``, loaded at the window start, because the shared copy
  needed a buffer tree of about 100 ps across the tile.
- The negated tap terms are registered when the working set is loaded, which takes a 12-bit negation off the
  start of the postcursor path.
- The compare's sign selects only the next residual and the decision byte. The metric and the history keep both
  candidates and the registered choice, which is applied where they are read in the next step. This takes 31 of
  54 selects off the sign, whose buffer tree in the tile had taken about 175 ps to the registers.

Results
=======

.. list-table::
   :header-rows: 1

   * - slice run (SS, 5% OCV, placement parasitics, ideal clocks)
     - after ``repair_design`` (ps)
     - after ``repair_timing`` (ps)
     - SLVT cells
   * - Yosys' own script, first slice (no trees), ``TAPS`` = 12, LVT
     - -528.0
     - -103.6
     - 0
   * - Sklansky adders, first slice (no trees), ``TAPS`` = 12, LVT
     - -120.8
     - -6.4
     - 0
   * - trees added, ``TAPS`` = 12, LVT, repair with an 80 ps margin
     - -120.2
     - +20.6
     - 0
   * - the same, SLVT allowed in repair
     - -120.2
     - +80.1
     - 244 of 6,878 (3.5%)
   * - final RTL, ``TAPS`` = 8, LVT, repair with an 80 ps margin
     - -89.9
     - +45.2
     - 0
   * - the same, SLVT allowed in repair
     - -89.9
     - +80.6
     - 123 of 5,117 (2.4%)

The final slice has 4,769 cells after synthesis, 740 of them flops, most of which are launch registers. Its last
repair reported::

   after repair_timing
   worst slack max 80.55

The slice meets the period in LVT alone with 45 ps to spare, and with 2.4% of its cells in SLVT it keeps the
80 ps margin that the repair was asked for. The figures before ``repair_timing`` show that the loop does not
close on synthesis and placement alone, so the flow must run the repair after placement.

Tile trial
==========

The full tile went through the same synthesis and a quick placement at 58% utilization, with the inputs given
600 ps of input delay (700 ps for ``advance_in``), the outputs 600 ps of output delay and pins placed by the
tool. The first named run of the committed RTL, before the last four changes above, ended at -163.1 ps in LVT
on the postcursor path (tap register, negation, tree, two adders, survivor select) at ``TAPS`` = 12.

.. list-table::
   :header-rows: 1

   * - tile run (``TAPS`` = 8)
     - after ``repair_timing`` (ps)
     - SLVT cells
   * - before the deferred selects, LVT
     - -81.0
     - 0
   * - before the deferred selects, SLVT allowed
     - -0.8
     - 721 of 18,082 (4.0%)
   * - final RTL, LVT
     - -47.5
     - 0
   * - final RTL, SLVT allowed
     - -0.4
     - 792 of 18,761 (4.2%)
   * - final RTL, SLVT allowed, repair with a 60 ps margin
     - +15.6
     - 1,929 of 18,786 (10.3%)

With the final RTL synthesis gave 18,067 cells with 1,212 flops and 2,206 um2 at ``TAPS`` = 8. At
``TAPS`` = 12, before the deferred selects, it gave 21,974 cells with 1,312 flops and 2,631 um2, and the
placed tile reached -68.4 ps in LVT and -0.3 ps with 4.0% SLVT. In LVT alone the worst path of the final
tile runs from ``g_acs[0].u_acs.residual[4]`` through the slicer adder, the clamp, the compare and the select
into ``g_acs[0].u_acs.residual[13]``. The loop in the tile needs SLVT on a few percent of the cells, well
inside the specification's 32%.

Not checked
===========

Neither the slice nor the tile trial had a clock tree or scan flops, and hold and the fast corner were not
timed. The clock gates were in the tile trial as cells but the clocks were ideal. Scan flops add to the
clock-to-output and setup times of the loop's registers.
