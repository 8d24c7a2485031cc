# Patch netlist onto the spare cells of a routed database
# The patch is a small synthesized netlist whose ports stand for nets of the
# routed design (cut points). Each of its cells takes the nearest free spare
# of the same master, and only connections change: no cell is added, removed
# or moved, and the spares' clocks stay on their leaves.

# Cells and ports of a gate-level patch: a dict with "ports" (name to
# direction, one entry per bit) and "cells" (list of {name master {pin net ..}})
proc patch_read {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text

  set ports [dict create]
  foreach {- direction range names} [regexp -all -inline {(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split [string map {" " "" "\n" "" "\t" ""} $names] ,] {
      if {$range eq ""} {
        dict set ports $name $direction
        continue
      }
      regexp {\[(\d+):(\d+)\]} $range - high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }

  if {[regexp {\massign\M} $text]} {
    error "patch netlist $path holds an assign, which no spare can stand for"
  }

  set cells {}
  foreach {- master name body} [regexp -all -inline {([A-Za-z0-9_]+)\s+(\\?\S+)\s*\(((?:\s*\.[A-Za-z0-9_]+\s*\([^()]*\)\s*,?)+)\s*\);} $text] {
    if {$master in {module input output wire}} {
      continue
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {^\d+'b} $net]} {
        error "patch cell $name has a constant on $pin"
      }
      lappend pins $pin $net
    }
    lappend cells [list $name $master $pins]
  }
  return [dict create ports $ports cells $cells]
}

# Registers of the routed design by their RTL name: the instance name up to
# the synthesis suffix ($_DFF_P_ and the like), without escapes
proc patch_registers {block} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0} {
      dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
  return $registers
}

proc patch_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return $net
}

