# Setup repair at placement, before the clock tree: sizing, buffering and Vt
# swaps on the ideal-clock paths, then legalization again. Hold waits for
# the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
