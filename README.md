# Fuchu-SF region snoop filter slice

`sf_slice` is one mesh stop of a 128-core server processor. For every 512 B
region that maps to it, it tracks which of the 64 dual-core clusters may hold
lines of the region, answers each request with the clusters to snoop, counts
lines through eviction notices, and back-invalidates the regions it has to
evict. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C): a top level around four copies of one hardened bank partition,
`sf_bank`, each with `WAYS` = 6 tag SRAMs (256x128), and a victim store of two
128x64 register files.

![placed slice](doc/images/sf_slice_placed.png)

The picture is the placed top (`make slice-place slice-picture`), with the
four banks in two rows about the west-east spine.

## Targets

Figures come from the runs named in the last column. The bank's sign-off
figures are those of its recorded run (`runs/sf_bank_signoff_pass.rst`), the
top's of its whole run on the layout of commit `42932d0` (`runs/sf_slice_signoff_2.rst`), and the cell, SLVT, skew and spare
figures of `make own-checks` on the same layouts. They are at the slow corner
unless stated. Figures that rest on the SRAMs' typical-only timing view are
estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.111 ns at SS, 0.63 V, 100 C | bank setup +77 ps, hold +3 ps (FF); top slack met in both modes at SS, TT and FF; flat across both levels +77 ps setup (SS), +0.6 ps hold (FF) | sign-off `slack` of each level, `slice-flat-timing` |
| throughput | 1,000 transfers per 1,000 cycles | 1,000 | `test=workload` |
| latency | at most 10 cycles west to east | 9 | `test=latency` |
| placed cells | about 105,000 | 134,579 (4 x 21,200 + 49,779), +28% | `check-cells` on the routed layouts |
| SRAMs | 4 x `WAYS` + 2 | 26 (`WAYS` = 6) | `runs/way_count.rst` |
| bank utilization | 52% | 52.3% at placement | `bank-check` |
| bank outline | from its contents | 129.5 x 108.2 um | bank floorplan |
| slice outline | about 2:1 | 513.0 x 256.5 um | top floorplan |
| plain channels | at most 12 um | 10.8 um | `slice-check` |
| SLVT share | at most 32% | top 1.9%, slice 1.4% | `check-slvt` on the routed layouts |
| spares | one of each type within 20 um | worst 19.4 um (bank), 18.8 um (top) | `check-spares` |
| clock skew at registers | | bank 69 ps, top 43 ps (insertion 205 and 516 ps mean at SS) | `check-skew` |
| IR drop | 0.5% bank, 2.5% top | bank 0.41%, top 2.32% (fed from M9 bump sites, banks at their own run's power) | sign-off `ir` |
| power on the workload | | bank 42.0 mW, slice 189.1 mW with the SRAMs' stated loads | sign-off `power` |
| layers | bank to M6, top to M7, M8 and M9 power | as limited | sign-off `routing` |

## Status

Both levels run from RTL to a routed, merged GDS with `make`, and the
sign-off command has run on each. The design is **not signed off**: the
bank partition has reached SIGNOFF PASS, the top has not, and
`signoff/pending` lists every miss with its figure and cause. RTL freeze is declared at commit `2298ef6`
(the last change to `rtl/`).

Outlines at the RTL freeze, from the routed layouts (utilization is the
project's own figure: standard-cell area over core area less SRAM and bank
area):

| level | die (um) | die area (um²) | core (um) | core area (um²) | utilization |
|---|---|---|---|---|---|
| `sf_bank` | 129.48 x 108.16 | 14,005 | 127.28 x 105.84 | 13,471 | 52.3% at placement, 58.0% routed |
| `sf_slice` | 513.00 x 256.50 | 131,585 | 510.84 x 254.34 | 129,927 | 5.9% at placement |

Closed:

- Specification, interface and design review (`doc/`), with the protocol
  model check (`make model`, nine cases, under a minute each).
- RTL of both levels at `WAYS` = 6, chosen by the sizing rule
  (`runs/way_count.rst`).
- Testbench of twelve runs with a reference model that predicts every
  victim: all pass in Verilator and in the four-state simulator; coverage
  over 90% of lines and branches; mutants 26 of 30 and 18 of 20 in control.
- Bank partition: SIGNOFF PASS (`runs/sf_bank_signoff_pass.rst`):
  placement at 52.3%, clock tree, routing with no router violation, views
  for the top, every timing, layout, DRC, LVS, IR and function check.
- Top: routed and merged with the banks' GDS; flat timing across both levels
  (+77 ps setup at SS, +0.6 ps hold at FF).
- Own checks: SLVT share, spare coverage, placed cell count, clock skew, a
  four-state run of the control outputs after reset, and a scan shift through
  all 24 chains (`make own-checks`).

Open:

- See `signoff/pending` for each sign-off item that is not met.
- `sf_slice` ends in SIGNOFF FAIL: 25 checks pass, and DRC finds 16 markers
  on M6 and V7 at x = 432 um, on the power grid's V6 via arrays over the
  victim store's west edge, whose M6 pads are taller than the deck allows. Power (189.1 mW), IR drop (2.32%) and levels errored in the whole run
  because the bank's report was being rewritten at the time, and passed when
  run alone on the same layout.
- Placed cells are 134,579 against the target of about 105,000, although
  `WAYS` is at its least. The top's own logic is twice the plan's estimate,
  the 2:1 outline gives it 8,500 taps, and repair after global routing adds
  about 8,000 buffers on the top's nets into and over the banks.
- The equivalence tool could not prove the top's routed netlist (no answer,
  exit 2); sign-off's own `equiv` and `rtl` checks passed on it.
- The respin B0 (ECO scripts, spare map, layer XOR) is not started.
- Hand-off views are built by `make bank-views` for the bank; there is no
  single hand-off target yet.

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
