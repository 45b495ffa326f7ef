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
   * - coefficient bus from ``u_control``
     - the set in place at boundary ``16c`` is sent during advance cycles ``16c + 1`` to ``16c + P``, with
       ``P = ceil((TAPS + 1) / 2)``; in cycle ``16c + 1 + i`` the bus carries index ``i``, value ``2i`` in bits 9 to 0
       and value ``2i + 1`` in bits 19 to 10, where value 0 is ``G`` and value ``k`` is ``h(k)``
   * - coefficient bus at the pins of tile ``t``
     - the same words from coefficient stage ``t mod 4``, each ``(t mod 4) + 1`` advance cycles later: word ``i``
       of the set in place at boundary ``16c`` is held during advance cycle ``16c + 2 + (t mod 4) + i``, for
       ``i`` from 0 to ``P - 1``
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

The synchronized core reset is high, and every advance register is clear, from the second edge after ``core_rst_n``
falls. Because ``core_rst_n`` falls asynchronously, a fall shortly before the first edge can be missed at that edge or
taken by some registers only. The advance and the core reset are each registered in 23 copies, loaded from the
same inputs at the same edge: one for each tile, one for each traceback unit with its tile's decision memories, one
for each coefficient stage, and one each for the dealer, the reorder stage and the adaptation unit. Because the
copies have the same inputs, synthesis must be told to keep every copy as a separate register.

The 48-bit input register at the west edge is loaded at every edge without a clock gate, at the same edge as the
advance, and is read only in advance cycles.

Coefficient stages
------------------

``u_control`` stands at the west end of the band, far from the eastern columns. The coefficient bus therefore
passes through four coefficient stages along the band, so that each tile takes it from a register nearby. Stage
``u_coefficient_stage0`` takes the bus from ``u_control``, each further stage takes it from the one before, and
stage ``u_coefficient_stage{c}`` drives the tiles of column ``c`` (``u_tile{c}`` and ``u_tile{c+4}``). Each
stage has its own copies of the advance and the core reset, so that placement can put the stage and its copies
beside the column that they serve.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - loaded
     - reset
   * - ``valid_q``
     - 1
     - from the stage before, at the end of every advance cycle
     - cleared at every edge at which the stage's core reset copy is high
   * - ``index_q``
     - 4
     - from the stage before, at the end of every advance cycle
     - none
   * - ``data_q``
     - 20
     - from the stage before, at the end of every advance cycle
     - none

The stages are clocked by ``core_clk`` without a clock gate and take their advance copy as an enable. They hold
in frozen cycles as the tiles do, so a pause neither drops nor repeats a word. A core reset clears ``valid_q``
in every stage before the release, so no word that was in flight at the reset reaches a tile afterwards. Index and
data are read only with ``valid_q``. Every set rewrites the whole shadow set before its window load, so a stale
word taken after the release would change no output, and this rule cannot be checked from the ports. The
adaptation unit takes its copy of the set from the working registers, not from the bus, so the stages do not
delay it.

A tile registers the bus at its pins and writes word ``i`` into its shadow set one advance cycle later, at the end
of advance cycle ``16c + 3 + (t mod 4) + i``. The last word (``i = P - 1``) is therefore in the shadow set from the
end of advance cycle ``16c + 2 + (t mod 4) + P``. Window ``c`` runs on tile ``t = c mod 8``, which registers its
start mark at the end of advance cycle ``16c + 14`` and loads the shadow set into the window's working values at
the end of advance cycle ``16c + 15``. The shadow set must therefore be complete at the end of advance cycle
``16c + 14``, which holds while ``(t mod 4) + P <= 12``.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - ``P``
     - last shadow write, column 3
     - advance cycles to spare, column 3
     - advance cycles to spare, column 0
   * - 8 (built)
     - 5
     - end of advance cycle ``16c + 10``
     - 4 advance cycles
     - 7 advance cycles
   * - 16 (largest allowed)
     - 9
     - end of advance cycle ``16c + 14``
     - none
     - 3 advance cycles

A bus taken straight from ``u_control`` would complete the shadow set at the end of advance cycle ``16c + 1 + P``,
8 advance cycles ahead at ``TAPS`` = 8, so the stages take 4 of them in the farthest column. A fifth stage would
break the bound at ``TAPS`` = 16. The first word of the next set, that of boundary ``16c + 16``, reaches the
shadow set at the end of advance cycle ``16c + 19 + (t mod 4)``, after the load, so the load never sees a mix of
two sets.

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
every other edge, including the second edge after ``core_rst_n`` falls, because the reset synchronizer's output is
one of its inputs. Its value in the cycle after the first edge is free. The RTL asserts that ``sym_out_valid`` is
high only in a cycle that follows an advance cycle, that at most one traceback unit offers a word in a cycle and only
in its own slot, and that every sample buffer read uses the memory of its frame.

Floorplan
=========

