-- ============================================================================
-- ftq_messages.m: line protocol at message level
-- ============================================================================

-- One pair with two rows, two queue entries and three line addresses. Every
-- step is atomic: a lookup reads the match flops and the row table in the same
-- step, and a beat updates rows, entries and the SRAM at once. The cycle timing
-- of lookups, beats and reads is the subject of ftq_pipeline.m.
--
-- Left out on purpose:
--   error bits (fill error, read fault) and the freeing of error rows at a flush
--   the reference bit and round-robin pointer; allocation may take any free or
--   resident row, which covers every choice the real allocator can make
--   more than one pair, pair remapping, and prefetch depth below the queue size
--   malformed blocks, tags, packets per block, and MBIST (its end is an
--   invalidate with no row in flight, which the invalidate rule covers)

-- ============================================================================
-- Sizes
-- ============================================================================

const
  ENTRY_COUNT   : 2;
  WINDOW_COUNT  : 2;
  ROW_COUNT     : 2;
  LINE_COUNT    : 3;
  CREDIT_COUNT  : 2;
  EPOCH_COUNT   : 4;
  REQUEST_DEPTH : ROW_COUNT;
  LOWER         : 0;
  UPPER         : 1;

type
  row_id        : scalarset(ROW_COUNT);
  line_address  : scalarset(LINE_COUNT);
  entry_index   : 0..ENTRY_COUNT-1;
  entry_count   : 0..ENTRY_COUNT;
  window_index  : 0..WINDOW_COUNT-1;
  half_index    : 0..1;
  epoch_age     : 0..EPOCH_COUNT-1;
  request_index : 0..REQUEST_DEPTH-1;
  request_count : 0..REQUEST_DEPTH;
  channel_index : 0..CREDIT_COUNT-1;
  credit_count  : 0..CREDIT_COUNT;
  small_count   : 0..8;

  window_state : enum { window_pending, window_waiting, window_resident };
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
    windows : array [window_index] of window;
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
    row   : row_id;
    line  : line_address;
    age   : epoch_age;
  end;

  cache_slot : record
    state : slot_state;
    line  : line_address;
    age   : epoch_age;
  end;

  beat : record
    row   : row_id;
    half  : half_index;
    age   : epoch_age;
    line  : line_address;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  queue             : array [entry_index] of entry;
  queue_used        : entry_count;
  rows              : array [row_id] of row_entry;
  match             : array [row_id] of match_entry;
  sram              : array [row_id] of array [half_index] of line_address;
  requests          : array [request_index] of request;
  requests_used     : request_count;
  cache             : array [row_id] of cache_slot;
  channel           : array [channel_index] of beat;
  channel_used      : credit_count;
  cache_credits     : credit_count;
  credits_returning : credit_count;
  quiet             : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function outstanding(r : row_id) : small_count;
var count : small_count;
begin
  count := 0;
  for k : request_index do
    if k < requests_used then
      if requests[k].row = r then
        count := count + 1;
      end;
    end;
  end;
  if cache[r].state != slot_idle then
    count := count + 1;
  end;

  -- an upper beat still in the channel belongs to a request the cache closed
  for k : channel_index do
    if k < channel_used then
      if channel[k].row = r & channel[k].half = UPPER then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function live_hit(line : line_address) : boolean;
begin
  return exists r : row_id do
    match[r].valid & match[r].line = line &
    (rows[r].state = row_in_flight | rows[r].state = row_resident)
  end;
end;

function idle() : boolean;
begin
  return queue_used = 0 & requests_used = 0 & channel_used = 0 &
         forall r : row_id do
           rows[r].state != row_in_flight & rows[r].state != row_stale
         end;
end;

procedure copy_line(var target : line_address; var source : line_address);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure make_resident(var w : window; r : row_id);
begin
  assert !isundefined(sram[r][w.half]) & sram[r][w.half] = w.line
    "window made resident from a row holding another line";
  w.state := window_resident;
  w.row := r;
