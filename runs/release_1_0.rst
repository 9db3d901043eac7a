Release 1.0: make signoff from a clean checkout (in progress)
=============================================================

``make signoff NUM_CORES=8`` was started on a clean clone of commit
7bc7274, with ``build/`` a link to an empty folder, at 03:58 UTC. It is the
first build of both levels with the gated ``scan_out`` of the scan stitch
(:doc:`scan_gate_trial_01`), the decap insertion that counts windows by
overlap as the check does, and the top's content-stamped stages. The
commits after 7bc7274 change documents, run records and
``scripts/check_floorplan.py`` only, none of them an input of a stage.

This record holds what had ended when it was written. The run goes on from
the last stage that ended: the partition's stamps, the top's stage markers
and the partition's sign-off (which restarts in full) decide what runs
again. It is completed, with each level's verdict and the project's own
checks, once the run ends.

Stages ended so far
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

Not yet run
-----------

The top's detailed route, both ECO rounds and finishing; the partition's
DRC and the end of its run; the top's density and scan checks, its sign-off
run, the four-state reset check on the final netlists, flat timing and lane
latency; ``signoff run --release`` at each level.