The die is twice as wide as tall. The eight tiles stand in four columns, ``u_tile0`` to ``u_tile3`` in the north
row and ``u_tile4`` to ``u_tile7`` in the south row, each row numbered west to east. Between the rows a band spans
the die and holds the 20 SRAMs and the top's own logic. The floorplan stage of each level derives every size from
the synthesized netlist, so the sizes follow the RTL. The figures in this section are those of tile run 07 and top
run 03.

Tile outline
------------

The tile's core area is its synthesized cell area, counted after every flop has been replaced by its scan flop,
divided by the utilization of 58% (``TILE_UTILIZATION``). The core keeps the aspect ratio of 71 to 54 of the
planned tile. Its height is rounded up to whole rows of 0.270 um and its width to whole sites of 0.054 um. A margin
of 20 sites (1.080 um) at the east and west sides and of four rows (1.080 um) at the north and south sides surrounds
the core, so the outline is 2.160 um wider and taller than the core.

.. list-table::
   :header-rows: 1

   * - tile figure
     - tile run 07
   * - flops, all of them scan flops
     - 1,212
   * - core
     - 77.220 x 58.860 um (4,545 um2)
   * - outline
     - 79.380 x 61.020 um
   * - placed cells
     - 23,054
   * - placed cell area and utilization of the core
     - 2,798.7 um2 and 61.6%

The placed utilization is above 58% because port buffers and timing repair add about 3,000 cells after the outline
has been fixed.

Die outline
-----------

The top's utilization counts its own cells, with their scan flops, and the 20 SRAMs over the die area outside the
eight tile footprints. The floorplan stage divides the area of those cells and SRAMs by 52% (``TOP_UTILIZATION``)
and adds the footprints of the tiles, which it takes from the tile's abstract view. The die height is the square
root of half of this sum, and the width is twice the height. Across the width stand two edge margins of 2.0 um,
four tile columns, two plain channels and the middle channel of the south row, which is 10.0 um wide. The plain
channels take the rest of the width and must lie between 4 and 12 um. Outside that range the stage clamps them,
derives the die from the clamped width and prints the tile outline that would bring the top back to its
utilization. The width is then rounded to a multiple of 0.432 um, and the height is half the width rounded to
whole rows.

.. list-table::
   :header-rows: 1

   * - top figure
     - top run 03
   * - tile outline, from the tile's views
     - 79.380 x 61.020 um
   * - eight tile footprints
     - 38,750 um2
   * - top cells with their scan flops (41,706 synthesized cells, 5,267 flops)
     - 5,661 um2
   * - 20 SRAMs of 8.36 x 33.6 um
     - 5,618 um2
   * - top area at 52%
     - 21,691 um2
   * - die
     - 347.760 x 173.880 um
   * - die area outside the tile footprints
     - 21,718 um2
   * - top utilization at the floorplan
     - 51.9%
   * - top utilization after legal placement
     - 53.4%
   * - plain channels, as computed
     - 8.08 um

Band and channels
-----------------

The band is the die height less the two tile rows and the north and south edge margins, which are 0.5 um. Nothing
of the top runs along the die's north and south edges, so their height goes to the band. In top run 12 the band is
50.868 um tall, from y = 61.506 um to y = 112.374 um. The SRAM row (33.6 um) is centred in it, from y = 70.128 um
to y = 103.728 um, which leaves a strip of 8.622 um below the row and of 8.646 um above it. The floorplan stage
stops if the band is lower than the SRAM row plus 4 um. Standard-cell rows exist only in the band, at least 1 um
clear of each tile row (y = 62.640 um to 111.240 um, 9,596 um2 of rows with the SRAM gaps), so the channels and
edge margins carry wires alone.

The north and south margins were 2.0 um up to top run 11, with strips of 7.108 um and 7.132 um and 8,470 um2 of
rows. The cells then filled 76% of the rows, and the strips, which carry the band's east-west wiring beside the
SRAM row, up to 89%. The detailed router's markers crowded there and did not converge (top runs 10 and 11).

Tile origins are rounded to 0.144 um in x, a grid that the M3 and M5 tracks share, and to 0.054 um in y. The built
gaps therefore differ slightly from the computed ones.

.. list-table::
   :header-rows: 1

   * - gap
     - width in top run 12
   * - west edge margin
     - 2.016 um
   * - channel between columns 0 and 1, and between columns 2 and 3
     - 8.172 um
   * - channel between columns 1 and 2 (middle channel)
     - 9.900 um
   * - east edge margin
     - 1.980 um
   * - south and north edge margins
     - 0.486 um

The columns are shared by both rows, so the north row has the same 10 um gap between columns 1 and 2. Only the
south row's middle channel carries pins (ring, scan and ring reset). No channel holds logic.

Tiles
-----

A tile's pins all lie on its south edge. North tiles stand R0, and south tiles are mirrored about the x axis (MX),
so that the pin edge and the clock pin of every tile face the band. The table gives the lower left corner of each
tile's outline in top run 12.

