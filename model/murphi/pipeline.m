const
  HEADERS: 3;            -- headers offered, first packets of either key or pulled data
  POSTS: 3;              -- posted receives offered, of either key
  KEYS: 2;               -- keys of the one bucket
  PT_WAYS: 1;            -- posted ways of the bucket
  UX_WAYS: 2;            -- unexpected ways of the bucket
  WB_DEPTH: 1;           -- unexpected-store write buffer, all buckets
  QUEUE_DEPTH: 2;        -- posted overflow queue
  SKID_DEPTH: 2;         -- posted skid buffer
  HDR_SKID_DEPTH: 1;     -- header skid buffer and C1
  FOREIGN: 0;            -- write-buffer entries and reads of other buckets

  -- rules settled by this model; false gives the earlier rule
  MEET_AT_STORE: true;   -- the oldest cancelled insert pulls the header at its store
  JOIN_QUEUE: true;      -- a receive looked up behind waiting receives joins them
  QUEUE_IN_ORDER: true;  -- queue lookups one at a time, restarted by a store
  QUEUE_HOLD: true;      -- a miss in a full bucket waits in P4 for older headers (release 1.1)
  JOIN_HOLD: true;       -- a receive that would join waits in the skid buffer (release 1.2)
  HOLD_BEFORE_LANE: true; -- that hold is in the skid buffer, not in P4
  HOLD_SEES_LANE: true;  -- that hold also counts new receives ahead of it in the post lane
  WAIT_FOR_OLDER: true;  -- the pull wait in C3 waits only for receives no younger than its header
  LATE_PULL: true;       -- 1.2 count: a waiting receive pulled a header accepted after the receive
  LATE_WAY: true;        -- 1.2 count: a waiting receive took a way when every free way was freed later
  MEET_OLDEST_FIRST: true; -- a lookup from the queue meets a header stored beside it unless an older receive waits for it
  TAKEN_FREES_WAY: true; -- a header that takes a waiting receive's insert in P4 frees a way for the queue (release 2.0)
  SETTLED_COUNT: true;   -- the count from the exits in acceptance order, once older headers decided (release 2.0)

  -- the count of the 2.0 RTL, in place of both counts above
  OCCUPANCY_RULE: false; -- occupancy in P4 with the bucket events of later headers added back
  OCC_CLEARS: true;      -- those events include ways freed by later headers
  OCC_PULLS: true;       -- and P4 pulls of headers that later headers stored
  OCC_TAKES: true;       -- and takes of an insert in P4 by later headers
  EXIT_RULE: false;      -- superseded: late flag and freed ways from one registered exit of a waiting receive
  STAMPS: SETTLED_COUNT & !EXIT_RULE & !OCCUPANCY_RULE; -- the settled count is in use

  -- compare only receives that saw exactly this leave way (1 pull, 2 insert, 3 join, 4 meet, 5 take),
  -- 6 those that saw no join, 0 all
  LEAVE_CHECK: 0;
  MISSED_ONLY: false;    -- compare only receives that acceptance order counts
  MEET_IN_ORDER: true;   -- in the reference a met receive holds its way or waits until its header, and a take is a hit

type
  hid_t: 0..HEADERS-1;
  rid_t: 0..POSTS-1;
  hcount_t: 0..HEADERS;
  rcount_t: 0..POSTS;
  key_t: scalarset(KEYS);
  way_t: 0..PT_WAYS-1;
  way_count_t: 0..PT_WAYS;
  order_t: 0..HEADERS;   -- acceptance order, as the number of headers accepted before
  ux_t: 0..UX_WAYS;
  wb_t: 0..WB_DEPTH;
  queue_t: 0..QUEUE_DEPTH;
  skid_t: 0..SKID_DEPTH;
  hdr_skid_t: 0..HDR_SKID_DEPTH;
  offer_t: enum { NONE, FIRST, DATA };
  foreign_t: enum { QUIET, FOREIGN_STORE, FOREIGN_READ };
  lane_kind_t: enum { EMPTY, HEADER, INSERT };
  header_result_t: enum { HIT, STORE, REFUSE, PLACE, PASS };
  post_result_t: enum { PULL, MISS };
  leave_t: enum { LEFT_PULL, LEFT_INSERT, LEFT_JOIN, LEFT_MEET, LEFT_TAKEN };
  exit_kind_t: enum { EXIT_PULL, EXIT_INSERT, EXIT_TAKEN };

  header_op_t: record
    kind: lane_kind_t;
    hid: hid_t;
    rid: rid_t;
    way: way_t;
    result: header_result_t;
    target: rid_t;
  end;

  post_op_t: record
    valid: boolean;
    rid: rid_t;
    queued: boolean;     -- a lookup of a receive waiting in the queue
    result: post_result_t;
    target: hid_t;
  end;

  buffer_entry_t: record
    ours: boolean;
    hid: hid_t;
  end;

var
  -- TABLES
  posted: array [0..PT_WAYS-1] of rid_t;       -- posting order, oldest first
  posted_way: array [0..PT_WAYS-1] of way_t;
  posted_count: way_count_t;
  stored: array [0..UX_WAYS-1] of hid_t;       -- written to the macro, oldest first
  stored_count: ux_t;
  buffer: array [0..WB_DEPTH-1] of buffer_entry_t;
  buffer_count: wb_t;
  queue: array [0..QUEUE_DEPTH-1] of rid_t;
  queue_want: array [0..QUEUE_DEPTH-1] of boolean;
  queue_busy: array [0..QUEUE_DEPTH-1] of boolean;
  queue_count: queue_t;

  -- SKID BUFFERS AND LANES
  hdr_skid_count: hdr_skid_t;                  -- the newest headers, not yet in C2
  skid_count: skid_t;                          -- the newest receives, not yet in the post lane
  h2: header_op_t;
  h3: header_op_t;
  h4: header_op_t;
  p2: post_op_t;
  p3: post_op_t;
  p4: post_op_t;
  insert_valid: boolean;                       -- an insert in P4 waiting for its header-lane slot
  insert_rid: rid_t;
  insert_way: way_t;
  insert_queued: boolean;
  relook: array [0..POSTS-1] of rid_t;         -- cancelled inserts repeating their lookup
  relook_count: rcount_t;

  -- COUNT
  counted: array [rid_t] of boolean;           -- counted in POSTS_QUEUED
  open: array [rid_t] of boolean;              -- a new receive not yet resolved
  freed_later: array [rid_t] of array [way_t] of boolean; -- 1.2: ways freed by headers accepted after it
  late: array [rid_t] of boolean;              -- 1.2: a waiting receive left by a later header
  free_since: array [way_t] of order_t;        -- when a free way became free in acceptance order
  waited: array [rid_t] of boolean;            -- was in the queue in acceptance order
  left_at: array [rid_t] of order_t;           -- when it left the queue in acceptance order
  settling: array [rid_t] of boolean;          -- resolved, its count waits for older headers
  settle_view: array [rid_t] of array [way_t] of boolean; -- ways taken in acceptance order at its acceptance
  settle_left: array [rid_t] of order_t;
  settle_pull: array [rid_t] of hid_t;
  exit_valid: boolean;                         -- RTL exit_q: a waiting receive left P4 in the cycle before
  exit_kind: exit_kind_t;
  exit_header: hid_t;                          -- header pulled or taking the insert
  exit_free: array [way_t] of boolean;         -- free ways when it left, with the way of its insert
  later_events: array [rid_t] of hcount_t;     -- RTL p*_later: bucket events of later headers since acceptance

  -- PORTS
  headers_in: hcount_t;
  posts_in: rcount_t;
  foreign_left: 0..FOREIGN;
  header_key: array [hid_t] of key_t;
  header_data: array [hid_t] of boolean;       -- pulled data, never matched
  post_key: array [rid_t] of key_t;
  post_seq: array [rid_t] of hcount_t;         -- headers accepted before the receive

  -- GHOSTS
  matched_header: array [hid_t] of boolean;
  refused_header: array [hid_t] of boolean;
  matched_post: array [rid_t] of boolean;
  partner: array [hid_t] of rid_t;             -- receive matched to the header
  met: array [rid_t] of boolean;               -- a new receive met a later header (REQ-MT-08)
  order_exact: boolean;                        -- no cancelled insert has looked up again
  seen: array [rid_t] of array [leave_t] of boolean; -- leave ways while the receive was unresolved

