// ============================================================================
// ftq_crossbar.sv: window bus join, window order and buffer
// ============================================================================

module ftq_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush_request,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_lower_pair,
  input  logic [1:0]            cmd_upper_pair,
  input  logic [5:0]            cmd_lower_row,
  input  logic [5:0]            cmd_upper_row,
  input  logic                  cmd_lower_used,
  input  logic                  cmd_upper_used,
  input  logic                  cmd_first_upper,
  input  logic [47:1]           cmd_start,
  input  logic [4:0]            cmd_length,
  input  logic                  cmd_taken,
  input  logic [7:0]            cmd_tag,
  input  logic                  cmd_malformed,

  input  logic [1:0]            lower_valid,
  input  logic [1:0][255:0]     lower_data,
  input  logic [1:0][15:0]      lower_length,
  input  logic [1:0][7:0]       lower_fault,
  input  logic [1:0]            upper_valid,
  input  logic [1:0][255:0]     upper_data,
  input  logic [1:0][15:0]      upper_length,
  input  logic [1:0][7:0]       upper_fault,

  output logic                  window_valid,
  input  logic                  window_ready,
  output logic [255:0]          window_data,
  output logic [15:0]           window_length,
  output logic [15:0]           window_fault,
  output logic [47:1]           block_start,
  output logic [15:0]           block_offset_hot,
  output logic [4:0]            block_length,
  output logic                  block_taken,
  output logic [7:0]            block_tag,
  output logic                  block_malformed,
  output logic                  block_page_first,
  output logic                  block_page_end,
  output logic                  crossbar_empty,

  output logic                  read_allowed,
  output logic                  fault_report_valid,
  output logic [1:0]            fault_report_pair,
  output logic [5:0]            fault_report_row,
  output logic                  fault_report_half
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

  localparam int ENTRY_WIDTH  = 352;
  localparam int BUFFER_DEPTH = 5;

  // --------------------------------------------------------------------------
  // Page succession
  // --------------------------------------------------------------------------

  // Whether page is prior + 1, without an adder: the bits that differ form a
  // run from bit 12 up to the one bit that page sets, or prior wraps to 0.
  // Synthesis turns any incrementer here into a chain of half adders.
  function automatic logic is_successor(input logic [47:12] page, input logic [47:12] prior);
    logic [48:12] differ;
    logic         run;
    differ = {1'b0, page ^ prior};
    run    = differ[12];
    for (int i = 12; i <= 47; i++) begin
      run = run && (!differ[i + 1] || differ[i]) && ((page[i] && differ[i]) == (differ[i] && !differ[i + 1]));
    end
    return run || (page == '0 && prior == '1);
  endfunction

  // --------------------------------------------------------------------------
  // Command delay, first stage
  // --------------------------------------------------------------------------

  logic         first_valid;
  logic [1:0]   first_lower_pair;
  logic [1:0]   first_upper_pair;
  logic [5:0]   first_lower_row;
  logic [5:0]   first_upper_row;
  logic         first_lower_used;
  logic         first_upper_used;
  logic         first_first_upper;
  logic [47:1]  first_start;
  logic [4:0]   first_length;
  logic         first_taken;
  logic [7:0]   first_tag;
  logic         first_malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= cmd_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    first_lower_pair  <= cmd_lower_pair;
    first_upper_pair  <= cmd_upper_pair;
    first_lower_row   <= cmd_lower_row;
    first_upper_row   <= cmd_upper_row;
    first_lower_used  <= cmd_lower_used;
    first_upper_used  <= cmd_upper_used;
    first_first_upper <= cmd_first_upper;
    first_start       <= cmd_start;
    first_length      <= cmd_length;
    first_taken       <= cmd_taken;
    first_tag         <= cmd_tag;
    first_malformed   <= cmd_malformed;
  end

  // --------------------------------------------------------------------------
  // Page flags
  // --------------------------------------------------------------------------

  // The page flags carry the whole rule for a parcel held at a page end, so the
  // aligner's first stage needs no address compare. Page end is set only for a
  // block that is not taken, and page first only for a block that starts at the
  // first byte of the page after the previous block's page. The previous page
  // is kept across a flush, which drops the held parcel anyway.
  logic [47:12] prior_page;
  logic         page_follows;

  always_ff @(posedge clk) begin
    if (first_valid)
      prior_page <= first_start[47:12];
  end

  assign page_follows = first_start[11:1] == 11'd0 && is_successor(first_start[47:12], prior_page);

  // --------------------------------------------------------------------------
  // Fold select
  // --------------------------------------------------------------------------

  logic [3:0]  offset;
  logic [15:0] fold_upper;
  logic [11:0] block_end;

  assign offset    = first_start[4:1];
  assign block_end = {1'b0, first_start[11:1]} + {7'd0, first_length};

  // parcels below the start offset come from window 1
  always_comb begin
    for (int i = 0; i < 16; i++)
      fold_upper[i] = first_first_upper ^ (i[3:0] < offset);
  end

  // --------------------------------------------------------------------------
  // Command delay, second stage
  // --------------------------------------------------------------------------

  logic         second_valid;
  logic [15:0]  second_fold_upper;
  logic [15:0]  second_offset_hot;
  logic [1:0]   second_lower_pair;
  logic [1:0]   second_upper_pair;
  logic [5:0]   second_lower_row;
  logic [5:0]   second_upper_row;
  logic         second_lower_used;
  logic         second_upper_used;
  logic [47:1]  second_start;
  logic [4:0]   second_length;
  logic         second_taken;
  logic [7:0]   second_tag;
  logic         second_malformed;
  logic         second_page_first;
  logic         second_page_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    second_fold_upper   <= fold_upper;
    second_offset_hot   <= 16'd1 << offset;
    second_lower_pair   <= first_lower_pair;
    second_upper_pair   <= first_upper_pair;
    second_lower_row    <= first_lower_row;
    second_upper_row    <= first_upper_row;
    second_lower_used   <= first_lower_used;
    second_upper_used   <= first_upper_used;
    second_start        <= first_start;
    second_length       <= first_length;
    second_taken        <= first_taken;
    second_tag          <= first_tag;
    second_malformed    <= first_malformed;
    second_page_first   <= page_follows;
    second_page_end     <= block_end == 12'd2048 && !first_taken;
  end

  // --------------------------------------------------------------------------
  // Window buses and window fold
  // --------------------------------------------------------------------------

  // Each bus arrives in two halves, one from each end of the bank row, and
  // only the bank that read drives its half, so the halves join in one OR.
  logic [255:0] lower_window_data;
  logic [15:0]  lower_window_length;
  logic [7:0]   lower_window_fault;
  logic [255:0] upper_window_data;
  logic [15:0]  upper_window_length;
  logic [7:0]   upper_window_fault;

  assign lower_window_data   = lower_data[0] | lower_data[1];
  assign lower_window_length = lower_length[0] | lower_length[1];
  assign lower_window_fault  = lower_fault[0] | lower_fault[1];
  assign upper_window_data   = upper_data[0] | upper_data[1];
  assign upper_window_length = upper_length[0] | upper_length[1];
  assign upper_window_fault  = upper_fault[0] | upper_fault[1];

  // Both windows are merged into one 32-byte vector: parcel i is taken from
  // window 0 at and above the start offset and from window 1 below it, so a
  // block of up to 16 parcels sits at parcels offset, offset+1, ... mod 16.
  // The fault words of each window stay apart for the fault reports.
  logic [255:0] fold_data;
  logic [15:0]  fold_length;
  logic [15:0]  fold_fault;
  logic [15:0]  rotated_length;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      fold_data[16*i +: 16] = second_fold_upper[i] ? upper_window_data[16*i +: 16] : lower_window_data[16*i +: 16];
      fold_length[i]        = second_fold_upper[i] ? upper_window_length[i] : lower_window_length[i];
      fold_fault[i]         = second_fold_upper[i] ? upper_window_fault[i/2] : lower_window_fault[i/2];
    end
  end

  // length bits only are turned to the block start here, to shorten the
  // boundary search in the aligner's first stage
  always_comb begin
    rotated_length = '0;
    for (int o = 0; o < 16; o++) begin
      rotated_length = rotated_length | ({16{second_offset_hot[o]}} & 16'({fold_length, fold_length} >> o));
    end
  end

  // --------------------------------------------------------------------------
  // Window buffer
  // --------------------------------------------------------------------------

  // Entry 0 is the head, which feeds the aligner, and the others are a store
  // of four entries with one-hot write and read pointers. A stored entry is
  // written once and moves only into the head, so the store's flops need no
  // multiplexer. An arrival goes to the head when the head is free or about
  // to be and nothing older is stored, so an empty buffer adds no cycle.
  localparam int STORE_DEPTH = BUFFER_DEPTH - 1;

  logic [ENTRY_WIDTH-1:0]                  arrival_entry;
  logic                                    arrival;
  logic [ENTRY_WIDTH-1:0]                  head;
  logic                                    head_valid;
  logic                                    head_pop;
  logic                                    head_free;
  logic                                    head_takes_store;
  logic                                    head_takes_arrival;
  logic                                    head_valid_next;
  logic [STORE_DEPTH-1:0][ENTRY_WIDTH-1:0] store;
  logic [ENTRY_WIDTH-1:0]                  store_oldest;
  logic [STORE_DEPTH-1:0]                  store_write_hot;
  logic [STORE_DEPTH-1:0]                  store_read_hot;
  logic [2:0]                              store_count;
  logic [2:0]                              store_count_next;
  logic                                    store_put;

  assign arrival_entry = {second_page_end,
                          second_page_first,
                          second_malformed,
                          second_tag,
                          second_taken,
                          second_length,
                          second_start,
                          fold_fault,
                          rotated_length,
                          fold_data};

  assign arrival  = second_valid && !flush;
  assign head_pop = head_valid && window_ready;

  assign head_free          = !head_valid || head_pop;
  assign head_takes_store   = head_free && store_count != 3'd0;
  assign head_takes_arrival = head_free && store_count == 3'd0 && arrival;
  assign store_put          = arrival && !head_takes_arrival;
  assign head_valid_next    = (head_valid && !head_pop) || head_takes_store || head_takes_arrival;

  always_comb begin
    store_count_next = store_count;
    if (store_put && !head_takes_store) begin
      store_count_next = store_count + 3'd1;
    end else if (head_takes_store && !store_put) begin
      store_count_next = store_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      store_count     <= 3'd0;
      store_write_hot <= 4'd1;
      store_read_hot  <= 4'd1;
    end else if (flush) begin
      head_valid      <= 1'b0;
      store_count     <= 3'd0;
      store_write_hot <= 4'd1;
      store_read_hot  <= 4'd1;
    end else begin
      head_valid  <= head_valid_next;
      store_count <= store_count_next;
      if (store_put) begin
        store_write_hot <= {store_write_hot[STORE_DEPTH-2:0], store_write_hot[STORE_DEPTH-1]};
      end
      if (head_takes_store) begin
        store_read_hot <= {store_read_hot[STORE_DEPTH-2:0], store_read_hot[STORE_DEPTH-1]};
      end
    end
  end

  always_comb begin
    store_oldest = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_oldest = store_oldest | ({ENTRY_WIDTH{store_read_hot[i]}} & store[i]);
    end
  end

  // Each entry is written through a clock gate, so the load decision drives
  // one gate instead of a mux select on every bit of the entry.
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_takes_store || head_takes_arrival),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head's select depends on the store count alone, which is known early,
  // and the late pop reaches only the clock gate
  logic store_holds;

  assign store_holds = store_count != 3'd0;

  // The head also holds its start offset one-hot, which turns the window in
  // the aligner through AND-OR trees
  logic [ENTRY_WIDTH-1:0] head_next;
  logic [15:0]            head_offset_hot;

  assign head_next = store_holds ? store_oldest : arrival_entry;

  always_ff @(posedge head_clk) begin
    head            <= head_next;
    head_offset_hot <= 16'd1 << head_next[291:288];
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic                   store_clk;
    logic [ENTRY_WIDTH-1:0] store_data;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_put && store_write_hot[i]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_data <= arrival_entry;
    end

    assign store[i] = store_data;
  end

  assign window_valid     = head_valid;
  assign window_data      = head[255:0];
  assign window_length    = head[271:256];
  assign window_fault     = head[287:272];
  assign block_start      = head[334:288];
  assign block_offset_hot = head_offset_hot;
  assign block_length     = head[339:335];
  assign block_taken      = head[340];
  assign block_tag        = head[348:341];
  assign block_malformed  = head[349];
  assign block_page_first = head[350];
  assign block_page_end   = head[351];

  assign crossbar_empty = !cmd_valid && !first_valid && !second_valid && !head_valid;

  // --------------------------------------------------------------------------
  // Read permission
  // --------------------------------------------------------------------------

  // Every read that can still arrive is counted against the buffer: the
  // commands in both delay stages, the one that fetch may register on the
  // present grant, and the one the new grant allows. The loop from grant to
  // head pop is five cycles, so five entries let a read go every cycle.
  logic [3:0] buffer_next;
  logic [3:0] claims;

  assign buffer_next = {1'b0, store_count_next} + {3'd0, head_valid_next};

  assign claims = (flush ? 4'd0 : buffer_next)
                + {3'd0, cmd_valid && !flush}
                + {3'd0, first_valid && !flush}
                + {3'd0, read_allowed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_allowed <= 1'b0;
    end else begin
      read_allowed <= claims < 4'(BUFFER_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Fault reports
  // --------------------------------------------------------------------------

  logic       lower_report;
  logic       upper_report;
  logic       pending_valid;
  logic [1:0] pending_pair;
  logic [5:0] pending_row;
  logic       pending_half;

  assign lower_report = arrival && second_lower_used && |lower_window_fault;
  assign upper_report = arrival && second_upper_used && |upper_window_fault;

  // One report leaves per cycle. A second one waits in the pending register,
  // and a third in the same cycle is dropped: its row is reported again on
  // the next read that faults.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_report_valid <= 1'b0;
      pending_valid      <= 1'b0;
    end else if (flush) begin
      fault_report_valid <= 1'b0;
      pending_valid      <= 1'b0;
    end else begin
      fault_report_valid <= pending_valid || lower_report || upper_report;
      pending_valid      <= pending_valid ? (lower_report || upper_report) : (lower_report && upper_report);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      fault_report_pair <= pending_pair;
      fault_report_row  <= pending_row;
      fault_report_half <= pending_half;
    end else if (lower_report) begin
      fault_report_pair <= second_lower_pair;
      fault_report_row  <= second_lower_row;
      fault_report_half <= 1'b0;
    end else begin
      fault_report_pair <= second_upper_pair;
      fault_report_row  <= second_upper_row;
      fault_report_half <= 1'b1;
    end

    if (pending_valid && lower_report) begin
      pending_pair <= second_lower_pair;
      pending_row  <= second_lower_row;
      pending_half <= 1'b0;
    end else begin
      pending_pair <= second_upper_pair;
      pending_row  <= second_upper_row;
      pending_half <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // every used window was read
  always_ff @(posedge clk)
    if (rst_n && arrival)
      assert ((!second_lower_used || |lower_valid) && (!second_upper_used || |upper_valid));

  // the two halves of a bus never carry a window each
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(&lower_valid) && !(&upper_valid));

  // fetch stayed within read_allowed
  always_ff @(posedge clk)
    if (rst_n && arrival)
      assert (head_takes_arrival || store_count < 3'(STORE_DEPTH));

endmodule