.. list-table::
   :header-rows: 1

   * - column
     - north tile, R0, at y = 112.374 um
     - south tile, MX, at y = 0.486 um
     - x
   * - 0
     - ``u_tile0``
     - ``u_tile4``
     - 2.016 um
   * - 1
     - ``u_tile1``
     - ``u_tile5``
     - 89.568 um
   * - 2
     - ``u_tile2``
     - ``u_tile6``
     - 178.848 um
   * - 3
     - ``u_tile3``
     - ``u_tile7``
     - 266.400 um

SRAM row
--------

The 20 SRAMs stand upright in one row, in ten pairs at an even pitch of a tenth of the die width less the edge
margins (34.376 um in top run 03). Inside a pair the gap is two thirds of the width that the pair's two SRAMs leave
free, and the rest lies between pairs, which gives about 11.8 um inside a pair and 5.9 um between pairs. The
SRAM's pins all lie on its west edge on M4. The west SRAM of each pair is therefore mirrored about the y axis (MY)
and the east SRAM stands R0, so both face the pair's gap, which holds their logic. The row runs west to east as
follows: the sample buffer, then for each column the decision memories of its north tile and then of its south
tile, then the reorder buffer. Each SRAM is the macro ``u_macro`` inside the wrapper named in the table, and the
table gives the west edge of each SRAM in top run 03, at y = 70.128 um.

.. list-table::
   :header-rows: 1

   * - pair
     - west SRAM, MY
     - east SRAM, R0
     - west edges
   * - 0
     - ``u_sample_mem0``
     - ``u_sample_mem1``
     - 4.896 and 25.056 um
   * - 1
     - ``u_decision_mem0_0``
     - ``u_decision_mem0_1``
     - 39.312 and 59.472 um
   * - 2
     - ``u_decision_mem4_0``
     - ``u_decision_mem4_1``
     - 73.728 and 93.888 um
   * - 3
     - ``u_decision_mem1_0``
     - ``u_decision_mem1_1``
     - 108.000 and 128.160 um
   * - 4
     - ``u_decision_mem5_0``
     - ``u_decision_mem5_1``
     - 142.416 and 162.576 um
   * - 5
     - ``u_decision_mem2_0``
     - ``u_decision_mem2_1``
     - 176.832 and 196.992 um
   * - 6
     - ``u_decision_mem6_0``
     - ``u_decision_mem6_1``
     - 211.248 and 231.408 um
   * - 7
     - ``u_decision_mem3_0``
     - ``u_decision_mem3_1``
     - 245.520 and 265.680 um
   * - 8
     - ``u_decision_mem7_0``
     - ``u_decision_mem7_1``
     - 279.936 and 300.096 um
   * - 9
     - ``u_reorder_mem0``
     - ``u_reorder_mem1``
     - 314.352 and 334.512 um

Over an SRAM the layers M1 to M4 are blocked and M5 and M7 run north to south, so M6 is the only east-west layer
across the row. Long east-west buses (taps, samples to the tiles, symbols to the adaptation unit) therefore run in
the strips beside the row.

Unit placement
--------------

Global placement in its timing-driven and routability-driven modes, with the placed ports pulling their cells, places
the band's units (runs record Top run 11). Only the echo-error output registers have a place of their
own: the guide step spreads them over the rows between the west edge and the first SRAM, from the lowest
``echo_err_data`` pin to the band's top, and holds them there while the placer spreads the rest. Placed freely they
followed the error path into the band's middle, 300 um from their pins, and missed the output budget by 292 ps
(top run 05).

The plan puts the dealer, the sample buffer and the adaptation unit beside the west pins, each traceback unit
beside its tile's decision memories, the reorder stage at the east end and the ring node above its pins. Fences and
held registers for these units were tried on the design of this revision (runs record Top run 06). Every form that
kept the traceback units in their columns raised the global route's wire length by half or more and left it
overflowed. Placed freely, a part of each traceback unit's registers stands beside the reorder stage, which takes
its 48-bit symbol words, and held in the column those words cross the die instead. The placer alone keeps the dealer and
the sample buffer at the west end, the reorder stage at the east end and each traceback unit's read side beside its
memories, and the flow sets no other place.

