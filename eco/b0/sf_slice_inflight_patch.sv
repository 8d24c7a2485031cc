// Dependence vector of revision B0 in the in-flight table
// A taken notice now loads the search results against its own head as a
// taken request loads those against its head, so each bit is a two-way
// choice on take_req. take_req_inverted is A0's own complement of take_req.
// The notice's wait and the wait flags need no gate: their loads move to A0's
// kept nets ntc_any_match and take_wait, and to a tie cell.
module sf_slice_inflight_patch (
  input  logic [15:0] req_match,
  input  logic [15:0] ntc_match,
  input  logic        take_req,
  input  logic        take_req_inverted,
  output logic [15:0] dep_source
);

  assign dep_source = (req_match & {16{take_req}}) | (ntc_match & {16{take_req_inverted}});

endmodule
