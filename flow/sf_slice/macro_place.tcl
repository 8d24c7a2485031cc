# Banks, victim store and the top's regions
# The banks stand in two rows around the spine. The upper row is R0 (arrays
# north, strip and pins south), the lower row MX (pins north), so every bank
# pin faces the spine. Between the two banks of a row lies a plain channel.
# The victim store SRAMs stand in the east region on either side of the
# spine's axis, pins facing west toward the sequencer.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::row_height [$site getHeight]
set ::site_width [$site getWidth]
set row_height $::row_height

proc microns {value} {
  expr {double($value) / $::dbu}
}
proc on_sites {value} {
  expr {int($value / $::site_width) * $::site_width}
}
proc on_rows {value} {
  expr {int($value / $::row_height) * $::row_height}
}

set bank_master [[$block findInst u_bank0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [on_sites [expr {round($::env(SLICE_CHANNEL) * $dbu)}]]
set north [on_rows [expr {round($::env(SLICE_NORTH) * $dbu)}]]

# bank columns centred west to east, rows below the north strip and on the
# core's south edge
set banks_width [expr {2 * $bank_width + $channel}]
set west_x [expr {[$core xMin] + [on_sites [expr {([$core dx] - $banks_width) / 2}]]}]
set east_x [expr {$west_x + $bank_width + $channel}]
set upper_y [expr {[$core yMin] + [on_rows [expr {[$core dy] - $north - $bank_height}]]}]
set lower_y [$core yMin]

foreach {name x y orient} [list \
    u_bank0 $west_x $upper_y R0 \
    u_bank1 $east_x $upper_y R0 \
    u_bank2 $west_x $lower_y MX \
    u_bank3 $east_x $lower_y MX] {
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

set spine_bottom [expr {$lower_y + $bank_height}]
set spine_top $upper_y
set banks_east [expr {$east_x + $bank_width}]
puts [format "macro placement: banks %.2f x %.2f um, channel %.2f um, spine %.2f um, west %.2f um, east %.2f um, north %.2f um" \
  [microns $bank_width] [microns $bank_height] [microns $channel] [microns [expr {$spine_top - $spine_bottom}]] \
  [microns [expr {$west_x - [$core xMin]}]] [microns [expr {[$core xMax] - $banks_east}]] \
  [microns [expr {[$core yMax] - $upper_y - $bank_height}]]]

# victim store: a third of the way into the east region, stacked about the
# spine's axis
set store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend store [$inst getName]
  }
}
set store [lsort -dictionary $store]
set axis [expr {($spine_bottom + $spine_top) / 2}]
set store_x [expr {$banks_east + [on_sites [expr {([$core xMax] - $banks_east) / 3}]]}]
set gap [expr {2 * $row_height}]
foreach name $store y [list [expr {$axis + $gap / 2}] [expr {$axis - $gap / 2}]] side {above below} {
  set master [[$block findInst $name] getMaster]
  if {$side eq "below"} {
    set y [expr {$y - [$master getHeight]}]
  }
  set y [expr {[$core yMin] + [on_rows [expr {$y - [$core yMin]}]]}]
  place_macro -macro_name $name -location [list [microns $store_x] [microns $y]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# plain channels between the banks of a row: no rows, no cells
foreach y [list $lower_y $upper_y] {
  odb::dbBlockage_create $block [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]
}

# regions
# The west region holds ingress, in-flight table and dispatch, and the north
# strip the ring block, the core registers and the reset synchronizers. The
# sequencer and egress stay free, so that their capture registers settle in
# the spine beside the banks and the rest in the east region.
proc fence {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}
# The west region is a band about the spine's axis, as tall as the west pin
# stretch, so the one-cycle search of the in-flight table stays compact.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set west_half [expr {round($::env(SLICE_WEST_HEIGHT) * $dbu / 2)}]
fence $block west [list [$core xMin] [expr {$axis - $west_half}] [expr {$west_x - $halo}] [expr {$axis + $west_half}]] \
  {u_ingress.* u_inflight.* u_dispatch.*}
fence $block north [list [$core xMin] [expr {$upper_y + $bank_height + $halo}] [$core xMax] [$core yMax]] \
  {u_ring.* u_regs.* u_*_reset_*sync.*}
