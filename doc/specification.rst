Region snoop filter slice: specification
=========================================

The slice is one mesh stop of a 128-core server processor. For every 512 B
region that maps to it, it tracks which of the 64 dual-core clusters may hold
lines of the region, answers each request with the clusters that must be
snooped, keeps a count of holders for every line from the eviction notices,
and back-invalidates regions that no longer fit. It is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level, ``sf_slice``,
around four copies of one hardened bank partition, ``sf_bank``. What the
mesh, the ring and a testbench see at the pins (ports, flit formats, credits,
ordering, registers and resets) is given in *Slice interface*, and this page
does not repeat it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - unit
     - module
     - level and place
     - job
   * - ingress
     - ``sf_ingress``, ``sf_ingress_channel``
     - top, west
     - pin registers, an 8-entry buffer per channel, credit return, west link
       state, and the hold that keeps a request behind an older notice
   * - in-flight region table
     - ``sf_inflight``
     - top, west
     - 16 entries searched by both channel heads and written in the same
       cycle, waits and replays
   * - dispatch
     - ``sf_dispatch``
     - top, west
     - dispatch register toward the banks, per-bank input credits and the
       egress response slots
   * - bank
     - ``sf_bank`` (``u_bank0`` to ``u_bank3``)
     - partition
     - tag check over ``WAYS`` ways, pLRU, pending bits, store credits,
       read-modify-write of presence and counts, SEC-DED, tag-array clear
       after reset
   * - back-invalidation sequencer
     - ``sf_binv``
     - top, east
     - staging queue, 128-entry victim store in two SRAMs, one invalidate per
       counted line, pending clears
   * - egress
     - ``sf_egress``, ``sf_egress_capture``
     - top, spine and east
     - response capture beside each bank, response queue, east output
       registers and credits
   * - ring block
     - ``sf_ring`` (ring domain), ``sf_regs`` and ``sf_regs_counter`` (core
       domain)
     - top, north
     - ring node, handshake between the clocks, registers and error counters
   * - wrappers
     - ``sf_sram_tag``, ``sf_sram_victim``, ``sf_clock_gate``, ``sf_sync``
     - both
     - every SRAM, clock gate and synchronizer is instantiated through one
       of these

``WAYS`` is set in ``sf_pkg`` and never overridden by a parameter, so the four
banks are one netlist and one layout.

Tag entry
---------

PA[16:15] selects the bank, PA[24:17] the set and PA[47:25] is the tag.
PA[14:9] is the slice's own ``ring_node_id`` and is never stored. Each way of
a bank is one ``fakeram_256x128`` addressed by the set, and holds one entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 22:0
     - tag, PA[47:25]
   * - 23
     - valid
   * - 87:24
     - presence, bit 24+C for cluster C
   * - 119:88
     - line counts, count L in bits 91+4L:88+4L
   * - 127:120
     - SEC-DED check byte over bits 119:0

The code is a Hsiao (128,120) code. The column of data bit i (0 to 119) is the
i-th 8-bit value, in increasing numeric order, among all values with three,
five or seven bits set. There are exactly 120 of them, so every odd-weight
syndrome above one names a data bit. The check byte is the XOR of the columns
of the data bits that are one, and the syndrome is the stored check byte XOR
the check byte computed from the stored data.

.. list-table::
   :header-rows: 1

   * - syndrome
     - meaning
     - action
   * - zero
     - clean
     - none
   * - weight one
     - error in the check byte alone
     - data used as read, check byte corrected
   * - odd weight above one
     - single error in the data bit with that column
     - bit flipped
   * - even weight, nonzero
     - uncorrectable
     - way taken as invalid and written back as all zeros

The all-zero word is a clean invalid entry, which is what the clear after
reset writes.

Pipeline
--------

Cycle 0 is the cycle in which a flit is at the west pins. Without contention
a request's response is at the east pins in cycle 9, against the budget of
ten.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - work
     - place
   * - 0
     - flit captured in its channel's pin register
     - west pins
   * - 1
     - channel head (the pin register when the buffer is empty), search of
       all 16 table entries, entry write, choice between a replay and the two
       heads, bank credit and response slot check, dispatch register
     - west
   * - 2
     - dispatch register crosses the spine unregistered to the bank input
       register
     - spine, bank pins
   * - 3
     - SRAM arbitration, address and enable to every way
     - bank strip
   * - 4
     - SRAM read, capture register and syndrome in each way's channel, pLRU
       row and pending bit read
     - bank channels, strip
   * - 5
     - correction, tag compare on the corrected tags, way select, outcome,
       updated entry, response, victim and completion item, bank output
       registers
     - channels, strip
   * - 6
     - response capture register beside the bank, while the bank encodes
       the check byte and writes the updated way
     - spine, bank
   * - 7
     - up to four captured responses merged into the 12-entry response queue
     - east
   * - 8
     - queue head loaded into the east output register if a response credit
       is held
     - east
   * - 9
     - response at the east pins
     - east pins

