The top level is a rectangle of four columns that follow the data from west
to east: a strip for the link FIFO, parser, dealer, scheduler, TAP and BIST
control beside the stream pins, the column of the four partitions, the
memory column with one band of two memories for each lane, and a strip for
the filters, seam exchange and output registers beside the pixel pins. Each
lane's band lies level with its partition, so a slice's ``dec_`` bus crosses
only the halo between the partition and its band, and lane i's 33 pixel pins
leave on the east edge level with the same band. Top signals route on
Metal2 to TopMetal1, and the supply comes in on TopMetal2.

The outline is not typed into the flow. It is computed at the floorplan from
the partition's abstract and the column widths and margins below, so it
follows the partition when the partition's outline changes.

Outline
~~~~~~~

Rows are 3.78 um and sites 0.48 um. Every column edge lies on the site grid,
and the partition stack on the row grid.

.. list-table:: Widths, west to east
   :header-rows: 1

   * - column
     - width
     - reason
   * - west strip
     - 150 um, on the site grid 150.24 um
     - the plan's strip beside the stream pins
   * - partition column
     - the partition's width
     -
   * - memory column
     - 27.76 + 784.48 + 27.76 um
     - a halo of about 28 um on each side of the memories, the memories'
       west edge on the site grid
   * - east strip
     - 856.72 um
     - the width that brings the utilization to 53% (see below)

.. list-table:: Heights, in rows
   :header-rows: 1

   * - item
     - rows
     - reason
   * - partition
     - its height, rounded up
     -
   * - channel between partitions
     - 7 (26.46 um)
     - the most whole rows within the 30 um limit
   * - partition pitch
     - partition + 7
     -
   * - stack
     - 3 pitches + partition
     -
   * - margin above and below the stack
     - 8 (30.24 um) each
     - a corridor for wiring from the west strip to the east (see the
       global-route trial)
   * - core
     - stack + 16
     -

The die adds the ring's margin of 35 um on every side, rounded up to the
site grid on the west and east (35.04 um) and to the row grid on the south
and north (37.80 um).

.. list-table:: Outline with the partition as it is and as recommended
   :header-rows: 1

   * - item
     - partition today
     - partition of 183 rows
   * - partition (um)
     - 2,859.84 x 642.60, 170 rows
     - 2,655.36 x 691.74, 183 rows
   * - pitch
     - 177 rows, 669.06 um
     - 190 rows, 718.20 um
   * - memory controller channel
     - 266.38 um
     - 315.52 um
   * - core (um)
     - 4,707.36 x 2,710.26, 717 rows
     - 4,502.40 x 2,906.82, 769 rows
   * - aspect
     - 1.737
     - 1.549
   * - die (um)
     - 4,777.44 x 2,785.86
     - 4,572.48 x 2,982.42
   * - flat utilization with the cells of the first placement
     - 54.4%
     - 53.0%

The partition as it is today, 2,859.84 um wide, makes the block too wide
once the east strip holds the lanes' logic, and the floorplan check fails
its aspect. A partition of 183 rows with the same core area (1.81 mm2 at
58%, from the partition floorplan) is about 2,655 um wide and gives 53.0%
at 1.55:1. We recommend fixing the partition's height at 183 rows.

Partition column
~~~~~~~~~~~~~~~~

``u_slice0`` is the northernmost and ``u_slice3`` the southernmost, all in
R0 with their west edge at the core's west edge plus the west strip. The
stack is centred on the core's rows, so both margins are eight rows. The
partitions block Metal1 to Metal5 and use TopMetal1 for their supply, so
the three channels and the two corridors are the only way from the west
strip to the east for top-level wiring.

Memory column
~~~~~~~~~~~~~

A band is two memories and the controller channel between them. The chroma
line buffer ``u_lane<i>.u_chroma_buffer.u_macro`` is at the north in R0 and
the delay buffer ``u_lane<i>.u_delay_buffer.u_macro`` at the south in MX, so
both pin edges face the channel. The channel is the partition pitch less two
memory heights and the 20 um gap between neighbouring bands, for example
718.20 - 2 x 191.34 - 20 = 315.52 um with a partition of 183 rows. The band
is centred on its partition and overhangs it by 3.23 um at each end. The
placer moves each memory up to 0.42 um off the site grid to put its pins on
tracks.

The channel holds the memory controllers and the read-capture registers,
which sit under the data outputs because the macro's outputs allow 64 fF.
The pinless back edges of neighbouring bands are 20 um apart under a
placement blockage, one row height wider than the memories on each side.
Partition outputs that go on to the east strip cross the column on Metal5
and TopMetal1, the only layers the memories leave free.

Keep-outs
~~~~~~~~~

Rows are cut under every partition and memory and one row height (3.78 um)
around them, so no cell is placed against a partition pin, a memory pin or
a partition's edge. The memory column's side halos (27.76 um) are otherwise
open to cells, since the partition's ``dec_`` pins reach the channel
through them.

