==========================
RSSE detector interface
==========================

This document gives what is seen at the ports and registers of ``rsse_top``, fully enough to verify the block from
its ports. The arithmetic and the latencies behind the ports are in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``sample_in_data``
     - in
     - 48
     - ``core_clk``
     - six 8-bit samples, sample ``6m + i`` in bits ``8i + 7`` to ``8i``
   * - ``sample_in_valid``
     - in
     - 1
     - ``core_clk``
     - marks a beat
   * - ``echo_err_data``
     - out
     - 48
     - ``core_clk``
     - six 8-bit weighted errors, lane ``i`` for symbol ``6m + i``
   * - ``sym_out_data``
     - out
     - 36
     - ``core_clk``
     - six 6-bit lanes: bits ``6i + 1`` to ``6i`` hold the symbol code, bits ``6i + 5`` to ``6i + 2`` the
       reliability
   * - ``sym_out_valid``
     - out
     - 1
     - ``core_clk``
     - marks an output beat
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring domain reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - ``ring_clk``
     - ring words from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: forces every clock gate open and bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     -
     - scan chains (``rsse_pkg``)

In functional operation ``scan_en`` and ``scan_mode`` are low. The symbol code is ``(a + 3) / 2`` for the PAM4 value
``a``.

Core data path
==============

Input
-----

A beat is a cycle in which ``sample_in_valid`` is high at the rising edge of ``core_clk``. The input never stalls:
every beat is accepted, except while the core domain is in reset. Gaps between beats of any length are allowed. The
detector then freezes as if its clock had stopped, and each output appears a fixed number of beats after its input
(the specification, section Schedule).

Symbol output
-------------

``sym_out_valid`` is high for exactly one cycle per accepted beat from beat 287 on, and low in every other cycle.
The ``q``-th cycle with ``sym_out_valid`` high carries symbols ``6q`` to ``6q + 5``, which are the decisions for line
samples ``6q`` to ``6q + 5``. It follows the beat that completes the data for them, so the symbols of the last beats
of a stream leave only when later beats enter. ``sym_out_data`` holds its last value while ``sym_out_valid`` is low.
A core reset may change it.

Echo error output
-----------------

``echo_err_data`` is zero in every cycle except the one that follows the advance cycle of beat ``t >= 291``. That
cycle carries the weighted errors of symbols ``6(t - 291)`` to ``6(t - 291) + 5``, or zero while ``CTRL.ENABLE`` is
clear. A beat's echo errors therefore appear four accepted beats after its symbols.

Register ring
=============

The ring carries 16-bit words from node to node on ``ring_clk``. A frame is two words on consecutive cycles with
``ring_in_valid`` high: a header and a data word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - function
   * - 15:13
     - ``HOP``
     - nodes still to pass; 0 addresses the receiving node
   * - 12
     - ``REPLY``
     - 0 for a request, 1 for a reply
   * - 11
     - ``WRITE``
     - 1 for a write, 0 for a read
   * - 10:9
     - ``STATUS``
     - in a reply: 0 done, 1 core in reset, 2 refused, 3 no such register; 0 in a request
   * - 8
     -
     - 0
   * - 7:0
     - ``ADDRESS``
     - register address

The node passes a reply unchanged, and a request with ``HOP`` not zero with ``HOP`` decreased by one, one
``ring_clk`` cycle later. It takes a request with ``HOP`` equal to zero off the ring, performs it, and sends the reply
frame: the request's header with ``REPLY`` set and ``STATUS`` filled in, then a data word. The data word is the
register's value for a read answered with status 0, the request's data word as received for a write, and free for
any other read. Nothing is sent on ``ring_out`` while a request is served.

Only one frame may be outstanding on the whole ring. The master sends the next frame only after the previous frame,
or its reply, has come back to it. A frame that arrives while the node is serving a request is outside this rule, and
its fate is not specified.

An access to a core register crosses into the core domain by a four-phase request and acknowledge handshake through
two-flop synchronizers. Reply times are counted in the ``ring_clk`` cycles in which words are on ``ring_in`` and
``ring_out``, with the cycle of the request's data word on ``ring_in`` as cycle 0. At the rated clock frequencies
the header of every reply with status 0, 2 or 3 is on ``ring_out`` in cycle 5. A reply with status 1, which the node
makes itself, can come earlier, from cycle 2 on. A master should allow 20 cycles for the reply header.

