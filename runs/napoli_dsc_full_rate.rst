Full-rate decoding of the integrated design
===========================================

The top-level bench's workload run (640-pixel slices, 7.5 bpp, 4:2:2, link
saturated) failed on its stall check, although every slice bench ran the same
case without a stall::

   error at 29152.200 ns: stall in frame 0: valid 0 at clock 11 of line 0
   FIGURE mpix_per_s 450.5
   1 stalled frames, 7680 valid clocks over 8118 clocks; without stalls frame 0 takes 7702 clocks

Cause
-----

The dealer and the scheduler were not at fault. All four slices always had
their chunk words in time, and every late ``sched_ready`` came from the line
buffer window of one slice, with the word queue full. The line buffer is read
and written on alternate clocks, set by a turn flag that toggles in every
clock of the decode pipeline's gated clock. At full rate a group drops 1.5
words in three clocks, which is exactly the read rate, and the five-word read
queue held only two words beyond the window. When a two-word drop fell on a
write turn, the window of the next group was a word short in the clock in
which readiness is decided, so the slice held the scheduler for one clock.

A slice alone settles in the good phase after its first hold and never stalls
again, which is why the slice benches passed. In the top level the four turn
flags differ in phase, since each slice's pipeline gate first opens when its
own first chunk arrives. Each hold moves every slice by one clock, so slices 1
and 3 and then slices 0 and 2 took turns holding the lockstep, once every 13
clocks (4 groups and the hold). A trace of the smoke test showed it:

.. code-block:: text

   T 1776 adv 1 rdy 1111
     s0 wt1 cnt3 r10 r21 ri1 sup5 need3 step2 gx12
     s1 wt0 cnt3 r11 r20 ri0 sup4 need3 step2 gx12
   T 1778 adv 0 rdy 0101
   T 1791 adv 0 rdy 1010

Here ``wt`` is the turn flag, ``sup`` the words held and in flight, ``step``
the words that the group drops and ``need`` the window of the next group.

Fix
---

The read queue of ``slice_line_buffer_ctrl`` now holds six words, three
beyond the window, so the window is complete in either phase of the turn flag.
It costs one 40-bit entry a slice. The same margin later allowed the timing
work to ask for the window words a clock earlier (see the run record
"Placed timing of dsc_slice after RTL changes"), and the benches show that
free of stalls as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - five-word queue
     - six-word queue
   * - top-level bench, ``test=workload``
     - fail, 1 stalled frame, 8,118 clocks
     - pass, 7,702 clocks
   * - ``FIGURE mpix_per_s``
     - 450.5
     - 474.8
   * - top-level bench, 12 runs
     - 11 pass
     - 12 pass
   * - smoke test, workload, advances later than three clocks
     - 572 of 2,568 (572 clocks)
     - 0 of 2,568

The command was ``signoff run signoff/napoli_dsc.toml -j 4 --only bench``.
The slice benches (``run_slice_core.py``, 201 runs, and the six cases of
``tests/slice``) are bit-exact with the model before and after, with the same
spare clocks per frame in every full-rate run.

Not fixed here
--------------

The smoke test's ``link_reset`` run fails with 1,156 pixel mismatches, with
the committed RTL as well as with this change. The slices decode every pixel
correctly. The smoke test sends the case again once ``pix_valid`` has been low
for 300 clocks, but after the link reset the lanes are still draining frame 0
(2,573 steps of latency), so the smoke test takes that frame for the first
frame of the second sending and compares every later frame one frame off. The
top-level bench allows the drain and passes its ``link_reset`` run.
