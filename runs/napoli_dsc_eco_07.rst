Top ECO 07: port register clocks, hold margin at the partitions' inputs, flat timing as sign-off times it
========================================================================================================

Release 1.0 at 82cf359 (``runs/release_1_0.rst``) left the block with two
misses: the top's port skew (0.545 ns against at most 0.5 on one register)
and the project's flat hold (-0.025 ns at one endpoint). This record holds
what was tried on that release's databases, what the flow does now, and
the rerun of the top from its routed database.

Port skew: the cause and the step
---------------------------------

The register over the limit, ``u_lane1.u_chroma_ctrl.g_collect[0].g_slot[2].sample[8]``,
is the first flop of the top's scan chain 18 and hangs behind its slot's
clock gate and two ``sg13g2_buf_16`` levels. The tree builder balances a
gated branch against the ungated tree only coarsely.

``flow/napoli_dsc/port_clocks.tcl`` runs in the local step of both ECO
rounds. It finds the registers on port paths (the capture clock pins of
checks on paths from the data inputs, and the startpoints of the fanin of
outputs with an output delay), takes each clock's mean arrival and every
register's arrival from ``::clock_arrival::measure`` (the function that the
constraints' ``at_mean_arrival`` uses, partitions left out), and moves the
clock pin of a register that comes more than 0.3 ns after the mean up its
own branch: to the input net of the kit buffer that drove it, one level at
a time, never past a clock gate, and only where that net has room under
the fanout limit of 8. Both nets are routed again.

A first draft, kept outside the repository at the last stop, found 29
registers of every clock with the timer's path search, read a mean of
5.77 ns and would have moved 17. It was not committed. Trials of the new
step, each on a copy of a release 1.0 database with the flow's own
invocation and outputs under /tmp:

.. list-table::
   :header-rows: 1

   * - trial
     - input
     - ``clk_core``: port registers, mean (slow, fast), worst offset
     - moved, worst after
   * - round 1 local step
     - ``5_3_fillcell.odb`` (routed, no extraction: placement estimates)
     - 143; 7.142, 3.133 ns; +0.410 ns
     - ``sample[8]`` and ``sample[14]`` of that slot, one level up each;
       +0.295 ns (estimated)
   * - round 2 local step
     - ``5_5_eco_round1.odb`` with round 1's extraction
       ``5_4_eco_after.spef``
     - 143; 7.082, 3.204 ns; +0.545 ns
     - 4: the two above to the gate's own output net, lane 0's
       ``g_pending[0].address[7]`` (+0.322) and ``u_output.pix_valid``
       (+0.366); +0.279 ns; routed again to 0 violations and 0 antenna
       nets
   * - sign-off, for comparison
     - the release's final layout
     - 138 in func; 7.082 ns at slow; +0.546 ns (``sample[8]``)
     -

On the extraction the step reads the mean and the worst register as the
sign-off does; on the placement estimates it reads the offset 0.136 ns
short, which is why it keeps 0.2 ns inside the 0.5 ns window. The flow's
session finds 5 more ``clk_core`` port registers than sign-off's func mode,
since it leaves the scan enable free. ``clk_link`` (531 port registers,
worst +0.031 ns) and ``jtag_tck`` (119, worst +0.044 ns) need nothing.

Flat hold: which reference, and what the view leaves out
--------------------------------------------------------

The port budgets count from the mean clock arrival at the block's own
registers, each partition a black box (the integration notes, Timing
constraints). The flat session read the project's mode SDCs, whose
``at_mean_arrival`` then took the mean over every register of the flat
netlist, partitions included (3.136 ns at fast against 3.204). It also
timed without on-chip variation. ``scripts/flat_timing.py`` now reads the
top sign-off's effective SDC of each mode and corner (the budgets as
signed off, their reference register named), in that file's ns and fF,
and times with on-chip variation and with recovery, removal and gating
checks, as sign-off does. On the release 1.0 netlists and SPEF:

