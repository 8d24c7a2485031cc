# Cut points of the notice hold (change 1) in the routed A0 top, found by
# their values over random states against a reference synthesis that keeps
# the in-flight table's RTL nets by name. With ECO_SIGNATURE_NETLIST set, the
# script writes that reference's values instead.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] net_signatures.tcl]

if {[info exists ::env(ECO_SIGNATURE_NETLIST)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ECO_SIGNATURE_NETLIST)
  link_design sf_slice
  signature_write [signature_nets [ord::get_db_block]] $::env(ECO_SIGNATURES)
  exit
}

read_db $::env(ECO_START_DB)
set values [signature_nets [ord::get_db_block]]
set index [signature_index $values]
set reference [signature_read $::env(ECO_SIGNATURES)]
set mask $::signature_mask

# nets of A0 with the value, or with its complement
proc cut_find {value} {
  global index mask
  set found {}
  if {[dict exists $index $value]} {
    lappend found {*}[dict get $index $value]
  }
  set inverse [expr {~$value & $mask}]
  if {[dict exists $index $inverse]} {
    lappend found {*}[lmap net [dict get $index $inverse] {string cat ~ $net}]
  }
  return $found
}

proc cut_report {label value} {
  set found [cut_find $value]
  puts [format "cut %-28s %s" $label [expr {[llength $found] ? [lrange $found 0 3] : "none"}]]
  return [llength $found]
}

# the search of every entry against the notice head
set matches {}
set match_found 0
for {set entry 0} {$entry < 16} {incr entry} {
  set value [dict get $reference "u_inflight.ntc_match\[$entry\]"]
  lappend matches $value
  if {[cut_report "ntc_match\[$entry\]" $value]} {
    incr match_found
  }
}
puts "cut summary: ntc_match found for $match_found of 16 entries"
cut_report ntc_any_match [dict get $reference u_inflight.ntc_any_match]

# nets that are the OR of two or more search results, which the notice's
# wait could take in place of its own gates
set partial 0
dict for {net value} $values {
  set covered 0
  set members {}
  for {set entry 0} {$entry < 16} {incr entry} {
    set match [lindex $matches $entry]
    if {$match != 0 && ($match & ~$value & $mask) == 0} {
      set covered [expr {$covered | $match}]
      lappend members $entry
    }
  }
  if {[llength $members] >= 2 && $covered == $value} {
    puts "cut OR of ntc_match $members: $net"
    incr partial
  }
}
puts "cut summary: $partial nets are ORs of two or more search results"

foreach name {take_ntc take_req take_wait ntc_wait req_wait wait_dep_take wait_pend_take} {
  cut_report $name [dict get $reference u_inflight.$name]
}
for {set entry 0} {$entry < 16} {incr entry} {
  cut_report "req_match\[$entry\]" [dict get $reference "u_inflight.req_match\[$entry\]"]
  cut_report "dep_source\[$entry\]" [dict get $reference "u_inflight.dep_source\[$entry\]"]
}
