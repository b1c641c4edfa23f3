// ----------------------------------------------------------------------------
// block_broadcast.sv
// Block read-ahead and hand-off to the four partitions
// ----------------------------------------------------------------------------

module block_broadcast (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         run_start,
  input  logic [7:0]   last_block,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_data_valid,
  input  logic [639:0] read_data,
  output logic         read_data_taken,
  output logic [3:0]   block_valid,
  input  logic [3:0]   block_ready,
  output logic [639:0] block0,
  output logic [639:0] block1,
  output logic [639:0] block2,
  output logic [639:0] block3
);

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  logic reading;
  logic slot_busy;
  logic load_broadcast;

  assign load_broadcast  = read_data_valid && (block_valid == 4'd0);
  assign read_data_taken = load_broadcast;
  assign read_request    = reading && (!slot_busy || load_broadcast);

  // One block is read ahead. The slot stays busy from the read request until
  // the block moves on to the broadcast registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading   <= 1'b0;
      slot_busy <= 1'b0;
    end else begin
      if (run_start) begin
        reading <= 1'b1;
      end else if (read_request && (read_address == last_block)) begin
        reading <= 1'b0;
      end

      if (read_request) begin
        slot_busy <= 1'b1;
      end else if (load_broadcast) begin
        slot_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      read_address <= 8'd0;
    end else if (read_request) begin
      read_address <= read_address + 8'd1;
    end
  end

  // ==========================================================================
  // Broadcast registers, one copy above each partition's block pins
  // ==========================================================================

  // The north row of partitions is mirrored, so a bit's pin on a north
  // partition and on the south partition below it lie on opposite sides of
  // the column's middle. One copy for each partition lets every copy stand
  // over its own pin, so that each block net runs straight down and the
  // horizontal spread of a bit falls to the copies' shared input.
  //
  // Each copy loads on a gated clock, as the partition's own block registers
  // do. With a load enable, every one of the 2,560 flip-flops took a
  // multiplexer, and the enable's buffer tree and the multiplexers' place
  // between the read register and the flip-flops made the broadcast load the
  // top's worst setup path. The gates take the enable at four pins, and the
  // read data goes straight to D. The copies have the same inputs, so they
  // are marked to keep synthesis from merging them into one register.
  logic [3:0] copy_clock;

  for (genvar copy = 0; copy < 4; copy++) begin : g_copy_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_broadcast),
      .test_enable (scan_enable),
      .gated_clk   (copy_clock[copy])
    );
  end

  (* keep *)
  always_ff @(posedge copy_clock[0]) begin
    block0 <= read_data;
  end

  (* keep *)
  always_ff @(posedge copy_clock[1]) begin
    block1 <= read_data;
  end

  (* keep *)
  always_ff @(posedge copy_clock[2]) begin
    block2 <= read_data;
  end

  (* keep *)
  always_ff @(posedge copy_clock[3]) begin
    block3 <= read_data;
  end

  // ==========================================================================
  // Hand-off flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_valid <= 4'd0;
    end else if (load_broadcast) begin
      block_valid <= 4'hF;
    end else begin
      block_valid <= block_valid & ~block_ready;
    end
  end

endmodule
