Respin B0: the metal-only change on spares
==========================================

B0 is A0 with two changes. The bank sets a sticky flag when a line count
saturates and drives it on ``spare_out[0]``, and the top ORs the four flags
into ``STATUS`` bit 2 (the saturation flag). The in-flight table holds an
eviction notice behind any live entry of its region (the notice hold). A0
already carries the top's part of the flag (``STATUS`` bit 2 reads the OR of
the banks' ``spare_out[0]``) and keeps a few nets of the table by name for the
notice hold, so each level's ECO has one change to make.

Each change is a patch module in ``eco/b0/``, written on the nets of A0 that
it reads and drives, and synthesized onto the cell types of a spare group
alone. The ECO script of each level (``eco/sf_bank_b0.tcl``,
``eco/sf_slice_b0.tcl``) finds those nets in the routed A0 database, by
register, pin and port name in the bank and by their values in the top (see
below), gives every patch cell the nearest free spare of its type, rewires,
and routes the touched nets. ``make b0-bank b0-slice`` runs it through GDS
and the bank's views, and ``make b0-gates`` counts the gates of each change.

The runs below are on the routed A0 bank and top of the main line's build as
it stood after commit 2c8d3d2. The top's ECO also ran on a second A0 top,
laid out from commit 91ae99c with two test changes (see "The notice hold").

Gates of each change
--------------------

The limit is 30 gates a change. ``make b0-gates`` counts every cell of a
patch netlist, its register included, and ``make b0-gates-bad`` feeds it a
netlist of twice the bank's patch, which must fail.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - patch
     - cells
   * - saturation flag
     - bank
     - ``eco/b0/sf_bank_patch.sv``
     - 30 (21 NOR2, 4 AO22, 2 NAND2, 2 INV, 1 scan flop)
   * - saturation flag
     - top
     - none, A0 has it
     - 0
   * - notice hold
     - top
     - ``eco/b0/sf_slice_inflight_patch.sv``
     - 16 AO22, and four nets moved

The flag reads the 32 count bits of the written-back word and the valid flops
of the write-back cycle. All of them come from scan flops with QN only, so the
patch takes them inverted and needs no inverter on its inputs. The flag takes
a spare scan flop, which stays in its scan chain and on its ungated
``clk_core`` leaf. A0's RTL keeps a net ``count_saturating`` for this, but it
has no load, and the floorplan step's dead-logic removal takes it out with its
logic (``1_synth.odb`` has it, ``2_1_floorplan.odb`` has not). With the net in
place the flag would take about four cells.

The bank
--------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup slack at the ECO's own extraction (ps)
     - +59.1
     - +17.4
   * - hold slack at the ECO's own extraction (ps)
     - -1.4
     - -1.9
   * - router markers (``detailed_route -check_only``)
     - 0
     - 0
   * - nets rerouted (sign-off's frozen check)
     -
     - 86
   * - antenna violations
     - 0
     - 0

The setup loss comes from the 32 write-back flops, whose QN nets now also run
to the patch: the worst path goes from ``writeback_data[102]`` through the
check byte into an array's write data. The patch touched 87 nets (one of them
the tie cell's old net of ``spare_out[0]``, which keeps its driver under a new
name). No other wire moved.

``make b0-bank-equiv`` proved the B0 bank equal to the B0 RTL (eqcheck, mode
replace, registers free, ``scan_en`` held at 0, 8 arrays compared at their
pins). ``checks/xor.py`` found the two GDS identical on all 19 layers through
M1. The whole sign-off, ``signoff run signoff/sf_bank_b0.toml`` with the B0
testbench, ended in 13.7 minutes on four cores:

::

   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 83 changes: _01812_ (VIA12 new at 67.635 57.195), ...
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=86
            setup_slack_ns=0.029322 hold_slack_ns=0.001677
   SIGNOFF FAIL sf_bank_b0 (not signed off): 28 passed; failed: frozen, record

