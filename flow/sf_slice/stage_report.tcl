# Slack at both corners, cells and area after one stage (REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

if {$stage eq "4_cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  # The final stage's own extraction, as its SPEF gives it to the timer
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "slack %s setup %.1f tns %.1f hold %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_clock_skew

# cells without taps, fill and decap, and their area
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "cells %d area %.1f" $cells [expr {$area / $dbu / $dbu}]]
