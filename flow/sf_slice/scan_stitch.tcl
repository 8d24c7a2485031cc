# Scan chains by location
# The clk_ring flops form chain SCAN_RING_CHAIN alone, so no chain mixes
# clocks. The clk_core flops are split into the other chains by vertical
# slices of equal count, west to east. The scan pins are on the north edge,
# so each chain snakes south through the west half of its slice and back
# north through the east half. SDFH has only QN, so every flop inverts the
# bit it passes on. The first stages of the synchronizers are plain flops
# and in no chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set ring_chain $::env(SCAN_RING_CHAIN)
set band [expr {round(2.16 * $dbu)}]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "clk_ring"} {
    lappend ring_flops [list $x $y $inst]
  } elseif {$source eq "clk_core"} {
    lappend core_flops [list $x $y $inst]
  } else {
    utl::error FLW 20 "scan flop [$inst getName] has no clock port behind it"
  }
}

proc snake {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    if {$row % 2 == 1} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}$direction $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc chain_order {flops band} {
  set flops [lsort -integer -index 0 $flops]
  set middle [expr {[llength $flops] / 2}]
  concat [snake [lrange $flops 0 [expr {$middle - 1}]] $band -decreasing] \
    [snake [lrange $flops $middle end] $band -increasing]
}

# Takes a port off its old net, and removes the tie cells and buffers that
# drove only that port.
proc release_port {block bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq {} || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch {block chain order} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release_port $block $scan_out
  $scan_out connect $previous
  puts "scan chain $chain: [llength $order] flops"
}

set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_chains $chain
  }
}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set slices [llength $core_chains]
foreach chain $core_chains index [lsearch -all $core_chains *] {
  set first [expr {$index * $total / $slices}]
  set last [expr {($index + 1) * $total / $slices - 1}]
  stitch $block $chain [chain_order [lrange $core_flops $first $last] $band]
}
stitch $block $ring_chain [chain_order $ring_flops $band]
