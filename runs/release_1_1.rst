Release 1.1 (runs r3 and r4)
============================

Release 1.1 adds the 1 GHz grade: one layout per level, built at 1.000 ns
and signed off at 1.111 ns (900 MHz) and 1.000 ns (1 GHz), for A0 and B0.
Each release run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
with an empty build folder and the locked limits beside the clone, on one
machine of 15 cores, with the layouts at eight threads and B0's rewiring at
four. Releases are named by their commit; no tag is claimed.

What a release run does, in order: the bank's flow from RTL to GDS and its
views, and the 1 GHz design files; then side by side (a) the bank's whole
sign-off at each grade (two runs of four jobs side by side), then B0's bank
(rewiring, synthesis, and its whole sign-off at each grade), and (b) the
top's flow; then side by side (a) the top's whole sign-off at each grade and
(b) B0's top (rewiring, synthesis, and its whole sign-off at each grade);
then flat timing at both grades, the own checks, the respin's checks and
the hand-off of A0 and B0. That is the order of r3 and r4; from commit
18c1297 B0's two top runs follow A0's two instead of going beside them.
With the locked limits beside the clone, the lock item of every sign-off
run compares them, and it passed in every run of r3 and r4.

First attempt (stopped)
-----------------------

The first release attempt, on a clean clone of a commit before 369d163,
stopped in the bank's 1 GHz sign-off: the two make runs that went side by
side checked one content stamp at once, and one of them lost its temporary
file (``mv: cannot stat synth.sum.new``). Commit 369d163 writes every
content stamp and the grade's design files through a temporary file of each
make run (named by its process number). No figure of that attempt is used.

Run r3
------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 369d163, from
10:04 to about 14:30, exit status 0. Its sign-off rows are committed in
``signoff.csv`` (commit a834d76). The pictures in ``doc/images`` and the
spare map were drawn from a working build whose final DEFs had the same MD5
sums as r3's.

Run r4
------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of c15444d (which
differs from 369d163 in documents, records and the pending list only), on a
replaced machine of the same kind with sign-off 1.6d, from 18:42 to 21:50.
It stopped with exit status 2: the four top sign-offs ran at once (A0 and
B0, each grade, four jobs each), and at 20:28 the kernel killed one of the
routing check's processes (``openroad.bin``, 6.5 GB) of B0's 1 GHz top run
for want of memory, so that run ended SIGNOFF FAIL on its routing item
("openroad exited with -9") and the make rule that held it failed once
A0's top runs were done. The run's other seven sign-offs were complete.

By hand, in the same clone and build folder, B0's 1 GHz top sign-off ran
again alone with the same command line (``signoff run
signoff/sf_slice_b0_1ghz.toml -D b0=build/b0 --out
build/b0/signoff/sf_slice_b0_1ghz -j 4 --record``, 21:46 to 23:19, exit 0), and the
rest of the release sequence ran as the rule orders it: ``make
slice-flat-timing``, ``make own-checks``, ``make THREADS=8 b0-checks`` and
``make THREADS=8 handoff HANDOFF_REVISIONS="a0 b0"``. After them ``make
bank-check slice-check`` ran the floorplan checks on the placed layouts.
Commit 18c1297 changes the rule so that B0's top runs start after A0's; no
release run has used that order yet.

The layouts at global route: the bank 68 tracks over adjusted capacity
and the top 28, none short of raw tracks, as in r3. Final DEFs (MD5):
``sf_bank`` b90a6033c1fa8a5cdaea40dba3f6b3d6, ``sf_slice``
8f33ea62afdd1d885a00933e11f4cca0. Every figure that the sign-off records
equals r3's: the run rewrote ``signoff.csv`` byte for byte.

Sign-off
~~~~~~~~

