# Bank partition sign-off, 1 GHz grade
include = ["signoff/sf_bank_1ghz.limits.toml", "signoff/common/sf_bank.toml"]
# written by make grade-designs (designs/grade.py): the bank's design file at 1.0 ns
design = "build/designs/sf_bank_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# scan ports first: the first entry that matches a port binds
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# port budgets of the partition at 1 GHz: the outside takes what the top
# spends on each crossing, 0.74 ns on the pending set and the victim's valid
# and tag, 0.62 ns elsewhere
[[timing.port]]
name = "pend_set*"
input_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vic_valid"
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vic_tag*"
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
