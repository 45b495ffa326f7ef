==================================
Review cases S1 to S4 on the bench
==================================

The design review lists four cases from its second reading of the plan (S1 to S4). Each was run on the committed
design at 81f4180 and on a build copy of that design's RTL with only the fix of the case taken out. The project's
RTL was not changed. Every build is the bench of the verification document, section Build and run, made with
Verilator 5.046 (``-j 4``) from the copy's ``rtl`` and ``sim`` folders and the project's ``tb`` folder. All ten runs
of that document were made on each build at the default period of 1.0667 ns. S2 and S3 also used build copies of
the bench, described under each case.

Results
=======

Each cell gives the end of the run: the verdict of the bench, or the RTL assertion that stopped it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 14 17 17

   * - run
     - design
     - S1 copy
     - S3 copy
     - S4 copy
     - S4 copy, no assertion
   * - ``+test=workload``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=pauses``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=config``
     - pass
     - fail, 553
     - pass
     - assertion
     - fail, 1,439
   * - ``+test=adapt``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=resets``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=extremes``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=registers``
     - pass
     - pass
     - pass
     - fail, 6
     - fail, 6
   * - ``+test=core_reset +seed=1``
     - pass
     - pass
     - pass
     - assertion
     - fail, 2
   * - ``+test=ring_reset +seed=2``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=both_resets +seed=3``
     - pass
     - pass
     - pass
     - assertion
     - fail, 1

The ten runs on the design took 0.67 s of wall time together. No file of the bench, of the model's generator or of
``tests/cases`` was changed, because every case that the interface lets a port sequence reach is caught by the
runs as they stand.

S1, stale shadow taps
=====================

Fault
-----

In ``rsse_working_set`` an apply loads every shadow register, flagged or not:
``if (apply_now && main_flag)``, ``if (apply_now && step_flag)`` and ``if (apply_now && tap_flags[k])`` each
became ``if (apply_now)``.

Run
---

``+test=config`` fails. Its case applies ``STEP`` 8 in a pause after 806 beats while the adaptation runs, so the
apply acts at boundary 816 and reloads the taps written before beat 300. The generator refuses to write the case if
the adapted taps still equal their shadows. The first lines of the run are::

   check failed: cycle 5026 (5472.110 ns): echo_err_data: echo.hex line 528 (beat 528 of the stream): expected f9fd02070001, got f5ff04090101
   check failed: cycle 5679 (6168.217 ns): event 24 (cycle 5614, frame 0010 0000): reply 1010 0013, expected 1010 0012
   check failed: cycle 6312 (6844.272 ns): sym_out_data: symbols.hex line 816 (beat 816 of the stream): expected bf1fbad74, got bf5fb6964, lane0(code 0/0 rel 13/9) lane1(code 1/1 rel 13/9) lane2(code 2/2 rel 14/13) lane4(code 1/1 rel 12/13)
   BENCH FAIL: 553 check(s) failed

Echo line 528 holds symbols 3,168 to 3,173 of block 33, the first block whose errors are formed with the taps of
boundary 816. The failures are 373 echo beats, 179 output beats and the read of ``TAP(1)``.

Design
------

``+test=config`` passes.

S2, a reply meeting a passing frame
===================================

Fault
-----

The rule is on the master, so the fault is a bench that sends a second frame while one is outstanding. Two build
copies show the two checks that stand against it.

* A copy of the bench whose ``registers`` run sends, before its reset values, a read of ``CTRL`` and, at the 4th
  falling edge of ``ring_clk`` after that read began, a frame for the next node (``HOP`` 1, header 0x2002, data
  0x1234).
* A copy of the ``config`` case with its event 8 moved to 3 cycles after event 7, run on the unchanged bench.

Run
---

The ring checker reports the second frame (check C10), and its forwarding check shows that the node dropped it::

   check failed: ring cycle 152 (1513.217 ns): the bench sent a frame while a request was outstanding
   check failed: ring cycle 153 (1523.217 ns): forwarded word expected 0002 one cycle after it entered, ring_out_valid 0 ring_out_data 0000
   check failed: ring cycle 154 (1533.217 ns): forwarded word expected 1234 one cycle after it entered, ring_out_valid 0 ring_out_data 0000
   BENCH FAIL: 3 check(s) failed

The vector run refuses to send the event and fails::

   check failed: cycle 1704 (1927.002 ns): event 8 at cycle 1705: the previous ring frame is still outstanding
   BENCH FAIL: 1 check(s) failed

Design
------

Both checks run in every run, and none of the ten runs reports either line.

S3, a request answered with status 1 and performed later
=========================================================

Fault
-----

In ``rsse_handshake_core`` the core side accepts a request as soon as it sees it high: ``access`` is
``request_seen && !acknowledge``, and the ``armed`` register and its assertion are removed.

