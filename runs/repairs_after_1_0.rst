Repairs after release 1.0
=========================

Release 1.0 (bada444) showed six defects at the ports of ``napoli_dsc``, each
with legal input, and its static drop was judged at the power of a partly idle
run. This record gives the cause of each, the repair, the bench part that
shows it, and the runs of the new layout.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1

   * - defect on release 1.0
     - cause
     - repair
   * - A frame ended early by a kind-1 chunk in every slice is lost, and later
       frames are misframed until a reset. When one slice alone meets an early
       kind-1, its lane falls out of step.
     - The scheduler ended a frame only when its own group count reached the
       frame height. Nothing told it that the slices had ended the frame.
     - The partition has a new output ``sched_first``, high with
       ``sched_ready`` when the ready group is a frame's first. The scheduler
       starts a frame only with all four first, ends the frame and drains when
       all four show first inside it, and asks the dealer for a time-out's
       action at once when only some do.
   * - Lone first chunks of slice 0 fill the frame queue, and the block hangs.
     - The time-out counted only while a word waited on a full slice, and
       the parser waited at a full frame queue with no word for the dealer.
     - The time-out also counts while the parser holds a frame start at a
       full frame queue. The parser also checks that each of slices 1 to 3
       gets exactly one first chunk between two first chunks of slice 0, and
       resynchronizes before the next frame when one does not.
   * - After a link reset or time-out the slices can hold another parameter
       set than the parser and lanes, or one mixed word by word.
     - The flush emptied the slices' rate buffers and cut their load passes,
       while the parser kept its own copy.
     - The parser keeps the whole last in-range set from the clock after its
       last word is read and deals it again to all four slices behind every
       flush.
   * - A link reset in the middle of a group lets the group's unsent pixels
       out with luma 0.
     - The flush cleared the slice's ``dec_`` registers after the group's
       first pixel, whose slot the lane had already marked valid.
     - The pixel output finishes a group whose first pixel has left. A group
       that would start in the flush clock is still dropped.
   * - A core reset during BIST changes ``BIST_EN`` next to a memory access.
     - The march engine cleared ``bist_en`` in its asynchronous reset.
     - ``bist_en`` clears at the first clock edge in reset, while the
       requests still drop at once.
   * - STATUS bits 15:8 read 28 for 32 slice errors.
     - The backlog of errors still to be counted held 7.
     - The backlog holds 255, as many as the count can reach.

The specification, the interface and the integration notes give the new rules.
The parser's resynchronization at once after a failed first-chunk check was
later replaced by a hold of the frame start until the stream time-out, since
it cut a whole frame dealt right before the fault (:doc:`recovery_behind_whole`).

Bench
-----

The bench parts were written from the specification's rules, and each fails on
the release RTL. Sign-off allows 12 bench runs a level, so a run now is a list
of parts, each started from reset with its own case. Both levels' lists hold
the same 12 runs.

.. list-table::
   :header-rows: 1

   * - part
     - on the release RTL
     - on the repaired RTL
   * - ``early_end``
     - ``pixel mismatch in frame 0 line 0 pixel 0 lane 0``: the first frame
       out is the next frame
     - pass
   * - ``out_of_step``
     - ``lanes out of step: valid 1101 line_start 1101 frame_start 1101``
     - pass
   * - ``lone_first``
     - ``watchdog: no pixel and no link word for 40000 clocks``
     - pass
   * - ``missing_first``
     - slice 2 a frame behind for good: ``pixel mismatch in frame 1 line 0``
     - pass
   * - ``set_reset``
     - ``frame C did not leave whole as decoded with either set`` in four of
       eight rounds
     - pass, frame C decoded with one whole set in every round
   * - ``link_reset_group``
     - ``luma or strobe mismatch in the cut frame``, seen Y 0
     - pass
   * - ``bist_reset``
     - ``access next to a BIST_EN change`` from all 16 memories
     - pass
   * - ``status_count``
     - ``STATUS counts 28 slice errors and 0 malformed packets, expected 32
       and 0``
     - pass

On the repaired RTL (``signoff run ... --only design,bench,coverage,mutants``
at both levels) the bench passes 17 of 17 items at the top and 15 of 15 at
the partition, 474.8 Mpx/s. Coverage is 98.8% of lines and 97.4% of
branches at the top and 99.5% and 98.1% at the partition. Mutants: 93.3% of
all and 85% of control mutants at the top, 90% and 90% at the partition.

