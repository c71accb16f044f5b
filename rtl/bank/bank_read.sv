// ============================================================================
// bank_read.sv: SRAM port control, read register, parity check
// ============================================================================

module bank_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [5:0]   read_row,
  input  logic         mbist_active,

  input  logic         write_pending,
  input  logic         write_priority,
  input  logic         write_enable,
  input  logic [5:0]   write_row,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  input  logic [255:0] data_rd,
  input  logic [27:0]  predecode_rd,

  output logic         read_data_valid,
  output logic [255:0] read_data,
  output logic [15:0]  read_length,
  output logic [7:0]   read_fault
);

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  logic read_enable;
  logic read_pending;

  // read_valid and read_row come straight from the top's flops over a long
  // wire, so they see one select and the BIST mux before the macro pins
  assign read_enable = read_valid && !write_priority && !mbist_active;
  assign sram_ce     = read_valid || write_pending;
  assign sram_we     = write_enable;
  assign sram_addr   = read_valid && !write_priority ? read_row : write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending    <= read_enable;
      read_data_valid <= read_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Parity check
  // --------------------------------------------------------------------------

  logic [7:0] word_fault;
  logic [3:0] group_fault;

  always_comb begin
    for (int i = 0; i < 8; i++)
      word_fault[i] = ^data_rd[32*i +: 32] ^ predecode_rd[16+i];

    for (int j = 0; j < 4; j++)
      group_fault[j] = ^predecode_rd[4*j +: 4] ^ predecode_rd[24+j];
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data   <= data_rd;
    read_length <= predecode_rd[15:0];
    for (int i = 0; i < 8; i++)
      read_fault[i] <= word_fault[i] || group_fault[i/2];
  end

endmodule
