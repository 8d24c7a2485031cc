# Scan chains by location
# The scan flops are split into SCAN_CHAINS vertical slices of equal count,
# west to east. Each chain starts at its scan_in pin on the south edge, snakes
# north through the west half of its slice and back south through the east
# half to its scan_out pin. SDFH has only QN, so every flop inverts: the bit
# that reaches flop k of a chain (counted from 0 at scan_in) is the shifted-in
# bit inverted k times, and scan_out is inverted once per flop of the chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round(2.16 * $dbu)}]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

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

proc signal_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set slice [lrange $flops $first $last]
  set middle [expr {[llength $slice] / 2}]
  set order [concat [snake [lrange $slice 0 [expr {$middle - 1}]] $band -increasing] \
    [snake [lrange $slice $middle end] $band -decreasing]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }

  # Each chain also starts on a buffer at its port.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_port_$chain"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $previous
    }
  }
  set port_box [$scan_in getBBox]
  $buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [signal_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }

  # The chain ends on a buffer at its port too, so that no flop meets the
  # top's wiring directly.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $previous
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }
  $scan_out connect $port_net
  set port_box [$scan_out getBBox]
  $buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}
