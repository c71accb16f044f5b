// ============================================================================
// ftq_rows.sv: row-state table, lookup check and row allocation
// ============================================================================

module ftq_rows #(
  parameter int BANK_ROWS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush_request,
  input  logic             invalidate,
  input  logic             mbist_finish,
  input  logic [1:0]       epoch,

  input  logic [3:0]       check_entry,
  input  logic             check_lower_valid,
  input  logic             check_lower_both,
  input  logic [1:0]       check_lower_pair,
  input  logic [41:0]      check_lower_line,
  input  logic             check_lower_hit,
  input  logic [5:0]       check_lower_hit_row,
  input  logic             check_lower_bypass,
  input  logic [5:0]       check_lower_bypass_row,
  input  logic             check_lower_bypass_killed,
  input  logic             check_upper_valid,
  input  logic [1:0]       check_upper_pair,
  input  logic [41:0]      check_upper_line,
  input  logic             check_upper_hit,
  input  logic [5:0]       check_upper_hit_row,
  input  logic             check_upper_bypass,
  input  logic [5:0]       check_upper_bypass_row,
  input  logic             check_upper_bypass_killed,
  input  logic             request_space,

  output logic [3:0]       result_entry,
  output logic             result_lower_valid,
  output logic [1:0]       result_lower_state,
  output logic [1:0]       result_lower_pair,
  output logic [5:0]       result_lower_row,
  output logic             result_lower_forward,
  output logic             result_upper_valid,
  output logic [1:0]       result_upper_state,
  output logic [1:0]       result_upper_pair,
  output logic [5:0]       result_upper_row,
  output logic             result_upper_forward,

  output logic             request_lower_valid,
  output logic [41:0]      request_lower_line,
  output logic [7:0]       request_lower_id,
  output logic             request_upper_valid,
  output logic [41:0]      request_upper_line,
  output logic [7:0]       request_upper_id,
  input  logic             sent_valid,
  input  logic [7:0]       sent_id,

  output logic [3:0]       alloc_valid,
  output logic [3:0][5:0]  alloc_row,
  output logic [3:0][41:0] alloc_line,
  output logic [3:0]       clear_valid,
  output logic [3:0][5:0]  clear_row,
  output logic             clear_all,
  output logic [1:0]       record_valid,
  output logic [1:0][1:0]  record_pair,
  output logic [1:0][5:0]  record_row,
  output logic [1:0][41:0] record_line,
  output logic [1:0]       record_clear,
  output logic [1:0][5:0]  record_clear_row,

  input  logic             beat_valid,
  input  logic             beat_half,
  input  logic [1:0]       beat_pair,
  input  logic [5:0]       beat_row,
  input  logic [1:0]       beat_epoch,
  input  logic             beat_error,
  output logic             beat_acts,

  input  logic             fault_valid,
  input  logic [1:0]       fault_pair,
  input  logic [5:0]       fault_row,

  output logic             rows_quiet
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

  // A row in flight is queued (request not yet in the ic_req_ register),
  // sent, or sent with its lower half written. An in-flight row always
  // carries the current epoch, because a flush turns every one of them stale
  // or free, so the beat's epoch is compared with the current one.
  //
  // Bit 2 marks a row in flight and bit 1 a row that a beat may still reach,
  // so a flush clears bit 2, keeps bit 1 and keeps bit 0 only for a clean
  // resident row. This keeps the update of the 256 rows small.
  //
  //   free 000   resident 001   stale 010   queued 100   sent 110   lower 111
  localparam logic [2:0] ROW_QUEUED   = 3'b100;

  localparam logic [1:0] WINDOW_PENDING  = 2'd0;
  localparam logic [1:0] WINDOW_WAIT     = 2'd2;
  localparam logic [1:0] WINDOW_RESIDENT = 2'd3;

  // Allocation records of the four cycles a lookup spends unseen by the
  // bank match, youngest (presented to the banks now) first
  localparam int RECORD_AGES = 4;

  // The allocation hand scans eight rows of its pair per cycle
  localparam int GROUPS = (BANK_ROWS + 7) / 8;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // One-hot row of a {pair, row} id
  function automatic logic [3:0][63:0] decode_id(input logic       valid,
                                                 input logic [1:0] pair,
                                                 input logic [5:0] row);
    logic [3:0]      pair_hot;
    logic [7:0]      high_hot;
    logic [7:0]      low_hot;
    logic [3:0][63:0] decoded;
    for (int i = 0; i < 4; i++) begin
      pair_hot[i] = valid && pair == 2'(i);
    end
    for (int i = 0; i < 8; i++) begin
      high_hot[i] = row[5:3] == 3'(i);
      low_hot[i]  = row[2:0] == 3'(i);
    end
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 64; r++) begin
        decoded[p][r] = pair_hot[p] && high_hot[r / 8] && low_hot[r % 8];
      end
    end
    return decoded;
  endfunction

  function automatic logic [63:0] decode_row(input logic valid, input logic [5:0] row);
    logic [63:0] decoded;
    for (int r = 0; r < 64; r++) begin
      decoded[r] = valid && row == 6'(r);
    end
    return decoded;
  endfunction

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  logic [3:0][BANK_ROWS-1:0][2:0] row_state;
  logic [3:0][BANK_ROWS-1:0]      row_reference;
  logic [3:0][BANK_ROWS-1:0]      row_error;

  logic [3:0][BANK_ROWS-1:0][2:0] row_state_next;
  logic [3:0][BANK_ROWS-1:0]      row_reference_next;
  logic [3:0][BANK_ROWS-1:0]      row_error_next;

  // --------------------------------------------------------------------------
  // Beat check
  // --------------------------------------------------------------------------

  // Rows are read through one-hot AND-OR trees, which are shallower than
  // multiplexers of the same size
  logic [3:0][63:0]  beat_hot;
  logic [2:0][255:0] state_bits;
  logic [2:0]        beat_state;
  logic              beat_frees;

  always_comb begin
    state_bits = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        for (int b = 0; b < 3; b++) begin
          state_bits[b][64 * p + r] = row_state[p][r][b];
        end
      end
    end
    beat_hot = decode_id(beat_valid, beat_pair, beat_row);
    for (int b = 0; b < 3; b++) begin
      beat_state[b] = |(beat_hot & state_bits[b]);
    end
  end

  // a lower beat needs a sent row, an upper beat a row with its lower half
  assign beat_acts  = beat_epoch == epoch
                   && (beat_half ? beat_state[2] && beat_state[0] : beat_state == 3'b110);
  assign beat_frees = beat_half && !beat_state[2] && beat_state[1];

  // --------------------------------------------------------------------------
  // Allocation hand
  // --------------------------------------------------------------------------

  // Each pair holds one candidate row, found by a hand that looks at up to
  // eight rows per cycle while the pair has none. A free or resident row
  // without its reference bit is taken; the rows passed over lose their
  // reference bit, so a referenced row gets one more round. The hand is a
  // group and an offset within it, and it resumes after the row it took, so
  // every row of the pair comes round in turn.
  logic [3:0]              candidate_valid;
  logic [3:0]              candidate_referenced;
  logic [3:0]              candidate_ready;
  logic [3:0][5:0]         candidate_row;
  logic [3:0][2:0]         hand;
  logic [3:0][2:0]         hand_offset;
  logic [3:0]              pair_allocates;
  logic [3:0]              hand_moves;
  logic [3:0]              hand_found;
  logic [3:0][2:0]         hand_pick;
  logic [3:0][63:0]        hand_clears;

  // A hit on the held row gives it its second chance, so it is dropped
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate_referenced[p] = candidate_valid[p] && row_reference[p][candidate_row[p]];
      candidate_ready[p]      = candidate_valid[p] && !candidate_referenced[p];
    end
  end

  // Free and resident rows are usable, and taken when unreferenced
  always_comb begin
    logic [2:1] state;
    logic [7:0] usable;
    logic [7:0] choice;
    logic [7:0] below_pick;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        state = 2'b00;
        if (8 * int'(hand[p]) + i < BANK_ROWS) begin
          state     = row_state[p][8 * int'(hand[p]) + i][2:1];
          usable[i] = !state[2] && !state[1] && 3'(i) >= hand_offset[p];
          choice[i] = usable[i] && !row_reference[p][8 * int'(hand[p]) + i];
        end else begin
          usable[i] = 1'b0;
          choice[i] = 1'b0;
        end
      end

      hand_found[p] = |choice;
      hand_pick[p]  = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (choice[i]) begin
          hand_pick[p] = 3'(i);
        end
      end
      for (int i = 0; i < 8; i++) begin
        below_pick[i] = !hand_found[p] || 3'(i) < hand_pick[p];
      end

      // the hand stops on a held candidate and moves again once it is used
      hand_moves[p]  = !candidate_ready[p] || pair_allocates[p];
      hand_clears[p] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (hand[p] == 3'(g)) begin
          hand_clears[p][8 * g +: 8] = {8{hand_moves[p]}} & usable & below_pick;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 4'd0;
      hand            <= '0;
      hand_offset     <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (hand_moves[p]) begin
          candidate_valid[p] <= hand_found[p];
        end

        // stay in the group after a pick, else go on to the next group
        if (hand_moves[p] && hand_found[p] && hand_pick[p] != 3'd7) begin
          hand_offset[p] <= hand_pick[p] + 3'd1;
        end else if (hand_moves[p]) begin
          hand_offset[p] <= 3'd0;
          hand[p]        <= (int'(hand[p]) == GROUPS - 1) ? 3'd0 : hand[p] + 3'd1;
        end
      end
    end
  end

  // no reset, so that rst_n stays out of the row enables
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (hand_moves[p]) begin
        candidate_row[p] <= {hand[p], hand_pick[p]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup check
  // --------------------------------------------------------------------------

  logic [RECORD_AGES-1:0][1:0]      age_valid;
  logic [RECORD_AGES-1:0][1:0][1:0] age_pair;
  logic [RECORD_AGES-1:0][1:0][5:0] age_row;
  logic [RECORD_AGES-1:0][1:0]      age_clear;
  logic [RECORD_AGES-1:0][1:0][5:0] age_clear_row;
  logic [1:0][41:0]                 age_line;

  logic [1:0]       look_valid;
  logic [1:0][1:0]  look_pair;
  logic [1:0]       look_hit;
  logic [1:0][5:0]  look_hit_row;
  logic [1:0]       look_bypass;
  logic [1:0][5:0]  look_bypass_row;
  logic [1:0]       look_bypass_killed;
  logic [1:0][41:0] look_line;

  assign look_valid         = {check_upper_valid, check_lower_valid};
  assign look_pair          = {check_upper_pair, check_lower_pair};
  assign look_hit           = {check_upper_hit, check_lower_hit};
  assign look_hit_row       = {check_upper_hit_row, check_lower_hit_row};
  assign look_bypass        = {check_upper_bypass, check_lower_bypass};
  assign look_bypass_row    = {check_upper_bypass_row, check_lower_bypass_row};
  assign look_bypass_killed = {check_upper_bypass_killed, check_lower_bypass_killed};
  assign look_line          = {check_upper_line, check_lower_line};

  logic [1:0]            touched;
  logic [1:0][3:0][63:0] found_hot;
  logic [1:0]            found;
  logic [1:0][5:0]       found_row;
  logic [1:0]            found_flight_bit;
  logic [1:0]            found_data_bit;
  logic [1:0]            found_resident;
  logic [1:0]            found_in_flight;
  logic [1:0]            found_lower_filled;
  logic [1:0]            found_beat;
  logic [1:0]            found_stale_or_free;
  logic [1:0]            miss;
  logic [1:0]            alloc_go;
  logic [1:0][5:0]       alloc_go_row;
  logic [1:0]            clear_go;
  logic [1:0]            reference_go;

  // A bank hit on a row that was allocated or cleared after the bank matched
  // is stale. A line allocated meanwhile was seen by prefetch's own bypass
  // and overrides the bank result.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      touched[l] = 1'b0;
      for (int a = 0; a < RECORD_AGES; a++) begin
        for (int j = 0; j < 2; j++) begin
          touched[l] = touched[l]
                    || (age_valid[a][j] && age_pair[a][j] == look_pair[l]
                        && (age_row[a][j] == look_hit_row[l]
                            || (age_clear[a][j] && age_clear_row[a][j] == look_hit_row[l])));
        end
      end

      found[l]               = look_bypass[l] ? !look_bypass_killed[l] : look_hit[l] && !touched[l];
      found_row[l]           = look_bypass[l] ? look_bypass_row[l] : look_hit_row[l];
      found_hot[l]           = decode_id(1'b1, look_pair[l], found_row[l]);
      found_flight_bit[l]    = |(found_hot[l] & state_bits[2]);
      found_data_bit[l]      = |(found_hot[l] & state_bits[0]);
      found_resident[l]      = found[l] && !found_flight_bit[l] && found_data_bit[l];
      found_in_flight[l]     = found[l] && found_flight_bit[l];
      found_lower_filled[l]  = found_flight_bit[l] && found_data_bit[l];
      found_beat[l]          = beat_acts && beat_pair == look_pair[l] && beat_row == found_row[l];
      found_stale_or_free[l] = found[l] && !found_flight_bit[l] && !found_data_bit[l];
      miss[l]                = look_valid[l] && !flush && !found_resident[l] && !found_in_flight[l];
      reference_go[l]        = look_valid[l] && !flush && (found_resident[l] || found_in_flight[l]);
    end
  end

  // One row per pair per cycle, the lower lookup first
  always_comb begin
    alloc_go[0] = miss[0] && candidate_ready[look_pair[0]] && request_space;
    alloc_go[1] = miss[1] && candidate_ready[look_pair[1]] && request_space
               && !(alloc_go[0] && look_pair[0] == look_pair[1]);
    for (int l = 0; l < 2; l++) begin
      alloc_go_row[l] = candidate_row[look_pair[l]];
      clear_go[l]     = alloc_go[l] && found_stale_or_free[l] && found_row[l] != alloc_go_row[l];
    end
    for (int p = 0; p < 4; p++) begin
      pair_allocates[p] = (alloc_go[0] && look_pair[0] == 2'(p)) || (alloc_go[1] && look_pair[1] == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Window results
  // --------------------------------------------------------------------------

  // Forward marks a window that fetch may read in this cycle. A half written
  // by the beat of this very cycle is resident but not forwarded, because
  // the bank writes that beat only in the next cycle.
  function automatic logic [10:0] window_result(input logic       allocated,
                                                input logic [5:0] allocated_row,
                                                input logic       resident,
                                                input logic       in_flight,
                                                input logic       lower_filled,
                                                input logic       beat_on_row,
                                                input logic       beat_upper,
                                                input logic       half,
                                                input logic [1:0] pair,
                                                input logic [5:0] row);
    logic [1:0] state;
    logic       forward;
    logic [5:0] result_row;
    state      = WINDOW_PENDING;
    forward    = 1'b0;
    result_row = row;
    if (allocated) begin
      state      = WINDOW_WAIT;
      result_row = allocated_row;
    end else if (resident || (in_flight && !half && lower_filled)) begin
      state   = WINDOW_RESIDENT;
      forward = 1'b1;
    end else if (in_flight && beat_on_row && beat_upper == half) begin
      state = WINDOW_RESIDENT;
    end else if (in_flight) begin
      state = WINDOW_WAIT;
    end
    return {forward, state, pair, result_row};
  endfunction

  logic upper_source;

  // The upper window is answered by the lower lookup when both halves lie in
  // one line
  assign upper_source = !check_upper_valid;

  always_comb begin
    logic [10:0] lower_result;
    logic [10:0] upper_result;
    lower_result = window_result(alloc_go[0], alloc_go_row[0], found_resident[0], found_in_flight[0],
                                 found_lower_filled[0], found_beat[0], beat_half, 1'b0, look_pair[0], found_row[0]);
    if (upper_source) begin
      upper_result = window_result(alloc_go[0], alloc_go_row[0], found_resident[0], found_in_flight[0],
                                   found_lower_filled[0], found_beat[0], beat_half, 1'b1, look_pair[0], found_row[0]);
    end else begin
      upper_result = window_result(alloc_go[1], alloc_go_row[1], found_resident[1], found_in_flight[1],
                                   found_lower_filled[1], found_beat[1], beat_half, 1'b1, look_pair[1], found_row[1]);
    end
    result_lower_forward = lower_result[10];
    result_lower_state   = lower_result[9:8];
    result_lower_pair    = lower_result[7:6];
    result_lower_row     = lower_result[5:0];
    result_upper_forward = upper_result[10];
    result_upper_state   = upper_result[9:8];
    result_upper_pair    = upper_result[7:6];
    result_upper_row     = upper_result[5:0];
  end

  assign result_entry       = check_entry;
  assign result_lower_valid = check_lower_valid && !flush;
  assign result_upper_valid = (check_upper_valid || (check_lower_valid && check_lower_both)) && !flush;

  // --------------------------------------------------------------------------
  // Line requests
  // --------------------------------------------------------------------------

  assign request_lower_valid = alloc_go[0];
  assign request_lower_line  = check_lower_line;
  assign request_lower_id    = {check_lower_pair, alloc_go_row[0]};
  assign request_upper_valid = alloc_go[1];
  assign request_upper_line  = check_upper_line;
  assign request_upper_id    = {check_upper_pair, alloc_go_row[1]};

  // --------------------------------------------------------------------------
  // Allocation records and broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      age_valid <= '0;
    end else begin
      age_valid <= {age_valid[RECORD_AGES-2:0], alloc_go};
    end
  end

  always_ff @(posedge clk) begin
    age_pair      <= {age_pair[RECORD_AGES-2:0], look_pair};
    age_row       <= {age_row[RECORD_AGES-2:0], alloc_go_row};
    age_clear     <= {age_clear[RECORD_AGES-2:0], clear_go};
    age_clear_row <= {age_clear_row[RECORD_AGES-2:0], found_row};
    age_line      <= look_line;
  end

  assign record_valid     = age_valid[0];
  assign record_pair      = age_pair[0];
  assign record_row       = age_row[0];
  assign record_line      = age_line;
  assign record_clear     = age_clear[0];
  assign record_clear_row = age_clear_row[0];

  // The records travel as two buses and are sorted to the pairs after the
  // register, next to the banks
  always_comb begin
    logic lower_here;
    logic upper_here;
    for (int p = 0; p < 4; p++) begin
      lower_here     = age_valid[0][0] && age_pair[0][0] == 2'(p);
      upper_here     = age_valid[0][1] && age_pair[0][1] == 2'(p);
      alloc_valid[p] = lower_here || upper_here;
      alloc_row[p]   = upper_here ? age_row[0][1] : age_row[0][0];
      alloc_line[p]  = upper_here ? age_line[1] : age_line[0];
      clear_valid[p] = (lower_here && age_clear[0][0]) || (upper_here && age_clear[0][1]);
      clear_row[p]   = upper_here ? age_clear_row[0][1] : age_clear_row[0][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clear_all <= 1'b0;
    end else begin
      clear_all <= invalidate || mbist_finish;
    end
  end

  // --------------------------------------------------------------------------
  // Row updates
  // --------------------------------------------------------------------------

  logic [3:0][63:0] sent_hot;
  logic [3:0][63:0] fault_hot;
  logic [3:0][63:0] lower_hot;
  logic [3:0][63:0] upper_hot;
  logic [3:0][63:0] alloc_hot;

  always_comb begin
    sent_hot  = decode_id(sent_valid, sent_id[7:6], sent_id[5:0]);
    fault_hot = decode_id(fault_valid, fault_pair, fault_row);
    lower_hot = found_hot[0] & {256{reference_go[0]}};
    upper_hot = found_hot[1] & {256{reference_go[1]}};
    for (int p = 0; p < 4; p++) begin
      alloc_hot[p] = decode_row(pair_allocates[p], candidate_row[p]);
    end
  end

  // Order within a cycle: the request leaving for the cache, then the beat,
  // then the flush acting on the result. A beat acts only on the state that
  // beat_acts read, and a sent id always names a queued row, so each event
  // sets or clears bits without looking at the row again. A check never
  // allocates in a flush or MBIST finish cycle.
  logic beat_lower_sets;
  logic beat_upper_sets;

  assign beat_lower_sets = beat_acts && !beat_half;
  assign beat_upper_sets = beat_acts && beat_half;

  always_comb begin
    logic       to_lower;
    logic       to_resident;
    logic       to_free;
    logic [2:0] state;
    logic [2:0] kept;
    logic       error;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        to_lower    = beat_hot[p][r] && beat_lower_sets;
        to_resident = beat_hot[p][r] && beat_upper_sets;
        to_free     = beat_hot[p][r] && beat_frees;

        state[2] = row_state[p][r][2] && !to_resident;
        state[1] = (row_state[p][r][1] && !to_resident && !to_free) || sent_hot[p][r];
        state[0] = row_state[p][r][0] || to_lower;
        error    = row_error[p][r] || fault_hot[p][r] || ((to_lower || to_resident) && beat_error);

        kept[2] = state[2] && !flush && !mbist_finish;
        kept[1] = state[1] && !mbist_finish;
        kept[0] = state[0] && !mbist_finish && !(flush && (state[1] || invalidate || error));

        row_state_next[p][r]     = alloc_hot[p][r] ? ROW_QUEUED : kept;
        row_error_next[p][r]     = !alloc_hot[p][r] && error;
        row_reference_next[p][r] = alloc_hot[p][r] || lower_hot[p][r] || upper_hot[p][r]
                                || (row_reference[p][r] && !hand_clears[p][r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      row_state     <= '0;
      row_error     <= '0;
      row_reference <= '0;
    end else begin
      row_state     <= row_state_next;
      row_error     <= row_error_next;
      row_reference <= row_reference_next;
    end
  end

  // --------------------------------------------------------------------------
  // Drain status
  // --------------------------------------------------------------------------

  logic busy_rows;

  always_comb begin
    busy_rows = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        busy_rows = busy_rows || row_state[p][r][2] || row_state[p][r][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rows_quiet <= 1'b1;
    end else begin
      rows_quiet <= !busy_rows;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(age_valid[0][0] && age_valid[0][1] && age_pair[0][0] == age_pair[0][1]));
    end
  end

endmodule
