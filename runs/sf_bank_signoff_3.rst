Bank sign-off, third layout: early array clocks and scan input buffers
=======================================================================

The third layout feeds the tag arrays' clocks from the net behind the root
buffer (a lead of 90 ps at the fast corner, `Bank clock tree: the tag arrays
on an early branch`) and puts a buffer behind every ``scan_in`` port as well
as in front of every ``scan_out`` port. It was built from synthesis by make
in 5 minutes, and sign-off took 10.

Every check of the layout, timing and decks passed: placement, grid,
macros, structure (with the spare ports now listed under ``[[allow]]``),
equivalence, crossings, parasitics, electrical, slack at all three corners in
both modes, clocks, constraints, exceptions, routing, DRC and LVS. The run
still ended in ``SIGNOFF FAIL``, because the bench did not build, and with it
coverage, mutants, gate simulation, power and IR drop could not run::

   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/sf_sram_victim.sv:11:3:
                      Cannot find file containing module: 'fakeregfile_128x64'

The bank's design description lists the top's units for the slice
testbench but no model of the victim-store array, so the failure lies in the
sign-off configuration, not in the layout. A copy of the configuration with
a ``[[macro]]`` entry for ``fakeregfile_128x64`` (its name and model only)
built the bench, and a whole run of that copy on the same layout passed
everything but two checks: mutants (56.7% caught, 85% needed, a matter of
the testbench) and record (the copy's own name has no row). There the bench,
coverage, gate simulation on the synthesized and the routed netlist, power
(42.0 mW) and IR drop (0.41% against 0.5%) passed.

The five worst hold paths at the fast corner all start at bank ports
(``pend_set[1]`` 3.1 ps, ``req_line[0]`` 3.9 ps, ``pend_set[2]`` 5.7 ps,
``req_tag[10]`` 5.8 ps, ``req_line[1]`` 6.2 ps), so every path inside the
bank keeps at least 6.2 ps. At the top these port paths are timed with the
top's own logic in flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - second layout
     - third layout
   * - array clock lead aimed at (ps, fast)
     - 70
     - 90
   * - hold cells after global route
     - 4,455
     - 3,360
   * - setup slack, func, SS / TT / FF (ns)
     - 0.096 / 0.211 / 0.258
     - 0.077 / 0.218 / 0.263
   * - hold slack, func, SS / TT / FF (ns)
     - 0.001 / 0.004 / 0.005
     - 0.014 / 0.008 / 0.003
   * - clock latency, skew (ns)
     - 0.179, 0.040
     - 0.187, 0.064
   * - port skew (ns)
     - 0.021
     - 0.016
   * - placed cells, cell area
     - 20,066, 3,018 um²
     - 18,957, 2,927 um²
   * - wire length
     - 222,810 um
     - 218,034 um
   * - router violations, DRC markers beyond the stock blocks'
     - 0, 0
     - 0, 0
   * - failing checks
     - structure, electrical, mutants
     - bench, coverage, mutants, gatesim, power, ir (bench does not build)

The worst setup path at the slow corner runs from a way's syndrome register
to the write-back data register (77 ps of slack), the correction path of
cycle 5.
