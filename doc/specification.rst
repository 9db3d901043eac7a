Napoli-DSC specification
========================

Napoli-DSC decodes the compressed video stream of a 2560x1600 panel timing
controller and upsamples its chroma to 4:4:4. The stream arrives from the eDP
link layer on its own clock, is split by slice, is decoded by four slice
decoders in parallel and leaves as four 30-bit YCbCr lanes, one for each
quarter of the panel width. The slice decoder is a hardened partition
(``dsc_slice``) placed four times in the top level (``napoli_dsc``). The block is
built in IHP SG13G2 and closed at 8.4 ns on the core clock.

The coding tools follow the structure of VESA DSC (modified-median adaptive
prediction, block prediction, indexed color history, rate control with QP
ranges and substream multiplexing), but the bitstream is the one defined
here. Conformance to a published DSC version is not claimed.

This page is the plan of the block. The ports and registers are tabled in
:doc:`interface`, and the review findings are in :doc:`design_review`.

.. contents::
   :local:
   :depth: 1


Picture and stream format
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - picture
     - up to 2560x1600, four slices across, so a slice is at most 640 pixels wide
   * - slice width
     - even, 96 to 640 pixels, equal for all four slices
   * - picture height
     - 2 to 1600 lines, even in 4:2:0
   * - chroma format
     - 4:2:2 or 4:2:0, chosen by the parameter set
   * - bits per component
     - 10
   * - bits per pixel
     - 6.0 to 7.5 in steps of 1/16 (``bpp16`` = 96 to 120)
   * - chroma siting
     - horizontally co-sited with even luma pixels; in 4:2:0 chroma line k is
       coded with luma line 2k and lies half-way between luma lines 2k and 2k+1
   * - output
     - 4:4:4, 10 bits per component, 30 bits a pixel

A chroma line carries one Cb and one Cr sample for every even luma pixel, so a
slice line of width ``w`` has ``Wc = w/2`` chroma positions. In 4:2:2 every
line is a chroma line. In 4:2:0 even lines are chroma lines and odd lines
carry luma only.

The 7.5 bpp ceiling comes from the dealing path. The dealer hands out one
32-bit word a clock, and four slices at one pixel a clock consume
4 x 7.5 x 640/642 = 29.9 bits a clock, which leaves 6.5% for chunk switches,
headers and parameter sets.


Link packets
------------

The link carries 64-bit words with ``link_last`` on the last word of each
packet. The first word of a packet is its header, and the payload follows as
32-bit words packed two to a link word (word 2j in bits 31:0 of link word j,
word 2j+1 in bits 63:32). An odd count leaves the upper half of the last link
word unused.

.. list-table:: Packet header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``type``
     - 1 parameter set, 2 panel configuration, 3 chunk, others malformed
   * - 57:56
     - ``slice``
     - slice index of a chunk
   * - 48
     - ``first``
     - the chunk belongs to line 0 of a frame
   * - 15:0
     - ``count``
     - payload length in 32-bit words

Other header bits are reserved and ignored. A packet is malformed when its
type is unknown, when ``count`` is wrong for its type (10 for a parameter set,
5 for a panel configuration, 1 to 255 for a chunk), when ``link_last`` comes
before the last payload word (truncated) or when it does not come with it (too
long). The parser then pulses ``irq_stream_error``, drops the rest of the
packet up to ``link_last`` and waits for the next header. A truncated chunk is
closed towards its slice with ``chunk_last`` on the last word received, and the
slice treats the missing words as zero.

A frame is sent as the parameter set and panel configuration (either may be
left out, in which case the previous one stays), followed by its chunks in
line order, and within a line in slice order 0 to 3. The chunk of slice 0 with
``first`` set marks the start of a frame in the stream.


Parameter set
-------------

A parameter set is ten 32-bit words. It is dealt to all four slices through
their rate buffers and takes effect at the first group of the next frame that
starts behind it in the stream. The parser keeps its own copy of the whole
set, from which the scheduler and the lanes take their fields.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - range
     - reset value
   * - 0
     - 9:0
     - ``slice_width``
     - 96 to 640, even
     - 640
   * - 0
     - 26:16
     - ``pic_height``
     - 2 to 1600, even in 4:2:0
     - 1600
   * - 1
     - 6:0
     - ``bpp16``
     - 96 to 120
     - 120
   * - 1
     - 8
     - ``chroma_format``
     - 0 for 4:2:2, 1 for 4:2:0
     - 1
   * - 1
     - 15:12
     - ``init_qp``
     - 0 to 11
     - 4
   * - 1
     - 19:16
     - ``flat_qp``
     - 0 to 11
     - 2
   * - 1
     - 21:20
     - ``chroma_qp_offset``
     - 0 to 3
     - 1
   * - 2 to 5
     - 12-bit fields at bits 11:0 and 27:16
     - thresholds ``T0`` to ``T6``, signed, in bits (T6 in word 5 bits 11:0)
     - any
     - -96, -48, -16, 0, 16, 48, 96
   * - 6 to 9
     - 16-bit fields at bits 15:0 and 31:16
     - ranges 0 to 7 (two per word): ``min_qp`` in 3:0, ``max_qp`` in 7:4,
       ``step`` (signed, -4 to 3) in 10:8
     - ``min_qp`` <= ``max_qp`` <= 11
     - see below

