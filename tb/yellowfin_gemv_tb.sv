// ----------------------------------------------------------------------------
// yellowfin_gemv_tb.sv
// Self-checking top-level testbench of yellowfin_gemv
// ----------------------------------------------------------------------------

module yellowfin_gemv_tb;
  import yellowfin_model_pkg::*;

  // ==========================================================================
  // Stimulus random streams
  // ==========================================================================

  class random_stream;
    logic [31:0] state;

    function new(input logic [31:0] seed);
      state = (seed * 32'h9E3779B1) ^ 32'h5BD1E995;
      if (state == 32'd0) begin
        state = 32'h1;
      end
    endfunction

    function logic [31:0] next();
      state = sign_advance(state);
      return state;
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Finds the seed whose first block flips nearest to a Walsh row, and the
  // vector that drives that row's sum to its extreme. The block size comes in
  // as an argument so that the compiler does not unroll the search.
  class rotation_search;
    static function gemv_layer extreme_layer(input bit positive, input logic [31:0] key,
                                              input int size);
      logic [63:0] target;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] best_seed = 32'h1;
      logic [63:0] best_flips = '0;
      logic [63:0] best_target = '0;
      int          best_miss = 65;
      int          miss;
      gemv_layer   layer;
      int          sum;

      for (int row = 0; row < size; row++) begin
        for (int j = 0; j < size; j++) begin
          target[j] = ($countones(row & j) % 2 == 1) ? !positive : positive;
        end
        for (int a = -1; a < size / 2; a++) begin
          for (int b = a; b < size / 2; b++) begin
            first = target[31:0];
            if (a >= 0) begin
              first[a] = ~first[a];
            end
            if (b >= 0 && b != a) begin
              first[b] = ~first[b];
            end
            if (first == 32'd0 || sign_retreat(first) == 32'd0) begin
              continue;
            end
            second = sign_advance(first);
            miss   = $countones({second, first} ^ target);
            if (miss < best_miss) begin
              best_miss   = miss;
              best_seed   = sign_retreat(first);
              best_flips  = {second, first};
              best_target = target;
            end
          end
        end
      end

      layer = new(best_seed, 8, 64, 3, key);
      for (int j = 0; j < size; j++) begin
        layer.activation[j] = (best_flips[j] == best_target[j]) ? 8'sh80 : 8'sd127;
      end
      sum = 8192 - (best_miss);
      $display("rotation extreme %s: seed %h, %0d of 64 flips matched, |t| = %0d",
               positive ? "positive" : "negative", best_seed, 64 - best_miss, sum);
      return layer;
    endfunction
  endclass

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  localparam real INGRESS_PERIOD_NS = 1.25;
  localparam real QUIET_NS          = 0.15;
  localparam int  WATCHDOG_CYCLES   = 20000;
  localparam real TEST_LIMIT_NS     = 200000.0;
  localparam int  MAX_PRINTED       = 20;

  real          core_period_ns = 0.9434;
  logic         core_clk       = 1'b0;
  logic         ingress_clk    = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         ingress_rst_n  = 1'b1;

  logic         ingress_valid  = 1'b0;
  logic         ingress_ready;
  logic         ingress_config = 1'b0;
  logic [255:0] ingress_data   = '0;
  logic [3:0]   weight_valid   = '0;
  logic [3:0]   weight_ready;
  logic [383:0] weight_data [4];
  logic         result_valid;
  logic         result_ready   = 1'b0;
  logic         result_last;
  logic [255:0] result_data;
  logic         status_busy;
  logic         status_error;
  logic         scan_enable    = 1'b0;
  logic [31:0]  scan_in        = '0;
  logic [31:0]  scan_out;

  yellowfin_gemv dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ingress_clk    (ingress_clk),
    .ingress_rst_n  (ingress_rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_config (ingress_config),
    .ingress_data   (ingress_data),
    .weight0_valid  (weight_valid[0]),
    .weight0_ready  (weight_ready[0]),
    .weight0_data   (weight_data[0]),
    .weight1_valid  (weight_valid[1]),
    .weight1_ready  (weight_ready[1]),
    .weight1_data   (weight_data[1]),
    .weight2_valid  (weight_valid[2]),
    .weight2_ready  (weight_ready[2]),
    .weight2_data   (weight_data[2]),
    .weight3_valid  (weight_valid[3]),
    .weight3_ready  (weight_ready[3]),
    .weight3_data   (weight_data[3]),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_last    (result_last),
    .result_data    (result_data),
    .status_busy    (status_busy),
    .status_error   (status_error),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9434;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(INGRESS_PERIOD_NS / 2.0) ingress_clk = ~ingress_clk;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_list         = "workload";
  string        test_name         = "workload";
  int           seed              = 1;
  int           errors            = 0;
  int           tests_failed      = 0;
  bit           checks_armed      = 1'b0;
  bit           finished          = 1'b0;
  realtime      test_start        = 0.0;

  longint       core_cycle        = 0;
  longint       ingress_cycle     = 0;
  longint       last_progress     = 0;
  realtime      last_core_edge    = 0.0;
  realtime      last_core_step    = 0.0;
  realtime      last_ingress_edge = 0.0;

  random_stream stimulus;
  random_stream ingress_random;
  random_stream result_random;
  random_stream weight_random [4];

  // stall settings, in percent
  int           ingress_gap       = 0;
  int           weight_stall [4]  = '{0, 0, 0, 0};
  int           result_stall      = 0;
  bit           ingress_hold      = 1'b0;
  bit           weight_hold       = 1'b0;
  bit           result_hold       = 1'b0;
  int           result_passes     = 0;

  // Ingress beats to send, with their kind and the layer they complete
  localparam int BEAT_DATA     = 0;
  localparam int BEAT_CONFIG   = 1;
  localparam int BEAT_LAST     = 2;
  localparam int BEAT_DROPPED  = 3;
  logic [256:0] ingress_beats [$];
  int           ingress_kinds [$];
  gemv_layer    ingress_layers [$];
  bit           ingress_prequeued [$];
  bit           vector_open       = 1'b0;
  int           beats_accepted    = 0;

  // layers in flight
  gemv_layer    weight_queue [4][$];
  int           weight_index [4]  = '{0, 0, 0, 0};
  gemv_layer    result_queue [$];
  int           result_row        = 0;
  int           layers_checked    = 0;
  int           beats_checked     = 0;

  // status checks
  bit           error_expected    = 1'b0;
  realtime      error_due         = 0.0;
  bit           error_seen        = 1'b0;
  bit           busy_checks       = 1'b1;
  bit           result_waiting    = 1'b0;
  logic [255:0] result_held       = '0;
  logic         result_last_held  = 1'b0;

  // rate window
  longint       window_weights    = 0;
  longint       window_first      = -1;
  longint       window_last       = -1;

  // weight pauses between rows that share a partial-sum word
  bit           word_pauses       = 1'b0;
  int           weight_pause [4]  = '{0, 0, 0, 0};
  longint       row_taken [4]     = '{0, 0, 0, 0};
  int           row_pairs         = 0;
  int           row_pairs_exact   = 0;

  // weight beats taken on each port since the last core reset
  int           port_beats [4]    = '{0, 0, 0, 0};

  // Streams from before a reset, which the sources keep presenting until the
  // reset takes effect, and first beats to offer once it has
  logic [256:0] old_ingress_beats [$];
  int           old_ingress_kinds [$];
  gemv_layer    old_ingress_layers [$];
  bit           old_ingress_prequeued [$];
  gemv_layer    old_weight_queue [4][$];
  int           old_weight_index [4]  = '{0, 0, 0, 0};
  bit           ingress_offer_due     = 1'b0;
  bit           weight_offer_due [4]  = '{1'b0, 1'b0, 1'b0, 1'b0};
  int           old_beats             = 0;
  int           old_results           = 0;

  // ingress beats at the last edge before an ingress reset alone, and the
  // offer at the first edge in reset
  int           kept_beats            = 0;
  bit           edge_taken            = 1'b0;
  bit           reset_edge_offered    = 1'b0;
  bit           reset_edge_taken      = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  // One verdict line for each test of the list
  function automatic void report_test();
    if (old_beats != 0 || old_results != 0) begin
      $display("%s: %0d beats taken and %0d result beats returned before a reset took effect",
               test_name, old_beats, old_results);
    end
    if (kept_beats != 0) begin
      $display("%s: %0d ingress beats taken at the last edge before an ingress reset and kept",
               test_name, kept_beats);
    end
    if (errors == 0) begin
      $display("TEST %s PASS: %0d layers, %0d result beats checked", test_name, layers_checked,
               beats_checked);
    end else begin
      tests_failed++;
      $display("TEST %s FAIL: %0d errors, %0d layers checked", test_name, errors,
               layers_checked);
    end
  endfunction

  task automatic finish_run();
    if (tests_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // Edges of the reset table, counted in each domain's own clock from the
  // change of its reset input
  localparam int     CORE_LAST_TRANSFER    = 2;
  localparam int     CORE_RUNS             = 13;
  localparam int     INGRESS_LAST_TRANSFER = 1;
  localparam int     INGRESS_RUNS          = 4;
  localparam int     INGRESS_CLEARING      = 16;
  localparam longint NEVER                 = 64'h3FFF_FFFF_FFFF_FFFF;

  // Edges are numbered from the start of the run, so between two edges the
  // last one taken is core_cycle, and at a rising edge it is core_cycle + 1.
  // A domain is in reset at edges reset_from to reset_until. Transfers up to
  // old_until belong to the traffic before the reset.
  longint       core_reset_from     = 0;
  longint       core_reset_until    = -1;
  longint       core_old_until      = -1;
  bit           core_discard_due    = 1'b0;
  longint       ingress_reset_from  = 0;
  longint       ingress_reset_until = -1;
  longint       ingress_old_until   = -1;
  bit           ingress_alone       = 1'b0;
  longint       ingress_ready_due   = -1;

  // The core domain's held reset, which also resets the ingress domain. It
  // falls at the core's last transfer edge and rises at its last edge in reset.
  bit           core_held_n         = 1'b1;

  function automatic bit core_in_reset();
    return core_cycle + 1 >= core_reset_from && core_cycle + 1 <= core_reset_until;
  endfunction

  function automatic bit ingress_in_reset();
    return ingress_cycle + 1 >= ingress_reset_from && ingress_cycle + 1 <= ingress_reset_until;
  endfunction

  always @(posedge core_clk) begin
    if (last_core_edge > 0.0) begin
      last_core_step = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ingress_clk) begin
    last_ingress_edge = $realtime;
    ingress_cycle <= ingress_cycle + 1;
  end

  // Pin changes

  function automatic void set_core_reset(input bit level);
    if (!level && core_rst_n) begin
      core_reset_fell();
    end else if (level && !core_rst_n && core_reset_until == NEVER) begin
      core_reset_until = core_cycle + CORE_RUNS - 1;
    end
    core_rst_n = level;
  endfunction

  // A vector left open by an ingress reset alone is closed at the last edge
  // that can complete a transfer, because a beat taken there still counts.
  function automatic void set_ingress_reset(input bit level);
    if (!level && ingress_rst_n) begin
      edge_taken         = 1'b0;
      reset_edge_offered = 1'b0;
      reset_edge_taken   = 1'b0;
      if (core_held_n) begin
        keep_ingress_stream();
        ingress_alone = core_rst_n && core_reset_until < core_cycle + 1;
        ingress_input_fell();
      end else begin
        drop_ingress_stream();
        vector_open = 1'b0;
      end
    end else if (level && !ingress_rst_n && core_held_n) begin
      ingress_input_rose();
    end
    ingress_rst_n = level;
  endfunction

  // A new window when the last one has ended, so that the edges before it
  // still complete transfers. Otherwise the domain is still in reset, or its
  // old traffic still runs, and only the streams queued since are dropped.
  function automatic void core_reset_fell();
    if (core_reset_until < core_cycle + CORE_LAST_TRANSFER) begin
      core_reset_from = core_cycle + CORE_LAST_TRANSFER + 1;
      core_old_until  = core_cycle + CORE_LAST_TRANSFER;
      for (int p = 0; p < PARTITIONS; p++) begin
        old_weight_queue[p] = weight_queue[p];
        old_weight_index[p] = weight_index[p];
      end
    end
    core_reset_until = NEVER;
    core_discard_due = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_queue[p].delete();
      weight_index[p]     = 0;
      weight_pause[p]     = 0;
      port_beats[p]       = 0;
      weight_offer_due[p] = 1'b0;
    end

    // The ingress domain follows at the held reset's fall.
    if (ingress_rst_n && core_held_n) begin
      keep_ingress_stream();
      ingress_old_until = NEVER;
    end else begin
      drop_ingress_stream();
    end
    ingress_alone = 1'b0;
    vector_open   = 1'b0;
  endfunction

  // While the domain is still in reset, the source restarts at its next
  // edge, at which ready is low.
  function automatic void ingress_input_fell();
    if (ingress_reset_until < ingress_cycle + INGRESS_LAST_TRANSFER) begin
      ingress_reset_from = ingress_cycle + INGRESS_LAST_TRANSFER + 1;
      ingress_old_until  = ingress_cycle + INGRESS_LAST_TRANSFER;
    end else begin
      ingress_old_until  = ingress_cycle + 1;
    end
    ingress_reset_until = NEVER;
  endfunction

  function automatic void ingress_input_rose();
    if (ingress_reset_until == NEVER) begin
      ingress_reset_until = ingress_cycle + INGRESS_RUNS - 1;
    end
  endfunction

  // Moves the ingress stream aside for its old traffic, unless old traffic
  // already runs, in which case the stream queued since is dropped
  function automatic void keep_ingress_stream();
    if (ingress_old_until > ingress_cycle) begin
      drop_ingress_stream();
      return;
    end
    old_ingress_beats     = ingress_beats;
    old_ingress_kinds     = ingress_kinds;
    old_ingress_layers    = ingress_layers;
    old_ingress_prequeued = ingress_prequeued;
    drop_ingress_stream();
  endfunction

  function automatic void drop_ingress_stream();
    ingress_beats.delete();
    ingress_kinds.delete();
    ingress_layers.delete();
    ingress_prequeued.delete();
    ingress_offer_due = 1'b0;
  endfunction

  // Called at a core edge: the held reset, and the ingress domain with it
  function automatic void update_core_held();
    bit held_n;

    held_n = !(core_cycle + 1 >= core_reset_from - 1 && core_cycle + 1 < core_reset_until);
    if (held_n == core_held_n) begin
      return;
    end
    core_held_n = held_n;
    if (ingress_rst_n && !held_n) begin
      ingress_input_fell();
    end else if (ingress_rst_n) begin
      ingress_input_rose();
    end
  endfunction

  // The restart of a source: the old stream is dropped, and the new one's
  // first beat is offered at the first edge at which the domain is in reset
  function automatic void restart_ingress();
    ingress_old_until = ingress_cycle;
    vector_open       = 1'b0;
    old_ingress_beats.delete();
    old_ingress_kinds.delete();
    old_ingress_layers.delete();
    old_ingress_prequeued.delete();
    if (ingress_beats.size() != 0 &&
        (ingress_offer_due || (!ingress_hold && !ingress_random.chance(ingress_gap)))) begin
      ingress_valid  <= 1'b1;
      ingress_config <= ingress_beats[0][256];
      ingress_data   <= ingress_beats[0][255:0];
    end else begin
      ingress_valid  <= 1'b0;
    end
    ingress_offer_due = 1'b0;
  endfunction

  function automatic void restart_weights(input int p);
    old_weight_queue[p].delete();
    old_weight_index[p] = 0;
    if (weight_queue[p].size() != 0 &&
        (weight_offer_due[p] || (!weight_hold && !weight_random[p].chance(weight_stall[p])))) begin
      weight_valid[p] <= 1'b1;
      weight_data[p]  <= weight_queue[p][0].weight_beat(p, weight_index[p]);
    end else begin
      weight_valid[p] <= 1'b0;
    end
    weight_offer_due[p] = 1'b0;
  endfunction

  // Everything in flight is discarded once a core reset takes effect.
  function automatic void discard_results();
    result_queue.delete();
    result_row       = 0;
    result_waiting   = 1'b0;
    error_expected   = 1'b0;
    error_seen       = 1'b0;
    core_discard_due = 1'b0;
  endfunction

  // Reset pins move only at a point clear of every rising edge, so that no
  // transfer is in doubt.
  task automatic wait_quiet_point();
    forever begin
      if ($realtime - last_core_edge >= QUIET_NS &&
          $realtime - last_core_edge <= core_period_ns - QUIET_NS &&
          $realtime - last_ingress_edge >= QUIET_NS &&
          $realtime - last_ingress_edge <= INGRESS_PERIOD_NS - QUIET_NS) begin
        break;
      end
      #0.05;
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ingress_cycles(input int count);
    repeat (count) @(negedge ingress_clk);
  endtask

  // ==========================================================================
  // Layer bookkeeping
  // ==========================================================================

  function automatic void push_beat(input bit is_config, input logic [255:0] data,
                                    input int kind, input gemv_layer layer,
                                    input bit prequeued);
    ingress_beats.push_back({is_config, data});
    ingress_kinds.push_back(kind);
    ingress_layers.push_back(layer);
    ingress_prequeued.push_back(prequeued);
  endfunction

  function automatic void queue_weights(input gemv_layer layer);
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_queue[p].push_back(layer);
    end
  endfunction

  // Weights of a prequeued layer are offered at once, ahead of its vector,
  // which is legal only while it is the next layer to complete.
  task automatic send_layer(input gemv_layer layer, input bit prequeue = 1'b0);
    layer.compute();
    push_beat(1'b1, layer.config_beat(), BEAT_CONFIG, null, 1'b0);
    for (int j = 0; j < layer.activation_beats(); j++) begin
      push_beat(1'b0, layer.activation_beat(j),
                (j == layer.activation_beats() - 1) ? BEAT_LAST : BEAT_DATA,
                (j == layer.activation_beats() - 1) ? layer : null, prequeue);
    end
    if (prequeue) begin
      queue_weights(layer);
    end
  endtask

  function automatic gemv_layer random_layer(input int rows, input int columns, input int bits);
    gemv_layer layer;
    layer = new(stimulus.next(), rows, columns, bits, stimulus.next());
    for (int c = 0; c < columns; c++) begin
      layer.activation[c] = 8'(stimulus.next());
    end
    layer.padding = {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next(),
                     stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next(),
                     stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()};
    return layer;
  endfunction

  function automatic bit work_pending();
    return ingress_beats.size() != 0 || vector_open || result_queue.size() != 0;
  endfunction

  task automatic wait_done();
    while (work_pending()) begin
      @(negedge core_clk);
    end
  endtask

  // ==========================================================================
  // Ingress source
  // ==========================================================================

  function automatic void take_ingress_beat(input int kind, input gemv_layer layer,
                                            input bit prequeued);
    last_progress = core_cycle;
    beats_accepted++;
    case (kind)
      BEAT_CONFIG: begin
        vector_open = 1'b1;
      end
      BEAT_LAST: begin
        vector_open = 1'b0;
        result_queue.push_back(layer);
        if (!prequeued) begin
          queue_weights(layer);
        end
      end
      BEAT_DROPPED: begin
        if (!error_expected) begin
          error_due = $realtime + 8.5 * core_period_ns;
        end
        error_expected = 1'b1;
      end
      default: begin
      end
    endcase
  endfunction

  // Until a reset takes effect, the source keeps offering its old stream. An
  // ingress reset alone keeps the beats then taken, which complete a vector
  // or are dropped as at any other edge. In a core reset they are discarded
  // with the rest of that traffic.
  always @(posedge ingress_clk) begin
    automatic bit old = ingress_cycle + 1 <= ingress_old_until;

    if (ingress_valid && ingress_ready) begin
      if (ingress_in_reset()) begin
        fail("ingress beat accepted while the ingress domain is in reset");
      end
      if (old && old_ingress_kinds.size() == 0) begin
        fail("ingress port accepted a beat that was not offered");
      end else if (old) begin
        if (ingress_alone) begin
          kept_beats++;
          edge_taken = 1'b1;
          take_ingress_beat(old_ingress_kinds[0], old_ingress_layers[0],
                            old_ingress_prequeued[0]);
        end else begin
          old_beats++;
        end
        void'(old_ingress_beats.pop_front());
        void'(old_ingress_kinds.pop_front());
        void'(old_ingress_layers.pop_front());
        void'(old_ingress_prequeued.pop_front());
      end else begin
        take_ingress_beat(ingress_kinds[0], ingress_layers[0], ingress_prequeued[0]);
        void'(ingress_beats.pop_front());
        void'(ingress_kinds.pop_front());
        void'(ingress_layers.pop_front());
        void'(ingress_prequeued.pop_front());
      end
      ingress_valid <= 1'b0;
    end

    if (old && ingress_cycle + 1 == ingress_old_until) begin
      restart_ingress();
    end else if (old && (!ingress_valid || ingress_ready)) begin
      if (old_ingress_beats.size() != 0) begin
        ingress_valid  <= 1'b1;
        ingress_config <= old_ingress_beats[0][256];
        ingress_data   <= old_ingress_beats[0][255:0];
      end else begin
        ingress_valid  <= 1'b0;
      end
    end else if (!ingress_valid || ingress_ready) begin
      if (ingress_beats.size() != 0 && !ingress_hold && !ingress_random.chance(ingress_gap)) begin
        ingress_valid  <= 1'b1;
        ingress_config <= ingress_beats[0][256];
        ingress_data   <= ingress_beats[0][255:0];
      end else begin
        ingress_valid  <= 1'b0;
      end
    end
  end

  // Puts the next beat on the port between edges, so that it is offered at
  // the very next edge, or at the restart while old traffic still runs
  task automatic offer_ingress_now();
    if (ingress_old_until > ingress_cycle) begin
      ingress_offer_due = 1'b1;
    end else if (ingress_beats.size() != 0) begin
      ingress_valid  <= 1'b1;
      ingress_config <= ingress_beats[0][256];
      ingress_data   <= ingress_beats[0][255:0];
    end
  endtask

  // ==========================================================================
  // Weight sources
  // ==========================================================================

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_data[p] = '0;
    end
  end

  always @(posedge core_clk) begin
    automatic bit old = core_cycle + 1 <= core_old_until;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (weight_valid[p] && weight_ready[p] && old) begin
        old_beats++;
        if (old_weight_queue[p].size() == 0) begin
          fail($sformatf("weight port %0d accepted a beat that was not offered", p));
        end else begin
          old_weight_index[p]++;
          if (old_weight_index[p] == old_weight_queue[p][0].weight_beats()) begin
            void'(old_weight_queue[p].pop_front());
            old_weight_index[p] = 0;
          end
        end
        weight_valid[p] <= 1'b0;
      end else if (weight_valid[p] && weight_ready[p]) begin
        last_progress = core_cycle;
        if (weight_queue[p].size() == 0) begin
          fail($sformatf("weight port %0d accepted a beat that was not offered", p));
        end else begin
          if (window_first < 0) begin
            window_first = core_cycle;
          end
          window_last     = core_cycle;
          window_weights += BEAT_BITS / weight_queue[p][0].bits;
          port_beats[p]++;
          if (word_pauses) begin
            count_row_pair(weight_queue[p][0], p, weight_index[p]);
          end
          weight_index[p]++;
          if (weight_index[p] == weight_queue[p][0].weight_beats()) begin
            void'(weight_queue[p].pop_front());
            weight_index[p] = 0;
          end
          if (word_pauses && weight_queue[p].size() != 0) begin
            weight_pause[p] = pause_before(weight_queue[p][0], p, weight_index[p]);
          end
        end
        weight_valid[p] <= 1'b0;
      end

      if (old && core_cycle + 1 == core_old_until) begin
        restart_weights(p);
      end else if (old && (!weight_valid[p] || weight_ready[p])) begin
        if (old_weight_queue[p].size() != 0) begin
          weight_valid[p] <= 1'b1;
          weight_data[p]  <= old_weight_queue[p][0].weight_beat(p, old_weight_index[p]);
        end else begin
          weight_valid[p] <= 1'b0;
        end
      end else if (!weight_valid[p] || weight_ready[p]) begin
        if (weight_pause[p] > 0) begin
          weight_pause[p]--;
          weight_valid[p] <= 1'b0;
        end else if (weight_queue[p].size() != 0 && !weight_hold &&
                     !weight_random[p].chance(weight_stall[p])) begin
          weight_valid[p] <= 1'b1;
          weight_data[p]  <= weight_queue[p][0].weight_beat(p, weight_index[p]);
        end else begin
          weight_valid[p] <= 1'b0;
        end
      end
    end
  end

  task automatic offer_weights_now();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (core_old_until > core_cycle) begin
        weight_offer_due[p] = 1'b1;
      end else if (weight_queue[p].size() != 0) begin
        weight_valid[p] <= 1'b1;
        weight_data[p]  <= weight_queue[p][0].weight_beat(p, weight_index[p]);
      end
    end
  endtask

  // Idle cycles before weight beat index of a 3-bit layer, whose beats are
  // its steps. Local rows 2j and 2j + 1 share a partial-sum word, so the
  // second waits 1 to 4 cycles after the first, and row 1 exactly 2. At
  // R = 2, row 0 of the next block shares the word with row 1 as well.
  function automatic int pause_before(input gemv_layer layer, input int partition,
                                      input int index);
    int rows;
    int row;
    int block;

    if (layer.bits != 3) begin
      return 0;
    end
    rows  = layer.local_rows();
    row   = index % rows;
    block = index / rows;
    if (row == 1) begin
      return 2;
    end
    if (row % 2 == 1) begin
      return 1 + (row / 2 + block + partition) % 4;
    end
    if (row == 0 && rows == 2 && block > 0) begin
      return 1 + (block + partition) % 4;
    end
    return 0;
  endfunction

  // Counts the row-1 beats taken exactly two idle cycles after row 0
  function automatic void count_row_pair(input gemv_layer layer, input int partition,
                                         input int index);
    int row;

    if (layer.bits != 3 || layer.local_rows() < 2) begin
      return;
    end
    row = index % layer.local_rows();
    if (row == 0) begin
      row_taken[partition] = core_cycle;
    end else if (row == 1) begin
      row_pairs++;
      if (core_cycle - row_taken[partition] == 3) begin
        row_pairs_exact++;
      end
    end
  endfunction

  // ==========================================================================
  // Result sink and output checks
  // ==========================================================================

  always @(posedge core_clk) begin
    automatic bit idle     = result_queue.size() == 0 && !vector_open;
    automatic bit released = core_cycle + 1 > core_reset_until;

    // handshakes in reset, which also arms the checks at power-up
    if (core_in_reset()) begin
      checks_armed = 1'b1;
      if (weight_ready != 4'd0) begin
        fail($sformatf("weight ready %b while the core domain is in reset", weight_ready));
      end
      if (result_valid) begin
        fail("result_valid while the core domain is in reset");
      end
      if (core_discard_due) begin
        discard_results();
      end
      result_waiting = 1'b0;
    end

    // the first edge at which the domain runs
    if (core_cycle + 1 == core_reset_until + 1 && (status_busy || status_error)) begin
      fail($sformatf("status busy %b error %b when the core domain leaves reset", status_busy,
                     status_error));
    end
    update_core_held();

    if (checks_armed && !core_in_reset()) begin
      // results, including those that leave before a reset takes effect
      if (result_waiting) begin
        if (!result_valid || result_data !== result_held || result_last !== result_last_held) begin
          fail("result beat changed or withdrawn before its transfer");
        end
      end
      result_waiting = 1'b0;

      if (result_valid && result_ready) begin
        last_progress = core_cycle;
        if (result_passes > 0) begin
          result_passes--;
        end
        if (core_cycle + 1 <= core_old_until) begin
          old_results++;
        end
        if (result_queue.size() == 0) begin
          fail($sformatf("unexpected result beat %h", result_data));
        end else begin
          check_result_beat();
        end
      end else if (result_valid) begin
        result_waiting   = 1'b1;
        result_held      = result_data;
        result_last_held = result_last;
      end

      // weight ready only while a layer is known
      for (int p = 0; p < PARTITIONS; p++) begin
        if (weight_ready[p] && result_queue.size() == 0) begin
          fail($sformatf("weight%0d_ready with no layer loaded", p));
        end
      end
    end

    // status outputs, from the release on
    if (checks_armed && released) begin
      if (busy_checks) begin
        if ((weight_ready != 4'd0 || result_valid) && !status_busy) begin
          fail("status_busy low while weights are taken or a result is offered");
        end
        if (idle && status_busy) begin
          fail("status_busy high with no layer loaded or returning");
        end
      end

      if (status_error) begin
        error_seen = 1'b1;
        if (!error_expected) begin
          fail("status_error without a dropped beat");
        end
      end else begin
        if (error_seen) begin
          fail("status_error fell without a core reset");
        end
        if (error_expected && $realtime > error_due) begin
          fail("status_error not set within 8 core cycles of a dropped beat");
          error_seen = 1'b1;
        end
      end
    end

    // A pass lets one beat through a held port.
    if (result_passes > 0) begin
      result_ready <= 1'b1;
    end else if (result_stall > 0) begin
      result_ready <= !result_hold && !result_random.chance(result_stall);
    end else begin
      result_ready <= !result_hold;
    end
  end

  task automatic check_result_beat();
    gemv_layer    layer;
    logic [255:0] expected;
    bit           last;

    layer    = result_queue[0];
    expected = layer.result_beat(result_row);
    last     = result_row == layer.local_rows() - 1;
    beats_checked++;
    if ($isunknown(result_data)) begin
      fail($sformatf("layer %s seed %h result beat %0d has unknown bits: %h", layer.name,
                     layer.seed, result_row, result_data));
    end else if (result_data !== expected) begin
      fail($sformatf("layer %s seed %h result beat %0d: got %h, expected %h", layer.name,
                     layer.seed, result_row, result_data, expected));
    end
    if (result_last !== last) begin
      fail($sformatf("layer %s result beat %0d: result_last %b, expected %b", layer.name,
                     result_row, result_last, last));
    end
    if (last) begin
      void'(result_queue.pop_front());
      result_row = 0;
      layers_checked++;
    end else begin
      result_row++;
    end
  endtask

  // ingress ready in reset, and its return after an ingress reset alone
  always @(posedge ingress_clk) begin
    if (ingress_in_reset() && ingress_ready) begin
      fail("ingress_ready while the ingress domain is in reset");
    end
    if (ingress_cycle + 1 == ingress_reset_from) begin
      reset_edge_offered = ingress_valid;
      reset_edge_taken   = ingress_valid && ingress_ready;
    end
    // Ready at an edge before the reset takes effect does not count.
    if (ingress_ready_due >= 0 && ingress_ready && ingress_cycle + 1 > ingress_reset_until) begin
      ingress_ready_due = -1;
    end else if (ingress_ready_due >= 0 && ingress_cycle + 1 >= ingress_ready_due) begin
      fail($sformatf("ingress_ready not back within %0d ingress cycles of the release",
                     INGRESS_CLEARING));
      ingress_ready_due = -1;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (checks_armed && !finished && work_pending() &&
        core_cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d core cycles, %0d layers awaiting results",
                     WATCHDOG_CYCLES, result_queue.size()));
      report_test();
      finish_run();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both pins, at the start of every test
  task automatic power_on_reset();
    if ($realtime < 1.0) begin
      #(1.0 - $realtime);
    end else begin
      wait_quiet_point();
    end
    set_core_reset(1'b0);
    set_ingress_reset(1'b0);
    wait_core_cycles(12);
    wait_quiet_point();
    set_core_reset(1'b1);
    set_ingress_reset(1'b1);
    wait_ingress_cycles(4);
  endtask

  task automatic pulse_core_reset(input real width_ns);
    wait_quiet_point();
    set_core_reset(1'b0);
    #(width_ns);
    wait_quiet_point();
    set_core_reset(1'b1);
  endtask

  // Distance from a coming time to the nearest rising edge of either clock,
  // from the edges already seen and the periods as simulated
  function automatic real edge_distance(input realtime at);
    real since;
    real phase;
    real distance;

    since    = at - last_core_edge;
    phase    = since - last_core_step * $floor(since / last_core_step);
    distance = (phase < last_core_step - phase) ? phase : last_core_step - phase;
    since    = at - last_ingress_edge;
    phase    = since - INGRESS_PERIOD_NS * $floor(since / INGRESS_PERIOD_NS);
    if (phase < distance) begin
      distance = phase;
    end
    if (INGRESS_PERIOD_NS - phase < distance) begin
      distance = INGRESS_PERIOD_NS - phase;
    end
    return distance;
  endfunction

  // A point from which a pulse of the given width has both ends clear of
  // every rising edge
  task automatic wait_clear_pulse(input real width_ns);
    forever begin
      wait_quiet_point();
      if (edge_distance($realtime + width_ns) >= QUIET_NS) begin
        break;
      end
      #0.05;
    end
  endtask

  task automatic pulse_core_reset_exact(input real width_ns);
    wait_clear_pulse(width_ns);
    set_core_reset(1'b0);
    #(width_ns);
    set_core_reset(1'b1);
  endtask

  // ==========================================================================
  // Rate measurement
  // ==========================================================================

  function automatic void open_window();
    window_weights = 0;
    window_first   = -1;
    window_last    = -1;
  endfunction

  function automatic real window_rate();
    if (window_first < 0) begin
      return 0.0;
    end
    return real'(window_weights) / real'(window_last - window_first + 1);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    gemv_layer layer;
    layer = random_layer(4096, 4096, 3);
    open_window();
    send_layer(layer);
    wait_done();
    $display("workload %s: %0d weights in %0d core cycles", layer.name, window_weights,
             window_last - window_first + 1);
    $display("FIGURE weights_per_cycle %0.2f", window_rate());
  endtask

  task automatic test_rate();
    int        rows [4] = '{8, 16, 32, 64};
    gemv_layer layer;
    real       rate;
    real       floor_rate;

    foreach (rows[i]) begin
      layer = random_layer(rows[i], 16384, 3);
      open_window();
      send_layer(layer);
      wait_done();
      rate = window_rate();
      $display("FIGURE weights_per_cycle_m%0d %0.2f", rows[i], rate);

      // Full rate is one step per cycle on every port, less the one-block drift
      // that the partitions are allowed, so the span is at most steps + R.
      floor_rate = 512.0 * layer.steps() / (layer.steps() + layer.local_rows());
      if (rows[i] >= 32 && rate < floor_rate) begin
        fail($sformatf("M = %0d runs at %0.2f weights per cycle, below full rate %0.2f",
                       rows[i], rate, floor_rate));
      end
    end
  endtask

  task automatic test_back_to_back();
    send_layer(random_layer(512, 2048, 3));
    send_layer(random_layer(256, 1024, 3));
    send_layer(random_layer(64, 512, 2));
    send_layer(random_layer(8, 64, 3));
    send_layer(random_layer(40, 640, 3));
    wait_done();
  endtask

  task automatic test_bits2();
    // steps per partition: 1, 2, 35 and 28, against beats of one and a half steps
    send_layer(random_layer(8, 64, 2));
    send_layer(random_layer(64, 256, 3));
    send_layer(random_layer(16, 64, 2));
    send_layer(random_layer(8, 64, 3));
    send_layer(random_layer(40, 448, 2));
    send_layer(random_layer(56, 256, 2));
    send_layer(random_layer(128, 512, 3));
    wait_done();
  endtask

  task automatic test_forwarding();
    int rows [5] = '{8, 16, 24, 32, 40};
    foreach (rows[i]) begin
      send_layer(random_layer(rows[i], 1024, 3));
    end
    wait_done();
    foreach (rows[i]) begin
      send_layer(random_layer(rows[i], 512, 2));
    end
    wait_done();

    // irregular row distances from stalls
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_stall[p] = 30;
    end
    foreach (rows[i]) begin
      send_layer(random_layer(rows[i], 512, 3));
    end
    wait_done();
  endtask

  task automatic test_rotation();
    gemv_layer layer;

    send_layer(rotation_search::extreme_layer(1'b1, stimulus.next(), 64));
    send_layer(rotation_search::extreme_layer(1'b0, stimulus.next(), 64));

    // seed zero loads the fixed state
    layer = random_layer(16, 2048, 3);
    layer.seed = 32'h0;
    send_layer(layer);

    layer = random_layer(8, 1024, 3);
    layer.seed = 32'hFFFFFFFF;
    foreach (layer.activation[c]) begin
      layer.activation[c] = 8'sh80;
    end
    send_layer(layer);

    layer = random_layer(8, 1024, 2);
    foreach (layer.activation[c]) begin
      layer.activation[c] = 8'sd127;
    end
    send_layer(layer);

    // small values, so that many sums fall on a rounding tie
    layer = random_layer(24, 2048, 3);
    foreach (layer.activation[c]) begin
      layer.activation[c] = 8'(stimulus.below(5) - 2);
    end
    send_layer(layer);
    wait_done();
  endtask

  task automatic test_ingress_reset();
    gemv_layer dropped;
    gemv_layer running;
    gemv_layer waiting;

    // mid-vector: the layer is dropped and sent again
    dropped = random_layer(64, 2048, 3);
    send_layer(dropped);
    while (beats_accepted < 20) begin
      @(negedge ingress_clk);
    end
    wait_quiet_point();
    set_ingress_reset(1'b0);
    busy_checks = 1'b0;
    wait_ingress_cycles(4);
    ingress_hold = 1'b1;
    send_layer(random_layer(64, 2048, 3));
    wait_quiet_point();
    set_ingress_reset(1'b1);
    wait_ingress_ready_after_release();
    ingress_hold = 1'b0;
    wait_done();
    busy_checks = 1'b1;

    // mid-layer: the running layer and the complete one waiting behind it both run
    running = random_layer(256, 2048, 3);
    waiting = random_layer(8, 64, 3);
    send_layer(running);
    send_layer(waiting);
    while (!(weight_queue[0].size() != 0 && weight_queue[0][0] == running &&
             weight_index[0] >= 100)) begin
      @(negedge core_clk);
    end
    wait_quiet_point();
    set_ingress_reset(1'b0);
    if (weight_queue[0][0] != running || weight_index[0] > running.weight_beats() - 100) begin
      fail("mid-layer ingress reset came too late for the case it tests");
    end
    wait_ingress_cycles(3);
    ingress_hold = 1'b1;
    send_layer(random_layer(16, 128, 3));
    wait_quiet_point();
    set_ingress_reset(1'b1);
    wait_ingress_ready_after_release();
    ingress_hold = 1'b0;
    wait_done();

    // idle, a pulse shorter than a cycle
    wait_clear_pulse(0.3);
    set_ingress_reset(1'b0);
    #0.3;
    ingress_hold = 1'b1;
    send_layer(random_layer(32, 256, 2));
    set_ingress_reset(1'b1);
    wait_ingress_ready_after_release();
    ingress_hold = 1'b0;
    wait_done();
  endtask

  // Offers the first beat at once and checks that ready rises within the
  // clearing time after the ingress domain runs again
  task automatic wait_ingress_ready_after_release();
    offer_ingress_now();
    ingress_ready_due = ingress_reset_until + 1 + INGRESS_CLEARING;
    while (ingress_ready_due >= 0) begin
      @(negedge ingress_clk);
    end
  endtask

  // The configuration and the first beats of a vector that an ingress reset
  // will cut
  task automatic send_partial_vector(input gemv_layer layer, input int beats);
    push_beat(1'b1, layer.config_beat(), BEAT_CONFIG, null, 1'b0);
    for (int j = 0; j < beats; j++) begin
      push_beat(1'b0, layer.activation_beat(j), BEAT_DATA, null, 1'b0);
    end
  endtask

  // Waits until the ingress source has nothing more to offer, and then a few
  // cycles, so that no beat is taken in the last edges before a reset
  task automatic wait_ingress_drained(input string what);
    longint deadline;

    deadline = ingress_cycle + 400;
    while (ingress_beats.size() != 0 && ingress_cycle < deadline) begin
      @(negedge ingress_clk);
    end
    if (ingress_beats.size() != 0) begin
      fail($sformatf("%s: %0d ingress beats not taken before the reset", what,
                     ingress_beats.size()));
    end
    wait_ingress_cycles(4);
  endtask

  // Waits until the configuration of the first layer sent after a reset is
  // taken, and then a few cycles. The crossing FIFO cannot hold that layer's
  // vector behind the vectors kept, so a held weight port is released then.
  task automatic wait_vector_started();
    longint deadline;

    deadline = ingress_cycle + 400;
    while (!vector_open && ingress_cycle < deadline) begin
      @(negedge ingress_clk);
    end
    wait_ingress_cycles(8);
  endtask

  // Waits for every layer sent to return, or cleans up with a core reset
  task automatic wait_done_within(input int limit, input string what);
    longint deadline;

    deadline = core_cycle + limit;
    while (work_pending() && core_cycle < deadline) begin
      @(negedge core_clk);
    end
    if (work_pending()) begin
      fail($sformatf("%s: %0d layers not done within %0d core cycles", what,
                     result_queue.size(), limit));
      pulse_core_reset(20 * core_period_ns);
      wait_core_cycles(8);
      for (int p = 0; p < PARTITIONS; p++) begin
        weight_stall[p] = 0;
      end
      result_hold = 1'b0;
      busy_checks = 1'b1;
    end
  endtask

  // Port 0 held from the start of layer A
  localparam int RELEASE_AFTER  = 0;
  localparam int RELEASE_BEFORE = 1;
  localparam int RELEASE_DURING = 2;

  task automatic test_ingress_reset_queue();
    real       widths [7];
    string     names [3] = '{"after C", "before the pulse", "in the pulse"};
    int        release_mode;
    int        advance;
    real       width;
    real       core_phase;
    real       ingress_phase;
    gemv_layer running;
    gemv_layer queued;
    gemv_layer second;
    gemv_layer resent;
    int        taken;
    longint    deadline;
    string     label;
    string     outcome;

    // from under one ingress cycle to about 160 core cycles
    widths = '{0.3, 0.9, 1.6, 3.0 * core_period_ns, 5.0 * INGRESS_PERIOD_NS,
               40.0 * INGRESS_PERIOD_NS, 150.0};

    for (int i = 0; i < 21; i++) begin
      width        = widths[i % 7];
      release_mode = (i / 7 + i) % 3;
      advance      = 8 + (i * 13) % 96;
      label        = $sformatf("queue case %0d", i);

      // A running with port 0 held, B complete behind it, and at odd cases a
      // second complete vector behind B
      weight_stall[0] = 100;
      taken   = port_beats[1];
      running = random_layer(64, 512, 3);
      queued  = random_layer(16, (i % 2 == 1) ? 64 : 128, 2 + (i % 4 == 0));
      second  = random_layer(8, 64, 3);
      send_layer(running);
      send_layer(queued);
      if (i % 2 == 1) begin
        send_layer(second);
      end
      deadline = core_cycle + 2000;
      while (port_beats[1] == taken && core_cycle < deadline) begin
        @(negedge core_clk);
      end
      wait_ingress_drained(label);
      if (port_beats[1] == taken || weight_queue[0].size() == 0 || weight_queue[0][0] != running ||
          weight_index[0] != 0) begin
        fail($sformatf("%s: layer A is not running with port 0 held", label));
      end

      if (release_mode == RELEASE_BEFORE) begin
        weight_stall[0] = 0;
        wait_core_cycles(advance);
      end

      // phase of the pulse against both clocks
      wait_core_cycles(i % 4);
      #(0.11 * ((i * 3) % 8));
      wait_clear_pulse(width);
      core_phase    = $realtime - last_core_edge;
      ingress_phase = $realtime - last_ingress_edge;
      set_ingress_reset(1'b0);
      ingress_hold = 1'b1;
      resent = random_layer(16, 128, 3);
      send_layer(resent);
      if (release_mode == RELEASE_DURING) begin
        #(width / 2.0);
        weight_stall[0] = 0;
        #(width / 2.0);
      end else begin
        #(width);
      end
      set_ingress_reset(1'b1);
      wait_ingress_ready_after_release();
      ingress_hold = 1'b0;

      if (release_mode == RELEASE_AFTER) begin
        wait_vector_started();
        weight_stall[0] = 0;
      end

      wait_done_within(4000, label);
      outcome = $sformatf("%0.2f ns, %0.2f and %0.2f ns after a core and an ingress edge", width,
                          core_phase, ingress_phase);
      $display("ingress_reset_queue case %0d: %s, port 0 released %s%s, %0d layers checked", i,
               outcome, names[release_mode],
               (release_mode == RELEASE_BEFORE) ? $sformatf(" by %0d cycles", advance) : "",
               layers_checked);
    end
  endtask

  // An ingress reset cuts vector D, whose beats are in the crossing FIFO.
  // With port 0 held, D waits behind the complete vector B. Without the
  // hold, D is loading when the reset comes.
  task automatic test_ingress_reset_cut();
    real       widths [6];
    bit        held;
    int        cut_beats;
    gemv_layer cut;
    gemv_layer waiting;
    string     label;
    int        taken;
    longint    deadline;

    widths = '{0.3, 3.0 * core_period_ns, 8.0 * INGRESS_PERIOD_NS, 50.0, 1.6,
               16.0 * INGRESS_PERIOD_NS};

    for (int i = 0; i < 6; i++) begin
      held      = i < 4;
      cut_beats = held ? 1 + i % 2 : 12;
      label     = $sformatf("cut case %0d", i);

      weight_stall[0] = held ? 100 : 0;
      taken           = port_beats[1];
      send_layer(random_layer(held ? 64 : 8, held ? 512 : 64, 3));
      waiting = random_layer(16, 128, 3);
      send_layer(waiting);
      cut = random_layer(32, 1024, 3);
      send_partial_vector(cut, cut_beats);
      if (held) begin
        deadline = core_cycle + 2000;
        while (port_beats[1] == taken && core_cycle < deadline) begin
          @(negedge core_clk);
        end
      end
      wait_ingress_drained(label);
      if (held && (weight_queue[0].size() == 0 || weight_index[0] != 0)) begin
        fail($sformatf("%s: layer A is not running with port 0 held", label));
      end

      // C and E after the reset
      wait_core_cycles(i % 3);
      #(0.13 * i);
      wait_clear_pulse(widths[i]);
      set_ingress_reset(1'b0);

      // A cut vector that was loading may hold status_busy until the
      // crossing is cleared.
      busy_checks  = held;
      ingress_hold = 1'b1;
      send_layer(random_layer(16, 128, 3));
      send_layer(random_layer(24, 192, 2));
      #(widths[i]);
      set_ingress_reset(1'b1);
      wait_ingress_ready_after_release();
      ingress_hold = 1'b0;
      busy_checks  = 1'b1;
      wait_vector_started();
      weight_stall[0] = 0;

      wait_done_within(4000, label);
      if (held) begin
        label = "waiting behind B";
      end else begin
        label = "loading";
      end
      label = $sformatf("%s cut %s after %0d beats", cut.name, label, cut_beats);
      $display("ingress_reset_cut case %0d: %0.2f ns, %s, %0d layers checked", i, widths[i],
               label, layers_checked);
    end
  endtask

  // The configuration and every activation beat of a vector but the last
  task automatic send_vector_head(input gemv_layer layer);
    layer.compute();
    send_partial_vector(layer, layer.activation_beats() - 1);
  endtask

  task automatic wait_ingress_ready(input string what);
    longint deadline;

    deadline = ingress_cycle + 100;
    while (ingress_ready !== 1'b1 && ingress_cycle < deadline) begin
      @(negedge ingress_clk);
    end
    if (ingress_ready !== 1'b1) begin
      fail($sformatf("%s: ingress_ready not high before the case", what));
    end
  endtask

  // Returns between two ingress edges. A beat pushed then is offered from the
  // next edge, and the pin is to fall at fall_at, the given phase after that
  // edge, so that the beat is taken at the last edge that can complete a
  // transfer. Both ends of the pulse are clear of every rising edge.
  task automatic wait_edge_point(input real phase, input real width_ns, input string what,
                                 output realtime fall_at);
    longint deadline;

    deadline = ingress_cycle + 200;
    forever begin
      @(negedge ingress_clk);
      fall_at = last_ingress_edge + INGRESS_PERIOD_NS + phase;
      if (edge_distance(fall_at) >= QUIET_NS && edge_distance(fall_at + width_ns) >= QUIET_NS) begin
        break;
      end
      if (ingress_cycle > deadline) begin
        fail($sformatf("%s: no pulse of %0.2f ns at phase %0.2f ns clear of every edge", what,
                       width_ns, phase));
        break;
      end
    end
  endtask

  // What the port did at the last edge that can complete a transfer and at
  // the first edge in reset, at which the source offers its next beat
  task automatic check_reset_edges(input string what, input bit taken_expected);
    while (ingress_cycle < ingress_reset_from) begin
      @(negedge ingress_clk);
    end
    if (edge_taken && !taken_expected) begin
      fail($sformatf("%s: beat taken at the last edge before the ingress reset", what));
    end
    if (!edge_taken && taken_expected) begin
      fail($sformatf("%s: no beat taken at the last edge before the ingress reset", what));
    end
    if (!reset_edge_offered) begin
      fail($sformatf("%s: no beat offered at the first edge in reset", what));
    end
    if (reset_edge_taken) begin
      fail($sformatf("%s: beat taken at the first edge in reset", what));
    end
  endtask

  function automatic string edge_outcome(input real width, input real core_phase,
                                         input real ingress_phase);
    return $sformatf("%0.2f ns falling %0.2f and %0.2f ns after an ingress and a core edge",
                     width, ingress_phase, core_phase);
  endfunction

  // An ingress reset that takes effect right after the last activation beat
  // of vector V. V is kept and runs after layer A, held on port 0 at odd
  // cases, and before layer C, which is offered at the first edge in reset.
  task automatic test_ingress_reset_edge();
    real          phases [8] = '{0.16, 0.29, 0.43, 0.56, 0.69, 0.82, 0.96, 1.09};
    real          widths [8];
    real          bad_phases [4] = '{0.22, 0.61, 1.02, 0.40};
    real          bad_widths [4];
    real          late_phases [2] = '{0.35, 0.88};
    real          late_widths [2];
    bit           held;
    int           taken;
    int           first_layer;
    int           expected;
    longint       deadline;
    realtime      fall_at;
    real          core_phase;
    real          ingress_phase;
    gemv_layer    kept;
    gemv_layer    cut;
    logic [255:0] bad;
    string        label;
    string        what;

    widths      = '{0.3, 1.6, 3.0 * core_period_ns, 5.0 * INGRESS_PERIOD_NS,
                    40.0 * INGRESS_PERIOD_NS, 10.0 * INGRESS_PERIOD_NS, 150.0, 0.9};
    bad_widths  = '{1.6, 0.3, 5.0 * INGRESS_PERIOD_NS, 20.0 * INGRESS_PERIOD_NS};
    late_widths = '{1.6, 10.0 * INGRESS_PERIOD_NS};

    // last activation beat at the last edge
    for (int i = 0; i < 8; i++) begin
      held   = i % 2 == 1;
      label  = $sformatf("edge case %0d", i);
      first_layer = layers_checked;

      if (held) begin
        weight_stall[0] = 100;
        taken = port_beats[1];
        send_layer(random_layer(64, 512, 3));
        deadline = core_cycle + 2000;
        while (port_beats[1] == taken && core_cycle < deadline) begin
          @(negedge core_clk);
        end
      end
      kept = random_layer(8 + 8 * (i % 3), held ? 128 : 64 + 64 * (i % 4), 2 + (i / 2) % 2);
      send_vector_head(kept);
      wait_ingress_drained(label);
      if (held && (weight_queue[0].size() == 0 || weight_index[0] != 0)) begin
        fail($sformatf("%s: layer A is not running with port 0 held", label));
      end

      wait_edge_point(phases[i], widths[i], label, fall_at);
      push_beat(1'b0, kept.activation_beat(kept.activation_beats() - 1), BEAT_LAST, kept, 1'b0);
      #(fall_at - $realtime);
      core_phase    = $realtime - last_core_edge;
      ingress_phase = $realtime - last_ingress_edge;
      set_ingress_reset(1'b0);
      send_layer(random_layer(16, 128, 3));
      #(widths[i]);
      set_ingress_reset(1'b1);
      wait_ingress_ready_after_release();
      check_reset_edges(label, 1'b1);
      if (held) begin
        wait_vector_started();
        weight_stall[0] = 0;
      end

      wait_done_within(4000, label);
      expected = held ? 3 : 2;
      if (layers_checked - first_layer != expected) begin
        fail($sformatf("%s: %0d layers returned, expected %0d", label, layers_checked - first_layer,
                       expected));
      end
      what = held ? "behind a held layer" : "while loading";
      $display("ingress_reset_edge case %0d: %s, %s kept %s, %0d layers checked", i,
               edge_outcome(widths[i], core_phase, ingress_phase), kept.name, what,
               layers_checked);
    end

    // A beat that the checks drop, at the last edge. Each case starts from a
    // core reset, so that status_error is low.
    for (int i = 0; i < 4; i++) begin
      label  = $sformatf("dropped case %0d", i);
      first_layer = layers_checked;
      pulse_core_reset(4 * core_period_ns);
      wait_ingress_ready(label);
      if (status_error) begin
        fail($sformatf("%s: status_error high before the case", label));
      end

      kept = random_layer(8, 64, 3);
      bad  = kept.config_beat();
      case (i)
        0: begin
          what = "configuration with M of 12";
          bad[32 +: 16] = 16'd12;
        end
        1: begin
          what = "activation beat past a complete vector";
          send_layer(kept);
          bad = kept.activation_beat(0);
        end
        2: begin
          what = "configuration inside a vector, which the reset then drops";
          cut = random_layer(32, 256, 3);
          send_vector_head(cut);
          busy_checks = 1'b0;
        end
        default: begin
          what = "configuration with b of 4 while a layer is held";
          bad[64 +: 8]    = 8'd4;
          weight_stall[0] = 100;
          taken = port_beats[1];
          send_layer(random_layer(64, 512, 3));
          deadline = core_cycle + 2000;
          while (port_beats[1] == taken && core_cycle < deadline) begin
            @(negedge core_clk);
          end
        end
      endcase
      wait_ingress_drained(label);

      wait_edge_point(bad_phases[i], bad_widths[i], label, fall_at);
      push_beat(i != 1, bad, BEAT_DROPPED, null, 1'b0);
      #(fall_at - $realtime);
      core_phase    = $realtime - last_core_edge;
      ingress_phase = $realtime - last_ingress_edge;
      set_ingress_reset(1'b0);
      send_layer(random_layer(16, 128, 2));
      #(bad_widths[i]);
      set_ingress_reset(1'b1);
      wait_ingress_ready_after_release();
      check_reset_edges(label, 1'b1);
      if (i == 3) begin
        wait_vector_started();
        weight_stall[0] = 0;
      end

      wait_done_within(4000, label);
      busy_checks = 1'b1;
      if (!status_error) begin
        fail($sformatf("%s: status_error not set by the %s", label, what));
      end
      expected = (i == 0 || i == 2) ? 1 : 2;
      if (layers_checked - first_layer != expected) begin
        fail($sformatf("%s: %0d layers returned, expected %0d", label, layers_checked - first_layer,
                       expected));
      end
      $display("ingress_reset_edge dropped case %0d: %s, %s, status_error %b", i,
               edge_outcome(bad_widths[i], core_phase, ingress_phase), what, status_error);
    end

    // The last activation beat offered one edge late, at the first edge in
    // reset. It waits through the reset and is then a stray beat, so the
    // vector never runs.
    for (int i = 0; i < 2; i++) begin
      label  = $sformatf("late case %0d", i);
      first_layer = layers_checked;
      pulse_core_reset(4 * core_period_ns);
      wait_ingress_ready(label);

      cut = random_layer(16, 128, 3);
      send_vector_head(cut);
      wait_ingress_drained(label);

      wait_edge_point(late_phases[i], late_widths[i], label, fall_at);
      #(fall_at - $realtime);
      core_phase    = $realtime - last_core_edge;
      ingress_phase = $realtime - last_ingress_edge;
      set_ingress_reset(1'b0);
      busy_checks = 1'b0;
      push_beat(1'b0, cut.activation_beat(cut.activation_beats() - 1), BEAT_DROPPED, null, 1'b0);
      send_layer(random_layer(8, 64, 3));
      #(late_widths[i]);
      set_ingress_reset(1'b1);
      wait_ingress_ready_after_release();
      check_reset_edges(label, 1'b0);

      wait_done_within(4000, label);
      busy_checks = 1'b1;
      if (!status_error) begin
        fail($sformatf("%s: the late beat was not dropped as a stray beat", label));
      end
      if (layers_checked - first_layer != 1) begin
        fail($sformatf("%s: %0d layers returned, expected 1", label, layers_checked - first_layer));
      end
      $display("ingress_reset_edge late case %0d: %s, %s dropped", i,
               edge_outcome(late_widths[i], core_phase, ingress_phase), cut.name);
    end
  endtask

  // Results held while one-beat layers pile up behind the result port.
  // status_busy must stay high from the first cycle with a weight port ready
  // until the last result beat is taken.
  task automatic test_busy_outstanding();
    int     low_cycles;
    int     cycles;
    int     taken;
    int     taken_before;
    int     running;
    longint deadline;

    for (int count = 1; count <= 10; count++) begin
      result_hold = 1'b1;
      for (int i = 0; i < count; i++) begin
        send_layer(random_layer(8, 64, 3), 1'b1);
      end
      while (weight_ready == 4'd0) begin
        @(negedge core_clk);
      end

      // The port is released 400 cycles after the last weight beat taken.
      low_cycles   = 0;
      cycles       = 0;
      taken_before = -1;
      deadline     = 0;
      while (result_queue.size() != 0 || vector_open || ingress_beats.size() != 0) begin
        if (!status_busy) begin
          low_cycles++;
        end
        cycles++;
        taken = port_beats[0] + port_beats[1] + port_beats[2] + port_beats[3];
        if (taken != taken_before) begin
          taken_before = taken;
          deadline     = core_cycle + 400;
        end
        if (core_cycle >= deadline && result_hold) begin
          result_hold = 1'b0;
          running     = count - weight_queue[0].size();
        end
        @(negedge core_clk);
      end
      result_hold = 1'b0;

      $display("busy_outstanding: %0d layers, %0d with their weights taken, %s", count, running,
               $sformatf("status_busy low in %0d of %0d cycles", low_cycles, cycles));
      if (low_cycles != 0) begin
        fail($sformatf("%0d layers outstanding: status_busy low in %0d of %0d cycles", count,
                       low_cycles, cycles));
      end
      wait_done_within(2000, $sformatf("%0d layers", count));
      wait_core_cycles(4);
    end
  endtask

  task automatic test_core_reset();
    // long pulse while weights stream, with the next layer queued behind
    send_layer(random_layer(256, 2048, 3));
    send_layer(random_layer(64, 256, 3));
    while (window_weights < 200 * 128) begin
      @(negedge core_clk);
    end
    pulse_core_reset(30 * core_period_ns);
    resume_after_core_reset(random_layer(32, 512, 3));
    wait_done();

    // mid-layer at 2 bits, each one cycle later in the stream, so that the
    // gearbox is caught in each of its three states
    for (int offset = 0; offset < 3; offset++) begin
      send_layer(random_layer(40, 512, 2));
      while (weight_index[3] < 16) begin
        @(negedge core_clk);
      end
      wait_core_cycles(offset);
      pulse_core_reset(2 * core_period_ns);
    end
    resume_after_core_reset(random_layer(16, 192, 2));
    wait_done();

    // short pulse while results wait on a stalled port
    result_hold = 1'b1;
    send_layer(random_layer(64, 128, 3));
    while (result_valid !== 1'b1) begin
      @(negedge core_clk);
    end
    wait_core_cycles(20);
    pulse_core_reset(0.3);
    result_hold = 1'b0;
    resume_after_core_reset(random_layer(16, 256, 2));
    wait_done();

    // mid-vector, with both resets low together
    send_layer(random_layer(64, 2048, 3));
    beats_accepted = 0;
    while (beats_accepted < 10) begin
      @(negedge ingress_clk);
    end
    wait_quiet_point();
    set_ingress_reset(1'b0);
    pulse_core_reset(3 * core_period_ns);
    set_ingress_reset(1'b1);
    resume_after_core_reset(random_layer(8, 64, 3));
    wait_done();

    // idle, a pulse shorter than a cycle between edges
    pulse_core_reset(0.2);
    resume_after_core_reset(random_layer(24, 192, 3));
    wait_done();
  endtask

  // Offers a configuration and the layer's weights as soon as the sources
  // have restarted, so that they wait at the ports through the release
  task automatic resume_after_core_reset(input gemv_layer layer);
    beats_accepted = 0;
    send_layer(layer, 1'b1);
    offer_ingress_now();
    offer_weights_now();
  endtask

  task automatic test_word_collision();
    // M = 2112 gives 264 local rows, so rows 256 to 263 fall in the second bank.
    int rows [5]    = '{16, 24, 40, 64, 2112};
    int columns [5] = '{512, 512, 512, 256, 128};

    word_pauses = 1'b1;
    foreach (rows[i]) begin
      send_layer(random_layer(rows[i], columns[i], 3));
    end
    wait_done();
    word_pauses = 1'b0;
    $display("word_collision: %0d of %0d row 1 beats taken two idle cycles after row 0",
             row_pairs_exact, row_pairs);

    // full rate, where rows of one word follow each other by one cycle
    open_window();
    send_layer(random_layer(32, 1024, 3));
    wait_done();
    $display("word_collision: M = 32 at %0.2f weights per cycle", window_rate());
    send_layer(random_layer(32, 1024, 2));
    wait_done();
  endtask

  // Points of a layer at which a reset pulse lands
  localparam int AT_LOAD   = 0;
  localparam int AT_FIRST  = 1;
  localparam int AT_MIDDLE = 2;
  localparam int AT_LAST   = 3;
  localparam int AT_DRAIN  = 4;
  localparam int AT_RETURN = 5;

  task automatic wait_layer_point(input gemv_layer layer, input int point);
    case (point)
      AT_LOAD: begin
        while (!(vector_open && beats_accepted >= layer.activation_beats() / 2)) begin
          @(negedge ingress_clk);
        end
      end
      AT_FIRST: begin
        while (weight_index[0] < 1) begin
          @(negedge core_clk);
        end
      end
      AT_MIDDLE: begin
        while (weight_index[0] < layer.weight_beats() / 2) begin
          @(negedge core_clk);
        end
      end
      AT_LAST: begin
        while (weight_index[0] < layer.weight_beats() - 2) begin
          @(negedge core_clk);
        end
      end
      AT_DRAIN: begin
        while (weight_queue[0].size() != 0 || weight_queue[1].size() != 0 ||
               weight_queue[2].size() != 0 || weight_queue[3].size() != 0) begin
          @(negedge core_clk);
        end
        wait_core_cycles(4);
      end
      default: begin
        while (result_row < 1) begin
          @(negedge core_clk);
        end
      end
    endcase
  endtask

  task automatic test_short_reset();
    real       widths [4];
    string     names [6] = '{"load", "first weights", "mid-stream", "last weights", "drain",
                             "return"};
    int        case_count;
    int        point;
    real       width;
    gemv_layer layer;
    longint    limit;
    longint    deadline;
    longint    released;
    string     taken;
    int        old_before;

    widths           = '{0.3, 1.5 * core_period_ns, 3.0 * core_period_ns,
                         20.0 * core_period_ns};

    // Every width at every point, then pulses shorter than a cycle in
    // mid-stream at further phases of the clocks
    case_count = 4 * 6 + 6;
    for (int i = 0; i < case_count; i++) begin
      width = (i < 24) ? widths[i % 4] : 0.3;
      point = (i < 24) ? i / 4 : AT_MIDDLE;
      layer = random_layer(64, 1024, (i % 3 == 2) ? 2 : 3);
      beats_accepted = 0;
      send_layer(layer);
      wait_layer_point(layer, point);

      // phase of the pulse against both clocks
      wait_core_cycles(i % 4);
      #(0.09 * (i % 7));
      old_before = old_beats;
      pulse_core_reset_exact(width);

      // The same layer again from its first beat on every port
      resume_after_core_reset(layer);
      released = core_cycle;
      limit    = 2 * (layer.steps() + 2 * layer.activation_beats()) + 400;
      deadline = core_cycle + limit;
      while (work_pending() && core_cycle < deadline) begin
        @(negedge core_clk);
      end

      // The outcome is printed as well, since only the first errors are.
      if (work_pending()) begin
        fail($sformatf("pulse %0d: layer %s not done within %0d core cycles", i, layer.name,
                       limit));
        taken = $sformatf("%0d/%0d/%0d/%0d of %0d", port_beats[0], port_beats[1],
                          port_beats[2], port_beats[3], layer.weight_beats());
        $display("short_reset pulse %0d: %0.2f ns at %s, %s not done, beats %s, %0d old beats",
                 i, width, names[point], layer.name, taken, old_beats - old_before);
        pulse_core_reset(20 * core_period_ns);
        wait_core_cycles(8);
        continue;
      end

      for (int p = 0; p < PARTITIONS; p++) begin
        if (port_beats[p] != layer.weight_beats()) begin
          fail($sformatf("pulse %0d: port %0d took %0d beats for a layer of %0d", i, p,
                         port_beats[p], layer.weight_beats()));
        end
      end
      $display("short_reset pulse %0d: %0.2f ns at %s, %s in %0d core cycles, %0d old beats",
               i, width, names[point], layer.name, core_cycle - released,
               old_beats - old_before);
    end
  endtask

  task automatic test_stalls();
    int rows;
    int columns;

    ingress_gap = 10 + stimulus.below(40);
    result_stall = 10 + stimulus.below(60);
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_stall[p] = 5 + stimulus.below(60);
    end
    $display("stalls: ingress gaps %0d%%, result stalls %0d%%, weight stalls %0d/%0d/%0d/%0d%%",
             ingress_gap, result_stall, weight_stall[0], weight_stall[1], weight_stall[2],
             weight_stall[3]);

    for (int i = 0; i < 8; i++) begin
      rows    = 8 * (1 + stimulus.below(48));
      columns = 64 * (1 + stimulus.below(24));
      send_layer(random_layer(rows, columns, 2 + stimulus.below(2)));
    end

    // a long result stall that fills the result FIFO
    fork
      begin
        while (result_valid !== 1'b1) begin
          @(negedge core_clk);
        end
        result_hold = 1'b1;
        wait_core_cycles(400);
        result_hold = 1'b0;
      end
    join_none
    wait_done();

    stepped_result_stalls();
  endtask

  // Each stall outlasts the drain loop, so the result FIFO fills, and ends
  // after exactly one beat, so the next fill finds the write pointer one entry
  // on. An entry that loads while the FIFO is full then overwrites its oldest
  // beat, which the result check sees.
  task automatic stepped_result_stalls();
    localparam int STALLS = 24;
    localparam int DEPTH  = 8;
    gemv_layer        layer;
    logic [DEPTH-1:0] phases = '0;
    int               filled = 0;

    layer = random_layer(4096, 64, 3);
    result_hold = 1'b1;
    send_layer(layer);
    while (!(result_valid === 1'b1 && result_queue.size() != 0 && result_queue[0] == layer)) begin
      @(negedge core_clk);
    end

    for (int i = 0; i < STALLS; i++) begin
      // phases that fill the FIFO
      if (layer.local_rows() - result_row > DEPTH + 1) begin
        phases[beats_checked % DEPTH] = 1'b1;
        filled++;
      end
      wait_core_cycles(24 + stimulus.below(24));
      result_passes = 1;
      while (result_passes != 0) begin
        @(negedge core_clk);
      end
    end
    result_hold = 1'b0;
    wait_done();

    $display("stalls: %0d result stalls filled the FIFO, phases reached %b", filled, phases);
    if (phases != '1) begin
      fail($sformatf("stepped result stalls reached phases %b only", phases));
    end
  endtask

  task automatic test_errors();
    logic [255:0] beat;
    gemv_layer    layer;
    logic [255:0] bad [10];

    // configuration fields out of range, then a good layer after each
    layer = random_layer(8, 64, 3);
    for (int i = 0; i < 10; i++) begin
      bad[i] = layer.config_beat();
    end
    bad[0][32 +: 16] = 16'd0;
    bad[1][32 +: 16] = 16'd12;
    bad[2][32 +: 16] = 16'd4104;
    bad[3][48 +: 16] = 16'd0;
    bad[4][48 +: 16] = 16'd96;
    bad[5][48 +: 16] = 16'd16448;
    bad[6][64 +: 8]  = 8'd1;
    bad[7][64 +: 8]  = 8'd4;
    bad[8][72 + stimulus.below(184)] = 1'b1;
    bad[9][255]      = 1'b1;

    for (int i = 0; i < 10; i++) begin
      pulse_core_reset(4 * core_period_ns);
      wait_ingress_cycles(6);
      push_beat(1'b1, bad[i], BEAT_DROPPED, null, 1'b0);
      send_layer(random_layer(8 * (1 + stimulus.below(8)), 64 * (1 + stimulus.below(4)),
                              2 + stimulus.below(2)));
      wait_done();
      wait_core_cycles(12);
      if (!status_error) begin
        fail($sformatf("bad configuration %0d did not set status_error", i));
      end
    end

    // a configuration inside a vector is dropped and the vector continues
    pulse_core_reset(4 * core_period_ns);
    wait_ingress_cycles(6);
    layer = random_layer(32, 1024, 3);
    layer.compute();
    push_beat(1'b1, layer.config_beat(), BEAT_CONFIG, null, 1'b0);
    for (int j = 0; j < layer.activation_beats(); j++) begin
      if (j == 7) begin
        push_beat(1'b1, random_layer(8, 64, 3).config_beat(), BEAT_DROPPED, null, 1'b0);
      end
      push_beat(1'b0, layer.activation_beat(j),
                (j == layer.activation_beats() - 1) ? BEAT_LAST : BEAT_DATA,
                (j == layer.activation_beats() - 1) ? layer : null, 1'b0);
    end
    send_layer(random_layer(16, 128, 2));
    wait_done();

    // stray activation beats: before any configuration, and one past a vector
    pulse_core_reset(4 * core_period_ns);
    wait_ingress_cycles(6);
    beat = random_layer(8, 64, 3).activation_beat(0);
    push_beat(1'b0, beat, BEAT_DROPPED, null, 1'b0);
    layer = random_layer(24, 192, 3);
    send_layer(layer);
    push_beat(1'b0, beat, BEAT_DROPPED, null, 1'b0);
    send_layer(random_layer(8, 128, 3));
    wait_done();

    // a bad configuration while a layer runs leaves that layer alone
    open_window();
    send_layer(random_layer(128, 1024, 3));
    while (window_weights == 0) begin
      @(negedge core_clk);
    end
    push_beat(1'b1, bad[2], BEAT_DROPPED, null, 1'b0);
    send_layer(random_layer(8, 64, 2));
    wait_done();
  endtask

  task automatic test_random();
    int rows;
    int columns;
    int count;

    ingress_gap  = stimulus.below(20);
    result_stall = stimulus.below(20);
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_stall[p] = stimulus.below(10);
    end

    // the corners of the shape range
    send_layer(random_layer(4096, 64, 2 + stimulus.below(2)));
    send_layer(random_layer(8, 16384, 2 + stimulus.below(2)));

    count = 4 + stimulus.below(4);
    for (int i = 0; i < count; i++) begin
      rows    = 8 * (1 + stimulus.below(128));
      columns = 64 * (1 + stimulus.below(32));
      send_layer(random_layer(rows, columns, 2 + stimulus.below(2)));
    end
    wait_done();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each test starts from a reset of both domains, with the random streams
  // seeded as if it ran alone.
  function automatic void start_test(input string name);
    test_name      = name;
    test_start     = $realtime;
    errors         = 0;
    layers_checked = 0;
    beats_checked  = 0;
    old_beats      = 0;
    old_results    = 0;
    kept_beats     = 0;
    ingress_gap    = 0;
    result_stall   = 0;
    ingress_hold   = 1'b0;
    weight_hold    = 1'b0;
    result_hold    = 1'b0;
    result_passes  = 0;
    busy_checks    = 1'b1;
    word_pauses    = 1'b0;
    stimulus       = new(32'(seed));
    ingress_random = new(32'(seed) + 32'd1);
    result_random  = new(32'(seed) + 32'd2);
    for (int p = 0; p < PARTITIONS; p++) begin
      weight_stall[p]  = 0;
      weight_random[p] = new(32'(seed) + 32'd3 + 32'(p));
    end
    open_window();
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns);
  endfunction

  task automatic run_test(input string name);
    start_test(name);
    power_on_reset();

    case (name)
      "workload":            test_workload();
      "rate":                test_rate();
      "back_to_back":        test_back_to_back();
      "bits2":               test_bits2();
      "forwarding":          test_forwarding();
      "rotation":            test_rotation();
      "ingress_reset":       test_ingress_reset();
      "ingress_reset_queue": test_ingress_reset_queue();
      "ingress_reset_cut":   test_ingress_reset_cut();
      "ingress_reset_edge":  test_ingress_reset_edge();
      "busy_outstanding":    test_busy_outstanding();
      "core_reset":          test_core_reset();
      "stalls":              test_stalls();
      "errors":              test_errors();
      "word_collision":      test_word_collision();
      "short_reset":         test_short_reset();
      "random":              test_random();
      default:               fail($sformatf("unknown test %s", name));
    endcase

    // nothing more may come out
    wait_core_cycles(64);
    if (result_queue.size() != 0) begin
      fail($sformatf("%0d layers still awaiting results", result_queue.size()));
    end
    report_test();
  endtask

  // +test= takes one name or several separated by commas, run in order.
  initial begin
    string names [$];
    int    start;

    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (names[i]) begin
      run_test(names[i]);
    end
    finish_run();
  end

  // Bounds each test when the design stops responding altogether
  initial begin
    forever begin
      #1000.0;
      if (!finished && $realtime - test_start > TEST_LIMIT_NS) begin
        fail($sformatf("time limit of %0.0f us reached", TEST_LIMIT_NS / 1000.0));
        report_test();
        finish_run();
      end
    end
  end

endmodule
