# Placed design: timing at the slow corner, cell counts, utilization and the DEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set out $::env(FLOW_OUT)

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

# cells by kind
set counts [dict create]
set area 0.0
set array_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts arrays
    set array_area [expr {$array_area + $inst_area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + $inst_area}]
  dict incr counts cells
  set kind logic
  if {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } elseif {[string match SDFH* $name]} {
    set kind scan_flops
  } elseif {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[string match {BUF*} $name] || [string match {HB*} $name]} {
    set kind buffers
  }
  dict incr counts $kind
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
dict for {kind count} $counts {
  puts [format "cells %-12s %7d" $kind $count]
}
puts [format "standard-cell area %.1f um2, core %.1f um2, arrays %.1f um2" $area $core_area $array_area]
puts [format "utilization %.1f%% (cells over core less arrays)" [expr {100 * $area / ($core_area - $array_area)}]]
puts [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts slvt] / ([dict get $counts cells] - [dict get $counts taps])}]]

# scan_en tree: buffers and the pins at its leaves
set buffers 0
set leaves 0
set depth 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
  incr depth
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr leaves
      }
    }
  }
  set level $next
}
puts "scan_en tree: $buffers buffers in $depth levels, $leaves pins"

write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v
