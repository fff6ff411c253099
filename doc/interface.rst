Chiusi-LDPC interface specification
===================================

Chiusi-LDPC takes frames of channel LLRs from the frame distributor on one
valid/ready stream and returns the hard decisions of each frame on a second
stream, towards the outer RS decoder. Configuration packets share the input
stream with the frame data. The decoding itself is given bit for bit by the
specification and its reference model. This document gives what is seen at
the ports: the formats, the handshakes, framing errors, reset, and the cases
in which two requests meet.

Ports
-----

The top module is ``chiusi_ldpc``, with the parameter ``EDGES_PER_CYCLE``
left at 4, the only value built. Every port is sampled or launched on the
rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - the one clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low (section Reset)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the clock gates' test enable, low in functional
       operation
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs, not read by the RTL
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs, tied low in the RTL
   * - ``in_valid``
     - in
     - 1
     - the input beat is valid
   * - ``in_ready``
     - out
     - 1
     - the block takes the input beat
   * - ``in_data``
     - in
     - 80
     - 16 LLRs of one block, or a configuration packet
   * - ``in_first``
     - in
     - 1
     - first beat of a frame
   * - ``in_last``
     - in
     - 1
     - last beat of a frame
   * - ``in_config``
     - in
     - 1
     - the beat is a configuration packet
   * - ``in_tag``
     - in
     - 8
     - frame tag, read with ``in_first``
   * - ``out_valid``
     - out
     - 1
     - the output beat is valid
   * - ``out_ready``
     - in
     - 1
     - the receiver takes the output beat
   * - ``out_data``
     - out
     - 16
     - hard decisions of one block
   * - ``out_first``
     - out
     - 1
     - first beat of a frame
   * - ``out_last``
     - out
     - 1
     - last beat of a frame
   * - ``out_unconverged``
     - out
     - 1
     - the beat's position did not pass its syndrome at the decision that
       retired it, and on the last beat some position of the frame did not
       (section Output frames)
   * - ``out_tag``
     - out
     - 8
     - the frame's tag

The distributor abuts the block, and its signals on ``in_*`` arrive up to
376 ps after the clock edge. The RS decoder sits farther away and takes
470 ps of each cycle on ``out_*``. Both handshakes are therefore registered
at the boundary. ``in_ready`` and every ``out_*`` output come from
flip-flops, apart from the fall of ``in_ready`` and ``out_valid`` at reset
(section Reset), ``in_ready`` never depends on ``in_valid`` in the same
cycle, and ``out_ready`` drives only the load enables of the output
registers.

Streams
-------

Both streams use the same handshake. A beat is transferred at a rising edge of
``clk`` at which valid and ready are both high. Once valid is high, it stays
high and the beat stays unchanged until the beat is transferred. The block
keeps this rule on ``out_*``, except that a reset withdraws the beat. The
source must keep it on ``in_*``, and the block's behaviour is undefined if it
does not. Ready may rise and fall in any cycle, and valid may stay low for
any number of cycles, inside a frame or between frames.

Input frames
~~~~~~~~~~~~

A frame is 320 data beats (``in_config`` low). Beat 8p + j carries block j of
position p, for p = 0 to 39 and j = 0 to 7. Lane i of ``in_data``, bits
5i + 4 to 5i, holds the LLR of bit i of that block, in the format of the
specification, section Arithmetic. For example, beat 10 carries block 2 of
position 1, and its bits 9 to 5 hold the LLR of bit 1 of that block.

``in_first`` is high on beat 0 and ``in_last`` on beat 319, and both are low
on the beats between. ``in_tag`` is read on the beat with ``in_first`` and
ignored on every other beat.

The block accepts a frame's beats while it is still decoding earlier frames,
as long as the posterior store has a free position slot (the specification,
section Posterior store).

Output frames
~~~~~~~~~~~~~

Each input frame gives one output frame of 320 beats, and frames leave in the
order in which they arrived. The positions leave in order, eight beats each,
so beat 8p + j carries block j of position p as on the input. Bit i of
``out_data`` is the hard decision of bit i of the block, 1 when its posterior
is negative.

``out_first`` is high on beat 0 and ``out_last`` on beat 319, and ``out_tag``
carries the frame's tag on every beat. On beats 0 to 318, ``out_unconverged``
is high on the beats of a position that did not pass its syndrome at the
decision that retired it (the specification, section Sweeps), and low on the
others. The last beat stands for the whole frame. It is high when any of the
frame's 40 positions retired unconverged, position 39 included, so the RS
decoder can take a frame's status from that beat alone. The first seven beats
of position 39 still show that position alone.

