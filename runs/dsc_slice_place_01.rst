dsc_slice: first placements
===========================

The partition was taken through synthesis, floorplan, scan replacement, grid,
global and detailed placement with ``make slice-place`` at 8.4 ns, on the RTL of commit 94bc0c0 (the same run repeated there gave the
same figures to the last cell). The run decided the partition's outline.

Outline
-------

The plan sized the partition for 16,000 cells in 2,060 x 520 um. The first
synthesis gave about 47,500 cells (683,000 um2 of standard cells, 747,000 um2
after scan replacement), and global placement stopped at 119% of the core.
The color history (about a third of the core), the reader's twelve-word queue
and the neighbour and prediction terms make up most of it. The outline was
derived again at 58% and 1.6:1 for the whole block, which gives a core of
2,850 x 635 um (see the partition floorplan in the specification).

Timing
------

On the new outline the first placement without repair read WNS -11.78 ns.
The paths were long chains of the smallest buffer on high-fanout controls
(``frame_mod3``, the registered ``advance``) and unbuffered wires across the
partition. Two changes followed: the RTL duplicates those controls and
registers them a stage earlier, and ``post_detail_place.tcl`` repairs setup
(three rounds at most, while TNS improves by 5%) before the report.

.. code-block:: text

   Setup at the slow corner after detailed placement, placement parasitics, ideal clock
   worst slack max -0.053
   tns max -0.088
    worst ns endpoints  levels  buffers  startpoint module -> endpoint module
      -0.053         3      15        4  u_core/u_predictor/u_neighbours -> u_core/u_predictor/u_terms

   core area           1810016.4 um2
   standard cells       720514.6 um2 in 51791 cells
   macros               300752.5 um2
   utilization              56.4 %

.. list-table::
   :header-rows: 1

   * - figure
     - no repair
     - with repair
   * - WNS (ns)
     - -4.19
     - -0.053
   * - TNS (ns)
     - -470
     - -0.088
   * - utilization
     - 55.6%
     - 56.4%

The group loop's worst slack into each module after repair: parser +0.047 ns
(25 levels from the Y funnel), rate control +1.98 ns, history +0.002 ns,
reconstruction +2.77 ns. The memory read paths (DOUT to the capture register)
have +0.435 ns (line buffer) and +0.398 ns (rate buffer); DOUT arrives about
6.9 ns after the clock. Repair stops at zero slack, so the parser and the
history update have no margin for the clock tree and routing.

.. image:: images/dsc_slice_place.png
   :width: 100%

Not checked in this run: clock tree, hold, global routing and congestion
(the global placer estimated overflow in about 15% of tiles on an early
run), and any mode but ``func``.
