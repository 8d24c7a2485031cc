Respin B0: the metal-only change on spares
==========================================

B0 is A0 with two changes. The bank sets a sticky flag when a line count
saturates and drives it on ``spare_out[0]``, and the top ORs the four flags
into ``STATUS`` bit 2 (the saturation flag). The in-flight table holds an
eviction notice behind any live entry of its region (the notice hold). A0
already carries the top's part of the flag (``STATUS`` bit 2 reads the OR of
the banks' ``spare_out[0]``) and keeps the table's nets that the notice hold
reads, so each level's ECO has one change to make.

Each change is a patch module in ``eco/b0/``, written on the nets of A0 that
it reads and drives, and synthesized onto the cell types of a spare group
alone. The ECO script of each level (``eco/sf_bank_b0.tcl``,
``eco/sf_slice_b0.tcl``) finds those nets in the routed A0 database (by
register, pin and port name in the bank; in the top by the RTL names that
A0's layout holds, each checked against its value over 2,048 random states
of a reference synthesis, and by value alone for the rest), gives every patch
cell the nearest free spare of its type, rewires, and routes the touched
nets. ``make b0-bank b0-slice`` runs it through GDS and the bank's views,
``make b0-gates`` counts the gates of each change, and ``make
b0-bank-signoff b0-slice-signoff`` runs each level's whole sign-off.

The runs below are on the A0 bank of run b20 (layout of commit 5354d56,
signed off again as run b21 after the RTL change of commit fd1abe4, which
touches only the top) and the A0 top of run s17 (layout of commit 5ab8045),
at four threads for the rewiring.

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
     - 17 (16 AO22, 1 buffer), and two nets moved

The bank
--------

The flag reads the 32 count bits of the written-back word and the valid
flops of the write-back cycle. All of them come from scan flops with QN only,
so the patch takes them inverted and needs no inverter on its inputs. The
flag takes a spare scan flop, which stays in its scan chain and on its
ungated ``clk_core`` leaf. A0's RTL keeps a net ``count_saturating`` for
this, but it has no load, and the floorplan step's dead-logic removal takes
it out with its logic, so the flag is built from the count bits and takes
30 cells, the limit. With the net held through layout, as the top holds its
hooks, it would take about four; that needs a new bank layout, which was not
made.

The rewiring used 30 spare cells, added, removed and moved none, and touched
87 nets; no other wire moved. ``make b0-bank-equiv`` proved the B0 bank equal
to B0's RTL (equivalent, exit 0), and ``checks/xor.py`` found the two GDS
identical on all 19 layers through M1.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (b20)
     - B0
   * - setup slack at the ECO's own extraction (ps)
     - +59.1
     - +17.4
   * - hold slack at the ECO's own extraction (ps)
     - -1.4
     - -1.9
   * - sign-off setup slack, SS (ps)
     - +98.4
     - +29.3
   * - sign-off hold slack, FF (ps)
     - +2.1
     - +1.7
   * - router markers (``detailed_route -check_only``)
     - 0
     - 0
   * - antenna violations
     - 0
     - 0

The setup loss comes from the 32 write-back flops, whose QN nets now also
run to the patch: the worst path goes from ``writeback_data[102]`` through
the check byte into an array's write data.

The whole sign-off, ``make b0-bank-signoff SIGNOFF_ARGS=--record`` (run
bb1), ended in SIGNOFF OPEN, with every check passed but the frozen check's
M1 item, which stands in the pending list as a tool row:

::

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 83 changes: _01812_ (VIA12 new at 67.635 57.195), ...
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=55.496 setup_slack_ns=0.029322 hold_slack_ns=0.001677
   SIGNOFF OPEN sf_bank_b0 (not signed off): 28 passed; open: frozen;
     not applicable: antenna, rebuilt, levels, faults, record

The frozen check's M1 item counts every VIA12 whose M1 pad lands on a cell
pin. Each rewired pin needs one, and every pin of a spare's output is new, so
no metal-only change on this kit can pass that item. The pads lie inside the
cells' M1 pins, and the layer XOR finds no difference. The same item failed
in the same way with the sign-off command of version 1.6d, which was tried
again for this reason.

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

B0 moves two of A0's kept nets and rebuilds two. The notice's wait
(``ntc_wait``) takes ``ntc_any_match``, the OR of all 16 search results,
through a spare buffer; the set term of ``wait_dep`` takes ``take_wait``; the
set term of ``wait_pend`` is tied low on a spare's tie cell; and each bit of
the dependence source becomes an AO22 of ``take_req`` with ``req_match[j]``
and ``~take_req`` with ``ntc_match[j]``.

On the first try A0 could not take this change:

- The floorplan step's dead-logic removal took out ``ntc_any_match`` with its
  OR tree, and five of the notice head's search results were no longer nets
  of either polarity.
- On a trial top whose hooks survived, B0 missed setup by 218 ps: the OR tree
  was drawn as synthesis left it (x1 cells of the slower flavour, since
  nothing timed it), and the 16 AO22 took cover-grid spares up to 53 um from
  their pins.
- On the first top with the fixes below but the last (commit f0d0918, run
  s15), repair had merged eight bits of ``dep_source`` into the gates behind
  them (one AND3 for the AND of the bit and the next term), so the values of
  those bits no longer existed as nets. Many of the table's nets are zero in
  nearly every random state, so the script matched them by value to other
  nets. Sign-off's equivalence check found 105 of 6,165 registers differing
  from B0's synthesis, and the equivalence tool ran out of its budget.

