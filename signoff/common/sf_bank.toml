# Bank partition: the parts of its sign-off that both speed grades share

[files]
synth = "build/sf_bank/synth.v"
def = "build/sf_bank/final.def"
gds = "build/sf_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/sf_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

# The bench is the top's, whose victim store uses the register file.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched by the flow after the first global placement"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "reserved for the metal-only respin, which drives the saturation flag on spare_out[0]; tied low in A0"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "reserved for the metal-only respin; no logic of A0 reads it"
