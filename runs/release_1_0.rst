Release 1.0 (run r1)
====================

Run r1 is ``make signoff`` on a clean clone of commit 874b89c, which is
release 1.0 (releases are named by their commit), with an
empty build folder, on one machine of 15 cores. It began
at 23:59 and ended at 01:23 (84 minutes) with exit status 0. Its sign-off
runs were not recorded (no ``--record``): the same layouts were recorded in
``signoff.csv`` by runs b21, bb1, s17 and sb1, and every figure below equals
the recorded one.

What it ran, in order: the bank's flow from RTL to GDS at eight threads and
its views; the bank's whole sign-off; the top's flow at eight threads; the
top's whole sign-off (seven cores) side by side with B0 (the bank's rewiring
and B0 synthesis at four threads, the B0 bank's whole sign-off, the top's
rewiring, the B0 top's whole sign-off); flat timing; the own checks; the
respin's checks; the hand-off of A0 and B0.

Layouts
-------

The layouts equal those of the recorded runs: the bank's global routing ends
69 tracks over adjusted capacity and the top's 225, as in b20 and s17, and
every sign-off figure below equals those runs'.

Sign-off
--------

::

   SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=18251 cell_area_um2=3531.5 power_mw=55.49
            setup_slack_ns=0.098371 hold_slack_ns=0.002078

   PASS  drc          3 of 3 items passed, 1842 s
           note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=1.2746e+05 cell_area_um2=4427.6 power_mw=241.93
            setup_slack_ns=0.12758 hold_slack_ns=0.008705

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 83 changes: _01812_ (VIA12 new at 67.635 57.195), ...
   SIGNOFF OPEN sf_bank_b0 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   figures: ... power_mw=55.496 setup_slack_ns=0.029322 hold_slack_ns=0.001677

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 81 changes: _10035_ (VIA12 new at 40.635 126.513), ...
   OPEN  levels       0 of 1 items passed
           fail sf_bank: build/b0/signoff/sf_bank_b0/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN sf_slice_b0 (not signed off): 28 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults
   figures: ... power_mw=241.97 setup_slack_ns=0.037305 hold_slack_ns=0.008705

The B0 items that are open are the frozen check's M1 item at each level, a
``tool:`` row of ``signoff/pending``, and the B0 top's levels item, which is
open because the B0 bank's run is OPEN. The B0 goals (cells added, removed,
moved and resized) are 0 at both levels.

Own checks and the respin's checks
----------------------------------

::

   flat SS setup 114.2 tns 0.0 hold 24.7
   flat FF setup 396.8 tns 0.0 hold 6.6
   check slvt: pass (worst bank 13.4%)
   level                    placed  physical   routed  physical  SRAMs
   sf_bank                  19,319     2,879   22,119    23,664      8
   sf_slice own             23,569     6,780   26,503   175,454      2
   slice (4 x bank + own)  100,845    18,296  114,979   270,110     34
   check cells: pass (100,845 placed, -4.0% from 105,000; 34 SRAMs)
   check skew: pass (sf_slice: 2 clocks with a built tree)
   check fourstate: pass (7 control outputs known in every cycle after reset)
   check scan: pass (24 chains, 22891 flops)
   saturation flag in the bank: 30 cells of at most 30
   notice hold: 17 cells of at most 30
   bank patch twice: 60 cells of at most 30
   BENCH FAIL: basic at 5563.300 ns ...: register 02 reads 00000001, expected 00000005
   BENCH FAIL: races at 19202.016 ns ...: the notice went ahead of the request it met (pending set, same cycle)
   BENCH FAIL: reset_mid at 18923.300 ns ...: saturation in bank 0 left STATUS bit 2 clear
   check xor: pass (19 layers through M1 identical)
   check xor: pass (20 layers through M1 identical)
   check xor: FAIL (17 layers differ: well drawing 1/0, ...)
   check xor-bad: pass (fails on tests/cases as it must)
   Verdict: EQUIVALENT (exit 0) ...   (B0 bank against B0's RTL)
   Verdict: EQUIVALENT (exit 0) ...   (B0 top against B0's RTL, banks as boxes)

The lines "bank patch twice", the three bench failures and the XOR failure are
the bad cases of the respin's checks, which must fail (the B0 bench on A0's
RTL, the gate count of a doubled patch, a GDS with one cell moved).

Hand-off
--------

The hand-off wrote 24 files for each revision with a manifest that names the
commit and a clean tree. Each level's GDS passed its check (one top cell, no
empty cell but the SRAMs), and each revision's slice holds a bank equal by
XOR on 34 layers to that revision's bank GDS. The hand-off is built, not
committed; ``make handoff HANDOFF_REVISIONS="a0 b0"`` rebuilds it.

After this run
--------------

The top's DRC ran on four further seeds on this run's layout, each passing
(see the DRC record). Then, from the working checkout at commit 97282c1
(which differs from 874b89c only in documents, records, the pending list's
wording of the B0 row, pictures and the spare map's generator) and with the
build folder of this run, both A0 levels ran under the release bars
(``signoff run signoff/LEVEL.toml --release``, under which nothing may be
open), where the lock item compares the locked limits too:

::

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

B0 was not run under the release bars: its open tool rows fail them.

Rebuild after the release (run r2)
----------------------------------

After the make rules moved from dates to checksum stamps (commits 7cda330
to 3b2046e; no design source, constraint or layout script changed),
``make signoff`` ran again on a clean clone of 3b2046e (run r2, 84 minutes,
exit status 0). Its four routed DEFs (A0 and B0 of each level) equal r1's
byte for byte, and every verdict and figure above came out the same:
A0 SIGNOFF PASS at both levels, B0 SIGNOFF OPEN on the same items, own and
respin checks passing, and the hand-off of both revisions written from a
clean tree.

