// ============================================================================
// ftq_crossbar.sv: bank read crossbar and window buffer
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

  input  logic [7:0]            bank_read_valid,
  input  logic [7:0][255:0]     bank_read_data,
  input  logic [7:0][15:0]      bank_read_length,
  input  logic [7:0][7:0]       bank_read_fault,

  output logic                  window_valid,
  input  logic                  window_ready,
  output logic [255:0]          window_data,
  output logic [15:0]           window_length,
  output logic [15:0]           window_fault,
  output logic [47:1]           block_start,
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

  localparam int ENTRY_WIDTH  = 352;
  localparam int BUFFER_DEPTH = 5;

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
  logic [47:12] first_next_page;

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
    first_next_page   <= cmd_start[47:12] + 36'd1;
  end

  // --------------------------------------------------------------------------
  // Page flags
  // --------------------------------------------------------------------------

  // The page flags carry the whole rule for a parcel held at a page end, so the
  // aligner's first stage needs no address compare. Page end is set only for a
  // block that is not taken, and page first only for a block that starts at the
  // first byte of the page after the previous block's page. The previous page
  // is kept across a flush, which drops the held parcel anyway.
  logic [47:12] following_page;
  logic         page_follows;

  always_ff @(posedge clk) begin
    if (first_valid)
      following_page <= first_next_page;
  end

  assign page_follows = first_start[11:1] == 11'd0 && first_start[47:12] == following_page;

  // --------------------------------------------------------------------------
  // Select decode
  // --------------------------------------------------------------------------

  logic [3:0]  offset;
  logic [3:0]  lower_select;
  logic [3:0]  upper_select;
  logic [15:0] fold_upper;
  logic [11:0] block_end;

  assign offset    = first_start[4:1];
  assign block_end = {1'b0, first_start[11:1]} + {7'd0, first_length};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lower_select[p] = first_lower_pair == p[1:0];
      upper_select[p] = first_upper_pair == p[1:0];
    end

    // parcels below the start offset come from window 1
    for (int i = 0; i < 16; i++)
      fold_upper[i] = first_first_upper ^ (i[3:0] < offset);
  end

  // --------------------------------------------------------------------------
  // Command delay, second stage
  // --------------------------------------------------------------------------

  logic        second_valid;
  logic [3:0]  second_lower_select;
  logic [3:0]  second_upper_select;
  logic [15:0] second_fold_upper;
  logic [3:0]  second_offset;
  logic [1:0]  second_lower_pair;
  logic [1:0]  second_upper_pair;
  logic [5:0]  second_lower_row;
  logic [5:0]  second_upper_row;
  logic        second_lower_used;
  logic        second_upper_used;
  logic [47:1] second_start;
  logic [4:0]  second_length;
  logic        second_taken;
  logic [7:0]  second_tag;
  logic        second_malformed;
  logic        second_page_first;
  logic        second_page_end;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    second_lower_select <= lower_select;
    second_upper_select <= upper_select;
    second_fold_upper   <= fold_upper;
    second_offset       <= offset;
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
  // Half-line buses
  // --------------------------------------------------------------------------

  logic [255:0] lower_data;
  logic [255:0] upper_data;
  logic [15:0]  lower_length;
  logic [15:0]  upper_length;
  logic [7:0]   lower_fault;
  logic [7:0]   upper_fault;

  // AND-OR form so that the buses can be built as chains along the banks
  always_comb begin
    lower_data   = '0;
    upper_data   = '0;
    lower_length = '0;
    upper_length = '0;
    lower_fault  = '0;
    upper_fault  = '0;
    for (int p = 0; p < 4; p++) begin
      lower_data   = lower_data   | ({256{second_lower_select[p]}} & bank_read_data[2*p]);
      upper_data   = upper_data   | ({256{second_upper_select[p]}} & bank_read_data[2*p+1]);
      lower_length = lower_length | ({16{second_lower_select[p]}}  & bank_read_length[2*p]);
      upper_length = upper_length | ({16{second_upper_select[p]}}  & bank_read_length[2*p+1]);
      lower_fault  = lower_fault  | ({8{second_lower_select[p]}}   & bank_read_fault[2*p]);
      upper_fault  = upper_fault  | ({8{second_upper_select[p]}}   & bank_read_fault[2*p+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Window fold
  // --------------------------------------------------------------------------

  // Both windows are merged into one 32-byte vector: parcel i is taken from
  // window 0 at and above the start offset and from window 1 below it, so a
  // block of up to 16 parcels sits at parcels offset, offset+1, ... mod 16.
  logic [255:0] fold_data;
  logic [15:0]  fold_length;
  logic [15:0]  fold_fault;
  logic [15:0]  rotated_length;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      fold_data[16*i +: 16] = second_fold_upper[i] ? upper_data[16*i +: 16] : lower_data[16*i +: 16];
      fold_length[i]        = second_fold_upper[i] ? upper_length[i] : lower_length[i];
      fold_fault[i]         = second_fold_upper[i] ? upper_fault[i/2] : lower_fault[i/2];
    end
  end

  // length bits only are turned to the block start here, to shorten the
  // boundary search in the aligner's first stage
  assign rotated_length = 16'({fold_length, fold_length} >> second_offset);

  // --------------------------------------------------------------------------
  // Window buffer
  // --------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0]                   arrival_entry;
  logic [BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_above;
  logic [BUFFER_DEPTH-1:0]                  entry_valid;
  logic [BUFFER_DEPTH-1:0]                  valid_above;
  logic [BUFFER_DEPTH-1:0]                  valid_below;
  logic [BUFFER_DEPTH-1:0]                  valid_next;
  logic [BUFFER_DEPTH-1:0]                  take_next;
  logic [BUFFER_DEPTH-1:0]                  take_arrival;
  logic                                     arrival;
  logic                                     head_pop;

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
  assign head_pop = entry_valid[0] && window_ready;

  // Entry 0 feeds the aligner. Entries move down by one on a pop, and an
  // arrival goes to the lowest free entry, which is entry 0 when the buffer
  // is empty or about to be, so an empty buffer adds no cycle.
  assign entry_above = {{ENTRY_WIDTH{1'b0}}, entry[BUFFER_DEPTH-1:1]};
  assign valid_above = {1'b0, entry_valid[BUFFER_DEPTH-1:1]};
  assign valid_below = {entry_valid[BUFFER_DEPTH-2:0], 1'b1};

  assign take_next    = {BUFFER_DEPTH{head_pop}} & valid_above;
  assign take_arrival = {BUFFER_DEPTH{arrival}} & (head_pop ? entry_valid & ~valid_above : ~entry_valid & valid_below);
  assign valid_next   = (head_pop ? valid_above : entry_valid) | take_arrival;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      entry_valid <= '0;
    end else if (flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // Each entry is written through a clock gate, so the load decision drives
  // one gate instead of a mux select on every bit of the entry.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take_next[i] || take_arrival[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= take_next[i] ? entry_above[i] : arrival_entry;
    end

    assign entry[i] = entry_data;
  end

  assign window_valid     = entry_valid[0];
  assign window_data      = entry[0][255:0];
  assign window_length    = entry[0][271:256];
  assign window_fault     = entry[0][287:272];
  assign block_start      = entry[0][334:288];
  assign block_length     = entry[0][339:335];
  assign block_taken      = entry[0][340];
  assign block_tag        = entry[0][348:341];
  assign block_malformed  = entry[0][349];
  assign block_page_first = entry[0][350];
  assign block_page_end   = entry[0][351];

  assign crossbar_empty = !cmd_valid && !first_valid && !second_valid && !entry_valid[0];

  // --------------------------------------------------------------------------
  // Read permission
  // --------------------------------------------------------------------------

  // Every read that can still arrive is counted against the buffer: the
  // commands in both delay stages, the one that fetch may register on the
  // present grant, and the one the new grant allows. The loop from grant to
  // head pop is five cycles, so five entries let a read go every cycle.
  logic [3:0] buffer_next;
  logic [3:0] claims;

  always_comb begin
    buffer_next = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++)
      buffer_next = buffer_next + {3'd0, valid_next[i]};
  end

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

  assign lower_report = arrival && second_lower_used && |lower_fault;
  assign upper_report = arrival && second_upper_used && |upper_fault;

  // One report leaves per cycle. A second one waits in the pending register,
  // and a third in the same cycle is dropped: its row is reported again on
  // the next read that faults.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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

  logic [3:0] lower_present;
  logic [3:0] upper_present;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lower_present[p] = bank_read_valid[2*p];
      upper_present[p] = bank_read_valid[2*p+1];
    end
  end

  // every used window was read
  always_ff @(posedge clk)
    if (rst_n && arrival)
      assert ((!second_lower_used || |(second_lower_select & lower_present))
           && (!second_upper_used || |(second_upper_select & upper_present)));

  // fetch stayed within read_allowed
  always_ff @(posedge clk)
    if (rst_n && arrival)
      assert (|take_arrival);

endmodule
