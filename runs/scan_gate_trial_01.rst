Both levels: gated scan outputs, stitched on copies of global placement
=======================================================================

The four-state reset check failed on the final netlists of the fourth top
(:doc:`napoli_dsc_eco_05`): 18 of the 22 ``scan_out`` bits stayed unknown
after reset, because in function mode each showed the last flip-flop of its
chain, and those chains end on data registers without reset. The scan
stitch (``flow/common/scan_stitch.tcl``, commit 4b02bcc) now joins each
chain's last flip-flop to its ``scan_out`` through an AND with
``test_scan_en``. This trial ran the changed stitch on both levels' placed
floorplans before any full build used it. No layout of record was changed.

What was run
------------

In a scratch folder of the build cache, with copies of each level's
synthesized netlist and floorplan from the build of the fourth top (the
partition's ECO-06 pass and the fourth top), at 4 threads a level:

#. ORFS ``do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp`` with
   each level's own configuration, which stitches the chains after global
   placement.
#. ``scripts/check_floorplan.py --stage global`` on the partition's placed
   DEF, and once on a copy whose ``scan_out_gate_0`` lost its enable
   input, which must fail.
#. ``signoff run signoff/dsc_slice.toml --early`` on the partition's
   global placement.
#. ``scripts/scan_shift.py`` on each level, once in shift mode and once
   with ``--function`` (``test_scan_en`` low, every ``scan_out`` must read
   0); at the top with the partition's stitched netlist for each of its
   four instances.
#. ``make -C tests/reset netlists`` with both levels' stitched netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stitch, partition
     - 4 chains of 1,271 flops (5,084 in all), 0, 2, 10 and 20 lockup
       latches, one output gate each
   * - stitch, top
     - 5 ``clk_core`` chains of 1,632 to 1,633 flops and one ``clk_link``
       chain of 546 (8,708 in all, 119 TAP flops off the chains), one
       output gate each
   * - floorplan checks, partition
     - all passed (4 chains of 1,271, 5,084 scan enables on
       ``test_scan_en``); the copy without the gate's enable fails
       ``scan chains``
   * - early sign-off, partition
     - lock, exceptions, constrained and sdc passed (SIGNOFF PARTIAL, as an
       early run is)
   * - shift, partition and top
     - 4 chains in 6,387 clocks, and 22 chains in 8,197 clocks, no mismatch
   * - function mode, partition and top
     - every ``scan_out`` 0 at every check, both levels
   * - four-state reset check on both stitched netlists
     - 1,477 checks, 0 unknown control bits (the final netlists of the
       fourth top: 3,798 unknown bits in the same 1,477 checks)

What this does not show
-----------------------

The trial stops at global placement: the gates have not been through
repair, the tree, routing or an ECO, and the stitched netlists are not
final ones. ``make reset-check-final`` on the final netlists of a build with
the gate is what closes the miss in ``signoff/pending``; the release build
started at commit 7bc7274 is the first such build.