The floorplan check holds every echo-error output register to the rows west of the first SRAM and north of the
SRAM row's middle, and every register of the reorder stage to the band east of the reorder buffer's west edge less
10 um.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - excludes
   * - tile halo
     - 1.0 um on every side
     - standard cells and the band's power straps
   * - SRAM halo
     - 1.0 um east and west, 0.54 um (two rows) north and south
     - standard cells, well taps and the band's power straps
   * - channels and edge margins
     - whole area
     - standard cells (no rows)

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge and place
     - layers
   * - top
     - ``core_clk``, ``core_rst_n``
     - south edge at the southwest corner, centred at x = 1.020 um and 1.404 um
     - M5
   * - top
     - ``sample_in_valid``, ``sample_in_data``, ``echo_err_data``
     - west edge, spread over the band from 1 um above its foot to 1 um below its top, each on the free track
       nearest its even place (below)
     - M4 and M6 in turn
   * - top
     - ``sym_out_valid``, ``sym_out_data``
     - east edge, spread over the band 2 um in from each end, each on the free track nearest its even place
     - M4 and M6 in turn
   * - top
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south edge, in the middle channel 1 um clear of ``u_tile5`` and ``u_tile6`` (x = 169.804 um to 177.848 um
       in top run 03)
     - M5 and M7 in turn
   * - tile
     - test controls and scan, samples, coefficient bus, reset, advance
     - south edge, from 8% of the width to 1 um west of the middle, in that order west to east
     - M5 and M3 in turn, clear of the M5 straps
   * - tile
     - ``core_clk``
     - south edge, at the middle
     - M5
   * - tile
     - decision bus, best state
     - south edge, from 1 um east of the middle to 92% of the width
     - M5 and M3 in turn, clear of the M5 straps
   * - tile
     - supplies
     - the M6 straps of the tile's grid
     - M6

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supplies
   * - tile
     - M1 to M6
     - M1 to M6
   * - top
     - M1 to M7 (M2 to M7 for the router, ``TOP_ROUTING_LAYERS``)
     - M1 to M9, with M8 and M9 for supplies alone

A tile therefore leaves M7 to M9 over its outline to the top. The floorplan check of each level holds the pins,
the supply wires and the routing setting to these layers.

A west or east pin of the top keeps clear of the power grid beside its track. An M4 pin stands at least 0.06 um
from the centre of an M2 rail, since the M5 strap pair at the west edge stacks vias from every rail with M4 pads
0.104 um wide, and an M6 pin stands at least one track clear of every M6 strap, where the power grid would
otherwise cut the strap short beside the pin. In top run 15, whose pins took the even spread's nearest track, these
gave 22 of the 87 DRC markers that sign-off judged, and 6 in classes that it does not judge, at the west edge
(M4 and M6 spacing at x = 0.24 to 0.35 um); on top run 17 sign-off judged none there. The floorplan check
holds both distances.

Size by unit
------------

The plan estimated 22,000 cells for a tile and 15,000 cells, 3,000 of them registers, for the top's own logic.
The tables below count the cells of tile run 09 and top run 15 by unit, as ``scripts/unit_sizes.py`` reads them
from each level's synthesized netlist (``1_synth.v``) and final database (``6_final.odb``). The script runs under
``openroad -python -no_init -exit``, and ``--detail`` gives a row for each RTL instance. Placed cells leave out
taps, fill and decaps, and their totals equal sign-off's count of placed cells at both levels.

Registers and clock gates keep their RTL instance path through synthesis, while the combinational cells are
numbered. A numbered cell counts with the unit of the nearest registers that it feeds, or with that of the
nearest registers that feed it when it reaches only ports or tiles. At the top 56 numbered cells feed two units
at the same depth and count with the first in table order. An SRAM wrapper and the logic at its pins count with
the unit that reads the memory, so the decision memories of a tile count with its traceback unit. Cells that the
flow adds are classed by master and name. Clock gate copies that the clock tree stage makes for each column keep
their gate's name and count with its unit.

.. list-table::
   :header-rows: 1

   * - tile part
     - synthesized
     - placed
   * - the tile's logic (1,212 registers)
     - 21,124
     - 19,837
   * - tie cell
     - 1
     - 0
   * - clock tree buffers
     - 0
     - 285
   * - hold buffers
     - 0
     - 280
   * - repair buffers
     - 0
     - 3,651
   * - port buffers
     - 0
     - 124
   * - tile, against the plan's 22,000
     - 21,125
     - 24,177

The tile synthesizes 875 cells under the plan, because the plan was made at ``TAPS`` = 12 and the tile is built
at 8 (section Number formats). It places 2,177 cells over the plan. The flow takes out 1,288 of the buffers
that synthesis had inserted, and timing-driven global placement, which buffers the tile's nets again, leaves
3,030 of its own (named ``place``). Setup repair adds 601 buffers and 18 clones, hold repair 280 buffers, and
the clock tree 285 cells, one of them the delay buffer of tile run 09. The ports take 124 buffers.

