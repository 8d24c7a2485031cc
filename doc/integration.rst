Slice integration
=================

The chip places 64 copies of ``sf_slice``, one at each mesh stop. The slice
is a hard block in ASAP7 in two speed grades, 900 MHz and 1 GHz at the slow
corner (SS, 0.63 V, 100 C), built as one layout that is signed off at each,
and holds four copies of the hardened bank partition ``sf_bank``.
This page gives what chip integration needs to place, connect, clock, power
and time it. What the mesh and the register ring see at the pins (flit
formats, credits, ordering, registers and resets) is specified in *Slice
interface*, and the design itself in *Region snoop filter slice:
specification*. Both revisions, A0 and B0, are delivered, and B0 differs
from A0 only as `Revision B0`_ states.

Hand-off files
--------------

``make handoff`` writes the views of A0 from the routed databases of both
levels into ``build/handoff/A0``, and ``make handoff-b0`` those of B0 into
``build/handoff/B0``. Each level has a folder of its own with the files
below, where ``LEVEL`` is ``sf_slice`` or ``sf_bank``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``LEVEL.gds``
     - the merged layout. The slice's GDS holds the bank's layout in cell
       ``sf_bank``. The SRAM cells ``fakeram_256x128`` and
       ``fakeregfile_128x64`` are empty, because the kit's memories come as
       abstracts and timing views only.
   * - ``LEVEL.lef``
     - abstract with the outline, the signal and supply pins, and every
       layer that the level uses blocked over its whole area
   * - ``LEVEL.v``
     - netlist of the logic, without taps, fill and decap and without
       supply connections, for simulation, timing and equivalence
   * - ``LEVEL_physical.v``
     - netlist with every cell, taps, fill and decap included, and the
       ``VDD`` and ``VSS`` connections, for LVS
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at each corner (SS at 0.63 V and 100 C, TT at 0.70 V
       and 25 C, FF at 0.77 V and 0 C), library ``LEVEL_CORNER``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics extracted from the routed database at each corner
   * - ``LEVEL_func_900mhz.sdc``, ``LEVEL_shift_900mhz.sdc``,
       ``LEVEL_func_1ghz.sdc``, ``LEVEL_shift_1ghz.sdc``
     - the level's constraints in each mode at each speed grade (core
       period 1.111 ns or 1.000 ns), in ps and fF
   * - ``manifest.txt``
     - the commit, whether the tree differed from it, the checksums of the
       databases read, and the sha256 checksum of every file above

Each GDS is checked before it is handed off. It must have one top cell of
the level's name and no empty cell but the SRAMs, and the slice's copy of
``sf_bank`` must match the bank's own GDS by XOR on every layer. The files
are checked with ``grep -v '^#' manifest.txt | sha256sum -c`` inside the
revision's folder. A hand-off written from a tree that differs
from its commit says so in the manifest and is not a release.

Each timing view is written in a session that loads its own corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold at the level above. The views are written
from constraints without driving cells and with no source latency on the
clock, so that the integrating level's own drivers and clock tree count
once. The model's clock arcs carry the slice's insertion delay from the
clock pin to its registers. ASAP7 has one set of extraction rules, so the
three SPEF files are extracted with the same model and are nearly alike,
and the corners differ in their cells.

The SDC files are written by the timing tool on the extracted layout. The
port budgets of the source constraints count from the register nearest the
mean clock arrival, and the written file names that register with
``-reference_pin``, so it needs no helper script. Each file is read back in a
session of its own and must give the same clocks, worst slack and total
negative slack as its source.

One layout serves both grades, so the GDS, LEF, netlists, SPEF and Liberty
views are the same for both, and only the SDC files differ. The Liberty
views hold delays and checks, which do not depend on the period.

Each corner's session prints the level's worst setup and hold slack. These
are taken with the level's own constraints, drivers included. Release 1.0's
sessions printed them with the views' constraints, which leave the driving
cells out, so an input port switched with an ideal edge: the bank read
-3.4 ps (typical) and -2.4 ps (fast) of hold from ``scan_in[0]`` to the scan
input of ``u_pending.bits[236]``, and the slice -1.1 ps (fast) from
``ring_in_data[27]`` to ``u_ring.in_data_stage[0][27]``. With the BUFx4 and
BUFx2 drivers of the port budgets below those paths meet hold, as sign-off
found (bank +2.1 ps, slice +8.7 ps at the fast corner).

The SRAMs have a typical timing view only, which serves every corner with a
10% derate. Any timing figure that rests on them is an estimate.

Outline, pins and layers
------------------------

