Runs
====

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps of setup uncertainty, with ideal
clocks and placement parasitics until the clock tree is built. Utilization is
cells and memories over the level's core. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`dsc_slice_place_01`
     - dsc_slice
     - floorplan (planned 2,060 x 520 um)
     - -
     - -
     - -
     - -
     - -
     - placement refused at 119% of the core
   * - :doc:`dsc_slice_place_01`
     - dsc_slice
     - detailed placement, 2,860 x 643 um, no repair
     - -11.78
     - -10,805
     - -
     - -
     - -
     - 60.6%
   * - :doc:`dsc_slice_place_01`
     - dsc_slice
     - detailed placement with setup repair
     - -0.053
     - -0.088
     - -
     - -
     - -
     - 56.4%, 51,791 cells
   * - :doc:`napoli_dsc_place_01`
     - napoli_dsc
     - detailed placement, 4,295 x 2,710 um, partitions as stand-in abstracts
     - -3.108
     - -
     - -
     - -
     - -
     - 53.0% flat
   * - :doc:`napoli_dsc_full_rate`
     - napoli_dsc
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - workload 474.8 Mpx/s
   * - :doc:`dsc_slice_rtl_timing`
     - dsc_slice
     - detailed placement, before and after RTL changes
     - -4.324 before repair
     - -536.8 before repair
     - -
     - -
     - -
     - 47,489 cells after synthesis
   * - :doc:`napoli_dsc_grt_trial_01`
     - napoli_dsc
     - global route (trial, no repair)
     - -
     - -
     - -
     - 42,027 (0 in the memory column)
     - -
     - 53.0% flat
   * - :doc:`napoli_dsc_place_02`
     - napoli_dsc
     - detailed placement, 150 um west strip, repaired
     - -3.292
     - -2,204
     - -
     - -
     - -
     - 54.5% flat
   * - :doc:`napoli_dsc_place_02`
     - napoli_dsc
     - detailed placement, 300 um west strip, partition views from its clock tree, repaired
     - +0.006
     - 0.000
     - -
     - -
     - -
     - 52.7% flat, 1.640:1
   * - :doc:`dsc_slice_route_01`
     - dsc_slice
     - clock tree, repaired
     - -0.544
     - -4.712
     - +0.076
     - -
     - -
     - -
   * - :doc:`dsc_slice_route_01`
     - dsc_slice
     - global route (first reserve), stopped
     - -
     - -
     - -
     - 122
     - -
     - -
   * - :doc:`dsc_slice_route_01`
     - dsc_slice
     - global route, repaired
     - -0.107
     - -0.3
     - +0.085
     - 0
     - -
     - -
   * - :doc:`dsc_slice_route_01`
     - dsc_slice
     - detailed route and fill, flow's report
     - -1.65
     - -299.6
     - -
     - 0
     - 0 router violations, 0 antenna
     - 806,323 um2 of logic
   * - :doc:`dsc_slice_signoff_01`
     - dsc_slice
     - sign-off run, extracted
     - -2.489
     - -722.7
     - met at every corner
     - 0
     - LVS clean; DRC running at this record
     - -
   * - :doc:`napoli_dsc_route_01`
     - napoli_dsc
     - global route, corrected constraints, tree propagated
     - -1.232
     - -270.6
     - -0.521
     - 0
     - -
     - -
   * - :doc:`napoli_dsc_route_01`
     - napoli_dsc
     - detailed route and fill, flow's report (old reset constraints)
     - -5.44
     - -215.2
     - -
     - 0
     - 0 router violations, 0 antenna
     - 1,314,711 um2 of logic
   * - :doc:`napoli_dsc_route_01`
     - napoli_dsc
     - sign-off timing, clocks and routing checks only, extracted
     - -1.885
     - -198
     - -0.993 (slow), -0.429 (fast)
     - 0
     - 0 router violations, 0 antenna
     - 12.045 mm2 core
   * - :doc:`dsc_slice_route_02`
     - dsc_slice
     - global route, fitted parasitics, repair margins
     - -2.035
     - -
     - -
     - 0
     - -
     - -
   * - :doc:`dsc_slice_route_02`
     - dsc_slice
     - detailed route, stopped after 12 iterations
     - -
     - -
     - -
     - -
     - 62 router violations left
     - -
   * - :doc:`dsc_slice_signoff_02`
     - dsc_slice
     - sign-off run on the first routed pass with our own fill, extracted
     - -2.489
     - -722.7
     - met at every corner
     - 0
     - LVS clean; density and 8 of 10 decks clean, 2 unfinished
     - -
   * - :doc:`napoli_dsc_route_02`
     - napoli_dsc
     - clock tree repaired, placement parasitics
     - -0.554
     - -6.65
     - +0.075
     - -
     - -
     - -
   * - :doc:`napoli_dsc_route_02`
     - napoli_dsc
     - global route repaired
     - -0.315
     - -
     - +0.080
     - 0
     - -
     - -
   * - :doc:`napoli_dsc_route_02`
     - napoli_dsc
     - detailed route and fill, flow's report with the first pass's partition views
     - -0.95
     - -8.31
     - -0.80
     - 0
     - 0 router violations, 0 antenna
     - 58.3% flat
   * - :doc:`napoli_dsc_signoff_01`
     - napoli_dsc
     - sign-off run, extracted
     - -1.036
     - -13.38
     - -0.810 (slow), -0.197 (fast)
     - 0
     - routing and antenna clean; IR 0.69%; DRC and LVS unfinished
     - 12.045 mm2 core
   * - :doc:`napoli_dsc_signoff_02`
     - napoli_dsc
     - recorded full sign-off run on the same layout, extracted
     - -1.036
     - -13.38
     - -0.810 (slow), -0.197 (fast)
     - 0
     - IR 1.18% with the partitions' power; DRC back end 20,224 markers
       (fill at the partitions' edges and under the supply pairs, kit memory
       pins inside the partitions), front-end deck killed
     - 12.045 mm2 core
   * - :doc:`dsc_slice_signoff_03`
     - dsc_slice
     - recorded full sign-off run of the first routed pass, extracted
     - -2.489
     - -722.7
     - met at every corner
     - 0
     - DRC clean with the extra rules, LVS clean
     - -
   * - :doc:`dsc_slice_route_03`
     - dsc_slice
     - global route repaired, group loop region widened
     - -0.27
     - -0.42
     - -
     - 0
     - -
     - -
   * - :doc:`dsc_slice_route_03`
     - dsc_slice
     - detailed route, own fill, sign-off checks without DRC
     - -0.166
     - -0.37
     - +0.020 (fast)
     - 0
     - 0 router violations, 0 antenna; LVS clean
     - 858,400 um2 of cells
   * - :doc:`napoli_dsc_fill_trial_01`
     - napoli_dsc
     - trial on copies of the second routed top's GDS: partition refilled
       with margins, top merged again without the flow's fill, kit cells
       once, top refilled
     - -
     - -
     - -
     - -
     - fill tables of the main deck: 0 markers (15,942 at sign-off)
     - -
   * - :doc:`dsc_slice_eco_04`
     - dsc_slice
     - ECO on the third pass: local step (far clock sinks, ties, input
       buffer), then timing repair on its extraction
     - -0.108
     - -0.70
     - +0.077
     - 0
     - 0 router violations after three antenna rounds
     - decap worst window 5.50%, spares 2.21%
   * - :doc:`dsc_slice_signoff_04`
     - dsc_slice
     - full sign-off run of the ECO database, cut off by a machine shutdown
       while its DRC decks ran
     - -0.108
     - -0.30
     - met
     - -
     - not finished
     - -
   * - :doc:`napoli_dsc_route_03`
     - napoli_dsc
     - from synthesis (packed queue) against the partition's ECO views:
       placement, tree, global route; detailed route cut off
     - -0.98 (global route)
     - -23.8
     - +0.080 (tree)
     - 0
     - not finished
     - 53.3% flat placed, 1.640:1
   * - :doc:`dsc_slice_route_05`
     - dsc_slice
     - fourth pass from synthesis with the committed flow, scan enable's
       own paths untimed in the flow; global route repaired
     - -0.124
     - -0.3
     - +0.080 (tree)
     - 0
     - -
     - -
   * - :doc:`dsc_slice_route_05`
     - dsc_slice
     - routed, ECO (local and timing), filled; sign-off checks but DRC
     - -0.140
     - -0.154
     - +0.066 (fast)
     - 0
     - 0 router violations, 0 antenna; LVS clean; DRC not run
     - 859,215 um2 of cells, 64.1%
   * - :doc:`napoli_dsc_route_04`
     - napoli_dsc
     - placed on the partition's tree-stage views, repair on the fitted
       parasitics
     - -0.008
     - -0.009
     - -
     - -
     - -
     - 53.3% flat placed, 1.640:1
   * - :doc:`napoli_dsc_route_04`
     - napoli_dsc
     - tree and global route on the partition's fourth-pass views
     - -0.59
     - -10.79
     - +0.080 (repair)
     - 0
     - -
     - -
   * - :doc:`dsc_slice_eco_06`
     - dsc_slice
     - the fourth pass's ECO timing step again with useful skew (39 clock
       buffers on 18 groups), filled, views; full recorded sign-off
     - +0.044
     - 0
     - +0.020 (fast)
     - 0
     - 0 router violations, 0 antenna; LVS clean, DRC 0 with the extra rules; SIGNOFF PASS
     - -
   * - :doc:`napoli_dsc_route_04`
     - napoli_dsc
     - detailed route, ECO (local; timing with useful skew, the memory
       clock shift and the held port's repair), filled, merged; sign-off
       in parts
     - +0.129
     - 0
     - +0.0015 (fast)
     - 0
     - 0 router violations, 0 antenna; LVS clean; DRC not finished
     - -
   * - :doc:`napoli_dsc_eco_05`
     - napoli_dsc
     - DRC of the fourth top alone; second ECO round (spare-tree roots,
       lockup latches' clock pins, memory output loads), filled, merged;
       full recorded sign-off
     - +0.101
     - 0
     - +0.030 (fast)
     - 0
     - 0 router violations, 0 antenna; LVS clean, DRC 0 on every deck
       (the fourth top's own DRC also 0); SIGNOFF PASS
     - -
   * - :doc:`scan_gate_trial_01`
     - both
     - global placement on copies, scan stitch with gated ``scan_out``;
       shift and function-mode scan runs, four-state reset check (1,477
       checks, 0 unknown)
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release_1_0`
     - both
     - make signoff from a clean checkout of 82cf359 (third attempt; the
       first two were lost with their machines), 4.9 hours: partition
       SIGNOFF PASS in make signoff and with --release; top SIGNOFF FAIL on
       port skew alone (0.545 ns against 0.5 on one register); flat hold
       -0.025 ns at one endpoint; every other project check passes
     - +0.0552 (partition), +0.1416 (top, register paths)
     - 0
     - +0.0466 (partition), +0.0437 (top), fast
     - 0
     - 0 markers at both levels, LVS clean at both
     - top 53.3% placed
   * - :doc:`napoli_dsc_eco_07`
     - both
     - the top rerun from its routed database at f40acf1 (ECO moves late
       port registers' clocks up their branches and adds hold margin at the
       partitions' inputs), with the partition's sign-off beside it; flat
       timing read with the sign-off's constraints and on-chip variation:
       port skew 0.318 ns, flat hold +0.0426 ns, every project check
       passes; the top's ``--release`` run at b26af82
     - +0.0552 (partition), +0.1328 (top, register paths)
     - 0
     - +0.0466 (partition), +0.0426 (top), fast
     - 0
     - 0 markers at both levels, LVS clean at both
     - top 53.3% placed
   * - :doc:`release_1_0_clean`
     - both
     - release 1.0: make signoff from a clean checkout of bada444 with an
       empty build folder, 5.2 hours, exit status 0: SIGNOFF PASS at both
       levels, and again with ``--release``; every project check passes;
       every figure equal to the earlier release build's
     - +0.0552 (partition), +0.1328 (top, register paths)
     - 0
     - +0.0466 (partition), +0.0426 (top), fast
     - 0
     - 0 markers at both levels, LVS clean at both
     - top 53.3% placed
   * - :doc:`repairs_after_1_0`
     - both
     - the repaired RTL: a first partition pass whose ECO route did not
       converge (865 chroma cells placed over the line buffer); a second
       with the line buffer in the loop region, routed and signed off
       (``make signoff`` at 4657cdf, partition SIGNOFF PASS and
       ``--release`` PASS); the top rebuilt on its views,
       SIGNOFF PASS (31 checks); one
       top decap window fails ``make top-density``
     - +0.0485 (partition), +0.0899 (top)
     - 0
     - +0.0591 (partition), +0.0622 (top), fast
     - 0
     - 0 at both levels; partition LVS clean, 0 DRC markers with the
       extra rules; top LVS clean, 0 DRC markers
     - top 53.5% placed
   * - :doc:`recovery_behind_whole`
     - both
     - the first-chunk check holds the frame start for the time-out; the
       top laid out again on that RTL with decap over logic in window-edge
       rows; ``make signoff`` at f1bfae7, exit status 0: SIGNOFF PASS at
       both levels, and again with ``--release``; every project check
       passes, ``make top-density`` included
     - +0.0485 (partition), +0.1437 (top)
     - 0
     - +0.0591 (partition), +0.0554 (top), fast
     - 0
     - 0 at both levels; partition LVS clean, 0 DRC markers with the
       extra rules; top LVS clean, 0 DRC markers
     - top 53.5% placed
