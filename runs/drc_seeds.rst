DRC on further samples
======================

The sign-off DRC runs the deck on a sample of windows of each layout
(40 of the bank's 198, 266 of the top's 1,326). On the signed-off layouts it
ran again with four further seeds at each level (``signoff run
signoff/LEVEL.toml --only drc --seed N -j 2``), each drawing other windows.

.. list-table::
   :header-rows: 1

   * - level and layout
     - seed
     - windows
     - result
   * - ``sf_bank``, run b20
     - 11
     - 40 of 198
     - pass (3 of 3 items)
   * - ``sf_bank``, run b20
     - 12
     - 40 of 198
     - pass (3 of 3 items)
   * - ``sf_bank``, run b20
     - 13
     - 40 of 198
     - pass (3 of 3 items)
   * - ``sf_bank``, run b20
     - 14
     - 40 of 198
     - pass (3 of 3 items)
   * - ``sf_slice``, release run r1 (layout of s17)
     - 11
     - 266 of 1,326
     - pass (3 of 3 items), 3421 s at two cores
   * - ``sf_slice``, release run r1 (layout of s17)
     - 12
     - 266 of 1,326
     - pass (3 of 3 items), 3486 s at two cores
   * - ``sf_slice``, release run r1 (layout of s17)
     - 13
     - 266 of 1,326
     - pass (3 of 3 items), 3637 s at two cores
   * - ``sf_slice``, release run r1 (layout of s17)
     - 14
     - 266 of 1,326
     - pass (3 of 3 items), 3560 s at two cores
   * - ``sf_slice``, run s14
     - 11 to 14
     - 266 of 1,326 each
     - not ended when this record was written; the four runs had run for
       25 minutes side by side at two cores each, on a layout since replaced

Windows may repeat between seeds, so the four bank runs cover at most 160
windows beside the sign-off's own 40, and the union was not counted.

The top's four runs on the released layout were made from the release clone
after run r1 (``signoff run signoff/sf_slice.toml --only drc --seed N -j 2``,
four side by side). Each also notes, as the sign-off's own run does, markers in
rules that stock blocks break too, which the check does not judge (269,649
in 15 rules for seed 11); those were not read one by one.
