// Dependence vector and notice wait of revision B0 in the in-flight table
// A taken notice now loads the search results against its own head as a
// taken request loads those against its head, so each bit is a two-way
// choice on take_req. take_req_inverted is A0's own complement of take_req.
// Each bit of dep_source drives both inputs of A0's gate of that bit, which
// then buffers it to the bit's loads (the respin script checks that the gate
// is an AND2).
// The notice waits on any live entry of its region: A0's kept OR of the
// notice head's search results, through a spare buffer that takes the loads
// of A0's notice wait. The wait flags need no gate: their loads move to A0's
// kept net take_wait and to a tie cell.
module sf_slice_inflight_patch (
  input  logic [15:0] req_match,
  input  logic [15:0] ntc_match,
  input  logic        take_req,
  input  logic        take_req_inverted,
  input  logic        ntc_any_match,
  output logic [15:0] dep_source,
  output logic        ntc_wait
);

  // Each choice drives sixteen mux pins across the table, so it goes
  // through a spare buffer: A0's layout may leave either on a small gate
  // (an AOI22xp5 drove the complement in run r7, 0.53 ns of slew at SS).
  logic select_req;
  logic select_ntc;

  BUFx2_ASAP7_75t_L u_req_select (.A(take_req), .Y(select_req));
  BUFx2_ASAP7_75t_L u_ntc_select (.A(take_req_inverted), .Y(select_ntc));

  assign dep_source = (req_match & {16{select_req}}) | (ntc_match & {16{select_ntc}});

  // a buffer, so that the OR's last gate drives one pin; it takes the
  // reserve buffer beside A0's notice wait driver, whose master it keeps
  BUFx2_ASAP7_75t_L u_wait_buffer (.A(ntc_any_match), .Y(ntc_wait));

endmodule
