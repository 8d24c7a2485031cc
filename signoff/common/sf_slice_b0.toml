# Slice top level, revision B0: the parts of its sign-off that both speed grades share

# signoff run signoff/sf_slice_b0*.toml -D b0=FOLDER reads a B0 build elsewhere
[vars]
a0 = "build"
b0 = "build/b0"

[files]
synth = "$b0/sf_slice/synth.v"
def = "$b0/sf_slice/final.def"
gds = "$b0/sf_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/sf_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched by the flow after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized into both clock domains"

# Address bits 5:0 (within the line), 14:9 (the slice number, given by
# ring_node_id) and the reserved bits 63:48 of both west payloads.
[[allow]]
what = "unread_input"
names = ["west_req_flit[0]", "west_req_flit[1]", "west_req_flit[2]", "west_req_flit[3]", "west_req_flit[4]", "west_req_flit[5]", "west_req_flit[9]", "west_req_flit[10]", "west_req_flit[11]", "west_req_flit[12]", "west_req_flit[13]", "west_req_flit[14]", "west_req_flit[48]", "west_req_flit[49]", "west_req_flit[50]", "west_req_flit[51]", "west_req_flit[52]", "west_req_flit[53]", "west_req_flit[54]", "west_req_flit[55]", "west_req_flit[56]", "west_req_flit[57]", "west_req_flit[58]", "west_req_flit[59]", "west_req_flit[60]", "west_req_flit[61]", "west_req_flit[62]", "west_req_flit[63]", "west_ntc_flit[0]", "west_ntc_flit[1]", "west_ntc_flit[2]", "west_ntc_flit[3]", "west_ntc_flit[4]", "west_ntc_flit[5]", "west_ntc_flit[9]", "west_ntc_flit[10]", "west_ntc_flit[11]", "west_ntc_flit[12]", "west_ntc_flit[13]", "west_ntc_flit[14]", "west_ntc_flit[48]", "west_ntc_flit[49]", "west_ntc_flit[50]", "west_ntc_flit[51]", "west_ntc_flit[52]", "west_ntc_flit[53]", "west_ntc_flit[54]", "west_ntc_flit[55]", "west_ntc_flit[56]", "west_ntc_flit[57]", "west_ntc_flit[58]", "west_ntc_flit[59]", "west_ntc_flit[60]", "west_ntc_flit[61]", "west_ntc_flit[62]", "west_ntc_flit[63]"]
reason = "payload bits that the slice interface leaves unread: the byte within the line, the slice number and the reserved field"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack", "u_ring.access_request"]
reason = "four-phase request and acknowledge levels between clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data"]
to = ["u_ring.response_data"]
reason = "read data held while the acknowledge is up, captured in the ring domain under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_data", "u_ring.request_address", "u_ring.request_write"]
reason = "write data, address and direction held while the request is up, used in the core domain under the synchronized request"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "a strap that is stable while either reset is deasserted"

# Everything but the metal above M1 stays as the routed A0 top has it.
[frozen]
start = "$a0/sf_slice/final.def"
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
