set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Spine rail feeds
# In the spine every via stack from an M7 strap down to a rail takes M2, M4
# and M6 tracks from the buses that run along it, and a column of them at
# every rail cut the capacity across each strap by about a quarter. The
# spine's cells draw little current, so each strap column there feeds every
# third rail of its net, in turn with its neighbours, and the two columns
# nearest the east region, where every eastbound net gathers, feed none. A
# rail is then fed every 32.4 um, and at most 54 um apart at the east end.
# Only rails that run the spine's whole length are thinned: the short rows in
# the channel's width between the banks' halos have one strap column. The
# M7 straps stay whole, tied to the M8 mesh.
set upper [[$block findInst u_bank0] getBBox]
set lower [[$block findInst u_bank3] getBBox]
set spine_west [$upper xMin]
set spine_east [$lower xMax]
set spine_bottom [$lower yMax]
set spine_top [$upper yMin]
set spine_axis [expr {($spine_bottom + $spine_top) / 2}]
set feed_every 3
set east_unfed 2
set core_bottom [[$block getCoreArea] yMin]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set removed 0
set kept 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # the net's strap columns across the spine, east first
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box yMin] < $spine_axis && [$box yMax] > $spine_axis
          && [$box xMin] > $spine_west && [$box xMax] < $spine_east} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  set columns [lsort -unique -integer -decreasing -index 0 $columns]

  # rails that run the spine's whole length
  set long_rails [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"
          && [$box xMin] <= $spine_west && [$box xMax] >= $spine_east} {
        dict set long_rails [expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    }
  }

  # stack vias from M2 to M7 and their fill pads, kept on every third rail
  # away from the east end
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$y <= $spine_bottom || $y >= $spine_top || ![dict exists $long_rails $y]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$level < 2 || $level > 6} {
          continue
        }
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set rail [expr {($y - $core_bottom) / $rail_pitch}]
      set index 0
      foreach column $columns {
        lassign $column left right
        if {$x >= $left && $x <= $right} {
          if {$index >= $east_unfed && ($rail + $index) % $feed_every == 0} {
            incr kept
          } else {
            odb::dbSBox_destroy $box
            incr removed
          }
          break
        }
        incr index
      }
    }
  }
  puts "spine feeds: $name [llength $columns] strap columns"
}
puts "spine feeds: $kept stack vias and fill pads kept, $removed removed"

# every rail still joined to the mesh
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}

# The plain channels between the banks carry no top signal wiring: block the
# signal layers there, above the grid that already stands.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
