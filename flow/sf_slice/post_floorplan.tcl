# After the floorplan step's dead-logic removal: the respin hooks are free
# for repair again, then scan flops take the place of plain ones
source [file join [file dirname [info script]] respin_hooks.tcl]
respin_hooks_release
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
