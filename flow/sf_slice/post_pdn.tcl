set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Spine rail feeds
# Each top strap drops a via stack from M7 to every rail of its net, and in
# the spine each stack takes an M4 and an M6 track from the buses that run
# along it. The spine's cells draw little current, so its rails keep the
# stacks of every third strap pair only, counted from the east end, where
# every eastbound net gathers to leave the spine. The two pairs nearest the
# east region keep none: the region's own straps feed those rails from the
# east, so no rail runs more than 32.4 um between feeds. The M7 straps stay,
# tied to the M8 mesh.
set upper [[$block findInst u_bank0] getBBox]
set lower [[$block findInst u_bank3] getBBox]
set spine_west [$upper xMin]
set spine_east [$lower xMax]
set spine_bottom [$lower yMax]
set spine_top [$upper yMin]
set spine_axis [expr {($spine_bottom + $spine_top) / 2}]
set feed_every 3
set feed_phase 2

set removed 0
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
  set unfed {}
  set index 0
  foreach column $columns {
    if {$index % $feed_every != $feed_phase} {
      lappend unfed $column
    }
    incr index
  }

  # stack vias from M2 to M7 and their fill pads under the unfed columns
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $spine_bottom || $y >= $spine_top} {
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
      foreach column $unfed {
        lassign $column left right
        if {$x >= $left && $x <= $right} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  puts "spine feeds: $name [expr {[llength $columns] - [llength $unfed]}] of [llength $columns] strap columns"
}
puts "spine feeds: $removed stack vias and fill pads removed"

# The plain channels between the banks carry no top signal wiring: block the
# signal layers there, above the grid that already stands.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
