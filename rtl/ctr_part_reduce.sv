// Per-slot sums over the banks and the accumulators that close on the done token.
module ctr_part_reduce
  import ctr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // DONE TOKEN, from the pin register
  input  logic                                         token_valid,
  input  logic                                         token_slot,

  // HALF ROWS
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]              entry_in_slot,
  input  logic [NUM_BANKS-1:0][DIMS_PER_PART-1:0][7:0] entry,

  // BANK SUMS OF SQUARES
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]              bank_in_slot,
  input  logic [NUM_BANKS-1:0][17:0]                   bank_sum,

  // CANDIDATE TOTALS
  output logic                                         dims_valid,
  output logic                                         dims_slot,
  output logic [DIMS_PER_PART-1:0][12:0]               dims,       // S_d, signed
  output logic [22:0]                                  squares     // Q, two cycles after dims
);

  // The sums over the banks are split between the two rows of macros and
  // finished in the accumulators, which keeps each stage short.
  localparam int GROUPS        = 2;
  localparam int GROUP_BANKS   = (NUM_BANKS + 1) / 2;
  localparam int STEP_DIM_W    = 8 + $clog2(GROUP_BANKS);
  localparam int STEP_SQUARE_W = 18 + $clog2(GROUP_BANKS);

  // Delay k holds the token k+1 cycles after the pin register.
  localparam int DIMS_DELAY    = 3;
  localparam int SQUARES_DELAY = 5;

  logic [SQUARES_DELAY:0]                                          delay_valid;
  logic [SQUARES_DELAY:0]                                          delay_slot;
  logic                                                            dims_token;
  logic                                                            dims_token_slot;
  logic                                                            squares_token;
  logic                                                            squares_token_slot;

  logic [SLOTS-1:0][GROUPS-1:0]                                    step_dims_next_valid;
  logic [SLOTS-1:0][GROUPS-1:0][DIMS_PER_PART-1:0][STEP_DIM_W-1:0] step_dims_next;
  logic [SLOTS-1:0][GROUPS-1:0]                                    step_dims_valid;
  logic [SLOTS-1:0][GROUPS-1:0][DIMS_PER_PART-1:0][STEP_DIM_W-1:0] step_dims;
  logic [SLOTS-1:0]                                                dims_first;
  logic [SLOTS-1:0][DIMS_PER_PART-1:0][12:0]                       dims_sum;
  logic [SLOTS-1:0][DIMS_PER_PART-1:0][12:0]                       dims_next;

  logic [SLOTS-1:0][GROUPS-1:0]                                    step_squares_next_valid;
  logic [SLOTS-1:0][GROUPS-1:0][STEP_SQUARE_W-1:0]                 step_squares_next;
  logic [SLOTS-1:0][GROUPS-1:0]                                    step_squares_valid;
  logic [SLOTS-1:0][GROUPS-1:0][STEP_SQUARE_W-1:0]                 step_squares;
  logic [SLOTS-1:0]                                                squares_first;
  logic [SLOTS-1:0][22:0]                                          squares_sum;
  logic [SLOTS-1:0][22:0]                                          squares_next;

  // TOKEN DELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[SQUARES_DELAY-1:0], token_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      delay_slot[0] <= token_slot;
    end
    for (int stage = 1; stage <= SQUARES_DELAY; stage++) begin
      if (delay_valid[stage-1]) begin
        delay_slot[stage] <= delay_slot[stage-1];
      end
    end
  end

  assign dims_token         = delay_valid[DIMS_DELAY];
  assign dims_token_slot    = delay_slot[DIMS_DELAY];
  assign squares_token      = delay_valid[SQUARES_DELAY];
  assign squares_token_slot = delay_slot[SQUARES_DELAY];

  // DIMENSION SUMS PER SLOT AND ROW
  always_comb begin
    step_dims_next_valid = '0;
    step_dims_next       = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (entry_in_slot[bank][slot]) begin
          step_dims_next_valid[slot][bank/GROUP_BANKS] = 1'b1;
          for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
            step_dims_next[slot][bank/GROUP_BANKS][dim] = step_dims_next[slot][bank/GROUP_BANKS][dim]
                                                        + STEP_DIM_W'($signed(entry[bank][dim]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_dims_valid <= '0;
    end else begin
      step_dims_valid <= step_dims_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (step_dims_next_valid[slot][group]) begin
          step_dims[slot][group] <= step_dims_next[slot][group];
        end
      end
    end
  end

  // DIMENSION ACCUMULATORS
  // A slot's first sum after its token starts from zero, so the
  // accumulators need no reset and are written only when data add.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
        dims_next[slot][dim] = dims_first[slot] ? 13'd0 : dims_sum[slot][dim];
        for (int group = 0; group < GROUPS; group++) begin
          if (step_dims_valid[slot][group]) begin
            dims_next[slot][dim] = dims_next[slot][dim] + 13'($signed(step_dims[slot][group][dim]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dims_first <= '1;
      dims_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (dims_token && dims_token_slot == slot[0]) begin
          dims_first[slot] <= 1'b1;
        end else if (|step_dims_valid[slot]) begin
          dims_first[slot] <= 1'b0;
        end
      end
      dims_valid <= dims_token;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (|step_dims_valid[slot]) begin
        dims_sum[slot] <= dims_next[slot];
      end
    end
    if (dims_token) begin
      dims_slot <= dims_token_slot;
      dims      <= dims_next[dims_token_slot];
    end
  end

  // SQUARE SUMS PER SLOT AND ROW
  always_comb begin
    step_squares_next_valid = '0;
    step_squares_next       = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_in_slot[bank][slot]) begin
          step_squares_next_valid[slot][bank/GROUP_BANKS] = 1'b1;
          step_squares_next[slot][bank/GROUP_BANKS]       = step_squares_next[slot][bank/GROUP_BANKS]
                                                          + STEP_SQUARE_W'(bank_sum[bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_squares_valid <= '0;
    end else begin
      step_squares_valid <= step_squares_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (step_squares_next_valid[slot][group]) begin
          step_squares[slot][group] <= step_squares_next[slot][group];
        end
      end
    end
  end

  // SQUARE ACCUMULATORS
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      squares_next[slot] = squares_first[slot] ? 23'd0 : squares_sum[slot];
      for (int group = 0; group < GROUPS; group++) begin
        if (step_squares_valid[slot][group]) begin
          squares_next[slot] = squares_next[slot] + 23'(step_squares[slot][group]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squares_first <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (squares_token && squares_token_slot == slot[0]) begin
          squares_first[slot] <= 1'b1;
        end else if (|step_squares_valid[slot]) begin
          squares_first[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (|step_squares_valid[slot]) begin
        squares_sum[slot] <= squares_next[slot];
      end
    end
    if (squares_token) begin
      squares <= squares_next[squares_token_slot];
    end
  end

endmodule
