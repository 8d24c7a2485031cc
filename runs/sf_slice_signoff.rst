Top: first sign-off run
=======================

Run s11 is the first whole sign-off run of the routed ``sf_slice``, with the
bank's own views, on the layout of run s10. Timing, the electrical rules,
placement, routing, the grid, equivalence with the synthesized netlist and
the RTL, the benches on RTL and both netlists, coverage and power passed.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +0.384 ns
     - +0.017 ns
   * - TT
     - +0.575 ns
     - +0.010 ns
   * - FF
     - +0.683 ns
     - +0.004 ns

Failures and their causes
-------------------------

``structure``: 56 inputs are read by nothing. They are the flit bits that
*Slice interface* leaves unread (address bits 5:0 and the reserved bits
63:48 of the request and notice payloads), so they need an entry under
``[[allow]]`` with that reason, not a change of the design.

``crossings``: the ring handshake and the strap ``ring_node_id`` have no
``[[crossing]]`` entries yet. The run proposed five: the request and
acknowledge levels through synchronizers, the read data held under the
acknowledge, the ``CONTROL`` bit held under the request, and
``ring_node_id`` into the invalidate address.

``lvs``: the bank cell of the top's GDS was not drawn as in the bank's own
GDS. The top's DEF writes via cells under the same names as the bank's
(``VIA_VIA45_1_2_58_58`` among them) with other enclosures, and the merge
drew both into the bank, which added 96 um² of M4. The bank's GDS is now
merged as a copy with its via cells renamed, and a layer-by-layer area
comparison of the bank cell in the new top GDS against the bank's own GDS
shows no difference.

``drc`` (read from the windows done when this was written, on the layout
of run s10): over 42,000 markers of V6 spacing (V6.S.1-2-3) lie all over
the top's rows. The stacked vias from the M2 rails to the M7 straps put
their V6 cuts 34 nm apart, against 45 nm in the deck. That connection now
spreads its cuts on a 78 nm pitch like the others through V6, which a look
at the new grid's via arrays confirms (46 nm apart), but the deck has not
yet run on it. Smaller counts of M4.W.3 in the spine beside the banks'
pins, of M4.S.2 at the victim store's pin edge, of M4.W.5 and GCUT.AUX.1
across the die, and of a rule without a name remain to be placed. The
M4.W.3 markers lie where the doubled via cells of the bank were.

Not judged yet
--------------

The drop analysis of this run fed the grid at every M9 strap and counted
the banks at zero power, since the bank's own run had no power figure. It
needs the bump sites and the bank's power (its own run's figure and 4 mW
for each tag SRAM) in the top's configuration.

Run s12 carries both repairs (the bank's GDS with renamed via cells, and V6
cuts on a 78 nm pitch in the rail stacks). Sign-off's LVS passed on it (7 of
7 items), and its slack check passed with +0.148 ns of setup over both
modes and +0.006 ns of hold at FF. Its DRC and the rest of a whole run have
not been run yet.
