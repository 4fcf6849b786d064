// Memory test sequencer between the TAP run bit and the March engines.
module ctr_bist_ctrl
  import ctr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run_sync,
  output logic                  hold_request,
  input  logic                  drained,
  output logic                  engine_run,
  input  logic [PARTS:0]        engine_done,
  input  logic [BIST_FAILS-1:0] engine_fail,
  output logic                  status_done,
  output logic                  status_aborted,
  output logic [BIST_FAILS-1:0] status_fail,
  output logic                  clear_tables_valid,
  output logic                  active
);

  localparam int STOP_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RUN,
    STOP
  } state_t;

  state_t                         state;
  logic                           run_previous;
  logic                           run_rise;
  logic [PARTS:0]                 engine_cleared;  // done seen low in this run
  logic                           all_done;
  logic [$clog2(STOP_CYCLES)-1:0] stop_count;
  logic                           stop_end;

  // A run holds ingress from its start until done rises again.
  assign hold_request = !status_done;
  assign active       = !status_done;

  assign run_rise = run_sync && !run_previous;
  assign stop_end = stop_count == $bits(stop_count)'(STOP_CYCLES - 1);

  // ENGINE COMPLETION
  // An engine reports done from its previous run until it sees run low, so each must show done low first.
  always_ff @(posedge clk) begin
    if (state == IDLE)
      engine_cleared <= '0;
    else
      engine_cleared <= engine_cleared | ~engine_done;
  end

  assign all_done = &(engine_done & engine_cleared);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      run_previous       <= 1'b1;
      stop_count         <= '0;
      engine_run         <= 1'b0;
      status_done        <= 1'b1;
      status_aborted     <= 1'b1;
      clear_tables_valid <= 1'b0;
    end else begin
      run_previous       <= run_sync;
      clear_tables_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (run_rise) begin
            state       <= HOLD;
            status_done <= 1'b0;
          end
        end

        // An abort while held back also waits for the request's place, so
        // earlier packets see tables_valid as it was.
        HOLD: begin
          if (drained && !run_sync) begin
            state <= STOP;
          end else if (drained) begin
            state      <= RUN;
            engine_run <= 1'b1;
          end
        end

        RUN: begin
          if (all_done) begin
            state              <= IDLE;
            engine_run         <= 1'b0;
            status_done        <= 1'b1;
            status_aborted     <= 1'b0;
            clear_tables_valid <= 1'b1;
          end else if (!run_sync) begin
            state      <= STOP;
            engine_run <= 1'b0;
          end
        end

        // Keep ingress held a few cycles after an abort, because the partitions'
        // engines see run fall through two register stages and stop within two more.
        STOP: begin
          stop_count <= stop_count + 1'b1;
          if (stop_end) begin
            state              <= IDLE;
            stop_count         <= '0;
            status_done        <= 1'b1;
            status_aborted     <= 1'b1;
            clear_tables_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (state == RUN && all_done)
      status_fail <= engine_fail;
  end

endmodule
