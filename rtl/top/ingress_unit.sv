// ----------------------------------------------------------------------------
// ingress_unit.sv
// Ingress port, configuration and framing checks
// ----------------------------------------------------------------------------

module ingress_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         scan_enable,
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic         ingress_config,
  input  logic [255:0] ingress_data,
  output logic         write_enable,
  output logic         write_last,
  output logic [256:0] write_word,
  input  logic [3:0]   write_count,
  input  logic         write_blocked,
  output logic         dropped
);

  // ==========================================================================
  // Port and holding register
  // ==========================================================================

  logic ready_register;
  logic accept;
  logic hold_valid;
  logic hold_clk;
  logic [4:0] count_after;

  assign ingress_ready = ready_register && reset_n;
  assign accept        = ingress_valid && ingress_ready;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_word <= {ingress_config, ingress_data};
  end

  // Ready is a register, so it is lowered one beat early. The count includes
  // the held beat whether or not the checks drop it.
  assign count_after = {1'b0, write_count} + {4'd0, hold_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid     <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      hold_valid <= accept;
      if (write_blocked) begin
        ready_register <= 1'b0;
      end else if (accept) begin
        ready_register <= (count_after <= 5'd6);
      end else begin
        ready_register <= (count_after <= 5'd7);
      end
    end
  end

  // ==========================================================================
  // Configuration and framing checks
  // ==========================================================================

  logic        is_config;
  logic [15:0] rows;
  logic [15:0] columns;
  logic [7:0]  weight_bits;
  logic        rows_valid;
  logic        columns_valid;
  logic        bits_valid;
  logic        reserved_clear;
  logic        config_valid;
  logic [9:0]  beats_expected;
  logic        vector_pending;

  assign is_config      = write_word[256];
  assign rows           = write_word[32 +: 16];
  assign columns        = write_word[48 +: 16];
  assign weight_bits    = write_word[64 +: 8];
  assign rows_valid     = (rows[2:0] == 3'd0) && (rows != 16'd0) && (rows <= 16'd4096);
  assign columns_valid  = (columns[5:0] == 6'd0) && (columns != 16'd0) && (columns <= 16'd16384);
  assign bits_valid     = (weight_bits == 8'd2) || (weight_bits == 8'd3);
  assign reserved_clear = (write_word[72 +: 184] == 184'd0);
  assign config_valid   = rows_valid && columns_valid && bits_valid && reserved_clear;
  assign vector_pending = (beats_expected != 10'd0);

  // A beat accepted at the last edge before a reset is still checked and
  // written at the reset edge, so every transfer on the port counts. The
  // dropped flag is therefore cleared only with the core domain.
  assign write_enable = hold_valid && (is_config ? (config_valid && !vector_pending) : vector_pending);
  assign write_last   = !is_config && (beats_expected == 10'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_expected <= 10'd0;
    end else if (write_enable && is_config) begin
      beats_expected <= columns[14:5];
    end else if (write_enable) begin
      beats_expected <= beats_expected - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n && !core_reset_n) begin
      dropped <= 1'b0;
    end else if (hold_valid && !write_enable) begin
      dropped <= 1'b1;
    end
  end

endmodule
