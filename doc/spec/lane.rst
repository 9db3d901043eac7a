Each lane takes the ``dec_`` pixels of its slice into an input register,
keeps luma and the line marks in the delay buffer and chroma in the chroma
line buffer, and filters chroma as the output line leaves. The vertical
filter reads four chroma lines from the buffer, its result goes into the
horizontal filter's window and to both neighbouring lanes, and the output
registers join the filtered chroma with the delayed luma. All of this is a
fixed schedule in steps: the lane clock is gated by ``step``, so a stall
stops the whole lane and the schedule, and every pixel leaves exactly 2,573
steps after it arrived.

A pixel arrives in the step in which it is on the ``dec_`` bus. It leaves in
the clock in which it is on the ``pix_`` pins, and the latency is the number
of step clocks from its arrival up to, but not including, that clock. At
full rate this is the number of clocks.

Steps, counts and timers
~~~~~~~~~~~~~~~~~~~~~~~~

Three counters set the schedule. They all move by one in each step.

.. list-table::
   :header-rows: 1

   * - counter
     - origin
     - use
   * - frame count ``f``
     - 0 while the frame's first pixel is in the input register
     - delay buffer turns, start of the two timers
   * - vertical count ``q``
     - 0 at step ``L + 2564 - 2G`` of output line ``y``, wraps at ``P``
     - chroma reads, vertical filter, seam registers
   * - horizontal count ``h``
     - 0 at step ``L + 2569`` of output line ``y``, wraps at ``P``
     - window loads, filter phase

Here ``L`` is the step in which pixel 0 of line ``y`` arrived, ``P = 3N``
is the line period in steps (642 at a width of 640), ``c = ceil(T/2) - 1``
is the centre tap of the horizontal filter and ``G = T - 1 - c`` is the
number of positions the window reaches right of its centre. The vertical
timer starts at ``f = 2479 - 2G`` on a priming line ``-1``, 84 steps before
its end, so that word 0 and the seam samples of line 0 are read before line
0 begins. Beside ``q`` it counts the steps left in its line, ``P - 1 - q``,
and the turns near the end of a line are fixed values of that count, so no
sizes other than ``P - 1`` are kept. The horizontal timer starts at ``f =
2568``, and the first pixel goes into the output registers at ``f = 2571``.
Line sizes follow from the slice width: ``Wc = w/2`` chroma positions, ``Lw
= ceil(Wc/3)`` chroma words and ``P = 3 ceil(w/3)`` steps a line. ``Wc`` is
divided by 3 bit by bit at the frame start.

Delay buffer
~~~~~~~~~~~~

A delay-buffer word holds six luma samples and two slot marks. The marks
stand for the ``dec_`` flags, since a slot is always three steps and pad
pixels sit only at the end of a line.

.. list-table:: Delay buffer word
   :header-rows: 1

   * - bits
     - contents
   * - ``10j+9 : 10j``
     - luma of the pixel with ``f mod 6 = j``, ``j = 0..5``
   * - 61:60
     - mark of the slot of pixels 0 to 2
   * - 63:62
     - mark of the slot of pixels 3 to 5

A mark is 0 for a slot without a group (drain), 1 for a group, 2 for a group
that starts a line and 3 for the group that starts the frame. At the output
the lane counts pixels from each line start and sets ``pix_valid`` for a
pixel of a group whose position in the line is below the slice width.

.. list-table:: Delay buffer turns (``f mod 6`` of the pixel in the input register)
   :header-rows: 1

   * - ``f mod 6``
     - access
   * - 0 to 4
     - the luma sample is collected (the mark as well at 0 and 3)
   * - 5
     - write word ``f div 6`` with the sixth sample from the input register
   * - 0
     - read the word at address ``(f div 6) mod 428``, written 428 words before
   * - 2
     - the read word is registered and feeds the output in the next six steps