The frozen check's M1 item counts every VIA12 whose M1 pad lands on a cell
pin. Each rewired pin needs one, and every pin of a spare's output is new, so
no metal-only change on this kit can pass that item. The pads lie inside the
cells' M1 pins (the router keeps vias inside pins on M1), and the layer XOR
finds no difference. The record check has no B0 row in ``runs/signoff.csv``.
The DRC deck ran on 40 of the die's 198 windows. The sign-off ran before a
change in how the script matches net names with escapes, which touches none
of the bank's nets; the rerun gave the same log figures.

Spares of the saturation flag, with the distance from the spare to the centre
of the pins that the patch cell joins, and places from the bank's die origin:

.. list-table::
   :header-rows: 1

   * - patch cell
     - type
     - spare
     - place (um)
     - distance (um)
   * - ``_030_``
     - INV
     - ``spare_64_inv0``
     - (11.74, 11.74)
     - 12.8
   * - ``_031_``
     - NOR2
     - ``spare_29_nor2``
     - (67.77, 88.69)
     - 5.3
   * - ``_032_``
     - NOR2
     - ``spare_30_nor2``
     - (61.61, 99.22)
     - 5.0
   * - ``_033_``
     - NOR2
     - ``spare_28_nor2``
     - (61.61, 88.69)
     - 4.9
   * - ``_034_``
     - NOR2
     - ``spare_31_nor2``
     - (67.77, 99.22)
     - 6.6
   * - ``_035_``
     - AO22
     - ``spare_28_mux``
     - (61.70, 89.78)
     - 5.1
   * - ``_036_``
     - NOR2
     - ``spare_26_nor2``
     - (61.61, 78.17)
     - 10.6
   * - ``_037_``
     - NOR2
     - ``spare_27_nor2``
     - (67.77, 78.17)
     - 15.7
   * - ``_038_``
     - NOR2
     - ``spare_24_nor2``
     - (61.61, 67.64)
     - 27.6
   * - ``_039_``
     - NOR2
     - ``spare_25_nor2``
     - (67.77, 67.64)
     - 23.0
   * - ``_040_``
     - AO22
     - ``spare_24_mux``
     - (61.70, 68.72)
     - 5.1
   * - ``_041_``
     - NOR2
     - ``spare_22_nor2``
     - (61.61, 57.10)
     - 22.1
   * - ``_042_``
     - NOR2
     - ``spare_23_nor2``
     - (67.77, 57.10)
     - 31.8
   * - ``_043_``
     - NOR2
     - ``spare_13_nor2``
     - (25.38, 88.69)
     - 38.4
   * - ``_044_``
     - NOR2
     - ``spare_15_nor2``
     - (25.38, 99.22)
     - 38.1
   * - ``_045_``
     - NOR2
     - ``spare_11_nor2``
     - (25.38, 78.17)
     - 39.6
   * - ``_046_``
     - AO22
     - ``spare_11_mux``
     - (25.30, 79.25)
     - 10.8
   * - ``_047_``
     - NOR2
     - ``spare_44_nor2``
     - (104.00, 88.69)
     - 39.6
   * - ``_048_``
     - NOR2
     - ``spare_46_nor2``
     - (104.00, 99.22)
     - 40.9
   * - ``_049_``
     - NOR2
     - ``spare_42_nor2``
     - (104.00, 78.17)
     - 41.5
   * - ``_050_``
     - NOR2
     - ``spare_20_nor2``
     - (61.61, 46.58)
     - 41.3
   * - ``_051_``
     - AO22
     - ``spare_42_mux``
     - (104.08, 79.25)
     - 10.7
   * - ``_052_``
     - NOR2
     - ``spare_21_nor2``
     - (67.77, 46.58)
     - 32.8
   * - ``_053_``
     - NAND2
     - ``spare_22_nand2``
     - (61.61, 56.84)
     - 5.9
   * - ``_054_``
     - NOR2
     - ``spare_18_nor2``
     - (61.61, 36.05)
     - 28.0
   * - ``_055_``
     - NAND2
     - ``spare_20_nand2``
     - (61.61, 46.30)
     - 0.1
   * - ``_056_``
     - INV
     - ``spare_20_inv0``
     - (61.53, 46.84)
     - 0.5
   * - ``_057_``
     - NOR2
     - ``spare_1_nor2``
     - (25.38, 25.52)
     - 6.1
   * - ``_058_``
     - NOR2
     - ``spare_64_nor2``
     - (11.83, 11.47)
     - 1.9
   * - ``saturated``
     - scan flop
     - ``spare_64_flop``
     - (12.34, 13.10)
     - 1.6

