Bank global route: congestion in the pin channels
==================================================

The global route of the bank ends with no gcell edge short of tracks, but
with 51 tracks over the router's adjusted capacity on 49 edges, each by one
track. All of these edges lie in the three 9 um pin channels: around the
array pins between y = 55 and 66 um in the outer channels, and at the
channel's mouth above the strip (y = 22 to 23 um) and near y = 45 um in the
middle one. The tightest spot (23.9, 59.3) um is filled to 110% of what
detailed routing can take there, and 4.4% of the die is above 100%. The
channels themselves are about half full of cells (49 to 51%, taps included),
against 64% in the strip, so the demand comes from the 534 array pins that
each channel serves rather than from its cells.

We tried a 10 um channel on the same netlist. The excess did not go away
(68 tracks on 67 edges after the first route, 43 after repair), because it
follows the pins and not the room between them. Detailed routing of the
9 um layout took 14 s and ended with no violations, so the 9 um channels
stay. The step that guards detailed routing stops on any edge short of
tracks or a setup miss over 50 ps, and prints the excess over the adjusted
capacity beside them. The two later layouts, with more hold cells in the
channels, read 37 and 47 tracks over that capacity, again with no edge short
of tracks and no router violation.

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - edges short of tracks
     - tracks over adjusted capacity
     - setup WNS slow (ps)
     - router violations
   * - bank, global route
     - 9.0 um
     - 0
     - 51
     - 53.8
     - 0
   * - trial
     - 10.0 um
     - 0
     - 43
     - not read
     - not routed