.. list-table::
   :header-rows: 1

   * - top unit
     - synthesized
     - registers
     - placed
   * - dealer and sample buffer
     - 8,611
     - 1,679
     - 8,618
   * - traceback unit 0
     - 664
     - 147
     - 666
   * - traceback unit 1
     - 665
     - 147
     - 666
   * - traceback unit 2
     - 666
     - 147
     - 667
   * - traceback unit 3
     - 666
     - 147
     - 666
   * - traceback unit 4
     - 666
     - 147
     - 667
   * - traceback unit 5
     - 669
     - 147
     - 670
   * - traceback unit 6
     - 663
     - 147
     - 664
   * - traceback unit 7
     - 667
     - 147
     - 667
   * - reorder
     - 1,295
     - 212
     - 1,295
   * - adaptation
     - 25,107
     - 1,902
     - 25,116
   * - registers and ring node
     - 1,327
     - 253
     - 1,327
   * - advance and core reset
     - 321
     - 53
     - 321
   * - coefficient stages of the tile columns, and the buffers on the top's own scan outputs
     - 217
     - 100
     - 200
   * - tie cells
     - 2
     - 0
     - 1,327
   * - clock tree buffers
     - 0
     - 0
     - 1,238
   * - hold buffers
     - 0
     - 0
     - 1,481
   * - repair buffers
     - 0
     - 0
     - 1,136
   * - port buffers
     - 0
     - 0
     - 272
   * - top's own logic, against the plan's 15,000
     - 42,206
     - 5,375
     - 47,664

The top synthesizes to 42,206 cells, 27,206 over the plan, and the adaptation unit alone is larger than the
whole estimate. Its error path forms six errors per beat, each a sum of the main cursor term and eight tap
terms followed by its clamp and its weighting by the reliability (9,931 cells in the ``--detail`` count). Its
LMS accumulator sums six products per beat for every tap over a block of 16 beats, in carry-save form at 25
bits, and then shifts and clamps each update (14,107 cells). The working taps, the coefficient broadcast and the
datapath clock gate take 1,048 cells. The detail count draws the shared cells differently, so these parts add
to 25,086. Among the dealer's 1,679 registers are the eight tiles' byte shift registers of 15 - t bytes (736
flops), the ring of 64 delayed samples for the adaptation unit (512 flops), which is written a word at a time
and read six samples at a running pointer, and the two read data registers of the sample buffer (128 flops).
Each traceback unit registers its read word and collects its symbol word, 48 flops each. The registers and ring
node are the configuration registers with their shadows, the core side of the handshake and the ring node. The
coefficient stages that pipeline the tap bus along the tile columns (commit 4b3b9bf) stand at the top level of
the hierarchy and hold its 100 registers there; the same row holds 17 buffers that drive the top's own chain
outputs low in the RTL, which the stitched chains replace.

The top places 5,458 cells more than it synthesizes. A tie cell stands beside each of its loads, which gives
1,289 ``TIEHI`` cells, 1,280 of them at the memories' write masks, and 38 ``TIELO`` cells. The clock tree holds 20
hand-built trunk, branch, tap, band, tile and memory buffers, 690 buffers that the tree tool built below the band
buffers and the gate copies, 468 balancing loads and 60 delay buffers ahead of the band buffers and the gates.
Hold repair adds 1,481 buffers. Repair of slew, capacitance and long wires adds 1,063 buffers (854 long-wire,
201 slew and 8 halfway along routed nets over the slew limit), setup repair 26 buffers and 47 clones, and the
ports 272 buffers. The count by name was read from top run 15's final netlist (scratch script); the 1,280 tie
cells at the write masks are top run 05's reading.

The whole design is therefore 8 x 21,125 + 42,206 = 211,206 synthesized and 8 x 24,177 + 47,664 = 241,080
placed cells with 20 SRAMs, against the plan's 190,000. Nothing was padded or cut to approach that figure.

Clocks
======

The design has two clocks, ``core_clk`` at 937.5 MHz and ``ring_clk`` at 100 MHz, which are asynchronous to each
other. In scan shift (mode ``shift``) both run at 100 MHz.

Core clock tree
---------------

``core_clk`` enters at the southwest corner. The top's tree begins with a trunk that runs from the pin north into
the band and east along its south strip to the band's centre. From the centre a balanced H-tree drives a west and
an east branch, and each branch drives the clock of two tile columns. The centre and branch buffers stand in the
south strip, where M4 and M6 both run east to west, because over a memory only M6 does. Each column has a tile
driver and a register tap, both driven from its branch. The tile driver stands in the gap between SRAM pairs that
lies nearest the clock pins of the column's tiles, halfway between them, and drives only those two pins, so that
every column's tiles see the same load and wire. The register tap stands at the same x in the south strip and
drives the column's clock gates and, through a band buffer, its free band registers. Its wires to the gates then
run in the strip rather than on the M6 tracks over the memories. A clock gate whose registers lie in several
columns is copied into each of them, so that every band register hangs below its column's tap. A column's share
of more than 256 registers is split further by position among copies of at most 256, since one deep tree below
a gate arrives far behind the shallow ones. Each tile builds its own tree from its clock pin at the middle of its
pin edge.

In top run 12 one tap per column, in the pair gap, drove both the tiles and the column's gates. The tiles' first
buffers then differed by 17 ps at SS between columns, and the tap and branch nets crossed the memory row on M6
(runs record Top run 13).

