Bank sign-off: pass
===================

A whole run of ``signoff run signoff/sf_bank.toml --record`` on the routed
bank (layout 3 of ``runs/sf_bank_runs.csv``) with the twelve-run testbench
ended in SIGNOFF PASS after 21.5 minutes on six cores. The RTL and bench were
those of commit 7c4c214. A later commit adds a ``global_connect`` after the
chains are stitched, so that CI's supply check at global placement sees the
chain port buffers on the grid; the clock-tree step of this layout had made
the same connection, so the routed database is unchanged by it.

Lines of the report::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 143 windows; --seed draws others
           note: 19617 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst over modes and corners)
     - +77.3 ps
   * - hold slack (worst, FF)
     - +3.1 ps
   * - cell area, die area
     - 2,927 um², 14,005 um²
   * - power on the workload
     - 42.0 mW
   * - wire length
     - 218,034 um

The DRC deck ran on a sample of 36 windows of 143, as the command does for a
die of this size; the other windows were not checked in this run. The SRAMs'
timing rests on their typical-only view, so the slack figures that touch
them are estimates. The run's figures are recorded in ``runs/signoff.csv``.
