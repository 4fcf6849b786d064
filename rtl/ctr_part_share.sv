// Pairwise share of a candidate from its dimension sums and its sum of squares.
module ctr_part_share
  import ctr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // CANDIDATE TOTALS
  input  logic                            dims_valid,
  input  logic                            dims_slot,
  input  logic [DIMS_PER_PART-1:0][12:0]  dims,            // S_d, signed
  input  logic [22:0]                     squares,         // Q, two cycles after dims

  // SHARE
  output logic                            share_valid,
  output logic                            share_slot,
  output logic signed [SHARE_W-1:0]       share
);

  localparam int PAIRS = DIMS_PER_PART / 2;

  logic [DIMS_PER_PART-1:0][12:0] high_square_next;
  logic [DIMS_PER_PART-1:0][12:0] cross_term_next;
  logic [DIMS_PER_PART-1:0][11:0] low_square_next;

  logic                           product_valid;
  logic                           product_slot;
  logic [DIMS_PER_PART-1:0][12:0] high_square;     // high * high
  logic [DIMS_PER_PART-1:0][12:0] cross_term;           // high * low, signed
  logic [DIMS_PER_PART-1:0][11:0] low_square;      // low * low

  logic [DIMS_PER_PART-1:0][25:0] dim_square;
  logic [PAIRS-1:0][25:0]         pair_next;
  logic                           pair_valid;
  logic                           pair_slot;
  logic [PAIRS-1:0][25:0]         pair;

  logic [28:0]                    twice_share;

  // PARTIAL PRODUCTS
  // A 13-bit square does not fit one cycle. Each sum is split as
  // S = 64 * high + low with high signed and low unsigned, so
  // S^2 = 4096 * high^2 + 128 * high * low + low^2 over two cycles.
  always_comb begin
    for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
      high_square_next[dim] = 13'($signed(dims[dim][12:6]) * $signed(dims[dim][12:6]));
      cross_term_next[dim]       = 13'($signed(dims[dim][12:6]) * $signed({1'b0, dims[dim][5:0]}));
      low_square_next[dim]  = 12'(dims[dim][5:0] * dims[dim][5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= dims_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dims_valid) begin
      product_slot <= dims_slot;
      high_square  <= high_square_next;
      cross_term        <= cross_term_next;
      low_square   <= low_square_next;
    end
  end

  // PAIR SUMS
  // 4096 * high^2 and low^2 do not overlap, so they are joined, not added.
  always_comb begin
    for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
      dim_square[dim] = {1'b0, high_square[dim], low_square[dim]}
                      + {{6{cross_term[dim][12]}}, cross_term[dim], 7'd0};
    end
    for (int index = 0; index < PAIRS; index++) begin
      pair_next[index] = dim_square[2*index] + dim_square[2*index+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pair_slot <= product_slot;
      pair      <= pair_next;
    end
  end

  // SHARE
  // Twice the share is exact in 29 bits and always even.
  always_comb begin
    twice_share = -29'(squares);
    for (int index = 0; index < PAIRS; index++) begin
      twice_share = twice_share + 29'(pair[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_valid <= 1'b0;
    end else begin
      share_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      share_slot <= pair_slot;
      share      <= twice_share[28:1];
    end
  end

endmodule
