// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Behavioural model of the activation buffer macro
// ----------------------------------------------------------------------------

// Pin names follow the kit's abstract. The macro has one port, so the only
// read of a word written at the same edge is the write cycle itself, and the
// macro does not guarantee its read data. A write therefore sets rd_out to
// all X, and the design must not use rd_out until the next read.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
