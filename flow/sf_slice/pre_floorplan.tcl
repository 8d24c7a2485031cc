# Before the floorplan step: the respin hooks survive its dead-logic removal
source [file join [file dirname [info script]] respin_hooks.tcl]
respin_hooks_hold
