module ctr_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ctr_pkg::SCAN_CHAINS;

  localparam realtime TCK_PERIOD = 8.0;
  localparam int      REPORT_LIMIT = 20;
  localparam logic [31:0] IDCODE = 32'h0C7A_0001;

  // KINDS AND ADDRESSES
  localparam logic [7:0]  CANDIDATE = 8'd1;
  localparam logic [7:0]  WRITE     = 8'd2;
  localparam logic [7:0]  READ      = 8'd3;
  localparam logic [7:0]  BAD_KIND  = 8'd9;
  localparam logic [23:0] CONTROL   = 24'h200000;
  localparam logic [23:0] STATUS    = 24'h200004;

  localparam logic [1:0]  SCORE     = 2'd0;
  localparam logic [1:0]  READ_BACK = 2'd1;
  localparam logic [1:0]  ERROR     = 2'd2;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n;
  logic [255:0]           s_axis_tdata;
  logic [39:0]            s_axis_tuser;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   s_axis_tlast;
  logic [63:0]            m_axis_tdata;
  logic [1:0]             m_axis_tuser;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;
  logic                   tck = 1'b0;
  logic                   trst_n;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ctr_top dut (.*);

  // The core clock's period comes from the grade, as +period_ns in ns.
  realtime clk_period;
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("XCHECK FAIL no +period_ns given");
      $finish;
    end
    forever #(clk_period / 2.0) clk = !clk;
  end
  always #(TCK_PERIOD / 2.0) tck = !tck;

  // UNKNOWN CHECKS
  // Outputs are judged at the falling edge, half a cycle after they change.
  bit core_checked = 1'b0;
  bit tap_checked  = 1'b0;
  int unknowns     = 0;
  int failures     = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("%s", message);
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        unknowns++;
        fail($sformatf("unknown control output at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                       $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      end
    end
  end

  always @(posedge tck) begin
    if (tap_checked && $isunknown(tdo)) begin
      unknowns++;
      fail($sformatf("unknown tdo at %0t", $realtime));
    end
  end

  // EGRESS MONITOR
  // A beat is taken at the rising edge after the falling edge at which both
  // valid and ready are seen high.
  logic [1:0] expected_types [$];
  logic [1:0] response_type;
  bit         in_response  = 1'b0;
  int         responses    = 0;
  int         beats        = 0;
  bit         egress_judged = 1'b0;

  always @(negedge clk) begin
    if (egress_judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (!in_response) begin
        response_type = m_axis_tuser;
        in_response   = 1'b1;
        if (expected_types.size() == 0)
          fail($sformatf("unexpected response of type %0d at %0t", m_axis_tuser, $realtime));
        else if (expected_types.pop_front() !== m_axis_tuser)
          fail($sformatf("response of type %0d out of order at %0t", m_axis_tuser, $realtime));
      end else if (m_axis_tuser !== response_type) begin
        fail($sformatf("type changed within a response at %0t", $realtime));
      end
      if (m_axis_tlast === 1'b1) begin
        in_response = 1'b0;
        responses++;
      end
    end
  end

  // INGRESS
  task automatic send_beat(logic [255:0] data, logic [7:0] kind, logic [31:0] tag, logic last);
    @(negedge clk);
    s_axis_tdata  = data;
    s_axis_tuser  = {kind, tag};
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    #(clk_period / 4.0);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic send_candidate(logic [31:0] tag, int seed);
    logic [255:0] ids;
    for (int beat = 0; beat < 4; beat++) begin
      for (int field = 0; field < 8; field++)
        ids[32*field +: 32] = 32'(seed * 7919 + beat * 104729 + field * 1299709);
      send_beat(ids, beat == 0 ? CANDIDATE : 8'd0, tag, beat == 3);
    end
  endtask

  task automatic send_read(logic [23:0] address, logic [31:0] tag);
    send_beat({208'd0, 16'd1, 8'd0, address}, READ, tag, 1'b1);
  endtask

  task automatic send_write(logic [23:0] address, logic [31:0] word, logic [31:0] tag);
    send_beat({208'd0, 16'd1, 8'd0, address}, WRITE, tag, 1'b0);
    send_beat({224'd0, word}, 8'd0, tag, 1'b1);
  endtask

  task automatic wait_responses(int count);
    fork
      wait (responses >= count);
      begin
        repeat (2000) @(posedge clk);
        fail($sformatf("%0d responses after 2000 cycles, %0d expected", responses, count));
      end
    join_any
    disable fork;
  endtask

  // TAP
  task automatic tap_step(logic mode, logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  // Test-Logic-Reset selects IDCODE. The TAP leaves its reset two tck edges
  // after trst_n rises, so tms is held high a little longer.
  task automatic read_idcode();
    logic        sample;
    logic [31:0] code;
    repeat (5)
      tap_step(1'b1, 1'b0, sample);       // Test-Logic-Reset
    tap_step(1'b0, 1'b0, sample);         // Run-Test/Idle
    tap_step(1'b1, 1'b0, sample);         // Select-DR-Scan
    tap_step(1'b0, 1'b0, sample);         // Capture-DR
    tap_step(1'b0, 1'b0, sample);         // Shift-DR
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sample);
      code[i] = sample;
    end
    tap_step(1'b1, 1'b0, sample);         // Update-DR
    tap_step(1'b0, 1'b0, sample);         // Run-Test/Idle
    if (code !== IDCODE)
      fail($sformatf("IDCODE read %h", code));
  endtask

  // RUN
  initial begin
    logic sample;

    // unknown start
    rst_n         = 1'bx;
    trst_n        = 1'bx;
    tms           = 1'bx;
    tdi           = 1'bx;
    s_axis_tvalid = 1'bx;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tlast  = 1'bx;
    m_axis_tready = 1'bx;
    scan_en       = 1'bx;
    test_mode     = 1'bx;
    scan_in       = 'x;
    repeat (8) @(posedge clk);

    // both resets from unknown state
    @(negedge clk);
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    tms           = 1'b1;
    tdi           = 1'b0;
    rst_n         = 1'b0;
    trst_n        = 1'b0;
    #1;
    tap_checked = 1'b1;

    // From an unknown start the root clock gate is opened by the same reset,
    // so the outputs settle later than the three cycles allowed in operation.
    repeat (6) @(posedge clk);
    core_checked  = 1'b1;
    egress_judged = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;

    fork
      read_idcode();
      begin
        repeat (20) @(posedge clk);

        // traffic while tables_valid is clear
        send_read(CONTROL, 32'h100);
        expected_types.push_back(READ_BACK);
        send_candidate(32'h101, 1);
        expected_types.push_back(ERROR);
        send_beat('0, BAD_KIND, 32'h102, 1'b1);
        expected_types.push_back(ERROR);
        wait_responses(3);

        // scores from the unknown tables, with back-pressure
        send_write(CONTROL, 32'd1, 32'h103);
        for (int i = 0; i < 6; i++) begin
          send_candidate(32'h110 + i, 10 + i);
          expected_types.push_back(SCORE);
          if (i == 2) begin
            @(negedge clk);
            m_axis_tready = 1'b0;
          end
        end
        repeat (30) @(posedge clk);
        @(negedge clk);
        m_axis_tready = 1'b1;
        send_read(STATUS, 32'h120);
        expected_types.push_back(READ_BACK);
        wait_responses(10);

        // clock stopped and woken
        repeat (80) @(posedge clk);
        send_candidate(32'h130, 30);
        expected_types.push_back(SCORE);
        wait_responses(11);
      end
    join

    // core reset of one cycle in mid-candidate
    egress_judged = 1'b0;
    fork
      send_candidate(32'h140, 40);
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk);
    expected_types.delete();
    in_response   = 1'b0;
    responses     = 0;
    egress_judged = 1'b1;
    send_read(STATUS, 32'h150);
    expected_types.push_back(READ_BACK);
    send_candidate(32'h151, 51);
    expected_types.push_back(ERROR);
    wait_responses(2);
    repeat (20) @(posedge clk);

    if (expected_types.size() != 0)
      fail($sformatf("%0d responses missing", expected_types.size()));
    $display("XCHECK %0d egress beats, %0d unknown outputs, %0d failures", beats, unknowns, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100us);
    fail("watchdog: run did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
