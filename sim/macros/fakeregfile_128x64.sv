// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Behavioural model of the partial-sum macro
// ----------------------------------------------------------------------------

// Pin names follow the kit's abstract, which differ from the kit's own model.
// A read of the word that is written at the same edge returns all X, because
// a 1R1W macro does not guarantee the read data in that case. The check
// samples the write port at the read edge, so both ports must share a clock,
// as they do in the design.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
