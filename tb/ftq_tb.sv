// ============================================================================
// ftq_tb.sv: self-checking top-level testbench of ftq_top
// ============================================================================

module ftq_tb;

  import ftq_ref_model::*;

  // ==========================================================================
  // Run settings and common helpers
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  bit          trace;
  real         period_ns;
  longint      cycle;
  bit          bench_started;
  bit          finished;
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) return 0;
    return random_word() % limit;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_below($unsigned(high - low + 1)));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_below(100)) < percent;
  endfunction

  function automatic void fail(input string message);
    if (!finished) begin
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
      finished = 1'b1;
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    clk;
  logic    ring_clk;
  logic    tap_tck;
  bit      ring_clock_held = 1'b0;
  realtime clk_rises[2] = '{0.0, 0.0};

  localparam real TAP_PERIOD_NS = 40.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the last two rising edges of clk, the latest first
  always @(posedge clk) begin
    clk_rises[1] = clk_rises[0];
    clk_rises[0] = $realtime;
  end

  // ring_clk may be held low, and it keeps its phase when released
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      if (ring_clk || !ring_clock_held) ring_clk = ~ring_clk;
    end
  end

  initial begin
    tap_tck = 1'b0;
    #11.3;
    forever #(TAP_PERIOD_NS / 2.0) tap_tck = ~tap_tck;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         bp_valid;
  logic         bp_ready;
  logic [47:1]  bp_start;
  logic [47:12] bp_page;
  logic [4:0]   bp_fallthrough;
  logic         bp_taken;
  logic [3:0]   bp_taken_slot;
  logic         ic_req_valid;
  logic         ic_req_ready;
  logic [47:6]  ic_req_line;
  logic [7:0]   ic_req_id;
  logic [1:0]   ic_req_epoch;
  logic         ic_fill_valid;
  logic         ic_fill_beat;
  logic [7:0]   ic_fill_id;
  logic [1:0]   ic_fill_epoch;
  logic [255:0] ic_fill_data;
  logic         ic_fill_error;
  logic         ic_fill_credit;
  logic         dec_valid;
  logic         dec_ready;
  logic [47:1]  dec_pc;
  logic [255:0] dec_instr;
  logic [7:0]   dec_slot_valid;
  logic [7:0]   dec_rvc;
  logic [7:0]   dec_fault;
  logic [7:0]   dec_block_tag;
  logic         dec_taken;
  logic         be_redirect_valid;
  logic         be_redirect_invalidate;
  logic [7:0]   be_redirect_tag;
  logic         be_commit_valid;
  logic         ring_rst_n;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_in;
  logic         ring_out;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [3:0]   tap_idcode_version;
  logic [10:0]  tap_idcode_manufacturer;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  ftq_top dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .bp_valid               (bp_valid),
    .bp_ready               (bp_ready),
    .bp_start               (bp_start),
    .bp_page                (bp_page),
    .bp_fallthrough         (bp_fallthrough),
    .bp_taken               (bp_taken),
    .bp_taken_slot          (bp_taken_slot),
    .ic_req_valid           (ic_req_valid),
    .ic_req_ready           (ic_req_ready),
    .ic_req_line            (ic_req_line),
    .ic_req_id              (ic_req_id),
    .ic_req_epoch           (ic_req_epoch),
    .ic_fill_valid          (ic_fill_valid),
    .ic_fill_beat           (ic_fill_beat),
    .ic_fill_id             (ic_fill_id),
    .ic_fill_epoch          (ic_fill_epoch),
    .ic_fill_data           (ic_fill_data),
    .ic_fill_error          (ic_fill_error),
    .ic_fill_credit         (ic_fill_credit),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_pc                 (dec_pc),
    .dec_instr              (dec_instr),
    .dec_slot_valid         (dec_slot_valid),
    .dec_rvc                (dec_rvc),
    .dec_fault              (dec_fault),
    .dec_block_tag          (dec_block_tag),
    .dec_taken              (dec_taken),
    .be_redirect_valid      (be_redirect_valid),
    .be_redirect_invalidate (be_redirect_invalidate),
    .be_redirect_tag        (be_redirect_tag),
    .be_commit_valid        (be_commit_valid),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_shift             (ring_shift),
    .ring_update            (ring_update),
    .ring_in                (ring_in),
    .ring_out               (ring_out),
    .tap_tck                (tap_tck),
    .tap_tms                (tap_tms),
    .tap_tdi                (tap_tdi),
    .tap_tdo                (tap_tdo),
    .tap_tdo_en             (tap_tdo_en),
    .tap_idcode_version     (tap_idcode_version),
    .tap_idcode_manufacturer(tap_idcode_manufacturer),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ftq_reference reference;

  // reset
  int          reset_cycles_left;
  realtime     reset_due_ns;
  int          reset_due_length;
  logic [7:0]  reset_low_history;
  core_phase_t core_state;
  bit          core_known;
  longint      reset_first_low;
  longint      reset_first_high;
  longint      reset_exit_cycle;
  realtime     reset_sample_time;
  int          credit_grant_left;
  bit          reset_redirect_low;
  bit          reset_junk_from_t;
  longint      core_resets;

  // commands aimed at the end of reset
  bit          reset_backend_quiet;
  longint      forced_commit_cycle;
  longint      forced_redirect_cycle;
  logic [7:0]  forced_redirect_tag;
  int          commits_ahead;
  bit          first_request_seen;
  logic [1:0]  first_request_epoch;

  // blocks
  typedef struct {
    longint     transfer_cycle;
    bit         probe;
    longint     first_accept;
    longint     last_accept;
    logic [7:0] delivered_tag;
  } block_info_t;

  block_info_t  block_info[int unsigned];
  int unsigned  next_serial;
  bit           probe_next;
  int           max_probe_latency;
  int           probe_count;
  longint       needed_lines[logic [41:0]];
  longint       flush_count;

  // predictor
  fetch_block_t bp_queue[$];
  fetch_block_t loop_blocks[$];
  int           loop_index;
  bit           loop_mode;
  bit           generator_on;
  bit           presenting;
  fetch_block_t presented;
  int           bp_gap_percent;
  bit           redirect_clears_predictor;
  bit           transfer_now;
  fetch_block_t transfer_block;
  longint       transfers;
  longint       last_transfer_cycle;
  longint       discarded_transfers;
  longint       kept_after_redirect;
  longint       transfers_after_reset;

  logic [47:1]  gen_pc;
  bit           gen_continuation;
  bit           gen_last_held;
  int           gen_taken_percent;
  int           gen_malformed_percent;
  int           gen_page_end_percent;
  int           gen_cold_percent;
  int           gen_drop_held_percent;
  int           hot_window;
  logic [47:12] hot_pages[$];
  int unsigned  cold_index;

  // decode
  int           dec_ready_percent;
  bit           decode_hold;
  longint       packets_accepted;
  longint       packets_dropped;
  longint       last_accept_cycle;
  longint       last_drop_cycle;
  longint       last_dec_valid_cycle;
  longint       decode_open_cycle;
  longint       last_progress_cycle;
  bit           dec_waiting;
  logic [47:1]  dec_last_pc;
  logic [255:0] dec_last_instr;
  logic [7:0]   dec_last_valid;
  logic [7:0]   dec_last_tag;

  // back end
  typedef struct {
    logic [7:0] tag;
    bit         complete;
    longint     commit_cycle;
    bit         precommitted;
  } backend_entry_t;

  backend_entry_t backend_list[$];
  int           commit_delay;
  bit           commit_hold;
  longint       commit_open_cycle;
  logic [7:0]   commit_ptr;
  int           uncommitted;
  int           tag_view;
  bit           commit_now;
  longint       last_commit_cycle;
  bit           redirect_requested;
  bit           redirect_invalidate_request;
  int           redirect_tag_mode;
  bit           redirect_at_transfer;
  bit           redirect_with_commit;
  longint       redirect_not_before;
  int           random_redirect_per_mille;
  int           random_invalidate_percent;
  bit           redirect_now;
  bit           redirect_invalidate_now;
  logic [7:0]   redirect_tag;
  longint       last_redirect_cycle;
  longint       redirects;
  longint       redirects_with_commit;

  // redirect in flight: the flush two cycles on, and the path decode still sees
  longint       flush_cycles[$];
  bit           flush_invalidates[$];
  longint       old_path_cycles[$];
  ftq_reference old_paths[$];
  logic [2:0]   redirect_recent;
  logic [1:0]   commit_recent;
  bit           dec_quiet;

  // directed redirect cases
  bit           case_logging;
  longint       delivered_pc_cycle[logic [47:1]];
  bit           watch_transfer;
  longint       watched_cycle;
  int unsigned  watched_serial;
  longint       watched_dec_valid_cycle;
  longint       watched_requests;
  longint       ready_back_from;
  longint       ready_back_cycle;

  // one block offered in one cycle only, and the fall of bp_ready
  bit           aim_armed;
  bit           aim_once;
  longint       aim_cycle;
  fetch_block_t aim_block;
  bit           ready_fall_watch;
  longint       ready_fall_cycle;
  int           mbist_lag;
  int           mbist_end_lag;

  // instruction cache
  typedef struct {
    logic [41:0] line;
    logic [7:0]  id;
    logic [1:0]  epoch;
    longint      release_cycle;
    bit          stale;
    bit          hold;
    bit          hold_upper;
    int          upper_gap;
    longint      lower_cycle;
  } cache_request_t;

  // return timing for one line, taken from the protocol model cases
  typedef struct {
    int delay;
    int gap;
    bit hold;
  } cache_plan_t;

  cache_plan_t  cache_plans[logic [41:0]];

  cache_request_t cache_requests[$];
  bit           cache_active;
  cache_request_t cache_line;
  int           credits;
  int           req_ready_percent;
  int           cache_delay_min;
  int           cache_delay_max;
  bit           cache_hold_new;
  bit           hold_next_request;
  int           fill_error_percent;
  bit           errors_by_row;
  logic [63:0]  error_rows;
  bit           credit_stall_check;
  longint       beats_sent;
  longint       requests_accepted;
  longint       last_beat_cycle;
  int           line_request_count[logic [41:0]];
  longint       line_request_cycle[logic [41:0]];
  logic [7:0]   line_last_id[logic [41:0]];
  logic [41:0]  row_owner[logic [7:0]];
  logic [7:0]   resident_row[logic [41:0]];
  bit           resident_checking;
  int           silent_loss_budget;
  logic [1:0]   bench_epoch;
  longint       last_flush_cycle;
  bit           old_request_on_port;
  logic [1:0]   old_request_epoch;
  bit           mbist_epoch_pending;
  bit           request_waiting;
  logic [41:0]  request_last_line;
  logic [7:0]   request_last_id;
  logic [1:0]   request_last_epoch;

  // configuration ring
  typedef struct {
    logic [14:0] word;
    longint      ready_cycle;
    bit          forced;
    bit          eligible;
    longint      seen_cycle;
    realtime     edge_time;
  } config_pending_t;

  // A forced word must be taken by the core, any other one may be
  typedef struct {
    logic [14:0] word;
    bit          forced;
    realtime     edge_time;
  } ring_event_t;

  logic [14:0]     config_applied;
  config_pending_t config_pending[$];
  ring_reference   ring_model;
  ring_event_t     ring_events[$];
  logic [14:0]     ring_expected;
  int              idle_cycles;
  bit              ring_checking;
  bit              redirect_on_update;
  int              ring_cycles_since_update;

  // commands aimed at the ring edge that writes the shadow word
  realtime         update_due_ns;
  bit              reset_at_update;
  int              reset_update_offset;
  bit              redirect_at_update;
  longint          aimed_redirect_cycle;
  fetch_block_t    aimed_blocks[$];
  longint          update_edge_cycle;

  // TAP
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t   tap_state;
  bit           tap_state_known;
  int           tap_tms_high_count;
  logic [15:0]  tap_states_seen;
  logic [31:0]  tap_arcs_seen;
  bit           tap_enable_expected;
  bit           tap_output_checking = 1'b0;
  realtime      tap_fall_time;
  realtime      tap_capture_dr_time;
  longint       tap_enable_checks;

  // MBIST status
  bit           mbist_running;
  bit           mbist_result_known;
  logic [15:0]  mbist_last_pass;

  // race of a lookup and its line's return
  bit           race_armed;
  logic [41:0]  race_line;
  int           race_delay;

  // measurement windows
  bit           window_active;
  longint       window_cycles;
  longint       window_packets;
  longint       window_requests;
  bit           tag_limit_check;
  int           ready_low_below_limit;
  int           cycles_at_limit;
  int           ready_falls;
  longint       last_ready_fall;
  bit           ready_was_high;

  // ==========================================================================
  // Addresses and blocks
  // ==========================================================================

  // Virtual page {hash of index, style, sub}, whose physical page differs in bits 47:32
  function automatic logic [47:12] code_page(input int unsigned index, input int style, input int sub);
    logic [63:0] hash;
    hash = mix64({32'h00c0_de00, index});
    return {hash[31:0], 3'(style), 1'(sub)};
  endfunction

  function automatic logic [47:12] physical_page(input logic [47:12] virtual_page);
    return {virtual_page[47:32] ^ 16'h5a3c, virtual_page[31:12]};
  endfunction

  function automatic logic [41:0] line_of(input logic [47:1] virtual_address);
    logic [47:12] page;
    page = physical_page(virtual_address[47:12]);
    return {page, virtual_address[11:6]};
  endfunction

  // Whole instructions from start, ending at a page end in a held parcel if
  // the walk gets there
  function automatic fetch_block_t build_block(input logic [47:1] start, input int max_parcels,
                                               input int max_instructions, input bit continuation,
                                               output bit ends_held, output int last_start);
    fetch_block_t block;
    logic [47:1]  physical;
    logic [15:0]  parcel;
    int           room;
    int           limit;
    int           position;
    int           count;

    block.start      = start;
    block.page       = physical_page(start[47:12]);
    block.taken      = 1'b0;
    block.taken_slot = 4'd0;
    physical         = {block.page, start[11:1]};
    room             = 2048 - int'(start[11:1]);
    limit            = (max_parcels < room) ? max_parcels : room;
    position         = continuation ? 1 : 0;
    count            = continuation ? 1 : 0;
    last_start       = 0;
    ends_held        = 1'b0;

    while (position < limit && count < max_instructions) begin
      parcel = memory_parcel(physical + 47'(position));
      if (starts_long(parcel)) begin
        if (position + 2 <= limit) begin
          last_start = position;
          position += 2;
          count++;
        end else if (position + 1 == room) begin
          last_start = position;
          position += 1;
          ends_held = 1'b1;
          break;
        end else begin
          break;
        end
      end else begin
        last_start = position;
        position += 1;
        count++;
      end
    end

    if (position == 0) begin
      if (room >= 2) begin
        position = 2;
      end else begin
        position  = 1;
        ends_held = 1'b1;
      end
    end

    block.length = 5'(position);
    return block;
  endfunction

  function automatic fetch_block_t taken_block(input fetch_block_t block, input int last_start);
    fetch_block_t result;
    result            = block;
    result.taken      = 1'b1;
    result.taken_slot = 4'(last_start);
    return result;
  endfunction

  // A block inside one half-line of a line that no earlier block has used
  function automatic fetch_block_t fresh_line_block(input int pair, input int half, output logic [41:0] line);
    logic [47:12] page;
    int           line_in_page;
    int           offset;
    bit           held;
    int           last;
    page         = code_page(cold_index, 0, 0);
    cold_index   = cold_index + 1;
    line_in_page = 4 * int'(random_below(16)) + pair;
    offset       = 16 * half + int'(random_below(6));
    line         = {physical_page(page), 6'(line_in_page)};
    return build_block({page, 6'(line_in_page), 5'(offset)}, 8, 16, 1'b0, held, last);
  endfunction

  // A block in the lower half of a line that fresh_line_block gave earlier
  function automatic fetch_block_t block_for_line(input logic [41:0] line);
    fetch_block_t block;
    logic [47:12] page;
    bit           held;
    int           last;
    page = {line[41:26] ^ 16'h5a3c, line[25:6]};
    block = build_block({page, line[5:0], 5'd2}, 6, 16, 1'b0, held, last);
    return block;
  endfunction

  // A block inside one half of a line that fresh_line_block gave earlier
  function automatic fetch_block_t half_block(input logic [41:0] line, input bit half);
    logic [47:12] page;
    bit           held;
    int           last;
    page = {line[41:26] ^ 16'h5a3c, line[25:6]};
    return build_block({page, line[5:0], 5'(16 * int'(half) + 2)}, 6, 16, 1'b0, held, last);
  endfunction

  function automatic fetch_block_t malformed_block();
    fetch_block_t block;
    logic [47:12] page;
    int           offset;
    page          = code_page(int'(random_below(64)), int'(random_below(8)), 0);
    offset        = int'(random_below(2048));
    block.page    = physical_page(page);
    block.taken   = 1'b0;
    block.taken_slot = 4'(random_below(16));
    case (random_below(4))
      0: begin
        block.length = 5'd0;
      end
      1: begin
        block.length = 5'(random_range(17, 31));
      end
      2: begin
        offset       = 2048 - random_range(1, 15);
        block.length = 5'(2048 - offset + random_range(1, 16 - (2048 - offset)));
      end
      default: begin
        block.length     = 5'(random_range(1, 15));
        block.taken      = 1'b1;
        block.taken_slot = 4'(random_range(int'(block.length), 15));
      end
    endcase
    block.start = {page, 11'(offset)};
    return block;
  endfunction

  function automatic logic [47:1] choose_target(input bit avoid_page_start);
    logic [47:12] page;
    int           offset;
    bit           hot;
    hot = hot_pages.size() > 0 && !chance(gen_cold_percent);
    if (hot) begin
      page = hot_pages[random_below(hot_pages.size())];
    end else begin
      page       = code_page(cold_index, int'(random_below(8)), int'(random_below(2)));
      cold_index = cold_index + 1;
    end
    if (chance(gen_page_end_percent)) begin
      offset = 2040 + int'(random_below(8));
    end else if (hot) begin
      offset = int'(random_below(hot_window));
    end else begin
      offset = int'(random_below(2048));
    end
    if (avoid_page_start && offset == 0) offset = 1;
    return {page, 11'(offset)};
  endfunction

  function automatic fetch_block_t generate_block();
    fetch_block_t block;
    bit           held;
    int           last;
    if (!gen_continuation && !gen_last_held && chance(gen_malformed_percent)) begin
      return malformed_block();
    end
    block = build_block(gen_pc, random_range(1, 16), 16, gen_continuation, held, last);
    gen_last_held = held;
    if (!held && chance(gen_taken_percent)) begin
      block            = taken_block(block, last);
      gen_pc           = choose_target(1'b0);
      gen_continuation = 1'b0;
    end else if (held && chance(gen_drop_held_percent)) begin
      gen_pc           = choose_target(1'b1);
      gen_continuation = 1'b0;
    end else begin
      gen_pc           = block.start + 47'(block.length);
      gen_continuation = held;
    end
    return block;
  endfunction

  // A resident-size loop of one-packet blocks
  function automatic void build_loop(input logic [47:1] base, input int count, input int max_instructions);
    logic [47:1]  pc;
    fetch_block_t block;
    bit           held;
    int           last;
    loop_blocks.delete();
    pc = base;
    for (int b = 0; b < count; b++) begin
      block = build_block(pc, random_range(6, 16), max_instructions, 1'b0, held, last);
      if (b == count - 1) begin
        block = taken_block(block, last);
        pc    = base;
      end else if (chance(20)) begin
        block = taken_block(block, last);
        pc    = block.start + 47'(block.length) + 47'(random_range(1, 6));
      end else begin
        pc = block.start + 47'(block.length);
      end
      loop_blocks.push_back(block);
    end
    loop_index = 0;
  endfunction

  // ==========================================================================
  // Configuration word
  // ==========================================================================

  function automatic logic [14:0] ring_word(input logic [7:0] enables, input int depth);
    logic [4:0] depth_bits;
    depth_bits = 5'(depth);
    return {depth_bits[0], depth_bits[1], depth_bits[2], depth_bits[3], depth_bits[4], 2'b00, enables};
  endfunction

  function automatic void check_pair(input logic [41:0] line, input logic [1:0] pair);
    if (pair == line_pair(line, config_applied)) return;
    for (int i = 0; i < config_pending.size(); i++) begin
      if (pair == line_pair(line, config_pending[i].word)) begin
        if (!config_pending[i].eligible) begin
          fail($sformatf("ring word %h applied while the queue was never empty (line %h in pair %0d)",
                         config_pending[i].word, line, pair));
        end
        config_applied = config_pending[i].word;
        for (int k = 0; k <= i; k++) void'(config_pending.pop_front());
        return;
      end
    end
    fail($sformatf("request for line %h in pair %0d, expected pair %0d (ring word %h)",
                   line, pair, line_pair(line, config_applied), config_applied));
  endfunction

  // ==========================================================================
  // Reset of the bench models with the core
  // ==========================================================================

  function automatic void reset_models();
    realtime now;

    // taken apart from the pattern, which would truncate $realtime to whole ns
    now = $realtime;
    reference.reset();
    block_info.delete();
    needed_lines.delete();
    cache_requests.delete();
    cache_active       = 1'b0;
    credits            = 0;
    credit_grant_left  = 8;
    row_owner.delete();
    resident_row.delete();
    silent_loss_budget = 0;
    line_last_id.delete();
    backend_list.delete();
    commit_ptr         = 8'd0;
    uncommitted        = 0;
    commits_ahead      = 0;
    commit_recent      = 2'b00;
    redirect_recent    = 3'b000;
    flush_cycles.delete();
    flush_invalidates.delete();
    old_path_cycles.delete();
    old_paths.delete();
    dec_quiet          = 1'b0;
    bench_epoch        = 2'd0;
    last_flush_cycle   = -100;
    last_redirect_cycle = -100;
    old_request_on_port = 1'b0;
    mbist_epoch_pending = 1'b0;
    request_waiting    = 1'b0;
    first_request_seen = 1'b0;
    dec_waiting        = 1'b0;
    redirect_requested = 1'b0;
    redirect_not_before = 0;
    gen_continuation   = 1'b0;
    gen_last_held      = 1'b0;
    // the core restarts on the defaults and takes the shadow word as after an update
    config_applied     = RING_DEFAULT;
    config_pending.delete();
    if (ring_model.shadow != RING_DEFAULT) begin
      config_pending.push_back('{word: ring_model.shadow, ready_cycle: cycle + 12, forced: 1'b1, eligible: 1'b1,
                                 seen_cycle: cycle, edge_time: now});
    end
    flush_count        = flush_count + 1;
    idle_cycles        = 0;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void check_outputs();
    packet_t      expected;
    ftq_reference path;

    // Tag limit, counted without the commits of the last two cycles. Tags
    // count modulo 256 from the commit pointer, so a commit that runs ahead
    // of every transfer leaves 255 counted.
    tag_view = (uncommitted + int'(commit_recent[0]) + int'(commit_recent[1]) + 256) % 256;
    if (bp_ready === 1'b1 && tag_view >= 255) begin
      fail($sformatf("bp_ready high with %0d tags uncommitted before the %0d commits of the last two cycles",
                     tag_view, int'(commit_recent[0]) + int'(commit_recent[1])));
    end
    if (ready_back_cycle < 0 && cycle > ready_back_from && bp_ready === 1'b1) ready_back_cycle = cycle;
    if (ready_fall_watch && bp_ready !== 1'b1) begin
      ready_fall_cycle = cycle;
      ready_fall_watch = 1'b0;
    end
    if (ready_was_high && bp_ready !== 1'b1) begin
      ready_falls++;
      last_ready_fall = cycle;
    end
    ready_was_high = bp_ready === 1'b1;
    if (cycle == reset_exit_cycle && bp_ready !== 1'b1) begin
      fail($sformatf("bp_ready %b in u+3, the first cycle out of reset", bp_ready));
    end

    // eight credits granted after reset, one in each cycle from u+3
    if (credit_grant_left > 0) begin
      if (ic_fill_credit === 1'b1) begin
        credit_grant_left--;
      end else if (credit_grant_left == 8) begin
        fail($sformatf("ic_fill_credit %b in u+3, the first cycle out of reset", ic_fill_credit));
      end else begin
        fail($sformatf("credit grant after reset stopped with %0d left", credit_grant_left));
      end
    end

    // requests held until accepted
    if (request_waiting) begin
      if (ic_req_valid !== 1'b1 || ic_req_line != request_last_line || ic_req_id != request_last_id
          || ic_req_epoch != request_last_epoch) begin
        fail("ic_req_ changed or dropped before ic_req_ready");
      end
    end

    // packets held while decode stalls, up to the cycle that the flush empties
    if (dec_waiting && !redirect_recent[2]) begin
      if (dec_valid !== 1'b1 || dec_pc != dec_last_pc || dec_instr != dec_last_instr
          || dec_slot_valid != dec_last_valid || dec_block_tag != dec_last_tag) begin
        fail("dec_ packet changed or dropped while dec_ready was low");
      end
    end

    // from t+3 on, dec_valid stays low until the first packet of a kept block
    if (redirect_recent[2]) dec_quiet = 1'b1;
    if (dec_quiet && dec_valid === 1'b1) begin
      path = old_path_now();
      if (path == null) path = reference;
      if (!path.peek_packet(expected)) begin
        $display("  received %s", packet_text(dec_pc, dec_instr, dec_slot_valid, dec_rvc, dec_fault,
                                            dec_block_tag, dec_taken));
        fail($sformatf("dec_valid high %0d cycles after a redirect with no kept block to send",
                       cycle - last_redirect_cycle));
      end
      check_packet(expected, "the first packet after a redirect");
      dec_quiet = 1'b0;
    end
  endfunction

  // t+3 to u+2
  function automatic void check_reset_outputs();
    if (bp_ready !== 1'b0 || dec_valid !== 1'b0 || ic_req_valid !== 1'b0 || ic_fill_credit !== 1'b0) begin
      fail($sformatf("in reset %0d cycles after rst_n fell: bp_ready %b dec_valid %b ic_req_valid %b ic_fill_credit %b",
                     cycle - reset_first_low, bp_ready, dec_valid, ic_req_valid, ic_fill_credit));
    end
  endfunction

  // ==========================================================================
  // Decode model and scoreboard
  // ==========================================================================

  function automatic string packet_text(input logic [47:1] pc, input logic [255:0] instr, input logic [7:0] valid,
                                        input logic [7:0] rvc, input logic [7:0] fault, input logic [7:0] tag,
                                        input logic taken);
    return $sformatf("pc %h tag %02h valid %02h rvc %02h fault %02h taken %b instr %h",
                     {pc, 1'b0}, tag, valid, rvc, fault, taken, instr);
  endfunction

  function automatic void mismatch(input string field, input packet_t expected, input string what);
    $display("  expected %s", packet_text(expected.pc, expected.instr, expected.slot_valid, expected.rvc,
                                          expected.fault, expected.tag, expected.taken));
    $display("  fault mask %02h rvc mask %02h pc known %b taken known %b", expected.fault_mask,
             expected.rvc_mask, expected.pc_known, expected.taken_known);
    $display("  received %s", packet_text(dec_pc, dec_instr, dec_slot_valid, dec_rvc, dec_fault,
                                          dec_block_tag, dec_taken));
    fail($sformatf("%s differs from the reference model in %s", what, field));
  endfunction

  function automatic void check_packet(input packet_t expected, input string what);
    if (dec_block_tag !== expected.tag) mismatch("dec_block_tag", expected, what);
    if (dec_slot_valid !== expected.slot_valid) mismatch("dec_slot_valid", expected, what);
    if (expected.pc_known && dec_pc !== expected.pc) mismatch("dec_pc", expected, what);
    if (expected.taken_known && dec_taken !== expected.taken) mismatch("dec_taken", expected, what);
    for (int s = 0; s < 8; s++) begin
      if (expected.slot_valid[s]) begin
        if (dec_instr[32*s +: 32] !== expected.instr[32*s +: 32]) mismatch($sformatf("dec_instr slot %0d", s), expected, what);
        if (expected.rvc_mask[s] && dec_rvc[s] !== expected.rvc[s]) mismatch($sformatf("dec_rvc slot %0d", s), expected, what);
        if (expected.fault_mask[s] && dec_fault[s] !== expected.fault[s]) mismatch($sformatf("dec_fault slot %0d", s), expected, what);
      end
    end
  endfunction

  // The path that a redirect of one or two cycles back has left, which decode
  // still sees and drops; the older one while two overlap
  function automatic ftq_reference old_path_now();
    foreach (old_path_cycles[i]) begin
      if (old_path_cycles[i] < cycle && cycle <= old_path_cycles[i] + 2) return old_paths[i];
    end
    return null;
  endfunction

  function automatic void accept_packet();
    packet_t      expected;
    ftq_reference path;
    int           latency;

    // t+1 and t+2: the next packet of the discarded path, dropped by decode
    path = old_path_now();
    if (path != null) begin
      if (!path.next_packet(expected)) begin
        $display("  received %s", packet_text(dec_pc, dec_instr, dec_slot_valid, dec_rvc, dec_fault,
                                            dec_block_tag, dec_taken));
        fail($sformatf("packet accepted %0d cycles after a redirect belongs to no discarded block",
                       cycle - last_redirect_cycle));
      end
      if (path.complaint != "") fail(path.complaint);
      check_packet(expected, $sformatf("packet dropped %0d cycles after a redirect", cycle - last_redirect_cycle));
      packets_dropped++;
      last_drop_cycle = cycle;
      if (trace) $display("%0d drop   %s", cycle, packet_text(dec_pc, dec_instr, dec_slot_valid, dec_rvc,
                                                              dec_fault, dec_block_tag, dec_taken));
      return;
    end

    if (!reference.next_packet(expected)) begin
      $display("  received %s", packet_text(dec_pc, dec_instr, dec_slot_valid, dec_rvc, dec_fault,
                                          dec_block_tag, dec_taken));
      fail("packet with no block left to deliver");
    end
    if (reference.complaint != "") fail(reference.complaint);
    if (trace) $display("%0d packet %s", cycle, packet_text(dec_pc, dec_instr, dec_slot_valid, dec_rvc,
                                                           dec_fault, dec_block_tag, dec_taken));
    check_packet(expected, $sformatf("packet %0d", packets_accepted));

    packets_accepted++;
    last_accept_cycle   = cycle;
    last_progress_cycle = cycle;
    if (window_active) window_packets++;
    if (case_logging) delivered_pc_cycle[dec_pc] = cycle;

    // latency and back end
    if (block_info.exists(expected.serial)) begin
      if (expected.first) begin
        block_info[expected.serial].first_accept  = cycle;
        block_info[expected.serial].delivered_tag = dec_block_tag;
        // from cycle 0, the block in the west-edge register
        latency = int'(cycle - block_info[expected.serial].transfer_cycle - 1);
        if (block_info[expected.serial].probe) begin
          probe_count++;
          if (latency > max_probe_latency) max_probe_latency = latency;
        end
      end
      if (expected.last) block_info[expected.serial].last_accept = cycle;
    end
    if (expected.first) begin
      backend_list.push_back('{tag: expected.tag, complete: expected.last, commit_cycle: cycle + commit_delay,
                               precommitted: commits_ahead > 0});
      if (commits_ahead > 0) commits_ahead--;
    end else if (expected.last && backend_list.size() > 0) begin
      backend_list[backend_list.size() - 1].complete     = 1'b1;
      backend_list[backend_list.size() - 1].commit_cycle = cycle + commit_delay;
    end
  endfunction

  function automatic void decode_step();
    dec_ready = decode_hold ? cycle == decode_open_cycle : chance(dec_ready_percent);
    if (dec_valid === 1'b1) last_dec_valid_cycle = cycle;
    if (dec_valid === 1'b1 && dec_ready) accept_packet();
    dec_waiting    = dec_valid === 1'b1 && !dec_ready;
    dec_last_pc    = dec_pc;
    dec_last_instr = dec_instr;
    dec_last_valid = dec_slot_valid;
    dec_last_tag   = dec_block_tag;
  endfunction

  // ==========================================================================
  // Instruction cache model
  // ==========================================================================

  function automatic void forget_residency(input bit everything);
    logic [41:0] lines[$];
    foreach (resident_row[line]) begin
      if (everything || reference.line_may_fault(line)) lines.push_back(line);
    end
    foreach (lines[i]) resident_row.delete(lines[i]);
  endfunction

  function automatic void mbist_finished();
    bench_epoch         = bench_epoch + 2'd1;
    mbist_epoch_pending = 1'b0;
    forget_residency(1'b1);
    reference.release_rows(1'b1);
  endfunction

  function automatic void accept_request();
    cache_request_t request;
    logic [41:0]    line;
    logic [7:0]     id;
    logic [1:0]     epoch;
    bit             stale;

    line  = ic_req_line;
    id    = ic_req_id;
    epoch = ic_req_epoch;
    requests_accepted++;
    if (window_active) window_requests++;
    line_request_count[line] = line_request_count.exists(line) ? line_request_count[line] + 1 : 1;
    line_request_cycle[line] = cycle;
    line_last_id[line] = id;
    if (!first_request_seen) begin
      first_request_seen  = 1'b1;
      first_request_epoch = epoch;
    end
    if (trace) $display("%0d request line %h id %02h epoch %0d", cycle, line, id, epoch);

    // epoch: a request taken up to the flush cycle is of the old path, and
    // one left on the port by the flush keeps its old epoch
    stale = 1'b0;
    if (old_request_on_port) begin
      if (epoch != old_request_epoch) begin
        fail($sformatf("request left on the port by a flush has epoch %0d, %0d when the flush came", epoch,
                       old_request_epoch));
      end
      stale               = 1'b1;
      old_request_on_port = 1'b0;
    end else if (epoch == bench_epoch) begin
      stale = flush_cycles.size() > 0;
    end else if (mbist_epoch_pending && epoch == bench_epoch + 2'd1) begin
      mbist_finished();
    end else begin
      fail($sformatf("request for line %h with epoch %0d, current epoch %0d", line, epoch, bench_epoch));
    end

    // one outstanding request per id
    if (cache_active && cache_line.id == id) fail($sformatf("id %02h requested while its line %h is returning", id, cache_line.line));
    foreach (cache_requests[i]) begin
      if (cache_requests[i].id == id) begin
        fail($sformatf("id %02h requested for line %h while outstanding for line %h", id, line, cache_requests[i].line));
      end
    end

    if (!needed_lines.exists(line)) fail($sformatf("request for line %h that no block needs", line));
    if (!stale && needed_lines[line] != flush_count) begin
      fail($sformatf("request for line %h that only blocks discarded by a redirect need", line));
    end

    // a line is held in one row only
    if (!stale) begin
      check_pair(line, id[7:6]);
      foreach (cache_requests[i]) begin
        if (!cache_requests[i].stale && cache_requests[i].line == line) begin
          fail($sformatf("line %h requested again while outstanding as id %02h", line, cache_requests[i].id));
        end
      end
      if (cache_active && !cache_line.stale && cache_line.line == line) begin
        fail($sformatf("line %h requested again while returning", line));
      end
      // a word that moves the line to another pair leaves the old copy behind
      if (resident_checking && resident_row.exists(line) && resident_row[line][7:6] == id[7:6]) begin
        if (silent_loss_budget > 0) begin
          silent_loss_budget--;
        end else begin
          fail($sformatf("line %h requested again while resident as id %02h", line, resident_row[line]));
        end
      end
    end
    if (row_owner.exists(id) && resident_row.exists(row_owner[id]) && resident_row[row_owner[id]] == id) begin
      resident_row.delete(row_owner[id]);
    end
    row_owner[id] = line;
    if (!stale) reference.note_request(line, id);

    request.line          = line;
    request.id            = id;
    request.epoch         = epoch;
    request.release_cycle = cycle + random_range(cache_delay_min, cache_delay_max);
    request.stale         = stale;
    request.hold          = cache_hold_new || hold_next_request;
    request.hold_upper    = 1'b0;
    request.upper_gap     = 1;
    request.lower_cycle   = 0;
    hold_next_request     = 1'b0;
    if (cache_plans.exists(line)) begin
      request.release_cycle = cycle + cache_plans[line].delay;
      request.upper_gap     = cache_plans[line].gap;
      request.hold          = cache_plans[line].hold;
    end
    cache_requests.push_back(request);
  endfunction

  function automatic void send_beat(input cache_request_t request, input bit half);
    bit error;
    error          = errors_by_row ? error_rows[request.id[5:0]] : chance(fill_error_percent);
    ic_fill_valid  = 1'b1;
    ic_fill_beat   = half;
    ic_fill_id     = request.id;
    ic_fill_epoch  = request.epoch;
    ic_fill_data   = memory_half({request.line, half});
    ic_fill_error  = error;
    credits--;
    beats_sent++;
    last_beat_cycle = cycle;
    if (trace) $display("%0d beat   line %h half %0d id %02h epoch %0d error %b stale %b", cycle, request.line,
                        half, request.id, request.epoch, error, request.stale);
    if (!request.stale) begin
      reference.note_beat(request.line, request.id, half, error);
      if (half) resident_row[request.line] = request.id;
    end
  endfunction

  function automatic void cache_step();
    int eligible[$];
    int pick;

    // The cache is reset with the core, so from t it sends nothing and
    // ignores the request and credit outputs. The block still runs until
    // t+2, and a request must stay on the port until it is taken.
    if (!rst_n) begin
      cache_requests.delete();
      cache_active       = 1'b0;
      credits            = 0;
      ic_req_ready       = chance(req_ready_percent);
      request_waiting    = ic_req_valid === 1'b1 && !ic_req_ready;
      request_last_line  = ic_req_line;
      request_last_id    = ic_req_id;
      request_last_epoch = ic_req_epoch;
      ic_fill_valid      = 1'b0;
      ic_fill_error      = 1'b0;
      return;
    end

    // requests
    ic_req_ready = chance(req_ready_percent);
    if (ic_req_valid === 1'b1 && ic_req_ready) accept_request();
    request_waiting    = ic_req_valid === 1'b1 && !ic_req_ready;
    request_last_line  = ic_req_line;
    request_last_id    = ic_req_id;
    request_last_epoch = ic_req_epoch;

    // beats, two to a line in consecutive cycles unless the upper one is withheld
    ic_fill_valid = 1'b0;
    ic_fill_error = 1'b0;
    if (cache_active) begin
      if (!cache_line.hold_upper && cycle >= cache_line.lower_cycle + cache_line.upper_gap) begin
        if (credits < 1) fail("the cache holds no credit for an upper beat");
        send_beat(cache_line, 1'b1);
        cache_active = 1'b0;
      end
    end else begin
      foreach (cache_requests[i]) begin
        if (!cache_requests[i].hold && cache_requests[i].release_cycle <= cycle) eligible.push_back(i);
      end
      if (eligible.size() > 0) begin
        if (credits >= 2) begin
          pick       = eligible[random_below(eligible.size())];
          cache_line             = cache_requests[pick];
          cache_line.lower_cycle = cycle;
          cache_requests.delete(pick);
          send_beat(cache_line, 1'b0);
          cache_active = 1'b1;
        end else if (credit_stall_check) begin
          fail($sformatf("returns stalled with %0d credits", credits));
        end
      end
    end

    // credits, usable from the next cycle
    if (ic_fill_credit === 1'b1) begin
      credits++;
      if (credits > 8) fail("more than eight fill credits granted");
    end
  endfunction

  function automatic void cache_release(input bit everything, input logic [41:0] line);
    foreach (cache_requests[i]) begin
      if (everything || cache_requests[i].line == line) begin
        cache_requests[i].hold          = 1'b0;
        cache_requests[i].hold_upper    = 1'b0;
        cache_requests[i].release_cycle = cycle;
      end
    end
    if (cache_active && (everything || cache_line.line == line)) cache_line.hold_upper = 1'b0;
  endfunction

  function automatic void cache_release_id(input logic [7:0] id, input bit stale);
    foreach (cache_requests[i]) begin
      if (cache_requests[i].id == id && cache_requests[i].stale == stale) begin
        cache_requests[i].hold          = 1'b0;
        cache_requests[i].hold_upper    = 1'b0;
        cache_requests[i].release_cycle = cycle;
      end
    end
  endfunction

  function automatic void cache_hold_all();
    foreach (cache_requests[i]) cache_requests[i].hold = 1'b1;
    cache_hold_new = 1'b1;
  endfunction

  function automatic int cache_outstanding(input logic [41:0] line);
    int count;
    count = 0;
    foreach (cache_requests[i]) begin
      if (cache_requests[i].line == line) count++;
    end
    if (cache_active && cache_line.line == line) count++;
    return count;
  endfunction

  // ==========================================================================
  // Predictor model
  // ==========================================================================

  function automatic void predictor_step();
    transfer_now = 1'b0;
    if (aim_armed && cycle == aim_cycle) begin
      if (presenting) fail("the predictor was busy in the cycle of an aimed block");
      presented  = aim_block;
      presenting = 1'b1;
      aim_armed  = 1'b0;
      aim_once   = 1'b1;
    end
    if (!presenting && !chance(bp_gap_percent)) begin
      if (bp_queue.size() > 0) begin
        presented  = bp_queue.pop_front();
        presenting = 1'b1;
      end else if (loop_mode && loop_blocks.size() > 0) begin
        presented  = loop_blocks[loop_index];
        loop_index = (loop_index + 1) % loop_blocks.size();
        presenting = 1'b1;
      end else if (generator_on) begin
        presented  = generate_block();
        presenting = 1'b1;
      end
    end

    bp_valid = presenting;
    if (presenting) begin
      bp_start       = presented.start;
      bp_page        = presented.page;
      bp_fallthrough = presented.length;
      bp_taken       = presented.taken;
      bp_taken_slot  = presented.taken_slot;
    end else begin
      bp_start       = {random_word(), 15'(random_word())};
      bp_page        = {random_word(), 4'(random_word())};
      bp_fallthrough = 5'(random_word());
      bp_taken       = 1'(random_word());
      bp_taken_slot  = 4'(random_word());
    end

    if (presenting && bp_ready === 1'b1) begin
      transfer_now   = 1'b1;
      transfer_block = presented;
      presenting     = 1'b0;
    end

    // an aimed block not taken in its cycle is withdrawn
    if (aim_once) begin
      aim_once   = 1'b0;
      presenting = 1'b0;
    end
  endfunction

  function automatic void record_transfer(input fetch_block_t block);
    int unsigned serial;
    logic [7:0]  tag;
    logic [41:0] first;
    logic [41:0] second;

    serial      = next_serial;
    next_serial = next_serial + 1;
    tag         = reference.push_block(block, serial);
    block_info[serial] = '{transfer_cycle: cycle, probe: probe_next, first_accept: -1, last_accept: -1,
                           delivered_tag: 8'hxx};
    probe_next  = 1'b0;
    transfers++;
    last_transfer_cycle = cycle;
    uncommitted++;
    if (uncommitted > 255) fail("more than 255 tags uncommitted");
    if (cycle == last_redirect_cycle + 1) kept_after_redirect++;
    if (cycle == reset_exit_cycle) transfers_after_reset++;
    if (!block_malformed(block)) begin
      if (block_lines(block, first, second) == 2) needed_lines[second] = flush_count;
      needed_lines[first] = flush_count;
    end
    if (trace) $display("%0d block  start %h page %h length %0d taken %b slot %0d tag %02h serial %0d", cycle,
                        {block.start, 1'b0}, {block.page, 12'h000}, block.length, block.taken, block.taken_slot,
                        tag, serial);
  endfunction

  // ==========================================================================
  // Back-end model
  // ==========================================================================

  function automatic void backend_step();
    int keep;

    commit_now   = 1'b0;
    redirect_now = 1'b0;
    be_commit_valid        = 1'b0;
    be_redirect_valid      = 1'b0;
    be_redirect_invalidate = 1'(random_word());
    be_redirect_tag        = 8'(random_word());

    while (backend_list.size() > 0 && backend_list[0].precommitted && backend_list[0].complete) begin
      void'(backend_list.pop_front());
    end
    if ((!commit_hold || cycle == commit_open_cycle) && backend_list.size() > 0 && backend_list[0].complete
        && !backend_list[0].precommitted && backend_list[0].commit_cycle <= cycle && !reset_backend_quiet) begin
      commit_now = 1'b1;
    end
    if (cycle == forced_commit_cycle) commit_now = 1'b1;
    if (cycle == forced_redirect_cycle) begin
      redirect_now                = 1'b1;
      redirect_invalidate_request = 1'b0;
      redirect_tag_mode           = 3;
    end else if (reset_backend_quiet) begin
      redirect_now = 1'b0;
    end else if (redirect_requested) begin
      if ((!redirect_at_transfer || transfer_now) && (!redirect_with_commit || commit_now)
          && cycle >= redirect_not_before) begin
        redirect_now = 1'b1;
      end
    end else if (random_redirect_per_mille > 0 && int'(random_below(1000)) < random_redirect_per_mille) begin
      redirect_now                = 1'b1;
      redirect_invalidate_request = chance(random_invalidate_percent);
      redirect_tag_mode           = 0;
    end

    // commit first, then the redirect; a commit with nothing delivered
    // belongs to the next block transferred
    if (commit_now) begin
      be_commit_valid   = 1'b1;
      last_commit_cycle = cycle;
      if (backend_list.size() > 0) begin
        void'(backend_list.pop_front());
      end else begin
        commits_ahead++;
      end
      commit_ptr  = commit_ptr + 8'd1;
      uncommitted = uncommitted - 1;
    end

    if (redirect_now) begin
      case (redirect_tag_mode)
        1:       keep = backend_list.size();
        2:       keep = 0;
        3:       keep = 0;
        default: keep = int'(random_below(backend_list.size() + 1));
      endcase
      redirect_tag = (keep == 0) ? commit_ptr - 8'd1 : backend_list[keep - 1].tag;
      while (backend_list.size() > keep) void'(backend_list.pop_back());

      // A tag given outright claims every tag from the commit pointer up to
      // it, never delivered, which the back end commits in turn.
      if (redirect_tag_mode == 3) begin
        redirect_tag = forced_redirect_tag;
        for (int i = 0; i < int'(8'(redirect_tag + 8'd1 - commit_ptr)); i++) begin
          backend_list.push_back('{tag: commit_ptr + 8'(i), complete: 1'b1, commit_cycle: cycle + commit_delay,
                                   precommitted: 1'b0});
        end
      end
      if (keep > 0 && !backend_list[keep - 1].complete) begin
        backend_list[keep - 1].complete     = 1'b1;
        backend_list[keep - 1].commit_cycle = cycle + commit_delay;
      end
      redirect_invalidate_now = redirect_invalidate_request;
      be_redirect_valid       = 1'b1;
      be_redirect_invalidate  = redirect_invalidate_request;
      be_redirect_tag         = redirect_tag;
      redirect_requested      = 1'b0;
      redirect_not_before     = 0;
      redirects++;
      if (commit_now) redirects_with_commit++;
      if (trace) $display("%0d redirect tag %02h invalidate %b", cycle, redirect_tag, redirect_invalidate_request);
    end
  endfunction

  function automatic void apply_captured_word();
    for (int i = config_pending.size() - 1; i >= 0; i--) begin
      if (config_pending[i].forced && config_pending[i].ready_cycle <= cycle) begin
        config_applied = config_pending[i].word;
        for (int k = 0; k <= i; k++) void'(config_pending.pop_front());
        break;
      end
    end
  endfunction

  function automatic bit line_has_row(input logic [41:0] line);
    if (resident_row.exists(line) && resident_row[line][7:6] == line_pair(line, config_applied)) return 1'b1;
    foreach (cache_requests[i]) begin
      if (!cache_requests[i].stale && cache_requests[i].line == line) return 1'b1;
    end
    return cache_active && !cache_line.stale && cache_line.line == line;
  endfunction

  // A redirect frees rows reserved for requests that were still queued, and
  // those reservations had already taken a row from some resident line that
  // the bench cannot name. Each line still waiting for a row may be one.
  function automatic int lines_waiting_for_rows();
    fetch_block_t block;
    logic [41:0]  first;
    logic [41:0]  second;
    int           count;
    count = 0;
    foreach (reference.blocks[i]) begin
      block = reference.blocks[i];
      if (!block_malformed(block)) begin
        if (block_lines(block, first, second) == 2 && !line_has_row(second)) count++;
        if (!line_has_row(first)) count++;
      end
    end
    return count;
  endfunction

  // Blocks and tags change path at once; decode sees the old path for two
  // more cycles, and the line buffer flushes two cycles on.
  function automatic void apply_redirect();
    silent_loss_budget = silent_loss_budget + lines_waiting_for_rows();
    old_path_cycles.push_back(cycle);
    old_paths.push_back(reference.copy());
    reference.redirect(redirect_tag);
    flush_count         = flush_count + 1;
    uncommitted         = int'(8'(redirect_tag + 8'd1 - commit_ptr));
    commits_ahead       = 0;
    last_redirect_cycle = cycle;
    flush_cycles.push_back(cycle + 2);
    flush_invalidates.push_back(redirect_invalidate_now);

    // the predictor follows the new path
    presenting = 1'b0;
    if (redirect_clears_predictor) bp_queue.delete();
    if (generator_on) begin
      gen_pc           = choose_target(1'b0);
      gen_continuation = 1'b0;
    end
  endfunction

  // The flush in cycle t+2 acts on the rows after the beats captured up to
  // t+1, which the fill register holds in t+2. A row still waiting for a
  // beat turns stale.
  function automatic void flush_rows(input bit invalidate);
    foreach (cache_requests[i]) begin
      if (!cache_requests[i].stale) reference.release_line(cache_requests[i].line, cache_requests[i].id);
      cache_requests[i].stale = 1'b1;
    end
    if (cache_active) begin
      if (!cache_line.stale) reference.release_line(cache_line.line, cache_line.id);
      cache_line.stale = 1'b1;
    end
    forget_residency(invalidate);
    reference.release_rows(invalidate);
  endfunction

  // After the requests of the flush cycle: the epoch moves on, and a request
  // still on the port stays there with the old one
  function automatic void flush_epoch();
    if (request_waiting && !old_request_on_port) begin
      old_request_on_port = 1'b1;
      old_request_epoch   = bench_epoch;
    end
    bench_epoch         = bench_epoch + 2'd1;
    last_flush_cycle    = cycle;

    // A word may be applied at this flush once two rising edges of clk
    // have followed the ring edge that wrote it, the least that a
    // synchronizer takes. One written later is still in the synchronizer.
    foreach (config_pending[i]) begin
      if (config_pending[i].edge_time < clk_rises[1]) config_pending[i].eligible = 1'b1;
    end
    apply_captured_word();
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Inputs change at the falling edge of clk, and every transfer of the
  // cycle is known then because each output comes from a flop.
  function automatic void step();
    ring_event_t ring_event;
    realtime     clk_period;

    cycle++;
    clk_period = clk_rises[0] - clk_rises[1];
    if (reset_at_update && update_due_ns >= 0.0) begin
      reset_due_ns    = update_due_ns - real'(reset_due_length + 2 - reset_update_offset) * clk_period;
      reset_at_update = 1'b0;
    end
    if (reset_due_ns >= 0.0 && $realtime + period_ns / 2.0 >= reset_due_ns) begin
      reset_cycles_left = reset_due_length;
      reset_due_ns      = -1.0;
    end
    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end
    reset_low_history = {reset_low_history[6:0], !rst_n};
    core_state        = core_phase(reset_low_history);
    if (reset_low_history[1:0] == 2'b01) begin
      reset_first_low   = cycle;
      reset_sample_time = $realtime + period_ns / 2.0;
    end
    if (reset_low_history[1:0] == 2'b10) reset_first_high = cycle;

    while (ring_events.size() > 0) begin
      ring_event = ring_events.pop_front();
      if (trace) $display("%0d ring   shadow word %h%s", cycle, ring_event.word, ring_event.forced ? "" : " (may be taken)");
      config_pending.push_back('{word: ring_event.word, ready_cycle: cycle + 12, forced: ring_event.forced,
                                 eligible: 1'b0, seen_cycle: cycle, edge_time: ring_event.edge_time});
      update_edge_cycle = (ring_event.edge_time < clk_rises[0]) ? cycle - 1 : cycle;
      if (redirect_on_update && ring_event.forced) begin
        redirect_requested = 1'b1;
        redirect_on_update = 1'b0;
      end
    end

    // outputs are judged only once reset has reached the block
    if (core_state == CORE_HELD) core_known = 1'b1;
    if (!core_known) return;

    // From t+3 to u+2 every input transfer is ignored. The neighbours are
    // reset from t and may drive anything from then on, because transfers up
    // to t+2 are discarded by the reset.
    if (core_state == CORE_HELD || (!rst_n && reset_junk_from_t)) begin
      if (core_state == CORE_HELD) check_reset_outputs();
      reset_models();
      ready_was_high         = 1'b0;
      bp_valid               = 1'b1;
      bp_start               = {random_word(), 15'(random_word())};
      bp_page                = {random_word(), 4'(random_word())};
      bp_fallthrough         = 5'(random_word());
      bp_taken               = 1'(random_word());
      bp_taken_slot          = 4'(random_word());
      dec_ready              = 1'(random_word());
      ic_req_ready           = 1'(random_word());
      ic_fill_valid          = 1'(random_word());
      ic_fill_id             = 8'(random_word());
      ic_fill_epoch          = 2'(random_word());
      ic_fill_beat           = 1'(random_word());
      ic_fill_error          = 1'(random_word());
      for (int i = 0; i < 8; i++) ic_fill_data[32*i +: 32] = random_word();
      if (reset_backend_quiet) begin
        be_commit_valid        = cycle == forced_commit_cycle;
        be_redirect_valid      = cycle == forced_redirect_cycle;
        be_redirect_invalidate = 1'b0;
        be_redirect_tag        = forced_redirect_tag;
      end else begin
        be_commit_valid        = 1'(random_word());
        be_redirect_valid      = 1'(random_word()) && !reset_redirect_low;
        be_redirect_invalidate = 1'(random_word());
        be_redirect_tag        = 8'(random_word());
      end
      last_progress_cycle    = cycle;
      return;
    end
    if (core_state == CORE_LEAVING) reset_exit_cycle = cycle;

    while (old_path_cycles.size() > 0 && old_path_cycles[0] + 2 < cycle) begin
      void'(old_path_cycles.pop_front());
      void'(old_paths.pop_front());
    end

    check_outputs();
    if (trace && reference.ring_word != config_applied) $display("%0d ring   applied word %h", cycle, config_applied);
    reference.ring_word = config_applied;
    decode_step();
    if (flush_cycles.size() > 0 && flush_cycles[0] == cycle) flush_rows(flush_invalidates[0]);
    cache_step();
    if (flush_cycles.size() > 0 && flush_cycles[0] == cycle) begin
      flush_epoch();
      void'(flush_cycles.pop_front());
      void'(flush_invalidates.pop_front());
    end
    predictor_step();

    // A redirect whose flush comes in the cycle after the first rising edge
    // of clk that follows the ring edge writing a new shadow word
    if (redirect_at_update && update_due_ns >= 0.0 && $realtime + 1.5 * clk_period > update_due_ns) begin
      redirect_invalidate_request = 1'b0;
      redirect_tag_mode           = 0;
      redirect_at_transfer        = 1'b0;
      redirect_with_commit        = 1'b0;
      redirect_not_before         = 0;
      redirect_requested          = 1'b1;
      redirect_at_update          = 1'b0;
      aimed_redirect_cycle        = cycle;
    end
    backend_step();

    if (transfer_now && watch_transfer) begin
      watch_transfer          = 1'b0;
      watched_cycle           = cycle;
      watched_serial          = next_serial;
      watched_dec_valid_cycle = last_dec_valid_cycle;
      watched_requests        = requests_accepted;
    end
    if (transfer_now) begin
      if (redirect_now) begin
        discarded_transfers++;
      end else begin
        record_transfer(transfer_block);
        if (race_armed) begin
          foreach (cache_requests[i]) begin
            if (cache_requests[i].line == race_line) begin
              cache_requests[i].hold          = 1'b0;
              cache_requests[i].release_cycle = cycle + race_delay;
            end
          end
          race_armed = 1'b0;
        end
      end
    end
    if (redirect_now) apply_redirect();
    if (cycle == aimed_redirect_cycle) begin
      if (!redirect_now) fail("no redirect in the cycle aimed at a ring update");
      foreach (aimed_blocks[i]) bp_queue.push_back(aimed_blocks[i]);
      watch_transfer = 1'b1;
    end

    // a captured word is applied once the queue stays empty
    if (reference.idle()) begin
      foreach (config_pending[i]) begin
        if (config_pending[i].seen_cycle < cycle) config_pending[i].eligible = 1'b1;
      end
    end
    if (reference.idle() && !presenting) begin
      idle_cycles++;
      if (idle_cycles >= 4) apply_captured_word();
    end else begin
      idle_cycles = 0;
    end

    // windows and watchdog
    if (window_active) window_cycles++;
    if (tag_limit_check && bp_valid && bp_ready !== 1'b1 && redirect_recent == 3'b000) begin
      if (tag_view >= 255) begin
        cycles_at_limit++;
      end else begin
        ready_low_below_limit++;
      end
    end
    commit_recent   = {commit_recent[0], commit_now};
    redirect_recent = {redirect_recent[1:0], redirect_now};
    if (reference.idle() || decode_hold || dec_ready_percent == 0) last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > 8000) fail("no packet for 8000 cycles with blocks outstanding");
  endfunction

  always @(negedge clk) begin
    if (bench_started && !finished) step();
  end

  // ==========================================================================
  // Configuration ring: mirror and master
  // ==========================================================================

  function automatic void ring_edge();
    bit          entered_reset;
    bit          left_reset;
    ring_event_t ring_event;

    // fields one by one, because an assignment pattern truncates $realtime
    ring_event.edge_time = $realtime;
    if (ring_model.clock({ring_rst_n, ring_shift, ring_update, ring_in}, entered_reset, left_reset)) begin
      ring_event.word   = ring_model.shadow;
      ring_event.forced = 1'b1;
      ring_events.push_back(ring_event);
    end

    // The core takes the default word after a ring reset, at its start or at
    // its end, so it may take it from the first edge in reset on.
    ring_event.word = RING_DEFAULT;
    if (entered_reset) begin
      ring_event.forced = 1'b0;
      ring_events.push_back(ring_event);
    end
    if (left_reset) begin
      ring_event.forced = 1'b1;
      ring_events.push_back(ring_event);
    end

    // an update sampled now writes the shadow word three edges on
    if (test_mode !== 1'b1 && ring_rst_n === 1'b1 && ring_update === 1'b1) update_due_ns = $realtime + 30.0;
  endfunction

  function automatic void check_ring_out();
    if (ring_checking && ring_model.known && !finished && ring_out !== ring_model.ring_out()) begin
      fail($sformatf("ring_out %b, stage 14 of the ring holds %b", ring_out, ring_model.ring_out()));
    end
  endfunction

  // The ring runs on ring_clk, and on clk while test_mode is 1
  always @(posedge ring_clk) begin
    if (test_mode !== 1'b1) ring_edge();
  end

  always @(posedge clk) begin
    if (test_mode === 1'b1) ring_edge();
  end

  always @(negedge ring_clk) begin
    if (test_mode !== 1'b1) check_ring_out();
  end

  always @(negedge clk) begin
    if (test_mode === 1'b1) check_ring_out();
  end

  // One ring cycle: ring_out as it stands in this cycle, then the controls
  // for the edge that ends it
  task automatic ring_drive(input bit reset_n, input bit shift, input bit update, input bit data, output logic seen);
    if (test_mode === 1'b1) begin
      @(negedge clk);
    end else begin
      @(negedge ring_clk);
    end
    seen        = ring_out;
    ring_rst_n  = reset_n;
    ring_shift  = shift;
    ring_update = update;
    ring_in     = data;
    ring_cycles_since_update++;
  endtask

  task automatic ring_cycle(input bit shift, input bit update, input bit data);
    logic seen;
    ring_drive(1'b1, shift, update, data, seen);
  endtask

  // Shift a word in, depth[0] first and bank 0 enable last, with any value
  // for the return stages, and pulse ring_update after the last shift. The
  // old word comes out on ring_out, stage 14 first, from three cycles after
  // the first shift.
  task automatic ring_load(input logic [14:0] word, input bit update = 1'b1);
    logic [14:0] loaded;
    logic [14:0] read_back;
    logic        seen;
    bit          updated;

    loaded      = word;
    loaded[9:8] = 2'(random_word());
    updated     = !update;
    for (int j = 0; j < 18 || !updated; j++) begin
      if (j < 15) begin
        ring_drive(1'b1, 1'b1, 1'b0, loaded[14 - j], seen);
      end else if (!updated && ring_cycles_since_update >= 6) begin
        ring_drive(1'b1, 1'b0, 1'b1, 1'b0, seen);
        ring_cycles_since_update = 0;
        updated = 1'b1;
      end else begin
        ring_drive(1'b1, 1'b0, 1'b0, 1'b0, seen);
      end
      if (j >= 3 && j < 18) read_back[17 - j] = seen;
    end
    ring_cycle(1'b0, 1'b0, 1'b0);

    if (ring_checking && read_back !== ring_expected) begin
      fail($sformatf("ring_out gave %h while word %h was shifted in, the ring held %h", read_back, loaded, ring_expected));
    end
    ring_expected = loaded;
  endtask

  // Load a word with a redirect in the cycle in which its update is seen
  task automatic ring_load_at_redirect(input logic [14:0] word);
    int waited;
    redirect_invalidate_request = 1'b0;
    redirect_tag_mode           = 0;
    redirect_at_transfer        = 1'b0;
    redirect_with_commit        = 1'b0;
    redirect_on_update          = 1'b1;
    ring_load(word);
    waited = 0;
    while (redirect_on_update || redirect_requested) begin
      @(posedge clk);
      waited++;
      if (waited > 100) fail("the redirect at a ring update never came");
    end
  endtask

  // Apply a ring word through the crossing and a redirect
  task automatic ring_apply(input logic [14:0] word);
    ring_load(word);
    repeat (30) @(posedge clk);
    request_redirect(1'b0, 1);
    wait_flush();
    if (config_applied != word) fail($sformatf("ring word %h not taken at the redirect", word));
  endtask

  // Ring reset for length cycles with shift, update and ring_in held high,
  // which the ring must ignore, then a word shifted in from the first cycle
  // with ring_rst_n high, reading the defaults out
  task automatic ring_reset(input int length, input logic [14:0] word, input bit update);
    logic seen;
    for (int i = 0; i < length; i++) ring_drive(1'b0, 1'b1, 1'b1, 1'b1, seen);
    ring_expected            = RING_DEFAULT;
    ring_cycles_since_update = 0;
    ring_load(word, update);
  endtask

  // Lines of every pair, each requested in the pair that the word gives it
  task automatic check_word_pairs(input logic [14:0] word, input string after);
    logic [41:0] lines[$];
    logic [41:0] line;
    logic [1:0]  pair;
    longint      at;

    if (config_applied != word) fail($sformatf("ring word %h not taken after %s", word, after));
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 4; p++) begin
        bp_queue.push_back(fresh_line_block(p, k % 2, line));
        lines.push_back(line);
      end
    end

    foreach (lines[i]) begin
      wait_request_of(lines[i], 1, at);
      pair = line_last_id[lines[i]][7:6];
      if (pair != line_pair(lines[i], word)) begin
        fail($sformatf("after %s, line %h of pair %0d was requested in pair %0d, word %h gives pair %0d", after,
                       lines[i], lines[i][1:0], pair, word, line_pair(lines[i], word)));
      end
    end
  endtask

  // Under the default word every line is requested in pair PA[7:6], which
  // the ring-reset value of every bank enable decides
  task automatic check_default_pairs(input string after);
    check_word_pairs(RING_DEFAULT, after);
  endtask

  // The ring runs on clk while test_mode is 1. ring_clk is held low, and
  // test_mode changes while clk is low, so neither clock gives the ring an
  // extra edge. The controls rest for four cycles on either side.
  task automatic ring_test_mode(input bit enter);
    repeat (4) ring_cycle(1'b0, 1'b0, 1'b0);
    ring_clock_held = 1'b1;
    if (ring_clk === 1'b1) @(negedge ring_clk);
    @(negedge clk);
    test_mode       = enter;
    scan_en         = 1'b0;
    ring_clock_held = enter;
    repeat (4) ring_cycle(1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // A scan that rests in Pause after pause_at bits, for IR or DR
  task automatic tap_scan_paused(input bit instruction, input logic [31:0] data_in, input int bits,
                                 input int pause_at, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1 || i == pause_at - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_at - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  function automatic logic [31:0] idcode_expected();
    return {tap_idcode_version, 16'h4654, tap_idcode_manufacturer, 1'b1};
  endfunction

  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_data(32'h0, 32, value);
    if (value != idcode_expected()) fail($sformatf("IDCODE reads %h, %h expected", value, idcode_expected()));
  endtask

  // With no run under way the pass bits show the last run that finished,
  // with done set or cleared by a core reset
  function automatic void check_status(input logic [16:0] status, input string when);
    if (mbist_result_known && !mbist_running && status[16:1] != mbist_last_pass) begin
      fail($sformatf("MBIST_STATUS %s reads done %b with pass bits %h, the last run gave %h", when, status[0],
                     status[16:1], mbist_last_pass));
    end
  endfunction

  task automatic tap_read_status(output logic [16:0] status);
    logic [3:0]  captured;
    logic [31:0] value;
    tap_instruction(IR_MBIST_STATUS, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR gives %b", captured));
    tap_data(32'h0, 17, value);
    status = value[16:0];
    check_status(status, "");
  endtask

  task automatic tap_start_mbist();
    logic [3:0]  captured;
    logic [31:0] value;
    tap_instruction(IR_MBIST_START, captured);
    mbist_epoch_pending = 1'b1;
    mbist_running       = 1'b1;
    tap_data(32'h1, 1, value);
  endtask

  task automatic tap_wait_done(output logic [16:0] status);
    int polls;
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
      if (polls > 40) fail("MBIST never reports done");
    end while (!status[0]);
    if (mbist_epoch_pending) mbist_finished();
    mbist_running      = 1'b0;
    mbist_result_known = 1'b1;
    mbist_last_pass    = status[16:1];
  endtask

  // ==========================================================================
  // TAP monitor
  // ==========================================================================

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The state is known once five rising edges with tap_tms high have
  // reached Test-Logic-Reset
  always @(posedge tap_tck) begin
    if (tap_output_checking && !finished && tap_tdo_en !== tap_enable_expected) begin
      fail($sformatf("tap_tdo_en %b in %s, %b since the last falling edge", tap_tdo_en, tap_state.name(),
                     tap_enable_expected));
    end
    if (tap_output_checking) tap_enable_checks++;
    if (tap_state_known && tap_state == CAPTURE_DR) tap_capture_dr_time = $realtime;
    if (tap_state_known) tap_arcs_seen[2 * int'(tap_state) + int'(tap_tms)] = 1'b1;

    tap_tms_high_count = (tap_tms === 1'b1) ? tap_tms_high_count + 1 : 0;
    if (tap_state_known) tap_state = tap_next(tap_state, tap_tms);
    if (tap_tms_high_count >= 5) begin
      tap_state       = TEST_LOGIC_RESET;
      tap_state_known = 1'b1;
    end
    if (tap_state_known) tap_states_seen[tap_state] = 1'b1;
  end

  // tap_tdo_en is high from the falling edge in Shift-IR or Shift-DR to the next one
  always @(negedge tap_tck) begin
    tap_fall_time = $realtime;
    if (tap_state_known) begin
      tap_enable_expected = tap_state inside {SHIFT_DR, SHIFT_IR};
      tap_output_checking = 1'b1;
    end
  end

  always @(tap_tdo_en or tap_tdo) begin
    if (tap_output_checking && !finished && $realtime != tap_fall_time) begin
      fail($sformatf("tap_tdo or tap_tdo_en changed %.3f ns after the falling edge of tap_tck",
                     $realtime - tap_fall_time));
    end
  end

  // First move on a shortest path to an arc not yet taken
  function automatic bit tap_next_move(input tap_state_t from);
    tap_state_t queue[$];
    tap_state_t state;
    tap_state_t next;
    bit         visited[16];
    bit         first_move[16];

    foreach (visited[i]) visited[i] = 1'b0;
    queue.push_back(from);
    visited[from] = 1'b1;
    while (queue.size() > 0) begin
      state = queue.pop_front();
      for (int tms = 0; tms < 2; tms++) begin
        if (!tap_arcs_seen[2 * int'(state) + tms]) return (state == from) ? 1'(tms) : first_move[state];
      end
      for (int tms = 0; tms < 2; tms++) begin
        next = tap_next(state, 1'(tms));
        if (!visited[next]) begin
          visited[next]    = 1'b1;
          first_move[next] = (state == from) ? 1'(tms) : first_move[state];
          queue.push_back(next);
        end
      end
    end
    return 1'b0;
  endfunction

  // Every arc of the state diagram, with tap_tdi high so that an instruction
  // loaded on the way is IDCODE or BYPASS and no Update-DR starts MBIST.
  // Ends in Run-Test/Idle.
  task automatic tap_walk_arcs();
    int moves;
    moves = 0;
    while (tap_arcs_seen != '1) begin
      @(negedge tap_tck);
      tap_tms = tap_next_move(tap_state);
      tap_tdi = 1'b1;
      moves++;
      if (moves > 200) fail("the walk of the TAP state diagram does not end");
    end
    tap_reset();
    $display("tap: %0d moves took every arc of the state diagram", moves);
  endtask

  task automatic check_tap_coverage(input string where);
    if (tap_states_seen != '1) fail($sformatf("TAP states %b not visited in %s", ~tap_states_seen, where));
    $display("tap: all 16 states visited, tap_tdo_en checked on %0d rising edges", tap_enable_checks);
  endtask

  // ==========================================================================
  // Test sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int timeout = 30000);
    int waited;
    waited = 0;
    while (presenting || bp_queue.size() > 0 || loop_mode || generator_on || redirect_requested || !reference.idle()
           || flush_cycles.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("not idle after %0d cycles: %0d blocks queued, %0d in the model, %0d cache requests",
                       timeout, bp_queue.size(), reference.queued_blocks(), cache_requests.size()));
      end
    end
  endtask

  task automatic wait_requests(input longint count, input int timeout = 2000);
    int waited;
    waited = 0;
    while (requests_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) fail($sformatf("%0d line requests expected, %0d seen", count, requests_accepted));
    end
  endtask

  task automatic request_redirect(input bit invalidate, input int tag_mode, input bit at_transfer = 1'b0,
                                  input bit with_commit = 1'b0);
    int waited;
    redirect_invalidate_request = invalidate;
    redirect_tag_mode           = tag_mode;
    redirect_at_transfer        = at_transfer;
    redirect_with_commit        = with_commit;
    redirect_requested          = 1'b1;
    waited = 0;
    while (redirect_requested) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) fail("a requested redirect never found its cycle");
    end
  endtask

  task automatic wait_flush();
    while (flush_cycles.size() > 0) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    reset_cycles_left = length;
    wait_cycles(length + 3);
  endtask

  task automatic push_blocks(input fetch_block_t blocks[$]);
    foreach (blocks[i]) bp_queue.push_back(blocks[i]);
  endtask

  function automatic void set_defaults();
    dec_ready_percent         = 100;
    decode_hold               = 1'b0;
    req_ready_percent         = 100;
    cache_delay_min           = 4;
    cache_delay_max           = 20;
    cache_hold_new            = 1'b0;
    fill_error_percent        = 0;
    errors_by_row             = 1'b0;
    credit_stall_check        = 1'b0;
    commit_delay              = 20;
    commit_hold               = 1'b0;
    random_redirect_per_mille = 0;
    random_invalidate_percent = 0;
    bp_gap_percent            = 0;
    redirect_clears_predictor = 1'b1;
    gen_taken_percent         = 30;
    gen_malformed_percent     = 0;
    gen_page_end_percent      = 5;
    gen_cold_percent          = 10;
    gen_drop_held_percent     = 20;
    loop_mode                 = 1'b0;
    generator_on              = 1'b0;
  endfunction

  function automatic void start_generator();
    gen_pc           = choose_target(1'b0);
    gen_continuation = 1'b0;
    gen_last_held    = 1'b0;
    generator_on     = 1'b1;
  endfunction

  task automatic stop_traffic();
    generator_on              = 1'b0;
    loop_mode                 = 1'b0;
    random_redirect_per_mille = 0;
    wait_idle();
  endtask

  task automatic random_traffic(input int length);
    start_generator();
    wait_cycles(length);
    stop_traffic();
  endtask

  // Warm a loop and check that a second pass requests nothing
  task automatic warm_loop();
    longint earlier;
    push_blocks(loop_blocks);
    wait_idle();
    earlier = requests_accepted;
    push_blocks(loop_blocks);
    wait_idle();
    if (requests_accepted != earlier) fail("loop lines were requested again on the second pass");
  endtask

  // Rows of one pair made stale: rounds of up to 16 one-line misses, each
  // ended by a redirect while the cache holds every return
  task automatic fill_pair_stale(input int pair, input int lines);
    fetch_block_t block;
    logic [41:0]  line;
    longint       earlier;
    int           round;
    cache_hold_all();
    while (lines > 0) begin
      round  = (lines > 16) ? 16 : lines;
      earlier = requests_accepted;
      for (int i = 0; i < round; i++) begin
        block = fresh_line_block(pair, int'(random_below(2)), line);
        bp_queue.push_back(block);
      end
      wait_requests(earlier + round);
      wait_cycles(4);
      request_redirect(1'b0, 0);
      wait_cycles(4);
      lines -= round;
    end
  endtask

  task automatic wait_cache_drained(input int timeout = 3000);
    int waited;
    waited = 0;
    while (cache_requests.size() > 0 || cache_active) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) fail($sformatf("%0d line requests still outstanding", cache_requests.size()));
    end
  endtask

  // Every row of every pair made stale in rounds of four misses per pair,
  // freed by its own upper beat and then reserved again
  task automatic stale_sweep();
    logic [41:0] line;
    longint      earlier;
    core_reset(4);
    for (int pass = 0; pass < 2; pass++) begin
      cache_hold_all();
      for (int round = 0; round < 16; round++) begin
        earlier = requests_accepted;
        for (int i = 0; i < 16; i++) bp_queue.push_back(fresh_line_block(i % 4, int'(random_below(2)), line));
        wait_requests(earlier + 16, 400);
        wait_cycles(4);
        request_redirect(1'b0, 0);
        wait_cycles(4);
      end
      cache_hold_new = 1'b0;
      cache_release(1'b1, '0);
      wait_cache_drained();
    end
  endtask

  // ==========================================================================
  // Cases from the protocol models
  // ==========================================================================

  // Addresses of these cases are physical and virtual alike
  function automatic fetch_block_t case_block(input logic [47:0] address, input int length);
    fetch_block_t block;
    block.start      = address[47:1];
    block.page       = address[47:12];
    block.length     = 5'(length);
    block.taken      = 1'b0;
    block.taken_slot = 4'd0;
    return block;
  endfunction

  function automatic int requests_of(input logic [41:0] line);
    return line_request_count.exists(line) ? line_request_count[line] : 0;
  endfunction

  // Returns when the step of cycle target is the next one
  task automatic wait_for_cycle(input longint target);
    if (cycle > target - 1) fail($sformatf("case step due in cycle %0d came late", target));
    while (cycle < target - 1) @(posedge clk);
  endtask

  task automatic send_block(input fetch_block_t block, output longint at);
    longint count;
    count = transfers;
    bp_queue.push_back(block);
    while (transfers == count) @(posedge clk);
    at = last_transfer_cycle;
  endtask

  task automatic wait_request_of(input logic [41:0] line, input int count, output longint at);
    int waited;
    waited = 0;
    while (requests_of(line) < count) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail($sformatf("line %h never requested the %0d-th time", line, count));
    end
    at = line_request_cycle[line];
  endtask

  // A read meets a beat held in the bank write buffer, and the held write must
  // still reach the SRAM
  task automatic case_bank_write_held();
    logic [41:0] line_c;
    longint      requested;
    int          earlier;
    line_c = 42'(48'h1200 >> 6);
    for (int gap = 1; gap <= 4; gap++) begin
      core_reset(4);
      bp_queue.push_back(case_block(48'h1010, 16));
      wait_idle();
      cache_plans[line_c] = '{delay: 1, gap: gap, hold: 1'b0};
      earlier = requests_of(line_c);
      bp_queue.push_back(case_block(48'h1200, 8));
      bp_queue.push_back(case_block(48'h1020, 8));
      bp_queue.push_back(case_block(48'h1030, 8));
      wait_request_of(line_c, earlier + 1, requested);
      wait_for_cycle(requested + 30);
      bp_queue.push_back(case_block(48'h1220, 8));
      wait_idle();
      cache_plans.delete(line_c);
      if (requests_of(line_c) != earlier + 1) fail("a line whose write was held back was requested again");
    end
  endtask

  // A half read in the cycles right after its own beat
  task automatic case_fill_read_same_cycle();
    logic [41:0] line_a;
    int          earlier;
    line_a = 42'(48'h1000 >> 6);
    for (int idle = 0; idle <= 2; idle++) begin
      for (int half = 0; half < 2; half++) begin
        core_reset(4);
        cache_plans[line_a] = '{delay: 1 + idle, gap: 1, hold: 1'b0};
        earlier = requests_of(line_a);
        bp_queue.push_back(case_block(half == 0 ? 48'h1000 : 48'h1020, 8));
        wait_idle();
        cache_plans.delete(line_a);
        if (requests_of(line_a) != earlier + 1) fail("a line read right after its beats was requested twice");
      end
    end
  endtask

  // A redirect around the cycle of an upper beat, u cycles before the beat.
  // The flush of a redirect in t acts in t+2 on the beat of t+1, which the
  // fill register holds then, so the row ends resident up to u = 1 and is
  // found in flight at u = 2.
  task automatic case_flush_upper_beat();
    logic [41:0] line_a;
    longint      transferred;
    longint      requested;
    int          earlier;
    int          delay;
    line_a = 42'(48'h1000 >> 6);
    for (int u = -1; u <= 2; u++) begin
      core_reset(4);
      delay = (u > 1) ? 2 : 1;
      cache_plans[line_a] = '{delay: delay, gap: 1, hold: 1'b0};
      earlier = requests_of(line_a);
      send_block(case_block(48'h1000, 8), transferred);
      wait_request_of(line_a, earlier + 1, requested);
      redirect_not_before = requested + delay + 1 - u;
      request_redirect(1'b0, 1);
      if (last_redirect_cycle != requested + delay + 1 - u) fail("the redirect missed its cycle beside the upper beat");
      wait_for_cycle(last_redirect_cycle + 4);
      bp_queue.push_back(case_block(48'h1000, 8));
      wait_idle();
      cache_plans.delete(line_a);
      if (requests_of(line_a) != earlier + ((u > 1) ? 2 : 1)) begin
        fail($sformatf("redirect %0d cycles before the upper beat: line requested %0d times", u,
                       requests_of(line_a) - earlier));
      end
    end
  endtask

  // Two blocks of one line, the second one to four cycles behind
  task automatic case_lookup_allocation_race();
    logic [41:0] line_a;
    longint      transferred;
    int          earlier;
    line_a = 42'(48'h1000 >> 6);
    for (int k = 1; k <= 4; k++) begin
      core_reset(4);
      cache_plans[line_a] = '{delay: 2, gap: 1, hold: 1'b0};
      earlier = requests_of(line_a);
      send_block(case_block(48'h1000, 8), transferred);
      wait_for_cycle(transferred + k);
      bp_queue.push_back(case_block(48'h1010, 8));
      wait_idle();
      cache_plans.delete(line_a);
      if (requests_of(line_a) != earlier + 1) fail("a line looked up twice in quick succession was requested twice");
    end
  endtask

  // A lookup racing a lower beat, with the upper beat 30 cycles later
  task automatic case_lookup_fill_race();
    logic [41:0] line_a;
    longint      transferred;
    longint      requested;
    int unsigned first;
    int          earlier;
    line_a = 42'(48'h1000 >> 6);
    for (int j = 5; j <= 12; j++) begin
      core_reset(4);
      req_ready_percent = 0;
      cache_plans[line_a] = '{delay: 1, gap: 30, hold: 1'b0};
      earlier = requests_of(line_a);
      first   = next_serial;
      send_block(case_block(48'h1000, 8), transferred);
      if (j < 10) begin
        wait_for_cycle(transferred + j);
        bp_queue.push_back(case_block(48'h1010, 8));
        wait_for_cycle(transferred + 10);
        req_ready_percent = 100;
      end else begin
        wait_for_cycle(transferred + 10);
        req_ready_percent = 100;
        wait_for_cycle(transferred + j);
        bp_queue.push_back(case_block(48'h1010, 8));
      end
      wait_request_of(line_a, earlier + 1, requested);
      wait_idle();
      cache_plans.delete(line_a);
      if (requests_of(line_a) != earlier + 1) fail("a line that raced its lookup was requested twice");
      if (block_info[first].first_accept >= requested + 31 || block_info[first + 1].first_accept >= requested + 31) begin
        fail($sformatf("with the second block in cycle %0d a packet waited for the upper beat", j));
      end
    end
  endtask

  // A stale row held through an epoch wrap while its pair runs out of rows
  task automatic case_stale_beat_epoch_wrap();
    logic [41:0] line_a;
    longint      transferred;
    longint      requested;
    longint      earlier;
    int          cold;
    int          quiet;
    line_a = 42'(48'h1000 >> 6);
    core_reset(4);
    for (int k = 1; k <= 63; k++) bp_queue.push_back(case_block(48'h1000 + 48'h100 * k, 8));
    wait_idle();

    cache_plans[line_a] = '{delay: 0, gap: 1, hold: 1'b1};
    send_block(case_block(48'h1000, 8), transferred);
    wait_request_of(line_a, requests_of(line_a) + 1, requested);
    cache_plans.delete(line_a);
    redirect_not_before = requested + 2;
    request_redirect(1'b0, 0);
    wait_for_cycle(requested + 4);
    foreach (cache_requests[i]) begin
      if (cache_requests[i].line == line_a) begin
        cache_requests[i].hold          = 1'b0;
        cache_requests[i].hold_upper    = 1'b1;
        cache_requests[i].release_cycle = cycle;
      end
    end

    cold = 0;
    cache_hold_all();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 20; i++) bp_queue.push_back(case_block(48'h5000 + 48'h100 * cold++, 8));
      quiet = 0;
      while (bp_queue.size() > 0 && quiet < 20) begin
        earlier = transfers;
        @(posedge clk);
        quiet = (transfers == earlier) ? quiet + 1 : 0;
      end
      request_redirect(1'b0, 0);
    end
    quiet = 0;
    while (quiet < 20 && cold < 200) begin
      earlier = requests_accepted;
      bp_queue.push_back(case_block(48'h5000 + 48'h100 * cold++, 8));
      quiet = 0;
      while (requests_accepted == earlier && quiet < 20) begin
        @(posedge clk);
        quiet++;
      end
    end

    cache_release(1'b0, line_a);
    wait_cycles(2);
    cache_hold_new = 1'b0;
    cache_release(1'b1, '0);
    wait_idle();
  endtask

  // A stale row hit again loses its match entry to the new row
  task automatic case_stale_hit_clear();
    logic [41:0] line_b;
    logic [7:0]  first_id;
    longint      transferred;
    longint      requested;
    int          earlier;
    line_b = 42'(48'h1100 >> 6);
    core_reset(4);
    cache_plans[line_b] = '{delay: 0, gap: 1, hold: 1'b1};
    earlier = requests_of(line_b);
    send_block(case_block(48'h1120, 8), transferred);
    wait_request_of(line_b, earlier + 1, requested);
    first_id = line_last_id[line_b];
    redirect_not_before = requested + 2;
    request_redirect(1'b0, 0);
    wait_for_cycle(requested + 4);
    bp_queue.push_back(case_block(48'h1100, 8));
    wait_request_of(line_b, earlier + 2, requested);
    cache_plans.delete(line_b);
    if (line_last_id[line_b] == first_id) fail("a line was given the stale row it already held");
    wait_for_cycle(requested + 2);
    cache_release_id(first_id, 1'b1);
    wait_for_cycle(requested + 4);
    cache_release_id(line_last_id[line_b], 1'b0);
    wait_for_cycle(requested + 20);
    bp_queue.push_back(case_block(48'h1100, 8));
    wait_idle();
    if (requests_of(line_b) != earlier + 2) fail("a line requested again after its stale row was hit");
  endtask

  // ==========================================================================
  // Redirect cases
  // ==========================================================================

  function automatic void schedule_redirect(input longint at, input bit invalidate, input int tag_mode,
                                            input bit with_commit);
    redirect_invalidate_request = invalidate;
    redirect_tag_mode           = tag_mode;
    redirect_at_transfer        = 1'b0;
    redirect_with_commit        = with_commit;
    redirect_not_before         = at;
    redirect_requested          = 1'b1;
    if (with_commit) commit_open_cycle = at;
  endfunction

  function automatic string offset_text(input longint offset);
    return (offset < 0) ? $sformatf("t%0d", offset) : $sformatf("t+%0d", offset);
  endfunction

  task automatic wait_watched_transfer(input int timeout = 300, input string what = "the block of a redirect case");
    int waited;
    waited = 0;
    while (watch_transfer) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) fail($sformatf("%s was never transferred", what));
    end
  endtask

  task automatic check_case_redirect(input longint t, input bit with_commit);
    if (last_redirect_cycle != t) fail($sformatf("the redirect of a case came in cycle %0d, not %0d", last_redirect_cycle, t));
    if (with_commit && last_commit_cycle != t) fail("no commit in the cycle of the case's redirect");
  endtask

  // One block transferred at t+offset around a redirect in t. Up to t it is
  // discarded; from t+1 it is kept and takes the tag after the redirect's.
  // A second block twelve cycles after t shows where the count goes on.
  task automatic redirect_transfer_case(input int offset, input bit invalidate, input int tag_mode,
                                        input bit with_commit, input fetch_block_t probe,
                                        input fetch_block_t follower);
    longint      t;
    longint      landed;
    int unsigned probe_serial;
    int unsigned follower_serial;
    logic [7:0]  kept_tag;
    logic [7:0]  follower_tag;

    wait_idle();
    case_logging = 1'b1;
    delivered_pc_cycle.delete();
    t = cycle + 6;
    schedule_redirect(t, invalidate, tag_mode, with_commit);
    if (offset <= 0) begin
      wait_for_cycle(t + offset);
      watch_transfer = 1'b1;
      bp_queue.push_back(probe);
      wait_watched_transfer();
    end
    wait_for_cycle(t + 1);
    check_case_redirect(t, with_commit);
    kept_tag = redirect_tag + 8'd1;
    if (offset > 0) begin
      wait_for_cycle(t + offset);
      watch_transfer = 1'b1;
      bp_queue.push_back(probe);
      wait_watched_transfer();
    end
    landed       = watched_cycle - t;
    probe_serial = watched_serial;
    if (landed != offset) begin
      if (offset <= 0) fail($sformatf("a block aimed at %s was transferred in %s", offset_text(offset), offset_text(landed)));
      $display("redirect case: block aimed at %s waited for bp_ready until %s", offset_text(offset), offset_text(landed));
    end

    wait_for_cycle(t + 12);
    watch_transfer = 1'b1;
    bp_queue.push_back(follower);
    wait_watched_transfer();
    follower_serial = watched_serial;
    wait_idle();
    case_logging = 1'b0;

    if (landed >= 1) begin
      if (block_info[probe_serial].first_accept < 0) fail($sformatf("block transferred in %s was never delivered", offset_text(landed)));
      if (block_info[probe_serial].delivered_tag !== kept_tag) begin
        fail($sformatf("block transferred in %s came with tag %02h, %02h after the redirect's tag", offset_text(landed),
                       block_info[probe_serial].delivered_tag, kept_tag));
      end
      follower_tag = kept_tag + 8'd1;
    end else begin
      if (delivered_pc_cycle.exists(probe.start)) begin
        fail($sformatf("block transferred in %s was delivered in cycle %0d after a redirect in %0d", offset_text(landed),
                       delivered_pc_cycle[probe.start], t));
      end
      follower_tag = kept_tag;
    end
    if (block_info[follower_serial].first_accept < 0 || block_info[follower_serial].delivered_tag !== follower_tag) begin
      fail($sformatf("block after the redirect case came with tag %02h, %02h expected", block_info[follower_serial].delivered_tag,
                     follower_tag));
    end
    $display("redirect case: block at %s %s (redirect tag %02h, invalidate %b, commit %b), next block tag %02h", offset_text(landed),
             (landed >= 1) ? $sformatf("kept as tag %02h", kept_tag) : "discarded", kept_tag - 8'd1, invalidate, with_commit,
             follower_tag);
  endtask

  // Decode, held behind a full packet pipeline, accepts one packet at
  // t+offset around a redirect in t. Up to t the packet is delivered, in t+1
  // and t+2 it is the old path's next one and dropped, and from t+3
  // dec_valid is low until the block transferred in t+1 sends its packet.
  task automatic redirect_accept_case(input int offset, input bit invalidate, input bit with_commit,
                                      input fetch_block_t backlog[$], input fetch_block_t kept_block);
    longint      t;
    longint      landed;
    int          waited;
    int unsigned kept_serial;
    logic [7:0]  kept_tag;
    string       outcome;

    wait_idle();
    decode_hold       = 1'b1;
    decode_open_cycle = -1;
    push_blocks(backlog);
    waited = 0;
    while (bp_queue.size() > 0 || presenting || last_dec_valid_cycle != cycle) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("no packet waiting for decode ahead of a redirect case");
    end
    wait_cycles(24);

    t = cycle + 4;
    decode_open_cycle = t + offset;
    schedule_redirect(t, invalidate, 1, with_commit);
    wait_for_cycle(t + 1);
    check_case_redirect(t, with_commit);
    kept_tag       = redirect_tag + 8'd1;
    watch_transfer = 1'b1;
    bp_queue.push_back(kept_block);
    wait_for_cycle(t + 4);

    if (offset <= 0) begin
      if (last_accept_cycle != t + offset || last_drop_cycle >= t - 2) begin
        fail($sformatf("the packet accepted in %s was not delivered (last delivered %0d, last dropped %0d, t %0d)",
                       offset_text(offset), last_accept_cycle, last_drop_cycle, t));
      end
      outcome = "delivered";
    end else if (offset <= 2) begin
      if (last_drop_cycle != t + offset || last_accept_cycle >= t - 2) begin
        fail($sformatf("no packet dropped in %s (last delivered %0d, last dropped %0d, t %0d)", offset_text(offset),
                       last_accept_cycle, last_drop_cycle, t));
      end
      outcome = "dropped";
    end else begin
      if (last_dec_valid_cycle >= t + 3 || last_accept_cycle >= t - 2 || last_drop_cycle >= t - 2) begin
        fail($sformatf("a packet offered or accepted in %s", offset_text(offset)));
      end
      outcome = "none offered";
    end

    decode_hold       = 1'b0;
    decode_open_cycle = -1;
    wait_watched_transfer();
    landed      = watched_cycle - t;
    kept_serial = watched_serial;
    wait_idle();
    if (block_info[kept_serial].first_accept < 0 || block_info[kept_serial].delivered_tag !== kept_tag) begin
      fail($sformatf("block transferred in %s came with tag %02h, %02h after the redirect's tag", offset_text(landed),
                     block_info[kept_serial].delivered_tag, kept_tag));
    end
    $display("redirect case: packet accepted in %s %s (invalidate %b, commit %b), block at %s kept as tag %02h, first packet %0d cycles after t",
             offset_text(offset), outcome, invalidate, with_commit, offset_text(landed), kept_tag,
             block_info[kept_serial].first_accept - t);
  endtask

  // Offsets t-2 to t+3, on the first twelve blocks of a resident loop. The
  // kept block of a case differs from every block that the redirect
  // discards, so that a packet of the old path cannot pass for it.
  task automatic redirect_transfer_sweep(input bit invalidate, input bit with_commit);
    for (int offset = -2; offset <= 3; offset++) begin
      redirect_transfer_case(offset, invalidate, (offset + 3) % 3, with_commit, loop_blocks[2 * (offset + 2)],
                             loop_blocks[2 * (offset + 2) + 1]);
    end
  endtask

  task automatic redirect_accept_sweep(input bit invalidate, input bit with_commit);
    fetch_block_t backlog[$];
    for (int offset = -2; offset <= 3; offset++) begin
      backlog.delete();
      for (int i = 0; i < 6; i++) backlog.push_back(loop_blocks[6 + (offset + 2 + i) % 6]);
      redirect_accept_case(offset, invalidate, with_commit, backlog, loop_blocks[offset + 2]);
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint per_kilocycle;

    set_defaults();
    cache_delay_min = 8;
    cache_delay_max = 30;
    build_loop({code_page(3, 0, 0), 11'h080}, 24, 8);
    warm_loop();

    // throughput while every line is resident
    loop_index = 0;
    loop_mode  = 1'b1;
    wait_cycles(200);
    window_cycles   = 0;
    window_packets  = 0;
    window_requests = 0;
    window_active   = 1'b1;
    wait_cycles(3000);
    window_active = 1'b0;
    loop_mode     = 1'b0;
    wait_idle();
    if (window_requests != 0) fail($sformatf("%0d line requests inside the throughput window", window_requests));
    per_kilocycle = window_packets * 1000 / window_cycles;

    // latency of blocks that find the queue empty
    max_probe_latency = 0;
    probe_count       = 0;
    for (int i = 0; i < 32; i++) begin
      wait_cycles(2 + i % 3);
      probe_next = 1'b1;
      bp_queue.push_back(loop_blocks[i % loop_blocks.size()]);
      wait_idle();
    end
    if (probe_count != 32) fail($sformatf("%0d of 32 latency probes measured", probe_count));

    $display("FIGURE packets_per_kilocycle %0d", per_kilocycle);
    $display("FIGURE block_latency_cycles %0d", max_probe_latency);
    $display("workload: %0d packets in %0d cycles", window_packets, window_cycles);
    if (per_kilocycle < 1000) fail($sformatf("%0d packets per 1000 cycles, at least 1000 required", per_kilocycle));
    if (max_probe_latency > 12) fail($sformatf("block latency %0d cycles, at most 12 required", max_probe_latency));
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Cycles of a reset case by their place in the reset table
  function automatic string reset_cycle_text(input int offset, input int length);
    if (offset == 0) return "t";
    if (offset < length) return $sformatf("t+%0d", offset);
    if (offset == length) return "u";
    return $sformatf("u+%0d", offset - length);
  endfunction

  // A commit, or a redirect with a random tag, sampled in cycle t+offset of
  // a reset of length cycles, with or without a block offered in u+3 alone.
  // Only a command sampled in u+3 acts. A commit that acts with no block
  // transferred runs ahead of every tag and leaves 255 counted, so bp_ready
  // stays low until a redirect names the committed tag.
  task automatic reset_edge_case(input bit redirect, input int length, input int offset, input bit with_block);
    fetch_block_t probe;
    fetch_block_t first_block;
    logic [41:0]  line;
    longint       t;
    longint       exit;
    longint       presented_from;
    longint       transfers_before;
    int unsigned  first_serial;
    bit           acted;
    bit           probe_kept;
    bit           recovered;
    logic [7:0]   expected_tag;
    logic [1:0]   expected_epoch;
    string        what;
    string        outcome;

    wait_idle();
    probe       = fresh_line_block(int'(random_below(4)), int'(random_below(2)), line);
    first_block = fresh_line_block(int'(random_below(4)), int'(random_below(2)), line);
    t           = cycle + 4;
    exit        = t + length + 3;
    acted       = survives_reset(t + offset, t + length);
    recovered   = !redirect && acted && !with_block;
    probe_kept  = with_block && !(redirect && acted);

    reset_backend_quiet = 1'b1;
    if (redirect) begin
      forced_redirect_tag   = 8'(random_below(253));
      forced_redirect_cycle = t + offset;
    end else begin
      forced_commit_cycle = t + offset;
    end
    if (with_block) begin
      aim_cycle      = exit;
      aim_block      = probe;
      aim_armed      = 1'b1;
      watch_transfer = 1'b1;
    end
    wait_for_cycle(t);
    reset_cycles_left = length;
    core_resets++;
    wait_for_cycle(exit + 1);
    reset_backend_quiet   = 1'b0;
    forced_commit_cycle   = -1;
    forced_redirect_cycle = -1;

    what = redirect ? $sformatf("redirect with tag %02h", forced_redirect_tag) : "commit";
    what = $sformatf("rst_n low for %0d cycles, %s in %s", length, what, reset_cycle_text(offset, length));
    what = {what, with_block ? ", block in u+3" : ", no block"};
    if (reset_first_low != t || reset_first_high != t + length || reset_exit_cycle != exit) begin
      fail($sformatf("%s: the case lost its cycles", what));
    end
    if (with_block && (watch_transfer || watched_cycle != exit)) begin
      fail($sformatf("%s: the block offered in u+3 alone was not transferred", what));
    end
    first_serial = watched_serial;

    if (recovered) begin
      wait_for_cycle(exit + 5);
      transfers_before = transfers;
      bp_queue.push_back(probe);
      wait_for_cycle(exit + 40);
      if (transfers != transfers_before) fail($sformatf("%s: a block was taken with 255 tags counted", what));
      request_redirect(1'b0, 2);
    end

    // first block of the new path
    if (!probe_kept) begin
      if (cycle < exit + 3) wait_for_cycle(exit + 4);
      presented_from = cycle + 1;
      watch_transfer = 1'b1;
      bp_queue.push_back(first_block);
      wait_watched_transfer(40, $sformatf("%s: the first block, offered for 40 cycles,", what));
      first_serial = watched_serial;
      if (watched_cycle != presented_from) begin
        $display("resets: %s: first block offered in u+%0d waited %0d cycles for bp_ready", what,
                 presented_from - exit + 3, watched_cycle - presented_from);
      end
    end
    wait_idle();

    expected_tag   = (redirect && acted) ? forced_redirect_tag + 8'd1 : recovered ? 8'd1 : 8'd0;
    expected_epoch = ((redirect && acted) || recovered) ? 2'd1 : 2'd0;
    if (block_info[first_serial].first_accept < 0) fail($sformatf("%s: the first block was never delivered", what));
    if (block_info[first_serial].delivered_tag !== expected_tag) begin
      fail($sformatf("%s: first block delivered with tag %02h, %02h expected", what,
                     block_info[first_serial].delivered_tag, expected_tag));
    end
    if (!first_request_seen) fail($sformatf("%s: no line request after reset", what));
    if (first_request_epoch != expected_epoch) begin
      fail($sformatf("%s: first line request in epoch %0d, %0d expected", what, first_request_epoch, expected_epoch));
    end

    // the count reaches 255 exactly, and bp_ready comes back once commits go on
    push_blocks(loop_blocks);
    wait_idle();
    loop_index = 0;
    loop_mode  = 1'b1;
    reach_tag_limit(20);
    commit_hold = 1'b0;
    wait_cycles(100);
    stop_traffic();
    outcome = acted ? "acted" : "ignored";
    $display("resets: %s: %s, first tag %02h, first request epoch %0d, limit at 255", what, outcome, expected_tag,
             expected_epoch);
  endtask

  // A core reset of length cycles in traffic, started after a cycle with a
  // line between its two beats, more requests outstanding, a packet offered
  // and a block offered. Decode or the request port may be held from t, with
  // a packet or request left waiting on it, which must stay there to t+2.
  // With junk, every input is random from t instead.
  task automatic reset_in_traffic(input int length, input bit hold_decode, input bit hold_requests, input bit junk);
    int     waited;
    int     ready_percent;
    longint t;
    longint transfers_before;
    string  held;

    // With the request port held, a new request waits while older ones return
    ready_percent = req_ready_percent;
    waited        = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 5000) fail("traffic never had a line returning, requests outstanding and a packet offered at once");
      if (hold_requests) req_ready_percent = (cache_active || cache_requests.size() > 0) ? 0 : ready_percent;
    end while (!((cache_active || request_waiting) && (cache_active || cache_requests.size() > 0)
                 && last_dec_valid_cycle == cycle && presenting && !reference.idle()
                 && (!hold_decode || dec_waiting) && (!hold_requests || request_waiting)));

    t                 = cycle + 1;
    decode_open_cycle = -1;
    decode_hold       = hold_decode;
    reset_junk_from_t = junk;
    transfers_before  = transfers_after_reset;
    reset_cycles_left = length;
    core_resets++;
    wait_for_cycle(t + length + 4);
    decode_hold       = 1'b0;
    reset_junk_from_t = 1'b0;
    req_ready_percent = ready_percent;
    if (transfers_after_reset != transfers_before + 1) begin
      fail($sformatf("no block transferred in u+3 of a %0d-cycle reset", length));
    end

    held = hold_decode ? ", decode held" : hold_requests ? ", the request port held" : junk ? ", random inputs from t" : "";
    $display("resets: rst_n low for %0d cycles in traffic%s, block transferred in u+3", length, held);
  endtask

  // A ring update whose shadow word is written offset cycles before u+2,
  // the last cycle in reset, or after it for a negative offset. The strobe
  // then reaches the core in or after the last cycles of the reset, and the
  // core must end with the word that the ring holds.
  task automatic reset_update_case(input int offset, input logic [14:0] word);
    int length;
    int written;

    length = 8;
    wait_idle();
    update_due_ns       = -1.0;
    update_edge_cycle   = -1;
    reset_due_length    = length;
    reset_update_offset = offset;
    reset_at_update     = 1'b1;
    ring_load(word);
    while (reset_at_update || reset_due_ns >= 0.0 || reset_cycles_left > 0 || core_state != CORE_RUNNING
           || update_edge_cycle < 0) begin
      @(posedge clk);
    end
    core_resets++;
    reset_due_length = 3;
    written = int'(reset_first_high + 2 - update_edge_cycle);
    if (reset_first_high - reset_first_low != length || written < offset - 1 || written > offset + 1) begin
      fail($sformatf("a ring update aimed at %0d cycles before u+2 came %0d cycles before it", offset, written));
    end

    wait_cycles(20);
    check_word_pairs(word, $sformatf("a ring update written %0d cycles before u+2 of a core reset", written));
    wait_idle();
    $display("resets: ring update written in %s of an %0d-cycle core reset, word %h taken",
             reset_cycle_text(length + 2 - written, length), length, word);
  endtask

  task automatic test_resets();
    logic [3:0]  captured;
    logic [31:0] value;
    bit          tdo;

    set_defaults();
    cache_delay_max = 40;
    hot_window      = 256;
    for (int i = 0; i < 4; i++) hot_pages.push_back(code_page(20 + i, i % 2 == 0 ? 0 : 7, 0));

    // TAP registers
    tap_check_idcode();
    tap_instruction(IR_BYPASS, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR gives %b", captured));
    tap_data(32'hffff_fffe, 8, value);
    if (value[7:0] != 8'hfc) fail($sformatf("BYPASS shifts %h for ff fe", value[7:0]));
    tap_instruction(4'b0101, captured);
    tap_data(32'h0000_0001, 4, value);
    if (value[3:0] != 4'b0010) fail($sformatf("unused instruction is not BYPASS: %b", value[3:0]));
    tap_scan_paused(1'b1, {28'h0, IR_IDCODE}, 4, 2, value);
    if (value[3:0] != 4'b0001) fail($sformatf("Capture-IR gives %b through Pause-IR", value[3:0]));
    tap_scan_paused(1'b0, 32'h0, 32, 13, value);
    if (value != idcode_expected()) fail($sformatf("IDCODE reads %h through Pause-DR, %h expected", value, idcode_expected()));

    // Capture-IR straight to Update-IR loads the captured IDCODE, and
    // Capture-DR through Exit1-DR and Pause-DR keeps the captured word
    tap_instruction(IR_BYPASS, captured);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (value != idcode_expected()) begin
      fail($sformatf("IDCODE reads %h after Capture-IR and Capture-DR went to Exit1, %h expected", value,
                     idcode_expected()));
    end

    // every arc of the state diagram, then an instruction scan straight
    // after Test-Logic-Reset reached with tap_tms high for five cycles and
    // for eight
    tap_walk_arcs();
    for (int length = 5; length <= 8; length += 3) begin
      tap_instruction(IR_BYPASS, captured);
      for (int i = 0; i < length; i++) tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_instruction(IR_BYPASS, captured);
      if (captured != 4'b0001) fail($sformatf("Capture-IR gives %b straight after Test-Logic-Reset", captured));
      tap_data(32'hffff_fffe, 8, value);
      if (value[7:0] != 8'hfc) fail($sformatf("BYPASS loaded straight after Test-Logic-Reset shifts %h for ff fe", value[7:0]));
    end

    // Core reset alone in mid-traffic, with BYPASS left in the TAP, which
    // the reset must keep. A block is offered through every reset, so one
    // is transferred in u+3.
    start_generator();
    dec_ready_percent = 80;
    tap_instruction(IR_BYPASS, captured);
    reset_in_traffic(3, 1'b0, 1'b0, 1'b0);
    wait_cycles(300);
    reset_in_traffic(4, 1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    reset_in_traffic(5, 1'b0, 1'b1, 1'b0);
    wait_cycles(300);
    reset_redirect_low = 1'b1;
    reset_in_traffic(8, 1'b0, 1'b0, 1'b0);
    reset_redirect_low = 1'b0;
    wait_cycles(300);
    reset_in_traffic(3, 1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    reset_in_traffic(3, 1'b0, 1'b0, 1'b1);
    wait_cycles(300);
    reset_in_traffic(6, 1'b0, 1'b0, 1'b1);
    wait_cycles(300);
    tap_data(32'hffff_fffe, 8, value);
    if (value[7:0] != 8'hfc) fail($sformatf("BYPASS shifts %h for ff fe after core resets", value[7:0]));
    wait_cycles(200);

    // ring reset alone in mid-traffic, from a word without pair 2, with the
    // defaults taken at a redirect
    ring_apply(ring_word(8'b1100_1111, 8));
    wait_cycles(200);
    ring_reset(3, RING_DEFAULT, 1'b0);
    wait_cycles(40);
    request_redirect(1'b0, 0);
    wait_flush();
    check_default_pairs("a ring reset from pairs 0, 1 and 3");
    wait_cycles(300);

    // again from a word with pair 1 alone, the defaults taken once the queue
    // empties
    ring_apply(ring_word(8'b0000_1100, 4));
    wait_cycles(200);
    ring_reset(2, RING_DEFAULT, 1'b0);
    stop_traffic();
    wait_cycles(20);
    start_generator();
    check_default_pairs("a ring reset from pair 1 alone");
    wait_cycles(200);

    // a ring reset that cuts a load short, and a new word shifted in from
    // the first ring cycle after the reset and updated after its last shift
    ring_apply(ring_word(8'b1111_0011, 6));
    for (int i = 0; i < 7; i++) ring_cycle(1'b1, 1'b0, 1'b0);
    ring_reset(4, ring_word(8'b1100_1100, 12), 1'b1);
    wait_cycles(40);
    request_redirect(1'b0, 0);
    wait_flush();
    if (config_applied != ring_word(8'b1100_1100, 12)) begin
      fail("the word loaded from the first cycle after a ring reset was not taken");
    end
    wait_cycles(300);
    ring_reset(2, RING_DEFAULT, 1'b1);
    wait_cycles(40);
    request_redirect(1'b0, 0);
    wait_flush();
    check_default_pairs("a ring reset and an update of the defaults");

    // Test-Logic-Reset in mid-traffic, once from Shift-IR
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_reset();
    tap_check_idcode();
    wait_cycles(100);
    tap_instruction(IR_BYPASS, captured);
    tap_reset();
    tap_check_idcode();

    stop_traffic();

    // commits and redirects from t to u+3, with reset pulses of three and five cycles
    set_defaults();
    build_loop({code_page(26, 0, 0), 11'h0c0}, 12, 8);
    for (int length = 3; length <= 5; length += 2) begin
      for (int offset = 0; offset <= length + 3; offset++) begin
        for (int redirect = 0; redirect < 2; redirect++) begin
          reset_edge_case(1'(redirect), length, offset, 1'b0);
          reset_edge_case(1'(redirect), length, offset, 1'b1);
        end
      end
    end

    // ring updates around the end of a core reset
    for (int offset = -4; offset <= 10; offset++) begin
      reset_update_case(offset, (offset % 2 == 0) ? ring_word(8'b1111_0000, 16) : ring_word(8'b0000_1111, 16));
    end
    check_tap_coverage("the resets test");
  endtask

  // ==========================================================================
  // Test: flush
  // ==========================================================================

  task automatic test_flush();
    fetch_block_t block;
    logic [41:0]  line_a;
    logic [41:0]  line_b;
    logic [7:0]   id_a;
    longint       earlier;
    longint       dropped_at_start;
    longint       kept_at_start;

    set_defaults();
    hot_window = 512;
    for (int i = 0; i < 6; i++) hot_pages.push_back(code_page(30 + i, i, 0));

    // random redirects and invalidates with beats in flight
    cache_delay_min           = 10;
    cache_delay_max           = 60;
    req_ready_percent         = 50;
    dec_ready_percent         = 80;
    random_redirect_per_mille = 15;
    random_invalidate_percent = 25;
    gen_malformed_percent     = 2;
    random_traffic(3000);

    // every row stale, freed and reserved again
    set_defaults();
    stale_sweep();

    // cases from the protocol models
    set_defaults();
    case_flush_upper_beat();
    case_stale_hit_clear();
    case_stale_beat_epoch_wrap();

    // redirects while the lookups of a stream of misses are in flight
    set_defaults();
    gen_cold_percent     = 100;
    gen_page_end_percent = 0;
    cache_delay_min      = 2;
    cache_delay_max      = 8;
    start_generator();
    for (int i = 0; i < 60; i++) begin
      wait_cycles(6 + i % 9);
      request_redirect(i % 7 == 0, 0);
    end
    stop_traffic();

    // redirect in the cycle of a transfer, on a resident loop
    set_defaults();
    build_loop({code_page(36, 0, 0), 11'h100}, 10, 8);
    warm_loop();
    loop_mode      = 1'b1;
    dropped_at_start = packets_dropped;
    kept_at_start    = kept_after_redirect;
    for (int i = 0; i < 30; i++) begin
      wait_cycles(20 + i % 7);
      request_redirect(i % 5 == 0, i % 3, 1'b1);
    end
    stop_traffic();
    $display("flush: %0d packets dropped in t+1 and t+2, %0d blocks kept from t+1",
             packets_dropped - dropped_at_start, kept_after_redirect - kept_at_start);

    // a transfer and an acceptance aimed at each cycle from t-2 to t+3
    set_defaults();
    build_loop({code_page(37, 0, 0), 11'h200}, 24, 8);
    warm_loop();
    redirect_transfer_sweep(1'b0, 1'b0);
    redirect_accept_sweep(1'b0, 1'b0);
    redirect_transfer_sweep(1'b1, 1'b0);
    redirect_accept_sweep(1'b1, 1'b0);

    // stale lower beat with the pair full: the upper beat is withheld while
    // a miss in that pair waits for a row
    set_defaults();
    core_reset(4);
    cache_hold_all();
    earlier = requests_accepted;
    block  = fresh_line_block(1, 0, line_a);
    bp_queue.push_back(block);
    wait_requests(earlier + 1);
    id_a = line_last_id[line_a];
    wait_cycles(4);
    request_redirect(1'b0, 0);
    fill_pair_stale(1, 63);
    foreach (cache_requests[i]) begin
      if (cache_requests[i].line == line_a) begin
        cache_requests[i].hold          = 1'b0;
        cache_requests[i].hold_upper    = 1'b1;
        cache_requests[i].release_cycle = cycle;
      end
    end
    wait_cycles(10);
    earlier = requests_accepted;
    block  = fresh_line_block(1, 1, line_b);
    bp_queue.push_back(block);
    wait_cycles(60);
    if (requests_accepted != earlier) fail("a line was given a row while every row of its pair was stale");
    cache_release(1'b0, line_a);
    wait_requests(earlier + 1);
    if (line_last_id[line_b] != id_a) fail("the row freed by the stale upper beat was not the one reused");
    cache_hold_new = 1'b0;
    cache_release(1'b1, '0);
    wait_idle();

    // fence.i four times over a line outstanding, so the epoch wraps
    cache_hold_new = 1'b1;
    earlier = requests_accepted;
    block  = fresh_line_block(2, 0, line_a);
    bp_queue.push_back(block);
    wait_requests(earlier + 1);
    cache_hold_new = 1'b0;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(5);
      request_redirect(1'b1, 0);
    end
    for (int i = 0; i < 70; i++) begin
      block = fresh_line_block(2, int'(random_below(2)), line_b);
      bp_queue.push_back(block);
    end
    wait_idle();
    earlier = line_request_count[line_a];
    cache_release(1'b0, line_a);
    wait_cycles(20);
    bp_queue.push_back(block_for_line(line_a));
    wait_idle();
    if (line_request_count[line_a] != earlier + 1) fail("a stale beat whose epoch had wrapped was taken as current");
  endtask

  // ==========================================================================
  // Test: returns
  // ==========================================================================

  task automatic test_returns();
    fetch_block_t block;
    fetch_block_t resident[$];
    fetch_block_t waiting;
    logic [41:0]  line;
    bit           held;
    int           last;
    longint       earlier;
    longint       beats_at_release;

    set_defaults();
    hot_window = 512;
    for (int i = 0; i < 6; i++) hot_pages.push_back(code_page(40 + i, (i * 3) % 8, 0));

    // out-of-order returns with long and short delays
    cache_delay_min   = 1;
    cache_delay_max   = 100;
    req_ready_percent = 60;
    dec_ready_percent = 90;
    random_traffic(2000);

    // eight lines back to back while fetch reads the same banks, one pair at a
    // time, with decode released before, with or after the returns
    set_defaults();
    for (int pair = 0; pair < 4; pair++) begin
      for (int variant = 0; variant < 3; variant++) begin
        resident.delete();
        for (int i = 0; i < 4; i++) begin
          if (variant == 1) begin
            block = build_block({code_page(48 + pair, 4, 0), 6'(4 * i + pair), 5'd12}, 8, 8, 1'b0, held, last);
          end else begin
            block = build_block({code_page(48 + pair, 4, 0), 6'(4 * i + pair), 5'd8}, 16, 16, 1'b0, held, last);
          end
          resident.push_back(block);
        end
        push_blocks(resident);
        wait_idle();
        decode_hold = 1'b1;
        cache_hold_all();
        push_blocks(resident);
        push_blocks(resident);
        earlier = requests_accepted;
        for (int i = 0; i < 8; i++) bp_queue.push_back(fresh_line_block(pair, i % 2, line));
        wait_requests(earlier + 8);
        wait_cycles(4);
        if (variant == 2) begin
          decode_hold = 1'b0;
          wait_cycles(6);
        end
        cache_hold_new     = 1'b0;
        credit_stall_check = 1'b1;
        beats_at_release   = beats_sent;
        cache_release(1'b1, '0);
        if (variant == 1) begin
          dec_ready_percent = 70;
          wait_cycles(3);
          decode_hold = 1'b0;
          wait_cycles(14);
        end else begin
          decode_hold = 1'b0;
          wait_cycles(17);
        end
        credit_stall_check = 1'b0;
        if (beats_sent - beats_at_release != 16) begin
          fail($sformatf("%0d beats in 17 cycles of back-to-back returns", beats_sent - beats_at_release));
        end
        wait_idle();
        dec_ready_percent = 100;
      end
    end

    // cases from the protocol models
    set_defaults();
    case_bank_write_held();
    case_fill_read_same_cycle();
    case_lookup_fill_race();
    set_defaults();

    // a lookup racing the return of its line
    set_defaults();
    for (int delay = 0; delay < 8; delay++) begin
      for (int half = 0; half < 2; half++) begin
        cache_hold_new = 1'b1;
        earlier = requests_accepted;
        block  = fresh_line_block(int'(random_below(4)), 0, line);
        bp_queue.push_back(block);
        wait_requests(earlier + 1);
        cache_hold_new = 1'b0;
        wait_cycles(6);
        waiting = build_block({block.start[47:6], 5'(16 * half + 1)}, 8, 16, 1'b0, held, last);
        race_line  = line;
        race_delay = delay;
        race_armed = 1'b1;
        bp_queue.push_back(waiting);
        wait_idle();
      end
    end
  endtask

  // ==========================================================================
  // Test: rows
  // ==========================================================================

  function automatic void shuffle_blocks(ref fetch_block_t blocks[$]);
    fetch_block_t swap;
    int           other;
    for (int i = blocks.size() - 1; i > 0; i--) begin
      other         = int'(random_below(i + 1));
      swap          = blocks[i];
      blocks[i]     = blocks[other];
      blocks[other] = swap;
    end
  endfunction

  // Every row of every pair filled and hit again, then rows turned stale and
  // hit again, which clears their old match entries
  task automatic sweep_line_buffer();
    fetch_block_t sweep[$];
    fetch_block_t revisit[$];
    logic [41:0]  line;
    longint       earlier;
    int           rows_used[4];

    core_reset(4);
    for (int k = 0; k < 64; k++) begin
      for (int p = 0; p < 4; p++) sweep.push_back(fresh_line_block(p, int'(random_below(2)), line));
    end
    shuffle_blocks(sweep);
    push_blocks(sweep);
    wait_idle(60000);
    for (int p = 0; p < 4; p++) begin
      rows_used[p] = 0;
      for (int r = 0; r < 64; r++) begin
        if (row_owner.exists(8'(64 * p + r))) rows_used[p]++;
      end
    end
    earlier = requests_accepted;
    push_blocks(sweep);
    wait_idle(60000);
    if (requests_accepted != earlier) begin
      fail($sformatf("%0d of 256 lines requested again from a line buffer that holds 256 (rows used per pair %0d %0d %0d %0d)",
                     requests_accepted - earlier, rows_used[0], rows_used[1], rows_used[2], rows_used[3]));
    end

    for (int round = 0; round < 8; round++) begin
      cache_hold_all();
      revisit.delete();
      earlier = requests_accepted;
      for (int i = 0; i < 16; i++) revisit.push_back(fresh_line_block(i % 4, 0, line));
      push_blocks(revisit);
      wait_requests(earlier + 16);
      wait_cycles(4);
      request_redirect(1'b0, 0);
      cache_hold_new = 1'b0;
      cache_release(1'b1, '0);
      wait_cycles(60);
      push_blocks(revisit);
      wait_idle();
    end
    push_blocks(sweep);
    wait_idle(60000);
  endtask

  // Windows of fourteen queue entries resident on the one row of a pair that
  // is not stale when a new line takes it. The new line's beats must make
  // every one of them pending, so none of them is read from that row.
  task automatic resident_row_taken(input int shift, input bit upper_first);
    fetch_block_t lower;
    fetch_block_t upper;
    logic [41:0]  line_a;
    logic [41:0]  line_f;
    logic [41:0]  line_y;
    logic [7:0]   id_a;
    logic [7:0]   stale_id;
    bit           stale_found;
    longint       earlier;
    int           count;
    bit           held;
    int           last;

    core_reset(4);
    for (int i = 0; i < shift; i++) bp_queue.push_back(malformed_block());
    wait_idle();
    fill_pair_stale(3, 63);
    cache_hold_new = 1'b0;
    lower = fresh_line_block(3, 0, line_a);
    upper = build_block({lower.start[47:6], 5'd18}, 8, 16, 1'b0, held, last);
    bp_queue.push_back(lower);
    wait_idle();
    id_a  = line_last_id[line_a];
    count = requests_of(line_a);
    if (trace) $display("%0d case   line %h resident as id %02h under fourteen entries", cycle, line_a, id_a);

    cache_hold_new = 1'b1;
    earlier = requests_accepted;
    bp_queue.push_back(fresh_line_block(0, 0, line_f));
    for (int i = 0; i < 14; i++) bp_queue.push_back(((i % 2 == 0) ^ upper_first) ? lower : upper);
    bp_queue.push_back(fresh_line_block(3, 0, line_y));
    wait_requests(earlier + 2);
    if (line_last_id[line_y] != id_a) fail("a new line did not take the one row of its pair that was not stale");

    // A stale row freed before the new line's beats is there for the old line
    // to move to, so a window left on the old row would read the new line.
    stale_found = 1'b0;
    foreach (cache_requests[i]) begin
      if (cache_requests[i].stale && !stale_found) begin
        stale_id    = cache_requests[i].id;
        stale_found = 1'b1;
      end
    end
    if (!stale_found) fail("no stale row left to free");
    cache_release_id(stale_id, 1'b1);
    wait_cycles(16);
    cache_release(1'b0, line_y);
    wait_cycles(30);
    cache_hold_new = 1'b0;
    cache_release(1'b1, '0);
    wait_idle();
    if (requests_of(line_a) != count + 1) begin
      fail($sformatf("a line whose row was taken under fourteen entries was requested %0d times again",
                     requests_of(line_a) - count));
    end
  endtask

  task automatic test_rows();
    fetch_block_t block;
    fetch_block_t second;
    logic [41:0]  line;
    logic [41:0]  line_x;
    logic [41:0]  line_y;
    logic [41:0]  line_r;
    logic [7:0]   id_r;
    logic [47:1]  pc;
    bit           held;
    int           last;
    longint       earlier;

    set_defaults();
    cache_delay_min = 6;
    cache_delay_max = 30;

    // two misses in one pair, one cycle apart, and a second miss on one line
    for (int i = 0; i < 16; i++) begin
      block  = fresh_line_block(i % 4, 0, line_x);
      second = fresh_line_block(i % 4, 1, line_y);
      bp_queue.push_back(block);
      bp_queue.push_back(second);
      bp_queue.push_back(build_block({block.start[47:6], 5'd20}, 8, 16, 1'b0, held, last));
    end
    wait_idle();

    // cold sequential fetch
    dec_ready_percent = 85;
    pc = {code_page(60, 0, 0), 11'h010};
    for (int i = 0; i < 300; i++) begin
      block = build_block(pc, random_range(1, 16), 16, 1'b0, held, last);
      bp_queue.push_back(block);
      pc = block.start + 47'(block.length);
    end
    wait_idle(60000);

    // taken branches to cold lines of the same pair
    set_defaults();
    for (int i = 0; i < 12; i++) begin
      block  = fresh_line_block(i % 4, 0, line_x);
      second = fresh_line_block(i % 4, 0, line_y);
      bp_queue.push_back(taken_block(block, 0));
      bp_queue.push_back(second);
    end
    wait_idle();

    // a referenced row gets a second chance and an unreferenced one is taken,
    // with the two resident rows placed in the last free rows of each pair
    for (int pair = 0; pair < 4; pair++) begin
      core_reset(4);
      fill_pair_stale(pair, 62);
      cache_hold_new = 1'b0;
      second = fresh_line_block(pair, 1, line_x);
      block  = fresh_line_block(pair, 0, line_r);
      bp_queue.push_back(second);
      bp_queue.push_back(block);
      wait_idle();
      id_r    = line_last_id[line_r];
      earlier = requests_accepted;
      bp_queue.push_back(second);
      bp_queue.push_back(fresh_line_block(pair, 0, line_y));
      wait_requests(earlier + 1);
      if (line_last_id[line_y] != id_r) fail($sformatf("a referenced row of pair %0d was taken ahead of an unreferenced one", pair));
      cache_hold_new = 1'b0;
      cache_release(1'b1, '0);
      wait_idle();
    end

    // the slot of a resident entry taken by a new line, with every other row
    // of the pair stale or in flight
    core_reset(4);
    fill_pair_stale(3, 50);
    cache_hold_new = 1'b0;
    block = fresh_line_block(3, 0, line_r);
    bp_queue.push_back(block);
    wait_idle();
    id_r = line_last_id[line_r];
    cache_hold_new = 1'b1;
    earlier = requests_accepted;
    bp_queue.push_back(fresh_line_block(3, 0, line_x));
    bp_queue.push_back(block);
    for (int i = 0; i < 12; i++) bp_queue.push_back(fresh_line_block(3, 1, line));
    bp_queue.push_back(fresh_line_block(3, 0, line_y));
    wait_requests(earlier + 14, 3000);
    if (line_last_id[line_y] != id_r) fail("the last line did not take the row of the resident entry");
    earlier = line_request_count[line_r];
    cache_release(1'b0, line_y);
    wait_cycles(40);
    cache_hold_new = 1'b0;
    foreach (cache_requests[i]) begin
      if (cache_requests[i].stale) begin
        cache_requests[i].hold          = 1'b0;
        cache_requests[i].release_cycle = cycle;
      end
    end
    wait_cycles(200);
    cache_release(1'b1, '0);
    wait_idle();
    if (line_request_count[line_r] != earlier + 1) fail("the entry whose slot was taken did not request its line again");

    // the same with windows of every entry, lower and upper, on the row
    for (int shift = 0; shift < 16; shift += 8) begin
      resident_row_taken(shift, 1'b0);
      resident_row_taken(shift, 1'b1);
    end

    // case from the protocol models
    set_defaults();
    case_lookup_allocation_race();

    // the whole line buffer, twice with other addresses
    set_defaults();
    sweep_line_buffer();
    sweep_line_buffer();
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  // A redirect whose flush comes in the cycle after the first rising edge of
  // clk that follows the ring edge writing a new word. No synchronized
  // strobe can have reached the core by then, so the blocks kept by the
  // redirect are requested in the pairs of the old word. The first of them
  // is offered from t+1. Once it is taken in t+1 or t+2, a block stands in
  // the west-edge register or the queue from the flush on, and the word
  // waits for the queue to empty. bp_ready may stay low until t+3, and the
  // case then checks nothing beyond the usual rules.
  task automatic ring_update_at_flush(input logic [14:0] old_word, input logic [14:0] new_word);
    logic [41:0] lines[$];
    logic [41:0] line;
    longint      at;
    longint      flush;
    bit          formed;

    wait_idle();
    if (config_applied != old_word) fail($sformatf("ring word %h not applied before a case", old_word));
    aimed_blocks.delete();
    for (int p = 0; p < 4; p++) begin
      aimed_blocks.push_back(fresh_line_block(p, 0, line));
      lines.push_back(line);
    end
    update_due_ns      = -1.0;
    redirect_at_update = 1'b1;
    ring_load(new_word);
    while (redirect_at_update || cycle < aimed_redirect_cycle + 4) @(posedge clk);
    flush = aimed_redirect_cycle + 2;
    if (update_edge_cycle != flush - 1) begin
      fail($sformatf("the shadow word was written before the edge ending cycle %0d, the flush came in %0d",
                     update_edge_cycle, flush));
    end
    formed         = !watch_transfer && watched_cycle <= aimed_redirect_cycle + 2;
    watch_transfer = 1'b0;

    foreach (lines[i]) begin
      wait_request_of(lines[i], 1, at);
      if (formed && line_last_id[lines[i]][7:6] != line_pair(lines[i], old_word)) begin
        fail($sformatf("line %h requested in pair %0d after a flush that came before the strobe of word %h",
                       lines[i], line_last_id[lines[i]][7:6], new_word));
      end
    end
    wait_idle();
    wait_cycles(20);
    if (config_applied != new_word) fail($sformatf("ring word %h not applied once the queue was empty", new_word));
    if (formed) begin
      $display("ring: word %h written before the edge ending %0d, flush in %0d, blocks from t+%0d in the old pairs",
               new_word, flush - 1, flush, watched_cycle - aimed_redirect_cycle);
    end else begin
      $display("ring: word %h written before the edge ending %0d, flush in %0d, no block in t+1 or t+2",
               new_word, flush - 1, flush);
    end
  endtask

  // A loop of ten one-packet blocks in three lines of one page, made resident
  // and then offered in every cycle at a small prefetch depth. The depth
  // bounds line requests only, so the loop must still give one packet per
  // cycle, and each block must leave within 12 cycles of its west-edge
  // register plus one cycle for each packet owed ahead of it.
  task automatic resident_loop_at_depth(input int depth);
    int           starts[10];
    int           lengths[10];
    logic [47:12] page;
    logic [47:1]  pc;
    fetch_block_t block;
    bit           held;
    int           last;
    int unsigned  first_serial;
    int unsigned  end_serial;
    int           owed;
    int           latency;
    int           worst_excess;
    int           per_kilocycle;

    starts  = '{'h338, 'h348, 'h352, 'h362, 'h368, 'h36e, 'h378, 'h380, 'h390, 'h39c};
    lengths = '{8, 5, 8, 3, 3, 5, 4, 8, 6, 8};

    ring_apply(ring_word(8'hff, depth));
    page = code_page(120 + depth, 0, 0);
    loop_blocks.delete();
    for (int b = 0; b < 10; b++) begin
      pc    = {page, 11'(starts[b] / 2)};
      block = build_block(pc, lengths[b], 8, 1'b0, held, last);
      if (held) fail($sformatf("depth %0d: loop block %0d ends in a held parcel", depth, b));
      if (b == 9) block = taken_block(block, last);
      loop_blocks.push_back(block);
    end
    warm_loop();

    loop_index = 0;
    loop_mode  = 1'b1;
    wait_cycles(100);
    first_serial    = next_serial;
    window_cycles   = 0;
    window_packets  = 0;
    window_requests = 0;
    window_active   = 1'b1;
    wait_cycles(1000);
    window_active = 1'b0;
    end_serial    = next_serial;
    stop_traffic();

    if (window_requests != 0) begin
      fail($sformatf("depth %0d: %0d line requests for a resident loop", depth, window_requests));
    end
    per_kilocycle = int'(window_packets * 1000 / window_cycles);

    // packets owed ahead: those of older blocks accepted in or after the
    // block's cycle 0, one per block of this loop
    worst_excess = -100;
    for (int unsigned serial = first_serial; serial < end_serial; serial++) begin
      if (block_info[serial].first_accept < 0) fail($sformatf("depth %0d: block %0d never delivered", depth, serial));
      latency = int'(block_info[serial].first_accept - block_info[serial].transfer_cycle - 1);
      owed    = 0;
      for (int unsigned older = (first_serial > 40) ? first_serial - 40 : 0; older < serial; older++) begin
        if (block_info.exists(older) && block_info[older].first_accept > block_info[serial].transfer_cycle) owed++;
      end
      if (latency - owed > worst_excess) worst_excess = latency - owed;
      if (latency > 12 + owed) begin
        fail($sformatf("depth %0d: block %0d accepted %0d cycles after its west-edge register with %0d packets owed ahead",
                       depth, serial, latency, owed));
      end
    end

    $display("depth %0d: %0d packets per 1000 cycles, latency at most %0d cycles beyond the packets owed ahead",
             depth, per_kilocycle, worst_excess);
    if (per_kilocycle < 1000) begin
      fail($sformatf("depth %0d: %0d packets per 1000 cycles of a resident loop, at least 1000 required",
                     depth, per_kilocycle));
    end
  endtask

  task automatic test_ring();
    fetch_block_t block;
    logic [41:0]  line;
    logic [47:12] page;
    bit           held;
    int           last;
    longint       earlier;
    int           depths[4];
    int           effective;
    logic [14:0]  word;
    logic         seen[6];

    set_defaults();
    hot_window = 512;
    for (int i = 0; i < 6; i++) hot_pages.push_back(code_page(70 + i, i % 4, 0));

    // pair 1 disabled, and blocks that cross into the next line in one pair
    ring_apply(ring_word(8'b1111_0111, 16));
    for (int i = 0; i < 12; i++) begin
      page  = code_page(cold_index, 0, 0);
      cold_index++;
      block = build_block({page, 6'(4 * i + 1), 5'd24}, 16, 16, 1'b0, held, last);
      bp_queue.push_back(block);
    end
    wait_idle();
    random_traffic(800);

    // pairs 1 and 2 disabled
    ring_apply(ring_word(8'b1110_1011, 12));
    random_traffic(600);

    // a word loaded during traffic waits for an empty queue
    gen_cold_percent = 60;
    start_generator();
    wait_cycles(100);
    ring_load(ring_word(8'b0011_1111, 16));
    wait_cycles(400);
    stop_traffic();
    wait_cycles(10);
    if (config_applied != ring_word(8'b0011_1111, 16)) fail("ring word not applied once the queue was empty");
    random_traffic(400);
    gen_cold_percent = 10;

    // no pair enabled: taken as all enabled
    ring_apply(ring_word(8'b1010_0101, 16));
    random_traffic(500);

    // prefetch depth, counted as lines requested ahead of a held return, with
    // the sixteenth block offered after a pause of the predictor
    depths = '{1, 0, 3, 20};
    foreach (depths[d]) begin
      ring_apply(ring_word(8'hff, depths[d]));
      effective = word_depth(ring_word(8'hff, depths[d]));
      cache_hold_all();
      earlier = requests_accepted;
      for (int i = 0; i < 15; i++) bp_queue.push_back(fresh_line_block(i % 4, 0, line));
      wait_cycles(40);
      bp_queue.push_back(fresh_line_block(3, 0, line));
      wait_cycles(110);
      if (requests_accepted - earlier < effective || requests_accepted - earlier > effective + 1) begin
        fail($sformatf("depth %0d: %0d lines requested ahead of fetch", depths[d], requests_accepted - earlier));
      end
      cache_hold_new = 1'b0;
      cache_release(1'b1, '0);
      wait_idle();
    end

    // a resident loop at depths 1 to 4
    for (int depth = 1; depth <= 4; depth++) resident_loop_at_depth(depth);
    ring_apply(RING_DEFAULT);

    // A redirect in the cycle in which an update reaches the core flushes two
    // cycles later, when the word may just have left the synchronizer, so the
    // blocks behind the redirect take either word until the queue next
    // empties or another redirect comes.
    start_generator();
    for (int i = 0; i < 4; i++) begin
      wait_cycles(150);
      ring_load_at_redirect((i % 2 == 0) ? ring_word(8'b0000_0011, 16) : RING_DEFAULT);
    end
    stop_traffic();

    // a flush just after the ring edge of an update, on either value of
    // the update toggle
    ring_apply(ring_word(8'b0000_1111, 16));
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0) begin
        ring_update_at_flush(ring_word(8'b0000_1111, 16), ring_word(8'b1111_0000, 16));
      end else begin
        ring_update_at_flush(ring_word(8'b1111_0000, 16), ring_word(8'b0000_1111, 16));
      end
    end

    // one pair enabled
    ring_apply(ring_word(8'b1100_0000, 16));
    random_redirect_per_mille = 8;
    random_traffic(800);

    // update and shift in the same ring cycle: the shadow takes the old stages
    word = ring_word(8'b0011_1100, 9);
    for (int i = 14; i >= 1; i--) ring_cycle(1'b1, 1'b0, word[i]);
    while (ring_cycles_since_update < 6) ring_cycle(1'b0, 1'b0, 1'b0);
    ring_cycle(1'b1, 1'b1, word[0]);
    ring_cycles_since_update = 0;
    repeat (4) ring_cycle(1'b0, 1'b0, 1'b0);
    ring_expected = word;
    wait_cycles(30);
    request_redirect(1'b0, 0);
    random_traffic(600);

    // A single shift sampled in ring cycle c, with depth[1] unlike depth[0],
    // changes ring_out first in c+4
    ring_load(ring_word(8'hff, 5));
    ring_drive(1'b1, 1'b1, 1'b0, 1'b0, seen[0]);
    for (int k = 1; k < 6; k++) ring_drive(1'b1, 1'b0, 1'b0, 1'b0, seen[k]);
    if (seen[0] !== 1'b1 || seen[1] !== 1'b1 || seen[2] !== 1'b1 || seen[3] !== 1'b1 || seen[4] !== 1'b0
        || seen[5] !== 1'b0) begin
      fail($sformatf("ring_out %b%b%b%b%b%b in ring cycles c to c+5 after a shift in c, 111100 expected", seen[0],
                     seen[1], seen[2], seen[3], seen[4], seen[5]));
    end
    ring_expected = {ring_expected[13:0], 1'b0};

    // Capture mode with traffic idle: two words loaded and read back on clk,
    // then the second taken through a core reset after test mode
    stop_traffic();
    ring_test_mode(1'b1);
    ring_load(ring_word(8'b0101_1010, 21));
    ring_load(ring_word(8'b1100_0011, 6));
    ring_test_mode(1'b0);
    core_reset(4);
    core_resets++;
    wait_cycles(20);
    check_word_pairs(ring_word(8'b1100_0011, 6), "a load in test mode and a core reset");
    wait_idle();
    $display("ring: two words loaded and read back in test mode, the second applied after a core reset");

    ring_apply(RING_DEFAULT);
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  // Rows freed at a redirect by their error bits are reserved again for
  // their own lines, which clears the old match entries while the other rows
  // hold resident lines. Errors go to the rows of one parity of the row
  // number, so two rows that differ in one bit are once a cleared row beside
  // a resident one, and the resident line must then still hit in both banks.
  //
  // A freed row is cleared only if its line is looked up before the pointer
  // takes the row for another line. The pointer climbs from the start row,
  // so the lines are moved from the row below it downwards, which clears the
  // half of the rows behind it. Extra lines on the first lap, replaced on the
  // second, put the pointer at row 32 for the other half.
  task automatic clear_sweep(input bit parity, input int start);
    fetch_block_t blocks[$];
    logic [41:0]  marked[$];
    logic [41:0]  kept[$];
    logic [41:0]  line;
    logic [7:0]   id;
    longint       earlier;

    core_reset(4);
    errors_by_row = 1'b1;
    for (int r = 0; r < 64; r++) error_rows[r] = (^6'(r)) == parity;
    for (int k = 0; k < 64 + start; k++) begin
      for (int p = 0; p < 4; p++) blocks.push_back(fresh_line_block(p, 0, line));
    end
    push_blocks(blocks);
    wait_idle(60000);
    errors_by_row = 1'b0;
    for (int k = 1; k <= 64; k++) begin
      for (int p = 0; p < 4; p++) begin
        id = {2'(p), 6'(start - k)};
        if (!row_owner.exists(id)) fail($sformatf("row %02h unused after %0d lines on an empty pair", id, 64 + start));
        if (error_rows[id[5:0]]) begin
          marked.push_back(row_owner[id]);
        end else begin
          kept.push_back(row_owner[id]);
        end
      end
    end
    request_redirect(1'b0, 0);

    // kept rows referenced first, so that the pointer passes them
    foreach (kept[i]) bp_queue.push_back(half_block(kept[i], 1'b1));
    wait_idle();
    earlier = requests_accepted;
    foreach (marked[i]) bp_queue.push_back(half_block(marked[i], 1'(i / 4)));
    wait_idle(60000);
    if (requests_accepted - earlier != marked.size()) begin
      fail($sformatf("%0d requests for %0d lines freed by their errors", requests_accepted - earlier, marked.size()));
    end

    // A kept line that a moved one displaced misses and takes the row at the
    // pointer. Going down from the start row keeps that row's line, most
    // often already visited, from passing the loss on.
    foreach (kept[i]) begin
      bp_queue.push_back(half_block(kept[i], 1'b0));
      bp_queue.push_back(half_block(kept[i], 1'b1));
    end
    wait_idle(60000);
  endtask

  task automatic test_errors();
    set_defaults();
    hot_window = 384;
    for (int i = 0; i < 6; i++) hot_pages.push_back(code_page(80 + i, i, 0));
    resident_checking = 1'b1;

    // fill errors, with redirects that free the marked rows
    fill_error_percent        = 8;
    random_redirect_per_mille = 10;
    gen_cold_percent          = 5;
    dec_ready_percent         = 85;
    random_traffic(2500);
    fill_error_percent = 0;

    // stuck bits: a data bit, a data parity bit and a length bit
    sram_fault_pkg::set_stuck(4'd0, 37, 1'b1);
    sram_fault_pkg::set_stuck(4'd7, 18, 1'b0);
    sram_fault_pkg::set_stuck(4'd11, 6, 1'b1);
    random_redirect_per_mille = 10;
    random_traffic(2500);
    sram_fault_pkg::clear_all();
    request_redirect(1'b1, 0);

    random_redirect_per_mille = 5;
    random_traffic(500);

    // old match entries cleared next to resident rows
    set_defaults();
    for (int start = 0; start < 64; start += 32) begin
      clear_sweep(1'b0, start);
      clear_sweep(1'b1, start);
    end
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  // March C- takes ten accesses to each of the 64 rows. With nothing to
  // drain, bp_ready is low for 649 cycles (interface section 8.3).
  localparam int MARCH_CYCLES   = 640;
  localparam int IDLE_READY_LOW = 649;

  // MBIST_START with one block offered in the cycle predicted to be the last
  // with bp_ready high. The request's first clk flop takes it at the first
  // rising edge after the TAP edge that leaves Update-DR, so the cycle is
  // counted from that edge with the lag that the last start showed.
  task automatic mbist_start_aimed(input bit aim, input fetch_block_t probe, output longint sampled);
    logic [3:0]  captured;
    logic [31:0] value;
    int          waited;
    tap_instruction(IR_MBIST_START, captured);
    waited = 0;
    while (bp_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("bp_ready low before an MBIST start");
    end
    mbist_epoch_pending = 1'b1;
    mbist_running       = 1'b1;
    ready_fall_cycle    = -1;
    ready_fall_watch    = 1'b1;
    tap_data(32'h1, 1, value);
    sampled = (clk === 1'b1) ? cycle + 1 : cycle;
    if (aim) begin
      aim_cycle = sampled + longint'(mbist_lag);
      if (aim_cycle <= cycle) fail($sformatf("MBIST lag of %0d cycles leaves no time to aim a block", mbist_lag));
      aim_block      = probe;
      aim_armed      = 1'b1;
      watch_transfer = 1'b1;
    end
  endtask

  task automatic wait_ready_fall();
    int waited;
    waited = 0;
    while (ready_fall_watch) begin
      @(posedge clk);
      waited++;
      if (waited > 500) fail("bp_ready never fell after MBIST_START");
    end
  endtask

  task automatic mbist_calibrate();
    logic [16:0] status;
    fetch_block_t none;
    longint      sampled;
    int          waited;
    wait_idle();
    mbist_start_aimed(1'b0, none, sampled);
    wait_ready_fall();
    mbist_lag        = int'(ready_fall_cycle - 1 - sampled);
    ready_back_from  = ready_fall_cycle;
    ready_back_cycle = -1;
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));
    waited = 0;
    while (ready_back_cycle < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("bp_ready still low 3000 cycles after MBIST reported done");
    end
    if (ready_back_cycle - ready_fall_cycle != IDLE_READY_LOW) begin
      fail($sformatf("bp_ready low for %0d cycles in a run with nothing to drain, %0d specified",
                     ready_back_cycle - ready_fall_cycle, IDLE_READY_LOW));
    end
    $display("mbist: bp_ready last high %0d cycles after the first clk edge that sees the start, low for %0d",
             mbist_lag, ready_back_cycle - ready_fall_cycle);
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
    wait_idle();
  endtask

  // A block transferred in the last cycle with bp_ready high, its lines
  // resident or missing. Its packets must reach decode before the engines
  // start, nothing may leave while they run, and traffic resumes after.
  // A start whose fall comes another cycle is aimed again.
  task automatic mbist_block_case(input bit resident);
    fetch_block_t probe;
    fetch_block_t follower;
    logic [41:0]  line;
    logic [16:0]  status;
    longint       sampled;
    longint       last_high;
    longint       landed;
    longint       ready_back;
    longint       requests_at_start;
    longint       transfers_at_fall;
    int unsigned  probe_serial;
    int           offset;
    bit           transferred;
    bit           hit;
    string        kind;

    if (resident) begin
      kind = "lines resident";
    end else begin
      kind = "lines missing";
    end
    hit  = 1'b0;
    for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
      probe    = fresh_line_block(int'(random_below(4)), int'(random_below(2)), line);
      follower = fresh_line_block(int'(random_below(4)), int'(random_below(2)), line);
      if (resident) bp_queue.push_back(probe);
      wait_idle();
      wait_cycles(10);

      requests_at_start = requests_accepted;
      mbist_start_aimed(1'b1, probe, sampled);
      wait_ready_fall();
      while (cycle <= aim_cycle) @(posedge clk);
      last_high         = ready_fall_cycle - 1;
      offset            = int'(aim_cycle - last_high);
      transferred       = !watch_transfer;
      watch_transfer    = 1'b0;
      landed            = watched_cycle;
      probe_serial      = watched_serial;
      transfers_at_fall = transfers;
      hit               = transferred && landed == last_high;

      // the next block waits through the run
      watch_transfer = 1'b1;
      bp_queue.push_back(follower);
      tap_wait_done(status);
      if (status[16:1] != 16'hffff) fail($sformatf("MBIST with a block in the drain fails on clean memories: %h", status[16:1]));
      wait_watched_transfer(20000, "the block offered through MBIST");
      ready_back = watched_cycle;

      if (transfers != transfers_at_fall + 1) fail("a block was taken while MBIST ran");
      if (ready_back - ready_fall_cycle < MARCH_CYCLES) begin
        fail($sformatf("bp_ready back %0d cycles after it fell, shorter than a March C- run", ready_back - ready_fall_cycle));
      end
      if (transferred) begin
        if (block_info[probe_serial].last_accept < 0) fail($sformatf("block in the MBIST drain (%s) never delivered", kind));
        if (block_info[probe_serial].last_accept >= ready_back - MARCH_CYCLES) begin
          fail($sformatf("block in the MBIST drain delivered in cycle %0d, inside the engines' run before bp_ready rose in %0d",
                         block_info[probe_serial].last_accept, ready_back));
        end
        if (watched_dec_valid_cycle > block_info[probe_serial].last_accept) begin
          fail($sformatf("dec_valid in cycle %0d, after the last packet of the drain and before MBIST ended",
                         watched_dec_valid_cycle));
        end
        if (resident && watched_requests != requests_at_start) fail("a resident block in the MBIST drain requested a line");
        if (!resident && watched_requests == requests_at_start) fail("a block with missing lines in the MBIST drain requested nothing");
      end
      wait_idle();

      $display("mbist: block (%s) aimed at the last cycle with bp_ready high, offset %0d: %s; bp_ready low %0d to %0d%s",
               kind, offset, transferred ? $sformatf("transferred %0d cycles from it", landed - last_high)
                                         : "not transferred", ready_fall_cycle, ready_back - 1,
               transferred ? $sformatf(", last packet in %0d", block_info[probe_serial].last_accept) : "");
      if (!hit) mbist_lag = mbist_lag - offset;
    end
    if (!hit) fail($sformatf("no block (%s) landed in the last cycle with bp_ready high in four starts", kind));
  endtask

  // A core reset after a passing run clears done, which reaches tap_tck
  // through a synchronizer. MBIST_STATUS captured from 20 to 220 ns after
  // the edge that samples rst_n low reads done clear, or done set with the
  // passing result, and never done with other pass bits.
  task automatic mbist_status_after_reset();
    logic [3:0]  captured;
    logic [31:0] value;
    logic [16:0] status;
    bit          tdo;
    int          deltas[8];
    int          stale;
    realtime     delta;

    deltas = '{20, 45, 70, 95, 120, 145, 170, 220};
    stale  = 0;
    foreach (deltas[i]) begin
      tap_start_mbist();
      tap_wait_done(status);
      if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));
      tap_instruction(IR_MBIST_STATUS, captured);

      // Four cycles in Run-Test/Idle put Capture-DR at the seventh rising
      // edge after the next falling edge, 20 ns on
      reset_due_ns = $realtime + 20.0 + 260.0 - real'(deltas[i]);
      for (int k = 0; k < 4; k++) tap_step(1'b0, 1'b0, tdo);
      tap_data(32'h0, 17, value);
      core_resets++;

      status = value[16:0];
      delta  = tap_capture_dr_time - reset_sample_time;
      if (status[0] && status[16:1] != 16'hffff) begin
        fail($sformatf("MBIST_STATUS captured %.1f ns after a core reset reads done with pass bits %h", delta,
                       status[16:1]));
      end
      check_status(status, $sformatf("captured %.1f ns after a core reset", delta));
      if (status[0]) stale++;
      $display("mbist: status captured %.1f ns after a core reset reads done %b, pass bits %h", delta, status[0],
               status[16:1]);
    end
    tap_read_status(status);
    if (status[0]) fail("MBIST done still set a microsecond after a core reset");
    $display("mbist: %0d of %0d status reads after a core reset still saw done", stale, $size(deltas));
  endtask

  // A second MBIST_START in the drain of the first, with a line held back,
  // or in its run. It is acknowledged and starts nothing, so bp_ready falls
  // and rises once and done stays set.
  task automatic mbist_start_twice(input bit in_drain);
    logic [3:0]  captured;
    logic [31:0] value;
    logic [16:0] status;
    logic [41:0] line;
    longint      earlier;
    longint      second;
    int          falls;
    string       during;

    during = in_drain ? "drain" : "run";
    wait_idle();
    if (in_drain) begin
      earlier           = requests_accepted;
      hold_next_request = 1'b1;
      bp_queue.push_back(fresh_line_block(int'(random_below(4)), 0, line));
      wait_requests(earlier + 1);
    end
    tap_instruction(IR_MBIST_START, captured);
    falls               = ready_falls;
    ready_fall_cycle    = -1;
    ready_fall_watch    = 1'b1;
    mbist_epoch_pending = 1'b1;
    mbist_running       = 1'b1;
    tap_data(32'h1, 1, value);
    wait_ready_fall();
    if (!in_drain) wait_cycles(100);

    // the second start, with MBIST_START still in the instruction register
    tap_data(32'h1, 1, value);
    second           = cycle;
    ready_back_from  = second;
    ready_back_cycle = -1;
    if (bp_ready === 1'b1) fail($sformatf("bp_ready high when a second MBIST_START was meant for the %s", during));
    if (in_drain) begin
      wait_cycles(100);
      cache_release(1'b0, line);
    end
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));

    // time for another drain and run
    wait_cycles(3 * MARCH_CYCLES);
    tap_read_status(status);
    if (!status[0]) fail($sformatf("MBIST done cleared after a second start in the %s", during));
    if (ready_falls != falls + 1) fail($sformatf("bp_ready fell %0d times for two starts", ready_falls - falls));
    if (ready_back_cycle - ready_fall_cycle < MARCH_CYCLES) begin
      fail($sformatf("bp_ready back %0d cycles after it fell, shorter than a March C- run",
                     ready_back_cycle - ready_fall_cycle));
    end
    $display("mbist: second start in the %s in cycle %0d, bp_ready low %0d to %0d, one run", during, second,
             ready_fall_cycle, ready_back_cycle - 1);
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
  endtask

  // MBIST_START taken by the TAP while the core is held in reset, which
  // ends hold cycles after the TAP edge that leaves Update-DR. The TAP keeps
  // the request, so one run starts once the block leaves reset.
  task automatic mbist_start_in_reset(input int hold);
    logic [3:0]  captured;
    logic [16:0] status;
    bit          tdo;
    int          falls;

    wait_idle();
    tap_instruction(IR_MBIST_START, captured);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);

    // Exit1-DR, then Update-DR and Run-Test/Idle with the core held
    reset_cycles_left = 1000;
    core_resets++;
    wait_cycles(6);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (core_state != CORE_HELD) fail("the core left reset before the TAP took MBIST_START");
    reset_cycles_left = hold;
    falls             = ready_falls;
    ready_fall_cycle  = -1;
    ready_fall_watch  = 1'b1;
    while (core_state != CORE_RUNNING) @(posedge clk);

    mbist_epoch_pending = 1'b1;
    mbist_running       = 1'b1;
    wait_ready_fall();
    ready_back_from  = ready_fall_cycle;
    ready_back_cycle = -1;
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));
    wait_cycles(3 * MARCH_CYCLES);
    if (ready_falls != falls + 1) fail($sformatf("bp_ready fell %0d times after one start", ready_falls - falls));
    if (ready_back_cycle - ready_fall_cycle < MARCH_CYCLES) begin
      fail($sformatf("bp_ready back %0d cycles after it fell, shorter than a March C- run",
                     ready_back_cycle - ready_fall_cycle));
    end
    $display("mbist: start taken in reset, rst_n high %0d cycles after Update-DR, bp_ready low u+%0d to u+%0d",
             hold, ready_fall_cycle - reset_first_high, ready_back_cycle - 1 - reset_first_high);
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
  endtask

  // Number of the first rising edge of clk at or after time t. A thousandth
  // of a period is taken off so that rounding never moves t past an edge.
  function automatic longint clk_edge_at(input realtime t);
    realtime clk_period;
    realtime next_rise;
    longint  next_edge;
    clk_period = clk_rises[0] - clk_rises[1];
    next_rise  = clk_rises[0] + clk_period;
    next_edge  = (clk === 1'b1) ? cycle + 1 : cycle;
    if (t <= next_rise) return next_edge;
    return next_edge + longint'($ceil((t - next_rise) / clk_period - 0.001));
  endfunction

  // A line requested and held back, so that a drain lasts until its release
  task automatic mbist_hold_line(output logic [41:0] line);
    longint earlier;
    wait_idle();
    earlier           = requests_accepted;
    hold_next_request = 1'b1;
    bp_queue.push_back(fresh_line_block(int'(random_below(4)), 0, line));
    wait_requests(earlier + 1);
  endtask

  // The end of a run is placed to the clk cycle by the release of a line
  // held through the drain. This measures the lag from that release to the
  // rise of bp_ready.
  task automatic mbist_calibrate_end();
    logic [41:0] line;
    logic [16:0] status;
    longint      released;
    int          waited;

    mbist_hold_line(line);
    ready_fall_cycle = -1;
    ready_fall_watch = 1'b1;
    tap_start_mbist();
    wait_ready_fall();
    released = cycle + 10;
    wait_for_cycle(released);
    cache_release(1'b0, line);
    ready_back_from  = released;
    ready_back_cycle = -1;
    waited = 0;
    while (ready_back_cycle < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("bp_ready still low 3000 cycles after the line held through an MBIST drain returned");
    end
    mbist_end_lag = int'(ready_back_cycle - released);
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
    $display("mbist: bp_ready back %0d cycles after the release of a line held through the drain", mbist_end_lag);
  endtask

  // With MBIST_START in the instruction register, a start whose Update-DR
  // comes lead cycles ahead of the rise of bp_ready at the end of a run,
  // and a second one straight after it through Exit1-DR or one Shift-DR bit.
  // The second comes after the run, so exactly one more run must follow,
  // whichever of the two starts it.
  task automatic mbist_start_after_run(input int lead, input bit shift);
    logic [41:0] line;
    logic [16:0] status;
    bit          tdo;
    int          falls;
    int          idle;
    int          waited;
    longint      released;
    longint      aimed;
    longint      first_seen;
    longint      second_seen;
    longint      run_end;
    longint      fall;
    string       path;

    path = shift ? "one Shift-DR bit" : "Exit1-DR";
    mbist_hold_line(line);
    falls            = ready_falls;
    ready_fall_cycle = -1;
    ready_fall_watch = 1'b1;
    tap_start_mbist();
    wait_ready_fall();

    // The first start leaves Update-DR at the sixth TCK edge after the idle
    // ones, so the idle count is the least that leaves time for the release
    tap_step(1'b0, 1'b0, tdo);
    idle = 0;
    do begin
      idle++;
      aimed    = clk_edge_at($realtime + real'(idle + 6) * TAP_PERIOD_NS);
      released = aimed + longint'(lead) - longint'(mbist_end_lag);
    end while (released < cycle + 4);

    ready_back_from  = ready_fall_cycle;
    ready_back_cycle = -1;
    fork
      begin
        wait_for_cycle(released);
        cache_release(1'b0, line);
      end
      begin
        repeat (idle) tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_step(1'b1, 1'b0, tdo);

        // straight on to Select-DR, leaving Update-DR
        tap_step(1'b1, 1'b0, tdo);
        first_seen = (clk === 1'b1) ? cycle + 1 : cycle;
        tap_step(1'b0, 1'b0, tdo);
        if (shift) tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        second_seen = (clk === 1'b1) ? cycle + 1 : cycle;
      end
    join

    run_end = ready_back_cycle;
    if (run_end < 0 || run_end > second_seen) begin
      fail($sformatf("the start meant for after the end of the run came in cycle %0d with bp_ready still low", second_seen));
    end
    if (run_end - first_seen > lead + 2 || run_end - first_seen < lead - 2) begin
      fail($sformatf("the first start came %0d cycles before bp_ready rose, %0d aimed", run_end - first_seen, lead));
    end
    mbist_finished();
    mbist_epoch_pending = 1'b1;
    mbist_running       = 1'b1;

    // One more run, with done cleared while it lasts. The status read
    // captures about 15 TCK (540 cycles) after the fall, inside March C-.
    waited = 0;
    while (ready_falls == falls + 1) begin
      @(posedge clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("no MBIST run after a start %0d cycles after the end of the last run, through %s",
                       second_seen - run_end, path));
      end
    end
    fall             = last_ready_fall;
    ready_back_from  = fall;
    ready_back_cycle = -1;
    tap_read_status(status);
    if (status[0]) fail($sformatf("MBIST done set %0d cycles after bp_ready fell for a new run", cycle - fall));
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));
    if (ready_back_cycle < 0) fail("MBIST done set with bp_ready still low");
    if (ready_falls != falls + 2) begin
      fail($sformatf("bp_ready fell %0d times after starts %0d cycles before and %0d after the end of a run",
                     ready_falls - falls - 1, run_end - first_seen, second_seen - run_end));
    end
    if (ready_back_cycle - fall != IDLE_READY_LOW) begin
      fail($sformatf("bp_ready low for %0d cycles in a run with nothing to drain, %0d specified",
                     ready_back_cycle - fall, IDLE_READY_LOW));
    end
    $display("mbist: starts %0d cycles before and %0d after the end of a run (%s), bp_ready low %0d to %0d, one run",
             run_end - first_seen, second_seen - run_end, path, fall, ready_back_cycle - 1);
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
  endtask

  task automatic test_mbist();
    logic [16:0] status;
    int          holds[4];
    int          leads[5];
    logic [41:0] held_line;
    longint      earlier;
    longint      transfers_at_start;

    set_defaults();
    hot_window           = 384;
    gen_page_end_percent = 0;
    for (int i = 0; i < 6; i++) hot_pages.push_back(code_page(90 + i, i, 0));
    tap_check_idcode();

    // start during traffic with one line outstanding
    dec_ready_percent = 90;
    cache_delay_max   = 30;
    start_generator();
    wait_cycles(400);
    gen_cold_percent  = 100;
    earlier            = requests_accepted;
    hold_next_request = 1'b1;
    wait_requests(earlier + 1);
    held_line = cache_requests[cache_requests.size() - 1].line;
    gen_cold_percent = 10;
    tap_start_mbist();
    wait_cycles(20);
    transfers_at_start = transfers;
    tap_read_status(status);
    if (status[0]) fail("MBIST finished while a line was outstanding");
    if (transfers != transfers_at_start) fail("blocks accepted while MBIST drains");
    cache_release(1'b0, held_line);
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST fails on clean memories: %h", status[16:1]));
    wait_cycles(300);
    if (transfers == transfers_at_start) fail("no block accepted after MBIST");
    stop_traffic();

    // the same at depth 1, with cold blocks beyond the depth looked up again
    // while the drain waits for the line at the fetch pointer
    ring_apply(ring_word(8'hff, 1));
    gen_cold_percent = 60;
    start_generator();
    wait_cycles(200);
    earlier           = requests_accepted;
    hold_next_request = 1'b1;
    wait_requests(earlier + 1);
    held_line = cache_requests[cache_requests.size() - 1].line;
    tap_start_mbist();
    wait_cycles(20);
    transfers_at_start = transfers;
    tap_read_status(status);
    if (status[0]) fail("MBIST at depth 1 finished while a line was outstanding");
    cache_release(1'b0, held_line);
    tap_wait_done(status);
    if (status[16:1] != 16'hffff) fail($sformatf("MBIST at depth 1 fails on clean memories: %h", status[16:1]));
    wait_cycles(300);
    if (transfers == transfers_at_start) fail("no block accepted after MBIST at depth 1");
    gen_cold_percent = 10;
    stop_traffic();
    ring_apply(RING_DEFAULT);

    // stuck bits in two macros
    sram_fault_pkg::set_stuck(4'd4, 200, 1'b1);
    sram_fault_pkg::set_stuck(4'd11, 21, 1'b0);
    tap_start_mbist();
    tap_wait_done(status);
    sram_fault_pkg::clear_all();
    if (status[16:1] != 16'hf7ef) fail($sformatf("MBIST pass bits %h with stuck bits in macros 4 and 11", status[16:1]));
    for (int m = 0; m < 16; m++) begin
      sram_fault_pkg::set_stuck(4'(m), (m % 2 == 0) ? 17 * m + 3 : 27 - m, m % 3 == 0);
    end
    tap_start_mbist();
    tap_wait_done(status);
    sram_fault_pkg::clear_all();
    if (status[16:1] != 16'h0000) fail($sformatf("MBIST pass bits %h with a stuck bit in every macro", status[16:1]));

    // coupling faults that only the ends of the address sweeps catch: a victim
    // in row 0 under the descending elements, in row 63 under the ascending
    sram_fault_pkg::set_coupling(4'd6, 100, 6'd37, 6'd0, 1'b0, 1'b0);
    sram_fault_pkg::set_coupling(4'd11, 9, 6'd5, 6'd63, 1'b0, 1'b0);
    tap_start_mbist();
    tap_wait_done(status);
    sram_fault_pkg::clear_all();
    if (status[7]) fail("MBIST passes bank 3's data SRAM with a coupling fault into row 0 from row 37");
    if (status[12]) fail("MBIST passes bank 5's predecode SRAM with a coupling fault into row 63 from row 5");
    if (status[16:1] != 16'hf7bf) fail($sformatf("MBIST pass bits %h with coupling faults in macros 6 and 11", status[16:1]));

    // Test-Logic-Reset keeps the status
    tap_reset();
    tap_check_idcode();
    tap_read_status(status);
    if (!status[0]) fail("MBIST done cleared by Test-Logic-Reset");
    random_traffic(600);

    // a block in the last cycle with bp_ready high, resident and missing
    set_defaults();
    mbist_calibrate();
    mbist_block_case(1'b1);
    mbist_block_case(1'b0);
    random_traffic(600);

    // core reset clears done and keeps the pass bits
    core_reset(4);
    tap_read_status(status);
    if (status[0]) fail($sformatf("MBIST status %h after core reset", status));
    random_traffic(300);

    // status reads in the first TCK cycles after a core reset
    mbist_status_after_reset();
    random_traffic(300);

    // second starts in a drain and in a run, and starts taken in reset
    mbist_start_twice(1'b1);
    mbist_start_twice(1'b0);
    holds = '{120, 8, 2, 0};
    foreach (holds[i]) mbist_start_in_reset(holds[i]);

    // a start just before the end of a run and another just after it
    mbist_calibrate_end();
    leads = '{6, 33, 60, 87, 114};
    foreach (leads[i]) begin
      mbist_start_after_run(leads[i], 1'b0);
      mbist_start_after_run(leads[i], 1'b1);
    end
  endtask

  // ==========================================================================
  // Test: packets
  // ==========================================================================

  task automatic test_packets();
    fetch_block_t long_block;
    fetch_block_t short_block;
    fetch_block_t block;
    fetch_block_t joined;
    logic [47:12] page;
    int unsigned  serial;
    bit           held;
    int           last;

    set_defaults();

    // a loop of a two-packet block and a short one
    page        = code_page(100, 4, 0);
    long_block  = build_block({page, 11'h008}, 16, 16, 1'b0, held, last);
    short_block = build_block({page, 11'h018}, 4, 16, 1'b0, held, last);
    short_block = taken_block(short_block, last);
    if (long_block.length != 16) fail("the two-packet block is not 16 parcels");
    loop_blocks.delete();
    loop_blocks.push_back(long_block);
    loop_blocks.push_back(short_block);
    warm_loop();
    loop_index = 0;
    loop_mode  = 1'b1;
    wait_cycles(100);
    window_cycles  = 0;
    window_packets = 0;
    window_active  = 1'b1;
    wait_cycles(400);
    window_active = 1'b0;
    stop_traffic();
    if (window_packets != window_cycles) begin
      fail($sformatf("%0d packets in %0d cycles of a resident two-packet loop", window_packets, window_cycles));
    end

    // a block behind a two-packet block waits one cycle
    serial = next_serial;
    bp_queue.push_back(long_block);
    bp_queue.push_back(short_block);
    wait_idle();
    if (block_info[serial + 1].first_accept != block_info[serial].last_accept + 1) begin
      fail("the block behind a two-packet block waits more than one cycle");
    end

    // a 32-bit instruction across a page end
    page  = code_page(101, 6, 0);
    block = build_block({page, 11'd2040}, 8, 16, 1'b0, held, last);
    if (!held) fail("the page-end block does not end in a held parcel");
    joined = build_block({page + 36'd1, 11'd0}, 8, 16, 1'b1, held, last);
    bp_queue.push_back(block);
    bp_queue.push_back(joined);
    wait_idle();
    bp_queue.push_back(block);
    bp_queue.push_back(build_block({page + 36'd1, 11'd40}, 6, 16, 1'b0, held, last));
    wait_idle();
    bp_queue.push_back(build_block({page, 11'd2047}, 1, 16, 1'b0, held, last));
    bp_queue.push_back(joined);
    wait_idle();
    bp_queue.push_back(block);
    wait_idle();
    request_redirect(1'b0, 1);
    bp_queue.push_back(joined);
    wait_idle();

    // a block that ends inside a 32-bit instruction away from a page end
    page = code_page(102, 5, 0);
    bp_queue.push_back(build_block({page, 11'd100}, 3, 16, 1'b0, held, last));
    block        = build_block({page, 11'd200}, 7, 16, 1'b0, held, last);
    block.length = 5'd7;
    bp_queue.push_back(block);
    wait_idle();

    // malformed blocks among good ones
    for (int i = 0; i < 24; i++) begin
      bp_queue.push_back(malformed_block());
      block = build_block({code_page(103, i % 8, 0), 11'(64 * i)}, random_range(1, 16), 16, 1'b0, held, last);
      bp_queue.push_back(block);
    end
    wait_idle();

    // random page ends, held parcels and malformed blocks
    hot_window            = 2048;
    gen_page_end_percent  = 40;
    gen_malformed_percent = 4;
    gen_drop_held_percent = 30;
    for (int i = 0; i < 6; i++) hot_pages.push_back(code_page(104 + i, (i + 5) % 8, i % 2));
    dec_ready_percent = 75;
    random_traffic(2500);
  endtask

  // ==========================================================================
  // Test: tags
  // ==========================================================================

  task automatic reach_tag_limit(input int cycles);
    int waited;
    waited = 0;
    commit_hold           = 1'b1;
    cycles_at_limit       = 0;
    ready_low_below_limit = 0;
    tag_limit_check       = 1'b1;
    while (cycles_at_limit < cycles) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail($sformatf("the tag count never reached 255 (now %0d)", uncommitted));
    end
    tag_limit_check = 1'b0;
    if (ready_low_below_limit > 40) begin
      fail($sformatf("bp_ready low for %0d cycles below the tag limit", ready_low_below_limit));
    end
  endtask

  task automatic wait_tag_limit();
    reach_tag_limit(60);
    commit_hold = 1'b0;
  endtask

  // At the limit of 255 uncommitted tags one commit lets one block in, and a
  // redirect with a commit in its cycle counts the commit first
  task automatic tag_limit_case();
    longint k;
    longint t;

    reach_tag_limit(20);
    if (uncommitted != 255) fail($sformatf("the tag count stopped at %0d, not 255", uncommitted));
    k = cycle + 3;
    commit_open_cycle = k;
    ready_back_from   = k;
    ready_back_cycle  = -1;
    wait_for_cycle(k + 10);
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
    if (last_commit_cycle != k) fail("the commit at the tag limit missed its cycle");
    if (ready_back_cycle < 0) fail("bp_ready did not come back within nine cycles of a commit at the tag limit");
    $display("tags: bp_ready back %0d cycles after a single commit at the limit", ready_back_cycle - k);

    // The redirect keeps every delivered block and the commit frees one tag,
    // which bp_ready may hold back only up to t+3.
    reach_tag_limit(20);
    t = cycle + 3;
    schedule_redirect(t, 1'b0, 1, 1'b1);
    ready_back_from  = t;
    ready_back_cycle = -1;
    wait_for_cycle(t + 6);
    ready_back_from = 64'h7fff_ffff_ffff_ffff;
    check_case_redirect(t, 1'b1);
    if (ready_back_cycle < 0 || ready_back_cycle > t + 4) begin
      fail($sformatf("bp_ready still low in t+4 after a redirect and a commit at the tag limit (first high %0d, t %0d)",
                     ready_back_cycle, t));
    end
    $display("tags: bp_ready back in t+%0d after a redirect with a commit at the limit", ready_back_cycle - t);
    commit_hold = 1'b0;
  endtask

  task automatic test_tags();
    set_defaults();
    commit_delay = 6;
    build_loop({code_page(110, 0, 0), 11'h040}, 12, 8);
    warm_loop();

    // a transfer and an acceptance aimed at each cycle from t-2 to t+3, with
    // a commit in the redirect's cycle
    commit_delay = 2;
    commit_hold  = 1'b1;
    push_blocks(loop_blocks);
    wait_idle();
    redirect_transfer_sweep(1'b0, 1'b1);
    redirect_accept_sweep(1'b0, 1'b1);
    commit_hold  = 1'b0;
    commit_delay = 6;
    loop_mode    = 1'b1;

    // the limit of 255 uncommitted tags, twice round the tag space
    wait_tag_limit();
    wait_cycles(400);
    wait_tag_limit();

    // redirect and commit in one cycle, then the count is checked at the limit
    wait_cycles(50);
    request_redirect(1'b0, 0, 1'b0, 1'b1);
    wait_tag_limit();
    wait_cycles(50);
    request_redirect(1'b0, 2, 1'b0, 1'b1);
    wait_tag_limit();
    wait_cycles(50);
    request_redirect(1'b0, 1);
    wait_tag_limit();

    // one commit and one redirect at the limit
    wait_cycles(50);
    tag_limit_case();

    // random tags on frequent redirects
    random_redirect_per_mille = 30;
    wait_cycles(1500);
    random_redirect_per_mille = 0;
    stop_traffic();

    // after reset with nothing committed the back end gives tag 255
    core_reset(3);
    commit_hold = 1'b1;
    loop_mode   = 1'b1;
    wait_cycles(60);
    request_redirect(1'b0, 2);
    wait_tag_limit();
    wait_cycles(200);
    stop_traffic();
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic test_random();
    set_defaults();
    hot_window = 512;
    for (int i = 0; i < 8; i++) hot_pages.push_back(code_page(120 + i, i, i % 2));
    gen_malformed_percent     = 2;
    gen_page_end_percent      = 8;
    gen_cold_percent          = 15;
    cache_delay_min           = 1;
    cache_delay_max           = 80;
    req_ready_percent         = 75;
    dec_ready_percent         = 70;
    random_redirect_per_mille = 6;
    random_invalidate_percent = 20;
    fill_error_percent        = 2;
    commit_delay              = 12;
    bp_gap_percent            = 10;
    start_generator();
    wait_cycles(3000);
    ring_load(ring_word(8'(random_word()), random_range(0, 31)));
    wait_cycles(3000);
    core_reset(5);
    start_generator();
    wait_cycles(2000);
    ring_load(ring_word(8'hff, random_range(1, 16)));
    decode_hold = 1'b1;
    wait_cycles(200);
    decode_hold = 1'b0;
    wait_cycles(2000);
    stop_traffic();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    longint limit_ns;
    limit_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns);
    fail("watchdog expired");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace        = $test$plusargs("trace");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h0, seed};
    sram_fault_pkg::clear_all();
    reference    = new();
    finished     = 1'b0;
    cycle        = 0;
    next_serial  = 0;
    core_resets  = 0;
    flush_count  = 0;
    transfers    = 0;
    cold_index   = 1000 + 4096 * seed;
    hot_window   = 512;
    hot_pages.delete();
    packets_accepted      = 0;
    packets_dropped       = 0;
    last_drop_cycle       = -1;
    last_dec_valid_cycle  = -1;
    last_commit_cycle     = -1;
    decode_open_cycle     = -1;
    commit_open_cycle     = -1;
    case_logging          = 1'b0;
    watch_transfer        = 1'b0;
    ready_back_from       = 64'h7fff_ffff_ffff_ffff;
    ready_back_cycle      = 0;
    requests_accepted     = 0;
    beats_sent            = 0;
    redirects             = 0;
    redirects_with_commit = 0;
    discarded_transfers   = 0;
    kept_after_redirect   = 0;
    transfers_after_reset = 0;
    last_transfer_cycle   = -1;
    last_accept_cycle     = -1;
    last_beat_cycle       = -1;
    last_progress_cycle   = 0;
    reset_exit_cycle      = -100;
    reset_first_low       = -100;
    reset_first_high      = -100;
    reset_low_history     = '0;
    reset_due_ns          = -1.0;
    reset_due_length      = 3;
    ready_falls           = 0;
    last_ready_fall       = -1;
    ready_was_high        = 1'b0;
    update_due_ns         = -1.0;
    reset_at_update       = 1'b0;
    reset_update_offset   = 0;
    redirect_at_update    = 1'b0;
    aimed_redirect_cycle  = -1;
    update_edge_cycle     = -1;
    core_known            = 1'b0;
    presenting            = 1'b0;
    probe_next            = 1'b0;
    race_armed            = 1'b0;
    window_active         = 1'b0;
    tag_limit_check       = 1'b0;
    resident_checking     = 1'b1;
    ring_checking         = 1'b0;
    hold_next_request     = 1'b0;
    ring_cycles_since_update = 10;
    redirect_on_update       = 1'b0;
    reset_redirect_low       = 1'b0;
    reset_junk_from_t        = 1'b0;
    reset_backend_quiet      = 1'b0;
    forced_commit_cycle      = -1;
    forced_redirect_cycle    = -1;
    forced_redirect_tag      = 8'd0;
    aim_armed                = 1'b0;
    aim_once                 = 1'b0;
    aim_cycle                = -1;
    ready_fall_watch         = 1'b0;
    ready_fall_cycle         = -1;
    mbist_lag                = -1;
    mbist_end_lag            = -1;
    mbist_running            = 1'b0;
    mbist_result_known       = 1'b0;
    mbist_last_pass          = '0;
    tap_state                = TEST_LOGIC_RESET;
    tap_state_known          = 1'b0;
    tap_tms_high_count       = 0;
    tap_states_seen          = '0;
    tap_arcs_seen            = '0;
    tap_enable_expected      = 1'b0;
    tap_output_checking      = 1'b0;
    tap_enable_checks        = 0;
    ring_model               = new();
    ring_expected            = RING_DEFAULT;
    set_defaults();

    // The IDCODE fields are tied for the whole run, to complementary values
    // in the two runs that read them
    case (test_name)
      "resets": {tap_idcode_version, tap_idcode_manufacturer} = {4'h5, 11'h2a5};
      "mbist":  {tap_idcode_version, tap_idcode_manufacturer} = {4'ha, 11'h55a};
      default:  {tap_idcode_version, tap_idcode_manufacturer} = {4'h1, 11'h000};
    endcase

    // Registers start unknown in gate-level runs, so the design's checks wait
    // until rst_n has reached every unit through its three register stages
    $assertoff;

    // inputs before the first edge
    rst_n                  = 1'b0;
    bp_valid               = 1'b0;
    bp_start               = '0;
    bp_page                = '0;
    bp_fallthrough         = '0;
    bp_taken               = 1'b0;
    bp_taken_slot          = '0;
    ic_req_ready           = 1'b0;
    ic_fill_valid          = 1'b0;
    ic_fill_beat           = 1'b0;
    ic_fill_id             = '0;
    ic_fill_epoch          = '0;
    ic_fill_data           = '0;
    ic_fill_error          = 1'b0;
    dec_ready              = 1'b0;
    be_redirect_valid      = 1'b0;
    be_redirect_invalidate = 1'b0;
    be_redirect_tag        = '0;
    be_commit_valid        = 1'b0;
    ring_rst_n             = 1'b0;
    ring_shift             = 1'b0;
    ring_update            = 1'b0;
    ring_in                = 1'b0;
    tap_tms                = 1'b1;
    tap_tdi                = 1'b0;
    scan_en                = 1'b0;
    test_mode              = 1'b0;
    scan_in                = '0;
    reset_models();
    reset_cycles_left      = 1_000_000;
    bench_started          = 1'b1;

    // ring and TAP out of reset while the core is still held
    repeat (3) @(negedge ring_clk);
    $asserton;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_checking = 1'b1;
    tap_reset();
    reset_cycles_left = 4;
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "resets":   test_resets();
      "flush":    test_flush();
      "returns":  test_returns();
      "rows":     test_rows();
      "ring":     test_ring();
      "errors":   test_errors();
      "mbist":    test_mbist();
      "packets":  test_packets();
      "tags":     test_tags();
      "random":   test_random();
      default:    fail($sformatf("no test named %s", test_name));
    endcase

    // drain and check that nothing more arrives
    stop_traffic();
    decode_hold       = 1'b0;
    dec_ready_percent = 100;
    cache_hold_new    = 1'b0;
    cache_release(1'b1, '0);
    wait_idle();
    wait_cycles(50);
    $display("%s: %0d blocks, %0d packets, %0d requests, %0d beats, %0d redirects (%0d with a commit), %0d resets, %0d cycles",
             test_name, transfers, packets_accepted, requests_accepted, beats_sent, redirects, redirects_with_commit,
             core_resets, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
