# Revision B0 of the bank on the routed A0 database: the saturation flag on
# spare_out[0], built from spares
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] spare_patch.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
patch_timing A0 $::env(REPORTS_DIR)/eco_a0.spef
set a0_markers [held_markers $::env(REPORTS_DIR)/eco_a0_drc.rpt]

# cut points
# The flag reads A0's kept net count_saturating and the reset flop, which
# gives only QN, so the patch takes the reset inverted.
# A0's layout holds count_saturating by its RTL name; the change may now
# rewire it
[$block findNet count_saturating] setDoNotTouch 0

set cuts [dict create \
  clk {clock} \
  in_reset {reg rst_n QN} \
  count_saturating {net count_saturating} \
  saturated_out {port spare_out[0]}]
set flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}

# spares
set patch [patch_read $::env(ECO_PATCH)]
puts "patch cells: [llength [dict get $patch cells]]"
set touched [patch_apply $block $patch $cuts $flops b0_]
puts "touched nets: [llength $touched]"
foreach line $::patch_report {
  puts "spare $line"
}

# routing
patch_route $block $touched $::env(RESULTS_DIR)/eco_trial.def \
  [list -bottom_routing_layer M2 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(REPORTS_DIR)/eco_trial_drc.rpt -verbose 1] $a0_markers
puts "wiring faults: [held_wiring_faults $block]"
set markers [held_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
puts "router markers: $a0_markers in A0, $markers in B0"
if {$markers > $a0_markers} {
  error "the change leaves router markers that A0 doesn't have"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

patch_timing B0 $::env(RESULTS_DIR)/6_final.spef

# outputs
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc
