napoli_dsc: recorded full sign-off run
======================================

``signoff run signoff/napoli_dsc.toml -j 6 --record`` ran at configuration
commit 514a39b on the same layout as :doc:`napoli_dsc_signoff_01`: the
routed top of :doc:`napoli_dsc_route_02` merged with the first routed
partition, whose own full run (:doc:`dsc_slice_signoff_02`) had by then
finished. The run completed and wrote its 14 figures to ``runs/signoff.csv``.
Its last check ended 7,676 s after the start. The kit's extra DRC rules were left out, as a release of
over 10,000 cells does, because their flat latch-up rules took over two
hours on the partition alone (LU.c and LU.c1, 7,432 s on 1.84 mm2), and the
top's core is 6.3 times larger. The partition's GDS, four of the top's five
parts, passes them in its own run.

.. code-block:: text

   SIGNOFF FAIL napoli_dsc (not signed off): 20 passed; failed: ir; open: size, rtl,
     macros, drc, lvs, slack, clocks, electrical, levels
   figures: bench_mpix_per_s=474.8 power_mw=266.13 setup_slack_ns=-1.036
     hold_slack_ns=-0.80985 timed_endpoints=61555 exceptions=27

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, design, bench, structure, coverage, crossings, equiv, antenna,
       placement, parasitics, corners, grid, power, gatesim, constrained,
       exceptions, sdc, routing, mutants, goals
     - pass
     - throughput 474.8 Mpx/s (at least 470); 266.13 mW with each partition
       at the 41.76 mW of its own run; gate-level and BIST runs 24 of 24
   * - size, slack, electrical, clocks, macros, lvs
     - open
     - the same items and figures as in :doc:`napoli_dsc_signoff_01`
   * - ir
     - fail
     - VDD 14.2 mV (1.18%), VSS 13.3 mV (1.11%), against the top's share of
       1.0%
   * - rtl
     - open
     - 80 of 9,122 registers differ; cause found, see below
   * - drc
     - open
     - one of the four decks was killed, see below
   * - levels
     - open
     - the partition's own run says FAIL: setup open, and a pending row on
       its DRC that no longer matched a failure

IR drop
-------

The first run read 0.69% because the partition's run had not finished, so
its power was left out. With each partition's 41.76 mW counted, the worst
drop is in the channel between the second and third partition and in the
middle of the west strip:

.. code-block:: text

   fail drop/VSS: 1.1059 % (at most 1), 13.3 mV at clkbuf_7_48_0_clk_core_regs (1591.44, 1398.99)
   fail drop/VDD: 1.1813 % (at most 1), 14.2 mV at clkbuf_7_24_0_clk_core_regs (1262.64, 1386.75)

.. image:: images/napoli_dsc_signoff_02_ir.png

*Sign-off VDD drop, white none and red 14.2 mV, partitions and memories
grey (``scripts/drop_map.py``).*

The taps sit on the north and south edges, so the current for the middle of
the die comes down the TopMetal1 ring sides and the TopMetal1 straps of the
two strips, then along the TopMetal2 pairs. The partitions block TopMetal1,
and the pair in each channel touches only one of its neighbours, so no
supply crosses a channel through the partitions. Wider TopMetal1 straps
(16 um for 10 um) left the 21 um column between the partitions and the
memories without a VDD strap, which the grid generator could not repair
(PDN-0179), so that trial stopped there. The next top pass has to find
the conduction in the strips and pairs.

DRC
---

The machine ran out of memory at 02:16 while the partition's detailed
routing ran beside the run, and the kernel killed the front-end deck
(13.3 GB) and the router. The other three decks finished on the same
layout, and the front-end deck had finished with no marker in the earlier
``--only drc`` run on this layout.

.. list-table::
   :header-rows: 1

   * - deck
     - markers
     - rules
   * - front end (earlier run)
     - 0
     -
   * - wells
     - 0
     -
   * - density
     - 1
     - TM2.d (TopMetal2 over 70%)
   * - back end
     - 20,224
     - TM2Fil.c 8,022, M4Fil.a2 2,285, M2Fil.a2 2,271, TM2Fil.a1 876,
       M3Fil.a2 726, M1Fil.a2 646, M3Fil.c 417, M5Fil.c 406, M5Fil.a2 258,
       M2Fil.c 15, M4Fil.c 16, M1Fil.c 4; TV1.b 88, TV1.a 32, M5.b 2;
       metal1_pin_Offgrid 4,096, topmetal2_pin_Offgrid 64

The fill markers are fill against the top's supply pairs on TopMetal2 and
fill shapes merged across the partitions' edges, where the top's fill met
the partition's. The partition's flow now keeps its fill out of the pairs'
bands and closes its abstract over the whole outline, which the next pass
at both levels has to confirm. TV1.a, TV1.b and M5.b lie where the memories' Metal5 straps meet the
core's TopMetal1 straps at the east end of the memory column (x 4,013 um),
where the markers' shapes show two sets of TopVia1 cuts overlapping. The 64 TopMetal2 pin markers are
the supply taps, whose centres were not on the 5 nm grid; the tap script
now rounds them.

The 4,096 Metal1 pin markers lie inside the partitions' line buffers (x
2,407 to 3,189 um, 1,024 in each partition) and come from the kit's own
memory layout: its GDS holds 795 Metal1 pin shapes off the 5 nm grid. The
eight lane memories at the top are the same cell and show none, because the
sign-off takes the kit's memories as black boxes. Inside a hardened
partition's GDS it checks them flat. This is a fault of the command and is
listed as such.

RTL check
---------

The 80 registers are the frame queue's bits 102 to 117 in each of its four
entries and the scheduler's ``settings_data[15:0]``. At CHROMA_TAPS = 2 the
upper 32 bits of both horizontal coefficient fields are always zero.
Synthesis turned the unpacked queue into a memory, dropped its 64
constant lanes and renumbered the rest, so the netlist's bit 102 holds the
RTL's bit 134. The check pairs registers by name, so it compared different
bits, while ``equiv`` passed on the netlists' common names. A Yosys
equivalence run with the renumbering paired correctly proves every queue
bit. The queue is now a packed array written by a constant index (commit
910a694), which keeps every flop under its RTL bit, and behaviour is
unchanged. The next top pass is synthesized from it.

What was not done
-----------------

No new layout was made for this run. The front-end deck's result is that
of the earlier run on the same layout. The project's own checks were not
run again, since their netlists are those of :doc:`napoli_dsc_signoff_01`.
