// ----------------------------------------------------------------------------
// reset_paths_retimed.sv
// Clean case: synchronized resets used only through retiming registers
// ----------------------------------------------------------------------------

module reset_paths_retimed (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       second_clk,
  input  logic       second_rst_n,
  input  logic       count_enable,
  input  logic       take,
  output logic [3:0] count,
  output logic       ready,
  output logic       second_ready
);

  // ==========================================================================
  // First domain
  // ==========================================================================

  logic [1:0] stages_n;
  logic       reset_n;
  logic       reset_retimed_n;
  logic       ready_register;

  // Synchronizer of inferred asynchronous-clear flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages_n <= 2'b00;
    end else begin
      stages_n <= {stages_n[0], 1'b1};
    end
  end

  assign reset_n = stages_n[1];

  always_ff @(posedge clk) begin
    reset_retimed_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_retimed_n) begin
      count <= 4'd0;
    end else if (count_enable) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_retimed_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= !take;
    end
  end

  assign ready = ready_register && reset_retimed_n;

  // ==========================================================================
  // Second domain, held while the first is in reset
  // ==========================================================================

  logic second_input_n;
  logic second_first_qn;
  logic second_reset_n;
  logic second_retimed_n;

  assign second_input_n = second_rst_n && reset_n;

  DFFASRHQNx1_ASAP7_75t_R u_second_stage1 (
    .CLK    (second_clk),
    .D      (1'b1),
    .RESETN (second_input_n),
    .SETN   (1'b1),
    .QN     (second_first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage2 (
    .CLK    (second_clk),
    .D      (second_first_qn),
    .RESETN (1'b1),
    .SETN   (second_input_n),
    .QN     (second_reset_n)
  );

  always_ff @(posedge second_clk) begin
    second_retimed_n <= second_reset_n;
  end

  assign second_ready = second_retimed_n;

endmodule
