# Before the floorplan step: the respin hook survives its dead-logic removal
source [file join [file dirname [info script]] respin_hooks.tcl]
bank_hook_hold