Registers
=========

All registers are in the core domain and 16 bits wide. Unused bits read as zero and are ignored on a write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - read, write
     - 0x0003
     - bit 0 ``ENABLE``: drive ``echo_err_data``; bit 1 ``HOLD``: hold the adaptation
   * - 0x01
     - ``COMMAND``
     - write
     -
     - bit 0 ``APPLY``: apply the flagged shadow registers at the next boundary; reads as zero
   * - 0x02
     - ``MAIN``
     - read, write
     - 128
     - main cursor level ``G``, bits 9 to 0, unsigned; writes go to the shadow, reads return the working value
   * - 0x03
     - ``STEP``
     - read, write
     - 10
     - LMS step size as a right shift, bits 3 to 0; writes go to the shadow, reads return the working value
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - bit 0: an apply is pending; bit 1: the written flag of at least one tap is set
   * - 0x05
     - ``APPLY_BEAT``
     - read
     - 0
     - boundary index ``16c`` of the last apply, bits 15 to 0
   * - 0x06
     - ``BEAT_LOW``
     - read
     - 0
     - accepted beats since reset, bits 15 to 0; a read also copies bits 31 to 16 into ``BEAT_HIGH``
   * - 0x07
     - ``BEAT_HIGH``
     - read
     - 0
     - bits 31 to 16 of the beat count, as copied by the last read of ``BEAT_LOW``
   * - 0x08
     - ``TAP_COUNT``
     - read
     - ``TAPS``
     - number of postcursor taps
   * - 0x10 + k - 1
     - ``TAP(k)``
     - read, write
     - 0
     - tap ``h(k)``, ``k`` = 1 to ``TAPS``, bits 9 to 0; writes go to the shadow and are refused unless
       ``CTRL.HOLD`` is set; reads return the broadcast value ``H(k) >> 8``, sign-extended

A write that sets a shadow register also sets its written flag. A write to ``CTRL`` that would clear ``HOLD`` while
``STATUS`` bit 1 is set is refused as a whole, so a tap that has been written can only be applied with the
adaptation held. A refused write changes nothing and replies with status 2. An access to
an address that is not listed, or a write to a read-only register, replies with status 3. ``CTRL`` takes effect in
the core cycle after the one in which the write is performed. An access during a core reset replies with status 1,
as given in section Resets. To make the beat of a change of ``HOLD`` or ``ENABLE`` predictable,
change them while the input is paused.

Resets
======

Both resets are asserted asynchronously and released synchronously inside the block, each by its own two-flop reset
synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - first accepted transfer after release
   * - ``core_rst_n``
     - 40 ns, and at least 4 ``ring_clk`` periods and 16 ``core_clk`` periods
     - a beat at the 8th rising edge of ``core_clk`` after ``core_rst_n`` rises, and a request to a core register
       whose header enters at the 4th rising edge of ``ring_clk`` after ``core_rst_n`` rises
   * - ``ring_rst_n``
     - 40 ns, and at least 4 ``ring_clk`` periods and 16 ``core_clk`` periods
     - a ring word at the 4th rising edge of ``ring_clk`` after ``ring_rst_n`` rises

A request to a core register whose header enters earlier may be answered with status 1, and is then not performed.

A core reset returns the whole core domain to its reset state: data path, configuration and status registers. The
next accepted beat is beat 0 of a new stream, and window 0's lead-in is zero again. ``sym_out_valid`` is low and
``echo_err_data`` zero from the second rising edge of ``core_clk`` after the assertion of the reset until the
outputs of the new stream appear. Their values in the cycle between the first and the second edge are free, because
the reset falls asynchronously and a fall shortly before the first edge can be missed at that edge or taken by some
bits only. The ring node keeps forwarding frames. Every reply to a core register whose header the node sends from
the 3rd rising edge of ``ring_clk`` after ``core_rst_n`` falls until the release carries status 1. After the release
the core side of the handshake waits until it sees the ring side's request low before it accepts a request, so that
a request answered with status 1 is never performed.

A ring reset returns the ring node to its reset state. ``ring_out_valid`` is low during the reset, and a frame in
flight is lost, so the master repeats it after a time-out. The core domain keeps every register. A handshake in
progress completes on the core side and its result is dropped. After the release the ring side waits until it sees
the core side's acknowledge low before it sends a new request.

With both resets asserted together, each domain behaves as for its own reset.