The buffer is a ring of 428 words, so a turn reads the word that its own
write replaces five steps later, and both use the address ``(f div 6) mod
428``. 428 words of six steps are 2,568 steps. A sample thus reaches the
output registers 2,571 steps after it was in the input register, and the
pins one step later, 2,573 steps after it was on the ``dec_`` bus.

Chroma line buffer
~~~~~~~~~~~~~~~~~~

A chroma word holds three positions: position ``3m + s`` of a chroma line in
bits ``20s + 19 : 20s``, Cb in the upper ten bits. The 512 words are a ring
in which chroma line ``j`` starts at word ``j * Lw mod 512``. At a width of
640 a line is 107 words and four lines take 428, as planned. Narrower slices
need more lines of delay but fewer words a line, and the data that still has
to be read never spans more than 438 words (4:2:2 at a width of 104), so
nothing is overwritten before its last read.

For every three output positions the vertical timer reads four words, one
for each tap, and the input side writes one word for every three chroma
positions. The port takes one access a step, in this order of priority:

1. reads of the vertical timer, in the fixed counts below;
2. the older of two finished input words;
3. seam reads for the next line, in free counts between ``P - 80`` and ``P - 5``;
4. the tail word of the last line.

.. list-table:: Reads of the vertical timer
   :header-rows: 1

   * - word
     - read of tap ``t`` at count
     - taken in at count
   * - ``m >= 1`` of line ``y``
     - ``6m - 4 + t``
     - ``6m - 2 + t``
   * - last word ``m`` of line ``y`` if it holds one position (``P`` odd)
     - ``6m - 5 + t``
     - ``6m - 3 + t``, into slot 0 only
   * - 0 of line ``y + 1``
     - ``P - 4 + t``
     - ``P - 2 + t``

The filter takes tap ``t`` of position ``k`` at count ``2k + t - 1`` for Cb
and ``2k + t`` for Cr. A word is taken in at the end of the step in which
the tap takes the Cr of the last position of the word before, and the Cb of
its own first position follows in the next step. A last word with a single
position is read a step early, so that word 0 of the next line can be read
in the same counts in either parity of ``P``. It goes into slot 0 of the tap
register alone, whose old position has been used by then, while slots 1 and
2 still serve the two positions before it. Counts ``6m`` and ``6m + 1`` are
free, except count ``6m - 5`` before such a word ``m``. At a width of 640 in
4:2:0 a chroma input line thus needs 428 reads, 107 writes and up to eight
seam reads, 543 of the 642 turns.

Two things make the write side more than a single register. When ``P`` is
odd (``w = 6n + 2``) the last word of a line holds one position, and the
reads around the line change fill eight steps in a row (counts ``P - 8`` to
``P - 1``). A finished word therefore goes into one of two collect buffers,
which it can leave in the step it is finished (bypassing the buffer) or in
any of the eight steps after, before the next word but one starts to fill
the same buffer. A single-position word goes to a separate 20-bit tail
register instead, so that in 4:2:2 the next line's first word never meets a
buffer that is still waiting.

A read issued in step ``s`` is taken in step ``s + 2``. The wrapper keeps its
read data only until the next read's data arrive, which can be before step
``s + 2`` when a stall falls between. The lane therefore copies the read
data into a landing register in the first clock without a step, and in the
step after a stall takes the data from there. This holds for any pattern of
stalls.

Vertical filter
~~~~~~~~~~~~~~~

The filter produces one chroma position every second step, so Cb and Cr
share its four multipliers. An item is one component of one position. It
takes the four taps one step apart and carries the sum from stage to stage:

.. list-table::
   :header-rows: 1

   * - step
     - stage
   * - ``s``
     - product of tap 0
   * - ``s + 1``
     - product of tap 1, ``sum = product 0 + 32``
   * - ``s + 2``
     - product of tap 2, sum plus product 1
   * - ``s + 3``
     - product of tap 3, sum plus product 2
   * - ``s + 4``
     - ``clamp((sum + product 3) >>> 6)``

