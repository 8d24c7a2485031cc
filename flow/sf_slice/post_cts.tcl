# After the tree: port budgets on the built tree, victim store clocks, scan
# chains by clock leaf, repair
# The constraints count the port budgets from the registers' mean clock
# arrival, which exists only now, so they are read again before any repair.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
# Flow-only hold margin on the core inputs: their budgets count from the
# mean clock arrival, which flat timing of both levels takes over the banks'
# registers as well, and there an input path of release 1.2's top (run r6)
# came out 7.9 ps worse than the top's own sign-off reads it (-1.5 ps). The
# inputs' earliest arrival is taken 10 ps earlier here, so that hold repair
# leaves them that margin; a tighter requirement, not a relaxation, and the
# sign-off constraints keep the budgets as specified.
set_input_delay {*}$core_outside -min -10 [concat $west_inputs $east_inputs]
estimate_parasitics -placement
source [file join [file dirname [info script]] respin_timing.tcl]

source [file join [file dirname [info script]] sram_clock_attach.tcl]
detailed_placement
source [file join [file dirname [info script]] .. scripts scan_reorder.tcl]
estimate_parasitics -placement

report_clock_skew
foreach corner $::env(CORNERS) {
  puts "bank clock pins, corner $corner"
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    report_arrival -scene $corner [get_pins $bank/clk_core]
  }
}
report_tns
report_wns
report_worst_slack -min

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "hold cells: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"

# The notice wait's required time was read before repair, while its loads'
# paths still missed (1136.5 ps in a trial, 1180.0 ps after repair), so the
# respin's limit is taken again; the later stages repair against it.
source [file join [file dirname [info script]] respin_timing.tcl]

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
