# Bank partition constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Sign-off reads this file once per mode. The flow reads it with no mode and
# leaves scan_en free, so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clk_core
# The core period is the speed grade's: each sign-off configuration gives it
# as CORE_PERIOD_PS in its modes' vars (1111 for 900 MHz, 1000 for 1 GHz).
# The layout is built for the faster grade and serves both.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1000
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $core_period
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mode select
# scan_en is held at 0 in func and at 1 in shift, because it selects between
# the functional and the scan paths of every flop and the test enable of
# every clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# In shift the scan ports are driven and loaded as the top's chain wiring,
# which is weaker and longer than a spine crossing.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
if {$mode eq "shift"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
  set_load 10 [get_ports scan_out*]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag arrays have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# bank ports
# The outside's share of each crossing is counted from the mean clock
# arrival at the bank's registers. At 900 MHz it is 680 ps on every port. At
# 1 GHz it follows what the top spends on each crossing (the specification's
# section on the speed grades): 740 ps on the pending set and the victim's
# valid and tag, whose top side is longest, and 620 ps elsewhere.
if {$core_period < 1111} {
  set outside_share 620
  set long_share 740
} else {
  set outside_share 680
  set long_share 680
}
set outside [at_mean_arrival clk_core]
set long_inputs [get_ports {pend_set*}]
set long_outputs [get_ports {vic_valid vic_tag*}]
set bank_inputs [get_ports {rst_core_n req_valid req_notice req_replay req_id* req_hdr* req_line* req_set* req_tag* pend_valid ecc_enable spare_in*}]
set bank_outputs [get_ports {req_credit cpl_* rsp_* vic_set* vic_lines* vic_presence* err_* init_done spare_out*}]
set_input_delay {*}$outside -max $outside_share $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max $outside_share $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max $long_share $long_inputs
set_input_delay {*}$outside -min 0 $long_inputs
set_output_delay {*}$outside -max $long_share $long_outputs
set_output_delay {*}$outside -min 0 $long_outputs

# scan ports
# In shift mode the scan ports have 4 ns each way. Elsewhere they keep the
# bank's own share, which the flow then closes for scan_en's buffer tree.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget $outside_share
}
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