The bank's completion item reaches the table's capture register in cycle 6,
and the table applies it in cycle 7. A transfer therefore holds its in-flight
entry from cycle 1 to cycle 7, and a transfer that waited behind it can be
dispatched in cycle 8. A transfer that reads an error takes one more pass
through the bank, which adds four cycles.

Bank partition
--------------

Ports
~~~~~

Every port is registered at its pin inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - core clock, and the core reset already synchronized at the top
   * - ``req_valid``
     - in
     - 1
     - transfer from dispatch
   * - ``req_notice``
     - in
     - 1
     - 1 for an eviction notice, 0 for a request
   * - ``req_replay``
     - in
     - 1
     - the transfer was woken from a credit wait and owns a reserved credit
   * - ``req_id``
     - in
     - 4
     - in-flight entry number
   * - ``req_hdr``
     - in
     - 16
     - header, cluster in bits 5:0
   * - ``req_line``, ``req_set``, ``req_tag``
     - in
     - 3, 8, 23
     - PA[8:6], PA[24:17], PA[47:25]
   * - ``req_credit``
     - out
     - 1
     - one input buffer place freed
   * - ``cpl_valid``
     - out
     - 1
     - completion stream item
   * - ``cpl_kind``
     - out
     - 2
     - 0 done, 1 wait for a pending set, 2 wait for a store credit, 3 wake
   * - ``cpl_id``
     - out
     - 4
     - entry number, for kinds 0 to 2
   * - ``cpl_set``
     - out
     - 8
     - the set, used with kinds 1 and 3
   * - ``rsp_valid``, ``rsp_hdr``, ``rsp_vector``
     - out
     - 1, 16, 64
     - response of a completed request, its header and snoop vector
   * - ``vic_valid``, ``vic_set``, ``vic_tag``
     - out
     - 1, 8, 23
     - victim to the sequencer and its region
   * - ``vic_presence``
     - out
     - 64
     - the victim's presence vector
   * - ``vic_lines``
     - out
     - 8
     - bit L set when the victim's count L is nonzero
   * - ``pend_valid``, ``pend_set``
     - in
     - 1, 8
     - the victim of this set has left the east pins
   * - ``err_corrected``, ``err_hard``, ``err_uncorrectable``, ``err_stale``,
       ``err_zero``
     - out
     - 1 each
     - one-cycle event pulses for the counters
   * - ``ecc_enable``
     - in
     - 1
     - ``CONTROL`` bit 0
   * - ``init_done``
     - out
     - 1
     - the tag arrays are clear
   * - ``spare_in``, ``spare_out``
     - in, out
     - 2, 2
     - kept for the respin, inputs tied low and outputs 0 in A0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The output data registers load for every transfer in cycle 5 and are
meaningful only with their valid. The input buffer has four places, and the
pin register counts as one of them.
Dispatch starts with four credits for each bank after reset, and
``req_credit`` pulses when a transfer is first read from the SRAMs, never on
its second pass.

Arbitration and hazards
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM port takes one access per cycle, in this order: the write-back of
the transfer decided in the cycle before, the clear after reset, then a read.
A read takes the head of the 2-entry retry queue if it holds one, else the
head of the input buffer. A pending clear needs no SRAM and takes the
pipeline slot in any cycle, and the read waits for the next.

A read is never issued in the cycle after another read. Each way's capture
register then still holds the decided word in the write-back cycle, which
takes a corrected word from there, and a bank peaks at one transfer every two
cycles. A read also waits while a transfer to its own set is in the decision
stage (cycle 5), and
the write-back of that transfer takes the port in the cycle after. A read of
a set therefore always sees the write of the transfer before it, with no
bypass. Reads of one set are at least three cycles apart, or four when the
earlier transfer writes back. The pLRU row and the pending bit are read in
cycle 4 and written a cycle after the decision, and a pending clear still on
its way is forwarded to that read.

Requests
~~~~~~~~

A request from cluster C for line L that hits is answered with the region's
presence vector without bit C. C's presence bit is set, count L goes up by
one unless it is at 15, and the way is written back.

A request that misses in a set whose pending bit is set changes nothing and
completes as a pending wait, because its region may be the victim still
being invalidated. Otherwise it takes the lowest-numbered invalid way, or else
the tree-pLRU victim. The new entry has only C present and count L at one, and the
response is zero. A valid victim needs one of the bank's store credits. With
a credit the victim goes to the sequencer and the set's pending bit is set.
Without one the request completes as a credit wait and changes nothing. A hit
always goes ahead, since a tracked region can't also be a victim.

The pLRU tree has one bit per internal node that has used leaves on both
sides (seven at ``WAYS`` 8). Each bit points to the side of the next victim.
Request hits and allocations turn the bits on their way's path away from it,
and notices leave the tree alone.

Notices
~~~~~~~

A notice from cluster C for line L is checked in this order.

#. A miss in a pending set completes as a pending wait and is replayed after
   the wake.
