# After global placement: spare groups, then the scan chains through them
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# supplies of the chains' port buffers
global_connect

# timing with the chains in
estimate_parasitics -placement
report_tns
report_wns
