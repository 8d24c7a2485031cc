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

The routed top of revision A0 on the main branch, from the layout of run r8
(`make slice-routed-image`; r7's layout, and its picture, are the same; run
r9 builds the layout from the same RTL and scripts and every figure read
equals r8's, but the picture was not drawn again from it): four
banks in two rows about the west-east spine, the ingress, table and dispatch
in the west region, and the sequencer with the victim store in the east
region. `doc/images` also holds the placed top and the placed and routed bank.

## Main branch (after release 1.2)

The main branch carries three changes that release 1.2 lacks: the ring node
keeps its packet framing across its own reset (705b45c, a fault found after
the RTL freeze; `runs/ring_reset_framing.rst`), the top's flow gives the
core inputs 10 ps of hold margin (250fc6a), and B0's notice hold puts each
dependence choice on its bit's reserve AO22, which drives A0's gate of that
bit, so that the gate buffers the choice to its loads (0cd0ce5;
*Specification*, Respin B0). Its testbench also counts the response slots
(2c2267f, `runs/bench_response_slots.rst`). Run r9, `make signoff
SIGNOFF_ARGS=--record SIGNOFF_SIDE_JOBS=6` on a clean clone of 2c2267f with
the locked limits beside it (sign-off 1.6d), ran whole from 22:10 to 02:15
and ended with exit 0: both levels from RTL to GDS, every sign-off of A0
and B0 at both grades, flat timing, the own checks, the respin's checks and
the hand-off of both revisions; `make own-checks-bad` and the floorplan
checks passed after it in the same clone (`runs/run_r9.rst`). Run r8 on
5312773, the same RTL and scripts with the bench before the slot count,
gave the same figures (`runs/run_r8.rst`). The figures in this section and
under Targets come from r9. The main branch is not named a release here.

| level | revision | 900 MHz, 1.111 ns (run r9) | 1 GHz, 1.000 ns (run r9) |
|---|---|---|---|
| `sf_bank` | A0 | **SIGNOFF PASS** (setup +139.1 ps, hold +12.9 ps) | SIGNOFF OPEN: reset_mid rows (setup +74.6 ps, hold +12.9 ps) |
| `sf_slice` | A0 | **SIGNOFF PASS** (setup +195.4 ps, hold +8.9 ps) | SIGNOFF OPEN: reset_mid rows, levels (setup +84.4 ps, hold +8.9 ps) |
| `sf_bank` | B0 | **SIGNOFF PASS** (setup +140.7 ps, hold +12.9 ps) | SIGNOFF OPEN: reset_mid rows (setup +74.6 ps, hold +12.9 ps) |
| `sf_slice` | B0 | **SIGNOFF PASS** (setup +171.0 ps, hold +8.9 ps) | SIGNOFF OPEN: reset_mid rows, levels (setup +60.0 ps, hold +8.9 ps) |

At 900 MHz both revisions are signed off at both levels. At 1 GHz every
check but the bench's reset_mid and what follows from it passes at every
level and revision: in reset_mid at 1.0 ns the sign-off's simulator drops a
ring clock edge, which `tests/cases/ring_edge_lost.sv` reproduces in 43
lines (`make check-ring-edge`, run again before r9: one of six edges lost
there, none in the other two simulators) and which the four-state
simulator does not (`make check-bench-1ghz`). Coverage and mutants at 1 GHz,
the gate-level runs of reset_mid and the top's levels item follow from it
(`tool:` rows, `runs/bench_1ghz.rst`). No 1 GHz verdict is SIGNOFF PASS
while those rows stand. Flat timing across both levels passes at both
grades (hold +8.9 ps at FF, setup +195.4 and +84.4 ps at SS).

## Release 1.2 (current release)

Release 1.2 is commit 6fa8d9a, and its figures here come from run r6, `make
signoff SIGNOFF_ARGS=--record` on a clean clone of 6fa8d9a with the locked
limits beside it (sign-off 1.6d), in the order of commit 18c1297, from 06:53
to 11:37, where make stopped (exit 2) on the project's flat hold check;
the rest of the rule ran by hand in the same clone (`runs/release_1_2.rst`). Release 1.2 gives every spare pin its own
via and M2 stub before A0's detailed routing and routes B0's touched nets
with every other wire held, so B0 changes no M1 shape; its testbench model
accepts both orders of a miss and a later notice to another region of its
set, as the interface allows; and A0's top keeps the fast OR and a strong
reserve buffer that B0's notice wait needs at 1 GHz. The A0 layouts are new,
and B0 is made from them. The first whole run of release 1.2, r5 on commit
3859d6f, failed on B0's top setup (`runs/release_1_2_r5.rst`,
`runs/b0_wait_timing.rst`). Releases are named by their commit, and no tag
is claimed. Release 1.1 is commit c15444d (runs r3, r4) and release 1.0 is
commit 874b89c (runs r1, r2).

