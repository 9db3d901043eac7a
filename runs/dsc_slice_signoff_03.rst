dsc_slice: recorded full sign-off run of the first routed pass
==============================================================

``signoff run signoff/dsc_slice.toml -j 5 --record`` ran again on the
first routed partition with our own fill, the layout of
:doc:`dsc_slice_signoff_02` and the one that the top's GDS holds. The
earlier run had written only part of its figures. This one completed in
9,793 s and wrote 13 figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN dsc_slice (not signed off): 25 passed; open: slack, clocks, electrical
   figures: bench_mpix_per_s=474.8 synth_cells=47487 power_mw=41.762 setup_slack_ns=-2.4893
     hold_slack_ns=0.019714 timed_endpoints=34476 exceptions=3

Every open item has its row in ``signoff/pending`` with the same figures as
before: setup -2.489 ns in the color history (781 endpoints), slew over on
78 pins and capacitance on 70 at the slow corner, the line buffer's read
data pins over the memory's 64 fF at the fast corner, and one clock pin at
244 ps. DRC passes with the kit's extra rules, the density deck included,
and so do LVS, routing, antennas and IR (0.12% on VDD, 0.10% on VSS). The
earlier run's row for its unfinished DRC decks is gone, which is why that
run said FAIL and this one says OPEN.

The run's figures belong to the first pass. The third pass
(:doc:`dsc_slice_route_03`) reads -0.166 ns in the sign-off's timing checks and will replace
them once it has its own full run and the top has been built on it.
