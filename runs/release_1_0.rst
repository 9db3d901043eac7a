Release 1.0: make signoff from a clean checkout at 82cf359
==========================================================

The release was first built as below; one ``make signoff`` from a clean
checkout of bada444 (the same flow) later repeated it in a single run with
equal figures, and release 1.0 rests on that run (``release_1_0_clean``).
The build recorded here is commit b26af82, on the build that this run made and that
a second ``make signoff`` at f40acf1 took on from the top's routed
database (run ``napoli_dsc_eco_07``). That rerun fixed the two misses
below: the top's port skew is 0.318 ns and flat timing meets hold at
+0.0426 ns, and the top's ``--release`` run passes. This record is the
clean-checkout run as it ended; its verdicts stand for 82cf359.

``make signoff NUM_CORES=8`` was started at 17:59 UTC on a clean clone of
commit 82cf359, with ``build/`` a link to an empty folder, on a machine of
the usual kind (Debian 13, 15 cores, 47 GiB, AMD EPYC). It is the third
attempt at this release. The first two (below) were lost with their
machines before the top's sign-off. This machine's detailed routing
took about half the time of the last one's. The whole target therefore
ran in one session, from the RTL of both levels to the project's last
check, in 4.9 hours (to 22:55 UTC).

The commits after 7bc7274 (where the first attempt started) change
documents, run records and ``scripts/check_floorplan.py`` (one walk
through buffers, results unchanged). None of them is an input of a layout
stage. At eight threads every figure compared came out equal in each
attempt that reached it:

- the partition's ECO timing: before -0.243 ns, after useful skew +0.105,
  after repair +0.055 setup and +0.047 hold;
- its decap: 5.57% in all, worst window 5.50%;
- the top's global route: setup +0.051 ns, hold +0.023 ns, 22 decap cells
  across the edges of 19 windows, 5.73% in all, worst window 5.33%;
- the top's detailed route: 0 violations.

Verdicts
--------

The partition is signed off. The block is not. The top's sign-off fails
one check, ``clocks``, on the port skew of one register, and the project's
flat timing misses hold by 0.025 ns at one endpoint. Every other sign-off
check and project check passes. Not run: the top's ``--release`` run,
which needs a level that passes.

