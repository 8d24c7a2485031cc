Testbench at 1.0 ns (the 1 GHz grade's bench)
=============================================

The sign-off of the 1 GHz grade runs the locked testbench with
``+period_ns=1.0``. On the RTL of commit dc76b55 every run passes at 1.111 ns
and two runs fail at 1.0 ns, in the bench and in gate-level simulation of
both netlists (``signoff run signoff/sf_slice_1ghz.toml --only design,bench``;
the bank's configuration runs the same bench)::

   fail run/test=random,seed=2: BENCH FAIL: model at 2610.000 ns, cycle 2610:
     set 3 of bank 2 evicted region 00001bc0e, the pLRU victim is 00001b40e
   fail run/test=reset_mid: BENCH FAIL: reset_mid at 4473.300 ns (core cycle
     4473, ring cycle 447): ring packet 5ee2a44d without its data word

Both were traced with monitors bound into a copy of the bench, kept in the
build folder only. At 1.0 ns the core edges fall on whole and half
nanoseconds and the ring edges on .3 ns, so the two clocks never share an
edge in this bench.

random, seed 2
--------------

A notice that takes a region's last count overtakes an earlier miss request
to another region of the same set, and the slice gives the way that the
notice frees to the miss. In bank 2, set 3: request 3dae (tag 70, a miss)
reaches the west pins at 714 ns behind four queued requests, notice 37a4
(tag 67, its last count) arrives at 715 ns on the empty notice channel and
is taken first, its hit at 722 ns clears way 1, and request 3dae is decided
at 728 ns as a miss allocated to way 1. The reference model frees a way only
for requests that arrived later at the pins (``tb/sf_ref_pkg.sv`` stamps the
free with the arrival order at line 249 and applies it at lines 426 and
427), so it puts tag 70 into way 2, and its pLRU victim differs from then on.
The RTL's pLRU is correct: the model's own pLRU rule replayed over the RTL's
touch order gives every eviction that the RTL made.

*Slice interface*, section Ordering, leaves the order between transfers to
different regions free and asks a testbench to accept either outcome, so
this is a fault of the testbench's model (and of its generator, which guards
a miss against earlier notices only). It is not tied to 1 GHz: random seeds
17, 22, 59, 68, 74, 100, 103, 119 and 120 fail the same way at 1.111 ns (9 of
120 seeds, against 25 of 120 at 1.0 ns). B0, which holds such a notice
behind the request, passes the run at 1.0 ns. The testbench is locked, so
the run stays a listed miss.

The model was fixed later, when the testbench could change for this fault,
and random seed 2 now passes at 1.0 ns. *Order of a miss and a later notice
in the testbench* gives the fix and the seeds before and after.

reset_mid
---------

The simulator that sign-off uses (Verilator 5.046) drops the ``clk_ring``
rising edge at 4458.3 ns: no ring flop is clocked there, so ``ring_out_data``
holds the data word 5ee2a44d for ring cycles 445 and 446, and the bench reads
the second copy as a new packet's header. A monitor bound into a copy of the
bench with ``always @(posedge clk_ring)`` also misses that edge, so the clock
itself is lost, not a flop of the RTL. The second round's core reset lands at
4453.3 ns (``period_ns * 0.3 * round``), exactly on a ring falling edge, and
the forked branch that waits 5 ns then resumes at 4458.3 ns, in the same time
step as the ring clock's rising toggle, and calls ``ring_access``, which
waits on ``@(negedge clk_ring)``. At 1.111 ns the offset is 0.333 ns and
nothing lines up.

The standard leaves free only the order in which the two resumed processes
run in that time step (*IEEE Standard for SystemVerilog*, 1800-2017,
sections 4.3 and 4.4), and either order must give the same result here.
Every flop and monitor on ``clk_ring`` has waited on its rising edge since
4448.3 ns, so the change from 0 to 1 wakes them whichever process runs first
(section 9.4.2), and the forked branch waits for the falling edge at
4463.3 ns in both orders. The bench has no race here, so it stays as it is.
Moving the reset or the ring access would only step around the fault.

The fault is in the simulator's generated code. Before a process suspends
on an event control, the simulator compares the clock with its stored
previous value for that event alone and then overwrites the stored value.
When the ring clock process has already set ``clk_ring`` to 1 in that time
step, the rising edge is dropped before the waiting processes are
triggered. Verilator 5.032 (``/usr/bin/verilator``, not the one on ``PATH``)
has no such step and counts every edge of the case below.

``tests/cases/ring_edge_lost.sv`` reduces the run to 43 lines: the bench's
two clock generators and one process on the core clock that waits 13 cycles,
``period_ns * 0.3`` and 5 ns, then ``@(negedge clk_ring)``. The fork and the
reset pulse are not needed. ``make check-ring-edge`` runs it in the three
simulators with the sign-off bench's options and prints the counts. It
passes while Icarus and the four-state simulator count every edge and the
sign-off's simulator loses one. ``make check-ring-edge-bad`` starts the wait
0.1 ns later, where nothing is lost, and the check fails on it as it must.

.. list-table::
   :header-rows: 1

   * - simulator
     - rising edges made
     - rising edges seen
   * - Verilator 5.046 (sign-off's)
     - 6
     - 5 (18.3 ns lost)
   * - Icarus Verilog 13.0
     - 6
     - 6
   * - four-state simulator (version in ``tools/README.rst``)
     - 6
     - 6

The four-state simulator runs the whole bench at 1.0 ns to BENCH PASS with
the edge present and the ring's synchronized reset one ring cycle earlier,
and ``make check-bench-1ghz`` runs reset_mid at 1.0 ns in it in place of
sign-off's run. Sign-off 1.6d on commit c0d3111 (``--only
lock,design,bench`` at 1 GHz) still fails reset_mid at 4473.3 ns on the same
packet, so the rows of reset_mid, coverage and mutants at 1 GHz stay listed
as faults of the simulator.

.. list-table::
   :header-rows: 1

   * - run
     - 1.111 ns
     - 1.0 ns, sign-off's simulator
     - 1.0 ns, four-state simulator
   * - random, seed 2
     - pass
     - fail (model)
     - fail (model, set 51 of bank 0)
   * - reset_mid
     - pass
     - fail (lost ring edge)
     - pass

No RTL change followed. Coverage and mutants need every run to pass with no
mutant on, so neither is taken at 1 GHz; both pass at 900 MHz on the same
RTL and bench.
