// ============================================================================
// ftq_top.sv: fetch target queue top level
// ============================================================================

module ftq_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bp_valid,
  output logic         bp_ready,
  input  logic [47:1]  bp_start,
  input  logic [47:12] bp_page,
  input  logic [4:0]   bp_fallthrough,
  input  logic         bp_taken,
  input  logic [3:0]   bp_taken_slot,

  output logic         ic_req_valid,
  input  logic         ic_req_ready,
  output logic [47:6]  ic_req_line,
  output logic [7:0]   ic_req_id,
  output logic [1:0]   ic_req_epoch,

  input  logic         ic_fill_valid,
  input  logic         ic_fill_beat,
  input  logic [7:0]   ic_fill_id,
  input  logic [1:0]   ic_fill_epoch,
  input  logic [255:0] ic_fill_data,
  input  logic         ic_fill_error,
  output logic         ic_fill_credit,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [47:1]  dec_pc,
  output logic [255:0] dec_instr,
  output logic [7:0]   dec_slot_valid,
  output logic [7:0]   dec_rvc,
  output logic [7:0]   dec_fault,
  output logic [7:0]   dec_block_tag,
  output logic         dec_taken,

  input  logic         be_redirect_valid,
  input  logic         be_redirect_invalidate,
  input  logic [7:0]   be_redirect_tag,
  input  logic         be_commit_valid,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,

  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,
  input  logic [3:0]   tap_idcode_version,
  input  logic [10:0]  tap_idcode_manufacturer,

  input  logic         scan_en,
  input  logic         test_mode,
  // chains 32 to 39 belong to the top and are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  assign scan_out = 40'd0;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic              edge_rst_n;
  logic              west_relay_rst_n;
  logic              centre_relay_rst_n;
  logic              west_rst_n;
  logic              centre_rst_n;
  logic              east_rst_n;
  logic [7:0]        bank_rst_n;

  logic              bp_transfer;
  logic [92:0]       west_payload;
  logic              west_valid;
  logic [47:1]       west_start;
  logic [47:12]      west_page;
  logic [4:0]        west_fallthrough;
  logic              west_taken;
  logic [3:0]        west_taken_slot;

  logic [1:0]        east_valid;
  logic [8:0]        east_payload;
  logic              east_redirect_valid;
  logic              east_redirect_invalidate;
  logic [7:0]        east_redirect_tag;
  logic              east_commit_valid;

  logic              enqueue_valid;
  logic [47:1]       enqueue_start;
  logic [47:12]      enqueue_page;
  logic [4:0]        enqueue_length;
  logic              enqueue_taken;
  logic              enqueue_malformed;
  logic              enqueue_lower_used;
  logic              enqueue_upper_used;
  logic [5:0]        enqueue_lower_index;
  logic [7:0]        enqueue_tag;
  logic [41:0]       enqueue_line;
  logic              enqueue_first_upper;
  logic              enqueue_lookup;
  logic              input_empty;
  logic              lookups_idle;

  logic [1:0]        enqueue_lower_pair;
  logic [1:0]        enqueue_upper_pair;

  logic [3:0]        enqueue_entry;
  logic [15:0]       entry_after_fetch;
  logic [4:0]        count_next;
  logic              queue_empty;
  logic [15:0]       entry_queued;
  logic [15:0][5:0]  entry_lower_index;
  logic [15:0]       entry_lower_pending;
  logic [15:0]       entry_upper_pending;
  logic [15:0]       entry_first_upper;
  logic [15:0][41:0] entry_line;
  logic [15:0][1:0]  entry_lower_state;
  logic [15:0][1:0]  entry_lower_pair;
  logic [15:0][5:0]  entry_lower_row;
  logic [15:0][1:0]  entry_upper_state;
  logic [15:0][1:0]  entry_upper_pair;
  logic [15:0][5:0]  entry_upper_row;

  logic              head_valid;
  logic [3:0]        head_entry;
  logic [47:1]       head_start;
  logic [4:0]        head_length;
  logic              head_taken;
  logic [7:0]        head_tag;
  logic              head_malformed;
  logic              head_lower_used;
  logic              head_upper_used;
  logic [1:0]        head_lower_state;
  logic [1:0]        head_lower_pair;
  logic [5:0]        head_lower_row;
  logic [1:0]        head_upper_state;
  logic [1:0]        head_upper_pair;
  logic [5:0]        head_upper_row;

  logic [15:0]       issue_hot;
  logic              staged_valid;
  logic [4:0]        staged_depth;
  logic [7:0]        staged_enable;
  logic              staged_taken;
  logic [1:0]        epoch_next;

  logic [7:0]        lookup_valid;
  logic [41:0]       lookup_lower_line;
  logic [41:0]       lookup_upper_line;
  logic [7:0]        lookup_hit;
  logic [7:0][5:0]   lookup_row;

  logic [3:0]        check_entry;
  logic              check_in_depth;
  logic              check_lower_valid;
  logic              check_lower_both;
  logic [1:0]        check_lower_pair;
  logic [3:0]        check_lower_pair_hot;
  logic [41:0]       check_lower_line;
  logic              check_lower_hit;
  logic [5:0]        check_lower_hit_row;
  logic              check_lower_bypass;
  logic [5:0]        check_lower_bypass_row;
  logic              check_lower_bypass_killed;
  logic              check_lower_seen;
  logic [3:0][7:0]   check_lower_read_group;
  logic [7:0]        check_lower_read_offset;
  logic              check_upper_valid;
  logic [1:0]        check_upper_pair;
  logic [3:0]        check_upper_pair_hot;
  logic [41:0]       check_upper_line;
  logic              check_upper_hit;
  logic [5:0]        check_upper_hit_row;
  logic              check_upper_bypass;
  logic [5:0]        check_upper_bypass_row;
  logic              check_upper_bypass_killed;
  logic              check_upper_seen;
  logic [3:0][7:0]   check_upper_read_group;
  logic [7:0]        check_upper_read_offset;

  logic [3:0]        result_entry;
  logic              result_lower_valid;
  logic [1:0]        result_lower_state;
  logic [1:0]        result_lower_pair;
  logic [5:0]        result_lower_row;
  logic              result_lower_forward;
  logic              result_upper_valid;
  logic [1:0]        result_upper_state;
  logic [1:0]        result_upper_pair;
  logic [5:0]        result_upper_row;
  logic              result_upper_forward;

  logic              request_lower_valid;
  logic [41:0]       request_lower_line;
  logic [7:0]        request_lower_id;
  logic              request_upper_valid;
  logic [41:0]       request_upper_line;
  logic [7:0]        request_upper_id;
  logic              request_space;
  logic              request_queue_empty;
  logic              sent_valid;
  logic [7:0]        sent_id;

  logic [3:0]        alloc_valid;
  logic [3:0][5:0]   alloc_row;
  logic [3:0][41:0]  alloc_line;
  logic [3:0]        clear_valid;
  logic [3:0][5:0]   clear_row;
  logic              clear_all;
  logic [1:0]        record_valid;
  logic [1:0][1:0]   record_pair;
  logic [1:0][5:0]   record_row;
  logic [1:0][41:0]  record_line;
  logic [1:0]        record_clear;
  logic [1:0][5:0]   record_clear_row;
  logic              rows_quiet;

  logic              beat_half;
  logic              beat_half_rows;
  logic [1:0]        beat_pair;
  logic [5:0]        beat_row;
  logic [3:0][7:0]   beat_group_hot;
  logic [3:0][7:0]   beat_offset_hot;
  logic              beat_epoch_acts;
  logic              beat_epoch_rows;
  logic              beat_error;
  logic              beat_acts;
  logic [3:0]        beat_pair_acts;
  logic [15:0]       return_lower_resident;
  logic [15:0]       return_lower_pending;
  logic [15:0]       return_upper_resident;
  logic [15:0]       return_upper_pending;
  logic [7:0]        fill_valid;
  logic [5:0]        fill_row;
  logic [255:0]      fill_data;
  logic              fill_error;
  logic              write_buffers_empty;

  logic              fetch_advance;
  logic [7:0]        read_valid;
  logic [7:0][5:0]   read_row;
  logic              cmd_valid;
  logic [1:0]        cmd_lower_pair;
  logic [1:0]        cmd_upper_pair;
  logic [5:0]        cmd_lower_row;
  logic [5:0]        cmd_upper_row;
  logic              cmd_lower_used;
  logic              cmd_upper_used;
  logic              cmd_first_upper;
  logic [47:1]       cmd_start;
  logic [4:0]        cmd_length;
  logic              cmd_taken;
  logic [7:0]        cmd_tag;
  logic              cmd_malformed;

  logic [7:0]        bank_read_valid;
  logic [7:0][255:0] bank_read_data;
  logic [7:0][15:0]  bank_read_length;
  logic [7:0][7:0]   bank_read_fault;
  logic [7:0]        window_bus_valid;
  logic [7:0][255:0] window_bus_data;
  logic [7:0][15:0]  window_bus_length;
  logic [7:0][7:0]   window_bus_fault;
  logic              read_allowed;
  logic              fault_report_valid;
  logic [1:0]        fault_report_pair;
  logic [5:0]        fault_report_row;
  // a fault marks the whole row for replacement
  // verilator lint_off UNUSEDSIGNAL
  logic              fault_report_half;
  // verilator lint_on UNUSEDSIGNAL

  logic              window_valid;
  logic              window_ready;
  logic [255:0]      window_data;
  logic [15:0]       window_length;
  logic [15:0]       window_fault;
  logic [47:1]       block_start;
  logic [15:0]       block_offset_hot;
  logic [4:0]        block_length;
  logic              block_taken;
  logic [7:0]        block_tag;
  logic              block_malformed;
  logic              block_page_first;
  logic              block_page_end;
  logic              crossbar_empty;
  logic              block_done;
  logic              pipeline_empty;

  logic              drain_queue_empty;
  logic              mbist_request;
  logic              mbist_acknowledge;
  logic              mbist_hold;
  logic              mbist_active_sent;
  logic [7:0]        mbist_active;
  logic              mbist_bank_start_sent;
  logic [7:0]        mbist_bank_start;
  logic              mbist_finish;
  logic [7:0]        mbist_bank_done;
  logic [15:0]       mbist_bank_pass;
  logic              mbist_status_done;
  logic [15:0]       mbist_status_pass;

  logic              west_ring_clock;
  logic              centre_ring_clock;
  logic [7:0]        bank_ring_clock;
  logic              edge_ring_rst_n;
  logic              edge_ring_shift;
  logic              edge_ring_update;
  logic              edge_ring_in;
  logic              west_relay_ring_rst_n;
  logic              west_relay_ring_shift;
  logic              west_relay_ring_update;
  logic              centre_relay_ring_rst_n;
  logic              centre_relay_ring_shift;
  logic              centre_relay_ring_update;
  logic              centre_relay_ring_in;
  logic              west_ring_rst_n;
  logic              west_ring_shift;
  logic              west_ring_update;
  logic              centre_ring_rst_n;
  logic              centre_ring_shift;
  logic [7:0]        bank_ring_rst_n;
  logic [7:0]        bank_ring_shift;
  logic [7:0]        bank_ring_update;
  logic              bank_ring_in;
  logic [7:0]        ring_chain;
  logic              ring_return_centre;
  logic              ring_return_west;
  logic [7:0]        bank_ring_enable;
  logic [4:0]        ring_depth;
  logic              update_toggle;

  // bank chain ends are joined to scan_out by the scan insertion
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][3:0]   bank_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // --------------------------------------------------------------------------
  // Reset distribution
  // --------------------------------------------------------------------------

  // rst_n reaches every unit and bank through three registers: one at the
  // west edge, one beside the trunk's centre, and a last copy in each
  // placement region. The west region holds all three of its own, so that
  // the whole block enters and leaves reset in the same cycle. The centre
  // units' ready and valid outputs also take the centre's second register,
  // one stage ahead of their own reset. The keep stops synthesis from
  // merging the copies, and each bank's copy needs a block of its own for
  // the keep to hold.
  (* keep *)
  always_ff @(posedge clk) begin
    edge_rst_n         <= rst_n;
    west_relay_rst_n   <= edge_rst_n;
    centre_relay_rst_n <= edge_rst_n;
    west_rst_n         <= west_relay_rst_n;
    centre_rst_n       <= centre_relay_rst_n;
    east_rst_n         <= centre_relay_rst_n;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= centre_relay_rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Edge registers
  // --------------------------------------------------------------------------

  assign bp_transfer = bp_valid && bp_ready;

  ftq_edge_stage #(
    .VALID_WIDTH   (1),
    .PAYLOAD_WIDTH (93)
  ) u_west_stage (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .valid_in    (bp_transfer),
    .payload_in  ({bp_start, bp_page, bp_fallthrough, bp_taken, bp_taken_slot}),
    .valid_out   (west_valid),
    .payload_out (west_payload)
  );

  assign west_start       = west_payload[92:46];
  assign west_page        = west_payload[45:10];
  assign west_fallthrough = west_payload[9:5];
  assign west_taken       = west_payload[4];
  assign west_taken_slot  = west_payload[3:0];

  // A redirect or commit sampled while the east copy of the reset is low is
  // dropped here, so none sampled before the block leaves reset acts
  ftq_edge_stage #(
    .VALID_WIDTH   (2),
    .PAYLOAD_WIDTH (9)
  ) u_east_stage (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .valid_in    ({be_commit_valid, be_redirect_valid}),
    .payload_in  ({be_redirect_invalidate, be_redirect_tag}),
    .valid_out   (east_valid),
    .payload_out (east_payload)
  );

  assign east_redirect_valid      = east_valid[0];
  assign east_commit_valid        = east_valid[1];
  assign east_redirect_invalidate = east_payload[8];
  assign east_redirect_tag        = east_payload[7:0];

  // --------------------------------------------------------------------------
  // Predictor input and queue
  // --------------------------------------------------------------------------

  ftq_input u_input (
    .clk                 (clk),
    .rst_n               (centre_rst_n),
    .rst_n_early         (centre_relay_rst_n),
    .bp_ready            (bp_ready),
    .west_valid          (west_valid),
    .west_start          (west_start),
    .west_page           (west_page),
    .west_fallthrough    (west_fallthrough),
    .west_taken          (west_taken),
    .west_taken_slot     (west_taken_slot),
    .flush_request       (east_redirect_valid),
    .flush_tag           (east_redirect_tag),
    .commit_request      (east_commit_valid),
    .hold                (mbist_hold),
    .queue_count_next    (count_next),
    .enqueue_valid       (enqueue_valid),
    .enqueue_start       (enqueue_start),
    .enqueue_page        (enqueue_page),
    .enqueue_length      (enqueue_length),
    .enqueue_taken       (enqueue_taken),
    .enqueue_malformed   (enqueue_malformed),
    .enqueue_lower_used  (enqueue_lower_used),
    .enqueue_upper_used  (enqueue_upper_used),
    .enqueue_lower_index (enqueue_lower_index),
    .enqueue_tag         (enqueue_tag),
    .enqueue_line        (enqueue_line),
    .enqueue_first_upper (enqueue_first_upper),
    .input_empty         (input_empty)
  );

  ftq_queue u_queue (
    .clk                    (clk),
    .rst_n                  (centre_rst_n),
    .scan_en                (scan_en),
    .flush_request          (east_redirect_valid),
    .enqueue_valid          (enqueue_valid),
    .enqueue_start          (enqueue_start),
    .enqueue_page           (enqueue_page),
    .enqueue_length         (enqueue_length),
    .enqueue_taken          (enqueue_taken),
    .enqueue_malformed      (enqueue_malformed),
    .enqueue_lower_used     (enqueue_lower_used),
    .enqueue_upper_used     (enqueue_upper_used),
    .enqueue_tag            (enqueue_tag),
    .enqueue_lower_index    (enqueue_lower_index),
    .enqueue_lower_pair     (enqueue_lower_pair),
    .enqueue_upper_pair     (enqueue_upper_pair),
    .enqueue_lookup         (enqueue_lookup),
    .issue_hot              (issue_hot),
    .result_entry           (result_entry),
    .result_lower_valid     (result_lower_valid),
    .result_lower_state     (result_lower_state),
    .result_lower_row       (result_lower_row),
    .result_upper_valid     (result_upper_valid),
    .result_upper_state     (result_upper_state),
    .result_upper_row       (result_upper_row),
    .return_lower_resident  (return_lower_resident),
    .return_lower_pending   (return_lower_pending),
    .return_upper_resident  (return_upper_resident),
    .return_upper_pending   (return_upper_pending),
    .fetch_advance          (fetch_advance),
    .block_done             (block_done),
    .enqueue_entry          (enqueue_entry),
    .entry_after_fetch      (entry_after_fetch),
    .count_next             (count_next),
    .queue_empty            (queue_empty),
    .entry_queued           (entry_queued),
    .entry_lower_pending    (entry_lower_pending),
    .entry_upper_pending    (entry_upper_pending),
    .entry_first_upper      (entry_first_upper),
    .entry_line             (entry_line),
    .entry_lower_index      (entry_lower_index),
    .entry_lower_state      (entry_lower_state),
    .entry_lower_pair       (entry_lower_pair),
    .entry_lower_row        (entry_lower_row),
    .entry_upper_state      (entry_upper_state),
    .entry_upper_pair       (entry_upper_pair),
    .entry_upper_row        (entry_upper_row),
    .head_valid             (head_valid),
    .head_entry             (head_entry),
    .head_start             (head_start),
    .head_length            (head_length),
    .head_taken             (head_taken),
    .head_tag               (head_tag),
    .head_malformed         (head_malformed),
    .head_lower_used        (head_lower_used),
    .head_upper_used        (head_upper_used),
    .head_lower_state       (head_lower_state),
    .head_lower_pair        (head_lower_pair),
    .head_lower_row         (head_lower_row),
    .head_upper_state       (head_upper_state),
    .head_upper_pair        (head_upper_pair),
    .head_upper_row         (head_upper_row)
  );

  // --------------------------------------------------------------------------
  // Prefetch, row table and fill
  // --------------------------------------------------------------------------

  ftq_prefetch u_prefetch (
    .clk                       (clk),
    .rst_n                     (centre_rst_n),
    .rst_n_early               (centre_relay_rst_n),
    .scan_en                   (scan_en),
    .flush_request             (east_redirect_valid),
    .mbist_finish              (mbist_finish),
    .staged_valid              (staged_valid),
    .staged_depth              (staged_depth),
    .staged_enable             (staged_enable),
    .staged_taken              (staged_taken),
    .enqueue_entry             (enqueue_entry),
    .entry_after_fetch         (entry_after_fetch),
    .fetch_advance             (fetch_advance),
    .queue_empty               (queue_empty),
    .entry_queued              (entry_queued),
    .entry_lower_pending       (entry_lower_pending),
    .entry_upper_pending       (entry_upper_pending),
    .entry_first_upper         (entry_first_upper),
    .entry_line                (entry_line),
    .entry_lower_index         (entry_lower_index),
    .entry_lower_pair          (entry_lower_pair),
    .entry_upper_pair          (entry_upper_pair),
    .enqueue_valid             (enqueue_valid),
    .enqueue_line              (enqueue_line),
    .enqueue_first_upper       (enqueue_first_upper),
    .enqueue_lower_used        (enqueue_lower_used),
    .enqueue_upper_used        (enqueue_upper_used),
    .enqueue_lower_index       (enqueue_lower_index),
    .input_empty               (input_empty),
    .lookups_idle              (lookups_idle),
    .enqueue_lookup            (enqueue_lookup),
    .enqueue_lower_pair        (enqueue_lower_pair),
    .enqueue_upper_pair        (enqueue_upper_pair),
    .issue_hot                 (issue_hot),
    .lookup_valid              (lookup_valid),
    .lookup_lower_line         (lookup_lower_line),
    .lookup_upper_line         (lookup_upper_line),
    .lookup_hit                (lookup_hit),
    .lookup_row                (lookup_row),
    .record_valid              (record_valid),
    .record_pair               (record_pair),
    .record_row                (record_row),
    .record_line               (record_line),
    .record_clear              (record_clear),
    .record_clear_row          (record_clear_row),
    .check_entry               (check_entry),
    .check_in_depth            (check_in_depth),
    .check_lower_valid         (check_lower_valid),
    .check_lower_both          (check_lower_both),
    .check_lower_pair          (check_lower_pair),
    .check_lower_pair_hot      (check_lower_pair_hot),
    .check_lower_line          (check_lower_line),
    .check_lower_hit           (check_lower_hit),
    .check_lower_hit_row       (check_lower_hit_row),
    .check_lower_bypass        (check_lower_bypass),
    .check_lower_bypass_row    (check_lower_bypass_row),
    .check_lower_bypass_killed (check_lower_bypass_killed),
    .check_lower_seen          (check_lower_seen),
    .check_lower_read_group    (check_lower_read_group),
    .check_lower_read_offset   (check_lower_read_offset),
    .check_upper_valid         (check_upper_valid),
    .check_upper_pair          (check_upper_pair),
    .check_upper_pair_hot      (check_upper_pair_hot),
    .check_upper_line          (check_upper_line),
    .check_upper_hit           (check_upper_hit),
    .check_upper_hit_row       (check_upper_hit_row),
    .check_upper_bypass        (check_upper_bypass),
    .check_upper_bypass_row    (check_upper_bypass_row),
    .check_upper_bypass_killed (check_upper_bypass_killed),
    .check_upper_seen          (check_upper_seen),
    .check_upper_read_group    (check_upper_read_group),
    .check_upper_read_offset   (check_upper_read_offset),
    .request_lower_valid       (request_lower_valid),
    .request_lower_line        (request_lower_line),
    .request_lower_id          (request_lower_id),
    .request_upper_valid       (request_upper_valid),
    .request_upper_line        (request_upper_line),
    .request_upper_id          (request_upper_id),
    .request_space             (request_space),
    .request_queue_empty       (request_queue_empty),
    .sent_valid                (sent_valid),
    .sent_id                   (sent_id),
    .ic_req_valid              (ic_req_valid),
    .ic_req_ready              (ic_req_ready),
    .ic_req_line               (ic_req_line),
    .ic_req_id                 (ic_req_id),
    .ic_req_epoch              (ic_req_epoch),
    .epoch_next                (epoch_next)
  );

  ftq_rows u_rows (
    .clk                       (clk),
    .rst_n                     (centre_rst_n),
    .flush_request             (east_redirect_valid),
    .invalidate_request        (east_redirect_invalidate),
    .mbist_finish              (mbist_finish),
    .check_entry               (check_entry),
    .check_in_depth            (check_in_depth),
    .check_lower_valid         (check_lower_valid),
    .check_lower_both          (check_lower_both),
    .check_lower_pair          (check_lower_pair),
    .check_lower_pair_hot      (check_lower_pair_hot),
    .check_lower_line          (check_lower_line),
    .check_lower_hit           (check_lower_hit),
    .check_lower_hit_row       (check_lower_hit_row),
    .check_lower_bypass        (check_lower_bypass),
    .check_lower_bypass_row    (check_lower_bypass_row),
    .check_lower_bypass_killed (check_lower_bypass_killed),
    .check_lower_seen          (check_lower_seen),
    .check_lower_read_group    (check_lower_read_group),
    .check_lower_read_offset   (check_lower_read_offset),
    .check_upper_valid         (check_upper_valid),
    .check_upper_pair          (check_upper_pair),
    .check_upper_pair_hot      (check_upper_pair_hot),
    .check_upper_line          (check_upper_line),
    .check_upper_hit           (check_upper_hit),
    .check_upper_hit_row       (check_upper_hit_row),
    .check_upper_bypass        (check_upper_bypass),
    .check_upper_bypass_row    (check_upper_bypass_row),
    .check_upper_bypass_killed (check_upper_bypass_killed),
    .check_upper_seen          (check_upper_seen),
    .check_upper_read_group    (check_upper_read_group),
    .check_upper_read_offset   (check_upper_read_offset),
    .request_space             (request_space),
    .result_entry              (result_entry),
    .result_lower_valid        (result_lower_valid),
    .result_lower_state        (result_lower_state),
    .result_lower_pair         (result_lower_pair),
    .result_lower_row          (result_lower_row),
    .result_lower_forward      (result_lower_forward),
    .result_upper_valid        (result_upper_valid),
    .result_upper_state        (result_upper_state),
    .result_upper_pair         (result_upper_pair),
    .result_upper_row          (result_upper_row),
    .result_upper_forward      (result_upper_forward),
    .request_lower_valid       (request_lower_valid),
    .request_lower_line        (request_lower_line),
    .request_lower_id          (request_lower_id),
    .request_upper_valid       (request_upper_valid),
    .request_upper_line        (request_upper_line),
    .request_upper_id          (request_upper_id),
    .sent_valid                (sent_valid),
    .sent_id                   (sent_id),
    .alloc_valid               (alloc_valid),
    .alloc_row                 (alloc_row),
    .alloc_line                (alloc_line),
    .clear_valid               (clear_valid),
    .clear_row                 (clear_row),
    .clear_all                 (clear_all),
    .record_valid              (record_valid),
    .record_pair               (record_pair),
    .record_row                (record_row),
    .record_line               (record_line),
    .record_clear              (record_clear),
    .record_clear_row          (record_clear_row),
    .beat_half                 (beat_half),
    .beat_half_rows            (beat_half_rows),
    .beat_pair                 (beat_pair),
    .beat_row                  (beat_row),
    .beat_group_hot            (beat_group_hot),
    .beat_offset_hot           (beat_offset_hot),
    .beat_epoch_acts           (beat_epoch_acts),
    .beat_epoch_rows           (beat_epoch_rows),
    .beat_error                (beat_error),
    .beat_acts                 (beat_acts),
    .beat_pair_acts            (beat_pair_acts),
    .fault_valid               (fault_report_valid),
    .fault_pair                (fault_report_pair),
    .fault_row                 (fault_report_row),
    .rows_quiet                (rows_quiet)
  );

  ftq_return u_return (
    .beat_acts         (beat_acts),
    .beat_half         (beat_half),
    .beat_pair         (beat_pair),
    .beat_row          (beat_row),
    .entry_lower_state (entry_lower_state),
    .entry_lower_pair  (entry_lower_pair),
    .entry_lower_row   (entry_lower_row),
    .entry_upper_state (entry_upper_state),
    .entry_upper_pair  (entry_upper_pair),
    .entry_upper_row   (entry_upper_row),
    .lower_resident    (return_lower_resident),
    .lower_pending     (return_lower_pending),
    .upper_resident    (return_upper_resident),
    .upper_pending     (return_upper_pending)
  );

  ftq_fill u_fill (
    .clk                 (clk),
    .rst_n               (centre_rst_n),
    .rst_n_early         (centre_relay_rst_n),
    .ic_fill_valid       (ic_fill_valid),
    .ic_fill_beat        (ic_fill_beat),
    .ic_fill_id          (ic_fill_id),
    .ic_fill_epoch       (ic_fill_epoch),
    .ic_fill_data        (ic_fill_data),
    .ic_fill_error       (ic_fill_error),
    .ic_fill_credit      (ic_fill_credit),
    .beat_half           (beat_half),
    .beat_half_rows      (beat_half_rows),
    .beat_pair           (beat_pair),
    .beat_row            (beat_row),
    .beat_group_hot      (beat_group_hot),
    .beat_offset_hot     (beat_offset_hot),
    .epoch_next          (epoch_next),
    .beat_epoch_acts     (beat_epoch_acts),
    .beat_epoch_rows     (beat_epoch_rows),
    .beat_error          (beat_error),
    .beat_pair_acts      (beat_pair_acts),
    .fill_valid          (fill_valid),
    .fill_row            (fill_row),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .write_buffers_empty (write_buffers_empty)
  );

  // --------------------------------------------------------------------------
  // Fetch and datapath
  // --------------------------------------------------------------------------

  ftq_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (centre_rst_n),
    .flush_request        (east_redirect_valid),
    .read_allowed         (read_allowed),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .head_start           (head_start),
    .head_length          (head_length),
    .head_taken           (head_taken),
    .head_tag             (head_tag),
    .head_malformed       (head_malformed),
    .head_lower_used      (head_lower_used),
    .head_upper_used      (head_upper_used),
    .head_lower_state     (head_lower_state),
    .head_lower_pair      (head_lower_pair),
    .head_lower_row       (head_lower_row),
    .head_upper_state     (head_upper_state),
    .head_upper_pair      (head_upper_pair),
    .head_upper_row       (head_upper_row),
    .result_entry         (result_entry),
    .result_lower_valid   (result_lower_valid),
    .result_lower_forward (result_lower_forward),
    .result_lower_pair    (result_lower_pair),
    .result_lower_row     (result_lower_row),
    .result_upper_valid   (result_upper_valid),
    .result_upper_forward (result_upper_forward),
    .result_upper_pair    (result_upper_pair),
    .result_upper_row     (result_upper_row),
    .fill_valid           (fill_valid),
    .fill_row             (fill_row),
    .fetch_advance        (fetch_advance),
    .read_valid           (read_valid),
    .read_row             (read_row),
    .cmd_valid            (cmd_valid),
    .cmd_lower_pair       (cmd_lower_pair),
    .cmd_upper_pair       (cmd_upper_pair),
    .cmd_lower_row        (cmd_lower_row),
    .cmd_upper_row        (cmd_upper_row),
    .cmd_lower_used       (cmd_lower_used),
    .cmd_upper_used       (cmd_upper_used),
    .cmd_first_upper      (cmd_first_upper),
    .cmd_start            (cmd_start),
    .cmd_length           (cmd_length),
    .cmd_taken            (cmd_taken),
    .cmd_tag              (cmd_tag),
    .cmd_malformed        (cmd_malformed)
  );

  ftq_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (centre_rst_n),
    .scan_en            (scan_en),
    .flush_request      (east_redirect_valid),
    .cmd_valid          (cmd_valid),
    .cmd_lower_pair     (cmd_lower_pair),
    .cmd_upper_pair     (cmd_upper_pair),
    .cmd_lower_row      (cmd_lower_row),
    .cmd_upper_row      (cmd_upper_row),
    .cmd_lower_used     (cmd_lower_used),
    .cmd_upper_used     (cmd_upper_used),
    .cmd_first_upper    (cmd_first_upper),
    .cmd_start          (cmd_start),
    .cmd_length         (cmd_length),
    .cmd_taken          (cmd_taken),
    .cmd_tag            (cmd_tag),
    .cmd_malformed      (cmd_malformed),
    .lower_valid        ({window_bus_valid[4], window_bus_valid[2]}),
    .lower_data         ({window_bus_data[4], window_bus_data[2]}),
    .lower_length       ({window_bus_length[4], window_bus_length[2]}),
    .lower_fault        ({window_bus_fault[4], window_bus_fault[2]}),
    .upper_valid        ({window_bus_valid[5], window_bus_valid[3]}),
    .upper_data         ({window_bus_data[5], window_bus_data[3]}),
    .upper_length       ({window_bus_length[5], window_bus_length[3]}),
    .upper_fault        ({window_bus_fault[5], window_bus_fault[3]}),
    .window_valid       (window_valid),
    .window_ready       (window_ready),
    .window_data        (window_data),
    .window_length      (window_length),
    .window_fault       (window_fault),
    .block_start        (block_start),
    .block_offset_hot   (block_offset_hot),
    .block_length       (block_length),
    .block_taken        (block_taken),
    .block_tag          (block_tag),
    .block_malformed    (block_malformed),
    .block_page_first   (block_page_first),
    .block_page_end     (block_page_end),
    .crossbar_empty     (crossbar_empty),
    .read_allowed       (read_allowed),
    .fault_report_valid (fault_report_valid),
    .fault_report_pair  (fault_report_pair),
    .fault_report_row   (fault_report_row),
    .fault_report_half  (fault_report_half)
  );

  ftq_aligner u_aligner (
    .clk              (clk),
    .rst_n            (centre_rst_n),
    .rst_n_early      (centre_relay_rst_n),
    .scan_en          (scan_en),
    .flush_request    (east_redirect_valid),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_data      (window_data),
    .window_length    (window_length),
    .window_fault     (window_fault),
    .block_start      (block_start),
    .block_offset_hot (block_offset_hot),
    .block_length     (block_length),
    .block_taken      (block_taken),
    .block_tag        (block_tag),
    .block_malformed  (block_malformed),
    .block_page_first (block_page_first),
    .block_page_end   (block_page_end),
    .crossbar_empty   (crossbar_empty),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_pc           (dec_pc),
    .dec_instr        (dec_instr),
    .dec_slot_valid   (dec_slot_valid),
    .dec_rvc          (dec_rvc),
    .dec_fault        (dec_fault),
    .dec_block_tag    (dec_block_tag),
    .dec_taken        (dec_taken),
    .block_done       (block_done),
    .pipeline_empty   (pipeline_empty)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // The BIST mux select goes straight to each bank's SRAM inputs, so every
  // bank takes it, and the start pulse, from flops of its own, reset with
  // the bank's own reset copy. The keep stops synthesis from merging the
  // eight copies.
  for (genvar b = 0; b < 8; b++) begin : g_bank_mbist
    (* keep *)
    always_ff @(posedge clk) begin
      if (!bank_rst_n[b]) begin
        mbist_active[b]     <= 1'b0;
        mbist_bank_start[b] <= 1'b0;
      end else begin
        mbist_active[b]     <= mbist_active_sent;
        mbist_bank_start[b] <= mbist_bank_start_sent;
      end
    end
  end

  ftq_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .lookup_valid    (lookup_valid[0]),
    .lookup_line     (lookup_lower_line),
    .lookup_hit      (lookup_hit[0]),
    .lookup_row      (lookup_row[0]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_row       (alloc_row[0]),
    .alloc_line      (alloc_line[0]),
    .clear_valid     (clear_valid[0]),
    .clear_row       (clear_row[0]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[0]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[0]),
    .read_row        (read_row[0]),
    .read_data_valid (bank_read_valid[0]),
    .read_data       (bank_read_data[0]),
    .read_length     (bank_read_length[0]),
    .read_fault      (bank_read_fault[0]),
    .mbist_start     (mbist_bank_start[0]),
    .mbist_done      (mbist_bank_done[0]),
    .mbist_pass      (mbist_bank_pass[1:0]),
    .mbist_active    (mbist_active[0]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[0]),
    .ring_shift      (bank_ring_shift[0]),
    .ring_update     (bank_ring_update[0]),
    .ring_in         (bank_ring_in),
    .ring_out        (ring_chain[0]),
    .ring_enable     (bank_ring_enable[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (bank_scan_out[0])
  );

  ftq_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .lookup_valid    (lookup_valid[1]),
    .lookup_line     (lookup_upper_line),
    .lookup_hit      (lookup_hit[1]),
    .lookup_row      (lookup_row[1]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_row       (alloc_row[0]),
    .alloc_line      (alloc_line[0]),
    .clear_valid     (clear_valid[0]),
    .clear_row       (clear_row[0]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[1]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[1]),
    .read_row        (read_row[1]),
    .read_data_valid (bank_read_valid[1]),
    .read_data       (bank_read_data[1]),
    .read_length     (bank_read_length[1]),
    .read_fault      (bank_read_fault[1]),
    .mbist_start     (mbist_bank_start[1]),
    .mbist_done      (mbist_bank_done[1]),
    .mbist_pass      (mbist_bank_pass[3:2]),
    .mbist_active    (mbist_active[1]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[1]),
    .ring_shift      (bank_ring_shift[1]),
    .ring_update     (bank_ring_update[1]),
    .ring_in         (ring_chain[0]),
    .ring_out        (ring_chain[1]),
    .ring_enable     (bank_ring_enable[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (bank_scan_out[1])
  );

  ftq_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .lookup_valid    (lookup_valid[2]),
    .lookup_line     (lookup_lower_line),
    .lookup_hit      (lookup_hit[2]),
    .lookup_row      (lookup_row[2]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_row       (alloc_row[1]),
    .alloc_line      (alloc_line[1]),
    .clear_valid     (clear_valid[1]),
    .clear_row       (clear_row[1]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[2]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[2]),
    .read_row        (read_row[2]),
    .read_data_valid (bank_read_valid[2]),
    .read_data       (bank_read_data[2]),
    .read_length     (bank_read_length[2]),
    .read_fault      (bank_read_fault[2]),
    .mbist_start     (mbist_bank_start[2]),
    .mbist_done      (mbist_bank_done[2]),
    .mbist_pass      (mbist_bank_pass[5:4]),
    .mbist_active    (mbist_active[2]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[2]),
    .ring_shift      (bank_ring_shift[2]),
    .ring_update     (bank_ring_update[2]),
    .ring_in         (ring_chain[1]),
    .ring_out        (ring_chain[2]),
    .ring_enable     (bank_ring_enable[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (bank_scan_out[2])
  );

  ftq_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .lookup_valid    (lookup_valid[3]),
    .lookup_line     (lookup_upper_line),
    .lookup_hit      (lookup_hit[3]),
    .lookup_row      (lookup_row[3]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_row       (alloc_row[1]),
    .alloc_line      (alloc_line[1]),
    .clear_valid     (clear_valid[1]),
    .clear_row       (clear_row[1]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[3]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[3]),
    .read_row        (read_row[3]),
    .read_data_valid (bank_read_valid[3]),
    .read_data       (bank_read_data[3]),
    .read_length     (bank_read_length[3]),
    .read_fault      (bank_read_fault[3]),
    .mbist_start     (mbist_bank_start[3]),
    .mbist_done      (mbist_bank_done[3]),
    .mbist_pass      (mbist_bank_pass[7:6]),
    .mbist_active    (mbist_active[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[3]),
    .ring_shift      (bank_ring_shift[3]),
    .ring_update     (bank_ring_update[3]),
    .ring_in         (ring_chain[2]),
    .ring_out        (ring_chain[3]),
    .ring_enable     (bank_ring_enable[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (bank_scan_out[3])
  );

  ftq_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_rst_n[4]),
    .lookup_valid    (lookup_valid[4]),
    .lookup_line     (lookup_lower_line),
    .lookup_hit      (lookup_hit[4]),
    .lookup_row      (lookup_row[4]),
    .alloc_valid     (alloc_valid[2]),
    .alloc_row       (alloc_row[2]),
    .alloc_line      (alloc_line[2]),
    .clear_valid     (clear_valid[2]),
    .clear_row       (clear_row[2]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[4]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[4]),
    .read_row        (read_row[4]),
    .read_data_valid (bank_read_valid[4]),
    .read_data       (bank_read_data[4]),
    .read_length     (bank_read_length[4]),
    .read_fault      (bank_read_fault[4]),
    .mbist_start     (mbist_bank_start[4]),
    .mbist_done      (mbist_bank_done[4]),
    .mbist_pass      (mbist_bank_pass[9:8]),
    .mbist_active    (mbist_active[4]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[4]),
    .ring_shift      (bank_ring_shift[4]),
    .ring_update     (bank_ring_update[4]),
    .ring_in         (ring_chain[3]),
    .ring_out        (ring_chain[4]),
    .ring_enable     (bank_ring_enable[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (bank_scan_out[4])
  );

  ftq_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_rst_n[5]),
    .lookup_valid    (lookup_valid[5]),
    .lookup_line     (lookup_upper_line),
    .lookup_hit      (lookup_hit[5]),
    .lookup_row      (lookup_row[5]),
    .alloc_valid     (alloc_valid[2]),
    .alloc_row       (alloc_row[2]),
    .alloc_line      (alloc_line[2]),
    .clear_valid     (clear_valid[2]),
    .clear_row       (clear_row[2]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[5]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[5]),
    .read_row        (read_row[5]),
    .read_data_valid (bank_read_valid[5]),
    .read_data       (bank_read_data[5]),
    .read_length     (bank_read_length[5]),
    .read_fault      (bank_read_fault[5]),
    .mbist_start     (mbist_bank_start[5]),
    .mbist_done      (mbist_bank_done[5]),
    .mbist_pass      (mbist_bank_pass[11:10]),
    .mbist_active    (mbist_active[5]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[5]),
    .ring_shift      (bank_ring_shift[5]),
    .ring_update     (bank_ring_update[5]),
    .ring_in         (ring_chain[4]),
    .ring_out        (ring_chain[5]),
    .ring_enable     (bank_ring_enable[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (bank_scan_out[5])
  );

  ftq_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_rst_n[6]),
    .lookup_valid    (lookup_valid[6]),
    .lookup_line     (lookup_lower_line),
    .lookup_hit      (lookup_hit[6]),
    .lookup_row      (lookup_row[6]),
    .alloc_valid     (alloc_valid[3]),
    .alloc_row       (alloc_row[3]),
    .alloc_line      (alloc_line[3]),
    .clear_valid     (clear_valid[3]),
    .clear_row       (clear_row[3]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[6]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[6]),
    .read_row        (read_row[6]),
    .read_data_valid (bank_read_valid[6]),
    .read_data       (bank_read_data[6]),
    .read_length     (bank_read_length[6]),
    .read_fault      (bank_read_fault[6]),
    .mbist_start     (mbist_bank_start[6]),
    .mbist_done      (mbist_bank_done[6]),
    .mbist_pass      (mbist_bank_pass[13:12]),
    .mbist_active    (mbist_active[6]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[6]),
    .ring_shift      (bank_ring_shift[6]),
    .ring_update     (bank_ring_update[6]),
    .ring_in         (ring_chain[5]),
    .ring_out        (ring_chain[6]),
    .ring_enable     (bank_ring_enable[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (bank_scan_out[6])
  );

  ftq_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_rst_n[7]),
    .lookup_valid    (lookup_valid[7]),
    .lookup_line     (lookup_upper_line),
    .lookup_hit      (lookup_hit[7]),
    .lookup_row      (lookup_row[7]),
    .alloc_valid     (alloc_valid[3]),
    .alloc_row       (alloc_row[3]),
    .alloc_line      (alloc_line[3]),
    .clear_valid     (clear_valid[3]),
    .clear_row       (clear_row[3]),
    .clear_all       (clear_all),
    .fill_valid      (fill_valid[7]),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .read_valid      (read_valid[7]),
    .read_row        (read_row[7]),
    .read_data_valid (bank_read_valid[7]),
    .read_data       (bank_read_data[7]),
    .read_length     (bank_read_length[7]),
    .read_fault      (bank_read_fault[7]),
    .mbist_start     (mbist_bank_start[7]),
    .mbist_done      (mbist_bank_done[7]),
    .mbist_pass      (mbist_bank_pass[15:14]),
    .mbist_active    (mbist_active[7]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (bank_ring_rst_n[7]),
    .ring_shift      (bank_ring_shift[7]),
    .ring_update     (bank_ring_update[7]),
    .ring_in         (ring_chain[6]),
    .ring_out        (ring_chain[7]),
    .ring_enable     (bank_ring_enable[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (bank_scan_out[7])
  );

  // --------------------------------------------------------------------------
  // Window buses
  // --------------------------------------------------------------------------

  // Each merge sits under its bank. The lower bus runs from bank 0 to 2 and
  // from 6 to 4, the upper bus from 1 to 3 and from 7 to 5, and the crossbar
  // joins the halves at the centre.

  ftq_window_merge u_window_merge0 (
    .read_valid      (bank_read_valid[0]),
    .read_data       (bank_read_data[0]),
    .read_length     (bank_read_length[0]),
    .read_fault      (bank_read_fault[0]),
    .incoming_valid  (1'b0),
    .incoming_data   ('0),
    .incoming_length ('0),
    .incoming_fault  ('0),
    .outgoing_valid  (window_bus_valid[0]),
    .outgoing_data   (window_bus_data[0]),
    .outgoing_length (window_bus_length[0]),
    .outgoing_fault  (window_bus_fault[0])
  );

  ftq_window_merge u_window_merge1 (
    .read_valid      (bank_read_valid[1]),
    .read_data       (bank_read_data[1]),
    .read_length     (bank_read_length[1]),
    .read_fault      (bank_read_fault[1]),
    .incoming_valid  (1'b0),
    .incoming_data   ('0),
    .incoming_length ('0),
    .incoming_fault  ('0),
    .outgoing_valid  (window_bus_valid[1]),
    .outgoing_data   (window_bus_data[1]),
    .outgoing_length (window_bus_length[1]),
    .outgoing_fault  (window_bus_fault[1])
  );

  ftq_window_merge u_window_merge2 (
    .read_valid      (bank_read_valid[2]),
    .read_data       (bank_read_data[2]),
    .read_length     (bank_read_length[2]),
    .read_fault      (bank_read_fault[2]),
    .incoming_valid  (window_bus_valid[0]),
    .incoming_data   (window_bus_data[0]),
    .incoming_length (window_bus_length[0]),
    .incoming_fault  (window_bus_fault[0]),
    .outgoing_valid  (window_bus_valid[2]),
    .outgoing_data   (window_bus_data[2]),
    .outgoing_length (window_bus_length[2]),
    .outgoing_fault  (window_bus_fault[2])
  );

  ftq_window_merge u_window_merge3 (
    .read_valid      (bank_read_valid[3]),
    .read_data       (bank_read_data[3]),
    .read_length     (bank_read_length[3]),
    .read_fault      (bank_read_fault[3]),
    .incoming_valid  (window_bus_valid[1]),
    .incoming_data   (window_bus_data[1]),
    .incoming_length (window_bus_length[1]),
    .incoming_fault  (window_bus_fault[1]),
    .outgoing_valid  (window_bus_valid[3]),
    .outgoing_data   (window_bus_data[3]),
    .outgoing_length (window_bus_length[3]),
    .outgoing_fault  (window_bus_fault[3])
  );

  ftq_window_merge u_window_merge4 (
    .read_valid      (bank_read_valid[4]),
    .read_data       (bank_read_data[4]),
    .read_length     (bank_read_length[4]),
    .read_fault      (bank_read_fault[4]),
    .incoming_valid  (window_bus_valid[6]),
    .incoming_data   (window_bus_data[6]),
    .incoming_length (window_bus_length[6]),
    .incoming_fault  (window_bus_fault[6]),
    .outgoing_valid  (window_bus_valid[4]),
    .outgoing_data   (window_bus_data[4]),
    .outgoing_length (window_bus_length[4]),
    .outgoing_fault  (window_bus_fault[4])
  );

  ftq_window_merge u_window_merge5 (
    .read_valid      (bank_read_valid[5]),
    .read_data       (bank_read_data[5]),
    .read_length     (bank_read_length[5]),
    .read_fault      (bank_read_fault[5]),
    .incoming_valid  (window_bus_valid[7]),
    .incoming_data   (window_bus_data[7]),
    .incoming_length (window_bus_length[7]),
    .incoming_fault  (window_bus_fault[7]),
    .outgoing_valid  (window_bus_valid[5]),
    .outgoing_data   (window_bus_data[5]),
    .outgoing_length (window_bus_length[5]),
    .outgoing_fault  (window_bus_fault[5])
  );

  ftq_window_merge u_window_merge6 (
    .read_valid      (bank_read_valid[6]),
    .read_data       (bank_read_data[6]),
    .read_length     (bank_read_length[6]),
    .read_fault      (bank_read_fault[6]),
    .incoming_valid  (1'b0),
    .incoming_data   ('0),
    .incoming_length ('0),
    .incoming_fault  ('0),
    .outgoing_valid  (window_bus_valid[6]),
    .outgoing_data   (window_bus_data[6]),
    .outgoing_length (window_bus_length[6]),
    .outgoing_fault  (window_bus_fault[6])
  );

  ftq_window_merge u_window_merge7 (
    .read_valid      (bank_read_valid[7]),
    .read_data       (bank_read_data[7]),
    .read_length     (bank_read_length[7]),
    .read_fault      (bank_read_fault[7]),
    .incoming_valid  (1'b0),
    .incoming_data   ('0),
    .incoming_length ('0),
    .incoming_fault  ('0),
    .outgoing_valid  (window_bus_valid[7]),
    .outgoing_data   (window_bus_data[7]),
    .outgoing_length (window_bus_length[7]),
    .outgoing_fault  (window_bus_fault[7])
  );

  // The buses are merged by OR, so at most one even and one odd bank may
  // deliver read data in any cycle.
  logic [3:0] even_read_valid;
  logic [3:0] odd_read_valid;

  assign even_read_valid = {bank_read_valid[6], bank_read_valid[4], bank_read_valid[2], bank_read_valid[0]};
  assign odd_read_valid  = {bank_read_valid[7], bank_read_valid[5], bank_read_valid[3], bank_read_valid[1]};

  always_ff @(posedge clk)
    if (centre_rst_n)
      assert ((even_read_valid & (even_read_valid - 4'd1)) == 4'd0 && (odd_read_valid & (odd_read_valid - 4'd1)) == 4'd0);

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  // Each region that holds ring registers has a clock mux of its own, so
  // that in test mode its ring registers hang on the nearest leaf of the clk
  // trunk. One mux at the west edge would put a tree of about 800 um behind
  // it and clock the centre and bank 7's ring registers far after the
  // trunk's mean in capture mode.
  clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (west_ring_clock)
  );

  clock_mux u_centre_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (centre_ring_clock)
  );

  // The ring controls reach every ring stage through three registers on the
  // ring clock, placed like those of rst_n. ring_in goes to bank 0 alone.
  // The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge west_ring_clock) begin
    edge_ring_rst_n          <= ring_rst_n;
    edge_ring_shift          <= ring_shift;
    edge_ring_update         <= ring_update;
    edge_ring_in             <= ring_in;

    west_relay_ring_rst_n    <= edge_ring_rst_n;
    west_relay_ring_shift    <= edge_ring_shift;
    west_relay_ring_update   <= edge_ring_update;

    west_ring_rst_n          <= west_relay_ring_rst_n;
    west_ring_shift          <= west_relay_ring_shift;
    west_ring_update         <= west_relay_ring_update;
  end

  (* keep *)
  always_ff @(posedge centre_ring_clock) begin
    centre_relay_ring_rst_n  <= edge_ring_rst_n;
    centre_relay_ring_shift  <= edge_ring_shift;
    centre_relay_ring_update <= edge_ring_update;
    centre_relay_ring_in     <= edge_ring_in;

    centre_ring_rst_n        <= centre_relay_ring_rst_n;
    centre_ring_shift        <= centre_relay_ring_shift;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_ring
    clock_mux u_ring_clock_mux (
      .clk_func    (ring_clk),
      .clk_test    (clk),
      .select_test (test_mode),
      .clk_out     (bank_ring_clock[b])
    );

    (* keep *)
    always_ff @(posedge bank_ring_clock[b]) begin
      bank_ring_rst_n[b]  <= centre_relay_ring_rst_n;
      bank_ring_shift[b]  <= centre_relay_ring_shift;
      bank_ring_update[b] <= centre_relay_ring_update;
    end
  end

  always_ff @(posedge bank_ring_clock[0]) begin
    bank_ring_in <= centre_relay_ring_in;
  end

  // Stages 8 and 9 carry bank 7's stage back west, one beside the centre and
  // one at the west edge. They hold no field and have no shadow.
  always_ff @(posedge centre_ring_clock) begin
    if (!centre_ring_rst_n) begin
      ring_return_centre <= 1'b0;
    end else if (centre_ring_shift) begin
      ring_return_centre <= ring_chain[7];
    end
  end

  always_ff @(posedge west_ring_clock) begin
    if (!west_ring_rst_n) begin
      ring_return_west <= 1'b0;
    end else if (west_ring_shift) begin
      ring_return_west <= ring_return_centre;
    end
  end

  // Depth, stages 10 to 14, the last of which drives ring_out
  ring_segment #(
    .WIDTH       (5),
    .DEFAULT     (5'd16),
    .OWNS_TOGGLE (1)
  ) u_ring (
    .ring_clk      (west_ring_clock),
    .ring_rst_n    (west_ring_rst_n),
    .ring_shift    (west_ring_shift),
    .ring_update   (west_ring_update),
    .serial_in     (ring_return_west),
    .serial_out    (ring_out),
    .shadow        (ring_depth),
    .update_toggle (update_toggle)
  );

  // --------------------------------------------------------------------------
  // Ring word capture
  // --------------------------------------------------------------------------

  // The ring master holds the shadow word for four ring cycles after an
  // update, so the word is stable when the synchronized toggle moves. In
  // core reset the word is taken as well, so the core starts from the ring's
  // present configuration, which the prefetch engine applies in the first
  // cycle after reset.
  // The synchronizer and the edge detector are not reset by the core reset.
  // A word taken in reset while the shadow changes can be mixed, and the
  // toggle of that change then arrives a few cycles later and takes the
  // word again, during or after the reset.
  logic update_synced;
  logic update_seen;
  logic update_event;

  sync_cell u_update_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (update_toggle),
    .data_out (update_synced)
  );

  always_ff @(posedge clk) begin
    update_seen <= update_synced;
  end

  assign update_event = update_synced != update_seen;

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      staged_valid <= 1'b1;
    end else if (update_event) begin
      staged_valid <= 1'b1;
    end else if (staged_taken) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n || update_event) begin
      staged_depth  <= ring_depth;
      staged_enable <= bank_ring_enable;
    end
  end

  // --------------------------------------------------------------------------
  // TAP and MBIST
  // --------------------------------------------------------------------------

  tap_controller u_tap (
    .tap_tck                 (tap_tck),
    .tap_tms                 (tap_tms),
    .tap_tdi                 (tap_tdi),
    .tap_tdo                 (tap_tdo),
    .tap_tdo_en              (tap_tdo_en),
    .tap_idcode_version      (tap_idcode_version),
    .tap_idcode_manufacturer (tap_idcode_manufacturer),
    .mbist_request           (mbist_request),
    .mbist_acknowledge       (mbist_acknowledge),
    .status_done             (mbist_status_done),
    .status_pass             (mbist_status_pass)
  );

  assign drain_queue_empty = queue_empty && input_empty && lookups_idle;

  mbist_control u_mbist (
    .clk                 (clk),
    .rst_n               (centre_rst_n),
    .start_request       (mbist_request),
    .start_acknowledge   (mbist_acknowledge),
    .queue_empty         (drain_queue_empty),
    .request_queue_empty (request_queue_empty),
    .rows_quiet          (rows_quiet),
    .write_buffers_empty (write_buffers_empty),
    .pipeline_empty      (pipeline_empty),
    .hold                (mbist_hold),
    .active              (mbist_active_sent),
    .bank_start          (mbist_bank_start_sent),
    .bank_done           (mbist_bank_done),
    .bank_pass           (mbist_bank_pass),
    .finish              (mbist_finish),
    .status_done         (mbist_status_done),
    .status_pass         (mbist_status_pass)
  );

endmodule
