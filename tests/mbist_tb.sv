// ============================================================================
// mbist_tb.sv: MBIST through the TAP with stuck-at faults
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  import sram_fault_pkg::*;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam int          MAX_POLLS       = 40;

  // IDCODE fields as a chip would tie them, checked by scripts/mbist_sim
  localparam logic [3:0]  IDCODE_VERSION      = 4'h1;
  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h2a5;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck  = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #11.3;
    forever #20.0 tap_tck = ~tap_tck;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_tms    = 1'b1;
  logic tap_tdi    = 1'b0;
  wire  tap_tdo;

  ftq_top dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bp_valid                (1'b0),
    .bp_ready                (),
    .bp_start                (47'd0),
    .bp_page                 (36'd0),
    .bp_fallthrough          (5'd0),
    .bp_taken                (1'b0),
    .bp_taken_slot           (4'd0),
    .ic_req_valid            (),
    .ic_req_ready            (1'b1),
    .ic_req_line             (),
    .ic_req_id               (),
    .ic_req_epoch            (),
    .ic_fill_valid           (1'b0),
    .ic_fill_beat            (1'b0),
    .ic_fill_id              (8'd0),
    .ic_fill_epoch           (2'd0),
    .ic_fill_data            (256'd0),
    .ic_fill_error           (1'b0),
    .ic_fill_credit          (),
    .dec_valid               (),
    .dec_ready               (1'b1),
    .dec_pc                  (),
    .dec_instr               (),
    .dec_slot_valid          (),
    .dec_rvc                 (),
    .dec_fault               (),
    .dec_block_tag           (),
    .dec_taken               (),
    .be_redirect_valid       (1'b0),
    .be_redirect_invalidate  (1'b0),
    .be_redirect_tag         (8'd0),
    .be_commit_valid         (1'b0),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .ring_shift              (1'b0),
    .ring_update             (1'b0),
    .ring_in                 (1'b0),
    .ring_out                (),
    .tap_tck                 (tap_tck),
    .tap_tms                 (tap_tms),
    .tap_tdi                 (tap_tdi),
    .tap_tdo                 (tap_tdo),
    .tap_tdo_en              (),
    .tap_idcode_version      (IDCODE_VERSION),
    .tap_idcode_manufacturer (IDCODE_MANUFACTURER),
    .scan_en                 (1'b0),
    .test_mode               (1'b0),
    .scan_in                 (40'd0),
    .scan_out                ()
  );

  // --------------------------------------------------------------------------
  // TAP access
  // --------------------------------------------------------------------------

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-DR and back, bit 0 first
  task automatic tap_data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic read_status(output logic [16:0] status, output logic [3:0] captured);
    logic [31:0] value;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(32'h0, 17, value);
    status = value[16:0];
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (32) @(negedge clk);
  endtask

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // pass bits of the last run that finished
  logic [15:0] last_pass;
  bit          have_last = 1'b0;

  task automatic mbist_run(input string name, input int macro);
    logic [16:0] status;
    logic [3:0]  captured;
    logic [31:0] value;
    longint      started;
    int          polls;
    int          early;
    bit          changed;

    clear_all();
    if (macro >= 0) begin
      // Stuck bits at varied positions and both levels
      if (macro % 2 == 0) set_stuck(macro_t'(macro), (37 * macro + 5) % 256, macro % 4 == 0);
      else                set_stuck(macro_t'(macro), (5 * macro + 3) % 28, macro % 4 == 1);
      $display("MBIST FAULT macro %0d bit %0d value %0d", macro, stuck_bit[macro], stuck_value[macro]);
    end

    // A core reset clears done and keeps the pass bits of the last run
    core_reset();
    read_status(status, captured);
    $display("MBIST BEFORE %s status %05h done %b kept %0d capture_ir %b", name, status, status[0],
             !have_last || status[16:1] === last_pass, captured);

    tap_instruction(IR_MBIST_START, captured);
    tap_data(32'h1, 1, value);
    started = cycle;

    // The pass bits must hold the last run's result until the run finishes.
    // A read in the two TCK before done passes the synchronizer can show the
    // new result with done still 0, so a change counts only when a later
    // read still finds done at 0.
    polls   = 0;
    early   = 0;
    changed = 1'b0;
    do begin
      read_status(status, captured);
      polls++;
      if (changed && !status[0]) early++;
      changed = !status[0] && have_last && status[16:1] !== last_pass;
    end while (!status[0] && polls < MAX_POLLS);
    $display("MBIST STATUS %s macro %0d status %05h polls %0d early %0d cycles %0d", name, macro, status,
             polls, early, cycle - started);
    if (status[0]) begin
      last_pass = status[16:1];
      have_last = 1'b1;
    end
    clear_all();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] idcode;
    logic [15:0] macros;
    int          clean;

    if (!$value$plusargs("macros=%h", macros)) macros = 16'hffff;
    if (!$value$plusargs("clean=%d", clean)) clean = 1;

    repeat (8) @(negedge clk);
    tap_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    tap_data(32'h0, 32, idcode);
    $display("MBIST IDCODE %08h", idcode);

    if (clean) mbist_run("clean", -1);
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (macros[macro]) mbist_run($sformatf("macro%0d", macro), macro);
    end

    $display("MBIST DONE at %0d cycles", cycle);
    $finish;
  end

endmodule
