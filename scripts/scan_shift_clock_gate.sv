// ----------------------------------------------------------------------------
// scan_shift_clock_gate.sv
// Model of the kit's clock gates for the shift test
// ----------------------------------------------------------------------------

// The kit's Liberty gives its clock gates a state table and no function, so
// the simulation script wraps this model once for every clock gate master
// in the netlists.
module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
