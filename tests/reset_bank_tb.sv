// ============================================================================
// reset_bank_tb.sv: bank control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_bank_tb;

  localparam int WINDOW_CYCLES = 200;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         lookup_valid;
  logic [41:0]  lookup_line;
  logic         lookup_hit;
  logic [5:0]   lookup_row;
  logic         alloc_valid;
  logic [5:0]   alloc_row;
  logic [41:0]  alloc_line;
  logic         clear_valid;
  logic [5:0]   clear_row;
  logic         clear_all;
  logic         fill_valid;
  logic [5:0]   fill_row;
  logic [255:0] fill_data;
  logic         fill_error;
  logic         read_valid;
  logic [5:0]   read_row;
  logic         read_data_valid;
  logic [255:0] read_data;
  logic [15:0]  read_length;
  logic [7:0]   read_fault;
  logic         mbist_start;
  logic         mbist_done;
  logic [1:0]   mbist_pass;
  logic         mbist_active;
  logic         ring_rst_n;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_in;
  logic         ring_out;
  logic         ring_enable;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  ftq_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_line),
    .lookup_hit      (lookup_hit),
    .lookup_row      (lookup_row),
    .alloc_valid     (alloc_valid),
    .alloc_row       (alloc_row),
    .alloc_line      (alloc_line),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .read_length     (read_length),
    .read_fault      (read_fault),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_active    (mbist_active),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_enable     (ring_enable),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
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
    check("lookup_hit",      lookup_hit,      list);
    check("read_data_valid", read_data_valid, list);
    check("mbist_done",      mbist_done,      list);
    check("mbist_pass[0]",   mbist_pass[0],   list);
    check("mbist_pass[1]",   mbist_pass[1],   list);
    check("ring_out",        ring_out,        list);
    check("ring_enable",     ring_enable,     list);
    samples++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    lookup_valid = 1'b0;
    lookup_line  = '0;
    alloc_valid  = 1'b0;
    alloc_row    = '0;
    alloc_line   = '0;
    clear_valid  = 1'b0;
    clear_row    = '0;
    clear_all    = 1'b0;
    fill_valid   = 1'b0;
    fill_row     = '0;
    fill_data    = '0;
    fill_error   = 1'b0;
    read_valid   = 1'b0;
    read_row     = '0;
    mbist_start  = 1'b0;
    mbist_active = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    ring_in      = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    #0.1;
    check_start();

    repeat (8) @(negedge clk);
    repeat (3) @(negedge ring_clk);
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
