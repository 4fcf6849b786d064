// Packet parser for candidates, configuration writes and reads.
module ctr_parser
  import ctr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // BEATS FROM INGRESS
  input  logic         ingress_valid,
  input  logic [255:0] ingress_data,
  input  logic [39:0]  ingress_user,
  input  logic         ingress_last,
  output logic         ingress_taken,

  // CANDIDATE BEATS TO THE WINDOW
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [255:0] beat_ids,
  output logic         beat_first,
  output logic         beat_close,
  output logic [7:0]   beat_error,
  output logic [31:0]  beat_tag,
  input  logic         slot_free,
  input  logic         window_empty,

  // EGRESS SPACE AND RESPONSES
  input  logic         space_one,        // one egress beat can be reserved
  input  logic         space_two,
  input  logic         egress_idle,      // nothing reserved or queued
  output logic [1:0]   reserve_beats,
  output logic         response_valid,
  output logic [63:0]  response_data,
  output logic [1:0]   response_user,
  output logic         response_last,

  // CONFIGURATION ACCESS
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_region,
  output logic [13:0]  cfg_offset,       // partition, bank and word
  output logic [127:0] cfg_wdata,

  // STATUS
  input  logic         tables_valid,
  output logic         discard,          // one beat dropped outside a packet
  output logic         busy,

  // MEMORY TEST
  input  logic         hold_request,
  input  logic         ingress_held,     // ingress closed at a boundary and empty
  output logic         drained
);

  typedef enum logic [1:0] {
    PACKET_CANDIDATE,
    PACKET_WRITE,
    PACKET_READ,
    PACKET_OTHER
  } packet_t;

  logic        packet_open;
  packet_t     packet_kind;
  logic [31:0] packet_tag;
  logic [1:0]  beat_number;          // next beat of an open candidate
  logic        candidate_closed;     // rest of the candidate is dropped
  logic        kind_error;
  logic        length_error;
  logic        address_error;
  logic [15:0] words_remaining;
  logic [8:0]  words_written;
  logic [3:0]  word_region;
  logic [13:0] word_offset;
  logic        config_wait;          // a configuration packet is still in flight
  logic        read_active;
  logic [8:0]  reads_remaining;
  logic        read_spacing;
  logic [2:0]  drain_count;

  logic [7:0]  kind;
  logic [31:0] tag;
  logic [23:0] header_address;
  logic [15:0] header_count;
  logic        header_bad;
  logic        in_map;               // start address inside a row of the map
  logic [7:0]  offset;               // start word within the row
  logic [8:0]  limit;                // words in the row
  logic        at_boundary;
  logic        config_busy;
  logic        quiet;
  logic        candidate_start;
  logic        config_start;
  logic        discard_beat;
  logic        continue_beat;
  logic        candidate_beat;
  logic        kind_error_now;
  logic        write_commit;
  logic        read_send;
  logic        read_start;
  logic        finish;
  logic        finish_length;
  logic        finish_address;
  logic        finish_kind;
  logic [8:0]  finish_words;
  logic [7:0]  finish_code;

  assign kind           = ingress_user[39:32];
  assign tag            = ingress_user[31:0];
  assign header_address = ingress_data[23:0];
  assign header_count   = ingress_data[47:32];

  // HEADER CHECK
  // Every word of a packet must lie in one row of the address map. A count
  // outside 1 to 256 cannot lie in one row and is refused the same way.
  always_comb begin
    in_map = 1'b0;
    offset = header_address[7:0];
    limit  = 9'd256;
    case (header_address[23:20])
      REGION_EMBEDDING: begin
        in_map = header_address[19:14] == '0 && !header_address[11];
      end
      REGION_LINEAR: begin
        in_map = header_address[19:11] == '0;
      end
      REGION_REGISTER: begin
        in_map = header_address[19:3] == '0;
        offset = {5'd0, header_address[2:0]};
        limit  = 9'(REGISTERS);
      end
      REGION_SIGMOID: begin
        in_map = header_address[19:7] == '0;
        offset = {1'b0, header_address[6:0]};
        limit  = 9'(SIGMOID_POINTS);
      end
      default: begin
        in_map = 1'b0;
      end
    endcase
    header_bad = !in_map || header_count == '0 || 17'(offset) + 17'(header_count) > 17'(limit);
  end

  // PACKET START
  // A configuration packet starts only when every earlier response has left
  // egress, and the packet after it waits the same way, so tables never
  // change under a lookup and responses keep packet order.
  assign at_boundary = !packet_open && !read_active;
  assign config_busy = cfg_valid || response_valid || drain_count != '0;
  assign quiet       = window_empty && egress_idle && !config_busy && !read_active;

  assign candidate_start = ingress_valid && at_boundary && kind == KIND_CANDIDATE
                           && slot_free && space_one && (!config_wait || quiet);
  assign config_start    = ingress_valid && at_boundary && kind > KIND_CANDIDATE
                           && quiet;
  assign discard_beat    = ingress_valid && at_boundary && kind == KIND_CONTINUE;
  assign continue_beat   = ingress_valid && packet_open;
  assign ingress_taken   = candidate_start || config_start || discard_beat || continue_beat;
  assign drained         = hold_request && ingress_held && at_boundary && quiet;

  // CANDIDATE BEATS
  assign candidate_beat = continue_beat && packet_kind == PACKET_CANDIDATE && !candidate_closed;
  assign kind_error_now = kind_error || kind != KIND_CONTINUE;

  assign beat_valid = candidate_start || candidate_beat;
  assign beat_first = candidate_start;
  assign beat_index = candidate_start ? 2'd0 : beat_number;
  assign beat_ids   = ingress_data;
  assign beat_tag   = tag;
  assign beat_close = ingress_last || beat_index == 2'(BEATS - 1);

  always_comb begin
    if (ingress_last != (beat_index == 2'(BEATS - 1))) begin
      beat_error = ERR_CANDIDATE_LENGTH;
    end else if (!candidate_start && kind_error_now) begin
      beat_error = ERR_KIND;
    end else if (!tables_valid) begin
      beat_error = ERR_TABLES_INVALID;
    end else begin
      beat_error = '0;
    end
  end

  // CONFIGURATION BEATS
  assign write_commit = continue_beat && packet_kind == PACKET_WRITE && !address_error
                        && words_remaining != '0;
  assign read_start   = config_start && kind == KIND_READ && ingress_last && !header_bad;
  assign read_send   = read_active && !read_spacing && space_two;

  // PACKET END
  // The error code is the lowest that applies. A write that breaks the
  // address map still counts its data beats, because a length error wins.
  always_comb begin
    finish         = 1'b0;
    finish_length  = 1'b0;
    finish_address = 1'b0;
    finish_kind    = 1'b0;
    finish_words   = words_written;
    if (config_start && ingress_last) begin
      finish         = !read_start;
      finish_length  = kind == KIND_WRITE && header_count != '0;
      finish_address = (kind == KIND_WRITE || kind == KIND_READ) && header_bad;
      finish_kind    = kind > KIND_READ;
      finish_words   = '0;
    end else if (continue_beat && ingress_last && packet_kind != PACKET_CANDIDATE) begin
      finish         = 1'b1;
      finish_kind    = kind_error_now;
      finish_address = address_error;
      finish_length  = length_error || packet_kind == PACKET_READ
                       || (packet_kind == PACKET_WRITE && words_remaining != 16'd1);
      finish_words   = words_written + 9'(write_commit);
    end

    if (finish_length) begin
      finish_code = ERR_CONFIG_LENGTH;
    end else if (finish_address) begin
      finish_code = ERR_ADDRESS;
    end else if (finish_kind) begin
      finish_code = ERR_KIND;
    end else begin
      finish_code = '0;
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open      <= 1'b0;
      candidate_closed <= 1'b0;
      config_wait      <= 1'b0;
    end else begin
      if (candidate_start || config_start) begin
        packet_open      <= !ingress_last;
        candidate_closed <= 1'b0;
      end else if (continue_beat) begin
        packet_open <= !ingress_last;
        if (candidate_beat && beat_close) begin
          candidate_closed <= 1'b1;
        end
      end

      if (finish || read_start) begin
        config_wait <= 1'b1;
      end else if (quiet) begin
        config_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_start || config_start) begin
      packet_tag    <= tag;
      kind_error    <= kind > KIND_READ;
      length_error  <= 1'b0;
      address_error <= header_bad && (kind == KIND_WRITE || kind == KIND_READ);
      words_written <= '0;
      beat_number   <= 2'd1;
      case (kind)
        KIND_CANDIDATE: packet_kind <= PACKET_CANDIDATE;
        KIND_WRITE:     packet_kind <= PACKET_WRITE;
        KIND_READ:      packet_kind <= PACKET_READ;
        default:        packet_kind <= PACKET_OTHER;
      endcase
    end else if (continue_beat) begin
      kind_error  <= kind_error_now;
      beat_number <= beat_number + 2'd1;
      if (packet_kind == PACKET_WRITE && words_remaining == '0) begin
        length_error <= 1'b1;
      end
      if (write_commit) begin
        words_written <= words_written + 9'd1;
      end
    end
  end

  // WORD COUNT AND ADDRESS
  always_ff @(posedge clk) begin
    if (config_start) begin
      words_remaining <= header_count;
      word_region     <= header_address[23:20];
      word_offset     <= header_address[13:0];
    end else begin
      if (continue_beat && words_remaining != '0) begin
        words_remaining <= words_remaining - 16'd1;
      end
      if (write_commit || read_send) begin
        word_offset[7:0] <= word_offset[7:0] + 8'd1;
      end
    end
  end

  // READ ENGINE
  // Reads go out every other cycle because each 128-bit word leaves egress
  // as two beats, and each read reserves both beats before it is sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_spacing <= 1'b0;
    end else begin
      read_spacing <= read_send;
      if (read_start) begin
        read_active <= 1'b1;
      end else if (read_send && reads_remaining == 9'd1) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      reads_remaining <= header_count[8:0];
    end else if (read_send) begin
      reads_remaining <= reads_remaining - 9'd1;
    end
  end

  // CONFIGURATION REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid   <= 1'b0;
      drain_count <= '0;
    end else begin
      cfg_valid <= write_commit || read_send;
      if (write_commit || read_send) begin
        drain_count <= '1;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_commit || read_send) begin
      cfg_write  <= write_commit;
      cfg_region <= word_region;
      cfg_offset <= word_offset;
    end
    if (write_commit) begin
      cfg_wdata <= ingress_data[127:0];
    end
  end

  // RESPONSE REGISTER
  // Read-back header or error beat of a configuration packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= read_start || (finish && finish_code != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      response_data <= {16'd0, header_count, tag};
      response_user <= BEAT_READBACK;
      response_last <= 1'b0;
    end else if (finish && finish_code != '0) begin
      response_data <= {8'd0, finish_code, 7'd0, finish_words, config_start ? tag : packet_tag};
      response_user <= BEAT_ERROR;
      response_last <= 1'b1;
    end
  end

  // EGRESS RESERVATION
  always_comb begin
    if (read_send) begin
      reserve_beats = 2'd2;
    end else if (candidate_start || read_start || (finish && finish_code != '0)) begin
      reserve_beats = 2'd1;
    end else begin
      reserve_beats = 2'd0;
    end
  end

  // DISCARD AND BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else begin
      discard <= discard_beat;
    end
  end

  assign busy = packet_open || read_active || config_busy || discard;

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

  assert_one_reservation : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(read_send && (candidate_start || read_start || finish)));
`endif

endmodule
