=====================================
RSSE detector specification
=====================================

The RSSE detector is the sequence estimator of one port of a 10 Gb/s automotive Ethernet PHY. It receives
equalized, echo-cancelled PAM4 samples at 5.625 GBd, six per core clock cycle, removes the postcursor tail with a
soft-output reduced-state Viterbi detector and delivers the decided symbols with 4-bit reliabilities in line order.
It also returns a reliability-weighted error for every symbol to the upstream echo canceller and adapts its own
postcursor taps by a reliability-weighted LMS rule.

The core clock ``core_clk`` runs at 937.5 MHz (1.0667 ns), a sixth of the symbol rate. The register ring runs on
``ring_clk`` at 100 MHz, asynchronous to ``core_clk``. Ports, registers, the ring frame format and the reset rules are
given in the interface specification. This document gives the arithmetic, which the reference model
(``model/``) follows bit for bit, the schedule, and the physical plan.

Number formats
==============

Every quantity is a two's complement integer unless it is called unsigned. Every right shift of a signed value is
arithmetic, so every truncation rounds toward minus infinity. Every saturation is written out as a clamp.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - unit
   * - sample ``y(n)``
     - 8 bits
     - one sample step (LSB)
   * - scaled sample ``Y(n) = 4 y(n)``
     - 10 bits
     - a quarter of a sample step
   * - postcursor tap ``h(k)``, ``k`` = 1 to ``TAPS``
     - 10 bits
     - a quarter of a sample step
   * - main cursor level ``G``
     - 10 bits, unsigned
     - a quarter of a sample step
   * - residual ``r`` and slicer error ``e``
     - 16 bits
     - a quarter of a sample step
   * - branch metric ``B``
     - 9 bits, unsigned, 0 to 511
     - one sample step
   * - path metric ``M``
     - 12 bits, modulo 4096
     - one sample step
   * - metric difference ``D``
     - 6 bits, unsigned, 0 to 63
     - one sample step
   * - reliability ``R``
     - 4 bits, unsigned, 0 to 15
     - four sample steps
   * - working tap ``H(k)``
     - 18 bits
     - 1/1024 of a sample step (8 fraction bits below ``h(k)``)

``TAPS`` is a package constant (``rsse_pkg``), 8 in the current build. It may be set from 8 to 16. It was set
from the tile's trial synthesis and placement, which gave 25,880 synthesized and 32,088 placed cells at ``TAPS`` = 12
and 20,071 synthesized cells at ``TAPS`` = 8. With the top, even 8 leaves the design above the planned 190,000 placed
cells, so the smallest value was taken.

A PAM4 symbol ``a`` takes the values -3, -1, +1 and +3 and is coded in two bits as ``c = (a + 3) / 2``. The subset
bit is ``c[0]``, which splits the points into subset 0 (-3, +1) and subset 1 (-1, +3). The point bit is ``c[1]``, and
is 1 for the higher point of a subset.

Beats and advance cycles
========================

A beat is one cycle of ``core_clk`` in which ``sample_in_valid`` is high. It carries line samples ``6m`` to ``6m+5``
of beat ``m``, sample ``6m+i`` in bits ``8i+7`` to ``8i`` of ``sample_in_data``. Beats are counted from 0 after each
release of the core reset.

``sample_in_valid`` is registered at the west edge. The register's output, the advance, enables every datapath
clock gate in the following cycle. That cycle is the advance cycle of the beat, and the advance cycle of beat ``t``
is called advance cycle ``t``. The datapath changes state only at the end of an advance cycle. All other cycles are
frozen cycles, in which the datapath holds every register as if the clock had stopped. Every latency in this
document is therefore a count of advance cycles, and pauses in the input stream change no output value, only when it
appears.

A boundary ``16c`` is the point between advance cycles ``16c - 1`` and ``16c``. A value changed at boundary
``16c`` is written at the end of advance cycle ``16c - 1`` and is in place during advance cycles ``16c`` to
``16c + 15``. Boundary 0 is special: the values in place at boundary 0 are those in place when beat 0 is accepted.

Windows
=======

Window ``k`` covers the 128 line samples ``96k - 16`` to ``96k + 111`` and keeps the decisions for symbols ``96k``
to ``96k + 95``. Tile ``k mod 8`` decodes it, one step per advance cycle: step ``j`` (0 to 127) processes line
sample ``96k - 16 + j`` in advance cycle ``16k + 16 + j``. Each tile therefore starts a new window every 128
advance cycles, with no idle cycle between two windows. Samples with a negative line index (the lead-in of window 0)
are taken as zero.