end;

procedure free_row(r : row_id);
begin
  rows[r].state := row_free;
  undefine rows[r].filled;
  undefine sram[r];
end;

procedure clear_windows();
begin
  undefine queue;
  queue_used := 0;
end;

-- Epochs are held as the number of flushes since the request was made,
-- modulo four. A request four flushes old then looks current, exactly as with
-- the 2-bit epoch, and the state space loses the rotation of the epoch value.
procedure age_requests();
begin
  for k : request_index do
    if k < requests_used then
      requests[k].age := (requests[k].age + 1) % EPOCH_COUNT;
    end;
  end;
  for r : row_id do
    if cache[r].state != slot_idle then
      cache[r].age := (cache[r].age + 1) % EPOCH_COUNT;
    end;
  end;
  for k : channel_index do
    if k < channel_used then
      channel[k].age := (channel[k].age + 1) % EPOCH_COUNT;
    end;
  end;
end;

procedure flush();
var kept : request_count;
begin
  clear_windows();

  -- presented request stays on the port, later ones are dropped
  kept := requests_used;
  if requests_used > 1 then
    for k : request_index do
      if k > 0 & k < requests_used then
        free_row(requests[k].row);
        undefine requests[k];
      end;
    end;
    kept := 1;
  end;
  requests_used := kept;

  for r : row_id do
    if rows[r].state = row_in_flight then
      rows[r].state := row_stale;
      undefine rows[r].filled;
      undefine sram[r];
    end;
  end;

  -- beats of a stale row are dropped, so its line no longer matters
  for k : request_index do
    if k < requests_used then
      undefine requests[k].line;
    end;
  end;
  for r : row_id do
    undefine cache[r].line;
  end;
  for k : channel_index do
    if k < channel_used then
      if rows[channel[k].row].state = row_stale then
        undefine channel[k].line;
      end;
    end;
  end;

  age_requests();
end;

procedure enqueue(e : entry);
begin
  queue[queue_used] := e;
  queue_used := queue_used + 1;
end;

procedure set_window(var w : window; line : line_address; half : half_index);
begin
  w.used := true;
  w.line := line;
  w.half := half;
  w.state := window_pending;
  undefine w.row;
end;

-- ============================================================================
-- Fetch blocks
-- ============================================================================

ruleset line : line_address; half : half_index do
  rule "block in one window"
    !quiet & queue_used < ENTRY_COUNT
  ==>
  var e : entry;
  begin
    undefine e;
    set_window(e.windows[0], line, half);
    e.windows[1].used := false;
    enqueue(e);
  end;
end;

ruleset line : line_address do
  rule "block in both halves of one line"
    !quiet & queue_used < ENTRY_COUNT
  ==>
  var e : entry;
  begin
    undefine e;
    set_window(e.windows[0], line, LOWER);
    set_window(e.windows[1], line, UPPER);
    enqueue(e);
  end;
end;

ruleset first : line_address; second : line_address do
  rule "block crossing into another line"
    !quiet & queue_used < ENTRY_COUNT & first != second
  ==>
  var e : entry;
  begin
    undefine e;
    set_window(e.windows[0], first, UPPER);
    set_window(e.windows[1], second, LOWER);
    enqueue(e);
  end;
end;

-- ============================================================================
-- Lookups
-- ============================================================================

ruleset i : entry_index; w : window_index do
  rule "lookup hits a live row"
    i < queue_used &
    queue[i].windows[w].used &
    queue[i].windows[w].state = window_pending &
    live_hit(queue[i].windows[w].line)
  ==>
  begin
    alias win : queue[i].windows[w] do
      for r : row_id do
        if match[r].valid & match[r].line = win.line then
          if rows[r].state = row_resident | rows[r].filled[win.half] then
            make_resident(win, r);
          else
            win.state := window_waiting;
            win.row := r;
          end;
        end;
      end;
    end;
  end;
end;

