Region snoop filter slice: specification
=========================================

The slice is one mesh stop of a 128-core server processor. For every 512 B
region that maps to it, it tracks which of the 64 dual-core clusters may hold
lines of the region, and answers each request with the clusters that must be
snooped. It is built as a top level, ``sf_slice``, around four copies of one
hardened bank partition, ``sf_bank``, in ASAP7 at 1.111 ns at the slow corner
(SS, 0.63 V, 100 C). The ports, formats, registers, ordering rules and resets
are given in the slice interface page. This page gives the units inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level and place
     - job
   * - ingress
     - ``sf_ingress``
     - top, west
     - pin registers, two 8-entry channel buffers, credit return, link state
   * - in-flight region table
     - ``sf_inflight``
     - top, west
     - 16 entries searched by both channel heads and written in the same
       cycle, waits and replays
   * - dispatch
     - ``sf_dispatch``
     - top, west
     - one transfer per cycle to the bank of PA[16:15], under per-bank
       input credits and egress response slots
   * - bank
     - ``sf_bank``
     - partition, ``u_bank0`` to ``u_bank3``
     - tag check over ``WAYS`` ways, pLRU, pending bits, read-modify-write,
       SEC-DED, tag array clear after reset
   * - back-invalidation sequencer
     - ``sf_binv``
     - top, east
     - staging queue, 128-entry victim store in two SRAMs, one invalidate per
       counted line
   * - egress
     - ``sf_egress``
     - top, east
     - response capture, response queue, east output registers and credits
   * - ring block
     - ``sf_ring`` (ring domain), ``sf_regs`` (core domain)
     - top, north
     - ring node, request and acknowledge handshake between the clocks,
       registers and error counters
   * - wrappers
     - ``sf_sram_tag``, ``sf_sram_victim``, ``sf_clock_gate``, ``sf_sync``
     - both
     - every SRAM, clock gate and synchronizer

``WAYS`` is set in ``sf_pkg``.

Tag entry
---------

Each way of a bank is one ``fakeram_256x128`` addressed by the set.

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
five or seven bits set. The check byte is the XOR of the columns of the data
bits that are one. The syndrome is the stored check byte XOR the check byte
computed from the stored data. A zero syndrome is clean. A syndrome equal to
a data column names the bit to flip. A syndrome of weight one is an error in
the check byte alone, and the data is used as read. Any other syndrome (even
weight) is uncorrectable. The all-zero word is a clean invalid entry.

Bank partition
--------------

Ports of ``sf_bank``. Every port is registered at its pin inside the
partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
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
     - the transfer was woken from a credit wait
   * - ``req_id``
     - in
     - 4
     - in-flight entry number
   * - ``req_hdr``
     - in
     - 16
     - header, cluster in bits 5:0
   * - ``req_line``
     - in
     - 3
     - line, PA[8:6]
   * - ``req_set``
     - in
     - 8
     - set, PA[24:17]
   * - ``req_tag``
     - in
     - 23
     - tag, PA[47:25]
   * - ``req_credit``
     - out
     - 1
     - one input buffer entry freed (the buffer has four)
   * - ``cpl_valid``
     - out
     - 1
     - completion stream item
   * - ``cpl_kind``
     - out
     - 2
     - 0 done, 1 wait for pending set, 2 wait for a store credit, 3 wake
   * - ``cpl_id``
     - out
     - 4
     - entry number, for kinds 0 to 2
   * - ``cpl_set``
     - out
     - 8
     - the set, for kinds 1 and 3
   * - ``rsp_valid``
     - out
     - 1
     - response for a request that completed
   * - ``rsp_hdr``
     - out
     - 16
     - the request's header
   * - ``rsp_vector``
     - out
     - 64
     - snoop vector
   * - ``vic_valid``
     - out
     - 1
     - victim to the sequencer
   * - ``vic_set``, ``vic_tag``
     - out
     - 8, 23
     - the victim's region
   * - ``vic_presence``
     - out
     - 64
     - the victim's presence vector
   * - ``vic_lines``
     - out
     - 8
     - bit L set when count L is nonzero
   * - ``pend_valid``, ``pend_set``
     - in
     - 1, 8
     - the victim of this set has left the east pins: clear the pending bit
       and return one store credit
   * - ``err_corrected``, ``err_hard``, ``err_uncorrectable``, ``err_stale``, ``err_zero``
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
     - reserved for a respin, outputs 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The completion stream carries one item per cycle in pipeline order. A wait
and the wake that releases it are therefore never reordered.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 2
     - bank input register, 4-entry input buffer
   * - 3
     - SRAM arbitration: write-back first, then the clear sweep, pending
       clears, and a read of all ways for the buffer head unless its set has a
       write in flight
   * - 4
     - SRAM read, per-way tag compare and syndrome in the way's channel
   * - 5
     - per-way corrected compare, way select, update, response, victim,
       completion; bank output registers
   * - 6
     - write-back of the updated way (SRAM write)

A transfer whose set has a write in stage 5 or 6 waits in the buffer. There
is no bypass. A transfer with a nonzero syndrome in any way writes back the
corrected word of every erring way and takes one more pass. On the second
pass a syndrome that is still there is a hard error, and hit or miss is
decided from every way's corrected tag. A double-bit error invalidates that
way and is counted. ECC correction off (``CONTROL`` bit 0) uses the data as
read.

On a miss the first invalid way is taken, else the tree-pLRU victim. A valid
victim needs a store credit. The bank holds 32 credits. Without one the
transfer completes as a credit wait. A credit returned while credit waits are
outstanding is reserved for a replay (``req_replay``). A victim sets the
set's pending bit. A miss in a set whose pending bit is set completes as a
pending wait and changes nothing. A hit goes ahead.

A pending clear is a pipeline slot. It clears the bit, returns a credit and
sends a wake for its set on the completion stream.

In-flight table
---------------

Sixteen entries, four of them kept for notices. A request whose region
(PA[47:15]) matches any live entry waits behind it. In A0 a notice waits only
when its region matches an entry that waits on a pending set. A request is
also held at its channel head while an older notice to its region is still in
the notice buffer. A wake for a set makes every entry of that bank and set
ready: each region's notices replay first and then its requests, each in
arrival order. A wake also lets the oldest credit waiter of that bank replay.
Replays go ahead of new arrivals only when their bank can take them.

Back-invalidation sequencer
---------------------------

Victims from up to four banks a cycle go into a staging queue and are written
one a cycle into the victim store, a circular queue of 128 entries in two
``fakeregfile_128x64`` (presence in one, region and line mask in the other).
The head victim sends one invalidate per set bit of its line mask. A victim's
invalidates wait until every response that left its bank before the victim
has left the east pins. When its last invalidate leaves the east output
register the sequencer sends ``pend_valid`` for its set to its bank.
