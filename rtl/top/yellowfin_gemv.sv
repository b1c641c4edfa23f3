// ----------------------------------------------------------------------------
// yellowfin_gemv.sv
// Top level: ingress, rotation, buffer, sequencer and merger
// ----------------------------------------------------------------------------

module yellowfin_gemv (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ingress_clk,
  input  logic         ingress_rst_n,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic         ingress_config,
  input  logic [255:0] ingress_data,

  input  logic         weight0_valid,
  output logic         weight0_ready,
  input  logic [383:0] weight0_data,
  input  logic         weight1_valid,
  output logic         weight1_ready,
  input  logic [383:0] weight1_data,
  input  logic         weight2_valid,
  output logic         weight2_ready,
  input  logic [383:0] weight2_data,
  input  logic         weight3_valid,
  output logic         weight3_ready,
  input  logic [383:0] weight3_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [255:0] result_data,

  output logic         status_busy,
  output logic         status_error,

  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_reset_n;
  logic       partition_reset_early_n;
  logic       ingress_reset_input_n;
  logic       ingress_reset_n;
  logic       partition_reset_retimed_n;
  logic [3:0] partition_reset_n;

  // The core reset is held for nine cycles after its retiming register
  // releases, so that even a pulse shorter than a cycle keeps the top and
  // the partitions in reset together for several cycles. The partitions'
  // copy is released three cycles early, because it passes two registers
  // here and one in the partition, so both levels leave reset at one edge.
  reset_generator #(
    .HOLD_CYCLES  (9),
    .EARLY_CYCLES (3)
  ) u_core_reset (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .reset_n       (core_reset_n),
    .early_reset_n (partition_reset_early_n)
  );

  // The ingress domain is held while the core domain is, so it always
  // releases second.
  assign ingress_reset_input_n = ingress_rst_n && core_reset_n;

  // The ingress domain has no hold and no early copy.
  reset_generator u_ingress_reset (
    .clk           (ingress_clk),
    .async_reset_n (ingress_reset_input_n),
    .reset_n       (ingress_reset_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .early_reset_n ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Partition resets, retimed: one shared stage, then one per partition
  always_ff @(posedge core_clk) begin
    partition_reset_retimed_n <= partition_reset_early_n;
    partition_reset_n         <= {4{partition_reset_retimed_n}};
  end

  // ==========================================================================
  // Ingress and crossing
  // ==========================================================================

  logic         write_enable;
  logic         write_last;
  logic [256:0] write_word;
  logic [3:0]   write_count;
  logic         write_blocked;
  logic         write_core_reset_n;
  logic         dropped;
  logic         head_valid;
  logic [256:0] head_word;
  logic         head_take;
  logic         crossing_drop;

  ingress_unit u_ingress (
    .clk            (ingress_clk),
    .reset_n        (ingress_reset_n),
    .core_reset_n   (write_core_reset_n),
    .scan_enable    (scan_enable),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_config (ingress_config),
    .ingress_data   (ingress_data),
    .write_enable   (write_enable),
    .write_last     (write_last),
    .write_word     (write_word),
    .write_count    (write_count),
    .write_blocked  (write_blocked),
    .dropped        (dropped)
  );

  crossing_fifo u_crossing (
    .scan_enable        (scan_enable),
    .write_clk          (ingress_clk),
    .write_reset_n      (ingress_reset_n),
    .core_reset_n       (core_reset_n),
    .write_enable       (write_enable),
    .write_last         (write_last),
    .write_word         (write_word),
    .write_count        (write_count),
    .write_blocked      (write_blocked),
    .write_core_reset_n (write_core_reset_n),
    .read_clk           (core_clk),
    .read_reset_n       (core_reset_n),
    .read_valid         (head_valid),
    .read_word          (head_word),
    .read_take          (head_take),
    .read_drop          (crossing_drop)
  );

  // ==========================================================================
  // Dropped-beat status
  // ==========================================================================

  logic dropped_synced;

  signal_synchronizer #(.WIDTH(1)) u_dropped_sync (
    .clk      (core_clk),
    .async_in (dropped),
    .sync_out (dropped_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_error <= 1'b0;
    end else if (dropped_synced) begin
      status_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Rotation and activation buffer
  // ==========================================================================

  logic         seed_load;
  logic         beat_valid;
  logic         rotation_flush;
  logic         block_written;
  logic [639:0] rotated_block;
  logic [7:0]   write_address;
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_data_valid;
  logic         read_data_taken;
  logic [639:0] read_data;

  rotation_unit u_rotation (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .flush       (rotation_flush),
    .seed_load   (seed_load),
    .seed        (head_word[31:0]),
    .beat_valid  (beat_valid),
    .beat_data   (head_word[255:0]),
    .block_valid (block_written),
    .block_data  (rotated_block)
  );

  activation_buffer u_buffer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .write_request   (block_written),
    .write_address   (write_address),
    .write_block     (rotated_block),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_data_taken (read_data_taken),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Sequencer and broadcast
  // ==========================================================================

  logic         run_start;
  logic [7:0]   last_block;
  logic [3:0]   block_valid;
  logic [3:0]   block_ready;
  logic [639:0] partition_block [4];
  logic         layer_start;
  logic [8:0]   layer_rows;
  logic [7:0]   layer_blocks;
  logic         layer_bits;
  logic [3:0]   layer_done;
  logic         drain_valid;
  logic [8:0]   drain_row;
  logic         step_issue;
  logic         step_last;
  logic         step_allowed;
  logic         layer_returned;

  layer_sequencer u_sequencer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .head_valid      (head_valid),
    .head_config     (head_word[256]),
    .head_rows       (head_word[44:35]),
    .head_beats      (head_word[62:53]),
    .head_three_bits (head_word[64]),
    .head_take       (head_take),
    .crossing_drop   (crossing_drop),
    .seed_load       (seed_load),
    .beat_valid      (beat_valid),
    .rotation_flush  (rotation_flush),
    .block_written   (block_written),
    .write_address   (write_address),
    .run_start       (run_start),
    .last_block      (last_block),
    .layer_start     (layer_start),
    .layer_rows      (layer_rows),
    .layer_blocks    (layer_blocks),
    .layer_bits      (layer_bits),
    .layer_done      (layer_done),
    .drain_valid     (drain_valid),
    .drain_row       (drain_row),
    .step_issue      (step_issue),
    .step_last       (step_last),
    .step_allowed    (step_allowed),
    .layer_returned  (layer_returned),
    .status_busy     (status_busy)
  );

  block_broadcast u_broadcast (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_enable),
    .run_start       (run_start),
    .last_block      (last_block),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .read_data_taken (read_data_taken),
    .block_valid     (block_valid),
    .block_ready     (block_ready),
    .block0          (partition_block[0]),
    .block1          (partition_block[1]),
    .block2          (partition_block[2]),
    .block3          (partition_block[3])
  );

  // ==========================================================================
  // Merger
  // ==========================================================================

  logic [3:0]   drain_sum_valid;
  logic [255:0] drain_sum;
  logic [3:0]   return_valid;
  logic [255:0] return_sum;

  // Return stage, placed between the partitions' drain pins and the merger,
  // since the south-east partition's pins are too far from the merger for
  // one cycle. All four returns of a step pass it at the same edge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= drain_sum_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_sum <= drain_sum;
  end

  result_merger u_merger (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .step_issue      (step_issue),
    .step_last       (step_last),
    .step_allowed    (step_allowed),
    .drain_sum_valid (return_valid),
    .drain_sum       (return_sum),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_last     (result_last),
    .result_data     (result_data),
    .layer_returned  (layer_returned)
  );

  // ==========================================================================
  // Partition control stage, one copy beside each partition
  // ==========================================================================

  // The controls reach the far partitions in two cycles, through a copy of
  // this stage placed beside each one. Every signal of a copy passes it at
  // the same edge, because a partition loads its block count from
  // layer_blocks one edge after it registers layer_start.
  logic [3:0] partition_layer_start;
  logic [8:0] partition_layer_rows [4];
  logic [7:0] partition_layer_blocks [4];
  logic [3:0] partition_layer_bits;
  logic [3:0] partition_drain_valid;
  logic [8:0] partition_drain_row [4];

  partition_control_stage u_control0 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .layer_start            (layer_start),
    .layer_rows             (layer_rows),
    .layer_blocks           (layer_blocks),
    .layer_bits             (layer_bits),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .partition_layer_start  (partition_layer_start[0]),
    .partition_layer_rows   (partition_layer_rows[0]),
    .partition_layer_blocks (partition_layer_blocks[0]),
    .partition_layer_bits   (partition_layer_bits[0]),
    .partition_drain_valid  (partition_drain_valid[0]),
    .partition_drain_row    (partition_drain_row[0])
  );

  partition_control_stage u_control1 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .layer_start            (layer_start),
    .layer_rows             (layer_rows),
    .layer_blocks           (layer_blocks),
    .layer_bits             (layer_bits),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .partition_layer_start  (partition_layer_start[1]),
    .partition_layer_rows   (partition_layer_rows[1]),
    .partition_layer_blocks (partition_layer_blocks[1]),
    .partition_layer_bits   (partition_layer_bits[1]),
    .partition_drain_valid  (partition_drain_valid[1]),
    .partition_drain_row    (partition_drain_row[1])
  );

  partition_control_stage u_control2 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .layer_start            (layer_start),
    .layer_rows             (layer_rows),
    .layer_blocks           (layer_blocks),
    .layer_bits             (layer_bits),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .partition_layer_start  (partition_layer_start[2]),
    .partition_layer_rows   (partition_layer_rows[2]),
    .partition_layer_blocks (partition_layer_blocks[2]),
    .partition_layer_bits   (partition_layer_bits[2]),
    .partition_drain_valid  (partition_drain_valid[2]),
    .partition_drain_row    (partition_drain_row[2])
  );

  partition_control_stage u_control3 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .layer_start            (layer_start),
    .layer_rows             (layer_rows),
    .layer_blocks           (layer_blocks),
    .layer_bits             (layer_bits),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .partition_layer_start  (partition_layer_start[3]),
    .partition_layer_rows   (partition_layer_rows[3]),
    .partition_layer_blocks (partition_layer_blocks[3]),
    .partition_layer_bits   (partition_layer_bits[3]),
    .partition_drain_valid  (partition_drain_valid[3]),
    .partition_drain_row    (partition_drain_row[3])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0] weight_ready;

  gemv_partition u_partition0 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[0]),
    .weight_valid    (weight0_valid),
    .weight_ready    (weight_ready[0]),
    .weight_data     (weight0_data),
    .block_valid     (block_valid[0]),
    .block_ready     (block_ready[0]),
    .block_data      (partition_block[0]),
    .layer_start     (partition_layer_start[0]),
    .layer_rows      (partition_layer_rows[0]),
    .layer_blocks    (partition_layer_blocks[0]),
    .layer_bits      (partition_layer_bits[0]),
    .layer_done      (layer_done[0]),
    .drain_valid     (partition_drain_valid[0]),
    .drain_row       (partition_drain_row[0]),
    .drain_sum_valid (drain_sum_valid[0]),
    .drain_sum       (drain_sum[64*0 +: 64]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[6*0 +: 6]),
    .scan_out        (scan_out[6*0 +: 6])
  );

  gemv_partition u_partition1 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[1]),
    .weight_valid    (weight1_valid),
    .weight_ready    (weight_ready[1]),
    .weight_data     (weight1_data),
    .block_valid     (block_valid[1]),
    .block_ready     (block_ready[1]),
    .block_data      (partition_block[1]),
    .layer_start     (partition_layer_start[1]),
    .layer_rows      (partition_layer_rows[1]),
    .layer_blocks    (partition_layer_blocks[1]),
    .layer_bits      (partition_layer_bits[1]),
    .layer_done      (layer_done[1]),
    .drain_valid     (partition_drain_valid[1]),
    .drain_row       (partition_drain_row[1]),
    .drain_sum_valid (drain_sum_valid[1]),
    .drain_sum       (drain_sum[64*1 +: 64]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[6*1 +: 6]),
    .scan_out        (scan_out[6*1 +: 6])
  );

  gemv_partition u_partition2 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[2]),
    .weight_valid    (weight2_valid),
    .weight_ready    (weight_ready[2]),
    .weight_data     (weight2_data),
    .block_valid     (block_valid[2]),
    .block_ready     (block_ready[2]),
    .block_data      (partition_block[2]),
    .layer_start     (partition_layer_start[2]),
    .layer_rows      (partition_layer_rows[2]),
    .layer_blocks    (partition_layer_blocks[2]),
    .layer_bits      (partition_layer_bits[2]),
    .layer_done      (layer_done[2]),
    .drain_valid     (partition_drain_valid[2]),
    .drain_row       (partition_drain_row[2]),
    .drain_sum_valid (drain_sum_valid[2]),
    .drain_sum       (drain_sum[64*2 +: 64]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[6*2 +: 6]),
    .scan_out        (scan_out[6*2 +: 6])
  );

  gemv_partition u_partition3 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[3]),
    .weight_valid    (weight3_valid),
    .weight_ready    (weight_ready[3]),
    .weight_data     (weight3_data),
    .block_valid     (block_valid[3]),
    .block_ready     (block_ready[3]),
    .block_data      (partition_block[3]),
    .layer_start     (partition_layer_start[3]),
    .layer_rows      (partition_layer_rows[3]),
    .layer_blocks    (partition_layer_blocks[3]),
    .layer_bits      (partition_layer_bits[3]),
    .layer_done      (layer_done[3]),
    .drain_valid     (partition_drain_valid[3]),
    .drain_row       (partition_drain_row[3]),
    .drain_sum_valid (drain_sum_valid[3]),
    .drain_sum       (drain_sum[64*3 +: 64]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[6*3 +: 6]),
    .scan_out        (scan_out[6*3 +: 6])
  );

  // Weight ready, held low while the core domain is in reset
  assign weight0_ready = weight_ready[0] && core_reset_n;
  assign weight1_ready = weight_ready[1] && core_reset_n;
  assign weight2_ready = weight_ready[2] && core_reset_n;
  assign weight3_ready = weight_ready[3] && core_reset_n;

  // The top's own chains are stitched in the netlist.
  assign scan_out[31:24] = 8'd0;

endmodule
