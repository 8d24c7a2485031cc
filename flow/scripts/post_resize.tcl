# Setup repair at placement
# The decision logic of cycle 5 leaves the placer's own timing mode some tens
# of ps short, so setup is repaired here, before legalization. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
report_tns
report_wns
