// ============================================================================
// ftq_aligner.sv: block alignment and packet compaction
// ============================================================================

module ftq_aligner (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_early,
  input  logic           scan_en,
  input  logic           flush_request,

  input  logic           window_valid,
  output logic           window_ready,
  input  logic [255:0]   window_data,
  input  logic [15:0]    window_length,
  input  logic [15:0]    window_fault,
  input  logic [47:1]    block_start,
  input  logic [15:0]    block_offset_hot,
  input  logic [4:0]     block_length,
  input  logic           block_taken,
  input  logic [7:0]     block_tag,
  input  logic           block_malformed,
  input  logic           block_page_first,
  input  logic           block_page_end,
  input  logic           crossbar_empty,

  output logic           dec_valid,
  input  logic           dec_ready,
  output logic [47:1]    dec_pc,
  output logic [255:0]   dec_instr,
  output logic [7:0]     dec_slot_valid,
  output logic [7:0]     dec_rvc,
  output logic [7:0]     dec_fault,
  output logic [7:0]     dec_block_tag,
  output logic           dec_taken,

  output logic           block_done,
  output logic           pipeline_empty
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
  // Instruction walk
  // --------------------------------------------------------------------------

  // Positions are one-hot over the 16 parcels. A step table holds, for each
  // parcel i, the position reached after a number of instructions starting
  // there (row i at bits 16i+15:16i). Tables for 2 and 4 instructions are
  // built by squaring, so the start of instruction k is found in log2(k)
  // look-ups.
  function automatic logic [255:0] single_step(input logic [15:0] lengths);
    logic [255:0] steps;
    steps = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < 15)
        steps[16*i+i+1] = !lengths[i];
      if (i < 14)
        steps[16*i+i+2] = lengths[i];
    end
    return steps;
  endfunction

  function automatic logic [255:0] double_step(input logic [255:0] steps);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++)
        result[16*i +: 16] = result[16*i +: 16] | (steps[16*i+j] ? steps[16*j +: 16] : 16'd0);
    return result;
  endfunction

  function automatic logic [15:0] advance(input logic [255:0] steps, input logic [15:0] position);
    logic [15:0] result;
    result = '0;
    for (int j = 0; j < 16; j++)
      result = result | (position[j] ? steps[16*j +: 16] : 16'd0);
    return result;
  endfunction

  // Start flags by parallel prefix. Each parcel maps its own start flag to
  // that of the next parcel. A map is kept as its results for flag 0 and
  // flag 1, and maps are composed over doubling spans.
  function automatic logic [15:0] instruction_starts(input logic [15:0] lengths);
    logic [15:0] from_zero;
    logic [15:0] from_one;
    logic        zero_next;
    logic        one_next;
    from_zero = '1;
    from_one  = ~lengths;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int j = 15; j >= span; j--) begin
        zero_next    = from_zero[j-span] ? from_one[j] : from_zero[j];
        one_next     = from_one[j-span] ? from_one[j] : from_zero[j];
        from_zero[j] = zero_next;
        from_one[j]  = one_next;
      end
    end
    return {from_one[14:0], 1'b1};
  endfunction

  function automatic logic [3:0] position_index(input logic [15:0] position);
    logic [3:0] index;
    index = '0;
    for (int j = 0; j < 16; j++)
      index = index | (position[j] ? j[3:0] : 4'd0);
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: rotate and find boundaries
  // --------------------------------------------------------------------------

  logic              held_valid;
  logic [15:0]       held_data;
  logic              held_fault;
  logic [47:12]      held_page;

  logic [255:0]      rotated_data;
  logic [15:0]       rotated_fault;
  logic [15:0]       in_block;
  logic [15:0]       last_parcel;
  logic              joined;
  logic              dropped;
  logic [15:0]       length_bits;
  logic [15:0]       starts;
  logic              tail_open;
  logic              hold_tail;
  logic [15:0]       valid_parcels;
  logic [255:0]      steps_one;
  logic [255:0]      steps_two;
  logic [255:0]      steps_four;
  logic [15:0]       instruction_position [9];
  logic [15:0]       first_select [8];
  logic [15:0]       ninth_position;
  logic [14:0]       upper_keep;
  logic [15:0]       position_fault;
  logic [15:0]       position_rvc;
  logic [15:0]       first_low;
  logic [15:0]       first_high;

  // rotate to the block start, selected by its one-hot offset
  always_comb begin
    rotated_data  = '0;
    rotated_fault = '0;
    for (int o = 0; o < 16; o++) begin
      rotated_data  = rotated_data  | ({256{block_offset_hot[o]}} & 256'({window_data, window_data} >> (16 * o)));
      rotated_fault = rotated_fault | ({16{block_offset_hot[o]}} & 16'({window_fault, window_fault} >> o));
    end
  end

  // parcels of the block
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      in_block[j]    = block_length > 5'(j);
      last_parcel[j] = block_length == 5'(j + 1);
    end
  end

  // a joined instruction stands at parcel 0 and takes one parcel of the block
  assign joined      = held_valid && block_page_first && !block_malformed;
  assign dropped     = held_valid && !joined;
  assign length_bits = window_length & ~{15'd0, joined};

  // held tail: page end is clear on a taken block
  assign starts    = instruction_starts(length_bits);
  assign tail_open = |(last_parcel & starts & length_bits);
  assign hold_tail = tail_open && block_page_end && !block_malformed;

  assign valid_parcels = block_malformed ? 16'd0 : in_block & ~(last_parcel & {16{hold_tail}});

  assign steps_one  = single_step(length_bits);
  assign steps_two  = double_step(steps_one);
  assign steps_four = double_step(steps_two);

  always_comb begin
    instruction_position[0] = 16'd1;
    instruction_position[1] = steps_one[15:0];
    instruction_position[2] = steps_two[15:0];
    instruction_position[3] = advance(steps_one, instruction_position[2]);
    instruction_position[4] = steps_four[15:0];
    instruction_position[5] = advance(steps_one, instruction_position[4]);
    instruction_position[6] = advance(steps_two, instruction_position[4]);
    instruction_position[7] = advance(steps_four, instruction_position[3]);
    instruction_position[8] = advance(steps_four, instruction_position[4]);
  end

  // first packet selects
  always_comb begin
    for (int k = 0; k < 8; k++)
      first_select[k] = instruction_position[k] & valid_parcels;
  end

  assign ninth_position = instruction_position[8] & valid_parcels;

  // instruction attributes per parcel
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      upper_keep[j] = length_bits[j] && in_block[j+1];
      position_fault[j] = rotated_fault[j] || length_bits[j] && (!in_block[j+1] || rotated_fault[j+1]);
    end
    position_fault[15] = rotated_fault[15] || length_bits[15];

    // A dropped parcel marks the block's first slot. A block whose only parcel
    // is held has no slot, and the mark is lost with the dropped parcel.
    position_fault[0] = position_fault[0] || joined && held_fault || dropped;

    position_rvc    = ~length_bits;
    position_rvc[0] = !length_bits[0] && !joined;
  end

  assign first_low  = joined ? held_data : rotated_data[15:0];
  assign first_high = joined ? rotated_data[15:0] : upper_keep[0] ? rotated_data[31:16] : 16'd0;

  // --------------------------------------------------------------------------
  // Stage 1 register
  // --------------------------------------------------------------------------

  logic              aligned_valid;
  logic [255:0]      aligned_data;
  logic [15:0]       aligned_first_high;
  logic [14:1]       aligned_keep;
  logic [15:0]       aligned_fault;
  logic [15:0]       aligned_rvc;
  logic [15:8]       aligned_ninth;
  logic [15:8]       aligned_length;
  logic [15:9]       aligned_parcels;
  logic              aligned_two;
  logic              aligned_joined;
  logic              aligned_malformed;
  logic [47:1]       aligned_start;
  logic [47:12]      aligned_joined_page;
  logic              aligned_taken;
  logic [7:0]        aligned_tag;

  logic              window_take;
  logic              produce;
  logic              second_packet;
  logic              last_packet;
  logic              skid_valid;
  logic              skid_held;

  assign produce      = aligned_valid && !skid_held;
  assign last_packet  = second_packet || !aligned_two;
  assign window_ready = !aligned_valid || produce && last_packet;
  assign window_take  = window_valid && window_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      second_packet <= 1'b0;
      held_valid    <= 1'b0;
    end else if (flush) begin
      aligned_valid <= 1'b0;
      second_packet <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      if (window_ready)
        aligned_valid <= window_valid;
      if (produce)
        second_packet <= !second_packet && aligned_two;
      if (window_take)
        held_valid <= hold_tail;
    end
  end

  // The held parcel ends its page, so it is always folded parcel 15. Its
  // page is kept for the address of the joined instruction, which is the
  // page before the joining block's.
  // The wide registers of this unit load through clock gates, so an enable
  // drives one gate instead of a hold multiplexer on every bit
  logic held_clk;
  logic aligned_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (window_take && hold_tail),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (window_take),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data  <= window_data[255:240];
    held_fault <= window_fault[15];
    held_page  <= block_start[47:12];
  end

  always_ff @(posedge aligned_clk) begin
    aligned_data        <= {rotated_data[255:16], first_low};
    aligned_first_high  <= first_high;
    aligned_keep        <= upper_keep[14:1];
    aligned_fault       <= position_fault;
    aligned_rvc         <= position_rvc;
    aligned_ninth       <= ninth_position[15:8];
    aligned_length      <= length_bits[15:8];
    aligned_parcels     <= valid_parcels[15:9];
    aligned_two         <= |ninth_position;
    aligned_joined      <= joined;
    aligned_malformed   <= block_malformed;
    aligned_start       <= block_start;
    aligned_joined_page <= held_page;
    aligned_taken       <= block_taken;
    aligned_tag         <= block_tag;
  end

  // --------------------------------------------------------------------------
  // Second packet selects
  // --------------------------------------------------------------------------

  // Built while the first packet leaves, and held with the block for the
  // next cycle.
  logic [255:0]      upper_steps_one;
  logic [255:0]      upper_steps_two;
  logic [255:0]      upper_steps_four;
  logic [15:0]       upper_position [8];
  logic [15:0]       upper_select [8];
  logic [11:1]       second_pc_low;

  assign upper_steps_one  = single_step({aligned_length, 8'd0});
  assign upper_steps_two  = double_step(upper_steps_one);
  assign upper_steps_four = double_step(upper_steps_two);

  always_comb begin
    upper_position[0] = {aligned_ninth, 8'd0};
    upper_position[1] = advance(upper_steps_one, upper_position[0]);
    upper_position[2] = advance(upper_steps_two, upper_position[0]);
    upper_position[3] = advance(upper_steps_two, upper_position[1]);
    upper_position[4] = advance(upper_steps_four, upper_position[0]);
    upper_position[5] = advance(upper_steps_four, upper_position[1]);
    upper_position[6] = advance(upper_steps_four, upper_position[2]);
    upper_position[7] = advance(upper_steps_four, upper_position[3]);
  end

  // the ninth position is already masked
  always_comb begin
    upper_select[0] = upper_position[0];
    for (int k = 1; k < 8; k++)
      upper_select[k] = upper_position[k] & {aligned_parcels, 9'd0};
  end

  logic second_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (!second_packet),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_pc_low <= aligned_start[11:1] + {7'd0, position_index({aligned_ninth, 8'd0})};
  end

  // --------------------------------------------------------------------------
  // Stage 2: compaction
  // --------------------------------------------------------------------------

  logic [15:0]       select [8];
  logic [15:0]       parcel_low [16];
  logic [15:0]       parcel_high [16];
  logic [47:1]       packet_pc;
  logic [255:0]      packet_instr;
  logic [7:0]        packet_slot_valid;
  logic [7:0]        packet_rvc;
  logic [7:0]        packet_fault;
  logic              packet_taken;

  // Slot selects of this packet. Instruction k of a block starts between
  // parcels k and 2k, and the second packet's slot k at parcel 8+k or
  // above, so each slot takes its instruction from only nine parcels.
  logic [15:0] first_reach [8];
  logic [15:0] second_reach [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 16; j++) begin
        first_reach[k][j]  = j >= k && j <= 2 * k;
        second_reach[k][j] = j >= 8 + k;
      end
    end
  end

  // The selects of the packet being made are held in one register, loaded
  // with the first packet's when the block is taken and with the second
  // packet's when the first leaves, so compaction needs no choice between
  // them. The array is packed because synthesis took an unpacked one for a
  // memory and widened it to two 64-bit words, whose flops then carried the
  // names of other slots' selects.
  logic [7:0][15:0] packet_select;
  logic        second_load;
  logic        select_clk;

  assign second_load = produce && !second_packet && aligned_two;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (window_take || second_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int k = 0; k < 8; k++)
      packet_select[k] <= window_take ? first_select[k] & first_reach[k] : upper_select[k] & second_reach[k];
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      select[k] = packet_select[k];
  end

  // instruction word at each parcel
  always_comb begin
    for (int j = 0; j < 16; j++)
      parcel_low[j] = aligned_data[16*j +: 16];

    parcel_high[0] = aligned_first_high;
    for (int j = 1; j < 15; j++)
      parcel_high[j] = aligned_keep[j] ? aligned_data[16*(j+1) +: 16] : 16'd0;
    parcel_high[15] = 16'd0;
  end

  // slot compaction
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      packet_instr[32*k +: 32] = '0;
      for (int j = 0; j < 16; j++)
        packet_instr[32*k +: 32] = packet_instr[32*k +: 32] | (select[k][j] ? {parcel_high[j], parcel_low[j]} : 32'd0);

      packet_slot_valid[k] = |select[k];
      packet_fault[k]      = |(select[k] & aligned_fault);
      packet_rvc[k]        = |(select[k] & aligned_rvc);
    end

    // a malformed block carries no selects
    packet_slot_valid[0] = packet_slot_valid[0] || aligned_malformed;
    packet_fault[0]      = packet_fault[0] || aligned_malformed;
  end

  // slot 0 address
  always_comb begin
    if (second_packet)
      packet_pc = {aligned_start[47:12], second_pc_low};
    else if (aligned_joined)
      packet_pc = {aligned_joined_page, 11'h7ff};
    else
      packet_pc = aligned_start;
  end

  assign packet_taken = aligned_taken && last_packet;

  // --------------------------------------------------------------------------
  // Decode port
  // --------------------------------------------------------------------------

  // The pipeline sees only the skid flag, never dec_ready. A packet made
  // while decode holds the port goes to the skid register and leaves next.
  logic         output_free;
  logic         output_load;
  logic         dec_last;
  logic [47:1]  skid_pc;
  logic [255:0] skid_instr;
  logic [7:0]   skid_slot_valid;
  logic [7:0]   skid_rvc;
  logic [7:0]   skid_fault;
  logic [7:0]   skid_tag;
  logic         skid_taken;
  logic         skid_last;

  assign output_free = !dec_valid || dec_ready;
  assign output_load = output_free && (skid_held || produce);

  // The valid takes the reset one stage ahead of the unit's own, so that it
  // falls in the first cycle of the unit's reset
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      dec_valid <= 1'b0;
    end else if (flush) begin
      dec_valid <= 1'b0;
    end else if (output_free) begin
      dec_valid <= skid_held || produce;
    end
  end

  // skid_valid selects the port registers' inputs, so the pipeline control
  // takes an identical copy, skid_held, that carries no wide fan-out. The
  // keep stops synthesis from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_held  <= 1'b0;
    end else if (flush) begin
      skid_valid <= 1'b0;
      skid_held  <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
      skid_held  <= 1'b0;
    end else if (produce) begin
      skid_valid <= 1'b1;
      skid_held  <= 1'b1;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_held),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_pc         <= packet_pc;
    skid_instr      <= packet_instr;
    skid_slot_valid <= packet_slot_valid;
    skid_rvc        <= packet_rvc;
    skid_fault      <= packet_fault;
    skid_tag        <= aligned_tag;
    skid_taken      <= packet_taken;
    skid_last       <= last_packet;
  end

  // The port registers load through clock gates, so dec_ready reaches two
  // gate enables instead of a mux select on every bit. The gate of the
  // fields with a reset value opens in reset as well.
  logic dec_data_clk;
  logic dec_field_clk;

  clock_gate u_dec_data_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (dec_data_clk)
  );

  clock_gate u_dec_field_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dec_field_clk)
  );

  always_ff @(posedge dec_data_clk) begin
    dec_pc    <= skid_valid ? skid_pc : packet_pc;
    dec_instr <= skid_valid ? skid_instr : packet_instr;
    dec_last  <= skid_valid ? skid_last : last_packet;
  end

  always_ff @(posedge dec_field_clk) begin
    if (!rst_n) begin
      dec_slot_valid <= 8'd0;
      dec_rvc        <= 8'd0;
      dec_fault      <= 8'd0;
      dec_block_tag  <= 8'd0;
      dec_taken      <= 1'b0;
    end else begin
      dec_slot_valid <= skid_valid ? skid_slot_valid : packet_slot_valid;
      dec_rvc        <= skid_valid ? skid_rvc : packet_rvc;
      dec_fault      <= skid_valid ? skid_fault : packet_fault;
      dec_block_tag  <= skid_valid ? skid_tag : aligned_tag;
      dec_taken      <= skid_valid ? skid_taken : packet_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // registered, and dropped in the flush cycle so that an old block's
  // acceptance never frees a new entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= dec_valid && dec_ready && dec_last && !flush;
    end
  end

  assign pipeline_empty = crossbar_empty && !aligned_valid && !skid_held && !dec_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // a joined instruction starts in the page before its block's
  always_ff @(posedge clk) begin
    if (rst_n && window_take && joined) begin
      assert (held_page + 36'd1 == block_start[47:12]);
    end
  end

  // the skid flag's copies agree
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (skid_valid == skid_held);
    end
  end

  // the one-hot offset is the block's start offset
  always_ff @(posedge clk) begin
    if (rst_n && window_valid) begin
      assert (block_offset_hot == 16'd1 << block_start[4:1]);
    end
  end

  // every slot select lies within the parcels its slot can reach
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 8; k++) begin
        assert (!window_take || (first_select[k] & ~first_reach[k]) == 16'd0);
        assert (!second_load || (upper_select[k] & ~second_reach[k]) == 16'd0);
      end
    end
  end

endmodule
