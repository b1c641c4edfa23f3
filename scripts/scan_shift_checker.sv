// ----------------------------------------------------------------------------
// scan_shift_checker.sv
// Shift clock, chain patterns and per-chain comparison
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 6
) (
  output logic              shift_clk,
  output logic              scan_enable,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 4096;

  // Random bits per chain. Every bit that leaves a full chain has passed
  // through each of its links, so these show any open, swapped or inverted
  // link.
  localparam int RANDOM_BITS = 256;
  localparam int MAX_CYCLES  = MAX_LENGTH + RANDOM_BITS;

  // A match over fewer random bits than this proves nothing
  localparam int MIN_MATCHED = 64;

  initial begin
    shift_clk   = 1'b0;
    scan_enable = 1'b1;
    scan_in     = '0;
  end

  // Shift clock, 100 MHz
  always #5 shift_clk = ~shift_clk;

  int   length [CHAINS];
  int   inverting [CHAINS];
  bit   pattern [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];
  int   cycles;

  // Bits of scan_out[c] that differ from the pattern of scan_in[from]
  // delayed by depth edges and inverted as given
  function automatic int mismatches(int c, int from, int depth, bit invert);
    int count;
    count = 0;
    for (int t = depth; t < cycles; t++) begin
      if (sampled[c][t] !== logic'(pattern[from][t - depth] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Same comparison, stopping at the first difference
  function automatic bit carries(int c, int from, int depth, bit invert);
    for (int t = depth; t < cycles; t++) begin
      if (sampled[c][t] !== logic'(pattern[from][t - depth] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // What a failing chain carries instead: another chain's pattern, its own
  // at another depth or polarity, a constant or X
  task automatic diagnose(int c);
    int   unknown;
    int   ones;
    int   compared;
    logic value;

    for (int from = 0; from < CHAINS; from++) begin
      for (int depth = 1; depth <= length[from] + RANDOM_BITS - MIN_MATCHED; depth++) begin
        for (int invert = 0; invert <= 1; invert++) begin
          if (from == c && depth == length[c] && invert == inverting[c]) begin
            continue;
          end
          if (carries(c, from, depth, invert[0])) begin
            $display("  scan_out[%0d] carries scan_in[%0d] through %0d flops, %0s", c, from, depth,
                     invert ? "inverting" : "not inverting");
          end
        end
      end
    end

    unknown  = 0;
    ones     = 0;
    compared = cycles - length[c];
    for (int t = length[c]; t < cycles; t++) begin
      value = sampled[c][t];
      if (value === 1'bx || value === 1'bz) begin
        unknown++;
      end else if (value === 1'b1) begin
        ones++;
      end
    end
    if (unknown == compared) begin
      $display("  scan_out[%0d] is unknown throughout: a link is open", c);
    end else if (unknown > 0) begin
      $display("  scan_out[%0d] is unknown in %0d of %0d bits", c, unknown, compared);
    end else if (ones == 0 || ones == compared) begin
      $display("  scan_out[%0d] is stuck at %0d", c, ones == 0 ? 0 : 1);
    end
  endtask

  initial begin
    int longest;
    int seed;
    int value;
    int start;
    int wrong;
    int failures;

    // Chain lengths and polarities
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("scan_shift: FAIL, no length given for chain %0d", c);
        $finish;
      end
      if (value < 1 || value > MAX_LENGTH) begin
        $display("scan_shift: FAIL, chain %0d has %0d flops, outside 1 to %0d", c, value, MAX_LENGTH);
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", c), value)) begin
        $display("scan_shift: FAIL, no polarity given for chain %0d", c);
        $finish;
      end
      inverting[c] = value;
      longest = (length[c] > longest) ? length[c] : longest;
    end
    cycles = longest + RANDOM_BITS;

    // Zeros, then random bits of the chain's own, so that a swap shows, and
    // zeros again. The random bits enter so that they leave in the last
    // cycles of the shift, together for every chain. The logic behind a
    // chain then toggles only while they pass, which keeps the run short.
    seed = 32'h1d2c3b4a;
    for (int c = 0; c < CHAINS; c++) begin
      start = cycles - length[c] - RANDOM_BITS;
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = (t >= start && t < start + RANDOM_BITS) ? $random(seed) : 1'b0;
      end
    end

    // Shift, applying at the falling edge and sampling before the next
    // rising one. The value seen after t rising edges left scan_in length
    // edges earlier, so sample t is pattern bit t - length.
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        sampled[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t];
      end
    end

    // Results
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      wrong = mismatches(c, c, length[c], inverting[c][0]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits compared, PASS", c, length[c],
                 inverting[c] ? "inverting" : "not inverting", cycles - length[c]);
        continue;
      end
      failures++;
      $display("chain %0d: %0d flops, %0d of %0d bits wrong, FAIL", c, length[c], wrong,
               cycles - length[c]);
      diagnose(c);
    end

    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
