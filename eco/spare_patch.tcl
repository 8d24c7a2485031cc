# Patch netlist onto the spare cells of a routed database
# The patch is a small synthesized netlist whose ports stand for nets of the
# routed design (cut points). Each of its cells takes the nearest free spare
# of the same master, and only connections change: no cell is added, removed
# or moved, and the spares' clocks stay on their leaves.

source $::env(HELD_ROUTE_TCL)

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
      } elseif {$net ne {} && ![[$inst getMaster] isSequential] && ![patch_stub $net]} {
        set usable 0
      }
    }
    if {$usable && $inputs > 0} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

# A0's stub net of a spare output: the pin alone, with a via and a short wire
proc patch_stub {net} {
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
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
      pins {
        # input pins of A0 cells, each {instance pin}, that the output drives
        if {$direction eq "input" || [llength $first] == 0} {
          error "cut point $port: a list of pins stands only for an output"
        }
        foreach pin_spec $first {
          lassign $pin_spec inst_name pin_name
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL"} {
            error "no instance $inst_name in the design"
          }
          set iterm [$inst findITerm $pin_name]
          if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
            error "cut point $port: $inst_name has no input pin $pin_name"
          }
          dict lappend output_pins $port $iterm
        }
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
      dict lappend output_pins $port $iterm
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
  # cell joins, counting cells of the patch already placed, or the spare that
  # ::patch_prefer sets aside for the cell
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
        foreach iterm [dict get $output_pins $net] {
          lappend points [patch_inst_point [$iterm getInst]]
        }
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
    set best {}
    set best_distance 1e30
    if {[info exists ::patch_prefer] && [dict exists $::patch_prefer $name]} {
      # A spare set aside for the cell may be of another size or threshold
      # of the same function: it must be free and have every pin of the
      # cell, and the cell takes its master.
      set wanted [dict get $::patch_prefer $name]
      set candidates {}
      dict for {other_master spares} $free {
        foreach spare $spares {
          if {[$spare getName] eq $wanted} {
            set spare_master $other_master
            lappend candidates $spare
          }
        }
      }
      if {[llength $candidates] == 0} {
        error "the spare set aside for patch cell $name is not free"
      }
      foreach {pin net} $pins {
        if {[[lindex $candidates 0] findITerm $pin] eq "NULL" || [[lindex $candidates 0] findITerm $pin] eq ""} {
          error "the spare $wanted set aside for patch cell $name ($master) has no pin $pin"
        }
      }
    } else {
      if {![dict exists $free $spare_master] || [llength [dict get $free $spare_master]] == 0} {
        error "no free spare $spare_master left for patch cell $name"
      }
      set candidates [dict get $free $spare_master]
    }
    foreach spare $candidates {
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
    lappend ::patch_report [format "%-24s %-22s %-18s %8.2f %8.2f %6.1f" $name [[$best getMaster] getName] [$best getName] $sx $sy $best_distance]
  }

  # A spare flop's output stays on its scan chain, and that net becomes the
  # patch net.
  foreach cell $order {
    lassign $cell name master pins
    set spare [dict get $choice $name]
    foreach {pin net} $pins {
      set iterm [$spare findITerm $pin]
      set old [patch_net_of $iterm]
      if {[$iterm isOutputSignal] && $old ne {} && ![patch_stub $old]} {
        if {[dict exists $patch_net $net]} {
          error "patch net $net would join a cut point to the scan chain of [$spare getName]"
        }
        dict set patch_net $net $old
        lappend touched $old
      }
    }
  }

  # A gate's output keeps A0's stub net, which becomes the patch net under the
  # patch net's name, so that the route starts from A0's via and stub. Where
  # the patch net is a cut point, the stub net gives up its pin instead.
  set stubs [dict create]
  foreach cell $order {
    lassign $cell name master pins
    set spare [dict get $choice $name]
    foreach {pin net} $pins {
      set iterm [$spare findITerm $pin]
      set old [patch_net_of $iterm]
      if {![$iterm isOutputSignal] || $old eq {} || ![patch_stub $old]} {
        continue
      }
      if {[dict exists $patch_net $net]} {
        dict set stubs $old 1
        continue
      }
      $old rename "${prefix}[string map {[ _ ] _ $ _} [string trim $net \\]]"
      dict set patch_net $net $old
      lappend touched $old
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
      if {[$iterm isOutputSignal] && $old ne {} && ![dict exists $stubs $old]} {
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
  dict for {port iterms} $output_pins {
    foreach iterm $iterms {
      set old [patch_net_of $iterm]
      if {$old ne {}} {
        lappend touched $old
        $iterm disconnect
      }
      $iterm connect [dict get $patch_net $port]
    }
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
# are dont_touch, so in a trial each held net becomes a special net with its
# wire as special wiring, which the router leaves alone. The trial is then
# taken back, and the wires of the touched nets are copied in from the DEF
# that the trial wrote. No pass over the real wires follows, so no held via
# moves; markers beyond A0's stop the change. The route reaches each pin of
# a touched net only through the vias that A0 has on it (A0's spare pins
# each have one of their own), so the M1 mask stays as A0 has it.
proc patch_route {block touched scratch_def route_args a0_markers} {
  set drc_report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  set pads [held_pin_vias $touched]
  set runs [patch_pad_runs $touched $pads]

  # stub nets whose output the patch took
  set emptied 0
  set kept_touched {}
  foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
    } else {
      lappend kept_touched $net
    }
  }
  set touched $kept_touched
  puts "routed: $emptied stub nets left without a pin, removed"

  # A net whose A0 wire reaches only pins that it still has keeps that wire,
  # and the route only adds to it. Every other touched net is routed anew.
  set grown 0
  set names {}
  set single {}
  foreach net $touched {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend single $net
    } else {
      lappend names [$net getName]
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    held_pin_vias [list $net] lost
    if {$lost == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr grown
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "routed: $grown touched nets keep A0's wire and gain pins"

  # A net left with one pin, such as a tie cell's whose port the patch took,
  # keeps A0's vias on it, each with a stub along A0's wire. These stubs are
  # made ahead of the route, which then holds them like every other wire.
  set kept 0
  foreach net $single {
    set iterm [lindex [$net getITerms] 0]
    if {![dict exists $pads $iterm]} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach pad [dict get $pads $iterm] {
      lassign $pad x y via
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      $encoder addPoint [expr {$x + [dict get $runs $iterm,$x,$y]}] $y
    }
    $encoder end
    incr kept
  }
  puts "routed: $kept nets left with one pin keep their vias and a stub"

  held_trial_route $block $names $scratch_def $route_args $pads
  set copied [held_wires_from_def $block $scratch_def $names]
  if {$copied != [llength $names]} {
    error "the trial routed $copied of [llength $names] touched nets"
  }
  set markers [held_markers $drc_report]
  puts "routed: $copied touched nets, $markers router markers, $a0_markers in A0"
  set lost [patch_lost_pads $pads]
  if {$markers <= $a0_markers} {
    puts "routed: [llength $lost] vias of A0 on the touched pins left out: [lrange $lost 0 9]"
    return
  }
  error "the change leaves $markers router markers beside held wires, against $a0_markers in A0; [llength $lost] vias of A0 on the touched pins left out"
}

# The side along which A0's wire leaves each pad on the layer above, as a
# stub's run: 36 nm towards the longer side, by the wire's rectangles
proc patch_pad_runs {nets pads} {
  set runs [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set alone [dict create]
  dict for {iterm list} $pads {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    dict set alone $iterm $list
    foreach pad $list {
      lassign $pad x y via
      dict set runs $iterm,$x,$y 36
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      dict for {iterm list} $alone {
        foreach pad $list {
          lassign $pad x y via
          if {[$shape getTechLayer] eq [$via getTopLayer] && [$shape yMin] <= $y && [$shape yMax] >= $y
              && [$shape xMin] <= $x && [$shape xMax] >= $x} {
            dict set runs $iterm,$x,$y [expr {[$shape xMax] - $x >= $x - [$shape xMin] ? 36 : -36}]
          }
        }
      }
    }
  }
  return $runs
}

# Vias of A0 on the pins of the touched nets that the route left out
proc patch_lost_pads {pads} {
  set nets [lsort -unique [lmap iterm [dict keys $pads] {$iterm getNet}]]
  set found [dict create]
  dict for {iterm list} [held_pin_vias $nets] {
    foreach pad $list {
      dict set found [lrange $pad 0 1] 1
    }
  }
  set lost {}
  dict for {iterm list} $pads {
    foreach pad $list {
      if {![dict exists $found [lrange $pad 0 1]]} {
        lappend lost "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $lost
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
