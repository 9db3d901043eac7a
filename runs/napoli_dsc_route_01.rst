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