Trunk, H-tree, tile drivers, taps and band buffers are routed at twice the spacing, and every clock net of the top is
routed on M4 to M7. On the lower layers, which the band's logic crowds, the global router's detours put up to
360 ps of wire delay behind a single leaf buffer. Every net of the clock network, from the clock ports through
buffers and gates to the clock pins, is typed as a clock net, and the global router routes these nets alone
first, on the empty grid. Their routes then stand in place of the ones that the full route gives them, because in
the full route the signal nets took the tracks along the H-tree's path and its centre net went round the memory
row. Where a clock route then crosses a full edge, the detailed router moves the signal wires aside.

The band's leaves are balanced to the middle of the tiles' own register window, which is the mean arrival at the
tiles' clock pins plus the mean of the shortest and longest clock paths inside a tile. The tile's timing views
carry both paths (130.6 and 180.0 ps at SS in tile run 09). The top's registers then spread inside the window that
the tiles' registers span, and the skew over all nine instances is no wider than a tile's. Each band buffer, each
gate and each SRAM branch gets delay buffers ahead of it, about 21 ps each at SS and up to 30 ps where the wire to
the branch is long. Every branch is measured, the steps are placed and legalized, and all branches are measured
again, up to five times. A branch more than half a step off its target gains or loses a step, and one that would
undo its last change keeps it. A branch that is late with no step left to take out is moved up to the h-tree
branch ahead of its tap and takes steps from there. After the branches, each leaf buffer of the tree builder
whose registers arrive more than three tenths of a step ahead of the target gains steps ahead of its input, since
below one branch the leaves spread over up to 37 ps by the length of their wires from the level above (top run 12).
A late leaf stays as it is. The rounding leans late, because the skew over the nine instances is set by the
earliest top registers against the tiles' latest flops (top run 15: 435.8 ps against 496.0 ps at SS), so that a
leaf half a step early now stands up to seven tenths of a step late, inside the tiles' window. Registers that the
tree builder hung on a net that also drives buffers are measured apart from the subtree below it and take steps on
a chain of their own: in top run 17's tree stage one such register arrived 32 ps ahead of every other top register
while its net's mean stood on the target, and 36 such groups took steps in the first leaf pass. The last step of
such a chain drives the registers and is a BUFx4, or a BUFx8 above 16 registers. Most of the insertion delay is put in the shared trunk, because only the unshared part of
the tree is derated apart.

Trunk, h-tree, tile drivers, taps, band buffers and SRAM branch buffers stand on fixed sites, the free legal site nearest their
planned place, so that legalization moves the band's logic around them. Left movable, the tap of column 0 was
pushed 13 um off the band's middle into the north strip, and its south tile's clock pin arrived 36 ps after its
north tile's.

Nearly every core register is behind one level of clock gate, which the advance or the synchronized core reset
enables, so gated and free branches are few.

.. list-table::
   :header-rows: 1

   * - figure, at every flop of all nine instances
     - budget before derates
     - limit with the 5% derates, at SS and FF
     - measured
   * - insertion delay from the ``core_clk`` pin to the slowest flop
     - 560 ps
     - 595 ps
     - 574.9 ps at SS, 382.2 ps at FF (routed, with derates)
   * - skew
     - 60 ps, of which 30 ps in the top and 30 ps in a tile
     - 100 ps
     - 128.2 ps at SS, 90.3 ps at FF (routed, with derates)

The late derate of 5% turns the 560 ps budget into 588 ps, which is inside the limit of 595 ps.

SRAM clocks
-----------

Each SRAM's read and write clocks come from two clock gates inside its wrapper, enabled by the port's read and
write enables. Each column's SRAM gates hang on a branch buffer of their own beside the column's tile driver,
driven from the h-tree branch, and balanced by the same delay steps to arrive about 60 ps ahead of the registers that launch
into the SRAM. The SRAM's hold paths then need few buffers on its inputs, while its setup paths keep most of
the cycle. The SRAM has a single typical Liberty view, which the constraints use at every corner with a derate of
10% either way, so every timing figure of an SRAM path is an estimate.

Ring clock
----------

``ring_clk`` has its own small tree in the ring node, which holds the ring domain's 50 scan flops (top run 03) and
its synchronizers.

Clock crossings
---------------

The ring node reaches the configuration and status registers of the core domain through a four-phase (level)
handshake. Each control signal crosses through a two-flop synchronizer, and the fields that go with it are held
steady until the other side has seen the control signal. The constraints bound every path between the two clocks
to one core period (1,066.7 ps) without clock latency and check no hold between them.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - crossing
   * - ring request
     - ``ring_clk``, ``core_clk``
     - two-flop synchronizer in the core side of the handshake
   * - request write flag, address and write data
     - ``ring_clk``, ``core_clk``
     - held from before the request rises until the acknowledge is seen, read only once the synchronized request
       is high
   * - core acknowledge
     - ``core_clk``, ``ring_clk``
     - two-flop synchronizer in the ring node
   * - reply status and read data
     - ``core_clk``, ``ring_clk``
     - held from before the acknowledge rises until the next request, read only once the synchronized acknowledge
       is high

