package ctr_model_pkg;

  // SIZES
  localparam int NUM_BANKS      = 8;
  localparam int PARTITIONS     = 4;
  localparam int FIELDS         = 32;
  localparam int WORDS          = 256;
  localparam int SIGMOID_POINTS = 65;
  localparam int REGISTERS      = 7;

  localparam logic [15:0] IDLE_HOLD_RESET = 16'd32;
  localparam longint      WEIGHT_LIMIT    = (64'sd1 << 24) - 1;

  // PACKET KINDS, BEAT TYPES, ERROR CODES
  localparam logic [7:0] KIND_CONTINUE  = 8'd0;
  localparam logic [7:0] KIND_CANDIDATE = 8'd1;
  localparam logic [7:0] KIND_WRITE     = 8'd2;
  localparam logic [7:0] KIND_READ      = 8'd3;

  localparam logic [1:0] TYPE_SCORE    = 2'd0;
  localparam logic [1:0] TYPE_READBACK = 2'd1;
  localparam logic [1:0] TYPE_ERROR    = 2'd2;

  localparam logic [7:0] ERROR_CANDIDATE_LENGTH = 8'd1;
  localparam logic [7:0] ERROR_CONFIG_LENGTH    = 8'd2;
  localparam logic [7:0] ERROR_ADDRESS          = 8'd3;
  localparam logic [7:0] ERROR_KIND             = 8'd4;
  localparam logic [7:0] ERROR_TABLES_INVALID   = 8'd5;

  // ADDRESS MAP
  localparam logic [23:0] BASE_EMBEDDING = 24'h000000;
  localparam logic [23:0] BASE_LINEAR    = 24'h100000;
  localparam logic [23:0] BASE_REGISTER  = 24'h200000;
  localparam logic [23:0] BASE_SIGMOID   = 24'h300000;

  localparam int REGISTER_CONTROL       = 0;
  localparam int REGISTER_BIAS          = 1;
  localparam int REGISTER_PAIR_SCALE    = 2;
  localparam int REGISTER_IDLE_HOLD     = 3;
  localparam int REGISTER_STATUS        = 4;
  localparam int REGISTER_ERROR_COUNT   = 5;
  localparam int REGISTER_DISCARD_COUNT = 6;

  // HASH
  localparam logic [31:0] HASH_MASK [16] = '{
    32'h0c0041f4, 32'had8a8a93, 32'h121e4f14, 32'hae822674,
    32'h725652af, 32'h8f9c1493, 32'h1101a923, 32'h3be501a0,
    32'hf13c3217, 32'h3c7aeac6, 32'h21b48eb1, 32'hbff0c7a7,
    32'h0ded4a27, 32'hef8a3283, 32'h31cf77fc, 32'h43cf1b44
  };

  localparam logic [15:0] HASH_SALT [FIELDS] = '{
    16'ha4b2, 16'ha86b, 16'h80db, 16'h858c, 16'hc508, 16'h37a9, 16'h9da7, 16'h1b72,
    16'h262a, 16'hd0a9, 16'h82d4, 16'h6f78, 16'h04c9, 16'hfaeb, 16'ha02a, 16'he3a1,
    16'h6463, 16'h827b, 16'h4612, 16'h2fed, 16'haaec, 16'hd8d9, 16'h129c, 16'h2d6d,
    16'h6e0a, 16'h2fb7, 16'hab70, 16'h949e, 16'h682c, 16'hf542, 16'h8632, 16'hab78
  };

  // TYPES
  typedef logic [31:0] id_list_t [FIELDS];

  typedef struct packed {
    logic [255:0] data;
    logic [39:0]  user;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  user;
    logic        last;
  } response_t;

  // TABLES
  logic [127:0] embedding [PARTITIONS][NUM_BANKS][WORDS];
  bit           embedding_known [PARTITIONS][NUM_BANKS][WORDS];
  logic [31:0]  linear [NUM_BANKS][WORDS];
  bit           linear_known [NUM_BANKS][WORDS];
  logic [15:0]  sigmoid_point [SIGMOID_POINTS];
  bit           sigmoid_known [SIGMOID_POINTS];
  logic [31:0]  bias;
  bit           bias_known;
  logic [15:0]  pair_scale;
  bit           pair_scale_known;

  // REGISTERS
  bit           tables_valid;
  logic [15:0]  idle_hold;
  logic [15:0]  error_count;
  logic [15:0]  discard_count;

  // MODEL FAULTS
  int unknown_reads;                    // scores that used a word never written
  int width_faults;                     // a sum outside its stated width
  int unspecified_packets;              // packets whose outcome the interface leaves open

  // PARSER STATE
  bit           packet_open;
  logic [7:0]   packet_kind;
  logic [31:0]  packet_tag;
  int           packet_beats;
  bit           packet_later_kind;
  id_list_t     packet_ids;
  logic [23:0]  packet_start;
  int           packet_count;
  bit           packet_address_valid;
  int           packet_words_written;

  response_t responses [$];

  // HASHING
  function automatic logic [15:0] hash(logic [31:0] id, int field);
    logic [15:0] h;
    for (int j = 0; j < 16; j++)
      h[j] = ^(id & HASH_MASK[j]);
    return h ^ HASH_SALT[field];
  endfunction

  function automatic int bank_of(logic [15:0] h);
    return (int'(h[15:9]) * NUM_BANKS) >> 7;
  endfunction

  function automatic int row_of(logic [15:0] h);
    return int'(h[8:0]);
  endfunction

  // NUMBER FORMATS
  function automatic longint bf16_to_fixed(logic [15:0] weight);
    logic [7:0] exponent;
    logic [6:0] fraction;
    longint     magnitude;
    exponent = weight[14:7];
    fraction = weight[6:0];
    if (exponent == 8'd0)
      magnitude = 0;
    else if (exponent == 8'd255)
      magnitude = (fraction == 7'd0) ? WEIGHT_LIMIT : 0;
    else if (exponent >= 8'd118 && int'(exponent) - 118 >= 24)
      magnitude = WEIGHT_LIMIT;
    else if (exponent >= 8'd118)
      magnitude = (64'sd128 + longint'(fraction)) << (int'(exponent) - 118);
    else
      magnitude = (64'sd128 + longint'(fraction)) >> (118 - int'(exponent));
    if (magnitude > WEIGHT_LIMIT)
      magnitude = WEIGHT_LIMIT;
    return weight[15] ? -magnitude : magnitude;
  endfunction

  function automatic bit fits_signed(longint value, int width);
    longint limit;
    limit = 64'sd1 << (width - 1);
    return value >= -limit && value < limit;
  endfunction

  // SCORE ARITHMETIC
  function automatic logic [63:0] embedding_half(int partition, logic [31:0] id, int field);
    logic [15:0]  h;
    int           bank;
    int           row;
    logic [127:0] word;
    h    = hash(id, field);
    bank = bank_of(h);
    row  = row_of(h);
    if (!embedding_known[partition][bank][row >> 1])
      unknown_reads++;
    word = embedding[partition][bank][row >> 1];
    return row[0] ? word[127:64] : word[63:0];
  endfunction

  function automatic longint partition_share(int partition, id_list_t ids);
    longint      dimension_sum [8];
    longint      square_sum;
    longint      share;
    logic [63:0] half;
    longint      element;
    square_sum = 0;
    for (int d = 0; d < 8; d++)
      dimension_sum[d] = 0;
    // Loops over fields and partitions stay rolled, because unrolled they
    // take the C++ compiler minutes.
    /*verilator unroll_disable*/
    for (int f = 0; f < FIELDS; f++) begin
      half = embedding_half(partition, ids[f], f);
      for (int d = 0; d < 8; d++) begin
        element = longint'($signed(half[8*d +: 8]));
        dimension_sum[d] += element;
        square_sum += element * element;
      end
    end
    share = -square_sum;
    for (int d = 0; d < 8; d++) begin
      if (!fits_signed(dimension_sum[d], 13))
        width_faults++;
      share += dimension_sum[d] * dimension_sum[d];
    end
    if (square_sum >= (64'sd1 << 23) || share[0] != 1'b0)
      width_faults++;
    share = share >>> 1;
    if (!fits_signed(share, 28))
      width_faults++;
    return share;
  endfunction

  function automatic longint pairwise_sum(id_list_t ids);
    longint sum;
    sum = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTITIONS; p++)
      sum += partition_share(p, ids);
    if (!fits_signed(sum, 30))
      width_faults++;
    return sum;
  endfunction

  function automatic longint pairwise_scaled(id_list_t ids);
    if (!pair_scale_known)
      unknown_reads++;
    return (pairwise_sum(ids) * longint'(pair_scale)) >>> 16;
  endfunction

  function automatic longint linear_sum(id_list_t ids);
    longint      sum;
    logic [15:0] h;
    int          bank;
    int          row;
    logic [31:0] word;
    sum = 0;
    /*verilator unroll_disable*/
    for (int f = 0; f < FIELDS; f++) begin
      h    = hash(ids[f], f);
      bank = bank_of(h);
      row  = row_of(h);
      if (!linear_known[bank][row >> 1])
        unknown_reads++;
      word = linear[bank][row >> 1];
      sum += bf16_to_fixed(row[0] ? word[31:16] : word[15:0]);
    end
    if (!fits_signed(sum, 30))
      width_faults++;
    return sum;
  endfunction

  function automatic longint logit(id_list_t ids);
    longint z;
    if (!bias_known)
      unknown_reads++;
    z = linear_sum(ids) + pairwise_scaled(ids) + longint'($signed(bias));
    if (!fits_signed(z, 34))
      width_faults++;
    return z;
  endfunction

  function automatic logic [15:0] sigmoid(longint z);
    longint u;
    int     k;
    longint t;
    longint difference;
    longint score;
    u = z + (64'sd1 << 19);
    if (u < 0)
      k = 0;
    else if (u >= (64'sd1 << 20))
      k = SIGMOID_POINTS - 1;
    else
      k = int'(u >> 14);
    if (!sigmoid_known[k])
      unknown_reads++;
    if (u < 0 || u >= (64'sd1 << 20))
      return sigmoid_point[k];
    if (!sigmoid_known[k + 1])
      unknown_reads++;
    t          = u & 64'h3fff;
    difference = longint'(sigmoid_point[k + 1]) - longint'(sigmoid_point[k]);
    score      = longint'(sigmoid_point[k]) + ((difference * t) >>> 14);
    if (score < 0 || score > 65535)
      width_faults++;
    return score[15:0];
  endfunction

  function automatic logic [15:0] score(id_list_t ids);
    return sigmoid(logit(ids));
  endfunction

  // ADDRESS MAP
  function automatic bit address_valid(logic [23:0] start, int count);
    int limit;
    int index;
    limit = 0;
    index = int'(start[7:0]);
    case (start[23:20])
      4'h0: if (start[19:16] == 4'h0 && start[15:12] < 4'd4 && start[11:8] < 4'(NUM_BANKS))
              limit = WORDS;
      4'h1: if (start[19:12] == 8'h00 && start[11:8] < 4'(NUM_BANKS))
              limit = WORDS;
      4'h2: if (start[19:8] == 12'h000) limit = REGISTERS;
      4'h3: if (start[19:8] == 12'h000) limit = SIGMOID_POINTS;
      default: limit = 0;
    endcase
    return count >= 1 && index + count <= limit;
  endfunction

  function automatic void write_word(logic [23:0] address, logic [255:0] data);
    int partition;
    int bank;
    int index;
    partition = int'(address[15:12]);
    bank      = int'(address[11:8]);
    index     = int'(address[7:0]);
    case (address[23:20])
      4'h0: begin
        embedding[partition][bank][index]       = data[127:0];
        embedding_known[partition][bank][index] = 1'b1;
      end
      4'h1: begin
        linear[bank][index]       = data[31:0];
        linear_known[bank][index] = 1'b1;
      end
      4'h2: case (index)
        REGISTER_CONTROL:    tables_valid = data[0];
        REGISTER_BIAS:       begin bias = data[31:0]; bias_known = 1'b1; end
        REGISTER_PAIR_SCALE: begin pair_scale = data[15:0]; pair_scale_known = 1'b1; end
        REGISTER_IDLE_HOLD:  idle_hold = data[15:0];
        default: ;
      endcase
      4'h3: begin
        sigmoid_point[index] = data[15:0];
        sigmoid_known[index] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [127:0] read_word(logic [23:0] address);
    int partition;
    int bank;
    int index;
    partition = int'(address[15:12]);
    bank      = int'(address[11:8]);
    index     = int'(address[7:0]);
    case (address[23:20])
      4'h0: begin
        if (!embedding_known[partition][bank][index])
          unknown_reads++;
        return embedding[partition][bank][index];
      end
      4'h1: begin
        if (!linear_known[bank][index])
          unknown_reads++;
        return 128'(linear[bank][index]);
      end
      4'h2: case (index)
        REGISTER_CONTROL:       return 128'(tables_valid);
        REGISTER_BIAS:          return 128'(bias);
        REGISTER_PAIR_SCALE:    return 128'(pair_scale);
        REGISTER_IDLE_HOLD:     return 128'(idle_hold);
        REGISTER_STATUS:        return 128'(tables_valid);
        REGISTER_ERROR_COUNT:   return 128'(error_count);
        REGISTER_DISCARD_COUNT: return 128'(discard_count);
        default:                return '0;
      endcase
      4'h3: begin
        if (!sigmoid_known[index])
          unknown_reads++;
        return 128'(sigmoid_point[index]);
      end
      default: return '0;
    endcase
  endfunction

  // RESPONSES
  function automatic void send_score(logic [31:0] tag, logic [15:0] value);
    responses.push_back('{data: {16'h0000, value, tag}, user: TYPE_SCORE, last: 1'b1});
  endfunction

  function automatic void send_error(logic [31:0] tag, int words, logic [7:0] code);
    responses.push_back('{data: {8'h00, code, 16'(words), tag}, user: TYPE_ERROR, last: 1'b1});
    if (error_count != 16'hffff)
      error_count++;
  endfunction

  function automatic void send_readback(logic [31:0] tag, logic [23:0] start, int count);
    logic [127:0] word;
    responses.push_back('{data: {16'h0000, 16'(count), tag}, user: TYPE_READBACK, last: 1'b0});
    for (int i = 0; i < count; i++) begin
      word = read_word(start + 24'(i));
      responses.push_back('{data: word[63:0], user: TYPE_READBACK, last: 1'b0});
      responses.push_back('{data: word[127:64], user: TYPE_READBACK, last: i == count - 1});
    end
  endfunction

  // CONTROL EVENTS
  function automatic void power_up();
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int w = 0; w < WORDS; w++)
          embedding_known[p][b][w] = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < WORDS; w++)
        linear_known[b][w] = 1'b0;
    for (int k = 0; k < SIGMOID_POINTS; k++)
      sigmoid_known[k] = 1'b0;
    bias_known          = 1'b0;
    pair_scale_known    = 1'b0;
    unknown_reads       = 0;
    width_faults        = 0;
    unspecified_packets = 0;
    responses.delete();
    core_reset();
  endfunction

  function automatic void core_reset();
    packet_open   = 1'b0;
    tables_valid  = 1'b0;
    idle_hold     = IDLE_HOLD_RESET;
    error_count   = '0;
    discard_count = '0;
  endfunction

  // A finished March C- run ends with w0 then r0, so every macro word is zero.
  function automatic void memory_test(bit finished);
    tables_valid = 1'b0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int w = 0; w < WORDS; w++) begin
          embedding[p][b][w]       = '0;
          embedding_known[p][b][w] = finished;
        end
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < WORDS; w++) begin
        linear[b][w]       = '0;
        linear_known[b][w] = finished;
      end
  endfunction

  // PACKET PARSER
  function automatic void close_packet();
    logic [7:0] code;
    code = 8'd0;
    case (packet_kind)
      KIND_CANDIDATE: begin
        if (packet_beats != 4)
          code = ERROR_CANDIDATE_LENGTH;
        else if (packet_later_kind)
          code = ERROR_KIND;
        else if (!tables_valid)
          code = ERROR_TABLES_INVALID;
        if (code != 8'd0)
          send_error(packet_tag, 0, code);
        else
          send_score(packet_tag, score(packet_ids));
      end
      KIND_WRITE: begin
        if (!packet_address_valid) begin
          if (packet_beats - 1 != packet_count || packet_count < 1)
            unspecified_packets++;
          code = ERROR_ADDRESS;
        end else if (packet_beats - 1 != packet_count)
          code = ERROR_CONFIG_LENGTH;
        else if (packet_later_kind)
          code = ERROR_KIND;
        if (code != 8'd0)
          send_error(packet_tag, packet_words_written, code);
      end
      KIND_READ: begin
        if (packet_count < 1)
          unspecified_packets++;
        if (packet_beats != 1)
          code = ERROR_CONFIG_LENGTH;
        else if (!packet_address_valid)
          code = ERROR_ADDRESS;
        if (code != 8'd0)
          send_error(packet_tag, 0, code);
        else
          send_readback(packet_tag, packet_start, packet_count);
      end
      default: send_error(packet_tag, 0, ERROR_KIND);
    endcase
    packet_open = 1'b0;
  endfunction

  function automatic void take_beat(beat_t beat);
    logic [7:0] kind;
    kind = beat.user[39:32];
    if (!packet_open) begin
      if (kind == KIND_CONTINUE) begin
        if (discard_count != 16'hffff)
          discard_count++;
        return;
      end
      packet_open          = 1'b1;
      packet_kind          = kind;
      packet_tag           = beat.user[31:0];
      packet_beats         = 0;
      packet_later_kind    = 1'b0;
      packet_words_written = 0;
      packet_start         = beat.data[23:0];
      packet_count         = int'(beat.data[47:32]);
      packet_address_valid = address_valid(packet_start, packet_count);
    end else begin
      if (kind != KIND_CONTINUE)
        packet_later_kind = 1'b1;
      if (packet_kind == KIND_WRITE && packet_address_valid && packet_words_written < packet_count) begin
        write_word(packet_start + 24'(packet_words_written), beat.data);
        packet_words_written++;
      end
    end
    if (packet_kind == KIND_CANDIDATE && packet_beats < 4)
      for (int i = 0; i < 8; i++)
        packet_ids[8 * packet_beats + i] = beat.data[32*i +: 32];
    packet_beats++;
    if (beat.last)
      close_packet();
  endfunction

endpackage
