# Bump sites on the M9 mesh, as feed points for the sign-off drop analysis
# The sites stand on a square grid of BUMP_PITCH centred on the die, with VDD
# and VSS alternating as on a checkerboard. Each site is a pad of BUMP_SIZE,
# and its feed points lie on the M9 straps of its own net under the pad,
# every BUMP_STEP along them. Writes the [power] table for sign-off.
foreach lef $::env(BUMP_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {$::env(BUMP_PITCH) * $dbu}]
set half [expr {$::env(BUMP_SIZE) * $dbu / 2}]
set step [expr {$::env(BUMP_STEP) * $dbu}]

# M9 straps of each net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set columns [expr {int([$die dx] / $pitch)}]
set rows [expr {int([$die dy] / $pitch)}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set points(VDD) {}
set points(VSS) {}
set sites(VDD) 0
set sites(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set cx [expr {$x0 + $column * $pitch}]
    set cy [expr {$y0 + $row * $pitch}]
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      if {$x < $cx - $half || $x > $cx + $half} {
        continue
      }
      for {set y [expr {$cy - $half + $step / 2}]} {$y < $cy + $half} {set y [expr {$y + $step}]} {
        if {$y >= $y1 && $y <= $y2} {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          incr found
        }
      }
    }
    if {!$found} {
      utl::error FLW 40 "bump site at ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) has no $net_name strap under it"
    }
    incr sites($net_name)
  }
}

set out [open $::env(BUMP_OUT) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $out
foreach net_name {VDD VSS} {
  puts "bumps $net_name: $sites($net_name) sites, [llength $points($net_name)] points"
}
puts [format "bumps: %d x %d sites at %.0f um pitch, %.0f um pads" $columns $rows $::env(BUMP_PITCH) $::env(BUMP_SIZE)]
