// ============================================================================
// bank_fill.sv: fill write buffer, predecode and parity
// ============================================================================

module bank_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [5:0]   fill_row,
  input  logic [255:0] fill_data,
  input  logic         fill_error,

  input  logic         read_valid,
  input  logic         mbist_active,

  output logic         write_pending,
  output logic         write_priority,
  output logic         write_enable,
  output logic [5:0]   write_row,
  output logic [255:0] write_data,
  output logic [27:0]  write_predecode
);

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  logic buffer_clk;
  logic buffer_error;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    write_row    <= fill_row;
    write_data   <= fill_data;
    buffer_error <= fill_error;
  end

  // A fresh beat yields to a read in its first cycle. After that it has
  // priority, and the top keeps reads away from the bank in that cycle.
  assign write_enable = write_pending && !mbist_active && (write_priority || !read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending  <= 1'b0;
      write_priority <= 1'b0;
    end else begin
      write_pending  <= fill_valid || (write_pending && !write_enable);
      write_priority <= !fill_valid && write_pending && !write_enable;
    end
  end

  // no beat overruns a waiting one
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(fill_valid && write_pending && !write_enable));

  // --------------------------------------------------------------------------
  // Predecode and parity
  // --------------------------------------------------------------------------

  logic [15:0] length;
  logic [7:0]  data_parity;
  logic [3:0]  length_parity;

  always_comb begin
    for (int k = 0; k < 16; k++)
      length[k] = &write_data[16*k +: 2];

    // fill_error is stored as inverted data parity, so every later read of
    // the half-line reports a fault on each word
    for (int i = 0; i < 8; i++)
      data_parity[i] = ^write_data[32*i +: 32] ^ buffer_error;

    for (int j = 0; j < 4; j++)
      length_parity[j] = ^length[4*j +: 4];
  end

  assign write_predecode = {length_parity, data_parity, length};

endmodule
