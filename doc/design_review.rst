=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan. Each finding below was shown with a failing case. A second reading of the plan found four
further cases (S1 to S4), the project's own testing found P1, and flat timing of the routed levels found P2. The
table keeps the case, its severity, the fix now in the specification and the test or run that covers it.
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
       performed). The run also passes without the wait, because the ring side lowers its request at the first
       ``ring_clk`` edge of the reset, and no reset of legal length can show it. A build copy of the bench with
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
