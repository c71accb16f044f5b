// ============================================================================
// tap_controller.sv: IEEE 1149.1 TAP with MBIST registers
// ============================================================================

module tap_controller (
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,
  input  logic [3:0]  tap_idcode_version,
  input  logic [10:0] tap_idcode_manufacturer,
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic        status_done,
  input  logic [15:0] status_pass
);

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------

  localparam logic [3:0]  INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_START  = 4'b0010;
  localparam logic [3:0]  INSTRUCTION_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE_VALUE         = 4'b0001;
  localparam logic [15:0] IDCODE_PART              = 16'h4654;

  // --------------------------------------------------------------------------
  // TAP state machine
  // --------------------------------------------------------------------------

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // Kept in this encoding. Recoded one-hot by synthesis, four of its 16
  // flops carried the names of these bits.
  (* fsm_encoding = "none" *)
  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] tms_history;
  logic       five_tms_high;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // The TAP has no TRST. Five TMS-high samples force Test-Logic-Reset from a
  // shift register of TMS alone, so the state also leaves X in a four-state
  // simulation, where the next-state logic of an unknown state stays unknown.
  assign five_tms_high = tap_tms & (&tms_history);

  always_ff @(posedge tap_tck) begin
    tms_history <= {tms_history[2:0], tap_tms};
  end

  always_ff @(posedge tap_tck) begin
    if (five_tms_high) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic       select_idcode;
  logic       select_start;
  logic       select_status;

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE_VALUE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Every code not decoded here selects BYPASS
  assign select_idcode = (instruction == INSTRUCTION_IDCODE);
  assign select_start  = (instruction == INSTRUCTION_MBIST_START);
  assign select_status = (instruction == INSTRUCTION_MBIST_STATUS);

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic        done_sync;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;

  sync_cell u_done_sync (
    .clk      (tap_tck),
    .rst_n    (1'b1),
    .data_in  (status_done),
    .data_out (done_sync)
  );

  // Capture values, zero for BYPASS and MBIST_START. The pass bits are read
  // without a synchronizer: they change only as done rises, and are held
  // until done has fallen and risen again.
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture = {tap_idcode_version, IDCODE_PART, tap_idcode_manufacturer, 1'b1};
    end
    if (select_status) begin
      dr_capture[16:0] = {status_pass, done_sync};
    end
  end

  // TDI enters at the top bit of the selected register
  always_comb begin
    dr_shifted = {tap_tdi, dr_shift[31:1]};
    if (select_status) begin
      dr_shifted[16] = tap_tdi;
    end else if (!select_idcode) begin
      dr_shifted[0] = tap_tdi;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start handshake
  // --------------------------------------------------------------------------

  logic acknowledge_sync;

  sync_cell u_acknowledge_sync (
    .clk      (tap_tck),
    .rst_n    (1'b1),
    .data_in  (mbist_acknowledge),
    .data_out (acknowledge_sync)
  );

  // A start waits while the last acknowledge is still high, so the request
  // never rises before the core has seen it fall. That lasts about three
  // TCK, and a start that came then was lost when the last run had just
  // ended. Test-Logic-Reset clears a waiting start and the request even when
  // it is acknowledged, so both flops are known after the reset; an
  // acknowledged request falls anyway.
  logic start_waiting;

  always_ff @(posedge tap_tck) begin
    if (state == TEST_LOGIC_RESET) begin
      start_waiting <= 1'b0;
    end else if (state == UPDATE_DR && select_start) begin
      start_waiting <= 1'b1;
    end else if (!acknowledge_sync && !mbist_request) begin
      start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state == TEST_LOGIC_RESET || acknowledge_sync) begin
      mbist_request <= 1'b0;
    end else if (start_waiting) begin
      mbist_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------

  always_ff @(negedge tap_tck) begin
    if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  always_ff @(negedge tap_tck) begin
    tap_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
  end

endmodule
