# Bank partition, 1 GHz grade: limits from the slice specification
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at eight ways and 52% utilization: eight 16.72 x 84 um tag arrays
# (11,236 um2) and about 3,300 um2 of placed cells at 52% come to about
# 17,600 um2 of core, 18,200 um2 of die with its margins.
[[goal]]
figure = "die_area_um2"
max = 19000