Run
---

All ten runs pass on this copy. The reset loop of ``+test=core_reset +seed=1`` gives the same counts on the copy as
on the design: 27 resets, 9 replies with status 0, 18 with status 1, and no write that took effect.

The case cannot arise within the reset lengths of the interface. The ring node's copy of the core reset is cleared
as soon as ``core_rst_n`` falls, so the ring side answers with status 1 at the first ``ring_clk`` edge of the reset
and lowers its request at the same edge. The core side sees the request low two ``core_clk`` edges later, which is
more than 25 ns before the end of a reset of 40 ns. The core side's wait therefore never holds back a request in a
legal sequence.

A copy of the bench that takes the length of the resets in the reset loop from a plusarg shows where the wait
starts to matter. Below 10 ns both builds also perform a write whose reset came in the cycle before its header and ended before
its data word, which the loop does not allow for, so only the difference between the builds is of interest.

.. list-table::
   :header-rows: 1

   * - core reset (ns)
     - writes that took effect, design
     - writes that took effect, S3 copy
   * - 40, 20, 10
     - 0
     - 0
   * - 6
     - 1
     - 1
   * - 4
     - 1
     - 1
   * - 2
     - 1
     - 4

At 2 ns the copy performs three writes that were answered with status 1::

   check failed: cycle 8447 (9121.936 ns): core reset during a transfer, offset 2: CTRL reads 0001 after the core reset, expected 0003
   check failed: cycle 8963 (9671.936 ns): core reset during a transfer, offset 3: CTRL reads 0001 after the core reset, expected 0003
   check failed: cycle 9506 (10251.936 ns): core reset during a transfer, offset 4: CTRL reads 0001 after the core reset, expected 0003

No run of the bench can show the wait, since a reset below 40 ns is outside the interface and the vector runs fail
any such event.

Slow core clock
---------------

The wait can hold a request back for good. The ring side raises a request from the 3rd ``ring_clk`` edge after the
release, at least 20 ns after it, and the core side leaves its reset at the 6th ``core_clk`` edge. With a
``core_clk`` period above about 5 ns the request can therefore be high when the core side first looks, so
``armed`` is never set and the node answers nothing more until the next reset. ``+test=core_reset +seed=1
+period_ns=5.0`` shows it on the design::

   check failed: ring cycle 756 (7556.936 ns): no reply within 40 ring_clk cycles to request 0810 0005
   check failed: cycle 1486 (7571.936 ns): core reset in traffic: no reply to the write at the first ring edge after the release
   BENCH FAIL: 36 check(s) failed

The S3 copy passes the same run. The specification's ``core_clk`` is 937.5 MHz, where the margin is more than
13 ns, so no run of the bench fails. The hazard stays open for any use at a slower core clock.

Design
------

All ten runs pass.

S4, a hold released with a tap apply pending
============================================

Fault
-----

In ``rsse_config_registers`` a write to ``CTRL`` is always performed, so ``HOLD`` may be cleared while a tap's
written flag is set. The two assertions of that module which state the same rule were removed with it. A second
copy also lacks the assertion in ``rsse_working_set`` that no tap is loaded at a boundary with an LMS update.

Run
---

The ``config`` case writes four taps and ``MAIN``, applies them and writes ``CTRL`` = 0x0001 inside one input pause.
On the S4 copy the write is performed and the apply then meets the LMS update at the first boundary after the
pause::

   check failed: cycle 1771 (1998.217 ns): event 7 (cycle 1702, frame 0800 0001): reply 1800 0001, expected 1c00 0000 (data not checked)
   check failed: cycle 1968 (2208.217 ns): event 8 (cycle 1902, frame 0000 0000): reply 1000 0001, expected 1000 0003
   [2355000] %Error: rsse_working_set.sv:48: Assertion failed in rsse_tb.dut.u_control.u_working_set.unnamedblk2: 'assert' failed.
   %Error: build/review_cases/src/s4/rtl/control/rsse_working_set.sv:48: Verilog $stop

Without that assertion the run goes on and the outputs differ from the model from echo line 32 on
(``BENCH FAIL: 1439 check(s) failed``). ``+test=registers`` makes the same sequence in its pause after beat 40 and
fails on the status of each refused write::

   check failed: cycle 2830 (3128.217 ns): HOLD cleared with a flagged tap: write of 0001 to register 00 gave status 0, expected 2
   check failed: cycle 4142 (4528.217 ns): HOLD cleared with an apply of a tap pending: write of 0001 to register 00 gave status 0, expected 2
   BENCH FAIL: 6 check(s) failed

``+test=core_reset +seed=1`` and ``+test=both_resets +seed=3`` fail in the same way in their first scramble.

Design
------

``+test=config`` and ``+test=registers`` pass.
