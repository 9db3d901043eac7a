napoli_dsc: second pass through the tree, the grid and routing
==============================================================

The placed top of :doc:`napoli_dsc_place_02` was taken through the clock
tree, global and detailed routing and finishing again, with the changes
that :doc:`napoli_dsc_route_01` called for: the lane memories on the
register tree, decap and spares allowed into the channels, repair to half
the slew limit, the fitted wire parasitics and a stronger supply grid
(flow commits c100170 and 776ddb7). The stages were run one by one with
ORFS's own targets (``do-4_1_cts`` to ``do-gds``), and the grid was rebuilt
on the placed and on the globally routed database with
``flow/napoli_dsc/regrid.tcl`` (``make top-regrid``), which leaves the
placement alone. The partition views at the tree were written from the
partition's clock-tree database of :doc:`dsc_slice_route_02`; the GDS was
merged with the first routed partition (:doc:`dsc_slice_route_01`) after our
own fill, because the second partition did not finish routing.

Clock tree
----------

The memories' clock pins left the net before the tree and were hung on the
register tree after it. Mean clock arrival by group at the slow corner,
placement parasitics, after repair (the partitions' figure adds their views'
4.43 ns of insertion delay to the arrival at their pin):

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - route_01
     - this run
   * - registers, ungated
     - 2,786
     - 9.9 (dealer)
     - 8.01 to 8.68, mean 8.22
   * - lane memories
     - 8
     - 10.0
     - 7.26 to 8.00, mean 7.73
   * - partitions' flops
     - 4
     - about 7.3
     - 7.41 to 7.49

Each memory now sits on a branch within 300 um of it (10 to 203 um), and
the memory read paths (review item R11) are off the list of worst paths.
The tree stage repaired to -0.554 ns setup (TNS -6.65 ns) and +0.075 ns hold
with 1,502 hold buffers, against 4,629 in the first pass.

Decap and spares
----------------

The free-site map counted the channels' soft blockages, which only steer
the global placer, as occupied. With them left out, decap reached every
window before the tree (worst 5.39% against 0.00 before, 55 windows had no
room) and 11 spare clusters instead of 106 landed outside their square.

Supply grid
-----------

The sign-off drop of the first routed top was 1.50% on VDD against the
top's share of 1.0%. Trials with the sign-off's own check (``--only
power,ir``, 105.5 mW) on the first pass's routed database, each with the
grid rebuilt:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - TopMetal1 straps every 100 um, 10 um ring, 10 um pairs
     - 1.495%
     - 1.456%
   * - straps every 50 um
     - 1.029%
     - 0.98%
   * - and a 14 um ring
     - 0.998%
     - 0.95%
   * - and 11.5 um pairs
     - 0.956%
     - 0.695%
   * - and 18 um pairs (used)
     - 0.864%
     - 0.651%
   * - straps every 50 um with 20 um pairs
     - 0.845%
     - 16.5%

The 20 um pairs cut the channel rows' VSS off (PDN-0110, no via on a
1.6 um overlap), which is why the used pairs stop at 18 um, where they
reach 6 um over the partitions on both sides of each channel.

.. image:: images/napoli_dsc_ir_trial.png

*VDD drop of the used grid in the trial, white none and red 12 mV
(``scripts/drop_map.py``), partitions and memories grey: the middle channel
is still the worst place.*

Routing
-------

Global routing left no overflow (Metal2 27.3%, Metal3 28.5%, Metal4 6.1%,
Metal5 4.5% and TopMetal1 0.06% of capacity) and its repair ended at -0.315
ns setup and +0.080 ns hold. Detailed routing reached no violation in its
seventh iteration; three antenna rounds followed (44, 5 and 1 diodes) and
each was routed clean again. The stage took 2 hours 5 minutes on 7 threads.

.. code-block:: text

   violations by iteration: 17285 4789 3576 76 5 5 0
   antenna rounds:          3 nets, 1 net, 0
   Total number of vias = 468725.

.. image:: images/napoli_dsc_route_02_congestion.png

Finishing
---------

The flow's final report, with its own extraction and the first routed
partition's views, reads -0.95 ns setup (TNS -8.31 ns) and -0.80 ns hold
at the slow corner. The hold miss is a partition output into a lane input
register (``u_slice3`` to ``u_lane3.in_chroma[12]``): the tree was balanced
for the second pass's insertion delay of 4.43 ns, while the first routed
partition has 3.87 ns, so its flops now run 0.56 ns ahead of the lanes.

.. image:: images/napoli_dsc_route_02.png

What failed or was not done
---------------------------

The top's ECO stage was not run, so the view mismatch above stands in the
sign-off figures of :doc:`napoli_dsc_signoff_01`. The flow's own drop
analysis (2.45% and 1.07%) uses its own feed points and is not the
sign-off figure.