-- FUNCTIONS

function ours_buffered(): wb_t;
var total: wb_t;
begin
  total := 0;
  for i := 0 to WB_DEPTH - 1 do
    if i < buffer_count then
      if buffer[i].ours then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function inserts_in_flight(): rcount_t;
var total: rcount_t;
begin
  total := 0;
  if insert_valid then total := total + 1; endif;
  if h2.kind = INSERT then total := total + 1; endif;
  if h3.kind = INSERT then total := total + 1; endif;
  if h4.kind = INSERT then total := total + 1; endif;
  return total;
end;

function unresolved_posts(): 0..POSTS + QUEUE_DEPTH;
var total: 0..POSTS + QUEUE_DEPTH;
begin
  total := inserts_in_flight() + relook_count + queue_count;
  if p2.valid & !p2.queued then total := total + 1; endif;
  if p3.valid & !p3.queued then total := total + 1; endif;
  if p4.valid & !p4.queued then total := total + 1; endif;
  return total;
end;

-- room in the queue for the receive at the head of the skid buffer
function admit(): boolean;
begin
  return unresolved_posts() < QUEUE_DEPTH;
end;

function way_free(w: way_t): boolean;
begin
  if insert_valid then
    if insert_way = w then return false; endif;
  endif;
  if h2.kind = INSERT then
    if h2.way = w then return false; endif;
  endif;
  if h3.kind = INSERT then
    if h3.way = w then return false; endif;
  endif;
  if h4.kind = INSERT then
    if h4.way = w then return false; endif;
  endif;
  return !exists i: way_t do i < posted_count & posted_way[i] = w endexists;
end;

-- the insert takes the lowest free way
function lowest_free(var w: way_t): boolean;
begin
  undefine w;
  for i := PT_WAYS - 1 to 0 by -1 do
    if way_free(i) then
      w := i;
    endif;
  endfor;
  return !isundefined(w);
end;

-- receives of the bucket wait, or a new receive ahead in the post lane may still join them
function waiting_ahead(): boolean;
begin
  if queue_count > 0 then
    return true;
  endif;
  return HOLD_SEES_LANE & (relook_count > 0 | (p2.valid & !p2.queued) | (p3.valid & !p3.queued) |
                           (p4.valid & !p4.queued) | (insert_valid & !insert_queued));
end;

function recheck_due(): boolean;
begin
  return exists i: queue_t do i < queue_count & queue_want[i] endexists;
end;

-- a queue lookup is due or on its way; a receive held in P4 must wait for both
function recheck_open(): boolean;
begin
  return exists i: queue_t do i < queue_count & (queue_want[i] | queue_busy[i]) endexists;
end;

-- a header accepted before the receive that has not been decided
function older_header(r: rid_t): boolean;
begin
  if hdr_skid_count > 0 & headers_in - hdr_skid_count < post_seq[r] then
    return true;
  endif;
  if h2.kind = HEADER then
    if h2.hid < post_seq[r] then return true; endif;
  endif;
  if h3.kind = HEADER then
    if h3.hid < post_seq[r] then return true; endif;
  endif;
  if h4.kind = HEADER then
    if h4.hid < post_seq[r] then return true; endif;
  endif;
  return false;
end;

-- the header in C3 is pulled data and a new receive accepted no later may still pull
function pull_wait(h: hid_t): boolean;
var waits: boolean;
begin
  waits := false;
  if skid_count > 0 & admit() then
    for r: rid_t do
      if r + skid_count >= posts_in & r < posts_in then
        if post_seq[r] <= h | !WAIT_FOR_OLDER then waits := true; endif;
      endif;
    endfor;
  endif;
  for i := 0 to POSTS - 1 do
    if i < relook_count then
      if post_seq[relook[i]] <= h | !WAIT_FOR_OLDER then waits := true; endif;
    endif;
  endfor;
  if p2.valid & !p2.queued then
    if post_seq[p2.rid] <= h | !WAIT_FOR_OLDER then waits := true; endif;
  endif;
  if p3.valid & !p3.queued then
    if post_seq[p3.rid] <= h | !WAIT_FOR_OLDER then waits := true; endif;
  endif;
  if p4.valid & !p4.queued & p4.result = PULL then
    if post_seq[p4.rid] <= h | !WAIT_FOR_OLDER then waits := true; endif;
  endif;
  return waits;
end;

function settled(): boolean;
begin
  return h2.kind = EMPTY & h3.kind = EMPTY & h4.kind = EMPTY & !p2.valid & !p3.valid & !p4.valid &
         !insert_valid & relook_count = 0 & hdr_skid_count = 0 & (skid_count = 0 | !admit()) &
         forall i: queue_t do i < queue_count -> (!queue_want[i] & !queue_busy[i]) endforall;
end;

procedure clear_header_op(var op: header_op_t);
begin
  op.kind := EMPTY;
  undefine op.hid;
  undefine op.rid;
  undefine op.way;
  undefine op.result;
  undefine op.target;
end;

procedure clear_post_op(var op: post_op_t);
begin
  op.valid := false;
  undefine op.rid;
  undefine op.queued;
  undefine op.result;
  undefine op.target;
end;

procedure clear_insert();
begin
  insert_valid := false;
  undefine insert_rid;
  undefine insert_way;
  undefine insert_queued;
end;

-- first unmatched receive and first unmatched, unrefused header of the key, in order
procedure check_pair(h: hid_t; r: rid_t);
begin
  assert !header_data[h] "pulled data matched";
  assert header_key[h] = post_key[r] "header matched to a receive of another key";
  assert !matched_header[h] & !refused_header[h] "header matched twice";
  assert !matched_post[r] "receive matched twice";
  for i: rid_t do
    if i < r & post_key[i] = post_key[r] then
      assert matched_post[i] "receive matched before an older receive";
    endif;
  endfor;
  for i: hid_t do
    if i < h & !header_data[i] & header_key[i] = header_key[h] then
      assert matched_header[i] | refused_header[i] "header matched before an older header";
    endif;
  endfor;
  matched_header[h] := true;
  matched_post[r] := true;
  partner[h] := r;
