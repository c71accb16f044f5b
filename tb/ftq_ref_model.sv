// ============================================================================
// ftq_ref_model.sv: transaction-level reference model of the fetch queue
// ============================================================================

package ftq_ref_model;

  // ==========================================================================
  // Transactions
  // ==========================================================================

  typedef struct packed {
    logic [47:1]  start;
    logic [47:12] page;
    logic [4:0]   length;
    logic         taken;
    logic [3:0]   taken_slot;
  } fetch_block_t;

  // Fields that the specification leaves open are masked out of the compare
  typedef struct packed {
    logic [47:1]  pc;
    logic [255:0] instr;
    logic [7:0]   slot_valid;
    logic [7:0]   rvc;
    logic [7:0]   fault;
    logic [7:0]   rvc_mask;
    logic [7:0]   fault_mask;
    logic [7:0]   tag;
    logic         taken;
    logic         pc_known;
    logic         taken_known;
    logic         first;
    logic         last;
    logic [31:0]  serial;
  } packet_t;

  typedef struct packed {
    logic [255:0] data;
    logic [15:0]  length;
    logic [7:0]   fault;
  } half_view_t;

  // freed: the row has been released since, so the line must be requested
  // again before it is read
  typedef struct packed {
    logic [1:0] pair;
    logic [5:0] row;
    logic [1:0] error;
    logic       read_fault;
    logic       freed;
  } row_record_t;

  localparam int PAGE_PARCELS = 2048;

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // The code style is set by PA[15:13]: mixed, 16-bit only, 32-bit only,
  // 16-bit with a 32-bit instruction in the last parcel of every page, half
  // and half.
  function automatic logic [15:0] memory_parcel(input logic [47:1] address);
    logic [63:0] hash;
    logic [15:0] parcel;
    hash   = mix64({16'h5eed, address});
    parcel = hash[15:0];
    case (address[15:13])
      3'd4: begin
        if (parcel[1:0] == 2'b11) parcel[1:0] = 2'b01;
      end
      3'd5: begin
        parcel[1:0] = 2'b11;
      end
      3'd6: begin
        if (parcel[1:0] == 2'b11) parcel[1:0] = 2'b10;
        if (address[11:1] == 11'h7ff) parcel[1:0] = 2'b11;
      end
      3'd7: begin
        parcel[1:0] = hash[16] ? 2'b11 : {1'b0, hash[17]};
      end
      default: ;
    endcase
    return parcel;
  endfunction

  function automatic logic [255:0] memory_half(input logic [47:5] half_line);
    logic [255:0] data;
    for (int k = 0; k < 16; k++) begin
      data[16*k +: 16] = memory_parcel({half_line, 4'(k)});
    end
    return data;
  endfunction

  function automatic bit starts_long(input logic [15:0] parcel);
    return parcel[1:0] == 2'b11;
  endfunction

  // ==========================================================================
  // Block rules
  // ==========================================================================

  function automatic logic [47:1] block_physical(input fetch_block_t block);
    return {block.page, block.start[11:1]};
  endfunction

  function automatic bit block_malformed(input fetch_block_t block);
    int offset;
    offset = int'(block.start[11:1]);
    if (block.length == 5'd0 || block.length > 5'd16) return 1'b1;
    if (offset + int'(block.length) > PAGE_PARCELS) return 1'b1;
    if (block.taken && block.taken_slot >= block.length) return 1'b1;
    return 1'b0;
  endfunction

  // Lines of a well-formed block, first line in line_first
  function automatic int block_lines(input fetch_block_t block, output logic [41:0] line_first,
                                     output logic [41:0] line_second);
    logic [47:1] first;
    logic [47:1] last;
    first       = block_physical(block);
    last        = first + 47'(block.length) - 47'd1;
    line_first  = first[47:6];
    line_second = last[47:6];
    return (line_second == line_first) ? 1 : 2;
  endfunction

  // ==========================================================================
  // Ring word
  // ==========================================================================

  // Stage k of the ring is bit k: bank enables in 0 to 7, the two return
  // stages in 8 and 9, depth[4] to depth[0] in 10 to 14
  localparam logic [14:0] RING_DEFAULT = 15'h04ff;
  localparam logic [14:0] RING_FIELDS  = 15'h7cff;

  function automatic logic [1:0] line_pair(input logic [41:0] line, input logic [14:0] word);
    logic [3:0] enabled;
    logic [1:0] pair;
    for (int p = 0; p < 4; p++) begin
      enabled[p] = word[2*p] & word[2*p + 1];
    end
    if (enabled == 4'd0) enabled = 4'hf;
    pair = line[1:0];
    for (int k = 0; k < 4; k++) begin
      if (enabled[pair]) return pair;
      pair = pair + 2'd1;
    end
    return pair;
  endfunction

  function automatic int word_depth(input logic [14:0] word);
    int depth;
    depth = int'({word[10], word[11], word[12], word[13], word[14]});
    if (depth == 0) depth = 1;
    if (depth > 16) depth = 16;
    return depth;
  endfunction

  // The ring behind its three input register stages. Each rising edge of
  // ring_clk acts on the controls sampled three edges earlier.
  class ring_reference;

    logic [3:0]  sampled[3];
    logic [14:0] stages;
    logic [14:0] shadow;
    bit          known;
    bit          in_reset;

    function new();
      for (int i = 0; i < 3; i++) sampled[i] = 4'bxxxx;
      stages   = RING_DEFAULT;
      shadow   = RING_DEFAULT;
      known    = 1'b0;
      in_reset = 1'b0;
    endfunction

    // One rising edge with the port values {ring_rst_n, ring_shift,
    // ring_update, ring_in}. Returns 1 when the shadow word was written.
    function bit clock(input logic [3:0] ports, output bit entered_reset, output bit left_reset);
      logic [3:0] acting;
      bit         updated;
      acting     = sampled[2];
      sampled[2] = sampled[1];
      sampled[1] = sampled[0];
      sampled[0] = ports;

      entered_reset = 1'b0;
      left_reset    = 1'b0;
      updated       = 1'b0;
      if (acting[3] === 1'b0) begin
        entered_reset = !in_reset;
        stages   = RING_DEFAULT;
        shadow   = RING_DEFAULT;
        known    = 1'b1;
        in_reset = 1'b1;
        return 1'b0;
      end
      if (!known || acting[3] !== 1'b1) return 1'b0;
      left_reset = in_reset;
      in_reset   = 1'b0;
      if (acting[1]) begin
        shadow  = stages & RING_FIELDS;
        updated = 1'b1;
      end
      if (acting[2]) stages = {stages[13:0], acting[0]};
      return updated;
    endfunction

    function logic ring_out();
      return stages[14];
    endfunction

  endclass

  // ==========================================================================
  // Core reset cycles
  // ==========================================================================

  // rst_n reaches every unit through three register stages. With rst_n first
  // low in cycle t and high again in u, cycles t to t+2 run normally, t+3 to
  // u+2 are in reset, and u+3 is the first cycle out of it. low_history[k]
  // is set when rst_n was low k cycles back, bit 0 being this cycle.
  typedef enum logic [1:0] {
    CORE_RUNNING,
    CORE_HELD,
    CORE_LEAVING
  } core_phase_t;

  localparam int RESET_STAGES = 3;

  function automatic core_phase_t core_phase(input logic [7:0] low_history);
    if (low_history[RESET_STAGES]) return CORE_HELD;
    if (low_history[RESET_STAGES + 1]) return CORE_LEAVING;
    return CORE_RUNNING;
  endfunction

  // A redirect or commit sampled before u+3 has no effect after the reset
  function automatic bit survives_reset(input longint sampled_cycle, input longint first_high);
    return sampled_cycle >= first_high + longint'(RESET_STAGES);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class ftq_reference;

    logic [7:0]   next_tag;
    fetch_block_t blocks[$];
    logic [7:0]   block_tags[$];
    int unsigned  block_serials[$];
    packet_t      packets[$];

    // parcel held across a page end
    bit           held_valid;
    logic [15:0]  held_parcel;
    bit           held_fault;
    logic [47:1]  held_next_start;

    // latest current-epoch request of each line in each pair, keyed {pair, line}
    row_record_t  line_rows[logic [43:0]];
    logic [14:0]  ring_word;
    string        complaint;

    function new();
      reset();
    endfunction

    function void reset();
      next_tag = 8'd0;
      blocks.delete();
      block_tags.delete();
      block_serials.delete();
      packets.delete();
      held_valid = 1'b0;
      line_rows.delete();
      complaint  = "";
      ring_word  = RING_DEFAULT;
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    function logic [7:0] push_block(input fetch_block_t block, input int unsigned serial);
      logic [7:0] tag;
      tag = next_tag;
      blocks.push_back(block);
      block_tags.push_back(tag);
      block_serials.push_back(serial);
      next_tag = next_tag + 8'd1;
      return tag;
    endfunction

    function void redirect(input logic [7:0] kept_tag);
      blocks.delete();
      block_tags.delete();
      block_serials.delete();
      packets.delete();
      held_valid = 1'b0;
      next_tag   = kept_tag + 8'd1;
    endfunction

    function bit idle();
      return blocks.size() == 0 && packets.size() == 0;
    endfunction

    function int queued_blocks();
      return blocks.size();
    endfunction

    function void note_request(input logic [41:0] line, input logic [7:0] id);
      row_record_t record;
      record                      = '0;
      record.pair                 = id[7:6];
      record.row                  = id[5:0];
      line_rows[{id[7:6], line}]  = record;
    endfunction

    // A redirect frees rows marked for replacement, and an invalidate every row
    function void release_rows(input bit everything);
      foreach (line_rows[key]) begin
        if (everything || line_rows[key].error != 2'b00 || line_rows[key].read_fault) begin
          line_rows[key].freed = 1'b1;
        end
      end
    endfunction

    // A row still in flight at a redirect turns stale and is never matched again
    function void release_line(input logic [41:0] line, input logic [7:0] id);
      if (line_rows.exists({id[7:6], line}) && line_rows[{id[7:6], line}].row == id[5:0]) begin
        line_rows[{id[7:6], line}].freed = 1'b1;
      end
    endfunction

    function void note_beat(input logic [41:0] line, input logic [7:0] id, input bit half, input bit error);
      if (error && line_rows.exists({id[7:6], line}) && line_rows[{id[7:6], line}].row == id[5:0]) begin
        line_rows[{id[7:6], line}].error[half] = 1'b1;
      end
    endfunction

    // The row a read of the line finds: the one in the line's pair under the
    // ring word, or a copy that an earlier word left in another pair
    function bit find_row(input logic [41:0] line, output logic [43:0] key);
      logic [1:0] pair;
      pair = line_pair(line, ring_word);
      key  = {pair, line};
      if (line_rows.exists(key) && !line_rows[key].freed) return 1'b1;
      for (int p = 0; p < 4; p++) begin
        key = {2'(p), line};
        if (line_rows.exists(key) && !line_rows[key].freed) return 1'b1;
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Half-line as the aligner receives it
    // ------------------------------------------------------------------------

    function half_view_t half_view(input logic [47:5] half_line);
      half_view_t  view;
      logic [27:0] predecode;
      logic [41:0] line;
      logic [43:0] key;
      bit          half;
      int          data_macro;
      int          predecode_macro;

      view.data = memory_half(half_line);
      for (int k = 0; k < 16; k++) begin
        predecode[k] = view.data[16*k +: 2] == 2'b11;
      end
      for (int i = 0; i < 8; i++) begin
        predecode[16 + i] = ^view.data[32*i +: 32];
      end
      for (int j = 0; j < 4; j++) begin
        predecode[24 + j] = ^predecode[4*j +: 4];
      end

      line = half_line[47:6];
      half = half_line[5];
      if (find_row(line, key)) begin
        if (line_rows[key].error[half]) begin
          predecode[23:16] = ~predecode[23:16];
        end
        data_macro      = 2 * (2 * int'(line_rows[key].pair) + int'(half));
        predecode_macro = data_macro + 1;
        if (sram_fault_pkg::stuck_enable[data_macro] && sram_fault_pkg::stuck_bit[data_macro] < 256) begin
          view.data[sram_fault_pkg::stuck_bit[data_macro]] = sram_fault_pkg::stuck_value[data_macro];
        end
        if (sram_fault_pkg::stuck_enable[predecode_macro] && sram_fault_pkg::stuck_bit[predecode_macro] < 28) begin
          predecode[sram_fault_pkg::stuck_bit[predecode_macro]] = sram_fault_pkg::stuck_value[predecode_macro];
        end
      end

      view.length = predecode[15:0];
      for (int i = 0; i < 8; i++) begin
        view.fault[i] = ((^view.data[32*i +: 32]) != predecode[16 + i])
                      || ((^predecode[4*(i/2) +: 4]) != predecode[24 + i/2]);
      end
      return view;
    endfunction

    // A line whose row can report a fault, so a redirect may free it
    function bit line_may_fault(input logic [41:0] line);
      half_view_t  view;
      logic [43:0] key;
      if (!find_row(line, key)) return 1'b0;
      view = half_view({line, 1'b0});
      if (view.fault != 8'd0) return 1'b1;
      view = half_view({line, 1'b1});
      return view.fault != 8'd0;
    endfunction

    // ------------------------------------------------------------------------
    // Packet prediction
    // ------------------------------------------------------------------------

    protected function void expand_next();
      fetch_block_t block;
      logic [7:0]   tag;
      int unsigned  serial;
      logic [47:1]  physical;
      int           length;
      int           count;
      int           position;
      int           packet_count;
      logic [47:1]  pcs[17];
      logic [31:0]  words[17];
      bit           rvcs[17];
      bit           faults[17];
      bit           fault_known[17];
      logic [15:0]  parcels[16];
      bit           long_starts[16];
      bit           parcel_faults[16];
      logic [47:5]  view_line[2];
      half_view_t   views[2];
      logic [43:0]  key;
      int           view_count;
      bit           page_end;
      packet_t      packet;

      block  = blocks.pop_front();
      tag    = block_tags.pop_front();
      serial = block_serials.pop_front();

      packet             = '0;
      packet.tag         = tag;
      packet.serial      = serial;
      packet.first       = 1'b1;
      packet.last        = 1'b1;
      packet.pc_known    = 1'b1;
      packet.taken_known = 1'b1;

      if (block_malformed(block)) begin
        held_valid          = 1'b0;
        packet.pc           = block.start;
        packet.slot_valid   = 8'h01;
        packet.fault        = 8'h01;
        packet.fault_mask   = 8'h01;
        packet.rvc_mask     = 8'h00;
        packet.taken_known  = 1'b0;
        packets.push_back(packet);
        return;
      end

      // parcels with their length bits and word faults
      physical   = block_physical(block);
      length     = int'(block.length);
      view_count = 0;
      for (int i = 0; i < length; i++) begin
        logic [47:1] address;
        int          slot;
        address = physical + 47'(i);
        slot    = -1;
        for (int v = 0; v < view_count; v++) begin
          if (view_line[v] == address[47:5]) slot = v;
        end
        if (slot < 0) begin
          slot            = view_count;
          view_line[slot] = address[47:5];
          views[slot]     = half_view(address[47:5]);
          view_count++;
          if (!find_row(address[47:6], key)) begin
            complaint = $sformatf("packet built from line %h with no row holding it since its last request or release",
                                  address[47:6]);
          end else if (views[slot].fault != 8'd0) begin
            // the read marks a row that reports a fault for replacement
            line_rows[key].read_fault = 1'b1;
          end
        end
        parcels[i]       = views[slot].data[16*int'(address[4:1]) +: 16];
        long_starts[i]   = views[slot].length[int'(address[4:1])];
        parcel_faults[i] = views[slot].fault[int'(address[4:1]) / 2];
      end

      // instructions
      for (int i = 0; i < 17; i++) begin
        fault_known[i] = 1'b1;
      end
      count    = 0;
      position = 0;
      if (held_valid) begin
        if (block.start == held_next_start) begin
          pcs[0]    = block.start - 47'd1;
          words[0]  = {parcels[0], held_parcel};
          rvcs[0]   = 1'b0;
          faults[0] = held_fault | parcel_faults[0];
          count     = 1;
          position  = 1;
        end else begin
          // a dropped parcel may or may not flag the next slot
          fault_known[0] = 1'b0;
        end
      end
      held_valid = 1'b0;
      page_end   = int'(block.start[11:1]) + length == PAGE_PARCELS;

      while (position < length) begin
        pcs[count] = block.start + 47'(position);
        if (long_starts[position]) begin
          if (position + 1 < length) begin
            words[count]  = {parcels[position + 1], parcels[position]};
            rvcs[count]   = 1'b0;
            faults[count] = parcel_faults[position] | parcel_faults[position + 1];
            position += 2;
            count++;
          end else if (page_end && !block.taken) begin
            held_valid      = 1'b1;
            held_parcel     = parcels[position];
            held_fault      = parcel_faults[position];
            held_next_start = block.start + 47'(length);
            position += 1;
          end else begin
            words[count]  = {16'h0000, parcels[position]};
            rvcs[count]   = 1'b0;
            faults[count] = 1'b1;
            position += 1;
            count++;
          end
        end else begin
          words[count]  = {16'h0000, parcels[position]};
          rvcs[count]   = 1'b1;
          faults[count] = parcel_faults[position];
          position += 1;
          count++;
        end
      end

      // packets of up to eight instructions
      packet_count = (count > 8) ? 2 : 1;
      for (int p = 0; p < packet_count; p++) begin
        int first_slot;
        int slots;
        first_slot        = 8 * p;
        slots             = count - first_slot;
        if (slots > 8) slots = 8;
        packet.first      = p == 0;
        packet.last       = p == packet_count - 1;
        packet.instr      = '0;
        packet.slot_valid = '0;
        packet.rvc        = '0;
        packet.fault      = '0;
        packet.rvc_mask   = '0;
        packet.fault_mask = '0;
        packet.pc_known   = slots > 0;
        packet.pc         = (slots > 0) ? pcs[first_slot] : block.start;
        packet.taken      = packet.last && block.taken;
        for (int s = 0; s < slots; s++) begin
          packet.instr[32*s +: 32] = words[first_slot + s];
          packet.slot_valid[s]     = 1'b1;
          packet.rvc[s]            = rvcs[first_slot + s];
          packet.fault[s]          = faults[first_slot + s];
          packet.rvc_mask[s]       = 1'b1;
          packet.fault_mask[s]     = fault_known[first_slot + s];
        end
        packets.push_back(packet);
      end
    endfunction

    function bit next_packet(output packet_t packet);
      if (packets.size() == 0) begin
        if (blocks.size() == 0) return 1'b0;
        expand_next();
      end
      packet = packets.pop_front();
      return 1'b1;
    endfunction

    // The packet that decode is to see next, left in place
    function bit peek_packet(output packet_t packet);
      if (packets.size() == 0) begin
        if (blocks.size() == 0) return 1'b0;
        expand_next();
      end
      packet = packets[0];
      return 1'b1;
    endfunction

    // A copy that goes on along the path a redirect has just left
    function ftq_reference copy();
      ftq_reference twin;
      twin                 = new();
      twin.next_tag        = next_tag;
      twin.blocks          = blocks;
      twin.block_tags      = block_tags;
      twin.block_serials   = block_serials;
      twin.packets         = packets;
      twin.held_valid      = held_valid;
      twin.held_parcel     = held_parcel;
      twin.held_fault      = held_fault;
      twin.held_next_start = held_next_start;
      twin.line_rows       = line_rows;
      twin.ring_word       = ring_word;
      twin.complaint       = complaint;
      return twin;
    endfunction

  endclass

endpackage
