============================
RSSE detector verification
============================

The top-level testbench ``rsse_tb`` checks ``rsse_top`` from its ports alone. It was written from the specification
and the interface specification, without reference to the RTL. The design stands once, as ``dut``, with its
parameters as built. The bench makes no hierarchical reference into it, uses no DPI and writes no file. Expected data
comes from the test cases of the reference model, or, in the directed reset runs, from the design's own output for
a reference stream recorded after a clean reset.

Testbench
=========

The bench consists of three modules.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``rsse_tb``
     - clocks, resets, input driver, ring master, the runs, the watchdog and the verdict
   * - ``rsse_core_checker``
     - the rules of the core outputs in every cycle, and the comparison of ``sym_out_data`` and
       ``echo_err_data`` with the expected lines or with a recorded stream
   * - ``rsse_ring_checker``
     - the ring protocol in every ``ring_clk`` cycle

``core_clk`` runs at the period given by ``+period_ns`` (1.0667 ns by default) and ``ring_clk`` at 10 ns. The first
rising edge of ``ring_clk`` is placed between 1 ns and 9 ns, set by ``+seed``, so that the phase between the two
clocks differs from one reset run to the next. ``scan_en``, ``scan_mode`` and ``scan_in`` are held low.

Inputs change half a ``core_clk`` cycle before the rising edge that samples them. Outputs are sampled at the
rising edge that ends their cycle, as the next stage takes them, so an output that a reset clears within its cycle
counts as cleared. Ring words are driven at the falling edge of ``ring_clk`` and ``ring_out`` is sampled at the
rising edge, in the same way. Every
reset edge and every word sent outside a falling edge is moved at least 60 ps away from every rising edge of both
clocks, so that no simulation race decides which edge sees it.

At power-on the ring reset is held for 50 ns and the core reset for 100 ns, so that the ring accepts words from the
first cycle of a case on. Cycle 0 of a case, the first line of its input file, is sampled at the 8th rising edge of
``core_clk`` after the release of ``core_rst_n``.

Build and run
=============

