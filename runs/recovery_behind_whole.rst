Recovery behind a whole frame, and the top's layout with it
==========================================================

The layout of the repaired RTL at 51038ef left two things: the parser's check
of first chunks cut a whole frame dealt right before a stream fault, and one
100 um decap window of the top held logic without decap. This record gives
the cause and repair of the first, the flow change for the second, and the
runs of the new top layout. The partition's RTL and flow inputs are
unchanged, so its layout and views are those of the second partition pass
in :doc:`repairs_after_1_0`.

Defect and repair
-----------------

Offered back to back with the link offering a word in every link clock, a
whole 96x12 frame W, a chunk of slice 0 with ``first`` set whose companions
were lost, and two whole 96x4 frames gave one ``irq_stream_error`` pulse and
only part of W: in the bench's first round on the RTL of 51038ef, the first
mismatch is W's line 7, where in 4:2:0 the vertical taps fall on lines that
never came.

Cause. At the frame start after a failed first-chunk check the parser asked
the dealer for a time-out's action at once, and the flush emptied all four
slices and the frame queue. The parser runs ahead of decoding by as much as
the rate buffers and item queues hold, so W's last lines were still in the
slices and were lost with the damaged frame.

Repair (b9f824e). After a failed check the parser holds the frame start on
its input and deals nothing more, and that wait counts toward the dealer's
stream time-out, like a frame start held at a full frame queue. The time-out
comes only after 4,096 clocks without an advance, when every frame dealt
before the fault has left the slices whole; its flush then drops the damaged
frame alone, and the held chunk starts the next frame. The parser's own
resync request and its ``hold`` input are gone. Throughput (474.8 Mpx/s), the
lane latency of 2,573 steps, the frame overhead and the time-out's 4,096
clocks are unchanged.

Bench. The new part ``behind_whole`` (case ``tests/cases/behind_whole``,
written by ``model/gen_cases.py``) runs three rounds, each a whole 96x12
frame, a fault right behind it and two whole 96x4 frames, back to back. The
faults are a lone first chunk of slice 0, lines 0 and 1 of a frame without
slice 1's chunk of line 0, and those lines with slice 2's chunk of line 0
twice. Run with ``signoff run signoff/napoli_dsc.toml --only design,bench``:

- on the RTL of 51038ef the part fails: 842 mismatches, the first in line 7
  of round 0's whole frame, with one pulse;
- on b9f824e it passes: every pixel of the nine whole frames, one
  resynchronization a round, and one slice error each in rounds 1 and 2
  (5 pulses in all). The other 17 items pass as before.

``signoff run signoff/napoli_dsc.toml --only lock,design,bench,coverage,mutants``
on b9f824e: 17 of 17 bench items, 474.8 Mpx/s; coverage 98.8% of lines and
97.4% of branches; mutants 93.3% of all and 85% of control mutants (28
of 30 drawn were caught, 17 of 20), as on 51038ef.

The decap window
----------------

``make top-density`` failed one window of the layout at 51038ef, (32, 21)
over lane 0's delay buffer. Its only logic was the upper 0.94 um of the row
below the memory, where the memory's keepout cuts the row short at x
3,219.36 um. In the window that row's 24 um held a clock buffer of the spare
clock tree and a spare flop, with no free site, so neither of the common
pass's decap steps, the window's own rows nor the rows across its edges,
could place a cell there.

The top's pass before global routing (``flow/napoli_dsc/pre_global_route.tcl``)
now runs the common pass's edge-row step once more for every window still
short, with each cell that finds no free site put over the movable logic of
that row; legalization moves the logic aside. On the tree database of the
layout at 51038ef it placed one cell, and the worst window became 5.33%
(window (11, 6), 1.8 of 34.0 um2 of decap). The partition's flow is not
changed.

The top's layout
----------------

``make signoff NUM_CORES=8`` at f1bfae7 (a clean checkout; the build folder
of earlier runs kept, so stages rerun only where their inputs' content
changed) started at 15:41 UTC on 24 December. The partition's stages came
from the folder, since none of their inputs had changed, and its sign-off
ran beside the top's flow. The top's synthesis and floorplan came from a
``make top-final`` on the same inputs at b9f824e, stopped in placement so
that ``make signoff`` could take over; every later top stage ran in
``make signoff``.

.. list-table:: Top stages (UTC, 24 December)
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, placement
     - 15:51
     - 8 of 8 floorplan checks; 53.5% flat, 1.640:1; 64,850 cells at the
       tree's legalization
   * - tree, global route
     - 16:13
     - no overflow (14.13% of the resources; Metal3 30.18%, Metal2
       27.80%). Decap before global routing: the common pass left window
       (32, 21), over lane 0's delay buffer as on the previous layout, at
       0.00% (6.7 um2 of logic); the edge-row step over logic put one cell
       there, and the worst window became (11, 6) at 5.33%. Setup estimate
       after repair -0.313 ns, hold +0.072 ns (both corners loaded)
   * - detailed route
     - 17:08
     - 55 minutes; 0 violations, 0 antenna nets
   * - ECO round 1
     - 18:23
     - local step: 37 far clock-sink groups, 74 tie cells, three clock
       ports, one input, five spare clock roots put back on the port's
       net, five port registers' clock pins moved up their branches;
       timing step: two memory output pins buffered, no useful-skew
       buffer.
       Flow timing before setup +0.102 ns, hold -0.016 ns, 30 slew misses;
       after +0.093 ns, +0.055 ns, 0. Its detailed route ended after 60
       iterations with 5 Metal5 shorts of two long nets to the supply
       straps over the memory column
   * - ECO round 2
     - 19:07
     - 20 tie cells moved, 8 delay cells at the partitions' scan inputs;
       its routes cleared the five shorts (local step left 2, timing step
       0 violations); flow timing after: setup +0.090 ns, hold +0.055 ns,
       0 slew misses
   * - finishing, GDS merge, density fill
     - 19:18
     - each kit cell once; fill kept inside each level
   * - density and scan checks
     - 19:22
     - decap and spares pass: every one of 502 windows with logic at 5% or
       more, worst 5.33%; **SCAN PASS**, 22 chains, 8,407 clocks