::

   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sf_bank_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN sf_slice_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN sf_bank_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sf_bank_b0_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sf_slice_b0 (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL sf_slice_b0_1ghz (not signed off): 23 passed; failed: routing; open: bench, coverage, mutants, gatesim, frozen, levels; ...
     ERROR routing  5 of 6 items passed: error rules: openroad exited with -9 (killed for want of memory)
   rerun alone:
   SIGNOFF OPEN sf_slice_b0_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, frozen, levels; not applicable: antenna, rebuilt, faults, record
     PASS  routing  6 of 6;  PASS  drc  3 of 3 items passed, 5527 s

.. list-table::
   :header-rows: 1

   * - run
     - setup (SS)
     - hold
     - power
     - worst drop
   * - ``sf_bank``
     - +138.5 ps (req_valid to in_valid)
     - +14.5 ps (FF, shift, scan_in[0])
     - 55.58 mW
     - 0.39% (VSS)
   * - ``sf_bank_1ghz``
     - +74.6 ps (pend_set[5] to clear_set[5])
     - +14.5 ps
     - 58.07 mW
     - 0.43% (VSS)
   * - ``sf_slice``
     - +214.6 ps (victim store's write data)
     - +9.9 ps (FF)
     - 242.5 mW
     - 2.22% (VDD)
   * - ``sf_slice_1ghz``
     - +103.6 ps (the same path)
     - +9.9 ps
     - 254.2 mW
     - 2.38% (VDD)
   * - ``sf_bank_b0``
     - +139.8 ps
     - +14.3 ps
     - 55.58 mW
     - 0.39% (VSS)
   * - ``sf_bank_b0_1ghz``
     - +74.6 ps
     - +14.3 ps
     - 58.07 mW
     - 0.43% (VSS)
   * - ``sf_slice_b0``
     - +161.6 ps (notice slot to the dispatch's credit)
     - +9.9 ps
     - 242.5 mW
     - 2.22% (VDD)
   * - ``sf_slice_b0_1ghz``
     - +50.6 ps (notice slot to the dispatch's credit)
     - +9.9 ps
     - 254.2 mW
     - 2.38% (VDD)

At 1 GHz the open items are the bench rows of ``pending`` (random seed 2,
a fault of the locked bench's model; reset_mid, the sign-off's simulator),
the coverage and mutant checks that need reset_mid, and the gate-level runs
of both cases; the top's levels item follows the bank's OPEN run. The
frozen check's M1 item reads 9 changes at the bank (release 1.0: 83), one
for each net that B0 routes again, and 86 at the top (release 1.0: 81).
Tried again with sign-off 1.6d, the ``tool:`` rows stand as they were.

Own checks, respin checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   flat SS period 1111 setup 199.4 tns 0.0 hold 26.3
   flat FF period 1111 setup 396.6 tns 0.0 hold 9.9
   flat SS period 1000 setup 88.4 tns 0.0 hold 26.3
   flat FF period 1000 setup 285.6 tns 0.0 hold 9.9
   check slvt: pass (worst bank 22.4%)   [top 9.2%, slice 19.6%]
   check spares: pass (every type within 20 um, ...)   [bank worst 19.48 um, top 17.70 um]
   level                    placed  physical   routed  physical  SRAMs
   sf_bank                  19,528     2,879   26,640    24,319      8
   sf_slice own             24,051     6,780   27,881   175,425      2
   slice (4 x bank + own)  102,163    18,296  134,441   272,701     34
   check cells: pass (102,163 placed, -2.7% from 105,000; 34 SRAMs)
   check skew: pass (sf_bank: 1 clocks with a built tree)
   check skew: pass (sf_slice: 2 clocks with a built tree)
   check fourstate: pass (7 control outputs known in every cycle after reset)
   check scan: pass (4 chains, 4163 flops)
   check scan: pass (24 chains, 22891 flops)
   check bench-1ghz: pass
   saturation flag in the bank: 4 cells of at most 30
   notice hold: 17 cells of at most 30
   bank patch past the limit: 32 cells of at most 30   (bad case, must fail)
   check xor: pass (19 layers through M1 identical)   (bank)
   check xor: pass (20 layers through M1 identical)   (top)
   check xor: FAIL (17 layers differ: ...)   (bad case, must fail)
   check xor-bad: pass (fails on tests/cases as it must)
   Verdict: EQUIVALENT (exit 0) ...   (B0 bank against B0's RTL)
   Verdict: EQUIVALENT (exit 0) ...   (B0 top against B0's RTL, banks as boxes)
   gds sf_bank: pass;  gds sf_slice: block sf_bank matches ... by XOR on 34 layers; pass
   corner slow     worst slack max 50.1  min 27.6    (bank, level constraints at 1.0 ns)
   corner typical  worst slack max 112.4 min 19.3
   corner fast     worst slack max 138.8 min 14.4
   corner slow     worst slack max 86.3  min 26.8    (slice)
   corner typical  worst slack max 215.4 min 14.5
   corner fast     worst slack max 276.5 min 10.1
   manifest A0: 28 files   # tree clean
   manifest B0: 28 files   # tree clean
   check utilization: pass (51.8% of 6407 um2, target 52 +- 2)   (bank, placed)
   check channels: pass (10.82 um, no rows or cells)               (top, placed)
   floorplan check: pass   (both levels)

The bad cases of the respin's checks failed as they must (the bank patch
copied past the gate limit, the B0 bench on A0's RTL with its three
failures, the XOR of a layout with one cell moved). The hand-off's corner
sessions print positive hold at every corner and level. The hand-off is
built, not committed.

After the run, in the same clone, ``make spare-map`` rewrote
``doc/spare_map.rst`` byte for byte, and the four pictures of
``doc/images`` drawn again from r4's layouts (``make bank-image
bank-routed-image slice-picture slice-routed-image``) equal the committed
ones pixel for pixel (ImageMagick ``compare -metric AE``: 0), so both come
from the released layouts.
``make own-checks-bad`` then ran in the same clone (exit 0): every own check
failed on its bad input as it must, flat timing at a 700 ps period among
them.

CI and release 1.0
------------------

On the machine of r4, ``.ci/run`` passed on a clean clone of c15444d with
an empty home folder (13.5 minutes, exit 0), and on a clean clone of
874b89c, release 1.0 (13.7 minutes, exit 0), so release 1.0's commit still
builds and passes its own test command.
