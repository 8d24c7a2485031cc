Run r9: the response slot test, signed off whole
================================================

Run r9 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_SIDE_JOBS=6`` on a
clean clone of 2c2267f with an empty build folder and the locked limits
beside the clone, on a machine of 15 cores and 47 GB, sign-off 1.6d. It
started at 22:10 and ended at 02:15 with exit status 0, 4 hours 5 minutes
against r8's 2 hours 31 minutes on the machine of that run; the B0 top's
two sign-offs alone took about 55 minutes. The RTL and the layout scripts
are those of r8 (5312773); the one change is the testbench's response slot
count in the races run (``bench_response_slots.rst``), so every bench,
coverage, mutant and netlist simulation item of this run judges the new
bench. ``make own-checks-bad``, ``make bank-check slice-check`` and
``make spare-map`` ran after it in the same clone, each with exit 0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - ``sf_bank`` A0
     - SIGNOFF PASS, setup +139.1 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` A0
     - SIGNOFF PASS, setup +195.4 ps, hold +8.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +84.4 ps
   * - ``sf_bank`` B0
     - SIGNOFF PASS, setup +140.7 ps, hold +12.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim), setup +74.6 ps
   * - ``sf_slice`` B0
     - SIGNOFF PASS, setup +171.0 ps, hold +8.9 ps
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, levels), setup +60.0 ps

Every open item at 1 GHz is the ``tool:`` row of the pending list:
``reset_mid`` fails in the sign-off's simulator at 4473.3 ns (ring packet
5ee2a44d without its data word), as in r6 to r8, and the coverage, mutant,
netlist and levels items follow from it. ``make check-ring-edge``, run again
in this session before r9, still loses one of six ring edges in the
sign-off's simulator and none in the other two. The races run, with the new
count, passes at both grades at every level and revision, on the RTL and on
both netlists from every start.

Figures
-------

Every figure read equals r8's: power 55.58 and 58.07 mW at the bank, 242.34
and 254.00 mW at the top (B0 242.35 and 254.01 mW); flat timing::

   flat SS period 1111 setup 195.4 tns 0.0 hold 23.6
   flat FF period 1111 setup 399.6 tns 0.0 hold 8.9
   flat SS period 1000 setup 84.4 tns 0.0 hold 23.6
   flat FF period 1000 setup 288.6 tns 0.0 hold 8.9

Own checks: SLVT worst bank 22.4%, 102,135 cells placed (-2.7% from about
105,000) and 34 SRAMs, spares pass, scan 24 chains of 22,892 flops at the
top, layer XOR through M1 identical at both levels. Floorplan checks:
utilization 51.8%, channels 10.82 um. Spare map: 23 spares used by B0.
The hand-off of A0 and B0 ran inside the run.

Not done: the layouts were not compared with r8's file by file (r8's build
folder is not on this machine), and the committed layout pictures, made
from r8's layouts, were not drawn again from r9's.