Window ``k`` uses the taps and main cursor level in place at boundary ``16k``.

Trellis
=======

A state is the subset sequence of the last three symbols. State ``s`` (0 to 7) has the subset bit of the newest
symbol in bit 0 and of the oldest in bit 2. A step from state ``w`` with a symbol of subset ``b`` leads to state
``((w << 1) | b) mod 8``. State ``s`` therefore has the predecessors ``w0 = s >> 1`` and ``w1 = (s >> 1) | 4``,
which differ in the oldest subset bit, and both branches into it carry the subset ``b = s[0]``.

Each state keeps a survivor: its path metric and its last ``TAPS`` symbols ``a_s(n - 1)`` to ``a_s(n - TAPS)``.
A symbol from before the window's first step counts as zero.

Step ``j`` of a window, with sample ``y(n)``, runs as follows for every state ``s`` and both predecessors ``w``:

1. Postcursor estimate and residual of the predecessor:
   ``p_w = sum over k = 1 to TAPS of h(k) a_w(n - k)`` and ``r_w = Y(n) - p_w``.
   ``|r_w|`` is at most 25,088 (at ``TAPS`` = 16), so 16 bits hold it without saturation.
2. Slicing within the branch subset ``b = s[0]``. For ``b = 0`` the symbol is ``x = +1`` if ``r_w + G >= 0``,
   else ``x = -3``. For ``b = 1`` it is ``x = +3`` if ``r_w - G >= 0``, else ``x = -1``.
3. Slicer error ``e = r_w - G x`` (below 28,158 in magnitude) and branch metric
   ``B = min(511, floor(m / 4))``, where ``m = e`` for ``e >= 0`` and ``m = -e - 1`` otherwise. The magnitude is
   taken in one's complement, which saves an incrementer in the loop.
4. Candidate ``C_w = (M_w + B) mod 4096``.
5. Compare ``d = (C_w1 - C_w0) mod 4096``, read as a signed 12-bit number. The predecessor bit is ``p = 1`` if
   ``d < 0`` and ``p = 0`` otherwise, so equal candidates take ``w0``.
6. Select: the new path metric is ``C_wp``, and the new survivor is that of ``wp`` with ``x`` appended.
   The metric difference is ``D = min(63, |d|)``.

At step 0 every path metric is zero and every survivor holds no symbol.

Modulo metric bound
-------------------

Any state can be reached from any other in three steps, so after each step the spread of the eight path metrics is
at most ``3 * 511 = 1533``. The two candidates of one state then differ by at most ``4 * 511 = 2044``, which is below
``2^11``, so the signed 12-bit compare in item 5 always picks the smaller candidate. The branch metric clamp at 511
is what keeps this bound. The RTL asserts ``|d| <= 2044`` on every compare in simulation.

Decision word
-------------

Each step writes one 64-bit decision word. Byte ``s`` (bits ``8s + 7`` to ``8s``) belongs to the new state ``s``:
bit 0 is the predecessor bit ``p``, bit 1 is the point bit of ``x``, and bits 7 to 2 are the metric difference ``D``.
Step ``j`` of window ``k`` is written at address ``j`` of bank ``(k >> 3) mod 2`` of the tile's pair of decision
memories.

After step 127 the tile reports the state of least path metric, compared modulo 4096 as in item 5. Among equal
metrics the lowest-numbered state is taken.

Add-compare-select loop
-----------------------

Items 1 to 6 form one cycle, including the choice of each survivor's postcursor estimate and metric difference. To
fit the loop into the clock, the sample and the older part of each survivor's postcursor sum are folded in one cycle
ahead. During step ``j`` every state ``w`` forms, from its registered history and the next sample,

``F_w = Y(n + 1) - sum over k = 2 to TAPS of h(k) a_w(n + 1 - k)``

and the two values ``F_w - h(1) x`` for the points ``x`` of each subset. The select of item 6 then picks the
residual of the next step, ``r_s(n + 1) = F_wp - h(1) x``, together with the survivor. The loop itself holds the
slicer adders, the branch metric, the add, the compare and the selects. Terms whose symbol lies before the window's
first step are masked by zeroing the tap, which is common to all states.

Traceback and reliability
=========================

The traceback unit of a tile reads the finished bank of window ``k`` from address 127 down to address 16, one word
per advance cycle, starting from the reported state ``s(127)``. At address ``j`` it takes byte ``s(j)`` and finds

- the symbol code ``c(j) = 2 pt(j) + s(j)[0]``, where ``pt(j)`` is the point bit,
- the previous state ``s(j - 1) = (s(j) >> 1) | (p(j) << 2)``,
- the metric difference ``D(j)``.

