# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all. The design is not signed off. Both levels have been routed to a filled
GDS, the top merged with its partitions, and each has been through a full
sign-off run (`runs/dsc_slice_signoff_02.rst`, `runs/napoli_dsc_signoff_01.rst`).
The partition in those runs is the first routed pass; the second pass, with
the fitted wire parasitics and the repair margins, did not finish detailed
routing. Every miss of a run is listed in `signoff/pending`.

![napoli_dsc routed](runs/images/napoli_dsc_route_02.png)

*The routed block: the four partitions in one column, the stream logic in
the 300 um west strip beside its pins, the memory column with each lane's
chroma line buffer and delay buffer facing across its channel, and the
lanes' logic towards the east edge.*

## Targets and results

Figures come from the runs named. The RTL is frozen at commit d92a525 (see
below); the layouts were built from the commits their run records give.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload` | met on RTL |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | sign-off setup -2.489 ns (781 endpoints), hold met at every corner; second pass -2.035 ns at global route | [dsc_slice sign-off](runs/dsc_slice_signoff_02.rst), [second pass](runs/dsc_slice_route_02.rst) | open |
| core clock, top | same | sign-off setup -1.036 ns (scan inputs into the partitions) and -0.373 ns on lane 2's chroma buffer reads, hold -0.810 ns at slow and -0.197 ns at fast (partition outputs into the lanes) | [napoli_dsc sign-off](runs/napoli_dsc_signoff_01.rst) | open: the tree was balanced for the second pass's partition views |
| flat timing | both levels' final netlists and SPEF | setup -2.489 ns (inside the partitions), -0.407 ns across the boundary; hold -0.257 ns at fast | `make flat-timing`, [napoli_dsc sign-off](runs/napoli_dsc_signoff_01.rst) | open |
| utilization | 53% flat over both levels, 1.6:1 | 52.7% placed, 58.3% routed (tree, repair, decap and spares); 1.640:1 | [placement](runs/napoli_dsc_place_02.rst), [routing](runs/napoli_dsc_route_02.rst) | placed met, routed over |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | same | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel, RTL, synthesized and final netlists | `make -C tests/lane`, `make lane-netlist` | met |
| bench | every run passes on RTL | 12 of 12 runs | `signoff run signoff/napoli_dsc.toml --only bench` | met |
| gate-level and BIST | every run on the final netlist, BIST with a faulty memory | 24 of 24 at each level | sign-off `gatesim` | met |
| coverage | 90% of lines and branches | top 98.4% and 97.1%; partition 99.5% and 98.1% | `--only coverage` at each level, in CI | met |
| mutants | 26 of 30 and 14 of 20 caught | pass at both levels in the sign-off runs of this pass | sign-off `mutants` at each level | met |
| scan | chains of at most 2,000, one clock each, lockup latches | 16 partition chains of 1,271 and the top's 5 x 1,632 + 546, all 22 shifted through the final netlists without a mismatch | `make top-scan` | met |
| crossings | every crossing listed and of a known scheme | partition 4 of 4, top 7 of 7 | sign-off `crossings` | met |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | partition: worst window 4.48%, spares 1.98%; top: 18 of 394 windows and 11 of 296 squares short | `make slice-density`, `make top-density` | open |
| partition size | about 16,000 cells (limit 32,000) | about 47,500 cells after synthesis | partition synthesis | over plan |
| top size | about 16,000 cells of its own (limit 32,000) | 50,407 in the final netlist, buffers and ties aside | sign-off `size` | over plan |
| routing, antenna | no router violation, no antenna violation | partition 0 and 0; top 0 and 0 | sign-off `routing`, `antenna` | met |
| LVS, DRC | clean on the filled, merged GDS | partition: LVS clean, density and the front, back, well and four of six extra decks clean after our fill, two unfinished; top: LVS 299 faults at the partitions' edges (top wires in a strip the top's old abstract left open), DRC not finished, and the partition's TopMetal2 fill under the top's straps gives 73% TopMetal2 density against 70% | [dsc_slice sign-off](runs/dsc_slice_signoff_02.rst), [napoli_dsc sign-off](runs/napoli_dsc_signoff_01.rst) | open |
| static IR | under 2% a rail, top 1.0% and partition 0.6% | partition passes; top 0.69% (VDD) and 0.60% (VSS) | sign-off `ir` | met |

The cell counts are more than twice the plan's estimates. The color history,
the reader's word queue and the neighbour terms make up most of the
partition, and the upsampler's multipliers (eight a lane at
CHROMA_TAPS = 2) most of the top.
CHROMA_TAPS is set to 2, the value nearest the planned top-level size
(four lanes take about 39,000 cells at 2 and 56,000 at 4). The floorplan of
both levels was derived again from the first synthesis, at 58% inside a
partition and 1.6:1 for the block (see the partition and top floorplans in
`doc/specification.rst`).

## RTL freeze

The RTL is frozen at commit d92a525. The routed runs of both levels call for
no RTL change: their misses come from the clock tree, repair and routing.
From here on an RTL change needs a reason from a report, a review or a
failing test, and names it in its commit.

## Open work

In the order it will be taken:

- The partition's second pass: global routing with the layer adjustments
  0.65, 0.5 and 0.15 and more room for the prediction cluster's repair
  cells, detailed routing to no violation, and the ECO stage to a finished
  reroute. Its TopMetal1 and TopMetal2 fill must stay out of the bands where
  the top draws its supply pairs.
- The top from the tree on against the partition's final views, so that the
  partitions' flops and the lanes are balanced again (hold -0.810 ns), and
  the scan inputs' setup into the partitions.
- The spare flops' clock pins in the channels (1.2 ns of slew at 89 pins),
  one port register's skew, and decap in the last 18 windows.
- The routed flat utilization (58.3% against 53%).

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
flat timing, density fill, netlist cell models), and ends with a line
`ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to a filled GDS,
writes the partition's views one corner a session, and runs the sign-off
command and the project's own checks: scan shift through every chain of the
finished top, decap and spare density, four-state reset check, flat timing
across the hierarchy and lane latency on the netlists. It takes
hours and runs outside CI.

The sign-off command covers the gate-level simulation of every bench run on
the final netlist, the BIST runs through JTAG with a faulty memory among
them, so the project has no BIST script of its own.

Other targets:

| command | what it does |
| --- | --- |
| `make slice-synth`, `make slice-gpl`, `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-eco`, `make slice-final` | partition flow by stage under `build/dsc_slice`; the final GDS gets our own density fill |
| `make slice-views` | the partition's LEF and one Liberty file per corner, each in a session of its own |
| `make top-synth`, `make top-place`, `make top-regrid`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | top-level flow by stage under `build/napoli_dsc` |
| `make rc-fit` | per-layer wire parasitics fitted to the partition's sign-off extraction |
| `make slice-scan`, `make top-scan`, `make reset-check`, `make flat-timing`, `make lane-netlist`, `make top-density`, `make top-check` | the project's own checks on built netlists |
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
