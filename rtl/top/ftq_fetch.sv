// ============================================================================
// ftq_fetch.sv: bank read commands for the entry at the fetch pointer
// ============================================================================

module ftq_fetch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           flush_request,
  input  logic           read_allowed,

  input  logic           head_valid,
  input  logic [3:0]     head_entry,
  input  logic [47:1]    head_start,
  input  logic [4:0]     head_length,
  input  logic           head_taken,
  input  logic [7:0]     head_tag,
  input  logic           head_malformed,
  input  logic           head_lower_used,
  input  logic           head_upper_used,
  input  logic [1:0]     head_lower_state,
  input  logic [1:0]     head_lower_pair,
  input  logic [5:0]     head_lower_row,
  input  logic [1:0]     head_upper_state,
  input  logic [1:0]     head_upper_pair,
  input  logic [5:0]     head_upper_row,

  input  logic [3:0]     result_entry,
  input  logic           result_lower_valid,
  input  logic           result_lower_forward,
  input  logic [1:0]     result_lower_pair,
  input  logic [5:0]     result_lower_row,
  input  logic           result_upper_valid,
  input  logic           result_upper_forward,
  input  logic [1:0]     result_upper_pair,
  input  logic [5:0]     result_upper_row,

  input  logic [7:0]     fill_valid,
  input  logic [5:0]     fill_row,

  output logic           fetch_advance,

  output logic [7:0]     read_valid,
  output logic [7:0][5:0] read_row,

  output logic           cmd_valid,
  output logic [1:0]     cmd_lower_pair,
  output logic [1:0]     cmd_upper_pair,
  output logic [5:0]     cmd_lower_row,
  output logic [5:0]     cmd_upper_row,
  output logic           cmd_lower_used,
  output logic           cmd_upper_used,
  output logic           cmd_first_upper,
  output logic [47:1]    cmd_start,
  output logic [4:0]     cmd_length,
  output logic           cmd_taken,
  output logic [7:0]     cmd_tag,
  output logic           cmd_malformed
);

  // --------------------------------------------------------------------------
  // Flush copy
  // --------------------------------------------------------------------------

  // The redirect is registered here as well as in the queue, so that each
  // unit's flush comes from a flop of its own instead of one across the die.
  // The keep stops synthesis from merging the copies after flattening.
  logic flush;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_request;
    end
  end

  localparam logic [1:0] WINDOW_RESIDENT = 2'd3;

  // --------------------------------------------------------------------------
  // Bank write buffer rule
  // --------------------------------------------------------------------------

  // A beat presented last cycle is written now unless the read presented now
  // pushes it to the next cycle, in which the bank must see no read.
  logic [7:0] fill_last;
  logic [5:0] fill_row_last;
  logic [7:0] bank_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_last <= 8'd0;
    end else begin
      fill_last <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_row_last <= fill_row;
  end

  assign bank_blocked = fill_last & read_valid;

  // --------------------------------------------------------------------------
  // Window readiness
  // --------------------------------------------------------------------------

  // A window of the head entry is read from its stored row, or from the
  // check of this cycle when that check made it resident
  logic       checked_here;
  logic       lower_forward;
  logic       upper_forward;
  logic       lower_stored;
  logic       upper_stored;
  logic [1:0] lower_pair;
  logic [5:0] lower_row;
  logic [1:0] upper_pair;
  logic [5:0] upper_row;
  logic [2:0] lower_bank;
  logic [2:0] upper_bank;
  logic       lower_ok;
  logic       upper_ok;
  logic       issue;

  assign checked_here  = result_entry == head_entry;
  assign lower_forward = checked_here && result_lower_valid && result_lower_forward;
  assign upper_forward = checked_here && result_upper_valid && result_upper_forward;

  // A window's pair is its line's, fixed at enqueue, so a check result for
  // the head entry carries the head's own pair and only the row can differ
  assign lower_pair  = head_lower_pair;
  assign lower_row   = lower_forward ? result_lower_row : head_lower_row;
  assign upper_pair  = head_upper_pair;
  assign upper_row   = upper_forward ? result_upper_row : head_upper_row;
  assign lower_bank  = {lower_pair, 1'b0};
  assign upper_bank  = {upper_pair, 1'b1};

  // The forward flags come last, so each window's readiness is prepared
  // without them and they only choose
  assign lower_stored = head_lower_state == WINDOW_RESIDENT;
  assign upper_stored = head_upper_state == WINDOW_RESIDENT;

  assign lower_ok = !head_lower_used || ((lower_forward || lower_stored) && !bank_blocked[lower_bank]);
  assign upper_ok = !head_upper_used || ((upper_forward || upper_stored) && !bank_blocked[upper_bank]);

  assign issue = head_valid && read_allowed && !flush
              && (head_malformed || (lower_ok && upper_ok));

  assign fetch_advance = issue;

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  // A malformed block reads nothing: its used bits are both clear
  logic [7:0] read_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_next[b] = issue && (b[0] ? head_upper_used && upper_bank == 3'(b)
                                    : head_lower_used && lower_bank == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 8'd0;
      cmd_valid  <= 1'b0;
    end else begin
      read_valid <= read_next;
      cmd_valid  <= issue;
    end
  end

  // Even banks only ever read a lower window and odd banks an upper one
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_row[b] <= b[0] ? upper_row : lower_row;
    end
  end

  // The fields load in every cycle, so the late issue decision drives only
  // the valid bits. The crossbar takes them with cmd_valid.
  always_ff @(posedge clk) begin
    cmd_lower_pair  <= lower_pair;
    cmd_upper_pair  <= upper_pair;
    cmd_lower_row   <= lower_row;
    cmd_upper_row   <= upper_row;
    cmd_lower_used  <= head_lower_used;
    cmd_upper_used  <= head_upper_used;
    cmd_first_upper <= head_start[5];
    cmd_start       <= head_start;
    cmd_length      <= head_length;
    cmd_taken       <= head_taken;
    cmd_tag         <= head_tag;
    cmd_malformed   <= head_malformed;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A check result for the head entry names the head's own pairs
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(checked_here && result_lower_valid) || result_lower_pair == head_lower_pair);
      assert (!(checked_here && result_upper_valid) || result_upper_pair == head_upper_pair);
    end
  end

  // Write buffer rule: no read reaches a bank in the cycle that a pushed-back
  // beat is written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_blocked & read_next) == 8'd0);
    end
  end

  // Read before write: a read presented right after a beat to the same bank
  // and row reads the old half, so it must come from a window that was
  // resident before that beat arrived, never from one the beat completed
  logic [7:0] read_forwarded;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_forwarded[b] <= b[0] ? upper_forward : lower_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(read_valid[b] && fill_last[b] && read_forwarded[b] && read_row[b] == fill_row_last));
      end
    end
  end

endmodule
