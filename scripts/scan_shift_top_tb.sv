// ----------------------------------------------------------------------------
// scan_shift_top_tb.sv
// Shift test of the block's 32 chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic        shift_clk;
  logic        scan_enable;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  scan_shift_checker #(
    .CHAINS (32)
  ) u_checker (
    .shift_clk   (shift_clk),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks run at the shift clock, and both resets are released
  yellowfin_gemv u_dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ingress_clk    (shift_clk),
    .ingress_rst_n  (1'b1),
    .ingress_valid  (1'b0),
    .ingress_ready  (),
    .ingress_config (1'b0),
    .ingress_data   ('0),
    .weight0_valid  (1'b0),
    .weight0_ready  (),
    .weight0_data   ('0),
    .weight1_valid  (1'b0),
    .weight1_ready  (),
    .weight1_data   ('0),
    .weight2_valid  (1'b0),
    .weight2_ready  (),
    .weight2_data   ('0),
    .weight3_valid  (1'b0),
    .weight3_ready  (),
    .weight3_data   ('0),
    .result_valid   (),
    .result_ready   (1'b0),
    .result_last    (),
    .result_data    (),
    .status_busy    (),
    .status_error   (),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
