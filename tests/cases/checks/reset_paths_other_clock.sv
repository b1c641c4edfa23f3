// ----------------------------------------------------------------------------
// reset_paths_other_clock.sv
// Fault case: synchronized reset retimed on another clock
// ----------------------------------------------------------------------------

module reset_paths_other_clock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       other_clk,
  input  logic       count_enable,
  output logic [3:0] count
);

  logic first_qn;
  logic reset_n;
  logic retimed_n;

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

  // The retiming register samples the synchronizer on an unrelated clock.
  always_ff @(posedge other_clk) begin
    retimed_n <= reset_n;
  end

  always_ff @(posedge other_clk) begin
    if (!retimed_n) begin
      count <= 4'd0;
    end else if (count_enable) begin
      count <= count + 4'd1;
    end
  end

endmodule