Reset synchronizers
-------------------

Each reset is asserted asynchronously and released through a two-flop reset synchronizer in every clock domain
that it clears. ``core_rst_n`` has one in the core domain, followed by the release pipeline given under Advance and
reset, and one in the ring domain, which lets the ring node answer a request during a core reset. The ring node's
service logic reads that synchronizer through one more ``ring_clk`` register, so that every flop of it sees the
assertion at the same edge. ``ring_rst_n`` has one in the ring domain. In scan mode each synchronizer passes its
reset pin straight to its output. In mode ``func`` the reset pins are bounded to one core period and have no hold or
removal check.

State of the clock trees
------------------------

Both levels have their trees. The tile's registers arrive at 175.8 to 213.5 ps from its clock pin at SS, without
derates, where one loop register carries a delay buffer for useful skew (tile run 09). On both routed levels of
top run 05, with sign-off's parasitics and the derates, the clock report (run record Own checks) gives 486.0 to
574.9 ps of insertion and 128.2 ps of skew at SS, and 314.8 to 382.2 ps and 90.3 ps at FF. The skew at SS missed
its limit, mostly through the spread of the top's own registers. With the balance described above, the tree stage
of top run 07 (placement parasitics, SS, no derates) puts the top's registers at 505.5 to 543.8 ps, the tiles'
clock pins plus the view's longest path at 539.9 to 549.4 ps, and the memories at 462.6 to 482.1 ps. No routed run
has used the new balance yet.

Power
=====

Each level has M1 and M2 rails along its rows. Tiles and band have M5 and M6 straps, and the top adds M7 straps
over the whole die and M8 and M9 straps fed from an array of bumps. M5, M7 and M9 run north to south, and M6 and
M8 east to west. A pitch in the table is that of each supply net's straps.

.. list-table::
   :header-rows: 1

   * - level and region
     - layer
     - width
     - pitch
     - use
   * - tile
     - M1, M2
     - 0.018 um
     - one row
     - rails
   * - tile
     - M5
     - 0.120 um
     - 1.728 um (``TILE_M5_PITCH``)
     - straps, which set most of the tile's drop
   * - tile
     - M6
     - 0.288 um
     - 2.700 um (``TILE_M6_PITCH``)
     - straps and the tile's supply pins
   * - top, band
     - M1, M2
     - 0.018 um
     - one row
     - rails
   * - top, band and channels
     - M5
     - 0.120 um
     - 3.456 um, with the pairs near an SRAM's halo moved over its body (below)
     - straps over the SRAMs and cells, joined to the SRAMs' M4 supply pins
   * - top, band and channels
     - M6
     - 0.288 um
     - 5.400 um
     - straps
   * - top, whole die
     - M7
     - 0.544 um
     - 5.400 um
     - straps, joined to the tiles' M6 supply pins
   * - top, over the tile rows
     - M8
     - 1.600 um
     - 12.960 um
     - straps
   * - top, over the band
     - M8
     - 1.600 um
     - 6.480 um
     - straps, twice as dense as over the tiles
   * - top, whole die
     - M9
     - 1.600 um
     - 10.800 um from x = 2.0 um
     - straps that carry the bumps

The M5 pitch of the tile was chosen in tile run 03, where most of the tile's drop was found in the rails and in
the vias between two M5 straps. The band's M5 pitch was doubled from 1.728 um in top run 11, since the stacked vias
from the rails to each strap pair block M3 and M4 in the cell strips, where the router's markers crowded; the own
drop check then reads VDD 1.871% and VSS 1.600% against the top's share of 2.0%. An M5 strap pair that would stand
in an SRAM's east or west halo, which the keep-outs keep free of the band's straps, or within 0.3 um of its pin
edge moves over the SRAM's body on the same track grid. In top runs 14 and 15 pairs stood in 13 SRAM halos, one of
them over the pin column of ``u_decision_mem1_1``, where the detailed router left most of its markers, and two more
pairs stood within 0.3 um of a pin edge; the power grid stage now moves these 15 pairs. Every
gap of the SRAM row keeps a pair across its rows, and the floorplan check holds both. The supply bumps stand on the M9 straps, VDD on the straps from x = 2.0 um and VSS
2.6 um east of them. One row runs along the middle of the band with a bump at every strap, and one row runs along
the middle of each tile row with a bump at every second strap, so a row over the band has twice as many bumps as
a row over the tiles. The power grid stage prints these points, and the sign-off configuration states the same
points as the supply sources.

Static drop
-----------

The drops of the two levels add, because the tile's supply pins are fed at the end of the top's grid. The limit of
2.5% per rail is therefore shared out between the levels. The percentages are of the typical supply of 0.70 V, at
which the drop is analysed.

.. list-table::
   :header-rows: 1

   * - part
     - share
     - drop at 0.70 V
   * - top grid, from the bumps to the band's cells and the tiles' M6 pins
     - 2.0%
     - 14.0 mV
   * - tile grid, from its M6 pins to its cells
     - 0.5%
     - 3.5 mV
   * - whole path, per rail
     - 2.5%
     - 17.5 mV