#. Any other miss is stale. It is dropped and counted in ``NTC_STALE``.
#. A hit with C's presence bit clear is stale. It is dropped and counted.
#. A hit with count L at zero is dropped and counted in ``NTC_ZERO``.
#. A hit with count L at 15 completes with no write. The count is sticky.
#. Otherwise count L goes down by one, and an entry whose counts are then all
   zero is written back invalid.

A stale notice belongs to a copy of the region that was evicted or has been
dropped. The two cluster rules of *Slice interface*, and the replay of a
woken region's notices ahead of its requests, keep every such notice out of
the copy that was allocated after it. *Protocol model check* found a
counterexample for each of the three.

A count at 15 is not changed by either channel, because the slice no longer
knows how many holders it has. That region leaves only as a victim. A notice
never sets or clears a presence bit.

Correctable, hard and uncorrectable errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An uncorrected tag never decides a hit or a miss. With ``CONTROL`` bit 0 set,
a transfer whose first read shows a nonzero syndrome in any way decides
nothing. It writes the corrected word of every erring way back in the next
cycle and goes through the bank once more from the retry queue. An
uncorrectable way is written back as all zeros. On the second pass the
transfer is decided from the corrected words whatever the syndromes say, so
no transfer takes more than two passes, and a stuck bit slows the transfers
to its set but never stops the slice.

.. list-table::
   :header-rows: 1

   * - event
     - pulse
     - when
   * - some way has a correctable syndrome on the first pass (data or check
       byte)
     - ``err_corrected``
     - first pass
   * - some way has an uncorrectable syndrome on the first pass
     - ``err_uncorrectable``
     - first pass
   * - some way still has a syndrome on the second pass
     - ``err_hard``
     - second pass

Each pulse comes at most once per transfer. On the second pass an
uncorrectable way counts as invalid and is counted only as hard. With
``CONTROL`` bit 0 clear the syndromes are ignored and nothing is counted, but
the check byte is still written with every entry.

Pending bits and store credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set has one pending bit, so a set has at most one victim outstanding and
no search of the victim store is needed. A pending clear from the sequencer
enters the bank pipeline as a slot of its own. In cycle 5 it clears the bit,
returns one store credit and sends a wake for its set on the completion
stream. The stream carries one item per cycle in pipeline order, so a wait
that read the old bit is always reported before the wake that releases it.

Each bank owns 32 of the store's 128 entries as credits. A credit that
returns while the bank has credit waiters is reserved, because that wake lets
the bank's oldest credit waiter replay with ``req_replay`` set and the replay
must find it. A replay holds its reservation whether or not it still needs a
credit. If it no longer does (it now hits, finds an invalid way or finds its
set pending), the credit goes back to the free pool. Every credit waiter is
still woken, because a bank never has more credit waiters than victims
outstanding (16 table entries against 32 credits), and every victim's clear
wakes one waiter.

In-flight table and dispatch
----------------------------

Each west channel has a pin register and an 8-entry buffer. The pin register
is the channel head whenever the buffer is empty, so an idle flit is searched
in the cycle after its capture. Credits are counted as entries the sender may
still fill. While the link is down that count falls back to the entries in
use, so after the link returns the slice gives a credit only for each free
entry.

The table has 16 entries. A request takes an entry only when at least five
are free, so four are always left for notices and one hot region can't stop
the notice channel. A notice can take any free entry.

The table takes one action per cycle, either a replay or one channel head.
When both heads could go they take turns, with one exception. A request head
that would only wait behind notices already sent to their banks gives its
turn to a notice head of another region. Taken at once, it would take an
entry now and a second table cycle for its replay, which costs the west pins
one transfer, while those notices complete within a few cycles and the
request is then taken once. A replay goes first only when its
bank has an input credit and, for a request, a response slot is free, so woken
waiters never keep the other banks idle. Among ready replays, notices go
before requests and each kind goes oldest first.

A request head is held in its channel while an older notice to its region,
including one that arrived in the same cycle, is still in the notice channel.
Its hold clears one cycle after that notice leaves the channel. A request
whose region (PA[47:15]) matches any live entry takes an entry and waits
until every entry that it matched has completed, so the transfers to one
region are served one at a time in arrival order. In A0 a notice waits only
when its region matches an entry in a pending wait that is not being woken in
the same cycle, and it then waits with that entry without visiting its bank.
Entries that were woken but not yet replayed no longer hold new notices. Any
other head is dispatched if its bank has an input credit and, for a request,
a response slot is free.

A completion item of kind done frees its entry. A pending wait parks the
entry until a wake for its bank and set, which makes every entry waiting on
that set ready. A credit wait parks it until any wake of its bank, which
makes the oldest credit waiter of that bank ready, chosen among those whose
wait reached the table before the wake. A request that goes back to wait
returns its response slot and takes a new one when it is replayed. The delay
from a waiter becoming ready to its replay is free.

Rates
~~~~~

