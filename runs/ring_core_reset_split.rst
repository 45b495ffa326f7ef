====================================================
Ring node across a core reset, and shift-mode timing
====================================================

Two faults were found after release 1.0 by reading the RTL and the constraints against the interface
specification and the timer's cell models. Neither shows in the sign-off bench, because RTL simulation gives
every flop the same edge and sign-off times only what the constraints let the timer see.

Ring node hangs after a core reset
==================================

In ``rsse_ring_node`` the ring side's core reset synchronizer (``u_core_reset_sync``) rises with ``ring_clk`` but
falls with ``core_rst_n``, through its flops' clear. States ``READY`` and ``WAITING`` read its output as data,
straight into about 20 flops (``state``, ``request``, ``out_valid``, ``out_data`` and the enable of
``request_data``), which the core reset does not clear. A fall close to a ring edge can reach the state flops and
not ``request``. The node then sends its status-1 reply and returns to ``IDLE`` with ``request`` still high, the
core side does not arm while it sees the request, and the next access parks the node in ``WAITING``, where it
forwards nothing. Every node behind it is cut off until ``ring_rst_n`` is asserted.

The node now reads the reset through one more ``ring_clk`` register, ``core_ready``, so every flop of its service
logic sees the fall at one edge (commit aca5fd7). A request is answered with status 1 from the 3rd ``ring_clk``
edge after the fall, and one whose header enters at the 4th edge after the release is served, as the interface
specification now states. The core domain's own logic reads the synchronized reset only through the 23
registered reset copies or in logic that the reset clears, so the fix stays in the ring node.

The own check ``make check-ring-split`` models the spread: ``core_rst_n`` falls 20 ps before the ring edge, and
after that edge the request register is forced for 1 ps to the value that it takes with the reset still high.
Run on the RTL of release 1.0 (``python3 scripts/ring_split_sim.py --root`` on a copy of commit e3b732b's
``rtl/`` and ``sim/``)::

   check failed at 753.302 ns: reset in READY, first read of MAIN after the release: no frame within 40 ring_clk cycles
   ...
   check failed at 3873.302 ns: reset in WAITING, frame for the next node: no frame within 40 ring_clk cycles
   RING_SPLIT_TB FAIL: 8 check(s) failed
   rtl assertions failed: 195
   ring_split_sim: FAIL bench failures: 8 check(s) failed, 195 rtl assertions, 0.2 s

The cut reads were answered ``0x1202 0x0000`` and nothing came after them. The failed assertion is the node's own
``request == (state == WAITING)``. On commit aca5fd7::

   RING_SPLIT_TB PASS
   rtl assertions failed: 0
   ring_split_sim: PASS the cut reads answered with status 1, later reads and forwarding served, 14.8 s

A first form of the fix took the reset through a two-flop synchronizer. The sign-off bench then failed six of its
16 runs: the generated cases send their first frame in cycle 2, whose header enters at the 2nd or 3rd ring edge
after the initial release, and the node answered it with status 1 (``reply 1a10 0010, expected 1810 0010``). One
register keeps those frames served, so the fix has one.

Shift mode timed only the ungated registers
===========================================

Both levels held ``scan_mode`` at 1 by case analysis in mode ``shift``. The ``ICGx1`` cell's Liberty has three arcs
from ``CLK`` to ``GCLK``: two ``combinational_fall`` arcs with ``when`` conditions (``ENA + !ENA * SE`` and
``!ENA * !SE``) and one unconditional arc with rise and fall. With ``SE`` a constant 1 the first condition is true,
the timer uses that fall arc in place of the unconditional one, and no rising edge passes the gate. One ``ICGx1_ASAP7_75t_L`` driving one ``SDFHx1_ASAP7_75t_L``, in ``sta`` at SS:

.. list-table::
   :header-rows: 1

   * - ``SE`` of the gate
     - ``report_checks -to u_ff/SI``
   * - free
     - slack 9875.94 (MET)
   * - 1 by case analysis
     - No paths found.
   * - 0 by case analysis
     - slack 9875.94 (MET)
   * - free, with the flop's own ``SE`` held at 1
     - slack 9875.94 (MET), and ``u_ff/D`` also timed

