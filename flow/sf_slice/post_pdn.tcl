# The plain channels between the banks carry no top signal wiring: block the
# signal layers there, above the grid that already stands.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
