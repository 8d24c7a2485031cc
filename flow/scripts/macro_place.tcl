# Tag arrays in one row along the north edge
# The arrays stand in facing pairs, MY then R0, so the two of a pair share
# one pin channel, and the backs of neighbouring pairs abut. The channel
# width is what the core leaves beside the arrays.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend arrays $inst
  }
}
set arrays [lsort -dictionary [lmap inst $arrays {$inst getName}]]
set count [llength $arrays]
if {$count % 2 != 0} {
  utl::error FLW 10 "macro placement expects pairs of arrays, found $count"
}

set master [[$block findInst [lindex $arrays 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {([$core dx] - $count * $width) / ($count / 2) / $site_width * $site_width}]
if {$channel <= 0} {
  utl::error FLW 11 "core too narrow for $count arrays"
}

# flush with the north edge, with the pins on their layer's tracks
# The pins are tiny squares on the west edge, and the router reaches them
# only where a track of their layer runs through them.
set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tracks [$block findTrackGrid [$pin_box getTechLayer]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set y [expr {[$core yMax] - $height}]
set y [expr {$y - (($y + $pin_y - $track_origin) % $track_step)}]
set x [$core xMin]
foreach {west east} $arrays {
  place_macro -macro_name $west -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation MY -exact
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name $east -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
  set x [expr {$x + $width}]
}
foreach name $arrays {
  [$block findInst $name] setPlacementStatus LOCKED
}
puts "macro placement: $count arrays, channel [expr {double($channel) / $dbu}] um"
