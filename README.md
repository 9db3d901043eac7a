# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all.

Release 1.0 is one `make signoff` from a clean checkout of commit 82cf359,
which built both levels from the RTL to a filled, merged GDS and ran every
sign-off check and every project check in 4.9 hours
(`runs/release_1_0.rst`). **The partition is signed off**: SIGNOFF PASS in
that run (29 checks, DRC with the kit's extra rules) and in `signoff run
--release`. **The block is not signed off**, for two misses:

- the top's sign-off passes 30 checks and fails one, `clocks`: one
  register's clock comes 0.545 ns after the mean arrival, against at most
  0.5 ns (port skew, slow corner). It is the first flop of the top's scan
  chain 18, and it hangs behind a clock gate;
- the project's flat timing over both levels' final netlists misses hold
  by 0.025 ns at one endpoint (fast corner, every mode): `scan_in[2]` into
  the first flop of a chain in the first partition. The top's sign-off
  reads that path at +0.076 ns through the partition's view. Most of the
  gap comes from the reference of the port budgets: the flat session
  takes the mean clock arrival over every register, the partitions'
  included, 0.068 ns earlier than the top's own mean.

Every other figure meets its limit: timing in every mode and corner of
each level's sign-off, static IR, DRC, LVS, the gate-level and BIST runs,
decap and spares, scan shift through all 22 chains, the four-state reset
check on the final netlists and lane latency on the final netlists. Both
misses are listed in `signoff/pending`, with the fixes under Open work.

![napoli_dsc routed](runs/images/napoli_dsc_release_1_0.png)

*The routed block of release 1.0: the four partitions in one column, the
stream logic in the 300 um west strip beside its pins, the memory column
with each lane's chroma line buffer and delay buffer facing across its
channel, and the lanes' logic towards the east edge.*

## Targets and results

Figures come from the release 1.0 run, one `make signoff` from a clean
checkout of commit 82cf359 ([release 1.0](runs/release_1_0.rst)), unless another run is named. The RTL was
frozen at commit d92a525 and changed once since, with a reason (see below).

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload`, sign-off `bench` at both levels | met on RTL |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | setup +0.0552 ns (func and mbist, slow), hold +0.0466 ns (shift, fast), every mode and corner | [release 1.0](runs/release_1_0.rst), sign-off at 82cf359 and `--release` | met |
| core clock, top | same | setup +0.142 ns on register paths (lane 3 chroma buffer read into `rdata[0]`); two scan lockup latches borrow time and read 0.000 ns, within their window; hold +0.0437 ns (shift, fast), every mode and corner | [release 1.0](runs/release_1_0.rst), sign-off at 82cf359 | met |
| port skew | registers on port paths within 500 ps of the mean clock arrival, every corner | partition passes; top 0.545 ns on 1 of 138 port registers at the slow corner (the first flop of scan chain 18, behind a clock gate), all others within | [release 1.0](runs/release_1_0.rst), sign-off `clocks` | **not met** (top) |
| flat timing | both levels' final netlists and SPEF | setup met (0.000 ns at the lockup latches, which borrow; +0.681 ns across the boundary); hold -0.025 ns at one endpoint, `scan_in[2]` into the first partition's first chain flop, every mode at fast | `make flat-timing` in [release 1.0](runs/release_1_0.rst) | **not met** (hold, one endpoint) |
| utilization | 53% flat over both levels' cells and the memories, measured when placed; 1.6:1 | 53.3% placed, 1.640:1; 58.3% on the second routed top, reported beside it | [release 1.0](runs/release_1_0.rst) (floorplan check), [routing](runs/napoli_dsc_route_02.rst) | met |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | [release 1.0](runs/release_1_0.rst) (floorplan check, 8 of 8) | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel of the four cases (workload, 4:2:2, 4:2:0, throttled) on the final netlists; RTL as before | `make -C tests/lane`, `make lane-netlist` in [release 1.0](runs/release_1_0.rst) | met |
| bench | every run passes on RTL | every run passes (sign-off `bench`: 15 of 15 items at the partition, 17 of 17 at the top) | [release 1.0](runs/release_1_0.rst) | met |
| gate-level and BIST | every run on the final netlist, BIST with a faulty memory | 24 of 24 at each level, on the partition's final netlist and on the top's final netlist with its four partitions | sign-off `gatesim` in [release 1.0](runs/release_1_0.rst) | met |
| coverage | 90% of lines and branches | top 98.4% and 96.8%; partition 99.5% and 98.1% | sign-off `coverage` in [release 1.0](runs/release_1_0.rst), and in CI | met |
| mutants | 26 of 30 and 14 of 20 caught | top 90% of all and 85% of control mutants; partition 90% and 90% | sign-off `mutants` in [release 1.0](runs/release_1_0.rst) | met |
| scan | chains of at most 2,000, one clock each, lockup latches | 16 partition chains of 1,271 flops, the top's five of 1,632 to 1,633 and one of 546; all 22 shifted through the final netlists without a mismatch (8,197 clocks) | `make top-scan` in [release 1.0](runs/release_1_0.rst) | met |
| reset | no control output unknown after reset, four-state | synthesized and final netlists: 1,477 checks, 0 unknown control bits each; the same check with a reset cut open finds 2,003 | `make reset-check`, `make reset-check-final` in [release 1.0](runs/release_1_0.rst) | met |
| crossings | every crossing listed and of a known scheme | partition 4 of 4, top 7 of 7 | sign-off `crossings` in [release 1.0](runs/release_1_0.rst) | met |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | partition: worst window 5.50%, 5.57% in all, spares 2.22%, every square covered; top: worst window 5.28% (0 of 504 short), 5.72% in all, spares 2.79%, every square covered | `make slice-density`, `make top-density` in [release 1.0](runs/release_1_0.rst) | met |
| partition size | about 48,000 cells; the sign-off plans 96,000 and allows 1.5 times that | 42,210 cells in the synthesized netlist as the sign-off counts them | sign-off `size` in [release 1.0](runs/release_1_0.rst) | met |
| top size | about 50,000 cells of its own; the sign-off plans 100,000 and allows 1.5 times that | 49,879 logic cells (104,240 in the synthesized netlist with the partitions and memories) | sign-off `size` in [release 1.0](runs/release_1_0.rst) | met |
| routing, antenna | no router violation, no antenna violation | partition 0 and 0; top 0 and 0 | sign-off `routing`, `antenna` in [release 1.0](runs/release_1_0.rst) | met |
| LVS, DRC | clean on the filled, merged GDS | partition: LVS clean, DRC 0 markers with the kit's extra rules (and on the main decks in `--release`); top: LVS clean, DRC 0 markers on the front-end, back-end, well and density decks, each partition a black box from its own passing run | [release 1.0](runs/release_1_0.rst) | met |
| static IR | under 1.6% a rail at the workload's power (2% at 1.25 times): top 1.35%, partition 0.25% | partition 0.115% (1.37 mV); top VDD 1.21% (14.48 mV), VSS 1.15% (13.84 mV) at 290.74 mW with each partition's 45.46 mW; both levels together 1.32% at the workload's power and 1.65% at 1.25 times, the drop being linear in the current | sign-off `ir` in [release 1.0](runs/release_1_0.rst) | met |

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

The RTL is frozen at commit d92a525. From there an RTL change needs a reason
from a report, a review or a failing test, and names it in its commit. One
change has been made (commit 910a694): the top's frame queue is a packed
array, because as an unpacked one synthesis dropped its always-zero lanes
and renumbered the rest, and the sign-off's `rtl` check, which pairs
registers by name, then compared different bits (80 registers). Behaviour
is unchanged; the third and fourth tops were synthesized from it.

## Off-grid markers inside the partitions

Up to version 1.6 the sign-off command checked the kit's memories inside
the partition's GDS flat at the top, and their own Metal1 pin shapes lie off
the 5 nm grid (4,096 markers). Version 1.6d takes the partition as a black
box from its own passing run, and the fourth top's DRC gave no marker on any
deck (`runs/napoli_dsc_route_04.rst`). The project's stand-in grid check of
the merged GDS was retired with that.

## Open work

- Port skew at the top, the one sign-off miss of release 1.0: 0.545 ns
  against at most 0.5 ns at the slow corner in func and mbist. The
  register, `u_lane1.u_chroma_ctrl.g_collect[0].g_slot[2].sample[8]`, is
  the first flop of the top's scan chain 18 and takes `scan_in[18]` at its
  SCD pin, so the sign-off counts it among the 138 registers on port
  paths in every mode. Its clock comes through its slot's clock gate
  (`sg13g2_slgcp_1`) and two `sg13g2_buf_16` levels, at 7.628 ns against
  the mean of all `clk_core` registers, 7.082 ns. The tree builder
  balances gated branches against the ungated tree only coarsely, and the
  fourth top, whose chains began elsewhere, passed. The fix is for the
  ECO's local step: move the clock pin of a port register that comes later
  than the mean plus the limit, less a margin, up its own branch (the
  gating stays). The register set and the mean must be the sign-off's:
  the mean over the top's registers of the clock, the partitions left out,
  as the constraints' `at_mean_arrival` takes it, and only that clock's
  port registers. A first draft was tried on the release's final database
  without writing it. It found 29 port registers of every clock where the
  sign-off counts 138 of `clk_core`, read a mean of 5.77 ns and would have
  moved 17 registers, so it was not committed. The top's ECO
  rounds, finishing and sign-off then run again: about 2.5 hours on this
  machine from the routed database.
- Flat hold across the boundary: -0.025 ns at `scan_in[2]` into
  `u_slice0/u_core/u_history/entry[27][26]`, the first flop of the first
  partition's chain 2, at the fast corner in every mode. The input delay
  counts from the mean clock arrival, which the flat session measures over
  every register of the flat netlist (3.136 ns at fast). The sign-off
  measures it over the top's own registers, with each partition a black
  box (3.204 ns). That accounts for 0.068 ns of the 0.101 ns between the
  two readings (+0.076 ns in the top's sign-off). The next step is to
  decide which reference the budget means for the chip. If it is the
  sign-off's, the flat check takes the same mean (skipping the partitions'
  registers), is shown to fail on a bad input, and runs again. Either
  way, the top's hold margin at the partitions' scan inputs can be raised
  in its ECO. The fourth top read +0.0107 ns on the same check.
- The top's `--release` run waits for both.
- The spare trees' root buffers leave the clock port's net after the tree
  stage puts them back (the tree stage's log counts 5 put back, and the
  ECO's first local step puts the same 5 back again). The ECO keeps them on
  the net, and the sign-off's crossings and clocks checks pass with them.
  Which step takes them off was not traced.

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
4.9 hours with `NUM_CORES=8` on a 15-core machine, and an earlier machine
of the same kind routed at half that speed.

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
