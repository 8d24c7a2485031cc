Ring node framing across its own reset
======================================

The ring node lost a packet's framing when ``rst_ring_n`` pulsed while the
node upstream kept sending. The node's only framing bit (``expect_data``)
was cleared by its reset, but the two input registers in front of it have no
reset and kept carrying the stream. After the reset the first word that
arrived was taken for a header whatever it was, so a cut packet's data word
and the next packet's header left as one packet, and every later packet was
paired wrongly until the ring had an idle cycle. At the output the reset
cleared the valid, header and response-phase bits and the buffer count, so a
header that had already left never got its data word. Both sides showed at
every seed on A0 and B0; a ring reset with the ring idle around it was clean.

The bench did not see it. Its ring sender stopped at the reset and dropped
a packet's data word if the header had gone, which no real node upstream
does, and its output checker ignored every word while the pin was low and
dropped its own framing when the reset fell.

Fix
---

Commit 705b45c changes ``sf_ring`` only:

- the framing bit follows the stream through the reset, with no reset of
  its own (the whole ring is idle while it powers up);
- a data word is forwarded only if its own header was (a new flag, cleared
  by the reset), so the data word of a header dropped in the reset is
  dropped too;
- during the reset the node takes no header and inserts no response;
- a header on the output pins when the reset starts still gets its data
  word, from the input, the one-packet buffer or the response register,
  whichever holds it.

The input registers still match the reset synchronizer's depth, so an access
whose header reaches the pins in the first ring cycle after the reset is
served as before.

Bench
-----

Commit 7f7577b adds the sweep ``ring_stream``: back-to-back packets to other
nodes through 132 ring resets of 30 to 60 ns, whose edges fall at six
offsets in each word of a packet, 48 of them around the node's own response.
Every output word is framed by position in and out of reset, and each packet
must equal one that was sent, in order and once, or be lost whole. Commit
adb4d71 makes the other runs' checker frame the output through resets, and
their sender finish a packet whose header it has sent. Sign-off allows at
most twelve bench runs (its design check failed CI on thirteen), so the
sweep runs at the end of ``reset_min`` after the ring has drained (b903219,
6b25dd7), and stays selectable alone as ``ring_stream``.

.. list-table::
   :header-rows: 1

   * - ring node
     - ``ring_stream`` at 1.111 ns
     - ``ring_stream`` at 1.0 ns
     - other twelve runs at 1.111 ns
   * - before 705b45c
     - BENCH FAIL (first error at ring cycle 58)
     - BENCH FAIL (first error at ring cycle 55)
     - not run with the new bench
   * - 705b45c
     - BENCH PASS (1,292 of 1,727 packets forwarded, 435 lost whole)
     - BENCH PASS
     - BENCH PASS

The first failure before the fix, at 1.111 ns::

   BENCH FAIL: ring_stream at 583.300 ns (core cycle 524, ring cycle 58): ring output packet
   00085ac3 6b140000 matches no packet sent (a data word taken for a header, or a packet sent
   twice); ring reset fell at 513.6 ns, 5.3 ns after a data word was sampled, rose at 543.6 ns
   (30.0 ns long), 5.3 ns after a header word was sampled

These bench runs were made outside sign-off, in the simulator that sign-off
runs, with the options of ``tests/run_bench.sh``. At 1.0 ns ``reset_mid``
still fails at 4473.3 ns, as listed in the pending rows; ``ring_stream``,
``reset_min`` and ``basic`` pass there, and the other runs were not run at
1.0 ns outside sign-off.

Power-up
--------

The first release run on 6b25dd7 stopped in the bank's gate-level runs at
1 GHz: ``reset_min`` from a random start (seed 1) saw a lone ring word at
33.3 ns, after the 30 ns power-up reset::

   BENCH FAIL: reset_min at 43.300 ns (core cycle 43, ring cycle 4): ring packet 64d6337f without its data word

The node's reset synchronizer starts in an unknown state, so with three ring
edges in the reset the node can run one edge on its unknown state and send
what it takes for a header. Since the node now completes a packet whose
header has left, the data word of that stray header follows in the first
edge of the node's reset, which falls after the pin has risen. The node
cannot tell that case from a reset in operation with the same three edges,
so the interface now asks for 40 ns (four ring periods) from power-up and
keeps 30 ns for a ring reset in operation (1871ee0). The bench's minimum
start powers up with 40 ns; ``reset_min`` then passes from seeds 1 to 5 at
1.0 ns and from seed 7 at 1.111 ns in the simulator outside sign-off.

Weaknesses of the new sweep: its latency check has not been seen to fail
on a faulty node, only on an error in the checker itself; the stream never has an idle cycle, so the
shrinking of the lag after an inserted response is not exercised; the sweep
is fixed, not random, and never meets a core reset; the reset-cycle check
assumes the two-stage synchronizer without metastability; whether a reset in
the response sweep landed during the insertion is inferred from the spread
of timings and the kept and lost counts, not observed.

Layout
------

The change is in the top's ring block of A0, so B0, made from A0, carries
it too. Run r7 laid both levels out again and signed them off
(``run_r7.rst``): A0 passes at 900 MHz at both levels and is open at 1 GHz
only on the listed rows, B0's bank likewise, and B0's top fails setup and
slew at both grades on the new A0, where the respin's dependence muxes met
a weak driver and scattered spares. The bank's RTL did not change.
