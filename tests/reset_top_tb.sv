// ============================================================================
// reset_top_tb.sv: top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_top_tb;

  localparam int WINDOW_CYCLES = 200;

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

  logic         rst_n;
  logic         bp_valid;
  logic         bp_ready;
  logic [47:1]  bp_start;
  logic [47:12] bp_page;
  logic [4:0]   bp_fallthrough;
  logic         bp_taken;
  logic [3:0]   bp_taken_slot;
  logic         ic_req_valid;
  logic         ic_req_ready;
  logic [47:6]  ic_req_line;
  logic [7:0]   ic_req_id;
  logic [1:0]   ic_req_epoch;
  logic         ic_fill_valid;
  logic         ic_fill_beat;
  logic [7:0]   ic_fill_id;
  logic [1:0]   ic_fill_epoch;
  logic [255:0] ic_fill_data;
  logic         ic_fill_error;
  logic         ic_fill_credit;
  logic         dec_valid;
  logic         dec_ready;
  logic [47:1]  dec_pc;
  logic [255:0] dec_instr;
  logic [7:0]   dec_slot_valid;
  logic [7:0]   dec_rvc;
  logic [7:0]   dec_fault;
  logic [7:0]   dec_block_tag;
  logic         dec_taken;
  logic         be_redirect_valid;
  logic         be_redirect_invalidate;
  logic [7:0]   be_redirect_tag;
  logic         be_commit_valid;
  logic         ring_rst_n;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_in;
  logic         ring_out;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  ftq_top dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bp_valid                (bp_valid),
    .bp_ready                (bp_ready),
    .bp_start                (bp_start),
    .bp_page                 (bp_page),
    .bp_fallthrough          (bp_fallthrough),
    .bp_taken                (bp_taken),
    .bp_taken_slot           (bp_taken_slot),
    .ic_req_valid            (ic_req_valid),
    .ic_req_ready            (ic_req_ready),
    .ic_req_line             (ic_req_line),
    .ic_req_id               (ic_req_id),
    .ic_req_epoch            (ic_req_epoch),
    .ic_fill_valid           (ic_fill_valid),
    .ic_fill_beat            (ic_fill_beat),
    .ic_fill_id              (ic_fill_id),
    .ic_fill_epoch           (ic_fill_epoch),
    .ic_fill_data            (ic_fill_data),
    .ic_fill_error           (ic_fill_error),
    .ic_fill_credit          (ic_fill_credit),
    .dec_valid               (dec_valid),
    .dec_ready               (dec_ready),
    .dec_pc                  (dec_pc),
    .dec_instr               (dec_instr),
    .dec_slot_valid          (dec_slot_valid),
    .dec_rvc                 (dec_rvc),
    .dec_fault               (dec_fault),
    .dec_block_tag           (dec_block_tag),
    .dec_taken               (dec_taken),
    .be_redirect_valid       (be_redirect_valid),
    .be_redirect_invalidate  (be_redirect_invalidate),
    .be_redirect_tag         (be_redirect_tag),
    .be_commit_valid         (be_commit_valid),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .ring_shift              (ring_shift),
    .ring_update             (ring_update),
    .ring_in                 (ring_in),
    .ring_out                (ring_out),
    .tap_tck                 (tap_tck),
    .tap_tms                 (tap_tms),
    .tap_tdi                 (tap_tdi),
    .tap_tdo                 (tap_tdo),
    .tap_tdo_en              (tap_tdo_en),
    .tap_idcode_version      (4'h1),
    .tap_idcode_manufacturer (11'h000),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  int samples = 0;
  int unknown = 0;
  bit quiet   = 1'b0;

  task automatic check(input string name, input logic value, input bit list);
    if (list) $display("RESET CONTROL %s", name);
    if ($isunknown(value)) begin
      unknown++;
      if (!quiet) $display("RESET UNKNOWN %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Flops start unknown, so before the first edge the controls must be X
  task automatic check_start();
    int earlier;
    earlier = unknown;
    quiet   = 1'b1;
    check_controls(1'b0);
    quiet   = 1'b0;
    $display("RESET START unknown %0d", unknown - earlier);
    unknown = earlier;
    samples = 0;
  endtask

  task automatic check_controls(input bit list);
    check("bp_ready",       bp_ready,       list);
    check("ic_req_valid",   ic_req_valid,   list);
    check("ic_fill_credit", ic_fill_credit, list);
    check("dec_valid",      dec_valid,      list);
    check("ring_out",       ring_out,       list);
    check("tap_tdo",        tap_tdo,        list);
    check("tap_tdo_en",     tap_tdo_en,     list);
    samples++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n                  = 1'b0;
    ring_rst_n             = 1'b0;
    bp_valid               = 1'b0;
    bp_start               = '0;
    bp_page                = '0;
    bp_fallthrough         = '0;
    bp_taken               = 1'b0;
    bp_taken_slot          = '0;
    ic_req_ready           = 1'b1;
    ic_fill_valid          = 1'b0;
    ic_fill_beat           = 1'b0;
    ic_fill_id             = '0;
    ic_fill_epoch          = '0;
    ic_fill_data           = '0;
    ic_fill_error          = 1'b0;
    dec_ready              = 1'b1;
    be_redirect_valid      = 1'b0;
    be_redirect_invalidate = 1'b0;
    be_redirect_tag        = '0;
    be_commit_valid        = 1'b0;
    ring_shift             = 1'b0;
    ring_update            = 1'b0;
    ring_in                = 1'b0;
    tap_tms                = 1'b1;
    tap_tdi                = 1'b0;
    scan_en                = 1'b0;
    test_mode              = 1'b0;
    scan_in                = '0;

    #0.1;
    check_start();

    repeat (8) @(negedge clk);

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(posedge tap_tck);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    check_controls(1'b1);
    repeat (WINDOW_CYCLES) begin
      @(negedge clk);
      check_controls(1'b0);
    end

    $display("RESET SUMMARY samples %0d unknown %0d", samples, unknown);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET TIMEOUT");
    $finish;
  end

endmodule
