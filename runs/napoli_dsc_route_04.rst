napoli_dsc: fourth pass from synthesis to a filled, merged GDS
==============================================================

The build folder of the third top (:doc:`napoli_dsc_route_03`) was lost
with its machine, so the top was built again from synthesis, at flow
commits bc7ed21 to a4c5d5e and eight threads. Synthesis and the floorplan
ran while the partition's fourth pass (:doc:`dsc_slice_route_05`) was
being placed, and placement while it was routed, on that pass's views of
its clock tree stage (``make slice-early-views``). The clock tree and every
later stage take the views of the same pass's final database.

Synthesis and floorplan
-----------------------

Synthesis took the partition as a black box from its RTL and gave 104,252
cells with the partitions and memories (2.61 mm2 of the top's own cells
and memories), the same count as the third top. The floorplan placed the
supply taps at x = 479.47 to 4,034.92 um, 9.80 and 2,776.06 um (VDD) and
26.80 and 2,759.06 um (VSS), which the specification's tap table now gives.

Early views: the placed partition's view was no use for timing
---------------------------------------------------------------

The first placement read the views of the placed partition, and its repair
chased -6.0 ns at every partition's reset pin:

.. code-block:: text

   8.150 ^ u_slice3/clk_core (dsc_slice)
  -8.082    0.068   macro clock tree delay
  -4.543   -4.475   library setup time
                    -6.162   slack (VIOLATED)

Before the tree the partition's clock is one unbuffered net, and the view
carries its estimated delay of 8.08 ns as clock tree delay into every
check. The early views now come from the partition's clock tree stage,
whose abstract is the same file as the placed stage's.

Placement repair saw the platform's wire parasitics
---------------------------------------------------

On the tree-stage views the placement's repair ended at +0.004 ns, but the
placement report, on the same database, read -0.703 ns on lane 2's output
path (``u_lane2.u_sequencer.phase6[0]`` to ``u_output.pix_data[23]``,
through a ``nor4_1`` with 1.28 ns of slew). ORFS's detailed placement
script sources the platform's ``setRC.tcl`` after the design is loaded, over
the wire parasitics fitted to the routed partition, so the repair after
detailed placement timed Metal5 at about half its capacitance. The top's
hook now sources the fitted values again before its repair. Detailed
placement was run again with it:

.. list-table::
   :header-rows: 1

   * - figure
     - platform parasitics in the repair
     - fitted parasitics in the repair
   * - before the repair (fitted)
     - -
     - -4.306 ns, TNS -339.1 ns, 505 endpoints
   * - after the repair, as the repair saw it
     - +0.004 ns
     - +0.002 ns, two rounds
   * - placement report (fitted)
     - -0.703 ns
     - -0.008 ns, TNS -0.009 ns
   * - flat utilization, aspect
     - 53.3%, 1.640:1
     - 53.3%, 1.640:1, 8 of 8 floorplan checks

The partition's own placement repair has the same fault. Its fourth pass
was placed with it and then repaired at the tree on the fitted values
(-1.588 ns before, +0.002 ns after, as its record gives), and its next pass
will take the same fix.

Clock tree and global route on the final views
----------------------------------------------

The tree was built once the partition's views were written
(``do-4_1_cts``, ``do-5_1_grt``), from the placement above. The final
abstract is the same file as the early one, so the database's partition
master needed no change. The tree balances against the views' clock tree
paths (3.32 to 4.16 ns at the slow corner). The memories searched the
register tree alone and the spare flops got their five band trees:

