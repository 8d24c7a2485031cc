# Placed partition against its floorplan and scan targets
# Reads the LEFs and the placed DEF, and the level's flow settings. Exits 1
# when any target is missed.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings of the level
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) ne ""} {
  source $::env(CHECK_BREAK)
}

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
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# utilization: standard cells at placement (taps, spares and buffers in,
# fill and decap out) over the core less the arrays
set cell_area 0.0
set array_area 0.0
set arrays {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set array_area [expr {$array_area + $area}]
    lappend arrays $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * $cell_area / ($core_area - $array_area)}]
verdict utilization [expr {abs($utilization - 52) <= 2}] \
  [format "%.1f%% of %.0f um2, target 52 +- 2" $utilization [expr {$core_area - $array_area}]]

# arrays: inside the core, fixed, apart from each other and from cells
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set arrays [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $arrays]
set bad {}
foreach inst $arrays {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
}
foreach a $arrays {
  foreach b $arrays {
    set one [$a getBBox]
    set two [$b getBBox]
    if {$a ne $b && [$one xMax] > [$two xMin] && [$one xMin] < [$two xMax] && [$one yMax] > [$two yMin] && [$one yMin] < [$two yMax]} {
      lappend bad "[$a getName] overlaps [$b getName]"
    }
  }
}
verdict arrays [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "[llength $arrays] arrays inside the core"}]

set intruders 0
foreach inst $arrays {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within [um $halo_x] x [um $halo_y] um of an array"

# arrays in one row at the north edge, in facing pairs MY then R0
set bad {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $arrays index [lsearch -all $arrays *] {
  set want [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} {
    lappend bad "[$inst getName] is [$inst getOrient], not $want"
  }
  if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} {
    lappend bad "[$inst getName] is not at the north edge"
  }
}
for {set index 1} {$index < [llength $arrays]} {incr index} {
  set gap [expr {[[[lindex $arrays $index] getBBox] xMin] - [[[lindex $arrays [expr {$index - 1}]] getBBox] xMax]}]
  if {$index % 2 && $gap <= 0} {
    lappend bad "no pin channel before [[lindex $arrays $index] getName]"
  }
  if {!($index % 2) && $gap != 0} {
    lappend bad "[[lindex $arrays $index] getName] does not abut its neighbour ([um $gap] um)"
  }
}
verdict orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "[expr {[llength $arrays] / 2}] facing pairs"}]

# ports: south edge, on the signal layers
set max_layer [[[$block getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set bad {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend bad "[$bterm getName] off the south edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict ports [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "$ports ports on the south edge"}]

# routing layers of the flow, and the supply pins
set bad {}
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {[[[$block getTech] findLayer [dict get $settings $name]] getRoutingLevel] > 6} {
    lappend bad "$name above M6"
  }
}
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M6"} {
    lappend bad "$supply pins on {[lsort -unique $layers]}"
  }
}
verdict layers [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "signals up to [dict get $settings MAX_ROUTING_LAYER], supply pins on M6"}]

# scan chains: traced from scan_in to scan_out
set plain 0
set scan_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
  }
}
set chain_count [dict get $settings SCAN_CHAINS]

# The next scan input or scan_out port behind a net, through the buffers and
# inverters that repair may have put into the chain.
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
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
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

set bad {}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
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
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain ends at {$end}"
  }
  lappend lengths $length
}
if {$plain} {
  lappend bad "$plain flops without scan"
}
if {[dict size $seen] != $scan_flops} {
  lappend bad "[expr {$scan_flops - [dict size $seen]}] scan flops in no chain"
}
verdict scan_chains [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "$chain_count chains of [join $lengths {, }] flops"}]

# spares: one of each kind within 20 um of every core point
set kinds [dict create]
foreach inst $cells {
  if {[regexp {^spare_[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind] && $kind ne "tie"} {
    set box [$inst getBBox]
    dict lappend kinds $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set step [expr {1 * $dbu}]
set worst 0.0
set worst_kind none
set worst_point none
dict for {kind places} $kinds {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      set nearest 1e12
      foreach place $places {
        lassign $place px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_kind $kind
        set worst_point "[um [expr {$x - [$die xMin]}]] [um [expr {$y - [$die yMin]}]]"
      }
    }
  }
}
verdict spares [expr {[dict size $kinds] == 8 && $worst <= 20 * $dbu}] \
  "[dict size $kinds] kinds, worst point ($worst_point) [um $worst] um from a $worst_kind"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: pass"
