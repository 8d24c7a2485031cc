# Broken layout for the floorplan check: the second array from the west
# turned to MY, so its pins face away from its channel
set flipped {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend flipped [list [[$inst getBBox] xMin] $inst]
  }
}
set flipped [lindex [lsort -integer -index 0 $flipped] 1 1]
set box [$flipped getBBox]
set corner [list [$box xMin] [$box yMin]]
$flipped setPlacementStatus PLACED
$flipped setOrient MY
$flipped setLocation {*}$corner
$flipped setPlacementStatus LOCKED
