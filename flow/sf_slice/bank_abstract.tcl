# Placeholder abstract of the bank partition, until its own flow writes views
# tclsh bank_abstract.tcl PORTS.json WIDTH HEIGHT OUT.lef OUT.lib
#
# The outline is the bank floorplan's. Every signal pin is on M5 along the
# south edge, which faces the spine when the bank is placed R0. Supply pins
# are M6 straps over the whole width, as the bank's grid leaves them, and M1
# to M6 are blocked elsewhere. The timing view gives each port the bank's own
# share of a crossing, 400 ps of the 1111 ps period, so the top is held to
# the outside share.

package require json

lassign $argv ports_file width height lef_file lib_file

set channel [open $ports_file]
set ports [dict get [json::json2dict [read $channel]] modules sf_bank ports]
close $channel

set bank_share 400
set pin_width 0.024
set pin_depth 0.240
set pin_pitch 0.048
set strap_width 0.288
set strap_pitch 5.4
set strap_offset 0.513
set strap_gap 0.096

proc um {value} {
  format %.3f $value
}

# port bits in declaration order, clock first
set bits {}
dict for {name port} $ports {
  set width_bits [llength [dict get $port bits]]
  set direction [dict get $port direction]
  if {$width_bits == 1} {
    lappend bits [list $name $direction]
  } else {
    for {set bit 0} {$bit < $width_bits} {incr bit} {
      lappend bits [list "$name\[$bit\]" $direction]
    }
  }
}

# LEF
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO sf_bank\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN sf_bank 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;"

set tracks [expr {int(floor(($width - 2.0) / $pin_pitch))}]
set step [expr {max(1, $tracks / [llength $bits])}]
set first [expr {1.0 + ($tracks - $step * ([llength $bits] - 1)) / 2 * $pin_pitch}]
set index 0
foreach bit $bits {
  lassign $bit name direction
  set x [expr {$first + $index * $step * $pin_pitch}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$name eq "clk_core" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT\n      LAYER M5 ;\n        RECT [um [expr {$x - $pin_width / 2}]] 0.000 [um [expr {$x + $pin_width / 2}]] [um $pin_depth] ;\n    END\n  END $name"
  incr index
}

set straps {}
for {set y $strap_offset} {$y + 2 * $strap_width + $strap_gap < $height} {set y [expr {$y + $strap_pitch}]} {
  lappend straps $y
}
foreach {supply use shift} [list VDD POWER 0.0 VSS GROUND [expr {$strap_width + $strap_gap}]] {
  puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach y $straps {
    set bottom [expr {$y + $shift}]
    puts $lef "        RECT 0.000 [um $bottom] [um $width] [um [expr {$bottom + $strap_width}]] ;"
  }
  puts $lef "    END\n  END $supply"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [um $width] [um $height] ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 [um [expr {$pin_depth + 0.1}]] [um $width] [um $height] ;"
puts $lef "    LAYER M6 ;"
set bottom 0.0
foreach y $straps {
  set top [expr {$y - $strap_gap / 2}]
  if {$top > $bottom} {
    puts $lef "      RECT 0.000 [um $bottom] [um $width] [um $top] ;"
  }
  set bottom [expr {$y + 2 * $strap_width + $strap_gap + $strap_gap / 2}]
}
puts $lef "      RECT 0.000 [um $bottom] [um $width] [um $height] ;"
puts $lef "  END\nEND sf_bank\n\nEND LIBRARY"
close $lef

# Liberty
set lib [open $lib_file w]
puts $lib "library (sf_bank_placeholder) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  operating_conditions (slow) {
    process : 1;
    voltage : 0.63;
    temperature : 100;
  }
  default_operating_conditions : slow;"

dict for {name port} $ports {
  set width_bits [llength [dict get $port bits]]
  if {$width_bits > 1} {
    set types($width_bits) 1
  }
}
foreach width_bits [lsort -integer [array names types]] {
  puts $lib "  type (bus$width_bits) {
    base_type : array;
    data_type : bit;
    bit_width : $width_bits;
    bit_from : [expr {$width_bits - 1}];
    bit_to : 0;
    downto : true;
  }"
}

puts $lib "  cell (sf_bank) {
    area : [um [expr {$width * $height}]];
    dont_touch : true;
    dont_use : true;
    interface_timing : true;"

proc arcs {direction share} {
  if {$direction eq "input"} {
    return "        capacitance : 1.0;
        timing () {
          related_pin : \"clk_core\";
          timing_type : setup_rising;
          rise_constraint (scalar) { values (\"$share\"); }
          fall_constraint (scalar) { values (\"$share\"); }
        }
        timing () {
          related_pin : \"clk_core\";
          timing_type : hold_rising;
          rise_constraint (scalar) { values (\"0\"); }
          fall_constraint (scalar) { values (\"0\"); }
        }"
  }
  return "        max_capacitance : 40.0;
        timing () {
          related_pin : \"clk_core\";
          timing_type : rising_edge;
          cell_rise (scalar) { values (\"$share\"); }
          cell_fall (scalar) { values (\"$share\"); }
          rise_transition (scalar) { values (\"30\"); }
          fall_transition (scalar) { values (\"30\"); }
        }"
}

dict for {name port} $ports {
  set width_bits [llength [dict get $port bits]]
  set direction [dict get $port direction]
  if {$name eq "clk_core"} {
    puts $lib "    pin (clk_core) {\n      direction : input;\n      clock : true;\n      capacitance : 2.0;\n    }"
  } elseif {$width_bits == 1} {
    puts $lib "    pin ($name) {\n      direction : $direction;\n[arcs $direction $bank_share]\n    }"
  } else {
    puts $lib "    bus ($name) {\n      bus_type : bus$width_bits;\n      direction : $direction;\n      pin ($name\[[expr {$width_bits - 1}]:0\]) {\n[arcs $direction $bank_share]\n      }\n    }"
  }
}
puts $lib "  }\n}"
close $lib
puts "bank placeholder: [llength $bits] signal pins, [llength $straps] strap pairs, [um $width] x [um $height] um"