Dispatch takes at most one transfer per cycle. With addresses spread evenly
(the four banks in turn) each bank sees one transfer in four against its peak
of one in two, and about seven table entries are live, so 16 leave room for
waiters. The target is 1,000 transfers accepted per 1,000 cycles with both
channels offered every cycle and east credits returned at once (the
testbench's ``FIGURE throughput_permille``).

Transfers to one region are served one at a time, and each holds its entry
from dispatch in cycle 1 until its completion is applied in cycle 7. The next
request to the region is dispatched in cycle 8, so one region takes one
request every seven cycles, about 143 per 1,000 cycles. Its responses leave
the east pins seven cycles apart. The testbench's run with 64 requests to
one region records this as ``FIGURE region_interval_centicycles``, expected
near 700. Requests beyond the twelve entries that requests may use stop the
request channel until entries free, and requests to other regions behind them
wait too. Notices to the region are not held by its live entries and go at
the bank's rate for one set.

Back-invalidation and egress
----------------------------

Victims from up to four banks in one cycle enter a 12-entry staging queue,
and one a cycle is written into the victim store, a circular queue of 128
entries in two ``fakeregfile_128x64``. One holds the presence vector, and the
other the bank, set, tag and line mask. Victims come only from requests, and
at most twelve requests are in the banks because of the response slots, so
the staging queue never fills. The head victim sends one invalidate per set
bit of its line mask, lowest line first, to the clusters of its presence
vector. A victim with n counted lines occupies the sequencer for n + 2
cycles while invalidate credits are held. A victim with no line set sends
nothing and clears at once.

A victim's invalidates must not overtake a response that left a bank before
it, or a cluster could receive the invalidate before the line it removes.
Every cycle's victims are therefore stamped with the number of responses
captured in earlier cycles, and the store is read for a victim only once that
many responses have left the east output register. The stamps sit in an
8-entry queue. When it is full, new victims join the tail entry and raise its
stamp, which only makes them wait for a few later responses. One cycle after
the victim's last invalidate has been at the east pins, the sequencer sends
``pend_valid`` for its set to its bank. Any transfer that waited on the set is
replayed only after that, so its response always leaves after the invalidate.
The next stop must keep that order for each cluster, as *Slice interface*
states.

Each response is registered beside its bank in the spine and merged with up
to three others into a 12-entry queue in the east region. A request takes one
of 12 response slots at dispatch and returns it when its response leaves the
east output register, so withheld east credits stop dispatch instead of
overflowing the queue. The east credit pins are registered before use, and
each east channel counts up to 31 credits.

Register ring block
-------------------

The ring node runs on ``clk_ring`` in the north strip. It forwards words in
one cycle, takes reads and writes addressed to it and inserts their responses
between packets. It reaches the core registers through a four-phase
handshake. The node holds a level request with the address and data steady,
``sf_regs`` answers with a level acknowledge and holds the read data until the
request falls, and each level crosses through a two-stage ``sf_sync``. The
register map is in *Slice interface*. The bank event pulses are registered
beside the ring block before they are counted. Each counter adds up to four
events a cycle into its low byte and carries into the upper bits through a
register, so no path carries through all 32 bits.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins. Each passes a
two-stage synchronizer into each clock and is then used synchronously,
because the kit's scan flop has no asynchronous reset. Every bank registers
the core reset once more at its pin. The core half of the ring handshake is
reset by either reset in the core domain, and the ring half by either reset
in the ring domain.

A core reset alone clears every core-domain control register and both halves
of the handshake. The slice
forgets every tracked region and every victim not yet invalidated, and both
links go down, so a core reset in mid-traffic is coherent only if the
clusters drop their copies of the slice's regions with it. Meanwhile the ring node keeps forwarding and answers every core-register
access, including one that the reset cut off, with status 1. No core register
is written.

A ring reset alone clears the ring node and both halves of the handshake. The
core keeps serving the mesh and keeps its registers. A packet being received
or inserted is lost, and so is the response of a core access in progress.

The minimum lengths follow from what each reset must clear.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - derivation
   * - ``rst_core_n``
     - 40 ns
     - Whatever the phase, three ring periods (30 ns) hold at least two
       ``clk_ring`` edges that sample the reset cleanly, since only the edges
       at its start and end can go metastable. The ring side then sees the
       core in reset for at least two cycles, which clears the ring half of
       the handshake and lets the node answer with status 1. We add three
       core cycles (3.3 ns) for the core synchronizer and the bank pin
       register and round up to 40 ns for margin.
   * - ``rst_ring_n``
     - 30 ns
     - The same three ring periods for the ring domain. The core's copy of the
       ring reset needs only two core cycles, well inside them.

Behind their synchronizers both resets are synchronous, so every pipeline
register and handshake flop is cleared in the first cycle that sees the
reset. The core pipeline alone would need only a few core cycles, so the ring
side sets both minimums.

Tag-array clear
~~~~~~~~~~~~~~~

The tag SRAMs power up with random words, which must never be taken as
entries. After every core reset each bank writes the all-zero word, a clean
invalid entry, to all 256 sets of every way, one set per cycle, and blocks
every read until it is done. The bank sets ``init_done`` 257 core cycles
after the synchronized core reset ends, and ``west_link_up`` follows one
cycle later, 258 core cycles (about 287 ns) after the synchronized reset and
two or three cycles more after the pin. ``STATUS`` bit 0 shows the AND of the
four banks' ``init_done``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk_core``
     - 1.111 ns (900 MHz grade) or 1.000 ns (1 GHz grade)
     - 10 ns
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The mode
``func`` holds ``scan_en`` at 0 and ``shift`` holds it at 1. The only paths
between the clocks are the handshake levels and the held data beside them,
each bounded by one core period and caught by a synchronizer or read under a
synchronized level. ``ring_node_id`` is a strap that is stable while either
reset is deasserted.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop except the first stage of each synchronizer. The
kit's SDFH has only a QN output, so every chain inverts at each flop, and a
shift test expects a bit to come out inverted after an odd number of flops.
Chains are stitched by the flow after the first global placement. A bank has
four chains, on its ``scan_in[3:0]``, and holds about 4,160 flops at
``WAYS`` 8 (about 3,060 in the strip, most of them the pLRU and pending
arrays, and 138 in each way's channel), so about 1,040 a chain. After the
clock tree each chain is walked again leaf by leaf, so that neighbours share
a clock leaf and their links need no hold cell. The top's own
logic has about 6,000 flops on eight chains. Chains 0 to 6 hold the core
flops, and chain 7 holds the 200 or so on ``clk_ring`` alone, so no chain
mixes clocks. Bank k uses ``scan_in`` and ``scan_out`` 8+4k to 11+4k.

Every register of eight or more bits with an enable is clocked through
``sf_clock_gate``, an ICGx1 (or larger after repair) whose SE input is
``scan_en``, so every gated clock runs during shift.

Spares
~~~~~~

A spare group holds a NAND2, a NOR2, two INV, an AOI22, an AO22x1, a buffer
and an SDFHx1. The kit has no 2:1 mux, so the AO22x1 with one of the
inverters on its select forms one, and the second inverter stays free for the
change itself. Every point of the core must have one of each type within
20 um, and points over a bank are covered by the bank's own groups.

Where macros of two neighbouring pairs stand back to back, a point on their
seam is 16.72 um from the nearest pin channel. A group on the channel edge
covers it only within sqrt(20² − 16.72²) = 10.97 um along the channel, so
groups stand along both edges of every pin channel at a pitch of 20 um or
less. Elsewhere they stand on a grid of 24 um or less, whose worst point is
17 um from a group. Spare inputs are tied through M2 or above, so that a
metal-only change can reconnect them. Spare flops hang on an ungated leaf of
``clk_core``, or of ``clk_ring`` in the ring block, and sit in the base
chains. A flop on a gated leaf would miss the synchronous reset and leave
reset as X, and the frozen clock tree of the respin could not repair it.

Every tied or open pin of a spare gate, each tie cell's output and the
driver of a net kept without loads (the bank's ``count_saturating``) leave
their M1 pin through a VIA12 of their own and a short M2 stub, placed before
detailed routing where they would stay legal if each pin were on a net of
its own. An open output holds its stub on a one-pin net named after the pin.
The respin then reaches every pin through A0's via, so it changes no M1 and
no V1 on a pin. The scan flop's D pin is drawn on M2 in the cell and is
reached there.

The top also holds a reserve for the respin's notice hold (see Respin B0):
an AO22x1 beside the driver of each of the 16 bits of the table's dependence
source, and a buffer beside the driver of the notice head's wait (a BUFx4f of
the fastest threshold, since it takes all of the wait's loads at the end of
the search), each with its own tie cell. The first change sits inside the one-cycle search, and its
16 two-way choices could not meet the clock from cover-grid spares up to
50 um away (a trial top missed by 218 ps). The reserve cells are spare
groups of one gate, numbered after the cover grid's groups, and count as
spares in every check.

Floorplan
---------

::

   north edge: ring, scan, clocks, resets
   +--------------------------------------------------------------------+
   |                  ring block and core registers                     |
   |         +---------------------+        +---------------------+     |
   | west    | u_bank0 (R0)        |  <=12  | u_bank1 (R0)        | east|
   | pins    | macros north        |   um   | macros north        | pins|
   |         | strip south         |        | strip south         |     |
   | ingress +---------------------+        +---------------------+ egr.|
   | table   spine: request and victim wiring, response capture         |
   | disp.   +---------------------+        +---------------------+ seq.|
   |         | strip north         |        | strip north         | 2 x |
   |         | macros south        |        | macros south        | 128 |
   |         | u_bank2 (MX)        |        | u_bank3 (MX)        | x64 |
   |         +---------------------+        +---------------------+     |
   +--------------------------------------------------------------------+

The slice is a rectangle of about 2:1 with its long side west to east, to fit
the mesh tile. Requests and notices enter on the west edge, responses and
invalidates leave on the east edge, and the ring, scan, clock and reset pins
are on the north edge. The four banks stand in two rows with a west-east spine
between them, and the lower row is mirrored about the spine. The channel
between the two banks of a row is plain, with no cells, and at most 12 um
wide. The west region holds the ingress, the table and dispatch, and the east
region the sequencer with its two SRAMs and the egress. The spine holds the
response capture registers and all west-east wiring, because top signals
can't cross a bank west to east (M7 runs north-south, and M8 and M9 carry
power).

In a bank the ``WAYS`` macros stand in one row along the edge away from the
spine, in facing pairs (MY, then R0), so two macros share each pin channel.
A channel holds its pair's read capture and syndrome, correction and tag
compare, the write-data fan-out and the SRAM hold cells, and passes only the
selected way's word on. The strip along the spine edge holds the port
registers, the buffers, way select, decision, update and encode, and the pLRU
and pending arrays in flops. Its height is sized from those contents, which
come to about 20 um at ``WAYS`` 8. The macros block M1 to M4 only, so read data
crosses them on M5 and M6.

Utilization is the project's own figure. It is the standard-cell area at the
end of placement, with taps, spares and buffers and without fill and decap,
over the core area less the SRAM area. Each bank is sized for 52% by it. Sign-off's
``utilisation_pct`` counts the SRAMs and is not held to this figure.

The sizes below are those of the eight-way layouts.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - from
   * - bank core
     - 169.64 x 104.0 um
     - eight 16.72 um macros (133.8 um) and four 8.96 um pin channels, 84 um
       macros and a 20 um strip; the die adds 1.08 um on each side, so it is
       171.92 x 106.16 um (18,251 um²)
   * - bank cells
     - about 3,270 um², 51.1% at placement
     - 17,643 um² of core less 11,236 um² of SRAM. A strip of 21.6 um eased
       global routing but left 49.4%, so the strip stays at 20 um and the
       channels' traffic was cut in the RTL instead
   * - spine height
     - 26.9 um
     - about 750 signals at its east end (four banks' responses of 81 bits
       and victims of 104), on M4 and M6 at 70% use
   * - slice
     - 504.90 x 252.45 um (127,460 um²)
     - two bank heights, the spine and the north strip, and the 2:1 outline;
       the bank rows are 354.6 um wide with a 10.8 um plain channel, and the
       west and east regions take the 74 um left on each side

Layers and power
----------------

Banks route signals up to M6 and have their supply pins on M6. The top routes
signals up to M7, and M8 and M9 carry only power. A bank has M1 and M2 rails,
M5 and M6 straps over the whole core, and M5 straps over the macros that
connect to their M4 supply. The top has an M8 and M9 mesh that reaches the
banks' M6 pins through M7 straps and the victim store through stacked vias.

The static IR-drop budget is 3% of 0.63 V (18.9 mV) per rail. The drops of
the two levels add, so it is split into 0.5% (3.2 mV) inside a bank and 2.5%
(15.8 mV) at the top. The bank gets the smaller share because it is fed from
M6 pins over its whole area, while the top is fed from bump sites on M9. Each
site is a pad-sized group of points on the M9 mesh at the flip-chip pitch
that the top's sign-off configuration states, never every strap. Each
``fakeram_256x128`` is counted at 4 mW and each ``fakeregfile_128x64`` at 2 mW,
so a bank's SRAMs draw 32 mW. Each bank instance at the top carries its own
run's power and its SRAMs' load.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - derivation
   * - west ports
     - The router next door takes 450 ps each way, which leaves
       1.111 − 0.45 − 0.03 = 0.63 ns inside. Every west input is registered
       at its pin.
   * - east ports
     - The next stop takes 500 ps each way, which leaves 0.58 ns inside.
       Every east output is registered at its pin, and so are the credit
       inputs.
   * - ring ports
     - 4 ns each way of the 10 ns ring period, and 4 ns for the scan ports in
       shift.
   * - bank crossings
     - A crossing between a top register and a bank register has
       1.111 − 0.03 = 1.081 ns. The bank's constraints give the outside
       0.68 ns of it, counted from the mean clock arrival at the bank's
       registers, which covers the dispatch register, about 250 ps of spine
       wire and the fan-out to four banks. The partition closes its side to
       0.37 ns, which leaves 31 ps for clock skew between the levels. The flat
       timing script checks the joined paths.
   * - SRAM read
     - 0.24 ns with the derate, followed in cycle 4 by the syndrome into the
       capture register.
   * - SRAM hold
     - Every SRAM input needs 50 ps of hold at every corner, about 60 ps with
       the derate and the hold uncertainty. Without help that would be three
       to five delay cells on each of a bank's 828 inputs (six ways of 8
       address, 128 data, enable and write). The SRAM clocks therefore
       arrive early by design: their clock pins are taken off the net before
       the tree is built and then hung, one buffer per pin channel, on the
       tree net whose arrival is nearest the register mean less 90 ps at the
       fast corner. The routed bank has 163 hold cells on SRAM inputs, and
       the cycle-6 write path keeps its margin.

