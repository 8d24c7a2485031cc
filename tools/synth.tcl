# Synthesis of one level: gatesyn tools/synth.tcl, settings from the environment (tools/tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
# LVT is read first so that it is the default flavour, and SLVT costs extra leakage so it is only
# taken on late paths. The macros' views come last, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# cells left to the flow
# Flops without a scan twin are barred, so every flop maps to DFFHQN and the flow can swap it for SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_checks -path_count 5 -fields {fanout cap slew}
report_cell_usage -flat
write_netlist -flat $out/$top.v
