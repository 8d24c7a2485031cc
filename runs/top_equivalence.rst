Top equivalence with the banks as boxes
=======================================

The top's equivalence check compares a netlist of ``sf_slice`` with a
word-level reference of the top's RTL. The four ``sf_bank`` instances and the
two ``fakeregfile_128x64`` arrays of the victim store are boxes on both sides,
compared at their pins alone (596 box pins), because the bank's own RTL is
not read and its netlist is proved apart by ``make bank-equiv``. The check
holds ``scan_en`` at 0, takes the scan outputs off both sides, and starts
from four clocks of ``rst_core_n`` and ``rst_ring_n`` at 0 together.

All runs below were made on commit ffb394e, with the top laid out on the
placeholder abstract of the bank (171.92 x 106.16 um), since the bank's views
did not exist yet. Synthesis, placement, clock tree and routing of the top ran
at four threads. The routed netlist was written from ``5_route.odb``, because
the finish step of that layout stopped (the router left 498 violations, and
extraction refused the layout). The final netlist of a finished layout has
not been checked yet.

Cause
-----

With the previous job the checker searched for a pairing of the registers
until its time budget ran out, on the placed and the routed netlist alike,
and ended with no answer (exit 2). Its lines are kept with the tool scripts,
in the top equivalence log excerpts.

To see why, we ran the placed and the synthesized netlist with the
registers paired one to one by name. These runs answered in under a minute
and listed 184 and 185 points that differ. The full list of the synthesized
netlist holds the write data of both victim store arrays (105 bits) and the
inputs of the east response registers (80 bits). In each trace that the
checker gave, a 4-bit pointer held 12 to 15 and the reference gave an open
value. These are the reads past the end of the 12-entry stage
array in ``sf_binv`` and of the 12-entry queue in ``sf_egress``, of which the
reference's own findings warn too. The RTL leaves the value open there, so
the reference holds x. The job asked the netlist to agree with every value
of that x. No netlist can, so no pairing of the registers held and the search
ran to its budget.

Fix
---

The job now accepts any value of the netlist where the RTL leaves one open.
The registers pair by the names that synthesis keeps (it already keeps the
registers as written and drops only unread ones), guided by the stages of
the synthesis that made the netlist. No change to synthesis was needed. Without those hints the check
still gives no answer (exit 2 after 794 s on the routed netlist), so each
netlist must come with its synthesis stages (``SLICE_EQUIV_HINTS``).

The check now reads a Verilog netlist instead of a database, so that the
routed netlist can be given by path. ``make slice-equiv`` checks the placed
netlist, or ``SLICE_EQUIV_NETLIST``. ``make slice-equiv-final`` checks the
final netlist, or ``SLICE_FINAL_NETLIST``. ``make slice-equiv-bad`` runs the
same check on a copy with one gate changed (the first NAND2 by name that is
not a spare becomes a NOR2) and passes only on a verdict of not equivalent
(exit 1).

.. list-table:: Checker's answer, placeholder bank layout
   :header-rows: 1

   * - netlist
     - before
     - after
   * - synthesized
     - not run (the job read a database)
     - equivalent (exit 0), under 10 s
   * - placed (``3_place.odb``)
     - no answer (exit 2), 847 s
     - equivalent (exit 0), 6 s
   * - routed (``5_route.odb``, 30,031 cells without taps, fill and decap)
     - no answer (exit 2), 829 s
     - equivalent (exit 0), 7 s
   * - placed, one gate changed
     - not run
     - not equivalent (exit 1), 44 s
   * - routed, one gate changed
     - not run
     - not equivalent (exit 1), 43 s

Each passing run compared 1,107 points (247 outputs, 596 box pins and the
inputs of the reference's registers) and peaked below 1 GB. The broken copy
differs at ``u_binv.u_store_region.u_macro.wdata_in[38]``.

What is not proved
------------------

The pass line of each run names what it assumes. The following stays outside
this check:

- the inside of the banks, proved by the bank's own check, and of the victim
  store arrays, which are macro models
- the scan path, because ``scan_en`` is held at 0 and ``scan_out`` is taken off
  both sides (this includes the bank scan outputs on ``scan_out[23:8]``)
- glitches on clocks and resets, and the crossings between ``clk_core`` and
  ``clk_ring``, because the rule on clock controls is off with two clocks
  (sign-off's crossing check covers the crossings)
- the values read past the end of the two 12-entry arrays, which the check
  accepts whatever they are (the pointers wrap at 12, but this check does not
  show that)
- a reset of one clock domain alone, because both resets are held together at
  the start
- 123 spare flops in the netlist with no partner, which only the scan chain
  reads, and 31 bits of ``u_ring.access_data`` in the reference that nothing
  reads and synthesis removed
- taps, fill and decap cells, which are left out of the netlist

The bank's own timing and LEF views were not tried as boxes, and the check
has not been run on a final netlist of a finished top layout.
