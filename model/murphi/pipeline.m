-- Match pipeline for one bucket and two keys, cycle by cycle: both skid
-- buffers, the header lane (C2 to C4), the post lane, the posted table, the
-- unexpected store behind its write buffer, the overflow queue, the insert
-- cancel of REQ-MT-08, the pull wait in C3 and the holds of a new receive for
-- older headers.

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
  LATE_PULL: true;       -- a receive counts when a waiting receive pulled a header accepted after it
  LATE_WAY: true;        -- the same when a waiting receive took a way freed by a header accepted after it

type
  hid_t: 0..HEADERS-1;
  rid_t: 0..POSTS-1;
  hcount_t: 0..HEADERS;
  rcount_t: 0..POSTS;
  key_t: 0..KEYS-1;
  way_t: 0..PT_WAYS;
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
  outcome_t: enum { OPEN, HIT_ENTRY, PULLED, REFUSED };

  header_op_t: record
    kind: lane_kind_t;
    hid: hid_t;
    rid: rid_t;
    result: header_result_t;
    target: rid_t;
  end;

  post_op_t: record
    valid: boolean;
    rid: rid_t;
    queued: boolean;     -- a lookup of a receive waiting in the queue
    result: post_result_t;
    target: hid_t;
    freed: way_t;        -- ways freed by headers accepted after the receive
    late: boolean;       -- a waiting receive left by a header accepted after the receive
  end;

  buffer_entry_t: record
    ours: boolean;
    hid: hid_t;
  end;

var
  -- TABLES
  posted: array [0..PT_WAYS-1] of rid_t;       -- posting order, oldest first
  posted_count: way_t;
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
  skid_freed: array [0..SKID_DEPTH-1] of way_t;
  skid_late: array [0..SKID_DEPTH-1] of boolean;
  h2: header_op_t;
  h3: header_op_t;
  h4: header_op_t;
  p2: post_op_t;
  p3: post_op_t;
  p4: post_op_t;
  inserts: array [0..POSTS-1] of rid_t;        -- inserts waiting for a header-lane slot
  insert_count: rcount_t;
  relook: array [0..POSTS-1] of rid_t;         -- cancelled inserts repeating their lookup
  relook_count: rcount_t;
  counted: array [rid_t] of boolean;           -- counted in POSTS_QUEUED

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
  order_posted: array [0..PT_WAYS-1] of rid_t; -- tables in acceptance order
  order_posted_count: way_t;
  order_stored: array [0..UX_WAYS-1] of hid_t;
  order_stored_count: ux_t;
  order_queue: array [0..POSTS-1] of rid_t;
  order_queue_count: rcount_t;
  order_own: array [rid_t] of boolean;         -- queued by its own lookup, so it may meet a header
  order_placed: array [rid_t] of boolean;      -- inserted by its own lookup
  order_joined: array [rid_t] of boolean;      -- joined waiting receives
  order_ahead: array [rid_t] of array [rid_t] of boolean; -- receives waiting when it joined
  order_outcome: array [hid_t] of outcome_t;   -- outcome of each header in acceptance order
  order_exact: boolean;                        -- no free outcome has made the orders differ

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
  total := insert_count;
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

-- receives of the bucket wait, or a new receive ahead in the post lane may still join them
function waiting_ahead(): boolean;
begin
  if queue_count > 0 then
    return true;
  endif;
  return HOLD_SEES_LANE & (relook_count > 0 | (p2.valid & !p2.queued) | (p3.valid & !p3.queued) |
                           (p4.valid & !p4.queued));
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
         insert_count = 0 & relook_count = 0 & hdr_skid_count = 0 & (skid_count = 0 | !admit()) &
         forall i: queue_t do i < queue_count -> (!queue_want[i] & !queue_busy[i]) endforall;
end;

procedure clear_header_op(var op: header_op_t);
begin
  op.kind := EMPTY;
  undefine op.hid;
  undefine op.rid;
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
  undefine op.freed;
  undefine op.late;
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
end;

procedure remove_posted(r: rid_t);
var found: boolean;
begin
  found := false;
  for i := 0 to PT_WAYS - 1 do
    if i < posted_count & !found then
      if posted[i] = r then
        found := true;
      endif;
    endif;
    if found & i < posted_count then
      if i + 1 < posted_count then
        posted[i] := posted[i + 1];
      else
        undefine posted[i];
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

procedure append_insert(r: rid_t);
begin
  inserts[insert_count] := r;
  insert_count := insert_count + 1;
end;

procedure pop_insert(var r: rid_t);
begin
  r := inserts[0];
  for i := 0 to POSTS - 2 do
    if i + 1 < insert_count then
      inserts[i] := inserts[i + 1];
    endif;
  endfor;
  insert_count := insert_count - 1;
  undefine inserts[insert_count];
end;

procedure place(r: rid_t);
begin
  assert posted_count < PT_WAYS "insert into a full bucket";
  posted[posted_count] := r;
  posted_count := posted_count + 1;
end;

-- ACCEPTANCE ORDER

procedure order_remove_queue(i: rcount_t);
begin
  for j := 0 to POSTS - 2 do
    if j >= i & j + 1 < order_queue_count then
      order_queue[j] := order_queue[j + 1];
    endif;
  endfor;
  order_queue_count := order_queue_count - 1;
  undefine order_queue[order_queue_count];
end;

procedure order_remove_stored(i: ux_t);
begin
  for j := 0 to UX_WAYS - 2 do
    if j >= i & j + 1 < order_stored_count then
      order_stored[j] := order_stored[j + 1];
    endif;
  endfor;
  order_stored_count := order_stored_count - 1;
  undefine order_stored[order_stored_count];
end;

-- oldest stored header of the key, taken by a receive
function order_take_stored(k: key_t): boolean;
var found: boolean;
begin
  found := false;
  for i := 0 to UX_WAYS - 1 do
    if !found & i < order_stored_count then
      if header_key[order_stored[i]] = k then
        found := true;
        order_outcome[order_stored[i]] := PULLED;
        order_remove_stored(i);
      endif;
    endif;
  endfor;
  return found;
end;

-- waiting receives look up again in posting order; the oldest miss takes a free way
procedure order_recheck();
var i: 0..POSTS;
begin
  i := 0;
  while i < order_queue_count do
    if order_take_stored(post_key[order_queue[i]]) then
      order_remove_queue(i);
    elsif order_posted_count < PT_WAYS then
      order_posted[order_posted_count] := order_queue[i];
      order_posted_count := order_posted_count + 1;
      order_remove_queue(i);
    else
      i := i + 1;
    endif;
  endwhile;
end;

procedure order_post(r: rid_t);
begin
  if order_queue_count > 0 then
    order_joined[r] := true;
    for i := 0 to POSTS - 1 do
      if i < order_queue_count then
        order_ahead[r][order_queue[i]] := true;
      endif;
    endfor;
    if !order_take_stored(post_key[r]) then
      order_queue[order_queue_count] := r;
      order_queue_count := order_queue_count + 1;
    endif;
  elsif order_take_stored(post_key[r]) then
  elsif order_posted_count = PT_WAYS then
    order_own[r] := true;
    order_queue[order_queue_count] := r;
    order_queue_count := order_queue_count + 1;
  else
    order_placed[r] := true;
    order_posted[order_posted_count] := r;
    order_posted_count := order_posted_count + 1;
  endif;
end;

procedure order_header(h: hid_t);
var found: boolean;
begin
  if !header_data[h] then
    found := false;
    for i := 0 to PT_WAYS - 1 do
      if !found & i < order_posted_count then
        if post_key[order_posted[i]] = header_key[h] then
          found := true;
          for j := 0 to PT_WAYS - 1 do
            if j >= i & j + 1 < order_posted_count then
              order_posted[j] := order_posted[j + 1];
            endif;
          endfor;
          order_posted_count := order_posted_count - 1;
          undefine order_posted[order_posted_count];
        endif;
      endif;
    endfor;
    if found then
      order_outcome[h] := HIT_ENTRY;
      order_recheck();
    elsif order_stored_count < UX_WAYS then
      order_stored[order_stored_count] := h;
      order_stored_count := order_stored_count + 1;
      order_recheck();
    else
      order_outcome[h] := REFUSED;
    endif;
  endif;
end;

-- REQ-MT-04 leaves a refusal free beside a pull, so the order follows the pipeline
procedure order_refused(h: hid_t);
var found: boolean;
begin
  found := false;
  for i := 0 to UX_WAYS - 1 do
    if !found & i < order_stored_count then
      if order_stored[i] = h then
        found := true;
        order_remove_stored(i);
      endif;
    endif;
  endfor;
  if found then
    order_outcome[h] := REFUSED;
  elsif order_outcome[h] != REFUSED then
    order_exact := false;
  endif;
end;

procedure order_stored_header(h: hid_t);
begin
  if order_outcome[h] = REFUSED then
    order_exact := false;
  endif;
end;

-- the count is compared only while every header has met the same kind of
-- outcome as in acceptance order; the free orders of REQ-MT-06 and REQ-MT-08
-- may turn a hit into a pull and the reverse
procedure order_outcome_is(h: hid_t; outcome: outcome_t);
begin
  if order_outcome[h] != outcome then
    order_exact := false;
  endif;
end;

-- a receive waiting when it joined still counts as queued
function order_join_stands(r: rid_t): boolean;
begin
  return exists q: rid_t do order_ahead[r][q] & (order_own[q] | order_joined[q]) endexists;
end;

-- REQ-MT-08: a receive that meets a header accepted after it, or pulls one,
-- never entered the queue by its own lookup. It still joined the receives
-- waiting at its acceptance while one of them counts as queued (REQ-RG-06).
-- Receives that found its way taken when acceptance order inserts it are then
-- decided differently, so the count is no longer compared. The same holds for
-- a meet on the way to the posted table, which leaves the way that acceptance
-- order gave the receive to a later one (REQ-MT-06).
procedure order_met(r: rid_t; h: hid_t; own_lookup: boolean);
begin
  if own_lookup & h >= post_seq[r] & (order_own[r] | order_joined[r]) then
    order_own[r] := false;
    order_joined[r] := order_joined[r] & order_join_stands(r);
  elsif (order_placed[r] & h >= post_seq[r]) | !own_lookup then
    order_exact := false;
  endif;
end;

-- a header is stored: the oldest insert of its key on its way pulls it at once
function meet_at_store(h: hid_t): boolean;
var r: rid_t;
    found: boolean;
    k: key_t;
begin
  k := header_key[h];
  found := false;
  if h3.kind = INSERT then
    if post_key[h3.rid] = k then
      r := h3.rid;
      clear_header_op(h3);
      found := true;
    endif;
  endif;
  if !found & h2.kind = INSERT then
    if post_key[h2.rid] = k then
      r := h2.rid;
      clear_header_op(h2);
      found := true;
    endif;
  endif;
  for i := 0 to POSTS - 1 do
    if !found & i < insert_count then
      if post_key[inserts[i]] = k then
        r := inserts[i];
        for j := 0 to POSTS - 2 do
          if j >= i & j + 1 < insert_count then
            inserts[j] := inserts[j + 1];
          endif;
        endfor;
        insert_count := insert_count - 1;
        undefine inserts[insert_count];
        found := true;
      endif;
    endif;
  endfor;
  if !found & p4.valid then
    if !p4.queued & p4.result = MISS & queue_count = 0 & post_key[p4.rid] = k then
      r := p4.rid;
      if p4.late then
        counted[r] := true;
      endif;
      clear_post_op(p4);
      order_met(r, h, true);
      found := true;
    endif;
  elsif found then
    order_met(r, h, false);
  endif;
  if found then
    check_pair(h, r);
    order_outcome_is(h, PULLED);
  endif;
  return found;