-- A miss, or a hit on a stale or free row, takes a new row. The broadcast
-- also clears the old row, because the line would otherwise be valid twice.
ruleset i : entry_index; w : window_index; s : row_id do
  rule "lookup allocates a row"
    i < queue_used &
    queue[i].windows[w].used &
    queue[i].windows[w].state = window_pending &
    !live_hit(queue[i].windows[w].line) &
    (rows[s].state = row_free | rows[s].state = row_resident) &
    requests_used < REQUEST_DEPTH
  ==>
  begin
    alias win : queue[i].windows[w] do

      -- clear old row
      for r : row_id do
        if match[r].valid & match[r].line = win.line & r != s then
          match[r].valid := false;
          undefine match[r].line;
        end;
      end;

      -- allocate
      match[s].valid := true;
      match[s].line := win.line;
      rows[s].state := row_in_flight;
      rows[s].filled[LOWER] := false;
      rows[s].filled[UPPER] := false;
      win.state := window_waiting;
      win.row := s;

      -- queue request
      requests[requests_used].row := s;
      requests[requests_used].line := win.line;
      requests[requests_used].age := 0;
      requests_used := requests_used + 1;
    end;
  end;
end;

-- ============================================================================
-- Instruction cache
-- ============================================================================

rule "cache accepts request"
  requests_used > 0
==>
begin
  alias head : requests[0] do
    assert cache[head.row].state = slot_idle "two outstanding requests share an id";
    cache[head.row].state := slot_lower_next;
    copy_line(cache[head.row].line, head.line);
    cache[head.row].age := head.age;
  end;
  requests[0] := requests[1];
  undefine requests[1];
  requests_used := requests_used - 1;
end;

-- Beats of one line are consecutive: once a lower half is out, only that
-- line's upper half may follow.
ruleset s : row_id do
  rule "cache sends beat"
    cache_credits > 0 &
    cache[s].state != slot_idle &
    (cache[s].state = slot_upper_next |
     forall r : row_id do cache[r].state != slot_upper_next end)
  ==>
  begin
    assert channel_used < CREDIT_COUNT "beat without room at the fill port";
    alias b : channel[channel_used] do
      b.row := s;
      b.age := cache[s].age;
      copy_line(b.line, cache[s].line);
      if cache[s].state = slot_lower_next then
        b.half := LOWER;
        cache[s].state := slot_upper_next;
      else
        b.half := UPPER;
        cache[s].state := slot_idle;
        undefine cache[s].line;
        undefine cache[s].age;
      end;
    end;
    channel_used := channel_used + 1;
    cache_credits := cache_credits - 1;
  end;
end;

rule "credit reaches cache"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  cache_credits := cache_credits + 1;
end;

-- ============================================================================
-- Return match
-- ============================================================================

rule "fill beat"
  channel_used > 0
==>
var b : beat;
    rows_before : array [row_id] of row_entry;
    match_before : array [row_id] of match_entry;
    sram_before : array [row_id] of array [half_index] of line_address;
    queue_before : array [entry_index] of entry;
begin
  b := channel[0];
  channel[0] := channel[1];
  undefine channel[1];
  channel_used := channel_used - 1;
  credits_returning := credits_returning + 1;

  rows_before := rows;
  match_before := match;
  sram_before := sram;
  queue_before := queue;

  switch rows[b.row].state
  case row_in_flight:
    assert b.age = 0 "beat epoch differs from its row in flight";
    sram[b.row][b.half] := b.line;
    rows[b.row].filled[b.half] := true;
    for i : entry_index do
      for w : window_index do
        if i < queue_used then
          alias win : queue[i].windows[w] do
            if win.used & win.state != window_pending then
              if win.row = b.row & win.half = b.half then
                if win.state = window_waiting then
                  make_resident(win, b.row);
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
    if b.half = UPPER then
      rows[b.row].state := row_resident;
      undefine rows[b.row].filled;
    end;

  case row_stale:
    if b.half = UPPER then
      free_row(b.row);
    end;

  case row_free:
    error "beat for a free row";

  case row_resident:
    error "beat for a resident row";
  end;

  -- only the beat's own row and its windows may change
  for r : row_id do
    if r != b.row then
      assert rows[r] = rows_before[r] & match[r] = match_before[r] &
             sram[r] = sram_before[r]
        "beat changed another row";
    end;
  end;
  for i : entry_index do
    for w : window_index do
      if i < queue_used then
        if queue[i].windows[w].used &
           queue_before[i].windows[w].state != window_pending then
          if queue_before[i].windows[w].row != b.row then
            assert queue[i].windows[w] = queue_before[i].windows[w]
              "beat changed a window on another row";
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Fetch
-- ============================================================================

