// ----------------------------------------------------------------------------
// crossing_fifo.sv
// Gray-pointer FIFO from the ingress to the core domain
// ----------------------------------------------------------------------------

module crossing_fifo (
  input  logic         scan_enable,

  input  logic         write_clk,
  input  logic         write_reset_n,
  input  logic         core_reset_n,
  input  logic         write_enable,
  input  logic         write_last,
  input  logic [256:0] write_word,
  output logic [3:0]   write_count,
  output logic         write_blocked,
  output logic         write_core_reset_n,

  input  logic         read_clk,
  input  logic         read_reset_n,
  output logic         read_valid,
  output logic [256:0] read_word,
  input  logic         read_take,
  output logic         read_drop
);

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [3:0]   write_pointer;
  logic [3:0]   write_gray;
  logic [3:0]   complete_pointer;
  logic [3:0]   read_gray_synced;
  logic         core_reset_n_synced;
  logic         clear_pending;
  logic         clear_request;
  logic         clear_done;
  logic         clear_acknowledge_synced;
  logic [256:0] words [0:7];
  logic [3:0]   read_gray;
  logic         clear_acknowledge;

  signal_synchronizer #(.WIDTH(4)) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  signal_synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk      (write_clk),
    .async_in (core_reset_n),
    .sync_out (core_reset_n_synced)
  );

  signal_synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (write_clk),
    .async_in (clear_acknowledge),
    .sync_out (clear_acknowledge_synced)
  );

  assign write_core_reset_n = core_reset_n_synced;
  assign clear_done         = clear_request && clear_acknowledge_synced;

  // An ingress reset alone keeps the pointer, because the core may still be
  // reading behind it. The clear then moves it back to the end of the newest
  // complete vector, which erases the words of a vector cut by the reset.
  // Only a core reset, seen here through its synchronizer while the ingress
  // domain is also held, returns the pointers to zero.
  always_ff @(posedge write_clk) begin
    if (!write_reset_n && !core_reset_n_synced) begin
      write_pointer    <= 4'd0;
      write_gray       <= 4'd0;
      complete_pointer <= 4'd0;
    end else if (clear_done) begin
      write_pointer <= complete_pointer;
      write_gray    <= binary_to_gray(complete_pointer);
    end else if (write_enable) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= binary_to_gray(write_pointer + 4'd1);
      if (write_last) begin
        complete_pointer <= write_pointer + 4'd1;
      end
    end
  end

  assign write_count = write_pointer - gray_to_binary(read_gray_synced);

  // Clear handshake, four-phase. A request already raised runs to its end
  // through a further ingress reset, because the core acts on it once and
  // the pointer must follow. No beat is written while a clear is pending.
  always_ff @(posedge write_clk) begin
    if (!write_reset_n && !core_reset_n_synced) begin
      clear_pending <= 1'b1;
      clear_request <= 1'b0;
    end else begin
      if (clear_done) begin
        clear_request <= 1'b0;
      end else if (write_reset_n && clear_pending && !clear_acknowledge_synced) begin
        clear_request <= 1'b1;
      end

      if (!write_reset_n) begin
        clear_pending <= 1'b1;
      end else if (clear_done) begin
        clear_pending <= 1'b0;
      end
    end
  end

  assign write_blocked = clear_pending;

  // Storage, one clock gate per word
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic         word_clk;
    logic [256:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_word;
    end

    assign words[i] = word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  typedef enum logic [2:0] {
    READ_CLOSED,
    READ_OPEN,
    READ_CLOSING,
    READ_SAMPLING,
    READ_CLEARING
  } read_state_t;

  read_state_t  read_state;
  logic [3:0]   read_pointer;
  logic [3:0]   write_gray_synced;
  logic [3:0]   words_unread;
  logic         clear_request_synced;
  logic         request_seen_low;
  logic         head_valid;
  logic         head_loaded;
  logic         empty;
  logic         pop;
  logic [3:0]   vector_pointer;
  logic [9:0]   vector_beats_left;
  logic         vector_cut;

  signal_synchronizer #(.WIDTH(4)) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  signal_synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (read_clk),
    .async_in (clear_request),
    .sync_out (clear_request_synced)
  );

  assign empty        = (read_gray == write_gray_synced);
  assign read_valid   = head_valid && (read_state == READ_OPEN);
  assign pop          = (read_state == READ_OPEN) && !empty && (!head_valid || read_take);
  assign words_unread = gray_to_binary(write_gray_synced) - read_pointer;
  assign read_drop    = (read_state == READ_CLEARING) && vector_cut;

  // Newest vector read, its first word and the beats still unread, kept
  // from the head register a cycle after each pop
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      head_loaded       <= 1'b0;
      vector_pointer    <= 4'd0;
      vector_beats_left <= 10'd0;
    end else begin
      head_loaded <= pop;
      if (head_loaded && read_word[256]) begin
        vector_pointer    <= read_pointer - 4'd1;
        vector_beats_left <= read_word[62:53];
      end else if (head_loaded) begin
        vector_beats_left <= vector_beats_left - 10'd1;
      end else if (read_drop) begin
        vector_beats_left <= 10'd0;
      end
    end
  end

  // The newest vector read was cut by the ingress reset when more of its
  // beats are missing than the FIFO still holds, since every word of a
  // complete vector is written before the clear request.
  always_ff @(posedge read_clk) begin
    if (read_state == READ_SAMPLING) begin
      vector_cut <= (vector_beats_left > {6'd0, words_unread});
    end
  end

  // A request seen before the first low sample after a core reset may be a
  // stale one from before that reset, so it is ignored. The read side stays
  // closed until the request falls, because the write pointer moves back at
  // that edge and its synchronized copy is not used until a cycle later.
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_state        <= READ_CLOSED;
      request_seen_low  <= 1'b0;
      clear_acknowledge <= 1'b0;
      read_pointer      <= 4'd0;
      read_gray         <= 4'd0;
      head_valid        <= 1'b0;
    end else begin
      if (!clear_request_synced) begin
        request_seen_low <= 1'b1;
      end

      case (read_state)
        READ_CLOSED: begin
          if (clear_acknowledge && !clear_request_synced) begin
            read_state        <= READ_OPEN;
            clear_acknowledge <= 1'b0;
          end else if (!clear_acknowledge && clear_request_synced && request_seen_low) begin
            read_state <= READ_CLOSING;
          end
        end
        READ_OPEN: begin
          if (clear_request_synced && request_seen_low) begin
            read_state <= READ_CLOSING;
          end
        end
        READ_CLOSING: begin
          read_state <= READ_SAMPLING;
        end
        READ_SAMPLING: begin
          read_state <= READ_CLEARING;
        end
        READ_CLEARING: begin
          read_state        <= READ_CLOSED;
          clear_acknowledge <= 1'b1;
        end
        default: begin
          read_state <= READ_CLOSED;
        end
      endcase

      // A cut vector's words are dropped by moving the pointer back to its
      // first word, where the write side also resumes after the clear.
      if (read_drop) begin
        head_valid   <= 1'b0;
        read_pointer <= vector_pointer;
        read_gray    <= binary_to_gray(vector_pointer);
      end else if (pop) begin
        head_valid   <= 1'b1;
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= binary_to_gray(read_pointer + 4'd1);
      end else if (read_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Head register
  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_word <= words[read_pointer[2:0]];
    end
  end

endmodule
