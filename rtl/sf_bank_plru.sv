// Tree-pLRU bits of every set. Each bit points to the side that holds the
// victim. A touched way turns every bit on its path away from itself, and
// leaves at or above WAYS are never chosen because their nodes hold no bit and
// always point left. The row is read a stage ahead of the decision and written
// back a cycle after it. No read can meet a write of its own set, because the
// bank does not read a set while an earlier transfer to it is in the decision
// stage.
module sf_bank_plru
  import sf_pkg::*;
  import sf_bank_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // lookup for the transfer in stage 4
  input  logic                look,
  input  logic [SET_BITS-1:0] look_set,
  output logic [WAYS-1:0]     victim,

  // touch from the decision stage
  input  logic [SET_BITS-1:0] set,
  input  logic                touch,
  input  logic [WAYS-1:0]     touch_way
);

  logic [PLRU_BITS-1:0] row [SETS];
  logic [PLRU_BITS-1:0] current;
  logic [WAYS-1:0]      choice;
  logic                 look_clk;
  logic                 write;
  logic [SET_BITS-1:0]  write_set;
  logic [WAYS-1:0]      write_way;
  logic [PLRU_BITS-1:0] updated;

  // lookup
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      choice[w] = 1'b1;
      for (int depth = 0; depth < PLRU_LEVELS; depth++)
        if (plru_slot(plru_node(w, depth)) >= 0)
          if (row[look_set][plru_slot(plru_node(w, depth))] != plru_side(w, depth))
            choice[w] = 1'b0;
    end

  sf_clock_gate u_look_gate (
    .clk       (clk),
    .enable    (look),
    .scan_en   (scan_en),
    .gated_clk (look_clk)
  );

  always_ff @(posedge look_clk) begin
    current <= row[look_set];
    victim <= choice;
  end

  // touch on its way to the array
  always_ff @(posedge clk)
    if (!rst_n)
      write <= 1'b0;
    else
      write <= touch;

  always_ff @(posedge clk) begin
    write_set <= set;
    write_way <= touch_way;
  end

  // point the touched way's path away from it
  always_comb begin
    updated = current;
    for (int w = 0; w < WAYS; w++)
      if (write_way[w])
        for (int depth = 0; depth < PLRU_LEVELS; depth++)
          if (plru_slot(plru_node(w, depth)) >= 0)
            updated[plru_slot(plru_node(w, depth))] = !plru_side(w, depth);
  end

  // rows
  for (genvar s = 0; s < SETS; s++) begin : g_row
    logic                 row_clk;
    logic [PLRU_BITS-1:0] value;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (write && write_set == SET_BITS'(s))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= updated;

    assign row[s] = value;
  end

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) touch |-> $onehot(touch_way));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(look && write && write_set == look_set));

endmodule
