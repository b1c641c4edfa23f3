// ----------------------------------------------------------------------------
// layer_sequencer.sv
// Layer load, run and drain control
// ----------------------------------------------------------------------------

module layer_sequencer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         head_valid,
  input  logic         head_config,
  input  logic [9:0]   head_rows,
  input  logic [9:0]   head_beats,
  input  logic         head_three_bits,
  output logic         head_take,
  input  logic         crossing_drop,

  output logic         seed_load,
  output logic         beat_valid,
  output logic         rotation_flush,
  input  logic         block_written,
  output logic [7:0]   write_address,

  output logic         run_start,
  output logic [7:0]   last_block,

  output logic         layer_start,
  output logic [8:0]   layer_rows,
  output logic [7:0]   layer_blocks,
  output logic         layer_bits,
  input  logic [3:0]   layer_done,
  output logic         drain_valid,
  output logic [8:0]   drain_row,

  output logic         step_issue,
  output logic         step_last,
  input  logic         step_allowed,
  input  logic         layer_returned,

  output logic         status_busy
);

  typedef enum logic [1:0] {
    LAYER_IDLE,
    LAYER_LOAD,
    LAYER_RUN,
    LAYER_DRAIN
  } layer_state_t;

  layer_state_t state;
  logic [8:0]   rows_minus_one;
  logic [7:0]   blocks_minus_one;
  logic         three_bits;
  logic [9:0]   beats_left;
  logic         take_config;
  logic         vector_dropped;
  logic         vector_written;

  // ==========================================================================
  // Configuration and vector load
  // ==========================================================================

  assign take_config    = (state == LAYER_IDLE) && head_valid && head_config;
  assign beat_valid     = (state == LAYER_LOAD) && head_valid && !head_config && (beats_left != 10'd0);
  assign head_take      = take_config || beat_valid;
  assign seed_load      = take_config;
  assign vector_dropped = (state == LAYER_LOAD) && crossing_drop && (beats_left != 10'd0);
  assign rotation_flush = vector_dropped;
  assign vector_written = (state == LAYER_LOAD) && block_written && (write_address == blocks_minus_one);

  always_ff @(posedge clk) begin
    if (take_config) begin
      rows_minus_one   <= 9'(head_rows - 10'd1);
      blocks_minus_one <= 8'(head_beats[9:1] - 9'd1);
      three_bits       <= head_three_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (take_config) begin
      beats_left <= head_beats;
    end else if (beat_valid) begin
      beats_left <= beats_left - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_config) begin
      write_address <= 8'd0;
    end else if (block_written) begin
      write_address <= write_address + 8'd1;
    end
  end

  // ==========================================================================
  // Layer state
  // ==========================================================================

  logic [3:0] done_seen;
  logic [3:0] done_armed;
  logic       drain_allowed;
  logic       drain_end;
  logic [8:0] drain_row_next;

  assign drain_allowed = (state == LAYER_DRAIN) && step_allowed;
  assign drain_end     = drain_allowed && (drain_row_next == rows_minus_one);
  assign step_issue    = drain_allowed;
  assign step_last     = drain_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= LAYER_IDLE;
    end else begin
      case (state)
        LAYER_IDLE: begin
          if (take_config) begin
            state <= LAYER_LOAD;
          end
        end
        LAYER_LOAD: begin
          if (vector_dropped) begin
            state <= LAYER_IDLE;
          end else if (vector_written) begin
            state <= LAYER_RUN;
          end
        end
        LAYER_RUN: begin
          if (&(done_armed & done_seen)) begin
            state <= LAYER_DRAIN;
          end
        end
        LAYER_DRAIN: begin
          if (drain_end) begin
            state <= LAYER_IDLE;
          end
        end
        default: begin
          state <= LAYER_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Partition control
  // ==========================================================================

  assign run_start  = layer_start;
  assign last_block = layer_blocks;

  // layer_done still shows the previous layer until the partition has taken
  // layer_start, so each partition's flag counts only after it was seen low.
  always_ff @(posedge clk) begin
    done_seen <= layer_done;
    if (vector_written) begin
      done_armed <= 4'd0;
    end else begin
      done_armed <= done_armed | ~done_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer_start <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      layer_start <= vector_written;
      drain_valid <= drain_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_written) begin
      layer_rows   <= rows_minus_one;
      layer_blocks <= blocks_minus_one;
      layer_bits   <= three_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_written) begin
      drain_row_next <= 9'd0;
    end else if (drain_allowed) begin
      drain_row_next <= drain_row_next + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_allowed) begin
      drain_row <= drain_row_next;
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  // One layer can be returning results while the next one loads, so busy
  // counts layers rather than following the state. Ten layers can be
  // outstanding: one loading, one in the output register and one for each
  // of the eight result FIFO entries or drain steps in flight.
  localparam int LAYERS_OUTSTANDING = 10;
  localparam int LAYER_COUNT_WIDTH  = $clog2(LAYERS_OUTSTANDING + 1);

  logic [LAYER_COUNT_WIDTH-1:0] layers_active;
  logic [LAYER_COUNT_WIDTH-1:0] layers_active_next;

  assign layers_active_next = layers_active + LAYER_COUNT_WIDTH'(take_config)
                              - LAYER_COUNT_WIDTH'(vector_dropped) - LAYER_COUNT_WIDTH'(layer_returned);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layers_active <= '0;
      status_busy   <= 1'b0;
    end else begin
      layers_active <= layers_active_next;
      status_busy   <= (layers_active_next != '0);
    end
  end

endmodule
