Bank sign-off, first routed layout
===================================

The first complete sign-off of the routed bank (six ways) ran for 13 minutes
and ended in ``SIGNOFF FAIL``. Layout, DRC, LVS, IR drop, equivalence,
crossings and timing in both modes and at all three corners passed. These
failed::

   FAIL  structure    fail constant_output: spare_out[0], spare_out[1]
                      fail unread_input: spare_in[0], spare_in[1]
   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between:
                      scan_out[0], scan_out[2], scan_out[3]
   FAIL  bench        fail run/test=reset_mid: no ring response to the access to 00
   ERROR coverage     (the same reset_mid run)
   ERROR mutants      (the same reset_mid run)
   FAIL  gatesim      0 of 22 items passed: sf_binv.sv:349 assertion from seed3 and ones,
                      reset_mid from every seed
   ERROR record       runs/signoff.csv has no row for sf_bank

Two of these are the layout's. The chain stitching after global placement
connected the last flop of each chain straight to its ``scan_out`` port and
removed the port's buffer, so three of the four chains drove the port from a
flop (the fourth had been buffered by the repair for its long wire). The
stitch now ends every chain on a BUFx2 at its port. The hold slack at the
fast corner was also thinner than the flow had read: 1.7 ps at sign-off
against 6.2 ps in the flow's own final report, all of the five worst at
ports (``pend_set[0]``, ``scan_in[1]``, ``req_line[2]``, ``req_set[1]``,
``req_line[0]``), so the hold margin of the repair went from 10 to 15 ps.

The rest lie outside the layout. The spare ports are tied low and left
unread by design for the respin, and need ``[[allow]]`` entries. The
``reset_mid`` run fails on the RTL as well. In the gate simulations the top's
victim sequencer asserts in its first cycle from a random or all-ones start
state, before its reset has reached it, on the synthesized netlist as on the
routed one. The record check needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ns)
     - 0.095 / 0.229 / 0.272
   * - hold slack, func, SS / TT / FF (ns)
     - 0.006 / 0.004 / 0.002
   * - clock latency, skew, slew
     - 0.178 ns, 0.037 ns, 27 ps
   * - port skew
     - 0.016 ns
   * - placed cells, cell area
     - 17,634, 2,819 um²
   * - power
     - 42.0 mW
   * - router violations, DRC markers
     - 0, 0
