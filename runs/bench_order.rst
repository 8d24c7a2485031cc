Order of a miss and a later notice in the testbench
===================================================

The random run of the testbench failed on its reference model whenever a
notice that takes a region's last count went ahead of an earlier miss to
another region of the same set. The bank then gives the way that the notice
freed to the miss. *Slice interface*, section Ordering, leaves transfers to
different regions in either order and asks a testbench to accept both, so
this was a fault of the testbench (the trace of random seed 2 at 1.0 ns is in
*Testbench at 1.0 ns*). The RTL did not change.

Cause
-----

The model applies every transfer in its order of arrival at the west pins,
and tracks the ways of each set in the order of the set's responses. A notice
that empties a region stamped the freed way with its arrival order, and a
request freed only the ways stamped earlier than itself. A miss that arrived
before the notice therefore never got the notice's way, and the model put it
into the first free way instead. The way map and then the pLRU victim
differed from the RTL's from there on, and the next eviction of the set
failed::

   BENCH FAIL: model at 2610.000 ns, cycle 2610: set 3 of bank 2 evicted
     region 00001bc0e, the pLRU victim is 00001b40e

The generator sends a miss only into a quiet set, 48 cycles after the set's
last notice and with no other request of the set open, so an earlier notice
has always been served. Nothing held back a notice sent after the miss. The
generator need not hold it back either, because the order is free and the
model must then accept the way that either order gives.

Fix
---

The model now keeps, for each set, every filling of its ways (region per way,
pLRU bits, frees not yet taken and victims not yet seen) that the responses
so far allow. In ``tb/sf_ref_pkg.sv`` of commit bf911f8:

- Lines 40 to 74 add the class ``sf_set_ways`` for one filling, with a copy
  and a comparison. Line 126 replaces the four per-set arrays of ways, pLRU
  bits, frees and expected victims with a list of fillings per set.
- Lines 280 to 284: a notice that empties a region adds its free to every
  filling of the set.
- Lines 514 to 597 (``track_ways``): for each filling, the frees stamped
  before the request are taken first, as before. An allocation then also
  tries, in a copy, each free stamped after the request whose way lies below
  the first free way, since such a notice may have been served first. Each
  copy takes the request's hit or allocation (``take_way``, lines 479 to
  503, the former body with its three checks). A copy that fails a check is
  dropped, and the checks fail only when no copy passes, with the messages of
  the first. Equal fillings are merged.
- Lines 539 and 540 with ``miss_before`` (lines 505 to 512): a hit no longer
  takes a free stamped after an older miss of its set that is still
  unanswered, because the notice may come after that miss. A hit and a free
  of another region give the same filling in either order, so nothing is
  lost.
- Lines 452 to 477 (``match_victims``): an invalidate keeps the fillings whose
  next expected victim is the region seen, and fails as before when none is.

Other checks are unchanged: the response vectors, the order of responses per
region, the eviction count per allocation, the store credits and the
invalidates. In ``tb/sf_slice_tb.sv`` lines 299 to 302 give the generator's
guard its reason and are a comment only, and line 2054 prints the most
fillings that one set held. An eviction that arrives before a miss's decision
still fails as before, because a miss into a full set opens an eviction at
once and the generator sends no notice to a set with an open eviction.

The respin's testbench patch (``eco/b0/tb.patch``) was written again on the
changed files with the same content, so it applies without offsets. B0 holds a
notice only behind entries of its own region, so the order between regions is
free in B0 as well, and B0's testbench takes the same model.

Random seeds
------------

``make bench-seeds`` runs the random run with seeds 1 to 120 at 1.111 and
1.0 ns in the sign-off's simulator, built as its bench check builds it,
``THREADS`` runs at a time (4 unless given), and prints a table of pass or
fail per seed and period. The runs after the fix are those of
``make bench-seeds THREADS=2`` (17 minutes on the shared machine), and the
runs before are the same script on the testbench of commit 906a614:

