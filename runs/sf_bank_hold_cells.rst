Bank hold cells: scan chains regrouped by clock leaf
=====================================================

At eight ways, the repair after the clock tree put 2,620 hold cells into the
bank, and 2,394 of them end on a scan input. The flow times the bank with
``scan_en`` free, but that only matters for the count. SDFH's hold checks at
D and at SI stay in both sign-off modes. With the fast corner alone loaded,
func and shift list the same 2,164 SI endpoints under the repair's 15 ps
margin.

All runs here use the same placement (``3_place.odb``, strip height 21.6 um,
four chains of 1,040 or 1,041 flops). The tree was rebuilt as the flow builds
it, and the paths were read before any repair.

Cause
-----

Before repair, 2,248 endpoints sit under the 15 ps margin at the fast corner
in func (shift gives the same list, less the ``scan_en`` paths):

.. list-table::
   :header-rows: 1

   * - endpoints under the margin
     - count
     - mean shortfall (ps)
   * - chain link, flop QN straight to the next flop's SI
     - 2,164
     - 6.9
   * - bank input at ``-min 0`` to a D pin
     - 68
     - 29.4
   * - ``scan_in`` buffer to the first flop
     - 3
     - 19.5
   * - register to register through logic
     - 13
     - 2.8

The chain links decide it. Of the 4,159 flop-to-flop links, 1,924 join two
flops on the same clock leaf. Their hold slack averages 18.0 ps, with a
minimum of 12.9, and only 80 fall below 15 ps. The other 2,235 join flops
on different leaves and average 8.7 ps. Of those, 2,075 fall below the
margin and 127 below zero. The mean arrival gap between the two flops of a
cross-leaf link is 0.0 ps (4.0 ps standard deviation), so skew is not what
costs the slack. The loss comes from the 5% derate on each flop's own clock
branch. CRPR only takes that back as far as the point where the two branches
split. Two links from the tag-word registers, with equal clock arrivals,
show the difference:

::

   same leaf (word[9] to word[13] of way 6)         CRPR -22.21   slack 17.45
   across gates (word[44] of way 5 to word[45] of way 4)
                                                    CRPR -11.25   slack  8.66

A chain link has no logic in it, so about 31 ps of clock-to-QN has to cover
the SI hold time (5.6 ps), the 8 ps hold uncertainty and the uncredited
branches. The inputs come second. For example, ``pend_set[2]`` reaches
``clear_set[2]`` 12 ps after the reference register's early clock, while
that flop is clocked 20 ps after it behind ``u_clear_gate``, which gives
-19.9 ps of slack. After repair, 222 hold cells end on D and other
non-scan pins, both before and after the fix. Since the 13 register paths
need only a few picoseconds, most of those cells belong to the 74 input
endpoints (counted in the flow's mode). We did not trace them one by one.

Fix
---

After the tree is built and the arrays' clocks are attached, and before any
repair, ``flow/scripts/scan_reorder.tcl`` rewires each chain. A chain keeps
its own flops, port buffers and direction. Its flops are grouped by the net
at their clock pin, and the groups are put in the order of their flops' mean
position along the placed chain. Inside a group, each step goes to the
nearest flop that is left. Where repair has already buffered a flop's
output, the next SI stays on the same net as before. Links across leaves fell
from 2,235 to 408, and the chains' wire grew from 6,168 to 9,294 um.

The inputs keep ``set_input_delay -min 0``. The bank's port entry in its
sign-off configuration allows a least input delay of 0.0 ns, and the SDC's
``-min`` may be no larger. A minimum taken from the launching register's
clock-to-output would therefore change the specification's port budget, not
just the constraints, so it was not done.

Results
-------

Hold cells are counted by their name after the repair at each stage. A cell
counts as on a scan input when every pin that it reaches through other hold
cells is an SI. The slacks at the clock-tree and global-route stages come
from sessions that load one corner, as sign-off does, with the constraints
in func mode. The final row shows sign-off's own figures (``--only
slack,electrical``) on each final layout.

.. list-table::
   :header-rows: 1

   * - stage
     - hold cells, as stitched
     - on scan inputs
     - hold cells, by leaf
     - on scan inputs
     - setup slow, as stitched / by leaf (ps)
     - hold fast, as stitched / by leaf (ps)
   * - clock tree
     - 2,620
     - 2,394
     - 782
     - 557
     - 48.2 / 49.3
     - 14.2 / 14.2
   * - global route
     - 2,827
     - 2,541
     - 901
     - 629
     - 26.2 / 31.0
     - 14.8 / 15.0
   * - final, sign-off
     - 2,827
     - \-
     - 901
     - \-
     - 86.1 / 73.9
     - 10.8 / 14.2

Both layouts routed with no router violations, and both passed sign-off's
slack and electrical checks in func and shift.

Open items
----------

The hold cells fell by 1,926, and sign-off's hold slack gained 3.4 ps. At
sign-off, though, the slowest path at the slow corner lost 12.2 ps (86.1 to
73.9 ps). The flow's own final figure stayed level (55.4 and 55.5 ps). The
worst path is from the same family in both layouts (``g_way[3]`` syndrome to
``writeback_data``). In the new layout its start flop also drives a 31 um
chain link to ``writeback_data[93]``, with a hold cell at the far end. The
flow's own figure after the tree also dropped (48.2 to 25.6 ps), on a path
that exists only in the flow's mode: ``scan_en`` into the SE pin of
``u_in_gate``, through a hold cell on the ``scan_en`` trunk.

Of the links, 48 run longer than 20 um. They join leaves whose flops lie far
apart, and each one hangs on a flop output that also drives logic. We
tried taking the next leaf as the nearest among the following 16. That
halved the long links and cut the chain wire to 7,151 um, but it left setup
worse in the flow (final 38.3 ps, 945 hold cells), so it was dropped. Its
sign-off was not run.

Not run: the whole sign-off, equivalence (``scan_en`` is held at 0 there, so
the chain order does not show), and the spare and floorplan checks. The
floorplan check reads the placed DEF, which comes before this step. The
scan shift simulation ran on a netlist written from the new global-route
database and passed on all four chains (4,163 flops).
