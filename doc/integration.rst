Integration notes
=================

Napoli-DSC is delivered as one hard block, ``napoli_dsc``, with the four
``dsc_slice`` partitions and all 16 memories inside it. The chip places it,
feeds its supply taps on TopMetal2, drives its three clocks and three resets,
and connects the stream, pixel, JTAG and test ports on the west and east
edges. These notes cover what the chip has to provide around the block and
which views to use. Ports and registers are tabled in :doc:`interface`, and
the behaviour behind them is in :doc:`specification`.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. Every
layer from Metal1 to TopMetal2 is obstructed over the whole outline, so the
chip routes nothing across the block. Signal pins are on Metal3 at the west
and east edges, four tracks (1.68 um) apart. The stream, clock, reset,
status, JTAG and top-level scan pins sit together at the middle of the west
edge. Each partition's own scan pins sit level with that partition, and lane
i's 33 pixel pins leave the east edge level with lane i's band, lane 0 at the
north.

The tables below are written from the block's abstract by
``scripts/lef_pins.py`` (``make handoff-doc`` writes them again after ``make
handoff``). The committed copy was written from the abstract of the fourth
top after its second ECO round (run ``napoli_dsc_eco_05``). Against the
copy from the second routed top, every signal pin is where it was, and the
supply taps' centres moved by 0.01 um at most. Written again from the
abstract of the layout of f1bfae7, the tables are unchanged.

.. include:: integration_pins.rst

Clocks and port budgets
-----------------------

The block takes three clocks and builds its own trees from their ports. They
are asynchronous to one another, and every path between them inside the
block ends in a synchronizer, so the chip must not relate them in its
constraints.

.. list-table::
   :header-rows: 1

   * - clock
     - period in function
     - period in shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 8.4 ns
     - 50 ns
     - 0.25 ns
     - 0.05 ns
   * - ``clk_link``
     - 11.111 ns
     - 50 ns
     - 0.3 ns
     - 0.05 ns
   * - ``jtag_tck``
     - 50 ns
     - 50 ns
     - 0.3 ns
     - 0.05 ns

Port budgets count from the mean arrival of the clock edge at the block's
own registers, not from the clock pin. The chip's tree must therefore deliver
each clock to the block's pin early by the block's insertion delay, which
the Liberty views give as ``max_clock_tree_path`` and ``min_clock_tree_path``
arcs on each clock pin. An input budget is the latest arrival of the signal
at the block's pin after that edge. An output budget is the part of the
period that the chip keeps for its own path from the block's pin to its
register.

.. list-table:: Budgets in function and BIST
   :header-rows: 1

   * - ports
     - clock
     - input, max / min
     - output, max / min
   * - ``link_valid``, ``link_data``, ``link_last``
     - ``clk_link``
     - 4.4 / 0.0 ns
     -
   * - ``link_ready``
     - ``clk_link``
     -
     - 3.8 / 0.0 ns
   * - ``pix_valid``, ``pix_data``, ``pix_line_start``, ``pix_frame_start``,
       ``irq_stream_error``
     - ``clk_core``
     -
     - 3.8 / 0.0 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck``
     - 15 / 0.0 ns
     -
   * - ``jtag_tdo``
     - ``jtag_tck``
     -
     - 15 / 0.0 ns
   * - ``scan_in[20:0]``, ``scan_out[20:0]``, idle in function
     - ``clk_core``
     - 4.4 / 0.0 ns
     - 3.8 / 0.0 ns
   * - ``scan_in[21]``, ``scan_out[21]``, idle in function
     - ``clk_link``
     - 4.4 / 0.0 ns
     - 3.8 / 0.0 ns

``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is taken by the
chip on the next rising edge. The core and link resets have no clock budget.
Inside the block their assertion reaches every synchronizer within one core
period, and their release may come in any phase, since each domain
synchronizes it. The budgets assume a ``sg13g2_buf_2`` driving each input
and 20 fF on each output. ``test_mode`` and ``test_scan_en`` are static and
must be held at 0 in function. In shift mode the scan ports have 10 ns in and
out of the 50 ns period, and the functional ports 20 ns.

