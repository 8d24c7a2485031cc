# Netlist of the routed top for the equivalence check: taps, fill and decap
# left out, and the scan outputs taken off, as on the reference
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