The bench is built with Verilator from the project's root::

    verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module rsse_tb -Mdir build/tb/obj \
        rtl/rsse_pkg.sv rtl/common/*.sv rtl/tile/*.sv rtl/control/*.sv rtl/top/*.sv sim/*.sv tb/*.sv

and run from the project's root once for each run, for example ``build/tb/obj/Vrsse_tb +test=workload
+period_ns=1.0667``. A run passes when its last line is ``BENCH PASS``. Each failed check prints a line that starts
with ``check failed`` and gives the cycle, the beat and the expected and actual values. The first failures of each
check are printed and the rest are counted. The run then ends with ``BENCH FAIL`` and the number of failures.

A watchdog ends a run with ``BENCH FAIL`` when its simulated time passes a limit: 200 us for the directed runs and,
for a vector run, one and a half times the length of its input plus 2 us per event plus 20 us.

Vector runs
===========

A vector run reads the case named by ``+test`` from ``tests/cases/``, where the reference model's generator writes
its input lines, expected output beats, expected echo beats and events. It drives one input line per cycle and performs the ring frames and resets of the event
file at the cycle given. A ring frame is sent at once, so that its header is sampled at the first rising edge of
``ring_clk`` after the start of its cycle, and its reply is compared with the expected header (all 16 bits, bit 8
masked) and data (unless bit 8 of the expected header is set). A reset event asserts its reset at the start of its
cycle, which is the falling edge of ``core_clk`` at which that cycle's line is driven, and holds it for the given
time. A second frame that starts while the previous one is outstanding, a reset shorter than the minimum and a beat
in a cycle where no beat is accepted are failures of the case. At the end the numbers of output beats and echo beats
that the schedule gave must equal the line counts of the case.

Directed runs
=============

The directed runs need no case files. The ``registers`` run has each expected value from the interface
specification. The reset runs first drive a reference stream of 700 beats after the power-on reset and record its
outputs (413 output beats and 409 echo beats). The stream is PAM4 through a short fixed tail with a little noise,
and it contains pauses of 1, 2 and 17 cycles. After a later reset, the same stream is driven again from the first
accepted cycle and its outputs must equal the record bit for bit. A reset that leaves any state behind, or a ring
reset that disturbs the core, therefore shows as a difference.

Before a reset from an arbitrary state, the runs write random values to ``MAIN``, ``STEP`` and every tap, apply
them, start the adaptation with a random ``CTRL.ENABLE`` and drive random beats with random pauses, with samples
over the full 8-bit range, for a random number of beats. The choices follow ``+seed``.

In a reset loop, a write of ``CTRL`` is sent and the reset is asserted in one ``ring_clk`` cycle of the transfer,
from the cycle before its header to two cycles after its reply, at three phases within each cycle. Each reset has
the minimum length of the interface specification (40 ns). After each release, ``CTRL`` is read at the first edge
at which an access is accepted.

Runs
====

The last column names the findings of the design review that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it checks
     - findings
   * - ``+test=workload``
     - Continuous beats through a realistic channel, with the initial taps applied before beat 0 and the adaptation
       running, bit-exact against the model. Prints ``FIGURE symbols_per_cycle``, the symbols delivered divided by
       the cycles from the first output beat to the last, both included, which must be 6.
     - R14, R5
   * - ``+test=pauses``
     - Pauses of 1, 2 and 17 cycles at several places and a pause of at least 400 cycles with ring reads of
       ``CTRL`` and ``BEAT_LOW`` inside it, bit-exact against the model.
     - R2, R3
   * - ``+test=config``
     - Taps and ``MAIN`` written and applied in a pause in mid-stream, ``HOLD`` cleared later, ``STEP`` changed
       while adapting, a tap write refused during traffic, a ``CTRL`` write refused with a tap apply pending, the
       read-back registers and an unused address, bit-exact against the model.
     - R4
   * - ``+test=adapt``
     - A long stream with a wrong initial tail, so that the adaptation moves the taps, and the taps read back at
       the end, bit-exact against the model.
     - R5
   * - ``+test=resets``
     - A core reset of minimum length in mid-traffic, a ring reset alone during traffic, both resets together, a
       request during a long core reset (status 1), and a ring access soon after each release, bit-exact against
       the model across every reset.
     - R1, R13
   * - ``+test=extremes``
     - The largest samples and taps, which saturate the branch metrics, the errors and the echo errors, bit-exact
       against the model. Then two lines whose tail cancels the main cursor at one lag, on which two survivors stay
       apart through a whole window: a window of tile 6 in which the first step's residuals and metrics show in
       the reliabilities, and a window of tile 3 that reports state 3 while the survivor of state 0 traces other
       symbols.
     - R11
   * - ``+test=broadcast``
     - A core reset of minimum length while every coefficient stage holds a word, then sets applied before beat 0
       and at boundaries 16, 32 and 48, each used by a window of another tile column, with pauses of 1 and 17
       cycles while that column's tiles take its words. Then a set that changes at every boundary for 128
       boundaries, with one pause in each 16-beat block at every offset from 0 to 15 for every tile column, 64
       pauses of 1 cycle and 64 of 17. Both parts are bit-exact against the model.
     - P2, B1, B3, B5
   * - ``+test=registers``
     - Reset value of every register, status 3 for unused addresses and for writes to read-only registers,
       forwarding of requests with ``HOP`` not zero and of replies, shadows applied at once before beat 0, every
       tap read back with its working value between its write and the apply, ``STATUS`` bits, an apply made in a
       pause at beat 40 that takes effect at boundary 48 (``APPLY_BEAT``), a ``CTRL`` write that would clear
       ``HOLD`` refused while a tap waits, a tap write refused while adapting,
       ``BEAT_LOW`` and ``BEAT_HIGH`` in a long pause, and ``echo_err_data`` zero in every cycle while
       ``CTRL.ENABLE`` is clear.
     - R3, R4
   * - ``+test=core_reset +seed=1``
     - Reference stream recorded. From an arbitrary state, a core reset of minimum length in mid-traffic with
       beats driven during it, a tap write at the first ``ring_clk`` edge after the release (status 0 or 1, see
       below, and ``STATUS`` shows the tap flag only after status 0) and the reference stream from the first
       accepted beat, equal to the record. Then, from another
       arbitrary state, a core reset of 800 ns with the input idle throughout, a write, a read and a frame for
       another node inside it (status 1, status 1, forwarded), every register at its reset value afterwards and
       the reference stream equal to the record. Then the core reset loop over a transfer, with ``CTRL`` at its
       reset value after each release.
     - R1, R3, R13
   * - ``+test=ring_reset +seed=2``
     - Reference stream recorded. The stream again after a core reset, with a ring reset of minimum length during
       traffic while a read is in flight: the read is lost, ``CTRL`` is read at the 4th ``ring_clk`` edge after
       the release, ``BEAT_LOW`` counts all 700 beats and the outputs equal the record. Then the ring reset loop
       over a transfer: ``CTRL`` must hold its old value when the reset met the data word, the written value when
       the reply had arrived, and one of the two in between, and no reply may follow the reset.
     - R13
   * - ``+test=both_resets +seed=3``
     - Reference stream recorded. From an arbitrary state, both resets together, of minimum length, in
       mid-traffic, a tap write at the 4th ``ring_clk`` edge after the release (status 0) and the reference stream
       from the 8th ``core_clk`` edge, equal to the record. Then the loop of both resets over a transfer, with ``CTRL``
       at its reset value after each release.
     - R1, R13
   * - ``+test=core_reset +seed=4 +period_ns=5.0``
     - The core reset run with ``core_clk`` at 5 ns, which the sign-off runs append with the nominal period after
       it, so that the bench takes this one. With a slow core clock the ring side sees the end of a core reset
       before the core side leaves it, and may raise its next request while the core is still in reset.
     - P1

R12 (reorder and sample buffer port conflicts) is covered by bit-exactness in every run and by the unknown-output
check. A conflict reads unknown data from the memory model, which a four-state simulator carries to the outputs and
Verilator turns into a wrong value. R11's bound on every candidate difference is asserted inside the tile, because
the bench does not see the compare. R15 is covered by the gate-level runs of these same runs at sign-off.

Checks
======

Every check runs in every cycle of every run, from the first rising edge at which a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - check
     - rule
   * - C1
     - ``sym_out_valid`` is high in the cycle after the advance cycle of every accepted beat ``t >= 287`` and low in
       every other cycle, frozen cycles included. A beat is accepted when ``sample_in_valid`` is high at a rising
       edge of ``core_clk`` at which ``core_rst_n`` is high, from the 8th rising edge after its release on. A cycle
       whose launching edge sees ``core_rst_n`` low carries no output, and a reset asserted within a cycle may
       clear its output. This is stricter than the interface specification, which leaves the cycle after the first
       edge free, and holds in simulation because every register there takes the fall at the same edge.
   * - C2
     - ``echo_err_data`` is zero in every cycle that does not follow the advance cycle of a beat ``t >= 291``, and
       in every cycle while ``CTRL.ENABLE`` is known to be clear.
   * - C3
     - ``sym_out_data`` does not change in a cycle in which ``sym_out_valid`` is low, except while the core reset
       acts (from the first edge that sees it to the 7th edge after its release).
   * - C4
     - Each output beat equals the next line of the expected symbols, and each echo beat the next line of the
       expected echo errors, or the recorded stream in a replay. The numbers of beats must match at the end.
   * - C5
     - ``sym_out_valid`` and ``echo_err_data``, and ``sym_out_data`` with ``sym_out_valid``, are never unknown.
   * - C6
     - ``ring_out_valid`` is low in every ``ring_clk`` cycle whose launching edge sees ``ring_rst_n`` low. A ring
       reset asserted within a cycle may clear the word of that cycle.
   * - C7
     - A request with ``HOP`` not zero leaves on ``ring_out`` one cycle after it entered, with ``HOP`` decreased by
       one, and a reply leaves unchanged one cycle after it entered.
   * - C8
     - A request with ``HOP`` zero gets one reply frame of two words on consecutive cycles, whose header is the
       request's header with ``REPLY`` set, ``STATUS`` filled in and bit 8 zero, and whose header arrives at most
       40 ``ring_clk`` cycles after the request's data word. At the rated clock periods a reply with status 0, 2
       or 3 has its header on ``ring_out`` in the 5th cycle after the request's data word. The reply to a write
       with status 0 carries the data written.
   * - C9
     - No word appears on ``ring_out`` without an outstanding request or a word to forward, so a frame lost in a
       ring reset is never answered later.
   * - C10
     - The bench itself sends frames of two words, keeps at most one frame outstanding, and sends no ring word and
       no beat before the first accepted edge after a reset.
   * - C11
     - The workload delivers 6 symbols per cycle between its first and last output beats.
   * - C12
     - Each register access of a directed run returns the expected status and value.

Behaviour the bench assumes
===========================

Where the interface specification leaves a detail open, the bench takes the reading below.

* A ring access at the first ``ring_clk`` edge after the release of the core reset may be answered with status 0
  or 1, and with status 1 it must not be performed. An access from the 4th ``ring_clk`` edge and the 8th
  ``core_clk`` edge after the release must be answered with status 0.
* The generated cases send their first frame in cycle 2, so its header enters at the 2nd or 3rd ``ring_clk`` edge
  after the initial release of the core reset, and they expect status 0. The interface specification allows status
  1 there. The design answers with status 0 because the ring side sees the release by the 3rd edge when, as in the
  bench, the release does not fall within a flop's setup time of a ``ring_clk`` edge.
* Beats offered between the release of the core reset and the 8th rising edge after it are never driven, because
  their fate is not specified.
* ``sym_out_data`` may change while the core reset acts. Elsewhere it holds its value whenever ``sym_out_valid``
  is low, including the advance cycles of beats 0 to 286.
* The data word of a reply with status 1, 2 or 3 is not checked.

Changes that no port shows
==========================

Some changes inside the design leave every port unchanged under any input, and no run can show them. The
decision words of steps 0 to 15 are never read, so a change at the first step that alters only those words and
no path metric is not visible. At step 0 both predecessors of every state hold metric zero and the same residual,
and at step 1 both hold the same metric and newest symbol, so a first-step metric raised on one predecessor alone
leaves no trace in the path metrics after step 1. A decision word written before a tile's first window goes to the bank
that the tile's ninth window overwrites in full before any read. The internal core reset may end a few edges
earlier than the release pipeline allows without effect, because no beat is taken before the 8th edge and at
the core period of 1.0667 ns no ring request reaches the core before the reset ends. An acknowledge held high
through a core reset is lowered in the first core cycles after the release, once the core side sees the request
low, and the ring side raises no request before the 4th ``ring_clk`` edge after the release, so no reply is
delayed. A copy of the RTL that holds the acknowledge high through the reset passed every reset run with C8's
check of the 5th cycle. The core side of the handshake is disarmed only while a request stays high from the
start of a core reset to its release, and the ring side drops its request within two ring cycles of the
assertion, well inside the minimum reset length, so an acknowledge given without the arming is never seen.

Core reset split across the ring node
=====================================

A core reset falls asynchronously, so in the layout its assertion reaches the flops that read it at different
times. Simulation gives every flop the same edge, so the bench cannot show a fault that needs the fall to be taken
by some flops at an edge and not by others. A second bench, ``tests/ring/rsse_ring_split_tb.sv``, models that
spread at the ring node. It reaches inside ``dut``, so it is run by the project's own check
``make check-ring-split`` (``scripts/ring_split_sim.py``, Verilator), in CI and in ``make signoff``, and not by the
sign-off command.

The bench reads ``MAIN`` (header ``0x0002``, data word ``0x0000``) and asserts ``core_rst_n`` 20 ps before the
2nd ``ring_clk`` edge after the edge that takes the data word, while the node waits for the core, and in a second
pass 20 ps before the 1st such edge, at which the request rises. The fall is modelled as arriving after that edge at the request
register alone: after the edge, the register is forced for 1 ps to the value that it takes with the reset still
high, and then released. The reset is held for 40 ns. The checks:

.. list-table::
   :header-rows: 1

   * - access
     - expected frame on ``ring_out``, within 40 ``ring_clk`` cycles
   * - the cut read
     - ``0x1202 0x0000``
   * - read of ``MAIN``, twice, from the 4th edge after the release
     - ``0x1002 0x0080``
   * - read of ``CTRL``
     - ``0x1000 0x0003``
   * - frame for the next node, ``0x2003 0x0000``
     - ``0x0003 0x0000``

The node's own assertions must hold throughout.