Resets
------

Each clock domain has its own active-low reset. Assertion is asynchronous and
needs no clock. Release is synchronized inside the block, two edges of the
domain's own clock after the pin rises, and the partitions and lanes leave
reset one core clock later still. A release therefore needs the domain's
clock running.

At power-up the chip is expected to hold all three resets low until the
supplies and ``clk_core`` and ``clk_link`` are stable, and then to release
``core_rst_n`` and ``link_rst_n`` in either order. ``link_ready`` stays low
until both domains are out of reset, so the link layer sends nothing before
that. ``jtag_trst_n`` may be released at any time, with ``jtag_tms`` held
high. A chip that does not use JTAG can keep it low, since the TAP touches
nothing in the datapath.

.. list-table:: What each reset does on its own
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - all core logic, both sides of the link FIFO, the slices (rate
       buffers, active parameter set back to its reset values), the lanes,
       the STATUS counts, and the BIST result and traffic stop. Decoding
       restarts at the next chunk of slice 0 with ``first`` set, and the
       chunk packets before it are dropped without an error.
     - the link side's in-packet flag, so a packet cut by the reset is
       dropped up to its ``link_last`` and the parser starts on a header
   * - ``link_rst_n``
     - the link side and both sides of the link FIFO. The parser drops its
       packet, the dealer abandons its chunk and flushes all four slices,
       and the lanes end the frame being output. Decoding restarts at the
       next chunk of slice 0 with ``first`` set, and the chunk packets before
       it are dropped without an error.
     - parameter sets and panel configuration. A set whose last word the
       parser has read is kept whole, even while it is still being dealt,
       and the parser, the lanes and all four slices use it from the next
       frame on. A set whose last word the parser has not read is dropped,
       and all of them keep the previous set, and the same holds for a
       configuration. With nothing queued ahead of the packet, the last word
       has been read if ``link_rst_n`` falls at least 4 link clocks (34 ns in
       the worst clock phase) after the ``clk_link`` edge that took it, and
       the packet is lost if the reset falls within 25 ns. Words queued
       ahead add the time the parser needs for them. A configuration sent
       right behind a parameter set waits while the set is dealt and needs
       33 link clocks (351 to 359 ns, by phase). Otherwise the link layer
       must send the set and configuration again. A link layer that always
       resends them after a link reset is safe.
   * - ``jtag_trst_n``
     - the TAP, which goes to Test-Logic-Reset with IDCODE selected, and a
       BIST start that the core has not yet taken
     - a BIST run under way, which goes on

Supply
------

The block's grid runs on TopMetal1 and TopMetal2 and is fed only at its
supply taps, five for each rail on the TopMetal2 ring at the north edge and
five at the south edge (see the supply tap table above). Each tap is a square
pin one ring width (14 um) wide, centred on x = (k + 0.5) w / 5 from the
core's west edge for tap k of a core w wide. The chip joins each tap from
outside the outline on TopMetal2 and must bring VDD and VSS to all 20 taps,
because the drop was signed off with every tap as a source. The taps start
2.8 um inside the outline, under the TopMetal2 obstruction, just as the
signal pins lie under the Metal3 one. The top's own router reached the
partitions' Metal3 pins under the same kind of obstruction. A router that
does not connect to a pin inside its block's obstruction needs the
obstruction cut back around the pins.

The block's static drop was signed off with ideal sources at the taps. From
the taps to any cell it may drop 1.6% of the 1.2 V supply (19.2 mV), of
which 1.35% is the top's own grid and 0.25% each partition's. Whatever the
chip grid drops on the way to the taps comes on top of that, so the chip may
add its own total budget less 1.6%.

