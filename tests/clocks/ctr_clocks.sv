// Testbench wrapper that checks the macro clock gates and the root clock gate.
module ctr_clocks;

  timeunit 1ns;
  timeprecision 1ps;

  import ctr_clock_pkg::*;

  localparam int      MACROS_NARROW = 8;
  localparam int      MACROS_WIDE   = 32;
  localparam realtime WATCHDOG      = 1.9ms;  // ahead of the testbench's own

  ctr_tb tb ();

  bind ctr_sram ctr_clock_probe #(
    .WIDTH (WIDTH)
  ) u_clock_probe (
    .clk       (clk),
    .macro_clk (macro_clk),
    .lookup_en (lookup_en),
    .cfg_en    (cfg_en),
    .bist_en   (bist_en)
  );

  // SLEEP
  // The block sleeps once the idle controller has closed the root gate: its
  // gate_enable flop low, with awake and closing low after the two-step
  // close. The gate latches its enable while the clock is low, so the state
  // is taken at the falling edge and holds for the rising edge that follows.
  bit     armed;
  bit     asleep;
  longint asleep_cycles;
  longint root_edges_asleep;
  string  first_root_edge;

  initial begin
    armed             = 1'b0;
    asleep            = 1'b0;
    asleep_cycles     = 0;
    root_edges_asleep = 0;
    first_root_edge   = "";
  end

  // The idle controller's flops hold no state before the first core reset.
  always @(posedge tb.dut.clk)
    if (tb.dut.reset_active === 1'b1)
      armed = 1'b1;

  always @(negedge tb.dut.clk)
    asleep = armed && tb.dut.u_idle.gate_enable === 1'b0 && tb.dut.u_idle.awake === 1'b0 &&
             tb.dut.u_idle.closing === 1'b0 && tb.dut.test_mode === 1'b0;

  always @(posedge tb.dut.clk)
    if (asleep)
      asleep_cycles++;

  always @(posedge tb.dut.u_clock_gate.gclk)
    if (asleep) begin
      if (root_edges_asleep == 0)
        first_root_edge = $sformatf("%0.3f ns", $realtime);
      root_edges_asleep++;
    end

  // WATCHDOG
  bit timed_out;

  initial begin
    timed_out = 1'b0;
    #(WATCHDOG);
    timed_out = 1'b1;
    $display("BENCH FAIL clocks: watchdog, run did not finish in %0.0f ns", WATCHDOG);
    $finish;
  end

  // REPORT
  // +expect lists the windows that the run must exercise, each at every
  // macro, and sleep for a run that must reach it.
  string expect_list;
  string reasons [$];

  function automatic bit expected(string window);
    string padded;
    padded = {",", expect_list, ","};
    for (int i = 0; i + window.len() + 2 <= padded.len(); i++)
      if (padded.substr(i, i + window.len() + 1) == {",", window, ","})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int probed();
    return macros < MACRO_LIMIT ? macros : MACRO_LIMIT;
  endfunction

  function automatic void report_macros();
    int total_accesses;
    int total_edges;
    int narrow;
    int wide;
    int unequal;
    string first;
    narrow  = 0;
    wide    = 0;
    unequal = 0;
    for (int i = 0; i < probed(); i++) begin
      total_accesses = 0;
      total_edges    = stray_edges[i];
      for (int kind = 0; kind < KINDS; kind++) begin
        total_accesses += accesses[i][kind];
        total_edges    += edges[i][kind];
      end
      $display("CLOCKS macro %s lookup %0d/%0d config %0d/%0d bist %0d/%0d stray %0d (accesses/edges)",
               names[i], accesses[i][LOOKUP], edges[i][LOOKUP], accesses[i][CONFIG], edges[i][CONFIG],
               accesses[i][BIST], edges[i][BIST], stray_edges[i]);
      if (total_edges != total_accesses) begin
        if (unequal == 0)
          first = $sformatf("%s clocked %0d times for %0d accesses", names[i], total_edges, total_accesses);
        unequal++;
      end
      if (widths[i] == 32)
        narrow++;
      else
        wide++;
    end
    if (unequal != 0)
      reasons.push_back($sformatf("%0d macros with edges unequal to accesses, first %s", unequal, first));
    if (macros != probed() || narrow != MACROS_NARROW || wide != MACROS_WIDE)
      reasons.push_back($sformatf("%0d narrow and %0d wide macros probed, expected %0d and %0d", narrow, wide,
                                  MACROS_NARROW, MACROS_WIDE));
  endfunction

  function automatic void report_windows();
    int window_accesses;
    int window_edges;
    int unused;
    int equal;
    for (int kind = 0; kind < KINDS; kind++) begin
      window_accesses = 0;
      window_edges    = 0;
      unused          = 0;
      equal           = 0;
      for (int i = 0; i < probed(); i++) begin
        window_accesses += accesses[i][kind];
        window_edges    += edges[i][kind];
        if (accesses[i][kind] == 0)
          unused++;
        if (accesses[i][kind] == edges[i][kind])
          equal++;
      end
      $display("CLOCKS window %-6s %0d accesses, %0d edges, %0d of %0d macros equal, %0d macros without access",
               KIND_NAMES[kind], window_accesses, window_edges, equal, probed(), unused);
      if (expected(KIND_NAMES[kind]) && unused != 0)
        reasons.push_back($sformatf("%0d macros without a %s access in a run that must have them", unused,
                                    KIND_NAMES[kind]));
    end
  endfunction

  final begin
    if (!$value$plusargs("expect=%s", expect_list))
      expect_list = "";
    for (int i = 0; i < probed(); i++)
      close_cycle(i);

    if (faults != 0)
      reasons.push_back($sformatf("%0d macro cycles with edges other than their accesses, first %s", faults,
                                  first_fault));
    report_macros();
    report_windows();
    $display("CLOCKS stray %0d edges without an access, %0d accesses without an edge, %0d with more than one",
             stray_edges.sum(), missed.sum(), repeated.sum());
    $display("CLOCKS sleep %0d cycles asleep (u_idle.gate_enable low), %0d root gate edges while asleep",
             asleep_cycles, root_edges_asleep);

    if (root_edges_asleep != 0)
      reasons.push_back($sformatf("root gate output rose %0d times while asleep, first at %s",
                                  root_edges_asleep, first_root_edge));
    if (expected("sleep") && asleep_cycles == 0)
      reasons.push_back("never asleep in a run that must sleep");
    if (timed_out)
      reasons.push_back("watchdog");

    foreach (reasons[i])
      $display("CLOCKS FAIL %s", reasons[i]);
    if (reasons.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL clocks: %s", reasons[0]);
  end

endmodule
