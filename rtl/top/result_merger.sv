// ----------------------------------------------------------------------------
// result_merger.sv
// Drain result FIFO and result port
// ----------------------------------------------------------------------------

module result_merger (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         step_issue,
  input  logic         step_last,
  output logic         step_allowed,
  input  logic [3:0]   drain_sum_valid,
  input  logic [255:0] drain_sum,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [255:0] result_data,
  output logic         layer_returned
);

  // Eight entries keep the drain at one step per cycle, since a step is
  // counted for seven cycles from its issue to the output register.
  localparam int DEPTH         = 8;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // ==========================================================================
  // Steps in flight
  // ==========================================================================

  logic [COUNT_WIDTH-1:0] in_flight;
  logic                   last_pending;
  logic                   returned;
  logic                   returned_last;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH:0]   committed;

  // A return with nothing in flight can only be a partition that is still
  // leaving its retimed reset, so it is ignored.
  assign returned      = (&drain_sum_valid) && (in_flight != '0);
  assign returned_last = last_pending && (in_flight == COUNT_WIDTH'(1));
  assign committed     = {1'b0, stored} + {1'b0, in_flight};
  assign step_allowed  = !last_pending && (committed < (COUNT_WIDTH + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight    <= '0;
      last_pending <= 1'b0;
    end else begin
      in_flight <= in_flight + COUNT_WIDTH'(step_issue) - COUNT_WIDTH'(returned);
      if (step_issue && step_last) begin
        last_pending <= 1'b1;
      end else if (returned && returned_last) begin
        last_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Result FIFO
  // ==========================================================================

  logic [256:0]             entries [0:DEPTH-1];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     full;
  logic                     output_load;

  assign full = (stored == COUNT_WIDTH'(DEPTH));

  // The entry at the write pointer loads the partitions' sums in every cycle
  // and is kept once a return moves the pointer on. Its enable then depends
  // only on local registers and not on drain_sum_valid, which comes from the
  // return stage halfway to the partitions.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((write_pointer == POINTER_WIDTH'(i)) && !full) begin
        entries[i] <= {returned_last, drain_sum};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (returned) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (output_load) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(returned) - COUNT_WIDTH'(output_load);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_valid;
  logic output_last;

  assign output_load = (stored != '0) && (!output_valid || result_ready);

  always_ff @(posedge clk) begin
    if (output_load) begin
      {output_last, result_data} <= entries[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
    end else if (result_ready) begin
      output_valid <= 1'b0;
    end
  end

  // The last flag sits unreset beside the data, so it is qualified by valid to
  // keep it known after reset.
  assign result_valid   = output_valid && reset_n;
  assign result_last    = output_last && result_valid;
  assign layer_returned = result_valid && result_ready && result_last;

endmodule
