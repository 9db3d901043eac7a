The slice decoder is hardened once and placed four times in the top's
partition column, so its outline, pins and supply pins are the same for all
four copies. The stream enters on the west edge and the pixels leave on the
east edge, and the logic between follows it. Chunk input and rate-buffer
control sit under the rate buffer in the north-west corner, the substream
demultiplexer and residual decoder fill the middle, rate control,
prediction, reconstruction and the color history run towards the line buffer
in the north-east corner, and the pixel output registers sit at the east
edge. Signals route on Metal2 to Metal5 and the supply comes in on
TopMetal1.

Outline
~~~~~~~

The plan sized the slice at 16,000 cells of about 20 um2, which gave 2,060 x
520 um at 58%. The first synthesis of the RTL came out more than twice as
large, and the outline follows it.

.. list-table:: Area of the first synthesis
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, synthesis buffers removed
     - 682,800
   * - the same after scan replacement (4,441 flops)
     - 746,800
   * - rate buffer (685.49 x 219.77 um)
     - 150,650
   * - line buffer (784.48 x 191.34 um)
     - 150,100

At 58% the core needs (746,800 + 300,750) / 0.58 = 1.81 mm2. The plan keeps the
whole block at 1.6:1 with the top's other columns as planned (150 um west
strip, 840 um memory column, 400 um east strip) and with seven rows (26.46
um) between stacked partitions. A partition core of W x H then satisfies W x
H = 1.81 mm2 and W + 1,390 = 1.6 x 4 x (H + 26.46), which gives about 2,850
x 636 um. On the site grid (0.48 x 3.78 um) this becomes:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 5,938 sites by 168 rows, 2,850.24 x 635.04 um, 1.810 mm2
   * - die (outline)
     - 5,958 sites by 170 rows, 2,859.84 x 642.60 um
   * - inset of the core
     - 10 sites (4.80 um) west and east, one row (3.78 um) south and north
   * - partition pitch at the top
     - 177 rows (669.06 um), channels of 7 rows
   * - block, about
     - 4,250 x 2,650 um, 1.60:1

The inset keeps cells a few microns from the pins and from the top's wiring
in the channels. Utilization is every standard cell and memory over the
core. Planned it is 57.9% after scan replacement, and placement adds the
buffers of design repair, so the floorplan check accepts 52% to 64% on a
placed slice. Above 64% the clock tree and hold repair (another 15 to 20% of
cell area) would leave the rows too full to route, and below 52% the column
could be shorter.

Memories
~~~~~~~~

Both memories have all their signal pins on the bottom edge and are placed
in R0 against the north edge of the core, so the pins face the logic below
and the read-capture registers sit right under them.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - corner
     - lower left (um)
   * - ``u_rate_buffer/u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - north-west, beside the chunk link pins
     - (4.80, 419.05)
   * - ``u_line_buffer/u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - north-east, above reconstruction and the pixel output
     - (2,070.56, 447.48)

The placement script finds each memory by its master and computes its place
from the core edges and the macro size, so the numbers above follow from the
outline. Between the two memories 1,380 um of full-height rows remain for
the demultiplexer, the residual decoder and the group loop.

Keep-outs
~~~~~~~~~

No row is left within 20 um of a memory's pin edge or within 10 um of its
inner side, so no cell can be placed there. The outer sides lie on the core
edge and need none.

The rate buffer has 376 signal pins along 685 um and the line buffer 348
along 784 um, small Metal2 squares that are not on the routing tracks. Each
pin leaves downwards on Metal2 or Metal4 and turns towards its cell below.
Twenty microns hold 47 Metal3 tracks for those turns and keep the capture
registers within about 25 um of the data outputs. The 10 um beside the inner
side leaves room for wires that turn round the memory's corner.

Pins
~~~~

Signal pins are on Metal3, four tracks (1.68 um) apart, in the bus order of
the interface with the least significant bit lowest. Each column sits below
the keep-out of the memory on its side, so every pin is reached through rows
and not over a memory.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, bottom up
     - count
     - position
   * - west
     - ``scan_out``, ``scan_in``, ``test_scan_en``, ``test_mode``,
       ``bist_fail``, ``bist_done``, ``bist_start``, ``slice_error``,
       ``sched_ready``, ``sched_first``, ``sched_advance``, ``rst_n``,
       ``clk_core``, ``chunk_ready``, ``chunk_valid``, ``chunk_last``,
       ``chunk_kind``, ``chunk_data``
     - 57
     - centred between the core's south edge and the rate buffer's keep-out
   * - east
     - ``dec_frame_start``, ``dec_line_start``, ``dec_chroma_valid``,
       ``dec_valid``, ``dec_cr``, ``dec_cb``, ``dec_luma``
     - 34
     - centred on the outline's mid-height

The east column faces the middle of the lane's band across the memory
column, where the lane's controller channel lies between its chroma line
buffer and its delay buffer. The supply pins are the TopMetal1 straps of the
grid.

Port budgets
~~~~~~~~~~~~

Every slice port is registered at the pin, and each crossing between a top
register and a slice register has 8.4 - 0.25 = 8.15 ns. Outside the slice
there is a top register and about 1 mm of buffered wire, either to the
dealer and scheduler in the west strip or across the 840 um memory column to
the lane. That is the same reach the top has from its registers to its own
pins, so the top's side of each crossing gets the top's own budgets, 4.4 ns
in and 3.8 ns out. The slice keeps 3.75 ns from an input pin and 4.35 ns to
an output pin. Budgets count from the mean clock arrival at the slice's
registers, and hold is judged from 0 ns outside.

