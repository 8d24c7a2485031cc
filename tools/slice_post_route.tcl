# Hold on extracted wires
# The tree's extracted wires come out up to 17 ps apart from their estimates,
# which left scan shift paths and ring inputs short of hold at the fast
# corner. They are repaired here on extracted parasitics, before the fill
# cells go in, and routed again.
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
