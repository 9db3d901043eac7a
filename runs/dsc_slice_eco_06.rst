dsc_slice: ECO with useful skew on the fourth pass
===================================================

The fourth pass (:doc:`dsc_slice_route_05`) ended its ECO at -0.140 ns in
sign-off's timing, at two color-history endpoints, and a second round of
timing repair tried on a copy made it worse (-0.200 ns). This run gives the
ECO's timing step useful skew ahead of its repair (commit a902373) and
repeats that step on the fourth pass's local-step database, then finishing,
views and the density check, with eight threads.

The local step's code path did not change, so its database
(``5_4_local.odb``) and that database's extraction were taken as the
fourth pass left them; the timing step, ``5_route.sdc``, ``make
slice-final slice-views slice-density`` ran as committed.

Cause and fix
-------------

The misses were setup into the color history's ``entries_read`` registers
from the index registers, through 7.5 ns of decode and select logic. The
read registers' clock, on the history's gated read branch, arrived 0.26 ns
before the index registers' (3.428 against 3.687 ns at the slow corner, in
sign-off's extraction), while the read registers' own outputs had 5.8 to
6.8 ns to spare. Timing repair works on the data path only and had run out
of moves on it.

``flow/common/eco_skew.tcl`` now delays such registers' clock. Registers
whose data input misses the 0.1 ns margin, while their outputs keep more
than 0.5 ns, are grouped by the net on their clock pin, and each group's
clock pins go behind a chain of ``buf_2`` cells at the group's centre, as
many as the miss asks for at 0.1 ns each (six at most). The extraction is
read again after each round, and a group that still misses gets more:

.. code-block:: text

   [INFO FLW-0952] Useful skew: round 1, 4 registers on clknet_4_11_0_u_core/u_history/read_clk behind 5 more buffers (5 in all), data slack -0.370 ns, outputs 6.228291 ns.
   [INFO FLW-0952] Useful skew: round 1, 3 registers on clknet_4_15_0_u_core/u_history/read_clk behind 5 more buffers (5 in all), data slack -0.358 ns, outputs 6.809894 ns.
   ...
   [INFO FLW-0952] Useful skew: round 2, 4 registers on u_core/u_history/skew_clknet_4_11_0_u_core_u_history_read_clk_412210 behind 1 more buffers (6 in all), data slack 0.097 ns, outputs 5.708445 ns.
   [INFO FLW-0938] ECO timing: 39 useful-skew buffers inserted.

