Response slot count
===================

A one-line fault in the dispatch unit passed every run of the testbench on
commit ff42e0e:

.. code-block:: text

   rtl/sf_dispatch.sv, line 35
     old: localparam int SLOTS = 12;
     new: localparam int SLOTS = 11;

The specification (*Back-invalidation and egress*) gives 12 response slots:
a request takes one at dispatch and returns it when its response leaves the
east output register, so withheld east credits stop dispatch. The RTL was not
changed for this record.

Why no run caught it
--------------------

With 11 slots the slice still dispatches at one transfer per cycle while
east credits come back at once: a slot returns in fewer than 11 cycles, so
the workload run still measures 1,000 transfers per 1,000 cycles and the
latency run 9 cycles. The runs that withhold east credits (store, races,
random) judge order, vectors and that every response comes, and none of
these changes when dispatch stops one request earlier. Nothing counted how
many requests the slice takes while no response can leave.

With the bench of ff42e0e all twelve runs passed on the fault in the
four-state simulator (``tools/sim_bench.sh``, 1.111 ns), as the fault's
report states for CI.

New test
--------

Commit 2c2267f adds ``response_slots`` to the races run, after the stamp
rounds:

#. The bench spends the response credits that the slice holds, then gives
   back exactly one credit for each response still held, so the slice holds
   no credit and every slot is free. If any credit or held response is left
   the run fails (``response slots not emptied``).
#. With every response held it offers 24 requests to free regions (the four
   banks in turn, six fresh sets) and counts the request credits that come
   back in the next 200 cycles. Each one marks a request that left the
   request channel; a request with no slot waits there (*Slice interface*:
   a request that still waits in the request channel while every response
   slot is taken has no table entry). The count must be 12.
#. Credits then come back at once and the run waits until every response
   has left, as the other runs do.

The bench counts the credit pulses at the west pins; it reaches nothing
inside the slice.

Seen to fail
------------

Each case is a scratch copy of the tree with one line changed, run in the
sign-off's simulator (Verilator 5.046) and in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - case
     - races run
   * - ``SLOTS = 11`` (the fault)
     - fails: ``11 requests left the request channel while every response was
       held, against 12 response slots``; the other eleven runs pass.
       ``signoff run signoff/sf_slice.toml --only design,bench`` on this
       copy ends SIGNOFF FAIL with ``run/test=races`` the one failed item
   * - ``SLOTS = 13``
     - fails: the sign-off's simulator stops on the egress queue's overflow
       assertion; the four-state simulator counts 13 and its model then
       finds responses that match no request
   * - the bench without the credits of step 1
     - fails: ``response slots not emptied: 0 credits in the slice, 11
       responses held``, then ``1 requests left the request channel``

Runs on the unchanged RTL
-------------------------

- Four-state simulator, all twelve runs at 1.111 ns and at 1.0 ns: pass.
- CI (``.ci/run``) on a clean clone of 2c2267f with an empty HOME: exit 0 in
  14 min 42 s. Function at the top: bench pass, coverage 98.1% of lines and
  96.9% of branches, mutants 30 of 30 and 19 of 20 in control logic (the
  same survivor as before, which is equivalent at the ports). The races run
  took 4.2 s of the twelve runs' 58 s; the sign-off notes that runs over
  40 s in all make the netlist simulations and mutants slow.
- The respin's bench patch still applies without fuzz to the new bench.
  ``make b0-bench`` passed (bank 15 of 15, slice 16 of 16 items), and
  ``make b0-bench-bad`` passed: B0's bench on A0's RTL fails the basic,
  races and reset_mid runs with B0's own lines, and the races run does not
  fail on the new step there.

Run r9 (``run_r9.rst``), one whole sign-off on 2c2267f, ran the new races
run in the sign-off's simulator at both grades, at both levels and
revisions, on the RTL and on the synthesis and layout netlists from every
start: it passed everywhere.

Weakness: the count is taken over a fixed 200-cycle window. A slice that
took a thirteenth request later than 200 cycles after the first offer would
pass this step.
