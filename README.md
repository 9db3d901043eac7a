# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all. The partition is signed off; the block is not.

Both levels are routed to a filled, merged GDS. The partition's fourth
pass, with useful skew in its ECO, meets timing in the sign-off (setup
+0.044 ns, hold +0.020 ns), and its full recorded run, DRC with the kit's
extra rules included, says SIGNOFF PASS (`runs/dsc_slice_eco_06.rst`).
The fourth top, finished on that partition's views, LEF and GDS, meets
setup (+0.129 ns) and hold (+0.0015 ns) in every mode and corner, static
IR with the partitions' power (VDD 1.21%, VSS 0.95% against its 1.35%),
LVS (clean, the partitions judged by their own passing run) and the
gate-level and BIST runs on its final netlist. Its sign-off was run in
parts, not yet as one recorded run; it still fails on four spare-tree
root buffers left open by the tree builder (242 spare flops unclocked),
one memory output over its capacitance limit and four scan lockup latches
over the clock slew limit, and its DRC run had not ended at the close
(`runs/napoli_dsc_route_04.rst`). Every miss is listed in
`signoff/pending`.

![napoli_dsc routed](runs/images/napoli_dsc_route_04.png)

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
| core clock, top | same | fourth top: setup +0.129 ns (lane 3 chroma buffer read), hold +0.0015 ns at fast, in every mode; recorded run of the second top: -1.036 ns | [fourth top](runs/napoli_dsc_route_04.rst), [napoli_dsc sign-off](runs/napoli_dsc_signoff_02.rst) | met, to be shown by a recorded run |
| flat timing | both levels' final netlists and SPEF | setup -2.489 ns (inside the partitions), -0.407 ns across the boundary; hold -0.257 ns at fast | `make flat-timing`, [napoli_dsc sign-off](runs/napoli_dsc_signoff_01.rst) | open |
| utilization | 53% flat over both levels' cells and the memories, measured when placed; 1.6:1 | 53.3% placed, 1.640:1 (fourth top); 58.3% on the second routed top, reported beside it | [fourth top](runs/napoli_dsc_route_04.rst), [routing](runs/napoli_dsc_route_02.rst) | met |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | same | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel, RTL, synthesized and final netlists | `make -C tests/lane`, `make lane-netlist` | met |
| bench | every run passes on RTL | 12 of 12 runs | `signoff run signoff/napoli_dsc.toml --only bench` | met |
| gate-level and BIST | every run on the final netlist, BIST with a faulty memory | 24 of 24 at each level, on the partition's ECO-06 netlist and on the fourth top's final netlist with its partitions | sign-off `gatesim` | met |
| coverage | 90% of lines and branches | top 98.4% and 97.1%; partition 99.5% and 98.1% | `--only coverage` at each level, in CI | met |
| mutants | 26 of 30 and 14 of 20 caught | pass at both levels, and on the partition's fourth pass | sign-off `mutants` at each level | met |
| scan | chains of at most 2,000, one clock each, lockup latches | 16 partition chains of 1,271 and the top's 5 x 1,632 + 546, all 22 shifted through the fourth top's final netlists without a mismatch (8,197 clocks) | `make top-scan` | met |
| crossings | every crossing listed and of a known scheme | partition 4 of 4, top 7 of 7 | sign-off `crossings` | met |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | partition: worst window 5.50%, spares 2.21%, every square covered; fourth top: 23 of 512 windows short (full rows), spares 2.80%, every square covered | `make slice-density`, `make top-density` | met in the partition, decap windows open at the top |
| partition size | about 48,000 cells; the sign-off plans 96,000 and allows 1.5 times that | 42,210 cells in the synthesized netlist as the sign-off counts them | sign-off `size` | met |
| top size | about 50,000 cells of its own; the sign-off plans 100,000 and allows 1.5 times that | within the limit in the fourth top's sign-off (the partitions' cells not counted) | sign-off `size` | met |
| routing, antenna | no router violation, no antenna violation | partition ECO-06 0 and 0; fourth top 0 and 0 | sign-off `routing`, `antenna` | met |
| LVS, DRC | clean on the filled, merged GDS | partition ECO-06: LVS clean, DRC 0 markers with the kit's extra rules (recorded run); fourth top: LVS clean; its DRC run had not ended at the close, so DRC is not judged on it | [ECO-06](runs/dsc_slice_eco_06.rst), [fourth top](runs/napoli_dsc_route_04.rst) | met in the partition, open at the top |
| static IR | under 1.6% a rail at the workload's power (2% at 1.25 times): top 1.35%, partition 0.25% | partition 0.155%; fourth top VDD 1.21% (14.5 mV), VSS 0.95% (11.4 mV) at 280 mW with each partition's 45.48 mW | sign-off `ir` | met |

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

- The fourth top's three classes of miss, each fixed at its cause in the
  committed flow, on the routed database by a scripted ECO or from the
  tree on: the spare trees' root buffers back on the clock port's net
  (242 spare flops unclocked, four open inputs), a buffer beside lane 1's
  chroma buffer read data pin (66.73 against 64 fF), and the scan lockup
  latches' clock pins in the ECO's far-sink split (826 ps against 150 ps at
  typical, four pins); and 23 decap windows whose rows the logic fills.
- The top's DRC on this layout and its full recorded sign-off run.
- Flat timing, lane latency and the four-state reset check on the final
  netlists of both levels, the hand-off views (`make handoff`), then
  release 1.0 from one `make signoff`.
- A full `make signoff` from an empty build takes more than one session
  with this flow (the partition about 5 hours with its sign-off, the top
  about 6 more), so it depends on the build cache surviving between
  sessions.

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
writes the partition's views one corner a session, and runs the sign-off
command and the project's own checks: scan shift through every chain of the
finished top, decap and spare density, the merged GDS's grid, four-state
reset check, flat timing across the hierarchy and lane latency on the
netlists. It takes
hours and runs outside CI.

The sign-off command covers the gate-level simulation of every bench run on
the final netlist, the BIST runs through JTAG with a faulty memory among
them, so the project has no BIST script of its own.

Other targets:

| command | what it does |
| --- | --- |
| `make slice-synth`, `make slice-gpl`, `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-eco`, `make slice-final` | partition flow by stage under `build/dsc_slice`; the ECO (local repairs, then timing repair on the extraction) runs unless `SLICE_ECO=0`; the final GDS gets our own density fill, with each kit cell once |
| `make slice-views` | the partition's LEF and one Liberty file per corner, each in a session of its own |
| `make slice-early-views` | views of the partition's clock tree stage in `build/dsc_slice_early_views`, for the top's floorplan and placement while the partition is routed |
| `make top-synth`, `make top-place`, `make top-regrid`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | top-level flow by stage under `build/napoli_dsc` |
| `make handoff`, `make handoff-doc` | the hand-off views under `build/handoff` from both levels' final databases and sign-off output, each read back (see the integration notes) |
| `make rc-fit` | per-layer wire parasitics fitted to the partition's sign-off extraction |
| `make slice-scan`, `make top-scan`, `make reset-check`, `make flat-timing`, `make lane-netlist`, `make top-density`, `make top-check` | the project's own checks on built netlists and layouts |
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
