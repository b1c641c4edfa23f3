// ----------------------------------------------------------------------------
// row_unit.sv
// Lane products, adder tree and partial-sum accumulator
// ----------------------------------------------------------------------------

module row_unit #(
  parameter int LANES         = 64,
  parameter int ELEMENT_WIDTH = 10,
  parameter int ADDRESS_WIDTH = 7
) (
  input  logic                           clk,
  input  logic                           scan_enable,

  // Lane register and current block
  input  logic [LANES-1:0]               low_negative,
  input  logic [LANES-1:0]               high_single,
  input  logic [LANES-1:0]               high_double,
  input  logic [LANES-1:0]               high_negative,
  input  logic [LANES*ELEMENT_WIDTH-1:0] block,

  // Memory access
  input  logic [1:0]                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0]       read_address,
  input  logic                           read_bank,
  input  logic                           read_upper,
  input  logic [1:0]                     write_enable,
  input  logic [1:0]                     write_load,
  input  logic [ADDRESS_WIDTH-1:0]       write_address_next,
  input  logic                           write_upper_next,

  // Old sum selects
  input  logic                           own_from_accumulator,
  input  logic                           own_from_partner,
  input  logic                           own_from_history,
  input  logic                           own_from_history_partner,
  input  logic                           own_from_old_other,
  input  logic [3:0]                     own_from_memory,
  input  logic                           feedback,

  // Other half selects
  input  logic                           other_from_accumulator,
  input  logic                           other_from_partner,
  input  logic                           other_from_history,
  input  logic                           other_from_history_partner,
  input  logic                           other_from_old_other,
  input  logic [3:0]                     other_from_memory,
  input  logic                           other_feedback,

  // Drain
  input  logic                           drain_load,
  output logic [31:0]                    drain_sum
);

  // A 64-product sum lies within +-229,376, so 19 bits carry it exactly.
  localparam int SUM_WIDTH     = 19;
  localparam int PARTIAL_WIDTH = 32;

  // Rows per tree stage: three per lane, then 3, 4, 3 and 2 levels
  localparam int PRODUCT_ROWS = 3 * LANES;
  localparam int STAGE_A_ROWS = 58;
  localparam int STAGE_B_ROWS = 12;
  localparam int STAGE_C_ROWS = 4;
  localparam int STAGE_D_ROWS = 2;

  // Each row's sign bit is inverted, which adds 2^(n-1) to an n-bit row at
  // its offset. The sum of those offsets is removed by one constant.
  localparam int SIGN_OFFSET = LANES * ((1 << (ELEMENT_WIDTH - 1)) + (1 << (ELEMENT_WIDTH + 2)));
  localparam logic [SUM_WIDTH-1:0] SIGN_CORRECTION = SUM_WIDTH'(-SIGN_OFFSET);

  logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] product_rows;
  logic [STAGE_A_ROWS-1:0][SUM_WIDTH-1:0] stage_a_next;
  logic [STAGE_A_ROWS-1:0][SUM_WIDTH-1:0] stage_a;
  logic [STAGE_B_ROWS-1:0][SUM_WIDTH-1:0] stage_b_next;
  logic [STAGE_B_ROWS-1:0][SUM_WIDTH-1:0] stage_b;
  logic [STAGE_C_ROWS-1:0][SUM_WIDTH-1:0] stage_c_next;
  logic [STAGE_C_ROWS-1:0][SUM_WIDTH-1:0] stage_c;
  logic [STAGE_D_ROWS-1:0][SUM_WIDTH-1:0] stage_d_next;
  logic [STAGE_D_ROWS-1:0][SUM_WIDTH-1:0] stage_d;

  logic [SUM_WIDTH-1:0]     step_sum_next;
  logic [SUM_WIDTH-1:0]     step_sum;
  logic [PARTIAL_WIDTH-1:0] accumulator_next;
  logic [PARTIAL_WIDTH-1:0] old_sum;
  logic [PARTIAL_WIDTH-1:0] old_other;
  logic [PARTIAL_WIDTH-1:0] accumulator;
  logic [PARTIAL_WIDTH-1:0] accumulator_base;
  logic [PARTIAL_WIDTH-1:0] partner;
  logic [PARTIAL_WIDTH-1:0] history;
  logic [PARTIAL_WIDTH-1:0] history_partner;
  logic [PARTIAL_WIDTH-1:0] own_memory;
  logic [PARTIAL_WIDTH-1:0] other_memory;
  logic [PARTIAL_WIDTH-1:0] read_sum;
  logic [1:0][63:0]         bank_data;
  logic [63:0]              read_word;

  // --------------------------------------------------------------------------
  // Lane products
  // --------------------------------------------------------------------------

  // Lane product w * a = p * a + 4 * q * a. Negative terms are formed as the
  // ones' complement, and their +1 goes in as a separate bit: the low term's
  // in the free bit 0 of the high row, the high term's in a row of its own.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ELEMENT_WIDTH-1:0] element;
    logic [ELEMENT_WIDTH-1:0] low_term;
    logic [ELEMENT_WIDTH:0]   high_magnitude;
    logic [ELEMENT_WIDTH:0]   high_term;
    logic [SUM_WIDTH-1:0]     low_row;

    assign element        = block[lane*ELEMENT_WIDTH +: ELEMENT_WIDTH];
    assign low_term       = element ^ {ELEMENT_WIDTH{low_negative[lane]}};
    assign high_magnitude = ({(ELEMENT_WIDTH+1){high_single[lane]}} & {element[ELEMENT_WIDTH-1], element})
                          | ({(ELEMENT_WIDTH+1){high_double[lane]}} & {element, 1'b0});
    assign high_term      = high_magnitude ^ {(ELEMENT_WIDTH+1){high_negative[lane]}};

    assign low_row = SUM_WIDTH'({~low_term[ELEMENT_WIDTH-1], low_term[ELEMENT_WIDTH-2:0]});

    if (lane == 0) begin : g_correction
      assign product_rows[lane] = low_row | SIGN_CORRECTION;
    end else begin : g_plain
      assign product_rows[lane] = low_row;
    end

    assign product_rows[LANES+lane]   = SUM_WIDTH'({~high_term[ELEMENT_WIDTH], high_term[ELEMENT_WIDTH-1:0], 1'b0, low_negative[lane]});
    assign product_rows[2*LANES+lane] = SUM_WIDTH'({high_negative[lane], 2'b00});
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  carry_save_reducer #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (PRODUCT_ROWS),
    .LEVELS   (3),
    .ROWS_OUT (STAGE_A_ROWS)
  ) u_stage_a (
    .rows_in  (product_rows),
    .rows_out (stage_a_next)
  );

  carry_save_reducer #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (STAGE_A_ROWS),
    .LEVELS   (4),
    .ROWS_OUT (STAGE_B_ROWS)
  ) u_stage_b (
    .rows_in  (stage_a),
    .rows_out (stage_b_next)
  );

  carry_save_reducer #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (STAGE_B_ROWS),
    .LEVELS   (3),
    .ROWS_OUT (STAGE_C_ROWS)
  ) u_stage_c (
    .rows_in  (stage_b),
    .rows_out (stage_c_next)
  );

  carry_save_reducer #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (STAGE_C_ROWS),
    .LEVELS   (2),
    .ROWS_OUT (STAGE_D_ROWS)
  ) u_stage_d (
    .rows_in  (stage_c),
    .rows_out (stage_d_next)
  );

  assign step_sum_next = stage_d[0] + stage_d[1];

  always_ff @(posedge clk) begin
    stage_a  <= stage_a_next;
    stage_b  <= stage_b_next;
    stage_c  <= stage_c_next;
    stage_d  <= stage_d_next;
    step_sum <= step_sum_next;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // Memory halves, selected by bank and position
  assign own_memory   = ({PARTIAL_WIDTH{own_from_memory[0]}} & bank_data[0][31:0])
                      | ({PARTIAL_WIDTH{own_from_memory[1]}} & bank_data[0][63:32])
                      | ({PARTIAL_WIDTH{own_from_memory[2]}} & bank_data[1][31:0])
                      | ({PARTIAL_WIDTH{own_from_memory[3]}} & bank_data[1][63:32]);
  assign other_memory = ({PARTIAL_WIDTH{other_from_memory[0]}} & bank_data[0][31:0])
                      | ({PARTIAL_WIDTH{other_from_memory[1]}} & bank_data[0][63:32])
                      | ({PARTIAL_WIDTH{other_from_memory[2]}} & bank_data[1][31:0])
                      | ({PARTIAL_WIDTH{other_from_memory[3]}} & bank_data[1][63:32]);

  assign accumulator_base = feedback ? accumulator : old_sum;

  assign accumulator_next = accumulator_base + PARTIAL_WIDTH'(signed'(step_sum));

  // Old sum and other half, from one-hot registered selects
  always_ff @(posedge clk) begin
    old_sum   <= ({PARTIAL_WIDTH{own_from_accumulator}} & accumulator)
               | ({PARTIAL_WIDTH{own_from_partner}} & partner)
               | ({PARTIAL_WIDTH{own_from_history}} & history)
               | ({PARTIAL_WIDTH{own_from_history_partner}} & history_partner)
               | ({PARTIAL_WIDTH{own_from_old_other}} & old_other)
               | own_memory;
    old_other <= ({PARTIAL_WIDTH{other_from_accumulator}} & accumulator)
               | ({PARTIAL_WIDTH{other_from_partner}} & partner)
               | ({PARTIAL_WIDTH{other_from_history}} & history)
               | ({PARTIAL_WIDTH{other_from_history_partner}} & history_partner)
               | ({PARTIAL_WIDTH{other_from_old_other}} & old_other)
               | other_memory;
  end

  // Sum and the other half of its word, kept one step longer as history
  always_ff @(posedge clk) begin
    accumulator     <= accumulator_next;
    partner         <= other_feedback ? accumulator : old_other;
    history         <= accumulator;
    history_partner <= partner;
  end

  // --------------------------------------------------------------------------
  // Partial-sum memories
  // --------------------------------------------------------------------------

  // Each memory has its own write address and mask registers, placed at its
  // pins, so that no write control fans out across the partition late in
  // the cycle. Their separate clock gates also keep synthesis from merging
  // the copies.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                     write_clock;
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic                     write_upper;
    logic                     write_lower;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load[bank]),
      .test_enable (scan_enable),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_address <= write_address_next;
      write_upper   <= write_upper_next;
      write_lower   <= ~write_upper_next;
    end

    sram_partial_sum u_memory (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (bank_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    ({accumulator, accumulator}),
      .write_mask    ({{32{write_upper}}, {32{write_lower}}})
    );
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  assign read_word = bank_data[read_bank];
  assign read_sum  = read_upper ? read_word[63:32] : read_word[31:0];

  // Held at zero between drain results, which also clears it in reset
  always_ff @(posedge clk) begin
    drain_sum <= drain_load ? read_sum : '0;
  end

endmodule
