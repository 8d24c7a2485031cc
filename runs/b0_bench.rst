B0 function: the testbench on the respin's RTL
==============================================

Revision B0 is A0 with two changes. An eviction notice whose region matches
any live in-flight entry now waits behind those entries like a request, and
each bank keeps a sticky saturation flag on ``spare_out[0]`` that the top ORs
into ``STATUS`` bit 2 until the next core reset. The RTL change is
``eco/b0/rtl.patch``, with ``sf_inflight.sv`` for the notice hold and
``sf_bank.sv`` for the flag. The top needs no change, because A0 already
reads ``STATUS`` bit 2 from the OR of the four banks' ``spare_out[0]``
(``bank_flag`` of ``sf_regs``), which A0's banks drive low. The testbench and
reference model change is ``eco/b0/tb.patch``. ``make b0-sources`` (in
``eco/eco.mk``, which the Makefile includes) copies ``rtl/``, ``tb/`` and
``tests/`` to ``build/b0`` and applies both patches without fuzz, so a patch
that no longer fits stops the build. It also writes the design files that
``signoff/sf_bank_b0.toml`` and ``signoff/sf_slice_b0.toml`` read through
their variable ``b0``.

The RTL change
--------------

A0 keeps the nets that B0 rewires (see *Respin B0* in the specification), so
the patch only changes what drives them. In the table:

.. list-table::
   :header-rows: 1

   * - net
     - A0
     - B0
   * - ``ntc_wait``
     - ``|(ntc_match & wait_pend & ~pend_woken)``
     - ``ntc_any_match`` (``|ntc_match``)
   * - ``dep_source``
     - ``take_req ? req_match : '0``
     - ``take_req ? req_match : ntc_match``
   * - ``wait_dep_take``
     - ``take_wait & take_req``
     - ``take_wait``
   * - ``wait_pend_take``
     - ``take_wait & take_ntc``
     - 0

So the notice head waits behind every live entry of its region, a taken
notice loads its dependence vector from ``ntc_match`` as a request does from
``req_match``, and a waiting notice goes to ``wait_dep`` instead of
``wait_pend``. ``dep_source`` and the two alloc terms are read only when an
entry is allocated, so their values in a cycle without a take don't matter.

In the bank, a flag register is set by ``count_saturating`` and cleared by
the bank's core reset (``rst_n``), and drives ``spare_out[0]``.
``count_saturating`` is high in a write-back cycle that carries a completion
and writes a count of 15. A count reaches 15 only through a request hit, and
a core reset clears the tag arrays with the flag, so this is the cycle after
the count saturates. Correction writes are left out by the valid completion
of the same cycle.

The function is that of the earlier patch, which wrote the same logic
without A0's kept nets and also changed ``sf_regs.sv`` and ``sf_slice.sv``.
The gates below are counted from the RTL, as each change rewires A0's kept
nets. Patch synthesis (``make b0-gates``) was not run on this patch.

.. list-table::
   :header-rows: 1

   * - change and level
     - logic the change adds
     - cells
   * - notice hold, top
     - an AO22 for each bit of ``dep_source`` (``req_match`` with
       ``take_req``, ``ntc_match`` with its complement), and the inverter for
       that complement. ``ntc_wait`` moves onto ``ntc_any_match``,
       ``wait_dep_take`` onto ``take_wait``, and ``wait_pend_take`` is tied
       low.
     - 16 AO22 and 1 inverter
   * - saturation flag, bank
     - the flag register on a spare scan flop, its hold OR and its reset
       term. The polarity of the A0 nets found on the routed bank may add an
       inverter.
     - a spare flop and about 2 gates
   * - status bit, top
     - none, A0 already ORs the banks' ``spare_out[0]``
     - 0

Testbench
---------

The twelve A0 runs stay, since sign-off takes at most twelve, and the
directed cases of each change are added to the run whose subject they share.

