// ----------------------------------------------------------------------------
// reset_paths_enable_gate.sv
// Fault case: synchronized reset gating an unreset counter
// ----------------------------------------------------------------------------

module reset_paths_enable_gate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       count_enable,
  output logic [3:0] count
);

  logic first_qn;
  logic reset_n;

  // Reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (reset_n)
  );

  // The enable falls at the reset's asynchronous assertion.
  always_ff @(posedge clk) begin
    if (count_enable && reset_n) begin
      count <= count + 4'd1;
    end
  end

endmodule