.. list-table::
   :header-rows: 1

   * - period
     - before, failures of 120
     - after, failures of 120
   * - 1.111 ns
     - 9, all on the model's pLRU victim: 17, 22, 59, 68, 74, 100, 103, 119,
       120
     - none
   * - 1.0 ns
     - 32: 25 on the model's pLRU victim (2, 11, 12, 17, 19, 25, 26, 35, 37,
       45, 47, 55, 61, 63, 65, 67, 74, 84, 87, 88, 91, 97, 113, 114, 115) and
       7 on the run's own floor of ten evictions (13, 21, 30, 34, 48, 86, 96)
     - 7, the same 7 on the floor of ten evictions

The seven seeds at 1.0 ns are a separate miss. The run fails when its random
traffic makes fewer than ten evictions, and these seeds made 2, 4, 8, 8, 8, 5
and 9 before the fix and after it. At 1.111 ns the same seeds made 26, 18, 33,
62, 40, 69 and 20. The ring clock stays at 10 ns, so the register accesses
between phases last a different number of core cycles at each period, and
the traffic drawn after them differs. The smallest count at 1.111 ns is 10.
The floor is a check of the stimulus, not of the slice, so it
was left as it is, and the seven runs stand as misses of the random run at
1.0 ns until its traffic makes more evictions.

A set held at most 8 fillings in one run, and at most 2 in 195 of the 240
runs. Random seed 17, which failed at both periods, replaces seed 1 in the
bench runs of both levels, since a design file lists at most twelve runs.
Seed 2, which failed at 1.0 ns, stays.

Bad case
--------

``make bench-seeds-bad`` copies the RTL into the build folder and changes the
bank's way choice so that it fills way 0 only when no other way is free,
which no order of transfers gives, and runs seeds 1 to 4 at 1.111 ns. Each
run must fail on the model's pLRU victim, and each does::

   seed 1: BENCH FAIL: model at 3006.848 ns, cycle 2704: set 35 of bank 1
     evicted region 00001908d, the pLRU victim is 00001ac8d

A first try filled the last free way instead of the first, and every run
passed. That change mirrors the way numbers, and the tree pLRU is symmetric
under the mirror, so no pin can tell it from the RTL.

Sign-off at 900 MHz
-------------------

With the changed testbench and run lists::

   signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/sf_bank.toml --only lock,design,bench,coverage,mutants -j 4

Both gave SIGNOFF PARTIAL with every check that ran passed. The slice::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  bench        16 of 16 items passed, 248 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 946 s
           note: survivor 108 (control): rtl/sf_ingress_channel.sv:53: u_core_reset_sync.stage[1] stuck at 1 ...

Coverage reached 98.1% of lines and 96.9% of branches, and the mutants 30 of
30 and 19 of 20 in control logic. Survivor 108 is the one that *Mutants at
eight ways* already lists. The runs' 44 s are wall time on a shared machine
(the 1.0 ns trial of the old testbench took 47 s), and seed 17's run takes
2.7 s against 3.2 s for seed 1's.

The bank::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 295 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 546 s

Coverage reached 97.0% of lines and 96.9% of branches, and the mutants 30 of
30 (one more proved equivalent and replaced) and 20 of 20 in control logic.

Respin and 1 GHz
----------------

``make b0-bench`` passed at both levels (bank 15 of 15 items, slice 16 of 16),
and ``make b0-bench-bad`` behaved as before: B0's testbench on A0's RTL fails
the bench with the three lines of B0's cases and passes every other run.

At 1 GHz the bench alone was run at both levels::

   signoff run signoff/sf_slice_1ghz.toml --only lock,design,bench -j 2
   signoff run signoff/sf_bank_1ghz.toml --only lock,design,bench -j 2

Both reached OPEN on the bench with only reset_mid failing, the simulator's
lost ring clock edge that stays a tool row (slice 15 of 16 items, bank 14 of
15). Random seeds 2 and 17 passed at 1.0 ns at both levels::

   OPEN  bench        15 of 16 items passed, 187 s
           fail run/test=reset_mid: BENCH FAIL: reset_mid at 4473.300 ns (core cycle 4473,
             ring cycle 447): ring packet 5ee2a44d without its data word

Not run
-------

Gate-level simulation, coverage and mutants were not run at 1 GHz, so the
gate-level rows of random seed 2 at 1.0 ns were not checked on the netlists.
Nothing was run in the four-state simulator.