end;

procedure remove_posted(r: rid_t; var w: way_t);
var found: boolean;
begin
  found := false;
  for i := 0 to PT_WAYS - 1 do
    if i < posted_count & !found then
      if posted[i] = r then
        found := true;
        w := posted_way[i];
      endif;
    endif;
    if found & i < posted_count then
      if i + 1 < posted_count then
        posted[i] := posted[i + 1];
        posted_way[i] := posted_way[i + 1];
      else
        undefine posted[i];
        undefine posted_way[i];
      endif;
    endif;
  endfor;
  assert found "hit on a receive that is no longer posted";
  posted_count := posted_count - 1;
end;

procedure remove_stored(h: hid_t);
var found: boolean;
begin
  found := false;
  for i := 0 to UX_WAYS - 1 do
    if i < stored_count & !found then
      if stored[i] = h then
        found := true;
      endif;
    endif;
    if found & i < stored_count then
      if i + 1 < stored_count then
        stored[i] := stored[i + 1];
      else
        undefine stored[i];
      endif;
    endif;
  endfor;
  if found then
    stored_count := stored_count - 1;
  else
    for i := 0 to WB_DEPTH - 1 do
      if i < buffer_count & !found then
        if buffer[i].ours then
          if buffer[i].hid = h then
            found := true;
          endif;
        endif;
      endif;
      if found & i < buffer_count then
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        else
          undefine buffer[i];
        endif;
      endif;
    endfor;
    assert found "pull of a header that is no longer stored";
    buffer_count := buffer_count - 1;
  endif;
end;

-- oldest stored header of the key, macro first, then the write buffer
function stored_of(k: key_t; var h: hid_t): boolean;
begin
  for i := UX_WAYS - 1 to 0 by -1 do
    if i < stored_count then
      if header_key[stored[i]] = k then
        h := stored[i];
      endif;
    endif;
  endfor;
  if !isundefined(h) then
    return true;
  endif;
  for i := WB_DEPTH - 1 to 0 by -1 do
    if i < buffer_count then
      if buffer[i].ours then
        if header_key[buffer[i].hid] = k then
          h := buffer[i].hid;
        endif;
      endif;
    endif;
  endfor;
  return !isundefined(h);
end;

-- oldest posted receive of the key
function posted_of(k: key_t; var r: rid_t): boolean;
begin
  for i := PT_WAYS - 1 to 0 by -1 do
    if i < posted_count then
      if post_key[posted[i]] = k then
        r := posted[i];
      endif;
    endif;
  endfor;
  return !isundefined(r);
end;

procedure remove_queue(r: rid_t);
var found: boolean;
begin
  found := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & !found then
      if queue[i] = r then
        found := true;
      endif;
    endif;
    if found & i < queue_count then
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
        queue_want[i] := queue_want[i + 1];
        queue_busy[i] := queue_busy[i + 1];
      else
        undefine queue[i];
        undefine queue_want[i];
        undefine queue_busy[i];
      endif;
    endif;
  endfor;
  assert found "receive left a queue it was not in";
  queue_count := queue_count - 1;
end;

-- a receive of the key waits ahead of r in the queue
function older_waiting(r: rid_t; k: key_t): boolean;
var ahead: boolean;
    older: boolean;
begin
  ahead := true;
  older := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i] = r then
        ahead := false;
      elsif ahead & post_key[queue[i]] = k then
        older := true;
      endif;
    endif;
  endfor;
  return older & post_key[r] = k;
end;

procedure append_queue(r: rid_t; want: boolean);
begin
  assert queue_count < QUEUE_DEPTH "overflow queue full";
  queue[queue_count] := r;
  queue_want[queue_count] := want;
  queue_busy[queue_count] := false;
  queue_count := queue_count + 1;
end;

procedure append_relook(r: rid_t);
begin
  order_exact := false;
  relook[relook_count] := r;
  relook_count := relook_count + 1;
end;

procedure place(r: rid_t; w: way_t);
begin
  assert posted_count < PT_WAYS "insert into a full bucket";
  posted[posted_count] := r;
  posted_way[posted_count] := w;
  posted_count := posted_count + 1;
end;

-- LEAVE WAYS SEEN, for LEAVE_CHECK only

procedure note_leave(q: rid_t; kind: leave_t);
begin
  if LEAVE_CHECK != 0 then
    for r: rid_t do
      if q < r & r < posts_in & (open[r] | settling[r]) then
        seen[r][kind] := true;
      endif;
    endfor;
  endif;
end;

-- RELEASE 1.2 COUNT
-- A new receive counts when it enters the queue, when its bucket is full with
-- the ways freed by later headers added back, or when it has the late flag: a
-- waiting receive pulled a header accepted after the new receive, or took a
-- way while every free way had been freed after it.

procedure late_freed(h: hid_t; w: way_t);
begin
  for r: rid_t do
    if r < posts_in & open[r] & post_seq[r] <= h then
      freed_later[r][w] := true;
    endif;
  endfor;
end;

procedure late_pull(h: hid_t);
begin
  if LATE_PULL then
    for r: rid_t do
      if r < posts_in & open[r] & post_seq[r] <= h then
        late[r] := true;
      endif;
    endfor;
  endif;
end;

procedure late_way(w: way_t);
begin
  if LATE_WAY then
    for r: rid_t do
      if r < posts_in & open[r] then
        if forall v: way_t do (v = w | way_free(v)) -> freed_later[r][v] endforall then
          late[r] := true;
        endif;
      endif;
    endfor;
  endif;
end;

-- EXIT RULE
-- The count of the 2.0 RTL keeps the freed masks and late flags of 1.2, but
-- sets them from one exit event. A waiting receive that leaves P4 by a pull,
-- an insert or a take of its insert is registered (exit_q), and in the next
-- cycle every new receive still unresolved judges it against its own freed
-- mask. The cause is later than the receive for every insert, for a pull of a
-- way in its stored mask, and for a take by a header accepted after it. A
-- later cause adds the lowest free way outside the freed mask, the way that
-- the waiting receive held at the receive's acceptance, or sets the late flag
-- when every free way is in the mask.

procedure register_exit(kind: exit_kind_t; own: way_t; with_own: boolean);
begin
  assert !exit_valid "two exits of waiting receives in one cycle";
  exit_valid := true;
  exit_kind := kind;
  undefine exit_header;
  for w: way_t do
    exit_free[w] := way_free(w) | (with_own & w = own);
  endfor;
end;

-- The stored mask holds exactly the ways stored by headers accepted after the
-- receive, because headers store in order, so a pull compares the order of
-- its header instead.
procedure judge_exit();
var later: boolean;
    held: boolean;
