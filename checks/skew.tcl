# Clock insertion delay and skew of a level after its clock tree

proc fail {reason} {
  puts "check skew: FAIL ($reason)"
  exit 1
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

if {[catch {
  set level $::env(SKEW_LEVEL)
  foreach lef $::env(SKEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(SKEW_DEF)
  if {[info exists ::env(SKEW_BREAK)] && $::env(SKEW_BREAK) ne ""} {
    source $::env(SKEW_BREAK)
  }
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SKEW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(SKEW_RC)
  if {[info exists ::env(SKEW_SPEF)] && [file exists $::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
    puts "parasitics: $::env(SKEW_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }
} error]} {
  fail "cannot load the $::env(SKEW_LEVEL) database: [lindex [split $error \n] 0]"
}

puts "insertion delay: late arrival of the rising edge at the slow corner, with the constraints' derates"
set block [ord::get_db_block]
set faults {}
set clocks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_property $clock sources]
  if {![llength $ports]} {
    continue
  }
  incr clocks

  # tree: buffers and inverters reached from the clock port, through clock gates
  set buffers 0
  set gates 0
  set depth 0
  set level_nets {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend level_nets [$bterm getNet]
    }
  }
  set direct 0
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
  }
  while {[llength $level_nets] && $depth < 64} {
    set next {}
    foreach net $level_nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          incr buffers
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level_nets $next
    incr depth
  }

  # sinks: register clock pins, and the clock pins of macros apart
  set groups [dict create registers {} macros {}]
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[$pin instance] cell] name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr missing
      continue
    }
    set group [expr {[regexp {_ASAP7_75t_} $master] ? "registers" : "macros"}]
    dict lappend groups $group $arrival
  }
  set count [expr {[llength [dict get $groups registers]] + [llength [dict get $groups macros]]}]
  puts "clock $name: tree of $buffers buffers and $gates clock gates, $depth levels; $direct sinks on the port net"
  foreach group {registers macros} {
    set values [dict get $groups $group]
    if {![llength $values]} {
      continue
    }
    lassign [stats $values] low mean high
    puts [format "  %-9s %5d pins  insertion %6.1f min %6.1f mean %6.1f max ps  skew %5.1f ps" \
      $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  if {$count == 0} {
    lappend faults "$name reaches no register"
  } elseif {$buffers == 0} {
    lappend faults "$name has no tree"
  } elseif {$direct > 0} {
    lappend faults "$name has $direct sinks on its port net"
  }
  if {$missing} {
    lappend faults "$missing $name sinks without an arrival"
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {$clocks == 0} {
  fail "no clock with a port"
}
if {[llength $faults]} {
  fail "$level: [join $faults {, }]"
}
puts "check skew: pass ($level: $clocks clocks with a built tree)"
