# Views of the routed block for the top: one corner's Liberty, and the LEF
# The session loads one corner only, because with several loaded every view
# takes the slow corner's clock-to-output. The constraints have no driving
# cells, which the timing model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The top's own tree drives the clock port, so no source latency is kept.
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max
write_timing_model -scene $view_corner $out/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
