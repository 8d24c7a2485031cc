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
at SS, 0.63 V, 100 C. Release 1.1 is commit c15444d. Its figures come from
run r4, `make signoff SIGNOFF_ARGS=--record` on a clean clone of c15444d
with the locked limits beside it, on a replaced machine with sign-off 1.6d.
Every figure that the sign-off records came out equal to run r3's (commit
369d163, exit 0): r4 rewrote `runs/signoff.csv` byte for byte. In r4 four
top sign-offs ran at once, and the kernel killed a routing-check process of
B0's 1 GHz top run for want of memory, so that run failed and `make
signoff` stopped (exit 2) after A0's top runs. B0's 1 GHz top run then ran
again alone in the same clone, and the rest of the sequence (flat timing,
own checks, the respin's checks, the hand-off) ran by hand there, in the
order of the make rule. Commit 18c1297 starts B0's top runs only after
A0's; that order has not yet been run whole. The other commits after
c15444d change documents, records and the pending list's wording only
(`runs/release_1_1.rst`). Releases are named by their commit, and no tag is
claimed. Release 1.0 is commit 874b89c (runs r1, r2).

| level | revision | 900 MHz, 1.111 ns (run r4) | 1 GHz, 1.000 ns (run r4) |
|---|---|---|---|
| `sf_bank` | A0 | **SIGNOFF PASS** (setup +138.5 ps, hold +14.5 ps) | SIGNOFF OPEN: bench rows (setup +74.6 ps, hold +14.5 ps) |
| `sf_slice` | A0 | **SIGNOFF PASS** (setup +214.6 ps, hold +9.9 ps) | SIGNOFF OPEN: bench rows, levels (setup +103.6 ps, hold +9.9 ps) |
| `sf_bank` | B0 | SIGNOFF OPEN: frozen M1 (tool row) (setup +139.8 ps, hold +14.3 ps) | SIGNOFF OPEN: frozen M1, bench rows (setup +74.6 ps, hold +14.3 ps) |
| `sf_slice` | B0 | SIGNOFF OPEN: frozen M1, levels (setup +161.6 ps, hold +9.9 ps) | SIGNOFF OPEN: frozen M1, bench rows, levels (setup +50.6 ps, hold +9.9 ps) |

At 900 MHz A0 is signed off at both levels. At 1 GHz every check of
timing, power, drop, DRC, LVS, equivalence and the rest passes at both
levels, and the open items are the locked testbench's: its model fails
random seed 2 (a notice may overtake an earlier miss to another region of
its set, which the interface allows), and the sign-off's simulator drops a
ring clock edge in reset_mid (the four-state simulator passes that run,
`make check-bench-1ghz`), so coverage and mutants are not taken at 1 GHz
(`runs/bench_1ghz.rst`). The top's levels item at 1 GHz is open because the
bank's 1 GHz run is OPEN. B0 is open at both grades on the frozen check's M1
item, a tool row of `signoff/pending`.

## Targets

Figures of release 1.1, from run r4 unless another run is named. Sign-off
figures are at the slow corner unless stated. Figures that rest on the
SRAMs' typical-only timing view are estimates. One layout serves both
grades, so only timing, power and drop differ between the columns.

| target | specification | 900 MHz (1.111 ns) | 1 GHz (1.000 ns) | from |
|---|---|---|---|---|
| clock | 1.111 ns or 1.000 ns at SS, 0.63 V, 100 C | bank setup +138.5 ps, hold +14.5 ps; top setup +214.6 ps, hold +9.9 ps; flat across both levels setup +199.4 ps (SS), hold +26.3 ps (SS) and +9.9 ps (FF) | bank setup +74.6 ps, hold +14.5 ps; top setup +103.6 ps, hold +9.9 ps; flat setup +88.4 ps (SS), hold +26.3 ps (SS) and +9.9 ps (FF) | sign-off `slack` of each level; `slice-flat-timing` |
| throughput | 1,000 transfers per 1,000 cycles | 1,000 | 1,000 | sign-off `bench` and goals |
| latency | at most 10 cycles west to east | 9 | 9 | sign-off `bench` and goals |
| placed cells | about 105,000 | 102,163 (4 x 19,528 + 24,051), -2.7% | same layout | `check-cells` |
| routed cells | | 134,441 (4 x 26,640 + 27,881) | same layout | `check-cells` |
| SRAMs | 4 x `WAYS` + 2 | 34 | 34 | `check-cells` |
| bank utilization | 52% | 51.8% at placement | same layout | `bank-check` on the placed layout of r4 |
| plain channels | at most 12 um | 10.82 um, no rows or cells | same layout | `slice-check` on the placed layout of r4 |
| bank die area | at most 19,000 um² | 18,251 um² (171.92 x 106.16 um) | same | sign-off goals |
| slice die area | at most 135,000 um² | 127,462 um² (504.90 x 252.45 um) | same | sign-off goals |
| IR drop | 0.5% bank, 2.5% top | bank 0.35% (VDD), 0.39% (VSS); top 2.22% (VDD), 2.06% (VSS) | bank 0.38% (VDD), 0.43% (VSS); top 2.38% (VDD), 2.21% (VSS) | sign-off `ir` |
| power on the workload | | bank 55.58 mW, slice 242.5 mW | bank 58.07 mW, slice 254.2 mW | sign-off `power` (typical corner, SRAM loads as stated) |
| SLVT share | at most 32% | worst bank 22.4%, top 9.2%, slice 19.6% | same layout | `check-slvt` |
| spares | one of each type within 20 um | every type within 20 um (bank worst 19.48 um, top worst 17.70 um); ties cut above M1 | same layout | `check-spares` |
| layers | bank to M6, top to M7, M8 and M9 power | as limited | as limited | sign-off `routing` |
| global-route overflow | zero, or three attempts | bank 68, top 28 tracks over adjusted capacity, none short of raw tracks (open) | same layout | the router's global route |
| B0 gates per change | at most 30 | notice hold 17, bank flag 4 (the bank keeps `count_saturating` through its layout) | same | `b0-gates` |
| B0 cells added, removed, moved, resized | 0 | 0 at both levels | 0 | B0 sign-off goals |
| B0 timing | | bank setup +139.8 ps, hold +14.3 ps; top setup +161.6 ps, hold +9.9 ps | bank setup +74.6 ps, hold +14.3 ps; top setup +50.6 ps, hold +9.9 ps | B0 sign-off `slack` |

RTL freeze is declared at commit 51d87e6, the last change to `rtl/` (the
request head's search results kept as nets for the respin; function
unchanged).

## Status

Closed:

- `sf_bank` and `sf_slice` A0 at 900 MHz: SIGNOFF PASS in runs r3 and r4.
- A0 at 1 GHz: every check passes but the locked bench's listed runs and
  what follows from them (coverage, mutants, gate-level runs of the same
  cases, the top's levels item); flat timing at 1.000 ns meets setup and
  hold across both levels (`make slice-flat-timing`, run r4).
- Own checks on the A0 layouts (`make own-checks` in run r4): placed and
  routed cell counts and 34 SRAMs, SLVT share, spare coverage, clock skew,
  four-state start, scan shift through all 24 chains, and the 1 GHz
  reset_mid run in the four-state simulator; each fails on its bad input
  (`make own-checks-bad`, run after r4 in its clone), flat timing at a 700 ps
  period among them. The floorplan checks (`make bank-check slice-check`:
  utilization, arrays, keep-outs, channels, ports, layers, scan chains,
  spares) pass on r4's placed layouts.
- Respin B0 as a design at both grades: the bench patch passes at 1.111 ns
  and the B0 bench fails on A0's RTL as it must; each level's rewiring adds,
  removes, moves and resizes no cell; the equivalence tool proves each B0
  level equal to B0's RTL; the layer XOR finds every layer through M1
  identical to A0 (`make b0-checks`, run r4).
- Hand-off of A0 and B0: GDS, LEF, Liberty and SPEF per corner, netlists,
  and SDC of each mode at each grade (`make handoff HANDOFF_REVISIONS="a0
  b0"`, run r4); `doc/integration.rst` gives the figures of each grade.
