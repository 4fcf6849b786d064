// Two-candidate lookup window with its hash stage, issue register and done tokens.
module ctr_window
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // CANDIDATE BEATS
  input  logic                          beat_valid,
  input  logic [1:0]                    beat_index,
  input  logic [255:0]                  beat_ids,
  input  logic                          beat_first,
  input  logic                          beat_close,
  input  logic [7:0]                    beat_error,
  input  logic [31:0]                   beat_tag,
  output logic                          slot_free,
  output logic                          empty,

  // ISSUE REGISTER
  output logic [NUM_BANKS-1:0]          lkp_valid,
  output logic [NUM_BANKS*ROW_BITS-1:0] lkp_row,
  output logic [NUM_BANKS-1:0]          lkp_slot,
  output logic                          lkp_done,
  output logic                          lkp_done_slot,
  output logic [31:0]                   lkp_done_tag,
  output logic [7:0]                    lkp_done_error
);

  localparam int FIELD_BITS = $clog2(FIELDS);

  logic                                   alloc_slot;      // slot of the next first beat
  logic                                   head_slot;       // oldest slot, next to retire
  logic [SLOTS-1:0]                       slot_busy;
  logic [SLOTS-1:0]                       slot_closed;     // last beat is in the window
  logic [SLOTS-1:0][31:0]                 slot_tag;
  logic [SLOTS-1:0][7:0]                  slot_error;
  logic                                   beat_slot;
  logic                                   retire;

  logic [IDS_PER_BEAT-1:0][BANK_BITS-1:0] beat_bank;
  logic [IDS_PER_BEAT-1:0][ROW_BITS-1:0]  beat_row;
  logic                                   hash_valid;
  logic                                   hash_slot;
  logic [1:0]                             hash_index;
  logic                                   hash_close;
  logic [IDS_PER_BEAT-1:0][BANK_BITS-1:0] hash_bank;
  logic [IDS_PER_BEAT-1:0][ROW_BITS-1:0]  hash_row;

  logic [NUM_BANKS-1:0]                   pick_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]     pick_row;
  logic [NUM_BANKS-1:0]                   pick_slot;
  logic                                   head_drained;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]     issue_row;

  // SLOT ALLOCATION
  // Slots are taken and retired in turn, so a later beat of a candidate
  // belongs to the slot taken by its first beat. A slot counts as taken from
  // the cycle after its first beat, which covers first beats still hashing.
  assign beat_slot = beat_first ? alloc_slot : ~alloc_slot;
  assign slot_free = ~slot_busy[alloc_slot];
  assign empty     = ~|slot_busy & ~lkp_done;
  assign retire    = slot_closed[head_slot] & head_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot  <= 1'b0;
      head_slot   <= 1'b0;
      slot_busy   <= '0;
      slot_closed <= '0;
    end else begin
      if (beat_valid && beat_first) begin
        alloc_slot <= ~alloc_slot;
      end
      if (retire) begin
        head_slot <= ~head_slot;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (beat_valid && beat_first && alloc_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (retire && head_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (hash_valid && hash_close && hash_slot == 1'(s)) begin
          slot_closed[s] <= 1'b1;
        end else if (retire && head_slot == 1'(s)) begin
          slot_closed[s] <= 1'b0;
        end
      end
    end
  end

  // TAG AND ERROR CODE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (beat_valid && beat_first && alloc_slot == 1'(s)) begin
        slot_tag[s] <= beat_tag;
      end
      if (beat_valid && beat_close && beat_slot == 1'(s)) begin
        slot_error[s] <= beat_error;
      end
    end
  end

  // HASH STAGE
  for (genvar i = 0; i < IDS_PER_BEAT; i++) begin : g_hash
    ctr_hash u_hash (
      .id    (beat_ids[32*i +: 32]),
      .field (FIELD_BITS'(beat_index * IDS_PER_BEAT + i)),
      .bank  (beat_bank[i]),
      .row   (beat_row[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hash_slot  <= beat_slot;
      hash_index <= beat_index;
      hash_close <= beat_close;
      hash_bank  <= beat_bank;
      hash_row   <= beat_row;
    end
  end

  // PENDING ENTRIES AND PICK
  ctr_sched u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (hash_valid),
    .write_slot   (hash_slot),
    .write_index  (hash_index),
    .write_bank   (hash_bank),
    .write_row    (hash_row),
    .head_slot    (head_slot),
    .pick_valid   (pick_valid),
    .pick_row     (pick_row),
    .pick_slot    (pick_slot),
    .head_drained (head_drained)
  );

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= '0;
      lkp_done  <= 1'b0;
    end else begin
      lkp_valid <= pick_valid;
      lkp_done  <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick_valid[b]) begin
        issue_row[b] <= pick_row[b];
        lkp_slot[b]  <= pick_slot[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      lkp_done_slot  <= head_slot;
      lkp_done_tag   <= slot_tag[head_slot];
      lkp_done_error <= slot_error[head_slot];
    end
  end

  assign lkp_row = issue_row;

endmodule
