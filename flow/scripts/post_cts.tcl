# After the tree: port budgets on the built tree, array clocks, scan chains by
# clock leaf, repair
# The constraints count the port budgets from the registers' mean clock
# arrival, which exists only now, so they are read again before any repair.
set ::clock_tree_built 1
source $::env(BANK_SDC)

# Sign-off reads the inputs' hold paths from its own reference register and
# extraction, up to 16 ps worse than the flow does here (req_hdr[7] at -1.4
# ps where the flow read +14.7), so repair meets hold at the inputs with
# 20 ps more in hand. Sign-off reads the constraints without this line.
set_input_delay {*}$outside -min -20 $bank_inputs -add_delay
estimate_parasitics -placement

source [file join [file dirname [info script]] sram_clock_attach.tcl]
detailed_placement
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 20

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "hold cells: $hold_cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -fields {slew cap}
  report_checks -path_delay min -scenes $corner -fields {slew cap}
}
