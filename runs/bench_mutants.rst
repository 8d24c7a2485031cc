Mutants at eight ways
=====================

The sign-off's mutant check was run on the eight-way RTL of commit ffb394e at
both levels, from a clean checkout with the testbench as it stood. The bank
level runs the slice testbench with its mutants in ``u_bank0``.

.. code-block:: sh

   signoff run signoff/sf_slice.toml --only lock,design,bench,mutants -j 4
   signoff run signoff/sf_bank.toml --only lock,design,bench,mutants -j 4

Both levels passed their bars, but ten mutants survived. Seven sat at the top
and three in the bank::

   survivor 2 (all): rtl/sf_bank_pending.sv:47: u_bank3.rst_n stuck at 0 in 'bits[s] <= 1'b0;'
   survivor 9 (all): rtl/sf_bank_credit.sv:47: bit 0 of a constant inverted in 'reserved - 1'b1'
   survivor 15 (all): rtl/sf_clock_gate.sv:8: ... scan_en inverted at pin SE of u_bank2.u_retry.g_entry[1].u_gate.u_icg
   survivor 20 (all): rtl/sf_sync.sv:14: u_ring_reset_core_sync.stage[1] stuck at 1
   survivor 95 (control): rtl/sf_binv.sv:165: 'stamp_last == 3'(q)' inverted, in the logic of u_binv.g_stamp[5].merge_here
   survivor 105 (control): rtl/sf_bank_credit.sv:39: u_bank0.stage5_clear inverted as the condition of 'if (waiting != '0) begin'
   survivor 108 (control): rtl/sf_ingress_channel.sv:53: u_core_reset_sync.stage[1] stuck at 1 in 'pin_valid <= 1'b0;'
   survivor 8 (all): rtl/sf_bank_way.sv:81: g_way[7].u_way.data_error inverted
   survivor 21 (all): rtl/sf_bank_fifo.sv:61: u_retry.entry[110] stuck at 0 in 'entry[read_pointer]'
   survivor 30 (all): rtl/sf_bank_pkg.sv:75: bit 6 of a constant inverted in 'syndrome == column', in g_way[3].u_way.flip

Causes and new tests
--------------------

Each survivor was first repeated alone in a build of the check's mutated RTL
with the changed testbench, and every new test was run without a mutant first.
The RTL was not changed. No run was added, because the bench already has
twelve, so the new tests live in the runs whose subject they share.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench missed it
     - new test, run
   * - 2, set 71 of bank 3 never pending
     - A second miss behind a held victim was sent to a few sets only, and
       the reference model did not check that it waits.
     - The model fails a miss answered while an earlier victim of its set is
       still held. The sweep run ends with two misses back to back in every
       set of every bank, so every set has a pending wait (1,024 sets, seen
       in a scratch probe of the completion stream).
   * - 9 and 105, the bank's reserved-credit count wrong
     - Both leave the reserved count wrong, which changes nothing until a
       woken waiter finds it at zero (after 64 reservations for 9, whenever
       its count of waiting cycles passes a multiple of 64 for 105). The
       credit-order test woke twelve waiters.
     - The credit-order test in the store run wakes 128 waiters in turn, twice
       the counters' range, with holds of 80 and 81 cycles in alternate rounds
       so that the rounds don't keep step with the counters.
   * - 21, the replay mark of the retry queue's second entry
     - No woken credit waiter ever took an ECC retry, and bank 0 never saw an
       ECC error at all.
     - Each woken waiter in the same test reads its set with the valid bit
       stuck at 0 in every way of bank 0, so its replay passes the retry
       queue, alternately through both entries.
   * - 8 and 30, correction of one way in bank 0
     - Only bank 2 set 77 and one bit of bank 3 had stuck bits.
     - The ECC run now sticks each of the 128 bits of set 200, at 0 and then
       at 1, in every way of every bank, and sends a stale notice to each
       bank. The expected counts come from the stored words, which the bench
       builds from the model with the specification's Hsiao columns. With the
       fault gone the set is hit, emptied by notices and filled again, so a
       word written back wrong shows as a wrong vector, count or eviction.
   * - 15, the clock gate of bank 2's second retry entry always open
     - The entry then loads every cycle, which matters only when a pending
       clear enters the bank while a retry waits there.
     - In the same ECC steps every bank takes an eviction beside the notice,
       0 to 23 cycles ahead of it, so the pending clears meet the retries. A
       scratch probe saw the second entry's input change while it was held
       4, 3, 4 and 4 times in banks 0 to 3.
   * - 95, merges into stamp entry 5 lost
     - The stamp queue was never full, so no victim joined its tail.
     - The races run holds every response and sends eleven evictions, so
       eight stamps fill the queue and two victims join the tail. Sixteen
       rounds, odd ones starting with one more victim, put merges on each
       of the eight entries four times.
   * - 20, the core half of the handshake not cleared by a ring reset
     - The write cut by a ring reset was accepted whether or not it was
       applied.
     - The reset_min run cuts eleven writes with ring resets that start 1.5
       to 21.5 ns after the data word is on the pins and requires that none
       is applied. A scratch sweep of the same access from 1.5 to 79.5 ns
       found writes applied from 25.5 ns on, and none before.

Survivor 108 is equivalent at the ports. Without its reset, ``pin_valid``
takes ``west_valid & link_up`` in the first cycle of the synchronized core
reset, while ``link_up`` still holds its old value, and 0 in every later
cycle. Everything that reads ``pin_valid`` (the buffer slots, the credit count,
the channel head and the in-flight search) is reset in that same cycle, and
the banks take their own reset one cycle later, so the pulse reaches no
register that outlives the reset and no output.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``sf_slice``
     - 26 of 30
     - 30 of 30
     - 17 of 20
     - 19 of 20 (108, equivalent)
   * - ``sf_bank``
     - 27 of 30, 1 proved equivalent
     - 30 of 30, 1 proved equivalent
     - 20 of 20
     - 20 of 20

From the reports after the change::

   sf_slice  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   sf_slice  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   sf_bank   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   sf_bank   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The bench figures did not move (throughput 1000, latency 9, region interval
703). The twelve runs now take 20.3 s together in a build at four threads,
against 13.3 s in the bench logs of the first check. The ECC, store, races
and sweep runs grew the most, and reset_min now ends at 37 us of its 80 us
watchdog. The mutant check took 689 s at the top and 291 s for the bank,
against 634 s and 206 s before.

Coverage, the netlist simulations and every check past the bench were not
run, and the lock check had nothing to compare in the working copy. The new
model check judges a miss by arrival order at the pins. It could misjudge a
miss that arrived behind a request held by a notice waiting on a pending set,
which no run sends.

Re-run on the main line
-----------------------

The function sign-off ran again on the RTL of commit 8e8974b with this bench
(``--only lock,design,bench,mutants -j 4`` at each level): both levels
passed, the slice in 635 s with survivor 108 alone, the bank in 251 s with
none. The signed-off layouts of runs b20 and s14 were judged with the bench
before this change. The respin's bench patch still applies to this bench
and ``make b0-bench`` passed on it (bank 15 of 15, slice 16 of 16 items).