Power over sustained decode
---------------------------

The workload run spends 16% of its clocks with neither decode nor output, and
its output starts 2,573 steps after its decode. Both levels now take power
over the span in which the slices decode and the lanes output at once (27,867
to 70,917 ns, 5,125 core clocks), as in a tall frame. The gate-level run keeps
the RTL's clock times.

On the synthesized netlists with activity of the workload run, power in that
span is 1.39 times the whole-run average at the top and 1.43 times at a
partition. Synthesis has no clock tree, so the final netlist's ratio lies
between 1.27 (tree power constant) and 1.39. The top's drop at release 1.0,
1.207% on VDD, scales to 1.51 to 1.66% against its share of 1.35%.

The top's north-south current runs in its TopMetal1 straps in the strips
beside the partition column. They were 10 um every 50 um and are now 14 um
every 40 um, 1.7 times the metal of each rail (1,020,976 to 1,739,152 um2 of
VDD). The grid generator failed on the wider straps in the 21 um column of
rows between the partitions and the memories (PDN-0179): a sweep of widths
from 10 to 14 um, pitches from 25 to 50 um and offsets in steps of 0.5 um
passed only at 50 um with straps of 12 um or less. Those rows are removed,
and the grid then builds.

At equal currents on the placed top (OpenROAD's static analysis, sources at
the ten supply taps of each rail, typical cell power at an activity of 0.1
and 61.4 mW a partition), the new straps give 0.63 times the old grid's worst
drop on VDD (14.69 against 23.30 mV) and 0.81 times on VSS (15.05 against
18.57 mV). With the current of each partition spread over its supply straps
instead of one node, the ratios are 0.59 and 0.85. Applied to release 1.0's
drops and the power ratio above, the top should read 1.0 to 1.1% on VDD and
1.2 to 1.3% on VSS. These are estimates; sign-off has not yet measured
either level at the new power.

First layout pass
-----------------

The partition was built from synthesis with ``make slice-views
NUM_CORES=8``. Placement and global route were clean (Metal2 56% used, no
overflow; setup estimate -0.527 ns at global route, as usual before
extraction). Detailed route reached 0 violations after 20 iterations. From
the fifth it was held at 86 shorts and spacing faults on Metal2, all within
x 2,300 to 2,450 um and y 350 to 400 um, in the chroma neighbour and term
logic of the predictor beside the line buffer, the place the group loop
region's comment names from an earlier pass. Its stubborn-tile iterations
cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 86.
   ...
   [INFO DRT-0199]   Number of violations = 4.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

.. image:: images/dsc_slice_repairs_route.png

*The routed partition before its ECO.*

The ECO's local step changed 139 cells (24 far clock-sink groups, 54 tie
cells, the clock port's buffer, 37 decap cells) and removed the wires of
66 nets. Its detailed route then assigned tracks to every wire of the
partition and started from 4,232 violations:

.. code-block:: text

   [INFO DRT-0184] Done with 154573 vertical wires in 8 frboxes and 244249 horizontal wires in 2 frboxes.
   [INFO DRT-0199]   Number of violations = 4232.
   [INFO DRT-0199]   Number of violations = 1360.
   [INFO DRT-0199]   Number of violations = 1230.
   [INFO DRT-0199]   Number of violations = 1220.

Each iteration took about nine minutes, and the ECO route runs only
optimization iterations, not the stubborn-tile iterations that cleared the
first route. A second run of the same step in a copy of the build folder
gave the same 4,232 after its first iteration. Release 1.0's ECO route
finished within its stage's 27 minutes. The router re-routes every region
in its first iteration anyway: a detailed route of the clean routed
database with no change at all (fillers removed, one iteration, eight
threads) also assigned tracks to every wire, but ended it with 252
violations (148 Metal1 and 104 Metal2 spacing) in 77 seconds, against the
ECO's 4,232 (2,600 of them shorts on Metal2 and Metal3) in 11 minutes. The
ECO route's report in the copy places 1,664 of its 2,047 markers within
x 2,300 to 2,500 um and y 300 to 400 um, on the nets of the same chroma
neighbour and term logic as the first route's hotspot. Two of the ECO's new
clock buffers (the line buffer controller's data clock, at x 2,578 um, about
80 um east of it) and
its rewired nets are near that spot, and the router, which re-routes each
region in its first iteration, meets the hotspot again without the
stubborn-tile iterations that cleared it the first time. The cause is the
hotspot itself (see the next section).
The partition therefore had no final views, and
the top has only been placed, on the views of the partition's clock tree
stage (``make slice-early-views``):

