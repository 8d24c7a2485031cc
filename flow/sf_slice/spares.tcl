# Spare groups for metal-only changes
# A group is a NAND2, a NOR2, two inverters, an AOI22, an AO22 (a mux with
# one inverter), a buffer and a scan flop, stacked in consecutive rows above
# a tie cell that holds every gate input low. Groups are laid by a scan of
# the top's own area (its rows and the victim store SRAMs): wherever a point
# lies farther than the cover radius from every group, a new group starts
# there. The radius keeps 3 um of the 20 um rule for the stack height and
# for legalization. The plain channels between the banks hold no rows and no
# cells, so a change never needs a spare there.
# Gates are dont_touch. The flop stays free for the tree builder and hangs on
# the ungated clk_core net, or on clk_ring over the ring block, with D tied
# low so that it clears on every clock edge until a change rewires it. It
# joins the base scan chains.

set ::block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set dbu $::dbu
set ::core [$::block getCoreArea]
set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
set radius [expr {17.0 * $dbu}]
set sample [expr {round(2.0 * $dbu)}]

set ::spare_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set ::tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set core_clock [[$::block findBTerm clk_core] getNet]
set ring_clock [[$::block findBTerm clk_ring] getNet]
set ::scan_enable [[$::block findBTerm scan_en] getNet]

