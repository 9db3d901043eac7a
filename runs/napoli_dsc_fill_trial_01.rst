napoli_dsc: fill across the levels and kit cells in the merged GDS
==================================================================

The sign-off of the second routed top (:doc:`napoli_dsc_signoff_02`) found
15,942 markers on the kit's fill rules in its back-end deck and TopMetal2 at
73.16% of the die against the 70% maximum (TM2.d). Its merged GDS also held
every kit cell that the partition uses with its shapes twice. Both were
traced to the two levels' GDS and fill; the fill was changed, a repair of
the merged GDS added, and the changes tried on copies of that run's GDS. No
flow stage was run again.

Causes
------

Each marker was placed by its position and by the fill and metal that it
touches (the partition at u_slice0 to u_slice3, placed in R0 at x = 335.04
um and y = 68.04, 737.1, 1,406.16 and 2,075.22 um, 2,859.84 x 642.6 um):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
     - fill involved
   * - M1Fil.a2 to M5Fil.a2 (fill over 5 um)
     - 6,186
     - every one within 10 um of a partition edge
     - the partition's own fill merged with the top's flow fill, which
       reaches up to 2.15 um into the partition; in 544 the top's own fill
       joins through the flow's
   * - M1Fil.c to M5Fil.c (fill to metal under 0.42 um)
     - 858
     - every one within 10 um of a partition edge
     - 411 partition fill next to the top's wires, which reach up to 2.62 um
       into the partition; 447 top flow fill next to the partition's wires
   * - TM2Fil.c (fill to metal under 3 um)
     - 8,022
     - under the top's supply pairs
     - the partition's flow fill (17,301 shapes a partition) under the
       top's straps
   * - TM2Fil.a1 (fill over 10 um)
     - 876
     - inside the partitions
     - the top's flow fill, 42,432 of its 67,032 TopMetal2 shapes over the
       partitions, merged with the partition's flow fill
   * - TM2.d
     - 73.16%
     - whole die
     - straps 32.90% and both flow fills over each other

The partition GDS of that run was made before its TopMetal2 fill kept out
of the supply pairs, and the top ran the flow's fill (``USE_FILL=1``) with
an abstract that left TopMetal2 open and the partition's north and south
edges open on Metal1 to TopMetal1.

The duplicate kit cells come from the merge. The flow reads the kit's
standard cells and ``RM_IHPSG13_1P_512x64_c2_bm_bist`` first and the
partition's ``6_final.gds`` last, and KLayout adds the shapes of a cell it
reads again to the cell of that name:

.. code-block:: text

   cells of the kit in the top merged GDS: 337
     94 cells at 2x: read at the top from 1P, in partition GDS 1x
     54 cells at 2x: read at the top from stdcell, in partition GDS 1x
     36 cells at 3x: read at the top from 1P, in partition GDS 2x

The 36 cells at three times are shared by the kit's two memory files, with
the same geometry and differently aligned labels, so the partition's own
merge already holds them twice. Six via cells of both levels' DEF are held
twice as well.

Fix
---

* The partition's fill keeps a margin inside its outline (``-rd
  margin=...``), 3.1 um on Metal1 to Metal5 and 6.2 um on TopMetal1. That
  is the fill-to-metal space beyond the deepest wire of the top inside the
  partition (2.62 um), and on TopMetal1 beyond the 3.15 um strip that the
  abstract now leaves open to the top's grid. Its TopMetal2 fill keeps out
  of the supply pairs' bands as before, and the bands now count against
  TopMetal2's 70% maximum, in each 100 um tile and over the die.
* The top runs without the flow's fill, like the partition, and its own
  fill keeps its halo around the partitions. With ``-rd block_check=1`` the
  top's fill run stops before it fills when fill of the top lies at a
  partition's outline or a partition's fill lies next to the top's metal.
* ``scripts/kit_cells.py`` gives every kit cell of the merged GDS the
  kit's content once, after a check that each cell under a kit name holds
  the kit's content and nothing else.

Trial
-----

Everything ran in a folder of its own on copies, four threads a run. The
partition's merged GDS of its first routed pass lost its flow fill cell, as
``USE_FILL=0`` writes it, and was repaired and filled with the keep-out and
the margins. The top's merged GDS had its kit cells and partition cell
emptied and read again from the kit and the new partition GDS, the way the
flow merges, without its flow fill cell. That was repaired and filled with
``block_check=1``.

.. code-block:: text

   fill_tiles: TopMetal2 0.00% -> 31.47%, tile target 30.0%, 8439 shapes on 1.1837 mm2 of room, ...
   fill_tiles: TopMetal2 with the keep-out bands counted as metal 64.19%, densest tile 66.4%
   fill_tiles: no fill across the outlines of 12 blocks (49 s)
   fill_tiles: Metal2      27.14%   40.01%    35%    60%  234633
   fill_tiles: TopMetal2   51.29%   51.29%    25%    70%  0

