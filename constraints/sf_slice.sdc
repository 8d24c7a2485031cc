# Slice top-level constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Sign-off reads this file once per mode (func, shift). The flow reads it with
# no mode, with the functional clocks and scan_en left free, so that shift
# paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
# The core period is the speed grade's: each sign-off configuration gives it
# as CORE_PERIOD_PS in its modes' vars (1111 for 900 MHz, 1000 for 1 GHz).
# The layout is built for the faster grade and serves both.
if {[info exists ::CORE_PERIOD_PS]} {
  set grade_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set grade_period $::env(CORE_PERIOD_PS)
} else {
  set grade_period 1000
}
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $grade_period
}
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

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
set west_inputs [get_ports {west_req_valid west_req_hdr* west_req_flit* west_ntc_valid west_ntc_hdr* west_ntc_flit* west_peer_up}]
set west_outputs [get_ports {west_req_credit west_ntc_credit west_link_up}]
set east_inputs [get_ports {east_rsp_credit east_binv_credit east_peer_up}]
set east_outputs [get_ports {east_rsp_valid east_rsp_hdr* east_rsp_flit* east_binv_valid east_binv_flit* east_link_up}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $west_inputs $east_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $ring_inputs $scan_inputs]
set_load 5 $west_outputs
set_load 15 $east_outputs
set_load 10 [concat $ring_outputs $scan_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The victim store SRAMs have a typical view only, so they carry twice the
# derate. So do the banks' tag SRAMs where a flat run loads them.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# west ports: the router next door
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 450 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# east ports: the next stop across a channel
set_input_delay {*}$core_outside -max 500 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# ring ports
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring_node_id is a strap that must be stable while either reset is
# deasserted. The core domain reads it only to build invalidate addresses,
# so its paths into clk_core are bounded by its ring budget and one core
# period, counted from the ring edge, in place of a core clock check.
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports ring_node_id*] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports ring_node_id*] -to [get_clocks clk_core]

# scan ports
# Chain 7 holds the clk_ring flops alone, so its ports count from clk_ring.
# The scan ports have 4 ns each way in shift, and the west ports' share in
# func.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 450
}
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# In the flow scan_en is free and reaches every flop of both clocks and the
# four banks. Its tree only has to meet shift, so here it counts from the
# clock edge itself, which still holds it to one core period.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}

# clock-domain crossings
# The only register paths between the clocks are the ring handshake (request
# and its data from the ring node, acknowledge and read data back), each
# caught by a two-stage synchronizer or held steady under a synchronized
# level. One core period bounds each of them, well inside the two receiving
# cycles of its synchronizer, and their hold is meaningless between
# unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# asynchronous resets
# rst_core_n and rst_ring_n are asynchronous at the pins and enter the logic
# only through the reset synchronizers of both clocks. One core period bounds
# the wire to their first stages, and their hold is meaningless. They count
# from clk_core only to give the bound a start.
set_input_delay {*}$core_outside 0 [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
