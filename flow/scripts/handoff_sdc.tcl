# Constraints of one level in one mode as the routed layout resolves them,
# for hand-off
# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off helper finds on the extracted layout. The written file
# names that register and needs no helper. A second session reads the
# written file instead (no HANDOFF_MODE) and must time exactly alike.
define_corners slow fast
foreach lib $::env(HANDOFF_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

if {[info exists ::env(HANDOFF_MODE)]} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]

# The loads of the constraints are timed right only once the parasitics are
# read again.
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts "sdc clock $clock period [get_property [get_clocks $clock] period]"
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# the file, under a header that says what it is
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  set out $::env(HANDOFF_SDC_OUT)
  write_sdc -digits 4 $out.body
  set body [open $out.body]
  set file [open $out w]
  set grade [string map {mhz " MHz" ghz " GHz"} $::env(HANDOFF_GRADE)]
  puts $file "# [[ord::get_db_block] getName] in mode $::env(HANDOFF_MODE) at the $grade grade, in ps and fF"
  puts $file "# Written from $::env(HANDOFF_SDC_SOURCE) on the routed layout with its extracted"
  puts $file "# parasitics. Port delays count from the named register, the one nearest"
  puts $file "# the mean clock arrival at the slow and the fast corner. The reason for"
  puts $file "# each exception is written beside it in the source file."
  fcopy $body $file
  close $body
  close $file
  file delete $out.body
}
