// ----------------------------------------------------------------------------
// scan_shift_partition_tb.sv
// Shift test of the partition's six chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_partition_tb;

  logic       shift_clk;
  logic       scan_enable;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  scan_shift_checker #(
    .CHAINS (6)
  ) u_checker (
    .shift_clk   (shift_clk),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  gemv_partition u_dut (
    .core_clk        (shift_clk),
    .core_rst_n      (1'b1),
    .weight_valid    (1'b0),
    .weight_ready    (),
    .weight_data     ('0),
    .block_valid     (1'b0),
    .block_ready     (),
    .block_data      ('0),
    .layer_start     (1'b0),
    .layer_rows      ('0),
    .layer_blocks    ('0),
    .layer_bits      (1'b0),
    .layer_done      (),
    .drain_valid     (1'b0),
    .drain_row       ('0),
    .drain_sum_valid (),
    .drain_sum       (),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
