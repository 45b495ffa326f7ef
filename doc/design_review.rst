=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan. Each finding below was shown with a failing case. A second reading of the plan found four
further cases (S1 to S4), the project's own testing found P1, and flat timing of the routed levels found P2. The
coefficient stages that fix P2 changed the architecture after RTL freeze, so they were read again against the
specification and the requirements, and the cases B1 to B8 were worked through against the RTL, most of them in
simulation. Where such a case passes, its severity is none and the fix column gives the reason why no change is
needed. The table keeps the case, its severity, the fix now in the specification and the test or run that covers
it.
Coverage entries name the bench run (``+test=NAME``) or the flow run record in ``runs/``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``core_rst_n`` held low while ``sample_in_valid`` is low: no gated register sees an edge, so metrics,
       pointers and LMS sums keep old state.
     - serious
     - Every clock gate is enabled by the advance or the synchronized core reset, and SRAM write enables are low
       in reset.
     - ``+test=resets`` (reset with the input idle), four-state reset simulation
   * - R2
     - A registered advance at the tile boundary enables the tile a cycle after the band, so each pause loses one
       decision word and repeats another.
     - serious
     - One advance reaches every clock gate of band and tiles in the same cycle. The tile's advance pin goes
       straight to its gates and is timed as a gating check.
     - ``+test=pauses`` (pauses of 1, 2 and 17 beats, bit-exact)
   * - R3
     - With every group gated, configuration, the ring handshake and the output valid stop during a pause, and
       ``sym_out_valid`` repeats a beat.
     - serious
     - The registers that are never gated are listed in the specification. ``sym_out_valid`` is low and
       ``echo_err_data`` zero in every frozen cycle.
     - ``+test=pauses`` (ring access in a long pause), bench checks on every cycle
   * - R4
     - Ring writes of taps land on an unpredictable core cycle, so the output cannot be reproduced and a write can
       meet an LMS update.
     - serious
     - Shadow registers applied together at the next 16-beat boundary by a command, the boundary kept in
       ``APPLY_BEAT``, tap writes refused unless the adaptation is held.
     - ``+test=config``
   * - R5
     - 10-bit taps updated by a floored increment drift low, about 15 LSB of leftover tail at a small step size.
     - serious
     - Each working tap keeps 8 fraction bits below its 10 broadcast bits.
     - model run (``runs/model_adaptation.rst``), ``+test=adapt``
   * - R6
     - The skew budget left no room for the 5% derate: about 116 ps at SS.
     - serious
     - Budget before derates 560 ps insertion and 60 ps skew, split 30 ps top and 30 ps tile, most delay in the
       shared trunk.
     - clock report at both corners (later pass)
   * - R7
     - The one-cycle add-compare-select loop does not close in LVT, and SLVT alone would exceed 32%.
     - serious
     - The sample and the older postcursor terms are folded in a cycle ahead and selected with the survivor.
     - ``runs/tile_acs_slice.rst``, tile placement at SS, SLVT share
   * - R8
     - Sign-off counts each SRAM at about 7 mW, so 20 SRAMs in the band exceed 140 mW in about 0.01 mm2.
     - serious
     - SRAM clocks are gated by their read and write enables in the wrapper, and the band's grid and bumps are
       denser.
     - sign-off power and drop at the top (later pass)
   * - R9
     - The band could not hold the top's logic beside the SRAM row.
     - serious
     - Top area counted from cell types, a taller band with a cell strip on each side of the SRAM row, stated
       halos.
     - top floorplan and placement, utilization script
   * - R10
     - Over the SRAM row only M6 runs east to west, and the buses across a column fill 78 to 86% of its tracks.
     - serious
     - Alternate SRAMs mirrored so that each pair faces one gap, long buses in the strips beside the SRAMs, a
       narrow tap bus.
     - top global route and congestion map (later pass)
   * - R11
     - The modulo bound was stated for the spread alone. Candidates of one state differ by up to 4B, and with
       B = 682 the compare picks the loser.
     - minor
     - The branch metric saturates at 511, so candidates differ by at most 2044.
     - RTL assertion on every compare, ``+test=extremes``
   * - R12
     - Traceback starts 16 cycles apart make six units finish a reorder word in the same cycle.
     - minor
     - A fixed write slot for each unit in an 8-cycle frame. The traceback start of tile ``t`` is delayed by
       ``t`` cycles, so each unit finishes its word in its own slot and needs no hold register.
     - RTL assertions on SRAM port conflicts, all bench runs
   * - R13
     - Reset lengths and the first accepted cycle were not defined in both clocks. Toggle handshakes create a
       phantom request after a ring reset.
     - minor
     - Four-phase handshake, minimum reset lengths in both clocks, first accepted cycle stated.
     - ``+test=resets`` (minimum length, random start, each cycle of a ring transfer)
   * - R14
     - Throughput over the whole run cannot reach 6.0 because of the latency.
     - minor
     - ``symbols_per_cycle`` counts from the first output beat to the last.
     - ``+test=workload``
   * - R15
     - The kit's SRAM model has one port and other pin names.
     - minor
     - The project's own model with the Liberty's pins, holding read data while ``ren_in`` is low.
     - every bench run, gate-level simulation
   * - R16
     - Floorplan sizes did not add up: 304 um of tiles and channels in a 297 um die.
     - minor
     - Sizes derived in the specification from the first synthesis.
     - top floorplan
   * - R17
     - Synthesized cells are not placed cells, so ``TAPS`` chosen from synthesis overshoots 190,000.
     - minor
     - ``TAPS`` is chosen from a placed trial.
     - placed cell count of the trial run
   * - S1
     - A change of step size after the taps have adapted, followed by an apply, reloads the stale shadow taps.
     - serious
     - Each shadow register has a written flag, and an apply loads only flagged registers.
     - ``+test=config`` (``STEP`` applied at boundary 816 with stale tap shadows, bit-exact), run record
       ``runs/review_cases.rst``
   * - S2
     - The ring has no ready signal, so a reply and a passing frame can meet on ``ring_out``.
     - serious
     - Only one frame may be outstanding on the whole ring. The interface states the rule and the bench checks it.
     - bench check C10 in the ring checker and the event check of the vector runs, in every run, shown failing
       in ``runs/review_cases.rst``
   * - S3
     - A request answered with status 1 during a short core reset is still high when the reset ends, and is then
       performed.
     - serious
     - After its reset the core side accepts a request only after it has seen the request low.
     - ``+test=core_reset +seed=1`` (core reset in each cycle of a ring transfer, no write answered with status 1
       performed). The run also passes without the wait, because the ring side lowers its request at the 2nd
       ``ring_clk`` edge of the reset (the 3rd for a fall just before the 1st), and no reset of legal length can show it. A build copy of the bench with
       2 ns resets shows three such writes performed without the wait (``runs/review_cases.rst``).
   * - S4
     - The hold is released during a pause while an apply with taps is pending, so the tap load and an LMS update
       meet at the next boundary.
     - serious
     - Clearing ``HOLD`` is refused while an apply with a flagged tap is pending.
     - ``+test=config`` (sequence with the input paused) and ``+test=registers``, with the RTL assertion on a tap
       load at a boundary with an LMS update (``runs/review_cases.rst``)
   * - P1
     - Found while testing S3. At a ``core_clk`` period of 5 ns the ring side sees the end of a core reset and
       raises its next request before the core side leaves the reset. The core side armed itself only after the
       reset, never saw the request low, and the ring stopped answering.
     - serious
     - The core side also arms on a low request seen during the reset. It still never serves a request that was
       high through the whole reset.
     - ``+test=core_reset +seed=4 +period_ns=5.0`` (``+seed=1`` at 5 ns failed before the fix with no reply
       within 40 ``ring_clk`` cycles and passes after it)
   * - P2
     - Found by flat timing of both routed levels (run record Own checks, section Final parasitics).
       ``u_control`` at the west end of the band drove the coefficient bus straight into all eight tiles, and
       ``func`` setup at SS was -309.6 ps at ``u_tile7/coef_data_q[6]`` in the farthest column, against the tile's
       input budget.
     - serious
     - Four coefficient stages along the band, each with its own advance and core reset copy, moved only in
       advance cycles and cleared by the core reset. The tiles of column ``c`` take the bus from stage ``c``,
       ``c + 1`` advance cycles later, and their shadow sets are still complete in time for the window load, with
       4 advance cycles to spare in column 3 at ``TAPS`` = 8 (specification, section Coefficient stages). The
       tile is unchanged.
     - ``+test=broadcast`` (reset while every stage holds a word, sets applied before beat 0 and at boundaries
       16, 32 and 48, pauses of 1 and 17 cycles in each column's words, bit-exact). Sign-off's lock, design,
       bench, coverage and mutants checks at the top and its lock, design and bench checks at the tile pass on
       the RTL. Routed timing has not been run with the stages.
   * - B1
     - The set of boundary ``16c`` is in the shadow set of the tiles of column ``c'`` from the end of advance cycle
       ``16c + 2 + c' + P``, and the tile loads it at the end of advance cycle ``16c + 15``. At ``TAPS`` = 8 this
       leaves 4 advance cycles in column 3 and 7 in column 0. Build copies of the RTL with extra stages ahead of
       one column were run. Column 3 passes ``broadcast``, ``workload`` and ``config`` with 4 extra stages and
       fails all three with 5, first at beat 48 of the second stream of ``broadcast``. Column 0 passes with 7 and
       fails with 8.
     - none
     - No change. The margins are those of the specification (section Coefficient stages), and the bench sees
       one cycle beyond them.
     - ``+test=broadcast`` (sets applied before beat 0 and at boundaries 16, the earliest, 32 and 48, used by
       columns 0 to 3)
   * - B2
     - ``TAPS`` other than 8. In build copies at ``TAPS`` = 9, 12 and 16, with the cases generated again, all 12
       runs pass. At 16 column 3 writes its last word at the end of advance cycle ``16c + 14``, and one extra
       stage ahead of it makes ``broadcast``, ``workload``, ``config``, ``adapt``, ``extremes`` and ``pauses``
       fail.
     - none
     - No change. The bound ``(t mod 4) + P <= 12`` holds over the whole range and leaves nothing at 16, so a
       fifth stage, or one more register on the bus inside the tile, would need ``TAPS`` of 15 or less.
     - bench runs of the build copies, which are not kept, because the cases are generated for the built ``TAPS``
   * - B3
     - A core reset while stages hold words of a set. The reset copies rise by the second edge after
       ``core_rst_n`` falls, for a pulse of any length, and fall at the 6th edge after the release, while the
       advance copies stay low. ``valid_q`` is cleared and index and data hold. A word left in a stage is at a
       tile's pins in advance cycle 3 at the latest and is rewritten by the set of boundary 0 before the first
       load at the end of advance cycle 15. A probe in a build copy showed all four stages valid at the reset of
       ``broadcast``, stages 2 and 3 valid at the 400 ns reset of ``resets`` and none at the resets of
       ``core_reset +seed=1``, and all three runs pass.
     - none
     - No change.
     - ``+test=broadcast`` (minimum length), ``+test=resets`` (400 ns), four-state reset simulation
   * - B4
     - Two mutants of ``valid_q``, its reset removed and the stage's valid output tied to 1. Both pass all 12
       runs, ``broadcast`` in its extended form of B5 included, and the four-state reset simulation in build
       copies, and no port can show them. ``u_control`` holds the last word of a set after sending it and sends
       index 0 with zero data in reset. Each column takes the words of every set in index order, and a tile reads
       its shadow set only at the load, after the last word of its own set and before the first of the next. A
       word left in a stage by a reset is rewritten as in B3.
     - none
     - No change. The bench checks from the ports alone, so both mutants count as equivalent when they are
       drawn. The reset stays, because for one gate in each stage it keeps every tile's pins to the schedule of
       the specification (section Internal interfaces) after a reset.
     - none at the ports
   * - B5
     - Pauses of 1 and 17 cycles at every point of a set's way to the tiles, across the window load included.
       The stages' enables and the tiles' gate enables are copies of one advance loaded at the same edge, so
       both hold in the same cycles. ``broadcast`` paused at two points for each column. It now goes on with
       ``STEP`` = 5 and the adaptation released, so that the set changes at all 128 boundaries from 432 to 2464,
       and pauses once in each of those blocks, at every offset from 0 to 15 for every column. It passes. Build
       copies in which stage 3 or stage 0 moves in frozen cycles, or only the index and data of stage 2, or only
       the valid of stage 1, fail it with 16 to 64 wrong output beats before the extension and more than 1,100
       in it, while ``pauses``, ``workload`` and ``resets`` pass on all four. Such a stage loses a word only where
       a pause meets one, at 5 of the 16 offsets of a column.
     - none
     - No change. The extension is part of ``broadcast``, because sign-off's bench takes at most 12 runs.
     - ``+test=broadcast``
   * - B6
     - The keep attributes of the new copies. The kept-register steps of ``flow/common/synth.tcl``, run in Yosys
       on ``rsse_advance`` alone, keep all 23 advance and 23 reset copies as separate flops. The top's
       synthesized netlist of this revision holds ``advance_column_q[0]`` to ``[3]`` and ``reset_column_q[0]`` to
       ``[3]`` apart, with 25 registers in each stage.
     - none
     - No change.
     - top synthesis
   * - B7
     - Scan and test mode. The stage registers are ``core_clk`` flops with an enable and a synchronous clear and
       no clock gate that would need a test enable. With the 8 copies they add 108 scan flops, about 7 to each
       of the top's 16 core chains of 317 to 326 flops (top run 03), which stays within 400. In scan mode the
       reset copies follow ``core_rst_n`` through the synchronizer's bypass, a path that mode ``flow`` already
       excepts and that ``func`` and ``shift`` do not time.
     - none
     - No change.
     - scan shift simulation of the next placed top, not yet run with the stages
   * - B8
     - The verification document listed neither ``+test=broadcast`` nor P2 among its runs, and named only R1 to
       R17 as findings.
     - minor
     - A row for ``broadcast`` added, and the findings column names any row of this table.
     - verification document, section Runs

Raised and not changed
======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reason
   * - The sign-off cell limits are twice each level's estimate.
     - Synthesis settings alone move the count by half. The total is held near 190,000 by ``TAPS`` and reported
       against that figure.
   * - The reset inputs have no crossing entry in the sign-off limits.
     - Crossings follow the implementation, so the project's configuration lists both resets, with separate entries
       for the functional and the test modes.
