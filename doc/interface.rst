Slice interface
===============

This page gives what the mesh, the register ring and a testbench see at the
pins of ``sf_slice``. Every west input and every east output is registered at
its pin. Bit 0 is the least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``west_req_valid``
     - in
     - 1
     - core
     - request flit present
   * - ``west_req_hdr``
     - in
     - 16
     - core
     - request header
   * - ``west_req_flit``
     - in
     - 64
     - core
     - request payload
   * - ``west_req_credit``
     - out
     - 1
     - core
     - one request buffer entry returned
   * - ``west_ntc_valid``
     - in
     - 1
     - core
     - eviction notice present
   * - ``west_ntc_hdr``
     - in
     - 16
     - core
     - notice header
   * - ``west_ntc_flit``
     - in
     - 64
     - core
     - notice payload
   * - ``west_ntc_credit``
     - out
     - 1
     - core
     - one notice buffer entry returned
   * - ``west_link_up``
     - out
     - 1
     - core
     - the slice's west receivers are out of reset and initialized
   * - ``west_peer_up``
     - in
     - 1
     - core
     - the west neighbour's senders are out of reset
   * - ``east_rsp_valid``
     - out
     - 1
     - core
     - snoop response present
   * - ``east_rsp_hdr``
     - out
     - 16
     - core
     - header of the request answered
   * - ``east_rsp_flit``
     - out
     - 64
     - core
     - snoop vector
   * - ``east_rsp_credit``
     - in
     - 1
     - core
     - one response credit returned by the next stop
   * - ``east_binv_valid``
     - out
     - 1
     - core
     - back-invalidation present
   * - ``east_binv_flit``
     - out
     - 128
     - core
     - back-invalidation payload
   * - ``east_binv_credit``
     - in
     - 1
     - core
     - one invalidate credit returned by the next stop
   * - ``east_link_up``
     - out
     - 1
     - core
     - the slice's east senders are out of reset
   * - ``east_peer_up``
     - in
     - 1
     - core
     - the next stop's receivers are out of reset and ready for credits
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring word present
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring word present
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - ring word
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this slice's node number, also PA[14:9] of every region it tracks
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - both
     - scan chain inputs, 0 to 7 for the top's own logic (7 is the ring chain), 8 to 23 for the banks
   * - ``scan_out``
     - out
     - 24
     - both
     - scan chain outputs, numbered as ``scan_in``

``ring_node_id`` must be stable while either reset is deasserted.

Flit formats
------------

Addresses are 48-bit physical addresses. A region is 512 B (eight 64 B
lines). Line ``L`` of a region is PA[8:6]. The mesh sends to this slice only
regions whose PA[14:9] equals ``ring_node_id``; the slice doesn't check these
bits. The bank is PA[16:15], the set PA[24:17] and the tag PA[47:25].

.. list-table:: Request and notice header (``west_req_hdr``, ``west_ntc_hdr``, ``east_rsp_hdr``)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - cluster number, 0 to 63
   * - 15:6
     - transaction tag, opaque to the slice

.. list-table:: Request and notice payload (``west_req_flit``, ``west_ntc_flit``)
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - physical address of the line, bits 5:0 ignored
   * - 63:48
     - reserved, ignored

.. list-table:: Response payload (``east_rsp_flit``)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - snoop vector: bit C set when cluster C must be snooped

.. list-table:: Back-invalidation payload (``east_binv_flit``)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - clusters to invalidate, the victim's presence vector
   * - 111:64
     - physical address of the line, bits 5:0 zero, bits 14:9 from ``ring_node_id``
   * - 127:112
     - zero

A response header is the header of the request it answers. Notices get no
response.

Links and credits
-----------------

Each of the four channels is credited. A sender may send one flit per cycle
while it holds a credit, and spends one credit for each flit. A receiver
returns a credit with a one-cycle pulse on the credit pin when a buffer entry
frees.

A link is up while both ends say so: on the west edge ``west_link_up`` and
``west_peer_up``, on the east edge ``east_link_up`` and ``east_peer_up``.
While its link is down a sender sends nothing and sets its credits to zero,
and a receiver returns no credit. After the link comes up the receiver returns
one credit per cycle until the sender holds one for every free buffer entry.

