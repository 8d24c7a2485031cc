# Flow-only timing of the respin's notice hold in A0
# B0 moves the loads of the notice wait (u_inflight.ntc_wait) onto a spare
# buffer behind the OR of the notice head's search results
# (u_inflight.ntc_any_match). Nothing in A0 reads that OR, so sign-off never
# times it and repair would leave it as synthesis drew it. This max delay
# gives its last gate the notice wait's required time at the slow corner,
# less a budget for the buffer that B0 adds, so that repair sizes the OR as
# a live path. It is a tighter requirement on a net without loads, not a
# relaxation, and it stays out of the sign-off constraints, which B0's own
# sign-off replaces with the real paths. Sourced after the constraints, with
# the clock tree built, and again after hold repair.
# The budget covers the wait's reserve buffer (a BUFx4f of the fastest
# threshold, 24 ps in a trial sign-off at 1 GHz) and its wire from the OR,
# with room for the difference between the flow's estimate and sign-off.
# A budget of 35 ps left B0's top 14.2 ps at 1 GHz in a trial, and 50 ps
# left it 22.6 ps, with A0's top at 77.5 ps.
set respin_buffer_budget 50.0

proc respin_driver_pin {name} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string map {\\ ""} [$net getName]] ne $name} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [get_pins [$iterm getName /]]
      }
    }
  }
  error "respin timing: no driver of $name"
}

set wait_pin [respin_driver_pin u_inflight.ntc_wait]
set any_pin [respin_driver_pin u_inflight.ntc_any_match]
set required 1e30
foreach edge {rise fall} {
  set slack [get_property $wait_pin slack_max_$edge]
  set arrival [get_property $wait_pin arrival_max_$edge]
  if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
    error "respin timing: the notice wait is not timed ($edge: arrival $arrival, slack $slack)"
  }
  set required [expr {min($required, $arrival + $slack)}]
}
set limit [expr {$required - $respin_buffer_budget}]
set_max_delay [format %.1f $limit] -to $any_pin
puts [format "respin timing: notice wait %s required at %.1f ps, its replacement %s by %.1f ps" \
  [get_full_name $wait_pin] $required [get_full_name $any_pin] $limit]
report_checks -path_delay max -to $any_pin -format end