.. list-table:: Reset values of the QP ranges
   :header-rows: 1

   * - range
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``min_qp``
     - 0
     - 0
     - 0
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``max_qp``
     - 4
     - 5
     - 6
     - 8
     - 9
     - 10
     - 10
     - 11
   * - ``step``
     - -2
     - -1
     - -1
     - 0
     - 0
     - 1
     - 1
     - 2

Bits outside these fields are ignored.

Derived values: ``N = ceil(w/3)`` groups a line, ``chunk_words =
ceil(w * bpp16 / 512)``, ``chunk_bits = 32 * chunk_words``, and a target of
``3 * bpp16 / 16`` bits a group. A parameter set with any field out of range
is dropped whole, the slice pulses ``slice_error`` and the previous set stays.


Slice bitstream
---------------

Each slice line is coded on its own into exactly one chunk of
``chunk_words`` words, padded with zero bits. Nothing carries over from one
line to the next except the reconstructed previous line, so a damaged chunk
spoils one line of one slice and decoding is back in step at the next line.

Groups and components
~~~~~~~~~~~~~~~~~~~~~

A line is decoded in ``N`` groups of three pixels, ``x0 = 3g``, ``x1 = 3g+1``
and ``x2 = 3g+2``. The last group is padded when ``w`` is not a multiple of
three. Pad pixels are decoded like the others but never leave the partition.

In a chroma line a group also carries the chroma positions ``k`` with
``3g <= 2k <= 3g+2``: two positions (``k0 = 3g/2`` and ``k0+1``) in an even
group and one (``k0 = (3g+1)/2``) in an odd group. Positions at or beyond
``Wc`` are pad positions.

Substreams and multiplexing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coded bits of a line form three substreams: Y (the group header and the
luma residuals), Cb and Cr. A luma-only line has only the Y substream. Within
a substream bits are read most significant first.

The chunk is the sequence of 32-bit mux words in the order in which the
decoder asks for them. The decoder keeps a bit count (fullness) for each
substream, zero at the start of the line, and applies this rule before every
group, including group 0:

   For each active substream in the order Y, Cb, Cr, while its fullness is
   below its threshold (50 for Y, 34 for Cb and Cr), the next word of the
   chunk is appended to that substream and its fullness grows by 32.

The thresholds are the largest number of bits that one group can take from
each substream (50 and 34, see below), so a group never runs short. A word
index at or beyond ``chunk_words`` reads as zero. At the end of the line the
words of the chunk that were not asked for are discarded.

Group syntax
~~~~~~~~~~~~

The Y substream starts each group with a two-bit mode.

.. list-table::
   :header-rows: 1

   * - mode
     - meaning
     - Y substream after the mode
     - Cb and Cr substreams
   * - 00
     - modified-median prediction
     - Y unit
     - Cb unit, Cr unit (chroma lines)
   * - 01
     - modified-median prediction, flat group
     - Y unit
     - Cb unit, Cr unit (chroma lines)
   * - 10
     - block prediction
     - 3-bit vector ``v``, Y unit
     - Cb unit, Cr unit (chroma lines)
   * - 11
     - color history
     - three 5-bit indices ``i0``, ``i1``, ``i2``
     - nothing

A unit holds the quantized residuals of one component for the group: three
for Y, and one or two for Cb and Cr, one for each chroma position of the
group (pad positions included). It is a size prefix followed by the samples.

* Each component keeps ``prev_size`` and ``prev_q``, the size and quantizer
  level of its last unit in the line. At the start of a line they are 0 and
  the component's level for ``init_qp``. A group without a unit of that
  component (color history, or a luma-only line for chroma) leaves them as they
  are.
* The predicted size is 0 when the unit's level ``q`` is 11, else
  ``clamp(prev_size + prev_q - q, 0, 11)``.
* The prefix is ``d`` one bits and a zero bit, and the unit's size is
  ``pred + d``. A size above 11, or twelve leading ones, is a coding error:
  the decoder raises ``slice_error``, uses size 11, which the unit also
  leaves as ``prev_size``, and takes ``min(d+1, 12)`` prefix bits.
* Each sample is ``size`` bits in two's complement (size 0 means the value 0).

A unit therefore takes at most 12 + 3 x 11 = 45 bits for Y and 12 + 2 x 11 = 34
bits for a chroma component, and a group at most 50 bits from the Y
substream (mode, vector and Y unit). The encoder codes each unit at
``max(pred, required size)``.

Quantization
~~~~~~~~~~~~

The group's QP (0 to 11) gives the quantizer levels ``qy = qp`` and
``qc = min(11, qp + chroma_qp_offset)``. A quantized residual ``r`` is
dequantized to ``R = r * 2^q`` and a sample is reconstructed as
``clamp(P + R, 0, 1023)``. At level 11 every residual quantizes to zero.

Prediction
~~~~~~~~~~

``Y[x]`` and ``C[k]`` are the reconstructed luma and chroma (Cb and Cr alike)
of the current line. ``U[x]`` is the luma of the previous line and ``Uc[k]``
the chroma of the previous chroma line, with indices clamped to the slice
(``U[-1] = U[0]``, ``U[x] = U[w-1]`` for ``x >= w``, likewise ``Uc`` with
``Wc``). The left neighbour is ``a = Y[x0-1]`` (``ac = C[k0-1]`` for chroma);
at ``x0 = 0`` it is ``U[0]`` (``Uc[0]``), or 512 on the first line.

