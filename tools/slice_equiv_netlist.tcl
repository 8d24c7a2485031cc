# Netlist of the top for the equivalence check: taps, fill and decap left
# out, and the scan outputs taken off, as on the reference
foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_verilog $::env(EQUIV_INPUT)
link_design sf_slice

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# broken copy for the check's own test
# The first NAND2 by name that is not a spare becomes a NOR2 with the same
# pins, so exactly one gate of the logic changes its function.
if {[info exists ::env(EQUIV_BREAK)] && $::env(EQUIV_BREAK)} {
  set nands {}
  foreach inst [$block getInsts] {
    if {[string match NAND2xp5_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend nands [$inst getName]
    }
  }
  if {[llength $nands] == 0} {
    error "no NAND2 gate to break"
  }
  set victim [$block findInst [lindex [lsort $nands] 0]]
  set nand [[$victim getMaster] getName]
  set nor [string map {NAND2xp5_ NOR2xp33_} $nand]
  $victim swapMaster [[ord::get_db] findMaster $nor]
  puts "broken gate: [$victim getName] $nand -> $nor"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
