Bank clock tree: the tag arrays on an early branch
===================================================

Every tag-array input needs 50 ps of hold at every corner. Balanced with the
registers, the arrays would need hold cells on all of their 828 inputs at
six ways. The clock-tree step therefore takes the arrays' clock pins off
``clk_core`` before the tree is built and, once it is, gives each pin channel
one buffer (BUFx6f) for its two arrays. The buffer is fed from the tree net
whose arrival at the fast corner lies nearest the registers' mean less a set
lead, among the nets within a set distance of the channel. The tree itself
is built with BUFx12 cells on an M5 wire estimate and a skew bound of 30 ps. After it,
the constraints are read again so that the port budgets count from the
registers' mean arrival, and setup and then hold are repaired at the slow and
the fast corner together, with a hold margin at the fast corner (10 ps in the
first layouts, 15 ps later).

In the first try, with a lead of 70 ps, the buffer's feed had to lie within
60 um of its channel. Near the channels the tree has only leaf and next-to-leaf nets, so the
channels were fed from nets at 110, 88 and 60 ps against a register mean of
114 ps at the fast corner, and two of the three pairs got almost no early
clock. We widened the reach to 150 um, which covers the whole bank, and all
three channels were fed from nets near the top of the tree.

Both tries ran on the same placement, before the arrays were moved onto
their tracks.

.. list-table::
   :header-rows: 1

   * - run
     - feeds of the three channels (ps, fast)
     - hold WNS before repair (ps)
     - hold cells
     - after repair: setup WNS slow, hold WNS slow / fast (ps)
   * - reach 60 um
     - 110, 88, 60
     - -43.3
     - 2,689
     - not read (the report step failed)
   * - reach 150 um
     - 52, 55, 57
     - -36.7
     - 1,493
     - 46.0, 20.3 / 10.0

With the reach settled, the first two sign-off layouts aimed 70 ps early.
The only tree nets near that aim are the second-level nets at 46 to 48 ps,
against a register mean of 106 ps at the fast corner, so the arrays were
clocked about 50 ps early after their own buffer. With the repair's hold
margin raised to 15 ps that left 273 array inputs at the end of a chain of
hold cells, and 4,455 hold cells in all after global routing
(`Bank sign-off, second layout`). We then aimed 90 ps early, which feeds all
three channels from the net behind the root buffer (25 ps), and tried it on
the same placement first.

.. list-table:: Same placement, hold margin 15 ps, after the repair that follows the tree
   :header-rows: 1

   * - aim
     - feeds (ps, fast)
     - hold cells
     - setup WNS slow (ps)
     - hold WNS slow / fast (ps)
   * - 70 ps early
     - 46, 47, 49
     - 3,483
     - 15.8
     - 21.0 / 14.8
   * - 90 ps early
     - 23, 24, 24
     - 2,179
     - 43.0
     - 27.8 / 15.0

The earlier clock costs the paths into the arrays nothing that shows: the
worst setup path at the slow corner after the tree runs from ``scan_en`` to
a clock gate, and the array read paths gain. After the rebuild with the
90 ps aim the tree's latency is 177 to 203 ps at the slow corner with
25.8 ps of skew, and hold cells number 2,150 after the tree and 3,360 after
global routing, of which 163 end on an array input and 1,645 on a scan
input. Most of the count is therefore scan hold (flop to flop on the chains,
which the flow times with ``scan_en`` free), not the arrays.

The gated branches are balanced with the free ones: the tree reaches each
clock gate about 113 ps before the registers behind it, and the registers
themselves stay within the bound.