.. list-table::
   :header-rows: 1

   * - top, placed on early views
     - figure
   * - floorplan checks
     - 8 of 8 pass (utilization, pins, taps, keep-outs)
   * - cells
     - 64,324 standard cells, 1,081,301 um2; 80.0% of the core with the
       partitions and memories
   * - setup at the slow corner, ideal clock
     - 0.000 ns worst after repair, none violated

.. image:: images/napoli_dsc_repairs_place.png

*The placed top with the wider TopMetal1 straps.*

Not run: the top's clock tree, routing and ECO; the partition's and the
top's sign-off runs; the project's layout checks (flat timing, scan shift,
reset on the final netlists, lane latency, density).

What made the hotspot
---------------------

The first pass's databases were read in scratch sessions. At global
placement the spot held no more pins than the rest of the partition; at
legalization it filled up. Counting every pin, supply pins included, the
20 by 20 um bins below the line buffer's pin edge at x 2,260 to 2,440 um
held 28 to 95 pins after global placement and up to 259 after detailed
placement. ``flow/common/report_pin_density.tcl``, written for this and
since run by ``make slice-pin-density``, counts signal pins only: on the
first pass's global route database 89 bins held more than 100, the worst
151 (55 on average), most of them in
``u_core/u_predictor/u_neighbours/u_cb_second`` and
``u_core/u_predictor/u_terms/u_cb_second``.

The cells came from the line buffer itself. After global placement 865
cells of prediction's chroma logic (``u_cb_second`` of the predictor, of its
neighbours and of its terms) lay over the memory, and legalization moved
them to the nearest free rows, those just below its pin keep-out. The group
loop's region is a box over the full core height that covers the west half
of the line buffer, and the global placer's log for the region reads
``Fixed instances: 0`` with a region area of 899,380 um2, the whole box: it
counts as fixed inside a region only the region's own members, so the
memory's area counted as free rows.

Trials in a scratch session from the first pass's ``3_2_place_iop.odb``,
each a global placement with the flow's arguments:

.. list-table::
   :header-rows: 1

   * - trial
     - cells over the line buffer
     - after legalization and improvement straight from global placement,
       without the flow's design repair (signal pins, worst 20 um bin)
   * - as the flow ran
     - 865
     - 163, 32 bins over 100
   * - placement padding of two sites on the neighbour and term cells
     - 865 (the same placement: the global placer ignores instance padding)
     - not run
   * - the line buffer a member of the region's group
     - 0 (the region's log reads ``Fixed instances: 1``, 151,294 um2)
     - 128, 11 bins over 100

The line buffer is now a member of the region (``flow/dsc_slice/loop_region.tcl``),
and the region is removed before legalization as before.

Second layout pass
------------------

``make slice-views NUM_CORES=8`` at 000ac9f rebuilt the partition from its
floorplan (synthesis unchanged), then ``make signoff NUM_CORES=8`` ran its
density and scan checks and its sign-off beside the top's flow.

.. list-table:: Partition stages (UTC, 24 December)
   :header-rows: 1

   * - stage
     - ended
     - result
   * - floorplan, global placement
     - 05:11
     - region of 27,189 cells, x 1,046.5 to 2,462.8 um; no cell over the
       line buffer
   * - detailed placement
     - 05:15
     - 53,235 cells, 57.5% of the core with the memories; setup +0.042 ns
       (slow, ideal clock); worst bin 117 signal pins, 38 bins over 100
   * - tree, global route
     - 05:25
     - no overflow, Metal2 57.3%, Metal3 58.5%; setup estimate -0.243 ns
       (-0.527 on the first pass); worst bin 125 signal pins, 50 over 100
       (151 and 89 on the first pass)
   * - detailed route
     - 05:57
     - 32.5 minutes (98 on the first pass); 0 violations after the fifth
       iteration, then one antenna round, 0 violations and 0 antenna nets
   * - ECO, local step
     - 06:11
     - 25 far clock-sink groups, 33 tie cells, one input and the clock port
       buffered (124 cells); its route 1,630, 380, 365, 4, 0 violations
   * - ECO, timing step
     - 06:29
     - 36 useful-skew buffers, then repair; its route 1,284 to 0
       violations; flow timing before setup -0.173 ns and hold -0.071 ns,
       after +0.048 and +0.059 ns
   * - finishing, GDS, fill, views
     - 06:36
     - one Liberty view a corner, each in a session of its own, and the
       closed abstract
   * - decap, spares, scan
     - 06:38
     - all pass: worst decap window 5.50%, 5.57% in all, spares 2.21%;
       **SCAN PASS**, 4 chains, 6,392 clocks

The detailed route's iterations, against the first pass's:

.. code-block:: text

   second pass  20223  7617  7180  281  15  0
   first pass   22939  9250  9450  672  171  89  86  86  4 ... 0 (25th)

.. image:: images/dsc_slice_repairs_final.png

*The finished partition of the second pass.*

The partition's sign-off in ``make signoff`` (06:37 to 07:48, six jobs)
passed every check but ``record``, which compared the run's figures with
release 1.0's in runs/signoff.csv: power 62.827 against 45.458 mW, since
the power window changed, and wire 3.377 m against 3.485 m. ``signoff run
signoff/dsc_slice.toml --only
size,bench,placement,routing,power,slack,exceptions,constrained --record``
(own ``--out``, SIGNOFF PARTIAL, 8 passed) then wrote the partition's rows,
committed at a1405df with nothing else.

.. list-table:: Partition sign-off figures (make signoff at 000ac9f)
   :header-rows: 1

   * - item
     - figure
   * - setup, every mode, slow
     - +0.0485 ns, the line buffer's read into ``u_line_buffer/rdata[23]``
       (func and mbist)
   * - hold, every mode, fast
     - +0.0591 ns, ``u_reader/staged_word[0][13]`` into the rate buffer's
       capture register ``rdata[19]`` (its scan data pin)
   * - port skew of ``clk_core``, func
     - 0.419 ns (slow), 0.260 (typical), 0.191 (fast), at most 0.5
   * - power over the steady state, typical
     - 62.83 mW, 100% of 187,505 pins annotated
   * - static drop, ideal supplies on the TopMetal1 pins
     - VDD 0.118% (1.41 mV), VSS 0.115% (1.38 mV), at most 0.25%
   * - routing, antenna, LVS, DRC
     - 0 violations, 0 antenna nets, LVS clean, 0 DRC markers with the
       kit's extra rules (69 minutes)
   * - bench, gate level, coverage, mutants
     - 15 of 15; 24 of 24; 99.5% of lines and 98.1% of branches; 90% of all
       and 90% of control mutants
   * - size
     - 42,766 cells as the sign-off counts them (48,037 in the synthesized
       netlist)

.. code-block:: text

   Endpoint: u_line_buffer/rdata[23]$_DFFE_PP_
                       0.0358    0.0007    4.1060 ^ u_line_buffer/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   26.1174    0.0961    6.8116   10.9176 ^ u_line_buffer/u_macro/A_DOUT[23] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.1205    0.0001   11.3177 ^ u_line_buffer/rdata[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                       0.0408    0.0001   11.9455 ^ u_line_buffer/rdata[23]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.6955   clock uncertainty
                                -0.3486   11.3662   library setup time
                                           0.0485   slack (MET)

The top
~~~~~~~

The first ``make signoff`` at 000ac9f (started 06:37) built the top from
synthesis on the partition's new views while the partition's sign-off ran.
Since that run's partition sign-off had failed ``record`` only, it could
not end with exit status 0, so once the partition's figures were recorded
it was stopped at 09:02, in the top's second ECO round, and ``make signoff
NUM_CORES=8`` started again at 4657cdf (a clean checkout; the build folder
kept). The second run took every stage up to the first ECO round from the
first, since their inputs were unchanged, ran the second round again, and
ran the partition's sign-off again beside it.

.. list-table:: Top stages (UTC, 24 December)
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, placement
     - 06:48
     - 8 of 8 floorplan checks; 53.5% flat, 1.640:1; 64,331 cells;
       setup -0.001 ns (slow, ideal clock)
   * - tree, global route
     - 07:16
     - no overflow (14.10% of the resources; Metal3 30.02%, Metal2 27.61%,
       TopMetal1 0.17%)
   * - detailed route
     - 08:10
     - 54 minutes with two antenna rounds; 0 violations, 0 antenna nets
   * - ECO round 1
     - 08:52
     - local step: 41 far clock-sink groups, 70 tie cells, three clock
       ports, one input; timing step: 20 useful-skew buffers, memory clock
       pins, repair. Flow timing (both corners loaded) before setup
       -0.431 ns, hold -0.080 ns, 49 slew misses; after -0.019, -0.045, 0
   * - ECO round 2 (second run)
     - 09:48
     - 19 tie cells moved, 13 useful-skew buffers, hold margin at the
       partitions' inputs; flow timing after: setup -0.013 ns, hold
       +0.007 ns, 0 slew misses
   * - finishing, GDS merge, density fill
     - 09:58
     - each kit cell once; fill kept inside each level
   * - density and scan checks
     - 10:03
     - **SCAN PASS**, 22 chains, 8,407 clocks; decap and spare check fails
       one window (below)

The flow's timing reads both corners in one session, and its -0.013 ns is
not the sign-off's, which times one corner at a time and reads +0.0899 ns.

The failing window is (32, 21) of the top's 100 um grid, x 3,195.4 to
3,294.2 um and y 2,070.5 to 2,167.3 um. It lies over lane 0's delay buffer
(from y 2,072.0 um), and its only logic is the upper 0.94 um of the row
below the memory: ``clkbuf_3_6_3_spare_clock_4`` (``sg13g2_buf_16``) and
the spare flop ``spare_21_14_0_sdfrbpq``, 6.7 um2 in the window. The check
counts a cell's area in each window it overlaps, and the window has no row
of its own for a decap cell.

.. image:: images/napoli_dsc_repairs_final.png

*The routed top of this commit.*

Sign-off and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` at 4657cdf ran from 09:03 to 11:25 UTC and
ended with exit status 1, for ``make top-density`` alone. The top's
figures were recorded beside its sign-off with ``signoff run
signoff/napoli_dsc.toml --only
size,bench,placement,routing,power,slack,exceptions,constrained --record``
(own ``--out``, committed at 63a682c), before that sign-off's ``record``
check ran. ``--release`` runs at both levels, each with its own
``--out``, followed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off (make signoff; ``--release``)
     - **SIGNOFF PASS**, 29 checks, DRC with the extra rules; **SIGNOFF
       PASS** with ``--release``
   * - top sign-off (make signoff; ``--release``)
     - **SIGNOFF PASS**, 31 checks; **SIGNOFF PASS** with ``--release``.
       Setup +0.0899 ns (``u_lane0.in_line_start`` into lane 0's chroma
       buffer ``A_DIN[24]``), hold +0.0622 ns (into lane 3's chroma
       buffer), port skew 0.237 ns (slow), 389.66 mW, static drop VDD
       1.23% (14.8 mV) and VSS 1.07% (12.8 mV), LVS clean, DRC 0 markers
       on every deck, gate level 24 of 24, coverage 98.8% and 97.4%,
       mutants 93.3% and 85%
   * - ``make slice-density``, ``make slice-scan``, ``make top-scan``
     - pass; **SCAN PASS** at both levels (4 chains, 6,392 clocks; 22
       chains, 8,407 clocks)
   * - ``make top-density``
     - **fails** one window of 517 (above); 5.71% of decap in all, spares
       2.69%, every square covered
   * - ``make reset-check``, ``make reset-check-final``
     - pass: 1,477 checks, 0 unknown control bits on the synthesized and
       the final netlists; with a reset cut open, 2,027 unknown bits
   * - ``make flat-timing``
     - met in every mode: setup +0.0486 ns (+0.206 ns across the
       boundary), hold +0.0591 ns (+0.105 ns across the boundary),
       parasitics on 100% of the drivers
   * - ``make lane-netlist``
     - pass: exactly 2,573 lane steps on every pixel of the workload,
       4:2:2, 4:2:0 and throttled cases, 0 unequal clocks

Together the levels drop 1.35% on VDD at the steady-state power (1.23% of
the top and 0.118% of a partition), 1.69% at 1.25 times that power,
under the requirement's 2%.

Not run on this layout: ``make handoff`` (the integration notes' density
windows and pin tables are of earlier layouts and name their runs).
