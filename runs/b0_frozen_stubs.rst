B0's frozen M1 item with spare stubs
====================================

The frozen check of the B0 sign-off compares the M1 layer of B0 with A0's
final DEF, shape by shape and regardless of net names: a VIA12 counts as an
M1 shape at its centre, and an M1 change is a shape that one side has and the
other lacks anywhere. On the layouts of release 1.0 the bank's item fails on
83 nets (``signoff run signoff/sf_bank_b0.toml --only frozen``, run
``rel_bank_frozen``)::

   OPEN  frozen       7 of 8 items passed, 45 s
           fail layer/M1: 83 changes: _01812_ (VIA12 new at 67.635 57.195),
           _01813_ (VIA12 new at 67.743 57.123), _01814_ (VIA12 new at 25.245 88.713), ...

Cause
-----

A comparison of the two DEFs gives 204 VIA12 differences on those 83 nets,
89 gone and 115 new. Only part of them are the reconnected spare pins:

- the ECO routes every touched net anew, so the router picks new access
  points on pins that the change does not touch at all (32 vias gone from
  A0 nets such as ``_01814_`` at 64.017 86.355);
- the tie nets of the used spare groups are routed anew and move the vias
  of the spare inputs that they keep (16 new, part of 57 gone);
- a reconnected input is reached at another access point than A0's tie net
  used (``spare_23_nor2/A``: A0 at 67.635 57.051, B0 at 67.635 57.195);
- a spare output has no via in A0 at all (45 new vias on the ``b0_`` nets).

A0 also places the tie vias of two inputs of one gate on one M2 track 54 nm
apart, joined by the tie net's wire. Once the two pins go to different nets
the two landings are 26 nm apart, under the 31 nm end-to-end rule, so no
route can keep both.

Fix
---

A0 (``tools/spare_stub_trial/spare_stubs.tcl``, run as a hook before the
fill cells in the route stage): every input and output of a spare gate gets a
VIA12 of its own and a short M2 stub, placed clear of every other shape and
of the other spare pins as if each pin were on a net of its own. Nets whose
M2 wire blocks every place of a pin are routed again. An open output gets a
net of its own named after the pin, holding the stub; the tie nets are
routed again to the input vias, in a trial with every other wire held. The
route may reach a pin only through its set via: the via's cut layer is
barred over the rest of the pin (``tools/spare_stub_trial/held_route.tcl``,
shared with the ECO).

B0 (``tools/spare_stub_trial/spare_patch.tcl``, driven by
``tools/spare_stub_trial/sf_bank_b0.tcl`` in place of ``eco/``'s): each pin of a touched net is reached only
through the VIA12 that A0 has on it, with the same bars; a touched net whose
A0 wire reaches only pins that it keeps keeps that wire and the route adds
to it; a used gate's output keeps A0's stub net, renamed to the patch net,
so the route starts from A0's via and stub; a net left with one pin (the
bank's tie cell whose port the patch takes) keeps its via and a stub. The
mending pass after the trial bars the touched pins only. Barring also the
pins of the held nets that it moves, and trying again, moved more nets at
each try (25, 305, 656 on the bank) and was dropped.

Results
-------

The bank, A0 of release 1.0 with the stubs (run ``a0_bank_stubs``), and B0
made from it by ``make b0-bank-eco`` at ``CORE_PERIOD_PS=1111``::

   spare stubs: 1584 of 1584 spare pins, 504 of them outputs, 1 nets to route again
   spare stubs: 73 nets routed to the spare pins' vias, 45 router markers
   spare stubs: 0 vias on pins moved, 0 router markers

   routed: 64 touched nets keep A0's wire and gain pins
   routed: 86 touched nets, 30 router markers, 0 in A0
   routed: the mending pass moved 25 held nets: ...
   routed: 0 vias of A0 on the touched pins left out
   wiring faults: 0
   router markers: 0 in A0, 0 in B0

   OPEN  frozen       7 of 8 items passed, 44 s
           fail layer/M1: 2 changes: net2681 (VIA12 new at 67.527 99.783),
           net2736 (VIA12 new at 109.539 100.287)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - with stubs
   * - bank, frozen ``layer/M1`` changes
     - 83
     - 2
   * - bank, VIA12 differences (gone, new)
     - 89, 115
     - 2, 2
   * - bank, B0 router markers (ECO's check)
     - 0
     - 0
   * - bank, A0 setup, hold at the ECO's extraction (ps)
     - +59.1, -1.4
     - +59.1, -2.7
   * - bank, B0 setup, hold at the ECO's extraction (ps)
     - +17.4, -1.9
     - +16.9, -2.8
   * - top, frozen ``layer/M1`` changes
     - 81
     - not run: the stage fails on the top

The two changes left are held nets, not touched by the change, that the
mending pass moved to clear router markers beside the new wires: each via
moved one or two tracks on its own pin (``net2681`` from 67.527 99.711 to
99.783, ``net2736`` from 109.539 100.251 to 100.287). Every one of the 83
reconnected spare pins and every other pin of a touched net keeps A0's via.

The stubbed A0 bank passes sign-off's routing and LVS items (``signoff run
signoff/sf_bank.toml --only routing,antenna,lvs``, run
``a0_bank_stub_checks``: routing 6 of 6, LVS 7 of 7; antenna is not
applicable, the kit has no antenna rules), and the ECO's own antenna check
finds none on B0. The one-pin stub nets end open by design; the router's
check does not count them, and the ECO's wiring check leaves them out.

Not done
--------

The top did not get its stubs. On the A0 top of release 1.0 (whose B0 fails
the item on 81 nets, run ``rel_slice_frozen``) the stage placed a via and
stub on all 2,788 spare pins and routed 165 nets to them with 19 to 23
router markers, but the mending pass then took the stubs of 9 outputs away
and moved 18 input vias too near another spare pin's, in spare groups 2, 9,
14, 17, 43, 44, 73 and 93 (``spare_9_mux/A1`` beside ``spare_9_buf/A``, the
inverters' outputs of groups 2, 17 and 44, and others). Three attempts, each
refusing the failed pins' places, failed on the same 27 pins (run
``a0_slice_stubs``), and the stage stops on that. So B0 of the top was not
made from a stubbed A0 and its frozen item was not run with stubs. The
stubbed A0 bank is a copy of the release's final database with the stage run
on it (the final script gives the same DEF), not a new build through the
route stage's hook; its timing and the rest of its sign-off were not
run. The B0 bank's equivalence, views and whole sign-off were not run. The
route stage's hook is wired at both levels, and on the top it stops the
build until the stage passes there.