The SRAMs have only a typical timing view, so they carry a 10% derate, and
any figure that rests on them is an estimate.

Speed grades
------------

The slice is sold in two grades of one design: 900 MHz (``clk_core`` at
1.111 ns) and 1 GHz (1.000 ns), both at the slow corner (SS, 0.63 V, 100 C).
Function, outline, ports, latency, uncertainty, IR-drop shares and cell
ceilings are the same, and one layout of each level serves both grades. The
layout is built for 1.000 ns and signed off at each grade with its own
configuration. The constraint file of each level reads the core period from
``CORE_PERIOD_PS`` (1111 or 1000, set by the sign-off configuration of the
grade, 1000 in the layout flow), so both grades read one file. The ring
clock and the shift mode stay at 10 ns.

The port budgets at the slice's pins are given in nanoseconds and do not
move with the clock, because the router next door and the channel east keep
their delays. At 1.000 ns the west ports leave 1.000 − 0.45 − 0.03 = 0.52 ns
inside the slice and the east ports 0.47 ns. Every west input and east output
is registered at its pin, so both fit.

A crossing between a top register and a bank register has
1.000 − 0.03 = 0.97 ns at 1 GHz. The bank's share is taken from what the top
actually spends on each crossing, measured in flat timing at 1.000 ns on the
layouts of release 1.0 (counted from the mean clock arrival at the bank's
registers, as the bank's constraints count):

.. list-table:: Outside share of the bank crossings at 1.000 ns
   :header-rows: 1

   * - crossing
     - top's side, worst bit
     - bank's side, worst bit
     - outside budget at 1 GHz
   * - ``vic_valid``
     - 714 ps
     - 186 ps
     - 740 ps
   * - ``pend_set``
     - 644 ps
     - 194 ps
     - 740 ps
   * - ``vic_tag``
     - 611 ps
     - 166 ps
     - 740 ps
   * - other functional ports (worst ``vic_presence``, ``req_tag``)
     - 589 ps
     - 292 ps (``vic_lines``)
     - 620 ps

No single budget fits both ``vic_valid`` (whose top side needs over 714 ps)
and ``vic_lines`` (whose bank side needs 292 ps of the 970), so the three
long crossings get 740 ps and the rest 620 ps. That leaves the bank 230 ps
and 350 ps of its own. The 900 MHz grade keeps 680 ps on every bank port.
The flat timing script times the joined paths at both grades.

What limits the clock at 1 GHz, read on the layouts of release 1.0 (built
for 1.111 ns) at 1.000 ns:

* The bank's write-back path, from a way's syndrome through the correction
  and the count update to the write-back register (about 22 stages), with
  +3 ps. It is also the bank's minimum period in its timing view, which the
  top's sign-off checks against the clock (-15 ps at 1.000 ns).
* The in-flight search at the top, from an entry's valid and region through
  the 16 compares to the dispatch slot (+16.6 ps). It is one cycle by
  architecture.
* The crossing from the bank's ``vic_valid`` to the sequencer (+69.8 ps
  flat).

