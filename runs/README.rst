Runs
====

One row per run that reached a stage worth recording. Times are ns, areas
um². WNS and TNS are setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the SRAMs' 10% derate, hold is the worst hold slack, overflow the global
router's, DRC the router's violations. A dash means the stage was not reached.
Figures that rest on the SRAMs' typical-only view, or on the placeholder bank
view at the top, are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - ``WAYS``
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - b1
     - ``sf_bank``
     - 8
     - detailed placement, 175 x 110 um
     - not read
     - not read
     - \-
     - \-
     - \-
     - 39.7% used
     - `bank_first_placement.rst`_
   * - b2
     - ``sf_bank``
     - 8
     - detailed placement, 168.3 x 108.2 um
     - 0 (+0.069)
     - 0
     - -0.010 ideal
     - \-
     - \-
     - 3,318 (52.2%)
     - `bank_first_placement.rst`_
   * - b3
     - ``sf_bank``
     - 6
     - detailed placement, 8.1 um channels
     - 0
     - 0
     - \-
     - \-
     - \-
     - 2,646 (55.3%)
     - `way_count.rst`_
   * - t1
     - ``sf_slice``
     - 8
     - global placement
     - -1.089
     - not read
     - \-
     - \-
     - \-
     - \-
     - `top_first_placement.rst`_
   * - t2
     - ``sf_slice``
     - 8
     - detailed placement, 520 x 260 um
     - 0 (+0.093)
     - 0
     - +0.021 ideal
     - \-
     - \-
     - 3,174 after synthesis
     - `top_first_placement.rst`_
   * - b4
     - ``sf_bank``
     - 6
     - sign-off, layout 3
     - +0.077
     - 0
     - +0.003 (FF)
     - 47 over adjusted capacity, none short
     - 0 beyond stock
     - 2,927
     - `sf_bank_signoff_pass.rst`_
   * - s12
     - ``sf_slice``
     - 6
     - sign-off, layout s12
     - met
     - 0
     - met
     - 260 over adjusted capacity, none short
     - see the sign-off record
     - 5,724
     - `sf_slice_signoff.rst`_
   * - b5 to b18
     - ``sf_bank``
     - 8
     - global route, floorplan and placement trials
     - see the record
     - 0
     - see the record
     - 76 to 4,996 over adjusted capacity
     - \-
     - \-
     - `sf_bank_eight_ways.rst`_
   * - b19
     - ``sf_bank``
     - 8
     - sign-off, commit 3790ebe
     - +0.087
     - 0
     - -0.0014 (FF)
     - 407 over adjusted capacity, none short
     - 0
     - 3,538
     - `sf_bank_signoff_w8.rst`_
   * - b20
     - ``sf_bank``
     - 8
     - SIGNOFF PASS, commit 5354d56
     - +0.098
     - 0
     - +0.002 (FF)
     - 69 over adjusted capacity, none short
     - 0
     - 3,532
     - `sf_bank_signoff_w8.rst`_
   * - s13
     - ``sf_slice``
     - 8
     - sign-off, commit 3fd7f4e
     - +0.150
     - 0
     - +0.006 (FF)
     - about 150 over adjusted capacity, none short
     - 0
     - 4,533
     - `sf_slice_signoff_w8.rst`_
   * - s14
     - ``sf_slice``
     - 8
     - SIGNOFF PASS, commit e379541
     - +0.094
     - 0
     - +0.012 (FF)
     - about 150 over adjusted capacity, none short
     - 0
     - 4,438
     - `sf_slice_signoff_w8.rst`_
   * - s15
     - ``sf_slice``
     - 8
     - routed, commit f0d0918 (respin hooks held); sign-off stopped, B0 not equal to its RTL
     - +0.089 (flow)
     - 0
     - +0.006 (FF, flow)
     - 213 over adjusted capacity, none short
     - 0
     - 4,450
     - `sf_slice_signoff_hooks.rst`_
   * - s16
     - ``sf_slice``
     - 8
     - sign-off, commit 4a3f735: all checks but ``levels`` (the bank's report predates an RTL change)
     - +0.098
     - 0
     - +0.008 (FF)
     - 222 over adjusted capacity, none short
     - 0
     - 4,480
     - `sf_slice_signoff_hooks.rst`_
   * - b21
     - ``sf_bank``
     - 8
     - SIGNOFF PASS on the layout of b20, after commit fd1abe4
     - +0.098
     - 0
     - +0.002 (FF)
     - 69 over adjusted capacity, none short
     - 0
     - 3,532
     - `sf_slice_signoff_hooks.rst`_
   * - bb1
     - ``sf_bank`` B0
     - 8
     - SIGNOFF OPEN (frozen M1 item, a tool row), B0 rewiring of b20
     - +0.029
     - 0
     - +0.002 (FF)
     - \-
     - 0
     - 3,532
     - `b0_eco.rst`_
   * - s17
     - ``sf_slice``
     - 8
     - SIGNOFF PASS, commit 5ab8045 (spares FIRM after detailed placement)
     - +0.128
     - 0
     - +0.009 (FF)
     - 225 over adjusted capacity (222 after repair), none short
     - 0
     - 4,428
     - `sf_slice_signoff_hooks.rst`_
   * - sb1
     - ``sf_slice`` B0
     - 8
     - SIGNOFF OPEN (frozen M1 item, a tool row, and levels), B0 rewiring of s17 with the bank of bb1
     - +0.037
     - 0
     - +0.009 (FF)
     - \-
     - 0
     - 4,428
     - `b0_eco.rst`_
   * - r1
     - both levels, A0 and B0
     - 8
     - release 1.0, ``make signoff`` on a clean clone of 874b89c: A0 SIGNOFF PASS at both levels, B0 SIGNOFF OPEN (frozen M1 tool rows; the B0 top's levels item follows its bank)
     - +0.098 bank, +0.128 top
     - 0
     - +0.002 bank, +0.009 top (FF)
     - 69 bank, 225 top, over adjusted capacity, none short
     - 0
     - 3,532 bank, 4,428 top
     - `release_1_0.rst`_
   * - r2
     - both levels, A0 and B0
     - 8
     - ``make signoff`` on a clean clone of 3b2046e (make rules on checksum stamps): the same DEFs and verdicts as r1
     - +0.098 bank, +0.128 top
     - 0
     - +0.002 bank, +0.009 top (FF)
     - 69 bank, 225 top, over adjusted capacity, none short
     - 0
     - 3,532 bank, 4,428 top
     - `release_1_0.rst`_
   * - b22
     - ``sf_bank``
     - 8
     - global route at 1.0 ns, commit dc76b55
     - +0.018 (flow)
     - 0
     - +0.015 (FF, flow)
     - 483 over adjusted capacity, none short
     - \-
     - 24,918 cells
     - `sf_bank_1ghz.rst`_
   * - b23
     - ``sf_bank``
     - 8
     - global route at 1.0 ns, commit d4b0b4b (setup margin for hold repair, density limit on the channel tops, hook net kept)
     - +0.036
     - 0
     - +0.002 (FF)
     - 119 over adjusted capacity (88 after repair), none short
     - \-
     - 26,101 cells
     - `sf_bank_1ghz.rst`_
   * - sg0
     - ``sf_slice``
     - 8
     - global route at 1.0 ns, commit f5c1b77, release 1.0's bank
     - not read
     - \-
     - \-
     - 66 over adjusted capacity (52 after repair)
     - \-
     - \-
     - `slice_grid_overflow.rst`_
   * - sg3
     - ``sf_slice``
     - 8
     - global route at 1.0 ns, commit 3086324 (spine straps feed every third rail, none at the east end)
     - +0.031
     - 0
     - +0.010 (FF)
     - 22 over adjusted capacity (11 after repair)
     - \-
     - \-
     - `slice_grid_overflow.rst`_
   * - t1
     - both levels
     - 8
     - bench at 1.0 ns on the RTL of dc76b55: random seed 2 and reset_mid fail (a fault of the bench's model, a clock edge lost by the simulator)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_1ghz.rst`_
   * - st1
     - ``sf_bank`` B0
     - 8
     - spare-stub trial on release 1.0's bank: frozen M1 item from 83 changes to 2
     - +0.017 (ECO's extraction)
     - \-
     - -0.003 (ECO's extraction)
     - \-
     - 0
     - \-
     - `b0_frozen_stubs.rst`_
   * - t2
     - both levels
     - 8
     - bench: the model accepts a miss and a later notice in either order; 120 random seeds go from 9 and 32 failures (1.111, 1.0 ns) to 0 and 7 (the run's own floor of ten evictions)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_order.rst`_
   * - t3
     - ``sf_slice``
     - 8
     - bench at 1.0 ns on commit c0d3111 (sign-off 1.6d): reset_mid fails on the ring clock edge that the simulator loses, reproduced by a 43-line case (5 of 6 rising edges in the sign-off's simulator, 6 of 6 in Icarus and the four-state simulator)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_1ghz.rst`_
   * - st2
     - both levels, A0 and B0
     - 8
     - spare access before detailed routing on local builds of ee4c789 and 55e4db6: every spare pin on its own via (bank 1,657, top 2,936), B0's frozen item passes at both levels (0 M1 changes)
     - \-
     - \-
     - \-
     - \-
     - 0 A0, 0 B0
     - \-
     - `b0_frozen_stubs.rst`_
   * - r3
     - both levels, A0 and B0, both grades
     - 8
     - release 1.1, ``make signoff`` on a clean clone of 369d163: A0 SIGNOFF PASS at 900 MHz at both levels; at 1 GHz OPEN on the locked bench's rows (and the top's levels item); B0 OPEN (frozen M1 tool rows)
     - +0.139 bank, +0.215 top (1.111 ns); +0.075 bank, +0.104 top (1.000 ns)
     - 0
     - +0.014 bank, +0.010 top (FF)
     - 68 bank, 28 top, over adjusted capacity, none short
     - 0
     - 3,828 bank, 4,593 top
     - `release_1_1.rst`_
   * - r4
     - both levels, A0 and B0, both grades
     - 8
     - ``make signoff`` on a clean clone of c15444d on a replaced machine, sign-off 1.6d: the same sign-off figures as r3 (signoff.csv rewritten byte for byte); make stopped (exit 2) when B0's 1 GHz top run lost a routing-check process to the kernel's out-of-memory kill, with four top runs at once; that run and the rest of the sequence were completed by hand in the same clone
     - +0.139 bank, +0.215 top (1.111 ns); +0.075 bank, +0.104 top (1.000 ns)
     - 0
     - +0.014 bank, +0.010 top (FF)
     - 68 bank, 28 top, over adjusted capacity, none short
     - 0
     - 3,828 bank, 4,593 top
     - `release_1_1.rst`_
   * - r5
     - both levels, A0 and B0
     - 8
     - ``make signoff`` on a clean clone of 3859d6f (spare stubs, held B0 route, the model's order fix), sign-off 1.6d: A0 PASS at 900 MHz at both levels, B0 bank PASS, B0 frozen item passes everywhere; B0's top fails setup on the notice wait (-0.6 ps at 1.111 ns, -111.6 ps at 1.000 ns) and make stopped there (exit 2); the rest of the sequence ran by hand
     - +0.139 bank, +0.172 top (1.111 ns); +0.075 bank, +0.061 top (1.000 ns)
     - 0 (A0)
     - +0.013 bank, +0.010 top (FF)
     - 68 bank, 34 top, over adjusted capacity, none short
     - 0
     - 3,828 bank, 4,605 top
     - `release_1_2_r5.rst`_
   * - t4
     - ``sf_slice`` A0 and B0
     - 8
     - top flow of 6fa8d9a (fast OR tree kept, BUFx4f reserve buffer, the OR's limit read again after repair, budget 50 ps) on r5's synthesis and bank, B0's rewiring, sign-off of slack alone at 1.0 ns: B0's top +22.6 ps (was -54.5 ps), A0's top +77.5 ps
     - +0.0226 B0, +0.0775 A0 (1.000 ns)
     - 0
     - +0.0064 (FF)
     - \-
     - 0 (B0 rewiring)
     - \-
     - `b0_wait_timing.rst`_
   * - t5
     - ``sf_slice`` B0
     - 8
     - as t4 with a budget of 35 ps: B0's top +14.2 ps at 1.0 ns
     - +0.0142 (1.000 ns)
     - 0
     - +0.0067 (FF)
     - \-
     - 0 (B0 rewiring)
     - \-
     - `b0_wait_timing.rst`_
   * - t6
     - ``sf_slice`` B0
     - 8
     - commit 6fa8d9a at eight flow threads: the routed A0 top equals r6's byte for byte; B0's top +22.6 ps at 1.0 ns and +133.6 ps at 1.111 ns
     - +0.1336 (1.111 ns); +0.0226 (1.000 ns)
     - 0
     - +0.0064 (FF)
     - \-
     - 0 (B0 rewiring)
     - \-
     - `b0_wait_timing.rst`_
   * - r6
     - both levels, A0 and B0, both grades
     - 8
     - release 1.2, ``make signoff`` on a clean clone of 6fa8d9a, sign-off 1.6d: A0 and B0 SIGNOFF PASS at 900 MHz at both levels; at 1 GHz every level and revision OPEN on the reset_mid tool rows only (and the top's levels item); make stopped (exit 2) on the project's flat hold check at FF (-1.5 ps, a top input path); the rest of the sequence ran by hand and passed
     - +0.139 bank, +0.189 top A0, +0.134 top B0 (1.111 ns); +0.075 bank, +0.078 top A0, +0.023 top B0 (1.000 ns)
     - 0
     - +0.013 bank, +0.006 top (FF); flat -0.0015 (FF)
     - 68 bank, 18 top, over adjusted capacity, none short
     - 0
     - 3,828 bank, 4,532 top
     - `release_1_2.rst`_
   * - t7
     - ``sf_slice`` A0 and B0
     - 8
     - after release 1.2, commit 250fc6a: 10 ps of flow-only hold margin on the core inputs, top flow from the clock tree stage on r6's synthesis and bank; flat hold at FF +6.0 ps (r6: -1.5 ps), A0's top at 1.111 ns and B0's at 1.000 ns on slack alone
     - +0.196 A0 (1.111 ns); +0.018 B0 (1.000 ns)
     - 0
     - +0.006 (FF, sign-off and flat)
     - \-
     - 0 (B0 rewiring)
     - \-
     - `release_1_2.rst`_
   * - r7
     - both levels, A0 and B0, both grades
     - 8
     - ``make signoff`` on a clean clone of 1871ee0 (the ring node's framing fix), sign-off 1.6d, six jobs a sign-off: A0 SIGNOFF PASS at 900 MHz at both levels and OPEN at 1 GHz on the reset_mid rows only, B0's bank likewise; B0's top SIGNOFF FAIL at both grades (setup, slew and one capacitance on the dependence muxes); flat timing passes at both grades (hold +8.9 ps at FF), own checks and respin checks pass by hand
     - +0.139 bank, +0.195 top A0, -0.078 top B0 (1.111 ns); +0.075 bank, +0.084 top A0, -0.189 top B0 (1.000 ns)
     - not read
     - +0.013 bank, +0.009 top (FF); flat +0.0089 (FF)
     - not read
     - 0
     - not read
     - `run_r7.rst`_
   * - t8
     - ``sf_slice`` B0
     - 8
     - after r7: the two choices of the dependence muxes through spare buffers (19 patch cells), B0's top rewired on r7's A0, sign-off's slack and electrical items alone
     - +0.032 (1.111 ns); -0.079 (1.000 ns)
     - not read
     - +0.009 (FF)
     - \-
     - 0 (B0 rewiring)
     - \-
     - `run_r7.rst`_
   * - t10
     - ``sf_slice`` B0
     - 8
     - after r7: each dependence choice on its bit's reserve AO22, driving both inputs of A0's AND2 of the bit (19 patch cells), B0's top rewired on r7's A0, sign-off's slack and electrical items alone: both pass
     - +0.171 (1.111 ns); +0.060 (1.000 ns)
     - not read
     - +0.009 (FF)
     - \-
     - 0 (B0 rewiring)
     - \-
     - `run_r7.rst`_
   * - r8
     - both levels, A0 and B0, both grades
     - 8
     - ``make signoff`` on a clean clone of 5312773 (the ring node's framing fix, B0's choices on the reserve AO22 into A0's AND2), sign-off 1.6d, six jobs a sign-off, exit 0: A0 and B0 SIGNOFF PASS at 900 MHz at both levels, OPEN at 1 GHz on the reset_mid tool rows only; flat timing, own checks, respin checks and the hand-off pass inside the run
     - +0.139 bank, +0.195 top A0, +0.171 top B0 (1.111 ns); +0.075 bank, +0.084 top A0, +0.060 top B0 (1.000 ns)
     - 0
     - +0.013 bank, +0.009 top (FF); flat +0.0089 (FF)
     - bank 68, top 22 (47 and 21 after repair)
     - 0
     - bank 3,827.6, top 4,524.8 (sign-off's figures)
     - `run_r8.rst`_
   * - t11
     - ``sf_slice``
     - 8
     - bench on 2c2267f: the races run requires exactly 12 requests to leave the request channel while every response is held; dispatch with 11 slots fails it with 11 counted, and with 13 slots on the egress queue's overflow assertion
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_response_slots.rst`_
   * - r9
     - both levels, A0 and B0, both grades
     - 8
     - ``make signoff`` on a clean clone of 2c2267f (r8's RTL and layout scripts, the races run's response slot count), sign-off 1.6d, six jobs a sign-off, exit 0: A0 and B0 SIGNOFF PASS at 900 MHz at both levels, OPEN at 1 GHz on the reset_mid tool rows only; every figure read equals r8's
     - +0.139 bank, +0.195 top A0, +0.171 top B0 (1.111 ns); +0.075 bank, +0.084 top A0, +0.060 top B0 (1.000 ns)
     - 0
     - +0.013 bank, +0.009 top (FF); flat +0.0089 (FF)
     - not read
     - 0
     - not read
     - `run_r9.rst`_

Every stage of the later layouts, with the commit it was built from, is in
``sf_bank_runs.csv`` and ``sf_slice_runs.csv``, and the records named there
give the cause and fix of each run that decided something.

.. _run_r8.rst: run_r8.rst
.. _bench_response_slots.rst: bench_response_slots.rst
.. _run_r9.rst: run_r9.rst
.. _sf_bank_signoff_pass.rst: sf_bank_signoff_pass.rst
.. _sf_slice_signoff.rst: sf_slice_signoff.rst
.. _bank_first_placement.rst: bank_first_placement.rst
.. _way_count.rst: way_count.rst
.. _top_first_placement.rst: top_first_placement.rst
.. _sf_bank_eight_ways.rst: sf_bank_eight_ways.rst
.. _sf_bank_signoff_w8.rst: sf_bank_signoff_w8.rst
.. _sf_slice_signoff_w8.rst: sf_slice_signoff_w8.rst
.. _sf_slice_signoff_hooks.rst: sf_slice_signoff_hooks.rst
.. _b0_eco.rst: b0_eco.rst
.. _release_1_0.rst: release_1_0.rst
.. _sf_bank_1ghz.rst: sf_bank_1ghz.rst
.. _slice_grid_overflow.rst: slice_grid_overflow.rst
.. _bench_1ghz.rst: bench_1ghz.rst
.. _b0_frozen_stubs.rst: b0_frozen_stubs.rst
.. _release_1_1.rst: release_1_1.rst
.. _bench_order.rst: bench_order.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_2_r5.rst: release_1_2_r5.rst
.. _ring_reset_framing.rst: ring_reset_framing.rst
.. _run_r7.rst: run_r7.rst
.. _b0_wait_timing.rst: b0_wait_timing.rst
