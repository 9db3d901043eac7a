Both levels run the same stages after placement, with the settings of each
level's ``backend.mk`` and the hook scripts in ``flow/common``. The partition
is built first, and the top reads its abstract and one Liberty view a
corner.

.. list-table::
   :header-rows: 1

   * - stage
     - what happens
     - script
   * - scan
     - flops swapped for scan flops at the floorplan, chains stitched by
       location after global placement, lockup latches between clock-gate
       branches, each chain's end gated to its ``scan_out`` by
       ``test_scan_en``
     - ``scan_replace.tcl``, ``scan_stitch.tcl``
   * - before the tree
     - decap to 5.5% of the logic in every 100 um window, spare clusters to
       2% of the logic with one in every 150 um square, boundary diodes; at
       the top the memories' clock pins leave the clock net and the spare
       flops go on a clock net of their own
     - ``insert_decap_spares.tcl``, ``napoli_dsc/pre_cts.tcl``
   * - clock tree
     - clusters of 8, a buffer every 100 um, no repair inside the tree step
     - ORFS ``cts``
   * - after the tree
     - the flow constraints read again with the tree marked built, design
       and timing repair; at the top the memories hung on the register tree
       and a buffer beside each spare flop whose clock slew is over 0.1 ns
     - ``post_cts.tcl``, ``napoli_dsc/post_cts.tcl``
   * - global route
     - layer adjustments, decap topped up, repair on global-route parasitics,
       antenna repair with diodes
     - ``pre_global_route.tcl``
   * - detailed route
     - the router's antenna loop, five rounds at most
     - ORFS ``route``
   * - ECO
     - local repairs first (far clock sinks, far ties, unbuffered inputs, a
       buffer beside a clock port with a long net), then repair on the
       extraction of their result: useful skew, at the top the memories'
       clock points and the nets behind ports held constant, then design,
       setup and hold repair; only the nets of new, resized or moved cells
       routed again, decap topped up
     - ``eco_local.tcl``, ``eco_extract.tcl``, ``eco_skew.tcl``,
       ``eco_memory.tcl``, ``clock_tree.tcl``, ``unique_names.tcl``,
       ``eco.tcl``
   * - finishing
     - the final report, the GDS (at the top merged with the partitions'
       GDS), one copy of each kit cell, then our own density fill
     - ORFS ``finish``, ``scripts/kit_cells.py``, ``scripts/fill_tiles.py``
   * - partition views
     - one Liberty file a corner, each in a session of its own, from
       constraints without ``set_driving_cell``; the abstract closed over
       the whole outline on Metal1 to TopMetal1
     - ORFS ``generate_abstract``, ``scripts/abstract_lef.py``

Each stage of either level reruns only when the content of its inputs
changes: its stamp under ``build/<level>/stamps`` holds the checksums of the
stage's scripts, settings and the partition views it reads, and of the
stamp before it, and is rewritten only when that text changes. At the top a
marker under ``build/napoli_dsc/stages`` is written once all of a stage's
steps have ended, so that a stage cut short runs again in full, and a later
``make`` goes on from the last stage that ended. A change of the
partition's views reruns the top from synthesis, since synthesis reads the
partition's Liberty view as a black box.

``make signoff`` writes the partition's views, then runs the partition's
sign-off beside the top's flow, which reads only the views. The top's own
sign-off waits for the partition's, since it takes the partition as a black
box from its passing run, and flat timing reads both.

From the tree on, the flow times the functional mode with
``test_scan_en`` left free, so that repair also sees the chains' shift
paths, whose hold the shift mode checks at sign-off. No path starts at the
scan enable itself, since every sign-off mode holds it constant; the flow's
constraints say so with a false path, because timed at the functional
input budget its paths into the clock gates' scan enables were the
partition's worst and held repair on them (``constraints/*/flow.sdc``).

The top can be floorplanned and placed on the views of the partition's
clock tree stage (``make slice-early-views``) while the partition is still
routed. Its tree and every later stage take the final views. Views of the
placed partition are no use for timing, since its clock is then one
unbuffered net whose estimated delay the views carry into every check.