The slice is a rectangle twice as wide as it is tall, long side west to east.
Its height is two bank heights, the spine (27.0 um) and the north strip
(10.8 um), rounded up to the 0.27 um row grid, plus 1.08 um margins. At
eight ways the bank is 171.92 x 106.16 um, which gives a slice of
504.90 x 252.45 um. The ``SIZE`` line of ``sf_slice.lef`` is the outline to
place.

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 10 28

   * - edge
     - layer
     - ports
     - pins
     - stretch
   * - west
     - M4
     - ``west_*``: both request and notice channels, their credits,
       ``west_link_up`` and ``west_peer_up``
     - 166
     - 120 um centred on the slice's west-east axis
   * - east
     - M4
     - ``east_*``: responses, back-invalidations, their credits,
       ``east_link_up`` and ``east_peer_up``
     - 214
     - 120 um centred on the axis
   * - north
     - M5
     - ``ring_*`` (with ``ring_node_id``), ``scan_*``, ``clk_core``,
       ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - 125
     - the whole edge
   * - south
     -
     - none
     -
     -

The placer orders the pins within each stretch, so their exact places are
those of the LEF. The west and east stretches are centred on the spine,
which carries all west-east wiring of the slice.

Signals use M1 to M7, and M8 and M9 carry only the supply. The abstract
blocks every layer that the slice uses over its whole area, so the chip
routes nothing across a slice and reaches its pins from outside the edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - note
   * - ``clk_core``
     - 1.111 ns (900 MHz grade) or 1.000 ns (1 GHz grade)
     - 10 ns
     - core clock, driven from the chip's core tree
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - ring clock, asynchronous to ``clk_core``

Setup uncertainty is 30 ps and hold uncertainty 8 ps for both clocks in both
modes. The slice builds its own tree below each clock pin, and the Liberty
views give the insertion delay that the chip's tree must balance against.
The only paths between the clocks are the ring handshake levels and the
data held beside them, each synchronized inside the slice, so the chip needs
no phase relation between the two clocks.

Both resets are asynchronous at the pins and active low, and each is
synchronized into both clocks inside the slice. They may be asserted alone
or together, in any cycle of either clock, as *Slice interface*, section
Resets, describes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 40 ns
     - the core domain, both halves of the ring handshake, every tracked
       region, and both links
   * - ``rst_ring_n``
     - 30 ns
     - the ring node and both halves of the ring handshake

After ``rst_core_n`` ends every bank clears its tag arrays, and
``west_link_up`` rises at most 300 core cycles after the synchronized reset
ends. The derivation of both minimum lengths is in *Region snoop filter
slice: specification*, section Resets.

``ring_node_id`` is a strap. It must be stable while either reset is
deasserted, and in the chip it is tied to the stop's node number, which is
also PA[14:9] of every region that the slice tracks. ``scan_en`` is 0 in
functional operation.

Link-up and credits
-------------------

Each edge has a link that is up while both ends say so. The slice drives its
own half and reads the neighbour's.

.. list-table::
   :header-rows: 1

   * - edge
     - slice drives
     - slice reads
     - connect to
   * - west
     - ``west_link_up``, high once the core is out of reset and every bank
       has cleared its tag arrays
     - ``west_peer_up``, high while the router's senders are out of reset
     - the mesh router of the same stop
   * - east
     - ``east_link_up``, high while the core is out of reset
     - ``east_peer_up``, high while the next stop's receivers are out of
       reset and ready for credits
     - the next stop across the channel

While a link is down its sender sends nothing and sets its credits to zero,
and its receiver returns none. After the link comes up, the receiver returns
one credit a cycle until the sender holds one for every free buffer entry.
On the west edge the slice then returns eight credits on each channel in
eight consecutive cycles. On the east edge the slice starts with no credits
and counts up to 31 on each channel.

``west_peer_up`` and ``east_peer_up`` stay low for at least two core cycles
once they fall. The slice registers them, so in the first two cycles of a
drop it can still return a west credit or send an east flit, which the
neighbour ignores. It still takes a west flit sent in the first cycle, and
ignores ``west_*_valid`` from the second. With drops of that length credits
are not lost or duplicated across a reset of either end. The full rules are
in *Slice interface*, section Links and credits.

Ordering rules of the mesh
--------------------------

The slice keeps the order given in *Slice interface*, section Ordering. It
relies on the mesh, the next stop and the ring master for the rules below,
and breaks coherence where one of them is broken.

#. The mesh sends to a slice only regions whose PA[14:9] equals its
   ``ring_node_id``. The slice does not check these bits.
#. The mesh delivers a cluster's notice for a line at the west pins before
   that cluster's later request to the same region. A notice that arrives in
   the same cycle as the request counts as earlier.
#. A cluster sends no notice for a region while it has a request to that
   region outstanding, that is, sent and not yet answered.
#. The next stop delivers the invalidates and responses that leave one slice
   to each cluster in the order in which they leave the east pins.
#. The next stop never gives the slice more than 31 credits on one east
   channel.