**Modified median, luma.** With ``c = U[x0-1]``, ``b = U[x0]``,
``d = U[x0+1]``, ``e = U[x0+2]`` and the dequantized residuals ``R0`` and ``R1``
of the group::

   P0 = clamp(a + b - c,           min(a, b),       max(a, b))
   P1 = clamp(a + d - c + R0,      min(a, b, d),    max(a, b, d))
   P2 = clamp(a + e - c + R0 + R1, min(a, b, d, e), max(a, b, d, e))

**Modified median, chroma.** With ``c = Uc[k0-1]``, ``b = Uc[k0]``,
``d = Uc[k0+1]``, ``P0`` and ``P1`` follow the first two lines above with ``ac``
in place of ``a``.

On line 0 of a frame (and on chroma line 0 for chroma) the previous line does
not exist and ``b``, ``c``, ``d`` and ``e`` all equal the left neighbour, so
every sample of the group is predicted as ``a``.

**Block prediction.** Luma sample ``x`` is predicted as ``Y[x - (v+3)]`` and
chroma position ``k`` as ``C[k - ((v+4) >> 1)]``, or 512 where the index is
negative. Both offsets reach only into earlier groups.

**Color history.** The history holds 32 entries of (Y, Cb, Cr), all set to
(512, 512, 512) at the start of each line. In a color-history group pixel
``xj`` takes the luma of entry ``ij``, and a chroma position ``k`` of the group
takes the chroma of the entry of pixel ``2k``. After every group the history
is updated:

* after a color-history group the entries ``i2``, ``i1``, ``i0`` move to the
  front in that order (``i2`` at index 0), followed by the other entries in their old order, and
  the list is cut to 32 (a repeated index moves one copy for each use);
* after any other group (E2, E1, E0) are put in front of the old entries 0
  to 28, where ``Ej`` is ``(Y[xj], Cb[xj >> 1], Cr[xj >> 1])`` in a chroma line
  and ``(Y[xj], 512, 512)`` in a luma-only line.

Rate control
~~~~~~~~~~~~

The decoder keeps the rate-control state of the encoder. At the start of a
line the fullness ``F`` (in 1/16 bit) and the used bit count are zero and the QP
is ``init_qp``, unless the guard below applies to group 0. After group ``g``,
which took ``bits`` bits from all its substreams:

1. ``F = clamp(F + 16 * bits - 3 * bpp16, -32768, 32767)`` and
   ``used = used + bits``.
2. The range ``r`` is the number of thresholds ``Ti`` with ``(F >>> 4) >= Ti``.
3. ``qp = clamp(qp + step[r], min_qp[r], max_qp[r])``.
4. If group ``g`` was flat (mode 01), ``qp = min(qp, flat_qp)``.
5. Guard: with ``B = chunk_bits - 224 - used`` and ``R = N - g - 2`` groups
   after group ``g+1``, ``qp = 11`` when ``B < 130 + 6 * R``. For group 0 the
   guard reads ``used = 0`` and ``R = N - 1``.

The guard keeps every line inside its chunk, including the bits that the
multiplexing rule may ask for ahead of use (at most 81 + 65 + 65 = 211, held
back as 224). A group takes at most 118 bits,
and a group at QP 11 coded with mode 00 takes at most 5, so a line that enters
the guard with ``B >= 130 + 6R`` always finishes inside its chunk. The encoder
must use mode 00 for every group at QP 11. The smallest slice (96 pixels at
6.0 bpp, 576 chunk bits) still starts outside the guard, but it has little
room: most of its groups are coded at QP 11.

The thresholds ``T0`` to ``T6`` need not be in order, since the range is the
number of thresholds that the fullness reaches.


Slice decoder
-------------

Chunk input and rate buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chunk link carries 32-bit words with a kind and a last flag.

.. list-table::
   :header-rows: 1

   * - ``chunk_kind``
     - meaning
   * - 0
     - chunk word of a line
   * - 1
     - chunk word of line 0 of a frame
   * - 2
     - parameter-set word
   * - 3
     - flush (one word, ``chunk_last`` set, data ignored)

Every word of an item has the same kind, and ``chunk_last`` marks its last
word. Chunk and parameter-set words are written to the rate buffer, a two-port
512x32 memory used as a FIFO (written on port A, read on port B). A small
queue of item descriptors (kind and length, four entries) in flip-flops
tells the reader where each item starts. ``chunk_ready`` is low while the
memory or the queue is full and while the slice is in reset.

A flush empties the rate buffer and the queue, ends the current frame and
makes the slice wait for a chunk of kind 1. A group that has begun to leave
on the ``dec_`` bus still sends its other pixels with their decoded values
and marks, and nothing else of the frame leaves. The active and pending
parameter sets are kept.

The reader takes items in order. A parameter set is read into the pending
registers and becomes active at the next kind-1 chunk. A line chunk is read
into a prefetch queue that feeds the substream demultiplexer, and at the end
of the line the reader skips to the end of the chunk. A chunk whose length is
not ``chunk_words`` raises ``slice_error``; missing words read as zero and extra
words are skipped.

A kind-1 chunk starts a frame at line 0. A kind-1 chunk that arrives before
the frame's last line ends the frame early (the missing lines are never
output) and raises ``slice_error``. A kind-0 chunk after the last line of a
frame, or before any frame, is skipped and raises ``slice_error``.

Errors
~~~~~~

``slice_error`` pulses once for each chunk of the wrong length, once for each
group with a coding error (however many of its units are in error), once for
each parameter set dropped (ten words are required and every field must be
in range), once for each early kind-1 chunk and once for each line chunk
outside a frame. A skipped chunk raises one ``slice_error``, whatever its
length. A kind-1 chunk of the wrong length still starts its frame.
A flush drops every item still in the rate buffer.

