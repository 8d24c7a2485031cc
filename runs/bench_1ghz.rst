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

reset_mid
---------

The simulator that sign-off uses (Verilator 5.046) drops the ``clk_ring``
rising edge at 4458.3 ns: no ring flop is clocked there, so ``ring_out_data``
holds the data word 5ee2a44d for ring cycles 445 and 446, and the bench reads
the second copy as a new packet's header. The bench's first mid-traffic core
reset lands at 4453.3 ns (``period_ns * 0.3 * round``), exactly on a ring
falling edge, and a forked wait of 5 ns then wakes on the ring rising edge
at 4458.3 ns. At 1.111 ns the offset is 0.333 ns and nothing lines up. The
four-state simulator runs the same sources at 1.0 ns to BENCH PASS with the
edge present and the ring's synchronized reset one ring cycle earlier, and a
35-line module shows the same lost edge in Verilator and none in the other
simulators. A clock does not lose an edge in silicon, so this is a fault of
the simulator, listed as a tool row, and ``make check-bench-1ghz`` runs the
reset_mid run at 1.0 ns in the four-state simulator in its place.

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
