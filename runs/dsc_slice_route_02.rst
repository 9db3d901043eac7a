dsc_slice: second pass through the tree and routing
===================================================

The first routed partition (:doc:`dsc_slice_route_01`) met -0.107 ns at
global route and read -2.489 ns at sign-off. This pass looked for the cause,
changed the wire estimates and the repair settings, and took the placed
partition of :doc:`dsc_slice_place_01` through the tree, global routing and
detailed routing again (``make slice-grt``, then ``make slice-route``, flow commit
c100170). Detailed routing did not converge within the
time left, so the sign-off of this session was run on the first routed
partition (:doc:`dsc_slice_signoff_02`).

Wire estimates
--------------

The worst sign-off path of the first pass ran through chains of
``sg13g2_buf_1`` fanout buffers in the color history. One of them drove
323 fF at sign-off, while global routing had estimated 162 fF for the same
net. Its routed wire is 1,332 um long, 910 um of it on Metal5, and the
extraction gives 0.21 fF/um where the platform's estimate for Metal5 is
0.086 fF/um:

.. code-block:: text

   net u_core/u_history/net8380   routed 1332.4 um (Metal5 910.3, Metal4 348.7)
   global-route estimate  0.162 pF
   extraction (typical)   0.278 pF, sign-off slow corner 0.311 pF

A least-squares fit of every routed net of at least 20 um against the
sign-off extraction (``make rc-fit``, 22,090 nets, R2 0.967) gives
0.15 to 0.23 fF/um on Metal2 to Metal5 and 0.44 ohm/um on each. The flow
now loads these values per corner from the tree on (see the physical flow
in the specification). With them the same global-routed database reads
-1.76 ns in place of -0.107 ns, which is the honest figure.

Repair settings
---------------

At global route with the fitted values the worst stage was a ``nor2_2``
with 2.1 ns of slew on a 330 fF net, below the kit's 2.5 ns limit, so design
repair had left it alone. Design repair now works to half the slew limit
and 80% of the capacitance limit. The tree stage then repaired to -0.547
ns (TNS -13.8 ns), against -0.925 ns (TNS -118 ns) without the margins.

Global routing
--------------

Global routing finished with no overflow, and its repair reached -0.230 ns
(26 endpoints). Legalizing the repair's cells then moved one cell 114 um,
and after antenna repair the stage ended at -2.035 ns on the neighbour
terms:

.. code-block:: text

   Metal2          195080        104639           53.64%             0 /  0 /  0
   Metal3          289938        169969           58.62%             0 /  0 /  0
   Metal4          358128         74496           20.80%             0 /  0 /  0
   Metal5          439526        122495           27.87%             0 /  0 /  0

   u_core/u_predictor/u_neighbours/luma_third_setup[14]  -2.04 (VIOLATED)
     0.293  2.720  2.133   7.735 v u_core/u_predictor/u_neighbours/_0717_/Y (sg13g2_nand2_1)

A one-load ``nand2_1`` drives 293 fF there, so the prediction cluster
still holds wires of over a millimetre between neighbouring terms.

Detailed routing
----------------

Detailed routing converged slowly in the same cluster. After 12 iterations
and about 95 minutes 62 violations were left, all shorts on Metal2 and
Metal3 around (2460, 394) um in the predictor's nets, and the last two
iterations did not reduce them. The run was stopped there.

.. code-block:: text

   iteration  1   24,024 violations
   iteration  4    1,437
   iteration  8      171
   iteration 12       62 (unchanged from iteration 11)

The first pass converged in 13 iterations with fewer repair buffers in the
cluster. The next pass starts from global routing with the layer
adjustments that took detailed routing under half the time on another IHP
block (0.65 on Metal2, 0.5 on Metal3, 0.15 above), and with more room for
the prediction cluster's repair cells.

The ECO stage
-------------

``flow/common/eco.tcl`` was run on the first routed partition as a trial.
Read on its own extraction it reported the sign-off figure exactly (setup
-2.489 ns, 78 slew and 70 capacitance violations); design repair, setup
repair and hold repair then brought setup to -0.722 ns before rerouting,
with 1,064 cells new, resized or moved and 1,893 nets to reroute. The
detailed router revisits the whole partition even for these nets, so the
reroute takes about as long as a full route (20% after 16 minutes on four
threads), and it was stopped to leave the machine to the sign-off runs.
Two faults found on the way were fixed first: extraction in the ECO's own
session dropped the router's patches (DRT-1010 on a diagonal wire), so
extraction now runs in a session of its own, and ``remove_fillers`` took
the decap cells too, which are spacer cells in this kit.

What was not done
-----------------

No sign-off run was made on this pass, and its figures are the flow's.
The ECO stage has not completed a reroute on either pass.
