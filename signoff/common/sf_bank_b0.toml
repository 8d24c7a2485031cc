# Bank partition, revision B0: the parts of its sign-off that both speed grades share

# signoff run signoff/sf_bank_b0*.toml -D b0=FOLDER reads a B0 build elsewhere
[vars]
a0 = "build"
b0 = "build/b0"

[files]
synth = "$b0/sf_bank/synth.v"
def = "$b0/sf_bank/final.def"
gds = "$b0/sf_bank/final.gds"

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
names = ["spare_out[1]"]
reason = "reserved for a later respin and tied low; spare_out[0] carries the saturation flag"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "reserved for a later respin; no logic of B0 reads it"

# Everything but the metal above M1 stays as the routed A0 bank has it.
[frozen]
start = "$a0/sf_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1"]

# The change only rewires spares. Its gates are counted against the limit of
# a change by make b0-gates.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