begin
  if exit_valid then
    for r: rid_t do
      if r < posts_in & open[r] then
        later := exit_kind = EXIT_INSERT | post_seq[r] <= exit_header;
        if later then
          held := false;
          for w: way_t do
            if !held & exit_free[w] & !freed_later[r][w] then
              freed_later[r][w] := true;
              held := true;
            endif;
          endfor;
          if !held then
            late[r] := true;
          endif;
        endif;
      endif;
    endfor;
  endif;
  exit_valid := false;
  undefine exit_kind;
  undefine exit_header;
  undefine exit_free;
end;

-- OCCUPANCY RULE
-- The count of the 2.0 RTL freeze, which replaced the exit rule. The holds
-- let every header accepted before a new receive decide before the receive
-- decides, so in P4 the ways taken and the receives waiting show acceptance
-- order plus what later headers have done since. Each later header lowers
-- that occupancy by at most one: it frees a way, a lookup in P4 pulls the
-- header it stored, or it takes an insert in P4. Every unresolved receive
-- counts these events of its bucket (p*_later_q), and P4 adds them back. A
-- pull is later when its header was accepted no earlier than the receive,
-- which is the RTL's mask of ways stored by later headers, since headers
-- store in order. The RTL's count saturates at 7, above the HEADERS events
-- that the model can reach.

procedure occupancy_event(h: hid_t; kept: boolean);
begin
  if OCCUPANCY_RULE & kept then
    for r: rid_t do
      if r < posts_in & open[r] & post_seq[r] <= h then
        later_events[r] := later_events[r] + 1;
      endif;
    endfor;
  endif;
end;

-- ways taken, without the receive's own insert into way own, waiting receives and later events
function occupancy(r: rid_t; own: way_t; with_own: boolean): 0..PT_WAYS + QUEUE_DEPTH + HEADERS;
var total: 0..PT_WAYS + QUEUE_DEPTH + HEADERS;
begin
  total := queue_count + later_events[r];
  for w: way_t do
    if !way_free(w) & !(with_own & w = own) then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- SETTLED COUNT
-- Every exit of a receive from the queue in acceptance order carries the order
-- of the event that caused it: a freed way, a stored header, or a new receive
-- itself. A new receive counts when, at its own acceptance, a receive still
-- waited or every way was taken, and the count is taken once every header
-- accepted before the receive has decided. Orders are kept as the number of
-- headers accepted before the event, so that a stamp s lies after receive r
-- exactly when post_seq[r] < s.

-- the free way that became free first, with the way of the insert being taken
function first_free(own: way_t; with_own: boolean; var v: way_t): boolean;
begin
  undefine v;
  for w: way_t do
    if way_free(w) | (with_own & w = own) then
      if isundefined(v) then
        v := w;
      elsif free_since[w] < free_since[v] then
        v := w;
      endif;
    endif;
  endfor;
  return !isundefined(v);
end;

-- In acceptance order a receive takes the way that freed first, whichever way
-- the insert writes, so the stamps of the two are swapped.
procedure take_way_in_order(w: way_t; var at: order_t);
var v: way_t;
begin
  if first_free(w, true, v) then
    at := free_since[v];
    if v != w then
      free_since[v] := free_since[w];
    endif;
  endif;
  undefine free_since[w];
end;

-- A receive that pulls header h left at h, or earlier by a way freed before h,
-- which it then held until h hit it.
procedure pull_in_order(h: hid_t; var at: order_t);
var v: way_t;
begin
  at := h + 1;
  if first_free(0, false, v) then
    if free_since[v] < at then
      at := free_since[v];
      free_since[v] := h + 1;
    endif;
  endif;
end;

function waiting_at(r: rid_t): boolean;
begin
  return exists q: rid_t do
    q < r & waited[q] & (isundefined(left_at[q]) | post_seq[r] < left_at[q])
  endexists;
end;

procedure leave_queue(q: rid_t; at: order_t);
begin
  if at < post_seq[q] then
    left_at[q] := post_seq[q];
  else
    left_at[q] := at;
  endif;
end;

-- counts settle in posting order, each once its older headers have decided
procedure settle_counts();
var at: order_t;
    blocked: boolean;
    met_later: boolean;
begin
  blocked := false;
  for r: rid_t do
    if r < posts_in then
      if open[r] & !settling[r] then
        blocked := true;
      elsif settling[r] & !blocked & !older_header(r) then
        if isundefined(settle_pull[r]) then
          counted[r] := waiting_at(r) | forall w: way_t do settle_view[r][w] endforall;
          at := settle_left[r];
          met_later := false;
        else
          counted[r] := waiting_at(r);
          met_later := settle_pull[r] >= post_seq[r];
          if counted[r] | met_later then
            pull_in_order(settle_pull[r], at);
          endif;
        endif;
        -- a receive that met a later header also held a way, or waited, until then
        waited[r] := counted[r] | met_later;
        if waited[r] then
          leave_queue(r, at);
        endif;
        if counted[r] then
          note_leave(r, LEFT_JOIN);
        endif;
        settling[r] := false;
        open[r] := false;
        undefine settle_view[r];
        undefine settle_left[r];
        undefine settle_pull[r];
      elsif settling[r] then
        blocked := true;
      endif;
    endif;
  endfor;
end;

-- COUNT EVENTS
-- Every event that can change POSTS_QUEUED comes through here, where the rule
-- of each release is kept apart.

procedure close_new(r: rid_t);
begin
  open[r] := false;
  undefine later_events[r];
  if !STAMPS then
    undefine freed_later[r];
    undefine late[r];
  endif;
end;

-- a new receive is accepted, or looks up again after a cancelled insert
procedure count_accepted(r: rid_t);
begin
  open[r] := true;
  if OCCUPANCY_RULE then
    later_events[r] := 0;
  elsif !STAMPS then
    late[r] := false;
    for v: way_t do
      freed_later[r][v] := false;
    endfor;
  endif;
end;

procedure count_headers_decided();
begin
  if STAMPS then
    settle_counts();
  endif;
end;

-- header h hit the entry in way w, or the insert on its way there
procedure count_way_freed(h: hid_t; w: way_t);
begin
  if STAMPS then
    free_since[w] := h + 1;
    for r: rid_t do
      if settling[r] & h < post_seq[r] then
        settle_view[r][w] := false;
      endif;
    endfor;
  elsif OCCUPANCY_RULE then
    occupancy_event(h, OCC_CLEARS);
  else
    late_freed(h, w);
  endif;
end;

-- a waiting receive pulls header h, found by its lookup or stored beside it
procedure count_recheck_pull(q: rid_t; h: hid_t; kind: leave_t);
var at: order_t;
begin
  if STAMPS then
    pull_in_order(h, at);
    leave_queue(q, at);
  elsif OCCUPANCY_RULE then
    occupancy_event(h, OCC_PULLS);
  elsif EXIT_RULE then
    register_exit(EXIT_PULL, 0, false);
    exit_header := h;
  else
    late_pull(h);
  endif;
  note_leave(q, kind);
end;