| level | revision | 900 MHz, 1.111 ns (run r6) | 1 GHz, 1.000 ns (run r6) |
|---|---|---|---|
| `sf_bank` | A0 | **SIGNOFF PASS** (setup +139.1 ps, hold +12.9 ps) | SIGNOFF OPEN: reset_mid rows (setup +74.6 ps, hold +12.9 ps) |
| `sf_slice` | A0 | **SIGNOFF PASS** (setup +188.5 ps, hold +6.4 ps) | SIGNOFF OPEN: reset_mid rows, levels (setup +77.5 ps, hold +6.4 ps) |
| `sf_bank` | B0 | **SIGNOFF PASS** (setup +140.7 ps, hold +12.9 ps) | SIGNOFF OPEN: reset_mid rows (setup +74.6 ps, hold +12.9 ps) |
| `sf_slice` | B0 | **SIGNOFF PASS** (setup +133.6 ps, hold +6.4 ps) | SIGNOFF OPEN: reset_mid rows, levels (setup +22.6 ps, hold +6.4 ps) |

At 900 MHz both revisions are signed off at both levels. B0's frozen item
passes in all four B0 runs (no M1 change), where release 1.1 counted 9 at
the bank and 86 at the top. At 1 GHz the open items are the reset_mid
`tool:` rows, as on the main branch.

Beside sign-off, the project's flat timing of both levels at once misses
hold at the fast corner by 1.5 ps on one top input in release 1.2's layouts
(both revisions and grades), which stopped the release run; the own
checks, the respin's checks and the hand-off then passed by hand. Release
1.2 also carries the ring node's framing fault across a ring reset, which
the main branch mends (above).

## Targets

Figures of the main branch at 2c2267f, from run r9; release 1.2's are in
`runs/release_1_2.rst`. Sign-off figures are at the slow corner unless
stated. Figures that rest on the SRAMs' typical-only timing view are
estimates. One layout serves both grades, so only timing, power and drop
differ between the columns.

