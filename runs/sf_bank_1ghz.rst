Bank at 1.0 ns: hold pads, channel congestion and the respin hook
=================================================================

All runs here build the bank at 1.0 ns from the synthesis of commit dc76b55
with four threads, and stop at global routing. Figures at 1.0 and 1.111 ns
in func come from the global routes, timed with the sign-off constraints of
each grade (``CORE_PERIOD_PS`` 1000 or 1111). The flow's own figures add 20
ps to the inputs' hold, as the repair after the tree does. No layout was
routed in detail, because none reached zero overflow at global routing.

Hold pads on the correction path
--------------------------------

In release 1.0 the path from ``g_way[1].u_way.syndrome[0]`` to
``writeback_data[80]`` ends in two hold pads, 55 ps at the slow corner. Bit
80 is presence bit 56 of the written word, and its short path starts at
``stage5[39]``, bit 5 of the cluster field, which the decision decodes into
the requester's presence bit::

  stage5[39] QN -> INV -> AND2 (fanout 10) -> AND3 -> AO32 -> hold7387 -> hold8049 -> D

At the fast corner the stage-5 clock reaches that flop at 99 ps and the
write-back clock at 146 ps. The early drivers of the decode also feed the
way select, which lies on the long paths, so the first driver whose loads
had enough setup slack for a pad was the AO32 in front of D. With no setup
margin, repair put the pads there, on the end that the long path shares.
They were not even needed at sign-off. Release 1.0's own extraction gives
that hold +56 ps with both pads, about +32 ps without them.

The same happens at 1.0 ns. On the first layout (a0), repair at global
routing left 23 pads on paths under 60 ps of setup, two of them (63 ps) on
the worst path, into ``wd_in[127]`` of way 1, whose short branch from
``word[127]`` had setup to spare. The repair after the tree and the one at
global routing now keep 40 ps of setup (``SETUP_SLACK_MARGIN``), which hold
repair honours as well. On a0's tree alone that took setup at global routing
from +17.8 to +31.9 ps and left 3 pads under 60 ps. On the kept layout (b3)
no pad sits under 40 ps, and the short path from ``stage5[39]`` meets hold
at +63.5 ps with no pad, although its clock still comes 45 ps early.

The correction and the count update in one cycle
------------------------------------------------

They fit. On b3 at 1.0 ns the worst path from a syndrome register to the
write-back word meets setup by +49.2 ps, through 27 cells, with 898 ps from
the clock pin to D. ``writeback_data[80]`` meets by +66.3 ps::

  g_way[7].u_way.syndrome[1] -> XOR tree of the correction -> hit and select
    -> presence and count select -> AO21 -> OR4 -> AO32 -> writeback_data[80]/D
  slack (1.0 ns) +66.3 ps, (1.111 ns) +177 ps

The failure of release 1.0 at 1.0 ns came from the pads and not from the
depth of the logic, so the RTL stays as it is. These are estimates on global
routes. Flat timing with the top has not been run.

Congestion at the channel tops
------------------------------

On a0 global routing ends 483 tracks over the adjusted capacity (346
horizontal, 137 vertical), none short of tracks. The map
(``make bank-grt-picture``) puts nearly all of it over the arrays beside the
tops of the two middle channels, y 85 to 106 um, and 265 of the 483 on M6.
The OR of the four channels' selected words, the count and presence
selects and the write-back registers had settled there, level with the
arrays' write and control pins. Their wires cross between the channels on
M6, the only horizontal layer above the arrays, and the route guides show
M6 full at y 84 to 104 um and nearly empty 40 um lower.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, route / after repair
     - setup 1.0 ns
     - hold (FF)
     - cells, taps included / hold cells
     - SLVT
   * - a0
     - flow of dc76b55 at 1.0 ns
     - 483 / 287
     - +17.8 (flow)
     - +15.0 (flow)
     - 24,918 / 1,733
     - 11.5%
   * - t1
     - a0's tree, setup margin 40 ps at global routing
     - 483 / 190
     - +31.9 (flow)
     - +15.0 (flow)
     - 25,491 / 1,724
     - 19.7%
   * - b1
     - write-back registers fixed in the strip during global placement
     - 604 / 624
     - +11.4 (flow)
     - +15.0 (flow)
     - 25,469 / 1,693
     - not read
   * - b2
     - density at most 30% over the top 25 um of each channel
     - 412 / 43
     - +43.9 (flow)
     - +15.0 (flow)
     - 24,831 / 1,686
     - not read
   * - b3, kept
     - the same at 50%
     - 119 / 88
     - +36.0
     - +1.6
     - 26,101 / 1,650
     - 23.6%
   * - b4
     - b3 and a routability target of 0.9 in global placement
     - 102 / 56
     - +24.7
     - +14.9
     - 24,563 / 1,373
     - 17.9%

b1 moved only the low bits of the select OR into the strip. The rest stayed
at the channel tops and the strip's mouths filled as well. b2 emptied the
tops but pushed the logic down to the read pins, and 308 of the 412 tracks
became vertical, in the channels' lower halves. At 50% (b3) the tops stay
clear (9 horizontal tracks) and 110 vertical tracks remain, 62 of them at
the mouth of the second channel, y 20 to 25 um, where its read pins, the
select OR and the words from the third channel meet. b4 took 17 more tracks
for 11 ps of setup and was not kept. At 1.111 ns b3 meets setup by +98.1 ps
and hold by +1.6 ps (``clear_set[6]``, from a bank input).

The respin hook
---------------

``count_saturating`` had no load and the floorplan step's dead-logic removal
took it with its cone, so B0's flag read 32 write-back registers and took 30
cells. Its driver is now dont_touch until that step has run and the net
dont_touch afterwards, as the top holds its hooks. The step removes 4 unused
cells instead of 16, and the net keeps its driver through global routing.
B0's flag reads the net and the reset register: 4 cells (a flop, an
inverter and two NOR gates) of at most 30. The bad case of ``b0-gates`` now
stacks copies of the patch past the limit (32 cells).
On b3 the floorplan checks pass (``make bank-check``), and the placed
netlist with the hook's cone is equivalent to the RTL (``make bank-equiv``).

Not run
-------

No detailed routing, final stage, views or sign-off, since no layout reached
zero overflow. For the same reason B0's ECO, its equivalence and
``b0-checks`` did not run on the new layout, and flat timing with the top is
open. The hold figures in func rest on the flow's estimate of the inputs,
which sign-off read up to 16 ps worse in earlier layouts.
