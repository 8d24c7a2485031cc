Way count
=========

The sizing rule sets ``WAYS`` between 6 and 10 to come nearest 105,000 placed
cells for the slice. Run b3 placed the bank at ``WAYS`` 6 in a scratch copy,
beside run b2 at 8, and the top was placed once (run t2).

.. list-table::
   :header-rows: 1

   * - figure
     - ``WAYS`` 8 (b2)
     - ``WAYS`` 6 (b3)
   * - bank cells after synthesis
     - 16,752
     - 13,282
   * - bank cells placed
     - 22,825
     - 17,716
   * - of them taps
     - 2,914
     - 2,204
   * - slice with the top's 32,345
     - 123,645
     - 103,209

Hold cells come on top of these counts, about 3,300 to 6,600 for four banks
at ``WAYS`` 6 and 4,400 to 8,800 at 8. ``WAYS`` 6 lands at 106,500 to 109,800
and is the nearest, so it was chosen. ``WAYS`` 7 would land at about 117,000
to 121,000.

Run b3 read 55.3% with 8.1 um channels, so the bank's channels are 9.0 um at
``WAYS`` 6, which gives 52% on the same cell area.