For example, if position 5 is the only one of a frame that retired
unconverged, ``out_unconverged`` is high on beats 40 to 47 and on beat 319,
and low on every other beat. If position 39 is the only one, it is high on
beats 312 to 319, and the next frame's last beat is low unless that frame has
an unconverged position of its own.

The last beat's rule depends on the release. It is the only difference at the
ports between release 1.1 and releases 1.2 and 2.0, and every other beat is
the same in all of them.

=========  ==========================================================
release    ``out_unconverged`` on the last beat is high when
=========  ==========================================================
1.0, 1.1   position 39 retired unconverged
1.2, 2.0   any of the frame's 40 positions retired unconverged
=========  ==========================================================

What is sent depends only on the frame's LLRs and the configuration in force
for it. The timing of ``in_valid`` and ``out_ready``, and the frames before
and after it, change when it is sent but never what is sent. The reference
model gives every output beat of a frame, flags included.

Configuration
-------------

A beat with ``in_config`` high is a configuration packet. It is not frame
data and counts as no beat of a frame, and ``in_first``, ``in_last`` and
``in_tag`` are ignored on it. A packet is taken whenever ``in_ready`` is
high, inside a frame, between frames, and while stray data beats are dropped.

=====  ===============  =====  ===============================================
bits   field            reset  meaning
=====  ===============  =====  ===============================================
1:0    extra-pass cap   3      extra passes that a stalled anchor may take
2      early exit       1      an anchor retires at its first passing syndrome
79:3   reserved                ignored
=====  ===============  =====  ===============================================

The fields act on the decoding as the specification, section Sweeps, gives.
The block holds them in two registers.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - register
     - loaded
     - governs
   * - next-frame configuration
     - from every configuration packet, and with the reset values by a reset
     - nothing directly
   * - frame configuration, one for each frame in the block
     - from the next-frame configuration, when the frame's first beat is taken
     - every decision of that frame

A packet therefore takes effect with the first frame whose first beat follows
it on the stream.

* A packet between two frames applies to the next frame.
* A packet inside a frame applies to the frame after it, never to the frame
  that it interrupts, and it does not end or restart that frame.
* Of two or more packets before a frame's first beat, the last one counts.
* A packet and a frame's first beat are separate beats of one stream, so they
  never meet in one cycle. Their order on the stream decides.

For example, take the stream: packet (cap 1, early exit on), frame F1 beats 0
to 150, packet (cap 0, early exit off), F1 beats 151 to 319, packet (cap 2,
early exit on), packet (cap 3, early exit off), frame F2. F1 is decoded with
cap 1 and early exit on, and F2 with cap 3 and early exit off. The packet
inside F1 was overwritten before F2 started.

Framing errors
--------------

The block counts the beats of a frame itself, and it always decodes whole
frames of 320 beats. A beat that the source left out is filled with LLR 0, an
erasure.

* A data beat without ``in_first`` while no frame is open is taken and
  dropped.
* In a short frame, ``in_last`` comes before beat 319. The beat is stored, the
  missing beats are filled, and the frame is decoded as a whole frame.
* In a restarted frame, ``in_first`` comes inside a frame. That beat is taken
  and kept, the open frame is filled up to beat 319 and decoded, and the kept
  beat then starts a new frame with its own tag.
* In a long frame, beat 319 comes without ``in_last``. The frame ends with
  that beat anyway, and later data beats are dropped until one with
  ``in_first``.
* A beat with both ``in_first`` and ``in_last`` is a frame of one beat, filled
  as a short frame.

``in_ready`` stays low while a fill is written, which takes at least one cycle
for each missing beat. Every such frame gives a whole output frame, so the
output always has 320 beats for each frame that was started.

Back-pressure
-------------

``out_ready`` may stay low for any number of cycles. The block then holds its
beat, and once the output queue is full the decoder waits
before the next sweep that could retire a position (the specification,
section Output room). Nothing is dropped or changed, and a wait never counts
as an extra pass, so the output equals the output with ``out_ready`` held
high. While the decoder waits, the store fills up and ``in_ready`` falls.

Input beats enter a two-beat buffer whenever ``in_ready`` is high. A data beat
leaves the buffer when it is written into the posterior store, which waits
while a write-back holds the store's write port, and the first beat of a
position is written only into a free slot of the 32 (the specification,
section Posterior store). ``in_ready`` is low in these cases:

* while the buffer holds two beats, for example because no position slot is
  free
* while a fill is being written
* during reset, and until the block is ready after it

For example, with ``out_ready`` held low from the first beat of position 38 of
a frame, positions 38 and 39 fill the output queue and the decoder waits before
the next frame's first layer. Every slot of the earlier frame is then free, so
the block takes exactly 258 beats of the next frame (positions 0 to 31 and the
first two beats of position 32) and holds ``in_ready`` low until ``out_ready``
rises.