.. code-block:: text

   mode   corner           check  annotated  WNS (ns)  TNS (ns)  failing  boundary (ns)  status
   func   slow_1p08V_125C  setup  100.00%    0.0000    0.0000    0        0.6149         met
   func   fast_1p32V_m40C  hold   100.00%    -0.1172   -0.2448   4        -0.1172        MISS
   shift  slow_1p08V_125C  setup  100.00%    6.5090    0.0000    0        36.6149        met
   shift  fast_1p32V_m40C  hold   100.00%    -0.1172   -0.2448   4        -0.1172        MISS
   mbist  slow_1p08V_125C  setup  100.00%    0.0000    0.0000    0        0.6149         met
   mbist  fast_1p32V_m40C  hold   100.00%    -0.1172   -0.2448   4        -0.1172        MISS

The four misses are the chain-2 scan inputs of the four partitions:
``scan_in[2]``, ``[6]``, ``[10]`` and ``[14]``, at -0.117, -0.031, -0.034
and -0.062 ns. The top's sign-off reads them through the partition's view
(shift, fast) at +0.076, +0.044, +0.077 and +0.066 ns. For ``u_slice0``
(same reference register, same input delay of 3.044 ns):

.. code-block:: text

   flat:  data at SCD 3.318 (0.158 of it inside the partition); capture clock at the flop 3.507 ns,
          1.815 ns after the partition's clock pin; hold -0.122 -> slack -0.117
   view:  data at the partition pin 3.160; capture clock at the partition pin 1.692 ns (slew 0.648 ns);
          the view's hold check 1.342 ns -> slack +0.076

The view holds the partition's internal clock latency as a number in its
hold check, so the 5% late derate on the capture clock never reaches that
part, and the check is read at the clock slew of the view's
characterisation. The view reads 0.075 to 0.193 ns more slack than the
netlists at these four inputs. The next closest flat paths into a
partition, the stream dealer's into the chunk inputs, pass by only 0.003
to 0.030 ns, where the view reads +0.096 ns and more.

Hold margin at the partitions' inputs
-------------------------------------

``flow/napoli_dsc/boundary_hold.tcl`` runs in round 2's local step, on
round 1's extraction of its own result (that extraction read the top's
hold within 2 ps of sign-off in release 1.0). Each top net into a
partition input gets ``sg13g2_dlygate4sd1_1`` cells beside its driver
until the hold slack at the partition pin reaches 0.30 ns (scan inputs)
or 0.25 ns (the others), as long as the pin keeps 0.3 ns of setup slack.
The flat functional mode times the scan inputs at the functional budget
(the kit's scan flops check the scan data in every mode), with 0.615 ns
to spare on the release netlists, hence the floor and the smallest delay
cell. A first trial with ``sg13g2_dlygate4sd3_1`` at the scan inputs hit
the setup floor at 13 of the 16; it read setup without the reference
correction below, so its figures are not quoted.

Both slacks are read from the sign-off's reference registers. The flow's
session holds the slow and the fast corner at once, so ``at_mean_arrival``
names the register nearest the mean at both together
(``u_lane1.u_delay_ctrl.g_sample[0].g_mark.slot_mark[0]``). At fast it is
clocked 0.354 ns later than sign-off's (the register nearest the fast
mean), at slow 0.759 ns later. Read as it stands, the flow saw +0.430 ns of
hold at ``u_slice0/scan_in[2]`` where sign-off read +0.076; corrected, the
step reads +0.076, +0.044, +0.077 and +0.067 ns at the four chain-2 inputs
and +0.398, +0.273, +0.376 and +0.324 ns at ``u_slice0``'s chains 0, 1, 3
and ``u_slice1``'s chain 0, each equal to sign-off's within 1 ps.

The trial on the release's round-2 input added 84 cells: 2 or 3 at each
chain-2 scan input (to +0.308 to +0.382 ns), one at each chain-1 input,
and 1 or 2 at the chunk inputs of the four partitions (``u_slice1``'s
``chunk_valid`` from +0.096 to +0.285 ns). No pin reached its setup floor.

How close the step's own figures came was read after the release run, in
an OpenROAD session on the release layout with the sign-off's fast
extraction and its effective constraints of func and shift, at each of the
64 pins that got cells (the worse mode taken). Sign-off's hold there lies
between 0.119 ns below and 0.089 ns above what the step logged (median
0.019 ns above): the step times a new cell with its pin loads only, and the
cell then drives up to 0.111 pF of wire. The lowest pin reads +0.278 ns.
Two chain-2 scan inputs end under the step's target of 0.30 ns,
``u_slice0/scan_in[2]`` at +0.285 and ``u_slice2/scan_in[2]`` at +0.278 ns
(shift); func does not time the scan inputs.

Rerun of the top from its routed database
-----------------------------------------

``make signoff NUM_CORES=8`` ran from 00:13 to 02:36 UTC in the release
build at f40acf1. The partition's stamps and every top stage up to
detailed routing are those of the clean-checkout build of 82cf359 (their
inputs are unchanged), so the target reran the top's two ECO rounds,
finishing, density and scan checks, the top's sign-off and the project's
checks, and the partition's sign-off beside them. A first start at
ccbf760, with delay cells at the scan inputs only, was stopped in its
first ECO round when the flat timing above showed the dealer's paths, and
the trials above were run again before this one.

.. list-table:: Stages ended (UTC)
   :header-rows: 1

   * - stage
     - ended
     - result
   * - ECO round 1, local step
     - 00:34
     - 2 port register clock pins moved (estimates: +0.410 to +0.295 ns);
       268 cells new, resized or moved (far clock sinks, ties, clock port
       buffers, spare roots), as in the release
   * - ECO round 1, timing step
     - 01:01
     - before: setup -0.131 ns, hold -0.248 ns; after: setup 0.000 ns
       (the lockup latches), hold +0.001 ns; 4 useful-skew buffers, lane
       3's chroma buffer clock 0.090 ns later, 15 hold buffers
   * - ECO round 2, local step
     - 01:13
     - on round 1's extraction: ``clk_core`` mean 7.077 ns (slow), worst
       port register +0.430 ns (the two moved in round 1, one level up);
       4 pins moved (those two to the gate's output net, lane 0's
       ``g_pending[0].address[7]`` and ``u_output.pix_valid``), worst
       after +0.277 ns; 83 ``sg13g2_dlygate4sd1_1`` at 64 partition
       inputs, no setup floor hit
   * - ECO round 2, timing step
     - 01:32
     - before: setup -0.255 ns at ``scan_in[9]`` into ``u_slice2``'s
       ``scan_in[1]``, as the flow reads it (0.759 ns late on its
       reference: +0.504 ns from the sign-off's), hold -0.063 ns; after:
       setup 0.000 ns, hold +0.043 ns; 15 cells sized up, 17 hold
       buffers; all 83 delay cells are in the final netlist
   * - finishing, density fill
     - 01:42
     - decap 5.72% in all, worst window 5.28%
   * - partition sign-off
     - 01:19
     - **SIGNOFF PASS**, 29 passed, every figure as before
   * - top density and scan checks
     - 01:47
     - all pass: 0 of 504 windows short; 22 chains, 8,197 clocks, 0
       mismatches
   * - top sign-off
     - 02:29
     - **SIGNOFF FAIL** on one item of ``clocks``: the pending row for
       port skew, under which nothing fails any more ("remove the row").
       Port skew 0.318 ns (at most 0.5). Every other check passes
   * - reset checks, flat timing, lane latency
     - 02:36
     - all pass (below)

The top's sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 at 82cf359
     - this run
   * - port skew, ``clk_core``, slow
     - 0.545 ns (fail)
     - 0.318 ns
   * - setup, register paths (func, slow)
     - +0.1416 ns
     - +0.1328 ns (the same lane 3 chroma buffer read into ``rdata[0]``);
       the lockup latches 0.000 ns, as before
   * - hold (fast)
     - +0.0437 ns
     - +0.0426 ns (``u_lane0_link.beat_data[8]`` into
       ``g_beat[3].word[8]``, shift and func)
   * - static drop VDD, VSS
     - 1.21%, 1.15%
     - 1.207% (14.5 mV at (41.0, 1462.4) um), 1.154% (13.8 mV at
       (773.5, 1399.0) um)
   * - power
     - 290.74 mW
     - 290.72 mW
   * - DRC, LVS, routing, antenna, gatesim
     - 0, clean, 0, 0, 24 of 24
     - the same

The project's checks on the final netlists:

.. code-block:: text

   reset-check:        PASS 1,477 checks, 0 unknown control bits (cut-reset case: 2,003 unknown, as it must)
   reset-check-final:  PASS 1,477 checks, 0 unknown control bits
   lane-netlist:       2,573 steps on every pixel of workload, format_422, format_420, throttled
   flat-timing:
   mode   corner           check  annotated  WNS (ns)  TNS (ns)  failing  boundary (ns)  status
   func   slow_1p08V_125C  setup  100.00%    0.0000    0.0000    0        0.5637         met
   func   fast_1p32V_m40C  hold   100.00%    0.0426    0.0000    0        0.0516         met
   shift  slow_1p08V_125C  setup  100.00%    6.5089    0.0000    0        36.5637        met
   shift  fast_1p32V_m40C  hold   100.00%    0.0426    0.0000    0        0.0516         met
   mbist  slow_1p08V_125C  setup  100.00%    0.0000    0.0000    0        0.5637         met
   mbist  fast_1p32V_m40C  hold   100.00%    0.0426    0.0000    0        0.0516         met

Flat hold now equals the top's own worst (+0.0426 ns, inside the lane 0
link). The worst path into a partition is the dealer's
``g_skid[0].chunk_data[17]`` into ``u_slice0/u_chunk_input/wdata[17]``
at +0.052 ns, a pin that read +0.25 ns or more through the view and got
no delay cell; the chain-2 scan inputs are not among the ten worst paths
into a partition. Setup across the boundary fell from +0.615 to +0.564 ns
(flat func, slow) with the delay cells.