The Cb item of position ``k`` starts at ``s = 2k - 1`` and the Cr item at
``s = 2k``, so every stage takes one item a step. Cb waits a step in a
ten-bit register, and both go into the output register at the end of count
``2k + 4``. Staggering the taps spreads the four reads of a word over four
steps and lets the newest chroma line enter last. In 4:2:2 every tap reads
line ``y`` and the weights are 0, 0, 0 and 64, which passes the chroma
through unchanged.

At a width of 640 the own positions fill the stages in 640 of the 642
steps, which leaves no room for the ``c`` seam positions that the right
neighbour needs at the start of the line (position ``Wc - 1 - d`` of line
``y``, ``d < c``). A seam stage with one multiplier and one adder for each
component filters them. Tap 3 of position ``d`` is taken in count ``2G + 2 -
2d``, because its sample may only just have reached the arrival register, and
the sum is clamped into the output register at the end of count ``2G + 3 -
2d``. Taps 0 to 2 come from the seam registers and fill the counts from -1
on around those, the position with the highest ``d`` first, each into a
running sum of its own position. Count -1 is the last count of the line before, or of the
priming line, and the schedule starts in the count before it, which also
fixes the coefficient phase of the new line.

.. list-table:: Counts of the seam products
   :header-rows: 1

   * - CHROMA_TAPS
     - taps 0 to 2 of ``d = 1``
     - taps 0 to 2 of ``d = 0``
     - tap 3 of ``d = 1``
     - tap 3 of ``d = 0``
   * - 3
     -
     - -1, 0, 1
     -
     - 4
   * - 4
     -
     - -1, 0, 1
     -
     - 6
   * - 5
     - -1, 0, 1
     - 2, 3, 5
     - 4
     - 6
   * - 6
     - -1, 0, 1
     - 2, 3, 4
     - 6
     - 8

The last seam read goes out with four steps left in the line before, so the
seam registers hold their samples from count -2. Own positions finish in
even counts, apart from the last one of a line with ``P`` odd, which
finishes in count 1 of the next line, and seam positions finish in odd counts
from 5 on, so the two never meet in the output register.

Tap 3 of a seam position comes from the arrival registers, which keep the
last ``c`` chroma samples of the newest chroma line as they arrive, whenever
the line of tap 3 is the newest line that has started (sampled four counts
before tap 3 is taken). At a width of 640 this is the only way in time, and
at small widths the line has long been replaced in the arrival registers and
is read from memory.

Seam exchange
~~~~~~~~~~~~~

Both seam ports carry the vertical filter's output register, 20 bits (Cb in
19:10). A lane loads its seam registers from its neighbours in fixed counts.

.. list-table::
   :header-rows: 1

   * - register
     - from
     - at count
     - holds
   * - left seam ``c - 1 - d``
     - ``seam_from_left``
     - ``2G + 4 - 2d``
     - left neighbour's position ``Wc - 1 - d`` of this line
   * - right ``k``, ``k < G``
     - ``seam_from_right``
     - ``2k + 5``
     - right neighbour's position ``k`` of this line
   * - head ``k``, ``k < G``
     - own output register
     - ``2k + 5``
     - own position ``k``, held for the line start

The right registers are loaded about a line before the end of the line that
needs them, and reloaded for the next line in the same step in which they
are last read when ``P = w``. A lane with ``is_left_edge`` repeats its
position 0 instead of the left seam, and a lane with ``is_right_edge``
repeats position ``Wc - 1`` instead of the right seam.

Horizontal filter and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of ``T`` filtered positions is loaded at even horizontal counts
below the slice width. At count 0 it is loaded whole from the left seam
registers, the head registers and the vertical output register. After that
it moves by one position every second step, and its new position is the
lane's own from the vertical filter, a right seam register or the repeated
last position.

