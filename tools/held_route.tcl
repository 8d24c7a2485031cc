# Routing of some nets with every other wire held, through set vias on pins
# A pad is a via from M1 up on a pin, {x y via}. The route may reach a pin
# with pads only through them: the cut layer of the via is barred over the
# pin's M1 shapes but at each pad.

# The vias from M1 up on the pins of the nets, as pads: a dict of pin to
# lists of pads. A via belongs to the pin whose M1 shape holds
# its centre, whichever of the nets now has that pin.
proc held_pin_vias {nets {lost_var {}}} {
  set bottom [[ord::get_db_tech] findRoutingLayer 1]
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $bottom} {
          lappend pins [list $iterm [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  set pads [dict create]
  set lost 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL" || [$via getBottomLayer] ne $bottom} {
        continue
      }
      lassign [$shape getViaXY] x y
      set owner {}
      foreach pin $pins {
        lassign $pin iterm x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set owner $iterm
          break
        }
      }
      if {$owner eq {}} {
        incr lost
        continue
      }
      if {![dict exists $pads $owner] || [list $x $y $via] ni [dict get $pads $owner]} {
        dict lappend pads $owner [list $x $y $via]
      }
    }
  }
  set count 0
  dict for {iterm vias} $pads {
    incr count [llength $vias]
  }
  puts "pads: $count vias on [dict size $pads] pins of the nets, $lost on no pin of theirs"
  if {$lost_var ne {}} {
    upvar $lost_var lost_count
    set lost_count $lost
  }
  return $pads
}

# The cut of each pad's via is barred over every M1 shape of its pin, but for
# a gap around each pad as tall as the cut and its spacing on either side, in
# which the pad's is the only via place on the track grid. The gap is cut
# out of every shape of the pin within a spacing of the pad, since a bar on
# an overlapping shape would otherwise crowd the pad's own cut. The router may
# still break a bar where it finds no other way (a cut short on the trial's
# report). Returns the bars.
proc held_bar_pins {block pads} {
  set bars {}
  dict for {iterm list} $pads {
    set via [lindex [lindex $list 0] 2]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set cut $box
      }
    }
    set cut_layer [$cut getTechLayer]
    set gap [expr {[$cut yMax] + [$cut_layer getSpacing]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne [$via getBottomLayer]} {
        continue
      }
      set low [$rect yMin]
      set high [$rect yMax]
      set inside {}
      foreach pad $list {
        lassign $pad x y
        if {$x >= [$rect xMin] - $gap && $x <= [$rect xMax] + $gap && $y >= [$rect yMin] - $gap && $y <= [$rect yMax] + $gap} {
          lappend inside $y
        }
      }
      foreach y [lsort -integer $inside] {
        if {$y - $gap > $low} {
          lappend bars [odb::dbObstruction_create $block $cut_layer [$rect xMin] $low [$rect xMax] [expr {$y - $gap}]]
        }
        set low [expr {max($low, $y + $gap)}]
      }
      if {$low < $high} {
        lappend bars [odb::dbObstruction_create $block $cut_layer [$rect xMin] $low [$rect xMax] $high]
      }
    }
  }
  return $bars
}

# A route of the named nets alone, in a trial that is taken back: every other
# signal net becomes a special net with its wire as special wiring, which the
# router leaves alone and keeps every spacing rule to, end of line and corner
# included. The result is written to the scratch DEF.
proc held_trial_route {block names scratch_def route_args pads} {
  begin_trial
  set keep [dict create]
  foreach name $names {
    dict set keep $name 1
  }
  set shapes 0
  set held 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "held: $held nets with $shapes shapes as special wiring"

  set bars [held_bar_pins $block $pads]
  puts "held: [dict size $pads] pins reached only through their pads, [llength $bars] cut bars"
  global_route -allow_congestion
  detailed_route {*}$route_args
  write_def $scratch_def
  end_trial -undo
}

# The router's markers, counted by its check into a report
proc held_markers {path} {
  detailed_route -check_only -output_drc $path
  set file [open $path]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Wiring faults off the stubs, the wires of nets with one pin (A0's spare
# outputs, and a tie cell whose port a change took), which end open by
# design: the check runs in a trial that takes those wires out.
proc held_wiring_faults {block} {
  begin_trial
  set stubs 0
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stubs
    }
  }
  set faults [check_wiring]
  end_trial -undo
  puts "wiring: $stubs stubs left out of the check"
  return $faults
}

# Wires of the named nets, from the NETS section of a DEF of this design,
# written into the database by the wire encoder
proc held_wires_from_def {block path names} {
  set file [open $path]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] $name
  }
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text - units] || $units != [$block getDbUnitsPerMicron]} {
    error "$path is not in the database units of the design"
  }
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "$path has no NETS section"
  }
  set copied 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} [string range $text $start $end]] {
    regexp {^\s*- (\S+)} $entry - name
    set name [string map {\\ ""} $name]
    if {![dict exists $wanted $name] || [set at [string first "+ ROUTED" $entry]] < 0} {
      continue
    }
    set net [$block findNet [dict get $wanted $name]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set rule [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} [string range $entry [expr {$at + 8}] end]]]
    set x {}
    set y {}
    set path_start 1
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      if {$path_start} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "net $name: $token is no layer ($path)"
        }
        if {$rule ne "NULL" && [lindex $tokens [expr {$i + 1}]] ne "TAPER"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
        set path_start 0
        continue
      }
      switch -- $token {
        NEW {
          set path_start 1
        }
        TAPER - ; {
        }
        + {
          break
        }
        ( {
          set close [lsearch -start $i $tokens )]
          lassign [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]] px py extension
          set i $close
          if {$px ne "*"} { set x $px }
          if {$py ne "*"} { set y $py }
          if {$extension eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $extension
          }
        }
        RECT {
          lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
          $encoder addRect $dx1 $dy1 $dx2 $dy2
          incr i 6
        }
        default {
          if {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
          } else {
            error "net $name: unparsed routing word $token ($path)"
          }
        }
      }
    }
    $encoder end
    incr copied
  }
  return $copied
}

