Bank: first placements
======================

Runs b1 and b2 placed ``sf_bank`` at ``WAYS`` 8 on the real RTL, with scan
flops swapped in, four chains, 71 spare groups and the grid to M6.

Run b1 used the plan's 175 x 110 um outline. Placement put 1,970 um² of cells
in the strip and 1,210 um² in the pin channels, and read 39.7% by the
project's utilization (cell area over core area less SRAM area). The strip
was about right, so the channels were narrowed from about 10 um to 8.1 um,
and run b2 read 52.2% at 168.3 x 108.2 um.

In run b2 the worst path right after the spares and chains were added was
-384 ps, because ``scan_en`` drove 4,443 pins unbuffered. Buffering it (175
buffers in 8 levels) brought it to -17 ps, and setup repair with detailed
placement to 0 (worst +69 ps).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
   * - after global placement
     - -0.005
     - -0.005
   * - spares and chains added
     - -0.384
     - not read
   * - ``scan_en`` buffered
     - -0.017
     - -0.052
   * - setup repair and detailed placement
     - 0
     - 0

The worst remaining path runs from ``ecc_on`` (54 loads, one in each way's
correction) through the syndrome correction, the corrected compare and way
select into ``writeback_data``, 19 cells and 7 buffers. It meets, and a copy
of ``ecc_on`` per way would take about 100 ps of buffering off it.

Not checked in these runs: the clock tree, hold at the fast corner and
global routing.
