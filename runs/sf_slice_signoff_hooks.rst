Top with the respin hooks held (runs s15, s16, b21)
===================================================

The top was laid out again so that the respin's notice hold can be built on
it (see "Respin B0: the metal-only change on spares" for the cause). The RTL
keeps the notice head's search results as nets (commit fd1abe4, function
unchanged); the top's layout holds the hook drivers across the floorplan
step's dead-logic removal, times their OR by a flow-only max delay and places
17 reserve spares beside the gates that B0 replaces (commit f0d0918); and it
holds the 37 nets that B0 rewires from the floorplan on (commit 4a3f735). The
bank's layout is that of run b20, unchanged. Each layout ran from synthesis to
GDS at eight threads in about four minutes (``make THREADS=8 slice-final``).

.. list-table:: Flow figures of the routed top (the final stage's own extraction)
   :header-rows: 1

   * - figure
     - s14 (e379541)
     - s15 (f0d0918)
     - s16 (4a3f735)
   * - setup, SS (ps)
     - +94 (sign-off)
     - +89.3
     - +76.3
   * - hold, FF (ps)
     - +11.8 (sign-off)
     - +5.9
     - +9.2
   * - global route, tracks over adjusted capacity
     - about 150
     - 213
     - 222
   * - own cells without taps, fill and decap
     - 26,376 routed
     - 26,195
     - 26,866
   * - notice wait's OR against its max delay after the tree (ps)
     - not kept
     - +53.9
     - +3.7

s15's B0 did not equal B0's RTL: repair had merged eight bits of the
dependence source into the gates behind them, and the ECO script matched
them by value to other nets. Its A0 sign-off was stopped before it ended.

s16's whole sign-off (``make slice-signoff SIGNOFF_ARGS=--record``, 31
minutes at eight cores) passed 28 checks and failed one:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.23%, VSS 2.39%, at most 2.5)
   PASS  drc          3 of 3 items passed   (266 of 1,326 windows)
   FAIL  levels       0 of 1 items passed
           fail sf_bank: build/signoff/sf_bank/report.json says PASS, but changed since: rtl/sf_inflight.sv
   figures: ... cell_area_um2=4479.5 power_mw=242.04 setup_slack_ns=0.097777
            hold_slack_ns=0.007661
   SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: levels

The bank's report names every RTL file, the top's included, so the RTL change
made it stale. The bank's whole sign-off then ran again on the layout of b20
(run b21, ``make bank-signoff SIGNOFF_ARGS=--record``) and gave SIGNOFF PASS
with the same figures as b20 (setup +98.4 ps, hold +2.1 ps at FF, 55.49 mW).
The top's figures went to ``runs/signoff.csv`` with s16; the whole run that
passes ``levels`` on this layout is the one of ``make signoff`` (see the
README for its run).

Hold at FF fell from +11.8 ps (s14) to +7.7 ps; the top's flow repairs hold
to 10 ps before routing and 5 ps after, so the new hold paths were not read
one by one.

Run s17: spares held after detailed placement
---------------------------------------------

The own spare check on s16 failed: the north-west corner group's flop had
moved 31 um in a legalization after detailed placement, leaving that corner
32.7 um from a spare flop. From commit 5ab8045 every ``spare_*`` instance is
FIRM after detailed placement. On the new layout (s17) that flop is 10.4 um
from the corner; the flow reads +99.9 ps setup and +10.1 ps hold, and global
routing ends 225 tracks over adjusted capacity (222 after repair).

s17's whole sign-off (``make slice-signoff SIGNOFF_ARGS=--record``, after the
bank's run b21) gave SIGNOFF PASS with 29 checks passed: setup +127.6 ps,
hold +8.7 ps, power 241.93 mW, cell area 4,427.6 um². Its build folder was
lost with the machine before the report excerpt was copied here; the release
run's record holds the excerpt of the same flow on the same commit line.

The B0 top built on s17 (run sb1) is in the respin's record.
