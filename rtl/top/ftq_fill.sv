// ============================================================================
// ftq_fill.sv: fill port register, credits and bank broadcast
// ============================================================================

module ftq_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ic_fill_valid,
  input  logic         ic_fill_beat,
  input  logic [7:0]   ic_fill_id,
  input  logic [1:0]   ic_fill_epoch,
  input  logic [255:0] ic_fill_data,
  input  logic         ic_fill_error,
  output logic         ic_fill_credit,

  output logic         beat_valid,
  output logic         beat_half,
  output logic [1:0]   beat_pair,
  output logic [5:0]   beat_row,
  output logic [1:0]   beat_epoch,
  output logic         beat_error,
  input  logic         beat_acts,

  output logic [7:0]   fill_valid,
  output logic [5:0]   fill_row,
  output logic [255:0] fill_data,
  output logic         fill_error,
  output logic         write_buffers_empty
);

  // --------------------------------------------------------------------------
  // Reset pipeline
  // --------------------------------------------------------------------------

  // Flops here take reset one cycle late from a local copy of rst_n, so the
  // reset net stays inside the unit. Flops that leave their reset value in
  // the first cycle after reset, or that see ports, stay on rst_n. The keep
  // stops synthesis from merging the copies after flattening.
  logic local_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ic_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_half  <= ic_fill_beat;
    beat_pair  <= ic_fill_id[7:6];
    beat_row   <= ic_fill_id[5:0];
    beat_epoch <= ic_fill_epoch;
    beat_data  <= ic_fill_data;
    beat_error <= ic_fill_error;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Eight credits are owed after reset. Every captured beat owes one more,
  // and one is paid back in each cycle while any is owed.
  logic [3:0] credits_owed;
  logic [3:0] credits_due;

  assign credits_due = credits_owed + {3'd0, ic_fill_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed   <= 4'd8;
      ic_fill_credit <= 1'b0;
    end else begin
      credits_owed   <= credits_due - {3'd0, credits_due != 4'd0};
      ic_fill_credit <= credits_due != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Bank broadcast
  // --------------------------------------------------------------------------

  // The beat goes to its bank in the cycle of the return match, so the bank
  // writes it no earlier than the cycle after the entry states changed.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_valid[b] = beat_valid && beat_acts && {beat_pair, beat_half} == 3'(b);
    end
  end

  assign fill_row   = beat_row;
  assign fill_data  = beat_data;
  assign fill_error = beat_error;

  // --------------------------------------------------------------------------
  // Write buffer tracking
  // --------------------------------------------------------------------------

  // A beat sits in its bank's buffer for one cycle, or two when a read
  // pushes it back.
  logic [1:0] written_recently;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      written_recently <= 2'b00;
    end else begin
      written_recently <= {written_recently[0], |fill_valid};
    end
  end

  assign write_buffers_empty = !beat_valid && written_recently == 2'b00;

endmodule
