The top at 1.0 ns (runs s18 to s20)
===================================

These runs take the top from the grid of run sg3 to the layout of release
1.1 in the working build, s18 at four threads to global route and s19 and
s20 at eight to the GDS (``make THREADS=8 slice-place slice-final``), each on
the bank of its day. Each fix below came from a
report of the run before it.

The notice head's OR
--------------------

At 1.0 ns the flow-only requirement on ``ntc_any_match`` (the notice wait's
required time less B0's buffer budget) missed by 44.0 ps at global route in
sg3. Nothing in A0 reads that OR, so synthesis draws it untimed, as a chain
of five wide ORs (OR4, OR5, OR3 on the worst path, about 130 ps); sizing the
three to SLVT x2 by hand gained 5 ps. The floorplan step now rebuilds its
cone as a four-level NOR2 and NAND2 tree (``respin_any_match_tree`` in
``flow/sf_slice/respin_hooks.tcl``), which stops if any net of the old cone
has a load outside it. The requirement then went from -49.1 ps before repair
to met at global route, with the worst setup +25.8 ps. In release 1.0's B0
the spare buffer and its detour took more than the 40 ps budget, so the
budget went to 60 ps, and global route still met it (+11.7 ps).

The tree's nets first took the names of its cells, which the layout tool
accepts and the sign-off's netlist reader refused (``Cannot add cell
u_inflight.respin_any_0_0 because a signal with the same name was already
created``). They have names of their own now.

Drop at 1 GHz
-------------

With the banks at their 1 GHz power (58.0 mW each on release 1.0's bank) the
top's drop on VSS came to 2.56% against its 2.5% share, at the victim
store's region SRAM (18.0 mV), with two banks near 16.7 mV. The current
reaches the banks and the store over the M8 and M9 mesh, which carries no
signal, so both layers' straps went from 1.6 um to 2.0 um, the widest that
the LEF allows, and the bump feed points were generated again. On s19 the
drop is 2.38% (16.6 mV) at 254.2 mW.

The request head's search results
---------------------------------

On s19 the B0 ECO stopped: ``no net of the A0 top carries req_match[0]``.
B0 rewires the dependence source from the request head's 16 search results,
and the ECO found them by their values, since nothing held them; at 1.0 ns
repair had merged one into the gates behind it. They are now kept through
synthesis like the notice head's (an attribute in ``rtl/sf_inflight.sv``, no
change of function) and held from the floorplan on, and the ECO takes them
by name. On s20 the ECO made B0 (17 patch cells, no router marker), and
B0's top meets 1.0 ns (setup +50.6 ps, hold +9.9 ps, sign-off's slack check).

.. list-table:: The top at 1.0 ns
   :header-rows: 1

   * - figure
     - sg3
     - s18 (tree, budget 60 ps)
     - s19 (M8 and M9 at 2.0 um)
     - s20 (``req_match`` kept)
   * - tracks over adjusted capacity at global route
     - 22
     - 23
     - 12
     - 28
   * - worst setup at global route, flow (ps)
     - +30.9
     - +11.7
     - +36.6
     - \-
   * - ``ntc_any_match`` requirement
     - -44.0
     - met
     - met
     - met
   * - drop, VSS, 1 GHz (sign-off ``ir``)
     - 2.56% (release 1.0's top)
     - not run
     - 2.38%
     - not run
   * - A0 setup at 1.0 ns, sign-off ``slack``
     - \-
     - \-
     - met (36 of 36 items)
     - \-
   * - B0 setup and hold at 1.0 ns, sign-off ``slack``
     - \-
     - \-
     - ECO stopped
     - +50.6 ps, +9.9 ps

The overflow moves by ten to twenty tracks between runs that change nothing
near its places, and none of these runs aimed at it; it stands as the
pending list says. The release run repeats s20's layout at eight threads.