-- a waiting receive leaves the queue for an insert into way w
procedure count_recheck_insert(q: rid_t; w: way_t);
var at: order_t;
begin
  if STAMPS then
    take_way_in_order(w, at);
    leave_queue(q, at);
  endif;
end;

-- its insert takes the header-lane slot
procedure count_recheck_slot(q: rid_t; w: way_t);
begin
  if EXIT_RULE then
    register_exit(EXIT_INSERT, w, true);
  elsif !STAMPS & !OCCUPANCY_RULE then
    late_way(w);
  endif;
  note_leave(q, LEFT_INSERT);
end;

-- header h takes it in P4 instead, and hit it in acceptance order
procedure count_recheck_taken(q: rid_t; w: way_t; h: hid_t);
begin
  if STAMPS then
    free_since[w] := h + 1;
  elsif OCCUPANCY_RULE then
    occupancy_event(h, OCC_TAKES);
  elsif EXIT_RULE then
    register_exit(EXIT_TAKEN, w, true);
    exit_header := h;
  endif;
  note_leave(q, LEFT_TAKEN);
end;

-- REQ-MT-08 without MEET_AT_STORE: the insert into way w is cancelled by the store of h
procedure count_insert_cancelled(w: way_t; h: hid_t);
begin
  if STAMPS then
    free_since[w] := h + 1;
  endif;
end;

-- a new receive enters the queue by its own lookup or by joining
procedure count_queued(r: rid_t);
begin
  counted[r] := true;
  if STAMPS then
    waited[r] := true;
  endif;
  close_new(r);
end;

-- a new receive's insert into way w takes its header-lane slot
procedure count_insert(r: rid_t; w: way_t);
var at: order_t;
begin
  if STAMPS then
    for v: way_t do
      settle_view[r][v] := !(v = w | way_free(v));
    endfor;
    take_way_in_order(w, at);
    for v: way_t do
      if v = w | way_free(v) then
        settle_view[r][v] := at > post_seq[r];
      endif;
    endfor;
    settle_left[r] := at;
    settling[r] := true;
    settle_counts();
  elsif OCCUPANCY_RULE then
    counted[r] := occupancy(r, w, true) >= PT_WAYS;
    if counted[r] then note_leave(r, LEFT_JOIN); endif;
    close_new(r);
  else
    counted[r] := late[r] |
                  forall v: way_t do (v != w & !way_free(v)) | freed_later[r][v] endforall;
    if counted[r] then note_leave(r, LEFT_JOIN); endif;
    close_new(r);
  endif;
end;

-- a new receive takes header h at once, by its lookup or by meeting it
procedure count_pull(r: rid_t; h: hid_t);
begin
  if STAMPS then
    settle_pull[r] := h;
    settling[r] := true;
    settle_counts();
  elsif OCCUPANCY_RULE then
    counted[r] := occupancy(r, 0, false) > PT_WAYS;
    if counted[r] then note_leave(r, LEFT_JOIN); endif;
    close_new(r);
    occupancy_event(h, OCC_PULLS);
  else
    counted[r] := late[r];
    if counted[r] then note_leave(r, LEFT_JOIN); endif;
    close_new(r);
  endif;
end;

-- header h takes a new receive's insert into way w in P4; the first 2.0 RTL counted no take
procedure count_taken(r: rid_t; w: way_t; h: hid_t);
begin
  if STAMPS & h >= post_seq[r] then
    -- in acceptance order the receive was inserted, or waited, and h hit its entry
    count_insert(r, w);
    count_way_freed(h, w);
  elsif OCCUPANCY_RULE then
    counted[r] := occupancy(r, w, true) >= PT_WAYS;
    if counted[r] then note_leave(r, LEFT_JOIN); endif;
    close_new(r);
    occupancy_event(h, OCC_TAKES);
  elsif EXIT_RULE then
    counted[r] := false;
    close_new(r);
  else
    count_pull(r, h);
  endif;
end;

-- INSERTS

procedure start_insert(r: rid_t; w: way_t; queued: boolean);
begin
  insert_valid := true;
  insert_rid := r;
  insert_way := w;
  insert_queued := queued;
  if queued then
    count_recheck_insert(r, w);
  endif;
end;

-- the insert in P4 takes its header-lane slot
procedure insert_slot();
begin
  if insert_queued then
    count_recheck_slot(insert_rid, insert_way);
  else
    count_insert(insert_rid, insert_way);
  endif;
end;

-- a header is stored: the oldest insert of its key on its way pulls it at once
function meet_at_store(h: hid_t; var freed: boolean): boolean;
var r: rid_t;
    w: way_t;
    found: boolean;
    k: key_t;
begin
  k := header_key[h];
  found := false;
  -- past their slot the inserts are entries in acceptance order, which the header hits
  if h3.kind = INSERT then
    if post_key[h3.rid] = k then
      r := h3.rid;
      w := h3.way;
      clear_header_op(h3);
      found := true;
    endif;
  endif;
  if !found & h2.kind = INSERT then
    if post_key[h2.rid] = k then
      r := h2.rid;
      w := h2.way;
      clear_header_op(h2);
      found := true;
    endif;
  endif;
  if found then
    count_way_freed(h, w);
    freed := true;
  elsif insert_valid then
    if post_key[insert_rid] = k then
      r := insert_rid;
      found := true;
      if insert_queued then
        count_recheck_taken(r, insert_way, h);
        freed := freed | TAKEN_FREES_WAY;
      else
        if !MEET_IN_ORDER then
          met[r] := h >= post_seq[r];
        endif;
        count_taken(r, insert_way, h);
      endif;
      clear_insert();
    endif;
  endif;
  if !found & p4.valid then
    if !p4.queued & p4.result = MISS & queue_count = 0 & post_key[p4.rid] = k then
      r := p4.rid;
      clear_post_op(p4);
      met[r] := h >= post_seq[r];
      count_pull(r, h);
      found := true;
    endif;
  endif;
  if found then
    check_pair(h, r);
  endif;
  return found;
end;

-- a header is stored: every insert on its way is cancelled and looks up again
procedure cancel_inserts(h: hid_t);
begin
  if h3.kind = INSERT then
    count_insert_cancelled(h3.way, h);
    append_relook(h3.rid);
    clear_header_op(h3);
  endif;
  if h2.kind = INSERT then
    count_insert_cancelled(h2.way, h);
    append_relook(h2.rid);
    clear_header_op(h2);
  endif;
  if insert_valid then
    count_insert_cancelled(insert_way, h);
    append_relook(insert_rid);
    clear_insert();
  endif;
end;

procedure write_buffer(h: hid_t);
begin
  buffer[buffer_count].ours := true;
  buffer[buffer_count].hid := h;
  buffer_count := buffer_count + 1;
end;

-- REFERENCE IN ACCEPTANCE ORDER
-- Operations one at a time in acceptance order, each header paired as in the
-- pipeline. A take of an insert in P4 is a hit of the entry. A new receive
-- that met a later header (REQ-MT-08) takes a way or waits like any other
-- until that header, but is counted only when it joined waiting receives.

