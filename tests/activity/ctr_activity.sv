// Testbench wrapper that records the switching activity of the design under test.
module ctr_activity;

  timeunit 1ns;
  timeprecision 1ps;

  ctr_tb tb ();

  string   vcd_file;
  realtime from_ns;

  // DUMP
  // The dump starts a little ahead of the measured window and runs to the end
  // of the test, and the window is cut from it afterwards, because the
  // simulator ignores $dumpoff.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      from_ns = 0.0;
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, tb.dut);
  end

endmodule
