-- ============================================================================
-- ftq_pipeline.m: lookup, fill and fetch pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one clock cycle, and its parameters are the inputs of
-- that cycle. Registers are read as they stood at the start of the cycle (old)
-- and written for the next one.
--
-- A redirect sampled in cycle t passes the east-edge register and each unit's
-- own register, and flushes in t+2. The west-edge and input registers hold no
-- state here: the block offered in a cycle is the one in the input register,
-- transferred on bp_ two cycles before. Each block carries a path age, the
-- cycles since the first redirect sampled in or after its transfer, which
-- only the checks read.
--
-- Left out to keep the check under five minutes:
--   dec_ready low, the aligner window buffer and blocks of two packets
--   epoch values, because a row's state alone decides what a beat does here
--   (ftq_messages.m checks the 2-bit epoch)
--   error bits, read faults and the freeing of error rows at a flush
--   the reference bit and round-robin pointer (allocation takes any free or
--   resident row, chosen by an input, which covers the real allocator)
--   more than one pair, pair remapping, prefetch depth below the queue size
--   malformed blocks, tag values (only their order is kept), MBIST and the ring
--   the contents of the west-edge and input registers, and bp_ready (a block
--   is offered only when the queue has room for it)
--   a redirect sampled while another is in the registers, and traffic
--   stopping for the drain while one is

-- ============================================================================
-- Sizes
-- ============================================================================

const
  ENTRY_COUNT      : 2;
  WINDOW_COUNT     : 2;
  ROW_COUNT        : 2;
  LINE_COUNT       : 2;
  CREDIT_COUNT     : 2;
  REQUEST_DEPTH    : ROW_COUNT;
  BROADCAST_STAGES : 3;    -- allocations a lookup in flight cannot see
  LOOKUP_STAGES    : 3;    -- issue to check
  PACKET_STAGES    : 5;    -- SRAM output to the dec_ register
  REDIRECT_STAGES  : 2;    -- east-edge register, then each unit's own
  PORT_STAGES      : 2;    -- bp_ transfer to the input register
  DROP_CYCLES      : 2;    -- cycles after a redirect whose packets decode drops
  HISTORY_DEPTH    : 2;    -- at least PORT_STAGES and DROP_CYCLES
  LOWER            : 0;
  UPPER            : 1;

type
  row_id          : scalarset(ROW_COUNT);
  line_address    : scalarset(LINE_COUNT);
  entry_index     : 0..ENTRY_COUNT-1;
  entry_count     : 0..ENTRY_COUNT;
  window_index    : 0..WINDOW_COUNT-1;
  half_index      : 0..1;
  request_index   : 0..REQUEST_DEPTH-1;
  request_count   : 0..REQUEST_DEPTH;
  credit_count    : 0..CREDIT_COUNT;
  broadcast_stage : 1..BROADCAST_STAGES;
  packet_stage    : 1..PACKET_STAGES;
  redirect_stage  : 1..REDIRECT_STAGES;
  history_index   : 1..HISTORY_DEPTH;
  path_age        : 0..DROP_CYCLES+1;
  block_kind      : 1..3;
  small_count     : 0..8;

  window_state : enum { window_pending, window_looking, window_waiting, window_resident };
  row_state    : enum { row_free, row_in_flight, row_stale, row_resident };
  slot_state   : enum { slot_idle, slot_lower_next, slot_upper_next };

  window : record
    used  : boolean;
    line  : line_address;
    half  : half_index;
    state : window_state;
    row   : row_id;
  end;

  entry : record
    fetched : boolean;
    windows : array [window_index] of window;
    age     : path_age;
  end;

  lookup : record
    valid  : boolean;
    entry  : entry_index;
    active : array [window_index] of boolean;
    hit    : array [window_index] of boolean;
    row    : array [window_index] of row_id;
  end;

  broadcast : record
    alloc_valid : boolean;
    alloc_row   : row_id;
    alloc_line  : line_address;
    clear_valid : boolean;
    clear_row   : row_id;
    clear_all   : boolean;
  end;

  row_entry : record
    state  : row_state;
    filled : array [half_index] of boolean;
  end;

  match_entry : record
    valid : boolean;
    line  : line_address;
  end;

  request : record
    row  : row_id;
    line : line_address;
  end;

  cache_slot : record
    state : slot_state;
    line  : line_address;
  end;

  beat : record
    valid : boolean;
    row   : row_id;
    half  : half_index;
    line  : line_address;
  end;

  write_buffer : record
    valid    : boolean;
    row      : row_id;
    line     : line_address;
    deferred : boolean;
  end;

  bank_read : record
    used : boolean;
    row  : row_id;
    line : line_address;
  end;

  read_command : record
    valid  : boolean;
    offset : entry_index;
    bank   : array [half_index] of bank_read;
    age    : path_age;
  end;

  packet : record
    valid  : boolean;
    offset : entry_index;
    age    : path_age;
  end;

  design : record
    queue           : array [entry_index] of entry;
    queue_used      : entry_count;
    look_presented  : lookup;
    look_bank       : lookup;
    look_result     : lookup;
    broadcasts      : array [broadcast_stage] of broadcast;
    rows            : array [row_id] of row_entry;
    match           : array [row_id] of match_entry;
    requests        : array [request_index] of request;
    requests_used   : request_count;
    cache           : array [row_id] of cache_slot;
    cache_credits   : credit_count;
    fill            : beat;
    buffers         : array [half_index] of write_buffer;
    sram            : array [row_id] of array [half_index] of line_address;
    read            : read_command;
    packets         : array [packet_stage] of packet;
    redirects       : array [redirect_stage] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  ftq     : design;
  samples : array [history_index] of boolean;    -- redirect sampled k cycles ago
  quiet   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function allocatable(state : row_state) : boolean;
