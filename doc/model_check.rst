Protocol model check
====================

The slice's protocol was checked with two small Murphi models before the bank
and in-flight table RTL, at the smallest size at which requests collide. The
message model covers what the clusters, the mesh and the filter say to each
other. The pipeline model follows the in-flight table, the bank pipeline and
the sequencer cycle by cycle. Both are in ``model/`` and run with
``make model``, which generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on four threads under a limit of 300 s. Build
products go to ``/var/cache/fuchu-sf/model`` (make variable ``BUILD``).

Each fix of the interface and specification is a constant in the model that is
true in the slice. ``make model`` runs both models with every fix on, expecting
no error, and then each known fault with its fix turned off, expecting the
named violation. Any other outcome fails the target.

Message model
-------------

``sf_message.m`` has two clusters, one bank with one set of one way, two
regions (both in that set, so every allocation of the other region evicts),
two lines per region, line counts that stick at 2, a victim store of one entry
and a wait list of three. Each cluster has an in-order request channel (one
request outstanding) and an in-order notice channel of two, each standing for
the mesh and the ingress buffer together. The bank serves one transfer
atomically. Responses leave through an egress queue of two, invalidates from
the victim store, and both reach a cluster through one in-order east queue of
three, which stands for the next stop's delivery order. Every cluster issues
at most four requests in all, so every run drains.

A response that a cluster did not ask for is an error. An invalidate for a
line that the cluster no longer holds is ignored, since its notice may be in
flight. The properties are:

* ownership: a cluster that holds a line is in the presence vector of the
  tracked region, or an invalidate for that line to that cluster is still in
  the victim store or the east queue;
* requests complete: from every state a state without an outstanding request
  can be reached (rumur's liveness check), which covers deadlock.

It leaves out the pipeline timing, credit waits (one set and one store entry
cannot produce one), ECC, the in-flight table capacity and per-bank order.

Pipeline model
--------------

``sf_pipeline.m`` fires one rule per core cycle. It has two clusters, one bank
with two sets of one way, four regions (two per set), one line per region,
counts that stick at 2, an in-flight table of three entries with one kept for
notices, one store credit and a response queue of two. The rule chooses the
west flit of the cycle (a request or notice from either cluster, or none) and
whether the east invalidate register is held by a withheld credit. At most
five flits enter in all.

Each cycle runs these stages from east to west, so every stage reads its
upstream register as it was at the start of the cycle:

#. the east response register leaves and the cluster holds the line;
#. the east invalidate register leaves unless held, and its pending clear goes
   into the bank's clear slot;
#. the sequencer moves the store head to the east register once every
   response that was queued before the victim has left;
#. the table applies the completion item that reached the top, then the bank's
   output register moves to the top capture register;
#. stage 5 of the bank decides hit, miss, pending wait, credit wait or victim
   for the transfer read in stage 4, and stage 6 marks the set's write;
#. arbitration puts the pending clear into stage 4 first, else the input
   buffer head unless a transfer of its set is in stage 4, 5 or 6;
#. dispatch sends one transfer: a ready replay (a region's notices first, then
   its requests, each in arrival order), else the notice head, else the
   request head. A request matching a live entry takes an entry and waits
   behind it, and a notice matching an entry in a pending wait waits with it.

The properties are ownership as above, order (a request completes only when no
older entry of its region is live, so requests go in arrival order and never
pass an older notice), credit order (no transfer takes a store credit while an
older credit waiter exists) and transfers complete (liveness: the table and
the channel heads can always empty).