``test=races`` ends with eight notice cases. In each, request R of cluster 1
for line 2 of a new region waits, the notice of cluster 1 for line 2 meets
it, and a request of cluster 2 for line 6 comes behind both. Held, the notice
empties the region that R allocated, so the last request gets a zero vector.
A notice that went ahead would be stale and leave cluster 1 present. R waits on a
pending set (bank 3, a full set whose victim's invalidates are held) or on a
store credit (bank 2 with all 32 store credits in use), and the notice is at
its channel head in the cycle R is taken, is searched one or two cycles
later, or arrives 40 cycles later with R parked. Queued flits now carry the
core cycle at which they go out, which places each flit to the cycle. A
trace of the table in a private build (not part of the bench) showed each
case taken as intended.

``test=reset_mid`` ends with the flag, one bank at a time after a core reset
of the minimum 40 ns: fourteen requests for one line leave ``STATUS`` bit 2
clear at a count of 14, the fifteenth sets it, and it stays set through
notices on the sticky count, 300 cycles of random traffic and a ring reset
of 30 ns. Each step reads ``STATUS`` over the ring, and the next core reset
must clear the bit.

The reference model follows B0 in three places. Transfers held back for a
victim region replay in arrival order, where A0 replayed notices first. It
keeps one saturation flag a bank, set when a request takes a count to 15, and
the expected ``STATUS`` carries their OR. The A0 runs whose outcome changes:

.. list-table::
   :header-rows: 1

   * - run
     - A0
     - B0
   * - ``test=basic``
     - ``STATUS`` 0x1 after the sticky count
     - 0x5, bank 0 saturated
   * - ``test=races``, re-allocated victim
     - both notices replay before the parked request, count of line 3 at 3
     - they wait behind it in arrival order, cluster 45's notice takes one
       count back (2), one stale notice fewer
   * - ``test=workload``
     - 1000 per 1000 cycles
     - 999 with the A0 stimulus, because two notices met a notice of their
       region still in flight and waited, and one request then met such a
       notice. Each wait costs a replay cycle of the table.

Spread addresses (``wide_addresses``) now also skip a region that had a
notice in the last 24 cycles, as they already skip a region with a request
outstanding, and the workload then gives 1000. This changes the stimulus of
``test=workload``, of the last phase of ``test=random`` and of the held
responses of ``test=store``. ``test=region`` sends bursts of 24 notices to
one region, which B0 serves one at a time, and its run grows from 4,777 to
5,226 cycles with the same figure of 703.

Results
-------

The runs below are on the RTL and testbench of commit 8e8974b, with the
rewritten ``rtl.patch`` and the unchanged ``tb.patch``. Both patches applied
without offset or fuzz. The build folder was given with ``BUILD``.

``make b0-bench THREADS=4``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 69 s
   SIGNOFF PARTIAL sf_bank_b0 (not signed off): 3 passed; ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 64 s
   figures: bench_region_interval_centicycles=703 bench_throughput_permille=1000 bench_latency_cycles=9
   SIGNOFF PARTIAL sf_slice_b0 (not signed off): 3 passed; ...

The target ran twice, once as ``make -f Makefile -f eco/eco.mk`` and once as
plain ``make`` after the Makefile took in ``eco/eco.mk``, with the same
result. The twelve runs took 20.1 s of simulation together, against the 40 s
that the design file allows. ``reset_mid`` is the longest at 35,910 core
cycles, half of its watchdog.

Every run log of the top's bench, without the simulator's own timing lines,
is identical to that of the earlier patch applied to the RTL of the commit
before 8e8974b, with the same testbench. A sequential equivalence of the two
B0 versions of ``sf_inflight.sv`` in the open synthesis tool (``equiv_make``,
``equiv_simple -seq 2``, clock gate cells as black boxes, assertions left
out) proved all 3,676 compared nets. The same job with ``dep_source`` left at
A0's value left 240 of them unproven, so it can fail. That job is not part of
the repository.

``make b0-bench-bad`` runs the B0 testbench on A0's RTL. It passes when
sign-off fails the bench, the three runs with B0 cases fail on those cases'
lines and the other nine pass::

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        13 of 16 items passed, 64 s
     fail run/test=basic: ... register 02 reads 00000001, expected 00000005
     fail run/test=races: ... register 06 reads 00000183, expected 00000182
     fail run/test=reset_mid: ... saturation in bank 0 left STATUS bit 2 clear

.. list-table::
   :header-rows: 1

   * - run
     - A0 RTL
     - B0 RTL
   * - ``test=basic``
     - fail, 4 reads of ``STATUS``
     - pass
   * - ``test=races``
     - fail, all 8 notice cases ("the notice went ahead of the request it
       met"), stale counts, then the watchdog
     - pass
   * - ``test=reset_mid``
     - fail, all 4 banks at each of the three reads after saturation
     - pass
   * - the other nine
     - pass
     - pass

A private build of the earlier patch with bank 3's flag left out of the OR
failed ``reset_mid`` on bank 3 alone, so each bank's path is seen. This was
not repeated on the rewritten patch.

A0's own function sign-off still passes on A0 (``signoff run
signoff/sf_slice.toml --only lock,design,bench -j 4``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        16 of 16 items passed, 92 s
   figures: bench_region_interval_centicycles=703 bench_throughput_permille=1000 bench_latency_cycles=9

Not run
-------

Coverage, mutants and the netlist simulations of the B0 sign-off were not
run, nor the four-state simulation of the simulator script, nor patch
synthesis, the ECO scripts or the equivalence of a B0 netlist. Whether the
routed A0 databases carry each kept net under its name was not checked here.
The reference model takes a notice and a request of one region in arrival
order at the pins. The table takes them in that order while the ingress hold
keeps a request behind an older notice, but a notice that arrives after a
request still waiting in its channel can be taken first. The random stimulus
sends no notice to a region with a request outstanding, and the directed
cases place every flit, so no run meets that order. Each change was run with
the other applied; the patches were not run one at a time.
