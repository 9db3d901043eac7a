napoli_dsc: first pass through the clock tree and routing
=========================================================

The placed top of :doc:`napoli_dsc_place_02` was taken through the clock
tree, global routing and detailed routing with ``make top-cts`` and ``make
top-final``, with the partition's views from its clock-tree database. The
flow's constraints in this run still gave the two reset ports an input
delay against the mean clock arrival (see below).

Clock tree
----------

The core clock's register tree came out 25 to 26 buffers deep, with about
9.9 ns from the clock pin to the dealer's flops at the slow corner. The tree
builder balances the registers against the partitions, whose views carry
4.4 ns of internal insertion delay, so it put a chain of about fifty
``sg13g2_buf_16`` delay buffers (0.1 ns each) at the root of the register
tree. A trial of the tree alone with a buffer every 300 um in place of
100 um halved the depth (12 to 13) but kept 9.0 ns, because the delay chain
remains. Clocking the partitions' pins straight from the root would shorten
the chain by the macro tree's 3.7 ns.

.. code-block:: text

   Clock clk_core
      9.88 source latency u_dealer.g_skid[2].u_skid.chunk_data[26]$_SDFFE_PP0P_/CLK ^
     -4.37 target latency u_slice2/clk_core ^

Reset ports
-----------

After the tree, the reset synchronizers' recovery paths read -6.1 ns. The
reset ports had an input delay against the mean clock arrival and a
maximum-delay bound of one core period, so the tree's 5.5 ns of mean
latency counted against the bound. They are asynchronous, so the
constraints now bound them by the maximum delay alone. The flow run kept the
old constraints, so its own slack figures include these paths. Read again
with the corrected constraints on the globally routed database (placement
parasitics, tree propagated), the worst setup path is elsewhere:

.. code-block:: text

   setup WNS -1.232 TNS -270.588
   hold WNS -0.521 TNS -13.893

   Startpoint: ... u_lane0.u_chroma_buffer.u_macro/A_CLK
                            10.012   10.012   clock network delay (propagated)
     1    0.080    0.240    6.906   16.918 ^ u_lane0.u_chroma_buffer.u_macro/A_DOUT[12]
   Endpoint: u_lane0.u_chroma_buffer.rdata[12]$_DFFE_PP_
                             8.284   16.684   clock network delay (propagated)
                                     -1.232   slack (VIOLATED)

These are the memory read paths of review item R11. The tree clocks each
lane memory about 1.7 ns after its capture registers, and the read takes
6.9 ns, so the 8.4 ns period is lost to skew, not to logic. With the two
clocks equal the path has about +0.5 ns. The fix is in the tree: the
memories' clock pins hang on the register tree, or the capture registers get
a clock tap later than the memory's. The reset stages' recovery paths now
meet locally (+0.835 ns to lane 3's output registers).

Global routing
--------------

With the lane settings as 16-bit beats, the top routes globally with no
overflow on any layer, over the memory column too (review item R10):

.. code-block:: text

   Metal2          525493        147346           28.04%             0 /  0 /  0
   Metal3          769944        219850           28.55%             0 /  0 /  0
   Metal4          976412         70561            7.23%             0 /  0 /  0
   Metal5         1297566         71703            5.53%             0 /  0 /  0
   TopMetal1         158955           167            0.11%             0 /  0 /  0
   Total          3728370        509627           13.67%             0 /  0 /  0

The earlier trial (:doc:`napoli_dsc_grt_trial_01`) overflowed 42,027 times
over the partitions with the 182-bit bus.

Cells added on the way
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scan chains
     - 5 core chains of 1,631 flops (0, 13, 47, 55 and 57 lockup latches) and
       one link chain of 546; 119 TAP flops left off
   * - partition diodes
     - 180 at the partitions' inputs, 200 at the gates their outputs drive
   * - spare clusters
     - 296, 3.56% of the logic; the squares in the channels between
       partitions each get one
   * - decap
     - 5,948 cells, 5.54% of the logic, but 55 windows in the channels and
       corridors have no free site left and hold none
   * - hold buffers at the tree
     - 4,629

Detailed routing and finishing
------------------------------

Detailed routing reached 0 violations in its ninth iteration; the antenna
loop then found none over the ratio, with the boundary diodes in place. Fill
and the merged GDS, with the four partitions' own GDS inside, followed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 3743857 um.
   finish report_worst_slack
   worst slack max -5.44
   tns max -215.21
   Worstcase IR drop: 2.78e-02 V
   Percentage drop  : 2.31 %

The flow's slack still counts the reset ports' old constraints. Its own
drop analysis reads 2.31% on VDD and 2.17% on VSS, against the top's share
of 1.0%: the grid is fed only at the ten taps a rail on the north and south
edges, 2.7 mm apart, and the partitions' own grids carry the middle of the
block. This is the next floorplan question (straps over the partitions on
TopMetal2 wider, or the partition's grid joined at more points).

.. image:: images/napoli_dsc_route.png
   :width: 100%

Not run in this record: the top's full sign-off run, flat timing across
both levels, the top's scan shift simulation and the density check on the
final DEF.

The density check on the final DEF (``make top-density``):

.. code-block:: text

   FAIL  decap by window: 106 of 384 windows with logic below 5.0%; worst 0.00% (0.0 of 187.8 um2)
         in window (8, 14) at (825.1, 1392.9) to (923.9, 1489.7) um
   PASS  decap in all: 72316.5 um2 of decap, 5.50% of 1314710.6 um2 of logic
   PASS  spare area: 296 clusters, 37594.4 um2 of gates and flops without ties, 2.86% of logic
   FAIL  spare coverage: 103 of 296 squares with rows hold no cluster

The failing windows and squares are the channels between partitions and
the corridors above and below the stack, whose seven rows hold the
long-wire buffers. Decap and spares there need sites kept free for them
before the repeaters go in.

First sign-off checks of the top
--------------------------------

``signoff run signoff/napoli_dsc.toml --only placement,routing,antenna,slack,clocks``
ran on the final top with the partition's final views and the corrected
constraints:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  slack        43 of 63 items passed
         fail setup/func/slow_1p08V_125C: -1.8854 ns, u_lane0.u_chroma_bist.element[0]$_DFFE_PN0P_/Q
              to u_lane0.u_chroma_bist.bist_addr[0]$_DFFE_PN0P_/D; 473 of 19240 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.99292 ns, u_slice0/dec_frame_start
              to u_lane0.in_frame_start$_DFF_PN0_/D; 179 of 19190 endpoints miss
         fail output_hold/func/slow_1p08V_125C: -0.39146 ns, u_slice0/scan_out[2] to scan_out[2]
   PASS  routing      6 of 6 items passed
   FAIL  clocks       28 of 33 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.58213 ns (at most 0.5),
              u_lane0.u_chroma_bist.stage[4]$_DFF_PN0_/CLK at 9.048, mean 8.466
         fail slew/func/typ_1p20V_25C: 324.36 ps (at most 150), spare_21_13_0_sdfrbpq/CLK; 39 of 9294 pins over

The hold misses on the partitions' outputs come from the same tree: it was
balanced against the partition's clock-tree views (written from its
``4_cts`` database), and the final views put the partition's outputs
earlier than the late register tree expects. The rest of the top's checks
(function on the netlists, logic, power, drop, decks) have not run.