| target | specification | 900 MHz (1.111 ns) | 1 GHz (1.000 ns) | from |
|---|---|---|---|---|
| clock | 1.111 ns or 1.000 ns at SS, 0.63 V, 100 C | bank setup +139.1 ps, hold +12.9 ps; top setup +195.4 ps, hold +8.9 ps; flat across both levels setup +195.4 ps (SS), hold +23.6 ps (SS) and +8.9 ps (FF) | bank setup +74.6 ps, hold +12.9 ps; top setup +84.4 ps, hold +8.9 ps; flat setup +84.4 ps (SS), hold +23.6 ps (SS) and +8.9 ps (FF) | sign-off `slack` of each level; `slice-flat-timing` |
| throughput | 1,000 transfers per 1,000 cycles | 1,000 | 1,000 | sign-off `bench` and goals |
| latency | at most 10 cycles west to east | 9 | 9 | sign-off `bench` and goals |
| placed cells | about 105,000 | 102,135 (4 x 19,528 + 24,023), -2.7% | same layout | `check-cells` |
| routed cells | | 134,152 (4 x 26,640 + 27,592) | same layout | `check-cells` |
| SRAMs | 4 x `WAYS` + 2 | 34 | 34 | `check-cells` |
| bank utilization | 52% | 51.8% at placement (`make bank-check` on r9's layout) | same layout | `bank-check` |
| plain channels | at most 12 um | 10.82 um, no rows or cells (`make slice-check` on r9's layout) | same layout | `slice-check` |
| bank die area | at most 19,000 um² | 18,251 um² (171.92 x 106.16 um) | same | sign-off goals |
| slice die area | at most 135,000 um² | 127,462 um² (504.90 x 252.45 um) | same | sign-off goals |
| IR drop | 0.5% bank, 2.5% top | bank 0.39%, top 2.22% (worst rail) | bank 0.43%, top 2.38% (worst rail) | sign-off `ir` |
| power on the workload | | bank 55.58 mW, slice 242.3 mW | bank 58.07 mW, slice 254.0 mW | sign-off `power` (typical corner, SRAM loads as stated) |
| SLVT share | at most 32% | worst bank 22.4%, top 9.5%, slice 19.7% | same layout | `check-slvt` |
| spares | one of each type within 20 um; a metal-only change | every type within 20 um (bank worst 19.48 um, top worst 17.56 um); every tied or open spare pin on its own via and stub (bank 1,584, top 2,792, tie outputs besides) | same layout | `check-spares` |
| layers | bank to M6, top to M7, M8 and M9 power | as limited | as limited | sign-off `routing` |
| global-route overflow | zero, or three attempts | bank 68, top 22 tracks over adjusted capacity after the first global route (47 and 21 after the flow's repairs), none short of raw tracks (open) | same layout | the router's global route |
| B0 gates per change | at most 30 | notice hold 19, bank flag 4 | same | `b0-gates` |
| B0 frozen layers | through M1 as A0 | 0 changes at both levels | 0 | B0 sign-off `frozen` |
| B0 timing | | bank setup +140.7 ps; top +171.1 ps | bank setup +74.6 ps; top +60.0 ps | B0 sign-off `slack` |

RTL freeze is declared at commit 51d87e6 (the request head's search results
kept as nets for the respin; function unchanged). The one change to `rtl/`
since then is the ring node's framing across its own reset (705b45c), a
fault found after the freeze; CI takes coverage at both levels from the
freeze on.

## Status

Closed:

- Main branch at 2c2267f: `sf_bank` and `sf_slice`, A0 and B0, at 900 MHz:
  SIGNOFF PASS in run r9, one whole `make signoff` with exit 0, B0's frozen
  item included; flat timing passes at both grades (hold +8.9 ps at FF),
  and so do the own checks, the respin's checks and the hand-off of A0 and
  B0 (28 files each) inside the run, and `make own-checks-bad` after it.
- The ring node keeps its packet framing across its own reset, and the
  bench's `reset_min` sweeps ring resets through a back-to-back stream,
  which fails on the node before the fix (`runs/ring_reset_framing.rst`).
- B0's notice hold on the new A0: each of the sixteen dependence choices
  sits on its bit's reserve AO22 and drives both inputs of A0's AND2 of the
  bit, which buffers it to the bit's sixteen loads about 50 um away (19
  cells of 30). B0's top meets 900 MHz by 171.1 ps and 1 GHz by 60.0 ps with
  no electrical miss, and is proved equal to B0's RTL (`runs/run_r7.rst`,
  trials t8 to t10; `runs/run_r8.rst`).
- At 1 GHz every check of timing, power, drop, DRC, LVS, equivalence and
  the frozen layers passes at both levels and revisions in runs r8 and r9.
- Release 1.2 (6fa8d9a): A0 and B0 at 900 MHz, SIGNOFF PASS at both levels
  in run r6.
- B0's frozen item at both levels and grades: every spare pin leaves
  through its own via and stub in A0, B0 reaches each pin through A0's via
  and holds every other wire, and the check finds no M1 change
  (`runs/b0_frozen_stubs.rst`). The spares check judges every tied or open
  spare pin's via and stub at both levels and fails on a layout with one
  stub missing.
- The testbench's order fault: the model accepts a miss and a later notice
  in either order and still fails a slice that fills a way no order allows
  (`make bench-seeds-bad`); 120 random seeds pass at 1.111 ns, and at
  1.0 ns all but seven that stay under the run's own floor of ten
  evictions; mutants and coverage pass at 900 MHz (`runs/bench_order.rst`).
- The response slot count: the races run requires exactly 12 requests to
  leave the request channel while every response is held, and fails on
  dispatch with 11 slots and with 13
  (`runs/bench_response_slots.rst`); run r9 signs off with it.
- The lost ring edge: a 43-line case shows it in the sign-off's simulator
  and in no other (`make check-ring-edge`, `runs/bench_1ghz.rst`).
- CI (`.ci/run`, with coverage at both levels) passes on a clean clone of
  2c2267f (the response slot test) in 15 minutes with an empty HOME, and
  passed on 5312773 in 13 minutes with an empty HOME, beside the first minutes of run
  r8 on the same machine, and on 982c501 (r8's record) in 12 minutes; it passed on 110057b (12 minutes) and 1871ee0 (13)
  before, and release 1.1's commit c15444d still passes its own `.ci/run`
  (14 minutes, run before release 1.2).

Open (see `signoff/pending`):

- At 1 GHz the sign-off's simulator drops a ring clock edge in reset_mid
  (a `tool:` row with a committed case, the same failure in every 1 GHz run
  of r6 to r9); the four-state simulator runs it to BENCH PASS.
  Coverage and mutants at 1 GHz are therefore not taken (`tool:` rows); at
  900 MHz they pass.
- The ring reset needs 40 ns from power-up, where the node's reset
  synchronizer starts unknown, against 30 ns in operation (*Slice
  interface*, Resets).
- Seven random seeds make too few evictions at 1.0 ns for the random run's
  own floor (`make bench-seeds`, a row of its own).
- Global routing ends over the adjusted capacity at both levels (bank 68,
  top 22 tracks in r8), after three attempts at each level on release 1.1's
  layouts, with no edge short of raw tracks and no router violation after
  detailed routing (`runs/sf_bank_1ghz.rst`, `runs/slice_grid_overflow.rst`).
- SRAM timing and power are estimates: the kit's SRAMs have a typical view
  only, which serves every corner.
- DRC is sampled: the deck runs on windows drawn by seed (in r8, 40 of the
  bank's 198 and 266 of the top's 1,326), so part of each layout was never
  checked, and markers in the rules that the kit's own blocks break too are
  not judged (19,457 at the bank and 276,262 at the top in run r8) and were
  not read one by one.
- Release 1.2 lacks the ring node's framing fix, and its flat timing misses
  hold at the fast corner by 1.5 ps on one top input path (run r6); the
  main branch mends both, but is not named a release here.

## Releases 1.1 and 1.0 (previous)

Release 1.1 is commit c15444d, signed off at both grades in runs r3 and r4
(`runs/release_1_1.rst`): A0 SIGNOFF PASS at 900 MHz at both levels, OPEN at
1 GHz on the locked testbench's rows, and B0 OPEN on the frozen check's M1
item. Its figures, such as top setup +214.6 ps at 900 MHz, describe that
commit's layouts, which release 1.2 replaced.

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
| `make ci` | function sign-off of both levels (lock, design, bench and coverage, with mutants at the top, drawn over every module), the bank flow through detailed placement with its setup, legality and supply checks, equivalence of the placed netlist with the RTL, the floorplan check and its bad case, and the early sign-off of both levels |
| `make lint` | Verilator lint of the RTL |
| `make model` | the protocol model check (needs `rumur`; outside CI) |
| `make bank-place`, `make slice-place` | each level through detailed placement |
| `make signoff` | the release run: both levels from RTL to GDS at eight threads, the bank's whole sign-off at each grade beside the top's layout, then the top's at each grade side by side with B0's bank and top rewiring, then B0's top at each grade, flat timing at both grades, the own checks, the respin's checks and the hand-off of A0 and B0; with `SIGNOFF_SIDE_JOBS=6` run r8 ran whole in 2 hours 31 minutes on 15 cores, the last 36 minutes of it flat timing, the own checks, the respin's checks and the hand-off; run r9 took 4 hours 5 minutes on the machine of this session |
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