The flow's timing reads both corners in one session, and its +0.090 ns is
not the sign-off's, which times one corner at a time and reads +0.1437 ns.

.. image:: images/napoli_dsc_recovery_final.png

*The routed top of this layout.*

Sign-off and project checks
---------------------------

``make signoff`` ran from 15:41 to 20:36 UTC and ended with exit status 0.
The top's figures were recorded beside its sign-off with ``signoff run
signoff/napoli_dsc.toml --only
size,bench,placement,routing,power,slack,exceptions,constrained --record``
(own ``--out``, committed at 5285b5b) before that sign-off's ``record``
check ran. The ``--release`` runs had their own ``--out``: the partition's
from 15:52 to 16:28, the top's from 19:30 to 20:34.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off (make signoff; ``--release``)
     - **SIGNOFF PASS**, 29 checks, DRC with the extra rules; **SIGNOFF
       PASS** with ``--release``. Figures as on its layout in
       :doc:`repairs_after_1_0`: setup +0.0485 ns, hold +0.0591 ns, 62.83 mW
   * - top sign-off (make signoff; ``--release``)
     - **SIGNOFF PASS**, 31 checks; **SIGNOFF PASS** with ``--release``.
       Setup +0.1437 ns (``u_parser.pairs[0][46]`` into
       ``u_parser.frame_settings[2]``, func and mbist, slow), hold
       +0.0554 ns (``u_lane3.u_vertical.chroma[11]`` into lane 2's seam
       register, fast), port skew 0.205 ns (``clk_core``, slow; 0.495 ns in
       shift mode, at most 1.5), 387.27 mW, static drop VDD 1.13% (13.6 mV)
       and VSS 1.08% (12.9 mV), LVS clean, DRC 0 markers on every deck,
       gate level 24 of 24, coverage 98.8% and 97.4%, mutants 93.3% and
       85%, 51,249 logic cells (107,065 synthesized)
   * - ``make slice-density``, ``make slice-scan``, ``make top-scan``
     - pass; **SCAN PASS** at both levels (4 chains, 6,392 clocks; 22
       chains, 8,407 clocks)
   * - ``make top-density``
     - pass: 0 of 502 windows with logic below 5%, worst 5.33%; 5.71% of
       decap in all, spares 2.71%, every square covered
   * - ``make reset-check``, ``make reset-check-final``
     - pass: 1,477 checks, 0 unknown control bits on the synthesized and
       the final netlists; with a reset cut open, 2,027 unknown bits
   * - ``make flat-timing``
     - met in every mode: setup +0.0486 ns (+0.185 ns across the
       boundary), hold +0.0362 ns, across the boundary (the top's
       ``scan_in[0]`` into the first register of partition 0's scan chain,
       func mode, fast), parasitics on 100% of the drivers
   * - ``make lane-netlist``
     - pass: exactly 2,573 lane steps on every pixel of the workload,
       4:2:2, 4:2:0 and throttled cases, 0 unequal clocks

Together the levels drop 1.25% on VDD at the steady-state power (1.13% of
the top and 0.118% of a partition), 1.56% at 1.25 times that power, under
the requirement's 2%.

.. code-block:: text

   top, setup, func, slow (sign-off slack report)
   setup/func/slow_1p08V_125C : 0.14372 ns (at least 0),
       u_parser.pairs[0][46]$_DFFE_PP_/Q to u_parser.frame_settings[2]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C : 0.055417 ns (at least 0),
       u_lane3.u_vertical.chroma[11]$_DFF_P_/Q to u_lane2.u_seams.right[11]$_DFF_P_/D
   drop/VDD : 1.1296 % (at most 1.35), 13.6 mV at spare_clock_root_1 (41.04, 1462.35)
   drop/VSS : 1.0751 % (at most 1.35), 12.9 mV at clkbuf_1_0_2_spare_clock_2 (1833.84, 1398.21)

``make -j4 handoff`` after it (20:44 to 20:46) passed: all 36 worst
slacks of both levels read back equal to the sign-off's, the abstract read
back with 255 pins and ten taps a rail, and every layer's density passed at
both levels (the integration notes give the top's table). ``make
handoff-doc`` wrote the pin tables again, unchanged.

No ECO script or metal patch of an earlier layout is left outside the
flow: every step that built this layout is a stage of ``make signoff``.
