// ----------------------------------------------------------------------------
// partition_control_stage.sv
// Layer and drain controls registered beside one partition
// ----------------------------------------------------------------------------

module partition_control_stage (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       layer_start,
  input  logic [8:0] layer_rows,
  input  logic [7:0] layer_blocks,
  input  logic       layer_bits,
  input  logic       drain_valid,
  input  logic [8:0] drain_row,

  output logic       partition_layer_start,
  output logic [8:0] partition_layer_rows,
  output logic [7:0] partition_layer_blocks,
  output logic       partition_layer_bits,
  output logic       partition_drain_valid,
  output logic [8:0] partition_drain_row
);

  // Every partition has a copy with the same inputs, so each block is marked
  // to keep synthesis from merging the four copies into one.

  // Pulses
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_layer_start <= 1'b0;
      partition_drain_valid <= 1'b0;
    end else begin
      partition_layer_start <= layer_start;
      partition_drain_valid <= drain_valid;
    end
  end

  // Shape and row, unreset behind the pulses
  (* keep *)
  always_ff @(posedge clk) begin
    partition_layer_rows   <= layer_rows;
    partition_layer_blocks <= layer_blocks;
    partition_layer_bits   <= layer_bits;
    partition_drain_row    <= drain_row;
  end

endmodule
