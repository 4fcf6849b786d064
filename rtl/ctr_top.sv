// Click-through-rate scorer with four embedding partitions.
module ctr_top
  import ctr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // INGRESS
  input  logic [255:0]           s_axis_tdata,
  input  logic [39:0]            s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  // EGRESS
  output logic [63:0]            m_axis_tdata,
  output logic [1:0]             m_axis_tuser,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // TEST ACCESS PORT
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // SCAN
  // The top's own chains use their ports only once stitched after placement.
  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CLOCK, RESET AND IDLE
  logic                                 gated_clk;
  logic                                 reset_active;
  logic                                 rst_n_core;
  logic                                 rst_n_part;
  logic                                 rst_n_egress;
  logic                                 gate_enable;
  logic                                 awake;
  logic                                 busy;

  // MEMORY TEST
  logic                                 run;
  logic                                 run_sync;
  logic                                 hold_request;
  logic                                 drained;
  logic                                 engine_run;
  logic [PARTS:0]                       engine_done;
  logic [BIST_FAILS-1:0]                engine_fail;
  logic                                 status_done;
  logic                                 status_aborted;
  logic [BIST_FAILS-1:0]                status_fail;
  logic                                 clear_tables_valid;
  logic                                 bist_active;
  logic                                 mbist_en;
  logic                                 mbist_we;
  logic [7:0]                           mbist_addr;
  logic [LIN_WORD_W-1:0]                mbist_wdata;
  logic [NUM_BANKS-1:0]                 mbist_rvalid;
  logic [NUM_BANKS*LIN_WORD_W-1:0]      mbist_rdata;

  // INGRESS AND PARSER
  logic                                 ingress_valid;
  logic [255:0]                         ingress_data;
  logic [39:0]                          ingress_user;
  logic                                 ingress_last;
  logic                                 ingress_taken;
  logic                                 ingress_occupied;
  logic                                 ingress_held;
  logic                                 beat_valid;
  logic [1:0]                           beat_index;
  logic [255:0]                         beat_ids;
  logic                                 beat_first;
  logic                                 beat_close;
  logic [7:0]                           beat_error;
  logic [31:0]                          beat_tag;
  logic                                 slot_free;
  logic                                 window_empty;
  logic                                 parser_busy;
  logic                                 discard;

  // CONFIGURATION
  logic                                 cfg_valid;
  logic                                 cfg_write;
  logic [3:0]                           cfg_region;
  logic [13:0]                          cfg_offset;
  logic [EMB_WORD_W-1:0]                cfg_wdata;
  logic                                 linear_cfg_req;
  logic                                 linear_rvalid;
  logic [LIN_WORD_W-1:0]                linear_rdata;
  logic                                 register_rvalid;
  logic [31:0]                          register_rdata;
  logic                                 read_valid;
  logic [EMB_WORD_W-1:0]                read_data;
  logic                                 tables_valid;
  logic signed [31:0]                   bias;
  logic [15:0]                          pair_scale;
  logic [15:0]                          idle_hold;
  logic [SIGMOID_POINTS-1:0][SCORE_W-1:0] sigmoid_points;

  // LOOKUP BROADCAST
  logic [NUM_BANKS-1:0]                 lkp_valid;
  logic [NUM_BANKS*ROW_BITS-1:0]        lkp_row;
  logic [NUM_BANKS-1:0]                 lkp_slot;
  logic                                 lkp_done;
  logic                                 lkp_done_slot;
  logic [31:0]                          lkp_done_tag;
  logic [7:0]                           lkp_done_error;
  logic                                 lin_valid;
  logic signed [LINEAR_W-1:0]           lin_sum;

  // COMBINE AND EGRESS
  logic [1:0]                           reserve_beats;
  logic                                 space_one;
  logic                                 space_two;
  logic                                 egress_idle;
  logic                                 response_valid;
  logic [63:0]                          response_data;
  logic [1:0]                           response_user;
  logic                                 response_last;
  logic signed [LINEAR_W-1:0]           share_linear;
  logic                                 score_valid;
  logic [SCORE_W-1:0]                   score;
  logic                                 error_sent;

  // PARTITION PINS, CORE SIDE
  logic [PARTS-1:0]                     part_cfg_select;
  logic [PARTS-1:0]                     core_shr_valid;
  logic [PARTS-1:0]                     core_shr_slot;
  logic [PARTS-1:0][SHARE_W-1:0]        core_shr_data;
  logic [PARTS-1:0]                     core_cfg_rvalid;
  logic [PARTS-1:0][EMB_WORD_W-1:0]     core_cfg_rdata;
  logic [PARTS-1:0]                     core_bist_done;
  logic [PARTS-1:0][NUM_BANKS-1:0]      core_bist_fail;

  // PARTITION PINS, PARTITION SIDE
  logic [PARTS-1:0][NUM_BANKS-1:0]          part_lkp_valid;
  logic [PARTS-1:0][NUM_BANKS*ROW_BITS-1:0] part_lkp_row;
  logic [PARTS-1:0][NUM_BANKS-1:0]          part_lkp_slot;
  logic [PARTS-1:0]                         part_lkp_done;
  logic [PARTS-1:0]                         part_lkp_done_slot;
  logic [PARTS-1:0]                         part_shr_valid;
  logic [PARTS-1:0]                         part_shr_slot;
  logic [PARTS-1:0][SHARE_W-1:0]            part_shr_data;
  logic [PARTS-1:0]                         part_cfg_req;
  logic [PARTS-1:0]                         part_cfg_write;
  logic [PARTS-1:0][BANK_BITS-1:0]          part_cfg_bank;
  logic [PARTS-1:0][7:0]                    part_cfg_addr;
  logic [PARTS-1:0][EMB_WORD_W-1:0]         part_cfg_wdata;
  logic [PARTS-1:0][EMB_WORD_W-1:0]         part_cfg_rdata;
  logic [PARTS-1:0]                         part_cfg_rvalid;
  logic [PARTS-1:0]                         part_bist_run;
  logic [PARTS-1:0]                         part_bist_done;
  logic [PARTS-1:0][NUM_BANKS-1:0]          part_bist_fail;

  // RESET
  ctr_reset u_reset (
    .clk          (clk),
    .rst_n_pin    (rst_n),
    .reset_active (reset_active),
    .rst_n_core   (rst_n_core),
    .rst_n_part   (rst_n_part)
  );

  // IDLE CONTROL AND ROOT CLOCK GATE
  // Everything in flight keeps the clock running: a held beat, an open
  // packet, the window, reserved egress beats, configuration and memory test.
  assign busy = ingress_occupied || parser_busy || !window_empty || !egress_idle || bist_active;

  ctr_idle u_idle (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .reset_active  (reset_active),
    .s_axis_tvalid (s_axis_tvalid),
    .beat_accepted (s_axis_tvalid && s_axis_tready),
    .busy          (busy),
    .bist_wake     (run_sync),
    .idle_hold     (idle_hold),
    .gate_enable   (gate_enable),
    .awake         (awake)
  );

  ctr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // TEST ACCESS PORT
  ctr_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .run          (run),
    .core_done    (status_done),
    .core_aborted (status_aborted),
    .core_fail    (status_fail)
  );

  ctr_sync u_run_sync (
    .clk (clk),
    .d   (run),
    .q   (run_sync)
  );

  // MEMORY TEST CONTROL
  ctr_bist_ctrl u_bist_ctrl (
    .clk                (gated_clk),
    .rst_n              (rst_n_core),
    .run_sync           (run_sync),
    .hold_request       (hold_request),
    .drained            (drained),
    .engine_run         (engine_run),
    .engine_done        (engine_done),
    .engine_fail        (engine_fail),
    .status_done        (status_done),
    .status_aborted     (status_aborted),
    .status_fail        (status_fail),
    .clear_tables_valid (clear_tables_valid),
    .active             (bist_active)
  );

  ctr_mbist #(
    .WIDTH (LIN_WORD_W)
  ) u_mbist (
    .clk        (gated_clk),
    .rst_n      (rst_n_core),
    .run        (engine_run),
    .done       (engine_done[0]),
    .fail       (engine_fail[NUM_BANKS-1:0]),
    .mem_en     (mbist_en),
    .mem_we     (mbist_we),
    .mem_addr   (mbist_addr),
    .mem_wdata  (mbist_wdata),
    .mem_rvalid (mbist_rvalid),
    .mem_rdata  (mbist_rdata)
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_engine
    assign engine_done[p+1]                           = core_bist_done[p];
    assign engine_fail[NUM_BANKS*(p+1) +: NUM_BANKS] = core_bist_fail[p];
  end

  // INGRESS
  ctr_ingress u_ingress (
    .clk           (gated_clk),
    .rst_n         (rst_n_core),
    .awake         (awake),
    .hold_request  (hold_request),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .beat_valid    (ingress_valid),
    .beat_data     (ingress_data),
    .beat_user     (ingress_user),
    .beat_last     (ingress_last),
    .beat_taken    (ingress_taken),
    .occupied      (ingress_occupied),
    .held          (ingress_held)
  );

  // PARSER
  ctr_parser u_parser (
    .clk            (gated_clk),
    .rst_n          (rst_n_core),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_user   (ingress_user),
    .ingress_last   (ingress_last),
    .ingress_taken  (ingress_taken),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_ids       (beat_ids),
    .beat_first     (beat_first),
    .beat_close     (beat_close),
    .beat_error     (beat_error),
    .beat_tag       (beat_tag),
    .slot_free      (slot_free),
    .window_empty   (window_empty),
    .space_one      (space_one),
    .space_two      (space_two),
    .egress_idle    (egress_idle),
    .reserve_beats  (reserve_beats),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_user  (response_user),
    .response_last  (response_last),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_region     (cfg_region),
    .cfg_offset     (cfg_offset),
    .cfg_wdata      (cfg_wdata),
    .tables_valid   (tables_valid),
    .discard        (discard),
    .busy           (parser_busy),
    .hold_request   (hold_request),
    .ingress_held   (ingress_held),
    .drained        (drained)
  );

  // REGISTERS AND SIGMOID TABLE
  ctr_regs u_regs (
    .clk                (gated_clk),
    .rst_n              (rst_n_core),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_region         (cfg_region),
    .cfg_index          (cfg_offset[7:0]),
    .cfg_wdata          (cfg_wdata[31:0]),
    .read_valid         (register_rvalid),
    .read_data          (register_rdata),
    .clear_tables_valid (clear_tables_valid),
    .bist_active        (bist_active),
    .error_sent         (error_sent),
    .discard            (discard),
    .tables_valid       (tables_valid),
    .bias               (bias),
    .pair_scale         (pair_scale),
    .idle_hold          (idle_hold),
    .sigmoid_points     (sigmoid_points)
  );

  // LOOKUP WINDOW
  ctr_window u_window (
    .clk            (gated_clk),
    .rst_n          (rst_n_core),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_ids       (beat_ids),
    .beat_first     (beat_first),
    .beat_close     (beat_close),
    .beat_error     (beat_error),
    .beat_tag       (beat_tag),
    .slot_free      (slot_free),
    .empty          (window_empty),
    .lkp_valid      (lkp_valid),
    .lkp_row        (lkp_row),
    .lkp_slot       (lkp_slot),
    .lkp_done       (lkp_done),
    .lkp_done_slot  (lkp_done_slot),
    .lkp_done_tag   (lkp_done_tag),
    .lkp_done_error (lkp_done_error)
  );

  // LINEAR WEIGHTS
  assign linear_cfg_req = cfg_valid && cfg_region == REGION_LINEAR;

  ctr_linear u_linear (
    .clk           (gated_clk),
    .rst_n         (rst_n_core),
    .lkp_valid     (lkp_valid),
    .lkp_row       (lkp_row),
    .lkp_slot      (lkp_slot),
    .lkp_done      (lkp_done),
    .lkp_done_slot (lkp_done_slot),
    .lin_valid     (lin_valid),
    .lin_sum       (lin_sum),
    .cfg_req       (linear_cfg_req),
    .cfg_write     (cfg_write),
    .cfg_bank      (cfg_offset[8 +: BANK_BITS]),
    .cfg_addr      (cfg_offset[7:0]),
    .cfg_wdata     (cfg_wdata[LIN_WORD_W-1:0]),
    .cfg_rvalid    (linear_rvalid),
    .cfg_rdata     (linear_rdata),
    .bist_en       (mbist_en),
    .bist_we       (mbist_we),
    .bist_addr     (mbist_addr),
    .bist_wdata    (mbist_wdata),
    .bist_rvalid   (mbist_rvalid),
    .bist_rdata    (mbist_rdata)
  );

  // READ DATA
  // Only the source named by the packet's address answers, so the read
  // data of every source can be masked by its own valid and ORed.
  always_comb begin
    read_valid = linear_rvalid || register_rvalid || (|core_cfg_rvalid);
    read_data  = {EMB_WORD_W{linear_rvalid}} & EMB_WORD_W'(linear_rdata);
    read_data  = read_data | ({EMB_WORD_W{register_rvalid}} & EMB_WORD_W'(register_rdata));
    for (int p = 0; p < PARTS; p++) begin
      read_data = read_data | ({EMB_WORD_W{core_cfg_rvalid[p]}} & core_cfg_rdata[p]);
    end
  end

  // COMBINE
  ctr_combine u_combine (
    .clk            (gated_clk),
    .rst_n          (rst_n_core),
    .in_valid       (core_shr_valid[0]),
    .shares         (core_shr_data),
    .linear_sum     (share_linear),
    .bias           (bias),
    .pair_scale     (pair_scale),
    .sigmoid_points (sigmoid_points),
    .out_valid      (score_valid),
    .score          (score)
  );

  // EGRESS
  // Egress leaves reset with the core but enters it with the idle
  // controller, so m_axis_tvalid falls in the same cycle as s_axis_tready.
  assign rst_n_egress = rst_n_core && !reset_active;

  ctr_egress u_egress (
    .clk            (gated_clk),
    .rst_n          (rst_n_egress),
    .token_valid    (lkp_done),
    .token_slot     (lkp_done_slot),
    .token_tag      (lkp_done_tag),
    .token_error    (lkp_done_error),
    .linear_valid   (lin_valid),
    .linear_sum     (lin_sum),
    .share_valid    (core_shr_valid),
    .share_slot     (core_shr_slot),
    .share_linear   (share_linear),
    .score_valid    (score_valid),
    .score          (score),
    .reserve_beats  (reserve_beats),
    .space_one      (space_one),
    .space_two      (space_two),
    .idle           (egress_idle),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_user  (response_user),
    .response_last  (response_last),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .error_sent     (error_sent)
  );

  // BOUNDARY REGISTERS
  for (genvar p = 0; p < PARTS; p++) begin : g_boundary
    assign part_cfg_select[p] = cfg_valid && cfg_region == REGION_EMBEDDING
                                && cfg_offset[13:12] == 2'(p);

    ctr_boundary u_boundary (
      .clk                (gated_clk),
      .rst_n              (rst_n_core),
      .core_lkp_valid     (lkp_valid),
      .core_lkp_row       (lkp_row),
      .core_lkp_slot      (lkp_slot),
      .core_lkp_done      (lkp_done),
      .core_lkp_done_slot (lkp_done_slot),
      .part_lkp_valid     (part_lkp_valid[p]),
      .part_lkp_row       (part_lkp_row[p]),
      .part_lkp_slot      (part_lkp_slot[p]),
      .part_lkp_done      (part_lkp_done[p]),
      .part_lkp_done_slot (part_lkp_done_slot[p]),
      .part_shr_valid     (part_shr_valid[p]),
      .part_shr_slot      (part_shr_slot[p]),
      .part_shr_data      (part_shr_data[p]),
      .core_shr_valid     (core_shr_valid[p]),
      .core_shr_slot      (core_shr_slot[p]),
      .core_shr_data      (core_shr_data[p]),
      .core_cfg_req       (part_cfg_select[p]),
      .core_cfg_write     (cfg_write),
      .core_cfg_bank      (cfg_offset[8 +: BANK_BITS]),
      .core_cfg_addr      (cfg_offset[7:0]),
      .core_cfg_wdata     (cfg_wdata),
      .part_cfg_req       (part_cfg_req[p]),
      .part_cfg_write     (part_cfg_write[p]),
      .part_cfg_bank      (part_cfg_bank[p]),
      .part_cfg_addr      (part_cfg_addr[p]),
      .part_cfg_wdata     (part_cfg_wdata[p]),
      .part_cfg_rvalid    (part_cfg_rvalid[p]),
      .part_cfg_rdata     (part_cfg_rdata[p]),
      .core_cfg_rvalid    (core_cfg_rvalid[p]),
      .core_cfg_rdata     (core_cfg_rdata[p]),
      .core_bist_run      (engine_run),
      .part_bist_run      (part_bist_run[p]),
      .part_bist_done     (part_bist_done[p]),
      .part_bist_fail     (part_bist_fail[p]),
      .core_bist_done     (core_bist_done[p]),
      .core_bist_fail     (core_bist_fail[p])
    );
  end

  // PARTITIONS
  // The partitions are hardened blocks, so they are instantiated one by one
  // under fixed names and without parameters.
  ctr_part u_part0 (
    .clk           (gated_clk),
    .rst_n         (rst_n_part),
    .lkp_valid     (part_lkp_valid[0]),
    .lkp_row       (part_lkp_row[0]),
    .lkp_slot      (part_lkp_slot[0]),
    .lkp_done      (part_lkp_done[0]),
    .lkp_done_slot (part_lkp_done_slot[0]),
    .shr_valid     (part_shr_valid[0]),
    .shr_slot      (part_shr_slot[0]),
    .shr_data      (part_shr_data[0]),
    .cfg_req       (part_cfg_req[0]),
    .cfg_write     (part_cfg_write[0]),
    .cfg_bank      (part_cfg_bank[0]),
    .cfg_addr      (part_cfg_addr[0]),
    .cfg_wdata     (part_cfg_wdata[0]),
    .cfg_rdata     (part_cfg_rdata[0]),
    .cfg_rvalid    (part_cfg_rvalid[0]),
    .bist_run      (part_bist_run[0]),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_TOP +: SCAN_CHAINS_PART]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP +: SCAN_CHAINS_PART])
  );

  ctr_part u_part1 (
    .clk           (gated_clk),
    .rst_n         (rst_n_part),
    .lkp_valid     (part_lkp_valid[1]),
    .lkp_row       (part_lkp_row[1]),
    .lkp_slot      (part_lkp_slot[1]),
    .lkp_done      (part_lkp_done[1]),
    .lkp_done_slot (part_lkp_done_slot[1]),
    .shr_valid     (part_shr_valid[1]),
    .shr_slot      (part_shr_slot[1]),
    .shr_data      (part_shr_data[1]),
    .cfg_req       (part_cfg_req[1]),
    .cfg_write     (part_cfg_write[1]),
    .cfg_bank      (part_cfg_bank[1]),
    .cfg_addr      (part_cfg_addr[1]),
    .cfg_wdata     (part_cfg_wdata[1]),
    .cfg_rdata     (part_cfg_rdata[1]),
    .cfg_rvalid    (part_cfg_rvalid[1]),
    .bist_run      (part_bist_run[1]),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + SCAN_CHAINS_PART +: SCAN_CHAINS_PART])
  );

  ctr_part u_part2 (
    .clk           (gated_clk),
    .rst_n         (rst_n_part),
    .lkp_valid     (part_lkp_valid[2]),
    .lkp_row       (part_lkp_row[2]),
    .lkp_slot      (part_lkp_slot[2]),
    .lkp_done      (part_lkp_done[2]),
    .lkp_done_slot (part_lkp_done_slot[2]),
    .shr_valid     (part_shr_valid[2]),
    .shr_slot      (part_shr_slot[2]),
    .shr_data      (part_shr_data[2]),
    .cfg_req       (part_cfg_req[2]),
    .cfg_write     (part_cfg_write[2]),
    .cfg_bank      (part_cfg_bank[2]),
    .cfg_addr      (part_cfg_addr[2]),
    .cfg_wdata     (part_cfg_wdata[2]),
    .cfg_rdata     (part_cfg_rdata[2]),
    .cfg_rvalid    (part_cfg_rvalid[2]),
    .bist_run      (part_bist_run[2]),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + 2*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + 2*SCAN_CHAINS_PART +: SCAN_CHAINS_PART])
  );

  ctr_part u_part3 (
    .clk           (gated_clk),
    .rst_n         (rst_n_part),
    .lkp_valid     (part_lkp_valid[3]),
    .lkp_row       (part_lkp_row[3]),
    .lkp_slot      (part_lkp_slot[3]),
    .lkp_done      (part_lkp_done[3]),
    .lkp_done_slot (part_lkp_done_slot[3]),
    .shr_valid     (part_shr_valid[3]),
    .shr_slot      (part_shr_slot[3]),
    .shr_data      (part_shr_data[3]),
    .cfg_req       (part_cfg_req[3]),
    .cfg_write     (part_cfg_write[3]),
    .cfg_bank      (part_cfg_bank[3]),
    .cfg_addr      (part_cfg_addr[3]),
    .cfg_wdata     (part_cfg_wdata[3]),
    .cfg_rdata     (part_cfg_rdata[3]),
    .cfg_rvalid    (part_cfg_rvalid[3]),
    .bist_run      (part_bist_run[3]),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + 3*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + 3*SCAN_CHAINS_PART +: SCAN_CHAINS_PART])
  );

  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

endmodule
