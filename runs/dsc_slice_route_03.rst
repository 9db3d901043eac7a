dsc_slice: third pass from the floorplan to a filled GDS
=======================================================

The second pass (:doc:`dsc_slice_route_02`) stopped in detailed routing
with 62 stubborn faults, and its global route ended at -2.035 ns. This pass
changed the group loop's placement region and took the partition from the
floorplan to a filled GDS and views (``make slice-views`` in a build folder
of its own, flow commits 4ba6474 to 129627c, eight threads from detailed
routing on, seven before).

Cause and fix
-------------

All 62 faults of the second pass lay within 12 um of the group loop
region's east edge (x 2,320 to 2,332 um), where the prediction's neighbour
logic piled up beside the line buffer's controller and its read data pins:

.. code-block:: text

   9  net:u_line_buffer/net8939 net:u_core/u_predictor/u_neighbours/u_cb_second/_016_
   8  net:u_core/u_predictor/u_terms/cb_second_next[2] net:u_core/u_predictor/u_neighbours/u_cb_second/net4778
   4  net:u_core/u_predictor/u_neighbours/net8992 net:u_core/u_line_buffer_ctrl/net5065
      bbox = (2329.8150, 357.1450) - (2330.0200, 357.3200) on Layer Metal2

The same pile-up sent a ``nand2_1`` 78 um from its load at legalization,
which gave the second pass's -2.035 ns. The region now reaches under half
of the line buffer, not a third, and holds the loop at 45% fill, not 50%
(x 1,054 to 2,463 um, 26,681 cells, 365,233 um2).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - second pass
     - third pass
   * - tree, repaired (slow, placement parasitics)
     - -0.547 ns
     - -0.266 ns, TNS -7.99 ns, hold +0.080 ns
   * - global route, Metal2 and Metal3 usage
     - 53.6%, 58.6%, no overflow
     - 57.5%, 59.5%, no overflow
   * - global route, after repair and antennas
     - -2.035 ns
     - -0.27 ns, TNS -0.42 ns
   * - detailed route
     - 62 faults after 12 iterations
     - 0 after 6 iterations, then two antenna rounds to 0 (1 h 17 min)
   * - own extraction of the routed partition
     - -2.489 ns (sign-off)
     - -0.166 ns, TNS -0.44 ns, hold +0.020 ns

The global route's worst path runs from ``test_scan_en`` to the pipeline
clock gate's scan enable, a path that the sign-off's modes hold constant.
The worst path of the routed partition is again in the color history, with
a 0.55 ns launch-to-capture skew on a gated branch:

.. code-block:: text

   u_core/u_history/index[14]$_DFF_P_ to u_core/u_history/entries_read[16]$_SDFF_PN0_
     4.464  clock network delay at launch, 3.919 at capture
     0.224  1.447  1.173   7.455 ^ u_core/u_history/_17872_/Y (sg13g2_nor2_2)
                          -0.166   slack (VIOLATED)

.. image:: images/dsc_slice_route_03.png

*The routed third pass: rate buffer north-west, line buffer north-east,
the group loop under the line buffer's west half.*

Detailed routing was killed twice by memory exhaustion while the top's
sign-off ran beside it (the kernel picked the router, as it was set to),
and the third start ran through.

The ECO stage
-------------

The ECO stage ran on the routed partition and made it worse:

.. code-block:: text

   before   setup WNS  -0.166 ns TNS    -0.440 ns, hold WNS   0.020 ns
   after    setup WNS  -1.748 ns TNS    -5.886 ns, hold WNS   0.080 ns
     0.236  1.485  1.104   7.639 ^ fanout12199/X (sg13g2_buf_1)
     0.163  1.033  1.140   8.778 ^ fanout12198/X (sg13g2_buf_1)

Design repair had added fanout buffers, and their new nets carried no
parasitics while timing repair ran, because the ECO reads only the
extraction of the nets that existed. ``eco.tcl`` now puts placement
estimates on every net before it reads the extraction over them. That fix
has not had a run, so the partition's chain leaves the ECO out by default
(``SLICE_ECO=0``) and this pass's final database is the routed one.

Fill and views
--------------

With the flow's density fill under ours, Metal2 ended at 34.90%, under the
35% minimum, so the partition's fill is now ours alone (``USE_FILL=0`` for
the finishing stage). TopMetal2 fill keeps out of the bands of the top's
supply pairs.

.. code-block:: text

   fill_tiles: layer       before    after    min    max  shapes
   fill_tiles: Activ       34.48%   36.39%    35%    55%  2886
   fill_tiles: Metal1      30.18%   42.90%    35%    60%  40897
   fill_tiles: Metal2      16.39%   36.66%    35%    60%  71303
   fill_tiles: Metal3      21.26%   38.64%    35%    60%  55672
   fill_tiles: Metal4      14.40%   44.39%    35%    60%  79731
   fill_tiles: Metal5      12.46%   44.27%    35%    60%  82608
   fill_tiles: TopMetal1    5.78%   37.19%    25%    70%  9007
   fill_tiles: TopMetal2    0.00%   31.47%    25%    70%  8439

The views come from the final database with constraints that have no
``set_driving_cell``, one corner a session, and the abstract is closed over
the whole outline on Metal1 to TopMetal1.

Sign-off checks on the third pass
---------------------------------

``signoff run`` with a copy of the partition's configuration pointed at this
pass's files ran ``--only
parasitics,slack,clocks,electrical,routing,antenna,ir,lvs,placement,macros``
(no record, since the recorded partition run judges the first pass and the
top is built on it). DRC, the simulations and the proofs were not run on
this pass.

.. list-table::
   :header-rows: 1

   * - check
     - first pass (recorded)
     - third pass
   * - setup, slow
     - -2.489 ns, 781 endpoints
     - -0.166 ns, 12 endpoints, TNS -0.37 ns (color history)
   * - hold, fast
     - +0.020 ns
     - +0.020 ns
   * - clock-pin slew, typical
     - 244 ps at one pin
     - 322 ps at 22 pins (line buffer controller's ``pending`` registers)
   * - slew and capacitance
     - 78 and 70 pins over
     - one pin over, the line buffer's ``A_BIST_BM[3]`` (0.85 ns against the
       memory's 0.60 ns at slow); ``scan_in[2]`` meets logic with no buffer
   * - routing, antenna, placement, macros, LVS
     - pass
     - pass
   * - IR drop
     - 0.12% VDD, 0.10% VSS
     - 0.14% VDD, 0.09% VSS

The remaining misses are small and local, and the ECO with its fix is the
next step on this database.
