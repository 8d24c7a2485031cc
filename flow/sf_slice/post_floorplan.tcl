# After the floorplan step's dead-logic removal: the respin hooks' drivers
# are free for sizing again, the OR of the search results is rebuilt as a
# fast tree, and the nets that the respin rewires are held, then scan flops
# take the place of plain ones
source [file join [file dirname [info script]] respin_hooks.tcl]
respin_hooks_release
respin_any_match_tree
respin_hooks_freeze
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
