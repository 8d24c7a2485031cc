# After global placement: the channel tops' density limits go, since they
# only steer the placer and legalization refuses the taps and spares under
# them, then spares and scan chains
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "channel tops: $removed density limits removed"
source [file join [file dirname [info script]] .. scripts post_global_place.tcl]
