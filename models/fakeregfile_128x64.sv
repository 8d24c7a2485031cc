// Behavioural model of the 128x64 register file: one write and one read port,
// bit write mask, read data registered, old data when both ports meet.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  initial begin
    for (int i = 0; i < 128; i++)
      mem[i] = {$urandom, $urandom};
    rdata_out = {$urandom, $urandom};
  end

  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

endmodule
