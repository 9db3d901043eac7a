Placed timing of dsc_slice after RTL changes
============================================

These runs time the ``dsc_slice`` partition at 8.4 ns at the slow corner
(1.08 V, 125 C) after global placement and design repair, with scan flops,
clock gates, 5% OCV and 250 ps of setup uncertainty, and then after the
flow's setup repair and detailed placement. Every run is
``make slice-place`` in its own build folder with at most 4 threads, and the
runs of the final RTL and the second run of the committed RTL used one copy
of the flow scripts, so that the flow could not change under them. Figures before
repair come from the database after design repair (``3_4_place_resized``),
with placement parasitics and the ``func`` constraints. The ``mbist``
constraints time the same paths with the same budgets, and they give the same
figures. The group loop keeps exactly three register stages per group in
every version.

Cause
-----

The committed RTL placed at -12.7 ns before repair. Most of that was fanout
and distance rather than logic depth. Design repair builds its fanout trees
of the smallest buffer, at about 0.5 ns a level, and the loop region pushes
every module that is not in it to both of its sides. The stage 1 neighbour
terms, the line-buffer control and the reader each ended up split across
1 mm or more:

.. code-block:: text

   -12.714  u_core/group_first (1354,242) -> u_neighbours ... (2579,165) ... u_cb_second (1358,301)
            ... (2434,283) ... (1245,280) ... -> u_core/u_neighbours/cb_second[42]

The paths that mattered were control registers with a large fanout in front
of deep logic: the group position selecting the window words in front of the
median terms, the registered advance in front of the line-buffer queue's
adders, the parsed mode in front of the history's move-to-front selects, the
funnel's index bits driving three 32-way reads, and the word pop driving the
reader's queue shift in three stages in a row.

Changes
-------

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - paths it removes
   * - neighbours
     - The window-only part of the median terms (selected b, c, d, e, their
       comparisons and differences) is registered a clock before the parse in
       ``slice_neighbours``, from one-hot selects decoded a clock earlier
       still. Stage 1 only adds the left neighbour (``slice_neighbour_terms``).
       Both sit in ``u_predictor``, inside the loop region. The window words
       must now be read by t-1 for a ready in t, which the six-word read
       queue allows without a stall.
     - ``u_core -> u_neighbours``
   * - color history
     - Reads decode each index to one select line per entry. The
       move-to-front shifts and the history flag are registered in stage 2.
       The history loads its own copy of the index fields with the funnel.
     - ``u_parser -> u_history``, ``u_demux -> u_history``
   * - line-buffer control
     - The group's drop is registered a clock ahead, and the insert positions
       are decoded from registers for both outcomes, so the advance only
       selects. The stored group's position is registered here instead of in
       the core.
     - ``(top) -> u_line_buffer_ctrl``, ``u_core -> u_line_buffer_ctrl``
   * - reader
     - The pop count shifts the queue through one seven-way select, without
       the saturating minimum in front. A close is decoded from registers and
       ``line_done`` only enables it.
     - ``u_demux -> u_reader``, ``u_core -> u_reader``
   * - parser
     - Registered flat, block and history flags instead of the mode bits,
       and local copies of the chroma and parity flags.
     - ``u_parser -> u_predictor``, ``u_core -> u_parser``
   * - chunk input
     - Both occupancy outcomes are counted from registers, and the link word
       only picks one.
     - ``(top) -> u_chunk_input``

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - cells after synthesis
     - flip-flops
     - area after synthesis (um2)
     - WNS before repair (ns)
     - TNS before repair (ns)
     - violating endpoints
     - WNS after repair (ns)
     - TNS after repair (ns)
   * - committed, region at 0.65 fill
     - 48,844
     - 4,599
     - 911,523
     - -12.714
     - -4,775.3
     - 1,827
     - not reached
     - not reached
   * - committed, region at half fill
     - 48,844
     - 4,599
     - 911,523
     - -9.239
     - -4,629.4
     - 1,985
     - not reached
     - not reached
   * - history, reader, neighbours (step 1)
     - 47,448
     - 5,051
     - 920,506
     - -5.702
     - -2,456.3
     - 1,199
     - -0.005
     - -0.008
   * - and line buffer, parser (step 2)
     - 47,874
     - 5,070
     - 923,524
     - -5.004
     - -1,314.1
     - 750
     - -0.009
     - -0.011
   * - and reader select, chunk input (step 3)
     - 47,651
     - 5,070
     - 922,954
     - -4.925
     - -483.4
     - 398
     - not reached
     - not reached
   * - and stored group in the line buffer (step 4)
     - 47,682
     - 5,070
     - 921,799
     - -4.037
     - -503.0
     - 379
     - not reached
     - not reached
   * - final, with the history's index copy and the setup in the predictor
     - 47,489
     - 5,085
     - 921,958
     - -4.324
     - -536.8
     - 450
     - +0.004 (repair log)
     - 0.0 (repair log)

