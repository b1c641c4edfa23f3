// ----------------------------------------------------------------------------
// reset_generator.sv
// Synchronized reset, retimed and held, for one domain
// ----------------------------------------------------------------------------

module reset_generator #(
  parameter int HOLD_CYCLES  = 0,
  parameter int EARLY_CYCLES = 0
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n,
  output logic early_reset_n
);

  logic synchronized_n;
  logic retimed_n;

  reset_synchronizer u_synchronizer (
    .clk           (clk),
    .async_reset_n (async_reset_n),
    .sync_reset_n  (synchronized_n)
  );

  // The synchronizer output falls at any time. This plain register takes it
  // into the clock domain, so that both edges of every reset, ready gate and
  // write enable behind it are timed.
  always_ff @(posedge clk) begin
    retimed_n <= synchronized_n;
  end

  // Release hold, a shift register cleared while retimed_n is low. The early
  // output releases EARLY_CYCLES ahead, for units that retime it again.
  if (HOLD_CYCLES == 0) begin : g_direct
    assign reset_n       = retimed_n;
    assign early_reset_n = retimed_n;
  end else begin : g_hold
    logic [HOLD_CYCLES:0] chain_n;

    assign chain_n[0] = retimed_n;

    always_ff @(posedge clk) begin
      chain_n[HOLD_CYCLES:1] <= chain_n[HOLD_CYCLES-1:0] & {HOLD_CYCLES{retimed_n}};
    end

    assign reset_n       = chain_n[HOLD_CYCLES];
    assign early_reset_n = chain_n[HOLD_CYCLES-EARLY_CYCLES];
  end

endmodule
