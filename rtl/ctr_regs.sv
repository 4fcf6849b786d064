// Control registers, counters and the sigmoid table.
module ctr_regs
  import ctr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // CONFIGURATION ACCESS
  input  logic                                 cfg_valid,
  input  logic                                 cfg_write,
  input  logic [3:0]                           cfg_region,
  input  logic [7:0]                           cfg_index,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 read_valid,
  output logic [31:0]                          read_data,

  // EVENTS
  input  logic                                 clear_tables_valid,
  input  logic                                 bist_active,
  input  logic                                 error_sent,
  input  logic                                 discard,

  // SETTINGS
  output logic                                 tables_valid,
  output logic signed [31:0]                   bias,
  output logic [15:0]                          pair_scale,
  output logic [15:0]                          idle_hold,
  output logic [SIGMOID_POINTS-1:0][SCORE_W-1:0] sigmoid_points
);

  logic        register_access;
  logic        sigmoid_access;
  logic        register_write;
  logic        sigmoid_write;
  logic [7:0]  register_index;
  logic [6:0]  point_index;
  logic [15:0] error_count;
  logic [15:0] discard_count;
  logic [31:0] register_value;
  logic [15:0] point_value;

  assign register_access = cfg_valid && cfg_region == REGION_REGISTER;
  assign sigmoid_access  = cfg_valid && cfg_region == REGION_SIGMOID;
  assign register_write  = register_access && cfg_write;
  assign sigmoid_write   = sigmoid_access && cfg_write;
  assign register_index  = cfg_index;
  assign point_index     = cfg_index[6:0];

  // CONTROL AND IDLE HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_valid <= 1'b0;
      idle_hold    <= IDLE_HOLD_RESET;
    end else begin
      if (clear_tables_valid) begin
        tables_valid <= 1'b0;
      end else if (register_write && register_index == REG_CONTROL) begin
        tables_valid <= cfg_wdata[0];
      end
      if (register_write && register_index == REG_IDLE_HOLD) begin
        idle_hold <= cfg_wdata[15:0];
      end
    end
  end

  // TABLE REGISTERS
  always_ff @(posedge clk) begin
    if (register_write && register_index == REG_BIAS) begin
      bias <= cfg_wdata;
    end
    if (register_write && register_index == REG_PAIR_SCALE) begin
      pair_scale <= cfg_wdata[15:0];
    end
  end

  for (genvar k = 0; k < SIGMOID_POINTS; k++) begin : g_point
    always_ff @(posedge clk) begin
      if (sigmoid_write && point_index == 7'(k)) begin
        sigmoid_points[k] <= cfg_wdata[SCORE_W-1:0];
      end
    end
  end

  // SATURATING COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count   <= '0;
      discard_count <= '0;
    end else begin
      if (error_sent && error_count != '1) begin
        error_count <= error_count + 16'd1;
      end
      if (discard && discard_count != '1) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  // READ BACK
  always_comb begin
    case (register_index)
      REG_CONTROL:       register_value = {31'd0, tables_valid};
      REG_BIAS:          register_value = bias;
      REG_PAIR_SCALE:    register_value = {16'd0, pair_scale};
      REG_IDLE_HOLD:     register_value = {16'd0, idle_hold};
      REG_STATUS:        register_value = {30'd0, bist_active, tables_valid};
      REG_ERROR_COUNT:   register_value = {16'd0, error_count};
      REG_DISCARD_COUNT: register_value = {16'd0, discard_count};
      default:           register_value = '0;
    endcase
  end

  always_comb begin
    point_value = '0;
    for (int k = 0; k < SIGMOID_POINTS; k++) begin
      if (point_index == 7'(k)) begin
        point_value = sigmoid_points[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (register_access || sigmoid_access) && !cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access && !cfg_write) begin
      read_data <= register_value;
    end else if (sigmoid_access && !cfg_write) begin
      read_data <= {16'd0, point_value};
    end
  end

endmodule