Nearly every core register is behind a clock gate, so sign-off's mode ``shift`` and the shift sessions of the
flat-timing check timed only the ungated registers, and the shift figures of the release (flat hold +9.1 ps at FF,
sign-off's shift hold +1.7 ps) describe only those. The constraints of both levels now hold only ``scan_en`` in
mode ``shift`` and leave ``scan_mode`` free (commit 9056e56). At the top it takes the scan inputs' budget on
``core_clk``, and its paths into the ring domain a ``ring_clk`` period in place of the handshake's bound, with a
static crossing entry for mode ``shift``. ``scripts/flat_timing.py`` adds hold at SS in both modes and counts the
registers that no clock reaches in every session.

A first form gave ``scan_mode`` a delay from each clock and false paths between them. ``signoff run --early`` on
the top's synthesized netlist failed ``constrained`` on it (``crossings/shift: core_clk to ring_clk: no bound on
the paths to u_control.u_ring_node.core_ready$_DFF_P_/D ... and 31 more``), since a false path removes a
crossing's bound. The form landed passes::

   PASS  exceptions   3 of 3 items passed, 137 s
   PASS  constrained  12 of 12 items passed, 137 s
   PASS  sdc          21 of 21 items passed, 138 s

and on the tile's global placement ``constrained`` 19 of 19, ``exceptions`` 3 of 3 and ``sdc`` 20 of 20.

Checks run and not run
======================

.. list-table::
   :header-rows: 1

   * - check
     - before (release 1.0)
     - after
   * - sign-off bench (``--only design,bench``)
     - 16 of 16
     - 16 of 16, with the check of the 5th reply cycle (commit 3748b75)
   * - coverage, mutants (``--only lock,design,bench,coverage,mutants -j 6``)
     - pass, survivors 1, 10, 12, 20, 97 and 102
     - pass, the same six survivors (97 and 102 now numbered 98 and 103, since the new register joins the
       control draw)
   * - ``make check-ring-split``
     - FAIL, 8 checks and 195 assertions
     - PASS
   * - ``signoff run --early``, both levels
     - not run with these constraints
     - PASS (partial by definition)

Tile
====

The tile's RTL and flow did not change, and its mode ``flow`` constraints are as before, but its constraint file
did, so every tile stage after synthesis ran again (``make tile-final tile-views`` on four threads, in a build that
started empty). Every stage gave tile run 09's figures: tree stage setup +2.3 ps and hold +9.5 ps after repair,
global route -15.6 ps after repair, 481 nets routed again by the repair on extracted parasitics, one delay buffer
at ``g_acs[4].u_acs.residual[15]``, and a final tile of 24,177 cells, 20.9% SLVT, setup +3.5 ps and hold +7.6 ps.
The stages took 2 h 4 min of wall time (synthesis started at 00:42, the final report ended at 02:46).

The tile's whole sign-off run (``signoff run signoff/rsse_tile.toml -j 6``) then passed 27 checks and failed
``record`` alone: ``exceptions: 3, recorded as 4``, since mode ``shift`` no longer holds ``scan_mode`` by case
analysis. ``--only exceptions --record`` renewed that figure in ``runs/signoff.csv``, and a second whole run on the
files of commit 848514b printed::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rsse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

In mode ``shift`` the tile's worst setup path is now ``scan_mode`` into the clock gate ``u_control_gate.u_icg``
(+3,628.3 ps at SS), and its worst hold path runs from ``coef_data_in[3]`` into the gated register
``coef_data_q[3]`` (+16.1 ps at SS, +7.6 ps at FF), the same figures as mode ``func``.

Top
===

The top with the new RTL and constraints is laid out as top run 18, whose record gives its whole sign-off run and
the own checks on its final netlists (``runs/top_18_core_reset_mend.rst``).

The flat-timing check's count of registers without a clock first read ``all_registers -clock``, which counts a
register behind a closed clock gate as clocked: on the placed top of run 18 it found none with the release's
constraints either. It now reads the arrival of a rising edge at each register's clock pin (commit 61089dc). On the
same placed top the release's constraints then leave 14,422 of 15,092 registers without a clock in each shift
session, and the check fails on them; the current constraints clock all 15,092.
