// Macro wrapper that muxes lookup, configuration and memory test access.
module ctr_sram #(
  parameter int WIDTH = 128                   // 128: fakeram_256x128, 32: fakeram7_256x32
) (
  input  logic             clk,

  input  logic             lookup_en,
  input  logic [7:0]       lookup_addr,

  input  logic             cfg_en,
  input  logic             cfg_we,
  input  logic [7:0]       cfg_addr,
  input  logic [WIDTH-1:0] cfg_wdata,

  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_wdata,

  output logic             rvalid,
  output logic [WIDTH-1:0] rdata
);

  logic             ce;
  logic             we;
  logic [7:0]       addr;
  logic [WIDTH-1:0] wdata;
  logic [WIDTH-1:0] macro_rdata;
  logic             read_q;
  logic             macro_clk;

  // ACCESS SELECT
  // The three sources never meet: configuration and the memory test run only
  // with the lookup pipeline drained. The order below is for safety alone.
  always_comb begin
    ce    = bist_en | cfg_en | lookup_en;
    we    = 1'b0;
    addr  = lookup_addr;
    wdata = cfg_wdata;
    if (bist_en) begin
      we    = bist_we;
      addr  = bist_addr;
      wdata = bist_wdata;
    end else if (cfg_en) begin
      we    = cfg_we;
      addr  = cfg_addr;
    end
  end

  // MACRO CLOCK GATE
  // The macro's Liberty charges its clock pin on every edge, read or not, so
  // the macro is clocked only in a cycle with an access: lookup, configuration
  // or memory test. The test enable is tied low: in shift, capture and the
  // memory test the gate follows the same access enable as in function.
  ctr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  // MACRO
  if (WIDTH == 128) begin : g_wide
    fakeram_256x128 u_macro (
      .clk     (macro_clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_narrow
    fakeram7_256x32 u_macro (
      .clk     (macro_clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end

  // READ DATA MASK
  // The macro drives unknown data after a cycle without a read, so read data
  // is forced to zero unless the previous cycle was a read.
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  assign rvalid = read_q;
  assign rdata  = read_q ? macro_rdata : '0;

endmodule