.. list-table::
   :header-rows: 1

   * - drop
     - VDD
     - VSS
     - source
   * - tile, at placement
     - 3.13 mV (0.447%)
     - 0.374%
     - tile run 07, the project's own estimate
   * - top, at the tree stage
     - 13.10 mV (1.871%)
     - 11.20 mV (1.600%)
     - top run 11, the project's own estimate (``make top-ir``)

The tile figures are the project's own estimate at placement, not a sign-off result. They use placement
parasitics at the typical corner, with the M6 straps as sources and every net toggling in half the cycles. That
activity lies above what a random sample stream gives the data path, and it stands in for the testbench's activity,
with which sign-off judges the drop. The top's figures are the own check's on the tree stage's placement, with the
bumps as sources; sign-off read 0.73% on the routed top of run 05, whose band had M5 straps every 1.728 um, and has
not read the top since.

SRAM power
----------

Sign-off adds 2.0 mW for each SRAM to the power that the SRAM's Liberty gives for its clock pins, so the band
carries most of the die's current. To keep that current down, each SRAM's clocks are gated inside its wrapper by
its read and write enables, and a port draws clock power only in a cycle in which it is used. The band's M8 straps
and bumps are twice as dense as those over the tiles for the same reason. The SRAM's Liberty is a typical-only
model, so every power and drop figure that includes the SRAMs is an estimate.

Test
====

Every flop except the synchronizers is a scan flop. After synthesis the flow replaces each flop by the
``SDFHx1`` of the same threshold flavour, whose only output is the inverted ``QN``, and connects its scan enable
to ``scan_en``. A chain links each flop's ``QN`` to the next flop's scan input, so every stage inverts, and a bit
that has passed an odd number of flops leaves the chain complemented. Because no ASAP7 scan flop has an
asynchronous reset, the only flops with one are those of the reset synchronizers, which are not scan flops. The
two-flop synchronizers of the ring handshake are kept as plain flops and stay out of the chains.

Chains
------

A chain holds at most 400 flops and never mixes clocks. The flow stitches the chains after global placement, in
a serpentine order through the placed flops so that each chain takes a compact region. The flops of one clock are
shared evenly among its chains, and the stage stops when a chain would pass 400 flops. Each tile has
``TILE_SCAN_CHAINS`` = 4 chains, which it brings out through its ``scan_in`` and ``scan_out`` pins on its pin
edge. The top connects them straight to its ports and adds 16 chains for its core domain and one for its ring domain,
49 chains in all (``SCAN_CHAINS``) on ``scan_in`` and ``scan_out``. The RTL ties the outputs of the top's own
chains low, and the flow stitches them, taking as a tile's chain every output that a tile drives.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops per chain
   * - four in tile ``t``
     - ``4t`` to ``4t + 3``
     - ``core_clk``
     - 303 (tile run 07, 1,212 flops)
   * - 16 of the top's core domain
     - 32 to 47
     - ``core_clk``
     - 317 to 326 (top run 03)
   * - one of the ring domain
     - 48
     - ``ring_clk``
     - 50 (top run 03)

The 303 flops per tile chain follow from the stitching rule for the 1,212 flops of tile run 07, whose record does
not print the chains.

Test controls
-------------

``scan_mode`` drives the test enable of every clock gate, those of the SRAM wrappers included, so all clocks reach
their flops in scan mode. It also switches every reset synchronizer to pass its reset pin straight through, so the
tester controls both resets directly. ``scan_en`` selects the scan input of every scan flop. In functional
operation both are low.

In mode ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are high, and the tester holds both
resets released. The scan inputs and outputs each take 40% of the period of their chain's clock (4.0 ns) outside
the block. The constraints of both levels hold ``scan_en`` at 1 in this mode but leave ``scan_mode`` free, because
with a constant 1 on a clock gate's test enable the timer passes no rising edge through the gate and every register
behind it would go untimed. ``scan_mode`` takes the scan inputs' budget instead, at the top from each clock. A tile's scan inputs are not registered at its pins.

The implementation flow times a third mode, ``flow``, in which both test controls are free. Their nets, about
5,300 scan enable pins and 64 test enable pins at the top, then get buffer trees, and the shift paths get hold
repair together with the functional paths. At the top ``scan_mode`` and the raw ``ring_rst_n`` reach
``ring_out_valid`` through the ring node's reset bypass, a path that exists only in test mode. Mode ``shift``
times it at 100 MHz, and the flow excepts it.

The project's scan shift simulation shifts a pattern through every chain of a placed netlist and expects it at
``scan_out`` after exactly the chain's length, complemented when the chain's inversions are odd. The run record
Own checks, section Scan shift, gives its results. The top's 49 chains, 32 of them through the routed tiles, pass
on the top's clock tree database.
