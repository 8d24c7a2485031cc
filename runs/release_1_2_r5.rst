Release 1.2, first run (r5)
===========================

This is the record of release 1.2's first whole run, which failed; the
release's figures come from run r6 (``release_1_2.rst``).

Release 1.2 carries the spare pin access into A0 at both levels and makes
B0 from the new A0, with its touched nets routed beside held wires, and it
takes the testbench with the model's free order between a miss and a later
notice to another region of its set. Run r5 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of 3859d6f with an empty build
folder and the locked limits beside the clone, on the machine of 15 cores
and 47 GB, sign-off 1.6d, in the order of commit 18c1297: the bank's flow;
the bank's two sign-offs beside the top's flow; A0's two top sign-offs
beside B0's bank rewiring and its two sign-offs and B0's top rewiring; B0's
two top sign-offs; then flat timing at both grades, the own checks, the
respin's checks and the hand-off of A0 and B0. At most two top sign-offs
ran at once, and the kernel killed nothing. It ran from 01:29 to 05:18 and
stopped with exit status 2, because B0's two top sign-offs ended SIGNOFF
FAIL on setup (below), so the make rule that held them failed. The machine
did not stop it. Flat timing, the own checks, the respin's checks, the
hand-off and the own checks' bad inputs then ran by hand in the same clone,
in the rule's order from 05:21; their results are marked as such.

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
     - SIGNOFF PASS, setup +172.3 ps, hold +10.4 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +61.3 ps
   * - ``sf_bank`` B0
     - SIGNOFF PASS, setup +140.7 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` B0
     - SIGNOFF FAIL (slack), setup -0.6 ps, hold +10.4 ps
     - SIGNOFF FAIL (slack; bench, coverage, mutants, gatesim, levels open), setup -111.6 ps

Every open item at 1 GHz is a row of the pending list: reset_mid in the
sign-off's simulator, and the coverage, mutant and levels items that follow
from it. B0's top failed only on setup at each grade, every other item of
its 900 MHz run passing, DRC and the frozen item included. The frozen item passes in all four B0 runs (8 of 8 items, M1
included), where release 1.1 read 9 changes at the bank and 86 at the top.
Random seeds 2 and 17 pass at both periods on the changed model.

Layout
------

::

   bank: spare access: 1657 spare pins with a via and stub, 505 of them open
         outputs, 4026 cut bars, 72 pins on M2 in the cell, 1 kept nets with
         their driver alone
   bank: spare access: 1657 spare pins, 505 output stubs made wires, 0 vias
         moved by the router and still apart, 0 pins off their via
   top:  spare access: 2932 spare pins with a via and stub, 879 of them open
         outputs, 7183 cut bars, 120 pins on M2 in the cell, 1 kept nets with
         their driver alone
   top:  spare access: 2932 spare pins, 879 output stubs made wires, 0 vias
         moved by the router and still apart, 0 pins off their via
   B0 bank: routed: 9 touched nets, 0 router markers, 0 in A0
   B0 top:  routed: 55 touched nets, 0 router markers, 0 in A0

Detailed routing ends with no violation at either level. Global routing
ends 68 tracks over the adjusted capacity at the bank, as in release 1.1,
and 34 at the top, against 28 in release 1.1. The top was synthesized again
against the stubbed bank's timing views, so its netlist and placement
differ from release 1.1's, and its setup slack at 1 GHz is +61.3 ps against
+103.6 ps. The bank's slack is within 1 ps of release 1.1's.

B0's top timing
---------------

Both B0 top runs fail on the same path::

   FAIL  slack        35 of 36 items passed, 873 s
     fail setup/func/SS: -0.11158 ns (at least 0),
     u_ingress.u_ntc.read_pointer[0]$_DFF_P_/QN to u_dispatch.credit[2][0]$_DFF_P_/D;
     277 of 12846 endpoints miss, by 5.713 ns in all          (1 GHz)
     fail setup/func/SS: -0.000583 ns (at least 0), ... 1 of 12846 endpoints miss   (900 MHz)

The path runs through A0's kept OR of the search results
(``u_inflight.respin_any_*``, a NOR2 and NAND2 tree of xp33 cells), then B0's
wait buffer, and on through the dispatch into four hold buffers before the
credit register. The patch put the wait buffer on ``spare_56_buf``, the
nearest free buffer to the centre of its pins, 10.5 um away, rather than on
the reserve buffer that A0 sets aside beside its wait driver
(``spare_139_buf``); release 1.1's run r4 had taken the reserve. A0's flow
gives the OR's last gate a max delay of the wait's required time less 60 ps
for the buffer, and the top of r5, synthesized again against the stubbed
bank's views, has +61.3 ps at 1 GHz, so the buffer and its wire took the
rest.

Commit 471c14f makes the patch take the reserve buffer. Rewired on r5's A0
top in a build of its own and signed off on slack alone, B0's top then
meets 900 MHz and still misses 1 GHz::

   PASS  slack        36 of 36 items passed, 383 s     setup +56.5 ps (1.111 ns)
   FAIL  slack        35 of 36 items passed, 369 s     setup -54.5 ps (1.000 ns)

The ECO's own timing at 1.0 ns read -121.4 ps with the nearest buffer and
-68.5 ps with the reserve. The fix left for the next run is a larger
reservation on that OR in A0's flow (or a faster OR), and then a whole
release run.

Steps after the stop, by hand
-----------------------------

``make slice-flat-timing`` (05:21 to 05:34) and ``make own-checks`` (to
05:48), exit 0::

   flat SS period 1111 setup 172.3 tns 0.0 hold 27.1
   flat FF period 1111 setup 424.7 tns 0.0 hold 8.6
   flat SS period 1000 setup 61.3 tns 0.0 hold 27.1
   check cells: pass (102,569 placed, -2.3% from 105,000; 34 SRAMs)
   check slvt: pass (worst bank 22.4%)
   check spares: pass (every type within 20 um, spare flops on ungated
     clocks and in base chains, every input tied, ties cut above M1, every
     tied or open pin on its own via)
   check scan: pass (24 chains, 22891 flops)
   check bench-1ghz: pass

The placed count rose from 102,163 to 102,569 and the routed count from
134,441 to 134,897 with the top's new synthesis; the top's SLVT share is
10.7% (9.2% in r4). ``make THREADS=8 b0-checks`` (to 06:03) then passed, exit 0: the bank flag
4 cells and the notice hold 17 of at most 30, copies of the bank patch past
the limit fail, B0's testbench on A0's RTL fails its three B0 runs as it
must, the layer XOR finds 19 layers through M1 identical, and the
equivalence tool proves both B0 levels equal to B0's RTL. ``make THREADS=8 handoff HANDOFF_REVISIONS="a0 b0"``
then ended with exit 0 (manifest A0: 28 files, manifest B0: 28 files). ``make
own-checks-bad`` ran last; every bad input that it had reached by 06:09
failed as it must (spares, cells, skew, four-state, scan, bench at 1 GHz),
and its end was not seen before this record was written.

Not run or not met
------------------

- No whole ``make signoff`` ran to exit 0 on release 1.2's commit, and none
  ran on 471c14f.
- B0's top is not signed off at either grade (its setup row in the pending
  list).
- Gate-level simulation of the new random seed 17 ran only inside the
  sign-off runs above; ``make bench-seeds`` (240 runs) ran on the testbench
  outside the release run (``runs/bench_order.rst``).
