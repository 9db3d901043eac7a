dsc_slice: second full sign-off run, with our own density fill
===============================================================

``signoff run signoff/dsc_slice.toml -j 6`` ran again on the first routed
partition of :doc:`dsc_slice_route_01`, this time with our own density fill
in its GDS (``scripts/fill_tiles.py`` on the flow's merged GDS). The layout
database is the same as in :doc:`dsc_slice_signoff_01`, so the timing,
electrical and clock figures repeat; the run checks the fill and gives the
top its partition's sign-off on the same GDS file. The second routing pass
(:doc:`dsc_slice_route_02`) did not finish, so this remains the partition
of record.

Fill
----

The flow's fill leaves Activ and Metal1 to Metal5 under the kit's global
minimum density of 35%. Our fill took 182 s on four threads. Densities as
the sign-off's density deck reads them:

.. list-table::
   :header-rows: 1

   * - layer
     - after the flow's fill
     - after our fill
     - rule
   * - Activ
     - 33.90%
     - 35.81%
     - 35% to 55%
   * - Metal1
     - 30.38%
     - 43.25%
     - 35% to 60%
   * - Metal2
     - 21.28%
     - 35.70%
     - 35% to 60%
   * - Metal3
     - 26.25%
     - 37.58%
     - 35% to 60%
   * - Metal4
     - 29.07%
     - 42.36%
     - 35% to 60%
   * - Metal5
     - 31.20%
     - 41.93%
     - 35% to 60%

Activ and Metal2 clear the minimum by less than one point, which the next
pass should widen.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, design, size, structure, equiv, bench, crossings, placement,
       antenna, grid, parasitics, coverage, corners, routing, macros, lvs,
       exceptions, constrained, sdc, power, ir, gatesim, rtl, mutants
     - pass
     - LVS clean with the fill; gate-level runs 24 of 24 with the BIST fault
       runs; mutants and coverage as before
   * - slack
     - 61 of 63
     - setup -2.489 ns in ``func`` and ``mbist`` at the slow corner, 781
       endpoints; hold met at every corner
   * - electrical
     - 15 of 28
     - slew over on 78 pins (worst 3.651 ns), capacitance over on 70 (worst
       393.5 fF), the line buffer's read data pins at 83 fF against 64 fF
   * - clocks
     - 12 of 15
     - one clock pin at 244 ps of slew at the typical corner, limit 150 ps
   * - drc
     - unfinished when this record was written
     - the density deck passes on every layer after our fill, and the front,
       back and well decks and four of the six extra decks report no
       marker; two extra decks were still running after 90 minutes

The worst setup path is the one of the first run:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.4893 ns (at least 0),
        u_core/u_history/shift[0][24]$_SDFF_PN0_/Q to u_core/u_history/entry[15][29]$_DFFE_PP_/D;
        781 of 10488 endpoints miss, by 722.7 ns in all

Its cause and the changes made since are in :doc:`dsc_slice_route_02`.

What was not done
-----------------

The partition's ORFS fill also draws TopMetal1 and TopMetal2 (553,700 and
865,050 um2 of fill shapes), which the partition needs for its own TopMetal2
minimum of 25% but which lie under the top's supply pairs. The top's merged
GDS therefore carries the partition's TopMetal2 fill beside the top's own
straps; see :doc:`napoli_dsc_signoff_01`.
