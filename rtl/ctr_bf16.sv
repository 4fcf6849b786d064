// BF16 weight to signed fixed point with 16 fraction bits, rounded toward zero.
module ctr_bf16
  import ctr_pkg::*;
(
  input  logic [15:0]                bf16,
  output logic signed [WEIGHT_W-1:0] weight
);

  // The value is (128 + M) << (E - 118), so exponents below 111 give 0 and
  // exponents above 134 no longer fit the magnitude.
  localparam int MAGNITUDE_W  = WEIGHT_W - 1;
  localparam int EXPONENT_MIN = 111;
  localparam int EXPONENT_MAX = 134;

  logic [7:0]               exponent;
  logic [6:0]               fraction;
  logic [4:0]               shift;
  logic [MAGNITUDE_W-1:0]   aligned;
  logic [MAGNITUDE_W-1:0]   magnitude;

  assign exponent = bf16[14:7];
  assign fraction = bf16[6:0];
  assign shift    = 5'(exponent - 8'(EXPONENT_MIN));
  assign aligned  = MAGNITUDE_W'(((MAGNITUDE_W+7)'({1'b1, fraction}) << shift) >> 7);

  // MAGNITUDE
  always_comb begin
    if (exponent == 8'hFF) begin
      magnitude = (fraction == '0) ? '1 : '0;
    end else if (exponent > 8'(EXPONENT_MAX)) begin
      magnitude = '1;
    end else if (exponent < 8'(EXPONENT_MIN)) begin
      magnitude = '0;
    end else begin
      magnitude = aligned;
    end
  end

  // SIGN
  assign weight = bf16[15] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
