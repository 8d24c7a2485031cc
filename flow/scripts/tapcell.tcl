# Well taps
# Rows are cut around the arrays with the halo of the flow's settings, and
# the tap cell doubles as the end cap, so every row piece that stays has a tap
# at both ends.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows beside the arrays
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set narrow 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    incr narrow
  }
}
puts "tapcell: [llength [$block getRows]] row pieces, $narrow of them under 14 um"
