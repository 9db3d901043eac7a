Release 1.0: make signoff from a clean checkout at bada444
==========================================================

``make signoff NUM_CORES=8`` was started at 04:41 UTC on a clean clone of
commit bada444, with ``build/`` a link to an empty folder, on a machine of
the usual kind (Debian 13, 15 cores, 47 GiB, AMD EPYC). It built both
levels from the RTL to the filled, merged GDS and ran every sign-off and
project check in one target, to 09:53 UTC (5.2 hours). This is the run
that release 1.0 rests on.

bada444 has the flow, constraints, RTL and scripts of b26af82; the commit
between them changes documents, run records and runs/signoff.csv only. The
earlier release build (``runs/release_1_0.rst`` and
``runs/napoli_dsc_eco_07.rst``) joined a clean-checkout run at 82cf359
to a rerun of the top from its routed database at f40acf1. This run
repeats it in one piece, and every layout figure came out equal (below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level, run
     - verdict
     - figures
   * - dsc_slice, ``signoff run signoff/dsc_slice.toml -j 6`` in
       ``make signoff``
     - **SIGNOFF PASS**, 29 passed; not applicable: frozen, rebuilt, levels,
       goals, faults; record 15 of 15 within its bounds
     - setup +0.055181 ns (func and mbist, slow), hold +0.046579 ns (shift,
       fast); 45.458 mW; static drop 1.374 mV (0.1145%); 42,210 logic cells
       (47,487 synthesized) of 96,000 planned; LVS clean; DRC with the kit's
       extra rules 0 markers (4,394 s); gate-level 24 of 24; coverage 99.5%
       of lines and 98.1% of branches; mutants 90% (control 90%); routing 0
       violations
   * - dsc_slice, ``signoff run signoff/dsc_slice.toml --release -j 4``
       (own ``--out``, 07:14 to 07:39)
     - **SIGNOFF PASS**, 29 passed, record 15 of 15 within its bounds
     - the same figures
   * - dsc_slice, ``signoff run --only
       size,bench,placement,routing,power,slack,exceptions --record -j 4``
       (own ``--out``, to 07:47)
     - SIGNOFF PARTIAL, 7 passed
     - wrote the partition's rows of runs/signoff.csv; they equal the rows
       already committed (no line changed)
   * - napoli_dsc, ``signoff run signoff/napoli_dsc.toml -j 6`` in
       ``make signoff`` (08:58 to 09:41)
     - **SIGNOFF PASS**, 31 passed; not applicable: frozen, rebuilt,
       faults; record 16 of 16 within its bounds
     - setup +0.1328 ns on register paths (lane 3 chroma buffer read into
       ``rdata[0]``, func and mbist, slow); two scan lockup latches read
       0.000 ns, as the timer gives a latch that borrows time within its
       window; hold +0.042571 ns (shift, fast), +0.042583 ns in func; port
       skew 0.318 ns (``clk_core``, at most 0.5); 290.72 mW; static drop
       VDD 14.48 mV (1.207%), VSS 13.85 mV (1.154%), limit 1.35%; 49,879
       logic cells of its own (104,240 synthesized); LVS clean (610,744
       instances, 76,233 nets and 257 ports; each partition a black box
       from its own passing run); DRC 0 markers on the front-end,
       back-end, well and density decks (2,508 s); gate-level 24 of 24;
       coverage 98.4% of lines and 96.8% of branches; mutants 90% (control
       85%); routing 0 violations, antenna 0
   * - napoli_dsc, ``signoff run signoff/napoli_dsc.toml --release -j 6``
       (own ``--out``, from 09:42)
     - **SIGNOFF PASS**, 31 passed, record 16 of 16 within its bounds;
       09:42 to 10:29
     - the same figures; DRC 2,819 s
   * - napoli_dsc, ``signoff run --only
       size,bench,placement,routing,power,slack,exceptions --record -j 2``
       (own ``--out``, 09:57 to 10:19, beside the ``--release`` run)
     - SIGNOFF PARTIAL, 7 passed
     - wrote the top's rows of runs/signoff.csv; they equal the rows
       already committed (no line changed)

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make slice-density`` (partition decap and spares)
     - all pass: decap 5.57% in all, worst window 5.50% (0 of 170 short),
       spares 2.22% of logic in 146 clusters, 0 of 91 squares empty,
       2,482 of 2,482 spare inputs tied
   * - ``make slice-scan`` (partition chains)
     - **SCAN PASS**: 4 chains, 6,387 clocks
   * - floorplan checks of the top
     - all pass: 16 memories; flat utilization 53.3% placed (6.422 of
       12.045 mm2); aspect 1.640; partitions in one column with channels of
       26.46 um; 255 signal pins on their sides; 5 supply taps a rail on
       TopMetal2 at each of north and south
   * - ``make top-density`` (top decap and spares)
     - all pass: 0 of 504 windows under 5%, worst 5.28% in window (35, 4);
       decap 5.72% in all; spares 2.79% of logic in 284 clusters, 0 of 284
       squares empty, 4,828 of 4,828 spare inputs tied
   * - ``make top-scan`` (22 chains through the finished top)
     - **SCAN PASS**: 22 chains, 8,197 clocks, 0 mismatches
   * - ``make reset-check`` (synthesized netlists, four-state)
     - **PASS**: 1,477 checks, 0 unknown control bits; its own case with
       the reset left open on 542 flops under ``u_link_fifo.u_write``
       finds 2,003 unknown bits, as it must
   * - ``make reset-check-final`` (final netlists, four-state)
     - **PASS**: 1,477 checks, 0 unknown control bits
   * - ``make flat-timing`` (both levels' final netlists and SPEF, the top
       sign-off's constraints, on-chip variation)
     - **met** in every mode: setup 0.000 ns at the lockup latches, which
       borrow, +0.5637 ns across the boundary; hold +0.0426 ns, +0.0516 ns
       across the boundary; parasitics on 100% of the drivers
   * - ``make lane-netlist`` (lane latency on the final netlists)
     - **pass**: exactly 2,573 lane steps on every pixel of the workload,
       4:2:2, 4:2:0 and throttled cases, 0 unequal clocks
   * - ``make -j4 handoff`` (after ``make signoff``, 09:54 to 09:56, 2 min
       22 s)
     - builds every view; the 36 read-back worst slacks (two levels, three
       modes, three corners, setup and hold) equal the sign-off's (largest
       difference 0.0000 ns); the abstract reads back with 255 pins and 10
       supply taps a rail in the wrapper that places the block; density
       windows pass at both levels; the pin table written from the
       abstract equals the committed one; its input check reads the top's
       verdict as PASS

``make signoff`` ended with exit status 0 at 09:53 UTC.

Stages
------

.. list-table:: Stages ended (UTC)
   :header-rows: 1

   * - level, stage
     - ended
     - result
   * - partition: synthesis to global route
     - 04:58
     - no overflow, 0 antenna nets after the step's repair
   * - partition: detailed route
     - 05:32
     - 34 minutes, 0 violations
   * - partition: ECO, GDS, fill, views
     - 05:59
     - ECO useful skew on the color history's read clock branches, then
       repair; decap 5.57% in all, worst window 5.50%; one Liberty view a
       corner, each in a session of its own, and the closed abstract
   * - partition: decap, spares and scan checks
     - 06:00
     - all pass; **SCAN PASS**, 4 chains, 6,387 clocks
   * - partition: sign-off in ``make signoff``
     - 07:13
     - SIGNOFF PASS (above)
   * - top: synthesis, floorplan, placement
     - 06:01, 06:01, 06:11
     -
   * - top: tree, global route
     - 06:18, 06:40
     - no overflow (13.65% of the resources used; Metal3 29.48%, Metal2
       27.61%)
   * - top: detailed route
     - 07:26
     - 46 minutes, 0 violations, 0 antenna nets
   * - top: ECO round 1
     - 08:16
     - before: setup -0.131 ns, hold -0.248 ns, 31 slew misses (flow
       constraints, every corner); after: setup 0.000, hold +0.001 ns, 0
       slew misses; 0 router violations
   * - top: ECO round 2
     - 08:45
     - hold margin at 64 partition inputs; after: setup 0.000, hold
       +0.043 ns; 0 router violations
   * - top: finishing, GDS merge, density fill
     - 08:54
     - GDS merged with each kit cell once; fill kept inside each level
   * - top: floorplan, density and scan checks
     - 08:58
     - all pass (above)
   * - top: sign-off in ``make signoff``
     - 09:41
     - SIGNOFF PASS; 43 minutes at six jobs, the longest item DRC
   * - top: reset checks, flat timing, lane latency
     - 09:53
     - all pass; ``make signoff`` ends with exit status 0

Equal to the earlier release build
----------------------------------

The partition's sign-off figures (87 of them, in report.json) equal those
of the earlier release build, except the RTL simulation's run time (8.568
and 9.294 s). The top's
sign-off figures (108 of them) equal those of the earlier release build's
``make signoff`` at f40acf1, except the RTL simulation's run time (7.933 and 6.705 s).
The ECO's timing reports of both rounds are equal line for line. The final
netlists of both levels (``6_final.v``) and the top's ``6_final.def`` have
the same SHA-256. The final GDS files differ as bytes; read as records, with
the time stamps of the library and of each cell set to zero and the shapes
of each cell sorted, they are equal at both levels, and the top's equals
the hand-off GDS of the earlier build too. The difference is the order in
which the fill shapes are written.

