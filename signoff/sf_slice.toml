# Slice top-level sign-off
include = "signoff/sf_slice.limits.toml"
design = "design.json"

[files]
synth = "build/sf_slice/synth.v"
def = "build/sf_slice/final.def"
gds = "build/sf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.sdc"]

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
name = "fakeram_256x128"
model = ["models/sf_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/views/sf_bank.lef"
gds = "build/sf_bank/final.gds"
lib = { slow = "build/sf_bank/views/sf_bank_slow.lib", typical = "build/sf_bank/views/sf_bank_typical.lib", fast = "build/sf_bank/views/sf_bank_fast.lib" }
report = "build/signoff/sf_bank/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched by the flow after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized into both clock domains"
