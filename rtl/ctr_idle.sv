// Idle controller for the root clock gate, on the free-running clock.
module ctr_idle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_active,
  input  logic        s_axis_tvalid,
  input  logic        beat_accepted,
  input  logic        busy,
  input  logic        bist_wake,
  input  logic [15:0] idle_hold,
  output logic        gate_enable,
  output logic        awake
);

  logic        tvalid_seen;
  logic        accepted_seen;
  logic        busy_seen;
  logic        bist_seen;
  logic        quiet;
  logic        closing;      // awake has fallen, gate still open
  logic [15:0] empty_count;
  logic        hold_reached;

  // INPUT SAMPLES
  always_ff @(posedge clk) begin
    tvalid_seen   <= s_axis_tvalid;
    accepted_seen <= beat_accepted;
    busy_seen     <= busy;
    bist_seen     <= bist_wake;
  end

  // Wake on either edge of the BIST request, so the BIST controller sees every change.
  assign quiet = !tvalid_seen && !accepted_seen && !busy_seen && (bist_wake == bist_seen);

  // EMPTY COUNT
  // The input samples and the two-step close add three empty cycles before the clock stops.
  assign hold_reached = ({2'b00, empty_count} + 18'd3) >= {2'b00, idle_hold};

  always_ff @(posedge clk) begin
    if (!awake || !quiet)
      empty_count <= '0;
    else
      empty_count <= empty_count + 16'd1;
  end

  // GATE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || reset_active) begin
      gate_enable <= 1'b1;
      awake       <= 1'b0;
      closing     <= 1'b0;
    end else if (awake) begin
      if (quiet && hold_reached) begin
        awake   <= 1'b0;
        closing <= 1'b1;
      end
    end else if (closing) begin
      closing <= 1'b0;
      if (quiet)
        gate_enable <= 1'b0;
      else
        awake <= 1'b1;
    end else if (gate_enable) begin
      awake <= 1'b1;
    end else if (!quiet) begin
      gate_enable <= 1'b1;
    end
  end

endmodule