After repair, step 1 placed 52,149 cells (721,259 um2, 56.5% with the
memories) and step 2 52,580 cells (724,809 um2). The final RTL ended its
setup repair with no violating endpoint::

       0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -4.338 | -254.0 | -535.6 | 504 | u_core/sched_ready$_DFF_PN0_/D
    final | 37 | 232 | 75 | 0 | 44 | +0.2% | -0.361 |   -0.8 |   -0.4 |   1 | u_core/sched_ready$_DFF_PN0_/D
    final |  2 |   8 |  5 | 0 |  5 | +0.0% |  0.004 |    0.0 |    0.0 |   0 | u_core/u_history/entries_read[69]$_SDFF_PN1_/D

Worst module pairs before repair, committed RTL (first run) and final RTL:

.. list-table::
   :header-rows: 1

   * - committed: startpoint -> endpoint
     - worst (ns)
     - endpoints
   * - ``u_core -> u_core/u_neighbours``
     - -12.714
     - 295
   * - ``u_core/u_demux -> u_reader``
     - -6.062
     - 308
   * - ``(top) -> u_core/u_line_buffer_ctrl``
     - -5.594
     - 208
   * - ``u_core/u_parser -> u_core/u_history``
     - -5.348
     - 680
   * - ``u_core/u_demux -> u_core/u_history``
     - -5.119
     - 102
   * - ``u_core -> u_core/u_line_buffer_ctrl``
     - -3.770
     - 90
   * - ``u_core/u_rate_control -> u_core/u_predictor``
     - -2.707
     - 14
   * - ``u_core -> u_reader``
     - -1.973
     - 46

.. list-table::
   :header-rows: 1

   * - final: startpoint -> endpoint
     - worst (ns)
     - endpoints
   * - ``u_core -> u_core`` (``stage2_valid`` through the demux's fetch to ``sched_ready``)
     - -4.324
     - 4
   * - ``u_core/u_history -> u_core/u_history`` (index copy to the reads)
     - -3.834
     - 159
   * - ``u_core/u_predictor/u_neighbours -> u_core/u_predictor/u_terms``
     - -3.574
     - 77
   * - ``u_core/u_line_buffer_ctrl -> u_core/u_predictor/u_neighbours``
     - -2.759
     - 24
   * - ``u_core/u_predictor/u_neighbours -> u_core/u_predictor/u_neighbours``
     - -2.264
     - 23
   * - ``u_core/u_rate_control -> u_core/u_predictor``
     - -1.921
     - 8
   * - ``u_core -> u_reader``
     - -1.260
     - 25
   * - ``(top) -> u_core/u_line_buffer_ctrl``
     - -1.225
     - 55

What failed or went unchecked
-----------------------------

Detailed placement in the loop region failed in most runs, independent of
these changes, on cells of the loop's own modules::

   [ERROR DPL-0017] cannot place instance u_core/u_history/entry\[19\]\[8\]$_DFFE_PP_.

It failed in the first legalization for the committed RTL and for steps 3
and 4, and in the legalization after repair for the final RTL, also with a
larger horizontal displacement. Steps 1 and 2 went through. So the final
RTL has no placement report, only the repair log above. The flow's region
and repair settings also changed between the runs (region at 0.65 fill for
the first run of the committed RTL and for step 1, at half fill from step 2
on), so the figures after repair compare runs of the flow as it stood at
each time. The committed RTL was therefore placed again with the flow of the
final run, which gives the like-for-like pair before repair: -9.239 ns and
-4,629.4 ns against -4.324 ns and -536.8 ns.

Hold, clock tree, routing and the ``shift`` mode were not timed here.
