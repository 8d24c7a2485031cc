# Spare stubs, after detailed routing
# Every input and output of a spare gate leaves its M1 pin through a VIA12 of
# its own and a short M2 stub, placed clear of every other net and of the
# other spare pins. A respin that rewires the gate reaches each pin through
# that via, so the M1 mask stays as A0 has it. An open output gets a net of
# its own, named after the pin, that holds only the stub. The inputs' tie
# nets are routed again to the stubs, since their first route may share one
# M2 landing between two pins, which no longer holds once the pins part.

source [file join [file dirname [info script]] held_route.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
foreach box [$via12 getBoxes] {
  set via_box([[$box getTechLayer] getName]) $box
}

# A stub runs at least 18 nm along M2 from the via centre, which with the
# via's landing gives 41 nm, over the layer's minimum area and size. Gaps are
# those of the M2 and V1 rules with a margin: end to end 31 nm, corner to
# corner 20 nm.
set stub_runs {36 -36 54 -54}
set wire_half [expr {[$m2 getWidth] / 2}]
set end_gap 40
set corner_gap 10
set side_gap 18
set cut_gap 20
set window 1000

proc box_of {box x y} {
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}

# pins of spare gates: inputs on tie nets and open outputs, and the buckets
# of the grid around them
set gate_pins {}
set tie_nets {}
array set wanted {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      if {$net ne "NULL"} {
        lappend tie_nets $net
      }
      continue
    }
    if {[$iterm isOutputSignal] ? $net ne "NULL" : $net eq "NULL"} {
      error "spare stubs: [$inst getName]/[[$iterm getMTerm] getName] is neither tied nor open"
    }
    lappend gate_pins $iterm
    set box [$iterm getBBox]
    for {set bx [expr {([$box xMin] - $window) / $window}]} {$bx <= ([$box xMax] + $window) / $window} {incr bx} {
      for {set by [expr {([$box yMin] - $window) / $window}]} {$by <= ([$box yMax] + $window) / $window} {incr by} {
        set wanted($bx,$by) 1
      }
    }
  }
}

# The tie cells and the flops' D pins keep their vias; the tie nets' wires go.
set gate_set [dict create]
foreach iterm $gate_pins {
  dict set gate_set $iterm 1
}
set pads [dict create]
dict for {iterm list} [held_pin_vias $tie_nets] {
  if {![dict exists $gate_set $iterm]} {
    dict set pads $iterm $list
  }
}
foreach net $tie_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# M2 shapes and V1 cuts near the spare pins, each with its owner: the net
# whose wire it is, or {} where it can't move (the grid, obstructions, vias
# on pins and the stubs)
array set shapes {}
proc keep_shape {layer owner x1 y1 x2 y2} {
  global shapes wanted window
  if {$layer ni {M2 V1}} {
    return
  }
  for {set bx [expr {$x1 / $window}]} {$bx <= $x2 / $window} {incr bx} {
    for {set by [expr {$y1 / $window}]} {$by <= $y2 / $window} {incr by} {
      if {[info exists wanted($bx,$by)]} {
        lappend shapes($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $owner]
      }
    }
  }
}
proc keep_via {via owner x y} {
  if {[$via getBottomLayer] eq $::m1} {
    set owner {}
  }
  foreach box [$via getBoxes] {
    keep_shape [[$box getTechLayer] getName] $owner {*}[box_of $box $x $y]
  }
}

