dsc_slice: first full sign-off run
==================================

``signoff run signoff/dsc_slice.toml -j 8`` ran on the routed, filled
partition of :doc:`dsc_slice_route_01`, whose layout was built from commit
9b47796. The run itself used the configuration, constraints and benches of
commit c677491. Three checks failed for the
description or the benches rather than the layout; each was mended and
that check alone run again with ``--only``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, design, size, placement, bench, antenna, crossings, equiv,
       grid, coverage, parasitics, corners, exceptions, constrained, sdc,
       routing, power, macros, ir, lvs, mutants
     - pass
     - LVS clean against the merged GDS; no antenna violation; static drop
       within the partition's 0.6%
   * - structure
     - fail, then pass
     - ``test_mode`` is an unread input of the partition; listed under
       ``[[allow]]`` with its reason
   * - rtl
     - fail, then pass
     - the partition's reset was described as synchronous; its registers
       reset asynchronously, and the description now says so
   * - gatesim
     - 0 of 24, then 20 of 24, then 24 of 24
     - the lane's schedule assertions fired before the first reset on random
       register values, and the memory models did not recognize the
       netlist's names of the faulty memory in the BIST fault runs
   * - slack
     - 61 of 63
     - setup -2.489 ns in ``func`` and ``mbist`` at the slow corner, 781
       endpoints; hold met at every corner
   * - electrical
     - 15 of 28
     - slew and capacitance over on the same fanout chains; the line
       buffer's read data pins at 83 fF against 64 fF
   * - clocks
     - 12 of 15
     - one clock pin at 244 ps of slew at the typical corner, limit 150 ps
   * - drc
     - not finished when this record was written
     - the density deck flags the global minimum density (35%) on Activ and
       Metal1 to Metal5, 6 items; the front, back and well decks and four of
       the five extra decks had finished with none

The worst setup path, as the sign-off reads it with extracted parasitics:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.4893 ns (at least 0),
        u_core/u_history/shift[0][24]$_SDFF_PN0_/Q to u_core/u_history/entry[15][29]$_DFFE_PP_/D;
        781 of 10488 endpoints miss, by 722.7 ns in all
   fail slew/func/slow_1p08V_125C: 78 pins over; worst u_core/u_pixel_output/_178_/B 3.651 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 70 pins over; worst u_core/u_history/fanout6087/X 393.5 fF (at most 300)

Every miss is listed in ``signoff/pending``. The cause of the setup, slew
and capacitance misses is one: design repair built chains of
``sg13g2_buf_1`` on the color history's wide fanout nets, which looked fast
enough on estimated wires and are not once routed. The next run repairs on
the routed database with the extracted parasitics (the ECO stage) and keeps
the smallest buffers off long nets.

Gate-level runs
---------------

The first gate-level pass failed every run at 4 ns, before the bench's
first reset:

.. code-block:: text

   %Error: lane_chroma_buffer_ctrl.sv:475: Assertion failed in napoli_tb.dut.u_lane2.u_chroma_ctrl

The lane's assertions now start at the first reset. The second pass failed
only the two BIST fault runs: the memory models plant a stuck bit in the
memory that the run names (``+fault_mem=u_slice2.u_line_buffer``), and in
the flattened netlist that memory is ``\u_u_line_buffer.u_macro``. The
models now compare names without escapes, slashes or ``u_`` prefixes; the
RTL bench passes with it and prints each planted fault, and
``signoff run signoff/dsc_slice.toml --only gatesim`` passes all 24 runs on
the synthesized and the final netlists, the BIST runs through JTAG with a
faulty memory among them.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 369 s

Fill
----

The flow's fill (ORFS density fill with the platform's rules) leaves Activ
and Metal1 to Metal5 under the kit's global minimum of 35%. The top's fill
will need the same change: a fill of its own in tiles, with the cells'
outlines as the Activ keep-out.
