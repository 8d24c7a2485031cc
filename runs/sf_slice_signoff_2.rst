Top sign-off on layout s12
==========================

A whole run of ``signoff run signoff/sf_slice.toml --record`` on layout s12
(commit 42932d0, with the bank's views and GDS of its signed-off layout)
took 72 minutes on six cores and ended in SIGNOFF FAIL with 25 checks
passed. Lines of the report::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   ERROR power        error run: macro.report: there is no file build/signoff/sf_bank/report.json
   ERROR ir           (the same)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 11 of 'Max. vertical width of M6 : 640nm' at (432.04, 136.08) and 10 more
           fail rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (432.24, 137.90) and 4 more
           note: the deck ran on 271 of the die's 1352 windows; --seed draws others
   ERROR levels       error run: macro.report: there is no file build/signoff/sf_bank/report.json
   SIGNOFF FAIL sf_slice (not signed off): 25 passed; failed: power, ir, drc, levels

The three errors have one cause: the bank's own whole run was rewriting its
report folder when this run started. A run of ``power,ir,levels`` alone on
the same layout right after the bank's run had finished passed all three.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +147.6 ps
   * - hold slack, worst
     - +5.7 ps
   * - power on the workload, with the banks' own figures
     - 189.1 mW
   * - static IR drop, fed from 25 bump sites a rail on M9
     - 2.32% (16.3 mV) against 2.5%
   * - cell area of the top's own cells, die area
     - 5,724 um², 131,585 um²

The sixteen DRC markers are the only layout fault found. All lie at
x = 432 um between y = 90 and 150 um, at the west edge of the victim store
(placed at x = 431.5 um), where the DEF holds the grid's V6 arrays
``via6_7_120_1600`` at x = 432.2 um every 12 um. Their M6 pads are 1.6 um
tall, over the 640 nm that the deck allows M6 across its direction, and the
V7 above them misses its enclosure. A via array of smaller height in the
stack over the SRAM is the fix still to be made; it was found only after the
run, by reading the DEF at the marker places. The deck ran on a fifth of the
die's windows, so markers elsewhere are not excluded.
