// ----------------------------------------------------------------------------
// accumulate_control.sv
// Step tags, forwarding, partial-sum addressing and drain
// ----------------------------------------------------------------------------

module accumulate_control #(
  parameter int ROW_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // Issued step
  input  logic                 step_valid,
  input  logic [ROW_WIDTH-1:0] step_row,
  input  logic                 step_first,
  input  logic                 step_last,

  // Layer and drain
  input  logic                 layer_start,
  output logic                 layer_done,
  input  logic                 drain_valid,
  input  logic [ROW_WIDTH-1:0] drain_row,
  output logic                 drain_load,
  output logic                 drain_sum_valid,

  // Partial-sum memories
  output logic [1:0]           read_enable,
  output logic [ROW_WIDTH-3:0] read_address,
  output logic                 read_bank,
  output logic                 read_upper,
  output logic [1:0]           write_enable,
  output logic [1:0]           write_load,
  output logic [ROW_WIDTH-3:0] write_address_next,
  output logic                 write_upper_next,

  // Old sum selects
  output logic                 own_from_accumulator,
  output logic                 own_from_partner,
  output logic                 own_from_history,
  output logic                 own_from_history_partner,
  output logic                 own_from_old_other,
  output logic [3:0]           own_from_memory,
  output logic                 feedback,

  // Other half selects
  output logic                 other_from_accumulator,
  output logic                 other_from_partner,
  output logic                 other_from_history,
  output logic                 other_from_history_partner,
  output logic                 other_from_old_other,
  output logic [3:0]           other_from_memory,
  output logic                 other_feedback
);

  // Stages are named by the edge that loads them, counted from the lane
  // register (stage 1) to the accumulator (stage 7). Stage 4 issues the
  // memory read and stage 7 the write. The write controls are registered
  // at the same edge as stage 7.
  localparam int MATCH_STAGE = 3;
  localparam int READ_STAGE  = 4;
  localparam int LAST_STAGE  = 7;

  logic [LAST_STAGE:1]                stage_valid;
  logic [READ_STAGE:1]                stage_first;
  logic [LAST_STAGE:1]                stage_last;
  logic [LAST_STAGE:1][ROW_WIDTH-1:0] stage_row;
  logic [LAST_STAGE:READ_STAGE+1]     word_match;
  logic [LAST_STAGE:READ_STAGE+1]     half_match;
  logic                               feedback_pending;
  logic                               other_feedback_pending;
  logic                               drain_read;

  logic [LAST_STAGE:READ_STAGE+1]     same_row;
  logic [LAST_STAGE:READ_STAGE+1]     other_row;
  logic                               forwarded;
  logic                               own_needed;
  logic                               reads_memory;
  logic [ROW_WIDTH-1:0]               read_row;
  logic [3:0]                         own_position;
  logic [3:0]                         other_position;

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[READ_STAGE-1:1], step_first};
    stage_last  <= {stage_last[LAST_STAGE-1:1], step_last};
    stage_row   <= {stage_row[LAST_STAGE-1:1], step_row};
  end

  // --------------------------------------------------------------------------
  // Word matches
  // --------------------------------------------------------------------------

  // Rows 2w and 2w + 1 share one 64-bit word, and a 1R1W macro returns no
  // defined data for a word that is written at the same edge. Steps are
  // therefore matched by bank and word, one stage ahead of the read, so that
  // the read enable and the selects below start from registers. The pipeline
  // never stalls, so a pair compared in stages 3 and k is in stages 4 and
  // k + 1 at the read.
  for (genvar stage = READ_STAGE + 1; stage <= LAST_STAGE; stage++) begin : g_match
    always_ff @(posedge clk) begin
      word_match[stage] <= stage_valid[stage-1]
                         & (stage_row[stage-1][ROW_WIDTH-1:1] == stage_row[MATCH_STAGE][ROW_WIDTH-1:1]);
      half_match[stage] <= stage_row[stage-1][0] == stage_row[MATCH_STAGE][0];
    end
  end

  assign same_row  = word_match & half_match;
  assign other_row = word_match & ~half_match;
  assign forwarded = |word_match;

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // The step in stage 4 takes its whole word from the youngest step in
  // stages 5 to 7 with the same word, each half by position, and from the
  // memory only when there is none. Every step carries the other half of
  // its word beside its sum for this. The sum of a step in stage 5 exists
  // only a cycle later, so it comes through the two feedback paths. That
  // step's other half can itself be the sum of the step before it, which is
  // then taken from the accumulator. The first block of a layer adds to zero
  // but still fetches its other half.
  assign own_needed = ~stage_first[READ_STAGE];

  assign own_position   = {4{stage_valid[READ_STAGE] & ~forwarded}}
                        & (4'b0001 << {stage_row[READ_STAGE][ROW_WIDTH-1], stage_row[READ_STAGE][0]});
  assign other_position = {4{stage_valid[READ_STAGE] & ~forwarded}}
                        & (4'b0001 << {stage_row[READ_STAGE][ROW_WIDTH-1], ~stage_row[READ_STAGE][0]});

  always_ff @(posedge clk) begin
    feedback_pending           <= own_needed & same_row[5];
    own_from_accumulator       <= own_needed & same_row[6];
    own_from_old_other         <= own_needed & other_row[5] & ~same_row[6];
    own_from_partner           <= own_needed & ~word_match[5] & other_row[6];
    own_from_history           <= own_needed & ~word_match[5] & ~word_match[6] & same_row[7];
    own_from_history_partner   <= own_needed & ~word_match[5] & ~word_match[6] & other_row[7];
    own_from_memory            <= {4{own_needed}} & own_position;

    other_feedback_pending     <= other_row[5];
    other_from_accumulator     <= other_row[6];
    other_from_old_other       <= same_row[5] & ~other_row[6];
    other_from_partner         <= ~word_match[5] & same_row[6];
    other_from_history_partner <= ~word_match[5] & ~word_match[6] & same_row[7];
    other_from_history         <= ~word_match[5] & ~word_match[6] & other_row[7];
    other_from_memory          <= other_position;

    feedback                   <= feedback_pending;
    other_feedback             <= other_feedback_pending;
  end

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------

  // Local row r is half r[0] of word r[7:1] in bank r[8]. A step reads only
  // when no step in flight holds its word, so a read never meets the write
  // of its word, and the enable stays low when the data is not used.
  assign reads_memory = stage_valid[READ_STAGE] & ~forwarded;
  assign read_row     = drain_valid ? drain_row : stage_row[READ_STAGE];
  assign read_address = read_row[ROW_WIDTH-2:1];

  assign read_enable[0] = (reads_memory | drain_valid) & ~read_row[ROW_WIDTH-1];
  assign read_enable[1] = (reads_memory | drain_valid) & read_row[ROW_WIDTH-1];

  always_ff @(posedge clk) begin
    read_bank  <= read_row[ROW_WIDTH-1];
    read_upper <= read_row[0];
  end

  // The write address and mask are registered beside each memory, loaded
  // only for a write to that memory. Here they leave one stage early.
  assign write_load[0]      = stage_valid[LAST_STAGE-1] & ~stage_row[LAST_STAGE-1][ROW_WIDTH-1];
  assign write_load[1]      = stage_valid[LAST_STAGE-1] & stage_row[LAST_STAGE-1][ROW_WIDTH-1];
  assign write_address_next = stage_row[LAST_STAGE-1][ROW_WIDTH-2:1];
  assign write_upper_next   = stage_row[LAST_STAGE-1][0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_load;
    end
  end

  // --------------------------------------------------------------------------
  // Layer done and drain
  // --------------------------------------------------------------------------

  // layer_start clears layer_done at the edge that samples it, so the top
  // never sees the old flag in the cycle after a start. layer_done rises at
  // the edge of the layer's last write, and drain_valid is given only while
  // it is high and is registered on entry, so a drain read never meets a
  // write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer_done      <= 1'b0;
      drain_read      <= 1'b0;
      drain_sum_valid <= 1'b0;
    end else begin
      layer_done      <= ~layer_start & (layer_done | (stage_valid[LAST_STAGE] & stage_last[LAST_STAGE]));
      drain_read      <= drain_valid;
      drain_sum_valid <= drain_read;
    end
  end

  assign drain_load = drain_read & reset_n;

endmodule
