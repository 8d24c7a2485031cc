Top sign-off at eight ways
==========================

Run s13 is the first whole sign-off of the eight-way top (layout of commit
3fd7f4e, with the bank of run b20 at SIGNOFF PASS, ``make slice-signoff
SIGNOFF_ARGS=--record``, 25 minutes, most of it DRC on 266 of 1,326
windows). It ended in SIGNOFF FAIL with 24 checks passed.

::

   PASS  slack        36 of 36 items passed
   FAIL  crossings    6 of 7 items passed
           fail unlisted/func: 4 crossings with no [[crossing]] entry:
           u_bank0.spare_out[0] (asynchronous) to u_regs.access_read_data[2] (clk_core), ...
   FAIL  power        4 of 5 items passed
           fail pending/*: nothing fails under the pending row sf_slice:power: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.8683 % (at most 2.5), 20.1 mV at u_bank3 (343.816, 53.963)
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M6.W.2: nothing fails under the pending row ...: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row ...: remove the row
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row sf_slice:levels: remove the row
   figures: ... die_area_um2=1.2746e+05 power_mw=241.89 setup_slack_ns=0.15025
     hold_slack_ns=0.005973

The grid's DRC markers over the victim store are gone, and power and levels
passed in the whole run, so their pending rows left. Three causes remained:

* ``STATUS`` bit 2 now reads the OR of the banks' ``spare_out[0]``, which the
  banks tie to 0 in A0, so their views give those pins no clock. The
  configuration lists them as a static crossing with that reason.
* The drop reached 2.87% against 2.5%. At eight ways each bank draws
  55.5 mW, against 42 mW at six, and the map of the drop has its four
  hotspots (16 to 20 mV) at the banks' pins, against 8 to 11 mV over the
  top's own logic. The current into each bank came down the top's M7 straps
  at a 10.8 um pitch, so the banks now have M7 straps of their own at 5.4 um.
* The whole run finished the bank's run first, so the top read a complete
  bank report, and power, drop and levels ran.

Run s14
-------

The whole sign-off on the layout of commit e379541 (the bank of run b20
unchanged, ``make slice-signoff SIGNOFF_ARGS=--record``, 31 minutes) ended
in SIGNOFF PASS. Its figures were written to ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   PASS  power        4 of 4 items passed   (242.1 mW on test=workload, TT)
   PASS  ir           2 of 2 items passed   (VDD 2.233 %, VSS 2.396 % at most 2.5,
                                            worst at the victim store)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.094236 hold_slack_ns=0.011828 power_mw=242.11
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - s13
     - s14
   * - drop, worst rail
     - 2.87% at a bank's pins
     - 2.40% at the victim store
   * - setup, SS (ps)
     - +150.2
     - +94.2
   * - hold, FF (ps)
     - +6.0
     - +11.8
   * - unlisted crossings
     - 4
     - 0
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Setup fell by 56 ps between the two layouts and kept 94 ps in hand. Their
worst paths were not compared.
