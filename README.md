# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all. The design is not signed off. Both levels have been routed to a filled
GDS, the top merged with its partitions. The partition has been through a
full sign-off run; the top through the sign-off's placement, routing,
antenna, timing and clock checks, and its other figures come from the flow
and the project's own checks. Every miss of a run is listed in
`signoff/pending`.

![napoli_dsc placed](runs/images/napoli_dsc_place_02.png)

*The block after placement: the four partitions in one column, the stream
logic clustered in the 300 um west strip beside its pins, the memory column
with each lane's chroma line buffer and delay buffer facing across its
channel, and the lanes' logic towards the east edge.*

## Targets and results

Figures come from the runs named. The RTL is that of commit d92a525; the
layouts were built from the commits their run records give.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload` | met on RTL |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV; hold at fast | sign-off setup -2.489 ns (781 endpoints), hold met at every corner; global route -0.107 ns | [dsc_slice sign-off](runs/dsc_slice_signoff_01.rst), [routing](runs/dsc_slice_route_01.rst) | open: weak fanout chains after routing, ECO stage to come |
| core clock, top | same | placed WNS +0.006 ns (ideal clock); sign-off setup -1.885 ns, hold -0.993 ns at slow and -0.429 ns at fast | [napoli_dsc placement](runs/napoli_dsc_place_02.rst), [napoli_dsc routing](runs/napoli_dsc_route_01.rst) | placed met; routed open: the register tree runs 9.9 ns late and the memories later still |
| utilization | 53% flat over both levels, 1.6:1 | 52.7%, 1.640:1 (4,444 x 2,710 um) | [napoli_dsc placement](runs/napoli_dsc_place_02.rst) | met |
| channels, pin sides | at most 30 um; stream west, pixels east | 26.46 um; 255 pins on their sides | same | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel, RTL and synthesized netlists | `make -C tests/lane`, `tests/lane_netlist` | met before layout |
| bench | every run passes on RTL | 12 of 12 runs | `signoff run signoff/napoli_dsc.toml --only bench` | met |
| coverage | 90% of lines and branches | top 98.4% and 97.1%; partition 99.5% and 98.1% | `--only coverage` at each level | met |
| mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 17 of 20 (seed 2: 28 and 18); partition 26 of 30 and 18 of 20 | `--only mutants` at each level | met |
| scan | chains of at most 2,000, one clock each, lockup latches | partition 4 x 1,271 (32 latches), top 5 x 1,631 + 546 | `make slice-scan`, stitch reports | partition shift simulation passes |
| decap, spares | 5% in every 100 um window; 2% with one per 150 um square | final partition: worst window 4.48%, spares 1.98%; final top: 106 channel windows and 103 squares short | `make slice-density`, `make top-density` | open |
| partition size | about 16,000 cells (limit 32,000) | about 47,500 cells after synthesis | partition synthesis | over plan |
| top size | about 16,000 cells of its own (limit 32,000) | 40,141 without buffers at CHROMA_TAPS = 2 | quick top netlist | over plan |
| routing, antenna | no router violation, no antenna violation | partition 0 and 0; top 0 and 0 | [dsc_slice routing](runs/dsc_slice_route_01.rst), [napoli_dsc routing](runs/napoli_dsc_route_01.rst) | met on both GDS |
| LVS, DRC | clean on the filled, merged GDS; density inside the rule windows after fill | partition LVS clean; partition DRC: global density under 35% on Activ and Metal1 to Metal5 after the flow's fill, the finished decks otherwise clean; top decks not run | [dsc_slice sign-off](runs/dsc_slice_signoff_01.rst) | open |
| static IR | under 2% a rail, top 1.0% and partition 0.6% | partition passes the sign-off check; top 2.31% by the flow's own analysis | same, [napoli_dsc routing](runs/napoli_dsc_route_01.rst) | top open |

The cell counts are more than twice the plan's estimates. The color history,
the reader's word queue and the neighbour terms make up most of the
partition, and the upsampler's multipliers (eight a lane at
CHROMA_TAPS = 2) most of the top.
CHROMA_TAPS is set to 2, the value nearest the planned top-level size
(four lanes take about 39,000 cells at 2 and 56,000 at 4). The floorplan of
both levels was derived again from the first synthesis, at 58% inside a
partition and 1.6:1 for the block (see the partition and top floorplans in
`doc/specification.rst`).

The RTL is not frozen yet: the top's routed timing calls for clock-tree
changes first, and the RTL may follow them.

The open work, in the order it will be taken:

- An ECO stage on the routed partition: repair with extracted parasitics
  (the -2.489 ns setup and the slew and capacitance misses come from weak
  fanout chains), then decap and spares topped up after it.
- The top's clock tree: the lane memories are clocked 1.7 ns after their
  capture registers (-1.232 ns on the read paths), and the register tree
  carries about 50 delay buffers to match the partitions' insertion delay.
- The top's grid (2.31% drop by the flow's analysis, against 1.0%), and
  decap and spares in the channels between partitions.
- The top's full sign-off run, flat timing across both levels, the top's
  scan shift simulation and the lane latency on the final netlists; the
  scripts exist and have passed on the synthesized and placed netlists.
- RTL freeze, once these leave the RTL alone.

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
flat timing, netlist cell models), and ends with a line
`ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to a filled GDS,
writes the partition's views one corner a session, and runs the sign-off
command and the project's own checks: scan shift, four-state reset check,
flat timing across the hierarchy and lane latency on the netlists. It takes
hours and runs outside CI.

The sign-off command covers the gate-level simulation of every bench run on
the final netlist, the BIST runs through JTAG with a faulty memory among
them, so the project has no BIST script of its own.

Other targets:

| command | what it does |
| --- | --- |
| `make slice-synth`, `make slice-gpl`, `make slice-place`, `make slice-cts`, `make slice-route`, `make slice-final` | partition flow by stage under `build/dsc_slice` |
| `make slice-views` | the partition's LEF and one Liberty file per corner, each in a session of its own |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-final` | top-level flow by stage under `build/napoli_dsc` |
| `make slice-scan`, `make reset-check`, `make flat-timing`, `make lane-netlist` | the project's own checks on built netlists |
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
