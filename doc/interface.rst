Interface
=========

This page lists what is seen at the ports and registers of both levels. The
stream and coding rules behind the values are in :doc:`specification`.
Valid/ready links transfer a word in every clock in which both are high. A
valid, once raised, stays high with its data unchanged until the transfer.

Top level (``napoli_dsc``)
--------------------------

The stream, clocks, resets, status, JTAG and test ports are on the west edge.
Lane i's pixel ports leave on the east edge beside lane i's band.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.4 ns
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 11.111 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``link_valid``
     - in
     - 1
     - ``clk_link``
     - stream word valid
   * - ``link_ready``
     - out
     - 1
     - ``clk_link``
     - FIFO has room and both domains are out of reset
   * - ``link_data``
     - in
     - 64
     - ``clk_link``
     - stream word
   * - ``link_last``
     - in
     - 1
     - ``clk_link``
     - last word of a packet
   * - ``pix_valid``
     - out
     - 4
     - ``clk_core``
     - lane i pixel valid on bit i
   * - ``pix_data``
     - out
     - 120
     - ``clk_core``
     - lane i in bits 30i+29:30i, Y in the top ten bits, then Cb, then Cr
   * - ``pix_line_start``
     - out
     - 4
     - ``clk_core``
     - with pixel 0 of each line, low in every other clock
   * - ``pix_frame_start``
     - out
     - 4
     - ``clk_core``
     - with pixel 0 of line 0, low in every other clock
   * - ``irq_stream_error``
     - out
     - 1
     - ``clk_core``
     - one-clock pulse for each malformed packet, each stream time-out and each
       clock of ``slice_error`` high in any slice, at most one in two clocks;
       up to 15 events wait, and events beyond that are not pulsed
   * - ``jtag_tck``
     - in
     - 1
     -
     - test clock, 50 ns
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``jtag_tms``
     - in
     - 1
     - ``jtag_tck`` rising
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck`` rising
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck`` falling
     - test data out, zero outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in function
   * - ``test_scan_en``
     - in
     - 1
     - static in function
     - scan shift enable
   * - ``scan_in``
     - in
     - 22
     - shift clocks
     - chain inputs: slice i on 4i+3:4i, top core chains on 20:16, top link chain
       on 21
   * - ``scan_out``
     - out
     - 22
     - shift clocks
     - chain outputs, same order

The panel's pixel outputs are valid-only: the source-driver transmitters take
every pixel with ``pix_valid`` high and cannot stall the block. All four bits
of each of ``pix_valid``, ``pix_line_start`` and ``pix_frame_start`` are equal in
every clock, because the lanes run in lockstep.

Partition (``dsc_slice``)
-------------------------

The chunk link, scheduler, status, BIST and test ports are on the west edge,
the ``dec_`` bus on the east edge. Every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``chunk_valid``
     - in
     - 1
     - chunk word valid
   * - ``chunk_ready``
     - out
     - 1
     - the slice takes the word; low while the rate buffer or the item queue is
       full and during reset
   * - ``chunk_data``
     - in
     - 32
     - chunk or parameter-set word
   * - ``chunk_kind``
     - in
     - 2
     - 0 line chunk, 1 chunk of line 0, 2 parameter set, 3 flush
   * - ``chunk_last``
     - in
     - 1
     - last word of the item
   * - ``sched_ready``
     - out
     - 1
     - the next group can start at an advance in the next clock
   * - ``sched_first``
     - out
     - 1
     - with ``sched_ready`` high, the next group is group 0 of line 0 of a
       frame; low while ``sched_ready`` is low
   * - ``sched_advance``
     - in
     - 1
     - one-clock pulse starting a slot, at most one in three clocks
   * - ``dec_valid``
     - out
     - 1
     - decoded pixel valid
   * - ``dec_luma``
     - out
     - 10
     - luma
   * - ``dec_cb``
     - out
     - 10
     - Cb, zero when ``dec_chroma_valid`` is low
   * - ``dec_cr``
     - out
     - 10
     - Cr, zero when ``dec_chroma_valid`` is low
   * - ``dec_chroma_valid``
     - out
     - 1
     - the pixel carries the chroma of its position (even pixel of a chroma line)
   * - ``dec_line_start``
     - out
     - 1
     - pixel 0 of a line
   * - ``dec_frame_start``
     - out
     - 1
     - pixel 0 of line 0
   * - ``slice_error``
     - out
     - 1
     - one-clock pulse for each coding, length or parameter-set error
   * - ``bist_start``
     - in
     - 1
     - one-clock pulse starting the March test of both memories
   * - ``bist_done``
     - out
     - 1
     - high from the end of the test until reset
   * - ``bist_fail``
     - out
     - 2
     - bit 0 rate buffer, bit 1 line buffer; valid with ``bist_done``
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``test_scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Memory instances are named for test access: ``u_slice<i>.u_rate_buffer.u_macro``,
``u_slice<i>.u_line_buffer.u_macro``, ``u_lane<i>.u_chroma_buffer.u_macro`` and
``u_lane<i>.u_delay_buffer.u_macro``, where ``u_macro`` is the kit macro inside
each wrapper.

