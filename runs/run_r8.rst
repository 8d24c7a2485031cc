Run r8: the ring node's fix and B0's new notice hold, signed off whole
======================================================================

Run r8 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_JOBS=6`` on a
clean clone of 5312773 with an empty build folder and the locked limits
beside the clone, on the machine of 15 cores and 47 GB, sign-off 1.6d. It
started at 05:09 and ended at 07:40 with exit status 0: both levels laid out
from RTL, every sign-off of A0 and B0 at both grades, flat timing at both
grades, the own checks, the respin's checks and the hand-off of A0 and B0,
all inside the one command. It is the first run of ``make signoff`` that
reaches its end with exit 0 since the rule gained flat timing and the
hand-off. ``make own-checks-bad`` ran after it in the same clone.

It carries the ring node's framing fix (705b45c, ``ring_reset_framing.rst``)
and B0's notice hold with each dependence choice on its bit's reserve AO22,
driving A0's gate of the bit (0cd0ce5, ``run_r7.rst``, trial t10). A first
start on 0cd0ce5 was stopped by hand two minutes in, before any verdict,
when the spare map's reader was seen to refuse a new line of the respin's
log; 5312773 gives each reserve its own log line.

Time line (from the sign-off folders' and logs' times):

- 05:09 to 05:16: synthesis and layout of the bank, then of the top.
- 05:16 to 05:28: the bank's sign-offs at both grades, side by side.
- 05:28 to 06:20: the top's sign-offs at both grades, side by side with
  B0's rewiring of both levels and B0's bank sign-offs (done at 05:53).
- 06:20 to 07:04: B0's top sign-offs at both grades, side by side.
- 07:04 to 07:40: flat timing (four corners and grades, to 07:14), the own
  checks, the respin's checks and the hand-off of A0 and B0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - ``sf_bank`` A0
     - SIGNOFF PASS, setup +139.1 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` A0
     - SIGNOFF PASS, setup +195.4 ps, hold +8.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +84.4 ps
   * - ``sf_bank`` B0
     - SIGNOFF PASS, setup +140.7 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` B0
     - SIGNOFF PASS, setup +171.1 ps, hold +8.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +60.0 ps

Every open item at 1 GHz is a ``tool:`` row of the pending list:
``reset_mid`` in the sign-off's simulator fails at 4473.3 ns as in r6 and r7
(tried again here; ``make check-ring-edge`` still loses one of six ring
edges there and none in the other two simulators), and the coverage,
mutant, gate-level and levels items follow from it. Every other item passes
at 1 GHz at every level and revision, slack and electrical included.

B0's top at 900 MHz::

   PASS  frozen       8 of 8 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  bench        16 of 16 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2639 s
   SIGNOFF PASS sf_slice_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

A0's layouts are byte for byte those of r7 (the routed DEFs of the working
copy's build, made from the same inputs, compare equal), and B0's top is
that of trial t10: the respin's log reads ``worst slack max 50.8`` at the
flow's 1.0 ns, 59 touched nets, no router marker and no wiring fault. The
routed pictures made again from r8's DEFs equal the committed ones pixel for
pixel.

Figures
-------

- Power on the workload: bank 55.58 mW (900 MHz) and 58.07 mW (1 GHz);
  slice 242.34 mW and 254.00 mW (A0), 242.35 mW and 254.01 mW (B0).
- Static drop, worst rail: bank 0.39% (900 MHz) and 0.43% (1 GHz); top
  2.22% and 2.38%, at both revisions.
- DRC markers in the rules that the kit's own blocks break too, not judged:
  19,457 at the bank (19,466 in B0's) and 276,262 at the top (276,321 in
  B0's); the deck ran on 40 of the bank's 198 windows and 266 of the top's
  1,326.
- Global routing: the bank ends 68 tracks over the adjusted capacity after
  the first global route and 47 after the flow's repairs; the top 22 and
  21; every such edge has free tracks (no edge short of raw tracks).
- Flat timing of both levels at once::

     flat SS period 1111 setup 195.4 tns 0.0 hold 23.6
     flat FF period 1111 setup 399.6 tns 0.0 hold 8.9
     flat SS period 1000 setup 84.4 tns 0.0 hold 23.6
     flat FF period 1000 setup 288.6 tns 0.0 hold 8.9

- Own checks: SLVT share bank 22.4%, top 9.5%, slice 19.7% (limit 32%);
  placed 102,135 cells (-2.7% from about 105,000), routed 134,152, 34
  SRAMs; every spare type within 20 um (bank worst 19.48 um, top 17.56 um);
  tied or open spare pins on their own via and stub, bank 1,584 and top
  2,792, no fault; scan shift through 24 chains of 22,892 flops; skew,
  four-state start and reset_mid at 1.0 ns in the four-state simulator pass.
- Respin checks (``make b0-checks``): notice hold 19 cells and bank flag 4,
  of at most 30; B0's bench fails on A0's RTL; layer XOR through M1
  identical at both levels; both B0 levels proved equal to B0's RTL.
- Hand-off: 28 files for each of A0 and B0.
- ``make own-checks-bad`` in the same clone after the run: exit 0, every
  own check fails on its bad input.
- ``make bank-check slice-check`` (the floorplan checks) in the same clone
  after the run: exit 0, bank utilization 51.8% at placement, plain
  channels 10.82 um with no rows or cells.

Not run or not read: B0's top sign-off reads B0's top with the bank's
Liberty views, as every top sign-off does, so the flat timing above is of
A0 only; the router's DRC markers in the rules not judged were not read
one by one.
