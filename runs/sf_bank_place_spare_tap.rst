Bank placement at six ways: a spare flop on a tap
===================================================

The first placement of the bank with ``WAYS`` at 6 stopped in detailed
placement. The legalizer's own check found one overlap and gave up::

   spare_51_flop (SDFHx1_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_48_2171 (TAPCELL_ASAP7_75t_L)
   detailed placement checks failed during check placement.

Group 51 is one of the grid groups in the strip. Its stack of spare cells is
placed at a grid point, and every spare is FIRM so that legalization keeps it
where the coverage needs it. With eight ways the strip's grid points happened
to miss the taps, but the narrower six-way core moved them, and the flop of
group 51 landed on a tap 0.65 um east of the grid point. A FIRM cell can't be
moved off it.

The spare script now steps each spare past any tap in its row, to the east
for a stack aligned on its west end and to the west for one aligned on its
east end. The step is at most a tap and a cell wide, well inside the 20 um of
the coverage rule.

.. list-table::
   :header-rows: 1

   * - run
     - detailed placement
     - setup WNS (ps)
     - utilization
     - spare coverage
   * - before
     - failed, 1 overlap
     -
     -
     -
   * - after
     - legal
     - 0
     - 52.3%
     - worst point 19.35 um from a flop

Nothing else was checked in the failed run.
