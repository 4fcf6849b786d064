// Two-entry skid buffer that registers every ingress pin.
module ctr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awake,
  input  logic         hold_request,    // memory test waiting for its place

  // INGRESS PINS
  input  logic [255:0] s_axis_tdata,
  input  logic [39:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // BEATS TO THE PARSER
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [39:0]  beat_user,
  output logic         beat_last,
  input  logic         beat_taken,
  output logic         occupied,
  output logic         held             // closed at a packet boundary and empty
);

  logic [1:0][255:0] entry_data;
  logic [1:0][39:0]  entry_user;
  logic [1:0]        entry_last;
  logic [1:0]        entry_valid;
  logic              write_pointer;
  logic              read_pointer;
  logic              room;            // registered, so tready leaves a flop
  logic              packet_open;     // a packet has begun at the pins
  logic              closed;
  logic              open_next;
  logic              accept;
  logic              take;
  logic [1:0]        valid_next;

  assign s_axis_tready = room & awake & ~closed;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign take          = beat_valid & beat_taken;

  // ENTRY WRITE
  // The pins go straight to the entry registers, whose load enable is the
  // handshake, so the input delay meets only a clock gate enable.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && write_pointer == 1'(e)) begin
        entry_data[e] <= s_axis_tdata;
        entry_user[e] <= s_axis_tuser;
        entry_last[e] <= s_axis_tlast;
      end
    end
  end

  // OCCUPANCY
  always_comb begin
    valid_next = entry_valid;
    if (take) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  // PACKET BOUNDARY
  // A memory test request takes its place at the first packet boundary seen
  // at the pins, so the port closes there and every beat taken before it is
  // handled first. A beat of kind 0 outside a packet is dropped by the parser
  // and opens none.
  assign open_next = accept ? !s_axis_tlast && (packet_open || |s_axis_tuser[39:32]) : packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      room          <= 1'b0;
      packet_open   <= 1'b0;
      closed        <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      room        <= ~&valid_next;
      packet_open <= open_next;
      closed      <= hold_request && !open_next;
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // HEAD OF THE BUFFER
  assign beat_valid = entry_valid[read_pointer];
  assign beat_data  = entry_data[read_pointer];
  assign beat_user  = entry_user[read_pointer];
  assign beat_last  = entry_last[read_pointer];
  assign occupied   = |entry_valid;
  assign held       = closed && !occupied;

endmodule