end;

-- a header is stored: every insert on its way is cancelled and looks up again
procedure cancel_inserts();
begin
  for i := 0 to POSTS - 1 do
    if i < insert_count then
      append_relook(inserts[i]);
      undefine inserts[i];
    endif;
  endfor;
  insert_count := 0;
  if h3.kind = INSERT then
    append_relook(h3.rid);
    clear_header_op(h3);
  endif;
  if h2.kind = INSERT then
    append_relook(h2.rid);
    clear_header_op(h2);
  endif;
end;

procedure write_buffer(h: hid_t);
begin
  buffer[buffer_count].ours := true;
  buffer[buffer_count].hid := h;
  buffer_count := buffer_count + 1;
end;

-- a way freed by header h counts for every new receive accepted before it
procedure note_freed(h: hid_t);
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if post_seq[posts_in - skid_count + i] <= h & skid_freed[i] < PT_WAYS then
        skid_freed[i] := skid_freed[i] + 1;
      endif;
    endif;
  endfor;
  if p2.valid & !p2.queued then
    if post_seq[p2.rid] <= h & p2.freed < PT_WAYS then p2.freed := p2.freed + 1; endif;
  endif;
  if p3.valid & !p3.queued then
    if post_seq[p3.rid] <= h & p3.freed < PT_WAYS then p3.freed := p3.freed + 1; endif;
  endif;
  if p4.valid & !p4.queued then
    if post_seq[p4.rid] <= h & p4.freed < PT_WAYS then p4.freed := p4.freed + 1; endif;
  endif;
end;

-- a waiting receive pulls header h
procedure note_late(h: hid_t);
begin
  if LATE_PULL then
    for i := 0 to SKID_DEPTH - 1 do
      if i < skid_count then
        if post_seq[posts_in - skid_count + i] <= h then
          skid_late[i] := true;
        endif;
      endif;
    endfor;
    if p2.valid & !p2.queued then
      if post_seq[p2.rid] <= h then p2.late := true; endif;
    endif;
    if p3.valid & !p3.queued then
      if post_seq[p3.rid] <= h then p3.late := true; endif;
    endif;
  endif;
end;

-- a waiting receive takes the free way
-- With one way, a receive with a freed way in its mask sees that way taken, since
-- headers free ways in acceptance order. Several ways would need a mask per way.
procedure note_late_way();
begin
  if LATE_WAY then
    for i := 0 to SKID_DEPTH - 1 do
      if i < skid_count then
        if skid_freed[i] > 0 then
          skid_late[i] := true;
        endif;
      endif;
    endfor;
    if p2.valid & !p2.queued then
      if p2.freed > 0 then p2.late := true; endif;
    endif;
    if p3.valid & !p3.queued then
      if p3.freed > 0 then p3.late := true; endif;
    endif;
  endif;
end;

-- CYCLE

ruleset offer_header: offer_t; header_with: key_t; offer_post: boolean; post_with: key_t;
        hold: boolean; foreign: foreign_t do
rule "cycle"
  (offer_header = NONE | headers_in < HEADERS) &
  (offer_header = FIRST | header_with = 0) &
  (!offer_post | posts_in < POSTS) &
  (offer_post | post_with = 0) &
  (!hold | h4.kind = HEADER) &
  (foreign = QUIET | foreign_left > 0)
==>
var
  stall: boolean;
  lane_stall: boolean;
  waiting_pull: boolean;
  post_stall: boolean;
  way_freed: boolean;
  header_stored: boolean;
  stored_key: key_t;
  next_op: header_op_t;
  next_post: post_op_t;
  full: boolean;
  pick: boolean;
  r: rid_t;
  h: hid_t;
