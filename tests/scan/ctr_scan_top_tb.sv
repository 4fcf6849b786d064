module ctr_scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 103;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ctr_scan_check #(.CHAINS(CHAINS)) check (.*);

  // Functional inputs are held low, since only the scan path is judged.
  ctr_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
