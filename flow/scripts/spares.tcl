# Spare groups for metal-only changes
# Groups stand along both edges of every pin channel at a pitch of 20 um or
# less, and on a grid of 24 um or less over the rest of the core. Gate inputs
# are tied low and the gates are dont_touch. Every spare is FIRM, so that
# legalization cannot carry one out of its place in the coverage. The flop is
# left free for the tree builder: it hangs on the ungated clk_core net, its D
# is tied low so it clears on every clock edge (reset included) until a change
# rewires it, and it joins the base scan chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set ::spare_tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_master [$inst getMaster]
    lappend ::spare_tap_boxes [$inst getBBox]
  }
}
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# A point over the outer half of an array lies nearly 18 um across from its
# channel, so the channel groups stand closer than 20 um apart.
set channel_pitch [expr {10.5 * $dbu}]
set grid_pitch [expr {24.0 * $dbu}]

# A spare is FIRM, so the legalizer can't move it off a tap: step it past any
# tap in its row, away from the channel edge or grid point it is aligned to.
proc clear_of_taps {block left y width align} {
  foreach box $::spare_tap_boxes {
    if {[$box yMin] != $y || [$box xMax] <= $left || [$box xMin] >= $left + $width} {
      continue
    }
    if {$align eq "right"} {
      set left [expr {[$box xMin] - $width}]
    } else {
      set left [$box xMax]
    }
  }
  return $left
}

# One group: its cells stacked in consecutive rows at x, the tie cell first,
# on legal sites and in the rows' orientation. With align right, x is the east
# end of the stack.
proc spare_group {block tie_master spare_cells clock_net scan_enable x y align} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set prefix spare_[llength [$block getGroups]]
  set group [odb::dbGroup_create $block $prefix]

  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set masters [list tie $tie_master]
  foreach {kind master_name} $spare_cells {
    lappend masters $kind [$db findMaster $master_name]
  }
  foreach {kind master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tie"} {
        $iterm connect $tie_net
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin ne "SI"} {
        $iterm connect $tie_net
      }
    }
    set left [expr {$align eq "right" ? $x - [$master getWidth] : $x}]
    set left [clear_of_taps $block $left $y [$master getWidth] $align]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $left && $left < [$box xMax]} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    $group addInst $inst
    set y [expr {$y + $row_height}]
  }
}

# pin channels: the gaps between facing arrays
set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend arrays [list [[$inst getBBox] xMin] $inst]
  }
}
set arrays [lmap entry [lsort -integer -index 0 $arrays] {lindex $entry 1}]
set array_bottom [$core yMax]
foreach inst $arrays {
  set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
}
set strip_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $array_bottom} {
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}

# The channel's rows give its usable width, less the end caps.
foreach {west east} $arrays {
  set left [$core xMax]
  set right [$core xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $array_bottom && [$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin]} {
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
    }
  }
  set left [expr {$left + 2 * [$tap_master getWidth]}]
  set right [expr {$right - 2 * [$tap_master getWidth]}]
  set bottom [[$west getBBox] yMin]
  set top [[$west getBBox] yMax]
  set steps [expr {int(ceil(($top - $bottom) / $channel_pitch))}]
  set step [expr {($top - $bottom) / $steps}]
  for {set i 0} {$i < $steps} {incr i} {
    set y [expr {round($bottom + ($i + 0.5) * $step - 4.5 * $row_height)}]
    spare_group $block $tie_master $spare_cells $clock_net $scan_enable $left $y left
    spare_group $block $tie_master $spare_cells $clock_net $scan_enable $right $y right
  }
}

# the strip below the arrays
set columns [expr {int(ceil([$core dx] / $grid_pitch))}]
set rows [expr {int(ceil(($strip_top - [$core yMin]) / $grid_pitch))}]
set column_step [expr {[$core dx] / $columns}]
set row_step [expr {($strip_top - [$core yMin]) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_step)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $row_step)}]
    spare_group $block $tie_master $spare_cells $clock_net $scan_enable $x $y left
  }
}
global_connect
puts "spares: [llength [$block getGroups]] groups"