``bist_start`` comes only while the slice is idle: the top's BIST controller
stops the dealer and the scheduler and waits for the slice's reader to go idle
before it raises it.

JTAG registers
--------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0101``. Test-Logic-Reset selects IDCODE. Codes not listed select BYPASS.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
   * - IDCODE
     - 0001
     - device identification, ``0x1D5C0001``
     - 32
   * - BIST_CTRL
     - 1000
     - bit 0: an Update-DR with 1 starts memory BIST; captures 0
     - 1
   * - BIST_STATUS
     - 1001
     - bits 15:0 fail bits, 16 done, 17 running; read only
     - 18
   * - STATUS
     - 1010
     - bits 7:0 malformed packets, 15:8 ``slice_error`` pulses of all four
       slices (exact counts since core reset, saturating at 255), 16
       ``link_ready``, 17 traffic stopped for BIST; read only
     - 18
   * - BYPASS
     - 1111
     - bypass
     - 1

The manufacturer field of IDCODE (bits 11:1) is zero and is set by chip
integration. Status bits are captured from ``clk_core`` through synchronizers:
``done`` and ``running`` directly, and the fail bits and counts only while they
are stable (fail bits once ``done`` reads 1; counts may be one update behind).
The slice-error count takes one error a clock, so after a burst of errors
it may trail for as many clocks as the burst had errors.

Resource conflicts
------------------

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
   * - rate buffer port A write and port B read on one address in one clock
     - cannot happen: the reader never reads a word that the FIFO has not yet
       written, and the writer never writes a word that is unread, since the
       FIFO counts are updated a clock after the write
   * - line buffer read and write
     - they take alternate clocks; a word of the previous line is always read
       before the current line's word at that address is written
   * - chroma line buffer and delay buffer
     - one port each; reads and writes are scheduled in fixed turns by the lane
       step count, and the write of a new chroma line at a position follows the
       last read of the oldest line there
   * - a parameter set behind chunk words of the same frame
     - it is read in stream order and becomes active at the next chunk of kind 1,
       so the frame in progress is decoded with its own set
   * - two parameter sets before one frame
     - the later one wins
   * - a TAP access while BIST runs
     - any instruction is served; BIST_STATUS shows ``running``; a second start
       while running is ignored
   * - link FIFO full
     - ``link_ready`` is low and the link layer holds its word
   * - link FIFO empty
     - the parser waits; no word is lost or read twice
   * - ``sched_advance`` while ``sched_ready`` is low
     - cannot happen: the scheduler advances only when all four slices are
       ready, and it steps the lanes alone while it drains them
   * - a chunk for a slice whose rate buffer is full
     - the dealer waits; after 4096 clocks with no advance the stream is resynchronized
       (see the decode scheduler)
   * - a frame start while the frame queue is full
     - the parser waits; after 4096 clocks with no advance the stream is
       resynchronized in the same way
   * - a frame start after one of slices 1 to 3 got no chunk with ``first``
       set, or more than one, since the previous frame start
     - the parser waits while the slices decode what they hold; after 4096
       clocks with no advance the stream is resynchronized in the same way,
       and the frames whose packets came before the fault leave whole
