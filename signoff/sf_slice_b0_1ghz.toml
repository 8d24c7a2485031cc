# Slice top level, revision B0, 1 GHz grade
include = ["signoff/sf_slice_1ghz.limits.toml", "signoff/common/sf_slice_b0.toml", "signoff/common/sf_slice_power.toml"]
name = "sf_slice_b0_1ghz"
# written by make b0-sources (eco/eco.mk): the 1 GHz design file with the patched copies
design = "$b0/sf_slice_1ghz.json"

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
lef = "$b0/sf_bank/views/sf_bank.lef"
gds = "$b0/sf_bank/final.gds"
lib = { slow = "$b0/sf_bank/views/sf_bank_slow.lib", typical = "$b0/sf_bank/views/sf_bank_typical.lib", fast = "$b0/sf_bank/views/sf_bank_fast.lib" }
report = "$b0/signoff/sf_bank_b0_1ghz/report.json"