For ``j`` from 111 down to 16 it emits symbol ``96k - 16 + j`` with the code ``c(j)`` and the reliability
``R(j) = min(D(j + 1), D(j + 2), D(j + 3)) >> 2``. These are the metric differences of the three merges through
which the symbol's subset passes before it leaves the state. Addresses 15 to 0 are never read.

Adaptation
==========

Block ``b`` is the 96 symbols ``96b`` to ``96b + 95``, which are the kept symbols of window ``b``. For each symbol
``n`` of block ``b`` the adaptation unit forms, with the taps ``h(k)`` and the level ``G`` in place at boundary
``16(b + 18)``, and with ``a(n) = 0`` for ``n < 0``:

- the error ``E(n) = Y(n) - G a(n) - sum over k = 1 to TAPS of h(k) a(n - k)``, 16 bits,
- the clamped error ``Es(n) = min(2047, max(-2048, E(n)))``,
- the weighted error ``W(n) = R(n) Es(n)``,
- the echo error ``min(127, max(-128, W(n) >> 6))``, sent on ``echo_err_data`` if ``CTRL.ENABLE`` is set in the
  advance cycle that writes it into the output register, and zero otherwise.

Over the block it sums ``A(k) = sum over n of W(n) a(n - k)`` for every tap, in 25 bits. At boundary
``16(b + 20)``, if ``CTRL.HOLD`` is clear at the end of advance cycle ``16(b + 20) - 1``, every working tap is
updated:

``H(k) = min(2^17 - 1, max(-2^17, H(k) + (A(k) >> STEP)))``

The broadcast tap is ``h(k) = H(k) >> 8``. Each working tap keeps 8 fraction bits below its broadcast value, so an
update smaller than one tap step still accumulates and the rounding of ``h(k)`` does not bias the taps low.

Configuration apply
-------------------

``MAIN``, ``STEP`` and the taps are written into shadow registers, each with a written flag. An apply command is
pending until the next boundary ``16c`` with ``c >= 1`` and takes effect there. An apply written while no advance
cycle has yet occurred since reset takes effect at once and is in place at boundary 0. At the boundary every flagged shadow is copied to its
working register and its flag is cleared: ``G`` from ``MAIN``, ``STEP`` from ``STEP`` and ``H(k) = TAP(k) << 8``.
Registers without a flag keep their working values, so an apply of a new step size leaves the adapted taps alone.
The LMS update of the same boundary, if any, is made first, and an applied value replaces it. The boundary index
``16c`` is kept in ``APPLY_BEAT``.

Tap writes are refused unless ``CTRL.HOLD`` is set, and clearing ``CTRL.HOLD`` is refused while the written flag
of any tap is set, whether or not the apply has been issued yet. An LMS update and a tap load therefore never meet on
one tap.

Reset values: ``G = 128`` (32 sample steps), ``STEP = 10``, every ``H(k) = 0``, ``CTRL.HOLD = 1``,
``CTRL.ENABLE = 1``, every shadow equal to its working value and no flag set.

Schedule
========

Observable latencies
--------------------

.. list-table::
   :header-rows: 1

   * - event
     - advance cycle
   * - step ``j`` of window ``k``
     - ``16k + 16 + j``
   * - taps and ``G`` used by window ``k``
     - in place at boundary ``16k``
   * - symbols of beat ``m`` written into the ``sym_out_data`` register
     - end of ``m + 287`` (``L_S = 287``)
   * - errors of block ``b`` formed with the taps in place at boundary
     - ``16(b + 18)``
   * - echo errors of beat ``m`` written into the ``echo_err_data`` register
     - end of ``m + 291`` (``L_E = 291``)
   * - LMS update of block ``b``
     - boundary ``16(b + 20)``

``sym_out_valid`` is high in the cycle after advance cycle ``t`` for every ``t >= 287`` and low in every other cycle,
frozen cycles included. In that cycle ``sym_out_data`` holds the symbols of beat ``t - 287``. ``echo_err_data`` is
zero in every cycle that does not follow an advance cycle ``t >= 291``, and in the cycle after advance cycle ``t``
it holds the echo errors of beat ``t - 291``.

Internal interfaces
-------------------

These are fixed so that the tile and the band can be built and timed apart.

