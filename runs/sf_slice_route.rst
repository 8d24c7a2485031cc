Top: clock tree, routing and finish
===================================

These runs carried ``sf_slice`` from placement to a merged GDS. Runs s1 and
s2 used the placeholder view of the bank, the later ones the bank's own
views, whose Liberty gives its clock insertion delay (about 140 to 190 ps at
SS and 80 to 120 ps at FF), so the top's tree reaches the bank pins that
much before its own registers.

Clock tree
----------

The core tree is bounded to 30 ps of skew and estimated on M5. The victim
store SRAMs are taken off ``clk_core`` before the tree is built and hung on
a register branch after it, aimed 40 ps before the registers' mean at FF,
so each SRAM samples its inputs a little early and gives its read data
back in time. The constraints are read again once the tree stands, and
setup and then hold are repaired at SS and FF with 10 ps of hold margin.
In run s1 the tree came out at 429 to 449 ps of latency at SS with 20 ps
of skew. Hold repair then added 3,800 buffers, nearly all of them on scan
shift paths between registers of different leaves, where the margin of
10 ps is what the extracted wires later take (below).

Pin access
----------

Run s2 stopped before global routing because the router found no way into
397 pins of the victim store SRAMs. Their pins are small squares on M4, and
the SRAMs stood on the row grid, so no M4 track ran through them. The
floorplan now moves each SRAM, and each bank, by less than one track pitch
until its first signal pin lies on a track of its layer.

First detailed route
--------------------

Run s7 routed every signal net with no violation, in under a minute, but
left 64 spacing violations between the VDD and VSS straps of M8 and M9.
The straps were 1.6 um wide and 0.8 um apart, and the technology LEF asks
for 1.0 um between wires wider than 1 um that run side by side for over
1.8 um. The straps now stand 1.0 um apart, and the V6 cuts of the victim
store's stacked vias are spread like those of the banks. Run s8 routed with
no violation.

Hold on extracted wires
-----------------------

With extracted parasitics, run s8 read -4 ps of hold at SS and -7 ps at FF
in the flow's own report, on scan shift paths and on ring inputs, which the
repair at global route had met with 10 ps to spare. From run s9 on, hold
is repaired once more after detailed routing on extracted wires, with 5 ps
of margin. The flow's own extraction still reads -3 to -10 ps there, while
the repair and sign-off's extraction agree on positive hold, so sign-off's
figures are the ones recorded for the finished layout.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS at SS
     - hold at SS
     - hold at FF
     - router violations
   * - s7
     - detailed route
     - \-
     - \-
     - \-
     - 64 (M8 and M9 spacing)
   * - s8
     - finish, flow's extraction
     - +0.159 ns
     - -0.004 ns
     - -0.007 ns
     - 0
   * - s9
     - finish, sign-off's slack check
     - +0.365 ns
     - +0.030 ns
     - +0.011 ns
     - 0

Flat timing
-----------

Run s11 was also timed flat, with both levels' sign-off netlists linked and
the bank's parasitics read under each of the four instances. The worst
setup path at SS (+77 ps) lies inside a bank and equals the bank's own
sign-off figure. The worst hold at FF (+0.6 ps) is on a west input port,
whose budget counts from the mean arrival over all registers of both levels
in a flat run, not over the top's alone as sign-off counts it. The paths
across the bank pins meet with at least +200 ps of setup at SS and +40 ps
of hold at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +0.077 ns
     - +0.017 ns
   * - FF
     - +0.394 ns
     - +0.001 ns