A gap in ``in_valid``, inside a frame or between frames, delays the decoding
and changes no result.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously, through a
two-stage synchronizer and a registered reset tree. It must stay low for at
least four rising edges of ``clk``, with ``clk`` running. The synchronizer's
output falls at once, and the two registered levels of the reset tree reach
every other flip-flop at the third rising edge, so four edges leave one in
hand. The block has one clock and one reset domain, so a reset always acts on
the whole block.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - port
     - while ``rst_n`` is low
     - after ``rst_n`` rises
   * - ``in_ready``
     - low, falling with ``rst_n`` without waiting for a clock edge
     - low at the first five rising edges after ``rst_n`` rises, and high at
       the sixth, unless a case of section Back-pressure holds it low, so the
       first input beat can be taken at the sixth edge. The six edges are the
       synchronizer's two stages, the reset tree's two levels, the register
       that drives ``in_ready``, and the transfer itself.
   * - ``out_valid``
     - low, falling with ``rst_n`` without waiting for a clock edge
     - low until the first position of a frame sent after the reset retires
   * - ``out_data``, ``out_first``, ``out_last``, ``out_unconverged``,
       ``out_tag``
     - low by the end of the shortest allowed reset
     - low until the first output beat, and not defined while ``out_valid``
       is low after that

No port accepts a transfer while the block is in reset. ``in_*`` are ignored
while ``rst_n`` is low, so the source may withdraw its beat then. A reset
discards every frame in the block, in the store, in the decoder and in the
output queue, and it loads the next-frame configuration with its reset values.
The status of a frame that a reset cut short is discarded too, so it never
reaches the last beat of a later frame. An output beat that was valid but not
transferred is withdrawn, which is the only case in which ``out_valid`` falls
without a transfer. A beat offered in the first cycle after ``rst_n`` rises is
not lost, because it waits for ``in_ready`` like any other beat. After a reset
no frame is open, so the first frame must start with ``in_first``, and data
beats before it are dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a register-file entry written and read in one cycle
     - Never issued. A register-file group waits until its entries have no
       pending write, and it may issue in the cycle of that write, so it reads
       the entry one cycle later and gets the new value. A read in the cycle
       of the write would return the old value, and an RTL assertion fails on
       it.
   * - one SRAM address read and written in one cycle, in either store
     - Never issued, because every read waits for the pending write of its
       word. The SRAM wrapper's assertion fails on it, and the read data would
       be undefined. A read and a write of different addresses in one cycle
       are normal.
   * - an arrival against a write-back on the posterior store's write port
     - The write-back takes the port, and the arrival waits for a cycle in
       which the port is free. The two never write the same word, because an
       arriving position takes a free slot, so the order changes only the
       timing.
   * - a store read of a position that has not fully arrived
     - The read waits until the position has arrived.
   * - a message read against the write of the same message word
     - The read waits until the layer that writes that word of that row has
       written it.
   * - a configuration packet against a frame's first beat
     - They are separate beats and never meet in one cycle. The order on the
       stream decides (section Configuration).
   * - ``in_config`` high together with ``in_first`` or ``in_last``
     - The beat is a configuration packet, and the frame flags are ignored.
   * - ``in_first`` and ``in_last`` on one beat
     - A frame of one beat (section Framing errors).
   * - a sweep that could retire a position against a full output queue
     - The sweep waits at the layer boundary until the queue has room, and
       the wait is not a pass (the specification, section Output room).
   * - the last decision of a frame against the next frame's first layer
     - The first layer waits for that decision. The next frame's beats may
       arrive before it.

Throughput
----------

The rate at which positions retire and its target are given in the
specification, section Steady state. At the ports, a retirement is seen as
the first output beat of its position. The rate is measured over at least four
back-to-back frames in which no position stalls, with ``in_valid`` never low
inside the run and ``out_ready`` held high. It is the number of cycles from
the first such beat to the last, divided by the number of such beats less
one. The testbench prints it as ``FIGURE cycles_per_position N``.

Scan
----

In functional operation ``scan_en`` is low. In scan shift, the
specification's mode ``shift``, ``scan_en`` is high and every chain moves one
bit a cycle from ``scan_in[k]`` towards ``scan_out[k]``. The chains are
stitched in layout, which is why the RTL does not read ``scan_in`` and ties
``scan_out`` low. The kit's scan flip-flop has only an inverting output, so
each stage inverts the bit that it passes on, and a chain of odd length
returns its bits inverted. The number and length of the chains are given in
the specification, section Budgets.