rule "packet leaves"
  queue_used > 0 &
  forall w : window_index do
    !queue[0].windows[w].used | queue[0].windows[w].state = window_resident
  end
==>
begin
  for w : window_index do
    alias win : queue[0].windows[w] do
      if win.used then
        assert !isundefined(sram[win.row][win.half]) &
               sram[win.row][win.half] = win.line
          "packet built from a row holding another line";
      end;
    end;
  end;
  queue[0] := queue[1];
  undefine queue[1];
  queue_used := queue_used - 1;
end;

-- ============================================================================
-- Redirects
-- ============================================================================

rule "flush"
  !quiet
==>
begin
  flush();
end;

rule "invalidate"
  !quiet
==>
begin
  flush();
  for r : row_id do
    match[r].valid := false;
    undefine match[r].line;
    if rows[r].state = row_resident then
      free_row(r);
    end;
  end;
end;

-- ============================================================================
-- Drain for the liveness check
-- ============================================================================

-- Once quiet is set no block, flush or invalidate arrives, so the liveness
-- property below can only be met by fills and packets.
rule "traffic stops"
  !quiet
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
  undefine queue;
  queue_used := 0;
  for r : row_id do
    rows[r].state := row_free;
    undefine rows[r].filled;
    match[r].valid := false;
    undefine match[r].line;
    cache[r].state := slot_idle;
    undefine cache[r].line;
    undefine cache[r].age;
  end;
  undefine sram;
  undefine requests;
  requests_used := 0;
  undefine channel;
  channel_used := 0;
  cache_credits := CREDIT_COUNT;
  credits_returning := 0;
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
    (rows[r].state = row_in_flight | rows[r].state = row_stale) = (outstanding(r) = 1)
  end;

invariant "a line is valid in at most one row"
  forall r : row_id do
    forall s : row_id do
      r = s | !match[r].valid | !match[s].valid | match[r].line != match[s].line
    end
  end;

invariant "resident windows read their own line"
  forall i : entry_index do
    forall w : window_index do
      i >= queue_used | !queue[i].windows[w].used |
      queue[i].windows[w].state != window_resident |
      (!isundefined(sram[queue[i].windows[w].row][queue[i].windows[w].half]) &
       sram[queue[i].windows[w].row][queue[i].windows[w].half] = queue[i].windows[w].line)
    end
  end;

invariant "no window waits on a half already written"
  forall i : entry_index do
    forall w : window_index do
      i >= queue_used | !queue[i].windows[w].used |
      queue[i].windows[w].state != window_waiting |
      (rows[queue[i].windows[w].row].state = row_in_flight &
       !rows[queue[i].windows[w].row].filled[queue[i].windows[w].half] &
       match[queue[i].windows[w].row].valid &
       match[queue[i].windows[w].row].line = queue[i].windows[w].line)
    end
  end;

invariant "requests of rows in flight carry the current epoch"
  forall k : request_index do
    k >= requests_used |
    rows[requests[k].row].state != row_in_flight |
    requests[k].age = 0
  end;

invariant "credits are conserved"
  cache_credits + credits_returning + channel_used = CREDIT_COUNT;

liveness "every entry leaves and every row settles once traffic stops"
  quiet & idle();
