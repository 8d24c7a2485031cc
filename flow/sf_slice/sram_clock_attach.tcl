# Victim store clocks on a register branch
# Each SRAM gets a clock buffer beside its clock pins, fed from the tree net
# whose arrival at the fast corner lies nearest the registers' mean less
# SLICE_SRAM_CLOCK_EARLY, among the nets driven within SLICE_SRAM_CLOCK_REACH
# of the SRAM. The SRAM then samples its inputs a little before the
# registers that launch them, which takes part of its 50 ps of hold, and its
# read data leaves early enough for the sequencer's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_root [[$block findBTerm clk_core] getNet]
set early $::env(SLICE_SRAM_CLOCK_EARLY)
set reach [expr {$::env(SLICE_SRAM_CLOCK_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(SLICE_SRAM_CLOCK_BUFFER)]
set fast_corner [lindex $::env(CORNERS) end]

proc clock_arrival {pin_name corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  set head "(clk_core ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f low high] != 2} {
    return ""
  }
  return [expr {($low + $high) / 2}]
}

# tree nets: from the port through buffers and inverters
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

# one buffer for both clock pins of each SRAM
set pins_by_sram [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend pins_by_sram $name $pin
}
set index 0
dict for {name pins} $pins_by_sram {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y

  set best ""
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
    utl::error FLW 30 "no clock tree net within reach of $name"
  }

  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $best
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  # left of the pins, clear of the SRAM's halo
  $buffer setLocation [expr {[[$inst getBBox] xMin] - round(3 * $dbu) - [$buffer_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  puts [format "sram clocks: %s fed from %s (%.1f ps)" $name [$best getName] $best_arrival]
  incr index
}
global_connect
