// ============================================================================
// ftq_input.sv: predictor port register, block checks and tags
// ============================================================================

module ftq_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bp_valid,
  output logic         bp_ready,
  input  logic [47:1]  bp_start,
  input  logic [47:12] bp_page,
  input  logic [4:0]   bp_fallthrough,
  input  logic         bp_taken,
  input  logic [3:0]   bp_taken_slot,

  input  logic [7:0]   be_redirect_tag,
  input  logic         be_commit_valid,

  input  logic         flush_request,
  input  logic         hold,
  input  logic [4:0]   queue_count_next,

  output logic         enqueue_valid,
  output logic [47:1]  enqueue_start,
  output logic [47:12] enqueue_page,
  output logic [4:0]   enqueue_length,
  output logic         enqueue_taken,
  output logic         enqueue_malformed,
  output logic         enqueue_lower_used,
  output logic         enqueue_upper_used,
  output logic [5:0]   enqueue_lower_index,
  output logic [7:0]   enqueue_tag,
  output logic [41:0]  enqueue_line,
  output logic         enqueue_first_upper,
  output logic         input_empty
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

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         block_valid;
  logic [47:1]  block_start;
  logic [47:12] block_page;
  logic [4:0]   block_length;
  logic         block_taken;
  logic [3:0]   block_taken_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= bp_valid && bp_ready;
    end
  end

  // A block stays here one cycle only, because bp_ready is granted only when
  // the queue has an entry for it in the next cycle.
  always_ff @(posedge clk) begin
    block_start      <= bp_start;
    block_page       <= bp_page;
    block_length     <= bp_fallthrough;
    block_taken      <= bp_taken;
    block_taken_slot <= bp_taken_slot;
  end

  // --------------------------------------------------------------------------
  // Block checks and windows
  // --------------------------------------------------------------------------

  logic [11:0] page_parcel_end;
  logic [5:0]  half_parcel_end;
  logic        length_bad;
  logic        page_crossed;
  logic        taken_bad;
  logic        malformed;
  logic        half_crossed;

  assign page_parcel_end = {1'b0, block_start[11:1]} + {7'd0, block_length};
  assign half_parcel_end = {2'd0, block_start[4:1]} + {1'b0, block_length};

  assign length_bad   = (block_length == 5'd0) || (block_length > 5'd16);
  assign page_crossed = page_parcel_end > 12'd2048;
  assign taken_bad    = block_taken && ({1'b0, block_taken_slot} >= block_length);
  assign malformed    = length_bad || page_crossed || taken_bad;
  assign half_crossed = half_parcel_end > 6'd16;

  assign enqueue_valid       = block_valid && !flush;
  assign enqueue_start       = block_start;
  assign enqueue_page        = block_page;
  assign enqueue_length      = block_length;
  assign enqueue_taken       = block_taken;
  assign enqueue_malformed   = malformed;
  assign enqueue_lower_used  = !malformed && (!block_start[5] || half_crossed);
  assign enqueue_upper_used  = !malformed && (block_start[5] || half_crossed);
  assign enqueue_lower_index = block_start[11:6] + {5'd0, block_start[5]};
  assign enqueue_line        = {block_page, block_start[11:6]};
  assign enqueue_first_upper = block_start[5];
  assign input_empty         = !block_valid;

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  logic [7:0] next_tag;
  logic [7:0] commit_ptr;
  logic [7:0] redirect_tag;
  logic       commit_pulse;
  logic [7:0] next_tag_next;
  logic [7:0] commit_ptr_next;
  logic [7:0] uncommitted_next;

  always_ff @(posedge clk) begin
    redirect_tag <= be_redirect_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= be_commit_valid;
    end
  end

  // The commit of the redirect cycle counts first; the redirect then only
  // moves the next tag, so the count follows from the two pointers.
  assign commit_ptr_next  = commit_ptr + {7'd0, commit_pulse};
  assign next_tag_next    = flush ? redirect_tag + 8'd1 : next_tag + {7'd0, enqueue_valid};
  assign uncommitted_next = next_tag_next - commit_ptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag   <= 8'd0;
      commit_ptr <= 8'd0;
    end else begin
      next_tag   <= next_tag_next;
      commit_ptr <= commit_ptr_next;
    end
  end

  assign enqueue_tag = next_tag;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A block transferred now is counted as queued and as uncommitted, so the
  // one that bp_ready admits next always finds an entry and a free tag.
  logic transfer;
  logic queue_room;
  logic tag_room;

  assign transfer   = bp_valid && bp_ready;
  assign queue_room = ({1'b0, queue_count_next} + {5'd0, transfer}) < 6'd16;
  assign tag_room   = ({1'b0, uncommitted_next} + {8'd0, transfer}) < 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_ready <= 1'b0;
    end else begin
      bp_ready <= !hold && queue_room && tag_room;
    end
  end

endmodule