A0 now keeps them (commits fd1abe4, f0d0918, 4a3f735; its spares are FIRM from
commit 5ab8045): ``ntc_match`` is a kept
net in the RTL; the top's layout holds the hook drivers across dead-logic
removal and the 37 nets that B0 rewires from the floorplan on; a flow-only
max delay gives the OR's last gate the notice wait's required time less
40 ps (on run s17 it read -0.3 ps after the tree and +19.2 ps after the
tree's repair; on s16 +3.7 ps and on s15 +53.9 ps after the tree); and a reserve of 16 AO22 and
one buffer, each with its own tie cell, stands beside the gates that B0
replaces. The script takes the held nets by name once their values agree.

On the A0 top of run s17 the script used the 17 reserve spares, added,
removed and moved none, touched 89 nets, and routed them with no router
marker, no wiring fault and no antenna violation. The routing's mending pass
moved 13 held nets beside the change, six of them clock nets behind clock
gates (their wires only; no clock cell or connection changed, and sign-off's
frozen check passes its clock-tree item). ``make
b0-slice-equiv`` proved the B0 top equal to B0's RTL with the banks as boxes
(equivalent, exit 0, pairing registers by the stages of B0's own synthesis;
with A0's stages it gave no answer within its 900 s).

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (s17)
     - B0
   * - setup slack at the ECO's own extraction (ps)
     - +115.9
     - +19.4
   * - hold slack at the ECO's own extraction (ps)
     - +10.5
     - +10.5
   * - total negative slack (ps)
     - 0
     - 0
   * - router markers (``detailed_route -check_only``)
     - 0
     - 0

Whole sign-off of the B0 top (run sb1, ``make b0-slice-signoff`` on the
B0 top of layout s17 with the B0 bank of run bb1, recorded): SIGNOFF OPEN,
setup +37.3 ps, hold +8.7 ps, power 241.97 mW. The release run repeated it
on the same layouts with the same figures (see the README's release record)::

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 81 changes: _10035_ (VIA12 new at 40.635 126.513), ...
   OPEN  levels       0 of 1 items passed
           fail sf_bank: build/b0/signoff/sf_bank_b0/report.json says OPEN
                [open: listed at the block's level]
   figures: ... power_mw=241.97 setup_slack_ns=0.037305 hold_slack_ns=0.008705
   SIGNOFF OPEN sf_slice_b0 (not signed off): 28 passed; open: frozen, levels

The frozen table's M1 item counts the 81 new VIA12 of the reconnected spare
pins (a tool row in signoff/pending, as at the bank). The levels item is open
because the B0 bank's own run is OPEN on the same tool row, and the command
leaves a top open while a block below it is open. The frozen table's
clock-tree item passed.

Spares of the notice hold, with the distance from the spare to the centre of
the pins that the patch cell joins, and places from the top's die origin:

.. list-table::
   :header-rows: 1

   * - patch cell
     - type
     - spare
     - place (um)
     - distance (um)
   * - ``u_wait_buffer``
     - buffer
     - ``spare_139_buf``
     - (44.69, 115.69)
     - 10.5
   * - ``_01_``
     - AO22
     - ``spare_138_mux``
     - (42.26, 126.22)
     - 1.1
   * - ``_02_``
     - AO22
     - ``spare_137_mux``
     - (40.58, 126.50)
     - 1.1
   * - ``_03_``
     - AO22
     - ``spare_129_mux``
     - (41.66, 125.95)
     - 0.4
   * - ``_04_``
     - AO22
     - ``spare_130_mux``
     - (42.69, 126.77)
     - 1.3
   * - ``_05_``
     - AO22
     - ``spare_127_mux``
     - (40.53, 128.12)
     - 1.3
   * - ``_06_``
     - AO22
     - ``spare_123_mux``
     - (40.15, 128.38)
     - 1.6
   * - ``_07_``
     - AO22
     - ``spare_134_mux``
     - (43.34, 126.77)
     - 2.1
   * - ``_08_``
     - AO22
     - ``spare_128_mux``
     - (42.80, 125.42)
     - 2.2
   * - ``_09_``
     - AO22
     - ``spare_132_mux``
     - (42.42, 123.80)
     - 2.5
   * - ``_10_``
     - AO22
     - ``spare_124_mux``
     - (41.39, 129.74)
     - 3.0
   * - ``_11_``
     - AO22
     - ``spare_131_mux``
     - (43.06, 123.80)
     - 2.7
   * - ``_12_``
     - AO22
     - ``spare_133_mux``
     - (43.55, 123.80)
     - 3.1
   * - ``_13_``
     - AO22
     - ``spare_126_mux``
     - (42.96, 129.74)
     - 3.2
   * - ``_14_``
     - AO22
     - ``spare_125_mux``
     - (41.28, 130.00)
     - 3.7
   * - ``_15_``
     - AO22
     - ``spare_135_mux``
     - (41.66, 131.09)
     - 4.6
   * - ``_16_``
     - AO22
     - ``spare_136_mux``
     - (41.12, 131.35)
     - 4.4

B0 readiness of A0
------------------

The slack of the table's one-cycle search into the notice hold, and of each
bank's count saturation, with B0's gates on the nearest spares, is the B0
sign-off's: the notice hold's paths in the top's B0 run and the flag's in the
bank's (+29.3 ps setup at SS, where the worst path is the write-back word's
check byte, not the flag). In A0 the OR of the search results meets its
flow-only max delay with 19.2 ps to spare after the repair that follows the
tree (run s17's flow log), and within the final stage's worst slack.
