# Parasitics and Liberty view of one level at one corner, for hand-off
# The session loads this corner's libraries only. With several corners
# loaded, every view takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)

# parasitics
# The platform's extraction rules hold one model, so the wires come out the
# same at every corner and the corners differ in their cells only.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)

# timing view
# The constraints have no driving cells, which the model would otherwise
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The level above drives the clock port from its own tree, so no source
# latency is kept.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

# session figures
# Without driving cells an input port switches with an ideal edge, so its
# hold paths read a few ps short of any real driver's. The figures are taken
# with the level's own constraints, drivers included.
read_sdc $::env(HANDOFF_LEVEL_SDC)
puts "corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
