// ----------------------------------------------------------------------------
// gemv_partition.sv
// Hardened GEMV partition with its row units
// ----------------------------------------------------------------------------

module gemv_partition #(
  parameter int ROW_UNITS = 2
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      weight_valid,
  output logic                      weight_ready,
  input  logic [192*ROW_UNITS-1:0]  weight_data,

  input  logic                      block_valid,
  output logic                      block_ready,
  input  logic [639:0]              block_data,

  input  logic                      layer_start,
  input  logic [8:0]                layer_rows,
  input  logic [7:0]                layer_blocks,
  input  logic                      layer_bits,
  output logic                      layer_done,

  input  logic                      drain_valid,
  input  logic [8:0]                drain_row,
  output logic                      drain_sum_valid,
  output logic [32*ROW_UNITS-1:0]   drain_sum,

  input  logic                      scan_enable,
  // The chains are stitched in the netlist, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                scan_out
);

  localparam int LANES         = 64;
  localparam int STEP_LANES    = LANES * ROW_UNITS;
  localparam int ELEMENT_WIDTH = 10;
  localparam int ROW_WIDTH     = 9;
  localparam int BLOCK_WIDTH   = 8;

  logic                   reset_n;
  logic                   start;
  logic [ROW_WIDTH-1:0]   last_row;
  logic [BLOCK_WIDTH-1:0] last_block;
  logic                   three_bit;
  logic                   drain_request;
  logic [ROW_WIDTH-1:0]   drain_request_row;

  logic                   beat_load;
  logic                   block_take;
  logic                   block_move;
  logic                   leftover_load;
  logic                   leftover_held;
  logic                   beat_upper;
  logic                   step_valid;
  logic [ROW_WIDTH-1:0]   step_row;
  logic                   step_first;
  logic                   step_last;

  logic [STEP_LANES-1:0]  low_negative;
  logic [STEP_LANES-1:0]  high_single;
  logic [STEP_LANES-1:0]  high_double;
  logic [STEP_LANES-1:0]  high_negative;
  logic [LANES*ELEMENT_WIDTH-1:0] current_block;

  logic [1:0]             read_enable;
  logic [ROW_WIDTH-3:0]   read_address;
  logic                   read_bank;
  logic                   read_upper;
  logic [1:0]             write_enable;
  logic [1:0]             write_load;
  logic [ROW_WIDTH-3:0]   write_address_next;
  logic                   write_upper_next;
  logic                   own_from_accumulator;
  logic                   own_from_partner;
  logic                   own_from_history;
  logic                   own_from_history_partner;
  logic                   own_from_old_other;
  logic [3:0]             own_from_memory;
  logic                   feedback;
  logic                   other_from_accumulator;
  logic                   other_from_partner;
  logic                   other_from_history;
  logic                   other_from_history_partner;
  logic                   other_from_old_other;
  logic [3:0]             other_from_memory;
  logic                   other_feedback;
  logic                   drain_load;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start         <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      start         <= layer_start;
      drain_request <= drain_valid;
    end
  end

  // Held by the top for the whole layer
  always_ff @(posedge core_clk) begin
    last_row          <= layer_rows;
    last_block        <= layer_blocks;
    three_bit         <= layer_bits;
    drain_request_row <= drain_row;
  end

  // --------------------------------------------------------------------------
  // Steps and blocks
  // --------------------------------------------------------------------------

  step_sequencer #(
    .ROW_WIDTH   (ROW_WIDTH),
    .BLOCK_WIDTH (BLOCK_WIDTH)
  ) u_sequencer (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .start         (start),
    .last_row      (last_row),
    .last_block    (last_block),
    .three_bit     (three_bit),
    .weight_valid  (weight_valid),
    .weight_ready  (weight_ready),
    .beat_load     (beat_load),
    .block_valid   (block_valid),
    .block_ready   (block_ready),
    .block_take    (block_take),
    .block_move    (block_move),
    .leftover_load (leftover_load),
    .leftover_held (leftover_held),
    .beat_upper    (beat_upper),
    .step_valid    (step_valid),
    .step_row      (step_row),
    .step_first    (step_first),
    .step_last     (step_last)
  );

  weight_unpacker #(
    .STEP_LANES (STEP_LANES)
  ) u_unpacker (
    .clk           (core_clk),
    .scan_enable   (scan_enable),
    .weight_data   (weight_data),
    .beat_load     (beat_load),
    .leftover_load (leftover_load),
    .three_bit     (three_bit),
    .leftover_held (leftover_held),
    .beat_upper    (beat_upper),
    .low_negative  (low_negative),
    .high_single   (high_single),
    .high_double   (high_double),
    .high_negative (high_negative)
  );

  block_registers #(
    .WIDTH (LANES * ELEMENT_WIDTH)
  ) u_blocks (
    .clk           (core_clk),
    .scan_enable   (scan_enable),
    .block_data    (block_data),
    .take          (block_take),
    .move          (block_move),
    .current_block (current_block)
  );

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  accumulate_control #(
    .ROW_WIDTH (ROW_WIDTH)
  ) u_control (
    .clk                        (core_clk),
    .reset_n                    (reset_n),
    .step_valid                 (step_valid),
    .step_row                   (step_row),
    .step_first                 (step_first),
    .step_last                  (step_last),
    .layer_start                (layer_start),
    .layer_done                 (layer_done),
    .drain_valid                (drain_request),
    .drain_row                  (drain_request_row),
    .drain_load                 (drain_load),
    .drain_sum_valid            (drain_sum_valid),
    .read_enable                (read_enable),
    .read_address               (read_address),
    .read_bank                  (read_bank),
    .read_upper                 (read_upper),
    .write_enable               (write_enable),
    .write_load                 (write_load),
    .write_address_next         (write_address_next),
    .write_upper_next           (write_upper_next),
    .own_from_accumulator       (own_from_accumulator),
    .own_from_partner           (own_from_partner),
    .own_from_history           (own_from_history),
    .own_from_history_partner   (own_from_history_partner),
    .own_from_old_other         (own_from_old_other),
    .own_from_memory            (own_from_memory),
    .feedback                   (feedback),
    .other_from_accumulator     (other_from_accumulator),
    .other_from_partner         (other_from_partner),
    .other_from_history         (other_from_history),
    .other_from_history_partner (other_from_history_partner),
    .other_from_old_other       (other_from_old_other),
    .other_from_memory          (other_from_memory),
    .other_feedback             (other_feedback)
  );

  for (genvar unit = 0; unit < ROW_UNITS; unit++) begin : g_row_unit
    row_unit #(
      .LANES         (LANES),
      .ELEMENT_WIDTH (ELEMENT_WIDTH),
      .ADDRESS_WIDTH (ROW_WIDTH - 2)
    ) u_row_unit (
      .clk                        (core_clk),
      .scan_enable                (scan_enable),
      .low_negative               (low_negative[unit*LANES +: LANES]),
      .high_single                (high_single[unit*LANES +: LANES]),
      .high_double                (high_double[unit*LANES +: LANES]),
      .high_negative              (high_negative[unit*LANES +: LANES]),
      .block                      (current_block),
      .read_enable                (read_enable),
      .read_address               (read_address),
      .read_bank                  (read_bank),
      .read_upper                 (read_upper),
      .write_enable               (write_enable),
      .write_load                 (write_load),
      .write_address_next         (write_address_next),
      .write_upper_next           (write_upper_next),
      .own_from_accumulator       (own_from_accumulator),
      .own_from_partner           (own_from_partner),
      .own_from_history           (own_from_history),
      .own_from_history_partner   (own_from_history_partner),
      .own_from_old_other         (own_from_old_other),
      .own_from_memory            (own_from_memory),
      .feedback                   (feedback),
      .other_from_accumulator     (other_from_accumulator),
      .other_from_partner         (other_from_partner),
      .other_from_history         (other_from_history),
      .other_from_history_partner (other_from_history_partner),
      .other_from_old_other       (other_from_old_other),
      .other_from_memory          (other_from_memory),
      .other_feedback             (other_feedback),
      .drain_load                 (drain_load),
      .drain_sum                  (drain_sum[unit*32 +: 32])
    );
  end

endmodule
