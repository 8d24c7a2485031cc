Run r7: the ring node's fix laid out and signed off
===================================================

Run r7 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_JOBS=6`` on a
clean clone of 1871ee0 with an empty build folder and the locked limits
beside the clone, on the machine of 15 cores and 47 GB, sign-off 1.6d. It
takes the ring node's framing fix (705b45c, ``ring_reset_framing.rst``), so
both levels were laid out again from RTL; the bank's RTL did not change and
its routed DEF is r6's. Six sign-off jobs a run, in place of four, cut the
top's sign-offs from about 110 to about 55 minutes; at most two top
sign-offs ran at once, and the kernel killed nothing. It started at 02:08
and stopped at 03:57 with exit status 2, when B0's top failed at both grades.
Flat timing, the own checks and the respin's checks then ran by hand in the
same clone (03:58 to 04:10), and A0's hand-off after them.

Three earlier starts of the same command stopped before any verdict that
counts: on adb4d71 (stopped by hand when CI's design check counted thirteen
bench runs, at most twelve), on b903219 (stopped by hand when the bench's
``reset_min`` failed outside sign-off), and on 6b25dd7, whose bank sign-off
at 1 GHz failed the gate-level ``reset_min`` from a random start (the 40 ns
power-up in ``ring_reset_framing.rst``).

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
     - SIGNOFF FAIL (slack, electrical), setup -78.0 ps
     - SIGNOFF FAIL (slack, electrical), setup -189.0 ps

Every open item at 1 GHz is a row of the pending list: ``reset_mid`` in the
sign-off's simulator, with the same failure at 4473.3 ns as in r6 (tried
again here; ``make check-ring-edge`` still loses one of six edges there),
and the coverage, mutant, gate-level and levels items that follow from it.
The new ``reset_min`` with the ring stream sweep passes at both grades, on
RTL and on both netlists. A0's top at 900 MHz::

   PASS  slack        36 of 36 items passed, 396 s
   PASS  bench        16 of 16 items passed, 1089 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  gatesim      24 of 24 items passed, 1473 s
   PASS  mutants      2 of 2 items passed, 2481 s
   PASS  drc          3 of 3 items passed, 2701 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power on the workload is 242.3 mW at 900 MHz and 254.0 mW at 1 GHz, the
top's drop 2.22% and 2.38%. DRC markers in the rules that the kit's own
blocks break too, not judged: 19,466 at the bank and 276,432 at the top.

B0's top
--------

B0 is made from the new A0 by the same scripts as in r6. Its notice hold
wires sixteen spare AO22x1 muxes, each choosing between a request's and a
notice's search result on ``take_req`` and its complement. The respin finds
each net by its value in A0's layout, and the complement now sits on
``remap6042``, an AOI22xp5 that layout repair made and that drove one load
in A0; in B0 it drives sixteen mux pins (26.8 fF against a limit of 23.04,
0.53 ns of slew at the muxes). The spares nearest to each mux's pins are
also further apart than in r6 (up to 28 um). B0's top sign-off::

   FAIL  electrical   3 of 13 items passed
        fail slew/func/SS: 18 pins over; worst spare_59_mux/B1 0.5343 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst remap6042/Y 26.8 fF (at most 23.04)
   FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.077993 ns (at least 0), u_ingress.u_ntc.slot_valid[7]$_DFF_P_/QN
             to u_inflight.dep[12][13]$_DFF_P_/D; 306 of 12848 endpoints miss

After the run, trial t8 put each of the two choices through a spare
BUFx2 in the patch (19 cells of at most 30) and rebuilt B0's top on r7's
A0, in the working copy with the same flow, and ran sign-off's slack and
electrical items alone:

