Bank global route: array pins off their tracks
===============================================

The first global route of the placed bank stopped before it routed a net.
Pin access found no access point on 1,602 pins of the tag arrays, every
address, data, enable and clock pin of both orientations, and the router
refused to go on without them.

A ``fakeram_256x128`` pin is a 24 nm square on M4 at the array's west edge,
so a track of M4 must run through it. M4 tracks lie at 12 nm plus a multiple
of 48 nm, and the pin centres sit at a multiple of 48 nm plus 12 nm from the
array's origin. The floorplan put the arrays flush with the north edge on the
row grid, at y = 22.68 um, which is 24 nm off the track grid, so every pin
fell between two tracks.

The macro placement script now takes the highest origin at or below the
north edge whose pins lie on their layer's tracks, read from the track grid
of the database rather than typed in. The arrays moved to y = 22.896 um,
24 nm below the core's north edge. The backs of neighbouring pairs still
abut, so the floorplan check is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - pins without access
     - global route
     - detailed route violations
   * - before
     - 1,602
     - stopped
     -
   * - after
     - 0
     - routed
     - 0
