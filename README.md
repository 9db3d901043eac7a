# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all. Both levels pass their sign-off runs, but the block is not
yet signed off.

Both levels are routed to a filled, merged GDS, and each has a full
recorded sign-off run that says SIGNOFF PASS: the partition's ECO-06 pass
(setup +0.044 ns, hold +0.020 ns, DRC with the kit's extra rules,
`runs/dsc_slice_eco_06.rst`) and the fourth top after its second ECO
round, built on that partition's views, LEF and GDS (setup +0.101 ns, hold
+0.030 ns, static IR 1.24%, DRC 0, LVS clean, `runs/napoli_dsc_eco_05.rst`).
Flat timing across both levels and the lane latency on the final netlists
are met. The block is not yet signed off, because two of the project's own
checks fail on that top (23 decap windows, and the four-state reset check on
18 `scan_out` bits), and because no `make signoff` from a clean checkout has
been run: these runs were made on the build cache, stage by stage. Both
misses are fixed in the flow (the decap insertion counts windows as the
check does, and the scan stitch gates each `scan_out` with the scan enable),
and take effect in the next build. Every miss is listed in
`signoff/pending`.

![napoli_dsc routed](runs/images/napoli_dsc_eco_05.png)

*The routed block: the four partitions in one column, the stream logic in
the 300 um west strip beside its pins, the memory column with each lane's
chroma line buffer and delay buffer facing across its channel, and the
lanes' logic towards the east edge.*

## Targets and results

