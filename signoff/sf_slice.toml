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
