# Spare pin access, ahead of detailed routing
# Every tied or open pin of a spare gate, and the driver of every net kept
# without loads, gets its own VIA12 and a short M2
# stub now, at a place that would stay legal if each pin were on a net of its
# own. A respin then reaches the pin through that via, so that its M1 and V1
# stay as A0 has them. Open outputs hold their stubs on special nets while the
# router runs, and inputs get the stub on their tie net with the cut layer
# barred over the rest of the pin, so that the tie net is routed to the stub.
# spare_access_post.tcl turns the special stubs into plain wires.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
foreach box [$via12 getBoxes] {
  set ::spare_via_box([[$box getTechLayer] getName]) $box
}

# Gaps between stubs, in nm: those of the M2 and V1 rules with a margin. A
# stub runs 36 or 54 nm along its track from the via's centre, which with the
# landing is over the layer's minimum area.
set ::spare_end_gap 40
set ::spare_corner_gap 10
set ::spare_side_gap 18
set ::spare_cut_gap 20
set ::spare_window 1000
set stub_runs {36 -36 54 -54}
set wire_half [expr {[$m2 getWidth] / 2}]

proc spare_box_of {box x y} {
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}

proc spare_stub_box {x y run half} {
  set landing $::spare_via_box(M2)
  set end [expr {$x + $run}]
  list [expr {min($x + [$landing xMin], min($x, $end) - $half)}] [expr {$y + [$landing yMin]}] \
    [expr {max($x + [$landing xMax], max($x, $end) + $half)}] [expr {$y + [$landing yMax]}]
}

# spare pins
# A spare's clock and scan pins are on real nets and left to the router.
set gate_pins {}
set m2_pins 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  # A tie cell's output gets its place too, since in A0 the router could put
  # its via beside a gate input of the same tie net.
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match spare_*_low [$net getName]]} {
      continue
    }
    if {[$iterm isOutputSignal] != ($net eq "NULL") && ![string match TIE* [[$inst getMaster] getName]]} {
      error "spare access: [$inst getName]/[[$iterm getMTerm] getName] is neither tied nor open"
    }
    # A pin drawn on M2 in the cell (the scan flop's D) is reached there, with
    # no via of the design's own.
    if {[lsearch -exact [lmap geometry [$iterm getGeometries] {[lindex $geometry 0] getName}] M2] >= 0} {
      incr m2_pins
      continue
    }
    lappend gate_pins $iterm
  }
}

# A cell's net kept with its driver alone (one that a respin may tap) is an
# open output too.
set kept_drivers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [llength [set iterms [$net getITerms]]] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    continue
  }
  set iterm [lindex $iterms 0]
  if {[[[$iterm getInst] getMaster] isBlock]
      || [lsearch -exact [lmap geometry [$iterm getGeometries] {[lindex $geometry 0] getName}] M2] >= 0} {
    continue
  }
  lappend gate_pins $iterm
  incr kept_drivers
}

# fixed shapes near the spare pins: supply wires and obstructions
array set ::spare_shapes {}
proc spare_keep {layer x1 y1 x2 y2} {
  if {$layer ni {M2 V1}} {
    return
  }
  set window $::spare_window
  for {set bx [expr {$x1 / $window}]} {$bx <= $x2 / $window} {incr bx} {
    for {set by [expr {$y1 / $window}]} {$by <= $y2 / $window} {incr by} {
      lappend ::spare_shapes($layer,$bx,$by) [list $x1 $y1 $x2 $y2]
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        foreach box [$via getBoxes] {
          spare_keep [[$box getTechLayer] getName] {*}[spare_box_of $box $x $y]
        }
      } else {
        spare_keep [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  spare_keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cells that draw M2 or V1 of their own (the flops' pins and obstructions)
# keep those shapes too.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![info exists upper($name)]} {
    set upper($name) {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M2 V1}} {
        lappend upper($name) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $upper($name)] == 0} {
    continue
  }
  lassign [$inst getLocation] left bottom
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach shape $upper($name) {
    lassign $shape layer x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient ni {R0 MX MY R180}} {
      error "spare access: [$inst getName] stands in $orient"
    }
    spare_keep $layer [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]
  }
}

proc spare_near {layer x1 y1 x2 y2} {
  set window $::spare_window
  set found {}
  for {set bx [expr {($x1 - 100) / $window}]} {$bx <= ($x2 + 100) / $window} {incr bx} {
    for {set by [expr {($y1 - 100) / $window}]} {$by <= ($y2 + 100) / $window} {incr by} {
      if {[info exists ::spare_shapes($layer,$bx,$by)]} {
        lappend found {*}$::spare_shapes($layer,$bx,$by)
      }
    }
  }
  return $found
}

# A place is clear when no M2 shape lies within the end, corner or side gap
# of its stub and no cut within the cut gap of its via.
proc spare_clear {m2_box cut_box} {
  lassign $m2_box x1 y1 x2 y2
  foreach other [spare_near M2 $x1 $y1 $x2 $y2] {
    lassign $other ox1 oy1 ox2 oy2
    set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
    if {($dy < $::spare_side_gap && $dx < $::spare_end_gap)
        || ($dy >= $::spare_side_gap && $dy < 2 * $::spare_side_gap && $dx >= 0 && $dx < $::spare_corner_gap)} {
      return 0
    }
  }
  lassign $cut_box x1 y1 x2 y2
  foreach other [spare_near V1 $x1 $y1 $x2 $y2] {
    lassign $other ox1 oy1 ox2 oy2
    if {max($ox1 - $x2, $x1 - $ox2) < $::spare_cut_gap && max($oy1 - $y2, $y1 - $oy2) < $::spare_cut_gap} {
      return 0
    }
  }
  return 1
}

# via places: the centre of each M1 rectangle of the pin that holds the
# via's M1 landing, on each M2 track
set track_ys {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m2} {
    lappend track_ys {*}[$grid getGridY]
  }
}
set ::spare_track_ys [lsort -integer -unique $track_ys]
set ::spare_m1 $m1