It leaves out ECC passes, the tag clear after reset, the ingress register and
credits, the bank input credits and egress slot reservation (one request per
cluster can't overflow the queue), east response credits, and more than one
line per region.

Results
-------

Runs of ``make model`` on four threads each:

.. list-table::
   :header-rows: 1

   * - case
     - fix turned off
     - outcome
     - states
     - time
   * - message
     - none
     - no error
     - 814,365
     - 14 s
   * - message_stale_notice
     - notices replay first, stale-notice drop
     - ownership fails
     - 29,843
     - below 1 s
   * - message_invalidate_order
     - invalidates held behind earlier responses
     - ownership fails
     - 268
     - below 1 s
   * - message_late_notice
     - notice delivered and dispatched before a later request
     - ownership fails
     - 24,701
     - below 1 s
   * - message_notice_in_flight
     - no notice while a request to its region is outstanding
     - ownership fails
     - 170,151
     - 1 s
   * - pipeline
     - none
     - no error
     - 503,501
     - 34 s
   * - pipeline_wait_crossing
     - pending clear through the bank pipeline
     - transfers complete fails
     - 313,781
     - 27 s
   * - pipeline_credit_wake
     - a wake frees the oldest credit waiter of the bank
     - transfers complete fails
     - 497,421
     - 50 s
   * - pipeline_credit_order
     - returned credit reserved for a replay
     - credit order fails
     - 64,405
     - 1 s

A first message model without the request limit explored 129 million states
in 23 minutes and was stopped in its liveness pass after 30 minutes, so the
limit of four requests was added. The whole target takes about 90 s with three cases at a
time. With only the notices-first replay turned off, the message model found
no error at this size, because the stale-notice drop alone caught every case.

Counterexamples
---------------

In the traces, C0 and C1 are the clusters, R0 and R1 the regions of the
message model, and a line is written as region.line.

Stale notice (notices first and stale-notice drop both off). C1 requests R1.1
and holds it. C1 requests R0.0 and then evicts R1.1. The request for R0
evicts R1, whose invalidate goes to C1. C0's request for R1.1 allocates R1
with C0 present and count 1 at 1. C1's old notice then takes count 1 to zero
and R1 is no longer tracked while C0 holds R1.1.

Invalidate order (hold off). C1's request allocates R1. C0's request for R0
evicts R1 while C1's response is still in the egress queue. The invalidate
leaves first, C1 ignores it because it does not hold the line yet, and the
response then gives C1 a line of a region that nobody tracks.

Late notice (notice-ahead rule off). C1 holds R1.1, evicts it and sends a new
request for R1.1. R1 is evicted by C0 and its invalidate reaches C1. C1's
request overtakes its own notice and allocates R1 with C1 present, and the
notice then takes count 1 to zero while C1 holds the new copy.

Notice in flight (the new rule off). C0 holds R0.0 and sends a request for
R0.1, then evicts R0.0. R0 is evicted and its invalidate reaches C0. C0's
request allocates R0 with C0 present. C1 then requests R0.0 (count 0 at 1),
and C0's notice for its old copy of R0.0 passes the presence check, because
C0 is present again, and takes count 0 to zero while C1 holds R0.0. C0 then
evicts R0.1, the counts are all zero and R0 is dropped while C1 holds R0.0.
The presence bit can't tell an old copy from a new one for a cluster that
requested the region again, so the stale-notice drop does not cover it.

Wait crossing the clear (clear in the pipeline off, so the bank clears its bit
when the invalidate leaves and a wake goes straight to the table). C0
allocates R3, then R2 evicts R3 in set 1. C0 evicts R3, and its notice misses
in set 1 while the pending bit is set. The invalidate is held for two cycles
and leaves in the cycle after the notice read the bit. The wake reaches the
table one cycle before the notice's pending wait, so the entry waits with
nothing left to wake it, and the table never empties.

Credit waiter not woken (credit wake off, so only a wake of its own set frees
a credit waiter). R3 evicts R2 in set 1 and takes the only credit. R1 then
misses in the full set 0 and waits for a credit. The set 1 clear returns the
credit and wakes set 1 only, so the R1 request waits forever.

Credit taken out of order (reservation off). R1 evicts R0 in set 0 and takes
the credit. R2 misses in the full set 1 and waits for a credit. When the set 0
clear returns the credit, a new request for R0 in set 0 reaches stage 5 before
the woken R2 replay and takes it.

Decisions for the specification
-------------------------------

The models needed these rules, and the fixed models pass with them:

#. A cluster sends no eviction notice for a region while it has a request to
   that region outstanding (sent and not yet answered). The mesh rule that a
   notice is delivered before that cluster's later request to its region
   still holds. Without it a notice for an evicted copy decrements the new copy
   of a region that the cluster has requested again, and no check in the slice
   can tell the two copies apart.
#. A notice that misses in a set whose pending bit is set completes as a
   pending wait, like a request, and is replayed after the wake (the
   wait-crossing trace uses such a notice).
#. The same-set stall covers a transfer of the set in stage 4 as well as one
   with a write in stage 5 or 6, because the stage 4 transfer writes two
   cycles later and a read in between would miss that write.
#. A replay woken from a credit wait that no longer needs its reserved credit
   (it now hits, or finds its set pending) hands the credit on: the bank keeps
   it reserved while other credit waiters remain and marks that replay's
   completion so that the table wakes the next oldest credit waiter of the
   bank. Otherwise the credit stays reserved and no waiter is woken. The
   completion item needs a field for this, since a done or pending wait item
   can carry it in the same cycle.
#. A pending clear occupies stage 4 ahead of the input buffer head and emits
   its wake from stage 5 in completion order.
#. A victim records the responses already queued in the egress, and its
   invalidates leave only after those have left the east pins.

No counterexample was run with decisions 2, 3 or 4 turned off.

Testbench scenarios
-------------------

Each counterexample, stated at the slice pins. Regions A and B map to one set
of one bank, as do regions P and Q of another set. Clusters C and D are any
two clusters. "Full set" means ``WAYS`` regions resident in that set.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected at the pins
   * - stale notice
     - D requests B line 1. D then requests A, which fills the set so that B
       is the victim, and evicts B line 1. Hold D's notice at the west pins
       until B's invalidate has left and C's request for B line 1 has been
       answered.
     - B's invalidate to D, then C's response zero. D's notice is counted in
       ``NTC_STALE``. A later request from D for B line 1 gets a vector with
       bit C set.
   * - invalidate order
     - C's request allocates B with ``east_rsp_credit`` withheld. D's request
       makes B the victim. Return ``east_binv_credit`` at once, and
       ``east_rsp_credit`` 30 cycles later.
     - B's invalidate to C leaves the east pins only after C's response for B.
   * - late notice
     - C holds A line 1 and sends its notice and then a new request for A
       line 1 in the next cycle, after A was evicted by D and its invalidate
       left.
     - C's notice is served first and counted as stale. C's response is zero
       and A is allocated with count 1 at 1. A later request from D for A
       line 1 gets a vector with bit C set.
   * - notice in flight
     - The testbench's cluster model obeys rule 1 of the decisions, and a
       check in it fails any notice for a region sent while the same
       cluster's request to that region is unanswered. Directed run: C holds
       A line 0 and requests A line 1 in the cycle after D's request for B
       has made A the victim (full set). D then requests A line 0.
     - A's invalidate for line 0 to C leaves before C's response for A
       line 1, which is zero. C sends no notice for A line 0. D's response
       has bit C set.
   * - wait crossing the clear
     - C allocates P, then D's request evicts P (full set). Withhold
       ``east_binv_credit``. C's notice for P arrives so that it reads the
       pending bit in the cycle the invalidate leaves. Sweep the notice's
       arrival over eight cycles around the credit's return.
     - Every transfer completes: the west credits all return, and later
       requests to P and Q are answered.
   * - credit waiter not woken
     - Fill the store credits of one bank with victims of set P and Q
       (withheld ``east_binv_credit``). Send a miss that needs a victim in
       another full set of that bank. Return the invalidate credits.
     - The credit waiter completes after the first pending clear of that bank,
       in any set.
   * - credit taken out of order
     - As above, then send a new miss needing a victim in a full set of the
       same bank in the cycle the first credit returns.
     - The oldest credit waiter's response leaves before the new request's,
       and the new request waits for the next credit.
