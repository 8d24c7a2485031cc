# Abstract and netlists of one level, for hand-off
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Taps, fill and decap connect to the supplies only, so the netlist that
# keeps them carries the supply connections as well.
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)

# physical cells, by their LEF class
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(HANDOFF_NETLIST)

set counts [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni $physical_types} {
    set type logical
  }
  dict incr counts $type
}
dict for {type count} $counts {
  puts "cells $type: $count"
}
if {![dict exists $counts logical]} {
  utl::error FLW 60 "[$block getName] has no logical cells"
}
