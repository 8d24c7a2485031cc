# DEF of a saved stage, for the early sign-off run
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
write_def $::env(STAGE_DEF)
