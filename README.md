# Fuchu-SF region snoop filter slice

`sf_slice` is one mesh stop of a 128-core server processor. For every 512 B
region that maps to it, it tracks which of the 64 dual-core clusters may hold
lines of the region, answers each request with the clusters to snoop, counts
lines through eviction notices, and back-invalidates the regions it has to
evict. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C): a top level around four copies of one hardened bank partition,
`sf_bank`, each with `WAYS` = 8 tag SRAMs (256x128), and a victim store of two
128x64 register files, 34 SRAMs in all and 8,192 tracked regions.

![routed slice](doc/images/sf_slice_routed.png)

The picture is the routed top of the signed-off run s14 (`make
slice-routed-image`): four banks in two rows about the west-east spine, the
ingress, table and dispatch in the west region, and the sequencer with the
victim store in the east region. The routed bank is in
`doc/images/sf_bank_routed.png`.

## Targets

Each figure names the run that made it and the commit of its layout. Sign-off
figures are at the slow corner unless stated. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.111 ns at SS, 0.63 V, 100 C | bank setup +98 ps, hold +2.1 ps (FF); top setup +94 ps, hold +11.8 ps (FF); flat across both levels setup +94 ps (SS), hold +11.8 ps (FF) | sign-off `slack`, bank run b20 (5354d56), top run s14 (e379541); `slice-flat-timing` on the same layouts |
| throughput | 1,000 transfers per 1,000 cycles | 1,000 | sign-off `bench`, runs b20 and s14 |
| latency | at most 10 cycles west to east | 9 | sign-off `bench`, runs b20 and s14 |
| placed cells | about 105,000 | 101,113 (4 x 19,319 + 23,837), -3.7% | `check-cells` on the layouts of runs b20 and s14 |
| routed cells | | 114,852 (4 x 22,119 + 26,376) | `check-cells`, same layouts |
| SRAMs | 4 x `WAYS` + 2 | 34 | `check-cells` |
| bank utilization | 52% | 51.1% at placement | `bank-check`, run b20 |
| bank die area | at most 19,000 um² | 18,251 um² (171.92 x 106.16 um) | sign-off `goals`, run b20 |
| slice die area | at most 135,000 um² | 127,460 um² (504.90 x 252.45 um) | sign-off `goals`, run s14 |
| plain channels | at most 12 um | 10.8 um | `slice-check` |
| IR drop | 0.5% bank, 2.5% top | bank passed; top 2.40% (VSS), 2.23% (VDD) | sign-off `ir`, runs b20 and s14 |
| power on the workload | | bank 55.5 mW, slice 242.1 mW with the SRAMs' stated loads | sign-off `power`, runs b20 and s14 |
| SLVT share | at most 32% | worst bank 13.4% | `check-slvt`, same layouts |
| spares | one of each type within 20 um | met at both levels, ties cut above M1 | `check-spares`, same layouts |
| layers | bank to M6, top to M7, M8 and M9 power | as limited | sign-off `routing` |

## Status

Both levels of revision A0 are **signed off** at eight ways: `sf_bank` with
SIGNOFF PASS in run b20 (layout of commit 5354d56) and `sf_slice` with
SIGNOFF PASS in run s14 (layout of commit e379541, with the bank of b20).
The two whole runs were made one after the other by `make bank-signoff` and
`make slice-signoff`. One `make signoff` from a clean checkout, which does
the same in one call, has not been run yet. RTL freeze is declared again at
commit 8e8974b, the last change to `rtl/` (eight ways, each pin channel
ORing its own pair of ways, and the nets that the respin reads kept through
synthesis).

Outlines at the RTL freeze (utilization is the project's own figure:
standard-cell area at placement over core area less SRAM and bank area):

| level | die (um) | die area (um²) | core area (um²) | utilization |
|---|---|---|---|---|
| `sf_bank` | 171.92 x 106.16 | 18,251 | 17,643 | 51.1% at placement |
| `sf_slice` | 504.90 x 252.45 | 127,460 | 125,830 | top's own cells only |

Closed:

- `sf_bank`: SIGNOFF PASS, run b20 (record "Bank sign-off at eight ways"),
  and its DRC on four further sampled window sets (seeds 11 to 14), all
  passing.
- `sf_slice`: SIGNOFF PASS, run s14 (record "Top sign-off at eight ways"),
  after the victim store's grid, the banks' M7 straps and the tied spare
  outputs' crossing were fixed.
- Specification, interface and design review (`doc/`), with the placed-count
  rule, the eight-way sizes and the rows DR-29 to DR-35 of this closure.
- Testbench of twelve runs with a reference model that predicts every
  victim; mutants pass in sign-off at both levels.
- Own checks (`make own-checks`, all passing on the layouts of b20 and s14):
  placed and routed cell counts and 34 SRAMs, SLVT share, spare coverage with
  ties cut above M1 and spare flops on ungated leaves in base chains, clock
  skew, four-state start, scan shift through all 24 chains of the slice;
  each fails on its bad input (`make own-checks-bad`), as does the layer
  XOR (`check-xor-bad`).
- Top equivalence with the banks as black boxes (`make slice-equiv`,
  `slice-equiv-final`), with a failing bad case.
- Hand-off: `make handoff` writes GDS, LEF, Liberty and SPEF per corner,
  netlists with and without physical cells, SDC per mode and a manifest;
  `doc/integration.rst` is written for chip integration. It has not run on
  the signed-off layouts.
- Spare map (`doc/spare_map.rst`, generated by `make spare-map` from the
  signed-off layouts).
- Respin B0 function: the RTL and bench patches in `eco/` pass the B0 bench,
  and the B0 bench fails on A0 as it must (`make b0-bench`, `b0-bench-bad`).

Open (see `signoff/pending`):

- Global routing ends over the adjusted capacity at both levels (bank 69,
  top about 150 tracks), with no edge short of raw tracks and no router
  violation.
- Respin B0 is not signed off. The bank's spare rewiring was built on the
  signed-off A0 bank (30 spares, none added or moved) and proved equal to
  B0's RTL, with every layer through M1 unchanged by XOR, but its own timing
  reads -1.9 ps of hold, its sign-off has not run on it, and on an earlier
  bank that sign-off failed the frozen check's M1 item on the V1 vias that
  every rewired pin needs (a tool row in the pending list). The top's B0 does not build: layout removes
  A0's unread hook nets (`ntc_any_match`, `count_saturating`), so A0 must
  keep them through layout and time their logic before B0 can be made.
- Release 1.0 is not tagged, and the DRC of the top on further seeds is
  recorded only where its runs ended.

## Building

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and steps. Nothing else is installed by the build.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | function sign-off of both levels (lock, design, bench), the bank flow through detailed placement with its setup, legality and supply checks, equivalence of the placed netlist with the RTL, the floorplan check and its bad case, and the early sign-off of both levels |
| `make lint` | Verilator lint of the RTL |
| `make model` | the protocol model check (needs `rumur`; outside CI) |
| `make bank-place`, `make slice-place` | each level through detailed placement |
| `make signoff` | both levels from RTL to GDS, the bank's whole sign-off, then the top's, flat timing and the own checks |
| `make handoff` | hand-off views of A0 (`HANDOFF_REVISIONS="a0 b0"` adds B0) |
| `make b0-bench` | the respin's RTL and bench, patched from `eco/` into the build folder |

`build/` holds every product and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the SRAMs and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the protocol |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | layout settings and hooks of each level |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, model check |
| `runs/` | the run table and records |
| `tests/` | inputs that the project's checks use |
