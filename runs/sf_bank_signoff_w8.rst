Bank sign-off at eight ways
===========================

The whole sign-off ran on the routed eight-way bank of commit 5354d56 (run
b20, ``make bank-signoff SIGNOFF_ARGS=--record``, eight minutes) and ended
in SIGNOFF PASS. The figures were written to ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... die_area_um2=18251 core_area_um2=17643 cell_area_um2=3531.5
     power_mw=55.49 period_ns=1.111 setup_slack_ns=0.098371 hold_slack_ns=0.002078
   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The run before it (b19, commit 3790ebe) failed on hold at the fast corner:
eight input paths from ``req_hdr`` into ``in_transfer`` missed by up to
1.4 ps in both modes, where the flow had read +14.7 ps. Repair now keeps
20 ps more in hand on the bank's input paths, and the next run met hold with
+2.1 ps. The same run also failed the record check, since the recorded
figures were the six-way bank's.

.. list-table::
   :header-rows: 1

   * - figure
     - b19
     - b20
   * - setup, SS (ps)
     - +87.4
     - +98.4
   * - hold, FF (ps)
     - -1.4
     - +2.1
   * - global route overflow (tracks over adjusted capacity)
     - 407
     - 69
   * - router violations
     - 0
     - 0
   * - hold cells after the tree
     - 773
     - 956
   * - power on the workload (mW)
     - 55.4
     - 55.5

The DRC check samples windows of the layout. Further seeds on this layout are
in the DRC coverage record.
