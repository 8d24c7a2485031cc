# Slice top-level sign-off, 1 GHz grade
include = ["signoff/sf_slice_1ghz.limits.toml", "signoff/common/sf_slice.toml", "signoff/common/sf_slice_power.toml"]
# written by make grade-designs (designs/grade.py): design.json at 1.0 ns
design = "build/designs/sf_slice_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Port entries beside the locked ones: the first entry that matches binds,
# so these add the modes that the locked entries leave out.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "east_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/views/sf_bank.lef"
gds = "build/sf_bank/final.gds"
lib = { slow = "build/sf_bank/views/sf_bank_slow.lib", typical = "build/sf_bank/views/sf_bank_typical.lib", fast = "build/sf_bank/views/sf_bank_fast.lib" }
report = "build/signoff/sf_bank_1ghz/report.json"