.. list-table:: Pipeline of output pixel ``x``
   :header-rows: 1

   * - horizontal count
     - stage
   * - ``x`` (rounded down to even)
     - window
   * - ``x + 1``
     - ``2T`` products with the phase ``x & 1``
   * - ``x + 2``
     - sum plus 32, clamp
   * - ``x + 3``
     - luma and marks into the output registers

The output registers run on the core clock, so a pixel is on the pins for
exactly one clock, and ``pix_data`` is zero whenever ``pix_valid`` is low.

Latency budget
~~~~~~~~~~~~~~

The tightest pixel is pixel 0 of an odd output line ``2k + 1`` in lanes 1
to 3 at a width of 640 in 4:2:0. Its chroma needs chroma line ``k + 2``,
which comes with luma line ``2k + 4``, three lines of 642 steps later, and
its left seam needs the last chroma sample of that line in lane ``i - 1``,
which arrives in the 639th clock of the line. The seam sample is therefore
on lane ``i - 1``'s ``dec_`` bus in step 1,926 + 638 = 2,564 after the
pixel, and the eight clocks below bring it to lane ``i``'s pins in step
2,573.

.. list-table:: The eight seam clocks (clock 0: the seam sample on lane ``i - 1``'s ``dec_`` bus)
   :header-rows: 1

   * - clock
     - value held in
     - work in the clock
   * - 1
     - lane ``i - 1`` input register
     - none, into the arrival register
   * - 2
     - lane ``i - 1`` arrival register
     - product of tap 3 with ``V1[3]`` in the seam stage
   * - 3
     - product register, with the sum of taps 0 to 2
     - add, shift, clamp
   * - 4
     - lane ``i - 1`` vertical output register (``seam_to_right``)
     - the seam wire to lane ``i``
   * - 5
     - lane ``i`` left seam register
     - window load at a line start
   * - 6
     - lane ``i`` window
     - products
   * - 7
     - lane ``i`` products
     - sum
   * - 8
     - lane ``i`` sum
     - clamp, into the output registers
   * - 9
     - lane ``i`` output registers, on the pins
     - step 2,573 of the pixel

The schedule is the same for every width. A narrower slice has a shorter
line, so its chroma arrives earlier and waits longer in the buffer, and the
latency stays at 2,573 steps.

Frames, stalls and drain
~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts with ``frame_begin``, which the lane notes on the core clock
and applies at the next step: the two timers stop, the collect buffers and
the tail are cleared, and the frame sizes are derived again from the
settings. The lane's link loads the settings while the lane is empty and
before ``frame_begin``, and they hold still until the next load. The frame
count starts with the first pixel that has ``dec_frame_start``. ``step`` may
be low in any clock. Apart from the landing of read data a stall changes
nothing, because every register but the landing register, the output
registers and two flags moves only in steps.

Registers that load only now and then (the tap, seam and arrival samples,
the collect buffers, the window, the seam registers, the luma being
collected for the delay buffer and some others) have clock gates of their
own under the lane clock, so that they hold their value without a
multiplexer. The landing register is gated from the core clock.

``empty`` is low while a pixel that has reached the input register is still
on its way, and high again from the clock after the last one has left the
pins. It is high after reset. The scheduler's drain steps the lane until
then. In a frame that ends early the pixels that arrived leave on
time with their luma and marks, and their chroma is not defined where a tap
falls on a line that never came. ``empty`` goes low only in the step after a
pixel has entered the input register. That is soon enough for the scheduler,
because the steps of a slot always come as three.

``empty`` reaches the scheduler five clocks after the step it answers, so
every drain ends with about five steps to a lane that is already empty. Such
a step changes nothing at the pins. The input register takes a pixel that
is not valid, and the delay buffer writes a word of zero marks and reads one
that was written in a drain step after the frame's last pixel, so its marks
are zero too and ``pix_valid`` stays low. The timers, filters and chroma
reads may move on, but everything they hold is set up again from
``frame_begin`` and the priming line before the next frame uses it. The top-level bench, run with a scheduler
that gave 600 extra steps after every drain, passed all twelve runs.

Rules chosen for the lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The contract leaves the following open, and the lane does this:

* Both seam ports are 20 bits and carry the vertical filter output register.
  Each lane picks its neighbours' values by count, so no valid bit is sent.
* The latency is counted from the step of arrival up to the clock of
  departure, as above, and pad pixels take steps like any other.
* ``frame_begin`` takes effect at the next step, and a frame must start only
  while the lane is empty. Steps given to an empty lane do no harm.
* The lane needs no particular pattern of stalls. Slots and drain steps may
  be interrupted anywhere.
* In 4:2:2 the vertical filter runs with the weights 0, 0, 0 and 64.
* Functional requests to the memories go out only in step clocks, so no
  access meets a change of ``BIST_EN`` while the scheduler is held for BIST.
  ``bist_done`` is high when both engines are done.
* The synthesis settings infer no clock gates, so the lane instantiates the
  clock-gate wrapper for its wide registers that load now and then, as the
  partition does. Their test enable is ``test_scan_en``.
* The seam stage's schedule covers CHROMA_TAPS from 2 to 6, the range that
  the specification allows.

Size
~~~~

The lane has ``4 + 2T`` multipliers of ten by eight bits, four in the
vertical filter, two in its seam stage when ``T > 2`` and ``2T`` in the
horizontal filter, each about 500 cells. ORFS synthesis with the top level's
settings (area mapping, slow corner, buffers left out of the count) gives
the following, before and after the changes below.

.. list-table::
   :header-rows: 1

   * - CHROMA_TAPS
     - cells before
     - cells after
     - flip-flops before, after
     - clock gates after
     - area before, after (um2)
   * - 2
     - 13,868
     - 9,751
     - 1,610, 1,471
     - 34
     - 192,700, 149,300
   * - 4
     - 18,208
     - 13,980
     - 1,925, 1,873
     - 42
     - 243,000, 206,700
   * - 6
     - 21,196
     - 17,046
     - 2,200, 2,197
     - 50
     - 284,600, 249,300

The cells are standard cells without buffers, the memories left out. The
savings come from these changes:

* Cb and Cr share the vertical filter's four multipliers and its running
  sum, one component a step, in place of eight multipliers. The seam
  positions, for which the four stages have no room, take a seam stage of
  two multipliers when ``T > 2``.
* Wide registers that load now and then have their own clock gates, which
  removes a hold multiplexer from every bit.
* The vertical timer counts the steps left in its line, which replaces the
  registers and comparators of ``P - 5``, ``P - 81`` and the start of the
  priming line. ``Wc`` is divided by 3 bit by bit instead of by a multiplier.
* The taps' line bases move down by one at each advance in 4:2:0, so only
  tap 3 has an adder and a clamp.
* The delay buffer is a ring of 428 words, so that its read and write share
  one address.
* The write data of the chroma line buffer come from the buffer that
  ``write_sel`` points to, with the bypassed position put in, and the
  horizontal sum is clamped into a 20-bit register.
* The running sums of the vertical filter and its seam stage ripple, because
  each has most of a clock to itself.

Four lanes thus take about 39,000 cells at ``T = 2`` and 56,000 at ``T = 4``,
still well above the 16,000 that the plan gave the whole top level.

The worst flip-flop to flip-flop slack before placement (OpenSTA, slow
corner, 8.4 ns with 250 ps of uncertainty) is 3.4 ns at ``T = 2``, 3.0 ns at
``T = 4`` and 3.0 ns at ``T = 6``, against 3.4, 3.2 and 3.1 ns before. At
``T = 2`` and 4 the worst path runs from ``h_count[0]`` through the phase
multiplexer of the horizontal coefficients into a product register, and at
``T = 6`` from the seam item count into ``seam_addr``. Neither path changed,
and the differences come from the mapping.