.. list-table::
   :header-rows: 1

   * - ports
     - func and mbist
     - shift (50 ns)
   * - ``chunk_*``, ``sched_advance``, ``bist_start``, ``test_mode``,
       ``test_scan_en`` (in)
     - 4.4 ns
     - 20 ns
   * - ``rst_n`` (in)
     - 2.0 ns
     - 20 ns
   * - ``chunk_ready``, ``sched_ready``, ``sched_first``, ``dec_*``,
       ``slice_error``, ``bist_done``, ``bist_fail`` (out)
     - 3.8 ns
     - 20 ns
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 4.4 ns, 3.8 ns
     - 12 ns

The reset is the exception. It is not registered at the pin but fans out to
all of the slice's 4,600 or so flops, which takes about ten buffer levels,
and the top's reset synchronizer drives nothing but the four ``rst_n`` pins
from the west strip beside the column. The top's side therefore gets 2.0 ns
and the slice's reset tree 6.15 ns.

In shift mode the top gives its own ports 40% of the period, and the slice
keeps that rule. The scan ports come straight from the top's scan ports,
which have 10 ns outside the chip, over up to 2 mm of top-level wire, so
they get 12 ns. Every input is driven by sg13g2_buf_2 and every output loads
20 fF.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - role
   * - Metal1
     - 0.44 um rails on every row
     - cell supply
   * - TopMetal1
     - 2.2 um straps every 75.6 um for each supply, the two supplies 37.8 um
       apart, first at 13.6 um
     - feed the rails through via stacks, and are the slice's supply pins
   * - Metal5
     - 2.0 um straps every 20 um for each supply, over each memory only
     - cross the memories' Metal4 pins (VDD!, VDDARRAY!, VSS!) and tie into
       the TopMetal1 straps

A memory's VDD! pins end 38.8 um (line buffer) or 47 um (rate buffer) above
its bottom edge, and VDDARRAY! continues above a small gap. Two VDD straps
cross the VDD! pins of each memory, and the rest cross VDDARRAY!, which is
tied to VDD. The top joins the TopMetal1 straps from TopMetal2 and draws no
signal over TopMetal1 here.

The static drop budget of the slice is 0.25% (3 mV). The block's 1.6% at the
steady-state power was shared out again from the measured drops of both
levels, 1.35% to the top's own grid and 0.25% to each partition. A vectorless estimate
on the placed slice, made when the floorplan was set and not kept as a run
record, gave about 95 mW at the typical corner, so about 100 mA
at 1.2 V with the 1.25 margin. Spread over 1.47 mm2 of rows that is about
0.27 uA per micron of rail. A rail of 0.135 ohm a square and 0.44 um width
(0.31 ohm/um) fed every 75.6 um drops i R L^2 / 8 = 0.06 mV at its middle,
and the via stack at each feed (about 20 ohm for 20 uA) another 0.4 mV. The
grid therefore stays an order of magnitude inside its share, with room for a
real workload's higher activity. These figures were estimates, and the
measured drop is given with the block's in the integration notes (Supply).

Group loop region
~~~~~~~~~~~~~~~~~

The three-clock loop runs through the residual decoder
(``u_core/u_parser``), rate control, prediction, reconstruction and the
color history. Left free, the placer pulls rate control west towards the
parameter registers, about 1.2 mm from prediction. These five modules are
therefore held in one region. It straddles the line buffer's west edge: half
of the line buffer's width lies under it, in the rows below the memory's pin
keep-out, and west of it the region takes as many full-height rows as the
loop's cells need at a fill of 0.45. That fill, against a placement density
of 0.65, leaves room for design repair's buffers and for the neighbours that
share the region. With about 367,000 um2 of loop cells the region spans
1,046 to 2,463 um in x. The eastern half under the line buffer stays for the
line buffer's controller, its capture registers and the pixel output.

The region's box runs over the full core height, so it covers the west half
of the line buffer, and the global placer counts as fixed inside a region
only the region's own members. The line buffer is therefore a member too.
Without it the placer took the memory's area for free rows and spread
prediction's chroma neighbour logic over it, and legalization then packed
those cells into the rows below the memory's pins: the partition's most
crowded spot, where detailed routing stalled.

The region is inclusive, so other cells may share it, and it guides global
placement only. It is removed before legalization, because the detailed
placer's handling of regions fails on it, and legalization moves a cell only
about 2.4 um on average, so the loop stays where global placement put it.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, with Metal1 left to cell pins and rails.
Global routing keeps 65% of Metal2 and 50% of Metal3 free for the detailed
router, because most pin access is on those layers, and 15% of Metal4 and
Metal5. Routing tracks on Metal1 to Metal5 lie on the cell grid, 0.48 um
across and 0.42 um up. Nothing of the slice is above TopMetal1, and the only
TopMetal1 shapes are the supply straps.

Scan
~~~~

Every flip-flop is replaced by its scan twin at the floorplan, before the
power grid is built. After global placement the flops are stitched by
location into four chains of equal length, from ``scan_in[i]`` to
``scan_out[i]``, with ``test_scan_en`` as the scan enable, which also gates
each chain's end to its ``scan_out``, so that the output is low in function
mode. The clock gates
take the same ``test_scan_en`` on SCE. With about 4,600 flops the chains are
about 1,150 long, well inside the 2,000 limit. The slice has one clock and
no synchronizer, so no chain mixes domains or ends on a synchronizer's first
stage.

Checks
~~~~~~

The flow stops at global placement when any mode's constraints name
something that does not exist or leave an endpoint unconstrained, when a
memory is not fixed inside the core on the grid and clear of rows and other
memories, or when a supply pin is off its net or its grid. The floorplan
check then holds the placed slice and the flow's settings to this section:
the outline, utilization, memory places and orientation, keep-outs, pin
edges and layers, grid layers, routing layers and the scan chains traced
through the netlist.