#. The ring master keeps at most one request to a node outstanding.

Rules 2 and 3 come from counterexamples of the protocol model check
(*Protocol model check*). Without them a notice that belongs to an evicted
copy of a region can decrement the count of the copy that was allocated
after it.

Port budgets
------------

The slice was closed against the budgets below at both grades, since they
are given in time and not as shares of the period. The outside share is the
time that the chip may take on the far side of the pin, counted from the
mean clock arrival at the slice's registers. Minimum delays are 0 in every
case, so the outside must add no hold requirement. The driver and load are
the environment that the slice was timed with, and a chip connection must
be no weaker and no heavier.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside share, func
     - outside share, shift
     - driver
     - load
   * - ``west_*``
     - ``clk_core``
     - 450 ps
     - 450 ps
     - BUFx4
     - 5 fF
   * - ``east_*``
     - ``clk_core``
     - 500 ps
     - 500 ps
     - BUFx4
     - 15 fF
   * - ``ring_*``
     - ``clk_ring``
     - 4 ns
     - 4 ns
     - BUFx2
     - 10 fF
   * - ``scan_*``
     - ``clk_core``, and ``clk_ring`` for chain 7
     - 450 ps
     - 4 ns
     - BUFx2
     - 10 fF
   * - ``clk_*``, ``rst_*``
     -
     -
     -
     - BUFx4
     -

The cell names are of the kit's LVT library. Every west input and every east
output is registered at its pin, and so are the east credit inputs.

Three groups of paths carry exceptions, each with its reason in the
constraints. ``ring_node_id`` is bounded at 4 ns plus one core period (5.111 ns or
5.000 ns) into ``clk_core`` with no hold check, because it is a strap. The reset pins are bounded at one core
period to the first stages of their synchronizers, with no hold check. The
ring handshake between the clocks is bounded at one core period each way,
with no hold check. These bounds lie inside the slice and ask nothing of the
chip beyond the strap and the reset lengths above.

Power
-----

The slice has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner.
It is fed only from above. An M8 and M9 mesh covers the whole die, with
2.0 um straps at a 12 um pitch on both layers (M9 runs north to south), and
its M9 straps are the slice's supply pins. M7 straps take the supply down to
the top's own rows, to the banks' M6 supply pins and to the victim store.

The static IR-drop budget is 3% of 0.63 V per rail, split into 0.5% inside a
bank and 2.5% at the top, as *Region snoop filter slice: specification*,
section Layers and power, derives. The drop was analysed with the slice fed
from flip-chip bumps on M9 at an assumed pitch: 16 um pads on a 50 um square
grid centred on the die, ``VDD`` and ``VSS`` alternating as on a
checkerboard, so that each rail's bumps are 100 um apart along a row or a
column. At 504.90 x 252.45 um that is ten columns by five rows, 25 sites a
rail. The chip's bumps must sit over the slice's M9 straps of the right net
at this pitch or closer, and any drop above the bumps is the chip's own.

