# Tag-array clocks on an early branch of the register tree
# Each pin channel gets one clock buffer for its two arrays. The buffer is
# fed from the tree net whose arrival at the fast corner lies nearest the
# registers' mean less BANK_SRAM_CLOCK_EARLY, among the nets that reach
# within BANK_SRAM_CLOCK_REACH of the channel. The arrays then sample their
# inputs that much before the registers that launch them, which covers most
# of their 50 ps hold, and the repair after the tree pads only the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_root [[$block findBTerm clk_core] getNet]
set early $::env(BANK_SRAM_CLOCK_EARLY)
set reach [expr {$::env(BANK_SRAM_CLOCK_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(BANK_SRAM_CLOCK_BUFFER)]
set fast_corner [lindex $::env(CORNERS) end]

# arrival of the rising clock at a pin, midway between early and late
proc clock_arrival {pin_name corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  set head "(clk_core ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f low high] != 2} {
    return ""
  }
  return [expr {($low + $high) / 2}]
}

# tree nets: walk from the port through buffers and inverters
set candidates {}
set level [list $clock_root]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          lappend candidates [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" [$inst getLocation]]
        }
      }
    }
  }
  set level $next
}

set mean [mean_clock_arrival clk_core $fast_corner]
set aim [expr {$mean - $early}]
puts [format "sram clocks: register mean %.1f ps at %s, aim %.1f ps, %d tree nets" $mean $fast_corner $aim [llength $candidates]]

# arrays in pairs, west to east
set arrays {}
foreach {name pin} [concat {*}$::sram_clock_pins] {
  set inst [$block findInst $name]
  lappend arrays [list [[$inst getBBox] xMin] $inst $pin]
}
set arrays [lsort -integer -index 0 $arrays]

set channel 0
foreach {west east} $arrays {
  set west_inst [lindex $west 1]
  set east_inst [lindex $east 1]
  set x [expr {([[$west_inst getBBox] xMax] + [[$east_inst getBBox] xMin]) / 2}]
  set west_pin [$west_inst findITerm [lindex $west 2]]
  set y [expr {[lindex [$west_pin getAvgXY] 2]}]

  set best ""
  set best_gap 0
  foreach candidate $candidates {
    lassign $candidate net pin_name location
    lassign $location cx cy
    if {abs($cx - $x) + abs($cy - $y) > $reach} {
      continue
    }
    set arrival [clock_arrival $pin_name $fast_corner]
    if {$arrival eq ""} {
      continue
    }
    set gap [expr {abs($arrival - $aim)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best $clock_root
    set best_arrival 0.0
  }

  set net [odb::dbNet_create $block sram_clock_$channel]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$channel]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $best
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$west_inst findITerm [lindex $west 2]] connect $net
  [$east_inst findITerm [lindex $east 2]] connect $net
  puts [format "sram clocks: channel %d fed from %s (%.1f ps)" $channel [$best getName] $best_arrival]
  incr channel
}
global_connect
