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

set faults {}
dict for {iterm pad} $::spare_pads {
  set vias [expr {[dict exists $seen $iterm] ? [lsort -unique [dict get $seen $iterm]] : {}}]
  if {$vias ne [list [lrange $pad 0 1]]} {
    lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($vias)"
  }
}
puts "spare access: [dict size $::spare_pads] spare pins, [llength $::spare_stub_nets] output stubs made wires, [llength $faults] pins off their via"
if {[llength $faults] > 0} {
  error "spare access: spare pins that do not leave through their own via only: [lrange $faults 0 19]"
}
