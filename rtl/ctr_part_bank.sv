// One embedding bank: its macro, half-row select, squares and their sum.
module ctr_part_bank
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LOOKUP
  input  logic                          lookup_valid,
  input  logic [ROW_BITS-1:0]           lookup_row,
  input  logic                          lookup_slot,

  // CONFIGURATION
  input  logic                          cfg_request,        // this bank
  input  logic                          cfg_write,
  input  logic [WORD_BITS-1:0]          cfg_addr,
  input  logic [EMB_WORD_W-1:0]         cfg_wdata,          // macro side, shared

  // MEMORY TEST
  input  logic                          bist_en,
  input  logic                          bist_we,
  input  logic [WORD_BITS-1:0]          bist_addr,
  input  logic [EMB_WORD_W-1:0]         bist_wdata,

  // READ DATA
  output logic                          read_valid,
  output logic [EMB_WORD_W-1:0]         read_data,

  // HALF ROW
  output logic [SLOTS-1:0]              entry_in_slot,
  output logic [DIMS_PER_PART-1:0][7:0] entry,

  // SUM OF SQUARES
  output logic [SLOTS-1:0]              bank_in_slot,
  output logic [17:0]                   bank_sum
);

  logic                                  access_lookup;
  logic                                  access_cfg;
  logic                                  access_write;
  logic [WORD_BITS-1:0]                  access_addr;
  logic                                  access_half;
  logic                                  access_slot;

  logic                                  read_lookup;
  logic                                  read_half;
  logic                                  read_slot;

  logic                                  entry_valid;
  logic                                  entry_slot;
  logic [DIMS_PER_PART-1:0][14:0]        square;
  logic                                  square_valid;
  logic                                  square_slot;
  logic [DIMS_PER_PART-1:0][13:0]        square_stored;
  logic [17:0]                           square_sum;

  // MACRO-SIDE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_cfg    <= 1'b0;
    end else begin
      access_lookup <= lookup_valid;
      access_cfg    <= cfg_request;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      access_addr <= lookup_row[ROW_BITS-1:1];
      access_half <= lookup_row[0];
      access_slot <= lookup_slot;
    end else if (cfg_request) begin
      access_addr <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_request) begin
      access_write <= cfg_write;
    end
  end

  // MACRO
  ctr_sram #(
    .WIDTH (EMB_WORD_W)
  ) u_sram (
    .clk         (clk),
    .lookup_en   (access_lookup),
    .lookup_addr (access_addr),
    .cfg_en      (access_cfg),
    .cfg_we      (access_write),
    .cfg_addr    (access_addr),
    .cfg_wdata   (cfg_wdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rvalid      (read_valid),
    .rdata       (read_data)
  );

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
    end else begin
      read_lookup <= access_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (access_lookup) begin
      read_half <= access_half;
      read_slot <= access_slot;
    end
  end

  // HALF SELECT
  // Only a mux follows the macro, because its read data come late in the cycle.
  // The slot masks are decoded one stage ahead of the sums over the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 1'b0;
      entry_in_slot <= '0;
    end else begin
      entry_valid <= read_lookup;
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry_in_slot[slot] <= read_lookup && read_slot == slot[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_lookup) begin
      entry_slot <= read_slot;
      entry      <= read_half ? read_data[EMB_WORD_W-1:EMB_WORD_W/2] : read_data[EMB_WORD_W/2-1:0];
    end
  end

  // SQUARES
  always_comb begin
    for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
      square[dim] = 15'($signed(entry[dim]) * $signed(entry[dim]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= entry_valid;
    end
  end

  // Bit 1 of a square is always zero and is not stored.
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      square_slot <= entry_slot;
      for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
        square_stored[dim] <= {square[dim][14:2], square[dim][0]};
      end
    end
  end

  // SUM OF SQUARES
  always_comb begin
    square_sum = '0;
    for (int dim = 0; dim < DIMS_PER_PART; dim++) begin
      square_sum = square_sum + {3'b000, square_stored[dim][13:1], 1'b0, square_stored[dim][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_in_slot <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        bank_in_slot[slot] <= square_valid && square_slot == slot[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      bank_sum <= square_sum;
    end
  end

endmodule
