# Figures of one stage: slack at each corner, cells, hold cells and area
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

# The stage's SDC is the flow's own copy: put the tree back in.
set_propagated_clock [all_clocks]
if {[string match 6_* $stage] && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 1]
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return "none"
}

foreach corner $::env(CORNERS) {
  puts [format "slack %-5s setup %8s hold %8s" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
report_tns
report_tns -min
report_wns
report_wns -min

# cells by kind
set counts [dict create]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  dict incr counts cells
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_cells
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
  }
}
dict for {kind count} $counts {
  puts [format "cells %-10s %7d" $kind $count]
}
puts [format "cell area %.1f um2" $area]
report_design_area