begin
  return state = row_free | state = row_resident;
end;

function outstanding(r : row_id) : small_count;
var count : small_count;
begin
  count := 0;
  for k : request_index do
    if k < ftq.requests_used then
      if ftq.requests[k].row = r then
        count := count + 1;
      end;
    end;
  end;
  if ftq.cache[r].state != slot_idle then
    count := count + 1;
  end;
  if ftq.fill.valid then
    if ftq.fill.row = r & ftq.fill.half = UPPER then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A half holds a line once its beat is in the write buffer or the SRAM.
function holds(var d : design; r : row_id; h : half_index; line : line_address) : boolean;
begin
  if d.buffers[h].valid then
    if d.buffers[h].row = r then
      return d.buffers[h].line = line;
    end;
  end;
  return !isundefined(d.sram[r][h]) & d.sram[r][h] = line;
end;

function registers_empty() : boolean;
begin
  return forall k : redirect_stage do !ftq.redirects[k] end;
end;

function idle() : boolean;
begin
  return ftq.queue_used = 0 & ftq.requests_used = 0 &
         forall r : row_id do
           ftq.rows[r].state != row_in_flight & ftq.rows[r].state != row_stale
         end &
         registers_empty();
end;

-- path age of the block in the input register
function offered_age() : path_age;
var age : path_age;
begin
  age := 0;
  for k : history_index do
    if k <= PORT_STAGES & samples[k] then
      age := k;
    end;
  end;
  return age;
end;

function decode_drops() : boolean;
begin
  return exists k : history_index do k <= DROP_CYCLES & samples[k] end;
end;

procedure advance_age(var age : path_age; sampled : boolean);
begin
  if age > 0 then
    if age <= DROP_CYCLES then
      age := age + 1;
    end;
  elsif sampled then
    age := 1;
  end;
end;

function cache_may_send(r : row_id) : boolean;
begin
  return ftq.cache_credits > 0 &
         ftq.cache[r].state != slot_idle &
         (ftq.cache[r].state = slot_upper_next |
          forall s : row_id do ftq.cache[s].state != slot_upper_next end);
end;

function choice_allowed(r : row_id) : boolean;
begin
  return allocatable(ftq.rows[r].state) |
         forall s : row_id do !allocatable(ftq.rows[s].state) end;
end;

-- Apply one broadcast that the bank match could not yet see.
procedure bypass(b : broadcast; line : line_address; var hit : boolean; var row : row_id);
begin
  if b.clear_all then
    hit := false;
    undefine row;
  end;
  if b.alloc_valid then
    if hit then
      if row = b.alloc_row | (b.clear_valid & row = b.clear_row) then
        hit := false;
        undefine row;
      end;
    end;
    if b.alloc_line = line then
      hit := true;
      row := b.alloc_row;
    end;
  end;
end;

