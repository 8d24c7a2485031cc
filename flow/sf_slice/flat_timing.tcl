# Flat timing across both levels at one corner (FLAT_CORNER), func mode
# Both levels' routed netlists are linked into one design. The top keeps its
# own parasitics, and each bank copy gets the bank's under its instance name.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sf_slice

read_spef $::env(FLAT_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

puts "flat $::env(FLAT_CORNER)"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# paths that cross between the levels
report_checks -path_delay max -through [get_pins u_bank*/*] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins u_bank*/*] -format end -group_path_count 5
# A miss at either check fails the run.
set period [get_property [get_clocks clk_core] period]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat %s period %.0f setup %.1f tns %.1f hold %.1f" $::env(FLAT_CORNER) $period $setup \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat $::env(FLAT_CORNER) period [format %.0f $period]: FAIL"
  exit 1
}
puts "flat $::env(FLAT_CORNER) period [format %.0f $period]: pass"
