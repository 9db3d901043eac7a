# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all.

Release 1.0 is commit bada444. Six defects were found in it afterwards, each
with legal input at the ports: a frame ended early by a kind-1 chunk was lost
and later frames misframed, lost chunks could hang the block, a link reset or
time-out could leave the slices on another parameter set than the parser, a
link reset could let a pixel out with luma 0, a core reset during BIST
changed `BIST_EN` next to a memory access, and STATUS lost slice errors. The
RTL repairs all six, and the bench has a part for each that fails on release
1.0 and passes now ([repairs after release 1.0](runs/repairs_after_1_0.rst)).
The repair of the parser's first-chunk check is itself mended: after a
failed check the parser holds the next frame start for the stream time-out,
so a whole frame dealt right before a fault leaves whole, and the bench's
`behind_whole` part shows it
([recovery behind a whole frame](runs/recovery_behind_whole.rst)).
Sign-off takes power and static IR over the workload's steady state, where
the slices decode and the lanes output at once.

**Status at this commit.** The partition's layout is that of the repaired
RTL (its RTL and flow inputs have not changed since), and the top is laid
out again on the RTL of b9f824e. One `make signoff NUM_CORES=8` at f1bfae7
(15:41 to 20:36 UTC; a clean checkout, with the build folder of earlier
runs kept: stages rerun only where their inputs' content changed, so the
partition's stages came from that folder and the top's were built anew,
its synthesis and floorplan in a run on the same inputs stopped at
placement; the top's recorded figures were committed while its sign-off
ran, at 5285b5b) ended with exit status 0, and `signoff run --release` passed at both levels
([recovery behind a whole frame](runs/recovery_behind_whole.rst)):