Repair settings
~~~~~~~~~~~~~~~

Setup is repaired at the slow corner to a margin of 0.05 ns and hold at the
fast corner to 0.08 ns, which leaves room for the few picoseconds that a
block's inner hold loses in the top's flat view. Design repair works to half
of the kit's 2.5 ns slew limit and 80% of its capacitance limits. Nets left
just under the limits were the slowest stages after routing.

Wire parasitics
~~~~~~~~~~~~~~~

Every repair before detailed routing estimates wires from per-layer
resistance and capacitance. The platform's values were fitted to small
designs and put Metal5 at 0.086 fF/um, while the extraction of the routed
partition gives 0.20. Repair at global route then saw long Metal5 nets at
half their load, and the partition lost 2.4 ns between global route and
sign-off. The values are fitted per corner to the partition's sign-off
extraction (``make rc-fit``, ``scripts/fit_layer_rc.py``), and both levels
load them from the tree on through ``LAYER_PARASITICS_FILE``:

.. list-table::
   :header-rows: 1

   * - layer
     - C, slow (fF/um)
     - C, typical (fF/um)
     - C, fast (fF/um)
     - R (ohm/um)
     - platform C (fF/um)
   * - Metal2
     - 0.186
     - 0.166
     - 0.146
     - 0.44
     - 0.169
   * - Metal3
     - 0.198
     - 0.177
     - 0.156
     - 0.44
     - 0.183
   * - Metal4
     - 0.221
     - 0.197
     - 0.174
     - 0.43
     - 0.166
   * - Metal5
     - 0.225
     - 0.201
     - 0.177
     - 0.44
     - 0.086

The fit covers 22,090 nets of at least 20 um and explains 96.7% of the
variance of their capacitance. Vias come to 20 ohm a cut. The slow and fast
values carry the sign-off's corner scaling of the extracted capacitance
(1.12 and 0.88).

ORFS's detailed placement script loads the platform's values again after
the design, so the repair that follows detailed placement saw the
platform's wires. At the top that repair ended at +0.004 ns on a placement
that read -0.703 ns with the fitted values. The top's hook
(``napoli_dsc/post_detail_place.tcl``) loads the fitted values before it
repairs. The partition's placement repair still runs on the platform's
values (its fourth pass recovered at the tree) and takes the fitted ones at
its next pass, since the change starts the partition again from placement.

The top's memory clocks
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder puts the memories on its macro tree together with the
partitions, and balances that tree against the partitions' internal
insertion delay of about 4 ns. In the first routed top the lane memories
were clocked 1.7 ns after the registers that capture their read data, and
the read paths missed by 1.2 ns. The memories' clock pins now leave the
clock net before the tree is built. After it, each pin goes on the branch of
the ungated register tree within 300 um whose arrival is nearest to 0.7 ns
ahead of the earliest arrival at the registers that capture the memory's
read data, among branches with fewer than eight sinks. The read then starts
early, the write data gains hold margin against the memory's long hold
time, and the address has slack to spare. With the mean of the flops
around each memory as the target, 0.3 ns ahead, lane 2's chroma buffer
missed by 0.37 ns, because its capture registers run earlier than its
neighbours.

The spare flops stand mostly in the channels, where the register tree has
no branch within 300 um, and on the shared tree they reached 1.2 ns of clock
slew. They are clocked by a net of their own behind a buffer on the clock
root, so that the tree builder gives them their own tree, and a spare whose
clock slew still exceeds 0.1 ns at the slow corner gets a buffer beside its
clock pin. Their latency matters to nothing. The tree builder takes those
root buffers off the clock net it rebuilds: on the fourth top four of the
five were left with an open input, their 242 flops unclocked at sign-off,
so after the tree each root buffer goes back on the clock port's net, and
the stage stops if one is not there.

Decap and spares
~~~~~~~~~~~~~~~~

