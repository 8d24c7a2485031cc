# After global placement: the regions have done their work, so they are
# removed before spare groups and repair add cells that belong to none of
# them, since legalization would otherwise push those cells out of the
# regions. Then the spare groups, and the scan chains through them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
