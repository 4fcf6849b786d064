module ctr_scan_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ctr_scan_check #(.CHAINS(CHAINS)) check (.*);

  // Functional inputs are held low, since only the scan path is judged.
  ctr_part dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .lkp_valid     ('0),
    .lkp_row       ('0),
    .lkp_slot      ('0),
    .lkp_done      (1'b0),
    .lkp_done_slot (1'b0),
    .shr_valid     (),
    .shr_slot      (),
    .shr_data      (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_bank      ('0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rdata     (),
    .cfg_rvalid    (),
    .bist_run      (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