.. list-table::
   :header-rows: 1

   * - signal
     - timing
   * - sample to tile ``k mod 8``
     - the dealer's register holds sample ``j`` of window ``k`` during advance cycle ``16k + 14 + j``, with the
       start mark at ``j = 0``
   * - coefficient bus
     - the set in place at boundary ``16c`` is sent during advance cycles ``16c + 1`` to ``16c + P``, with
       ``P = ceil((TAPS + 1) / 2)``; in cycle ``16c + 1 + i`` the bus carries index ``i``, value ``2i`` in bits 9 to 0
       and value ``2i + 1`` in bits 19 to 10, where value 0 is ``G`` and value ``k`` is ``h(k)``
   * - decision word from the tile
     - word ``j`` of window ``k`` is in the tile's output register during advance cycle ``16k + 17 + j`` with its
       write strobe, address ``j`` and bank ``(k >> 3) mod 2``
   * - reported state from the tile
     - in the tile's output register from advance cycle ``16k + 145``, with a strobe in that cycle
   * - symbols to the adaptation unit
     - the ``sym_out_data`` register, during advance cycle ``m + 288`` for beat ``m``
   * - samples to the adaptation unit
     - the dealer's delayed sample register holds the six samples of beat ``m`` during advance cycle ``m + 288``

The remaining internal schedules (sample buffer writes and reads, traceback start, reorder write slots and reads) are
given in the sections below, written with the RTL.

Advance and reset
-----------------

``core_rst_n`` passes through a two-flop reset synchronizer, which scan mode bypasses, and a five-stage release
pipeline. The advance registers take ``sample_in_valid`` only once the last pipeline stage is set, so the first beat
taken is the one at the 8th rising edge of ``core_clk`` after ``core_rst_n`` rises. Counted in edges after the rise:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 2
     - synchronizer output high
   * - 3 to 7
     - release pipeline stages set, one per edge
   * - 6
     - synchronized core reset low in the band
   * - 7
     - core reset low inside the tiles, which register it
   * - 8
     - first beat taken; the next cycle is advance cycle 0

The synchronized core reset rises, and every advance register is cleared, at the first edge after ``core_rst_n``
falls. The advance and the core reset are each registered in 19 copies, loaded from the same inputs at the same edge:
one for each tile, one for each traceback unit with its tile's decision memories, and one each for the dealer, the
reorder stage and the adaptation unit. Because the copies have the same inputs, synthesis must be told to keep
every copy as a separate register.

The 48-bit input register at the west edge is loaded at every edge without a clock gate, at the same edge as the
advance, and is read only in advance cycles.

Sample buffer
-------------

Word ``w`` of the sample buffer holds line samples ``8w`` to ``8w + 7``, sample ``8w + i`` in bits ``8i + 7`` to
``8i``. It is stored in ``u_sample_mem0`` for even ``w`` and ``u_sample_mem1`` for odd ``w``, at address
``(w >> 1) mod 128``, so the buffer is a ring of 256 words. Four beats complete three words, and each word is written
in the advance cycle of the beat that completes it:

.. list-table::
   :header-rows: 1

   * - beat ``m``
     - samples taken
     - word written in advance cycle ``m``
   * - ``4q``
     - all six held
     - none
   * - ``4q + 1``
     - two complete the word, four held
     - ``3q``
   * - ``4q + 2``
     - four complete the word, two held
     - ``3q + 1``
   * - ``4q + 3``
     - all six complete the word
     - ``3q + 2``

Word ``w`` is therefore written in advance cycle ``floor((8w + 7) / 6)``.

Reads are planned in frames of eight advance cycles. Frame ``f`` is advance cycles ``8f + 4`` to ``8f + 11``, and
slot ``s`` of the frame is cycle ``8f + 4 + s``. In frame ``f`` the tiles read the memory ``f mod 2`` and the
adaptation stream reads the other one. Each memory serves at most one read per cycle.

.. list-table::
   :header-rows: 1

   * - reader
     - frame
     - slot
     - word
   * - tile ``t``, window ``k`` (``k mod 8 = t``)
     - ``f = 2k + i``, ``i`` = 0 to 15
     - ``t``
     - ``12k - 2 + i``
   * - adaptation, even words
     - ``f = 2p + 35``
     - ``s`` = 0 to 5
     - ``12p + 2s``
   * - adaptation, odd words
     - ``f = 2p + 36``
     - ``s`` = 1 to 6
     - ``12p + 5 + 2s``

Read data is registered at the memory output and is used two advance cycles after the read. Tile ``t`` loads its word
at the end of advance cycle ``8f + 6 + t`` into a byte shift register, ``7 - t`` bytes behind the byte in use, so
the shift register of tile ``t`` is ``15 - t`` bytes long and its first byte is the dealer's register for the tile.
Sample ``j`` of window ``k`` is then in that register during advance cycle ``16k + 14 + j``. The two lead-in words of
window 0 (words -2 and -1) are not read, and zero is loaded in their place. A tile reads nothing before its first
window, which starts in frame ``2t``.

