# Top ports by edge
# Requests and notices enter on the west edge and responses and invalidates
# leave on the east edge, both beside the spine rows. The ring, scan, clocks
# and resets use the north edge, above the ring block. The placer orders the
# pins within each stretch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# The west and east pins take a stretch of their edges as tall as the west
# region, centred on the spine's axis.
set axis [expr {[$die yMin] / $dbu + 0.5 * [$die dy] / $dbu}]
set bottom [expr {$axis - $::env(SLICE_WEST_HEIGHT) / 2}]
set top [expr {$axis + $::env(SLICE_WEST_HEIGHT) / 2}]
set_io_pin_constraint -pin_names [port_names $block west_*] -region left:$bottom-$top
set_io_pin_constraint -pin_names [port_names $block east_*] -region right:$bottom-$top

set north_ports {}
foreach pattern {ring_* scan_* clk_* rst_*} {
  lappend north_ports {*}[port_names $block $pattern]
}
set_io_pin_constraint -pin_names $north_ports -region top:*
