# Thin cells at the top of the pin channels
# The logic that joins the channels (the OR of the selected words, the count
# and presence selects) settles at the channel tops, level with the arrays'
# write and control pins, and its wires cross between the channels on M6,
# the only horizontal layer above the arrays. Over the top 25 um of each
# channel M6 was full while it was nearly empty 40 um lower. A density limit
# there moves that logic down, where the crossings find free M6 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_height [expr {round($::env(BANK_CHANNEL_TOP_HEIGHT) * $dbu)}]

set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend arrays [$inst getBBox]
  }
}
set arrays [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $arrays]

set channels 0
foreach west [lrange $arrays 0 end-1] east [lrange $arrays 1 end] {
  if {[$east xMin] - [$west xMax] < 2 * $dbu} {
    continue
  }
  set x0 [expr {double([$west xMax]) / $dbu}]
  set x1 [expr {double([$east xMin]) / $dbu}]
  set y1 [expr {double(min([$west yMax], [$east yMax])) / $dbu}]
  set y0 [expr {$y1 - double($top_height) / $dbu}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(BANK_CHANNEL_TOP_DENSITY)
  incr channels
}
puts "channel tops: $channels channels, top $::env(BANK_CHANNEL_TOP_HEIGHT) um at most $::env(BANK_CHANNEL_TOP_DENSITY)% full"
