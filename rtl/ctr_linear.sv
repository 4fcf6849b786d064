// Linear weight memories and the per-slot sum of converted weights.
module ctr_linear
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LOOKUPS
  input  logic [NUM_BANKS-1:0]          lkp_valid,
  input  logic [NUM_BANKS*ROW_BITS-1:0] lkp_row,
  input  logic [NUM_BANKS-1:0]          lkp_slot,
  input  logic                          lkp_done,
  input  logic                          lkp_done_slot,
  output logic                          lin_valid,
  output logic signed [LINEAR_W-1:0]    lin_sum,

  // CONFIGURATION
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [BANK_BITS-1:0]          cfg_bank,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,

  // MEMORY TEST
  input  logic                          bist_en,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic [31:0]                   bist_wdata,
  output logic [NUM_BANKS-1:0]          bist_rvalid,
  output logic [NUM_BANKS*32-1:0]       bist_rdata
);

  localparam int PARTIAL_W = WEIGHT_W + $clog2(NUM_BANKS);

  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   issue_row;

  logic [NUM_BANKS-1:0]                 lookup_en;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]  lookup_addr;
  logic [NUM_BANKS-1:0]                 lookup_half;
  logic [NUM_BANKS-1:0]                 lookup_slot;
  logic                                 lookup_done;
  logic                                 lookup_done_slot;

  logic [NUM_BANKS-1:0]                 macro_cfg_en;
  logic                                 macro_cfg_we;
  logic [7:0]                           macro_cfg_addr;
  logic [31:0]                          macro_cfg_wdata;
  logic                                 cfg_read;
  logic [BANK_BITS-1:0]                 cfg_read_bank;
  logic                                 cfg_word_valid;
  logic [BANK_BITS-1:0]                 cfg_word_bank;
  logic [31:0]                          cfg_word;

  logic [NUM_BANKS-1:0]                 bank_rvalid;
  logic [NUM_BANKS-1:0][31:0]           bank_rdata;

  logic [NUM_BANKS-1:0]                 word_valid;
  logic [NUM_BANKS-1:0]                 word_half;
  logic [NUM_BANKS-1:0]                 word_slot;
  logic                                 word_done;
  logic                                 word_done_slot;

  logic [NUM_BANKS-1:0]                 bf16_valid;
  logic [NUM_BANKS-1:0]                 bf16_slot;
  logic [NUM_BANKS-1:0][15:0]           bf16_weight;
  logic                                 bf16_done;
  logic                                 bf16_done_slot;
  logic [NUM_BANKS-1:0][WEIGHT_W-1:0]   converted;

  logic [NUM_BANKS-1:0]                 weight_valid;
  logic [NUM_BANKS-1:0]                 weight_slot;
  logic [NUM_BANKS-1:0][WEIGHT_W-1:0]   weight;
  logic                                 weight_done;
  logic                                 weight_done_slot;

  logic [SLOTS-1:0][NUM_BANKS-1:0]      weight_in_slot;
  logic [SLOTS-1:0]                     partial_valid;
  logic [SLOTS-1:0][PARTIAL_W-1:0]      partial;
  logic [SLOTS-1:0][PARTIAL_W-1:0]      partial_sum;
  logic                                 partial_done;
  logic                                 partial_done_slot;

  logic [SLOTS-1:0][LINEAR_W-1:0]       accumulator;
  logic [SLOTS-1:0][LINEAR_W-1:0]       total;

  assign issue_row = lkp_row;

  // MACRO-SIDE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_en   <= '0;
      lookup_done <= 1'b0;
    end else begin
      lookup_en   <= lkp_valid;
      lookup_done <= lkp_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (lkp_valid[b]) begin
        lookup_addr[b] <= issue_row[b][ROW_BITS-1:1];
        lookup_half[b] <= issue_row[b][0];
        lookup_slot[b] <= lkp_slot[b];
      end
    end
    if (lkp_done) begin
      lookup_done_slot <= lkp_done_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_cfg_en <= '0;
      cfg_read     <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        macro_cfg_en[b] <= cfg_req && cfg_bank == BANK_BITS'(b);
      end
      cfg_read <= cfg_req && !cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      macro_cfg_we    <= cfg_write;
      macro_cfg_addr  <= cfg_addr;
      macro_cfg_wdata <= cfg_wdata;
      cfg_read_bank   <= cfg_bank;
    end
  end

  // MACROS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    ctr_sram #(
      .WIDTH (32)
    ) u_sram (
      .clk         (clk),
      .lookup_en   (lookup_en[b]),
      .lookup_addr (lookup_addr[b]),
      .cfg_en      (macro_cfg_en[b]),
      .cfg_we      (macro_cfg_we),
      .cfg_addr    (macro_cfg_addr),
      .cfg_wdata   (macro_cfg_wdata),
      .bist_en     (bist_en),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rvalid      (bank_rvalid[b]),
      .rdata       (bank_rdata[b])
    );

    ctr_bf16 u_bf16 (
      .bf16   (bf16_weight[b]),
      .weight (converted[b])
    );
  end

  assign bist_rvalid = bank_rvalid;
  assign bist_rdata  = bank_rdata;

  // READ WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid     <= '0;
      word_done      <= 1'b0;
      cfg_word_valid <= 1'b0;
    end else begin
      word_valid     <= lookup_en;
      word_done      <= lookup_done;
      cfg_word_valid <= cfg_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (lookup_en[b]) begin
        word_half[b] <= lookup_half[b];
        word_slot[b] <= lookup_slot[b];
      end
    end
    if (lookup_done) begin
      word_done_slot <= lookup_done_slot;
    end
    if (cfg_read) begin
      cfg_word_bank <= cfg_read_bank;
    end
  end

  // CONFIGURATION READ DATA
  always_comb begin
    cfg_word = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (cfg_word_bank == BANK_BITS'(b)) begin
        cfg_word = bank_rdata[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= cfg_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_word_valid) begin
      cfg_rdata <= cfg_word;
    end
  end

  // HALF SELECT
  // The selected weight is registered before conversion to keep the macro
  // output away from the shifter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf16_valid <= '0;
      bf16_done  <= 1'b0;
    end else begin
      bf16_valid <= word_valid;
      bf16_done  <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (word_valid[b]) begin
        bf16_weight[b] <= word_half[b] ? bank_rdata[b][31:16] : bank_rdata[b][15:0];
        bf16_slot[b]   <= word_slot[b];
      end
    end
    if (word_done) begin
      bf16_done_slot <= word_done_slot;
    end
  end

  // CONVERTED WEIGHTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= '0;
      weight_done  <= 1'b0;
    end else begin
      weight_valid <= bf16_valid;
      weight_done  <= bf16_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bf16_valid[b]) begin
        weight[b]      <= converted[b];
        weight_slot[b] <= bf16_slot[b];
      end
    end
    if (bf16_done) begin
      weight_done_slot <= bf16_done_slot;
    end
  end

  // SUM PER SLOT
  assign weight_in_slot[0] = weight_valid & ~weight_slot;
  assign weight_in_slot[1] = weight_valid & weight_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      partial_sum[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (weight_in_slot[s][b]) begin
          partial_sum[s] = partial_sum[s] + PARTIAL_W'($signed(weight[b]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= '0;
      partial_done  <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        partial_valid[s] <= |weight_in_slot[s];
      end
      partial_done <= weight_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (|weight_in_slot[s]) begin
        partial[s] <= partial_sum[s];
      end
    end
    if (weight_done) begin
      partial_done_slot <= weight_done_slot;
    end
  end

  // ACCUMULATE
  // A slot's accumulator restarts from zero in the cycle after its done
  // token, because the slot's next candidate may add in that cycle.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      total[s] = accumulator[s];
      if (partial_valid[s]) begin
        total[s] = accumulator[s] + LINEAR_W'($signed(partial[s]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (partial_done && partial_done_slot == 1'(s)) begin
          accumulator[s] <= '0;
        end else if (partial_valid[s]) begin
          accumulator[s] <= total[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_valid <= 1'b0;
    end else begin
      lin_valid <= partial_done;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_done) begin
      lin_sum <= total[partial_done_slot];
    end
  end

endmodule
