// Core reset synchronizer and stretcher on the free-running clock.
module ctr_reset (
  input  logic clk,
  input  logic rst_n_pin,
  output logic reset_active,
  output logic rst_n_core,
  output logic rst_n_part
);

  localparam int STRETCH_CYCLES = 16;

  logic                              pin_meta;
  logic                              pin_sync;
  logic [$clog2(STRETCH_CYCLES)-1:0] stretch_count;
  logic                              release_next;

  // SYNCHRONIZER
  // Plain flops sample the pin, because the kit's scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    pin_meta <= rst_n_pin;
    pin_sync <= pin_meta;
  end

  // STRETCH
  always_ff @(posedge clk) begin
    if (!pin_sync)
      stretch_count <= $bits(stretch_count)'(STRETCH_CYCLES - 1);
    else if (stretch_count != 0)
      stretch_count <= stretch_count - 1'b1;
  end

  assign release_next = pin_sync && (stretch_count == 0);

  // RESET OUTPUTS
  // The partitions register their rst_n pin once more, so rst_n_part runs one stage ahead.
  always_ff @(posedge clk) begin
    rst_n_part   <= release_next;
    rst_n_core   <= rst_n_part;
    reset_active <= !(release_next && rst_n_part);
  end

endmodule
