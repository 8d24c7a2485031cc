Top: repair buffers, hold cells and global-route overflow
========================================================

Both runs carried ``sf_slice`` from synthesis to the merged GDS on top of
commit a639b29, with the eight-way bank's routed views, at four threads.
Run "before" is the committed flow. Run "after" adds the three changes
below. Each took about two minutes.

Repair buffers after global routing
-----------------------------------

In run "before", repair after global routing added 7,217 buffers on 6,326
nets. The router's log counted 6,910 nets into or over blocks whose edges it
sharpened, 620 long wires and 461 nets that met their limits too narrowly
(the log lines stand in ``tools/README.rst``).

Traced back from the buffers, they sat on 5,426 nets: 172 nets into bank
pins took 492 buffers, 732 nets that run over the banks took 1,094, and
4,522 other nets took 6,159, mostly one or two buffers each. The most
buffered nets were setup repair's high-fanout buffers (up to 34 buffers on
342 loads) and the scan inputs (9 to 14 each). Setup repair after global
routing added no buffer in either run, so no buffer was there for setup.

The cause is the layout tool's cure of nets that neighbours may disturb by
crosstalk. Without its sign-off aim the tool still applies this cure to
resets, block inputs and wires over hardened blocks, although no limit of
the specification asks for it. With the cure turned off
(``tools/slice.mk``), repair after global routing added one buffer, on the
one net that meets its limits too narrowly. The stage logs show that
the setting took effect at global route and at detailed route.

Without the cure, the global-route database breaks no slew, capacitance or
fanout limit at SS or FF. The worst slew reads 229.9 ps against the 320 ps
limit. The router's repair on extracted wires also reports no pin at or
over a limit.

Hold cells
----------

We followed each hold buffer to the pins it feeds. In run "before", 5,770
of the 7,671 hold cells fed only scan inputs (SI), 1,398 fed flop data
inputs, 315 fed other logic, and 166 fed the victim store SRAMs. Most
scan links join flops on different clock leaves. Each flop's own branch
then carries the 5% derate with no common path to take it back, so the
link misses hold at FF. The top's chains were stitched by location before
the tree existed. After the tree, the chains are now reordered by clock
leaf (``flow/sf_slice/scan_reorder.tcl``, the bank's method). Each chain
keeps its flops, ports and direction, and its last flop stays last. Chain
7 stays on ``clk_ring`` alone. Links across leaves fell from 4,832 to 954
over the eight chains. The chain wire grew from 17.4 mm to 48.5 mm, and
this wire needs no timing care in shift at 100 MHz::

  scan chain 0: 857 flops, links across clock leaves 657 before, 118 after, chain wire 1749 um before, 5229 um after
  scan chain 7: 236 flops, links across clock leaves 161 before, 27 after, chain wire 1096 um before, 1387 um after

The hold repair at global route still adds 1,482 buffers for 117 endpoints.
By the sixth of its 19 rounds all endpoints meet the 10 ps margin, and the
rest is padding that the repair keeps in hand. This was not changed.

Global-route overflow
---------------------

The first global route ends 202 tracks over the adjusted capacity, with no
edge short of real tracks. Every overflowing edge is horizontal and lies in
the east end of the spine. The edges form two columns at x = 413 to 414 um
and 424 to 425 um over the spine's full height (y = 107 to 134 um), with a
few more at the corner of bank 1 (x = 429 to 432 um). The tightest area is
(427.5, 131.1) to (429.8, 133.4) um, at 106% of what detailed routing can
fill. A line of the congestion report::

  violation type: Horizontal congestion
  comment: capacity:19 usage:22 congestion:3
  bbox = (424.0800, 109.4400) - (424.6500, 110.0100) on Layer -

The columns are exactly the M7 strap pairs of the top grid (VSS at
413.21 um and 424.01 um, VDD at 413.98 um and 424.78 um). These straps drop
to the M2 rails through a via stack at every rail, so they take M4 and M6
tracks in the one place where all east-bound traffic runs horizontally.
About 965 nets cross x = 424.3 um inside the spine. Of these, 335 go from
the egress capture registers to the egress queue, 380 from the banks'
victim pins to the sequencer, and 105 from the sequencer's lane logic at the
spine's mouth. The bank pins that carry them lie between 92 and 145 um
along the bank's edge, so bank 1 and bank 3 send all their victim and
response nets through both strap columns.

This is not fixed. As a trial, taller spines were tried without keeping
them. At 29.16 um (die 509.22 x 254.61 um) the first route ended 20 tracks
over. At 31.32 um it ended 43 tracks over. The residue is at the same
columns and corners, so a taller spine alone does not remove it. Fixes at
the cause that were not tried: fewer via stacks from the M7 straps to the
rails in the spine, and victim and response pins at the bank's east end,
past the last strap column that bank 1 and bank 3 now cross. Detailed
routing gave no violation in either run.

Final figures
-------------

The top's final stage report timed without wires, because the layout tool
gives its extraction to the timer only through a SPEF. It read hold of
-18.8 ps at SS and -19.9 ps at FF in run "before", where the router's own
repair on extracted wires had read +6.1 ps. The report now reads
the final SPEF of the flow (``flow/sf_slice/stage_report.tcl``). The final
figures below come from that report for both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - repair buffers after global routing
     - 7,217 on 6,326 nets
     - 1 on 1 net
   * - hold endpoints / hold cells after the tree
     - 3,816 / 4,807
     - 635 / 1,346
   * - hold cells at global route
     - 2,864
     - 1,482
   * - hold cells in the final layout, all / on scan inputs only
     - 7,671 / 5,770
     - 2,828 / 786
   * - links across clock leaves in the chains
     - 4,832
     - 954
   * - global-route overflow, first route / end of stage (tracks)
     - 202 / 292
     - 174 / 251
   * - cells after the tree / at global route
     - 29,452 / 39,533
     - 26,019 / 27,502
   * - cell area at global route (um2)
     - 5,567.0
     - 4,574.5
   * - global route: setup at SS / hold at FF (ps)
     - +76.9 / +10.2
     - +52.0 / +10.1
   * - final, on the flow's SPEF: setup at SS / hold at FF (ps)
     - +86.0 / +6.1
     - +63.1 / +5.6
   * - router violations
     - 0
     - 0

Sign-off was not run on either layout, and no scan shift simulation was
run on the reordered chains. The hold cells after the tree count those
that setup repair added for hold (60 before, 53 after) with those of the
hold repair (4,747 before, 1,293 after). The counts by the pins they feed come from a
script that walks each hold buffer's fanout through other hold buffers.
That script is not part of the project. Setup at SS after the change is
23 ps lower at both stages, with positive slack throughout.
