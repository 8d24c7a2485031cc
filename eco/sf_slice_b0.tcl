# Revision B0 of the top on the routed A0 database: the notice hold, built
# from spares and A0's respin hooks. The status bit needs nothing here, since
# A0 already reads the OR of the banks' spare_out[0] into STATUS bit 2.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] spare_patch.tcl]
source [file join [file dirname [info script]] net_signatures.tcl]

# The database holds the A0 bank's abstract, and B0 only rewires inside the
# bank, so the two abstracts must be the same.
proc lef_text {path} {
  set file [open $path]
  set text [regsub -all -line {^#.*$} [read $file] ""]
  close $file
  return $text
}
if {[lef_text $::env(ECO_A0_BANK_LEF)] ne [lef_text $::env(SLICE_BANK_LEF)]} {
  error "the B0 bank's abstract differs from the A0 bank's"
}
puts "bank abstract: B0 equals A0"

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
patch_timing A0 $::env(REPORTS_DIR)/eco_a0.spef
set a0_markers [held_markers $::env(REPORTS_DIR)/eco_a0_drc.rpt]

# Nets by their values against the reference synthesis of the A0 RTL. The
# hooks keep these nets through synthesis, but layout repair may rename one
# or clone its driver, so every net that carries the value counts, not only
# the one of the RTL's name.
set values [signature_nets $block]
set index [signature_index $values]
set reference [signature_read $::env(ECO_SIGNATURES)]

proc cut_net {label value} {
  if {![dict exists $::index $value]} {
    error "no net of the A0 top carries $label"
  }
  set net [lindex [dict get $::index $value] 0]
  puts "found: $label on $net"
  return $net
}

# A value that few random states show is looked for only behind the nets it
# is made of.
proc cut_roots {label value seeds} {
  set roots [signature_roots $::block $::values $value [lmap name $seeds {$::block findNet $name}] 3]
  if {[llength $roots] == 0} {
    error "no net of the A0 top carries $label"
  }
  puts "found: $label on [lmap net $roots {$net getName}]"
  return $roots
}

# A net that A0's layout keeps by its RTL name (dont_touch from the floorplan
# on) is taken by that name, once its value agrees with the reference. Many
# nets of the table are zero in nearly every random state, so their values
# alone cannot tell them apart.
proc named_net {label value} {
  set net [patch_find_net $::block u_inflight.$label]
  set name [$net getName]
  if {![dict exists $::values $name] || [dict get $::values $name] != $value} {
    error "the A0 top's net $name does not carry $label"
  }
  # A0's layout holds it; the change may now rewire it
  $net setDoNotTouch 0
  puts "found: $label on $name (by name)"
  return $name
}

set take_req [dict get $reference u_inflight.take_req]
set cuts [dict create \
  take_req [list net [cut_net take_req $take_req]] \
  take_req_inverted [list net [cut_net ~take_req [expr {~$take_req & $::signature_mask}]]]]
for {set bit 0} {$bit < 16} {incr bit} {
  set label "req_match\[$bit\]"
  dict set cuts $label [list net [named_net $label [dict get $reference u_inflight.$label]]]
  set label "ntc_match\[$bit\]"
  dict set cuts $label [list net [named_net $label [dict get $reference u_inflight.$label]]]
  # The choice drives both inputs of A0's gate of the bit, an AND2 of the
  # fastest threshold that layout repair sized for the bit's sixteen loads
  # about 50 um away, which then stands as the bit's buffer (AND of a value
  # with itself). A spare AO22 driving those loads itself took 168 ps at SS
  # on run r7's A0 and broke the slew limit.
  set label "dep_source\[$bit\]"
  set net [$block findNet [named_net $label [dict get $reference u_inflight.$label]]]
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {} || ![regexp {^AND2x[0-9p]+_ASAP7_75t_} [[$gate getMaster] getName]]} {
    error "the A0 top's $label is not driven by an AND2"
  }
  $net setDoNotTouch 1
  puts "found: $label gate [$gate getName] ([[$gate getMaster] getName])"
  dict set cuts $label [list pins [list [list [$gate getName] A] [list [$gate getName] B]]]
}
set take_wait [dict get $reference u_inflight.take_wait]
set ntc_any_match [named_net ntc_any_match [dict get $reference u_inflight.ntc_any_match]]
set take_wait_net [named_net take_wait $take_wait]
set ntc_waits [list [$block findNet [named_net ntc_wait [dict get $reference u_inflight.ntc_wait]]]]
set wait_dep_takes [list [$block findNet [named_net wait_dep_take [dict get $reference u_inflight.wait_dep_take]]]]
set wait_pend_takes [list [$block findNet [named_net wait_pend_take [dict get $reference u_inflight.wait_pend_take]]]]

# the notice's wait: A0's kept OR of the search results, through a spare
# buffer that takes the loads of A0's notice wait
dict set cuts ntc_any_match [list net $ntc_any_match]
dict set cuts ntc_wait [list nets $ntc_waits]

# The notice's wait buffer takes the reserve buffer beside A0's notice wait
# driver (the last spare group), as the reserve intends, and that spare's
# master (a BUFx4f of the fastest threshold, where the patch names the
# groups' BUFx2). The nearest free buffer to its pins lay 10 um off in run
# r5, where the wait missed setup by 0.6 ps at 900 MHz; on the reserve the
# same layout meets 900 MHz by 56.5 ps.
set reserve_buffer {}
set reserve_number -1
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_buf$} [$inst getName] - number] && $number > $reserve_number} {
    set reserve_number $number
    set reserve_buffer [$inst getName]
  }
}
set ::patch_prefer [dict create u_wait_buffer $reserve_buffer]
puts "spare reserve: u_wait_buffer on $reserve_buffer"

set patch [patch_read $::env(ECO_PATCH_DIR)/sf_slice_inflight_patch.v]
puts "patch cells: [llength [dict get $patch cells]] (notice hold)"

# Each bit's choice takes the reserve AO22 that A0's floorplan put beside
# that bit's gate: the reserve groups are numbered bit by bit before the wait
# buffer's. The nearest free AO22 to the centre of each choice's pins gave
# spares up to 28 um apart on run r7's A0.
foreach cell [dict get $patch cells] {
  lassign $cell name master pins
  foreach {pin net} $pins {
    if {$pin ne "Y" || ![regexp {^\\?dep_source\[(\d+)\]$} $net - bit]} {
      continue
    }
    set spare spare_[expr {$reserve_number - 16 + $bit}]_mux
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "no reserve $master $spare for the choice of dep_source\[$bit\]"
    }
    dict set ::patch_prefer $name $spare
    puts "spare reserve: $name on $spare"
  }
}
if {[dict size $::patch_prefer] != 17} {
  error "spare reserve: [dict size $::patch_prefer] of 17 patch cells set aside"
}

# dependence vector and the notice's wait, on spares
set touched [patch_apply $block $patch $cuts {} b0_]
foreach line $::patch_report {
  puts "spare $line"
}

# wait flags, by rewiring: a waiting notice goes to wait_dep as a request
# does, and nothing sets wait_pend at allocation
foreach net $wait_dep_takes {
  lappend touched {*}[patch_move_loads $block $net [$block findNet $take_wait_net]]
}
foreach net $wait_pend_takes {
  lappend touched {*}[patch_tie_loads $block $net]
}

# routing
set touched [lsort -unique $touched]
puts "touched nets: [llength $touched]"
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