# A net may be routed again to clear a spare pin unless it is a clock, held
# or special net.
proc movable {net} {
  expr {![$net isSpecial] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"
    && ![string match clknet* [$net getName]]}
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set owner [expr {[movable $net] ? [$net getName] : {}}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        keep_via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] $owner $x $y
      } else {
        keep_shape [[$shape getTechLayer] getName] $owner [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        keep_via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}] {} $x $y
      } else {
        keep_shape [[$sbox getTechLayer] getName] {} [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  keep_shape [[$box getTechLayer] getName] {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {iterm list} $pads {
  foreach pad $list {
    lassign $pad x y via
    keep_via $via {} $x $y
  }
}

# Owners of the shapes that a stub would come too near: M2 shapes within the
# end, corner and side gaps, and V1 cuts within the cut gap. A fixed shape
# counts as the owner {}; nets already moved count no more.
array set moved {}
proc near {layer x1 y1 x2 y2} {
  global shapes window
  set found {}
  for {set bx [expr {($x1 - 100) / $window}]} {$bx <= ($x2 + 100) / $window} {incr bx} {
    for {set by [expr {($y1 - 100) / $window}]} {$by <= ($y2 + 100) / $window} {incr by} {
      if {[info exists shapes($layer,$bx,$by)]} {
        lappend found {*}$shapes($layer,$bx,$by)
      }
    }
  }
  return [lsort -unique $found]
}
proc blockers {m2_box cut_box} {
  global end_gap corner_gap side_gap cut_gap moved
  lassign $m2_box x1 y1 x2 y2
  set owners {}
  foreach other [near M2 $x1 $y1 $x2 $y2] {
    lassign $other ox1 oy1 ox2 oy2 owner
    set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
    if {($dy < $side_gap && $dx < $end_gap) || ($dy >= $side_gap && $dy < 2 * $side_gap && $dx >= 0 && $dx < $corner_gap)} {
      if {![info exists moved($owner)]} {
        lappend owners $owner
      }
    }
  }
  lassign $cut_box x1 y1 x2 y2
  foreach other [near V1 $x1 $y1 $x2 $y2] {
    lassign $other ox1 oy1 ox2 oy2
    if {max($ox1 - $x2, $x1 - $ox2) < $cut_gap && max($oy1 - $y2, $y1 - $oy2) < $cut_gap} {
      lappend owners {}
    }
  }
  return [lsort -unique $owners]
}

# Via points on a pin: the centre of each vertical M1 rectangle that holds
# the via's M1 landing, on each M2 track
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m2} {
    set track_grids [lsort -integer -unique [$grid getGridY]]
  }
}
proc via_points {iterm} {
  global via_box track_grids m1
  set points {}
  set width [expr {[$via_box(M1) xMax] - [$via_box(M1) xMin]}]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $m1 || [$rect dx] < $width} {
      continue
    }
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set low [expr {[$rect yMin] - [$via_box(M1) yMin]}]
    set high [expr {[$rect yMax] - [$via_box(M1) yMax]}]
    set index [expr {max(0, [lsearch -sorted -integer -bisect $track_grids $low])}]
    for {} {$index < [llength $track_grids]} {incr index} {
      set y [lindex $track_grids $index]
      if {$y > $high} {
        break
      }
      if {$y >= $low} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc stub_box {x y run} {
  global via_box wire_half
  set end [expr {$x + $run}]
  list [expr {min($x + [$via_box(M2) xMin], min($x, $end) - $wire_half)}] [expr {$y + [$via_box(M2) yMin]}] \
    [expr {max($x + [$via_box(M2) xMax], max($x, $end) + $wire_half)}] [expr {$y + [$via_box(M2) yMax]}]
}

# Candidates of a pin, each {x y run blockers}
proc candidates {iterm} {
  global stub_runs via_box
  set found {}
  foreach point [via_points $iterm] {
    lassign $point x y
    foreach run $stub_runs {
      lappend found [list $x $y $run [blockers [stub_box $x $y $run] [box_of $via_box(V1) $x $y]]]
    }
  }
  return $found
}

# Pins with the fewest clear candidates choose first. A pin takes a clear
# candidate, or else the one that moves the fewest nets, which are then
# routed again with the tie nets; a candidate blocked by a fixed shape is
# never taken.
# The choice, route and check below are an attempt, in a trial. Where the
# route leaves a spare pin without a clear via of its own, the attempt is
# taken back and tried again, up to three times, with that pin's place
# refused.
set base_shapes [array get shapes]
set base_pads $pads
set refused [dict create]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  array unset shapes
  array set shapes $base_shapes
  array unset moved
  array set moved {}
  set pads $base_pads
  set chosen [dict create]
  begin_trial
  set order {}
  foreach iterm $gate_pins {
    set clear 0
    foreach candidate [candidates $iterm] {
      if {[llength [lindex $candidate 3]] == 0} {
        incr clear
      }
    }
    lappend order [list $clear $iterm]
  }
  set moved_nets {}
  set output_pads [dict create]
  set missing {}
  set outputs 0
  foreach entry [lsort -integer -index 0 $order] {
    set iterm [lindex $entry 1]
    set best {}
    foreach candidate [candidates $iterm] {
      set owners [lindex $candidate 3]
      if {{} in $owners || [dict exists $refused $iterm,[join [lrange $candidate 0 2] ,]]} {
        continue
      }
      if {$best eq {} || [llength $owners] < [llength [lindex $best 3]]} {
        set best $candidate
      }
    }
    if {$best eq {}} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign $best x y run owners
    dict set chosen $iterm $x,$y,$run
    foreach name $owners {
      set net [$block findNet $name]
      dict for {pin list} [held_pin_vias [list $net]] {
        dict set pads $pin $list
      }
      odb::dbWire_destroy [$net getWire]
      set moved($name) 1
      lappend moved_nets $net
    }
    keep_shape M2 {} {*}[stub_box $x $y $run]
    keep_shape V1 {} {*}[box_of $via_box(V1) $x $y]
    if {[$iterm isInputSignal]} {
      dict lappend pads $iterm [list $x $y $via12]
      continue
    }
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    # spares are dont_touch, which bars new connections
    set inst [$iterm getInst]
    set keep_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $keep_touch
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
    $encoder addPoint [expr {$x + $run}] $y
    $encoder end
    dict set output_pads $iterm [list [list $x $y $via12]]
    incr outputs
  }
  puts "spare stubs: [expr {[llength $gate_pins] - [llength $missing]}] of [llength $gate_pins] spare pins, $outputs of them outputs, [llength $moved_nets] nets to route again; none clear on [lrange $missing 0 9]"
  if {[llength $missing] > 0} {
    end_trial -undo
    error "spare stubs: [llength $missing] spare pins have no clear place for a via"
  }

  # Tie nets to the input vias, and the moved nets, through the vias on their
  # pins. Where the router's check then finds fault, one routing pass on the
  # real wires mends it, as long as it moves no via on a pin.
  set names [lmap net [concat $tie_nets $moved_nets] {$net getName}]
  set routable 0
  foreach net [concat $tie_nets $moved_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr routable
    }
  }
  set scratch_def $::env(RESULTS_DIR)/spare_stubs_trial.def
  set route_args [list -bottom_routing_layer M2 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(REPORTS_DIR)/spare_stubs_trial_drc.rpt -verbose 1]
  held_trial_route $block $names $scratch_def $route_args $pads
  set copied [held_wires_from_def $block $scratch_def $names]
  if {$copied != $routable} {
    error "spare stubs: the trial routed $copied of $routable nets"
  }
  set report $::env(REPORTS_DIR)/spare_stubs_drc.rpt
  detailed_route -check_only -output_drc $report
  set markers [held_marker_count $report]
  puts "spare stubs: $copied nets routed to the spare pins' vias, $markers router markers"
  set all_pads [dict merge $pads $output_pads]
  if {$markers > 0} {
    file copy -force $report $report.trial
    held_mend $block $route_args $all_pads
  }

  # Each spare pin must still leave through one via of its own whose landing
  # keeps the gaps to the other spare pins' landings, as if every pin were on a
  # net of its own. The mending pass may have moved an input's via; it stands
  # if it keeps them. The tie cells' and the moved nets' vias may move freely.
  set now [held_pin_vias [lsort -unique [lmap iterm $gate_pins {$iterm getNet}]]]
  array unset shapes
  array set shapes {}
  array unset moved
  array set moved {}
  set single {}
  foreach iterm $gate_pins {
    if {![dict exists $now $iterm]} {
      lappend single $iterm
      continue
    }
    foreach pad [dict get $now $iterm] {
      lassign $pad x y
      keep_shape M2 $iterm {*}[box_of $via_box(M2) $x $y]
    }
  }
  set shifted 0
  set crowded {}
  foreach iterm $gate_pins {
    if {![dict exists $now $iterm]} {
      continue
    }
    set was [lmap pad [dict get $all_pads $iterm] {lrange $pad 0 1}]
    foreach pad [dict get $now $iterm] {
      lassign $pad x y
      if {[list $x $y] ni $was} {
        incr shifted
      }
      set others [lsearch -all -inline -not -exact [blockers [box_of $via_box(M2) $x $y] {0 0 0 0}] $iterm]
      if {[llength $others] > 0} {
        lappend crowded $iterm
      }
    }
  }
  detailed_route -check_only -output_drc $report
  set markers [held_marker_count $report]
  puts "spare stubs: [llength $gate_pins] spare pins, $shifted vias moved by the mending pass, [llength $single] without a via, [llength $crowded] too near another spare pin's via, $markers router markers"
  set failed [lsort -unique [concat $single $crowded]]
  if {$markers == 0 && [llength $failed] == 0} {
    end_trial -keep
    break
  }
  end_trial -undo
  set names_failed [lmap iterm $failed {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  if {$markers > 0 || $attempt == 3} {
    error "spare stubs: router markers, or spare pins without a clear via of their own ([lrange $names_failed 0 9])"
  }
  foreach iterm $failed {
    if {[dict exists $chosen $iterm]} {
      dict set refused $iterm,[dict get $chosen $iterm] 1
    }
  }
  puts "spare stubs: attempt $attempt taken back, the places of [llength $failed] spare pins refused: [lrange $names_failed 0 9]"
}
