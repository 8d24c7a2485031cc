# Placed top in one sign-off mode (TIMING_MODE): the committed constraints
# as sign-off reads them, ideal clocks, placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set ::SIGNOFF_MODE $::env(TIMING_MODE)
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

puts "mode $::SIGNOFF_MODE"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
check_setup -verbose
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