``make -j4 handoff`` on this build (2 minutes): the 36 read-back worst
slacks equal the sign-off's (largest difference 0.0000 ns), 255 pins read
back, density passes at both levels, and the pin table equals the
committed one. Its input check notes that the top's run says FAIL (the
stale pending row).

The stale row left signoff/pending at b26af82, with the flat timing row.

.. figure:: images/napoli_dsc_eco_07.png
   :width: 100%

   The top after this rerun, routed and filled.

.. figure:: images/napoli_dsc_eco_07_ir_vdd.png
   :width: 80%

   Static drop on VDD, full red at 15 mV (``scripts/drop_map.py``), worst
   14.48 mV at the west edge of the west strip, as in release 1.0.

.. figure:: images/napoli_dsc_eco_07_ir_vss.png
   :width: 80%

   Static drop on VSS, full red at 15 mV, worst 13.85 mV in the channel
   between the second and third partition.

The ``--release`` runs at b26af82
---------------------------------

With signoff/pending emptied (b26af82), each level's ``--release`` run
was taken on this build in a clean clone of that commit whose ``build``
is this build folder, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``signoff run signoff/napoli_dsc.toml --release -j 6``, 02:44 to
       03:37 UTC
     - **SIGNOFF PASS**, 31 passed; not applicable: frozen, rebuilt,
       faults; record 16 of 16
     - ``clocks`` 33 of 33; the figures above (setup 0 at the lockup
       latches, +0.133 ns on register paths, hold +0.042571 ns,
       290.72 mW, 1.207% drop); LVS clean (1,823 s); DRC 0 markers on the
       front-end, back-end, well and density decks (2,844 s), each
       partition a black box from its own passing run
   * - ``signoff run signoff/dsc_slice.toml --release -j 4``, 03:04 to
       03:37 UTC
     - **SIGNOFF PASS**, 29 passed
     - the partition's figures of release 1.0 (setup +0.055181 ns, hold
       +0.046579 ns, 45.458 mW); DRC on the main decks (1,093 s), as the
       command runs it at a release of over 10,000 cells; the ``make
       signoff`` run of this build ran the extra rules too (0 markers)

``signoff run signoff/napoli_dsc.toml --only
size,bench,placement,routing,power,slack,exceptions --record -j 4`` (own
``--out``, SIGNOFF PARTIAL, 7 passed) then wrote the top's rows of
runs/signoff.csv from this build: cell area 1,335,500 um2, hold
+0.042571 ns, 290.717 mW, wire 3.65586 m (``setup_slack_ns`` stays the
lockup latches' 0; ``timed_endpoints`` keeps 61,526, since no check of
that list writes it, against 61,514 in this build).
