# Napoli-DSC

Napoli-DSC is the slice-parallel stream decoder and chroma upsampler of a
2560x1600 panel timing controller, built in IHP SG13G2. The compressed stream
arrives from the eDP link layer on its own clock, is dealt by slice to four
decoders that run in lockstep at one pixel a clock each, and leaves as four
30-bit YCbCr 4:4:4 lanes after 4-tap vertical and polyphase horizontal
chroma upsampling across the slice seams. The slice decoder (`dsc_slice`) is a
hardened partition placed four times in the top level (`napoli_dsc`), with 16
SRAMs in all. The design is not signed off: it has been taken through
placement at both levels, and routing, sign-off and hand-off are still to
come.

![napoli_dsc placed](runs/images/napoli_dsc_place.png)

*The block after placement: the four partitions in one column (stand-in
abstracts), the memory column with each lane's chroma line buffer and delay
buffer facing across its channel, and the lanes' logic towards the east edge.*

## Targets and results

Figures come from the runs named, on the commit that carries this README
unless the run record says otherwise.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| throughput | at least 470 Mpx/s | 474.8 Mpx/s | bench `test=workload` | met on RTL |
| core clock, partition | 8.4 ns at slow, 1.08 V, 125 C, 5% OCV | placed WNS -0.053 ns (ideal clock) | [dsc_slice placement](runs/dsc_slice_place_01.rst) | within 5% of the period; not routed |
| core clock, top | same | placed WNS -3.108 ns (ideal clock, stand-in partition views) | [napoli_dsc placement](runs/napoli_dsc_place_01.rst) | open: cross-block control paths need registers |
| utilization | 53% flat over both levels, 1.6:1 | 53.0%, 1.585:1 (4,295 x 2,710 um) | [napoli_dsc placement](runs/napoli_dsc_place_01.rst) | met |
| lane latency | 2,573 lane steps, equal on all lanes | exactly 2,573 on every pixel | `make -C tests/lane` (29 runs) | met on RTL |
| bench | every run passes on RTL | 12 of 12 runs | `signoff run signoff/napoli_dsc.toml --only bench` | met |
| mutants | 26 of 30 and 14 of 20 caught | top 26 of 30 and 18 of 20 (seed 2: 27 and 18); partition 26 of 30 and 18 of 20 | `--only mutants` at each level | met |
| partition size | about 16,000 cells (limit 32,000) | about 47,500 cells after synthesis | partition synthesis | over plan, see below |
| top size | about 16,000 cells of its own (limit 32,000) | about 48,000 without buffers at CHROMA_TAPS = 2 | top synthesis | over plan, see below |
| timing, hold, IR, DRC, LVS, antenna | clean on the filled GDS | not yet run | | open |

The cell counts are more than twice the plan's estimates. The color history,
the reader's word queue and the neighbour terms make up most of the
partition, and the upsampler's multipliers (eight a lane at
CHROMA_TAPS = 2) most of the top.
CHROMA_TAPS is set to 2, the value nearest the planned top-level size
(four lanes take about 39,000 cells at 2 and 56,000 at 4). The floorplan of
both levels was derived again from the first synthesis, at 58% inside a
partition and 1.6:1 for the block (see the partition and top floorplans in
`doc/specification.rst`).

No full sign-off run has been made yet, so `signoff/pending` lists nothing:
the checks run so far (lock, design, bench, mutants and the early checks of
both levels) pass. The open work is in the table above and the run records.

## Using the repository

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the ihp-sg13g2 PDK in `$PDK_ROOT`. Python tests use
pytest, which CI installs.

The test command, run by CI on every landing, is:

```sh
make ci
```

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the partition flow through global placement with its checks,
`signoff run --early` on both levels and the floorplan checks, and ends with a
line `ci: N passed, N failed`.

Other targets:

| command | what it does |
| --- | --- |
| `make slice-synth`, `make slice-gpl`, `make slice-place` | partition flow by stage under `build/dsc_slice` |
| `make top-synth`, `make top-place`, `make top-grt-trial` | top-level flow by stage under `build/napoli_dsc` |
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
