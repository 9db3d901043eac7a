dsc_slice: first pass from placement to routing
===============================================

The partition was taken from placement through the clock tree, global and
detailed routing with ``make slice-final`` at 8.4 ns, with the project's own
scan stitch, decap and spare clusters, port diodes and the constraints read
again after the tree. Three attempts were needed before detailed routing,
each stopped by one cause that the next one fixed.

Scan enable without a tree
--------------------------

The first clock-tree stage read a setup slack of -129.9 ns on the clock
gates' test enables:

.. code-block:: text

   Startpoint: test_scan_en (input port clocked by clk_core)
   Endpoint: u_line_bist/u_clock_gate/u_cell (rising clock gating-check end-point clocked by clk_core)
     5116   34.017   98.688  109.055  117.543 ^ test_scan_en (in)
                                    -129.865   slack (VIOLATED)

Placement repairs with the functional constraints, where the scan enable is
a constant, so its 5,116 loads had no buffer tree. The flow's constraints
after the tree leave the enable free, so that repair sees the shift paths'
hold. ``post_cts.tcl`` now runs design repair before timing repair, which
builds the enable's tree. The second attempt then stopped because the port
diode on ``test_scan_en`` was marked do-not-touch, which bars buffering its
net (RSZ-3006). Diodes are no longer marked.

Global routing
--------------

The third attempt built the tree and repaired it to a setup slack of -0.544
ns, then global routing ran 45 minutes and stopped with 122 gcells over
capacity (GRT-0116), all in the group loop's cluster next to the line
buffer, mostly on the horizontal layers:

.. code-block:: text

   Metal2          136460         79811           58.49%             0 /  1 /  5
   Metal3          238809        153976           64.48%             2 /  1 / 24
   Metal4          335290        110035           32.82%             1 /  2 / 26
   Metal5          409819        149974           36.60%             2 /  0 / 67
   Total          1120378        493796           44.07%             5 /  4 / 122

The router's reserve was lowered at the route stage to 0.5 on Metal2, 0.4
on Metal3 and 0.1 on Metal4 and Metal5 (``pre_global_route.tcl``). Global
routing then finished in 54 s with no overflow:

.. code-block:: text

   Metal2          195080        104615           53.63%             0 /  0 /  0
   Metal3          289938        169597           58.49%             0 /  0 /  0
   Metal4          358128         73714           20.58%             0 /  0 /  0
   Metal5          439526        121144           27.56%             0 /  0 /  0
   Total          1282672        469070           36.57%             0 /  0 /  0

Detailed routing took the extra Metal2 demand hard: 21,795 violations after
the first pass and 8,938 after the second, almost all Metal2 shorts and
spacing, before the third pass cut them to 638. Keeping Metal2 at 0.65 and
relaxing only the horizontal layers is the next change to try.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - note
   * - detailed placement, repaired
     - -0.053
     - -0.088
     - not judged
     - ideal clock
   * - clock tree, repaired
     - -0.544
     - -4.712
     - +0.076
     - insertion delay 4.4 ns at the flops, clock gates at 1.65 ns
   * - global route, repaired
     - -0.107
     - -0.3
     - +0.085
     - 12 endpoints in the predictor's neighbour terms

Cells added on the way, from the stage logs:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scan chains
     - 4 of 1,271 flops, 0, 2, 17 and 13 lockup latches
   * - decap
     - 3,651 cells, 5.58% of 804,287 um2 of logic, worst 100 um window 5.45%
   * - spare clusters
     - 126 in 91 of 100 squares (9 squares beside the memories have no rows),
       2.22% of the logic
   * - port diodes
     - 45, one on each signal input
   * - clock tree
     - 35 clock nets, about 1,400 ``sg13g2_buf_16``

The clock tree is long: every gated net gets an H-tree over the whole
partition at a buffer every 100 um. The clock gates sit at 1.65 ns and their
flops at 4.4 ns, so an enable path loses about 2.7 ns. That is where the
-0.544 ns after the tree came from, and the route-stage repair recovered
most of it.
