# Netlist of a layout database for the equivalence check: taps left out, and
# the scan outputs taken off, as on the reference
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