These comparisons were made after the run, with a short Python reader of
GDS records that is not part of the project.

Worst paths of the top
----------------------

From the sign-off's timing report (func, slow), the worst register path:

.. code-block:: text

   Startpoint: u_lane3.u_chroma_buffer.u_macro
   Endpoint: u_lane3.u_chroma_buffer.rdata[0]$_DFFE_PP_
                       0.0827    0.0008    6.9553 ^ u_lane3.u_chroma_buffer.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   13.8994    0.0823    6.8027   13.7579 ^ u_lane3.u_chroma_buffer.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.1334    0.0002   14.4435 ^ u_lane3.u_chroma_buffer.rdata[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                       0.0369    0.0009   15.1279 ^ u_lane3.u_chroma_buffer.rdata[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   14.8779   clock uncertainty
                                -0.3538   14.5764   library setup time
                                           0.1328   slack (MET)

Port skew (sign-off ``clocks``, func, slow):

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core 0.31808 ns (at most 0.5), u_lane1.u_chroma_ctrl.g_collect[0].g_slot[2].sample[8]$_DFF_P_/CLK at 7.394, mean 7.076; 0 of 138 port registers over
   port_skew/func/slow_1p08V_125C/clk_link 0.036476 ns (at most 0.5), u_link_fifo.u_write.entries[329]$_DFFE_PP_/CLK at 1.02, mean 0.9831; 0 of 531 port registers over
   port_skew/func/slow_1p08V_125C/jtag_tck 0.045538 ns (at most 1.5), u_tap.tdo$_DFF_NN0_/CLK at 0.8076, mean 0.7621; 0 of 119 port registers over

Congestion
----------

The top's global route (from its log):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          517862        142977           27.61%             0 /  0 /  0
   Metal3          748477        220635           29.48%             0 /  0 /  0
   Metal4          959447         60415            6.30%             0 /  0 /  0
   Metal5         1267050         67840            5.35%             0 /  0 /  0
   Total          3603093        491867           13.65%             0 /  0 /  0

Static drop
-----------

.. code-block:: text

   ir drop/VDD 1.207 % (at most 1.35), 14.5 mV at spare_clock_root_0 (41.04, 1462.35)
   ir drop/VSS 1.1541 % (at most 1.35), 13.8 mV at eco_clk_near17983 (773.52, 1398.99)

.. figure:: images/napoli_dsc_release_1_0_clean_ir_vdd.png
   :width: 80%

   Static drop on VDD, full red at 15 mV (``scripts/drop_map.py`` on the
   sign-off's voltages), partitions and memories grey. The worst is at the
   west edge of the west strip, beside the clock port, where the stream
   logic and the spare trees' root buffers draw from straps fed from the
   ring's west side.

.. figure:: images/napoli_dsc_release_1_0_clean_ir_vss.png
   :width: 80%

   Static drop on VSS, full red at 15 mV. The worst is in the channel
   between the second and third partition, about 420 um east of the
   partitions' west edge.

.. figure:: images/napoli_dsc_release_1_0_clean.png
   :width: 100%

   The top of release 1.0 from this run, routed and filled.

Not run
-------

Nothing that ``make signoff`` or the release needs was left out.
