B0's notice wait at 1 GHz (trials t4 to t6)
=============================================

Release 1.2's run r5 ended with B0's top failing setup at both grades on one
path: from the notice head's read pointer through the search of the
in-flight table, A0's kept OR of the 16 search results
(``u_inflight.respin_any_*``), B0's wait buffer and the dispatch, to
``u_dispatch.credit[2][0]``. With the buffer on the reserve beside A0's wait
driver (commit 471c14f), a sign-off of slack alone on r5's A0 top still read
-54.5 ps at 1 GHz (``release_1_2_r5.rst``). This record gives the cause, the
change in commit 6fa8d9a, and the trials that judged it.

Cause
-----

Read from r5's logs and databases (``build/sf_slice`` of r5's clone), and
from the sign-off report of the -54.5 ps trial:

- The OR tree is drawn after the floorplan step as NOR2x1 and NAND2x1 gates
  of the fastest threshold. Its last net has no load in A0, so repair had
  nothing to keep it fast for: the gates were of the slower threshold after
  global placement, and NOR2xp33 and NAND2xp33 after the clock tree stage.
  Routed, the four levels took 97 ps in B0's path.
- The flow's max delay on the tree's last gate is the wait's required time
  less a budget for B0's buffer. It was read once, before the clock tree
  stage's repair, while the wait's own loads still missed: 1098.5 ps, so the
  limit asked for 1038.5 ps. The OR's end was then about 70 ps behind every
  other end, and repair left it aside as out of reach; it ended 37 ps short
  after the global route stage.
- The reserve buffer was a BUFx2 of the slower threshold, the type of the
  spare groups: 41 ps in the trial.
- Four hold buffers of A0 stand in front of the credit register (76 ps).
  They are A0's, and B0 cannot take them out.

Change (commit 6fa8d9a)
-----------------------

- The tree's gates are dont_touch from the moment they are drawn, so they
  keep NOR2x1 and NAND2x1 of the fastest threshold.
- The reserve buffer beside the wait's driver is a BUFx4f of the fastest
  threshold. The respin patch names the groups' BUFx2; the patch takes the
  spare set aside for a cell whatever its size or threshold, if it has the
  cell's pins, and its report names the spare's master.
- The OR's limit is read again after the clock tree stage's setup and hold
  repair (1136.5 ps before, 1180.0 ps after, in t4), and the budget for the
  buffer is 50 ps in place of 60.

Trials
------

Each trial is the whole top flow from the floorplan step on run r5's
synthesis and bank (neither changed), in a clone of its own, then B0's
rewiring of the top (``make b0-slice``), then ``signoff run ... --only
slack`` on B0's top and, for t4, on A0's top.

.. list-table::
   :header-rows: 1

   * - trial
     - content
     - flow threads
     - A0 top, flow's final report (slow)
     - B0 top at 1 GHz, sign-off of slack
     - A0 top at 1 GHz, sign-off of slack
   * - t4
     - 6fa8d9a's flow (budget 50 ps), before its comments were final
     - 7
     - setup +69.0 ps, hold +21.6 ps (fast +6.4 ps)
     - setup +22.6 ps, hold +6.4 ps (PASS on slack, but for the pending row
       that then had nothing under it)
     - setup +77.5 ps, hold +6.4 ps (PASS)
   * - t5
     - as t4 with a budget of 35 ps
     - 7
     - setup +52.9 ps, hold +22.4 ps (fast +7.1 ps)
     - setup +14.2 ps, hold +6.7 ps
     - not run
   * - t6
     - commit 6fa8d9a
     - 8 (floorplan step kept from t4, whose inputs did not change)
     - setup +69.0 ps, hold +21.6 ps (fast +6.4 ps)
     - setup +22.6 ps, hold +6.4 ps (PASS on slack, 36 of 36 items); at
       900 MHz setup +133.6 ps (PASS on slack)
     - not run

In t4, B0's path reads (SS, 1.0 ns): the tree 1.0117 to 1.0607 ns after
its first level (about 62 ps for four levels, against 97 ps in r5's
layout), the reserve buffer 24 ps, and B0's rewiring reported 0 router
markers and 0 wiring faults, the wait buffer on ``spare_139_buf``
(BUFx4f_ASAP7_75t_SL) 7.4 um from the centre of its pins. Spare access in
the new A0 top: 2,934 spare pins with a via and stub, 0 off their via.

t6's routed A0 top is the same DEF, byte for byte, as the one that release
run r6 built from a clean clone of 6fa8d9a at eight threads (the same MD5
sum), so its B0 figures are a preview of r6's, not a second sample.

The budget of 50 ps was kept over 35 ps because it left B0 8 ps more and
cost A0's top nothing that a sign-off sees (A0's top at 1 GHz, +77.5 ps,
is above r5's +61.3 ps).

Not run here: DRC, LVS, drop, power and the frozen item of these layouts,
and the 900 MHz sign-off of B0's top in t4 and t5 (in t6 it was run on
slack alone). The release run that
follows judges them all.