Decap and spare clusters are counted over the rows that can take a cell. A
stretch of row is usable where it lies outside macros and hard placement
blockages and is at least as wide as the narrowest decap cell (1.92 um). It
belongs to the window or square that holds its row's centre line. Every
100 um window with usable rows must hold decap, and a window with logic at
least 5% of that logic's area. Every 150 um square with usable rows must
hold a spare cluster. The insertion script and
``scripts/check_decap_spares.py`` count windows and squares the same way.

A window without logic still gets one small decap cell, because later
stages add cells there. On the second routed top the router's antenna
repair put two diodes into a window that the insertion had seen empty, and
the window ended with no decap.

At the top the 20 um gaps between back-to-back memory bands hold three full
rows under a hard blockage, because logic placed there would be cut off
from both channels. Twelve squares in the memory column have no other rows.
The insertion used to aim a cluster at each of them, find no free site and
put the cells on the nearest free rows, outside the square and sometimes
split across a memory. These squares now count as squares without usable
rows, like those over the memories, since no spare could be placed or used
there.

The ECO stage
~~~~~~~~~~~~~

The ECO stage works on the routed database before finishing, in two steps
of a session each. The local step makes repairs that need no timing. A
register or scan lockup latch whose clock pin lies more than 400 um from
the buffer that drives it gets, with its neighbours, a buffer at their centre, fed by a second
buffer beside the driver, so that neither the far nor the near sinks see
the long wire. On the third partition pass the tree builder had clustered
line buffer controller registers with leaves up to 1.9 mm away (322 ps of
clock slew at the typical corner, against 150). A tie cell whose only pin
lies more than 100 um away moves beside it (a BIST mask pin of the line
buffer was tied from 2.4 mm away, 0.85 ns of slew against the memory's
0.60 ns), and an input port that reaches logic without a buffer gets one
(``scan_in[2]``, whose only load the scan stitch added after the port
buffers). At the top the step also runs ``flow/napoli_dsc/eco_local.tcl``,
which puts any spare tree root buffer that is not on the clock port's net
back on it, and has that net routed again. The step's database is routed
again like any ECO.

A session of its own then extracts that database, because extraction drops
the router's patches from the database it runs on. The timing step reads
the SPEF once per corner with the capacitance scaled as sign-off scales it,
removes the filler cells (by name, since decap and filler are both spacer
cells in this kit), makes the clock edits below, runs design repair, setup
repair and hold repair, and legalizes with every untouched cell locked.

The clock edits come first, because the hold repair that follows closes
what they take from hold:

- Useful skew (``eco_skew.tcl``). A register whose data input misses setup
  by less than 0.1 ns of margin, while its outputs keep more than 0.5 ns,
  is clocked later: the clock pins of such registers on one leaf net go
  behind a chain of ``buf_2`` cells at their centre, as many as the miss
  asks for at 0.1 ns each, six at most, in up to three rounds with the
  extraction read again between them. The tree builder ignores
  ``set_clock_latency`` on pins, so the delay has to be a cell. On the
  partition's fourth pass the color history's ``entries_read`` registers
  missed by 0.140 ns at sign-off with their clock 0.26 ns ahead of that of
  the index registers that launch into them, and a second round of timing
  repair on a copy made the miss worse (-0.200 ns). A trial of the skew
  alone on that database took the step's setup from -0.370 to +0.104 ns
  ahead of repair, with hold at the delayed registers' scan inputs at
  -0.070 ns for the hold repair.
- Memory clock points (top only, ``eco_memory.tcl``). The tree stage
  hangs each kit memory on the branch whose arrival comes nearest to that
  of the registers that capture its read data, less 0.7 ns, and does not
  see its write paths. The ECO shifts the clock of a memory whose worse
  side misses the margin so that its input and output setup slacks come
  out equal: later behind a chain of ``buf_2`` cells at its clock pins
  (0.1 ns each, six at most), since the ungated tree has no later branch
  near the lane memories, whose write registers hang behind the lanes'
  clock gates; earlier by a move to an earlier branch of the ungated tree
  within 300 um, undone if the worse side gains less than 0.025 ns. On
  the fourth top lane 3's chroma buffer was clocked 1.19 ns before the register that
  launches its write data through 8 ns of logic, -0.59 ns at global route.
