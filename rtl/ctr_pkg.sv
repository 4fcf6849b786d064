// Shared sizes, formats and constants of the scorer.
package ctr_pkg;

  // SIZES
  localparam int NUM_BANKS     = 8;                 // 6 to 10, 512 buckets a bank
  localparam int BANK_BITS     = 4;                 // bank fields on ports and in addresses
  localparam int ROW_BITS      = 9;                 // 512 rows a bank
  localparam int WORD_BITS     = 8;                 // 256 words a macro
  localparam int FIELDS        = 32;                // feature IDs a candidate
  localparam int IDS_PER_BEAT  = 8;
  localparam int BEATS         = FIELDS / IDS_PER_BEAT;
  localparam int SLOTS         = 2;
  localparam int PARTS         = 4;
  localparam int DIMS_PER_PART = 8;

  // NUMBER FORMATS
  localparam int EMB_WORD_W  = 128;                 // two INT8 rows of 8 dims
  localparam int LIN_WORD_W  = 32;                  // two BF16 weights
  localparam int SHARE_W     = 28;                  // signed partition share
  localparam int PAIR_W      = 30;                  // signed sum of four shares
  localparam int LINEAR_W    = 30;                  // signed Q13.16 linear sum
  localparam int WEIGHT_W    = 25;                  // signed Q8.16 converted weight
  localparam int LOGIT_W     = 34;                  // signed Q17.16 logit
  localparam int SCORE_W     = 16;
  localparam int SIGMOID_POINTS = 65;

  // SCAN
  localparam int SCAN_CHAINS_PART = 16;
  localparam int SCAN_CHAINS_TOP  = 39;
  localparam int SCAN_CHAINS      = SCAN_CHAINS_TOP + PARTS * SCAN_CHAINS_PART;

  // MEMORY BIST
  localparam int BIST_FAILS = NUM_BANKS * (PARTS + 1);

  // PACKET KINDS on s_axis_tuser[39:32]
  localparam logic [7:0] KIND_CONTINUE  = 8'h00;
  localparam logic [7:0] KIND_CANDIDATE = 8'h01;
  localparam logic [7:0] KIND_WRITE     = 8'h02;
  localparam logic [7:0] KIND_READ      = 8'h03;

  // EGRESS BEAT TYPES on m_axis_tuser
  localparam logic [1:0] BEAT_SCORE    = 2'd0;
  localparam logic [1:0] BEAT_READBACK = 2'd1;
  localparam logic [1:0] BEAT_ERROR    = 2'd2;

  // ERROR CODES
  localparam logic [7:0] ERR_CANDIDATE_LENGTH = 8'd1;
  localparam logic [7:0] ERR_CONFIG_LENGTH    = 8'd2;
  localparam logic [7:0] ERR_ADDRESS          = 8'd3;
  localparam logic [7:0] ERR_KIND             = 8'd4;
  localparam logic [7:0] ERR_TABLES_INVALID   = 8'd5;

  // CONFIGURATION ADDRESS MAP, address[23:20]
  localparam logic [3:0] REGION_EMBEDDING = 4'h0;
  localparam logic [3:0] REGION_LINEAR    = 4'h1;
  localparam logic [3:0] REGION_REGISTER  = 4'h2;
  localparam logic [3:0] REGION_SIGMOID   = 4'h3;

  localparam logic [7:0] REG_CONTROL       = 8'h00;
  localparam logic [7:0] REG_BIAS          = 8'h01;
  localparam logic [7:0] REG_PAIR_SCALE    = 8'h02;
  localparam logic [7:0] REG_IDLE_HOLD     = 8'h03;
  localparam logic [7:0] REG_STATUS        = 8'h04;
  localparam logic [7:0] REG_ERROR_COUNT   = 8'h05;
  localparam logic [7:0] REG_DISCARD_COUNT = 8'h06;
  localparam int         REGISTERS         = 7;

  localparam logic [15:0] IDLE_HOLD_RESET = 16'd32;

  // TAP
  localparam logic [31:0] IDCODE = 32'h0C7A_0001;

  // HASH: output bit j is the parity of (id & HASH_MASK[j]), then XOR the field's salt
  localparam logic [31:0] HASH_MASK [16] = '{
    32'h0c0041f4, 32'had8a8a93, 32'h121e4f14, 32'hae822674,
    32'h725652af, 32'h8f9c1493, 32'h1101a923, 32'h3be501a0,
    32'hf13c3217, 32'h3c7aeac6, 32'h21b48eb1, 32'hbff0c7a7,
    32'h0ded4a27, 32'hef8a3283, 32'h31cf77fc, 32'h43cf1b44
  };

  localparam logic [15:0] HASH_SALT [FIELDS] = '{
    16'ha4b2, 16'ha86b, 16'h80db, 16'h858c, 16'hc508, 16'h37a9, 16'h9da7, 16'h1b72,
    16'h262a, 16'hd0a9, 16'h82d4, 16'h6f78, 16'h04c9, 16'hfaeb, 16'ha02a, 16'he3a1,
    16'h6463, 16'h827b, 16'h4612, 16'h2fed, 16'haaec, 16'hd8d9, 16'h129c, 16'h2d6d,
    16'h6e0a, 16'h2fb7, 16'hab70, 16'h949e, 16'h682c, 16'hf542, 16'h8632, 16'hab78
  };

endpackage
