// In-order completion of candidates and the egress stream.
module ctr_egress
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // DONE TOKENS AND LINEAR SUMS
  input  logic                          token_valid,
  input  logic                          token_slot,
  input  logic [31:0]                   token_tag,
  input  logic [7:0]                    token_error,
  input  logic                          linear_valid,
  input  logic signed [LINEAR_W-1:0]    linear_sum,

  // SHARES AND SCORES
  input  logic [PARTS-1:0]              share_valid,
  input  logic [PARTS-1:0]              share_slot,
  output logic signed [LINEAR_W-1:0]    share_linear,    // linear sum of the candidate whose shares arrive
  input  logic                          score_valid,
  input  logic [SCORE_W-1:0]            score,

  // PARSER RESPONSES AND READ DATA
  input  logic [1:0]                    reserve_beats,
  output logic                          space_one,
  output logic                          space_two,
  output logic                          idle,
  input  logic                          response_valid,
  input  logic [63:0]                   response_data,
  input  logic [1:0]                    response_user,
  input  logic                          response_last,
  input  logic                          read_valid,
  input  logic [127:0]                  read_data,

  // EGRESS PINS
  output logic [63:0]                   m_axis_tdata,
  output logic [1:0]                    m_axis_tuser,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic                          m_axis_tlast,
  output logic                          error_sent
);

  // Every beat that can be in flight is reserved ahead: one at a candidate's
  // first beat, one for a parser response and two for each word read. The
  // output queue plus its output register hold more than the limit, so a
  // beat never waits for room and back-pressure never drops a score.
  localparam int DEPTH         = 16;
  localparam int INDEX_W       = $clog2(DEPTH);
  localparam int POINTER_W     = INDEX_W + 1;
  localparam int RESERVATION_W = $clog2(DEPTH + 1);

  // COMPLETION QUEUE
  logic [DEPTH-1:0][31:0]             completion_tag;
  logic [DEPTH-1:0][7:0]              completion_error;
  logic [DEPTH-1:0]                   completion_slot;     // checked against the shares only
  logic [DEPTH-1:0][LINEAR_W-1:0]     completion_linear;
  logic [POINTER_W-1:0]               token_pointer;
  logic [POINTER_W-1:0]               linear_pointer;
  logic [POINTER_W-1:0]               share_pointer;
  logic [POINTER_W-1:0]               retire_pointer;
  logic [31:0]                        retire_tag;
  logic [7:0]                         retire_error;

  // OUTPUT QUEUE
  logic [DEPTH-1:0][63:0]             queue_data;
  logic [DEPTH-1:0][1:0]              queue_user;
  logic [DEPTH-1:0]                   queue_last;
  logic [POINTER_W-1:0]               write_pointer;
  logic [POINTER_W-1:0]               read_pointer;
  logic                               queue_empty;
  logic                               load_output;
  logic                               bypass;
  logic                               transfer;
  logic [RESERVATION_W-1:0]           reserved;

  // READ-BACK WORDS
  logic [63:0]                        high_half;
  logic                               high_pending;
  logic                               high_last;
  logic [8:0]                         words_left;

  logic                               push_valid;
  logic [63:0]                        push_data;
  logic [1:0]                         push_user;
  logic                               push_last;
  logic                               share_arrival;

  assign share_arrival = share_valid[0];
  assign retire_tag    = completion_tag[retire_pointer[INDEX_W-1:0]];
  assign retire_error  = completion_error[retire_pointer[INDEX_W-1:0]];
  assign share_linear  = completion_linear[share_pointer[INDEX_W-1:0]];

  // COMPLETION WRITES
  // Tag and error code come with the done token, the linear sum a few cycles
  // later and the shares last, each in token order, so the queue is filled
  // by one pointer for each and nothing is matched by window slot.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (token_valid && token_pointer[INDEX_W-1:0] == INDEX_W'(e)) begin
        completion_tag[e]   <= token_tag;
        completion_error[e] <= token_error;
        completion_slot[e]  <= token_slot;
      end
      if (linear_valid && linear_pointer[INDEX_W-1:0] == INDEX_W'(e)) begin
        completion_linear[e] <= linear_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pointer  <= '0;
      linear_pointer <= '0;
      share_pointer  <= '0;
      retire_pointer <= '0;
    end else begin
      if (token_valid) begin
        token_pointer <= token_pointer + 1'b1;
      end
      if (linear_valid) begin
        linear_pointer <= linear_pointer + 1'b1;
      end
      if (share_arrival) begin
        share_pointer <= share_pointer + 1'b1;
      end
      if (score_valid) begin
        retire_pointer <= retire_pointer + 1'b1;
      end
    end
  end

  // BEAT TO QUEUE
  always_comb begin
    push_valid = 1'b1;
    push_data  = response_data;
    push_user  = response_user;
    push_last  = response_last;
    if (score_valid) begin
      push_last = 1'b1;
      if (retire_error != '0) begin
        push_data = {8'd0, retire_error, 16'd0, retire_tag};
        push_user = BEAT_ERROR;
      end else begin
        push_data = {16'd0, score, retire_tag};
        push_user = BEAT_SCORE;
      end
    end else if (read_valid) begin
      push_data = read_data[63:0];
      push_user = BEAT_READBACK;
      push_last = 1'b0;
    end else if (high_pending) begin
      push_data = high_half;
      push_user = BEAT_READBACK;
      push_last = high_last;
    end else if (!response_valid) begin
      push_valid = 1'b0;
    end
  end

  // READ-BACK HALVES
  // The high half of a word follows its low half in the next cycle. The
  // word count is taken from the read-back header for the last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      high_half <= read_data[127:64];
      high_last <= words_left == 9'd1;
    end
    if (response_valid && response_user == BEAT_READBACK) begin
      words_left <= response_data[40:32];
    end else if (read_valid) begin
      words_left <= words_left - 9'd1;
    end
  end

  // OUTPUT QUEUE
  assign queue_empty = write_pointer == read_pointer;
  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign bypass      = load_output && queue_empty;
  assign transfer    = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_valid && !bypass && write_pointer[INDEX_W-1:0] == INDEX_W'(e)) begin
        queue_data[e] <= push_data;
        queue_user[e] <= push_user;
        queue_last[e] <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (push_valid && !bypass) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_output && !queue_empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (load_output) begin
        m_axis_tvalid <= !queue_empty || push_valid;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load_output && !queue_empty) begin
      m_axis_tdata <= queue_data[read_pointer[INDEX_W-1:0]];
    end else if (bypass && push_valid) begin
      m_axis_tdata <= push_data;
    end
  end

  // The beat type and last flag are control outputs, so they reset and are
  // never unknown, while the data word is left without reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= BEAT_SCORE;
      m_axis_tlast <= 1'b0;
    end else if (load_output && !queue_empty) begin
      m_axis_tuser <= queue_user[read_pointer[INDEX_W-1:0]];
      m_axis_tlast <= queue_last[read_pointer[INDEX_W-1:0]];
    end else if (bypass && push_valid) begin
      m_axis_tuser <= push_user;
      m_axis_tlast <= push_last;
    end
  end

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      error_sent <= 1'b0;
    end else begin
      reserved   <= reserved + RESERVATION_W'(reserve_beats) - RESERVATION_W'(transfer);
      error_sent <= transfer && m_axis_tuser == BEAT_ERROR;
    end
  end

  assign space_one = reserved <= RESERVATION_W'(DEPTH - 1);
  assign space_two = reserved <= RESERVATION_W'(DEPTH - 2);
  assign idle      = reserved == '0;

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

  assert_one_push : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    $onehot0({score_valid, response_valid, read_valid, high_pending}));

  assert_reservation : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    reserved <= RESERVATION_W'(DEPTH));

  assert_reserved_beat : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    m_axis_tvalid |-> reserved != '0);

  assert_token_room : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    token_valid |-> POINTER_W'(token_pointer - retire_pointer) != POINTER_W'(DEPTH));

  assert_linear_order : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    linear_valid |-> linear_pointer != token_pointer);

  assert_share_order : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    share_arrival |-> share_pointer != linear_pointer);

  assert_score_order : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    score_valid |-> retire_pointer != share_pointer);

  assert_shares_together : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    share_valid == '0 || share_valid == '1);

  assert_share_slots : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    share_arrival |-> share_slot == {PARTS{completion_slot[share_pointer[INDEX_W-1:0]]}});

  assert_queue_room : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (push_valid && !bypass) |-> POINTER_W'(write_pointer - read_pointer) != POINTER_W'(DEPTH));
`endif

endmodule
