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

Trial on release 1.0
--------------------

A first trial ran after detailed routing, as a hook on the finished
databases: every input and output of a spare gate got a VIA12 of its own and
a short M2 stub, placed clear of every other shape as if each pin were on a
net of its own, and B0 reached each pin through that via. On the bank the
item fell from 83 changes to 2, two held nets that the router's mending pass
moved by a track beside the new wires. On the top the stage failed on 27
pins in spare groups 2, 9, 14, 17, 43, 44, 73 and 93, which the mending pass
left without a stub or moved too near another spare pin's via, so no stubbed
top was tried. Its scripts are replaced by the flow's stage below.

Access in the flow
------------------

The stubs now go in before A0's detailed routing, at both levels, in the
route stage's hooks (``flow/scripts/spare_access.tcl`` and
``spare_access_post.tcl``):

- Every tied or open pin of a spare gate, the tie cells' outputs and the
  driver of a net kept without loads (the bank's ``count_saturating``, which
  B0 taps) get one via place on an M2 track, with a 36 or 54 nm stub. A place
  must keep the M2 and V1 gaps to the supply wires, to the M2 and V1 pins and
  obstructions that flops draw inside the cell and to every other spare
  pin's place. Pins with the fewest places choose first, and a place in the
  middle of its pin is taken first.
- An open output holds its via and stub on a special net of its own while
  the router runs, so every other net is routed around it. Afterwards the
  net becomes a plain one-pin net named after the pin.
- A tied pin's cut layer is barred over its pin but at its place, so the tie
  net is routed to it there. The bars go after routing.
- A pin that the cell draws on M2 (the SDFHx1's D) is reached there and
  needs no via of the design's own.
- After routing every spare pin must leave through exactly one via. Where the
  router moved it on a small pin (five D pins of flops that repair upsized
  at the top, before places in the middle of a pin came first), the via must still keep separate nets' gaps to every
  other spare via. The stage stops otherwise.

B0 (``eco/spare_patch.tcl``) reaches each pin of a touched net only through
A0's via on it. A used gate's output takes over A0's stub net, a touched net
whose A0 wire reaches only pins that it keeps keeps that wire, and a net left
with one pin gets its via and stub back before the route. The route of the
touched nets runs in a trial in which every other signal net is a special
net with its wire as special wiring. The router then keeps every spacing
rule to it, end of line and corner included, which the earlier trial's
obstructions lacked. The trial's wires are copied back, and no pass over the
real wires follows, so no held via moves. Markers beyond A0's stop the
change.

Three faults were found and mended on the way, each on a local build:

- A bar on a second shape of an L-shaped pin crowded the pad's own cut, and
  the router put its via elsewhere on ``count_saturating``'s driver. The gap
  is now cut out of every shape of the pin near the place.
- Places beside an SDFH's M2 obstruction broke the end-of-line keep-out
  (15 router markers in A0 on the bank). Cells' M2 and V1 obstructions and
  pins are now kept clear.
- At the top, the reserve groups' tie cells stand beside their AO22. The
  router put a tie via next to an input that B0 moved to another net, which
  left 34 markers in B0's route. The tie outputs now get places too, and a
  net that B0 leaves with one pin keeps its stub during the route.

Results
-------

Local builds of commit ee4c789 with the B0 change of 55e4db6, 8 threads,
from the global route of release 1.1's build; the top was synthesized again
against the stubbed bank's views::

   bank: spare access: 1657 spare pins with a via and stub, 505 of them open
         outputs, 4026 cut bars, 72 pins on M2 in the cell, 1 kept nets with
         their driver alone
   bank: spare access: 1657 spare pins, 505 output stubs made wires, 0 vias
         moved by the router and still apart, 0 pins off their via
   top:  spare access: 2936 spare pins, 879 output stubs made wires, 0 vias
         moved by the router and still apart, 0 pins off their via

   B0 bank: routed: 9 touched nets, 0 router markers, 0 in A0
            routed: 0 vias of A0 on the touched pins left out
   B0 top:  routed: 54 touched nets, 0 router markers, 0 in A0
            routed: 36 nets left with one pin keep their vias and a stub

   PASS  frozen       8 of 8 items passed, 99 s     (sf_bank_b0 --only frozen)
   PASS  frozen       8 of 8 items passed, 122 s    (sf_slice_b0 --only frozen)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - stubs after routing (trial, release 1.0)
     - stubs before routing
   * - bank, frozen ``layer/M1`` changes
     - 9
     - 2
     - 0
   * - top, frozen ``layer/M1`` changes
     - 86
     - not run (27 pins failed)
     - 0
   * - A0 router violations, bank and top
     - 0, 0
     - 0, not run
     - 0, 0
   * - B0 router markers, bank and top
     - 0, 0
     - 0, not run
     - 0, 0

The spares check (routed mode) reads every tied or open spare pin on its own
via and stub at both levels (``make check-spares`` on these layouts: 0 faults
on 1,584 bank and 2,795 top pins, tie cells not counted), and fails on the
case with one output's stub net unrouted.

Not done here
-------------

These figures come from local builds. Timing, drop, DRC, LVS and the rest of
the sign-off of the stubbed A0 and of B0 at both grades, the hand-off and the
layer XOR are judged by the release run, whose record gives them.