- Memory outputs (top only). Design repair leaves a kit memory's output
  pins alone, so an output whose net carries more than 58 fF at the worse
  corner, nine tenths of the memory's 64 fF, gets a buffer beside the pin
  that takes every load. On the fourth top three read data pins of the
  chroma buffers were over it, the worst at 66.7 fF.
- Ports held constant (top only, ``ECO_HELD_PORTS``). Design repair passes
  over nets that case analysis holds constant, while sign-off checks their
  slew and capacitance in every mode, so the repair runs with the case
  analysis of ``test_mode`` lifted. On the fourth top its net had 4.75 ns
  of slew and a gate behind it 12.7 ns at global route.

Decap is then topped up where the repair has diluted it. The wires of every net on a new, resized or
moved cell are removed, and the incremental global route and the detailed
router rebuild them. Fill cells go back in last. The extraction covers only
the nets that existed, so the ECO first puts placement estimates on every
net and reads the extraction over them, and the repair's new nets are
timed. Without that, the third partition pass went from -0.166 to
-1.748 ns through new fanout buffers whose nets it could not see. Buffer
removal is left out, because removing a buffer under incremental global
routing stopped the repair with GRT-0703. Before each step writes its
database, a net that shares its name with a cell is renamed
(``unique_names.tcl``): ``insert_buffer`` numbers cell and net names from
one counter, and on the fourth top a buffer and the next insertion's net
were both ``eco_clock_port17965``, which no Verilog netlist allows.

At the top the two steps run twice (``make top-eco`` and ``make
top-eco2``). The first round's own edits are only routed and extracted at
its end, so a net that its new wires push over a limit, or a clock pin
that a moved cell leaves far from its buffer, shows only to a second
round. On the fourth top the second round also made the repairs added
after its first round (spare tree roots, lockup latches, memory outputs).
Its reports carry ``_r2``, and the first round's database is kept as
``5_5_eco_round1.odb``.

Density fill
~~~~~~~~~~~~

The flow's fill draws Metal1 to Metal5 shapes but leaves every one of these
layers, and Activ, under the kit's global minimum of 35%, so our own fill
draws all of it at both levels and the flow's is left out (``USE_FILL=0``).
Over the flow's fill the partition's Metal2 ended at 34.90%, and at the top
the flow's fill reached into the partitions and covered them on TopMetal2,
which their abstract leaves open for the supply pairs. Our fill
(``scripts/fill_tiles.py``) adds shapes on the fill datatypes in the top
cell of the final GDS, tile by tile, away from every existing shape by the
kit's fill rules, out of the memories and partitions, and for Activ and
GatPoly out of every cell's outline.

Each level keeps its fill clear of the boundary between the levels. The
partition's fill keeps a margin inside its outline, 3.1 um on Metal1 to
Metal5 and 6.2 um on TopMetal1, beyond the top's wires to its pins and the
TopMetal1 strip that its abstract leaves open to the top's grid, and its
TopMetal2 fill keeps out of the bands where the top runs its supply pairs.
The bands count against TopMetal2's 70% maximum, in every tile and over the
whole partition. The top's fill keeps its halo around every partition, and
the top's run stops before it fills when fill of the top lies at a
partition's outline or a partition's fill lies next to the top's metal
(``block_check=1``). The margins are derived in "Density fill", section
"Between the levels".

The flow's merge reads the kit's GDS and then the partition's, which holds
the kit cells again, and KLayout adds the second copy's shapes to the cell
of the same name. ``scripts/kit_cells.py`` gives every kit cell of the
merged GDS the kit's content exactly once before the fill, at both levels,
since the kit's two memory files also share 36 cells.
