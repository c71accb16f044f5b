// ============================================================================
// bank_match.sv: line-address rows and lookup match port
// ============================================================================

module bank_match #(
  parameter int BANK_ROWS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [41:0] lookup_line,
  output logic        lookup_hit,
  output logic [5:0]  lookup_row,

  input  logic        alloc_valid,
  input  logic [5:0]  alloc_row,
  input  logic [41:0] alloc_line,
  input  logic        clear_valid,
  input  logic [5:0]  clear_row,
  input  logic        clear_all
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        lookup_valid_q;
  logic [41:0] lookup_line_q;
  logic        alloc_valid_q;
  logic [5:0]  alloc_row_q;
  logic [41:0] alloc_line_q;
  logic        clear_valid_q;
  logic [5:0]  clear_row_q;
  logic        clear_all_q;
  logic        lookup_clk;
  logic        alloc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      alloc_valid_q  <= 1'b0;
      clear_valid_q  <= 1'b0;
      clear_all_q    <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
      alloc_valid_q  <= alloc_valid;
      clear_valid_q  <= clear_valid;
      clear_all_q    <= clear_all;
    end
  end

  always_ff @(posedge clk)
    clear_row_q <= clear_row;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk)
    lookup_line_q <= lookup_line;

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_row_q  <= alloc_row;
    alloc_line_q <= alloc_line;
  end

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  logic [BANK_ROWS-1:0] row_match;

  for (genvar r = 0; r < BANK_ROWS; r++) begin : g_row
    logic        write;
    logic        clear;
    logic        row_clk;
    logic        valid;
    logic [41:0] line;

    assign write = alloc_valid_q && alloc_row_q == 6'(r);
    assign clear = clear_all_q || (clear_valid_q && clear_row_q == 6'(r));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      line <= alloc_line_q;

    // an allocation wins over a clear of the same row in one broadcast
    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else if (write)
        valid <= 1'b1;
      else if (clear)
        valid <= 1'b0;
    end

    assign row_match[r] = valid && line == lookup_line_q;
  end

  // --------------------------------------------------------------------------
  // Row encoder and output register
  // --------------------------------------------------------------------------

  // An OR encoder is enough because a line is valid in at most one row.
  logic [5:0] match_row;

  always_comb begin
    match_row = '0;
    for (int r = 0; r < BANK_ROWS; r++)
      match_row = match_row | ({6{row_match[r]}} & 6'(r));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_hit <= 1'b0;
    else
      lookup_hit <= lookup_valid_q && |row_match;
  end

  always_ff @(posedge clk)
    lookup_row <= lookup_valid_q ? match_row : 6'd0;

  // One-hot check written out because Yosys does not read $onehot0.
  always_ff @(posedge clk)
    if (rst_n && lookup_valid_q)
      assert ((row_match & (row_match - 1'b1)) == '0);

endmodule
