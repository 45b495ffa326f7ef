========================================
Mutants 01: survivors and directed tests
========================================

The mutant check of sign-off (``signoff run signoff/rsse_top.toml --only mutants -j 6``) caught 23 of 30 mutants
of the draw over all modules, below the bar of 26, and 18 of 20 in control logic. Each survivor was read against
the RTL, and where a port could show it, a directed test was added to the bench or to the generator. The design
and the draw were not changed. Three mutants were also built by hand into copies of the RTL (a parameter
selects the one mutated instance) and simulated with Verilator 5.046 and ``--no-assert``, as sign-off simulates
mutants without assertions.

Figures
=======

.. list-table::
   :header-rows: 1

   * - run
     - bench and cases
     - all modules
     - control logic
   * - before
     - as at 58c475b
     - 23 of 30 (76.7%), 3 equivalent, 1 set aside
     - 18 of 20 (90%)
   * - first retry
     - tap read-back and the tile 6 window (30a49d7)
     - 25 of 30 (83.3%), 1 equivalent, 1 set aside
     - 18 of 20 (90%)
   * - final
     - as at 0feb59a
     - 26 of 30 (86.7%), 1 equivalent, 1 set aside
     - 18 of 20 (90%)

Both retries draw a different set than the first run, because the core handshake changed in between. The RTL
mutant of the first-step metric of ``u_tile1`` is no longer drawn, a mutant of the reported-state compare of
``u_tile3`` is new, and the handshake mutant now sits in the branch that lowers the acknowledge outside the reset.
Every run of the bench passes on the real RTL, built as the verification document gives, and the ten runs take
0.94 s together.

Survivors
=========

Numbers are those of the first run, with the final run's number in brackets.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - mutant
     - what it changes at the ports
     - result
   * - 0 (0), ``rsse_tile_fold`` carry at the restart is 2, ``u_tile6`` state 6
     - The step-0 residual of states 4 and 5 is half a sample step high when their last select of the previous
       window took state 6. With ``G`` not a multiple of 4 this lowers a branch metric by one, and states 0 to 3
       start one step lower. The change reaches the outputs only while two survivors stay apart for most of the
       window.
     - Caught by ``extremes``: a line with ``G`` = 66, ``h(1)`` = -68 and ``h(5)`` = -2, and window 70 that sees
       -3 and then zeros. Three reliabilities of beats 1120 and 1121 differ in the hand-built mutant.
   * - 18 (18), working tap loaded without the apply
     - A written tap (``TAP(6)`` in this draw) enters the working set, and reads back, in the cycle after its
       write, before any apply.
     - Caught by ``registers``: every tap is written and read back before the apply (the hand-built mutant reads
       ``TAP(6)`` as 6 instead of 0).
   * - new (14), ``rsse_tile_best`` compare of states 0 and 3 inverted, ``u_tile3``
     - When state 3 has the least metric, state 0 is reported instead, and when state 0 has it, state 3 may be.
       Survivors of states 0 and 3 usually merge within a few steps of the end, so random data hides it.
     - Caught by ``extremes``: a line with ``G`` = 128 and ``h(3)`` = -126, whose window 91 reports state 3.
       Symbols and reliabilities of beats 1470 and 1471 and their echo errors differ in the hand-built mutant.
   * - 2 (1), first-step metric of predecessor 4 is 2048, ``u_tile4`` state 1
     - None. At step 0 state 1 takes predecessor 4 with a metric 2048 too high, and only the decision byte of
       address 0 changes. At step 1, states 2 and 3 compare states 1 and 5, whose true candidates are equal
       because both hold the same metric and the same newest symbol and every older tap is still masked. The
       raised path loses there, so only the bytes of address 1 change too. Addresses 0 to 15 are never read.
     - Not caught, no port shows it.
   * - 31 (not drawn), first-step metric of predecessor 1 is 2, ``u_tile1`` state 3
     - None. State 3 takes predecessor 5 at step 0 with the same metric, residual and masked history, and only
       the byte of address 0 changes.
     - Not drawn in the retries, no port shows it.
   * - 13 (12), decision write of ``u_tile5`` high before its first window
     - None. Before the first window after a reset the tile writes its step words into bank 1 at addresses 0 to
       95. Window 13 writes all 128 addresses of bank 1 before the traceback first reads that bank, and nothing
       reads it earlier.
     - Not caught, no port shows it.
   * - 11 (10), internal core reset released at edge 3 instead of 6
     - None at the core period of 1.0667 ns. No beat is taken before the 8th edge in either case, and the ring side
       raises no request before two ``ring_clk`` edges after the release, later than edge 6. With a slow core
       clock an access just after the release is served a few cycles earlier, with the same status and data.
     - Not caught, no port shows it at the design's clocks.
   * - 20, acknowledge high through the core reset
     - The first access after a core release is answered one ring cycle later when the first ``ring_clk`` edge
       comes before the core's acknowledge falls, which stays within the 4 or 5 cycles of the interface
       specification.
     - Not caught. Only the first run drew it.
   * - (20), acknowledge kept high while the request is seen
     - None under legal resets. The acknowledge differs only while the core side is disarmed with the request
       still high outside the reset. That needs the request high from the start of a core reset to its release,
       and the ring side drops it within one ring cycle of the assertion, well inside the minimum of 40 ns.
     - Not caught, no port shows it with resets of at least the minimum length.
   * - control 96 (97), ``window_base[7]`` of ``u_traceback3`` inverted
     - None. The inverted bit is also stored on every held cycle, so it toggles in each advance cycle. There are
       193 such cycles before the first reported state and 127 between two stores, both odd, so the base is
       correct at every use.
     - Not caught, the control bar is met.
   * - control 101 (102), ``request_write`` set during a ring reset
     - None. Every header that a node serves loads ``request_write`` before it is used.
     - Not caught, the control bar is met.

The mutant of the fold carry and the new compare mutant show only when two survivors stay apart through most of a
window, which the model finds on a line whose tail cancels the main cursor at one lag. The seeds of those lines
were chosen with scratch versions of the model that apply each mutant, and each case was then seen to fail on the
hand-built RTL mutant and to pass on the real RTL.
