# Scan chains regrouped by clock leaf
# A chain link runs from one flop's QN straight into the next flop's SI, with
# no logic between. Where the two flops hang on different leaves of the tree,
# the 5% derate on their own branches is not taken back as common path, and
# the link needs a hold cell at the fast corner. Each chain therefore keeps
# its flops, its ports and its direction, but visits its flops leaf by leaf:
# the leaves in the order of their flops' mean position along the placed
# chain, and within a leaf always on to the nearest flop left. The last flop
# stays last, so the way out to scan_out, which repair may have buffered, is
# never rewired.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc manhattan {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The next link behind a net, through buffers that repair may have put on a
# flop's output or a port: the flop found and the net it sits on, or nothing
# at the chain's output port.
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list $inst $net]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# The port's net, or the net behind the port's own buffer
proc port_reached {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# The chain from its scan_in port: each flop with the net that its successor
# hangs on. Repair may have replaced the port buffers, so the walk starts at
# the port itself.
proc chain_flops {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan chain $chain: no port scan_in\[$chain\]"
  }
  lassign [chain_next [$port getNet]] inst head
  set flops {}
  set taps {}
  while {$inst ne ""} {
    lappend flops $inst
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      error "scan chain $chain: [$inst getName] drives no net after [llength $flops] flops"
    }
    lappend taps $output
    lassign [chain_next $output] inst tap
    if {$inst ne ""} {
      lset taps end $tap
    }
  }
  if {![port_reached [lindex $taps end] "scan_out\[$chain\]"]} {
    error "scan chain $chain: no path from scan_in\[$chain\] to scan_out\[$chain\] after [llength $flops] flops"
  }
  return [list $head $flops $taps]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [chain_flops $block $chain] head flops taps

  # leaves ranked by the mean position of their flops
  set sums {}
  set counts {}
  set leaves {}
  set position 0
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend leaves $leaf
    dict incr sums $leaf $position
    dict incr counts $leaf
    incr position
  }
  # The last flop stays last, so the path to scan_out is never rewired.
  set keyed {}
  foreach inst [lrange $flops 0 end-1] tap [lrange $taps 0 end-1] leaf [lrange $leaves 0 end-1] {
    lappend keyed [list [expr {double([dict get $sums $leaf]) / [dict get $counts $leaf]}] $leaf $inst $tap]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]

  # within a leaf, nearest flop first
  set ordered {}
  set last [lindex $flops 0]
  set group {}
  foreach entry [concat $keyed [list {}]] {
    if {[llength $group] && ($entry eq {} || [lindex $entry 1] ne [lindex $group 0 1])} {
      while {[llength $group]} {
        set best 0
        set best_length -1
        set index 0
        foreach candidate $group {
          set length [manhattan $last [lindex $candidate 2]]
          if {$best_length < 0 || $length < $best_length} {
            set best $index
            set best_length $length
          }
          incr index
        }
        lappend ordered [lindex $group $best]
        set last [lindex $group $best 2]
        set group [lreplace $group $best $best]
      }
    }
    lappend group $entry
  }

  lappend ordered [list 0 [lindex $leaves end] [lindex $flops end] [lindex $taps end]]

  # links across leaves and wire, before and after
  set crossings_before 0
  set length_before 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] leaf [lrange $leaves 0 end-1] next_leaf [lrange $leaves 1 end] {
    incr crossings_before [expr {$leaf ne $next_leaf}]
    incr length_before [manhattan $previous $next]
  }
  set crossings_after 0
  set length_after 0
  foreach previous [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
    incr crossings_after [expr {[lindex $previous 1] ne [lindex $next 1]}]
    incr length_after [manhattan [lindex $previous 2] [lindex $next 2]]
  }

  # rewire in the new order
  set previous $head
  foreach entry $ordered {
    set scan_input [[lindex $entry 2] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [lindex $entry 3]
  }
  puts [format "scan chain %d: %d flops, links across clock leaves %d before, %d after, chain wire %.0f um before, %.0f um after" \
    $chain [llength $flops] $crossings_before $crossings_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
}