# Centre of an instance, or of a port's first shape, in microns
proc patch_inst_point {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc patch_net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [patch_inst_point [$iterm getInst]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $points
}

proc patch_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Free spares by master: a spare is free while every input but its clock,
# scan enable and scan input sits on a net that only a tie cell drives, and a
# gate's output is open.
proc patch_free_spares {block} {
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set usable 1
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [patch_net_of $iterm]
      if {[$iterm isInputSignal]} {
        if {$pin in {CLK SE SI}} {
          continue
        }
        incr inputs
        if {$net eq {} || ![patch_tied_low $net]} {
          set usable 0
        }
      } elseif {$net ne {} && ![[$inst getMaster] isSequential]} {
        set usable 0
      }
    }
    if {$usable && $inputs > 0} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

proc patch_tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# Maps the patch onto spares and rewires the design.
#   cuts: patch port bit -> {reg NAME PIN} | {pin INST PIN} | {port NAME} |
#   {net NAME} | {nets LIST} | {clock}
#   Inputs read the net now on that pin or the named net. Outputs take the
#   pin (reg, pin), move the port to a net of its own (port), or take every
#   load of the named net or of each net of the list (net, nets).
#   flops: patch flop master -> spare master, with the same pins
#   prefix: start of the names of new nets
# Returns the list of touched nets, and fills ::patch_report with one line for
# each patch cell: its spare, the spare's place and its distance in microns
# from the centre of the pins that the cell joins.
proc patch_apply {block patch cuts flops prefix} {
  set registers [patch_registers $block]
  set free [patch_free_spares $block]
  set touched {}
  set ::patch_report {}

  # nets of the cut points
  set cut_net [dict create]
  set output_pins [dict create]
  set output_nets [dict create]
  dict for {port spec} $cuts {
    if {![dict exists $patch ports $port]} {
      error "cut point $port is no port of the patch"
    }
    set direction [dict get $patch ports $port]
    lassign $spec kind first second
    switch $kind {
      reg {
        if {![dict exists $registers $first]} {
          error "no register $first in the design"
        }
        set iterm [[dict get $registers $first] findITerm $second]
      }
      pin {
        set inst [$block findInst $first]
        if {$inst eq "NULL"} {
          error "no instance $first in the design"
        }
        set iterm [$inst findITerm $second]
      }
      port {
        set bterm [$block findBTerm $first]
        if {$bterm eq "NULL"} {
          error "no port $first in the design"
        }
        set iterm {}
      }
      net {
        set found [patch_find_net $block $first]
        if {$direction eq "input"} {
          dict set cut_net $port $found
        } else {
          dict set output_nets $port [list $found]
        }
        continue
      }
      nets {
        if {$direction eq "input" || [llength $first] == 0} {
          error "cut point $port: a list of nets stands only for an output"
        }
        dict set output_nets $port $first
        continue
      }
      clock {
        continue
      }
      default {
        error "cut point $port: unknown kind $kind"
      }
    }
    if {$kind eq "port"} {
      set net [$bterm getNet]
      if {$direction eq "output"} {
        # The port moves to a net of its own name, and its old driver (a tie
        # cell in A0) keeps the old net, renamed, so no cell loses its
        # connections.
        lappend touched $net
        $net rename "${prefix}[string map {[ _ ] _} $first]_old"
        $bterm disconnect
        set net [odb::dbNet_create $block $first]
        $bterm connect $net
      }
      dict set cut_net $port $net
    } elseif {$direction eq "input"} {
      set net [patch_net_of $iterm]
      if {$net eq {}} {
        set net [odb::dbNet_create $block "${prefix}[string map {/ _ . _ [ _ ] _} $first]_$second"]
        $iterm connect $net
      }
      dict set cut_net $port $net
    } else {
      dict set output_pins $port $iterm
    }
  }

  # every patch net: a cut point, or a net of its own
  set patch_net [dict create]
  dict for {port net} $cut_net {
    dict set patch_net $port $net
  }

  # order: a gate once all its inputs are cut points or driven by gates
  # before it, and the flops last, since a flop's output may come back to
  # its own input
  set driven [dict create]
  dict for {port direction} [dict get $patch ports] {
    if {$direction eq "input"} {
      dict set driven $port 1
    }
  }
  set pending {}
  set sequential {}
  foreach cell [dict get $patch cells] {
    set master_object [[ord::get_db] findMaster [lindex $cell 1]]
    if {$master_object eq "NULL"} {
      error "no master [lindex $cell 1] in the design's libraries"
    }
    if {[$master_object isSequential]} {
      lappend sequential $cell
      foreach {pin net} [lindex $cell 2] {
        if {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
          dict set driven $net 1
        }
      }
    } else {
      lappend pending $cell
    }
  }
  set order {}
  while {[llength $pending] > 0} {
    set rest {}
    foreach cell $pending {
      lassign $cell name master pins
      set ready 1
      set master_object [[ord::get_db] findMaster $master]
      foreach {pin net} $pins {
        if {[[$master_object findMTerm $pin] getIoType] eq "INPUT" && ![dict exists $driven $net] && $pin ne "CLK"} {
          set ready 0
        }
      }
      if {$ready} {
        lappend order $cell
        foreach {pin net} $pins {
          if {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set driven $net 1
          }
        }
      } else {
        lappend rest $cell
      }
    }
    if {[llength $rest] == [llength $pending]} {
      error "the patch has a loop without a register"
    }
    set pending $rest
  }
  lappend order {*}$sequential

  # spare choice: the nearest free one to the centre of the pins that the
  # cell joins, counting cells of the patch already placed
  set placed_at [dict create]
  set choice [dict create]
  foreach cell $order {
    lassign $cell name master pins
    set spare_master [expr {[dict exists $flops $master] ? [dict get $flops $master] : $master}]
    set points {}
    foreach {pin net} $pins {
      if {$pin eq "CLK"} {
        continue
      }
      if {[dict exists $cut_net $net]} {
        lappend points {*}[patch_net_points [dict get $cut_net $net]]
      } elseif {[dict exists $output_pins $net]} {
        lappend points [patch_inst_point [[dict get $output_pins $net] getInst]]
      } elseif {[dict exists $output_nets $net]} {
        foreach output [dict get $output_nets $net] {
          lappend points {*}[patch_net_points $output]
        }
      }
      if {[dict exists $placed_at $net]} {
        lappend points {*}[dict get $placed_at $net]
      }
    }
    if {[llength $points] == 0} {
      error "patch cell $name joins no placed pin"
    }
    set target [patch_centre $points]
    if {![dict exists $free $spare_master] || [llength [dict get $free $spare_master]] == 0} {
      error "no free spare $spare_master left for patch cell $name"
    }
    set best {}
    set best_distance 1e30
    foreach spare [dict get $free $spare_master] {
      lassign [patch_inst_point $spare] sx sy
      set distance [expr {hypot($sx - [lindex $target 0], $sy - [lindex $target 1])}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    dict set free $spare_master [lsearch -all -inline -not -exact [dict get $free $spare_master] $best]
    dict set choice $name $best
    foreach {pin net} $pins {
      dict lappend placed_at $net [patch_inst_point $best]
    }
    lassign [patch_inst_point $best] sx sy
    lappend ::patch_report [format "%-24s %-22s %-18s %8.2f %8.2f %6.1f" $name $master [$best getName] $sx $sy $best_distance]
  }

  # A spare flop's output stays on its scan chain, and that net becomes the
  # patch net.
  foreach cell $order {
    lassign $cell name master pins
    set spare [dict get $choice $name]
    foreach {pin net} $pins {
      set iterm [$spare findITerm $pin]
      set old [patch_net_of $iterm]
      if {[$iterm isOutputSignal] && $old ne {}} {
        if {[dict exists $patch_net $net]} {
          error "patch net $net would join a cut point to the scan chain of [$spare getName]"
        }
        dict set patch_net $net $old
        lappend touched $old
      }
    }
  }

  # rewiring
  foreach cell $order {
    lassign $cell name master pins
    set spare [dict get $choice $name]
    set keep_touch [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {pin net} $pins {
      set iterm [$spare findITerm $pin]
      if {$pin eq "CLK"} {
        continue
      }
      set old [patch_net_of $iterm]
      if {[$iterm isOutputSignal] && $old ne {}} {
        continue
      }
      if {$old ne {}} {
        lappend touched $old
        $iterm disconnect
      }
      if {![dict exists $patch_net $net]} {
        dict set patch_net $net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _ $ _} [string trim $net \\]]"]
      }
      $iterm connect [dict get $patch_net $net]
      lappend touched [dict get $patch_net $net]
    }
    $spare setDoNotTouch $keep_touch
  }

  # cut points that the patch drives
  dict for {port iterm} $output_pins {
    set old [patch_net_of $iterm]
    if {$old ne {}} {
      lappend touched $old
      $iterm disconnect
    }
    $iterm connect [dict get $patch_net $port]
  }

  # nets whose loads the patch now drives
  dict for {port nets} $output_nets {
    foreach net $nets {
      lappend touched {*}[patch_move_loads $block $net [dict get $patch_net $port]]
    }
  }

  return [lsort -unique $touched]
}

# A net by its name in the RTL, with or without the escapes of the netlist
proc patch_find_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  foreach net [$block getNets] {
    if {[string map {\\ ""} [$net getName]] eq $name} {
      return $net
    }
  }
  error "no net $name in the design"
}

# Moves the loads (input pins and output ports) of one net onto another.
proc patch_move_loads {block from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  foreach bterm [$from getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $to
      incr moved
    }
  }
  if {$moved == 0} {
    error "net [$from getName] has no load to move"
  }
  puts "moved: $moved loads of [$from getName] to [$to getName]"
  return [list $from $to]
}

