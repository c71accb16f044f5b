// ============================================================================
// ftq_fill.sv: fill port register, credits and bank broadcast
// ============================================================================

module ftq_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_early,

  input  logic         ic_fill_valid,
  input  logic         ic_fill_beat,
  input  logic [7:0]   ic_fill_id,
  input  logic [1:0]   ic_fill_epoch,
  input  logic [255:0] ic_fill_data,
  input  logic         ic_fill_error,
  output logic         ic_fill_credit,

  output logic         beat_half,
  output logic         beat_half_rows,
  output logic [1:0]   beat_pair,
  output logic [5:0]   beat_row,
  output logic [3:0][7:0] beat_group_hot,
  output logic [3:0][7:0] beat_offset_hot,
  input  logic [1:0]   epoch_next,
  output logic         beat_epoch_acts,
  output logic         beat_epoch_rows,
  output logic         beat_error,
  input  logic [3:0]   beat_pair_acts,

  output logic [7:0]   fill_valid,
  output logic [5:0]   fill_row,
  output logic [255:0] fill_data,
  output logic         fill_error,
  output logic         write_buffers_empty
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;

  // The cache holds no credit until the first credit pulse, in the first
  // cycle after reset, so no beat comes before the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ic_fill_valid;
    end
  end

  // A beat acts only in the current epoch, so its epoch is compared before
  // the register with the epoch that the cycle after will have. One copy of
  // the result goes to the fill valids and one to the rows, which also take
  // a copy of the half of their own. The keep stops synthesis from merging
  // the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    beat_epoch_acts <= ic_fill_epoch == epoch_next;
    beat_epoch_rows <= ic_fill_epoch == epoch_next;
    beat_half_rows  <= ic_fill_beat;
  end

  // The banks take the row and the error flag from copies of their own,
  // which keep the long broadcast off the row table's logic. The keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    fill_row   <= ic_fill_id[5:0];
    fill_error <= ic_fill_error;
  end

  // The row is also registered decoded, as a group of eight rows and an
  // offset within it, in a copy for each pair, so that each row of the row
  // table finds its beat with one gate and each flop drives one pair. The
  // keep stops synthesis from merging the offset copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_group_hot <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 8; k++) begin
          beat_group_hot[p][k] <= ic_fill_valid && ic_fill_id[7:6] == 2'(p) && ic_fill_id[5:3] == 3'(k);
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        beat_offset_hot[p][k] <= ic_fill_id[2:0] == 3'(k);
      end
    end
  end

  // The keep stops synthesis from merging the row with the banks' copy
  (* keep *)
  always_ff @(posedge clk) begin
    beat_half  <= ic_fill_beat;
    beat_pair  <= ic_fill_id[7:6];
    beat_row   <= ic_fill_id[5:0];
    beat_data  <= ic_fill_data;
    beat_error <= ic_fill_error;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Eight credits are owed after reset. The first is paid in the cycle in
  // which the unit leaves reset, so the count starts at seven. Every
  // captured beat owes one more, and one is paid back in each cycle while
  // any is owed.
  logic [3:0] credits_owed;

  // A beat captured now owes one more and pays one back, so it leaves the
  // count as it is. The late beat valid only chooses between the two cases.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd7;
    end else if (!ic_fill_valid) begin
      credits_owed <= credits_owed - {3'd0, credits_owed != 4'd0};
    end
  end

  // The credit takes the reset one stage ahead of the unit's own, so that it
  // is low in exactly the cycles in which the unit is in reset. It is
  // loaded high in the last of them, which pays the first credit in the
  // first cycle out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      ic_fill_credit <= 1'b0;
    end else begin
      ic_fill_credit <= !rst_n || ic_fill_valid || credits_owed != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Bank broadcast
  // --------------------------------------------------------------------------

  // The beat goes to its bank in the cycle of the return match, so the bank
  // writes it no earlier than the cycle after the entry states changed. The
  // row table tells for each pair whether the beat acts, which holds only
  // for the beat's own pair.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_valid[b] = beat_pair_acts[b / 2] && beat_half == b[0];
    end
  end

  assign fill_data  = beat_data;

  // --------------------------------------------------------------------------
  // Write buffer tracking
  // --------------------------------------------------------------------------

  // A beat sits in its bank's buffer for one cycle, or two when a read
  // pushes it back.
  logic [1:0] written_recently;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_recently <= 2'b00;
    end else begin
      written_recently <= {written_recently[0], |fill_valid};
    end
  end

  assign write_buffers_empty = !beat_valid && written_recently == 2'b00;

endmodule
