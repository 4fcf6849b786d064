// Hash of one feature ID into a bank and a row.
module ctr_hash
  import ctr_pkg::*;
(
  input  logic [31:0]                 id,
  input  logic [$clog2(FIELDS)-1:0]   field,
  output logic [BANK_BITS-1:0]        bank,
  output logic [ROW_BITS-1:0]         row
);

  localparam int SCALED_W = 7 + BANK_BITS;

  logic [15:0] hash;

  // PARITY TREES
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      hash[j] = ^(id & HASH_MASK[j]) ^ HASH_SALT[field][j];
    end
  end

  // BANK AND ROW
  assign bank = BANK_BITS'((SCALED_W'(hash[15:9]) * SCALED_W'(NUM_BANKS)) >> 7);
  assign row  = hash[ROW_BITS-1:0];

endmodule