.. list-table::
   :header-rows: 1

   * - B0 top
     - setup at 1.111 ns
     - setup at 1.000 ns
     - slew
   * - r7
     - -78.0 ps
     - -189.0 ps
     - 18 pins over, worst 0.534 ns
   * - t8 (patch buffers)
     - +32.3 ps
     - -78.7 ps
     - 13 pins over, worst 0.3214 ns (limit 0.32)
   * - t10 (reserve AO22 into A0's AND2)
     - +171.1 ps
     - +60.0 ps
     - none over

In t8 the worst path ends on the spare mux of a dependence bit driving its
sixteen entries (168 ps), and those muxes' loads carry the slew misses.
Weighting each spare's choice toward its output's loads (three times) made
it worse in a second trial (-144.1 ps in the respin's own timing at 1 GHz,
against -91.5 ps for t8), so that change was dropped. A third, t9, split
each choice over two spare buffers of eight loads (21 patch cells): the slew
misses cleared at both grades, but the nearest-spare choice then moved the
muxes and setup fell to -66.3 ps at 900 MHz and -177.3 ps at 1 GHz, so the
head kept t8's patch at first.

The cause was read from the layout: in A0 each bit of the dependence source
is an AND2x6 (AND2x4 for bit 0) of the fastest threshold at about (40, 122)
um, whose sixteen loads sit about 50 um away, and the reserve AO22 of each
bit stands within 4 um of that gate; t8's spare muxes drove those loads
themselves, from AO22x1 gates up to 28 um from the reserve. Trial t10
(0cd0ce5) puts each choice on its bit's reserve AO22 and lets it drive both
inputs of the bit's AND2, which then buffers the choice to the loads as in
A0, with t8's two select buffers (19 patch cells). On r7's A0, sign-off's
slack and electrical items alone (2.4 minutes each, six jobs) read setup
+171.1 ps at 900 MHz and +60.0 ps at 1 GHz, hold +8.9 ps, and no slew or
capacitance miss; ``make b0-checks`` passed in the working copy (19 cells of
30, B0's top proved equal to its RTL, the layers through M1 identical to
A0's). The two pending rows of B0's top were removed for the next run.

Flat timing and own checks, by hand
-----------------------------------

``make -k slice-flat-timing`` (03:58 to 04:08), exit 0. The 10 ps of
flow-only hold margin on the core inputs (250fc6a) now counts in a whole
run::

   flat SS period 1111 setup 195.4 tns 0.0 hold 23.6
   flat FF period 1111 setup 399.6 tns 0.0 hold 8.9
   flat SS period 1000 setup 84.4 tns 0.0 hold 23.6
   flat FF period 1000 setup 288.6 tns 0.0 hold 8.9

``make own-checks`` (03:58 to 04:10), exit 0::

   check cells: pass (102,135 placed, -2.7% from 105,000; 34 SRAMs)
   check slvt: pass (worst bank 22.4%; top 9.5%, slice 19.7%)
   check spares: pass (bank 1,584 and top 2,792 tied or open pins on M1, 0 faults)
   check skew, fourstate, bench-1ghz: pass
   check scan: pass (24 chains, 22892 flops)

The routed count is 134,152 (4 x 26,640 + 27,592). ``make THREADS=4
b0-checks`` (03:58 to 04:08), exit 0, on r7's B0: gates per change 4 and 17
of 30, B0's bench fails on A0's RTL as it must, the layer XOR through M1
identical at both levels, and both B0 levels equivalent to B0's RTL. The
floorplan checks (``make bank-check slice-check``) passed on layouts built
in the working copy from the same commit's RTL and flow, whose placed and
routed DEFs equal r7's byte for byte (bank utilization 51.8%, plain channels
10.82 um, top scan chains 8 of up to 858 flops).

Not run or not met
------------------

- B0's top fails setup and slew at both grades (above); B0 is not signed off
  on this commit's A0.
- The hand-off ran for A0 alone (``make THREADS=4 handoff
  HANDOFF_REVISIONS=a0``, 04:13 to 04:18, exit 0, 28 files, the manifest
  noting ``runs/signoff.csv`` rewritten by ``--record``); B0's was not run,
  since B0's top fails. ``make own-checks-bad`` (04:13 to 04:19) ended with
  exit 0, every bad input failing as it must.
- At 1 GHz no level is SIGNOFF PASS: the ``reset_mid`` rows of the
  sign-off's simulator stand (``bench_1ghz.rst``).
- Global routing's overflow was not read from r7's logs.
