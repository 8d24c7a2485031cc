# Scan flops in place of plain ones
# The platform has no scan_replace, so each DFFHQN becomes the SDFH of the
# same drive and flavour under the same name. SI is left open for stitching,
# which follows the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# First stages of synchronizers stay plain, since a chain must not end on one.
set plain_pattern {}
if {[info exists ::env(SCAN_PLAIN_PATTERN)]} {
  set plain_pattern $::env(SCAN_PLAIN_PATTERN)
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {$plain_pattern ne {} && [string match $plain_pattern $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH"