.. list-table::
   :header-rows: 1

   * - level, run
     - verdict
     - figures
   * - dsc_slice, ``signoff run signoff/dsc_slice.toml -j 6`` in
       ``make signoff``
     - **SIGNOFF PASS**, 29 passed; not applicable: frozen, rebuilt, levels,
       goals, faults
     - setup +0.055181 ns (func and mbist, slow), hold +0.046579 ns (shift,
       fast); 45.458 mW; static drop 1.374 mV (0.115%); 42,210 logic cells
       (47,487 synthesized) of 96,000 planned; LVS clean; DRC with the kit's
       extra rules 0 markers (4,164 s); gate-level 24 of 24; coverage 99.5%
       of lines and 98.1% of branches; mutants 90% (control 90%)
   * - dsc_slice, ``signoff run signoff/dsc_slice.toml --release -j 4``
       (own ``--out``)
     - **SIGNOFF PASS**, 29 passed, record 15 of 15 within its bounds
     - the same figures; DRC on the main decks, as the command runs it at
       a release of over 10,000 cells (1,214 s)
   * - napoli_dsc, ``signoff run signoff/napoli_dsc.toml -j 6`` in
       ``make signoff``
     - **SIGNOFF FAIL**, 30 passed, failed: ``clocks``; not applicable:
       frozen, rebuilt, faults
     - ``clocks`` fails 2 of 33 items, port skew at the slow corner in func
       and mbist: 0.54545 ns against at most 0.5 (below). Setup +0.1416 ns
       on register paths (lane 3 chroma buffer read into ``rdata[0]``, func
       and mbist, slow); two scan lockup latches read 0.000 ns, as the timer
       gives a latch that borrows time within its window; hold +0.0437 ns
       (shift, fast), +0.0449 ns in func; 290.74 mW; static drop VDD
       14.48 mV (1.21%), VSS 13.84 mV (1.15%); 49,879 logic cells of its own
       (104,240 synthesized); LVS clean (each partition a black box from
       its own passing run); DRC 0 markers on the front-end, back-end, well
       and density decks (2,608 s); gate-level 24 of 24; coverage 98.4% of
       lines and 96.8% of branches; mutants 90% (control 85%); routing 0
       violations, antenna 0
   * - napoli_dsc, ``signoff run signoff/napoli_dsc.toml --release``
     - not run
     - it needs a level that passes; it waits for the port skew fix
   * - napoli_dsc, ``signoff run --only
       size,bench,placement,routing,power,slack,exceptions --record -j 4``
       (own ``--out``)
     - SIGNOFF PARTIAL, 7 passed
     - wrote the top's rows of runs/signoff.csv from this build (cell area
       1,334,087 um2, hold +0.043728 ns, 290.737 mW, wire 3.64567 m; its
       ``setup_slack_ns`` is the lockup latches' 0; ``timed_endpoints``
       keeps 61,526 from the fourth top, since no check of that list writes
       it, against 61,514 in this build)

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
   * - ``make top-density`` (top decap and spares)
     - **all pass**: 0 of 504 windows under 5%, worst 5.28% in window
       (35, 4); decap 5.72% in all; spares 2.79% of logic in 284
       clusters, 0 of 284 squares empty, 4,828 of 4,828 spare inputs tied.
       The 23 short windows of the fourth top are gone with the insertion
       that counts windows as the check does.
   * - ``make top-scan`` (22 chains through the finished top)
     - **SCAN PASS**: 22 chains, 8,197 clocks, 0 mismatches; 16 partition
       chains of 1,271 flops, five top chains of 1,632 to 1,633 and one of
       546
   * - ``make reset-check`` (synthesized netlists, four-state)
     - **PASS**: 1,477 checks, 0 unknown control bits; its own case with
       the reset cut open under ``u_link_fifo.u_write`` finds 2,003
       unknown bits, as it must
   * - ``make reset-check-final`` (final netlists, four-state)
     - **PASS**: 1,477 checks, 0 unknown control bits. The 18 ``scan_out``
       bits of the fourth top are known now that the stitch gates each
       ``scan_out`` with ``test_scan_en``
   * - ``make flat-timing`` (both levels' final netlists and SPEF)
     - **FAIL**: hold -0.025 ns at one endpoint at the fast corner in func,
       shift and mbist (below); setup met in every mode (0.000 ns at the
       lockup latches, which borrow time; +0.681 ns across the boundary);
       parasitics on 100% of the drivers
   * - ``make lane-netlist`` (lane latency on the final netlists)
     - **pass**: exactly 2,573 lane steps on every pixel of the workload,
       4:2:2, 4:2:0 and throttled cases, 0 unequal clocks

Stages
------

.. list-table:: Stages ended (UTC)
   :header-rows: 1

   * - level, stage
     - ended
     - result
   * - partition: synthesis to global route
     - 18:15
     - no overflow, 0 antenna nets after the step's repair
   * - partition: detailed route
     - 18:47
     - 31 minutes, 0 violations (60 and 82 on the earlier machines)
   * - partition: ECO, GDS, fill, views
     - 19:11
     - ECO before -0.243 ns, after skew +0.105, after repair +0.055 setup
       and +0.047 hold; one Liberty view a corner, each in a session of
       its own, and the closed abstract
   * - partition: sign-off in ``make signoff``
     - 20:21
     - SIGNOFF PASS (above)
   * - partition: ``--release`` and ``--record`` runs
     - 20:57, 21:39
     - SIGNOFF PASS; the record run of the figure checks (``--only
       size,bench,placement,routing,power,slack,exceptions``) wrote the
       same figures as the partition's rows of runs/signoff.csv already
       held
   * - top: synthesis, floorplan, placement
     - 19:13, 19:13, 19:22
     -
   * - top: tree, global route
     - 19:29, 19:47
     - no overflow (13.65% of the resources used; Metal3 29.5%, Metal2
       27.6%); setup +0.051 ns, hold +0.023 ns
   * - top: detailed route
     - 20:31
     - 44 minutes, 0 violations
   * - top: ECO round 1
     - 21:23
     - see below
   * - top: ECO round 2
     - 21:47
     - see below
   * - top: finishing, density fill
     - 21:59
     - GDS merged with each kit cell once; fill kept inside each level
   * - top: density and scan checks
     - 22:00
     - all pass (above)
   * - top: sign-off in ``make signoff``
     - 22:46
     - SIGNOFF FAIL on ``clocks`` (above); 47 minutes at six jobs, the
       longest item DRC
   * - top: reset checks, flat timing, lane latency
     - 22:55
     - reset checks pass; flat timing misses hold at one endpoint; lane
       latency passes. ``make signoff`` ends with
       ``signoff: failed: napoli_dsc`` (its sign-off and flat timing)
   * - top: ``--release`` run
     - not run
     - waits for the port skew fix
   * - ``make -j4 handoff`` on the release build
     - 22:50
     - 3 minutes beside the last checks: the GDS is the one the sign-off
       read (checksum); the 36 worst slacks of the read-back (two levels,
       three modes, three corners, setup and hold) equal the sign-off's; the
       abstract read back with 255 pins in the wrapper that places the
       block (4,514.40 x 2,785.86 um, 20 supply taps); density windows pass
       at both levels; the pin table written from the abstract equals the
       committed one. Its input check notes that the top's run says FAIL

The top's ECO rounds
--------------------

The ECO's own timing, on the extraction of the routed top at each step
(flow constraints, every corner):

.. code-block:: text

   round 1
   before   setup WNS  -0.090 ns TNS    -0.390 ns, hold WNS  -0.248 ns TNS  -23.442 ns, slew 31, capacitance 0
   skew     setup WNS  -0.027 ns TNS    -0.051 ns, hold WNS  -0.248 ns TNS  -23.442 ns, slew 31, capacitance 0
   memories setup WNS  -0.027 ns TNS    -0.051 ns, hold WNS  -0.248 ns TNS  -23.442 ns, slew 31, capacitance 0
   after    setup WNS   0.000 ns TNS     0.000 ns, hold WNS   0.006 ns TNS    0.000 ns, slew 0, capacitance 0
   round 2
   before   setup WNS   0.000 ns TNS     0.000 ns, hold WNS   0.006 ns TNS    0.000 ns, slew 0, capacitance 0
   memories setup WNS   0.000 ns TNS     0.000 ns, hold WNS   0.006 ns TNS    0.000 ns, slew 0, capacitance 0
   after    setup WNS   0.000 ns TNS     0.000 ns, hold WNS   0.045 ns TNS    0.000 ns, slew 0, capacitance 0

Round 1's local step put the five spare trees' root buffers back on the
clock port's net (``FLW-0962 ... 5``); round 2 found none to put back.
Traced after the run, on the stage databases of this build: every saved
database from ``4_cts`` to ``6_final`` has all five roots on ``clk_core``.
They leave it inside round 1's local step itself, a few lines earlier:
``eco_buffer_far_clock_ports`` buffers the port (``FLW-0948``,
``eco_clock_port18012``), and ``insert_buffer`` moves every load of the
port's net behind the new buffer, the roots too. The step then puts them
back ahead of it. The roots stand 46 to 58 um from the port, so the
port's net stays short: 0.12 pF, and 0.374 ns of slew at the roots'
inputs at the slow corner in the sign-off's extraction. Round 1 also split 19 far clock pins behind their own
buffers, buffered ``test_mode`` ahead of 18 pins, inserted 4 useful-skew
buffers and moved lane 3's chroma buffer clock 0.089 ns later. Each round
ended with 0 router violations. Decap after the ECO: 5.72% in all, worst
window 5.28%.

The top's one miss: port skew
-----------------------------

.. code-block:: text

   FAIL  clocks       31 of 33 items passed, 669 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.54545 ns (at most 0.5), u_lane1.u_chroma_ctrl.g_collect[0].g_slot[2].sample[8]$_DFF_P_/CLK at 7.628, mean 7.082; 1 of 138 port registers over
           fail port_skew/mbist/slow_1p08V_125C/clk_core: 0.54545 ns (at most 0.5), (the same register)

The sign-off holds every register on a port path within 500 ps of the mean
clock arrival of all the clock's registers (the limit with macros), because
the port budgets count from that mean. It finds those registers from the
paths that start at a data input and from the paths that end at an output
with an output delay. The register over the limit is the first flop of the
top's scan chain 18. Its SCD pin takes ``scan_in[18]``, so its path from
that input counts in func and mbist too. Its clock comes from the lane 1
register tree, through its slot's clock gate and two levels of buffers
(from the layout):

.. code-block:: text

   u_lane1.u_chroma_ctrl.g_collect[0].g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1) at (3469.0, 1825.7) um
     -> clkbuf_0_...g_slot[2].slot_clk (sg13g2_buf_16), 4 loads
     -> clkbuf_2_3__f_...g_slot[2].slot_clk (sg13g2_buf_16), 5 loads
     -> ...g_slot[2].sample[8]$_DFF_P_/CLK at (3490.1, 1818.2) um