Figures come from the runs named. The RTL was frozen at commit d92a525 and
changed once since, with a reason (see below); the layouts were built from
the commits their run records give.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload` | met on RTL |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | fourth pass with useful skew in its ECO: setup +0.044 ns, hold +0.020 ns in every mode and corner | [ECO-06 and its recorded run](runs/dsc_slice_eco_06.rst) | met |
| core clock, top | same | fourth top after its second ECO round: setup +0.101 ns (lane 3 chroma buffer read), hold +0.030 ns at fast, in every mode | [recorded run at 8568fc2](runs/napoli_dsc_eco_05.rst) | met |
| flat timing | both levels' final netlists and SPEF | setup +0.0445 ns (inside a partition), +0.320 ns across the boundary; hold +0.0107 ns at fast, every mode | `make flat-timing`, [second ECO round](runs/napoli_dsc_eco_05.rst) | met |
| utilization | 53% flat over both levels' cells and the memories, measured when placed; 1.6:1 | 53.3% placed, 1.640:1 (fourth top); 58.3% on the second routed top, reported beside it | [fourth top](runs/napoli_dsc_route_04.rst), [routing](runs/napoli_dsc_route_02.rst) | met |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | same | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel, RTL, synthesized netlists, and the final netlists of the second ECO round | `make -C tests/lane`, `make lane-netlist`, [second ECO round](runs/napoli_dsc_eco_05.rst) | met |
| bench | every run passes on RTL | 12 of 12 runs | `signoff run signoff/napoli_dsc.toml --only bench` | met |
| gate-level and BIST | every run on the final netlist, BIST with a faulty memory | 24 of 24 at each level, on the partition's ECO-06 netlist and on the top's final netlist with its partitions | sign-off `gatesim` in both recorded runs | met |
| coverage | 90% of lines and branches | top 98.4% and 96.8%; partition 99.5% and 98.1% | sign-off `coverage` in both recorded runs, and in CI | met |
| mutants | 26 of 30 and 14 of 20 caught | top 90% of all and 85% of control mutants; partition passes in its recorded run | sign-off `mutants` in both recorded runs | met |
| scan | chains of at most 2,000, one clock each, lockup latches | 16 partition chains of 1,271, the top's five of 1,632 to 1,633 flops and one of 546, all 22 shifted through the final netlists of the top's second ECO round without a mismatch (8,197 clocks) | `make top-scan` | met |
| reset | no control output unknown after reset, four-state | synthesized netlists pass; final netlists of the fourth top: 18 of 22 `scan_out` bits unknown (chains end on data registers without reset), every other control output known; with the gated `scan_out` of the new stitch, both levels' stitched netlists of a scratch global placement pass (1,477 checks, 0 unknown) | `make reset-check`, `make reset-check-final`, `make -C tests/reset netlists` | open on the final netlists until the next build |
| crossings | every crossing listed and of a known scheme | partition 4 of 4, top 7 of 7 | sign-off `crossings` in both recorded runs | met |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | partition: worst window 5.50%, spares 2.21%, every square covered; top after its second ECO round: 23 of 512 windows short (one window row that the decap insertion counted differently from the check), 5.69% in all, spares 2.80%, every square covered; the insertion as it now counts passes every window in a placement-only trial on that database (worst 5.11%) | `make slice-density`, `make top-density` | met in the partition, decap windows open at the top until the next build |
| partition size | about 48,000 cells; the sign-off plans 96,000 and allows 1.5 times that | 42,210 cells in the synthesized netlist as the sign-off counts them | sign-off `size`, recorded run at 6430fab | met |
| top size | about 50,000 cells of its own; the sign-off plans 100,000 and allows 1.5 times that | 49,879 logic cells (104,240 in the synthesized netlist with the partitions and memories) | sign-off `size`, recorded run at 8568fc2 | met |
| routing, antenna | no router violation, no antenna violation | partition ECO-06 0 and 0; top 0 and 0 | sign-off `routing`, `antenna` in both recorded runs | met |
| LVS, DRC | clean on the filled, merged GDS | partition ECO-06: LVS clean, DRC 0 markers with the kit's extra rules; top: LVS clean, DRC 0 markers (main decks, as at a release of over 10,000 cells) | [ECO-06](runs/dsc_slice_eco_06.rst), [second ECO round](runs/napoli_dsc_eco_05.rst) | met |
| static IR | under 1.6% a rail at the workload's power (2% at 1.25 times): top 1.35%, partition 0.25% | partition 0.155%; top VDD 1.24% (14.9 mV), VSS 1.04% (12.5 mV) at 290.75 mW with each partition's 45.48 mW; both levels together 1.40% at the workload's power and 1.74% at 1.25 times, the drop being linear in the current | sign-off `ir` in both recorded runs | met |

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

In the order it will be taken:

- Release 1.0 from one `make signoff` on a clean checkout, which also
  brings both fixes below into a layout. The first attempt, at commit
  7bc7274, was lost with its machine; the second runs at commit 82cf359 in
  an empty build folder. On this machine the partition's flow and views
  took 2.25 hours and its sign-off 2.4 beside the top's flow; the top
  reached detailed routing (0 violations) 5.1 hours in, and its ECO rounds,
  finishing and sign-off go on in the next session from the top's stage
  markers. The partition passes: SIGNOFF PASS in `make signoff` (29 checks,
  DRC with the extra rules) and in `signoff run --release` (setup
  +0.0552 ns, hold +0.0466 ns), and runs/signoff.csv holds its figures.
  What has ended is in `runs/release_1_0.rst`.
- 23 decap windows of the top, all in the window row from y = 2070.5 to
  2167.3 um, which holds only the top 0.94 um of the channel row under the
  first partition. The check spreads a cell's area over the windows it
  overlaps, while the decap insertion gave each row to the window that
  holds its centre line, so it never added decap for that window row. The
  insertion now has a last pass in the rows across a short window's edge;
  a placement-only trial of it on the final database passes every window
  (worst 5.11%).
- The four-state reset check on the final netlists: 18 `scan_out` bits
  showed the last register of their chain, a data register without reset.
  The scan stitch now gates each `scan_out` with `test_scan_en`, and both
  levels' netlists stitched that way pass the check.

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
target fails at the end if one failed. It takes hours and runs outside CI.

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