The adaptation stream loads each word into a ring of eight word registers, word ``w`` into register ``w mod 8``, at
the end of the advance cycle two after the read. Words with a negative index are not read, so frame 34 reads only
slots 4 to 6. The delayed sample register takes samples ``6m`` to ``6m + 5`` from these registers at the end of
advance cycle ``m + 287``. With the slots above, every word is in its register before the first beat that needs it
and after the last beat that needed the previous word of that register.

Word ``w`` is read last by the adaptation stream, between 275 and 283 advance cycles after it was written. Word
``w + 256``, which replaces it at the same address, is written 341 or 342 advance cycles after word ``w``. At least
58 advance cycles (348 samples) therefore separate the last read of any word from the write that replaces it, and at
most 212 words (1,696 of the 2,048 samples) are written and still to be read. Every read comes after the cycle of its
word's write, so a read and a write never meet on one address. These figures follow from the schedule above,
evaluated for the first 500 words.

Traceback
---------

The traceback unit of tile ``t`` takes the reported state of window ``k`` at the end of advance cycle ``16k + 145``
and reads address ``a`` of bank ``(k >> 3) mod 2`` in advance cycle ``16k + 146 + t + (127 - a)``, for ``a`` from 127
down to 16. The read word is registered after the bank select, and address ``a`` is traced two advance cycles after
its read. Symbol word ``12k + q`` (``q`` = 0 to 11, symbols ``96k + 8q`` to ``96k + 8q + 7``) is complete in the
unit's collection register during advance cycle ``16k + 260 + t - 8q``, which is slot ``t`` of a reorder frame. The
start offset of ``t`` cycles is what places each unit's words in its own slot, so no unit needs a hold register.

The reads of window ``k`` end in advance cycle ``16k + 257 + t``. Meanwhile the tile writes window ``k + 8`` into
the other bank, and it writes this bank again only from advance cycle ``16k + 273`` (window ``k + 16``). A decision
memory therefore never has a read and a write in the same cycle.

Reorder
-------

Word ``w`` of the reorder buffer holds symbols ``8w`` to ``8w + 7`` in 6-bit lanes, symbol ``8w + i`` in bits
``6i + 5`` to ``6i`` with the same lane format as ``sym_out_data``. Bits 63 to 48 are zero. The word is stored in
``u_reorder_mem0`` for even ``w`` and ``u_reorder_mem1`` for odd ``w``, at address ``(w >> 1) mod 128``.

Writes use the frames of the sample buffer. Traceback unit ``t`` offers a finished word only in slot ``t``, the
reorder stage registers it at the end of that cycle, and the memory is written in the next advance cycle. Word
``12k + q`` is therefore written in advance cycle ``16k + 261 + t - 8q``, and the two memories together take at most
one write per cycle.

Reads start in advance cycle 285 and fetch three words in every four advance cycles, in line order. Each memory's read
data is registered, and ``sym_out_data`` takes six lanes from the two registered words at the end of advance cycle
``m + 287``:

.. list-table::
   :header-rows: 1

   * - advance cycle
     - word read
     - beat ``m`` for ``sym_out_data``
     - lanes taken
   * - ``285 + 4q``
     - ``3q``
     - ``4q - 2``
     - lanes 4 to 7 of word ``3q - 2``, lanes 0 and 1 of word ``3q - 1``
   * - ``286 + 4q``
     - ``3q + 1``
     - ``4q - 1``
     - lanes 2 to 7 of word ``3q - 1``
   * - ``287 + 4q``
     - ``3q + 2``
     - ``4q``
     - lanes 0 to 5 of word ``3q``
   * - ``288 + 4q``
     - none
     - ``4q + 1``
     - lanes 6 and 7 of word ``3q``, lanes 0 to 3 of word ``3q + 1``

Every word is read at least 17 advance cycles after it was written and is replaced at least 215 advance cycles after
it was read, so a read and a write never meet on one address. The 17 cycles are the slack left in ``L_S``.

``sym_out_valid`` is an ungated register. It is set at the end of every advance cycle ``t >= 287`` and cleared at
every other edge, including the first edge after ``core_rst_n`` falls, because the reset synchronizer's output is
one of its inputs. The RTL asserts that ``sym_out_valid`` is high only in a cycle that follows an advance cycle, that
at most one traceback unit offers a word in a cycle and only in its own slot, and that every sample buffer read uses
the memory of its frame.
