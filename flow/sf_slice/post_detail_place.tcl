# reset port buffers
# Hold repair after the tree took out the buffer behind rst_ring_n, which then
# met its two synchronizers bare, and sign-off wants a cell between a port and
# its logic. The buffer behind each reset port is kept from here on, ahead of
# the setup repair, which took it out too on a later netlist.
foreach port {rst_core_n rst_ring_n} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] != 1 || ![string match {*BUF*} [get_property [get_cells -of_objects $loads] ref_name]] && ![string match {*HB*} [get_property [get_cells -of_objects $loads] ref_name]]} {
    utl::error FLW 20 "$port does not drive a single buffer after placement"
  }
  set_dont_touch [get_cells -of_objects $loads]
  puts "reset port buffer: $port [get_full_name [get_cells -of_objects $loads]] kept"
}

# Setup repair at placement, before the clock tree: sizing, buffering and Vt
# swaps on the ideal-clock paths, then legalization again. Hold waits for
# the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement

# spares stay where placement left them
# The gates are dont_touch, but the flops are not (the tree builder refuses a
# dont_touch flop), and a later legalization moved a corner group's flop by
# 31 um, out of the 20 um cover. Every spare is FIRM from here on, so that no
# later legalization moves it.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "spares: $firm cells FIRM after detailed placement"
