napoli_dsc: first placement
===========================

The top level was synthesized with the partitions as black boxes, floorplanned
from the partition's new outline, and placed with ``make top-place`` at 8.4
ns. The partition was represented by an abstract of its own size and pins
(2,859.84 x 642.60 um, signal pins on Metal3 at the west and east edges,
supply pins on TopMetal1) with a stand-in timing view, because the partition
flow does not write its views before routing yet. Timing into and out of the
partitions is therefore not real in this run.

Floorplan
---------

The partition grew from the planned 2,060 x 520 um to 2,860 x 643 um, so the
column is 177 rows a partition with seven-row channels, and the block came
out at 4,294.56 x 2,710.26 um. The project's flat check counts the cells of
both levels and the 16 memories over the top core.

.. code-block:: text

   PASS  memories, all levels                                         16
   PASS  flat utilization within 53 +- 2 %                            53.0 % (6.172 of 11.639 mm2: top cells 0.886,
                                                                      4 x partition cells 0.721, memories 2.404)
   PASS  core aspect within 1.6 +- 0.1                                1.585 (4294.56 x 2710.26 um)
   PASS  partitions in one column                                     u_slice3 .. u_slice0 at x 185.28
   PASS  channels between partitions at most 30 um                    26.46, 26.46, 26.46
   PASS  signal pins on their sides (stream, clocks, JTAG, test west; pixels east)  251 pins
   PASS  pixel pins level with their lane's band                      all inside
   PASS  5 supply taps a rail on TopMetal2 at each of north and south
   8 of 8 floorplan checks passed

An earlier placement on a 4,502 x 2,907 um core read 47.1% and failed the
check, and one before it on 4,251 x 2,665 um read 61.2%. The outline was set
again from the placed partition's cell area each time.

Timing
------

Setup at the slow corner after placement, ideal clocks, reads WNS -3.108 ns.
The worst paths are control paths that cross the block: from the link FIFO's
abort register in the west strip through the parser's and dealer's controls
to the FIFO's read-data enables, with chains of ``sg13g2_buf_16`` repeaters
(about 0.4 ns each) standing for wire. The memory column and east strip hold
the four lanes, and the scheduler's step, frame settings and abort controls
reach them across about 3 mm. These paths need registers on the way, which is
RTL work for the next run.

.. code-block:: text

   Startpoint: u_link_fifo.link_abort$_DFF_PN0_
   Endpoint: u_link_fifo.u_read.word_data[31]$_DFFE_PP_
   ...
     1    0.180    0.074    0.406    1.310 ^ place29864/X (sg13g2_buf_16)
     4    0.228    0.073    0.398    1.709 ^ place29863/X (sg13g2_buf_16)
   ...
                                       -3.108   slack (VIOLATED)

.. image:: images/napoli_dsc_place.png
   :width: 100%

Not done in this run: timing with the partition's real views, hold, the clock
tree, and the global-route trial, which has its own record
(:doc:`napoli_dsc_grt_trial_01`).