function leave_check(r: rid_t): boolean;
begin
  if LEAVE_CHECK = 0 then
    return true;
  elsif LEAVE_CHECK = 6 then
    return !seen[r][LEFT_JOIN];
  endif;
  return forall kind: leave_t do
    seen[r][kind] = ((LEAVE_CHECK = 1 & kind = LEFT_PULL) | (LEAVE_CHECK = 2 & kind = LEFT_INSERT) |
                     (LEAVE_CHECK = 3 & kind = LEFT_JOIN) | (LEAVE_CHECK = 4 & kind = LEFT_MEET) |
                     (LEAVE_CHECK = 5 & kind = LEFT_TAKEN))
  endforall;
end;

function count_in_order(): boolean;
var
  taken: array [rid_t] of boolean;
  waiting: array [rid_t] of boolean;
  held: array [hid_t] of boolean;
  reference: array [rid_t] of boolean;
  total: way_count_t;
  joined: boolean;
  pulled: boolean;
  moved: boolean;
begin
  for r: rid_t do
    taken[r] := false;
    waiting[r] := false;
    reference[r] := false;
  endfor;
  for h: hid_t do
    held[h] := false;
  endfor;
  total := 0;
  for step := 0 to HEADERS do
    for r: rid_t do
      if r < posts_in then
        if post_seq[r] = step then
          joined := exists q: rid_t do waiting[q] endexists;
          pulled := false;
          for h: hid_t do
            if h < step & held[h] & matched_header[h] then
              if partner[h] = r then
                held[h] := false;
                pulled := true;
              endif;
            endif;
          endfor;
          if joined then
            reference[r] := true;
            waiting[r] := !pulled;
          elsif pulled | (met[r] & !MEET_IN_ORDER) then
          elsif total = PT_WAYS then
            reference[r] := !met[r];
            waiting[r] := true;
          else
            taken[r] := true;
            total := total + 1;
          endif;
        endif;
      endif;
    endfor;
    if step < headers_in then
      if header_data[step] | refused_header[step] then
      elsif !matched_header[step] then
        held[step] := true;
      elsif partner[step] >= posts_in then
        held[step] := true;
      elsif post_seq[partner[step]] > step then
        held[step] := true;
      elsif taken[partner[step]] then
        -- the oldest waiting receive takes the freed way
        taken[partner[step]] := false;
        moved := false;
        for q: rid_t do
          if waiting[q] & !moved then
            waiting[q] := false;
            taken[q] := true;
            moved := true;
          endif;
        endfor;
        if !moved then
          total := total - 1;
        endif;
      elsif waiting[partner[step]] then
        waiting[partner[step]] := false;
      endif;
    endif;
  endfor;
  return forall r: rid_t do
    (r < posts_in & leave_check(r) & (reference[r] | !MISSED_ONLY)) -> counted[r] = reference[r]
  endforall;
end;

-- CYCLE

-- header_with and post_with are read only with a first packet and a receive
procedure cycle(offer_header: offer_t; header_with: key_t; offer_post: boolean; post_with: key_t;
                hold: boolean; foreign: foreign_t);
var
  stall: boolean;
  lane_stall: boolean;
  waiting_pull: boolean;
  post_stall: boolean;
  way_freed: boolean;
  header_stored: boolean;
  stored_key: key_t;
  h4_stored: hid_t;
  converted: boolean;
  p4_free: boolean;
  meeting: boolean;
  next_op: header_op_t;
  next_post: post_op_t;
  pick: boolean;
  r: rid_t;
  h: hid_t;
  w: way_t;
