// ============================================================================
// mbist_control.sv: MBIST drain, start and result collection
// ============================================================================

module mbist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  output logic        start_acknowledge,
  input  logic        queue_empty,
  input  logic        request_queue_empty,
  input  logic        rows_quiet,
  input  logic        write_buffers_empty,
  input  logic        pipeline_empty,
  output logic        hold,
  output logic        active,
  output logic        bank_start,
  input  logic [7:0]  bank_done,
  input  logic [15:0] bank_pass,
  output logic        finish,
  output logic        status_done,
  output logic [15:0] status_pass
);

  // --------------------------------------------------------------------------
  // Start request from the TAP
  // --------------------------------------------------------------------------

  logic request_sync;
  logic new_request;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_request),
    .data_out (request_sync)
  );

  // The acknowledge follows the synchronized request in every state, so a
  // start during a run is acknowledged without starting a second run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
    end else begin
      start_acknowledge <= request_sync;
    end
  end

  // A request still high after a core reset starts a run, even if it was
  // acknowledged before the reset, as the TAP has not yet withdrawn it.
  assign new_request = request_sync & !start_acknowledge;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DRAIN  = 3'd1,
    START  = 3'd2,
    CLEAR  = 3'd3,
    WAIT   = 3'd4,
    FINISH = 3'd5
  } mbist_state_t;

  mbist_state_t state;
  logic         drained;
  logic         all_done;
  logic         none_done;

  assign drained   = queue_empty & request_queue_empty & rows_quiet & write_buffers_empty & pipeline_empty;
  assign all_done  = &bank_done;
  assign none_done = ~|bank_done;

  // CLEAR waits for the done flags of the previous run to fall, so a register
  // stage on the way to or from the banks cannot end the test early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (new_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= START;
          end
        end
        START: begin
          state <= CLEAR;
        end
        CLEAR: begin
          if (none_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (all_done) begin
            state <= FINISH;
          end
        end
        // FINISH and unused codes
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hold       = (state != IDLE);
  assign active     = (state == START) | (state == CLEAR) | (state == WAIT);
  assign bank_start = (state == START);
  assign finish     = (state == FINISH);

  // --------------------------------------------------------------------------
  // Status for the TAP
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_pass <= '0;
    end else if (state == IDLE && new_request) begin
      status_done <= 1'b0;
      status_pass <= '0;
    end else if (state == WAIT && all_done) begin
      status_done <= 1'b1;
      status_pass <= bank_pass;
    end
  end

endmodule
