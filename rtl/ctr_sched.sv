// Pending lookups of both window slots and the per-bank pick of the oldest.
module ctr_sched
  import ctr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   write_valid,
  input  logic                                   write_slot,
  input  logic [$clog2(BEATS)-1:0]               write_index,   // beat of the candidate
  input  logic [IDS_PER_BEAT-1:0][BANK_BITS-1:0] write_bank,
  input  logic [IDS_PER_BEAT-1:0][ROW_BITS-1:0]  write_row,

  input  logic                                   head_slot,     // older slot
  output logic [NUM_BANKS-1:0]                   pick_valid,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     pick_row,
  output logic [NUM_BANKS-1:0]                   pick_slot,
  output logic                                   head_drained   // older slot empty after this pick
);

  logic [SLOTS-1:0][FIELDS-1:0]                  pending;
  logic [SLOTS-1:0][NUM_BANKS-1:0][FIELDS-1:0]   bank_column;    // entry e is on bank b
  logic [SLOTS-1:0][FIELDS-1:0][ROW_BITS-1:0]    entry_row;

  logic [SLOTS-1:0][NUM_BANKS-1:0][FIELDS-1:0]   request;
  logic [SLOTS-1:0][NUM_BANKS-1:0][FIELDS-1:0]   first;
  logic [SLOTS-1:0][NUM_BANKS-1:0][FIELDS-1:0]   grant;
  logic [SLOTS-1:0][NUM_BANKS-1:0]               any;
  logic [SLOTS-1:0][NUM_BANKS-1:0]               several;
  logic [SLOTS-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] slot_row;
  logic [SLOTS-1:0][FIELDS-1:0]                  picked;
  logic [SLOTS-1:0]                              drained;
  logic [NUM_BANKS-1:0]                          take_slot1;
  logic [SLOTS-1:0][BEATS-1:0]                   write_beat;

  // ENTRY WRITE
  // Entries of one beat are written together. The bank is stored one-hot, as
  // a column of entries per bank, so the pick starts from registered bits.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < BEATS; k++) begin
        write_beat[s][k] = write_valid && write_slot == 1'(s) && write_index == $clog2(BEATS)'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < BEATS; k++) begin
        if (write_beat[s][k]) begin
          for (int i = 0; i < IDS_PER_BEAT; i++) begin
            entry_row[s][k*IDS_PER_BEAT+i] <= write_row[i];
            for (int b = 0; b < NUM_BANKS; b++) begin
              bank_column[s][b][k*IDS_PER_BEAT+i] <= write_bank[i] == BANK_BITS'(b);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < BEATS; k++) begin
          if (write_beat[s][k]) begin
            pending[s][k*IDS_PER_BEAT +: IDS_PER_BEAT] <= '1;
          end else if (|picked[s][k*IDS_PER_BEAT +: IDS_PER_BEAT]) begin
            pending[s][k*IDS_PER_BEAT +: IDS_PER_BEAT] <= pending[s][k*IDS_PER_BEAT +: IDS_PER_BEAT]
                                                        & ~picked[s][k*IDS_PER_BEAT +: IDS_PER_BEAT];
          end
        end
      end
    end
  end

  // FIRST REQUEST PER SLOT
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[s][b]  = pending[s] & bank_column[s][b];
        first[s][b]    = request[s][b] & (~request[s][b] + 1'b1);
        any[s][b]      = |request[s][b];
        several[s][b]  = request[s][b] != first[s][b];
        slot_row[s][b] = '0;
        for (int e = 0; e < FIELDS; e++) begin
          slot_row[s][b] = slot_row[s][b] | ({ROW_BITS{first[s][b][e]}} & entry_row[s][e]);
        end
      end
      drained[s] = ~|several[s];
    end
  end

  // OLDER SLOT FIRST
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      take_slot1[b] = head_slot ? any[1][b] : ~any[0][b];
      pick_valid[b] = any[0][b] | any[1][b];
      pick_slot[b]  = take_slot1[b];
      pick_row[b]   = take_slot1[b] ? slot_row[1][b] : slot_row[0][b];
      grant[0][b]   = first[0][b] & {FIELDS{~take_slot1[b]}};
      grant[1][b]   = first[1][b] & {FIELDS{take_slot1[b]}};
    end

    for (int s = 0; s < SLOTS; s++) begin
      picked[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        picked[s] = picked[s] | grant[s][b];
      end
    end
  end

  assign head_drained = drained[head_slot];

  // ASSERTIONS
`ifndef SYNTHESIS
  // A gate-level run starts from arbitrary register values, so the checks
  // begin only once a reset has been seen.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      checks_on <= 1'b1;
  end

  function automatic logic [SLOTS*FIELDS-1:0] oldest_of(logic [SLOTS*FIELDS-1:0] requests);
    for (int e = 0; e < SLOTS * FIELDS; e++) begin
      if (requests[e]) begin
        return (SLOTS * FIELDS)'(1) << e;
      end
    end
    return '0;
  endfunction

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    logic [SLOTS*FIELDS-1:0] request_by_age;
    logic [SLOTS*FIELDS-1:0] grant_by_age;

    assign request_by_age = head_slot ? {request[0][b], request[1][b]} : {request[1][b], request[0][b]};
    assign grant_by_age   = head_slot ? {grant[0][b], grant[1][b]} : {grant[1][b], grant[0][b]};

    assert_issue : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      (|request_by_age) |-> (pick_valid[b] && $onehot(grant_by_age)));

    assert_oldest : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      grant_by_age == oldest_of(request_by_age));
  end

  assert_cleared : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (|picked) |=> ((pending & $past(picked)) == '0));
`endif

endmodule
