# After the floorplan step: the respin hook's driver is free for sizing and
# its net is held, then scan flops take the place of plain ones
source [file join [file dirname [info script]] respin_hooks.tcl]
bank_hook_release
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
