# Bank ports on the spine edge
# Every signal port of the partition faces the spine, so all of them go on
# the south edge, on M5 (ORFS IO_PLACER_V).

set port_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend port_names [$bterm getName]
}
set_io_pin_constraint -pin_names $port_names -region bottom:*
