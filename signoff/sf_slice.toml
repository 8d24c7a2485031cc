# Slice top-level sign-off, 900 MHz grade
include = ["signoff/sf_slice.limits.toml", "signoff/common/sf_slice.toml", "signoff/common/sf_slice_power.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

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
report = "build/signoff/sf_bank/report.json"
