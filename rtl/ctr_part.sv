// Embedding partition: eight dimensions of every row and their pairwise share.
module ctr_part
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

  // SHARES
  output logic                          shr_valid,
  output logic                          shr_slot,
  output logic signed [SHARE_W-1:0]     shr_data,

  // CONFIGURATION
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [BANK_BITS-1:0]          cfg_bank,
  input  logic [WORD_BITS-1:0]          cfg_addr,
  input  logic [EMB_WORD_W-1:0]         cfg_wdata,
  output logic [EMB_WORD_W-1:0]         cfg_rdata,
  output logic                          cfg_rvalid,

  // MEMORY TEST
  input  logic                          bist_run,
  output logic                          bist_done,
  output logic [NUM_BANKS-1:0]          bist_fail,

  // SCAN
  // The chains are stitched after placement and use these ports only then.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_PART-1:0]   scan_out
);

  logic                                        reset_n;

  logic [NUM_BANKS-1:0]                        pin_lookup_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]          pin_lookup_row;
  logic [NUM_BANKS-1:0]                        pin_lookup_slot;
  logic                                        pin_done;
  logic                                        pin_done_slot;

  logic                                        pin_cfg_req;
  logic                                        pin_cfg_write;
  logic [BANK_BITS-1:0]                        pin_cfg_bank;
  logic [WORD_BITS-1:0]                        pin_cfg_addr;
  logic [EMB_WORD_W-1:0]                       pin_cfg_wdata;
  logic                                        pin_bist_run;

  logic [EMB_WORD_W-1:0]                       macro_wdata;
  logic                                        cfg_read_access;
  logic                                        cfg_read_return;
  logic [EMB_WORD_W-1:0]                       cfg_read_word;

  logic                                        bist_en;
  logic                                        bist_we;
  logic [WORD_BITS-1:0]                        bist_addr;
  logic [EMB_WORD_W-1:0]                       bist_wdata;
  logic                                        engine_done;
  logic [NUM_BANKS-1:0]                        engine_fail;

  logic [NUM_BANKS-1:0]                        read_valid;
  logic [NUM_BANKS-1:0][EMB_WORD_W-1:0]        read_data;
  logic [NUM_BANKS-1:0][SLOTS-1:0]             entry_in_slot;
  logic [NUM_BANKS-1:0][DIMS_PER_PART-1:0][7:0] entry;
  logic [NUM_BANKS-1:0][SLOTS-1:0]             bank_in_slot;
  logic [NUM_BANKS-1:0][17:0]                  bank_sum;

  logic                                        dims_valid;
  logic                                        dims_slot;
  logic [DIMS_PER_PART-1:0][12:0]              dims;
  logic [22:0]                                 squares;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_lookup_valid <= '0;
      pin_done         <= 1'b0;
      pin_cfg_req      <= 1'b0;
      pin_bist_run     <= 1'b0;
    end else begin
      pin_lookup_valid <= lkp_valid;
      pin_done         <= lkp_done;
      pin_cfg_req      <= cfg_req;
      pin_bist_run     <= bist_run;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (lkp_valid[bank]) begin
        pin_lookup_row[bank]  <= lkp_row[bank*ROW_BITS +: ROW_BITS];
        pin_lookup_slot[bank] <= lkp_slot[bank];
      end
    end
    if (lkp_done) begin
      pin_done_slot <= lkp_done_slot;
    end
    if (cfg_req) begin
      pin_cfg_write <= cfg_write;
      pin_cfg_bank  <= cfg_bank;
      pin_cfg_addr  <= cfg_addr;
    end
    if (cfg_req && cfg_write) begin
      pin_cfg_wdata <= cfg_wdata;
    end
  end

  // MACRO-SIDE WRITE DATA
  always_ff @(posedge clk) begin
    if (pin_cfg_req && pin_cfg_write) begin
      macro_wdata <= pin_cfg_wdata;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    ctr_part_bank u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .lookup_valid  (pin_lookup_valid[bank]),
      .lookup_row    (pin_lookup_row[bank]),
      .lookup_slot   (pin_lookup_slot[bank]),
      .cfg_request   (pin_cfg_req && pin_cfg_bank == BANK_BITS'(bank)),
      .cfg_write     (pin_cfg_write),
      .cfg_addr      (pin_cfg_addr),
      .cfg_wdata     (macro_wdata),
      .bist_en       (bist_en),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .read_valid    (read_valid[bank]),
      .read_data     (read_data[bank]),
      .entry_in_slot (entry_in_slot[bank]),
      .entry         (entry[bank]),
      .bank_in_slot  (bank_in_slot[bank]),
      .bank_sum      (bank_sum[bank])
    );
  end

  // SLOT SUMS AND ACCUMULATORS
  ctr_part_reduce u_reduce (
    .clk           (clk),
    .rst_n         (reset_n),
    .token_valid   (pin_done),
    .token_slot    (pin_done_slot),
    .entry_in_slot (entry_in_slot),
    .entry         (entry),
    .bank_in_slot  (bank_in_slot),
    .bank_sum      (bank_sum),
    .dims_valid    (dims_valid),
    .dims_slot     (dims_slot),
    .dims          (dims),
    .squares       (squares)
  );

  // SHARE
  ctr_part_share u_share (
    .clk         (clk),
    .rst_n       (reset_n),
    .dims_valid  (dims_valid),
    .dims_slot   (dims_slot),
    .dims        (dims),
    .squares     (squares),
    .share_valid (shr_valid),
    .share_slot  (shr_slot),
    .share       (shr_data)
  );

  // CONFIGURATION READ
  // Lookups never overlap configuration and an unread macro returns zero,
  // so the banks' read data are simply combined.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_read_access <= 1'b0;
      cfg_read_return <= 1'b0;
      cfg_rvalid      <= 1'b0;
    end else begin
      cfg_read_access <= pin_cfg_req && !pin_cfg_write;
      cfg_read_return <= cfg_read_access;
      cfg_rvalid      <= cfg_read_return;
    end
  end

  always_comb begin
    cfg_read_word = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cfg_read_word = cfg_read_word | read_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_return) begin
      cfg_rdata <= cfg_read_word;
    end
  end

  // MEMORY TEST
  ctr_mbist #(
    .WIDTH (EMB_WORD_W)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (reset_n),
    .run        (pin_bist_run),
    .done       (engine_done),
    .fail       (engine_fail),
    .mem_en     (bist_en),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .mem_rvalid (read_valid),
    .mem_rdata  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= engine_done;
      bist_fail <= engine_fail;
    end
  end

  assign scan_out = '0;

endmodule