- the partition: SIGNOFF PASS (29 checks, DRC with the kit's extra rules),
  and SIGNOFF PASS in `signoff run --release`;
- the top: SIGNOFF PASS, and again in `signoff run --release` (31 checks; DRC
  0 markers on the front-end, back-end, well and density decks; LVS clean;
  port skew 0.205 ns, at most 0.5);
- every project check: scan shift at both levels, decap and spare density
  at both levels (`make top-density` included), the four-state reset checks,
  flat timing and lane latency.

Since b07cd01 the bench also times BIST_STATUS against the specification's
BIST duration (see the bench description). That bench passed
`signoff run --only lock,design,bench,coverage,mutants` at both levels at
b07cd01, with the same mutant draws as before. A `make signoff NUM_CORES=8`
at b07cd01, begun with an empty build folder on another machine of the same
kind, rebuilt the partition from its RTL with the same figures and passed its
sign-off (SIGNOFF PASS, 29 checks, gate-level 24 of 24 runs with the timed
BIST). The top's layout had not been rebuilt in that run by this commit, so
the top's gate-level runs have not yet been made with the timed BIST.

Release 1.0 (bada444) remains the last release.

![napoli_dsc routed](runs/images/napoli_dsc_recovery_final.png)

*The routed block of this commit: the four partitions in one column, the
stream logic in the 300 um west strip beside its pins, the memory column
with each lane's chroma line buffer and delay buffer facing across its
channel, and the lanes' logic towards the east edge.*

## Targets and results

Figures come from the `make signoff` at f1bfae7 and the `--release` runs
beside it ([recovery behind a whole frame](runs/recovery_behind_whole.rst)),
unless a row names another run. The partition's figures are those of its
layout in [repairs after release 1.0](runs/repairs_after_1_0.rst), which
this `make signoff` signed off again with the same figures.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload`, sign-off `bench` at both levels | met |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | setup +0.0485 ns (func and mbist, slow: line buffer read into `rdata[23]`), hold +0.0591 ns (fast), every mode and corner | sign-off and `--release` | met |
| core clock, top | same | setup +0.1437 ns (func and mbist, slow: the parser's kept set into `frame_settings`), hold +0.0554 ns (fast, shift: `u_lane3.u_vertical.chroma[11]` into lane 2's seam register), every mode and corner | sign-off | met |
| port skew | registers on port paths within 500 ps of the mean clock arrival, every corner | partition 0.419 ns (slow); top 0.205 ns (slow, `clk_core`, 138 registers; 0.495 ns in shift mode, whose limit is 1.5) | sign-off `clocks` | met |
| flat timing | both levels' final netlists and SPEF, the top's signed-off constraints, on-chip variation | setup +0.0486 ns, +0.185 ns across the boundary; hold +0.0362 ns, across the boundary (top scan input `scan_in[0]` into the first register of partition 0's chain), every mode; parasitics on 100% of the drivers | `make flat-timing` | met |
| utilization | 53% flat over both levels' cells and the memories, measured when placed; 1.6:1 | 53.5% placed, 1.640:1 | floorplan check of the placed top | met |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | floorplan check, 8 of 8 | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel of the four cases (workload, 4:2:2, 4:2:0, throttled) on the final netlists, 0 unequal clocks | `make lane-netlist` | met |
| bench | every run passes | 12 runs a level with the parts for the repaired defects (`behind_whole` in the top's list only) and the BIST runs timed against the specification: 15 of 15 items at the partition, 17 of 17 at the top | sign-off `bench`, again at b07cd01 with `--only lock,design,bench,coverage,mutants` at both levels | met |
| gate-level and BIST | every run on the final netlist, BIST with a faulty memory | partition 24 of 24; top 24 of 24, on the top's final netlist with its four partitions | sign-off `gatesim` | met |
| coverage | 90% of lines and branches | top 98.8% and 97.4%; partition 99.5% and 98.1% | sign-off `coverage` | met |
| mutants | 26 of 30 and 14 of 20 caught | top 93.3% of all and 85% of control mutants; partition 90% and 90% | sign-off `mutants` | met |
| scan | chains of at most 2,000, one clock each, lockup latches | 4 partition chains of 1,271 and 1,272 flops (16 at the top), the top's five of 1,674 and 1,675 and one of 546; all 22 shifted through the final netlists without a mismatch (8,407 clocks) | `make slice-scan`, `make top-scan` | met |
| reset | no control output unknown after reset, four-state | synthesized and final netlists: 1,477 checks, 0 unknown control bits each; the same check with a reset cut open finds 2,027 | `make reset-check`, `make reset-check-final` | met |
| crossings | every crossing listed and of a known scheme | partition 4 of 4, top 7 of 7 | sign-off `crossings` | met |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | partition: worst window 5.50%, 5.57% in all, spares 2.21%, every square covered; top: worst window 5.33% of 502, 5.71% in all, spares 2.71%, every square covered | `make slice-density`, `make top-density` | met |
| partition size | about 48,000 cells; the sign-off plans 96,000 and allows 1.5 times that | 42,766 cells as the sign-off counts them (48,037 in the synthesized netlist) | sign-off `size` | met |
| top size | about 50,000 cells of its own; the sign-off plans 100,000 and allows 1.5 times that | 51,249 logic cells (107,065 in the synthesized netlist with the partitions and memories) | sign-off `size` | met |
| routing, antenna | no router violation, no antenna violation | partition 0 and 0; top 0 and 0 | sign-off `routing`, `antenna` | met |
| LVS, DRC | clean on the filled, merged GDS | partition: LVS clean, DRC 0 markers with the kit's extra rules (and on the main decks in `--release`); top: LVS clean, DRC 0 markers on the front-end, back-end, well and density decks, each partition a black box from its own passing run | sign-off `lvs`, `drc` | met |
| static IR | under 1.6% a rail at the workload's power (2% at 1.25 times): top 1.35%, partition 0.25% | over the steady state: top VDD 1.13% (13.6 mV) and VSS 1.08% (12.9 mV) at 387.3 mW; partition VDD 0.118% and VSS 0.115% at 62.83 mW; together 1.25%, 1.56% at 1.25 times | sign-off `power`, `ir` | met |

The first synthesis gave more than twice the plan's first estimates, and the
planned sizes were set again from it. The color history,
the reader's word queue and the neighbour terms make up most of the
partition, and the upsampler's multipliers (eight a lane at
CHROMA_TAPS = 2) most of the top.
CHROMA_TAPS is set to 2, the value nearest the planned top-level size
(four lanes take about 39,000 cells at 2 and 56,000 at 4). The floorplan of
both levels was derived again from the first synthesis, at 58% inside a
partition and 1.6:1 for the block (see the partition and top floorplans in
`doc/specification.rst`).

## RTL freeze

The RTL was frozen at commit d92a525. From there an RTL change needs a reason
from a report, a review or a failing test, and names it in its commit. The
changes since:

| commit | change | reason |
| --- | --- | --- |
| 910a694 | the top's frame queue is a packed array | as an unpacked one, synthesis renumbered its lanes and the sign-off's `rtl` check compared different registers (80) |
| 712e59e, 2aac8bc | partition output `sched_first`; the scheduler's frame start, early end and out-of-step resynchronization | a frame ended early by a kind-1 chunk was lost and later frames misframed |
| bb439d6, c5eb258 | the time-out counts a frame start held at a full frame queue; the parser checks first chunks | lone first chunks hung the block; a lost line-0 chunk left a slice a frame behind |
| df9bb42, 7692e3c | the parser keeps the whole parameter set and deals it again after every flush | a reset or time-out left the slices on another or a mixed set |
| 9899520 | the pixel output finishes a group whose first pixel has left | a link reset let a pixel out with luma 0 |
| cb7da56 | `bist_en` clears at the first clock edge in reset | a core reset during BIST changed `BIST_EN` next to an access |
| eafaa69 | the slice-error backlog holds 255 | STATUS lost slice errors raised by several slices at once |
| b9f824e | a failed first-chunk check holds the next frame start for the stream time-out, in place of an immediate flush | the flush cut the last lines of a whole frame dealt right before the fault |

## Off-grid markers inside the partitions

Up to version 1.6 the sign-off command checked the kit's memories inside
the partition's GDS flat at the top, and their own Metal1 pin shapes lie off
the 5 nm grid (4,096 markers). Version 1.6d takes the partition as a black
box from its own passing run, and the fourth top's DRC gave no marker on any
deck (`runs/napoli_dsc_route_04.rst`). The project's stand-in grid check of
the merged GDS was retired with that.

## Open work

- The flow's sessions hold the slow and the fast corner at once, so the
  register that `at_mean_arrival` names as the port budgets' reference
  is the one nearest the mean at both together. On release 1.0's layout it
  is clocked 0.354 ns (fast) and 0.759 ns (slow) later than the
  sign-off's. The ECO's timing repair therefore reads hold on paths from
  the inputs 0.354 ns better and setup on them 0.759 ns worse than
  sign-off (its round 2 began at -0.255 ns on a scan input that sign-off
  reads at +0.504). The partitions' input margins correct for it
  (`flow/napoli_dsc/boundary_hold.tcl`); the flow's own repair does not.
- The hold-margin step times each new delay cell with its pin loads only,
  as the split net has no extraction yet; the cell then drove up to
  0.111 pF of wire. Read in the sign-off's fast extraction of release
  1.0's layout, the 64 pins it treated end between 0.119 ns below and 0.089 ns
  above the slack it logged (median 0.019 ns above), all at +0.278 ns or
  more. Two chain-2 scan inputs end under the step's own 0.30 ns target
  (`u_slice0` +0.285, `u_slice2` +0.278 ns, shift mode); the target is a
  flow margin, and sign-off's hold is met (+0.0554 ns at this commit).

## Using the repository

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the ihp-sg13g2 PDK in `$PDK_ROOT`. Python tests use
pytest, which CI installs.

The test command, run by CI on every landing, is:

```sh
make ci
```

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the partition flow through global placement with its checks,
`signoff run --early` on both levels, the floorplan checks and the quick tests
of the project's own scripts (scan stitch and shift, decap and spare density,
flat timing, density fill, kit cells in the merged GDS, abstract rewrite,
scan-input conditions in the Liberty views, hand-off views, density windows,
netlist cell models), and ends with a line
`ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to a filled GDS,
writes the partition's views one corner a session, runs the partition's
sign-off beside the top's flow, and then the top's sign-off command and the
project's own checks: scan shift through every chain of the
finished top, decap and spare density, the four-state reset check on the
synthesized and the final netlists, flat timing across the hierarchy and
lane latency on the final netlists. Each check runs to its end, and the
target fails at the end if one failed. It runs outside CI: release 1.0 took
5.2 hours with `NUM_CORES=8` on a 15-core machine from a clean checkout
(an earlier machine of the same kind routed at half that speed), 2.4
hours again when only the top's ECO inputs had changed, and 4.9 hours when
the top's RTL had changed and the partition's inputs had not. `make -j4 handoff`
after it takes about 2.5 minutes.

The sign-off command covers the gate-level simulation of every bench run on
the final netlist, the BIST runs through JTAG with a faulty memory among
them, so the project has no BIST script of its own.

Other targets:

| command | what it does |
| --- | --- |
| `make slice-synth`, `make slice-gpl`, `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-eco`, `make slice-final` | partition flow by stage under `build/dsc_slice`; the ECO (local repairs, then timing repair on the extraction) runs unless `SLICE_ECO=0`; the final GDS gets our own density fill, with each kit cell once |
| `make slice-views` | the partition's LEF and one Liberty file per corner, each in a session of its own |
| `make slice-early-views` | views of the partition's clock tree stage in `build/dsc_slice_early_views`, for the top's floorplan and placement while the partition is routed |
| `make top-synth`, `make top-floorplan`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-eco2`, `make top-final` | top-level flow by stage under `build/napoli_dsc`; a stage reruns only when its inputs' content changes (`make top-regrid` rebuilds the grid of the placed top outside the stages) |
| `make -j4 handoff`, `make handoff-doc` | the hand-off views under `build/handoff` from both levels' final databases and sign-off output, each read back, with density reports; about 6.5 minutes once both sign-off runs exist (see the integration notes) |
| `make rc-fit` | per-layer wire parasitics fitted to the partition's sign-off extraction |
| `make slice-pin-density` | signal pins in 20 by 20 um bins of the placed and globally routed partition, in `build/dsc_slice/reports/pin_density_*.rpt` |
| `make slice-scan`, `make top-scan`, `make reset-check`, `make reset-check-final`, `make flat-timing`, `make lane-netlist`, `make top-density`, `make top-check` | the project's own checks on built netlists and layouts |
| `make signoff` | both levels to GDS and every sign-off check |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `make -C tests/lane` | lane-level latency and value simulation |
| `make -C tests/slice CASE=workload` | slice-level bench on one case |

## Layout

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common` (wrappers), `slice`, `lane`, `top` |
| `tb/` | top-level testbench and simulation models |
| `model/` | bit-exact Python model, encoder and case generator |
| `tests/` | generated cases, model tests, unit and lane-level benches |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | CI steps and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