procedure no_lookup(var l : lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure no_broadcast(var b : broadcast);
begin
  undefine b;
  b.alloc_valid := false;
  b.clear_valid := false;
  b.clear_all := false;
end;

procedure free_row(var d : design; r : row_id);
begin
  d.rows[r].state := row_free;
  undefine d.rows[r].filled;
  undefine d.sram[r];
end;

procedure copy_line(var target : line_address; var source : line_address);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure set_window(var w : window; line : line_address; half : half_index);
begin
  w.used := true;
  w.line := line;
  w.half := half;
  w.state := window_pending;
  undefine w.row;
end;

-- Old data of a row is kept only while a resident window or a read needs it.
function referenced(r : row_id; h : half_index) : boolean;
begin
  if ftq.read.valid then
    if ftq.read.bank[h].used & ftq.read.bank[h].row = r then
      return true;
    end;
  end;
  return exists i : entry_index do
           exists w : window_index do
             i < ftq.queue_used & !ftq.queue[i].fetched &
             ftq.queue[i].windows[w].used &
             ftq.queue[i].windows[w].state = window_resident &
             ftq.queue[i].windows[w].row = r & ftq.queue[i].windows[w].half = h
           end
         end;
end;

procedure forget_unused_data();
var until_flush : 0..LOOKUP_STAGES;
begin
  -- What a pending flush discards before anything reads it is dropped now:
  -- lookups due for their check in or after the flush cycle, and in the
  -- flush cycle itself the whole queue. A change to what the flush discards
  -- must be made here as well.
  until_flush := LOOKUP_STAGES;
  for k : redirect_stage do
    if ftq.redirects[k] & REDIRECT_STAGES - k < until_flush then
      until_flush := REDIRECT_STAGES - k;
    end;
  end;
  if until_flush < LOOKUP_STAGES then
    no_lookup(ftq.look_presented);
  end;
  if until_flush <= 1 then
    no_lookup(ftq.look_bank);
  end;
  if until_flush = 0 then
    assert forall i : entry_index do i >= ftq.queue_used | ftq.queue[i].age > 0 end
      "flush discards a block of the new path";
    no_lookup(ftq.look_result);
    undefine ftq.queue;
    ftq.queue_used := 0;
  end;

  for r : row_id do
    switch ftq.rows[r].state
    case row_free:
      undefine ftq.sram[r];

    -- beats of a stale row are dropped, so its line no longer matters
    case row_stale:
      undefine ftq.sram[r];
      undefine ftq.cache[r].line;
      for k : request_index do
        if k < ftq.requests_used then
          if ftq.requests[k].row = r then
            undefine ftq.requests[k].line;
          end;
        end;
      end;
      if ftq.fill.valid then
        if ftq.fill.row = r then
          undefine ftq.fill.line;
        end;
      end;
      for h : half_index do
        if ftq.buffers[h].valid then
          if ftq.buffers[h].row = r then
            undefine ftq.buffers[h].line;
          end;
        end;
      end;

    case row_in_flight:
      for h : half_index do
        if !referenced(r, h) &
           !(ftq.rows[r].filled[h] & !(ftq.buffers[h].valid & ftq.buffers[h].row = r)) then
          undefine ftq.sram[r][h];
        end;
      end;

    case row_resident:
      for h : half_index do
        if ftq.buffers[h].valid then
          if ftq.buffers[h].row = r & !referenced(r, h) then
            undefine ftq.sram[r][h];
          end;
        end;
      end;
    end;
  end;

  -- the bypass history is read only by a lookup result due next cycle
  if !ftq.look_result.valid then
    no_broadcast(ftq.broadcasts[3]);
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(offered : boolean; block : entry; ready : boolean;
                send : boolean; send_row : row_id;
                redirect : boolean; invalidate : boolean; preferred : row_id);
var
  old        : design;
  flush      : boolean;
  accepted   : boolean;
  kept       : boolean;
  fill_write : beat;
  alloc      : broadcast;
  hit        : boolean;
  row        : row_id;
  target     : row_id;
  fetch      : entry_count;
  readable   : boolean;
  issue      : lookup;
  issue_input: boolean;
  leaving    : boolean;
  count      : small_count;
begin
  old := ftq;
  flush := old.redirects[REDIRECT_STAGES];

  -- --------------------------------------------------------------------------
  -- Request port
  -- --------------------------------------------------------------------------

  accepted := old.requests_used > 0 & ready;
  if accepted then
    alias head : old.requests[0] do
      assert old.cache[head.row].state = slot_idle "two outstanding requests share an id";
      ftq.cache[head.row].state := slot_lower_next;
      copy_line(ftq.cache[head.row].line, head.line);
    end;
    ftq.requests[0] := old.requests[1];
    undefine ftq.requests[1];
    ftq.requests_used := old.requests_used - 1;
  end;

  -- --------------------------------------------------------------------------
  -- Fill port and credits
  -- --------------------------------------------------------------------------

  undefine ftq.fill;
  ftq.fill.valid := false;
  if send then
    alias slot : old.cache[send_row] do
      ftq.fill.valid := true;
      ftq.fill.row := send_row;
      copy_line(ftq.fill.line, slot.line);
      if slot.state = slot_lower_next then
        ftq.fill.half := LOWER;
        ftq.cache[send_row].state := slot_upper_next;
      else
        ftq.fill.half := UPPER;
        ftq.cache[send_row].state := slot_idle;
        undefine ftq.cache[send_row].line;
      end;
    end;
    ftq.cache_credits := ftq.cache_credits - 1;
  end;
  if old.fill.valid then
    ftq.cache_credits := ftq.cache_credits + 1;
  end;

  -- --------------------------------------------------------------------------
  -- Return match
  -- --------------------------------------------------------------------------

  undefine fill_write;
  fill_write.valid := false;
  if old.fill.valid then
    alias b : old.fill do
      switch old.rows[b.row].state
      case row_in_flight:
        ftq.rows[b.row].filled[b.half] := true;
        for i : entry_index do
          for w : window_index do
            if i < old.queue_used then
              if !old.queue[i].fetched then
                alias win : ftq.queue[i].windows[w] do
                  if win.used & (win.state = window_waiting | win.state = window_resident) then
                    if win.row = b.row & win.half = b.half then
                      if win.state = window_waiting then
                        assert b.line = win.line "window made resident from a row holding another line";
                        win.state := window_resident;
                      else

                        -- slot taken by another line
                        win.state := window_pending;
                        undefine win.row;
                      end;
                    end;
                  end;
                end;
              end;
            end;
          end;
        end;
        if b.half = UPPER then
          ftq.rows[b.row].state := row_resident;
          undefine ftq.rows[b.row].filled;
        end;
        fill_write.valid := true;
        fill_write.row := b.row;
        fill_write.half := b.half;
        fill_write.line := b.line;

      case row_stale:
        if b.half = UPPER then
          free_row(ftq, b.row);
        end;

      case row_free:
        error "beat for a free row";

      case row_resident:
        error "beat for a resident row";
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Lookup check
  -- --------------------------------------------------------------------------

  no_broadcast(alloc);
  if old.look_result.valid & !flush then
    alias result : old.look_result do
      for w : window_index do
        if result.active[w] then
          alias win : ftq.queue[result.entry].windows[w] do
            assert win.state = window_looking "lookup result for a window not looking";
            hit := result.hit[w];
            if hit then
              row := result.row[w];
            else
              undefine row;
            end;

            -- A lookup decided in d is matched in d+2 and checked in d+3. An
            -- allocation decided in a reaches the row flops at the end of a+2,
            -- so the match missed those of d, d+1 and d+2, and this cycle's own.
            for k := BROADCAST_STAGES to 1 by -1 do
              bypass(old.broadcasts[k], win.line, hit, row);
            end;
            bypass(alloc, win.line, hit, row);

            if hit & ftq.rows[row].state = row_resident |
               hit & ftq.rows[row].state = row_in_flight & ftq.rows[row].filled[win.half] then
              assert (fill_write.valid & fill_write.row = row & fill_write.half = win.half &
                      fill_write.line = win.line) |
                     (!(fill_write.valid & fill_write.row = row & fill_write.half = win.half) &
                      holds(old, row, win.half, win.line))
                "window made resident from a row holding another line";
              win.state := window_resident;
              win.row := row;

            elsif hit & ftq.rows[row].state = row_in_flight then
              win.state := window_waiting;
              win.row := row;

            elsif !alloc.alloc_valid & ftq.requests_used < REQUEST_DEPTH &
                  exists r : row_id do allocatable(old.rows[r].state) end then

              -- miss, or hit on a stale or free row
              if allocatable(old.rows[preferred].state) then
                target := preferred;
              else
                for r : row_id do
                  if allocatable(old.rows[r].state) then
                    target := r;
                  end;
                end;
              end;
              ftq.rows[target].state := row_in_flight;
              ftq.rows[target].filled[LOWER] := false;
              ftq.rows[target].filled[UPPER] := false;
              ftq.requests[ftq.requests_used].row := target;
              ftq.requests[ftq.requests_used].line := win.line;
              ftq.requests_used := ftq.requests_used + 1;

              -- When the new row is the old row itself no clear is sent.
              alloc.alloc_valid := true;
              alloc.alloc_row := target;
              alloc.alloc_line := win.line;
              if hit then
                if row != target then
                  alloc.clear_valid := true;
                  alloc.clear_row := row;
                end;
              end;
              win.state := window_waiting;
              win.row := target;

            else
              win.state := window_pending;
              undefine win.row;
            end;
          end;
        end;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Fetch
  -- --------------------------------------------------------------------------

  fetch := ENTRY_COUNT;
  for i : entry_index do
    if i < old.queue_used & fetch = ENTRY_COUNT then
      if !old.queue[i].fetched then
        fetch := i;
      end;
    end;
  end;

  undefine ftq.read;
  ftq.read.valid := false;
  if !flush & fetch < ENTRY_COUNT then
    readable := true;
    for w : window_index do
      alias win : ftq.queue[fetch].windows[w] do
        if win.used then
          if win.state != window_resident then
            readable := false;
          else

            -- A half made resident by the beat in the fill register is read a
            -- cycle later. Read now, the command would meet that beat in the
            -- write buffer and the read-first rule would return the old data.
            if fill_write.valid & fill_write.row = win.row & fill_write.half = win.half then
              readable := false;
            end;

            -- a write held back by this cycle's read owns the next cycle
            if old.buffers[win.half].valid & !old.buffers[win.half].deferred &
               old.read.valid & old.read.bank[win.half].used then
              readable := false;
            end;
          end;
        end;
      end;
    end;

    if readable then
      ftq.read.valid := true;
      ftq.read.offset := fetch;
      ftq.read.age := old.queue[fetch].age;
      for h : half_index do
        ftq.read.bank[h].used := false;
      end;
      for w : window_index do
        alias win : ftq.queue[fetch].windows[w] do
          if win.used then
            ftq.read.bank[win.half].used := true;
            ftq.read.bank[win.half].row := win.row;
            ftq.read.bank[win.half].line := win.line;
          end;
        end;
      end;
      ftq.queue[fetch].fetched := true;
      undefine ftq.queue[fetch].windows;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Lookup issue
  -- --------------------------------------------------------------------------

  no_lookup(issue);
  issue_input := false;
  if !flush then
    for i : entry_index do
      if i < old.queue_used & !issue.valid then
        if !old.queue[i].fetched &
           exists w : window_index do
             old.queue[i].windows[w].used & old.queue[i].windows[w].state = window_pending
           end then
          issue.valid := true;
          issue.entry := i;
          for w : window_index do
            issue.active[w] := old.queue[i].windows[w].used &
                               old.queue[i].windows[w].state = window_pending;
            if issue.active[w] then
              ftq.queue[i].windows[w].state := window_looking;
            end;
          end;
        end;
      end;
    end;
    if !issue.valid & offered then
      issue_input := true;
      issue.valid := true;
      for w : window_index do
        issue.active[w] := block.windows[w].used;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Decode
  -- --------------------------------------------------------------------------

  -- Decode takes the dec_ register in every cycle, and drops what it takes
  -- in the cycles after a redirect without looking at it.
  if old.packets[PACKET_STAGES].valid then
    assert old.packets[PACKET_STAGES].age <= DROP_CYCLES
      "packet of a discarded block accepted after the flush";
    assert old.packets[PACKET_STAGES].age > 0 | !decode_drops()
      "packet of a kept block accepted while decode drops";
  end;

  leaving := old.packets[PACKET_STAGES].valid & !flush;
  if leaving then
    assert old.packets[PACKET_STAGES].offset = 0 & old.queue_used > 0 &
           old.queue[0].fetched
      "packets leave out of order";
  end;

  for k : packet_stage do
    if k > 1 then
      ftq.packets[k] := old.packets[k-1];
    end;
  end;
  undefine ftq.packets[1];
  ftq.packets[1].valid := false;
  if old.read.valid then
    ftq.packets[1].valid := true;
    ftq.packets[1].offset := old.read.offset;
    ftq.packets[1].age := old.read.age;
  end;

  -- --------------------------------------------------------------------------
  -- SRAM and write buffers
  -- --------------------------------------------------------------------------

  -- A beat reaches the write buffer one cycle after the fill register. It is
  -- written in the next cycle unless a read is presented there, and then in
  -- the cycle after with priority.

  for h : half_index do
    if old.read.valid & old.read.bank[h].used then
      alias rd : old.read.bank[h] do
        if !flush then
          assert !isundefined(old.sram[rd.row][h]) & old.sram[rd.row][h] = rd.line
            "packet built from a row holding another line";
        end;
      end;
      if old.buffers[h].valid then
        assert !old.buffers[h].deferred "read reached a bank whose write was held back";
        ftq.buffers[h].deferred := true;
      end;
    elsif old.buffers[h].valid then
      copy_line(ftq.sram[old.buffers[h].row][h], old.buffers[h].line);
      undefine ftq.buffers[h];
      ftq.buffers[h].valid := false;
    end;

    if fill_write.valid & fill_write.half = h then
      assert !ftq.buffers[h].valid "beat reached a full write buffer";
      ftq.buffers[h].valid := true;
      ftq.buffers[h].row := fill_write.row;
      ftq.buffers[h].line := fill_write.line;
      ftq.buffers[h].deferred := false;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Bank match and broadcast registers
  -- --------------------------------------------------------------------------

  ftq.look_result := old.look_bank;
  if old.look_bank.valid then
    for w : window_index do
      ftq.look_result.hit[w] := false;
      undefine ftq.look_result.row[w];
      if old.look_bank.active[w] then
        count := 0;
        for r : row_id do
          if old.match[r].valid &
             old.match[r].line = old.queue[old.look_bank.entry].windows[w].line then
            ftq.look_result.hit[w] := true;
            ftq.look_result.row[w] := r;
            count := count + 1;
          end;
        end;
        assert count <= 1 "line matches more than one row";
      end;
    end;
  end;
  ftq.look_bank := old.look_presented;
  ftq.look_presented := issue;

  alias b : old.broadcasts[2] do
    if b.clear_all then
      for r : row_id do
        ftq.match[r].valid := false;
        undefine ftq.match[r].line;
      end;
    end;
    if b.clear_valid then
      ftq.match[b.clear_row].valid := false;
      undefine ftq.match[b.clear_row].line;
    end;
    if b.alloc_valid then
      ftq.match[b.alloc_row].valid := true;
      ftq.match[b.alloc_row].line := b.alloc_line;
    end;
  end;
  ftq.broadcasts[3] := old.broadcasts[2];
  ftq.broadcasts[2] := old.broadcasts[1];
  ftq.broadcasts[1] := alloc;

  -- --------------------------------------------------------------------------
  -- Flush and invalidate
  -- --------------------------------------------------------------------------

  if flush then
    assert (forall i : entry_index do i >= old.queue_used | old.queue[i].age > 0 end) &
           (!old.read.valid | old.read.age > 0) &
           (forall k : packet_stage do !old.packets[k].valid | old.packets[k].age > 0 end) &
           (!offered | offered_age() > 0)
      "flush discards a block of the new path";

    undefine ftq.queue;
    ftq.queue_used := 0;
    no_lookup(ftq.look_presented);
    no_lookup(ftq.look_bank);
    no_lookup(ftq.look_result);
    undefine ftq.read;
    ftq.read.valid := false;
    for k : packet_stage do
      undefine ftq.packets[k];
      ftq.packets[k].valid := false;
    end;

    -- a request already on ic_req_ stays there, later ones are dropped
    kept := old.requests_used > 0 & !accepted;
    for k : request_index do
      if k < ftq.requests_used & !(k = 0 & kept) then
        free_row(ftq, ftq.requests[k].row);
        undefine ftq.requests[k];
      end;
    end;
    if kept then
      ftq.requests_used := 1;
    else
      ftq.requests_used := 0;
    end;

    for r : row_id do
      if ftq.rows[r].state = row_in_flight then
        ftq.rows[r].state := row_stale;
        undefine ftq.rows[r].filled;
        undefine ftq.sram[r];
      elsif ftq.rows[r].state = row_resident & invalidate then
        free_row(ftq, r);
      end;
    end;
    if invalidate then
      ftq.broadcasts[1].clear_all := true;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Dequeue, enqueue and block input
  -- --------------------------------------------------------------------------

  if leaving then
    for i : entry_index do
      if i + 1 < ftq.queue_used then
        ftq.queue[i] := ftq.queue[i + 1];
      end;
    end;
    undefine ftq.queue[ftq.queue_used - 1];
    ftq.queue_used := ftq.queue_used - 1;
    if ftq.look_presented.valid & !issue_input then
      ftq.look_presented.entry := ftq.look_presented.entry - 1;
    end;
    if ftq.look_bank.valid then
      ftq.look_bank.entry := ftq.look_bank.entry - 1;
    end;
    if ftq.look_result.valid then
      ftq.look_result.entry := ftq.look_result.entry - 1;
    end;
    if ftq.read.valid then
      ftq.read.offset := ftq.read.offset - 1;
    end;
    for k : packet_stage do
      if ftq.packets[k].valid then
        ftq.packets[k].offset := ftq.packets[k].offset - 1;
      end;
    end;
  end;

  if offered & !flush then
    assert ftq.queue_used < ENTRY_COUNT "queue overrun";
    ftq.queue[ftq.queue_used] := block;
    ftq.queue[ftq.queue_used].age := offered_age();
    if issue_input then
      ftq.look_presented.entry := ftq.queue_used;
      for w : window_index do
        if issue.active[w] then
          ftq.queue[ftq.queue_used].windows[w].state := window_looking;
        end;
      end;
    end;
    ftq.queue_used := ftq.queue_used + 1;
  end;

  -- --------------------------------------------------------------------------
  -- Redirect registers and path ages
  -- --------------------------------------------------------------------------

  for k : redirect_stage do
    if k > 1 then
      ftq.redirects[k] := old.redirects[k-1];
    end;
  end;
  ftq.redirects[1] := redirect;

  for i : entry_index do
    if i < ftq.queue_used then
      advance_age(ftq.queue[i].age, redirect);
    end;
  end;
  if ftq.read.valid then
    advance_age(ftq.read.age, redirect);
  end;
  for k : packet_stage do
    if ftq.packets[k].valid then
      advance_age(ftq.packets[k].age, redirect);
    end;
  end;
  for k := HISTORY_DEPTH to 2 by -1 do
    samples[k] := samples[k-1];
  end;
  samples[1] := redirect;

  forget_unused_data();
end;

-- ============================================================================
-- Cycles
-- ============================================================================

-- While traffic is stopped the cache accepts every request and sends a beat
-- whenever it holds one. A redirect is sampled only while none is in the
-- registers, and its invalidate bit is chosen in the cycle the flush acts,
-- since nothing reads it before.
function inputs_allowed(ready : boolean; redirect : boolean; invalidate : boolean;
                        preferred : row_id) : boolean;
begin
  return (!invalidate | ftq.redirects[REDIRECT_STAGES]) &
         (!ready | ftq.requests_used > 0) &
         (!quiet | ready = (ftq.requests_used > 0)) &
         (!redirect | !quiet & registers_empty()) &
         choice_allowed(preferred);
end;

function beat_withheld() : boolean;
begin
  return !quiet | forall r : row_id do !cache_may_send(r) end;
end;

function block_allowed() : boolean;
begin
  return !quiet & ftq.queue_used < ENTRY_COUNT;
end;

procedure one_window(var block : entry; line : line_address; half : half_index);
begin
  undefine block;
  block.fetched := false;
  set_window(block.windows[0], line, half);
  block.windows[1].used := false;
end;

procedure one_line(var block : entry; line : line_address);
begin
  undefine block;
  block.fetched := false;
  set_window(block.windows[0], line, LOWER);
  set_window(block.windows[1], line, UPPER);
end;

procedure crossing(var block : entry; first : line_address; second : line_address);
begin
  undefine block;
  block.fetched := false;
  set_window(block.windows[0], first, UPPER);
  set_window(block.windows[1], second, LOWER);
end;

ruleset ready : boolean; redirect : boolean; invalidate : boolean; preferred : row_id do

  rule "cycle"
    inputs_allowed(ready, redirect, invalidate, preferred) & beat_withheld()
  ==>
  var block : entry;
      nobody : row_id;
  begin
    undefine block;
    undefine nobody;
    clock(false, block, ready, false, nobody, redirect, invalidate, preferred);
  end;

  ruleset sender : row_id do
    rule "cycle with beat"
      inputs_allowed(ready, redirect, invalidate, preferred) & cache_may_send(sender)
    ==>
    var block : entry;
    begin
      undefine block;
      clock(false, block, ready, true, sender, redirect, invalidate, preferred);
    end;
  end;

  ruleset line : line_address; half : half_index do
    rule "cycle with block in one window"
      block_allowed() & inputs_allowed(ready, redirect, invalidate, preferred)
    ==>
    var block : entry;
        nobody : row_id;
    begin
      one_window(block, line, half);
      undefine nobody;
      clock(true, block, ready, false, nobody, redirect, invalidate, preferred);
    end;

    ruleset sender : row_id do
      rule "cycle with block in one window and beat"
        block_allowed() & inputs_allowed(ready, redirect, invalidate, preferred) &
        cache_may_send(sender)
      ==>
      var block : entry;
      begin
        one_window(block, line, half);
        clock(true, block, ready, true, sender, redirect, invalidate, preferred);
      end;
    end;
  end;

  ruleset line : line_address do
    rule "cycle with block in both halves of a line"
      block_allowed() & inputs_allowed(ready, redirect, invalidate, preferred)
    ==>
    var block : entry;
        nobody : row_id;
    begin
      one_line(block, line);
      undefine nobody;
      clock(true, block, ready, false, nobody, redirect, invalidate, preferred);
    end;

    ruleset sender : row_id do
      rule "cycle with block in both halves of a line and beat"
        block_allowed() & inputs_allowed(ready, redirect, invalidate, preferred) &
        cache_may_send(sender)
      ==>
      var block : entry;
      begin
        one_line(block, line);
        clock(true, block, ready, true, sender, redirect, invalidate, preferred);
      end;
    end;
  end;

  ruleset first : line_address; second : line_address do
    rule "cycle with crossing block"
      first != second & block_allowed() & inputs_allowed(ready, redirect, invalidate, preferred)
    ==>
    var block : entry;
        nobody : row_id;
    begin
      crossing(block, first, second);
      undefine nobody;
      clock(true, block, ready, false, nobody, redirect, invalidate, preferred);
    end;

    ruleset sender : row_id do
      rule "cycle with crossing block and beat"
        first != second & block_allowed() & inputs_allowed(ready, redirect, invalidate, preferred) &
        cache_may_send(sender)
      ==>
      var block : entry;
      begin
        crossing(block, first, second);
        clock(true, block, ready, true, sender, redirect, invalidate, preferred);
      end;
    end;
  end;
end;

-- ============================================================================
-- Drain for the liveness check
-- ============================================================================

-- Once quiet is set no block or redirect arrives, so the liveness property
-- below can only be met by fills and packets.
rule "traffic stops"
  !quiet & registers_empty()
==>
begin
  quiet := true;
end;

rule "traffic resumes"
  quiet & idle()
==>
begin
  quiet := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine ftq;
  ftq.queue_used := 0;
  no_lookup(ftq.look_presented);
  no_lookup(ftq.look_bank);
  no_lookup(ftq.look_result);
  for k : broadcast_stage do
    no_broadcast(ftq.broadcasts[k]);
  end;
  for r : row_id do
    ftq.rows[r].state := row_free;
    ftq.match[r].valid := false;
    ftq.cache[r].state := slot_idle;
  end;
  ftq.requests_used := 0;
  ftq.cache_credits := CREDIT_COUNT;
  ftq.fill.valid := false;
  for h : half_index do
    ftq.buffers[h].valid := false;
  end;
  ftq.read.valid := false;
  for k : packet_stage do
    ftq.packets[k].valid := false;
  end;
  for k : redirect_stage do
    ftq.redirects[k] := false;
  end;
  for k : history_index do
    samples[k] := false;
  end;
  quiet := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no two outstanding requests share an id"
  forall r : row_id do
    outstanding(r) <= 1
  end;

invariant "a row in flight or stale has its request outstanding"
  forall r : row_id do
    (ftq.rows[r].state = row_in_flight | ftq.rows[r].state = row_stale) = (outstanding(r) = 1)
  end;

invariant "a line is valid in at most one row"
  forall r : row_id do
    forall s : row_id do
      r = s | !ftq.match[r].valid | !ftq.match[s].valid | ftq.match[r].line != ftq.match[s].line
    end
  end;

invariant "resident windows read their own line"
  forall i : entry_index do
    forall w : window_index do
      i >= ftq.queue_used | ftq.queue[i].fetched | !ftq.queue[i].windows[w].used |
      ftq.queue[i].windows[w].state != window_resident |
      holds(ftq, ftq.queue[i].windows[w].row, ftq.queue[i].windows[w].half,
            ftq.queue[i].windows[w].line)
    end
  end;

invariant "no window waits on a half already written in its epoch"
  forall i : entry_index do
    forall w : window_index do
      i >= ftq.queue_used | ftq.queue[i].fetched | !ftq.queue[i].windows[w].used |
      ftq.queue[i].windows[w].state != window_waiting |
      (ftq.rows[ftq.queue[i].windows[w].row].state = row_in_flight &
       !ftq.rows[ftq.queue[i].windows[w].row].filled[ftq.queue[i].windows[w].half])
    end
  end;

invariant "credits are conserved"
  ftq.cache_credits + (ftq.fill.valid ? 1 : 0) = CREDIT_COUNT;

liveness "every entry leaves and every row settles once traffic stops"
  quiet & idle();