The sign-off measures the drops at the power averaged over the workload's
steady state, the span of the workload run in which the slices decode and
the lanes output at once (27,867 to 70,917 ns, 5,125 core clocks). That
span stands for sustained decode of a tall frame. Its power is about 1.3
to 1.4 times the average over the whole run, which also counts reset, the
TAP reads, the fill before the first pixel and the drain after the last
group. The figures below are the sign-off's on the layout of commit
f1bfae7 (run record "Recovery behind a whole frame, and the top's layout
with it"): 387.27 mW for the block, with each partition's 62.83 mW.

.. list-table::
   :header-rows: 1

   * - level
     - drop
     - budget
   * - ``napoli_dsc``, VDD
     - 1.13% (13.6 mV)
     - 1.35%
   * - ``napoli_dsc``, VSS
     - 1.08% (12.9 mV)
     - 1.35%
   * - ``dsc_slice``, VDD
     - 0.118% (1.41 mV)
     - 0.25%
   * - ``dsc_slice``, VSS
     - 0.115% (1.38 mV)
     - 0.25%

The two levels together drop at most 1.25% (VDD), and 1.56% at 1.25 times
that power, because a static drop grows in proportion to the current. The
mean current of a tap is the block's power over 1.2 V and the ten taps of
its rail, 32.3 mA.

Timing views and modes
----------------------

The chip times the block either as one cell, from its Liberty view, or from
the netlists of both levels with their parasitics. The cell view covers the
functional mode. The netlists cover every mode and are what sign-off timed.

.. list-table::
   :header-rows: 1

   * - view
     - files under ``build/handoff``
     - use
   * - layout
     - ``napoli_dsc.gds``
     - filled, and merged with the partitions and memories
   * - abstract
     - ``napoli_dsc.lef``
     - placement and routing of the chip
   * - block timing
     - ``lib/napoli_dsc_{slow,typ,fast}.lib``
     - chip timing in function, with ``test_mode`` and ``test_scan_en`` at 0
   * - netlists
     - ``netlist/napoli_dsc.v``, ``netlist/dsc_slice.v``
     - the top times its four partitions with ``lib/dsc_slice_<corner>.lib``
   * - parasitics
     - ``spef/<design>_<corner>.spef``
     - one file per level and corner
   * - constraints
     - ``sdc/<design>_<mode>_<corner>.sdc``
     - each mode as sign-off read it, in ns, pF and kohm

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the memories' fast views are characterized at
-55 C. Setup is closed at the slow corner and hold at the fast one, and every
corner is signed off in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - held
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``test_scan_en`` = 0
     - as above
   * - ``shift``
     - ``test_mode`` = 1, ``test_scan_en`` = 1, both resets high
     - all three at 50 ns from their own ports
   * - ``mbist``
     - as ``func``
     - as ``func``

Each constraint file belongs to one corner as well as one mode, because the
port budgets name a register near the mean clock arrival of that corner as
their reference pin. The files set propagated clocks and a 5% on-chip
variation derate. To see what sign-off saw, time them with on-chip variation
and with recovery, removal and clock-gating checks turned on. In ``sta`` that
is

.. code-block:: tcl

   set_operating_conditions -analysis_type on_chip_variation
   set sta_recovery_removal_checks_enabled 1
   set sta_gated_clock_checks_enabled 1

The Liberty views are written from the sign-off's extraction of each corner,
with the functional constraints less their driving cells, since a driving
cell would be counted into every arc while on the chip the chip's own cells
drive the ports. Their supplies are ``pg_pin`` groups on a ``voltage_map``.
Scan timing comes from the netlists in the ``shift`` mode only.

Scan
----

Every flip-flop on ``clk_core`` and ``clk_link`` is on a scan chain, and the
TAP is not. There are 22 chains, each inside one clock domain, with lockup
latches where a chain passes from one clock-gate branch to another.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops a chain (latest builds)
   * - 4 in each partition, 16 in all
     - ``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]`` for ``u_slice<i>``
     - ``clk_core``
     - 1,271
   * - 5 in the top
     - ``scan_in[20:16]``, ``scan_out[20:16]``
     - ``clk_core``
     - 1,632 to 1,633
   * - 1 in the top
     - ``scan_in[21]``, ``scan_out[21]``
     - ``clk_link``
     - 546