Pins
~~~~

Signal pins are on Metal3, four tracks (1.68 um) apart, in bus order with
the least significant bit lowest.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, bottom up
     - position
   * - west
     - ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``,
       ``jtag_tdo``, ``test_mode``, ``test_scan_en``, ``scan_in[19:16]``,
       ``scan_out[19:16]``, ``clk_link``, ``link_rst_n``, ``link_valid``,
       ``link_ready``, ``link_last``, ``link_data``, ``clk_core``,
       ``core_rst_n``, ``irq_stream_error``
     - 94 pins centred on the core's mid-height, which is the middle of the
       stack, where the link FIFO, parser and dealer sit
   * - west
     - ``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]``
     - 8 pins centred on partition i, whose chains pass straight through
   * - east
     - ``pix_frame_start[i]``, ``pix_line_start[i]``, ``pix_valid[i]``,
       ``pix_data[30i+29:30i]``
     - 33 pins centred on lane i's controller channel

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - role
   * - TopMetal1, TopMetal2
     - ring of 10 um per supply, 3 um apart, 4 um outside the core, VSS
       inside
     - carries the taps' current round the block
   * - TopMetal1
     - 10 um straps every 100 um for each supply, the two supplies 50 um
       apart, first at 25 um; cut over the partitions
     - carry the current north to south and feed the rails
   * - TopMetal2
     - pairs of 10 um straps 3 um apart, six pairs to a partition pitch, one
       pair centred in each partition channel
     - carry the current east to west and join the partitions' TopMetal1
       supply pins
   * - Metal5
     - 2 um straps every 20 um for each supply, over each memory only
     - cross the memories' Metal4 pins (VDD!, VDDARRAY!, VSS!) and tie into
       the TopMetal1 straps
   * - Metal1
     - 0.44 um rails on every row
     - cell supply, joined to TopMetal1 through stacks of two via columns

The partitions are joined by TopMetal2 alone, through a macro grid that only
adds the TopMetal1 to TopMetal2 vias. Their own TopMetal1 straps end at
their outline, so north to south the current flows in the west strip, the
memory column and the east strip, and reaches each partition sideways on
TopMetal2. The rails join TopMetal1 through stacks limited to two via
columns, which keeps each stack under a micron wide on Metal2 to Metal5
where it would otherwise block 10 um of vertical tracks at every row.

Supply taps
~~~~~~~~~~~

Each rail is fed by five taps on TopMetal2 at the north edge and five at
the south edge, evenly spaced: tap k (0 to 4) is centred on x = x0 + (k +
0.5) w / 5, where x0 and w are the core's west edge and width. Each tap is a
pin of its rail on the ring's TopMetal2 segment, one ring width (10 um)
square, so the sign-off drop is fed exactly there. With a partition of 183
rows the taps are at:

.. list-table:: Tap centres (um)
   :header-rows: 1

   * - rail
     - x
     - y, south
     - y, north
   * - VDD
     - 485.28, 1,385.76, 2,286.24, 3,186.72, 4,087.20
     - 15.80
     - 2,966.62
   * - VSS
     - 485.28, 1,385.76, 2,286.24, 3,186.72, 4,087.20
     - 28.80
     - 2,953.62

Utilization and checks
~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard cells of every level (fill and decap aside)
plus the 16 memories, over the top's core. The partition's cells are counted
from its placed DEF, once for each of the four instances. The top's
floorplan check (``scripts/check_top_floorplan.py``, run by ``make
top-place`` and ``make top-check``) accepts:

.. list-table::
   :header-rows: 1

   * - item
     - accepted
   * - flat utilization
     - 53 +- 2%
   * - core aspect, width over height
     - 1.6 +- 0.1
   * - partitions
     - one column, channels between them of at most 30 um
   * - memories, all levels
     - 16
   * - signal pins
     - stream, clocks, resets, status, JTAG and test on the west edge, pixels
       on the east edge, each lane's pixel pins within its band
   * - supply taps
     - five a rail on TopMetal2 at each of the north and south edges

The plan counted 0.32 mm2 of cells for each level. The first placement
measured more:

.. list-table:: Cells of the first placement
   :header-rows: 1

   * - item
     - area (mm2)
   * - top's own cells, placed (81,000 cells after synthesis, 10,100 flops)
     - 1.346
   * - partition cells, placed, 4 x 0.797
     - 3.188
   * - memories, 12 x 0.150 + 4 x 0.151
     - 2.404
   * - all levels
     - 6.937

At 53% these need a core of 6.937 / 0.53 = 13.09 mm2, which sets the east
strip at 856.72 um with a partition of 183 rows. The first placement itself
was made on the plan's outline with a 400 um east strip and a two-row
margin (4,250.88 x 2,664.90 um) and measured 61.2%.
