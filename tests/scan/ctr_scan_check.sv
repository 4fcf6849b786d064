module ctr_scan_check #(
  parameter int CHAINS = 16
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD  = 8.0;
  localparam int      PATTERN = 64;
  localparam int      REPORT_LIMIT = 20;

  int     length   [CHAINS];
  bit     inverted [CHAINS];
  bit     listed   [CHAINS];
  logic   sent     [CHAINS][$];
  int     wrong    [CHAINS];
  int     failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("%s", message);
  endfunction

  // CHAIN TABLE
  // Written from the netlist's own connections by the chain trace.
  task automatic read_table();
    string path;
    string line;
    int    file;
    int    chain;
    int    stages;
    int    flip;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d length %d inverted %d", chain, stages, flip) != 3)
        continue;
      if (chain < 0 || chain >= CHAINS || listed[chain])
        fail($sformatf("chain table: chain %0d out of range or listed twice", chain));
      else begin
        listed[chain]   = 1'b1;
        length[chain]   = stages;
        inverted[chain] = flip[0];
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (!listed[c])
        fail($sformatf("chain table: chain %0d missing", c));
  endtask

  // SHIFT
  // Every stage starts unknown, so each output must stay unknown for exactly
  // its chain's length and then repeat its input, inverted once per
  // inverting stage.
  initial begin
    int longest;
    int shifted;

    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    read_table();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = length[c] > longest ? length[c] : longest;

    for (int cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(1, 0));
        sent[c].push_back(scan_in[c]);
      end
      #(PERIOD / 2.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        shifted = cycle - length[c];
        if (shifted < 0) begin
          if (!$isunknown(scan_out[c]) && wrong[c]++ == 0)
            fail($sformatf("chain %0d: output known after %0d of %0d shifts", c, cycle, length[c]));
        end else if (shifted < PATTERN) begin
          if (scan_out[c] !== (sent[c][shifted] ^ inverted[c]) && wrong[c]++ == 0)
            fail($sformatf("chain %0d: bit %0d of the pattern read %b after %0d shifts", c, shifted, scan_out[c], cycle));
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d inverted %0d %s", c, length[c], inverted[c],
               wrong[c] == 0 ? "pass" : $sformatf("FAIL %0d wrong", wrong[c]));
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d failures", failures);
    $finish;
  end

endmodule
