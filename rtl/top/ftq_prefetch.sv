// ============================================================================
// ftq_prefetch.sv: line lookups, line requests and epoch
// ============================================================================

module ftq_prefetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush_request,
  input  logic              mbist_finish,

  input  logic              staged_valid,
  input  logic [4:0]        staged_depth,
  input  logic [7:0]        staged_enable,
  output logic              staged_taken,
  output logic [4:0]        prefetch_depth_next,

  input  logic [4:0]        enqueue_ptr,
  input  logic [4:0]        prefetch_ptr,
  input  logic [4:0]        fetch_ptr,
  input  logic              queue_empty,
  input  logic [15:0]       entry_lower_pending,
  input  logic [15:0]       entry_upper_pending,
  input  logic [15:0]       entry_first_upper,
  input  logic [15:0][41:0] entry_line,

  input  logic              enqueue_valid,
  input  logic [41:0]       enqueue_line,
  input  logic              enqueue_first_upper,
  input  logic              enqueue_lower_used,
  input  logic              enqueue_upper_used,
  input  logic [5:0]        enqueue_lower_index,
  input  logic              input_empty,

  output logic              enqueue_lookup,
  output logic              issue_valid,
  output logic [3:0]        issue_entry,
  output logic              issue_lower,
  output logic              issue_upper,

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
  output logic              check_lower_valid,
  output logic              check_lower_both,
  output logic [1:0]        check_lower_pair,
  output logic [41:0]       check_lower_line,
  output logic              check_lower_hit,
  output logic [5:0]        check_lower_hit_row,
  output logic              check_lower_bypass,
  output logic [5:0]        check_lower_bypass_row,
  output logic              check_lower_bypass_killed,
  output logic              check_upper_valid,
  output logic [1:0]        check_upper_pair,
  output logic [41:0]       check_upper_line,
  output logic              check_upper_hit,
  output logic [5:0]        check_upper_hit_row,
  output logic              check_upper_bypass,
  output logic [5:0]        check_upper_bypass_row,
  output logic              check_upper_bypass_killed,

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

  output logic [1:0]        epoch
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
  logic            lookups_idle;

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

  assign prefetch_depth_next = apply ? depth_clamped : depth;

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
  // Entry selection
  // --------------------------------------------------------------------------

  function automatic logic [4:0] first_set(input logic [15:0] bits);
    logic [31:1]      node_valid;
    logic [31:1][3:0] node_index;
    for (int i = 0; i < 16; i++) begin
      node_valid[16 + i] = bits[i];
      node_index[16 + i] = 4'(i);
    end
    for (int n = 15; n >= 1; n--) begin
      node_valid[n] = node_valid[2 * n] || node_valid[2 * n + 1];
      node_index[n] = node_valid[2 * n] ? node_index[2 * n] : node_index[2 * n + 1];
    end
    return {node_valid[1], node_index[1]};
  endfunction

  logic [4:0]  window_span;
  logic [4:0]  unissued;
  logic [4:0]  window_limit;
  logic [15:0] in_window;
  logic [15:0] waiting;
  logic [15:0] waiting_after;
  logic [4:0]  pick_after;
  logic [4:0]  pick_any;
  logic        pick_valid;
  logic [3:0]  pick;
  logic        straight;

  // The window runs from the fetch pointer up to the prefetch pointer, and
  // never past the enqueue pointer
  assign window_span  = prefetch_ptr - fetch_ptr;
  assign unissued     = enqueue_ptr - fetch_ptr;
  assign window_limit = (unissued < window_span) ? unissued : window_span;

  always_comb begin
    logic [3:0] offset;
    for (int i = 0; i < 16; i++) begin
      offset           = 4'(i) - fetch_ptr[3:0];
      in_window[i]     = {1'b0, offset} < window_limit;
      waiting[i]       = in_window[i] && (entry_lower_pending[i] || entry_upper_pending[i]);
      waiting_after[i] = waiting[i] && 4'(i) >= fetch_ptr[3:0];
    end
  end

  assign pick_after = first_set(waiting_after);
  assign pick_any   = first_set(waiting);
  assign pick_valid = pick_any[4] && !flush;
  assign pick       = pick_after[4] ? pick_after[3:0] : pick_any[3:0];

  // The block in the input register is looked up at once when no older
  // entry in the window waits for a lookup
  assign straight = enqueue_valid && !pick_any[4] && (unissued < window_span)
                 && (enqueue_lower_used || enqueue_upper_used);

  assign enqueue_lookup = straight;

  // --------------------------------------------------------------------------
  // Lookup issue
  // --------------------------------------------------------------------------

  logic        source_lower;
  logic        source_upper;
  logic        source_first_upper;
  logic [41:0] source_line;
  logic [5:0]  source_lower_index;
  logic        issue_both;
  logic        issue_lower_go;
  logic        issue_upper_go;
  logic [41:0] issue_lower_line;
  logic [41:0] issue_upper_line;
  logic [1:0]  issue_lower_pair;
  logic [1:0]  issue_upper_pair;
  logic        issue_any;

  always_comb begin
    if (pick_valid) begin
      source_lower       = entry_lower_pending[pick];
      source_upper       = entry_upper_pending[pick];
      source_first_upper = entry_first_upper[pick];
      source_line        = entry_line[pick];
      source_lower_index = entry_line[pick][5:0] + {5'd0, entry_first_upper[pick]};
    end else begin
      source_lower       = enqueue_lower_used;
      source_upper       = enqueue_upper_used;
      source_first_upper = enqueue_first_upper;
      source_line        = enqueue_line;
      source_lower_index = enqueue_lower_index;
    end
  end

  // Both windows in one line take a single lookup on the lower bank
  assign issue_any        = pick_valid || straight;
  assign issue_both       = source_lower && source_upper && !source_first_upper;
  assign issue_lower_go   = issue_any && source_lower;
  assign issue_upper_go   = issue_any && source_upper && !issue_both;
  assign issue_lower_line = {source_line[41:6], source_lower_index};
  assign issue_upper_line = source_line;
  assign issue_lower_pair = pair_map[issue_lower_line[1:0]];
  assign issue_upper_pair = pair_map[issue_upper_line[1:0]];

  assign issue_valid = pick_valid;
  assign issue_entry = pick;
  assign issue_lower = source_lower;
  assign issue_upper = source_upper;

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

  // Every lookup compares its line with the allocations presented to the
  // banks while it is unseen by the match. A match means the line now sits
  // in that row; a later allocation or clear of that row undoes it.
  // The two records of a cycle are in different pairs, so at most one of
  // them can concern a lookup.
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
          same_pair[j]  = record_valid[j] && record_pair[j] == stage_pair[s][l];
          line_equal[j] = same_pair[j] && record_line[j] == stage_line[s][l];
          row_equal[j]  = same_pair[j] && (record_row[j] == stage_bypass_row[s][l]
                                           || (record_clear[j] && record_clear_row[j] == stage_bypass_row[s][l]));
        end
        line_seen = |line_equal;
        row_lost  = |row_equal;
        seen_row  = line_equal[1] ? record_row[1] : record_row[0];
        seen_bypass[s][l]        = stage_bypass[s][l] || line_seen;
        seen_bypass_row[s][l]    = line_seen ? seen_row : stage_bypass_row[s][l];
        seen_bypass_killed[s][l] = !line_seen && (stage_bypass_killed[s][l] || (stage_bypass[s][l] && row_lost));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
    stage_entry         <= {stage_entry[STAGES-2:0], pick_valid ? pick : enqueue_ptr[3:0]};
    stage_both          <= {stage_both[STAGES-2:0], issue_both};
    stage_line          <= {stage_line[STAGES-2:0], issue_upper_line, issue_lower_line};
    stage_pair          <= {stage_pair[STAGES-2:0], issue_upper_pair, issue_lower_pair};
    stage_bypass        <= {seen_bypass[STAGES-2:0], 2'b00};
    stage_bypass_row    <= {seen_bypass_row[STAGES-2:0], 12'd0};
    stage_bypass_killed <= {seen_bypass_killed[STAGES-2:0], 2'b00};
  end

  // The bank result is registered at the top before the check: the wire
  // from the far banks takes about a third of the cycle, and the row check,
  // its bypass and the fetch decision need the whole of the next one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      stage_hit[l]     <= lookup_hit[{stage_pair[STAGES-2][l], l[0]}];
      stage_hit_row[l] <= lookup_row[{stage_pair[STAGES-2][l], l[0]}];
    end
  end

  assign lookup_lower_line = stage_line[0][0];
  assign lookup_upper_line = stage_line[0][1];
  assign lookups_idle      = stage_valid == '0;

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------

  assign check_entry               = stage_entry[STAGES-1];
  assign check_lower_valid         = stage_valid[STAGES-1][0];
  assign check_lower_both          = stage_both[STAGES-1];
  assign check_lower_pair          = stage_pair[STAGES-1][0];
  assign check_lower_line          = stage_line[STAGES-1][0];
  assign check_lower_hit           = stage_hit[0];
  assign check_lower_hit_row       = stage_hit_row[0];
  assign check_lower_bypass        = seen_bypass[STAGES-1][0];
  assign check_lower_bypass_row    = seen_bypass_row[STAGES-1][0];
  assign check_lower_bypass_killed = seen_bypass_killed[STAGES-1][0];
  assign check_upper_valid         = stage_valid[STAGES-1][1];
  assign check_upper_pair          = stage_pair[STAGES-1][1];
  assign check_upper_line          = stage_line[STAGES-1][1];
  assign check_upper_hit           = stage_hit[1];
  assign check_upper_hit_row       = stage_hit_row[1];
  assign check_upper_bypass        = seen_bypass[STAGES-1][1];
  assign check_upper_bypass_row    = seen_bypass_row[STAGES-1][1];
  assign check_upper_bypass_killed = seen_bypass_killed[STAGES-1][1];

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      epoch <= 2'd0;
    end else if (flush || mbist_finish) begin
      epoch <= epoch + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  logic [3:0][41:0] fifo_line;
  logic [3:0][7:0]  fifo_id;
  logic [3:0][1:0]  fifo_epoch;
  logic [2:0]       fifo_head;
  logic [2:0]       fifo_tail;
  logic [2:0]       fifo_count;
  logic [2:0]       upper_slot;
  logic             load;

  assign fifo_count = fifo_tail - fifo_head;
  assign upper_slot = fifo_tail + {2'd0, request_lower_valid};
  assign load       = !flush && fifo_count != 3'd0 && (!ic_req_valid || ic_req_ready);

  // Room for the two requests that a check can make
  assign request_space       = fifo_count <= 3'd2;
  assign request_queue_empty = fifo_count == 3'd0 && !ic_req_valid;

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
      fifo_tail <= upper_slot + {2'd0, request_upper_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (request_lower_valid) begin
      fifo_line[fifo_tail[1:0]]  <= request_lower_line;
      fifo_id[fifo_tail[1:0]]    <= request_lower_id;
      fifo_epoch[fifo_tail[1:0]] <= epoch;
    end
    if (request_upper_valid) begin
      fifo_line[upper_slot[1:0]]  <= request_upper_line;
      fifo_id[upper_slot[1:0]]    <= request_upper_id;
      fifo_epoch[upper_slot[1:0]] <= epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ic_req_valid <= 1'b0;
      sent_valid   <= 1'b0;
    end else begin
      ic_req_valid <= load || (ic_req_valid && !ic_req_ready);
      sent_valid   <= load;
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
    end
  end

endmodule