proc spare_places {iterm runs half} {
  set landing $::spare_via_box(M1)
  set places {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $::spare_m1 || [$rect dx] < [$landing xMax] - [$landing xMin]} {
      continue
    }
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set low [expr {[$rect yMin] - [$landing yMin]}]
    set high [expr {[$rect yMax] - [$landing yMax]}]
    set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
    foreach y $::spare_track_ys {
      if {$y < $low || $y > $high} {
        continue
      }
      foreach run $runs {
        set m2_box [spare_stub_box $x $y $run $half]
        if {[spare_clear $m2_box [spare_box_of $::spare_via_box(V1) $x $y]]} {
          lappend places [list [expr {abs($y - $middle)}] $x $y $run]
        }
      }
    }
  }
  # places nearest the middle of their shape first, where the router reached
  # an upsized flop's small D pin when a place at its end was set
  return [lmap place [lsort -integer -index 0 $places] {lrange $place 1 end}]
}

# Pins with the fewest clear places choose first, and each choice is kept as
# a fixed shape for the pins after it.
set order {}
foreach iterm $gate_pins {
  lappend order [list [llength [spare_places $iterm $stub_runs $wire_half]] $iterm]
}
set ::spare_pads [dict create]
set missing {}
foreach entry [lsort -integer -index 0 $order] {
  set iterm [lindex $entry 1]
  set places [spare_places $iterm $stub_runs $wire_half]
  if {[llength $places] == 0} {
    lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  lassign [lindex $places 0] x y run
  dict set ::spare_pads $iterm [list $x $y $run]
  spare_keep M2 {*}[spare_stub_box $x $y $run $wire_half]
  spare_keep V1 {*}[spare_box_of $::spare_via_box(V1) $x $y]
}
if {[llength $missing] > 0} {
  error "spare access: [llength $missing] spare pins have no clear place for a via: [lrange $missing 0 19]"
}

# the stubs
# An open output gets a special net of its own, named after the pin, for the
# route; an input's stub joins its tie net's wire.
set ::spare_stub_nets {}
set ::spare_bars {}
set cut [$tech findLayer V1]
set bar_gap [expr {[$::spare_via_box(V1) yMax] + [$cut getSpacing]}]
set outputs 0
dict for {iterm pad} $::spare_pads {
  lassign $pad x y run
  if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1} {
    set inst [$iterm getInst]
    if {[set net [$iterm getNet]] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
      # spares are dont_touch, which bars new connections
      set keep_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $keep_touch
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $via12 $x $y NONE
    odb::dbSBox_create $swire $m2 {*}[spare_stub_box $x $y $run $wire_half] NONE
    lappend ::spare_stub_nets $net
    incr outputs
    continue
  }

  # The cut layer is barred over the pin's M1 but for a gap around the via,
  # in which the via's is the only place on the track grid. The gap is cut
  # out of every shape of the pin near the via, since a bar on an overlapping
  # shape would crowd the via's own cut.
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $m1} {
      continue
    }
    set low [$rect yMin]
    set high [$rect yMax]
    if {$x >= [$rect xMin] - $bar_gap && $x <= [$rect xMax] + $bar_gap && $y >= $low - $bar_gap && $y <= $high + $bar_gap} {
      if {$y - $bar_gap > $low} {
        lappend ::spare_bars [odb::dbObstruction_create $block $cut [$rect xMin] $low [$rect xMax] [expr {$y - $bar_gap}]]
      }
      set low [expr {$y + $bar_gap}]
    }
    if {$low < $high} {
      lappend ::spare_bars [odb::dbObstruction_create $block $cut [$rect xMin] $low [$rect xMax] $high]
    }
  }
  set net [$iterm getNet]
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  $encoder addPoint [expr {$x + $run}] $y
  $encoder end
}
puts "spare access: [dict size $::spare_pads] spare pins with a via and stub, $outputs of them open outputs, [llength $::spare_bars] cut bars, $m2_pins pins on M2 in the cell, $kept_drivers kept nets with their driver alone"
