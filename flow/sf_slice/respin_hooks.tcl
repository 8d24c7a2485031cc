# Respin hook nets of the in-flight table
# The respin's notice hold reads nets of A0 that nothing in A0 reads: the OR
# of the notice head's search results (ntc_any_match) and the results
# themselves (ntc_match). Synthesis keeps them, and the floorplan step's
# dead-logic removal would take them out with their logic, so their drivers
# are dont_touch until it has run (hold) and free again afterwards (release),
# so that repair can size them like any other gate. From then on every net
# that the respin rewires is dont_touch itself (freeze): repair may size its
# driver but may neither buffer it nor merge its gate into the next one, so
# that the net keeps its RTL name and its value to the end. Without this,
# repair merged several bits of the dependence vector (dep_source) into the
# gates behind them, and the routed top had no net left that carried them.
proc respin_hook_nets {block} {
  set found {}
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {$name eq "u_inflight.ntc_any_match" || [string match {u_inflight.ntc_match\[*\]} $name]} {
      lappend found $net
    }
  }
  return $found
}

proc respin_hook_drivers {block} {
  set drivers {}
  foreach net [respin_hook_nets $block] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc respin_hooks_hold {} {
  set block [ord::get_db_block]
  set nets [respin_hook_nets $block]
  set drivers [respin_hook_drivers $block]
  # 16 search results and their OR
  if {[llength $nets] != 17 || [llength $drivers] == 0} {
    error "respin hooks: [llength $nets] of 17 nets, [llength $drivers] drivers"
  }
  foreach inst $drivers {
    $inst setDoNotTouch 1
  }
  set ::respin_hook_drivers [lmap inst $drivers {$inst getName}]
  puts "respin hooks: [llength $nets] nets held, [llength $drivers] drivers dont_touch"
}

proc respin_hooks_release {} {
  set block [ord::get_db_block]
  set nets [respin_hook_nets $block]
  if {[llength $nets] != 17} {
    error "respin hooks: [llength $nets] of 17 nets survived the floorplan step"
  }
  set released 0
  foreach inst [respin_hook_drivers $block] {
    $inst setDoNotTouch 0
    incr released
  }
  puts "respin hooks: [llength $nets] nets kept, $released drivers released"
}

# Every net that the respin's ECO reads or rewires by name
proc respin_frozen_nets {block} {
  set names {u_inflight.ntc_any_match u_inflight.ntc_wait u_inflight.take_wait
    u_inflight.wait_dep_take u_inflight.wait_pend_take}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "u_inflight.ntc_match\[$bit\]" "u_inflight.dep_source\[$bit\]" "u_inflight.req_match\[$bit\]"
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  foreach net [$block getNets] {
    if {[dict exists $wanted [string map {\\ ""} [$net getName]]]} {
      lappend found $net
    }
  }
  if {[llength $found] != [llength $names]} {
    error "respin hooks: [llength $found] of [llength $names] nets to freeze"
  }
  return $found
}

proc respin_hooks_freeze {} {
  set nets [respin_frozen_nets [ord::get_db_block]]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "respin hooks: [llength $nets] nets dont_touch"
}

# Fast OR of the notice head's search results
# Nothing in A0 reads ntc_any_match, so synthesis leaves its OR untimed as a
# chain of slow wide ORs (OR4, OR5, OR3), about 130 ps. B0 puts that OR in
# the one-cycle search in place of the notice wait, so here its cone is
# replaced by a four-level NOR2/NAND2 tree. Every net of the old cone must
# lie between the 16 search results and the OR, or the step stops. The tree's
# gates are dont_touch: its last net has no load in A0, so repair counts
# the tree as slack to give away, and in release 1.2's run r5 it shrank the
# gates to NOR2xp33 and NAND2xp33 of the slower threshold (97 ps routed, where
# the gates as drawn take about half).
proc respin_any_match_tree {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set any ""
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {[string match {u_inflight.ntc_match\[*\]} $name]} {
      dict set leaves $name $net
    } elseif {$name eq "u_inflight.ntc_any_match"} {
      set any $net
    }
  }
  if {$any eq "" || [dict size $leaves] != 16} {
    error "respin tree: [dict size $leaves] of 16 search results, OR net '$any'"
  }

  # old cone, from the OR back to the search results
  set cone {}
  set inner {}
  set front [list $any]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      error "respin tree: [$net getName] is not driven by logic"
    }
    if {[lsearch -exact $cone $driver] >= 0} {
      continue
    }
    lappend cone $driver
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set input [$iterm getNet]
      if {[dict exists $leaves [string map {\\ ""} [$input getName]]]} {
        continue
      }
      lappend inner $input
      lappend front $input
    }
  }
  foreach net $inner {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $cone [$iterm getInst]] < 0} {
        error "respin tree: [$net getName] also feeds [[$iterm getInst] getName]"
      }
    }
  }

  # the tree: NOR2 of pairs, NAND2, NOR2, NAND2 gives the OR of all 16
  foreach inst $cone {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $inner] {
    odb::dbNet_destroy $net
  }
  set db [ord::get_db]
  set masters [list [$db findMaster NOR2x1_ASAP7_75t_SL] [$db findMaster NAND2x1_ASAP7_75t_SL]]
  set inputs {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend inputs [dict get $leaves "u_inflight.ntc_match\[$bit\]"]
  }
  set level 0
  while {[llength $inputs] > 1} {
    set master [lindex $masters [expr {$level % 2}]]
    set outputs {}
    for {set pair 0} {2 * $pair < [llength $inputs]} {incr pair} {
      set inst [odb::dbInst_create $block $master "u_inflight.respin_any_${level}_${pair}"]
      [$inst findITerm A] connect [lindex $inputs [expr {2 * $pair}]]
      [$inst findITerm B] connect [lindex $inputs [expr {2 * $pair + 1}]]
      if {[llength $inputs] == 2} {
        set output $any
      } else {
        set output [odb::dbNet_create $block "u_inflight.respin_any_or_${level}_${pair}"]
      }
      [$inst findITerm Y] connect $output
      $inst setDoNotTouch 1
      lappend outputs $output
    }
    set inputs $outputs
    incr level
  }
  puts "respin tree: [llength $cone] cells of the old OR replaced by a tree of 15 in $level levels, dont_touch"
}
