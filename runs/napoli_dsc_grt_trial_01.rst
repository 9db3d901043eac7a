napoli_dsc: global-route trial of the memory column
===================================================

The placed top (see :doc:`napoli_dsc_place_01`) was given a clock tree
without timing repair and routed globally with ``make top-grt-trial``, in a
folder of its own, to see whether the memory column lets the 120 pixel bits
and the seam paths reach the east edge before the partition height is fixed.
The partitions were the stand-in abstracts of that run, which block Metal1 to
Metal5 over their whole outline, so only TopMetal1 crosses them.

Result
------

The memory column routes. Nothing overflows over the memories, in the
memory-controller channels or in the east strip, and no pixel or seam net
overflows. The memory column therefore sets no limit on the partition
height, and the partition can stay at 170 rows.

The top as a whole does not route. About 145 wires must cross the partition
column from the west strip to the lanes, most of them the scheduler's 182-bit
lane settings bus, and their repeaters were placed in the middle channel
between ``u_slice1`` and ``u_slice2``. The router then spilled over the
partitions, where only TopMetal1 is free.

.. list-table:: Routing cells over capacity, third trial
   :header-rows: 1

   * - region
     - over capacity
   * - over the memories
     - 0 of 23,217
   * - memory-controller channels
     - 0 of 21,945
   * - east strip
     - 0 (at most 91% used)
   * - pixel and seam nets
     - none
   * - over the partitions
     - 31,752
   * - channels between partitions
     - 339 of 10,719
   * - total overflow
     - 42,027

.. image:: images/napoli_dsc_grt_trial.png
   :width: 100%

Closing the channels to all cells made detailed placement fail (DPL-0034 on
70 instances), so the channels keep soft blockages. The fix belongs in the
RTL: the lane settings are static for a frame and can cross to the east over
a few wires (a short serial load before the frame starts) or be held in a
register set in each lane loaded over a narrow bus, and the abort and step
controls need pipeline registers along the way. Not checked here: detailed
routing, and routing with the partition's real abstract.