The parser buffers a parameter set or a panel configuration and uses it only
when the packet is whole. It applies the slices' range check to its own copy,
so both keep their previous set when a set fails. A truncated or too long
parameter set or configuration is dropped and no word of it is dealt. A too
long chunk is dealt with its ``count`` words, the last one with
``chunk_last``, and a chunk truncated before its first payload word is not
dealt at all.

``irq_stream_error`` gives one pulse for every event: each malformed packet,
each stream time-out and each ``slice_error`` pulse of each slice. Pulses
leave at most one in two clocks, and events that come faster wait in a queue
of 15 events. An event that finds the queue full is not pulsed, but STATUS
still counts it if it is a malformed packet or a slice error. For example, a
frame with a coding error in groups 2 to 9 of line 0 in all four slices
raises 32 events, four every three clocks, and gives 26 pulses.

Group loop
~~~~~~~~~~

The parse, rate-control and reconstruction loop takes exactly three clocks
for each group and cannot be pipelined further, because the next group's QP
and size prediction need this group's bit count and sizes, and its prediction
needs this group's last reconstructed pixel and history. The register stages
are drawn in :ref:`group-loop-stages`.

Lockstep with the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode scheduler starts a group in all four slices at once with a
one-clock ``sched_advance``. The three clocks that start with the advance are
a slot.

* ``sched_ready`` is a registered output. When it is high in clock ``t`` the
  slice can start its next group at an advance in clock ``t+1``.
* ``sched_first`` is registered with ``sched_ready``. It is high with
  ``sched_ready`` when that next group is group 0 of line 0 of a frame, which
  is the case once the reader has opened line 0 of a frame, after a whole
  frame or at an early kind-1 chunk. It is low while ``sched_ready`` is low.
* After an advance in clock ``t`` the next advance comes at ``t+3`` at the
  earliest, and the scheduler ignores ``sched_ready`` in clocks ``t`` and
  ``t+1``.
* The slice registers ``sched_advance`` at its pin, so the group's three loop
  stages take clocks ``t+1`` to ``t+3``. Its three pixels leave on the ``dec_``
  bus in clocks ``t+4``, ``t+5`` and ``t+6`` (pixel ``x0`` first), however long
  the next advance is held. Pad pixels leave with ``dec_valid`` low.

``dec_line_start`` is high with pixel 0 of every line and ``dec_frame_start``
with pixel 0 of line 0. ``dec_chroma_valid`` is high with even pixels of
chroma lines, and ``dec_cb`` and ``dec_cr`` are zero whenever it is low. Every
``dec_`` output is zero while ``dec_valid`` is low.

Line buffer
~~~~~~~~~~~

The previous line sits in a one-port 512x64 memory, two pixels a word:
word ``m`` holds pixel ``2m`` in bits 29:0 (Y in 29:20, Cb in 19:10, Cr in 9:0,
the chroma of position ``m``) and pixel ``2m+1`` in bits 61:32 (Y in 61:52, the
chroma fields unused). The memory is read and written on alternate clocks,
which gives one word each way in two clocks against the 1.5 words that a
group of three clocks needs. In a luma-only line only the Y fields are
written (bit mask), so the chroma of the previous chroma line stays in place.


Top level
---------

Link FIFO, parser and dealer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link FIFO holds eight words of 64 data bits and the ``link_last`` flag.
Its pointers cross in Gray code through synchronizer wrappers.
``link_ready`` is high when the FIFO has room and both domains are out of
reset.

The stream parser takes link words through a two-entry skid buffer, reads one
a clock, checks each packet, and keeps its own copy of the parameter set and
of the panel configuration. It takes a set in the clock after it has read the
set's last word, if the packet ends there and every field is in range, and a
configuration with its last word. When it sees the chunk of slice 0 with
``first`` set it binds the latest of both to that frame and pushes them into a
four-entry frame queue. The scheduler takes an entry at the start of the
frame's decoding and loads it into the lanes. A configuration sent between two
frames therefore applies to the frame behind it in the stream, however far the
parser runs ahead of the decoders. While the frame queue is full the parser
waits, up to the stream time-out (see the decode scheduler).

The chunk dealer sends each chunk to its slice and each parameter set to all
four slices (slice 0 first), one 32-bit word a clock, in stream order. Each
slice link has a two-entry skid buffer so that the dealer can run at full
rate against a registered ``chunk_ready``.

These modules and the scheduler share the west strip, which is 2.7 mm tall,
so a signal between two of them can spend a few nanoseconds in wire. We
therefore start such signals at a register wherever that keeps the function
and the rate, and the same holds for signals that go to all four slices or
come back from them:

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - register
   * - ``word_ready``
     - parser, link FIFO
     - the parser's skid buffer has its spare entry free
   * - ``frame_push``
     - parser, frame queue
     - registered in the parser, a clock after the header is read
   * - ``flush_taken``, chunk transfers
     - dealer, scheduler and BIST controller
     - registered in the dealer from the four ``chunk_ready``
   * - ``sched_ready``, ``sched_first``
     - slices, scheduler
     - registered for the frame start, the early end and out-of-step checks
       and the tracking of stale slices
   * - ``sched_advance``, ``bist_start``
     - scheduler and BIST controller, slices
     - the sending register drives the four slices directly

