Release 1.2 (run r6)
====================

Run r6 is release 1.2's run. It is ``make signoff SIGNOFF_ARGS=--record``
on a clean clone of 6fa8d9a with an empty build folder and the locked
limits beside the clone, on the machine of 15 cores and 47 GB, sign-off
1.6d, in the order of commit 18c1297: the bank's flow; the bank's two
sign-offs beside the top's flow; A0's two top sign-offs beside B0's bank
rewiring and its two sign-offs and B0's top rewiring; B0's two top
sign-offs; then flat timing at both grades, the own checks, the respin's
checks and the hand-off of A0 and B0. At most two top sign-offs ran at once.
It started at 06:53 and stopped at 11:37 with exit status 2, because the
project's flat timing check failed on hold at the fast corner at 900 MHz
(below). The machine did not stop it, and the kernel killed nothing. Every
sign-off run had ended by then. The rest of the rule's sequence (the other
flat timing runs, the own checks, the respin's checks and the hand-off)
then ran by hand in the same clone from 11:37; their results are marked so.

Commit 6fa8d9a differs from run r5's commit 3859d6f in the top's flow and
the respin's patch only (``b0_wait_timing.rst``): the respin's OR tree keeps
its drawn gates, the notice wait's reserve buffer is a BUFx4f of the fastest
threshold, the OR's limit is read again after repair, and the patch takes
that reserve. The bank's flow, the RTL, the testbench and the constraints
are r5's, and the bank's routed DEF and the top's netlist are r5's byte for
byte. The first failed run of release 1.2, r5, has its own record
(``release_1_2_r5.rst``).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - bank flow to GDS, views, design files
     - 06:58
   * - top flow to GDS (beside the bank's sign-offs)
     - 07:06
   * - bank sign-offs at 900 MHz and 1 GHz
     - 07:36
   * - B0 bank rewiring, its two sign-offs, B0 top rewiring (beside A0's top
       sign-offs)
     - 08:17
   * - A0 top sign-offs at 1 GHz and 900 MHz
     - 09:20, 09:27
   * - B0 top sign-offs at 1 GHz and 900 MHz
     - 11:14, 11:29
   * - flat timing: SS 900 MHz pass, FF 900 MHz FAIL (make stopped)
     - 11:37

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level, revision
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - ``sf_bank`` A0
     - SIGNOFF PASS, setup +139.1 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` A0
     - SIGNOFF PASS, setup +188.5 ps, hold +6.4 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +77.5 ps
   * - ``sf_bank`` B0
     - SIGNOFF PASS, setup +140.7 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` B0
     - SIGNOFF PASS, setup +133.6 ps, hold +6.4 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +22.6 ps

Every open item at 1 GHz is a row of the pending list: reset_mid in the
sign-off's simulator (the same failure at 4473.3 ns in every 1 GHz run,
tried again here), and the coverage, mutant and levels items that follow
from it. Every other item passes at every level, revision and grade, DRC,
LVS, drop and equivalence included. The frozen item passes in all four B0
runs (8 of 8 items each, M1 included). B0's top 900 MHz run::

   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 6884 s
   SIGNOFF PASS sf_slice_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

B0's narrowest path at 1 GHz is the notice wait (+22.6 ps), as the trials
before the run gave (``b0_wait_timing.rst``). The top's worst hold at the
fast corner is +6.4 ps in both revisions, against +10.4 ps in r5.

Layout
------

The bank is r5's layout (the same routed DEF). The top's new layout::

   top:  spare access: 2934 spare pins with a via and stub, 879 of them open
         outputs, 7184 cut bars, 118 pins on M2 in the cell, 1 kept nets with
         their driver alone
   top:  spare access: 2934 spare pins, 879 output stubs made wires, 0 vias
         moved by the router and still apart, 0 pins off their via
   B0 top: routed: 54 touched nets, 0 router markers, 0 in A0
           wiring faults: 0
   B0 top: spare u_wait_buffer  BUFx4f_ASAP7_75t_SL  spare_139_buf  7.4 um

Detailed routing ends with no violation at either level (sign-off's router
violations 0, DRC violations 0). Global routing ends 68 tracks over the
adjusted capacity at the bank, as in r5, and 18 at the top (34 in r5), every
edge with free tracks. DRC markers in the rules that the kit's own blocks
break too, not judged by the deck: 19,457 at the bank, 274,053 at the top
(274,099 in B0).

Flat timing
-----------

