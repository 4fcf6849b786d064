// Logit of a candidate and its score from the piecewise-linear sigmoid.
module ctr_combine
  import ctr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   in_valid,
  input  logic [PARTS-1:0][SHARE_W-1:0]          shares,
  input  logic signed [LINEAR_W-1:0]             linear_sum,
  input  logic signed [31:0]                     bias,
  input  logic [15:0]                            pair_scale,
  input  logic [SIGMOID_POINTS-1:0][SCORE_W-1:0] sigmoid_points,

  output logic                                   out_valid,
  output logic [SCORE_W-1:0]                     score
);

  localparam int STAGES     = 5;
  localparam int BASE_W     = LINEAR_W + 3;      // linear sum plus bias
  localparam int HALF_W     = PAIR_W + 9;        // pair sum times eight bits of the scale
  localparam int FULL_W     = BASE_W + 17;       // logit before the shift
  localparam int FRACTION_W = 14;
  localparam int STEP_W     = SCORE_W + 1;

  logic [STAGES:1]                   valid;

  logic signed [PAIR_W-1:0]          pair_sum;
  logic signed [LINEAR_W-1:0]        linear_delayed;
  logic signed [HALF_W-1:0]          half_low;
  logic signed [HALF_W-1:0]          half_high;
  logic signed [BASE_W-1:0]          base_sum;
  logic signed [FULL_W-1:0]          full_sum;
  logic signed [LOGIT_W-1:0]         logit;

  logic                              below;
  logic                              above;
  logic [4:0]                        pair_index;
  logic                              odd_segment;
  logic [SCORE_W-1:0]                even_low;
  logic [SCORE_W-1:0]                even_high;
  logic [SCORE_W-1:0]                odd_point;
  logic [SCORE_W-1:0]                point_low;
  logic [SCORE_W-1:0]                point_high;
  logic [SCORE_W-1:0]                chosen_point;
  logic [SCORE_W-1:0]                segment_base;
  logic signed [STEP_W-1:0]          difference;
  logic [FRACTION_W-1:0]             fraction;
  logic signed [STEP_W+FRACTION_W:0] product;
  logic [SCORE_W-1:0]                score_base;
  logic signed [STEP_W-1:0]          step;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  // STAGE 1 PAIR SUM
  always_ff @(posedge clk) begin
    if (in_valid) begin
      pair_sum <= PAIR_W'($signed(shares[0])) + PAIR_W'($signed(shares[1]))
                + PAIR_W'($signed(shares[2])) + PAIR_W'($signed(shares[3]));
      linear_delayed <= linear_sum;
    end
  end

  // STAGE 2 SCALE HALVES AND BASE
  // The 30 by 16 product is split into two 30 by 8 products, whose sum
  // joins the logit adder in the next stage.
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      half_low  <= pair_sum * $signed({1'b0, pair_scale[7:0]});
      half_high <= pair_sum * $signed({1'b0, pair_scale[15:8]});
      base_sum  <= BASE_W'(linear_delayed) + BASE_W'(bias);
    end
  end

  // STAGE 3 LOGIT
  // The base is added above bit 16 before the shift. Its low bits are zero,
  // so this equals adding it after the shift that rounds down.
  assign full_sum = (FULL_W'(half_high) <<< 8) + FULL_W'(half_low) + (FULL_W'(base_sum) <<< 16);

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      logit <= LOGIT_W'(full_sum >>> 16);
    end
  end

  // STAGE 4 SEGMENT AND POINTS
  // With u = z + 2^19 in range, the segment is u[19:14], which is z[19:14]
  // with its top bit inverted. Out of range the fraction is forced to zero.
  // The two points of a segment are one even and one odd point, so three
  // 32-way selects replace two 64-way ones.
  assign below       = logit[LOGIT_W-1] && !(&logit[LOGIT_W-2:19]);
  assign above       = !logit[LOGIT_W-1] && (|logit[LOGIT_W-2:19]);
  assign pair_index  = {~logit[19], logit[18:15]};
  assign odd_segment = logit[14];
  assign even_low    = sigmoid_points[{1'b0, pair_index, 1'b0}];
  assign even_high   = sigmoid_points[{1'b0, pair_index, 1'b0} + 7'd2];
  assign odd_point   = sigmoid_points[{1'b0, pair_index, 1'b1}];
  assign point_low   = odd_segment ? odd_point : even_low;
  assign point_high  = odd_segment ? even_high : odd_point;

  always_comb begin
    if (below) begin
      chosen_point = sigmoid_points[0];
    end else if (above) begin
      chosen_point = sigmoid_points[SIGMOID_POINTS-1];
    end else begin
      chosen_point = point_low;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      segment_base <= chosen_point;
      difference   <= $signed({1'b0, point_high}) - $signed({1'b0, point_low});
      fraction     <= (below || above) ? '0 : logit[FRACTION_W-1:0];
    end
  end

  // STAGE 5 INTERPOLATION STEP
  assign product = difference * $signed({1'b0, fraction});

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      step       <= STEP_W'(product >>> FRACTION_W);
      score_base <= segment_base;
    end
  end

  // SCORE
  assign out_valid = valid[STAGES];
  assign score     = SCORE_W'($signed({1'b0, score_base}) + step);

endmodule