The tree builder balances gated branches against the ungated tree only
coarsely, so a register behind a gate can come half a nanosecond late. In
the fourth top the chains began elsewhere and the check passed. The fix and
what was tried are in the README's open work. A fix must come from the
register's place in the tree or in the chain. Listing the register as an
offset from the mean would only stop the check looking at it, so that was
not done. The miss stands in signoff/pending.

The flat timing miss
--------------------

.. code-block:: text

   mode   corner           check  annotated  WNS (ns)  TNS (ns)  failing  boundary (ns)  status
   func   slow_1p08V_125C  setup  100.00%    0.0000    0.0000    0        0.6809         met
   func   fast_1p32V_m40C  hold   100.00%    -0.0250   -0.0250   1        -0.0250        MISS
   shift  fast_1p32V_m40C  hold   100.00%    -0.0250   -0.0250   1        -0.0250        MISS
   mbist  fast_1p32V_m40C  hold   100.00%    -0.0250   -0.0250   1        -0.0250        MISS

   Startpoint: scan_in[2] (input port clocked by clk_core)
   Endpoint: u_slice0/u_core/u_history/entry[27][26]$_DFFE_PP_
                        3.136    3.136   clock network delay (propagated)
                        0.000    3.136 v input external delay
      0.035    0.044    0.031    3.167 v scan_in[2] (in)
               0.061    0.082    3.249 v input8348/X (sg13g2_buf_1)
               0.073    0.087    3.339 v u_slice0/u_core/u_history/eco_input12180/X (sg13g2_buf_4)
               0.170    0.071    3.410 v u_slice0/u_core/u_history/entry[27][26]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                        3.507    3.507   clock network delay (propagated)
                        0.050    3.557   clock uncertainty
                       -0.122    3.435   library hold time
                                -0.025   slack (VIOLATED)