Eleven groups of the read branch and seven single registers on free leaves
took 39 buffers. Design repair then inserted 21 buffers, setup repair found
nothing to do, and hold repair added 3 buffers for the scan inputs of the
delayed registers, whose hold the skew had taken below zero.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (the ECO's own timing, extraction scaled per corner)
     - before
     - after the skew
     - after the ECO, extracted again
   * - setup WNS, slow
     - -0.370 ns, TNS -2.814 ns
     - +0.104 ns
     - +0.044 ns
   * - hold WNS
     - +0.015 ns
     - -0.070 ns, TNS -0.118 ns
     - +0.020 ns
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0
     - 0 and 0

The step changed 109 cells, removed the wires of 87 nets and routed them
again: 0 violations after its antenna rounds (3 antenna nets after the
first route, none after the last), about 55 minutes for the whole step.
Sign-off's timing (``signoff run signoff/dsc_slice.toml --only timing``)
reads the same figures:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  clocks       15 of 15 items passed
   figures: period_ns=8.4 setup_slack_ns=0.044386 hold_slack_ns=0.020305 timed_endpoints=34476 exceptions=3 excepted_endpoints=0

The slack check failed there only on the two pending rows of the old
setup miss, under which nothing fails now; the rows were removed.

The worst setup path is now the line buffer's read, memory clock to
output 6.79 ns at the slow corner:

.. code-block:: text

   Startpoint: u_line_buffer/u_macro (A_CLK at 4.172 ns)
   Endpoint:   u_line_buffer/rdata[13]$_DFFE_PP_/D
     6.790   10.962 ^ u_line_buffer/u_macro/A_DOUT[13] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     0.210   11.172 ^ u_line_buffer/wire12251/X (sg13g2_buf_4)
     0.169   11.340 ^ u_line_buffer/wire10382/X (sg13g2_buf_8)
     ...     11.503   data arrival time
             11.548   data required time (capture clock 3.731 ns)
              0.044   slack (MET)

``make slice-density`` passes on the finished partition:

.. code-block:: text

   PASS  decap by window: 0 of 170 windows with logic below 5.0%; worst 5.50% (293.9 of 5348.6 um2) in window (8, 2)
   PASS  decap in all: 46746.2 um2 of decap, 5.58% of 837873.6 um2 of logic, at least 5.0%
   PASS  spare area: 146 clusters, 18543.2 um2 of gates and flops without ties, 2.21% of logic, at least 2.0%
   PASS  spare coverage: 0 of 91 squares with usable rows hold no cluster
   all checks passed

The views were written again from this database, one corner a session.
The abstract is the same file as before (and as the tree stage's early
one). The clock tree paths that the views state, rise and fall, against
the fourth pass's:

.. list-table::
   :header-rows: 1

   * - corner
     - min (ns)
     - max (ns)
     - fourth pass, min and max (ns)
   * - slow
     - 3.354, 3.321
     - 4.290, 4.271
     - 3.321, 4.157
   * - typical
     - 2.177, 2.167
     - 2.763, 2.769
     - 2.167, 2.741
   * - fast
     - 1.506, 1.494
     - 1.929, 1.920
     - 1.494, 1.930

The minimum did not move and the slow maximum rose by 0.13 ns, the
delayed read registers' share. The top's tree was balanced against the
fourth pass's views; its ECO, finishing and sign-off take these views,
this LEF and this GDS (:doc:`napoli_dsc_route_04`).

.. figure:: images/dsc_slice_eco_06.png
   :width: 100%

   The finished partition after this ECO.

Recorded sign-off
-----------------

``signoff run signoff/dsc_slice.toml -j 6 --record`` ran at commit 6430fab
on this layout, with DRC and the kit's extra rules, from 18:21 to 21:03
(162 minutes; the extra rules alone 9,714 s). It wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   figures: bench_mpix_per_s=474.8 synth_cells=47487 die_area_um2=1.8377e+06 core_area_um2=1.81e+06
     cell_area_um2=8.596e+05 wire_length_um=3.4849e+06 power_mw=45.479 period_ns=8.4
     setup_slack_ns=0.044386 hold_slack_ns=0.020305 timed_endpoints=34476 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS dsc_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, clocks, electrical
     - setup +0.044 ns (slow), hold +0.020 ns (fast), in func, shift and
       mbist; every clock pin and net within its limits
   * - ir
     - VDD 1.86 mV (0.155%) at a clock delay buffer, VSS 1.34 mV (0.111%),
       against the partition's 0.25%
   * - power
     - 45.48 mW on the workload at 8.4 ns, typical corner
   * - drc
     - 0 markers: 862 KLayout rules with the extra rules, and density; the
       kit's memories are black boxes
   * - lvs
     - clean: 0 opens, 0 shorts, 0 faults at either memory's edge
   * - gatesim, mutants, coverage, bench
     - 24 of 24 gate-level runs, mutants at both draws, coverage met,
       474.8 Mpx/s

This is the partition's first SIGNOFF PASS. The levels, goals, faults and
record checks have nothing to judge at this level.

The layout was built with the flow of commit a902373. Later commits change
the ECO's inputs: nets that share a cell's name are renamed before each
step writes its database (none did in this partition), and the local step
also splits off far scan lockup latches. ``make`` therefore runs the
partition's ECO again from the committed flow, and that rebuild may differ
from the layout signed off here; the next full run is taken on it.
