Bank sign-off, second layout: hold margin and port buffers
===========================================================

The second layout kept 15 ps of hold at the fast corner in repair (10 ps
before) and ended every scan chain on a buffer at its ``scan_out`` port. The
bench, coverage and gate simulations had been mended in the meantime, and
passed. Sign-off took 15 minutes and failed on three checks::

   FAIL  structure    fail constant_output: spare_out[0], spare_out[1]
                      fail unread_input: spare_in[0], spare_in[1]
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   FAIL  mutants      fail all: 56.667 % (at least 85), 17 of 30 caught

The scan outputs were mended, but the same fault showed at an input. Chains
0 to 2 begin with hold cells that repair had put behind their ``scan_in``
port, while chain 3 needed none and began on a flop's SI pin. That pin also
held the worst hold slack of the run, 1.1 ps at the slow corner, because the
port delay counts from the mean clock arrival and the flop is clocked 15 ps
later. The stitch now puts a buffer behind each ``scan_in`` port as well.

The margin raised the port hold slack at the fast corner from 1.7 ps to
4.7 ps, and the next port path has 6.8 ps. It cost hold cells, mostly in the
pin channels: 4,455 after global routing against 2,018, of which 273 end on
an array input (86 before). The arrays' clock came from a tree net at
46 to 48 ps against a register mean of 106 ps at the fast corner, which left
the array inputs well short of their 50 ps of hold, so the next layout feeds
the array clocks earlier (`Bank clock tree: the tag arrays on an early
branch`).

The structure items are the spare ports, tied low and unread by design in
A0. The mutant score belongs to the testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - hold margin of repair (ps)
     - 10
     - 15
   * - hold cells after global route
     - 2,018
     - 4,455
   * - setup slack, func, SS (ns)
     - 0.095
     - 0.096
   * - hold slack, func, FF / SS (ns)
     - 0.002 / 0.006
     - 0.005 / 0.001
   * - hold slack, shift, FF (ns)
     - 0.002
     - 0.007
   * - placed cells, cell area
     - 17,634, 2,819 um²
     - 20,066, 3,018 um²
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - failing checks
     - structure, electrical, bench, coverage, mutants, gatesim, record
     - structure, electrical, mutants