``west_peer_up`` and ``east_peer_up`` stay low for at least two core cycles
once they fall. The slice registers them, so in the first two cycles of a drop
it can still return a west credit or send an east flit, which the neighbour
ignores. It still takes a west flit sent in the first cycle and serves it (a
request is answered, a notice decrements its line). With drops of two cycles
or more every free entry is returned as exactly one credit in both
directions, and credits are not lost or duplicated across a reset of either
end. A drop of one cycle can leave the router with one west credit too many,
or the slice with one east credit more than the next stop has entries.

The slice holds eight entries for each west channel. ``west_link_up`` rises
after the core reset ends and every bank has cleared its tag arrays (see
`Resets`_), and the slice then returns eight credits on each west channel in
eight consecutive cycles. The slice ignores ``west_*_valid`` while
``west_link_up`` is low, and from the second cycle in which ``west_peer_up``
is low.

On the east edge the slice starts with no credits and counts up to 31 on each
channel, so the next stop must never give it more than 31 on one channel.
``east_link_up`` is high while the core is out of reset.

Snoop filter function
---------------------

A request from cluster C for line L of region R is answered with R's presence
vector without bit C. If R was tracked, C's presence bit is set and the count
of line L is increased by one. If R was not tracked it is allocated with only
C present and count L at one, and the response is zero. When its set is full
a victim is chosen by tree pLRU, and every line of the victim whose count is
nonzero is back-invalidated, one ``east_binv`` flit per line, to the clusters
in its presence vector.

An eviction notice from cluster C for line L of region R decreases count L by
one. A region whose counts all reach zero is no longer tracked. A notice is
dropped and counted as stale when R is not tracked or C's presence bit is
clear, and dropped and counted as a zero decrement when count L is zero. A
count that reaches 15 stays at 15: later requests and notices to that line
leave it unchanged, so the region leaves only by back-invalidation.

Every stored entry carries a SEC-DED code, and with ``CONTROL`` bit 0 set a
transfer that reads an error in any way of its set is delayed by four cycles
while the erring ways are corrected in place. A correctable error changes
nothing else. An entry with an uncorrectable error is dropped, so its region
is no longer tracked and a later request allocates it again with an empty
vector. Each transfer adds at most one to each of ``ERR_CORRECTED``,
``ERR_UNCORRECTABLE`` and ``ERR_HARD``, however many of its ways erred. With
``CONTROL`` bit 0 clear, entries are used as read and these three counters
do not count.

Ordering
--------

Transfers that meet on one region or resource are ordered as below. Where the
order is free, either outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one region, either channel order
     - served one at a time in arrival order at the west pins; the second
       response includes the first requester
   * - request and notice to one region in the same cycle
     - the notice is taken first
   * - a request that arrives after a notice from any cluster to its region
     - the request is not dispatched before that notice
   * - a notice that arrives after another cluster's request to its region
       (A0)
     - order free. Served first, the notice can take the region's last count
       to zero, and the request then allocates the region again with a zero
       vector.
   * - a notice that arrives after another cluster's request to its region
       (B0)
     - In B0 a notice is served after an earlier request to its region if
       that request left the request channel before the notice left the
       notice channel. Otherwise the order is free, as in A0. A request that
       still waits in the request channel (for example while every response
       slot is taken) has no table entry and holds no notice.
   * - a request or notice to a region chosen as a victim
     - waits until the victim's last invalidate has left the east pins, then
       is served against a filter that no longer tracks the region; the
       region's notices are replayed ahead of its requests, each in arrival
       order
   * - a victim's invalidates against responses
     - an invalidate leaves the east pins only after every response that left
       a bank before the victim was chosen
   * - an invalidate against the response of a transfer that waited on its
       set or region
     - the invalidate leaves first; the next stop must deliver them to each
       cluster in the order they leave the slice
   * - responses of different banks
     - order free between banks, arrival order within one region
   * - transfers to different regions
     - order free
   * - four banks' responses at the egress
     - one response leaves per cycle, order free
   * - ring access to a core register while the core is in reset
     - answered with status 1 (error); nothing is written

Two rules bind the clusters and the mesh, because the slice can't tell an
old copy of a region from a new one:

- The mesh delivers a cluster's notice for a line at the west pins before that
  cluster's later request to the same region (a notice arriving in the same
  cycle as the request counts as earlier).
- A cluster sends no notice for a region while it has a request to that region
  outstanding, that is, sent and not yet answered.

Without either rule a notice that belongs to an evicted copy of a region can
decrement the count of the copy allocated after it, while another cluster
holds the line. The protocol model check found both cases.

Register ring
-------------