The registered push is exact: the kept settings cannot change in the clock
of a header, and the next frame-start header comes two clocks later at the
earliest, when ``frame_full`` already counts the push. ``deal_ready`` no
longer waits for ``link_abort``, because a word pushed into a skid buffer in
the clock of a flush is lost to the flush anyway, so the link FIFO's abort
register no longer reaches the parser through the dealer. Two paths keep
their logic. The advance is decided from the four ``sched_ready`` and
``sched_first`` in the clock before it leaves, since a register there would
make every slot four clocks long, so the scheduler keeps that decision to an
AND of the readies, an OR of the four ``sched_first`` and its own registered
state, and moves its group position with the registered advance. ``deal_ready`` picks the dealer's full flag for the
parser's ``deal_slice`` and goes back into the parser's decisions, so the
two modules are expected to sit side by side.

A link reset empties the FIFO at once, but the words in the parser's skid
buffer are dropped only with ``link_abort``, two to three clocks later. Up to
two words that the link delivered before the reset may therefore still be
parsed. The abort clears what they begin, apart from a parameter set or
panel configuration whose last word is among them, which is kept.

Decode scheduler
~~~~~~~~~~~~~~~~

The scheduler starts a frame when the frame queue has an entry, all four
slices show ``sched_ready`` and ``sched_first`` and the lanes have been seen
empty at the end of the last drain. It first loads the frame's settings into
the lanes and then gives ``frame_begin`` (see the lane control links below).
In a frame it sends an advance whenever all four ``sched_ready`` are high
and three clocks have passed since the last advance. At full rate that is
one group every three clocks, so a slice line of ``N`` groups takes ``3N``
clocks (642 for 640 pixels).

The lanes step in the clocks in which a slot's pixels are on the ``dec_``
bus, that is the three clocks starting four clocks after each advance, and in
drain clocks. The ``dec_`` bus goes straight from each slice to its lane, but
the step passes two register stages, so the scheduler sends it in the three
clocks starting two clocks after each advance. After the frame's last group
the scheduler sends no further advance and steps the lanes on their own, one
step a clock, until the frame's last pixel has left the east pins. A frame
therefore always leaves whole without further input, and the next frame
starts after the drain.

A frame can also end early, at a kind-1 chunk that comes before its last line.
Whenever all four ``sched_ready`` are high after the frame's first advance,
the scheduler also reads ``sched_first``. While none shows it the frame goes
on. When all four show it, every slice has opened line 0 of the next frame, so
the scheduler sends no further advance, drains the lanes (the pixels that
arrived leave on time) and goes on with the next frame-queue entry, whose
frame the slices are already ready with. No advance is sent while any slice
shows ``sched_first``, apart from the frame's first advance. When some but not
all four show it, while the scheduler is idle or in a frame, the slices are
out of step with each other, and the scheduler resynchronizes at once with the
time-out's action below. Frames whose packets all come after that point leave
whole. The next frame's first pixel reaches the lanes only after the drain and
its ``frame_begin``, so a lane never restarts while it holds pixels of the
frame that was cut.

The parser checks the stream for the same fault, which the scheduler cannot
see when the frames have equal heights. Between two chunks of slice 0 with
``first`` set, each of slices 1 to 3 must get exactly one chunk with
``first`` set. If one gets none or more than one, the parser holds the
second frame start on its input and deals nothing more, so the slices decode
what they hold and the stream then times out (below). The time-out comes
only after 4096 clocks without an advance, when every frame whose packets
came before the fault has left the slices whole, so its flush drops the
damaged frame alone; the held chunk then starts the next frame. The check
begins at the first frame start after a reset, a time-out or a
resynchronization.

The lanes' ``empty`` flags come back through two stages as well, so the
scheduler sees the answer to a step five clocks after it sent the step. It
steps the lanes while any flag shows a lane that is not empty, and it takes
the drain as finished only when all four flags are high and no step has been
sent in the last five clocks. A flag can be out of date either way. A lane
that has just emptied still shows as busy for a few clocks and gets a few
more steps, which do no harm (see :ref:`lane-stages`, frames, stalls and
drain). A lane that has just taken the first pixels of a frame aborted early
still shows as empty, so the scheduler sends no step, waits until the flags
are up to date and then goes on. No frame can therefore start while a lane
holds pixels, and a drain ends once the lanes are empty. The drain, the wait
and the settings load cost about 2,600 clocks a frame, the lane latency and
25 to 27 clocks, whatever the width (0.25% at 1600 lines of 640 pixels).

The stream is out of step with the slices when for 4096 clocks in a row a word
waits on a full slice or the parser waits with a frame-start packet, because
the frame queue is full or the first-chunk check above has failed, and no
advance is sent and no word dealt. The dealer
then times out. It drops the current chunk, sends a flush to all four slices
and pulses ``irq_stream_error``, the frame queue is emptied, and the scheduler
drains the lanes and waits for the next frame. A link reset has the same
effect on the core side, without the pulse. After every flush the parser deals
its own copy of the parameter set, the last in-range set whose last word it
has read, again to all four slices, behind the flush and ahead of any chunk.
The parser, the lanes and all four slices therefore hold the same whole set.
Bits outside the set's fields are dealt as zero.

After a reset or a time-out the parser drops chunk packets, without an
error, up to the next chunk of slice 0 with ``first`` set. It still takes
parameter sets and configurations and reports malformed packets, but it
does not check the length of a chunk packet that it drops. The packet that
the parser was waiting with at a time-out counts, so a chunk of slice 0
with ``first`` set is kept.

Lane control links
~~~~~~~~~~~~~~~~~~

