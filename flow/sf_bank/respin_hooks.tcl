# Respin hook net of the bank
# The respin's saturation flag reads count_saturating, a net of A0 that
# nothing in A0 reads. Synthesis keeps it, and the floorplan step's
# dead-logic removal would take it out with its logic, so its driver is
# dont_touch until that has run (hold) and free again afterwards (release).
# From then on the net itself is dont_touch (freeze): repair may size its
# driver but may neither buffer the net nor merge its gate into another, so
# that the routed bank still has a net of that name and value for the ECO.
proc bank_hook_net {block} {
  foreach net [$block getNets] {
    if {[string map {\\ ""} [$net getName]] eq "count_saturating"} {
      return $net
    }
  }
  return {}
}

proc bank_hook_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

proc bank_hook_hold {} {
  set net [bank_hook_net [ord::get_db_block]]
  if {$net eq {}} {
    error "respin hook: no net count_saturating in the netlist"
  }
  set drivers [bank_hook_drivers $net]
  if {[llength $drivers] != 1} {
    error "respin hook: count_saturating has [llength $drivers] drivers"
  }
  foreach inst $drivers {
    $inst setDoNotTouch 1
  }
  puts "respin hook: count_saturating held, driver [[lindex $drivers 0] getName] dont_touch"
}

proc bank_hook_release {} {
  set net [bank_hook_net [ord::get_db_block]]
  if {$net eq {} || [llength [bank_hook_drivers $net]] != 1} {
    error "respin hook: count_saturating did not survive the floorplan step"
  }
  foreach inst [bank_hook_drivers $net] {
    $inst setDoNotTouch 0
  }
  $net setDoNotTouch 1
  puts "respin hook: count_saturating kept, driver released, net dont_touch"
}
