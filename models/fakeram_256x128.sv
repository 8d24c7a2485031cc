// Behavioural model of the 256x128 single-port tag SRAM: one access a cycle,
// read data registered, old data on a write. It starts with random contents,
// as silicon does, so nothing may rely on the array being clear at power-up.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  string        name;

  initial begin
    name = $sformatf("%m");
    for (int i = 0; i < 256; i++)
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= faulty(addr_in, mem[addr_in]);
    end
  end

  function automatic logic [127:0] faulty(input logic [7:0] address, input logic [127:0] word);
    faulty = word;
    if (sf_sram_fault_pkg::stuck_enable &&
        address == sf_sram_fault_pkg::stuck_set[7:0] &&
        (sf_sram_fault_pkg::stuck_instance == "" || contains(name, sf_sram_fault_pkg::stuck_instance)))
      faulty[sf_sram_fault_pkg::stuck_bit[6:0]] = sf_sram_fault_pkg::stuck_value;
  endfunction

  function automatic bit contains(input string text, input string part);
    contains = 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        contains = 1'b1;
  endfunction

endmodule
