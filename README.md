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
RTL at this commit repairs all six, and the bench has a part for each that
fails on release 1.0 and passes now ([repairs after release 1.0](runs/repairs_after_1_0.rst)).
Sign-off now takes power and static IR over the workload's steady state,
where the slices decode and the lanes output at once, and the top's grid has
wider TopMetal1 straps for it.

**This commit is not signed off.** The repaired RTL passes the bench,
coverage and mutants at both levels. Its layout is not finished: the
partition routed with no violation, but the ECO's detailed route stood at
1,220 violations after ten iterations, so
the partition has no final views yet and the top has only been placed, on
the views of the partition's clock tree stage. Both are listed in
signoff/pending. Release 1.0 remains the last signed-off layout:

- the partition: SIGNOFF PASS in `make signoff` (29 checks, DRC with the
  kit's extra rules) and in `signoff run --release`;
- the top: SIGNOFF PASS in `make signoff` and in `signoff run --release`
  (31 checks). Port skew is 0.318 ns (at most 0.5).

One `make signoff NUM_CORES=8` from a clean checkout of bada444 built both
levels and ran every sign-off and project check in 5.2 hours, with exit
status 0 ([release 1.0, clean run](runs/release_1_0_clean.rst)).

![napoli_dsc routed](runs/images/napoli_dsc_release_1_0_clean.png)

*The routed block of release 1.0: the four partitions in one column, the
stream logic in the 300 um west strip beside its pins, the memory column
with each lane's chroma line buffer and delay buffer facing across its
channel, and the lanes' logic towards the east edge.*

## Targets and results

Layout figures come from the clean-checkout `make signoff` of release 1.0 at
bada444 ([release 1.0, clean run](runs/release_1_0_clean.rst)); the runs named
in the table made the same figures on the earlier release build and give
their detail. They are not yet measured on the repaired RTL. The throughput,
bench, coverage and mutant rows are measured on this commit's RTL.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload`, sign-off `bench` at both levels | met on RTL |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | setup +0.0552 ns (func and mbist, slow), hold +0.0466 ns (shift, fast), every mode and corner | [release 1.0](runs/release_1_0.rst), sign-off at 82cf359 and `--release` | met |
| core clock, top | same | setup +0.133 ns on register paths (lane 3 chroma buffer read into `rdata[0]`); two scan lockup latches borrow time and read 0.000 ns, within their window; hold +0.0426 ns (shift and func, fast), every mode and corner | [top ECO 07](runs/napoli_dsc_eco_07.rst), sign-off and `--release` | met |
| port skew | registers on port paths within 500 ps of the mean clock arrival, every corner | partition passes; top 0.318 ns (0.545 ns at 82cf359, before the ECO moved late port registers up their branches) | [top ECO 07](runs/napoli_dsc_eco_07.rst), sign-off `clocks` | met |
| flat timing | both levels' final netlists and SPEF, the top's signed-off constraints, on-chip variation | setup met (0.000 ns at the lockup latches, which borrow; +0.564 ns across the boundary); hold +0.0426 ns, +0.052 ns across the boundary, every mode | `make flat-timing` in [top ECO 07](runs/napoli_dsc_eco_07.rst) | met |
| utilization | 53% flat over both levels' cells and the memories, measured when placed; 1.6:1 | 53.3% placed, 1.640:1; 58.3% on the second routed top, reported beside it | [release 1.0](runs/release_1_0.rst) (floorplan check), [routing](runs/napoli_dsc_route_02.rst) | met |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | [release 1.0](runs/release_1_0.rst) (floorplan check, 8 of 8) | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel of the four cases (workload, 4:2:2, 4:2:0, throttled) on the final netlists; RTL as before | `make -C tests/lane`, `make lane-netlist` in [release 1.0](runs/release_1_0.rst) | met |
| bench | every run passes on RTL | every run passes: 12 runs with the eight parts for the repaired defects (sign-off `bench`: 15 of 15 items at the partition, 17 of 17 at the top) | [repairs after release 1.0](runs/repairs_after_1_0.rst) | met on RTL |
| gate-level and BIST | every run on the final netlist, BIST with a faulty memory | 24 of 24 at each level, on the partition's final netlist and on the top's final netlist with its four partitions | sign-off `gatesim` in [release 1.0](runs/release_1_0.rst) | met |
| coverage | 90% of lines and branches | top 98.8% and 97.4%; partition 99.5% and 98.1% | sign-off `coverage` in CI on this commit's RTL | met on RTL |
| mutants | 26 of 30 and 14 of 20 caught | top 93.3% of all and 85% of control mutants; partition 90% and 90% | sign-off `mutants` in CI on this commit's RTL | met on RTL |
| scan | chains of at most 2,000, one clock each, lockup latches | 16 partition chains of 1,271 flops, the top's five of 1,632 to 1,633 and one of 546; all 22 shifted through the final netlists without a mismatch (8,197 clocks) | `make top-scan` in [release 1.0](runs/release_1_0.rst) | met |
| reset | no control output unknown after reset, four-state | synthesized and final netlists: 1,477 checks, 0 unknown control bits each; the same check with a reset cut open finds 2,003 | `make reset-check`, `make reset-check-final` in [release 1.0](runs/release_1_0.rst) | met |
| crossings | every crossing listed and of a known scheme | partition 4 of 4, top 7 of 7 | sign-off `crossings` in [release 1.0](runs/release_1_0.rst) | met |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | partition: worst window 5.50%, 5.57% in all, spares 2.22%, every square covered; top: worst window 5.28% (0 of 504 short), 5.72% in all, spares 2.79%, every square covered | `make slice-density`, `make top-density` in [release 1.0](runs/release_1_0.rst) | met |
| partition size | about 48,000 cells; the sign-off plans 96,000 and allows 1.5 times that | 42,210 cells in the synthesized netlist as the sign-off counts them | sign-off `size` in [release 1.0](runs/release_1_0.rst) | met |
| top size | about 50,000 cells of its own; the sign-off plans 100,000 and allows 1.5 times that | 49,879 logic cells (104,240 in the synthesized netlist with the partitions and memories) | sign-off `size` in [release 1.0](runs/release_1_0.rst) | met |
| routing, antenna | no router violation, no antenna violation | partition 0 and 0; top 0 and 0 | sign-off `routing`, `antenna` in [release 1.0](runs/release_1_0.rst) | met |
| LVS, DRC | clean on the filled, merged GDS | partition: LVS clean, DRC 0 markers with the kit's extra rules (and on the main decks in `--release`); top: LVS clean, DRC 0 markers on the front-end, back-end, well and density decks, each partition a black box from its own passing run | [release 1.0](runs/release_1_0.rst) | met |
| static IR | under 1.6% a rail at the workload's power (2% at 1.25 times): top 1.35%, partition 0.25% | release 1.0, at its whole-run average power (290.72 mW): partition 0.115%, top VDD 1.207% and VSS 1.154%. Now measured over the steady state, not yet run; estimate top 1.0 to 1.1% VDD and 1.2 to 1.3% VSS with the wider straps | [repairs after release 1.0](runs/repairs_after_1_0.rst) | open |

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

## Off-grid markers inside the partitions

Up to version 1.6 the sign-off command checked the kit's memories inside
the partition's GDS flat at the top, and their own Metal1 pin shapes lie off
the 5 nm grid (4,096 markers). Version 1.6d takes the partition as a black
box from its own passing run, and the fourth top's DRC gave no marker on any
deck (`runs/napoli_dsc_route_04.rst`). The project's stand-in grid check of
the merged GDS was retired with that.

## Open work

- The layout of the repaired RTL. The partition's first detailed route
  reached 0 violations after a long tail of shorts on Metal2 in the
  predictor's neighbour logic beside the line buffer (x 2,300 to 2,450 um).
  The detailed route of the ECO step that follows did not converge (1,220
  violations after ten iterations of nine minutes). A detailed route of the
  clean routed partition with no change ends its first iteration at 252
  violations, the ECO's at 4,232, and 1,664 of the ECO route's 2,047
  markers lie in the first route's hotspot, near two of the ECO's new
  clock buffers. The next pass gives that logic more room at placement.
  The top's layout and both sign-off runs follow.
- Static IR at the steady-state power is measured by neither level yet. The
  synthesized netlists put that power at 1.27 to 1.39 times the whole-run
  average, which would take the top's release 1.0 drop to 1.51 to 1.66% on
  its old grid. On the placed top, the wider TopMetal1 straps gave 0.63
  times the old grid's worst drop on VDD and 0.81 times on VSS at equal
  currents, so we expect 1.0 to 1.1% on VDD and 1.2 to 1.3% on VSS against the
  share of 1.35%.
  VSS has the least margin.
- The flow's sessions hold the slow and the fast corner at once, so the
  register that `at_mean_arrival` names as the port budgets' reference
  is the one nearest the mean at both together. On the release layout it
  is clocked 0.354 ns (fast) and 0.759 ns (slow) later than the
  sign-off's. The ECO's timing repair therefore reads hold on paths from
  the inputs 0.354 ns better and setup on them 0.759 ns worse than
  sign-off (its round 2 began at -0.255 ns on a scan input that sign-off
  reads at +0.504). The partitions' input margins correct for it
  (`flow/napoli_dsc/boundary_hold.tcl`); the flow's own repair does not.
- The hold-margin step times each new delay cell with its pin loads only,
  as the split net has no extraction yet; the cell then drove up to
  0.111 pF of wire. Read in the sign-off's fast extraction of the release
  layout, the 64 pins it treated end between 0.119 ns below and 0.089 ns
  above the slack it logged (median 0.019 ns above), all at +0.278 ns or
  more. Two chain-2 scan inputs end under the step's own 0.30 ns target
  (`u_slice0` +0.285, `u_slice2` +0.278 ns, shift mode); the target is a
  flow margin, and sign-off's hold is met with +0.0426 ns.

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
(an earlier machine of the same kind routed at half that speed), and 2.4
hours again when only the top's ECO inputs had changed. `make -j4 handoff`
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
