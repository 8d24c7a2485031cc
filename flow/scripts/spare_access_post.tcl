# Spare pin access, after detailed routing
# The open outputs' stubs become plain wires of their nets, the cut bars go,
# and every spare pin must leave through the via that it got before routing,
# and through no other.

if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]

foreach bar $::spare_bars {
  odb::dbObstruction_destroy $bar
}

foreach net $::spare_stub_nets {
  set iterm [lindex [$net getITerms] 0]
  lassign [dict get $::spare_pads $iterm] x y run
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  $encoder addPoint [expr {$x + $run}] $y
  $encoder end
}

# VIA12s of the spare pins' nets, by pin
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set seen [dict create]
foreach net [lsort -unique [lmap iterm [dict keys $::spare_pads] {$iterm getNet}]] {
  set rects {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m1} {
        lappend rects [list $iterm $rect]
      }
    }
  }
  if {[set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[$shape getTechVia] getBottomLayer] ne $m1} {
      continue
    }
    lassign [$shape getViaXY] x y
    foreach entry $rects {
      lassign $entry iterm rect
      if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
        dict lappend seen $iterm [list $x $y]
        break
      }
    }
  }
}

# A via that the router moved off its place on a small pin (an upsized scan
# flop's D) stands if it keeps the gaps of separate nets to every other spare
# pin's via.
proc spare_apart {x y others} {
  set landing $::spare_via_box(M2)
  set cut $::spare_via_box(V1)
  foreach other $others {
    lassign $other ox oy
    set dx [expr {abs($ox - $x) - ([$landing xMax] - [$landing xMin])}]
    set dy [expr {abs($oy - $y) - ([$landing yMax] - [$landing yMin])}]
    if {($dy < $::spare_side_gap && $dx < $::spare_end_gap)
        || ($dy >= $::spare_side_gap && $dy < 2 * $::spare_side_gap && $dx >= 0 && $dx < $::spare_corner_gap)} {
      return 0
    }
    if {abs($ox - $x) - ([$cut xMax] - [$cut xMin]) < $::spare_cut_gap
        && abs($oy - $y) - ([$cut yMax] - [$cut yMin]) < $::spare_cut_gap} {
      return 0
    }
  }
  return 1
}

set faults {}
set moved 0
dict for {iterm pad} $::spare_pads {
  set vias [expr {[dict exists $seen $iterm] ? [lsort -unique [dict get $seen $iterm]] : {}}]
  if {$vias eq [list [lrange $pad 0 1]]} {
    continue
  }
  if {[llength $vias] == 1} {
    lassign [lindex $vias 0] x y
    set others {}
    dict for {other list} $seen {
      if {$other ne $iterm} {
        foreach via $list {
          lassign $via ox oy
          if {abs($ox - $x) < 200 && abs($oy - $y) < 200} {
            lappend others $via
          }
        }
      }
    }
    if {[spare_apart $x $y $others]} {
      incr moved
      continue
    }
  }
  lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($vias)"
}
puts "spare access: [dict size $::spare_pads] spare pins, [llength $::spare_stub_nets] output stubs made wires, $moved vias moved by the router and still apart, [llength $faults] pins off their via"
if {[llength $faults] > 0} {
  error "spare access: spare pins that do not leave through their own via only: [lrange $faults 0 19]"
}
