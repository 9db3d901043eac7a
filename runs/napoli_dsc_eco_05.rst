napoli_dsc: second ECO round on the fourth top, and its recorded sign-off
=========================================================================

The fourth top (:doc:`napoli_dsc_route_04`) met timing, IR and LVS in its
sign-off parts but failed on three classes: four of the five spare trees'
root buffers had an open input (242 spare flops unclocked), four scan
lockup latches saw up to 826 ps of clock slew at the typical corner, and
lane 1's chroma buffer drove 66.73 fF from ``A_DOUT[51]`` against the
memory's 64 fF. Its DRC run had not ended. Each class was fixed in the flow
at its cause, and the routed top got a second round of the ECO's two steps
(``make top-eco2``), then the same finishing as before. The round ran at
commit 443284b with eight threads, on the partition's views, LEF and GDS of
its ECO-06 pass (:doc:`dsc_slice_eco_06`), which are unchanged.

DRC of the fourth top
---------------------

Before the round, the fourth top's GDS went through the sign-off's DRC
alone (``--only drc -j 3``, 77 minutes). Every deck came back without a
marker: front end, back end, wells and density. The command (1.6d) now
takes the partition as a black box from its own passing run, so the 4,096
off-grid markers on the kit memory's pin shapes inside the partitions,
kept as a fault of the command until now, are gone with it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4628 s
           fail pending/*: nothing fails under the pending row napoli_dsc:drc:*: remove the row
           note: black boxes, not checked inside: dsc_slice (passed in .../signoff/dsc_slice/report.json)
           note: nothing fails under the pending row napoli_dsc:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended

Both rows left the pending list, and the project's stand-in grid check of
the merged GDS was retired (commit 8568fc2).

Causes and fixes
----------------

Spare-tree roots. The tree builder takes the root buffers of the spare
trees off the clock net that it rebuilds. The tree stage now puts them
back (commit 599630b), but this top's tree was older. The ECO's local step
now runs the top's own script (``flow/napoli_dsc/eco_local.tcl``), which
puts every root that is not on the clock port's net back on it and has the
port's net routed again. All five went back, the fifth from the delay chain
of the register tree where it had hung.

Lockup latches. The far-clock-sink split of the local step took ``GATE_N``
pins from commit bec5c1f, but handed ``insert_buffer`` a pin named ``CLK``
for them. It now passes each sink's own pin name. The round split seven
groups of one or two pins, nine lockup latches in all, among them
``scan_lockup_18_1391``, which now hangs 60 um from its buffer.

Memory output load. Design repair leaves a kit memory's output pins alone.
The timing step now buffers, beside the pin, each memory output whose net
carries more than 58 fF at the worse corner (nine tenths of the 64 fF
limit):

.. code-block:: text

   [INFO FLW-0967] ECO: u_lane1.u_chroma_buffer.u_macro/A_DOUT[51] at 0.0667 pF buffered by eco_memory_out18184.
   [INFO FLW-0967] ECO: u_lane1.u_chroma_buffer.u_macro/A_DOUT[53] at 0.0597 pF buffered by eco_memory_out18185.
   [INFO FLW-0967] ECO: u_lane3.u_chroma_buffer.u_macro/A_DOUT[26] at 0.0587 pF buffered by eco_memory_out18186.

The round
---------

The local step (32 minutes) changed 19 cells and routed 8 nets again (the
seven split clock nets and the port's net), 0 violations and 0 antenna
nets. The timing step (45 minutes) worked on the extraction of that result:

.. code-block:: text

   before   setup WNS  -0.001 ns TNS    -0.002 ns, hold WNS  -0.140 ns TNS   -5.351 ns, slew 0, capacitance 1
   memories setup WNS  -0.001 ns TNS    -0.002 ns, hold WNS  -0.140 ns TNS   -5.351 ns, slew 0, capacitance 1
   after    setup WNS   0.019 ns TNS     0.000 ns, hold WNS   0.040 ns TNS    0.000 ns, slew 0, capacitance 0

The hold misses were at the pixel outputs (worst ``pix_data[35]``). The
port budgets count from the mean clock arrival at the block's registers.
The likely cause is that the 242 spare flops, clocked again from their
roots beside the port, now enter that mean several nanoseconds ahead of
the register tree and move the reference earlier. This was not traced
further. The hold repair mended all 127 endpoints; its closing line
counts 2 hold buffers, though the step changed 143 cells in all, most of
them in that repair. The setup figure of the flow's own constraints is a scan input
into a partition, which the flow times in its one mode with the scan
enable free; the sign-off times it in shift mode only. The step changed
143 cells and routed 131 nets again, 0 violations and 0 antenna nets after
one antenna round. Finishing (report, GDS merge, one copy of each kit cell,
fill kept inside each level) took 17 minutes.

The project's checks on the finished top:

.. code-block:: text

   SCAN PASS: 22 chains, 8197 clocks
   FAIL  decap by window: 23 of 512 windows with logic below 5.0%; worst 0.00% (0.0 of 29.7 um2) in window (22, 21)
   PASS  decap in all: 73457.8 um2 of decap, 5.69% of 1289867.8 um2 of logic, at least 5.0%
   PASS  spare area: 284 clusters, 36070.3 um2 of gates and flops without ties, 2.80% of logic, at least 2.0%
   PASS  spare coverage: 0 of 284 squares with usable rows hold no cluster
   PASS  spare ties: 4828 of 4828 spare inputs driven by tie cells alone, clocks by the tree

The decap windows are unchanged, and the cause was found after the run.
All 23 lie in one window row, from y = 2070.5 to 2167.3 um. The first
partition starts at 2075.22 um and the rows under it are cut away, so the
only cell row that reaches into these windows is the channel's top row at
2067.66 um, with its top 0.94 um. The check spreads each cell's area over
the windows it overlaps, so a quarter of that row's logic counts in the
window row above. The decap insertion gives a row to the window that holds
its centre line, so for these windows it finds no row at all ("no free
sites left in 21 windows"), and the decap it adds for the window row below
goes anywhere in that row's four channel rows. The insertion must count
windows the way the check does. The ECO can then add the decap, a few
square microns a window, on this layout.

The decap insertion now has a last pass for windows still short, in the
rows that cross their lower or upper edge, counting each cell by its
overlap as the check does (``flow/common/insert_decap_spares.tcl``). A
placement-only trial on a copy of the final database, with the fillers
taken out, every placed cell locked and the insertion sourced as the ECO
sources it, added 23 cells in 20 windows and left three short: their only
logic was the clock buffer of a spare flop, which the check counts as
logic and the insertion counted as a spare. The insertion now counts it
as the check does. A second trial added 26 cells across the edge of all
23 windows, and ``check_decap_spares.py`` on its DEF passes every window
(worst 5.11%, 5.71% of the logic in all). The trial changed no wire, and
the signed-off layout does not hold these cells. They come with the next
ECO round, whose detailed route then sees them.

Sign-off
--------

The full recorded run (``signoff run signoff/napoli_dsc.toml -j 6
--record``, at commit 8568fc2, 107 minutes) says SIGNOFF PASS, with 30
checks passed and four not applicable (frozen, rebuilt, faults, record).
Its figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 3382 s
           note: black boxes, not checked inside: dsc_slice (passed in .../signoff/dsc_slice/report.json)
   PASS  ir           2 of 2 items passed, 3651 s
   figures: bench_mpix_per_s=474.8 synth_cells=1.0424e+05 die_area_um2=1.2576e+07 core_area_um2=1.2045e+07 cell_area_um2=1.3321e+06 wire_length_um=3.6331e+06 power_mw=290.75 period_ns=8.4 setup_slack_ns=0.10124 hold_slack_ns=0.030174 timed_endpoints=61526 exceptions=27 excepted_endpoints=716 max_delays_ns=8.4
   SIGNOFF PASS napoli_dsc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - first round (sign-off in parts)
     - second round (recorded run)
   * - setup, worst mode and corner
     - +0.129 ns, lane 3 chroma buffer read
     - +0.101 ns, lane 3 chroma buffer read into ``rdata[10]``
   * - hold, fast corner
     - +0.0015 ns
     - +0.030 ns, a scan input into lane 1's chroma control
   * - structure, crossings, constrained
     - fail: 4 open spare-tree roots, 242 spare flops unclocked
     - pass (7 of 7 crossings)
   * - clocks
     - fail: 4 lockup latches up to 826 ps of slew at typical
     - pass, 33 of 33
   * - electrical
     - fail: ``A_DOUT[51]`` at 66.73 fF against 64
     - pass, 28 of 28
   * - static IR, VDD and VSS
     - 14.5 mV (1.21%) and 11.4 mV (0.95%)
     - 14.9 mV (1.24%) and 12.5 mV (1.04%), limit 1.35%
   * - power at the workload
     - 280 mW
     - 290.75 mW, each partition at the 45.48 mW of its own run
   * - DRC
     - not judged (0 markers in the later ``--only drc`` run)
     - 0 markers on every deck
   * - LVS, levels, goals
     - pass
     - pass
   * - gate-level and BIST runs, bench
     - 24 of 24; 474.8 Mpx/s
     - 24 of 24; 474.8 Mpx/s
   * - mutants, coverage
     - pass
     - 90% of all and 85% of control mutants caught; lines 98.4%,
       branches 96.8%

The extra DRC rules of the kit were not run at the top, as at a release of
over 10,000 cells. The partitions are taken as clean from their own
recorded run, which includes them. The power rose by 11 mW from the first
round, 9.6 mW of it in the clock (51.2 to 60.8 mW), since the 242 spare
flops are now clocked. The recorded run of a level is the sign-off, but a ``make
signoff`` from a clean checkout has not been run on this layout. The
partition's ECO inputs have changed since its signed-off layout was built
(commits 08e2f39, bec5c1f and 443284b touch its ECO scripts), so such a
run would rebuild the partition's ECO.

Across the hierarchy
--------------------

Flat timing (``make flat-timing``) on both levels' final netlists and the
sign-off's extraction of each, with the four partitions' netlists and
SPEF in place of their views (307,606 cells, every driver annotated):

.. code-block:: text

   mode   corner           check  annotated  WNS (ns)  TNS (ns)  failing  boundary (ns)  status
   func   slow_1p08V_125C  setup  100.00%    0.0445    0.0000    0        0.3196         met
   func   fast_1p32V_m40C  hold   100.00%    0.0107    0.0000    0        0.0107         met
   shift  slow_1p08V_125C  setup  100.00%    6.5228    0.0000    0        36.3196        met
   shift  fast_1p32V_m40C  hold   100.00%    0.0107    0.0000    0        0.0107         met
   mbist  slow_1p08V_125C  setup  100.00%    0.0445    0.0000    0        0.3196         met
   mbist  fast_1p32V_m40C  hold   100.00%    0.0107    0.0000    0        0.0107         met

The worst setup path lies inside a partition, where its own sign-off reads
the same +0.044 ns. Lane latency on the final netlists (``make
lane-netlist``, 7 minutes) is exactly 2,573 lane steps for every pixel of
every lane in all four cases.

The four-state reset check on the final netlists (``make
reset-check-final``) fails. Every functional control output is known from
the second clock of reset on, but 18 of the 22 ``scan_out`` bits stay
unknown, because in function mode each shows the last flop of its chain,
and those chains end on data registers without reset (for instance the
link FIFO's ``word_last``). The bench counts ``scan_out`` among the control
outputs. On the synthesized netlists, before scan, the outputs are tied
low and the check passes. With ``scan_out`` left out of a copy of the
bench, the same netlists give 1,266 checks and no unknown bit. The check
stays as it is and its miss is listed. A fix would end each chain on a
register with reset at the next scan stitch, or gate the outputs with the
scan enable in the RTL.

Hand-off
--------

``make -j4 handoff`` on the two recorded runs took 6 min 22 s. The GDS
copy matched the sign-off's input by checksum, the 36 worst slacks of the
read-back (two levels, three modes, three corners, setup and hold) matched
the sign-off's reports exactly, the abstract read back with 255 pins and
ten taps a rail in a wrapper that places the block, and the density report
passed on every layer at both levels (TopMetal2 at 51.29% of the chip and
63.25% in its densest 800 um window, Metal2 at 32.16% in its sparsest).
The pin table written from the final abstract matches the committed one
except the tap centres, which moved by 0.01 um.

.. figure:: images/napoli_dsc_eco_05_ir_vdd.png
   :width: 80%

   Static drop on VDD, full red at 15 mV. The worst, 14.9 mV, is at the
   east edge of the west strip at mid-height (328, 1266 um), where the
   stream logic draws from straps that are fed only from the ring's west
   side and along the channels between partitions. Grey is the partitions
   and memories.

.. figure:: images/napoli_dsc_eco_05_ir_vss.png
   :width: 80%

   Static drop on VSS, full red at 15 mV. The worst, 12.5 mV, is in the
   channel between the second and third partition (1847, 1399 um).

.. figure:: images/napoli_dsc_eco_05.png
   :width: 100%

   The fourth top after its second ECO round.