begin
  way_freed := false;
  header_stored := false;
  undefine stored_key;
  undefine h4_stored;
  converted := false;
  post_stall := false;
  if foreign != QUIET then
    foreign_left := foreign_left - 1;
  endif;

  -- P3 moves on only behind an empty P4 or a pull
  p4_free := !p4.valid & !insert_valid;

  -- EXIT OF THE CYCLE BEFORE
  if EXIT_RULE then
    judge_exit();
  endif;

  -- HEADER LANE C4
  stall := false;
  if h4.kind = HEADER then
    stall := hold | (h4.result = STORE & buffer_count = WB_DEPTH);
  endif;
  if h4.kind != EMPTY & !stall then
    switch h4.result
    case HIT:
      remove_posted(h4.target, w);
      check_pair(h4.hid, h4.target);
      count_way_freed(h4.hid, w);
      way_freed := true;
    case STORE:
      stored_key := header_key[h4.hid];
      h4_stored := h4.hid;
      if MEET_AT_STORE then
        meeting := p4.valid;
        if !meet_at_store(h4.hid, way_freed) then
          write_buffer(h4.hid);
          header_stored := true;
        endif;
        -- a new receive in P4 that meets the header pulls it
        p4_free := p4_free | (meeting & !p4.valid);
      else
        write_buffer(h4.hid);
        header_stored := true;
        cancel_inserts(h4.hid);
      endif;
    case REFUSE:
      refused_header[h4.hid] := true;
    case PLACE:
      place(h4.rid, h4.way);
    case PASS:
    endswitch;
    clear_header_op(h4);
  endif;

  -- COUNTS SETTLED BY THIS DECISION
  count_headers_decided();

  -- POST LANE C4
  -- REQ-MT-08: a lookup from the queue that missed beside the store of its key
  -- pulls that header, unless an older receive may take it
  if p4.valid then
    if p4.queued & p4.result = MISS & header_stored then
      if stored_key = post_key[p4.rid] & !(MEET_OLDEST_FIRST & older_waiting(p4.rid, stored_key)) then
        p4.result := PULL;
        p4.target := h4_stored;
        converted := true;
      endif;
    endif;
  endif;

  if p4.valid then
    if p4.queued then
      if p4.result = PULL then
        p4_free := true;
        remove_stored(p4.target);
        check_pair(p4.target, p4.rid);
        remove_queue(p4.rid);
        if converted then
          count_recheck_pull(p4.rid, p4.target, LEFT_MEET);
        else
          count_recheck_pull(p4.rid, p4.target, LEFT_PULL);
        endif;
      elsif header_stored & stored_key = post_key[p4.rid] then
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < queue_count then
            if queue[i] = p4.rid then
              queue_busy[i] := false;
              queue_want[i] := true;
            endif;
          endif;
        endfor;
      elsif queue[0] = p4.rid & lowest_free(w) then
        remove_queue(p4.rid);
        start_insert(p4.rid, w, true);
      else
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < queue_count then
            if queue[i] = p4.rid then
              queue_busy[i] := false;
            endif;
          endif;
        endfor;
      endif;
    elsif JOIN_QUEUE & queue_count > 0 then
      if JOIN_HOLD & !HOLD_BEFORE_LANE & (older_header(p4.rid) | recheck_open() | header_stored | way_freed) then
        post_stall := true;
      else
        -- waiting receives come first: this one waits behind them, whatever it found
        append_queue(p4.rid, p4.result = PULL | header_stored | way_freed);
        count_queued(p4.rid);
      endif;
    elsif p4.result = PULL then
      if older_header(p4.rid) then
        post_stall := true;
      else
        p4_free := true;
        remove_stored(p4.target);
        check_pair(p4.target, p4.rid);
        met[p4.rid] := p4.target >= post_seq[p4.rid];
        count_pull(p4.rid, p4.target);
      endif;
    elsif header_stored & stored_key = post_key[p4.rid] then
      append_relook(p4.rid);
      close_new(p4.rid);
    elsif lowest_free(w) then
      start_insert(p4.rid, w, false);
    elsif QUEUE_HOLD & older_header(p4.rid) then
      post_stall := true;
    else
      append_queue(p4.rid, false);
      count_queued(p4.rid);
    endif;
    if !post_stall then
      clear_post_op(p4);
    endif;
  endif;

  -- TRIGGERS OF THE QUEUE
  -- a lookup on its way goes back only when an older receive may take the header
  if header_stored & QUEUE_IN_ORDER then
    if p3.valid & p3.queued & older_waiting(p3.rid, stored_key) then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count then
          if queue[i] = p3.rid then
            queue_busy[i] := false;
          endif;
        endif;
      endfor;
      clear_post_op(p3);
    endif;
    if p2.valid & p2.queued & older_waiting(p2.rid, stored_key) then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count then
          if queue[i] = p2.rid then
            queue_busy[i] := false;
          endif;
        endif;
      endfor;
      clear_post_op(p2);
    endif;
  endif;
  if header_stored | way_freed then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        if !queue_busy[i] then
          queue_want[i] := true;
        endif;
      endif;
    endfor;
  endif;

  -- POST LANE C3 TO C4
  if p3.valid & p4_free then
    next_post := p3;
    undefine h;
    if stored_of(post_key[p3.rid], h) then
      next_post.result := PULL;
      next_post.target := h;
    else
      next_post.result := MISS;
      undefine next_post.target;
    endif;
    p4 := next_post;
    clear_post_op(p3);
  endif;

  -- HEADER LANE C3 TO C4 AND ENTRY
  waiting_pull := false;
  if h3.kind = HEADER then
    if header_data[h3.hid] then
      waiting_pull := pull_wait(h3.hid);
    endif;
  endif;
  lane_stall := stall | waiting_pull;
  if waiting_pull & !stall & h4.kind = EMPTY then
    -- REQ-PI-01: an insert goes in the held lane, so that the wait always ends
    if h2.kind = INSERT then
      place(h2.rid, h2.way);
      clear_header_op(h2);
    elsif insert_valid then
      insert_slot();
      place(insert_rid, insert_way);
      clear_insert();
    endif;
  endif;
  if !lane_stall then
    if h3.kind = HEADER then
      next_op := h3;
      undefine r;
      if header_data[h3.hid] then
        next_op.result := PASS;
      elsif posted_of(header_key[h3.hid], r) then
        next_op.result := HIT;
        next_op.target := r;
      elsif stored_count + ours_buffered() >= UX_WAYS then
        next_op.result := REFUSE;
      else
        next_op.result := STORE;
      endif;
      h4 := next_op;
    elsif h3.kind = INSERT then
      next_op := h3;
      next_op.result := PLACE;
      h4 := next_op;
    endif;
    h3 := h2;
    clear_header_op(h2);
    if insert_valid then
      insert_slot();
      h2.kind := INSERT;
      h2.rid := insert_rid;
      h2.way := insert_way;
      clear_insert();
    elsif hdr_skid_count > 0 then
      h2.kind := HEADER;
      h2.hid := headers_in - hdr_skid_count;
      hdr_skid_count := hdr_skid_count - 1;
    endif;
  endif;

  -- POST LANE ENTRY
  pick := false;
  if p4_free then
    p3 := p2;
    clear_post_op(p2);
    if foreign = FOREIGN_READ then
      pick := true;
    elsif relook_count > 0 then
      p2.valid := true;
      p2.rid := relook[0];
      p2.queued := false;
      count_accepted(relook[0]);
      for i := 0 to POSTS - 2 do
        if i + 1 < relook_count then
          relook[i] := relook[i + 1];
        endif;
      endfor;
      relook_count := relook_count - 1;
      undefine relook[relook_count];
      pick := true;
    elsif !QUEUE_IN_ORDER | !(p3.valid & p3.queued) & !(p4.valid & p4.queued) then
      for i := 0 to QUEUE_DEPTH - 1 do
        if !pick & i < queue_count then
          if queue_want[i] & !queue_busy[i] then
            queue_want[i] := false;
            queue_busy[i] := true;
            p2.valid := true;
            p2.rid := queue[i];
            p2.queued := true;
            pick := true;
          endif;
        endif;
      endfor;
    endif;
    if !pick & skid_count > 0 & admit() then
      r := posts_in - skid_count;
      if !(JOIN_HOLD & HOLD_BEFORE_LANE & waiting_ahead() & (older_header(r) | recheck_due())) then
        p2.valid := true;
        p2.rid := r;
        p2.queued := false;
        skid_count := skid_count - 1;
        pick := true;
      endif;
    endif;
  endif;

  -- PORTS, RECEIVE BEFORE HEADER
  if offer_post & skid_count < SKID_DEPTH then
    post_key[posts_in] := post_with;
    post_seq[posts_in] := headers_in;
    count_accepted(posts_in);
    skid_count := skid_count + 1;
    posts_in := posts_in + 1;
  endif;
  if offer_header != NONE & hdr_skid_count < HDR_SKID_DEPTH then
    header_data[headers_in] := offer_header = DATA;
    if offer_header = FIRST then
      header_key[headers_in] := header_with;
    endif;
    hdr_skid_count := hdr_skid_count + 1;
    headers_in := headers_in + 1;
  endif;

  -- WRITE BUFFER
  if !pick & buffer_count > 0 then
    if buffer[0].ours then
      stored[stored_count] := buffer[0].hid;
      stored_count := stored_count + 1;
    endif;
    for i := 0 to WB_DEPTH - 1 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      endif;
    endfor;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  endif;
  if foreign = FOREIGN_STORE & buffer_count < WB_DEPTH then
    buffer[buffer_count].ours := false;
    undefine buffer[buffer_count].hid;
    buffer_count := buffer_count + 1;
  endif;
end;

function can_offer(offer_header: offer_t; offer_post: boolean; hold: boolean; foreign: foreign_t): boolean;
begin
  return (offer_header = NONE | headers_in < HEADERS) & (!offer_post | posts_in < POSTS) &
         (!hold | h4.kind = HEADER) & (foreign = QUIET | foreign_left > 0);
end;