A group holds one NOR2, so the 21 NOR2 cells take 21 groups along four pin
channels, and the farthest is 41.5 um from its pins.

The notice hold
---------------

B0 moves three of A0's kept nets and rebuilds one vector. The notice's wait
(``ntc_wait``) takes ``ntc_any_match``, the OR of all 16 search results, the
set term of ``wait_dep`` takes ``take_wait``, the set term of ``wait_pend`` is
tied low on a spare group's tie cell, and each bit of the dependence vector
becomes an AO22 of ``take_req`` with ``req_match[j]`` and ``~take_req`` with
``ntc_match[j]``. The script finds all these nets by value: a synthesis of the
A0 RTL that keeps the table's nets by name (``eco/sf_slice_probes.tcl``) gives
each net's value over 2,048 random states (``eco/net_signatures.tcl``), and
every net of the routed A0 top with the same value is taken, so a net that
layout repair renamed or cloned is still found. ``make b0-slice-cuts``
reports what the A0 top has.

On the A0 top of the main line the script stops, and ``make b0-slice-cuts``
shows why:

::

   Error: sf_slice_b0.tcl, 72 no net of the A0 top carries ntc_match[0]
   cut summary: ntc_match found for 11 of 16 entries
   cut ntc_any_match                none

``ntc_any_match`` has no load in A0, so the floorplan step removes it with
its OR tree, and five of the search results are no longer nets of either
polarity (five more exist only inverted). Rebuilding the OR would take 15
more gates, and the five missing results are 33-bit comparisons.

To see the rest of the change work, the top was laid out again from the same
commit with two test changes in a separate build: ``(* keep *)`` on
``ntc_match`` and a ``PRE_FLOORPLAN_TCL`` that set dont_touch on the drivers
of ``ntc_any_match`` and ``ntc_match`` (17 drivers). On that A0 the script
found every net (five of the 16 ``dep_source`` nets only by value, since
repair had renamed them), placed the 16 AO22, moved 6 loads of ``ntc_wait``,
16 of ``wait_dep_take`` and 16 of ``wait_pend_take``, and routed the 68
touched nets with two or more pins with no router marker, no wiring fault and
no antenna violation. Timing failed:

.. list-table::
   :header-rows: 1

   * - figure, test top
     - A0
     - B0
   * - setup slack at the ECO's own extraction (ps)
     - +177.7
     - -218.3
   * - total negative slack (ps)
     - 0
     - -46,975
   * - hold slack (ps)
     - +9.5
     - +9.6

The worst path runs from a notice slot's valid flop through the OR tree of
``ntc_any_match``, which A0 never sized because nothing read it, into
``take_ntc`` and the spare AO22s (up to 53 um from their pins) to the
dependence flops. Spares of that run, places from the top's die origin:

.. list-table::
   :header-rows: 1

   * - patch cell
     - type
     - spare
     - place (um)
     - distance (um)
   * - ``_01_``
     - AO22
     - ``spare_56_mux``
     - (47.44, 135.13)
     - 12.2
   * - ``_02_``
     - AO22
     - ``spare_57_mux``
     - (31.62, 137.03)
     - 12.3
   * - ``_03_``
     - AO22
     - ``spare_35_mux``
     - (30.27, 111.38)
     - 19.7
   * - ``_04_``
     - AO22
     - ``spare_32_mux``
     - (49.38, 109.22)
     - 20.9
   * - ``_05_``
     - AO22
     - ``spare_54_mux``
     - (67.64, 133.25)
     - 29.5
   * - ``_06_``
     - AO22
     - ``spare_36_mux``
     - (9.69, 115.69)
     - 32.7
   * - ``_07_``
     - AO22
     - ``spare_59_mux``
     - (9.91, 141.34)
     - 32.6
   * - ``_08_``
     - AO22
     - ``spare_79_mux``
     - (32.05, 163.22)
     - 36.9
   * - ``_09_``
     - AO22
     - ``spare_78_mux``
     - (49.81, 161.87)
     - 35.9
   * - ``_10_``
     - AO22
     - ``spare_38_mux``
     - (75.41, 117.31)
     - 39.1
   * - ``_11_``
     - AO22
     - ``spare_77_mux``
     - (65.58, 159.44)
     - 40.3
   * - ``_12_``
     - AO22
     - ``spare_26_mux``
     - (31.73, 85.19)
     - 45.5
   * - ``_13_``
     - AO22
     - ``spare_24_mux``
     - (49.65, 83.30)
     - 47.4
   * - ``_14_``
     - AO22
     - ``spare_30_mux``
     - (72.93, 91.12)
     - 48.5
   * - ``_15_``
     - AO22
     - ``spare_28_mux``
     - (9.15, 89.50)
     - 48.9
   * - ``_16_``
     - AO22
     - ``spare_81_mux``
     - (8.72, 167.26)
     - 52.7


What is open
------------

- The notice hold is not built on the main line's A0: its kept nets do not
  survive the floorplan step. A0 would need its hook nets held through layout
  (dont_touch on their drivers before ``eliminate_dead_logic``, as in the
  test) and the OR tree timed as a live path, or B0 misses setup by about
  220 ps.
- The top's B0 GDS, views and sign-off, and the top's equivalence
  (``make b0-slice-equiv``), have not been run. The test top's B0 reached GDS,
  but was not proved or signed off.
- Sign-off's frozen M1 item fails on the VIA12 pads of the rewired pins, and
  its record check on the missing B0 row.
- The saturation flag takes 30 cells, the limit, because ``count_saturating``
  does not survive layout.

Bank B0 on the signed-off A0 bank
---------------------------------

The bank's rewiring ran again on the A0 bank of run b20 (``make b0-bank
b0-bank-equiv``, build folder ``build/b0``). It used 30 spare cells (the
budget is 30), added, removed and moved none, and touched 87 nets. The
farthest spare stands 41.5 um from its pins. The equivalence tool proved the
B0 netlist equal to B0's RTL (EQUIVALENT, exit 0), and the layer XOR found
every layer through M1 unchanged:

::


Bank B0 on the signed-off A0 bank
---------------------------------

The bank's rewiring ran again on the A0 bank of run b20 (``make b0-bank
b0-bank-equiv``, build folder ``build/b0``). It used 30 spare cells (the
budget is 30), added, removed and moved none, and touched 87 nets. The
farthest spare stands 41.5 um from its pins. The equivalence tool proved the
B0 netlist equal to B0's RTL (EQUIVALENT, exit 0), and the layer XOR found
every layer through M1 unchanged:

::

      1/0   well drawing         2760.424       2760.424             0   0.000000      0
      2/0   fin drawing          1431.331       1431.331             0   0.000000      0
      7/0   Gate drawing         2045.382       2045.382             0   0.000000      0
     10/0   GCut drawing         1160.130       1160.130             0   0.000000      0
     11/0   Active drawing       1698.308       1698.308             0   0.000000      0
     12/0   Nselect drawing       2760.424       2760.424             0   0.000000      0
     19/0   M1 drawing           1393.882       1393.882             0   0.000000      0
   check xor: pass (19 layers through M1 identical)

The flow's own timing on the rewired bank read +17.4 ps setup and -1.9 ps
hold, against +59.1 and -1.4 on A0 with the same extraction. Sign-off has not
run on this B0 bank, nor the top's B0, which does not build (pending list).
