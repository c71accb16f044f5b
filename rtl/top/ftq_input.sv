// ============================================================================
// ftq_input.sv: predictor input register, block checks and tags
// ============================================================================

module ftq_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_early,

  output logic         bp_ready,

  input  logic         west_valid,
  input  logic [47:1]  west_start,
  input  logic [47:12] west_page,
  input  logic [4:0]   west_fallthrough,
  input  logic         west_taken,
  input  logic [3:0]   west_taken_slot,

  input  logic         flush_request,
  input  logic [7:0]   flush_tag,
  input  logic         commit_request,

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
  // Block checks
  // --------------------------------------------------------------------------

  // The block reaches this unit from the west-edge register, about 500 um
  // away, and the checks run on the way, ahead of the input register. The
  // block then leaves the input register for the queue and the lookup with
  // little left to compute. Whether the block starts in its page's last
  // half-line is found here as well, apart from the next-line increment
  // below, whose carry synthesis would otherwise share.
  logic length_bad;
  logic taken_bad;
  logic half_crossed;

  // A block crosses its first half-line when its length exceeds the parcels
  // left in it, compared for each start offset so that no adder is needed
  always_comb begin
    half_crossed = 1'b0;
    for (int offset = 0; offset < 16; offset++) begin
      half_crossed = half_crossed || (west_start[4:1] == 4'(offset) && west_fallthrough > 5'(16 - offset));
    end
  end

  assign length_bad = (west_fallthrough == 5'd0) || (west_fallthrough > 5'd16);
  assign taken_bad  = west_taken && ({1'b0, west_taken_slot} >= west_fallthrough);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic         block_valid;
  logic [47:1]  block_start;
  logic [47:12] block_page;
  logic [4:0]   block_length;
  logic         block_taken;
  logic         block_page_last;
  logic         block_length_bad;
  logic         block_taken_bad;
  logic         block_half_crossed;
  logic         page_crossed;
  logic         malformed;

  // The west-edge register is left alone by a flush, so the block in it when
  // the flush acts is the first block of the new path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= west_valid;
    end
  end

  // A block stays here one cycle only, because bp_ready is granted only when
  // the queue has an entry for it
  always_ff @(posedge clk) begin
    block_start        <= west_start;
    block_page         <= west_page;
    block_length       <= west_fallthrough;
    block_taken        <= west_taken;
    block_page_last    <= &west_start[11:5];
    block_length_bad   <= length_bad;
    block_taken_bad    <= taken_bad;
    block_half_crossed <= half_crossed;
  end

  // A block of at most 16 parcels crosses its page only from the page's last
  // half-line, and then exactly when it crosses that half-line. A longer
  // block is malformed anyway.
  assign page_crossed = block_page_last && block_half_crossed;
  assign malformed    = block_length_bad || page_crossed || block_taken_bad;

  // The lower window of a block that starts in an upper half lies in the
  // next line
  assign enqueue_valid       = block_valid && !flush;
  assign enqueue_start       = block_start;
  assign enqueue_page        = block_page;
  assign enqueue_length      = block_length;
  assign enqueue_taken       = block_taken;
  assign enqueue_malformed   = malformed;
  assign enqueue_lower_used  = !malformed && (!block_start[5] || block_half_crossed);
  assign enqueue_upper_used  = !malformed && (block_start[5] || block_half_crossed);
  assign enqueue_lower_index = block_start[11:6] + {5'd0, block_start[5]};
  assign enqueue_line        = {block_page, block_start[11:6]};
  assign enqueue_first_upper = block_start[5];
  assign input_empty         = !block_valid && !west_valid;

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
    redirect_tag <= flush_tag;
  end

  // The commit is registered like the redirect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= commit_request;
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

  // The block in the west-edge register and the one that bp_ready may admit
  // now are both counted as queued and as uncommitted, so the one that
  // bp_ready admits next always finds an entry and a free tag. Commits reach
  // the count two cycles after they are sampled, which errs on the safe side.
  // A cycle with bp_ready high counts as a transfer whether or not bp_valid
  // is high. bp_valid arrives from the west pin with 445 ps of its cycle
  // gone, and its 530 um to this register missed by 50.4 ps (run top-cts-9).
  // Near a limit, bp_ready can then fall for one cycle that takes no block.
  logic [4:0] queue_ahead;
  logic [8:0] tags_ahead;
  logic       queue_room;
  logic       tag_room;

  assign queue_ahead = queue_count_next + {4'd0, west_valid};
  assign tags_ahead  = {1'b0, uncommitted_next} + {8'd0, west_valid};
  assign queue_room  = bp_ready ? queue_ahead < 5'd15 : queue_ahead < 5'd16;
  assign tag_room    = bp_ready ? tags_ahead < 9'd254 : tags_ahead < 9'd255;

  // bp_ready takes the reset one stage ahead of the unit's own, so that it
  // is low in exactly the cycles in which the unit is in reset and rises in
  // the first cycle out of it.
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      bp_ready <= 1'b0;
    end else begin
      bp_ready <= !hold && queue_room && tag_room;
    end
  end

endmodule
