# Bank partition sign-off, 900 MHz grade
include = ["signoff/sf_bank.limits.toml", "signoff/common/sf_bank.toml"]
design = "designs/sf_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# scan ports first: the first entry that matches a port binds
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# port budgets of the partition: the outside takes 0.68 ns of each crossing
[[timing.port]]
name = "*"
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
