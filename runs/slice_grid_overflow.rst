Top grid and global-route overflow at 1.0 ns (runs sg0 to sg3)
================================================================

Release 1.0's top ended global routing 225 tracks over the router's adjusted
capacity (222 after repair, run s17). These runs redesign the top's grid in
the spine to take that overflow away, on the flow's 1000 ps core period. The
bank is release 1.0's (its GDS, DEF, netlist and views copied into the build
folder, none rebuilt), and each run went from the floorplan to global
routing at four threads in about 80 seconds (``make THREADS=4 slice-place
slice-cts slice-grt``). Runs repeat exactly: sg0 and sg3 were each run twice
with the same figures. Overflow is from each run's
``build/sf_slice/grt.log``, slack and cells from
``build/sf_slice/reports/5_1_grt.txt``.

Cause
-----

sg0 is main as it stands (f5c1b77), at 1.0 ns: 66 tracks over adjusted
capacity after the first routes and 52 after repair, none short of raw
tracks. Every overflowing gcell of the spine lies on a strap column of the
top grid (straps at 413.48, 424.28 and 359.48 um), and most of them in the
last 20 um before the east region, where every eastbound bus leaves the
spine (the router's congestion report, one line a gcell)::

   Horizontal congestion  capacity:18 usage:20  bbox = (424.0800, 125.9700) - (424.6500, 126.5400)
   Horizontal congestion  capacity:17 usage:19  bbox = (413.8200, 124.8300) - (414.3900, 125.4000)
   Horizontal congestion  capacity:18 usage:19  bbox = (359.6700, 125.9700) - (360.2400, 126.5400)
   Horizontal congestion  capacity:24 usage:25  bbox = (429.2100, 132.2400) - (429.7800, 132.8100)

Each M7 strap drops a via stack from M2 to M7 to every rail of its net,
with fill pads on M5 and M6. In the spine each stack takes M2, M4 and M6
tracks from the buses, so a strap column leaves 17 to 20 horizontal tracks
a gcell edge where the spine has 24 to 26 elsewhere. The spine's cells draw
little current: release 1.0's sign-off gave them about 1 mW, and their
worst drop was 1.33% (VDD) and 1.41% (VSS), against 2.23% and 2.39% at the
victim store SRAMs.

Attempts
--------

sg1 kept the stacks of every third strap column in the spine (32.4 um
apart) and none in the two columns nearest the east region (03e27d0). The
overflow moved to the kept columns (402.68 and 337.88 um).

sg2 kept every strap column but let each feed every third rail of its net,
in turn with its neighbours, so a rail is still fed every 32.4 um and each
column takes a third of the tracks. The east end's column at 424.28 um
still overflowed.

sg3 joins both: the staggered feeds, and no stacks in the two east columns,
so the east end's rails are fed at most 54 um apart. The first sg3 run (19
and 14 tracks) was then checked with ``check_power_grid``, which found one
VDD and two VSS rail pieces cut off from the mesh: the short rows of the
channel's width between the banks' halos (x 248.1 to 256.8 um, next to the
spine's edges) have one strap column each, and the thinning had taken their
stacks. The same check finds seven such pieces in sg1 and three in sg2, so
none of the three layouts as first run had a connected grid. sg3 as
committed (3086324) thins only rails that run the spine's whole length, and
the floorplan now runs ``check_power_grid`` on both nets after the edit and
stops on a cut-off part; with the old rule it stops there.

.. list-table:: Global route at 1.0 ns, slow corner for setup
   :header-rows: 1

   * - figure
     - sg0 (main)
     - sg1
     - sg2
     - sg3 first run
     - sg3
   * - tracks over adjusted capacity, first routes
     - 66
     - 19
     - 16
     - 19
     - 22
   * - the same after repair
     - 52
     - 8
     - 9
     - 14
     - 11
   * - first routes by layer (M2, M3, M4, M5, M6)
     - 15, 8, 15, 0, 28
     - 6, 1, 5, 0, 7
     - 3, 2, 4, 2, 5
     - 0, 7, 1, 0, 11
     - 2, 2, 1, 2, 15
   * - supply parts cut off from the mesh
     - 0
     - 7
     - 3
     - 3
     - 0
   * - worst clk_core setup (ps)
     - +93.1
     - +72.4
     - not read
     - +101.5
     - +30.9
   * - respin hook, flow-only max delay (ps)
     - -39.9
     - -23.6
     - -61.2
     - -43.8
     - -44.0
   * - hold, slow and fast (ps)
     - +27.4, +10.3
     - +29.3, +10.5
     - +28.7, +11.0
     - +29.2, +11.0
     - +25.5, +10.2
   * - SLVT share of cells at placement
     - 9.0%
     - 12.9%
     - 12.5%
     - 13.0%
     - 12.3%

In sg3 the router's derated resources grew by 20,618 on M3, 16,478 on M5,
6,610 on M4 and 9,751 on M6 against sg0. Of its 11 gcell edges over
capacity after repair, one (vertical, at 337.4 um) lies on a spine strap
column. The others are at the spine's north-east corner by the bank's edge
(429.2 um, capacity 24 and 8), at the pin edge of the victim store (454.3 to
456.0 um, capacity 6), in a patch of the spine at 419.5 um away from any
strap (capacity 18 and 19), and on full strap columns of the west region
(35.9 and 46.2 um, vertical). The overflow of sg1 to sg3 moves by several
tracks with small changes of placement, so their counts do not rank the
three rules.

Timing
------

At placement the top meets 1.0 ns with ideal clocks (worst clk_core path
+74.6 ps in sg3). At global route the worst real path is +30.9 ps, from
``u_inflight.g_entry[4].stored_region[0]`` to ``u_dispatch.bank_hdr[10]``,
with 108 ps in its start flop (SDFHx1 driving 13.2 fF). The scan enable's
flow-only path into clk_ring registers, timed against one core period
because the flow counts scan_en from clk_core, ranged from -11.6 ps (sg1)
to +10.4 ps (sg3). Neither is timed by sign-off.

The one failing endpoint is the respin hook, the OR of the notice head's
search results, which only the flow times, against the notice wait's
required time less 40 ps for B0's buffer. It ends in three small OR gates
behind the search::

   1032.0 v _23125_/Y (AND3x1_ASAP7_75t_SL)
   1070.6 v _33454_/Y (OR4x1_ASAP7_75t_L)
   1115.2 v _33455_/Y (OR5x1_ASAP7_75t_L)
   1145.8 v _33458_/Y (OR3x1_ASAP7_75t_L)
   1101.8   max_delay
    -44.0   slack (VIOLATED)

Swapping the three gates to their SLVT x2 versions by hand on the first sg3
run's database gained 5 ps, so the miss is in the depth of the search and
its OR tree, not in sizing. At 1.111 ns, in release 1.0's top, the stage's
worst slack was +7.1 ps.
B0 at 1 GHz will need this path shortened in the RTL or a smaller budget for
the B0 buffer; no fix went into these runs.

IR drop
-------

Sign-off's drop analysis needs a routed layout, and none was routed, since
no run reached zero overflow. As an estimate, the power grid tool of the
layout flow solved sg0 and sg3 at global route, fed at the bump sites of
``signoff/common/sf_slice_power.toml``, with M8 and M9 at 0.401 ohm a
square and the tool's own cell powers (25 mW in all). The worst drop stayed
at the victim store (1.79% to 1.73% VDD, 2.16% to 2.09% VSS), while the
spine's worst cell rose from 0.57% to 1.03% (VDD) and from 0.94% to 1.66%
(VSS), near 420 um where the east end's rails are fed 54 um apart. Added to
release 1.0's spine figures, that gives about 1.8% and 2.1%, under the 2.5%
limit and under the store's 2.39%.

Not run
-------

Detailed routing, sign-off's grid and IR checks, and the slack and
electrical checks of both speed grades were not run, because global routing
never reached zero overflow. The congestion picture of sg3 (``make
slice-grt-picture``) was drawn and read, but is not kept. The remaining
overflow's places point at the next changes: room at the spine's exit
around the victim store (the store's position or the spine's height), the
store's pin edge, and the same staggered feeds in the west region.
