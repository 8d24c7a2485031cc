Way count
=========

The sizing rule sets ``WAYS`` between 6 and 10 to come nearest 105,000 placed
cells for the slice. Run b3 placed the bank at ``WAYS`` 6 in a scratch copy,
beside run b2 at 8, and the top was placed once (run t2).

The first reading counted each placement with its taps and added an estimate
of the hold cells, which chose ``WAYS`` 6. Taps are physical-only cells that
follow the core area, and hold cells arrive with the clock tree, so neither
belongs in a count "as placed". Read again by the specification's definition
(standard cells with a logic function at the end of placement), the same
placements choose ``WAYS`` 8.

.. list-table::
   :header-rows: 1

   * - figure
     - ``WAYS`` 8 (b2), old count
     - ``WAYS`` 8 (b2), new count
     - ``WAYS`` 6 (b3), old count
     - ``WAYS`` 6 (b3), new count
   * - bank cells after synthesis
     - 16,752
     - 16,752
     - 13,282
     - 13,282
   * - bank cells placed
     - 22,825 with 2,914 taps
     - 19,911
     - 17,716 with 2,204 taps
     - 15,512
   * - top cells placed (t2)
     - 32,345 with about 7,700 taps
     - about 24,600
     - 32,345 with about 7,700 taps
     - about 24,600
   * - hold cells added to the count
     - 4,400 to 8,800 (estimate)
     - none
     - 3,300 to 6,600 (estimate)
     - none
   * - slice
     - 128,000 to 132,400
     - about 104,200
     - 106,500 to 109,800
     - about 86,700

``WAYS`` 8 is the nearest by the new count, so the RTL was changed to eight
ways after the first freeze. The eight-way layouts then counted, by
``check-cells`` on the placed and routed databases of commit 8e8974b:

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - physical-only at placement
     - routed
   * - ``sf_bank``
     - 19,319
     - 2,879
     - 22,267
   * - ``sf_slice`` own cells
     - 24,471
     - 6,780
     - 40,433
   * - slice
     - 101,747 (-3.1% from 105,000)
     - 18,296
     - 129,501

The slice holds 34 SRAMs (4 x 8 + 2). The routed count of the top is high
because repair after global routing adds about 10,000 buffers there, which
the top's repair record takes up.
