// ============================================================================
// ftq_queue.sv: fetch block queue, pointers and window states
// ============================================================================

module ftq_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              be_redirect_valid,
  input  logic              be_redirect_invalidate,
  output logic              invalidate,

  input  logic              enqueue_valid,
  input  logic [47:1]       enqueue_start,
  input  logic [47:12]      enqueue_page,
  input  logic [4:0]        enqueue_length,
  input  logic              enqueue_taken,
  input  logic              enqueue_malformed,
  input  logic              enqueue_lower_used,
  input  logic              enqueue_upper_used,
  input  logic [7:0]        enqueue_tag,
  input  logic              enqueue_lookup,

  input  logic              issue_valid,
  input  logic [3:0]        issue_entry,
  input  logic              issue_lower,
  input  logic              issue_upper,

  input  logic [3:0]        result_entry,
  input  logic              result_lower_valid,
  input  logic [1:0]        result_lower_state,
  input  logic [1:0]        result_lower_pair,
  input  logic [5:0]        result_lower_row,
  input  logic              result_upper_valid,
  input  logic [1:0]        result_upper_state,
  input  logic [1:0]        result_upper_pair,
  input  logic [5:0]        result_upper_row,

  input  logic [15:0]       return_lower_resident,
  input  logic [15:0]       return_lower_pending,
  input  logic [15:0]       return_upper_resident,
  input  logic [15:0]       return_upper_pending,

  input  logic              fetch_advance,
  input  logic              block_done,
  input  logic [4:0]        prefetch_depth_next,

  output logic [4:0]        enqueue_ptr,
  output logic [4:0]        prefetch_ptr,
  output logic [4:0]        fetch_ptr,
  output logic [4:0]        count_next,
  output logic              queue_empty,

  output logic [15:0]       entry_lower_pending,
  output logic [15:0]       entry_upper_pending,
  output logic [15:0]       entry_first_upper,
  output logic [15:0][41:0] entry_line,
  output logic [15:0][1:0]  entry_lower_state,
  output logic [15:0][1:0]  entry_lower_pair,
  output logic [15:0][5:0]  entry_lower_row,
  output logic [15:0][1:0]  entry_upper_state,
  output logic [15:0][1:0]  entry_upper_pair,
  output logic [15:0][5:0]  entry_upper_row,

  output logic              head_valid,
  output logic [3:0]        head_entry,
  output logic [47:1]       head_start,
  output logic [4:0]        head_length,
  output logic              head_taken,
  output logic [7:0]        head_tag,
  output logic              head_malformed,
  output logic              head_lower_used,
  output logic              head_upper_used,
  output logic [1:0]        head_lower_state,
  output logic [1:0]        head_lower_pair,
  output logic [5:0]        head_lower_row,
  output logic [1:0]        head_upper_state,
  output logic [1:0]        head_upper_pair,
  output logic [5:0]        head_upper_row
);

  localparam logic [1:0] WINDOW_PENDING  = 2'd0;
  localparam logic [1:0] WINDOW_LOOKUP   = 2'd1;
  localparam logic [1:0] WINDOW_RESIDENT = 2'd3;

  // --------------------------------------------------------------------------
  // Flush pulse
  // --------------------------------------------------------------------------

  logic flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush      <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      flush      <= be_redirect_valid;
      invalidate <= be_redirect_valid && be_redirect_invalidate;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [4:0] free_ptr;
  logic [4:0] enqueue_ptr_next;
  logic [4:0] fetch_ptr_next;
  logic [4:0] free_ptr_next;

  // A flush empties the queue around the enqueue pointer
  assign enqueue_ptr_next = enqueue_ptr + {4'd0, enqueue_valid};
  assign fetch_ptr_next   = flush ? enqueue_ptr : fetch_ptr + {4'd0, fetch_advance};
  assign free_ptr_next    = flush ? enqueue_ptr : free_ptr + {4'd0, block_done};
  assign count_next       = enqueue_ptr_next - free_ptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_ptr  <= 5'd0;
      prefetch_ptr <= 5'd16;
      fetch_ptr    <= 5'd0;
      free_ptr     <= 5'd0;
    end else begin
      enqueue_ptr  <= enqueue_ptr_next;
      prefetch_ptr <= fetch_ptr_next + prefetch_depth_next;
      fetch_ptr    <= fetch_ptr_next;
      free_ptr     <= free_ptr_next;
    end
  end

  assign queue_empty = enqueue_ptr == free_ptr;
  assign head_valid  = enqueue_ptr != fetch_ptr;
  assign head_entry  = fetch_ptr[3:0];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [15:0][47:1]  start;
  logic [15:0][47:12] page;
  logic [15:0][4:0]   length;
  logic [15:0]        taken;
  logic [15:0][7:0]   tag;
  logic [15:0]        malformed;
  logic [15:0]        lower_used;
  logic [15:0]        upper_used;
  logic [15:0]        write_entry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_entry[i] = enqueue_valid && (enqueue_ptr[3:0] == 4'(i));
    end
  end

  // The block fields are written once per entry, through a clock gate
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic         entry_clk;
    logic [47:1]  entry_start;
    logic [47:12] entry_page;
    logic [4:0]   entry_length;
    logic         entry_taken;
    logic [7:0]   entry_tag;
    logic         entry_malformed;
    logic         entry_lower_used;
    logic         entry_upper_used;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_start      <= enqueue_start;
      entry_page       <= enqueue_page;
      entry_length     <= enqueue_length;
      entry_taken      <= enqueue_taken;
      entry_tag        <= enqueue_tag;
      entry_malformed  <= enqueue_malformed;
      entry_lower_used <= enqueue_lower_used;
      entry_upper_used <= enqueue_upper_used;
    end

    assign start[i]      = entry_start;
    assign page[i]       = entry_page;
    assign length[i]     = entry_length;
    assign taken[i]      = entry_taken;
    assign tag[i]        = entry_tag;
    assign malformed[i]  = entry_malformed;
    assign lower_used[i] = entry_lower_used;
    assign upper_used[i] = entry_upper_used;
  end

  // --------------------------------------------------------------------------
  // Window states
  // --------------------------------------------------------------------------

  // Each source moves a window out of a state that no other source leaves in
  // the same cycle: issue from pending, the check from lookup, the return
  // match from wait and resident.
  logic [15:0][1:0] lower_state;
  logic [15:0][1:0] lower_pair;
  logic [15:0][5:0] lower_row;
  logic [15:0][1:0] upper_state;
  logic [15:0][1:0] upper_pair;
  logic [15:0][5:0] upper_row;
  logic [1:0]       enqueue_state;

  assign enqueue_state = enqueue_lookup ? WINDOW_LOOKUP : WINDOW_PENDING;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        lower_state[i] <= WINDOW_PENDING;
        upper_state[i] <= WINDOW_PENDING;
      end else if (write_entry[i]) begin
        lower_state[i] <= enqueue_state;
        upper_state[i] <= enqueue_state;
      end else begin
        if (result_lower_valid && result_entry == 4'(i)) begin
          lower_state[i] <= result_lower_state;
        end else if (return_lower_resident[i]) begin
          lower_state[i] <= WINDOW_RESIDENT;
        end else if (return_lower_pending[i]) begin
          lower_state[i] <= WINDOW_PENDING;
        end else if (issue_valid && issue_lower && issue_entry == 4'(i)) begin
          lower_state[i] <= WINDOW_LOOKUP;
        end
        if (result_upper_valid && result_entry == 4'(i)) begin
          upper_state[i] <= result_upper_state;
        end else if (return_upper_resident[i]) begin
          upper_state[i] <= WINDOW_RESIDENT;
        end else if (return_upper_pending[i]) begin
          upper_state[i] <= WINDOW_PENDING;
        end else if (issue_valid && issue_upper && issue_entry == 4'(i)) begin
          upper_state[i] <= WINDOW_LOOKUP;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (result_lower_valid && result_entry == 4'(i)) begin
        lower_pair[i] <= result_lower_pair;
        lower_row[i]  <= result_lower_row;
      end
      if (result_upper_valid && result_entry == 4'(i)) begin
        upper_pair[i] <= result_upper_pair;
        upper_row[i]  <= result_upper_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Views
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_lower_pending[i] = lower_used[i] && lower_state[i] == WINDOW_PENDING;
      entry_upper_pending[i] = upper_used[i] && upper_state[i] == WINDOW_PENDING;
      entry_first_upper[i]   = start[i][5];
      entry_line[i]          = {page[i], start[i][11:6]};
    end
  end

  assign entry_lower_state = lower_state;
  assign entry_lower_pair  = lower_pair;
  assign entry_lower_row   = lower_row;
  assign entry_upper_state = upper_state;
  assign entry_upper_pair  = upper_pair;
  assign entry_upper_row   = upper_row;

  assign head_start       = start[head_entry];
  assign head_length      = length[head_entry];
  assign head_taken       = taken[head_entry];
  assign head_tag         = tag[head_entry];
  assign head_malformed   = malformed[head_entry];
  assign head_lower_used  = lower_used[head_entry];
  assign head_upper_used  = upper_used[head_entry];
  assign head_lower_state = lower_state[head_entry];
  assign head_lower_pair  = lower_pair[head_entry];
  assign head_lower_row   = lower_row[head_entry];
  assign head_upper_state = upper_state[head_entry];
  assign head_upper_pair  = upper_pair[head_entry];
  assign head_upper_row   = upper_row[head_entry];

endmodule