begin
  way_freed := false;
  header_stored := false;
  undefine stored_key;
  post_stall := false;
  if foreign != QUIET then
    foreign_left := foreign_left - 1;
  endif;

  -- HEADER LANE C4
  stall := false;
  if h4.kind = HEADER then
    stall := hold | (h4.result = STORE & buffer_count = WB_DEPTH);
  endif;
  if h4.kind != EMPTY & !stall then
    switch h4.result
    case HIT:
      remove_posted(h4.target);
      check_pair(h4.hid, h4.target);
      order_outcome_is(h4.hid, HIT_ENTRY);
      note_freed(h4.hid);
      way_freed := true;
    case STORE:
      stored_key := header_key[h4.hid];
      order_stored_header(h4.hid);
      if MEET_AT_STORE then
        if !meet_at_store(h4.hid) then
          write_buffer(h4.hid);
          header_stored := true;
        endif;
      else
        write_buffer(h4.hid);
        header_stored := true;
        cancel_inserts();
      endif;
    case REFUSE:
      refused_header[h4.hid] := true;
      order_refused(h4.hid);
    case PLACE:
      place(h4.rid);
    case PASS:
    endswitch;
    clear_header_op(h4);
  endif;

  -- POST LANE C4
  if p4.valid then
    if p4.queued then
      if p4.result = PULL then
        remove_stored(p4.target);
        check_pair(p4.target, p4.rid);
        order_outcome_is(p4.target, PULLED);
        remove_queue(p4.rid);
        note_late(p4.target);
      elsif header_stored & stored_key = post_key[p4.rid] then
        -- REQ-MT-08: the header stored beside this miss is looked up again
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < queue_count then
            if queue[i] = p4.rid then
              queue_busy[i] := false;
              queue_want[i] := true;
            endif;
          endif;
        endfor;
      elsif posted_count + inserts_in_flight() < PT_WAYS & queue[0] = p4.rid then
        remove_queue(p4.rid);
        append_insert(p4.rid);
        note_late_way();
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
        counted[p4.rid] := true;
      endif;
    elsif p4.result = PULL then
      if older_header(p4.rid) then
        post_stall := true;
      else
        remove_stored(p4.target);
        check_pair(p4.target, p4.rid);
        order_outcome_is(p4.target, PULLED);
        order_met(p4.rid, p4.target, true);
        if p4.late then
          counted[p4.rid] := true;
        endif;
      endif;
    elsif header_stored & stored_key = post_key[p4.rid] then
      append_relook(p4.rid);
    else
      full := posted_count + inserts_in_flight() >= PT_WAYS;
      if !full then
        if posted_count + inserts_in_flight() + p4.freed >= PT_WAYS | p4.late then
          counted[p4.rid] := true;
        endif;
        append_insert(p4.rid);
      elsif QUEUE_HOLD & older_header(p4.rid) then
        post_stall := true;
      else
        append_queue(p4.rid, false);
        counted[p4.rid] := true;
      endif;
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
  if header_stored then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        if !queue_busy[i] then
          queue_want[i] := true;
        endif;
      endif;
    endfor;
  endif;
  if way_freed & queue_count > 0 then
    if !queue_busy[0] then
      queue_want[0] := true;
    endif;
  endif;

  -- POST LANE C3 TO C4
  if p3.valid & !post_stall then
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
      place(h2.rid);
      clear_header_op(h2);
    elsif insert_count > 0 then
      pop_insert(r);
      place(r);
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
    if insert_count > 0 then
      h2.kind := INSERT;
      pop_insert(h2.rid);
    elsif hdr_skid_count > 0 then
      h2.kind := HEADER;
      h2.hid := headers_in - hdr_skid_count;
      hdr_skid_count := hdr_skid_count - 1;
    endif;
  endif;

  -- POST LANE ENTRY
  pick := false;
  if !post_stall then
    p3 := p2;
    clear_post_op(p2);
    if foreign = FOREIGN_READ then
      pick := true;
    elsif relook_count > 0 then
      p2.valid := true;
      p2.rid := relook[0];
      p2.queued := false;
      p2.freed := 0;
      p2.late := false;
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
            p2.freed := 0;
            p2.late := false;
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
        p2.freed := skid_freed[0];
        p2.late := skid_late[0];
        for i := 0 to SKID_DEPTH - 2 do
          if i + 1 < skid_count then
            skid_freed[i] := skid_freed[i + 1];
            skid_late[i] := skid_late[i + 1];
          endif;
        endfor;
        skid_count := skid_count - 1;
        undefine skid_freed[skid_count];
        undefine skid_late[skid_count];
        pick := true;
      endif;
    endif;
  endif;

  -- PORTS, RECEIVE BEFORE HEADER
  if offer_post & skid_count < SKID_DEPTH then
    post_key[posts_in] := post_with;
    post_seq[posts_in] := headers_in;
    skid_freed[skid_count] := 0;
    skid_late[skid_count] := false;
    skid_count := skid_count + 1;
    order_post(posts_in);
    posts_in := posts_in + 1;
  endif;
  if offer_header != NONE & hdr_skid_count < HDR_SKID_DEPTH then
    header_data[headers_in] := offer_header = DATA;
    header_key[headers_in] := header_with;
    hdr_skid_count := hdr_skid_count + 1;
    order_header(headers_in);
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
endruleset;