The SRAM loads that sign-off counts are fixed: 32 tag SRAMs at 4 mW and the
two victim store SRAMs at 2 mW, 132 mW in all, or about 210 mA at 0.63 V.
They do not scale with the clock; the logic's power and the SRAMs' internal
power that Liberty states do, so the grades differ in power, current and
drop. The clock insertion delay is a property of the layout and is the same
at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - power on the sustained workload, with the SRAM loads (typical
       corner)
     - 242.4 mW, of which 236.2 mW in the macros (the four banks at the power of their own run and the victim store's SRAMs) and 2.3 mW in the top's clock tree
     - 254.1 mW, of which 247.3 mW in the macros and 2.6 mW in the top's clock tree
   * - current per rail (the power over 0.63 V; one supply, so ``VDD`` and
       ``VSS`` carry the same)
     - about 385 mA
     - about 403 mA
   * - worst static drop per rail, against 2.5% at the top
     - ``VDD`` 2.22% (15.6 mV) at the victim store's presence SRAM, ``VSS`` 2.06% (14.4 mV) at its region SRAM
     - ``VDD`` 2.38% (16.7 mV), ``VSS`` 2.21% (15.5 mV), at the same SRAMs
   * - bank: power, drop per rail (against 0.5%)
     - 55.58 mW; ``VDD`` 0.35%, ``VSS`` 0.39%
     - 58.07 mW; ``VDD`` 0.38%, ``VSS`` 0.43%
   * - clock insertion delay (mean arrival at the top's registers)
     - ``clk_core`` 0.506 ns at the slow corner and 0.310 ns at the fast; ``clk_ring`` 0.115 ns and 0.068 ns
     - the same

The figures are those of each grade's whole sign-off of ``sf_slice`` and
``sf_bank``, revision A0, in release 1.2's run r6 (power, drop and clock checks); the
current is derived here from the power. The drop is the sign-off's static
analysis with ideal supplies at the bump sites above, and the power leaves
out glitches. B0's power differs from A0's by under 0.1 mW at each grade.

Scan
----

The slice has 24 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 6
hold the top's core flops, chain 7 the ring-domain flops alone, and bank k
uses chains 8+4k to 11+4k. No chain mixes clocks. The kit's scan flop has
only an inverted output, so every chain inverts at each flop, and a shift
pattern comes out inverted after an odd number of flops. In shift mode both
clocks run at 10 ns and ``scan_en`` is 1, which also enables every clock
gate.

Revision B0
-----------

B0 is a metal-only respin of A0 with two changes, as *Region snoop filter
slice: specification*, section Respin B0, describes.

#. An eviction notice whose region matches a live in-flight entry is held
   like a request, where A0 holds it only on a back-invalidation. In B0 a
   notice is served after an earlier request to its region if that request
   left the request channel before the notice left the notice channel.
   Otherwise the order is free, as in A0. A request that still waits in the
   request channel, for example while every response slot is taken, has no
   entry and holds no notice.
#. Each bank raises a sticky flag when a line count saturates, and the top
   ORs the four flags into ``STATUS`` bit 2, which reads 0 in A0. The bit
   stays set until the next core reset.

Ports, outline, pins, supply pins and the clock tree are those of A0, and the
device layers through M1 match A0 by layer XOR, so a B0 slice takes the
place of an A0 slice with no change to the chip's floorplan or bumps. The
timing views, SPEF, netlists and GDS are B0's own and replace A0's together.

Open items
----------

This list is the sign-off pending list of release 1.2, and the weaknesses
that its records name. Revisions A0 and B0 are signed off at both levels
at 900 MHz (SIGNOFF PASS) in release 1.2's run r6, and the project's flat
timing of both levels misses hold by 1.5 ps on one top input. At 1 GHz the
other open items are one testbench run and what follows from it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - state
   * - B0 top timing at 1 GHz
     - Met in run r6 with 22.6 ps: the notice's wait runs through A0's kept
       OR of the search results and B0's reserve buffer, and that is the
       slice's narrowest path at 1 GHz in B0 (A0's top has 77.5 ps). A0's
       flow keeps the OR's gates as drawn and 50 ps of the wait's required
       time for the buffer; a change to the top that moves the search or
       the dispatch must keep that reservation.
   * - hold across both levels at the fast corner
     - Flat timing of both levels at once misses hold by 1.5 ps on one top
       input, ``west_ntc_flit[36]`` into the notice channel's pin register,
       in run r6 (A0 and B0, both grades). The input's budget counts from
       the mean clock arrival, which the flat analysis takes over the
       banks' registers too; the top's own sign-off, reading the banks
       through their views, counts +6.4 ps. The chip's timing of the west
       inputs at the fast corner should allow for it until the top's flow
       keeps more hold margin there.
   * - 1 GHz testbench run reset_mid
     - The simulator that sign-off runs drops a ring clock edge in the
       reset_mid run at 1.0 ns. The case in ``tests/cases/ring_edge_lost.sv``
       shows the same loss in 43 lines, and Icarus and the four-state
       simulator see every edge. The four-state simulator runs reset_mid at
       1.0 ns to a pass. Coverage and the mutant check are therefore not
       taken at 1 GHz, and the top's levels item follows the bank's OPEN
       run; at 900 MHz all of them pass. Every check of timing, power, drop,
       DRC, LVS, equivalence and the frozen layers passes at 1 GHz.
   * - random stimulus at 1.0 ns
     - Seven of 120 random seeds make fewer than the random run's own floor
       of ten evictions at 1.0 ns, so that run fails for them. The stimulus
       is too weak at that period, and the slice is not at fault.
   * - global routing overflow
     - Global routing ends over the adjusted capacity at both levels (the
       bank 68 tracks in runs r5 and r6, mostly at the mouth of its second pin
       channel; the top 18 in run r6 (34 in r5), where release 1.1's layout had 28 at the victim
       store's pin edge, the spine's north-east corner and strap columns of
       the west region), with no edge short of raw tracks, after three
       attempts at each level. Detailed routing
       ends with no violation and the sign-off DRC passes, so the routes
       are legal; the margin for a later metal change in those places is
       small.
   * - SRAM timing views
     - The kit's SRAMs have a typical view only, which the slow and fast
       timing use too. Every slack that passes through an SRAM pin is an
       estimate until views of the chip's memories at each corner replace
       them.
   * - DRC sample
     - The sign-off DRC runs the deck on a sample of windows. Windows may
       repeat between samples, so part of each layout has never been
       checked. Markers in rules that the kit's own blocks break too are not
       judged by the deck (19,457 at the bank and 274,053 at the top in run
       r6) and were not read one by one.
