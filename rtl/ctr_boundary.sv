// Registers beside one partition's pins, on both directions.
module ctr_boundary
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LOOKUP BROADCAST
  input  logic [NUM_BANKS-1:0]          core_lkp_valid,
  input  logic [NUM_BANKS*ROW_BITS-1:0] core_lkp_row,
  input  logic [NUM_BANKS-1:0]          core_lkp_slot,
  input  logic                          core_lkp_done,
  input  logic                          core_lkp_done_slot,
  output logic [NUM_BANKS-1:0]          part_lkp_valid,
  output logic [NUM_BANKS*ROW_BITS-1:0] part_lkp_row,
  output logic [NUM_BANKS-1:0]          part_lkp_slot,
  output logic                          part_lkp_done,
  output logic                          part_lkp_done_slot,

  // SHARES
  input  logic                          part_shr_valid,
  input  logic                          part_shr_slot,
  input  logic [SHARE_W-1:0]            part_shr_data,
  output logic                          core_shr_valid,
  output logic                          core_shr_slot,
  output logic [SHARE_W-1:0]            core_shr_data,

  // CONFIGURATION
  input  logic                          core_cfg_req,
  input  logic                          core_cfg_write,
  input  logic [BANK_BITS-1:0]          core_cfg_bank,
  input  logic [7:0]                    core_cfg_addr,
  input  logic [EMB_WORD_W-1:0]         core_cfg_wdata,
  output logic                          part_cfg_req,
  output logic                          part_cfg_write,
  output logic [BANK_BITS-1:0]          part_cfg_bank,
  output logic [7:0]                    part_cfg_addr,
  output logic [EMB_WORD_W-1:0]         part_cfg_wdata,
  input  logic                          part_cfg_rvalid,
  input  logic [EMB_WORD_W-1:0]         part_cfg_rdata,
  output logic                          core_cfg_rvalid,
  output logic [EMB_WORD_W-1:0]         core_cfg_rdata,

  // MEMORY TEST
  input  logic                          core_bist_run,
  output logic                          part_bist_run,
  input  logic                          part_bist_done,
  input  logic [NUM_BANKS-1:0]          part_bist_fail,
  output logic                          core_bist_done,
  output logic [NUM_BANKS-1:0]          core_bist_fail
);

  // CONTROL BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_lkp_valid  <= '0;
      part_lkp_done   <= 1'b0;
      core_shr_valid  <= 1'b0;
      part_cfg_req    <= 1'b0;
      core_cfg_rvalid <= 1'b0;
      part_bist_run   <= 1'b0;
      core_bist_done  <= 1'b0;
    end else begin
      part_lkp_valid  <= core_lkp_valid;
      part_lkp_done   <= core_lkp_done;
      core_shr_valid  <= part_shr_valid;
      part_cfg_req    <= core_cfg_req;
      core_cfg_rvalid <= part_cfg_rvalid;
      part_bist_run   <= core_bist_run;
      core_bist_done  <= part_bist_done;
    end
  end

  // LOOKUP DATA
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (core_lkp_valid[b]) begin
        part_lkp_row[ROW_BITS*b +: ROW_BITS] <= core_lkp_row[ROW_BITS*b +: ROW_BITS];
        part_lkp_slot[b]                     <= core_lkp_slot[b];
      end
    end
    if (core_lkp_done) begin
      part_lkp_done_slot <= core_lkp_done_slot;
    end
  end

  // SHARE DATA
  always_ff @(posedge clk) begin
    if (part_shr_valid) begin
      core_shr_slot <= part_shr_slot;
      core_shr_data <= part_shr_data;
    end
  end

  // CONFIGURATION DATA
  always_ff @(posedge clk) begin
    if (core_cfg_req) begin
      part_cfg_write <= core_cfg_write;
      part_cfg_bank  <= core_cfg_bank;
      part_cfg_addr  <= core_cfg_addr;
    end
    if (core_cfg_req && core_cfg_write) begin
      part_cfg_wdata <= core_cfg_wdata;
    end
    if (part_cfg_rvalid) begin
      core_cfg_rdata <= part_cfg_rdata;
    end
  end

  // MEMORY TEST RESULT
  always_ff @(posedge clk) begin
    if (part_bist_done) begin
      core_bist_fail <= part_bist_fail;
    end
  end

endmodule
