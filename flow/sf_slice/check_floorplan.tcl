# Placed top against its floorplan and scan targets
# Reads the LEFs and the placed DEF. Exits 1 when any target is missed.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: pass ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr failures
  }
}
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
  expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# outline: about 2:1, long side west to east
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 2.0) <= 0.1}] \
  [format "die %s x %s um, core %s x %s um, %.2f:1" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $ratio]

# banks: two rows, R0 above and MX below, pins toward the spine
set bad {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend bad "$name missing"
    continue
  }
  set bank($name) [$inst getBBox]
}
if {![llength $bad]} {
  foreach {name orient} {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX} {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient} {
      lappend bad "$name is [$inst getOrient], not $orient"
    }
  }
  if {[$bank(u_bank0) yMin] != [$bank(u_bank1) yMin] || [$bank(u_bank2) yMin] != [$bank(u_bank3) yMin]} {
    lappend bad "a row is not level"
  }
  if {[$bank(u_bank0) xMin] != [$bank(u_bank2) xMin] || [$bank(u_bank1) xMin] != [$bank(u_bank3) xMin]} {
    lappend bad "the columns do not line up"
  }
  set spine_bottom [$bank(u_bank2) yMax]
  set spine_top [$bank(u_bank0) yMin]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    set edge [expr {$name in {u_bank0 u_bank1} ? [$bank($name) yMin] : [$bank($name) yMax]}]
    set away 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {abs(([$box yMin] + [$box yMax]) / 2 - $edge) > $dbu} {
        incr away
      }
    }
    if {$away} {
      lappend bad "$name has $away pins off its spine edge"
    }
  }
}
verdict banks [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : \
  "R0 above and MX below, pins on the spine edges, spine [um [expr {$spine_top - $spine_bottom}]] um"}]

# plain channels: at most 12 um, no rows and no cells
set bad {}
set channels {}
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
  set width [expr {[$bank($east) xMin] - [$bank($west) xMax]}]
  if {$width <= 0 || $width > 12 * $dbu} {
    lappend bad "$west to $east is [um $width] um"
  }
  set channel [odb::Rect]
  $channel init [$bank($west) xMax] [$bank($west) yMin] [$bank($east) xMin] [$bank($west) yMax]
  lappend channels $channel
}
foreach channel $channels {
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $channel]} {
      lappend bad "row [$row getName] in a channel"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [overlaps [$inst getBBox] $channel]} {
      lappend bad "[$inst getName] in a channel"
    }
  }
}
verdict channels [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : \
  "[um [expr {[$bank(u_bank1) xMin] - [$bank(u_bank0) xMax]}]] um, no rows or cells"}]

# macros: fixed, inside the core, on the grid, apart; the victim store east
# of the banks with its pins facing west
set bad {}
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "[$inst getName] off the grid"
  }
  foreach other $macros {
    if {[overlaps $box [$other getBBox]]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    if {[$box xMin] < [$bank(u_bank1) xMax] || [$inst getOrient] ni {R0 MX}} {
      lappend bad "[$inst getName] is not in the east region facing west"
    }
  }
}
verdict macros [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "[llength $macros] fixed and apart"}]

# ports by edge, on signal layers up to the top one
set max_level [[$tech findLayer $::env(CHECK_MAX_LAYER)] getRoutingLevel]
set bad {}
set counts [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match west_* $name]} {
    set side west
  } elseif {[string match east_* $name]} {
    set side east
  } else {
    set side north
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on [dict get {west xMin east xMax north yMax} $side]
      if {[$box $on] != [$die $on]} {
        lappend bad "$name off the $side edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend bad "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  dict incr counts $side
}
verdict ports [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : \
  "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, up to $::env(CHECK_MAX_LAYER)"}]

# scan chains: traced from scan_in to scan_out, one clock each
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match {*_sync.stage\[0\]*} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
set bad {}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $::env(CHECK_SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  set clocks {}
  while {$net ne "NULL"} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set end "[llength $next] branches after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen [$object getName]]} {
      set end "a loop at [$object getName]"
      break
    }
    dict set seen [$object getName] $chain
    dict set clocks [clock_source [$object findITerm CLK]] 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain ends at {$end}"
  }
  set want [expr {$chain == $::env(CHECK_RING_CHAIN) ? "clk_ring" : "clk_core"}]
  if {[dict keys $clocks] ne [list $want]} {
    lappend bad "chain $chain on {[dict keys $clocks]}, not $want"
  }
  lappend lengths $length
}
if {[llength $plain]} {
  lappend bad "[llength $plain] flops without scan, such as [lindex $plain 0]"
}
if {[dict size $seen] != $scan_flops} {
  lappend bad "[expr {$scan_flops - [dict size $seen]}] scan flops in no chain"
}
verdict scan_chains [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : \
  "$::env(CHECK_SCAN_CHAINS) chains of [join $lengths {, }] flops"}]

# spares: one of each kind within 20 um of every point of the top's own area
# (its rows and the victim store SRAMs); the plain channels hold no rows
set kinds [dict create]
set ring_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind] && $kind ne "tie"} {
    set box [$inst getBBox]
    dict lappend kinds $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$kind eq "flop" && [clock_source [$inst findITerm CLK]] eq "clk_ring"} {
      incr ring_flops
    }
  }
}
set points {}
set step [expr {2 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / $row_height) % 8} {
    continue
  }
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    lappend points [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
        lappend points [list $x $y]
      }
    }
  }
}
set points [lsort -unique $points]
set worst 0.0
set worst_kind none
set worst_point none
dict for {kind places} $kinds {
  foreach point $points {
    lassign $point x y
    set nearest 1e12
    foreach place $places {
      lassign $place px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst} {
          break
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_kind $kind
      set worst_point "[um $x], [um $y]"
    }
  }
}
verdict spares [expr {[dict size $kinds] == 8 && $worst <= 20 * $dbu && $ring_flops > 0}] \
  "[llength [dict get $kinds nand2]] groups, [dict size $kinds] kinds, worst point ($worst_point) [um $worst] um from a $worst_kind, $ring_flops flops on clk_ring"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: pass"
