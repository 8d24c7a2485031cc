# Slice top level, revision B0: the metal-only change on the routed A0 top
include = "signoff/sf_slice.limits.toml"
name = "sf_slice_b0"
# written by make b0-sources (eco/eco.mk): design.json with the patched copies
design = "$b0/sf_slice.json"

# signoff run signoff/sf_slice_b0.toml -D b0=FOLDER reads a B0 build elsewhere
[vars]
a0 = "build"
b0 = "build/b0"

[files]
synth = "$b0/sf_slice/synth.v"
def = "$b0/sf_slice/final.def"
gds = "$b0/sf_slice/final.gds"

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
lef = "$b0/sf_bank/views/sf_bank.lef"
gds = "$b0/sf_bank/final.gds"
lib = { slow = "$b0/sf_bank/views/sf_bank_slow.lib", typical = "$b0/sf_bank/views/sf_bank_typical.lib", fast = "$b0/sf_bank/views/sf_bank_fast.lib" }
report = "$b0/signoff/sf_bank_b0/report.json"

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

# Bump sites as in the A0 sign-off configuration, whose layout B0 keeps:
# 16 um pads on a 50 um checkerboard, each rail's pads 100 um apart, points
# on the M9 straps under each pad (make slice-power-sources).
[power]
sources.VDD = [["M9", 30.680, 22.250], ["M9", 30.680, 26.250], ["M9", 30.680, 30.250], ["M9", 30.680, 34.250], ["M9", 138.680, 22.250], ["M9", 138.680, 26.250], ["M9", 138.680, 30.250], ["M9", 138.680, 34.250], ["M9", 126.680, 22.250], ["M9", 126.680, 26.250], ["M9", 126.680, 30.250], ["M9", 126.680, 34.250], ["M9", 234.680, 22.250], ["M9", 234.680, 26.250], ["M9", 234.680, 30.250], ["M9", 234.680, 34.250], ["M9", 330.680, 22.250], ["M9", 330.680, 26.250], ["M9", 330.680, 30.250], ["M9", 330.680, 34.250], ["M9", 438.680, 22.250], ["M9", 438.680, 26.250], ["M9", 438.680, 30.250], ["M9", 438.680, 34.250], ["M9", 426.680, 22.250], ["M9", 426.680, 26.250], ["M9", 426.680, 30.250], ["M9", 426.680, 34.250], ["M9", 78.680, 72.250], ["M9", 78.680, 76.250], ["M9", 78.680, 80.250], ["M9", 78.680, 84.250], ["M9", 186.680, 72.250], ["M9", 186.680, 76.250], ["M9", 186.680, 80.250], ["M9", 186.680, 84.250], ["M9", 174.680, 72.250], ["M9", 174.680, 76.250], ["M9", 174.680, 80.250], ["M9", 174.680, 84.250], ["M9", 282.680, 72.250], ["M9", 282.680, 76.250], ["M9", 282.680, 80.250], ["M9", 282.680, 84.250], ["M9", 378.680, 72.250], ["M9", 378.680, 76.250], ["M9", 378.680, 80.250], ["M9", 378.680, 84.250], ["M9", 486.680, 72.250], ["M9", 486.680, 76.250], ["M9", 486.680, 80.250], ["M9", 486.680, 84.250], ["M9", 474.680, 72.250], ["M9", 474.680, 76.250], ["M9", 474.680, 80.250], ["M9", 474.680, 84.250], ["M9", 30.680, 122.250], ["M9", 30.680, 126.250], ["M9", 30.680, 130.250], ["M9", 30.680, 134.250], ["M9", 138.680, 122.250], ["M9", 138.680, 126.250], ["M9", 138.680, 130.250], ["M9", 138.680, 134.250], ["M9", 126.680, 122.250], ["M9", 126.680, 126.250], ["M9", 126.680, 130.250], ["M9", 126.680, 134.250], ["M9", 234.680, 122.250], ["M9", 234.680, 126.250], ["M9", 234.680, 130.250], ["M9", 234.680, 134.250], ["M9", 330.680, 122.250], ["M9", 330.680, 126.250], ["M9", 330.680, 130.250], ["M9", 330.680, 134.250], ["M9", 438.680, 122.250], ["M9", 438.680, 126.250], ["M9", 438.680, 130.250], ["M9", 438.680, 134.250], ["M9", 426.680, 122.250], ["M9", 426.680, 126.250], ["M9", 426.680, 130.250], ["M9", 426.680, 134.250], ["M9", 78.680, 172.250], ["M9", 78.680, 176.250], ["M9", 78.680, 180.250], ["M9", 78.680, 184.250], ["M9", 186.680, 172.250], ["M9", 186.680, 176.250], ["M9", 186.680, 180.250], ["M9", 186.680, 184.250], ["M9", 174.680, 172.250], ["M9", 174.680, 176.250], ["M9", 174.680, 180.250], ["M9", 174.680, 184.250], ["M9", 282.680, 172.250], ["M9", 282.680, 176.250], ["M9", 282.680, 180.250], ["M9", 282.680, 184.250], ["M9", 378.680, 172.250], ["M9", 378.680, 176.250], ["M9", 378.680, 180.250], ["M9", 378.680, 184.250], ["M9", 486.680, 172.250], ["M9", 486.680, 176.250], ["M9", 486.680, 180.250], ["M9", 486.680, 184.250], ["M9", 474.680, 172.250], ["M9", 474.680, 176.250], ["M9", 474.680, 180.250], ["M9", 474.680, 184.250], ["M9", 30.680, 222.250], ["M9", 30.680, 226.250], ["M9", 30.680, 230.250], ["M9", 30.680, 234.250], ["M9", 138.680, 222.250], ["M9", 138.680, 226.250], ["M9", 138.680, 230.250], ["M9", 138.680, 234.250], ["M9", 126.680, 222.250], ["M9", 126.680, 226.250], ["M9", 126.680, 230.250], ["M9", 126.680, 234.250], ["M9", 234.680, 222.250], ["M9", 234.680, 226.250], ["M9", 234.680, 230.250], ["M9", 234.680, 234.250], ["M9", 330.680, 222.250], ["M9", 330.680, 226.250], ["M9", 330.680, 230.250], ["M9", 330.680, 234.250], ["M9", 438.680, 222.250], ["M9", 438.680, 226.250], ["M9", 438.680, 230.250], ["M9", 438.680, 234.250], ["M9", 426.680, 222.250], ["M9", 426.680, 226.250], ["M9", 426.680, 230.250], ["M9", 426.680, 234.250]]
sources.VSS = [["M9", 88.080, 22.250], ["M9", 88.080, 26.250], ["M9", 88.080, 30.250], ["M9", 88.080, 34.250], ["M9", 76.080, 22.250], ["M9", 76.080, 26.250], ["M9", 76.080, 30.250], ["M9", 76.080, 34.250], ["M9", 184.080, 22.250], ["M9", 184.080, 26.250], ["M9", 184.080, 30.250], ["M9", 184.080, 34.250], ["M9", 280.080, 22.250], ["M9", 280.080, 26.250], ["M9", 280.080, 30.250], ["M9", 280.080, 34.250], ["M9", 388.080, 22.250], ["M9", 388.080, 26.250], ["M9", 388.080, 30.250], ["M9", 388.080, 34.250], ["M9", 376.080, 22.250], ["M9", 376.080, 26.250], ["M9", 376.080, 30.250], ["M9", 376.080, 34.250], ["M9", 484.080, 22.250], ["M9", 484.080, 26.250], ["M9", 484.080, 30.250], ["M9", 484.080, 34.250], ["M9", 28.080, 72.250], ["M9", 28.080, 76.250], ["M9", 28.080, 80.250], ["M9", 28.080, 84.250], ["M9", 136.080, 72.250], ["M9", 136.080, 76.250], ["M9", 136.080, 80.250], ["M9", 136.080, 84.250], ["M9", 124.080, 72.250], ["M9", 124.080, 76.250], ["M9", 124.080, 80.250], ["M9", 124.080, 84.250], ["M9", 232.080, 72.250], ["M9", 232.080, 76.250], ["M9", 232.080, 80.250], ["M9", 232.080, 84.250], ["M9", 328.080, 72.250], ["M9", 328.080, 76.250], ["M9", 328.080, 80.250], ["M9", 328.080, 84.250], ["M9", 436.080, 72.250], ["M9", 436.080, 76.250], ["M9", 436.080, 80.250], ["M9", 436.080, 84.250], ["M9", 424.080, 72.250], ["M9", 424.080, 76.250], ["M9", 424.080, 80.250], ["M9", 424.080, 84.250], ["M9", 88.080, 122.250], ["M9", 88.080, 126.250], ["M9", 88.080, 130.250], ["M9", 88.080, 134.250], ["M9", 76.080, 122.250], ["M9", 76.080, 126.250], ["M9", 76.080, 130.250], ["M9", 76.080, 134.250], ["M9", 184.080, 122.250], ["M9", 184.080, 126.250], ["M9", 184.080, 130.250], ["M9", 184.080, 134.250], ["M9", 280.080, 122.250], ["M9", 280.080, 126.250], ["M9", 280.080, 130.250], ["M9", 280.080, 134.250], ["M9", 388.080, 122.250], ["M9", 388.080, 126.250], ["M9", 388.080, 130.250], ["M9", 388.080, 134.250], ["M9", 376.080, 122.250], ["M9", 376.080, 126.250], ["M9", 376.080, 130.250], ["M9", 376.080, 134.250], ["M9", 484.080, 122.250], ["M9", 484.080, 126.250], ["M9", 484.080, 130.250], ["M9", 484.080, 134.250], ["M9", 28.080, 172.250], ["M9", 28.080, 176.250], ["M9", 28.080, 180.250], ["M9", 28.080, 184.250], ["M9", 136.080, 172.250], ["M9", 136.080, 176.250], ["M9", 136.080, 180.250], ["M9", 136.080, 184.250], ["M9", 124.080, 172.250], ["M9", 124.080, 176.250], ["M9", 124.080, 180.250], ["M9", 124.080, 184.250], ["M9", 232.080, 172.250], ["M9", 232.080, 176.250], ["M9", 232.080, 180.250], ["M9", 232.080, 184.250], ["M9", 328.080, 172.250], ["M9", 328.080, 176.250], ["M9", 328.080, 180.250], ["M9", 328.080, 184.250], ["M9", 436.080, 172.250], ["M9", 436.080, 176.250], ["M9", 436.080, 180.250], ["M9", 436.080, 184.250], ["M9", 424.080, 172.250], ["M9", 424.080, 176.250], ["M9", 424.080, 180.250], ["M9", 424.080, 184.250], ["M9", 88.080, 222.250], ["M9", 88.080, 226.250], ["M9", 88.080, 230.250], ["M9", 88.080, 234.250], ["M9", 76.080, 222.250], ["M9", 76.080, 226.250], ["M9", 76.080, 230.250], ["M9", 76.080, 234.250], ["M9", 184.080, 222.250], ["M9", 184.080, 226.250], ["M9", 184.080, 230.250], ["M9", 184.080, 234.250], ["M9", 280.080, 222.250], ["M9", 280.080, 226.250], ["M9", 280.080, 230.250], ["M9", 280.080, 234.250], ["M9", 388.080, 222.250], ["M9", 388.080, 226.250], ["M9", 388.080, 230.250], ["M9", 388.080, 234.250], ["M9", 376.080, 222.250], ["M9", 376.080, 226.250], ["M9", 376.080, 230.250], ["M9", 376.080, 234.250], ["M9", 484.080, 222.250], ["M9", 484.080, 226.250], ["M9", 484.080, 230.250], ["M9", 484.080, 234.250]]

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