The scheduler and the BIST controller sit in the west strip and the lanes in
the east strip, about 3 mm away across the partition column. Every control
between them passes two register stages in each direction, with no logic
between the stages, so that each hop has a whole clock for its wire. The
middle stage (``u_east_stage`` on the way to the lanes, ``u_west_stage`` on the
way back) is shared by the four lanes, and the placer may put it anywhere on
the way. The other stage is in each lane's link (``u_lane<i>_link``), which
also holds that lane's copy of the frame settings and belongs with the lane.
The four links' stage registers have the same inputs and carry the ``keep``
attribute, because synthesis would otherwise merge them into one.

.. code-block:: text

   west strip                anywhere          east strip, lane i

   scheduler   --step------> u_east_stage --> u_lane<i>_link --> u_lane<i>
               --frame_begin, settings beats-->
   BIST        --bist_start-->

   scheduler   <--empty----- u_west_stage <-- u_lane<i>_link <-- u_lane<i>
   BIST        <--bist_done, bist_fail--

Only 36 wires now cross the partition column, where the lane settings alone
took 182.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - sent from
   * - ``lane_step``
     - 1
     - east
     - scheduler
   * - ``lane_frame_begin``
     - 1
     - east
     - scheduler
   * - ``settings_valid``, ``settings_data``
     - 1 + 16
     - east
     - scheduler
   * - ``bist_start``
     - 1
     - east
     - BIST controller
   * - ``empty``
     - 4
     - west
     - lanes
   * - ``bist_done``, ``bist_fail``
     - 4 + 8
     - west
     - lanes' BIST engines

**Step.** The lanes must step exactly in the clocks in which a slot's pixels
are on the ``dec_`` bus, which comes straight from the slice. The scheduler
therefore sends the step two clocks earlier than the lanes take it:

.. list-table:: Step of a slot whose advance leaves in clock ``t``
   :header-rows: 1

   * - clock
     - scheduler
     - ``u_east_stage``
     - ``u_lane<i>_link``
     - lane
   * - ``t``
     - ``sched_advance``
     -
     -
     -
   * - ``t+2``
     - ``lane_step``, first step
     -
     -
     -
   * - ``t+3``
     - second step
     - first step
     -
     -
   * - ``t+4``
     - third step
     - second step
     - first step
     - steps, ``x0`` on ``dec_``
   * - ``t+5``
     -
     - third step
     - second step
     - steps, ``x1`` on ``dec_``
   * - ``t+6``
     -
     -
     - third step
     - steps, ``x2`` on ``dec_``

The lane's ``empty`` answers a step sent in clock ``s`` in ``s+3``, and the link
and the middle stage bring the answer to the scheduler in ``s+5``. The drain
rule of the scheduler follows from this.

**Settings.** Before each frame the scheduler sends the frame's settings in
12 beats of 16 bits, one a clock, with ``settings_valid`` high. Beat ``k``
carries bits ``16k+15`` to ``16k`` of the settings word, and the ten bits
above bit 181 in beat 11 are zero.

.. list-table:: Settings word
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - ``slice_width``
   * - 20:10
     - ``pic_height``
   * - 21
     - ``chroma_format``
   * - 53:22
     - ``V0[0..3]``
   * - 85:54
     - ``V1[0..3]``
   * - 133:86
     - ``H0[0..5]``
   * - 181:134
     - ``H1[0..5]``

Each link counts the beats, wrapping after beat 11, and keeps the words in
registers that drive its lane's settings ports until the next load. Each
word has a clock gate of its own. The scheduler keeps its own copy of
``slice_width`` and ``pic_height`` for its group count. A load always runs
all 12 beats, even when the frame is aborted during it. The scheduler then
gives no ``frame_begin`` and goes back to idle, and the links' counts are at
beat 0 again for the next load.

With the start decided in clock ``c``, the beats leave the scheduler in
``c+2`` to ``c+13`` and ``frame_begin`` in ``c+14``. The last beat is in the
link's registers in the clock in which ``frame_begin`` reaches the lane,
``c+16``, and the frame's first advance leaves in ``c+15`` at the earliest, so
the lanes' first step comes in ``c+19``. The lanes are empty and get no step
while a load is under way, and every lane register that reads a setting
moves only in steps, as do the lanes' memory requests. A load therefore
changes nothing in a lane before its ``frame_begin``.

**BIST.** ``bist_start`` reaches the slices from the controller's register
and the lanes' engines two clocks later. The lanes' done and fail bits reach
the controller two clocks after the engines set them. The controller waits
for all 16 done bits, so this only moves the end of BIST by a few clocks.
Steps still in the stages when traffic stops reach the lanes within two
clocks, well inside the 128 quiet clocks before the start.

Upsampler lanes
~~~~~~~~~~~~~~~

Lane ``i`` takes the ``dec_`` bus of slice ``i`` and produces the 4:4:4 output of
its quarter of the picture on ``pix_data[30i+29:30i]`` (Y in the top ten bits,
then Cb, then Cr). The filters are defined on the whole picture, so taps at
a slice seam take samples of the neighbouring lane.

**Vertical filter.** In 4:2:2, ``Cv[y][k] = C[y][k]``. In 4:2:0 output line ``y``
is filtered from chroma lines ``j = (y >> 1) - 2 + (y & 1) + t`` for ``t = 0..3``,
each clamped to ``0 .. pic_height/2 - 1``, with the coefficient set ``V0``
(even ``y``) or ``V1`` (odd ``y``)::

   Cv[y][k] = clamp((sum over t of Vp[t] * C[j][k] + 32) >>> 6, 0, 1023)