# Ties the loads of a net low, on the tie net of the nearest spare group
proc patch_tie_loads {block from} {
  set target [patch_centre [patch_net_points $from]]
  set best {}
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_*_tie [$inst getName]]} {
      continue
    }
    lassign [patch_inst_point $inst] x y
    set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no spare tie cell in the design"
  }
  set tie [$block findNet [regsub {_tie$} [$best getName] _low]]
  puts [format "tied: the loads of %s to %s, %.1f um away" [$from getName] [$tie getName] $best_distance]
  return [patch_move_loads $block $from $tie]
}

# Routing of the touched nets alone. Every other signal wire is held where it
# is: the router moves neighbours and clock wires to make way even when they
# are dont_touch, so in a trial each held wire becomes a routing obstruction
# and its net a special net, which the router leaves alone. The trial is then
# taken back, and the wires of the touched nets are copied in from the DEF
# that the trial wrote. An obstruction carries no end-of-line or corner
# rule, so the copied wires can still break those beside a held wire: where
# the router's check then finds more markers than A0 had, one more routing
# pass on the real wires mends them, and moves what it must nearby.
proc patch_route {block touched scratch_def route_args a0_markers} {
  set names [lmap net $touched {$net getName}]
  set routable 0
  foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr routable
    }
  }
  set drc_report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  patch_trial_route $block $names $scratch_def $route_args
  set copied [patch_wires_from_def $block $scratch_def $names]
  if {$copied != $routable} {
    error "the trial routed $copied of $routable touched nets"
  }
  detailed_route -check_only -output_drc $drc_report
  set markers [patch_marker_count $drc_report]
  puts "routed: $copied touched nets, $markers router markers, $a0_markers in A0"
  if {$markers <= $a0_markers} {
    return
  }
  file copy -force $drc_report $drc_report.trial

  set before [patch_wire_digests $block]
  detailed_route {*}$route_args
  set moved {}
  dict for {name digest} [patch_wire_digests $block] {
    if {[lsearch -exact $names $name] < 0 && (![dict exists $before $name] || [dict get $before $name] ne $digest)} {
      lappend moved $name
    }
  }
  puts "routed: the mending pass moved [llength $moved] held nets: [lrange $moved 0 9]"
}

# A digest of every signal net's wire, to tell which ones a pass changed
proc patch_wire_digests {block} {
  set digests [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set text {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      append text [$shape xMin] , [$shape yMin] , [$shape xMax] , [$shape yMax] ";"
    }
    dict set digests [$net getName] [zlib crc32 $text]
  }
  return $digests
}

proc patch_trial_route {block names scratch_def route_args} {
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
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            incr shapes
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          incr shapes
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "held: $held nets as $shapes obstructions"
  global_route -allow_congestion
  detailed_route {*}$route_args
  write_def $scratch_def
  end_trial -undo
}

# The router's markers in a report of detailed_route -check_only
proc patch_marker_count {path} {
  set file [open $path]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Wires of the named nets, from the NETS section of a DEF of this design,
# written into the database by the wire encoder
proc patch_wires_from_def {block path names} {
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

# Extraction, then the worst setup and hold slack over both corners
proc patch_timing {label spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts "timing $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