startstate
begin
  undefine posted;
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
  undefine skid_freed;
  undefine skid_late;
  clear_header_op(h2);
  clear_header_op(h3);
  clear_header_op(h4);
  clear_post_op(p2);
  clear_post_op(p3);
  clear_post_op(p4);
  undefine inserts;
  insert_count := 0;
  undefine relook;
  relook_count := 0;
  headers_in := 0;
  posts_in := 0;
  foreign_left := FOREIGN;
  undefine header_key;
  undefine header_data;
  undefine post_key;
  undefine post_seq;
  for h: hid_t do
    matched_header[h] := false;
    refused_header[h] := false;
    order_outcome[h] := OPEN;
  endfor;
  for r: rid_t do
    matched_post[r] := false;
    counted[r] := false;
    order_own[r] := false;
    order_placed[r] := false;
    order_joined[r] := false;
    for q: rid_t do
      order_ahead[r][q] := false;
    endfor;
  endfor;
  undefine order_posted;
  order_posted_count := 0;
  undefine order_stored;
  order_stored_count := 0;
  undefine order_queue;
  order_queue_count := 0;
  order_exact := true;
end;

-- PROPERTIES

invariant "a stored header and a waiting receive of its key never rest apart"
  settled() ->
  !exists k: key_t do
    (exists i: ux_t do i < stored_count & header_key[stored[i]] = k endexists |
     exists i: wb_t do i < buffer_count & buffer[i].ours & header_key[buffer[i].hid] = k endexists) &
    (exists i: way_t do i < posted_count & post_key[posted[i]] = k endexists |
     exists i: queue_t do i < queue_count & post_key[queue[i]] = k endexists)
  endexists;

invariant "POSTS_QUEUED as in acceptance order"
  settled() & skid_count = 0 & order_exact ->
  forall r: rid_t do
    r < posts_in -> (counted[r] = (order_own[r] | order_joined[r]))
  endforall;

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
cover "a header waits in C3 for a pull" h3.kind = HEADER & header_data[h3.hid] & pull_wait(h3.hid);
cover "a new receive waits in P4 for an older header" p4.valid & !p4.queued & older_header(p4.rid);
cover "a receive that would join waits in the skid buffer"
  skid_count > 0 & waiting_ahead() & (older_header(posts_in - skid_count) | recheck_due());
cover "a receive is held for room in the queue" skid_count > 0 & !admit();
cover "a new receive counts for a waiting receive that left" p4.valid & !p4.queued & p4.late;
cover "a settled count with receives queued" settled() & skid_count = 0 & order_exact &
                                          exists r: rid_t do counted[r] endexists;
cover "both keys matched" exists r: rid_t do matched_post[r] & post_key[r] = 0 endexists &
                          exists r: rid_t do matched_post[r] & post_key[r] = 1 endexists;