The top's sign-off reads the same path, to the partition's ``scan_in[2]``
pin through the partition's fast Liberty view, at +0.076 ns. The flat
session reads the mode's SDC with the tree built, so ``at_mean_arrival``
counts the input delay from the mean over every register of the flat
netlist, 3.136 ns at fast. The sign-off leaves the partitions out of its
mean (3.204 ns). That is 0.068 ns of the 0.101 ns between the two
readings. The rest lies between the view and the partition's own netlist
under the top's clock, and was not traced further. The fourth top read
+0.0107 ns on this check. The miss stands as a project row in
signoff/pending. The README's open work gives the next steps.

Worst paths of the top
----------------------

From the sign-off's timing report (func, slow), the worst register path:

.. code-block:: text

   Startpoint: u_lane3.u_chroma_buffer.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_lane3.u_chroma_buffer.rdata[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
                       0.0827    0.0008    6.9621 ^ u_lane3.u_chroma_buffer.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   13.8994    0.0823    6.8027   13.7648 ^ u_lane3.u_chroma_buffer.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.1334    0.0002   14.4504 ^ u_lane3.u_chroma_buffer.rdata[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                       0.0369    0.0009   15.1435 ^ u_lane3.u_chroma_buffer.rdata[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   14.8935   clock uncertainty
                                -0.3538   14.5919   library setup time
                                           0.1416   slack (MET)

The two paths at 0.000 ns end at the D pins of the scan lockup latches
``scan_lockup_18_1351`` and ``scan_lockup_18_1371``. Each latch borrows
the time it needs within its transparent phase, and the timer then gives
0.000 slack at its D pin ("time given to startpoint" 0.7126 ns for one).

Congestion
----------

The top's global route (before the tree's repair, from its log):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          517862        142977           27.61%             0 /  0 /  0
   Metal3          748477        220635           29.48%             0 /  0 /  0
   Metal4          959447         60415            6.30%             0 /  0 /  0
   Metal5         1267050         67840            5.35%             0 /  0 /  0
   Total          3603093        491867           13.65%             0 /  0 /  0

Static drop
-----------

.. figure:: images/napoli_dsc_release_1_0_ir_vdd.png
   :width: 80%

   Static drop on VDD, full red at 15 mV (``scripts/drop_map.py`` on the
   sign-off's voltages), partitions and memories grey. The worst, 14.48 mV,
   is at the west edge of the west strip (40.8, 1462.9 um), where the
   stream logic draws from straps fed from the ring's west side, and the
   channel between the second and third partition is the next worst.

.. figure:: images/napoli_dsc_release_1_0_ir_vss.png
   :width: 80%

   Static drop on VSS, full red at 15 mV. The worst, 13.84 mV, is in the
   channel between the second and third partition at (754.1, 1398.6) um,
   about 420 um east of the partitions' west edge.

.. figure:: images/napoli_dsc_release_1_0.png
   :width: 100%

   The top of release 1.0, routed and filled.

Earlier attempts
----------------

The first attempt started at 03:58 UTC on a clean clone of 7bc7274 and
reached the top's global route (08:16) before its session ended. The
machine was then replaced, and its build folder was lost. The second
started at 11:43 UTC on a clean clone of 82cf359 on a new machine. On it
the partition passed its sign-off in ``make signoff`` (29 checks, DRC with
the extra rules 8,698 s) and with ``--release``. The top routed in detail
to 0 violations at 16:49, and the session ended in its first ECO round.
That machine was replaced too. Every figure that both attempts reached
is equal to this run's (above).