**Horizontal filter.** With ``T = CHROMA_TAPS``, the centre tap
``c = ceil(T/2) - 1`` and ``K`` the chroma position across the picture
(``lane * Wc + k``, clamped to ``0 .. 4Wc - 1``), output pixel ``x`` of output line
``y`` has, for Cb and Cr alike::

   k = x >> 1, phase p = x & 1
   out = clamp((sum over t of Hp[t] * Cv[y][K - c + t] + 32) >>> 6, 0, 1023)

Coefficients are signed 8-bit registers loaded from the panel configuration.

.. list-table:: Panel configuration payload (five words, signed bytes, tap t in bits 8t+7:8t)
   :header-rows: 1

   * - word
     - contents
   * - 0
     - ``V0[0..3]``
   * - 1
     - ``V1[0..3]``
   * - 2
     - ``H0[0..3]`` (even phase)
   * - 3
     - ``H0[4..5]`` in bits 15:0, ``H1[4..5]`` in bits 31:16
   * - 4
     - ``H1[0..3]`` (odd phase)

Taps at or beyond ``CHROMA_TAPS`` are ignored.

.. list-table:: Reset coefficients
   :header-rows: 1

   * - set
     - CHROMA_TAPS = 2
     - 4
     - 6
   * - ``V0``
     - -2, 18, 52, -4
     - same
     - same
   * - ``V1``
     - -4, 52, 18, -2
     - same
     - same
   * - ``H0``
     - 64, 0
     - 0, 64, 0, 0
     - 0, 0, 64, 0, 0, 0
   * - ``H1``
     - 32, 32
     - -4, 36, 36, -4
     - 2, -10, 40, 40, -10, 2

For an odd CHROMA_TAPS the reset values are those of the next even count,
cut to length.

**Latency.** A pixel leaves the east pins exactly 2,573 lane steps after it
left its partition, on every lane and in both formats. The budget is three
slice lines of look-ahead (1,926 clocks, for output line 2k+1 in 4:2:0), the
left seam (639 clocks, the time from a line's first pixel to its last chroma
sample) and 8 clocks from the seam sample leaving lane i-1's partition to lane
i's output pin. In 4:2:2 the chroma line buffer is a four-line chroma delay,
so the latency is the same. The lane stages are drawn in
:ref:`lane-stages`.

**Memories.** The chroma line buffer holds four chroma lines, six samples (three
Cb, three Cr) a word, so a slice line of chroma is 107 words and four lines
take 428. For three chroma positions a lane reads four words and writes one. A
new chroma line overwrites the oldest a few clocks after the last read of the
same position. The delay buffer holds six luma samples a word and delays luma,
line and frame marks by the lane latency.

``pix_valid``, ``pix_line_start`` and ``pix_frame_start`` follow ``dec_valid``,
``dec_line_start`` and ``dec_frame_start`` of the same pixel, and ``pix_data`` is
zero while ``pix_valid`` is low.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - relation
   * - ``clk_core``
     - 8.4 ns (119.05 MHz)
     - 250 ps
     - asynchronous to the others
   * - ``clk_link``
     - 11.111 ns (90 MHz)
     - 300 ps
     - asynchronous
   * - ``jtag_tck``
     - 50 ns (20 MHz)
     - 300 ps
     - asynchronous

The core clock runs 1.2% above the 117.6 MHz in the requirements. A 640-pixel
line is 214 groups of three clocks, so at 117.6 MHz four slices would give
4 x 640/642 x 117.6 = 468.9 Mpx/s, short of the 470 needed. At 8.4 ns they give
474.7 Mpx/s. Hold uncertainty is 50 ps on every clock. Timing is closed at the
slow corner (1.08 V, 125 C) with 5% OCV, and hold at the fast corner too.

Each domain has its own active-low reset, asserted asynchronously. The one
exception is ``BIST_EN`` of each march engine, which clears at the first core
clock edge in reset (see Memory BIST).

.. list-table::
   :header-rows: 1

   * - reset
     - release
     - effect
   * - ``core_rst_n``
     - synchronizer in ``clk_core``, then one reset stage beside each
       partition's ``rst_n`` pin and each lane, which releases one clock later
     - Clears all core logic, both sides of the link FIFO, the slices (rate
       buffers, active parameter set back to reset values) and the lanes.
       ``link_ready`` stays low until both domains are out of reset. If the link
       side was inside a packet when the reset came, it drops words up to and
       including the next ``link_last``, so the parser starts on a header.
       Decoding restarts at the next chunk of slice 0 with ``first`` set, and
       the parser drops the chunk packets before it without an error.
   * - ``link_rst_n``
     - synchronizer in ``clk_link``
     - Clears the link side and both sides of the link FIFO. The parser drops
       its packet, the dealer abandons its chunk and sends a flush to all four
       slices, and the lanes end the frame being output. Parameter sets and
       configuration are kept. A set whose last word the parser has read is
       kept whole, even while it is still being dealt, and the parser, the
       lanes and all four slices use it from the next frame on. A set whose
       last word the parser has not read is dropped, and all of them keep
       the previous set. A configuration is kept on the same condition. With
       nothing queued ahead of the packet in the link FIFO, the parser has
       read the last word in every clock phase if ``link_rst_n`` falls at
       least 34 ns after the ``clk_link`` edge at which ``link_valid`` and
       ``link_ready`` were both high for that word, which is 4 link clocks
       (3 link clocks fall short in some phases). Within 25 ns the packet is
       always lost. Words queued ahead add the time the parser needs for
       them. A configuration sent right behind a parameter set, for example,
       waits while the set is dealt to the four slices and needs 33 link
       clocks (351 to 359 ns, by phase). Otherwise the link layer must send the set
       and configuration again, and a link layer that always resends them
       after a link reset is safe. Decoding restarts at the next chunk of
       slice 0 with ``first`` set, and the parser drops the chunk packets
       before it without an error.
   * - ``jtag_trst_n``
     - none; the TAP controller is reset directly
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. A BIST run that is
       under way goes on. TMS must be held high while ``jtag_trst_n`` is released.

