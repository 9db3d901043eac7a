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

Detailed routing and finishing
------------------------------

Detailed routing reached 0 violations at its 13th iteration, after 21,795,
9,638, 8,938, 638, 221 and 27 on the way. The antenna check then found 6
nets over the ratio; the router's diode loop fixed them and routed the
changes again to 0 violations, and ``check_antennas`` ends with none. Fill,
the final report and the merged GDS followed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO ANT-0002] Found 0 net violations.
   finish report_worst_slack
   worst slack max -1.65
   tns max -299.56
   Percentage drop  : 0.71 %

The flow's own report after routing reads -1.65 ns, against -0.107 ns at
global route. The worst paths run through chains of ``sg13g2_buf_1`` that
design repair built on high-fanout nets of the color history; with routed
wires each stage costs 1.1 to 1.3 ns:

.. code-block:: text

   Startpoint: u_core/u_history/shift[1][5]$_SDFF_PN0_
   Endpoint: u_core/u_history/entry[21][6]$_DFFE_PP_
      1.32    5.35 ^ u_core/u_history/fanout8223/X (sg13g2_buf_1)
      1.22    6.57 ^ u_core/u_history/fanout8220/X (sg13g2_buf_1)
      1.29   11.47 ^ u_core/u_history/fanout6987/X (sg13g2_buf_1)
      1.09   12.56 ^ u_core/u_history/fanout6985/X (sg13g2_buf_1)
                                  -1.65   slack (VIOLATED)

These are for the ECO stage on the routed database (repair with the
extracted parasitics, then an incremental route), which is not written yet.

The project's density check on the final DEF (``make slice-density``) shows
what the route-stage repair did to the targets met before routing:

.. code-block:: text

   FAIL  decap by window: 2 of 168 windows with logic below 5.0%; worst 4.48% (70.8 of 1578.5 um2)
         in window (0, 2) at (4.8, 185.2) to (103.1, 275.9) um
   PASS  decap in all: 44884.6 um2 of decap, 5.57% of 806323.0 um2 of logic
   FAIL  spare area: 126 clusters, 16003.0 um2 of gates and flops without ties, 1.98% of logic
   PASS  spare coverage: 0 of 91 squares with rows hold no cluster
   PASS  spare ties: 2142 of 2142 spare inputs driven by tie cells alone, clocks by the tree

Both misses are small: the repair after global routing added logic after
the last top-up. The margins (10% over each target) go up, or the top-up
moves after the route-stage repair.

.. list-table:: The route in figures
   :header-rows: 1

   * - figure
     - value
   * - detailed route violations
     - 0, 20 iterations with the antenna loop
   * - antenna violations
     - 0 by ``check_antennas``
   * - wire length
     - 3.46 m
   * - setup WNS after routing (flow's report)
     - -1.65 ns, TNS -299.6 ns
   * - static drop (flow's own analysis)
     - 0.71% of VDD

.. image:: images/dsc_slice_route.png
   :width: 100%

Not run yet in this record: the ECO stage, and the sign-off run, whose
results are in :doc:`dsc_slice_signoff_01`.