The lengths are those of release 1.0, whose final netlists ``make
top-scan`` shifted through all 22 chains in 8,197 clocks without a mismatch
(run ``release_1_0``); they equal those of the partition's ECO-06 pass and
the fourth top. The scan stitch gates each chain's end with
``test_scan_en``, so every ``scan_out`` is low while ``test_scan_en`` is
low, and the four-state reset check finds no unknown ``scan_out`` bit on
the release's final netlists. The tester strobes a chain's first bit with
``test_scan_en`` already high.
No chain may exceed 2,000 flip-flops. The chains shift at 20 MHz on
``clk_core`` and ``clk_link``, each from its own port, with ``test_mode`` and
``test_scan_en`` at 1 and both functional resets held high. In test mode the
reset synchronizers pass their ports straight through, so shifting cannot
reset a domain. At 1,633 flip-flops a load of the longest chain takes 1,633
shift clocks, 81.7 us at 20 MHz.

Memory BIST through JTAG
------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted least
significant bit first. Its instructions and registers are tabled under JTAG
registers in :doc:`interface`. A BIST run takes four steps.

1. Load BIST_CTRL (``1000``), shift a 1 into its one-bit data register and
   pass Update-DR. The TAP holds the start request until the core echoes it,
   so ``jtag_tck`` must keep running for a few cycles after Update-DR. A
   core reset while the request is still pending would start BIST again.
2. The core stops traffic. ``link_ready`` falls and the scheduler sends no
   advance. When nothing has moved for 128 core clocks, all 16 memories are
   tested in parallel with March C- (10 operations a word, 5,120 clocks for
   512 words), each by its own engine. From an idle block, done is set
   5,250 to 5,270 core clocks (about 44 us at 8.4 ns) after the Update-DR
   of the start; traffic still to drain adds its own wait.
3. Load BIST_STATUS (``1001``) and read its 18 bits until bit 16 (done) is
   1. Bit 17 reads 1 while the run is under way. Bits 15:0 hold one fail bit
   per memory and read 0 until done. Their map is under Memory BIST in
   :doc:`specification`.
4. Assert and release ``core_rst_n``. Traffic stays stopped until then, and
   the core reset also clears done and the fail bits, so they must be read
   first.

Any instruction is served while BIST runs, and a second start is ignored
until the core reset. ``jtag_trst_n`` does not stop a run under way. STATUS
bit 17 shows traffic stopped for BIST from the start until the core reset.

Building the views
------------------

``make -j4 handoff`` writes the views under ``build/handoff`` from the final
databases of both levels and their sign-off output, which must be complete
before it runs. It

* copies the top's final GDS, after holding it by checksum to the file
  that the top's sign-off read, the sign-off's netlists (plain and
  power-aware) and SPEF of both levels, and the partition's Liberty views,
  which are the ones the top was built and signed off with;
* writes each mode's SDC again in the libraries' units, since the sign-off
  writes its own in fF;
* writes the top's Liberty view one corner a session, and the abstract,
  which is closed over the outline on Metal1 to TopMetal2;
* reads the abstract and each Liberty view back in OpenROAD in a small
  wrapper design, checks that the LEF and Liberty pins agree, that the
  supplies have their taps and that every layer is closed, places the block
  and times a path into it and one out of it;
* reads each level's netlist with its SPEF and SDC back in ``sta`` for every
  mode and corner, and compares the worst setup and hold slacks with the
  sign-off's reports (``timing/<mode>/<corner>/setup.rpt`` and
  ``hold.rpt``). A difference over 0.002 ns fails the target, and so does
  any file that is missing or cannot be read;
* reports each layer's density after fill over the chip and over the
  kit's 800 um windows, for the merged GDS and the partition's GDS
  (``reports/density_*.txt``);
* writes ``SHA256SUMS`` over the delivered files.

The comparison is in ``build/handoff/readback/timing.rpt``. Each input can
be set on the command line (``HANDOFF``, ``HANDOFF_TOP_FINAL``,
``HANDOFF_SLICE_FINAL``, ``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_SLICE_SIGNOFF``,
and ``HANDOFF_TOP_SLICE_VIEWS`` for the partition views that the top was
built with). The scripts' own test is ``make -C tests/handoff``.

