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
  mbist_state_t state_next;
  logic         drained;
  logic         all_done;
  logic         none_done;

  // The drain condition is registered, as its sources lie across the die.
  // bp_ready is a flop, so a block can still be transferred in the first
  // drain cycle and reach the west-edge register in the second. The
  // condition is therefore taken only from the third drain cycle on, when it
  // includes that block, and nothing enters after it.
  logic [1:0] drain_age;

  always_ff @(posedge clk) begin
    drained <= queue_empty & request_queue_empty & rows_quiet & write_buffers_empty & pipeline_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != DRAIN) begin
      drain_age <= 2'd0;
    end else if (drain_age != 2'd3) begin
      drain_age <= drain_age + 2'd1;
    end
  end

  // The done and pass bits come from banks up to 350 um away, and the next
  // state goes back to the per-bank flops under the banks, so the bits are
  // registered here before they are decoded. A run then ends a cycle later,
  // and pass is taken with done from the same cycle. CLEAR already waits for
  // the registered done bits of the previous run to fall.
  logic [7:0]  done_q;
  logic [15:0] pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      pass_q <= '0;
    end else begin
      done_q <= bank_done;
      pass_q <= bank_pass;
    end
  end

  assign all_done  = &done_q;
  assign none_done = ~|done_q;

  // CLEAR waits for the done flags of the previous run to fall, so a register
  // stage on the way to or from the banks cannot end the test early.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (new_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained && drain_age >= 2'd2) begin
          state_next = START;
        end
      end
      START: begin
        state_next = CLEAR;
      end
      CLEAR: begin
        if (none_done) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (all_done) begin
          state_next = FINISH;
        end
      end
      // FINISH and unused codes
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign hold = (state != IDLE);

  // The BIST mux select and the start pulse leave from flops here and are
  // registered again beside each bank, because the banks lie up to 350 um
  // from the control and the next state's logic fills most of the cycle.
  // Both take the same two stages, and CLEAR waits for the done bits to
  // fall, so the extra cycle cannot end a run early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      bank_start <= 1'b0;
    end else begin
      active     <= (state_next == START) | (state_next == CLEAR) | (state_next == WAIT);
      bank_start <= (state_next == START);
    end
  end

  // The finish pulse reaches every row of the row table, so it leaves a flop
  // loaded with the next state's value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= state_next == FINISH;
    end
  end


  // --------------------------------------------------------------------------
  // Status for the TAP
  // --------------------------------------------------------------------------

  // A core reset and a new start clear only done. The pass bits have no
  // reset and change only in the cycle that sets done, so they keep the
  // last finished run's result for the TAP, which reads them without a
  // synchronizer once it sees done.
  logic done_set;

  assign done_set = state == WAIT && all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else if (state == IDLE && new_request) begin
      status_done <= 1'b0;
    end else if (done_set) begin
      status_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && done_set) begin
      status_pass <= pass_q;
    end
  end

endmodule