The partition's fill took 2.6 min, the top's 10.6 min at 1.8 GB. Every
layer of both levels ends over its minimum. The partition's Metal2 ends at
37.00%, Activ at 35.80% and the top's Activ at 36.05%.

The kit's main deck then ran in deep mode with only its tables
``metalnfiller``, ``topmetal1filler`` and ``topmetal2filler`` on a copy of
each GDS reduced to Metal1 to TopMetal2 (drawing and fill), and the kit's
density deck on the whole trial top. On the sign-off's GDS the reduced run
gives the sign-off's counts on every rule but three .c rules, where its
edge pairs split differently (7,192 for 8,022 on TM2Fil.c, 411 for 417 and
400 for 406).

.. list-table::
   :header-rows: 1

   * - rule
     - sign-off
     - reduced run, before
     - reduced run, trial
   * - TM2Fil.c
     - 8,022
     - 7,192
     - 0
   * - M4Fil.a2
     - 2,285
     - 2,285
     - 0
   * - M2Fil.a2
     - 2,271
     - 2,271
     - 0
   * - TM2Fil.a1
     - 876
     - 876
     - 0
   * - M3Fil.a2
     - 726
     - 726
     - 0
   * - M1Fil.a2
     - 646
     - 646
     - 0
   * - M3Fil.c
     - 417
     - 411
     - 0
   * - M5Fil.c
     - 406
     - 400
     - 0
   * - M5Fil.a2
     - 258
     - 258
     - 0
   * - M4Fil.c
     - 16
     - 16
     - 0
   * - M2Fil.c
     - 15
     - 15
     - 0
   * - M1Fil.c
     - 4
     - 4
     - 0
   * - TM1Fil.a1, TM1Fil.c
     - 0
     - 0
     - 0
   * - TM2.d (density deck)
     - 73.16%
     - -
     - 51.29%, pass

The reduced runs took 4.9 to 7.9 min at 2.2 to 3.3 GB, the density deck
32 min at 3.3 GB, each on four threads. The density deck ran all 37 of its
rules on the trial top without a marker (Activ 36.06%, Metal2 40.01%,
TopMetal1 38.19%). The partition's GDS alone gives no marker on the fill
tables, and the fill test's ``check_fill.py`` finds nothing in it with the
keep-out and the margins (TopMetal2 with its bands 64.19%, 65.39% in the
densest 250 um window). Over the
die, the trial top's TopMetal2 is densest at 63.25% in an 800 um window
and at 66.63% in a 100 um tile that holds fill. The 100 um tiles of the
north and south rows, cut to 85.86 um by the die edge, reach 74.5% from the
ring and the straps alone, with no fill, which the kit's global rule does
not see.

Before the fill of the trial top, the repair reported:

.. code-block:: text

   kit_cells: 184 kit cells hold their content more than once (130 at 2.0x the kit's shapes, 53 at 4.0x ..., 1 at 5.0x ...)
   kit_cells: 13 other cells hold every shape and instance more than once (VIA_via4_5_2810_2000_4_6_480_480 3x, ...)
   kit_cells: RM_IHPSG13_1P_512x64_c2_bm_bist: 1 cell of that name (RM_IHPSG13_1P_512x64_c2_bm_bist), 1289 shapes (kit 1289), 25 instances (kit 25), in 2 parent cells
   kit_cells: RM_IHPSG13_2P_512x32_c2_bm_bist: 1 cell of that name (RM_IHPSG13_2P_512x32_c2_bm_bist), 977 shapes (kit 977), 30 instances (kit 30), in 1 parent cells

The trial's emptied cells were read again on top of cells that the flow's
merge would have emptied, hence the higher multiples. The check on the
filled trial top passes with each memory once under the kit's name, while
the sign-off's merged GDS fails it:

.. list-table::
   :header-rows: 1

   * - GDS
     - kit cells held more than once
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - RM_IHPSG13_2P_512x32_c2_bm_bist
   * - second routed top, merged
     - 184 (148 twice, 36 three times), 6 via cells twice
     - one cell, 2,578 shapes (kit 1,289)
     - one cell, 977 shapes (kit 977)
   * - trial top, filled
     - 0
     - one cell, 1,289 shapes
     - one cell, 977 shapes

The repaired memory cell compares equal, flat on all 46 layers, with the
one in the merged GDS. With the repair the reduced run counts 9.6 million
Metal2 polygons for 17.4 million.

Not checked
-----------

The trial is not a flow run: the partition's GDS was not written by the
flow with ``USE_FILL=0``, and the top was not merged, routed or finished
again, so the top's wires still come from the second routed top with its
partly open abstract. The sign-off, LVS and the kit's other rule tables
were not run on the trial GDS.
