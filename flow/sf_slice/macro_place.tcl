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

# The pins of the banks and SRAMs are small squares, and the router reaches
# them only where a track of their layer runs through them. This gives the
# move, under one track pitch, that puts the macro's first signal pin on a
# track, across the direction of its layer.
proc track_move {master orient x y} {
  set block [ord::get_db_block]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set layer [$box getTechLayer]
  set tracks [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pin [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$orient in {MY R180}} {
      set pin [expr {[$master getWidth] - $pin}]
    }
    lassign [$tracks getGridPatternX 0] origin count step
    return [list [expr {($origin - $x - $pin) % $step}] 0]
  }
  set pin [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin [expr {[$master getHeight] - $pin}]
  }
  lassign [$tracks getGridPatternY 0] origin count step
  return [list 0 [expr {($origin - $y - $pin) % $step}]]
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

foreach {column row orient} {west_x upper_y R0 east_x upper_y R0 west_x lower_y MX east_x lower_y MX} {
  lassign [track_move $bank_master $orient [set $column] [set $row]] dx dy
  incr $column $dx
  incr $row $dy
}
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
  lassign [track_move $master R0 $store_x $y] dx dy
  set y [expr {$y + $dy}]
  place_macro -macro_name $name -location [list [microns $store_x] [microns $y]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# plain channels between the banks of a row: no rows, no cells
foreach y [list $lower_y $upper_y] {
  odb::dbBlockage_create $block [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]
}

# regions
# The west region holds ingress, in-flight table and dispatch, the north
# strip the ring block, the core registers and the reset synchronizers, and
# the east region the sequencer and the egress queue. The egress capture
# registers stay free, so that they settle in the spine beside their banks.
# Left free, the sequencer's staging queue and the egress queue had filled
# the east half of the spine and crowded its tracks.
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
        set ::region_of($inst) $group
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
fence $block east [list [expr {$banks_east + $halo}] [expr {$axis - $west_half}] [$core xMax] [expr {$axis + $west_half}]] \
  {u_binv.* u_egress.g_queue* u_egress.east_* u_egress.*credit* u_egress.count* u_egress.*_pointer* u_egress.peer_up* u_egress.u_*_out_gate.*}
fence $block north [list [$core xMin] [expr {$upper_y + $bank_height + $halo}] [$core xMax] [$core yMax]] \
  {u_ring.* u_regs.* u_*_reset_*sync.*}

# The flat netlist names only registers and instantiated cells by module,
# so the logic between them would float out of its region and take the
# spine's tracks. A cell of synthesis without a region joins one when more
# than half of its neighbours on small nets that have a place (a region, or
# a module's name) are in it. A few rounds take each region's cones of logic
# in from its registers, up to where other modules' registers begin.
set rounds 12
for {set round 0} {$round < $rounds} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[info exists ::region_of($inst)] || ![string match _* [$inst getName]]} {
      continue
    }
    set placed 0
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists ::region_of($neighbour)]} {
          dict incr votes $::region_of($neighbour)
          incr placed
        } elseif {![string match _* [$neighbour getName]]} {
          incr placed
        }
      }
    }
    dict for {group count} $votes {
      if {2 * $count > $placed} {
        lappend joined $inst $group
      }
    }
  }
  foreach {inst group} $joined {
    $group addInst $inst
    set ::region_of($inst) $group
  }
  puts "regions: round $round, [expr {[llength $joined] / 2}] cells joined"
}
