# Rows and well taps
# Rows are cut around the banks and the victim store with the flow's halo,
# and the pieces left in the plain channels between the banks are removed,
# so nothing can be placed there. The tap cell doubles as the end cap.

set block [ord::get_db_block]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set channels {}
foreach blockage [$block getBlockages] {
  lappend channels [$blockage getBBox]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[$box xMin] < [$channel xMax] && [$box xMax] > [$channel xMin] && [$box yMin] < [$channel yMax] && [$box yMax] > [$channel yMin]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "tapcell: $removed row pieces removed from the bank channels"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
