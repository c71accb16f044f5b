// ============================================================================
// ftq_bank.sv: line buffer bank partition
// ============================================================================

module ftq_bank #(
  parameter int BANK_ROWS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  input  logic [41:0]  lookup_line,
  output logic         lookup_hit,
  output logic [5:0]   lookup_row,

  input  logic         alloc_valid,
  input  logic [5:0]   alloc_row,
  input  logic [41:0]  alloc_line,
  input  logic         clear_valid,
  input  logic [5:0]   clear_row,
  input  logic         clear_all,

  input  logic         fill_valid,
  input  logic [5:0]   fill_row,
  input  logic [255:0] fill_data,
  input  logic         fill_error,

  input  logic         read_valid,
  input  logic [5:0]   read_row,
  output logic         read_data_valid,
  output logic [255:0] read_data,
  output logic [15:0]  read_length,
  output logic [7:0]   read_fault,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [1:0]   mbist_pass,
  input  logic         mbist_active,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,
  output logic         ring_enable,

  input  logic         scan_en,
  input  logic         test_mode,
  // scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Line-address match
  // --------------------------------------------------------------------------

  bank_match #(
    .BANK_ROWS (BANK_ROWS)
  ) u_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_line  (lookup_line),
    .lookup_hit   (lookup_hit),
    .lookup_row   (lookup_row),
    .alloc_valid  (alloc_valid),
    .alloc_row    (alloc_row),
    .alloc_line   (alloc_line),
    .clear_valid  (clear_valid),
    .clear_row    (clear_row),
    .clear_all    (clear_all)
  );

  // --------------------------------------------------------------------------
  // Fill and read
  // --------------------------------------------------------------------------

  logic         write_pending;
  logic         write_priority;
  logic         write_enable;
  logic [5:0]   write_row;
  logic [255:0] write_data;
  logic [27:0]  write_predecode;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] data_rd;
  logic [27:0]  predecode_rd;

  bank_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid),
    .mbist_active    (mbist_active),
    .write_pending   (write_pending),
    .write_priority  (write_priority),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_predecode (write_predecode)
  );

  bank_read u_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .mbist_active    (mbist_active),
    .write_pending   (write_pending),
    .write_priority  (write_priority),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .data_rd         (data_rd),
    .predecode_rd    (predecode_rd),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .read_length     (read_length),
    .read_fault      (read_fault)
  );

  // --------------------------------------------------------------------------
  // SRAMs and BIST
  // --------------------------------------------------------------------------

  logic         bist_data_ce;
  logic         bist_data_we;
  logic [5:0]   bist_data_addr;
  logic [255:0] bist_data_wd;
  logic         bist_pred_ce;
  logic         bist_pred_we;
  logic [5:0]   bist_pred_addr;
  logic [27:0]  bist_pred_wd;

  bank_data u_data (
    .clk          (clk),
    .mbist_active (mbist_active),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_addr),
    .wd           (write_data),
    .bist_ce      (bist_data_ce),
    .bist_we      (bist_data_we),
    .bist_addr    (bist_data_addr),
    .bist_wd      (bist_data_wd),
    .rd           (data_rd)
  );

  bank_predecode u_predecode (
    .clk          (clk),
    .mbist_active (mbist_active),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_addr),
    .wd           (write_predecode),
    .bist_ce      (bist_pred_ce),
    .bist_we      (bist_pred_we),
    .bist_addr    (bist_pred_addr),
    .bist_wd      (bist_pred_wd),
    .rd           (predecode_rd)
  );

  bank_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .done      (mbist_done),
    .pass      (mbist_pass),
    .data_ce   (bist_data_ce),
    .data_we   (bist_data_we),
    .data_addr (bist_data_addr),
    .data_wd   (bist_data_wd),
    .data_rd   (data_rd),
    .pred_ce   (bist_pred_ce),
    .pred_we   (bist_pred_we),
    .pred_addr (bist_pred_addr),
    .pred_wd   (bist_pred_wd),
    .pred_rd   (predecode_rd)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  // ring flops run on clk in test mode so scan uses one test clock
  logic ring_clock;

  clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  // verilator lint_off PINCONNECTEMPTY
  ring_segment #(
    .WIDTH       (1),
    .DEFAULT     (1'b1),
    .OWNS_TOGGLE (0)
  ) u_ring (
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .serial_in     (ring_in),
    .serial_out    (ring_out),
    .shadow        (ring_enable),
    .update_toggle ()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