The core reset crosses a 4.3 mm block, so the synchronizer in the west strip
drives the west strip's own logic and nine single loads: a reset stage for
each partition and each lane, placed beside it. A stage is a register that
asserts with its input and releases one clock after it, so the partitions and
lanes all leave reset in the same clock, one clock after the parser and
dealer. The dealer offers nothing to a slice until that slice's
``chunk_ready`` rises, and the scheduler starts no frame in the first clocks
after reset, so the extra clock is not seen at the ports. In test mode a stage
passes its input through, as the synchronizer does.

The link side keeps an in-packet flag, set by an accepted word without
``link_last`` and cleared by an accepted word with it. Only ``link_rst_n`` clears
it. No port accepts a transfer while the logic behind it is in reset:
``link_ready`` is low during either reset, and ``chunk_ready`` is low while a
slice is in reset.


Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - as above
     - ``test_mode`` = 0, ``test_scan_en`` = 0, memories on their functional ports
   * - ``shift``
     - ``clk_core`` and ``clk_link`` at 50 ns from their own ports, ``jtag_tck`` at
       50 ns
     - ``test_mode`` = 1, ``test_scan_en`` = 1
   * - ``mbist``
     - as ``func``
     - ``test_mode`` = 0, ``test_scan_en`` = 0, memories on their BIST ports

Full scan covers every flip-flop of ``clk_core`` and ``clk_link``. The TAP is not
scanned because it controls test. With ``test_mode`` at 1 the reset
synchronizers pass their reset port straight through, so shifting cannot
reset a domain. No chain ends on a synchronizer's first stage, and each chain
stays in one clock domain with at most 2,000 flip-flops. Each partition has
four chains. The top brings them out on ``scan_in[15:0]`` and ``scan_out[15:0]``
(slice i on bits 4i+3 to 4i) and has its own chains on bits 20:16
(``clk_core``) and 21 (``clk_link``). The top's own logic has about 8,200
core flip-flops and 550 link flip-flops after synthesis, so five core chains
keep each under 2,000 with room for repair and spares. Scan outputs are tied low in the RTL
until the flow stitches the chains. The stitch joins each chain's last
flip-flop to its ``scan_out`` through an AND with ``test_scan_en``, so that
the outputs stay low in function mode and are known after reset, as in the
RTL.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``SCE``. There is a gate on each slice's decode pipeline, each upsampler lane,
each BIST engine and the parameter registers, and synthesis infers gates for
wide enabled registers.

Memory BIST
~~~~~~~~~~~

Memory BIST is started and read through the TAP (see :doc:`interface`). On a
start the BIST controller first stops traffic: ``link_ready`` goes low and the
scheduler sends no advance. It waits for the dealer and the slices' readers
to go idle, keeps every memory's enables low for a clock on each side of each
``BIST_EN`` change, as the memory datasheet requires, and runs a March C- test
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all 16 memories
at ``clk_core`` speed, each engine beside its memories. The lanes' engines
start two clocks after the slices', through the lane control links. Read
data is captured at the macro's pins and compared a clock later. The
controller then reports done and one fail bit per memory. Each engine makes
one access a clock, ten to a word, so the March itself takes 5,120 clocks.
Counted from the rising ``jtag_tck`` edge that leaves Update-DR with the
start, an idle block sets done 5,250 to 5,270 core clocks later: the
request's synchronizer, the 128 quiet clocks, the clock on each side of each
``BIST_EN`` change, the March, the lanes' two-clock offset and the compare.
Traffic to drain adds its own wait, so done never comes earlier. BIST_STATUS
shows done in every Capture-DR from the fourth rising ``jtag_tck`` edge after
it is set (two synchronizer stages and the stage that lets the fail bits
settle first). Traffic stays
stopped until a core reset, which must follow BIST. A core reset that ends a
run, finished or not, drops the enables at once and ``BIST_EN`` at the first
core clock edge in reset, so the edges on both sides of the ``BIST_EN``
change see no access.

.. list-table:: Fail bits
   :header-rows: 1

   * - bits
     - memory
   * - 2i (i = 0 to 3)
     - rate buffer of slice i
   * - 2i+1
     - line buffer of slice i
   * - 8+i
     - chroma line buffer of lane i
   * - 12+i
     - delay buffer of lane i


.. _group-loop-stages:

Group loop stages
-----------------

.. include:: spec/group_loop.rst


.. _lane-stages:

Lane stages
-----------

.. include:: spec/lane.rst


Partition floorplan
-------------------

.. include:: spec/floorplan_slice.rst


Top floorplan
-------------

.. include:: spec/floorplan_top.rst


Power integrity
---------------

.. include:: spec/power_integrity.rst


Physical flow
-------------

.. include:: spec/physical_flow.rst