Ring words move one per ``clk_ring`` cycle. A packet is two words in
consecutive cycles, a header and then a data word. The ring master keeps at
most one request to a node outstanding.

.. list-table:: Ring header word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - register address
   * - 15:8
     - zero
   * - 17:16
     - status in a response: 0 done, 1 core in reset, 2 no such register
   * - 23:18
     - source node
   * - 29:24
     - destination node
   * - 31:30
     - type: 1 read, 2 write, 3 response, 0 never sent

A node forwards every packet not addressed to it three ``clk_ring`` cycles
after it reached the input pins (two input registers and the output register).
A read or write addressed to it is taken off the ring, and its response goes
to the source node with the same register address. The response's data word
holds the value read, or zero after a write or with status 1 or 2. A response
addressed to the node is forwarded unchanged, and so is a read or write
addressed to it while it is still serving an earlier one. An access to an
address other than 0x00 to 0x07 and 0x10 is answered with status 2, and a
write to a read-only register changes nothing and is answered with status 0.
A response is inserted between packets. A packet that arrives while a
response is being inserted waits in a one-packet buffer, and forwarded words
then lag by up to two cycles, one cycle less for each cycle in which no word
arrives to be forwarded.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5F01_0000 + ``WAYS``
     - identification, bits 7:0 the way count
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ECC correction enable; bits 31:1 read as zero
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 initialization done, bit 1 a victim is still staged, stored or
       being invalidated, bit 2 a bank's saturation flag (B0; reads 0 in A0), bit 3 any hard or uncorrectable
       error since the core reset
   * - 0x03
     - ``ERR_CORRECTED``
     - RW1C-all
     - 0
     - transfers whose first read found a correctable error in some way
   * - 0x04
     - ``ERR_HARD``
     - RW1C-all
     - 0
     - transfers whose second read still found an error
   * - 0x05
     - ``ERR_UNCORRECTABLE``
     - RW1C-all
     - 0
     - transfers whose first read found an uncorrectable entry, which is
       dropped
   * - 0x06
     - ``NTC_STALE``
     - RW1C-all
     - 0
     - notices dropped as stale
   * - 0x07
     - ``NTC_ZERO``
     - RW1C-all
     - 0
     - notices dropped on a zero count
   * - 0x10
     - ``RING_STATUS``
     - RO
     - 0
     - ring-domain register: bit 0 core in reset

The five counters saturate at 0xFFFF_FFFF and are cleared by any write,
whatever its data. Events of the cycle in which the write takes effect are
lost. An event reaches its counter a few core cycles after the transfer that
caused it, so a testbench compares counters only once the slice is idle.

Registers 0x00 to 0x07 are in the core domain. While the core is in reset an
access to them is answered with status 1 and nothing is written. An access
that a core reset interrupts is also answered with status 1.

Resets
------

Both resets are asynchronous at the pins and active low. Each is synchronized
into both clock domains.

``rst_core_n`` alone clears every core-domain register, the ingress buffers,
the in-flight table, the banks' pLRU and pending bits, the victim store
pointers and the credits, and both halves of the ring handshake. Every
tracked region and every victim not yet invalidated is forgotten, and both
links go down. The ring node keeps forwarding and answers core-register accesses with status 1 until
the core is out of reset. After it ends every bank writes an invalid entry
(all 128 bits zero, a valid SEC-DED codeword) to all 256 sets of every way,
which takes 256 core cycles plus the pipeline. ``west_link_up`` rises when all
four banks are done, at most 300 core cycles after the synchronized reset ends.
Minimum length: 40 ns (three ring periods and the core synchronizer).

``rst_ring_n`` alone clears the ring node and both halves of the handshake.
A packet passing through or being inserted during a ring reset is lost whole,
unless its header has already left the node, in which case its data word
still follows. Packets that reach the input pins after the reset has ended
are framed and forwarded from their first word, and an access whose header
reaches the ring pins in the first ``clk_ring`` cycle after ``rst_ring_n``
rises is served. A core-register access in progress loses its response, and
a write that the core had already taken stays applied. The core keeps
serving the mesh.
Minimum length: 30 ns (three ring periods), and 40 ns (four ring periods)
from power-up. The node's reset synchronizer starts in an unknown state and
takes two periods to settle, and until then the node can take its own
unknown state for a header that has left, whose data word then follows in
the first period of its reset.

Asserted together, both resets clear everything. No port takes a transfer
while the logic behind it is in reset.
