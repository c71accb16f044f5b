// ============================================================================
// ftq_prefetch.sv: line lookups, line requests and epoch
// ============================================================================

module ftq_prefetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_early,
  input  logic              scan_en,
  input  logic              flush_request,
  input  logic              mbist_finish,

  input  logic              staged_valid,
  input  logic [4:0]        staged_depth,
  input  logic [7:0]        staged_enable,
  output logic              staged_taken,

  input  logic [3:0]        enqueue_entry,
  input  logic [15:0]       entry_after_fetch,
  input  logic              fetch_advance,
  input  logic              queue_empty,
  input  logic [15:0]       entry_queued,
  input  logic [15:0]       entry_lower_pending,
  input  logic [15:0]       entry_upper_pending,
  input  logic [15:0]       entry_first_upper,
  input  logic [15:0][41:0] entry_line,
  input  logic [15:0][5:0]  entry_lower_index,
  input  logic [15:0][1:0]  entry_lower_pair,
  input  logic [15:0][1:0]  entry_upper_pair,

  input  logic              enqueue_valid,
  input  logic [41:0]       enqueue_line,
  input  logic              enqueue_first_upper,
  input  logic              enqueue_lower_used,
  input  logic              enqueue_upper_used,
  input  logic [5:0]        enqueue_lower_index,
  input  logic              input_empty,
  output logic              lookups_idle,

  output logic              enqueue_lookup,
  output logic [1:0]        enqueue_lower_pair,
  output logic [1:0]        enqueue_upper_pair,
  output logic [15:0]       issue_hot,

  output logic [7:0]        lookup_valid,
  output logic [41:0]       lookup_lower_line,
  output logic [41:0]       lookup_upper_line,
  input  logic [7:0]        lookup_hit,
  input  logic [7:0][5:0]   lookup_row,

  input  logic [1:0]        record_valid,
  input  logic [1:0][1:0]   record_pair,
  input  logic [1:0][5:0]   record_row,
  input  logic [1:0][41:0]  record_line,
  input  logic [1:0]        record_clear,
  input  logic [1:0][5:0]   record_clear_row,

  output logic [3:0]        check_entry,
  output logic              check_in_depth,
  output logic              check_lower_valid,
  output logic              check_lower_both,
  output logic [1:0]        check_lower_pair,
  output logic [3:0]        check_lower_pair_hot,
  output logic [41:0]       check_lower_line,
  output logic              check_lower_hit,
  output logic [5:0]        check_lower_hit_row,
  output logic              check_lower_bypass,
  output logic [5:0]        check_lower_bypass_row,
  output logic              check_lower_bypass_killed,
  output logic              check_lower_seen,
  output logic [3:0][7:0]   check_lower_read_group,
  output logic [7:0]        check_lower_read_offset,
  output logic              check_upper_valid,
  output logic [1:0]        check_upper_pair,
  output logic [3:0]        check_upper_pair_hot,
  output logic [41:0]       check_upper_line,
  output logic              check_upper_hit,
  output logic [5:0]        check_upper_hit_row,
  output logic              check_upper_bypass,
  output logic [5:0]        check_upper_bypass_row,
  output logic              check_upper_bypass_killed,
  output logic              check_upper_seen,
  output logic [3:0][7:0]   check_upper_read_group,
  output logic [7:0]        check_upper_read_offset,

  input  logic              request_lower_valid,
  input  logic [41:0]       request_lower_line,
  input  logic [7:0]        request_lower_id,
  input  logic              request_upper_valid,
  input  logic [41:0]       request_upper_line,
  input  logic [7:0]        request_upper_id,
  output logic              request_space,
  output logic              request_queue_empty,
  output logic              sent_valid,
  output logic [7:0]        sent_id,

  output logic              ic_req_valid,
  input  logic              ic_req_ready,
  output logic [47:6]       ic_req_line,
  output logic [7:0]        ic_req_id,
  output logic [1:0]        ic_req_epoch,

  output logic [1:0]        epoch_next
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

  // Stages of a lookup: 0 presented to the banks, 1 in the bank match,
  // 2 bank result on its way to the top, 3 checked against the row table
  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Applied configuration
  // --------------------------------------------------------------------------

  logic [4:0]      depth;
  logic [3:0][1:0] pair_map;
  logic            apply;
  logic [4:0]      depth_clamped;
  logic [3:0]      pair_enabled;
  logic [3:0]      pair_usable;
  logic [3:0][1:0] pair_map_next;
  logic [4:0]      depth_next;

  assign apply        = staged_valid && (flush || (queue_empty && input_empty && lookups_idle));
  assign staged_taken = apply;

  always_comb begin
    if (staged_depth == 5'd0) begin
      depth_clamped = 5'd1;
    end else if (staged_depth > 5'd16) begin
      depth_clamped = 5'd16;
    end else begin
      depth_clamped = staged_depth;
    end

    for (int p = 0; p < 4; p++) begin
      pair_enabled[p] = staged_enable[2 * p] && staged_enable[2 * p + 1];
    end
    pair_usable = (pair_enabled == 4'd0) ? 4'b1111 : pair_enabled;

    // a disabled pair's lines go to the next enabled pair above it
    for (int p = 0; p < 4; p++) begin
      if (pair_usable[p]) begin
        pair_map_next[p] = 2'(p);
      end else if (pair_usable[(p + 1) % 4]) begin
        pair_map_next[p] = 2'(p + 1);
      end else if (pair_usable[(p + 2) % 4]) begin
        pair_map_next[p] = 2'(p + 2);
      end else begin
        pair_map_next[p] = 2'(p + 3);
      end
    end
  end

  assign depth_next = apply ? depth_clamped : depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth    <= 5'd16;
      pair_map <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else if (apply) begin
      depth    <= depth_clamped;
      pair_map <= pair_map_next;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch window
  // --------------------------------------------------------------------------

  // The window runs from the fetch pointer over depth entries. It bounds
  // row allocation and line requests only: every queued entry is looked up,
  // so that resident lines are found at any depth, and a miss outside the
  // window reserves nothing and is looked up again. The window is kept as a
  // mask that turns with the fetch pointer. A flush or a new depth moves the
  // fetch pointer to the enqueue pointer, so the mask is then rebuilt around
  // that.
  logic [15:0] in_depth;
  logic [15:0] depth_around_enqueue;

  always_comb begin
    logic [3:0] offset;
    for (int i = 0; i < 16; i++) begin
      offset                  = 4'(i) - enqueue_entry;
      depth_around_enqueue[i] = {1'b0, offset} < depth_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_depth <= 16'hffff;
    end else if (flush || apply) begin
      in_depth <= depth_around_enqueue;
    end else if (fetch_advance) begin
      in_depth <= {in_depth[14:0], in_depth[15]};
    end
  end

  // --------------------------------------------------------------------------
  // Entry selection
  // --------------------------------------------------------------------------

  // One-hot lowest set bit
  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] || bits[i-1];
    end
    return bits & ~below;
  endfunction

  logic [15:0] waiting;
  logic [15:0] after_fetch;
  logic [15:0] waiting_after;
  logic [15:0] pick_hot;
  logic        pick_any;
  logic        pick_valid;
  logic [3:0]  pick;
  logic        straight;

  // The oldest waiting entry is taken: the first one at or above the fetch
  // pointer, else the first one from entry 0
  assign after_fetch = entry_after_fetch;

  assign waiting       = entry_queued & (entry_lower_pending | entry_upper_pending);
  assign waiting_after = waiting & after_fetch;
  assign pick_hot      = (|waiting_after) ? lowest_set(waiting_after) : lowest_set(waiting);
  assign pick_any      = |waiting;
  assign pick_valid    = pick_any && !flush;

  always_comb begin
    pick = 4'd0;
    for (int i = 0; i < 16; i++) begin
      pick = pick | ({4{pick_hot[i]}} & 4'(i));
    end
  end

  // The block in the input register is looked up at once when no older
  // entry waits for a lookup
  assign straight = enqueue_valid && !pick_any && (enqueue_lower_used || enqueue_upper_used);

  assign enqueue_lookup = straight;

  // --------------------------------------------------------------------------
  // Lookup issue
  // --------------------------------------------------------------------------

  // A line's pair is fixed at enqueue and kept with the entry, because the
  // pair map changes only while no entry depends on it
  assign enqueue_lower_pair = pair_map[enqueue_lower_index[1:0]];
  assign enqueue_upper_pair = pair_map[enqueue_line[1:0]];

  logic        picked_lower;
  logic        picked_upper;
  logic        picked_first_upper;
  logic [41:0] picked_line;
  logic [5:0]  picked_lower_index;
  logic [1:0]  picked_lower_pair;
  logic [1:0]  picked_upper_pair;

  // the picked entry's fields through AND-OR trees on the one-hot pick
  always_comb begin
    picked_lower       = 1'b0;
    picked_upper       = 1'b0;
    picked_first_upper = 1'b0;
    picked_line        = '0;
    picked_lower_index = '0;
    picked_lower_pair  = '0;
    picked_upper_pair  = '0;
    for (int i = 0; i < 16; i++) begin
      picked_lower       = picked_lower       | (pick_hot[i] & entry_lower_pending[i]);
      picked_upper       = picked_upper       | (pick_hot[i] & entry_upper_pending[i]);
      picked_first_upper = picked_first_upper | (pick_hot[i] & entry_first_upper[i]);
      picked_line        = picked_line        | ({42{pick_hot[i]}} & entry_line[i]);
      picked_lower_index = picked_lower_index | ({6{pick_hot[i]}} & entry_lower_index[i]);
      picked_lower_pair  = picked_lower_pair  | ({2{pick_hot[i]}} & entry_lower_pair[i]);
      picked_upper_pair  = picked_upper_pair  | ({2{pick_hot[i]}} & entry_upper_pair[i]);
    end
  end

  logic        source_lower;
  logic        source_upper;
  logic        source_first_upper;
  logic [41:0] source_line;
  logic [5:0]  source_lower_index;
  logic [1:0]  source_lower_pair;
  logic [1:0]  source_upper_pair;
  logic        issue_both;
  logic        issue_lower_go;
  logic        issue_upper_go;
  logic [41:0] issue_lower_line;
  logic [41:0] issue_upper_line;
  logic [1:0]  issue_lower_pair;
  logic [1:0]  issue_upper_pair;
  logic        issue_any;

  always_comb begin
    if (pick_any) begin
      source_lower       = picked_lower;
      source_upper       = picked_upper;
      source_first_upper = picked_first_upper;
      source_line        = picked_line;
      source_lower_index = picked_lower_index;
      source_lower_pair  = picked_lower_pair;
      source_upper_pair  = picked_upper_pair;
    end else begin
      source_lower       = enqueue_lower_used;
      source_upper       = enqueue_upper_used;
      source_first_upper = enqueue_first_upper;
      source_line        = enqueue_line;
      source_lower_index = enqueue_lower_index;
      source_lower_pair  = enqueue_lower_pair;
      source_upper_pair  = enqueue_upper_pair;
    end
  end

  // Both windows in one line take a single lookup on the lower bank
  assign issue_any        = pick_valid || straight;
  assign issue_both       = source_lower && source_upper && !source_first_upper;
  assign issue_lower_go   = issue_any && source_lower;
  assign issue_upper_go   = issue_any && source_upper && !issue_both;
  assign issue_lower_line = {source_line[41:6], source_lower_index};
  assign issue_upper_line = source_line;
  assign issue_lower_pair = source_lower_pair;
  assign issue_upper_pair = source_upper_pair;

  assign issue_hot = pick_hot & {16{pick_valid}};

  // --------------------------------------------------------------------------
  // Lookups in flight
  // --------------------------------------------------------------------------

  logic [STAGES-1:0][1:0]       stage_valid;
  logic [STAGES-1:0][3:0]       stage_entry;
  logic [STAGES-1:0]            stage_both;
  logic [STAGES-1:0][1:0][41:0] stage_line;
  logic [STAGES-1:0][1:0][1:0]  stage_pair;
  logic [STAGES-1:0][1:0]       stage_bypass;
  logic [STAGES-1:0][1:0][5:0]  stage_bypass_row;
  logic [STAGES-1:0][1:0]       stage_bypass_killed;
  logic [1:0]                   stage_hit;
  logic [1:0][5:0]              stage_hit_row;

  logic [STAGES-1:0][1:0]       seen_bypass;
  logic [STAGES-1:0][1:0][5:0]  seen_bypass_row;
  logic [STAGES-1:0][1:0]       seen_bypass_killed;
  logic [STAGES-1:0][1:0]       seen_line;
  logic [1:0][1:0]              check_match;
  logic [1:0][1:0]              check_match_next;

  // Every lookup compares its line with the allocations presented to the
  // banks while it is unseen by the match. A match means the line now sits
  // in that row; a later allocation or clear of that row undoes it.
  // The two records of a cycle are in different pairs, so at most one of
  // them can concern a lookup. The records of a cycle are the lookups checked
  // in the cycle before, so the check stage's line compare is made a cycle
  // early, between the lookups in stage 2 and those in the check.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < 2; j++) begin
        check_match_next[l][j] = stage_pair[STAGES-2][l] == stage_pair[STAGES-1][j]
                              && stage_line[STAGES-2][l] == stage_line[STAGES-1][j];
      end
    end
  end

  // The check's pairs go to every decoder and multiplexer of the row table,
  // so they are also registered one-hot
  logic [1:0][3:0] check_pair_hot;

  always_ff @(posedge clk) begin
    check_match <= check_match_next;
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        check_pair_hot[l][p] <= stage_pair[STAGES-2][l] == 2'(p);
      end
    end
  end

  always_comb begin
    logic [1:0] same_pair;
    logic [1:0] line_equal;
    logic [1:0] row_equal;
    logic       line_seen;
    logic       row_lost;
    logic [5:0] seen_row;
    for (int s = 0; s < STAGES; s++) begin
      for (int l = 0; l < 2; l++) begin
        for (int j = 0; j < 2; j++) begin
          same_pair[j] = record_valid[j] && record_pair[j] == stage_pair[s][l];
          if (s == STAGES - 1) begin
            line_equal[j] = record_valid[j] && check_match[l][j];
          end else begin
            line_equal[j] = same_pair[j] && record_line[j] == stage_line[s][l];
          end
          row_equal[j]  = same_pair[j] && (record_row[j] == stage_bypass_row[s][l]
                                           || (record_clear[j] && record_clear_row[j] == stage_bypass_row[s][l]));
        end
        line_seen = |line_equal;
        row_lost  = |row_equal;
        seen_row  = line_equal[1] ? record_row[1] : record_row[0];
        seen_line[s][l]          = line_seen;
        seen_bypass[s][l]        = stage_bypass[s][l] || line_seen;
        seen_bypass_row[s][l]    = line_seen ? seen_row : stage_bypass_row[s][l];
        seen_bypass_killed[s][l] = !line_seen && (stage_bypass_killed[s][l] || (stage_bypass[s][l] && row_lost));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      lookup_valid <= 8'd0;
    end else if (flush) begin
      stage_valid  <= '0;
      lookup_valid <= 8'd0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:0], issue_upper_go, issue_lower_go};
      for (int b = 0; b < 8; b++) begin
        lookup_valid[b] <= b[0] ? issue_upper_go && issue_upper_pair == 2'(b / 2)
                                : issue_lower_go && issue_lower_pair == 2'(b / 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_entry         <= {stage_entry[STAGES-2:0], pick_any ? pick : enqueue_entry};
    stage_both          <= {stage_both[STAGES-2:0], issue_both};
    stage_line          <= {stage_line[STAGES-2:0], issue_upper_line, issue_lower_line};
    stage_pair          <= {stage_pair[STAGES-2:0], issue_upper_pair, issue_lower_pair};
    stage_bypass        <= {seen_bypass[STAGES-2:0], 2'b00};
    stage_bypass_row    <= {seen_bypass_row[STAGES-2:0], 12'd0};
    stage_bypass_killed <= {seen_bypass_killed[STAGES-2:0], 2'b00};
  end

  // The row that the check reads the row table at, the bypass row held from
  // the stage before or else the bank's row, is also registered one-hot, as
  // a pair and group of eight rows and an offset within the group, so that
  // each flop reaches only a few rows
  logic [1:0][3:0][7:0] read_group;
  logic [1:0][7:0]      read_offset;
  logic [1:0][7:0]      read_group_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (seen_bypass[STAGES-2][l]) begin
        read_group_next[l] = 8'd1 << seen_bypass_row[STAGES-2][l][5:3];
      end else begin
        read_group_next[l] = 8'd1 << lookup_row[{stage_pair[STAGES-2][l], l[0]}][5:3];
      end
    end
  end

  // The bank result is registered at the top before the check: the wire
  // from the far banks takes about a third of the cycle, and the row check,
  // its bypass and the fetch decision need the whole of the next one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      stage_hit[l]     <= lookup_hit[{stage_pair[STAGES-2][l], l[0]}];
      stage_hit_row[l] <= lookup_row[{stage_pair[STAGES-2][l], l[0]}];
      for (int p = 0; p < 4; p++) begin
        read_group[l][p] <= read_group_next[l] & {8{stage_pair[STAGES-2][l] == 2'(p)}};
      end
      if (seen_bypass[STAGES-2][l]) begin
        read_offset[l] <= 8'd1 << seen_bypass_row[STAGES-2][l][2:0];
      end else begin
        read_offset[l] <= 8'd1 << lookup_row[{stage_pair[STAGES-2][l], l[0]}][2:0];
      end
    end
  end

  // The banks take the lookup lines from registers of their own, one for each
  // bus, since the two lines share most bits and a merged flop would drive
  // both buses. The keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    lookup_lower_line <= issue_lower_line;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lookup_upper_line <= issue_upper_line;
  end

  assign lookups_idle = stage_valid == '0;

  // Whether the checked entry lies in the window in the cycle of its check,
  // taken a cycle ahead. Only the window's turn with the fetch pointer is
  // followed: a flush empties the stages, and a new depth is applied only
  // while no lookup is in flight, so neither leaves a lookup to check.
  logic [3:0] next_check_entry;

  assign next_check_entry = stage_entry[STAGES-2];

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      check_in_depth <= in_depth[next_check_entry - 4'd1];
    end else begin
      check_in_depth <= in_depth[next_check_entry];
    end
  end

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------

  assign check_entry               = stage_entry[STAGES-1];
  assign check_lower_valid         = stage_valid[STAGES-1][0];
  assign check_lower_both          = stage_both[STAGES-1];
  assign check_lower_pair          = stage_pair[STAGES-1][0];
  assign check_lower_pair_hot      = check_pair_hot[0];
  assign check_lower_line          = stage_line[STAGES-1][0];
  assign check_lower_hit           = stage_hit[0];
  assign check_lower_hit_row       = stage_hit_row[0];
  assign check_lower_bypass        = seen_bypass[STAGES-1][0];
  assign check_lower_bypass_row    = seen_bypass_row[STAGES-1][0];
  assign check_lower_bypass_killed = seen_bypass_killed[STAGES-1][0];
  assign check_lower_seen          = seen_line[STAGES-1][0];
  assign check_lower_read_group    = read_group[0];
  assign check_lower_read_offset   = read_offset[0];
  assign check_upper_valid         = stage_valid[STAGES-1][1];
  assign check_upper_pair          = stage_pair[STAGES-1][1];
  assign check_upper_pair_hot      = check_pair_hot[1];
  assign check_upper_line          = stage_line[STAGES-1][1];
  assign check_upper_hit           = stage_hit[1];
  assign check_upper_hit_row       = stage_hit_row[1];
  assign check_upper_bypass        = seen_bypass[STAGES-1][1];
  assign check_upper_bypass_row    = seen_bypass_row[STAGES-1][1];
  assign check_upper_bypass_killed = seen_bypass_killed[STAGES-1][1];
  assign check_upper_seen          = seen_line[STAGES-1][1];
  assign check_upper_read_group    = read_group[1];
  assign check_upper_read_offset   = read_offset[1];

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  logic [1:0] epoch;

  // The next epoch goes to the fill port as well, which compares each beat
  // with the epoch of the cycle in which it acts before the beat register
  always_comb begin
    if (!rst_n) begin
      epoch_next = 2'd0;
    end else if (flush || mbist_finish) begin
      epoch_next = epoch + 2'd1;
    end else begin
      epoch_next = epoch;
    end
  end

  always_ff @(posedge clk) begin
    epoch <= epoch_next;
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  logic [3:0][41:0] fifo_line;
  logic [3:0][7:0]  fifo_id;
  logic [3:0][1:0]  fifo_epoch;
  logic [2:0]       fifo_head;
  logic [2:0]       fifo_tail;
  logic [2:0]       fifo_tail_one;
  logic [2:0]       fifo_tail_two;
  logic [2:0]       fifo_count;
  logic [3:0]       lower_slot;
  logic [3:0]       upper_slot;
  logic             load;

  assign fifo_count = fifo_tail - fifo_head;
  assign load       = !flush && fifo_count != 3'd0 && (!ic_req_valid || ic_req_ready);

  // Room for the two requests that a check can make
  assign request_space       = fifo_count <= 3'd2;
  assign request_queue_empty = fifo_count == 3'd0 && !ic_req_valid;

  // The late request valids only choose among slots and tails prepared
  // from the registers
  assign fifo_tail_one = fifo_tail + 3'd1;
  assign fifo_tail_two = fifo_tail + 3'd2;

  // The first request of a check goes to the tail slot and a second one, the
  // upper, to the slot after it. The late request valids choose only the
  // first request and the clock gates of the slots.
  logic [41:0] first_line;
  logic [7:0]  first_id;
  logic [3:0]  slot_write;

  assign first_line = request_lower_valid ? request_lower_line : request_upper_line;
  assign first_id   = request_lower_valid ? request_lower_id : request_upper_id;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lower_slot[k] = fifo_tail[1:0] == 2'(k);
      upper_slot[k] = fifo_tail_one[1:0] == 2'(k);
      slot_write[k] = (lower_slot[k] && (request_lower_valid || request_upper_valid))
                   || (upper_slot[k] && request_lower_valid && request_upper_valid);
    end
  end

  // A flush drops the queued requests, whose rows the row table frees. The
  // request in the ic_req_ register stays until the cache takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
    end else if (flush) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
    end else begin
      fifo_head <= fifo_head + {2'd0, load};
      if (request_lower_valid && request_upper_valid) begin
        fifo_tail <= fifo_tail_two;
      end else if (request_lower_valid || request_upper_valid) begin
        fifo_tail <= fifo_tail_one;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic [41:0] slot_line;
    logic [7:0]  slot_id;
    logic [1:0]  slot_epoch;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_line  <= lower_slot[k] ? first_line : request_upper_line;
      slot_id    <= lower_slot[k] ? first_id : request_upper_id;
      slot_epoch <= epoch;
    end

    assign fifo_line[k]  = slot_line;
    assign fifo_id[k]    = slot_id;
    assign fifo_epoch[k] = slot_epoch;
  end

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  // The valid takes the reset one stage ahead of the unit's own, so that it
  // falls in the first cycle of the unit's reset
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      ic_req_valid <= 1'b0;
    end else begin
      ic_req_valid <= load || (ic_req_valid && !ic_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= load;
    end
  end

  // The request fields load through a clock gate, which keeps ic_req_ready
  // off the mux selects of the port register.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    ic_req_line  <= fifo_line[fifo_head[1:0]];
    ic_req_id    <= fifo_id[fifo_head[1:0]];
    ic_req_epoch <= fifo_epoch[fifo_head[1:0]];
  end

  assign sent_id = ic_req_id;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(request_lower_valid || request_upper_valid) || request_space);
      assert (stage_valid[STAGES-1] == 2'b00 || check_in_depth == in_depth[check_entry]);
    end
  end

endmodule