- Specification section Speed grades: the port budgets at 1.0 ns, the
  bank crossings' outside share checked in flat timing, power and drop at
  1 GHz and what limits the clock.
- CI (`.ci/run`) passes on a clean clone of c15444d on the machine of run
  r4 (14 minutes), and release 1.0's commit 874b89c still passes its own
  `.ci/run` there.

Open (see `signoff/pending`):

- At 1 GHz the locked testbench's model fails random seed 2, a fault of the
  bench; the RTL's pLRU replays correctly (`runs/bench_1ghz.rst`). The
  testbench is locked, so the run stays a listed miss.
- At 1 GHz the sign-off's simulator drops a ring clock edge in reset_mid
  (a `tool:` row); the four-state simulator runs it to BENCH PASS. Coverage
  and mutants at 1 GHz are therefore not taken (`tool:` rows); at 900 MHz
  they pass.
- B0 is SIGNOFF OPEN at both levels and grades: the frozen check counts each
  VIA12 that B0 adds or moves as an M1 change (9 at the bank, 86 at the top in run r4); a `tool:` row, with
  the layer XOR standing in. A trial with a VIA12 and M2 stub on every spare
  pin of A0 took release 1.0's bank from 83 to 2 changes but failed on the
  top, and is not in the flow (`runs/b0_frozen_stubs.rst`). The B0 top's
  levels item follows the B0 bank's OPEN run.
- Global routing ends over the adjusted capacity at both levels (bank 68,
  top 28 tracks), after three attempts at each level, with no edge short of
  raw tracks and no router violation after detailed routing
  (`runs/sf_bank_1ghz.rst`, `runs/slice_grid_overflow.rst`).
- SRAM timing and power are estimates: the kit's SRAMs have a typical view
  only, which serves every corner.
- DRC is sampled: the deck runs on windows drawn by seed, so part of each
  layout was never checked, and markers in the rules that the kit's own
  blocks break too are not judged (19,426 at the bank and 273,280 at the top in run r4) and were not read one by one.

## Release 1.0 (previous)

Release 1.0 is commit 874b89c, signed off at 1.111 ns only: A0 SIGNOFF
PASS at both levels, B0 SIGNOFF OPEN on the frozen check's M1 item (and the
B0 top's levels item), in runs r1 and r2 (`runs/release_1_0.rst`). Its
figures, such as bank setup +98.4 ps and top setup +127.6 ps, describe that
commit's layouts, which release 1.1 replaced.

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
| `make signoff` | the release run: both levels from RTL to GDS at eight threads, the bank's whole sign-off at each grade beside the top's layout, then the top's at each grade side by side with B0's bank and top rewiring, then B0's top at each grade, flat timing at both grades, the own checks, the respin's checks and the hand-off of A0 and B0; about five hours on 15 cores (an estimate from the stage times of run r4, which ran in an older order: r3 took 4.5 hours) |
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