On the first signed-off layouts (the partition's ECO-06 pass and the top
after its second ECO round, run ``napoli_dsc_eco_05``) the target took
6 min 22 s with four jobs (36 min of CPU), most of it in the top's density
report (6 minutes on four threads). On the layout of f1bfae7 (run record
"Recovery behind a whole frame, and the top's layout with it") it took
2 min 19 s with four jobs after ``make signoff``, whose outputs it reused.
All 36 worst slacks matched the sign-off's exactly, the abstract read back
with 255 pins and ten taps on each rail, and every layer's density passed
at both levels (figures of f1bfae7):

.. list-table:: Density after fill, merged GDS of ``napoli_dsc``
   :header-rows: 1

   * - layer
     - chip
     - lowest 800 um window
     - highest 800 um window
   * - Activ
     - 36.63%
     - 34.36%
     - 38.89%
   * - GatPoly
     - 18.39%
     - 17.56%
     - 19.54%
   * - Metal1
     - 43.05%
     - 40.89%
     - 47.18%
   * - Metal2
     - 40.02%
     - 32.49%
     - 50.46%
   * - Metal3
     - 40.03%
     - 33.17%
     - 45.99%
   * - Metal4
     - 44.74%
     - 40.17%
     - 47.28%
   * - Metal5
     - 44.60%
     - 38.79%
     - 47.14%
   * - TopMetal1
     - 49.36%
     - 36.24%
     - 70.13%
   * - TopMetal2
     - 51.29%
     - 30.17%
     - 63.25%

The partition's GDS, 643 um tall, has one row of seven windows; its
closest figure to a limit is Metal2 at 35.60% of the chip against the
35% minimum. Earlier, on the second routed top, a partition Liberty view
other than the one the top was signed off with made the target fail on 16
of the 36 slacks, by up to 0.663 ns.

Open items
----------

The figures of the layout of commit f1bfae7, from its ``make signoff`` and
the ``--release`` runs beside it (run record "Recovery behind a whole frame,
and the top's layout with it"). Every sign-off and project check passes
there.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause or state
   * - port skew of ``clk_core`` at the top, slow corner
     - 0.205 ns over 138 registers on port paths, against at most 0.5 ns
     - met; the ECO moves a late port register's clock pin up its own
       branch
   * - worst setup slack, ``func``, slow corner
     - partition +0.0485 ns; top +0.1437 ns; flat over both levels +0.0486 ns,
       +0.185 ns across the boundary
     - met; the partition's is a line buffer read, the top's the parser's
       kept set into the frame settings
   * - worst hold slack, every mode, fast corner
     - partition +0.0591 ns; top +0.0554 ns; flat +0.0362 ns, on the path
       from the top's ``scan_in[0]`` into the first register of partition
       0's scan chain
     - met. The partition's views hold its internal clock latency as a
       number that the 5% derate never reaches, and read more hold slack
       at its inputs than the netlists (up to 0.19 ns on release 1.0's
       layout); the top's ECO keeps a margin through the views at the
       partitions' inputs. A chip that times the block through its views
       should keep such a margin at paths into the partitions as well
   * - static drop from the taps, power and current a tap
     - under Supply
     - met at both levels at the steady-state power, with ideal sources at
       the taps
   * - clock insertion delay of each clock at each corner
     - mean arrival at the top's port registers: ``clk_core`` 7.42 ns
       (slow), 4.79 ns (typical), 3.36 ns (fast); ``clk_link`` 0.92, 0.59,
       0.41 ns; ``jtag_tck`` 0.69, 0.45, 0.31 ns
     - the sign-off's figures; the Liberty views give the final arcs
   * - decap in 100 um windows
     - partition: every window at 5% or more, worst 5.50%; top: every
       window of 502 with logic at 5% or more, worst 5.33%, 5.71% in all
     - met; where a window's only row crosses its edge under a memory and
       has no free site, the top's flow puts decap over that row's movable
       logic before global routing
   * - ``scan_out`` after reset in function mode
     - 0 of 22 bits unknown on the final netlists (1,477 checks)
     - each ``scan_out`` is gated low while ``test_scan_en`` is low