``make slice-flat-timing`` reads both levels' routed netlists and
parasitics at once (the top's own check, not sign-off's). In the release
run it passed SS at 900 MHz and failed FF at 900 MHz, where make stopped;
``make -k slice-flat-timing`` then ran the rest by hand (11:37 to 11:53)::

   flat SS period 1111 setup 188.5 tns 0.0 hold 15.6     pass
   flat FF period 1111 setup 386.6 tns 0.0 hold -1.5     FAIL
   flat SS period 1000 setup 77.5 tns 0.0 hold 15.6      pass
   flat FF period 1000 setup 275.6 tns 0.0 hold -1.5     FAIL

The one path that misses::

   west_ntc_flit[36] (input, budget from the mean clock arrival, 278.5 ps)
     input272/Y BUFx2, hold7968/Y BUFx2, hold7969/Y BUFx4   arrival 340.0 ps
   u_ingress.u_ntc.pin_flit[24]/D, clock at 328.2 ps          required 341.5 ps
   slack -1.5 ps

It is a top path, of A0 and B0 alike. The top's own sign-off, which reads
the banks through their timing views, counts every hold path at +6.4 ps or
more at FF; flat, the input's budget counts from the mean arrival over the
banks' registers as well, and the path comes out 7.9 ps worse. Run r5's top
had +8.6 ps on the same inputs flat. The top's flow repairs hold with a
10 ps margin against the banks' views, which was not enough here. The fix
is more hold margin on the west inputs in the top's flow, or a hold buffer
by ECO, and then new top sign-offs of A0 and B0; it was not made in release
1.2, and the miss stands in the pending list (row ``flat_hold_FF``).

After the release, commit 250fc6a gives the core inputs 10 ps of flow-only
hold margin (their earliest arrival taken 10 ps earlier in the top's flow
from the clock tree stage on). Trial t7 rebuilt the top from that stage on
r6's synthesis and bank at eight threads, with the flat FF run at 900 MHz
and sign-offs of slack alone::

   flat FF period 1111 setup 389.3 tns 0.0 hold 6.0     pass
   A0 top, 1.111 ns: setup +196.3 ps, hold +6.0 ps (slack PASS)
   B0 top, 1.000 ns: setup +17.7 ps, hold +6.0 ps (slack PASS)

That layout is not released: DRC, LVS, drop, the frozen item and the other
checks were not run on it, and a whole run has to follow.

Steps after the stop, by hand
-----------------------------

``make own-checks`` (11:37 to 11:53), exit 0::

   check cells: pass (102,464 placed, -2.4% from 105,000; 34 SRAMs)
   check slvt: pass (worst bank 22.4%; top 10.2%, slice 19.9%)
   check spares: pass (every type within 20 um, spare flops on ungated
     clocks and in base chains, every input tied, ties cut above M1, every
     tied or open pin on its own via; bank 1,584 and top 2,793 tied or
     open pins on M1, 0 faults)
   check skew, fourstate: pass
   check scan: pass (24 chains, 22891 flops)
   check bench-1ghz: pass

The routed count is 134,315 (4 x 26,640 + 27,755). ``make THREADS=8
b0-checks`` (11:37 to 11:55), exit 0: the bank flag 4 cells and the notice
hold 17 of at most 30, copies of the bank patch past the limit fail (32
cells), B0's testbench on A0's RTL fails its three B0 runs as it must, the
layer XOR finds 19 layers through M1 identical and fails on its bad case,
and the equivalence tool proves both B0 levels equal to B0's RTL.
``make THREADS=8 handoff HANDOFF_REVISIONS="a0 b0"`` (11:56 to 12:04) ended
with exit 0 (manifest A0: 28 files, manifest B0: 28 files); each manifest
notes one path that differs from the commit, ``runs/signoff.csv``, which
the run's ``--record`` rewrote. ``make own-checks-bad`` then ran (11:59 to 12:05) and ended with exit 0:
every bad input failed as it must (spares, SLVT, cells, skew, four-state,
scan, bench at 1 GHz).

The spare map was regenerated from r6's layouts and B0's change logs
(``make spare-map``'s script, by hand in the clone, with the reserve line
that the script first failed on now read; 21 spares used by B0), and the
pictures of the top from r6's top.

Not run or not met
------------------

- No whole ``make signoff`` ran to exit 0 on release 1.2's commit: the
  project's flat hold check fails by 1.5 ps at the fast corner (above).
- At 1 GHz no level is SIGNOFF PASS: the reset_mid rows of the sign-off's
  simulator stand (``bench_1ghz.rst``).
- Global routing ends over the adjusted capacity at both levels (listed).
- The floorplan checks (``bank-check``, ``slice-check``) were not run on
  release 1.2's layouts; the README's utilization and channel figures are
  release 1.1's.
