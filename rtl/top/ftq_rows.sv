// ============================================================================
// ftq_rows.sv: row-state table, lookup check and row allocation
// ============================================================================

module ftq_rows #(
  parameter int BANK_ROWS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush_request,
  input  logic             invalidate_request,
  input  logic             mbist_finish,

  input  logic [3:0]       check_entry,
  input  logic             check_in_depth,
  input  logic             check_lower_valid,
  input  logic             check_lower_both,
  input  logic [1:0]       check_lower_pair,
  input  logic [3:0]       check_lower_pair_hot,
  input  logic [41:0]      check_lower_line,
  input  logic             check_lower_hit,
  input  logic [5:0]       check_lower_hit_row,
  input  logic             check_lower_bypass,
  input  logic [5:0]       check_lower_bypass_row,
  input  logic             check_lower_bypass_killed,
  input  logic             check_lower_seen,
  input  logic [3:0][7:0]  check_lower_read_group,
  input  logic [7:0]       check_lower_read_offset,
  input  logic             check_upper_valid,
  input  logic [1:0]       check_upper_pair,
  input  logic [3:0]       check_upper_pair_hot,
  input  logic [41:0]      check_upper_line,
  input  logic             check_upper_hit,
  input  logic [5:0]       check_upper_hit_row,
  input  logic             check_upper_bypass,
  input  logic [5:0]       check_upper_bypass_row,
  input  logic             check_upper_bypass_killed,
  input  logic             check_upper_seen,
  input  logic [3:0][7:0]  check_upper_read_group,
  input  logic [7:0]       check_upper_read_offset,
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

  input  logic             beat_half,
  input  logic             beat_half_rows,
  input  logic [1:0]       beat_pair,
  input  logic [5:0]       beat_row,
  input  logic [3:0][7:0]  beat_group_hot,
  input  logic [3:0][7:0]  beat_offset_hot,
  input  logic             beat_epoch_acts,
  input  logic             beat_epoch_rows,
  input  logic             beat_error,
  output logic             beat_acts,
  output logic [3:0]       beat_pair_acts,

  input  logic             fault_valid,
  input  logic [1:0]       fault_pair,
  input  logic [5:0]       fault_row,

  output logic             rows_quiet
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

  // The invalidate that comes with the redirect is sampled here as well, as
  // it reaches every row
  logic invalidate_sampled;
  logic invalidate;

  always_ff @(posedge clk) begin
    invalidate_sampled <= invalidate_request;
  end

  assign invalidate = flush && invalidate_sampled;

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

  // One-hot row of a one-hot pair and a row
  function automatic logic [3:0][63:0] decode_hot(input logic [3:0] pair_hot,
                                                  input logic [5:0] row);
    logic [7:0]       high_hot;
    logic [7:0]       low_hot;
    logic [3:0][63:0] decoded;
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

  // One-hot row of a {pair, row} id
  function automatic logic [3:0][63:0] decode_id(input logic       valid,
                                                 input logic [1:0] pair,
                                                 input logic [5:0] row);
    logic [3:0] pair_hot;
    for (int i = 0; i < 4; i++) begin
      pair_hot[i] = valid && pair == 2'(i);
    end
    return decode_hot(pair_hot, row);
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
  // multiplexers of the same size. The beat's row comes decoded from the
  // fill port register, eight group and eight offset bits for each pair.
  logic [3:0][63:0]  beat_hot;
  logic [2:0][255:0] state_bits;

  always_comb begin
    state_bits = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        for (int b = 0; b < 3; b++) begin
          state_bits[b][64 * p + r] = row_state[p][r][b];
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 64; r++) begin
        beat_hot[p][r] = beat_group_hot[p][r / 8] && beat_offset_hot[p][r % 8];
      end
    end
  end

  // Each row tells whether a lower beat would act on it, which needs a sent
  // row, and whether an upper beat would, which needs a row with its lower
  // half. The beat's row is then picked out in each pair, so that the fill
  // valid of a bank needs only its own pair's 64 rows, and the beat's half
  // chooses between the two only at the end.
  logic [3:0][63:0] lower_beat_acts;
  logic [3:0][63:0] upper_beat_acts;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 64; r++) begin
        if (r < BANK_ROWS) begin
          lower_beat_acts[p][r] = row_state[p][r] == 3'b110;
          upper_beat_acts[p][r] = row_state[p][r][2] && row_state[p][r][0];
        end else begin
          lower_beat_acts[p][r] = 1'b0;
          upper_beat_acts[p][r] = 1'b0;
        end
      end
    end
  end


  always_comb begin
    logic lower_acts;
    logic upper_acts;
    for (int p = 0; p < 4; p++) begin
      lower_acts        = |(beat_hot[p] & lower_beat_acts[p]);
      upper_acts        = |(beat_hot[p] & upper_beat_acts[p]);
      beat_pair_acts[p] = beat_epoch_acts && (beat_half ? upper_acts : lower_acts);
    end
  end

  assign beat_acts = |beat_pair_acts;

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
  logic [3:0][7:0]         candidate_group_hot;
  logic [3:0][7:0]         candidate_offset_hot;
  logic [3:0][63:0]        candidate_hot;
  logic [3:0][7:0]         hand_group_hot;
  logic [3:0][7:0]         hand_pick_hot;
  logic [3:0][2:0]         hand;
  logic [3:0][2:0]         hand_offset;
  logic [3:0]              pair_allocates;
  logic [3:0]              hand_moves;
  logic [3:0]              hand_found;
  logic [3:0][2:0]         hand_pick;
  logic [3:0][63:0]        hand_clears;

  // The candidate row is also held decoded, as a group and an offset, so
  // that it selects its row with one gate per row. A hit on the held row
  // gives it its second chance, so it is dropped. Its reference bit is
  // followed in a flag of its own: a row is picked without its reference
  // bit, and while it is held only a lookup hit sets the bit.
  logic [3:0] candidate_hit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 64; r++) begin
        candidate_hot[p][r] = candidate_group_hot[p][r / 8] && candidate_offset_hot[p][r % 8];
      end
      candidate_referenced[p] = candidate_valid[p] && candidate_hit[p];
      candidate_ready[p]      = candidate_valid[p] && !candidate_referenced[p];
    end
  end

  // Free and resident rows are usable, and taken when unreferenced. The hand
  // is also held one-hot, as its group and a mask of the offsets at or above
  // its own, so that it reads its eight rows and finds its pick with AND-OR
  // trees and prefix ORs instead of multiplexers and compares.
  logic [3:0][7:0] hand_group_mask;
  logic [3:0][7:0] hand_offset_mask;
  logic [3:0][7:0] hand_seen;

  always_comb begin
    logic [7:0] state_busy;
    logic [7:0] referenced;
    logic [7:0] usable;
    logic [7:0] choice;
    logic       seen;
    for (int p = 0; p < 4; p++) begin
      state_busy = '0;
      referenced = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 8; i++) begin
          if (8 * g + i < BANK_ROWS) begin
            state_busy[i] = state_busy[i] || (hand_group_mask[p][g] && (row_state[p][8 * g + i][2] || row_state[p][8 * g + i][1]));
            referenced[i] = referenced[i] || (hand_group_mask[p][g] && row_reference[p][8 * g + i]);
          end else begin
            state_busy[i] = state_busy[i] || hand_group_mask[p][g];
          end
        end
      end
      usable = ~state_busy & hand_offset_mask[p];
      choice = usable & ~referenced;

      // the pick is the lowest choice, and the rows below it are passed over
      seen = 1'b0;
      for (int i = 0; i < 8; i++) begin
        hand_pick_hot[p][i] = choice[i] && !seen;
        seen                = seen || choice[i];
        hand_seen[p][i]     = seen;
      end
      hand_found[p] = seen;
      hand_pick[p]  = 3'd0;
      for (int i = 0; i < 8; i++) begin
        hand_pick[p] = hand_pick[p] | ({3{hand_pick_hot[p][i]}} & 3'(i));
      end
      hand_group_hot[p] = hand_group_mask[p];

      // the hand stops on a held candidate and moves again once it is used
      hand_moves[p] = !candidate_ready[p] || pair_allocates[p];
      for (int g = 0; g < 8; g++) begin
        for (int i = 0; i < 8; i++) begin
          hand_clears[p][8 * g + i] = hand_group_mask[p][g] && hand_moves[p] && usable[i] && !hand_seen[p][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid  <= 4'd0;
      hand             <= '0;
      hand_offset      <= '0;
      hand_group_mask  <= {4{8'd1}};
      hand_offset_mask <= {4{8'hff}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (hand_moves[p]) begin
          candidate_valid[p] <= hand_found[p];
        end

        // stay in the group after a pick, else go on to the next group
        if (hand_moves[p] && hand_found[p] && !hand_pick_hot[p][7]) begin
          hand_offset[p]      <= hand_pick[p] + 3'd1;
          hand_offset_mask[p] <= {hand_seen[p][6:0], 1'b0};
        end else if (hand_moves[p]) begin
          hand_offset[p]      <= 3'd0;
          hand_offset_mask[p] <= 8'hff;
          hand[p]             <= (int'(hand[p]) == GROUPS - 1) ? 3'd0 : hand[p] + 3'd1;
          hand_group_mask[p]  <= hand_group_mask[p][GROUPS-1] ? 8'd1 : 8'(hand_group_mask[p] << 1);
        end
      end
    end
  end

  // no reset, so that rst_n stays out of the row enables
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (hand_moves[p]) begin
        candidate_row[p]        <= {hand[p], hand_pick[p]};
        candidate_group_hot[p]  <= hand_group_hot[p];
        candidate_offset_hot[p] <= hand_pick_hot[p];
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
  logic [1:0][3:0]  look_pair_hot;
  logic [1:0]       look_hit;
  logic [1:0][5:0]  look_hit_row;
  logic [1:0]       look_bypass;
  logic [1:0][5:0]  look_bypass_row;
  logic [1:0]       look_bypass_killed;
  logic [1:0]       look_seen;
  logic [1:0][3:0][7:0] look_read_group;
  logic [1:0][7:0]  look_read_offset;
  logic [1:0][41:0] look_line;

  assign look_valid         = {check_upper_valid, check_lower_valid};
  assign look_pair          = {check_upper_pair, check_lower_pair};
  assign look_pair_hot      = {check_upper_pair_hot, check_lower_pair_hot};
  assign look_hit           = {check_upper_hit, check_lower_hit};
  assign look_hit_row       = {check_upper_hit_row, check_lower_hit_row};
  assign look_bypass        = {check_upper_bypass, check_lower_bypass};
  assign look_bypass_row    = {check_upper_bypass_row, check_lower_bypass_row};
  assign look_bypass_killed = {check_upper_bypass_killed, check_lower_bypass_killed};
  assign look_seen          = {check_upper_seen, check_lower_seen};
  assign look_read_group    = {check_upper_read_group, check_lower_read_group};
  assign look_read_offset   = {check_upper_read_offset, check_lower_read_offset};
  assign look_line          = {check_upper_line, check_lower_line};

  logic [1:0]            touched;
  logic [1:0][3:0][63:0] found_hot;
  logic [1:0][3:0][63:0] read_hot;
  logic [1:0]            read_flight_bit;
  logic [1:0]            read_data_bit;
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
  //
  // The row's state is read from registers alone: prefetch gives the row of
  // the bypass it held before this cycle, or else the bank's row. A line seen
  // in this cycle's records was allocated in the last cycle, so its row is
  // queued, in flight with no half written.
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
      found_hot[l]           = decode_hot(look_pair_hot[l], found_row[l]);
      for (int p = 0; p < 4; p++) begin
        for (int r = 0; r < 64; r++) begin
          read_hot[l][p][r] = look_read_group[l][p][r / 8] && look_read_offset[l][r % 8];
        end
      end
      read_flight_bit[l]     = |(read_hot[l] & state_bits[2]);
      read_data_bit[l]       = |(read_hot[l] & state_bits[0]);
      found_flight_bit[l]    = look_seen[l] || read_flight_bit[l];
      found_data_bit[l]      = !look_seen[l] && read_data_bit[l];
      found_resident[l]      = found[l] && !found_flight_bit[l] && found_data_bit[l];
      found_in_flight[l]     = found[l] && found_flight_bit[l];
      found_lower_filled[l]  = found_flight_bit[l] && found_data_bit[l];
      found_beat[l]          = beat_acts && beat_pair == look_pair[l] && beat_row == found_row[l];
      found_stale_or_free[l] = found[l] && !found_flight_bit[l] && !found_data_bit[l];
      miss[l]                = look_valid[l] && !flush && !found_resident[l] && !found_in_flight[l];
      reference_go[l]        = look_valid[l] && !flush && (found_resident[l] || found_in_flight[l]);
    end
  end

  // One row per pair per cycle, the lower lookup first. Only an entry
  // within the prefetch depth may take a row.
  always_comb begin
    alloc_go[0] = miss[0] && |(candidate_ready & look_pair_hot[0]) && request_space && check_in_depth;
    alloc_go[1] = miss[1] && |(candidate_ready & look_pair_hot[1]) && request_space && check_in_depth
               && !(alloc_go[0] && |(look_pair_hot[0] & look_pair_hot[1]));
    for (int l = 0; l < 2; l++) begin
      alloc_go_row[l] = '0;
      for (int p = 0; p < 4; p++) begin
        alloc_go_row[l] = alloc_go_row[l] | ({6{look_pair_hot[l][p]}} & candidate_row[p]);
      end
      clear_go[l] = alloc_go[l] && found_stale_or_free[l] && found_row[l] != alloc_go_row[l];
    end
    for (int p = 0; p < 4; p++) begin
      pair_allocates[p] = (alloc_go[0] && look_pair_hot[0][p]) || (alloc_go[1] && look_pair_hot[1][p]);
    end
  end

  // A hit of this cycle on each pair's held candidate row, or on the row
  // that its hand picks now, for the candidate's reference flag
  logic [3:0] held_row_hit;
  logic [3:0] picked_row_hit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      held_row_hit[p]   = 1'b0;
      picked_row_hit[p] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        held_row_hit[p]   = held_row_hit[p]
                         || (reference_go[l] && look_pair_hot[l][p] && found_row[l] == candidate_row[p]);
        picked_row_hit[p] = picked_row_hit[p]
                         || (reference_go[l] && look_pair_hot[l][p] && found_row[l] == {hand[p], hand_pick[p]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_hit <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (hand_moves[p]) begin
          candidate_hit[p] <= picked_row_hit[p];
        end else begin
          candidate_hit[p] <= candidate_hit[p] || held_row_hit[p];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window results
  // --------------------------------------------------------------------------

  // A half written by the beat of this very cycle is resident but not read
  // in this cycle, because the bank writes that beat only in the next cycle.
  // The windows that fetch may read in this cycle are marked below.
  function automatic logic [9:0] window_result(input logic       allocated,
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
    logic [5:0] result_row;
    state      = WINDOW_PENDING;
    result_row = row;
    if (allocated) begin
      state      = WINDOW_WAIT;
      result_row = allocated_row;
    end else if (resident || (in_flight && !half && lower_filled)) begin
      state = WINDOW_RESIDENT;
    end else if (in_flight && beat_on_row && beat_upper == half) begin
      state = WINDOW_RESIDENT;
    end else if (in_flight) begin
      state = WINDOW_WAIT;
    end
    return {state, pair, result_row};
  endfunction

  logic upper_source;
  logic lower_forward;
  logic upper_forward;

  // The upper window is answered by the lower lookup when both halves lie in
  // one line
  assign upper_source = !check_upper_valid;

  // Forward marks a window that fetch may read in this cycle: one made
  // resident by a resident row, or a lower half already written. It needs no
  // allocation decision, as a row is allocated only on a miss.
  assign lower_forward = found_resident[0] || (found_in_flight[0] && found_lower_filled[0]);
  assign upper_forward = upper_source ? found_resident[0] : found_resident[1];

  always_comb begin
    logic [9:0] lower_result;
    logic [9:0] upper_result;
    lower_result = window_result(alloc_go[0], alloc_go_row[0], found_resident[0], found_in_flight[0],
                                 found_lower_filled[0], found_beat[0], beat_half, 1'b0, look_pair[0], found_row[0]);
    if (upper_source) begin
      upper_result = window_result(alloc_go[0], alloc_go_row[0], found_resident[0], found_in_flight[0],
                                   found_lower_filled[0], found_beat[0], beat_half, 1'b1, look_pair[0], found_row[0]);
    end else begin
      upper_result = window_result(alloc_go[1], alloc_go_row[1], found_resident[1], found_in_flight[1],
                                   found_lower_filled[1], found_beat[1], beat_half, 1'b1, look_pair[1], found_row[1]);
    end
    result_lower_forward = lower_forward;
    result_lower_state   = lower_result[9:8];
    result_lower_pair    = lower_result[7:6];
    result_lower_row     = lower_result[5:0];
    result_upper_forward = upper_forward;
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
    if (!rst_n) begin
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
  // register, next to the banks. Which record each pair takes is registered
  // as well, so that the sorting selects come straight from flops.
  logic [3:0] lower_here;
  logic [3:0] upper_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_here <= 4'd0;
      upper_here <= 4'd0;
    end else begin
      lower_here <= look_pair_hot[0] & {4{alloc_go[0]}};
      upper_here <= look_pair_hot[1] & {4{alloc_go[1]}};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      alloc_valid[p] = lower_here[p] || upper_here[p];
      alloc_row[p]   = upper_here[p] ? age_row[0][1] : age_row[0][0];
      alloc_line[p]  = upper_here[p] ? age_line[1] : age_line[0];
      clear_valid[p] = (lower_here[p] && age_clear[0][0]) || (upper_here[p] && age_clear[0][1]);
      clear_row[p]   = upper_here[p] ? age_clear_row[0][1] : age_clear_row[0][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    lower_hot = decode_hot(look_pair_hot[0] & {4{reference_go[0]}}, found_row[0]);
    upper_hot = decode_hot(look_pair_hot[1] & {4{reference_go[1]}}, found_row[1]);
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 64; r++) begin
        alloc_hot[p][r] = (candidate_group_hot[p][r / 8] && pair_allocates[p]) && candidate_offset_hot[p][r % 8];
      end
    end
  end

  // Order within a cycle: the request leaving for the cache, then the beat,
  // then the flush acting on the result. A sent id always names a queued
  // row, so it sets its bit without looking at the row again. The beat's
  // effect is decided by each row from its own state, which is the state that
  // beat_acts read, so the 256 rows do not wait for beat_acts. A check never
  // allocates in a flush or MBIST finish cycle.
  logic beat_lower_sets;
  logic beat_upper_sets;

  assign beat_lower_sets = beat_epoch_rows && !beat_half_rows;
  assign beat_upper_sets = beat_epoch_rows && beat_half_rows;

  always_comb begin
    logic       to_lower;
    logic       to_resident;
    logic       to_free;
    logic [2:0] state;
    logic [2:0] kept;
    logic       error;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        to_lower    = beat_hot[p][r] && beat_lower_sets && row_state[p][r] == 3'b110;
        to_resident = beat_hot[p][r] && beat_upper_sets && row_state[p][r][2] && row_state[p][r][0];
        to_free     = beat_hot[p][r] && beat_half_rows && !row_state[p][r][2] && row_state[p][r][1];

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
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        row_state[p]     <= '0;
        row_error[p]     <= '0;
        row_reference[p] <= '0;
      end else begin
        row_state[p]     <= row_state_next[p];
        row_error[p]     <= row_error_next[p];
        row_reference[p] <= row_reference_next[p];
      end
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
    if (!rst_n) begin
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

  // the one-hot hand follows the binary one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (hand_group_mask[p] == 8'd1 << hand[p]);
        assert (hand_offset_mask[p] == 8'hff << hand_offset[p]);
      end
    end
  end

  // the held candidate's flag follows its reference bit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (!candidate_valid[p] || candidate_hit[p] == |(candidate_hot[p] & row_reference[p]));
      end
    end
  end

  // the registered sorting agrees with the records
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (lower_here[p] == (age_valid[0][0] && age_pair[0][0] == 2'(p)));
        assert (upper_here[p] == (age_valid[0][1] && age_pair[0][1] == 2'(p)));
      end
    end
  end

  // a row seen in this cycle's records is queued
  logic [1:0] seen_state_queued;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      seen_state_queued[l] = (|(found_hot[l] & state_bits[2])) && !(|(found_hot[l] & state_bits[1]))
                          && !(|(found_hot[l] & state_bits[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 2; l++) begin
        assert (!(look_valid[l] && look_seen[l]) || seen_state_queued[l]);
      end
    end
  end

endmodule
