// March C- memory test engine for a group of macros run in lockstep.
module ctr_mbist
  import ctr_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // CONTROL
  input  logic                       run,
  output logic                       done,
  output logic [NUM_BANKS-1:0]       fail,

  // MACROS
  output logic                       mem_en,
  output logic                       mem_we,
  output logic [7:0]                 mem_addr,
  output logic [WIDTH-1:0]           mem_wdata,
  input  logic [NUM_BANKS-1:0]       mem_rvalid,
  input  logic [NUM_BANKS*WIDTH-1:0] mem_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int         QUEUE_DEPTH  = 4;

  logic                   active;
  logic                   draining;
  logic                   finished;
  logic [2:0]             element;
  logic [7:0]             address;
  logic                   second;            // the write after a read
  logic [1:0]             drain_count;
  logic                   pattern;

  logic                   element_reads;
  logic                   element_writes;
  logic                   element_down;
  logic                   element_data;      // value read, or written by element 0
  logic                   issue_read;
  logic                   write_value;
  logic                   address_done;
  logic                   last_address;
  logic [2:0]             next_element;
  logic                   next_down;
  logic                   start;
  logic                   last_access;

  logic [QUEUE_DEPTH-1:0] expected;
  logic [1:0]             queue_head;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic [1:0]             queue_tail;
  logic                   push;
  logic                   pop;
  logic [NUM_BANKS-1:0]   mismatch;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  always_comb begin
    element_reads  = element != 3'd0;
    element_writes = element != LAST_ELEMENT;
    element_down   = element == 3'd3 || element == 3'd4;
    element_data   = element == 3'd2 || element == 3'd4;
    next_element   = element + 3'd1;
    next_down      = next_element == 3'd3 || next_element == 3'd4;
  end

  assign issue_read   = element_reads && !second;
  assign write_value  = element_reads ? !element_data : element_data;
  assign address_done = !element_reads || !element_writes || second;
  assign last_address = element_down ? address == 8'd0 : address == 8'd255;
  assign last_access  = active && address_done && last_address && element == LAST_ELEMENT;
  assign start        = run && !active && !draining && !finished;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      draining <= 1'b0;
      finished <= 1'b0;
    end else if (!run) begin
      active   <= 1'b0;
      draining <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (last_access) begin
        active   <= 1'b0;
        draining <= 1'b1;
      end else if (draining && (queue_count_next == 3'd0 || drain_count == 2'd0)) begin
        draining <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (active) begin
      if (!address_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= next_element;
          address <= next_down ? 8'd255 : 8'd0;
        end else if (element_down) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_access) begin
      drain_count <= 2'(QUEUE_DEPTH - 1);
    end else if (draining) begin
      drain_count <= drain_count - 2'd1;
    end
  end

  // MACRO ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
    end else begin
      mem_en <= active && run;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      mem_we   <= !issue_read;
      mem_addr <= address;
      pattern  <= write_value;
    end
  end

  assign mem_wdata = {WIDTH{pattern}};

  // EXPECTED READ DATA
  // Read data may return up to three cycles after the access, so the
  // expected values wait in a queue and leave with each returning read.
  assign push             = active && run && issue_read;
  assign pop              = queue_count != 3'd0 && |mem_rvalid;
  assign queue_tail       = queue_head + queue_count[1:0];
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !run || start) begin
      queue_head  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head  <= queue_head + 2'(pop);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      expected[queue_tail] <= element_data;
    end
  end

  // COMPARE
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      mismatch[bank] = !mem_rvalid[bank]
                    || mem_rdata[bank*WIDTH +: WIDTH] != {WIDTH{expected[queue_head]}};
    end
  end

  // A read that never returns fails every macro.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else if (draining && queue_count_next != 3'd0 && drain_count == 2'd0) begin
      fail <= '1;
    end else if (pop) begin
      fail <= fail | mismatch;
    end
  end

  assign done = finished && run;

endmodule