# the top's own area: row pieces, and the SRAMs of the victim store
set areas {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows $areas
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the ring block's extent after global placement
set ring_box {}
foreach inst [$::block getInsts] {
  if {[string match u_ring.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {$ring_box eq {}} {
      set ring_box [list $x $y $x $y]
    } else {
      lassign $ring_box x0 y0 x1 y1
      set ring_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
}

# Row pieces by row number, for a quick test of whether a point is in the
# top's own area.
set ::row_pieces [dict create]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  dict lappend ::row_pieces [expr {($y0 - [$::core yMin]) / $::row_height}] [list $x0 $x1]
}
set ::macros [lrange $areas [llength $rows] end]

proc inside {x y {with_macros 1}} {
  set number [expr {($y - [$::core yMin]) / $::row_height}]
  if {[dict exists $::row_pieces $number]} {
    foreach piece [dict get $::row_pieces $number] {
      lassign $piece x0 x1
      if {$x >= $x0 && $x <= $x1} {
        return 1
      }
    }
  }
  if {$with_macros} {
    foreach area $::macros {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
  }
  return 0
}

# The nearest legal anchor for a stack of nine cells: a row piece that has
# eight more rows above it at the same x.
proc anchor {x y rows} {
  set best {}
  set best_distance 1e18
  set margin [expr {round(0.5 * $::dbu)}]
  set room [expr {round(1.5 * $::dbu)}]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $margin + $room} {
      continue
    }
    set ax [expr {min(max($x, $x0 + $margin), $x1 - $room)}]
    set top [expr {$y0 + 9 * $::row_height}]
    if {![inside $ax [expr {$top - $::row_height / 2}] 0]} {
      continue
    }
    set distance [expr {hypot($ax - $x, $y0 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $ax $y0]
    }
  }
  return $best
}

set ::groups {}
proc spare_group {x y clock_net} {
  set db [ord::get_db]
  set prefix spare_[llength $::groups]
  set tie_net [odb::dbNet_create $::block ${prefix}_low]
  set masters [list tie $::tie_master]
  foreach {kind master_name} $::spare_cells {
    lappend masters $kind [$db findMaster $master_name]
  }
  foreach {kind master} $masters {
    set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tie"} {
        $iterm connect $tie_net
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $::scan_enable
      } elseif {$pin ne "SI"} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    set y [expr {$y + $::row_height}]
  }
  lappend ::groups [list $x [expr {$y - 5 * $::row_height}]]
}

proc covered {x y radius} {
  foreach group $::groups {
    lassign $group gx gy
    if {hypot($gx - $x, $gy - $y) <= $radius} {
      return 1
    }
  }
  return 0
}

# Groups within 20 rows of the ring block's extent hang on clk_ring.
set ring_reach [expr {20 * $::row_height}]
set ring_groups 0
for {set y [$::core yMin]} {$y <= [$::core yMax]} {incr y $sample} {
  for {set x [$::core xMin]} {$x <= [$::core xMax]} {incr x $sample} {
    if {![inside $x $y] || [covered $x $y $radius]} {
      continue
    }
    # start the group half a radius ahead, so the scan leaves fewer gaps
    set place [anchor [expr {$x + round($radius / 2)}] [expr {$y + round($radius / 2)}] $rows]
    if {$place eq {}} {
      set place [anchor $x $y $rows]
    }
    lassign $place ax ay
    set clock_net $core_clock
    if {$ring_box ne {}} {
      lassign $ring_box x0 y0 x1 y1
      if {$ax >= $x0 && $ax <= $x1 && $ay >= $y0 - $ring_reach && $ay <= $y1 + $ring_reach} {
        set clock_net $ring_clock
        incr ring_groups
      }
    }
    spare_group $ax $ay $clock_net
    if {![covered $x $y $radius]} {
      # the anchor moved too far; cover the point from where it is
      lassign [anchor $x $y $rows] ax ay
      spare_group $ax $ay $clock_net
    }
  }
}
puts "spares: [llength $::groups] groups, $ring_groups of them on clk_ring"

# Reserve for the respin's notice hold
# The notice hold turns each bit of the in-flight table's dependence vector
# (u_inflight.dep_source) into a two-way choice, and puts a buffer behind the
# notice wait, all inside the one-cycle search. Spares of the cover grid lie
# up to 50 um from those gates, which costs the change its timing, so each
# of these A0 gates gets a spare of the type that replaces it at its side: an
# AO22 beside each dependence bit's driver and a buffer beside the notice
# wait's driver, each with its own tie cell. They are spare groups of one
# gate, numbered after the cover grid's groups, and legalization places them.
proc reserve_driver {name} {
  foreach net [$::block getNets] {
    if {[string map {\\ ""} [$net getName]] ne $name} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  error "spare reserve: no driver of $name"
}

proc reserve_spare {inst kind master_name} {
  set db [ord::get_db]
  set number [expr {[llength $::groups] + $::reserved}]
  incr ::reserved
  set prefix spare_$number
  lassign [$inst getLocation] x y
  set row [expr {round(double($y - [$::core yMin]) / $::row_height)}]
  set y [expr {[$::core yMin] + $row * $::row_height}]
  set tie_net [odb::dbNet_create $::block ${prefix}_low]
  set tie [odb::dbInst_create $::block $::tie_master ${prefix}_tie]
  set gate [odb::dbInst_create $::block [$db findMaster $master_name] ${prefix}_$kind]
  foreach iterm [concat [$tie getITerms] [$gate getITerms]] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getInst] eq $tie || [$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setLocation $x $y
  $gate setLocation $x [expr {$y + $::row_height}]
  foreach cell [list $tie $gate] {
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
}

set ::reserved 0
for {set bit 0} {$bit < 16} {incr bit} {
  reserve_spare [reserve_driver "u_inflight.dep_source\[$bit\]"] mux [dict get $::spare_cells mux]
}
# The wait's buffer drives all of the notice wait's loads at the end of the
# one-cycle search, so it is a strong buffer of the fastest threshold, not
# the groups' BUFx2, which took 41 ps there at 1 GHz on run r5's layout (a
# sign-off of slack alone), where a BUFx4f of that threshold took 24 ps in a
# later trial.
reserve_spare [reserve_driver u_inflight.ntc_wait] buf BUFx4f_ASAP7_75t_SL
puts "spares: $::reserved reserve groups beside the notice hold's gates"

# supplies of the new cells
global_connect