-- Each key choice is a ruleset parameter only where a key is offered, so
-- that symmetric cycles are not fired twice.
ruleset hold: boolean; foreign: foreign_t do
  ruleset header_with: key_t; post_with: key_t do
    rule "first packet and receive"
      can_offer(FIRST, true, hold, foreign) ==>
      begin
        cycle(FIRST, header_with, true, post_with, hold, foreign);
      end;
  endruleset;

  ruleset header_with: key_t do
    rule "first packet"
      can_offer(FIRST, false, hold, foreign) ==>
      begin
        cycle(FIRST, header_with, false, header_with, hold, foreign);
      end;
  endruleset;

  ruleset offer_header: offer_t; post_with: key_t do
    rule "receive"
      offer_header != FIRST & can_offer(offer_header, true, hold, foreign) ==>
      begin
        cycle(offer_header, post_with, true, post_with, hold, foreign);
      end;
  endruleset;

  ruleset offer_header: offer_t; any_key: key_t do
    rule "no first packet or receive"
      offer_header != FIRST & can_offer(offer_header, false, hold, foreign) ==>
      begin
        cycle(offer_header, any_key, false, any_key, hold, foreign);
      end;
  endruleset;
endruleset;

startstate
begin
  undefine posted;
  undefine posted_way;
  posted_count := 0;
  undefine stored;
  stored_count := 0;
  undefine buffer;
  buffer_count := 0;
  undefine queue;
  undefine queue_want;
  undefine queue_busy;
  queue_count := 0;
  hdr_skid_count := 0;
  skid_count := 0;
  clear_header_op(h2);
  clear_header_op(h3);
  clear_header_op(h4);
  clear_post_op(p2);
  clear_post_op(p3);
  clear_post_op(p4);
  clear_insert();
  undefine relook;
  relook_count := 0;
  headers_in := 0;
  posts_in := 0;
  foreign_left := FOREIGN;
  undefine header_key;
  undefine header_data;
  undefine post_key;
  undefine post_seq;
  undefine partner;
  undefine freed_later;
  undefine late;
  undefine left_at;
  undefine settle_view;
  undefine settle_left;
  undefine settle_pull;
  exit_valid := false;
  undefine exit_kind;
  undefine exit_header;
  undefine exit_free;
  undefine later_events;
  for w: way_t do
    if STAMPS then
      free_since[w] := 0;
    else
      undefine free_since[w];
    endif;
  endfor;
  for h: hid_t do
    matched_header[h] := false;
    refused_header[h] := false;
  endfor;
  for r: rid_t do
    matched_post[r] := false;
    counted[r] := false;
    open[r] := false;
    waited[r] := false;
    settling[r] := false;
    met[r] := false;
    for kind: leave_t do
      seen[r][kind] := false;
    endfor;
  endfor;
  order_exact := true;
end;

-- PROPERTIES

invariant "a stored header and a waiting receive of its key never rest apart"
  settled() ->
  !exists k: key_t do
    (exists i: ux_t do i < stored_count & header_key[stored[i]] = k endexists |
     exists i: wb_t do i < buffer_count & buffer[i].ours & header_key[buffer[i].hid] = k endexists) &
    (exists i: way_count_t do i < posted_count & post_key[posted[i]] = k endexists |
     exists i: queue_t do i < queue_count & post_key[queue[i]] = k endexists)
  endexists;

invariant "POSTS_QUEUED as in acceptance order"
  settled() & skid_count = 0 & order_exact -> count_in_order();

liveness "the pipeline settles"
  settled() & buffer_count = 0;

-- REACHED, so that the checks above are not empty
cover "a receive waits in the queue" queue_count > 0;
cover "the queue is full" queue_count = QUEUE_DEPTH;
cover "the posted bucket is full" posted_count = PT_WAYS;
cover "the unexpected bucket is full" stored_count + ours_buffered() = UX_WAYS;
cover "a header is refused" exists h: hid_t do refused_header[h] endexists;
cover "the header lane stalls for the write buffer" h4.kind = HEADER & h4.result = STORE & buffer_count = WB_DEPTH;
cover "a receive is looked up from the queue" p4.valid & p4.queued;
cover "an insert is on its way to C4" h4.kind = INSERT;
cover "an insert waits in P4 for its slot" insert_valid;
cover "a header waits in C3 for a pull" h3.kind = HEADER & header_data[h3.hid] & pull_wait(h3.hid);
cover "a new receive waits in P4 for an older header" p4.valid & !p4.queued & older_header(p4.rid);
cover "a receive that would join waits in the skid buffer"
  skid_count > 0 & waiting_ahead() & (older_header(posts_in - skid_count) | recheck_due());
cover "a receive is held for room in the queue" skid_count > 0 & !admit();
cover "a settled count with receives queued" settled() & skid_count = 0 & order_exact &
                                          exists r: rid_t do counted[r] endexists;
cover "both keys matched"
  exists r: rid_t do exists q: rid_t do
    matched_post[r] & matched_post[q] & post_key[r] != post_key[q]
  endexists endexists;

-- leave ways of a waiting receive while a later new receive is unresolved
cover "a recheck pulls a header accepted after a new receive"
  p4.valid & p4.queued & p4.result = PULL &
  exists r: rid_t do r < posts_in & open[r] & post_seq[r] <= p4.target endexists;
cover "a recheck inserts before a later new receive"
  insert_valid & insert_queued & exists r: rid_t do r < posts_in & open[r] & insert_rid < r endexists;
cover "a new receive that waited in acceptance order is inserted before a later new receive"
  !STAMPS | insert_valid & !insert_queued &
  forall v: way_t do (v = insert_way | way_free(v)) -> free_since[v] > post_seq[insert_rid] endforall &
  exists r: rid_t do r < posts_in & open[r] & insert_rid < r endexists;
cover "a recheck meets a header stored beside it in P4"
  p4.valid & p4.queued & p4.result = MISS & h4.kind = HEADER & h4.result = STORE &
  header_key[h4.hid] = post_key[p4.rid] & exists r: rid_t do r < posts_in & open[r] endexists;
cover "a recheck's insert meets a header in P4"
  insert_valid & insert_queued & h4.kind = HEADER & h4.result = STORE &
  header_key[h4.hid] = post_key[insert_rid] & exists r: rid_t do r < posts_in & open[r] endexists;
cover "a new receive is counted after its older headers decided"
  !STAMPS | exists r: rid_t do settling[r] endexists;
cover "a waiting receive left by an event accepted after an unresolved new receive"
  !STAMPS | exists q: rid_t do exists r: rid_t do
    q < r & r < posts_in & open[r] & waited[q] & !isundefined(left_at[q]) & post_seq[r] < left_at[q]
  endexists endexists;

-- exits of the RTL's rule, judged by a new receive with a later cause
cover "an exit marks the way a waiting receive held"
  !EXIT_RULE | exit_valid & exists r: rid_t do
    r < posts_in & open[r] & (exit_kind = EXIT_INSERT | post_seq[r] <= exit_header) &
    exists w: way_t do exit_free[w] & !freed_later[r][w] endexists
  endexists;
cover "an exit sets the late flag"
  !EXIT_RULE | exit_valid & exists r: rid_t do
    r < posts_in & open[r] & (exit_kind = EXIT_INSERT | post_seq[r] <= exit_header) &
    forall w: way_t do exit_free[w] -> freed_later[r][w] endforall
  endexists;

-- later events of the RTL's occupancy count
cover "an unresolved new receive counts a later event"
  !OCCUPANCY_RULE | exists r: rid_t do r < posts_in & open[r] & later_events[r] > 0 endexists;
