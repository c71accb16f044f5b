// ============================================================================
// scan_shift_tb.sv: scan shift of every chain at once
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;

  // --------------------------------------------------------------------------
  // Shift clock
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  ftq_top dut (
    .clk                     (clk),
    .rst_n                   (1'b1),
    .bp_valid                (1'b0),
    .bp_ready                (),
    .bp_start                (47'd0),
    .bp_page                 (36'd0),
    .bp_fallthrough          (5'd0),
    .bp_taken                (1'b0),
    .bp_taken_slot           (4'd0),
    .ic_req_valid            (),
    .ic_req_ready            (1'b0),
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
    .dec_ready               (1'b0),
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
    .ring_clk                (1'b0),
    .ring_rst_n              (1'b1),
    .ring_shift              (1'b0),
    .ring_update             (1'b0),
    .ring_in                 (1'b0),
    .ring_out                (),
    .tap_tck                 (1'b0),
    .tap_tms                 (1'b0),
    .tap_tdi                 (1'b0),
    .tap_tdo                 (),
    .tap_tdo_en              (),
    .tap_idcode_version      (4'd0),
    .tap_idcode_manufacturer (11'd0),
    .scan_en                 (1'b1),
    .test_mode               (1'b1),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );
`else
  ftq_bank dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .lookup_valid    (1'b0),
    .lookup_line     (42'd0),
    .lookup_hit      (),
    .lookup_row      (),
    .alloc_valid     (1'b0),
    .alloc_row       (6'd0),
    .alloc_line      (42'd0),
    .clear_valid     (1'b0),
    .clear_row       (6'd0),
    .clear_all       (1'b0),
    .fill_valid      (1'b0),
    .fill_row        (6'd0),
    .fill_data       (256'd0),
    .fill_error      (1'b0),
    .read_valid      (1'b0),
    .read_row        (6'd0),
    .read_data_valid (),
    .read_data       (),
    .read_length     (),
    .read_fault      (),
    .mbist_start     (1'b0),
    .mbist_done      (),
    .mbist_pass      (),
    .mbist_active    (1'b0),
    .ring_clk        (1'b0),
    .ring_rst_n      (1'b1),
    .ring_shift      (1'b0),
    .ring_update     (1'b0),
    .ring_in         (1'b0),
    .ring_out        (),
    .ring_enable     (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change 1 ns after the rising edge, and the outputs are sampled
  // 1 ns before the next one, after a lockup latch has passed its value in
  // the low phase.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  string             observed_file;
  int                cycles;
  int                observed;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR plusargs");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    scan_in = '0;

    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      scan_in = stimulus[cycle];
      #8.0;
      $fdisplay(observed, "%b", scan_out);
      @(posedge clk);
    end

    $fclose(observed);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