.. code-block:: text

   [INFO FLW-0940] Memory clock pins taken off the tree: 16.
   [INFO FLW-0944] Spare flop clock pins behind their own root buffers: 284 in 5 bands.
   [INFO CTS-0037] Total number of delay buffers: 408
   [INFO FLW-0916] Decap in all: 5018 cells, 61228.7 um2, 5.78% of 1058515.5 um2 of logic; worst window (3 21) 0.00% (0.0 of 6.7 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - third top
     - fourth top
   * - tree, before repair (slow, placement parasitics)
     - -
     - -2.195 ns, TNS -215.2 ns; hold -1.354 ns
   * - tree, after repair (as the repair saw it)
     - +0.052 ns, hold +0.080 ns (770 hold buffers)
     - +0.051 ns, hold +0.080 ns (730 hold buffers)
   * - global route, overflow
     - 0 (267 before the spare trees were split)
     - 0; Metal2 27.6%, Metal3 29.5%
   * - global route, setup repair (global-route parasitics)
     - -0.98 ns, TNS -23.8 ns in the stage's report
     - +0.012 ns as the repair saw it (from -1.672 ns, 491 endpoints);
       -0.59 ns, TNS -10.79 ns in the stage's report
   * - global route, hold repair
     - -
     - +0.080 ns, 362 hold buffers; then 33 antenna diodes

The decap insertion found one window with 6.7 um2 of logic and no free
site, so its figure is 0%; the project's density check, which counts only
windows with usable rows, judges it after the ECO.

The stage's report, after the antenna diodes, again shows lane 3's write
data into its chroma buffer as the worst path, as on the third top:

.. code-block:: text

   8.07 ^ u_lane3.in_line_start$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  16.62 v u_lane3.u_chroma_buffer.u_macro/A_DIN[35] (RM_IHPSG13_1P_512x64_c2_bm_bist)
  15.28 ^ u_lane3.u_chroma_buffer.u_macro/A_CLK
         -0.59   slack (VIOLATED)

The memory is clocked 1.19 ns before the register that launches its write
data (6.88 ns against 8.07 ns behind the port), because the tree hangs
each memory ahead of the registers that capture its reads, which helps the
read and costs the write the same. The write logic itself takes 8.0 ns. On
the way, the tree's net from ``clkbuf_2_2_2_clk_core`` to the lane 3 gate's
leaf carries 0.76 pF and 2.75 ns of wire delay at global route. The memory
clock's place should be chosen from both the read and the write slack, and
that long net split, before the top is routed again.

Detailed route
--------------

Detailed routing ran on that global route (flow commit 4c9c8df, eight
threads) from 16:43 to 18:01: 0 violations after 52 minutes, then two
rounds of the router's antenna loop (19 nets, then 3), 0 violations and 0
antenna nets at the end.

ECO
---

The ECO ran at commit eacca01 on the routed top, against the partition's
views, LEF and GDS of its ECO-06 pass (:doc:`dsc_slice_eco_06`): the top's
tree was balanced for the fourth pass's views, whose clock tree paths
differ from these by at most 0.13 ns at the slow maximum and not at the
minimum. The local step (54 minutes) buffered ``test_mode`` ahead of its
18 pins, moved 135 tie cells beside their pins, gave 34 groups of far
clock sinks (mostly spare flops in the channels) their own buffers, and
put a buffer beside each of the ``clk_core`` and ``jtag_tck`` ports, whose
nets carried 0.47 pF (1.48 ns of slew at the slow corner). The timing step
(57 minutes) then worked on the extraction of that result:

.. code-block:: text

   before   setup WNS  -0.235 ns TNS    -1.557 ns, hold WNS  -0.009 ns TNS   -0.009 ns, slew 19, capacitance 1
   skew     setup WNS   0.033 ns TNS     0.000 ns, hold WNS  -0.009 ns TNS   -0.009 ns, slew 19, capacitance 1
   memories setup WNS   0.154 ns TNS     0.000 ns, hold WNS  -0.009 ns TNS   -0.009 ns, slew 19, capacitance 1
   after    setup WNS   0.129 ns TNS     0.000 ns, hold WNS   0.001 ns TNS    0.000 ns, slew 0, capacitance 1

On the extraction the worst setup paths were lane 0's chroma BIST engine
(-0.235 ns) and lane 3's chroma buffer writes. Useful skew put two groups
of the BIST engine's registers behind four buffers each (8 in all), and
lane 3's chroma buffer was clocked 0.17 ns later behind two buffers at its
clock pins:

.. code-block:: text

   [INFO FLW-0952] Useful skew: round 1, 5 registers on clknet_2_3__leaf_u_lane0.u_chroma_bist.engine_clk behind 4 more buffers (4 in all), data slack -0.235 ns, outputs 2.118223 ns.
   [INFO FLW-0952] Useful skew: round 1, 3 registers on clknet_2_2__leaf_u_lane0.u_chroma_bist.engine_clk behind 4 more buffers (4 in all), data slack -0.215 ns, outputs 2.205342 ns.
   [INFO FLW-0957] Memory clock: u_lane3.u_chroma_buffer.u_macro later behind 2 buffers for 0.166 ns (inputs 0.033, outputs 0.366 ns).

Design repair, run with ``test_mode``'s case analysis lifted, inserted 24
buffers and cleared the 19 slew misses behind that port; setup repair
found nothing to do, and hold repair added 62 buffers. The one capacitance
miss left is a chroma buffer's read data output pin (0.07 against 0.06 pF)
on lane 1. The step changed 217 cells and routed 182 nets again: 0
violations and 0 antenna nets after one antenna round.

Finishing
---------

The final report, the GDS merge with the four partitions' GDS, one copy of
each kit cell and the project's density fill ran at commit eacca01 (20:00 to 20:18).
The merge held 187 kit cells twice, which ``scripts/kit_cells.py`` reduced
to one copy; each kit memory is in the GDS once under its own name (the
single-port memory with 1,289 shapes and the dual-port one with 977, as in
the kit). The fill, kept out of the outlines of the 12 blocks:

.. code-block:: text

   fill_tiles: layer       before    after    min    max  shapes
   fill_tiles: Activ       32.79%   36.44%    35%    55%  27182
   fill_tiles: Metal1      34.80%   43.20%    35%    60%  162719
   fill_tiles: Metal2      26.43%   40.01%    35%    60%  239876
   fill_tiles: Metal3      28.63%   40.01%    35%    60%  202677
   fill_tiles: Metal4      31.06%   44.52%    35%    60%  232305
   fill_tiles: Metal5      28.56%   44.57%    35%    60%  272604
   fill_tiles: TopMetal1   38.24%   38.24%    25%    70%  0
   fill_tiles: TopMetal2 at 51.29%, goal 30%, not filled

The first sign-off parts stopped on the final netlist: a clock-port buffer
made by the ECO's local step and the net of the next insertion were both
named ``eco_clock_port17965``, since ``insert_buffer`` numbers cell and net
names from one counter. The database takes both, Verilog does not (the
sign-off's netlist reader and the scan bench's Verilator stopped on it).
The ECO now renames such nets before it writes each database
(``flow/common/unique_names.tcl``, commit 08e2f39). On this top the same
procedure ran once on ``5_route.odb``, ``6_1_fill.odb`` and
``6_final.odb``, with ``6_final.def`` and ``6_final.v`` written again from
the renamed database; one net was renamed (``eco_clock_port17965_net``).
The GDS holds no net names and was not written again.

The project's checks on the finished top:

.. code-block:: text

   check_offgrid: PASS no shape or instance origin off the 0.005 um grid, 43048 texts off it reported only
   SCAN PASS: 22 chains, 8197 clocks
   FAIL  decap by window: 23 of 512 windows with logic below 5.0%; worst 0.00% (0.0 of 29.7 um2) in window (22, 21)
   PASS  decap presence: 0 of 524 windows with usable rows hold no decap
   PASS  decap in all: 73303.6 um2 of decap, 5.69% of 1287318.6 um2 of logic, at least 5.0%
   PASS  spare area: 284 clusters, 36070.3 um2 of gates and flops without ties, 2.80% of logic, at least 2.0%
   PASS  spare coverage: 0 of 284 squares with usable rows hold no cluster
   PASS  spare ties: 4828 of 4828 spare inputs driven by tie cells alone, clocks by the tree

The decap check first also failed on spare ties, because it read the 181
buffers that the tree puts beside far spare flops' clock pins, named after
the flops, as members of their clusters; the check now takes them as tree
buffers (commit 08e2f39, with a case that fails on the old rule).

Sign-off checks
---------------

The sign-off ran on the finished top in three parts side by side, each
with its own output folder, at commit b219e6e's configuration: DRC alone
(``--only drc -j 3``), every logic, layout and timing check with LVS,
levels and goals (``--only logic,layout,timing,lvs,levels,goals -j 4``),
and the function checks (``--only function -j 3``). None of them is a
recorded run.

.. list-table::
   :header-rows: 1

   * - checks
     - verdict
   * - placement, equiv, antenna, grid, parasitics, corners, power,
       routing, exceptions, sdc
     - pass
   * - slack
     - met in every mode and corner: setup +0.129 ns (lane 3's chroma
       buffer read into ``rdata[9]``, slow), hold +0.0015 ns (fast); the
       check failed only on the pending rows of the earlier misses, which
       were removed
   * - power, ir
     - met. In the first part the partition's own run had not ended, so
       the partitions counted with no power (97.92 mW in all, VDD 0.62%);
       power and IR ran again once it had passed (``--only
       power,ir,lvs,levels``): 280 mW with each partition's 45.48 mW, VDD
       14.5 mV (1.21%), VSS 11.4 mV (0.95%) against the top's 1.35%. The
       check failed only on its pending row, removed
   * - macros, size, rtl, clocks' port skew
     - met; failed only on their pending rows, removed
   * - electrical
     - open: one memory output over its capacitance limit,
       ``u_lane1.u_chroma_buffer.u_macro/A_DOUT[51]`` at 66.73 fF against
       64 fF; every slew is met
   * - clocks
     - fail: four scan lockup latches' clock pins over the slew limit at
       the typical corner, worst 826 ps (``scan_lockup_18_1391/GATE_N``)
       against 150 ps
   * - structure, crossings, constrained
     - fail: the inputs of four of the five spare trees' root buffers are
       open, so 242 spare flops are clocked in no mode. The tree builder
       took those buffers off the clock net it rebuilt; the tree stage now
       puts them back and stops if one is missing (commit 599630b)
   * - design, bench, coverage, gatesim, mutants
     - pass: 24 of 24 gate-level runs on the final netlist with the
       partitions' final netlists, the BIST runs with a faulty memory
       among them; 474.8 Mpx/s
   * - lvs, levels, goals
     - In the first part LVS matched the top (612,112 instances, 75,892
       nets, 257 ports, no fault at any macro's edge) but could not take
       the partitions as clean, and levels failed, because the partition's
       own run had not ended. Run again once it had passed, both pass:
       the partitions count as clean from their own run, on this GDS and
       RTL. Goals: the die area is 12.58 mm2 (at most 12.7); the
       throughput goal needs the bench, which that part did not run
       (474.8 Mpx/s in the function part)
   * - drc
     - not judged: the run (``--only drc -j 3``, started at 20:18) had
       not ended when the work stopped; its back-end deck alone held
       17.8 GB

The misses were mended by a second round of the ECO on this layout, and
its full recorded run passes (:doc:`napoli_dsc_eco_05`).

.. figure:: images/napoli_dsc_route_04_ir.png
   :width: 80%

   Static drop on VDD with the partitions' power, full red at 16.2 mV:
   the worst (14.5 mV) lies in the middle of the west strip and along the
   channel between the second and third partition, which are fed down the
   ring's sides and the strips' straps; grey is the partitions and
   memories.

.. figure:: images/napoli_dsc_place_04.png
   :width: 100%

   The placed fourth top: the partitions in one column, the west strip, and
   the memory column with the lanes' logic to its east.

.. figure:: images/napoli_dsc_route_04.png
   :width: 100%

   The finished fourth top.
