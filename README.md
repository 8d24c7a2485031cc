# Fuchu-SF region snoop filter slice

`sf_slice` is one mesh stop of a 128-core server processor. For every 512 B
region that maps to it, it tracks which of the 64 dual-core clusters may hold
lines of the region, answers each request with the clusters to snoop, counts
lines through eviction notices, and back-invalidates the regions it has to
evict. It is built in ASAP7 for 900 MHz and 1 GHz at the slow corner (SS, 0.63 V,
100 C), one layout serving both grades: a top level around four copies of one hardened bank partition,
`sf_bank`, each with `WAYS` = 8 tag SRAMs (256x128), and a victim store of two
128x64 register files, 34 SRAMs in all and 8,192 tracked regions.

<img src="doc/images/sf_slice_routed.png" alt="routed slice" width="480">

The routed top of revision A0 as released (`make slice-routed-image`): four
banks in two rows about the west-east spine, the ingress, table and dispatch
in the west region, and the sequencer with the victim store in the east
region. `doc/images` also holds the placed top and the placed and routed bank.

## Release 1.1

Release 1.1 adds a 1 GHz speed grade: one layout per level, built for
1.000 ns and signed off at 1.111 ns (900 MHz) and at 1.000 ns (1 GHz), both
at SS, 0.63 V, 100 C. Its figures come from run r3, `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 369d163 with the locked
limits beside it (10:04 to 14:30, exit 0); the sign-off rows that run
recorded are committed after it in `runs/signoff.csv`, and no design source,
constraint or layout script changed after 369d163. Releases are named by
their commit; no tag is claimed. Release 1.0 is commit 874b89c (runs r1, r2).

| level | revision | 900 MHz (run r3) | 1 GHz (run r3) |
|---|---|---|---|
| `sf_bank` | A0 | **SIGNOFF PASS** (setup +138.5 ps, hold +14.5 ps) | SIGNOFF OPEN: bench rows (setup +74.6 ps, hold +14.5 ps) |
| `sf_slice` | A0 | **SIGNOFF PASS** (setup +214.6 ps, hold +9.9 ps) | SIGNOFF OPEN: bench rows, levels (setup +103.6 ps, hold +9.9 ps) |
| `sf_bank` | B0 | SIGNOFF OPEN: frozen M1 (tool row) | SIGNOFF OPEN: frozen M1, bench rows |
| `sf_slice` | B0 | SIGNOFF OPEN: frozen M1, levels | SIGNOFF OPEN: frozen M1, bench rows, levels (setup +50.6 ps) |

Every check of timing, power, drop, DRC, LVS and the rest passes at both
grades. At 1 GHz the open items are the locked testbench's: its model fails
random seed 2 (a notice may overtake an earlier miss to another region of
its set, which the interface allows) and the sign-off's simulator drops a
ring clock edge in reset_mid (the four-state simulator passes it, `make
check-bench-1ghz`), so coverage and mutants are not taken at 1 GHz
(`runs/bench_1ghz.rst`, `signoff/pending`). Flat timing across both levels
(run r3): SS setup +199.4 ps at 1.111 ns and +88.4 ps at 1.000 ns, hold
+26.3 ps; FF hold +9.9 ps at both. Power on the workload: slice 242.5 mW at
900 MHz and 254.2 mW at 1 GHz; top drop 2.22% and 2.38% against 2.5%.

## Release 1.0 (previous)

Release 1.0 is commit 874b89c. Its figures come from one
`make signoff` run (run r1) on a clean checkout of that commit, at eight
threads for the layouts: both levels from RTL to GDS, the whole sign-off of
each level of A0 and of B0, flat timing, the own checks, the respin's checks
and the hand-off views of both revisions. The run is recorded in
`runs/release_1_0.rst`. Later commits change documents, records, pictures
and the text that the spare map's generator writes, and the make rules, so
that every stage is redone on a change of content of its inputs rather than
of their dates, and the line numbers of the respin bench patch's hunks; no
design source, constraint or layout script changed. `make signoff` on a
clean clone of 3b2046e (run r2) gave the same routed DEFs, verdicts and
figures as r1. In the release
clone the sign-off's lock item was not applicable, since the locked limits
to compare with were not beside that clone; `signoff lock` in the working
checkout passes.

| level | revision | sign-off verdict (run r1) |
|---|---|---|
| `sf_bank` | A0 | **SIGNOFF PASS** (28 checks passed) |
| `sf_slice` | A0 | **SIGNOFF PASS** (29 checks passed) |
| `sf_bank` | B0 | SIGNOFF OPEN: frozen check, M1 item (a tool row) |
| `sf_slice` | B0 | SIGNOFF OPEN: frozen check, M1 item (a tool row), and levels (the B0 bank is OPEN) |

Revision A0 is signed off at both levels. Revision B0 is not signed off: see
Open below.

## Targets

The table below is release 1.0's (run r1); release 1.1's figures at each
grade are in the section above and in `runs/signoff.csv`. Each figure below is from run r1 (commit 874b89c) unless it names another run.
Sign-off figures are at the slow corner unless stated. Figures that rest on
the SRAMs' typical-only timing view are estimates.

| target | specification | measured (A0) | from |
|---|---|---|---|
| clock | 1.111 ns at SS, 0.63 V, 100 C | bank setup +98.4 ps, hold +2.1 ps; top setup +127.6 ps, hold +8.7 ps; flat across both levels setup +114.2 ps (SS), hold +24.7 ps (SS) and +6.6 ps (FF) | sign-off `slack` of each level; `slice-flat-timing` |
| throughput | 1,000 transfers per 1,000 cycles | 1,000 | sign-off `bench` and goals |
| latency | at most 10 cycles west to east | 9 | sign-off `bench` and goals |
| placed cells | about 105,000 | 100,845 (4 x 19,319 + 23,569), -4.0% | `check-cells` |
| routed cells | | 114,979 (4 x 22,119 + 26,503) | `check-cells` |
| SRAMs | 4 x `WAYS` + 2 | 34 | `check-cells` |
| bank utilization | 52% | 51.1% at placement | `bank-check` on the layout of r1 |
| bank die area | at most 19,000 um² | 18,251 um² (171.92 x 106.16 um) | sign-off goals |
| slice die area | at most 135,000 um² | 127,460 um² (504.90 x 252.45 um) | sign-off goals |
| plain channels | at most 12 um | 10.8 um | `slice-check` on the layout of r1 |
| IR drop | 0.5% bank, 2.5% top | bank 0.40% (VDD), 0.38% (VSS); top 2.23% (VDD), 2.39% (VSS) | sign-off `ir` |
| power on the workload | | bank 55.49 mW, slice 241.93 mW with the SRAMs' stated loads | sign-off `power` |
| SLVT share | at most 32% | worst bank 13.4%, slice 11.7% | `check-slvt` |
| spares | one of each type within 20 um | bank worst 19.5 um, top worst 17.4 um; ties cut above M1 | `check-spares` |
| layers | bank to M6, top to M7, M8 and M9 power | as limited | sign-off `routing` |
| B0 gates per change | at most 30 | notice hold 17, bank flag 30 | `b0-gates` |
| B0 cells added, removed, moved, resized | 0 | 0 at both levels | B0 sign-off goals |
| B0 timing | 1.111 ns | bank setup +29.3 ps, hold +1.7 ps; top setup +37.3 ps, hold +8.7 ps | B0 sign-off `slack` |

RTL freeze is declared at commit fd1abe4, the last change to `rtl/` (the
notice head's search results kept as nets for the respin; function
unchanged). Outlines at the freeze (utilization is the project's own figure:
standard-cell area at placement over core area less SRAM and bank area):

| level | die (um) | die area (um²) | core area (um²) | utilization |
|---|---|---|---|---|
| `sf_bank` | 171.92 x 106.16 | 18,251 | 17,643 | 51.1% at placement |
| `sf_slice` | 504.90 x 252.45 | 127,460 | 125,830 | top's own cells only |

## Status

Closed:

- `sf_bank` A0: SIGNOFF PASS in run r1 (and in its earlier runs b20 and b21
  on the same layout). Its DRC passes on four further sampled window sets
  (seeds 11 to 14, run b20).
- `sf_slice` A0: SIGNOFF PASS in run r1, with the same figures as its
  earlier run s17 on the same layout. Its DRC passes on four further
  sampled window sets (seeds 11 to 14, on the layout of r1;
  `runs/drc_seeds.rst`).
- A0 under the release bars (`signoff run ... --release`, nothing may be
  open) on the layouts of r1, run from the working checkout so that the
  lock item compares the locked limits: SIGNOFF PASS at both levels (bank
  29 checks, top 30; `runs/release_1_0.rst`).
- Own checks on the A0 layouts (`make own-checks`, all passing in runs r1
  and r2): placed and routed cell counts and 34 SRAMs, SLVT share, spare
  coverage with ties cut above M1 and spare flops on ungated leaves in base
  chains, clock skew, four-state start and scan shift through all 24 chains
  of the slice; flat timing across both levels at SS and FF
  (`make slice-flat-timing`, in r1 and r2). Each own check fails on its bad
  input (`make own-checks-bad`, all ten cases passing on the layouts of r1
  after commit b4df548, which gave the skew case's clock-tree DEF a rule
  that works on a clean build). The floorplan checks (`make bank-check
  slice-check`) pass on the same layouts.
- Respin B0 as a design: the RTL and bench patches in `eco/` pass the B0
  bench, and the B0 bench fails on A0's RTL as it must; each level's spare
  rewiring adds, removes, moves and resizes no cell, the equivalence tool
  proves each B0 level equal to B0's RTL (the top with the banks as boxes),
  and the layer XOR finds every layer through M1 identical to A0 at both
  levels (`make b0-checks`, all passing in run r1).
- Hand-off of A0 and B0 (`make handoff HANDOFF_REVISIONS="a0 b0"` in run r1):
  GDS, LEF, Liberty and SPEF per corner, netlists with and without physical
  cells, SDC per mode and a manifest; `doc/integration.rst` is written for
  chip integration and lists what is not signed off.
- Spare map (`doc/spare_map.rst`, generated by `make spare-map` from the A0
  layouts of run r1, with the spares that B0 uses).
- Specification, interface and design review (`doc/`); testbench of twelve
  runs with a reference model; mutants pass in sign-off at both levels.

Open (see `signoff/pending`):

- B0 is SIGNOFF OPEN at both levels, not signed off. The sign-off's frozen
  check counts each new V1 via from a rewired spare's M1 pin to M2 as an M1
  change (83 at the bank, 81 at the top), so no metal-only change can pass
  it on this kit; this stands as a `tool:` row, and the project's layer XOR
  stands in for that item. The B0 top's levels item is open because the B0
  bank's run is OPEN.
- Global routing ends over the adjusted capacity at both levels (bank 69,
  top 222 tracks after repair), with no edge short of raw tracks and no
  router violation after detailed routing.
- The bank's B0 flag uses 30 gates, the limit, since the bank does not keep
  its count saturation net through layout.
- SRAM timing and power are estimates: the kit's SRAMs have a typical view
  only, which serves every corner.
- DRC is sampled: the deck runs on windows drawn by seed (five draws a
  level so far: the sign-off's and seeds 11 to 14), so part of each layout
  was never checked, and markers in the rules that the kit's own blocks
  break too are not judged (18,708 at the bank and 274,558 at the top in
  run r1) and were not read one by one.

## Building

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, KLayout's Python module, and the synthesis,
layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps
each runs. Nothing else is installed by the build.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | function sign-off of both levels (lock, design, bench, mutants), the bank flow through detailed placement with its setup, legality and supply checks, equivalence of the placed netlist with the RTL, the floorplan check and its bad case, and the early sign-off of both levels |
| `make lint` | Verilator lint of the RTL |
| `make model` | the protocol model check (needs `rumur`; outside CI) |
| `make bank-place`, `make slice-place` | each level through detailed placement |
| `make signoff` | the release run: both levels from RTL to GDS at eight threads, the bank's whole sign-off, then the top's side by side with B0 (the bank's rewiring and whole run, then the top's), flat timing, the own checks, the respin's checks and the hand-off of A0 and B0; 84 minutes on 15 cores in runs r1 and r2 |
| `make own-checks`, `make own-checks-bad` | the project's own layout checks, and each on its bad input |
| `make b0-bench` | the respin's RTL and bench, patched from `eco/` into the build folder |
| `make b0-checks` | the respin's checks: gates per change, B0's bench on A0, layer XOR, equivalence of both B0 levels, with their bad cases |
| `make handoff` | hand-off views of A0 (`HANDOFF_REVISIONS="a0 b0"` adds B0) |
| `make spare-map` | regenerates `doc/spare_map.rst` from the A0 layouts |

`build/` holds every product and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the SRAMs and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the protocol |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | layout settings and hooks of each level, and the hand-off |
| `eco/` | the respin B0: RTL and bench patches, spare rewiring of each level |
| `checks/` | the project's own checks and the spare map generator |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration, design review, spare map, model check |
| `runs/` | the run table and records |
| `tests/` | inputs that the project's checks use |
