# CI checks on the globally placed level, in one mode (CI_MODE)
# Constraints are read from the committed SDC, so that a pattern which
# matches nothing shows as a warning in this log (the make rule looks for it).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

if {$::env(CI_MODE) ne "flow"} {
  set ::SIGNOFF_MODE $::env(CI_MODE)
}
read_sdc $::env(DESIGN_SDC)

set block [ord::get_db_block]
set failures {}

# constraints
set report $::env(FLOW_OUT)/check_setup_$::env(CI_MODE).txt
check_setup -verbose > $report
if {[file size $report] > 0} {
  lappend failures "check_setup in $::env(CI_MODE) mode (see $report)"
}

# arrays: fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend arrays $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  foreach other $arrays {
    set two [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$two xMin] && [$box xMin] < [$two xMax] && [$box yMax] > [$two yMin] && [$box yMin] < [$two yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies: every cell's supply pins on a net, and each grid joined (cells
# are not yet on their rows, so the grid is checked as at the floorplan)
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "ci checks: FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "ci checks: pass ($::env(CI_MODE) mode, [llength $arrays] arrays)"