B0 puts its notice hold into the in-flight search, behind the OR of the
notice head's 16 search results, and its bank flag onto the write-back
register's inputs. In release 1.0 these cost 90 ps at the top and 69 ps in
the bank, so at 1 GHz A0 must leave that much on those paths.

The power of the workload scales with the clock in the logic and the SRAM
internal power that Liberty states, while leakage and the SRAM loads that
the specification states (4 mW and 2 mW) stay. On the bank of release 1.0
the sign-off's power check gave 55.49 mW at 900 MHz and 57.98 mW at 1 GHz,
so the slice was expected at about 253 mW at 1 GHz against 241.9 mW, about
402 mA on each rail, and the top's drop to grow from 2.39% (VSS) at 900 MHz
to about 2.5%, the top's share of the limit. The M8 and M9 straps were
therefore widened from 1.6 to 2.0 um. On the layouts of release 1.2 (run r6,
the same figures as release 1.1's run r4 to 0.2 mW and 0.01%) the sign-off gives the bank 55.58 mW at 900 MHz and 58.07 mW at 1 GHz, and
the slice 242.4 mW and 254.1 mW (about 385 mA and 403 mA a rail); the top's
worst drop is 2.22% at 900 MHz and 2.38% at 1 GHz, on ``VDD`` at the victim
store's presence SRAM, and the bank's 0.39% and 0.43% on ``VSS``, against
2.5% and 0.5%. The victim store's feed stays the item to watch.

Sizing
------

After the first synthesis all cells are counted and the placed count is
estimated from them (scan, spares and repair), then checked at the first
placement. The placed count is the standard cells of the placed database at
the end of placement: the logic, scan flops, clock gates, spares and tie
cells, and the buffers and resized cells of placement repair. Physical-only
cells (taps, end caps, fill, decap and any other cell without a logic
function) are never in it, because they follow the area and not the
function. Clock-tree and hold cells arrive after placement, so they are not in
it either. The routed count takes the same kinds of cell from the routed
database, tree and hold cells included, and is reported beside the placed
count with the physical-only cells of each. The slice's count is four banks
and the top's own cells.

``WAYS`` is set in the range 6 to 10 to come nearest 105,000 placed cells for
the slice. No tolerance is set on the count, because the rule chooses among
way counts. Capacity and the SRAM count (4 × ``WAYS`` + 2) follow it, and the
SRAM count is checked exactly. The bank floorplan is drawn for the count so
that each bank stays at 52%.

The first placements were counted with their taps and an estimate of the
hold cells, which gave ``WAYS`` 6. By the rule above, taps and hold cells are
not in the count, and the same placements then give the figures below (the
top's 32,345 placed cells held about 7,700 taps).

.. list-table:: Placed cells by ``WAYS`` (first placements, physical-only cells out)
   :header-rows: 1

   * - ``WAYS``
     - bank
     - four banks
     - top
     - slice
   * - 8
     - 19,911
     - 79,644
     - about 24,600
     - about 104,200
   * - 7 (interpolated)
     - 17,711
     - 70,844
     - about 24,600
     - about 95,400
   * - 6
     - 15,512
     - 62,048
     - about 24,600
     - about 86,700

``WAYS`` is therefore 8, which gives 34 SRAMs and a capacity of 8,192
tracked regions per slice (four banks of 256 sets and eight ways). The
routed eight-way layouts count 19,319 placed cells a bank and 24,471 at the
top, 101,747 for the slice (``check-cells``).

The top's own logic is larger than planned: about 24,500 placed cells
against the plan's estimate of 13,000. Most of it is the specified buffering
(two 8-entry west buffers, the 16-entry table, a 12-entry response queue and
a 12-entry victim staging queue, about 6,000 flops with scan), which the
estimate had counted at about half its flops. The 2:1 outline that the mesh
tile sets also leaves the top's west and east regions large, which adds taps
but not placed cells.

.. list-table::
   :header-rows: 1

   * - level
     - cells ceiling
     - IR drop
     - signal layers
     - supply up to
   * - ``sf_bank``
     - 46,000
     - 0.5%
     - M6
     - M6
   * - ``sf_slice``
     - 26,000 own
     - 2.5%
     - M7
     - M9

The cells ceiling is twice the estimate and guards against runaway
synthesis. The size target is the project's own placed count.

Respin B0
---------

Stepping B0 adds two changes that wait on the coherence architects' approval.
A0 ships without them, and both revisions are delivered.

#. An eviction notice whose region matches any in-flight entry is held like a
   request. This is a change inside the one-cycle search of the table.
#. Each bank sets a sticky flag when a line count saturates and sends it on
   ``spare_out[0]``. The top ORs the four flags into ``STATUS`` bit 2, which
   stays set until the next core reset.

A0 already has what B0 needs: the bank ports ``spare_in[1:0]`` and
``spare_out[1:0]``, ``STATUS`` bit 2 already wired as the OR of the banks'
``spare_out[0]`` (which A0's banks drive to 0, so it reads 0), and the spare
groups. A0 also keeps a few nets through synthesis that only B0 reads, so
that the changes are rewiring and a handful of gates rather than new logic
that no spare can reach. In the table these are the OR of the notice head's
matches (``ntc_any_match``, unread in A0), the dependence source of a new
entry (``dep_source``), the notice head's wait, the taken head's wait and its
two alloc terms, and the 16 search results of each head (``ntc_match`` and
``req_match``). In the bank it is ``count_saturating``, unread in A0, which
is high in a write-back cycle whose written word holds a count of 15.

Synthesis keeps these nets, but layout would not on its own: the floorplan
step's dead-logic removal takes out unread logic, and repair merges a kept
gate into the one behind it. So the top's layout holds the drivers of
``ntc_any_match`` and ``ntc_match`` across dead-logic removal, and holds the
53 nets that B0 rewires from the floorplan on (repair may size their drivers
but not buffer or merge them). The bank holds ``count_saturating`` the same
way. Nothing in A0 reads ``ntc_any_match``, so synthesis draws its OR as an
untimed chain of wide gates; the top's layout rebuilds it after the
floorplan step as a four-level tree of NOR2x1 and NAND2x1 gates of the
fastest threshold, which repair may not change (with no load in A0, repair
would otherwise shrink them), and gives its last gate a max delay of the
notice wait's required time at the slow corner less 50 ps for B0's buffer,
read after the tree is built and again after repair. That is a flow-only
requirement that sizes the search as a live path and that B0's sign-off
replaces with the real paths.

B0 then needs 19 cells for the table's change: 16 AO22 gates on the
reserve, each beside its bit's A0 gate, which it drives on both inputs so
that the gate (an AND2 that layout repair sized for the bit's loads) stands
as the bit's buffer; two spare buffers that carry ``take_req`` and its
complement to the 16 choices; and the reserve buffer for the wait. It needs
4 cells in each bank for
the flag (a spare flop, an inverter and two NOR2, reading
``count_saturating`` and the reset). The top needs no gate for the flag.
Each change uses at most 30 gates and is made by rewiring
spares only.
It is a script on the routed A0 database, proved equivalent to the changed
RTL (a patch applied to a copy) and signed off again with the same limits.
The touched nets are routed with every other wire held where A0 has it, and
each of their pins is reached through A0's via on it.
The device layers through M1 must match A0 by layer XOR, and the clock tree
stays as it is.
