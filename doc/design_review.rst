Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: budgets recomputed, limits, errors, resets and mode changes. Each
row gives the failing case, its severity, the change that answers it and the
test or run that covers it. A row stays open until that test or run exists and
passes. Rows R1 to R12 come from the review of the plan before design work,
rows S1 to S6 from a second review of the plan. At release 1.0 every run
that a row names as ``release_1_0`` or ``napoli_dsc_eco_07`` was repeated in
one ``make signoff`` from a clean checkout of bada444, with the same figures
(run ``release_1_0_clean``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 640-pixel slice line is 214 groups of three clocks, so 642 clocks. At
       117.6 MHz four slices give 468.9 Mpx/s, below 470.
     - high
     - ``clk_core`` is closed at 8.4 ns (119.05 MHz), which gives 474.7 Mpx/s.
     - Bench run ``test=workload`` passes at 474.8 Mpx/s. Routed timing at
       8.4 ns with extracted parasitics misses at both levels: the partition
       by 2.489 ns inside its color history (run ``dsc_slice_signoff_02``),
       the top by 1.036 ns (setup) and 0.810 ns (hold) at the partitions'
       pins, where its tree was balanced for another pass of the partition
       (run ``napoli_dsc_signoff_01``); flat timing agrees. The partition's
       earlier -0.107 ns at global route came from wire estimates that put
       Metal5 at half its extracted capacitance (run ``dsc_slice_route_02``).
       The third partition pass, with the group loop's region widened, routes
       clean and reads -0.166 ns on its own extraction (run
       ``dsc_slice_route_03``). The fourth pass, with the flow no longer
       timing paths from the held scan enable, reads -0.140 ns at two
       color-history endpoints after its ECO, in the sign-off's own timing
       check (run ``dsc_slice_route_05``). With useful skew in the ECO the
       same pass meets setup at +0.044 ns and hold at +0.020 ns in the
       sign-off (run ``dsc_slice_eco_06``), and the fourth top, finished
       on that partition's views, meets +0.101 ns and +0.030 ns in every
       mode and corner in its full recorded sign-off, which passes (run
       ``napoli_dsc_eco_05``). Flat timing over both levels' final
       netlists meets +0.0445 ns and +0.0107 ns (same run). At release
       1.0, from a clean checkout, the partition meets +0.0552 ns and
       +0.0466 ns in its sign-off and the top +0.142 ns on register paths
       and +0.0437 ns; flat timing meets setup but missed hold by 0.025 ns
       at one partition scan input (run ``release_1_0``). Rerun from its
       routed database, with hold margin at the partitions' inputs, the
       top meets +0.133 ns and +0.0426 ns, and flat timing, now read with
       the sign-off's constraints and on-chip variation, meets setup and
       hold +0.0426 ns in every mode (run ``napoli_dsc_eco_07``). The one
       ``make signoff`` of release 1.0 from a clean checkout of bada444
       repeats every one of these figures (run ``release_1_0_clean``). On
       the repaired RTL's layout, in ``make signoff`` at 4657cdf, the
       partition meets +0.0485 ns and +0.0591 ns and the top +0.0899 ns and
       +0.0622 ns in every mode and corner; flat timing meets
       +0.0486 ns and +0.0591 ns in every mode (run
       ``repairs_after_1_0``). With the first-chunk recovery the top, laid
       out again, meets +0.1437 ns and +0.0554 ns, and flat timing
       +0.0486 ns and +0.0362 ns in every mode, in ``make signoff`` at
       f1bfae7 (run ``recovery_behind_whole``). The throughput case of this
       row is closed.
   * - R2
     - Lane i's first pixels need lane i-1's last chroma of the same line, and
       4:2:0 needs chroma line k+2 for output line 2k+1. Four slice lines plus 13
       clocks left the seam out.
     - high
     - The budget is three lines of look-ahead, the left seam and 8 clocks of
       pipeline, 2,573 lane steps in all, drawn stage by stage in the
       specification.
     - Lane-level simulation (``make -C tests/lane``): every pixel at exactly
       2,573 steps in 29 runs, both formats, full rate and stalls. Closed on
       RTL.
   * - R3
     - Three stored chroma lines cannot feed a 4-tap vertical filter in 4:2:0,
       because output line 2k+1 leaves during a luma-only decode line.
     - high
     - The chroma line buffer holds four chroma lines (428 of 512 words). The
       filter runs when the line leaves.
     - Bench runs ``test=format_420`` and ``test=frame_change`` pass against
       the model. Closed on RTL.
   * - R4
     - At 8.0 bpp the 32-bit dealer has no slack, so one dead clock a chunk
       stalls all slices.
     - high
     - Bits per pixel are limited to 7.5, leaving 6.5% of dealing slack.
     - Bench run ``test=workload`` at 7.5 bpp with the link saturated passes
       with no stall. Closed on RTL.
   * - R5
     - At the panel's pace the decoders stall about 14% of clocks, so a latency
       counted in clocks cannot be met.
     - medium
     - Latency is counted in lane steps, and the lanes stall with the decoders.
     - Lane-level simulation with stalls and bench run ``test=throttled``
       pass. Closed on RTL.
   * - R6
     - A new parameter set or configuration arriving while frame N's tail is in
       the buffers is applied to frame N.
     - high
     - A parameter set reaches each slice in stream order and takes effect at
       the next frame. Configuration is bound to its frame in the parser.
     - Bench run ``test=frame_change`` passes. Closed on RTL.
   * - R7
     - A link or core reset alone leaves the link FIFO's other side with stale
       pointers, so stale or repeated words reach the parser.
     - high
     - Either reset clears both sides; ``link_ready`` stays low until both are out
       of reset; decoders wait for the next frame.
     - Bench runs ``test=core_reset`` and ``test=link_reset`` pass. Closed on
       RTL.
   * - R8
     - BIST started in traffic raises ``BIST_EN`` next to a functional access, and
       one fail bit per partition gives 12 result bits, not 16.
     - high
     - The controller stops traffic and keeps enables low a clock around each
       ``BIST_EN`` change. The partition has ``bist_fail[1:0]``.
     - Bench runs ``test=bist`` and both ``test=bist_fault`` runs pass on RTL,
       and on the partition's synthesized and final netlists in the sign-off
       gate-level check (runs ``dsc_slice_signoff_01``, ``dsc_slice_eco_06``),
       and on the fourth top's final netlist with its four partitions'
       final netlists, with a stuck bit planted in the line buffer of
       ``u_slice2`` and in ``u_slice1``'s rate buffer and lane 3's delay
       buffer: 24 of 24 gate-level runs (run ``napoli_dsc_route_04``,
       ``--only function``), and again in the top's full recorded run on
       the final netlist of its second ECO round (run
       ``napoli_dsc_eco_05``). At release 1.0 the same 24 of 24 pass at
       each level on the final netlists of the clean-checkout build (run
       ``release_1_0``). Closed.
   * - R9
     - Scanning the reset synchronizers lets shift data reset a whole domain.
     - high
     - With ``test_mode`` at 1 the synchronizers pass the reset port through. No
       chain ends on a synchronizer's first stage.
     - Scan shift simulation through all 22 chains of the final netlists of
       both levels (``make top-scan``): the 16 partition chains of 1,271 flops
       and the top's six, 8,197 clocks, no mismatch. The sign-off's
       ``crossings`` passes on the final netlists in ``func`` and ``mbist``
       at both levels (4 of 4 and 7 of 7), and the reset crossings are of the
       reset scheme; ``shift`` only shifts the chains and is not searched
       (runs ``dsc_slice_signoff_02``, ``napoli_dsc_signoff_01``). The
       fourth top failed ``crossings`` on 242 spare flops with no clock
       (run ``napoli_dsc_route_04``); after its second ECO round the
       recorded run passes 7 of 7 again, and the scan shift through all 22
       chains of its final netlists has no mismatch (run
       ``napoli_dsc_eco_05``). At release 1.0 ``crossings`` passes 4 of 4
       and 7 of 7, and the shift through all 22 chains of the final
       netlists has no mismatch in 8,197 clocks (run ``release_1_0``).
       Closed.
   * - R10
     - Stacked memories need about 40 um halos on pin edges, and the first memory
       column left 37 um between bands.
     - medium
     - The column is about 840 um wide with 130 um channels on the pin edges and
       20 um between back edges under a blockage.
     - Top-level global route with no overflow on any layer, the memory
       column included, and detailed routing to no violation in seven
       iterations; the sign-off's routing check passes on the routed top
       (runs ``napoli_dsc_route_02``, ``napoli_dsc_signoff_01``). At
       release 1.0 the top's global route has no overflow (Metal3 at 29.5%
       of its resources), and the detailed route ends with 0 violations
       (run ``release_1_0``). Closed.
   * - R11
     - SRAM read data come about 6.5 ns after the clock at the slow corner,
       leaving about 1 ns at 8.4 ns.
     - high
     - Every wrapper captures read data in registers at the pins, and BIST
       compares a clock later.
     - Placed partition timing at the slow corner: the read paths have +0.435
       ns (line buffer) and +0.398 ns (rate buffer) in ``func``, and ``mbist``
       uses the same constraints. At the top's global route the lane memories'
       read paths miss by up to 1.232 ns, because the tree clocks each memory
       about 1.7 ns after its capture registers; the read itself (6.9 ns) fits
       (run ``napoli_dsc_route_01``). The memories' clock pins now hang on
       the register tree 0.3 ns ahead of the flops around them (mean 7.73 ns
       against 8.22 ns at the slow corner). At sign-off six of the eight lane
       memories' read paths meet with 0.60 to 1.18 ns; lane 2's chroma buffer
       misses by 0.373 ns (49 endpoints) and its delay buffer by 0.011 ns,
       because the flops around it, which set the target, run later than the
       registers that capture its read data (7.47 ns, the earliest of the
       lanes, whose others run 7.55 to 7.81 ns) (run
       ``napoli_dsc_signoff_01``). The partition's read paths meet in its
       sign-off. The top's flow now takes the target from the registers
       that capture each memory's read data, 0.7 ns ahead of the earliest
       of them, and the ECO shifts a memory's clock by its own read and
       write slack. The fourth top was built with both, and in its
       recorded sign-off every lane memory's read path meets, the worst
       being lane 3's chroma buffer into ``rdata[10]`` at +0.101 ns (run
       ``napoli_dsc_eco_05``). At release 1.0 the worst register path of
       the top is again a lane 3 chroma buffer read, into ``rdata[0]`` at
       +0.142 ns (run ``release_1_0``). Closed.
   * - R12
     - The 53% utilization is a flat figure that no single level reports.
     - medium
     - It is measured by the project's own script over all levels, and each
       level's target is derived from it.
     - CI floorplan check of the partition and the top's script, which reads
       52.7% and 1.640:1 with a 300 um west strip
       (run ``napoli_dsc_place_02``). The specification now states that the
       53% is measured on the placed top, before the tree, over the standard
       cells of every level and the memories, and why (the tree, repair,
       decap and spares are sized from the room the outline leaves). The
       third and fourth tops read 53.3% there and pass all eight floorplan
       checks (runs ``napoli_dsc_route_03`` and ``napoli_dsc_route_04``). The routed figure is reported beside
       it, 58.3% on the second routed top (run ``napoli_dsc_signoff_01``).
       The release 1.0 build reads 53.3% and 1.640:1 and passes all eight
       floorplan checks (run ``release_1_0``); the repaired RTL's top reads
       53.5% and 1.640:1 and passes all eight (run ``repairs_after_1_0``),
       as does its layout with the first-chunk recovery (run
       ``recovery_behind_whole``). Closed.
   * - S1
     - The scheduler advanced the lanes only with the decoders, so the last four
       lines of a frame stayed in the lanes until the next frame arrived.
     - high
     - After a frame's last group the scheduler steps the lanes alone until the
       frame's last pixel is out. The next frame starts after the drain.
     - Every bench run compares whole frames, including the last one of the
       stream, and all pass. Closed on RTL.
   * - S2
     - A corrupted slice that consumed too few bits would fill its rate buffer
       and block the dealer and all four slices.
     - high
     - Each line is coded into exactly one chunk, so a slice consumes one chunk
       a line whatever the bits hold, and damage ends at the line. A dealer
       waiting 4096 clocks on a full slice with no advance flushes all slices.
     - Bench run ``test=malformed`` (truncated and over-long chunks) passes,
       and the core benches decode streams of random bits line by line.
       Closed on RTL.
   * - S3
     - A link reset alone left the slices expecting the rest of a frame, so every
       later frame decoded from the wrong position.
     - high
     - A link reset makes the dealer send a flush to every slice, which then
       waits for a frame start with its parameters kept.
     - Bench run ``test=link_reset`` passes. Closed on RTL.
   * - S4
     - After a core reset inside a packet the parser read payload as a header.
     - high
     - The link side keeps an in-packet flag that only ``link_rst_n`` clears, and
       drops words to ``link_last`` after a core reset that came inside a packet.
     - Bench run ``test=core_reset``, with the reset inside a packet, passes.
       Closed on RTL.
   * - S5
     - The parser runs up to three lines ahead, so a configuration meant for frame
       N+2 could be applied to frame N+1.
     - high
     - The parser binds configuration to the frame whose start it sees in the
       stream, through a frame queue read at the frame's decode start.
     - Bench runs on cases whose small frames let the parser run several
       frames ahead (``test=frame_change`` and the reset runs) pass. Closed on
       RTL.
   * - S6
     - A synchronized release of ``jtag_trst_n`` made the TAP miss its first TCK
       edges after reset.
     - medium
     - The TAP controller is reset directly by ``jtag_trst_n``, and TMS is held
       high while the reset is released.
     - Bench run ``test=jtag_reset`` (TMS 0, 1, 0, 0 right after release)
       passes. Closed.
