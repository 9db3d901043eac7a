Release 1.0: make signoff from a clean checkout (in progress)
=============================================================

First attempt
-------------

``make signoff NUM_CORES=8`` was started on a clean clone of commit
7bc7274, with ``build/`` a link to an empty folder, at 03:58 UTC. It is the
first build of both levels with the gated ``scan_out`` of the scan stitch
(:doc:`scan_gate_trial_01`), the decap insertion that counts windows by
overlap as the check does, and the top's content-stamped stages. It ended
with its session before the top's detailed route, and the machine was then
replaced, so its build folder is lost. What it had reached is kept below
(first attempt's stages), since the second attempt repeats it.

Second attempt
--------------

``make signoff NUM_CORES=8`` was started again at 11:43 UTC on a clean clone
of commit 82cf359, with ``build/`` a link to an empty folder, on a new
machine of the same kind (Debian 13.6, 15 cores, 47 GiB). The commits after
7bc7274 change documents, run records and ``scripts/check_floorplan.py``
(one walk through buffers, results unchanged), none of them an input of a
layout stage. At the same thread count every figure compared came out equal
to the first attempt's: the partition's ECO timing (before -0.243 ns, after
skew +0.105, after repair +0.055 setup and +0.047 hold), its decap (5.57%,
worst window 5.50%), the top's global route (setup +0.051 ns, hold +0.023 ns
at ``scan_lockup_18_1391/D``, 22 decap cells across the edges of 19 windows,
5.73%, worst window 5.33%).

.. list-table:: Second attempt, stages ended (UTC)
   :header-rows: 1

   * - level, stage
     - ended
     - result
   * - partition: synthesis to views
     - 13:58
     - detailed route 60 minutes, 0 violations (the first attempt's machine
       took 82); ECO and decap figures as above; one Liberty view a corner,
       each written in a session of its own, and the closed abstract
   * - partition: ``make slice-density``
     - 13:59
     - all checks pass: spares 2.22% of logic in 146 clusters, 0 of 91
       squares empty
   * - partition: sign-off in ``make signoff``
     - 16:25
     - **SIGNOFF PASS dsc_slice: 29 passed** (DRC with the kit's extra
       rules, 8,698 s); setup +0.055181 ns, hold +0.046579 ns, 45.458 mW,
       42,210 of 96,000 planned cells, gate-level 24 of 24, LVS clean
   * - partition: ``signoff run signoff/dsc_slice.toml --release -j 4``
     - 15:06
     - **SIGNOFF PASS dsc_slice: 29 passed**, record 15 of 15 within its
       bounds (own ``--out``); DRC on the main decks, as the command runs
       it at a release of over 10,000 cells
   * - partition: record
     - 15:38
     - ``signoff run --only size,bench,placement,routing,power,slack,exceptions
       --record``: runs/signoff.csv renewed for the partition (cell area
       857,433 um2, setup +0.055181, hold +0.046579, 45.4583 mW, wire
       3.48495 m); ``timed_endpoints`` keeps the ECO-06 row (34,476; this
       build 34,468), since no check of that list writes it
   * - top: synthesis, floorplan, placement
     - 14:02, 14:03, 14:28
     -
   * - top: tree, global route
     - 14:42, 15:16
     - global route as above, no overflow
   * - top: detailed route
     - 16:49
     - 93 minutes, 0 violations

At 17:05 UTC the top was in its first ECO round. The session ended there,
so the top's ECO rounds, finishing, density and scan checks, its sign-off,
the four-state reset check on the final netlists, flat timing, lane latency
and its ``--release`` run had not run. The stage markers of the top
(build/napoli_dsc/stages) let the next ``make signoff`` on the same build
folder go on from the first ECO round; the partition's stages and views are
up to date and its sign-off would run again in full.

First attempt's stages
----------------------


-------------------

.. list-table::
   :header-rows: 1

   * - level, stage
     - ended (UTC)
     - result
   * - partition: synthesis to detailed route
     - about 06:25
     - at global route setup -0.017 ns and hold +0.081 ns (the ECO-06
       pass's build: -0.136 and +0.080); detailed route 82 minutes, 0
       violations, 0 antenna
   * - partition: ECO
     - about 06:50
     - the ECO's own timing before -0.243 ns setup, after useful skew
       +0.105, after repair +0.055 ns setup and +0.047 ns hold; decap in
       all 5.57%, worst window 5.50%
   * - partition: GDS, fill, views
     - 06:57
     - one Liberty view a corner and the closed abstract
   * - top: synthesis, floorplan, placement
     - 07:00, 07:01, 07:20
     - 8 of 8 floorplan checks
   * - top: tree
     - 07:34
     -
   * - top: global route
     - 08:16
     - no overflow; setup +0.051 ns, hold +0.023 ns at the end of the
       step's repair (margin 0.08); the decap insertion's pass across
       window edges added 22 cells in 19 windows, decap in all 5.73%,
       worst window 5.33%

The partition's sign-off run started when its views were written, beside
the top's flow. At 08:34 UTC it had passed 27 checks and failed none: lock,
design, size (42,210 of 96,000 cells planned), structure, crossings,
antenna, placement, equiv, electrical, parasitics, bench, slack, corners,
coverage, grid, routing, exceptions, constrained, clocks, sdc, lvs, power,
macros, ir, gatesim (24 of 24), rtl and mutants. Its worst slacks, read from
its timing reports: setup +0.0552 ns (func and mbist, slow), hold +0.0466
ns (fast, every mode); static drop 1.37 mV on VDD and 1.23 mV on VSS. DRC
with the kit's extra rules, which took 162 minutes at ECO-06, had not ended.

A trial of the top's new flow on the ECO-06 partition's views (a worktree
of its own, 4 to 6 threads, not part of the release) placed the top with
setup +0.001 ns, routed it globally without overflow (setup +0.051 ns, hold
-0.038 ns at a lane 3 chroma buffer address pin after the step's repair,
RSZ-0064), with the pass across window edges adding 27 cells in 22
windows (worst window 5.28%), and routed it in detail to 0 violations. It
was stopped in its first ECO round.

The first attempt's partition sign-off and the top's detailed route did
not end; the second attempt ran both (above).
