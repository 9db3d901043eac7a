napoli_dsc: placement with the partition's views
================================================

The top was synthesized from the RTL with registered cross-block controls
(lane settings as 16-bit beats, two stages each way between scheduler and
lanes, a skid buffer in front of the parser, reset stages beside each
partition and lane) and placed with ``make top-place`` at 8.4 ns. For the
first time the partition came in as its own abstract and timing views,
written from the partition's clock-tree database (``make slice-early-views
ABSTRACT_SOURCE=4_cts``), one corner a session. The top's own six scan
chains were stitched after global placement.

West strip
----------

A first placement in this session kept the 150 um west strip. After setup
repair it read WNS -3.292 ns and TNS -2,204 ns over 1,769 endpoints, all in
the stream logic. The link FIFO, parser, frame queue, dealer and scheduler
hold about 2,300 flip-flops, and they filled the strip over its whole 2.7 mm
height, so a parser path ran through nine long-wire buffers:

.. code-block:: text

   Startpoint: u_parser.u_input.out_data[13]$_DFFE_PP_
   Endpoint: u_parser.pairs[1][13]$_DFFE_PP_
        1    0.133    0.105    0.247    7.546 ^ wire9141/X (sg13g2_buf_8)
        ...
        4    0.212    0.105    0.236    9.625 ^ wire9133/X (sg13g2_buf_8)
                                       -3.292   slack (VIOLATED)

The strip was widened to 300 um with the rest of the outline unchanged. The
stream logic now clusters in about 1.4 mm beside the stream pins, and the
block is 4,444.32 x 2,710.26 um.

The same run showed that synthesis had merged the eight reset stages into
one register, because they have the same inputs. The stage's process now
carries ``keep``.

Result
------

.. code-block:: text

   Setup at the slow corner after detailed placement, placement parasitics, ideal clock
   worst slack max 0.006
   tns max 0.000

   PASS  flat utilization within 53 +- 2 %     52.7 % (6.344 of 12.045 mm2: top cells 1.053,
                                                4 x partition cells 0.722, memories 2.404)
   PASS  core aspect within 1.6 +- 0.1          1.640 (4444.32 x 2710.26 um)
   PASS  channels between partitions at most 30 um   26.46, 26.46, 26.46
   8 of 8 floorplan checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - 150 um strip
     - 300 um strip, no repair
     - 300 um strip, repaired
   * - setup WNS (ns)
     - -3.292
     - -2.702
     - +0.006
   * - setup TNS (ns)
     - -2,204
     - -433
     - 0.000
   * - flat utilization
     - 54.5%
     - not read
     - 52.7%

Slack by mode on the same database (``make top-mode-timing``, setup at the
slow corner, ideal clocks): func +0.006 ns, mbist +0.006 ns. Shift read
-6.085 ns because the constraints still gave the link chain bit 19, which
the six-chain plan gives to a core chain. The constraints were corrected
after this run. Hold is not judged before the clock tree.

.. image:: images/napoli_dsc_place_02.png
   :width: 100%

Not checked in this run: hold, the clock tree and routing (see the later
records), and the shift mode with the corrected constraints.
