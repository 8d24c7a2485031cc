Top: global route and the spine
===============================

The first global routes of ``sf_slice`` (runs s3 to s6) were judged at
global route, before any detailed routing. Runs s3 and s4 used the
placeholder view of the bank, runs s5 and s6 the bank's own views.

Run s3 failed with overflow on M2, M4 and M6. The router's own report
named the cause: 1,687 nets had to cross the line along the west edge of
``u_bank0`` and ``u_bank2``, over the whole height of the die, where it
counted 1,391 tracks.

The only horizontal tracks at the west edge of the banks are those of the
spine and the north strip. A count of the crossing nets by driver showed
that 634 of them started at registers of the in-flight table. The flat
netlist names registers and instantiated cells by module but not the logic
between them, so the west region held the table's registers while its
search logic floated into the spine over ``u_bank0`` and ``u_bank2``.

The floorplan now lets each region take in the logic of its own registers.
A cell of synthesis joins a region when more than half of its neighbours on
nets of up to 16 pins that already have a place (a region or a module name)
are in it, over a few rounds. Counting every neighbour (run s4) joined only
800 cells and left 1,482 crossing nets. Counting only neighbours that have a
place (run s5) joined 8,600 cells and the route closed to the adjusted
capacity but for 1,057 tracks, all of them on edges with free tracks.

The pictures of run s5 showed the remaining crowding in the east half of
the spine, which held the sequencer's 12-entry staging queue and the egress
queue, while the east region stood nearly empty. Run s6 adds an east region
for the sequencer and the egress queue, and leaves the egress capture
registers free so that they stay beside their banks.

.. list-table::
   :header-rows: 1

   * - run
     - bank view
     - change
     - overflow of the first route (tracks)
     - over adjusted capacity after repair
     - WNS at SS after global route
   * - s3
     - placeholder
     - west and north regions of named cells
     - 30,246, route failed
     - \-
     - \-
   * - s4
     - placeholder
     - regions grown, all neighbours counted
     - 13,904 at the end, route failed
     - \-
     - \-
   * - s5
     - bank run 1
     - regions grown, placed neighbours counted
     - 731
     - 1,057
     - +0.117 ns
   * - s6
     - bank run 1
     - east region for the sequencer and egress queue
     - 66
     - 126
     - +0.153 ns

The adjusted capacity keeps back a quarter of every layer for the detailed
router, and every edge over it still had free tracks. Detailed routing of
the later runs closed with no violation on signal nets.

Repair after global route adds about 8,000 buffers on nets into or over the
banks, where the layout tool asks for sharper edges than Liberty does, and
about 2,800 hold buffers. Neither limit is one that sign-off reads, and the
cells are left in, since the top is under 7% full. Not checked: whether the
spine would route with the egress capture registers in the east region too.
