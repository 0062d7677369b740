-- Match pipeline for one bucket and one key, cycle by cycle: the header lane
-- (C2 to C4), the post lane, the posted table, the unexpected store behind its
-- write buffer, the overflow queue and the insert cancel of REQ-MT-08.

const
  HEADERS: 6;            -- first packets offered, all with the key
  POSTS: 6;              -- posted receives offered, all with the key
  PT_WAYS: 2;            -- posted ways of the bucket
  UX_WAYS: 2;            -- unexpected ways of the bucket
  WB_DEPTH: 2;           -- unexpected-store write buffer, all buckets
  QUEUE_DEPTH: 3;        -- posted overflow queue
  FOREIGN: 2;            -- write-buffer entries and reads of other buckets

  -- rules settled by this model; false gives the earlier rule
  MEET_AT_STORE: true;   -- the oldest cancelled insert pulls the header at its store
  JOIN_QUEUE: true;      -- a receive looked up behind waiting receives joins them
  QUEUE_IN_ORDER: true;  -- queue lookups one at a time, restarted by a store

type
  hid_t: 0..HEADERS-1;
  rid_t: 0..POSTS-1;
  hcount_t: 0..HEADERS;
  rcount_t: 0..POSTS;
  way_t: 0..PT_WAYS;
  ux_t: 0..UX_WAYS;
  wb_t: 0..WB_DEPTH;
  queue_t: 0..QUEUE_DEPTH;
  lane_kind_t: enum { EMPTY, HEADER, INSERT };
  header_result_t: enum { HIT, STORE, REFUSE, PLACE };
  post_result_t: enum { PULL, MISS };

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

  -- LANES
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

  -- PORTS AND GHOSTS
  headers_in: hcount_t;
  posts_in: rcount_t;
  foreign_left: 0..FOREIGN;
  matched_header: array [hid_t] of boolean;
  refused_header: array [hid_t] of boolean;
  matched_post: array [rid_t] of boolean;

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

function settled(): boolean;
begin
  return h2.kind = EMPTY & h3.kind = EMPTY & h4.kind = EMPTY & !p2.valid & !p3.valid & !p4.valid &
         insert_count = 0 & relook_count = 0 &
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
end;

-- first unmatched receive and first unmatched, unrefused header, in order
procedure check_pair(h: hid_t; r: rid_t);
begin
  assert !matched_header[h] & !refused_header[h] "header matched twice";
  assert !matched_post[r] "receive matched twice";
  for i: rid_t do
    if i < r then
      assert matched_post[i] "receive matched before an older receive";
    endif;
  endfor;
  for i: hid_t do
    if i < h then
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

-- oldest stored header, macro first, then the write buffer
function oldest_stored(): hid_t;
var h: hid_t;
begin
  if stored_count > 0 then
    return stored[0];
  endif;
  for i := WB_DEPTH - 1 to 0 by -1 do
    if i < buffer_count then
      if buffer[i].ours then
        h := buffer[i].hid;
      endif;
    endif;
  endfor;
  return h;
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

procedure remove_queue_head();
begin
  remove_queue(queue[0]);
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
  relook[relook_count] := r;
  relook_count := relook_count + 1;
end;

-- a header is stored: the oldest insert on its way pulls it at once
function meet_at_store(h: hid_t): boolean;
var r: rid_t;
begin
  if h3.kind = INSERT then
    r := h3.rid;
    clear_header_op(h3);
  elsif h2.kind = INSERT then
    r := h2.rid;
    clear_header_op(h2);
  elsif insert_count > 0 then
    r := inserts[0];
    for i := 0 to POSTS - 2 do
      if i + 1 < insert_count then
        inserts[i] := inserts[i + 1];
      endif;
    endfor;
    insert_count := insert_count - 1;
    undefine inserts[insert_count];
  elsif p4.valid & !p4.queued & p4.result = MISS & queue_count = 0 then
    r := p4.rid;
    clear_post_op(p4);
  else
    return false;
  endif;
  check_pair(h, r);
  return true;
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

-- CYCLE

ruleset offer_header: boolean; offer_post: boolean; hold: boolean;
        foreign_store: boolean; foreign_read: boolean do
rule "cycle"
  (!offer_header | headers_in < HEADERS) &
  (!offer_post | posts_in < POSTS) &
  (!(foreign_store | foreign_read) | foreign_left > 0)
==>
var
  stall: boolean;
  way_freed: boolean;
  header_stored: boolean;
  next_op: header_op_t;
  next_post: post_op_t;
  full: boolean;
  post_read: boolean;
  pick: boolean;
begin
  way_freed := false;
  header_stored := false;
  if foreign_store | foreign_read then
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
      way_freed := true;
    case STORE:
      if MEET_AT_STORE then
        if !meet_at_store(h4.hid) then
          buffer[buffer_count].ours := true;
          buffer[buffer_count].hid := h4.hid;
          buffer_count := buffer_count + 1;
          header_stored := true;
        endif;
      else
        buffer[buffer_count].ours := true;
        buffer[buffer_count].hid := h4.hid;
        buffer_count := buffer_count + 1;
        header_stored := true;
        cancel_inserts();
      endif;
    case REFUSE:
      refused_header[h4.hid] := true;
    case PLACE:
      assert posted_count < PT_WAYS "insert into a full bucket";
      posted[posted_count] := h4.rid;
      posted_count := posted_count + 1;
    endswitch;
    clear_header_op(h4);
  endif;

  -- POST LANE C4
  if p4.valid then
    if JOIN_QUEUE & !p4.queued & queue_count > 0 then
      -- waiting receives come first: this one waits behind them, whatever it found
      append_queue(p4.rid, true);
    elsif p4.result = PULL then
      remove_stored(p4.target);
      check_pair(p4.target, p4.rid);
      if p4.queued then
        remove_queue(p4.rid);
      endif;
    elsif header_stored then
      -- REQ-MT-08: the header stored beside this miss is looked up again
      if p4.queued then
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < queue_count then
            if queue[i] = p4.rid then
              queue_busy[i] := false;
              queue_want[i] := true;
            endif;
          endif;
        endfor;
      else
        append_relook(p4.rid);
      endif;
    else
      full := posted_count + inserts_in_flight() >= PT_WAYS;
      if p4.queued then
        if !full & queue[0] = p4.rid then
          remove_queue_head();
          inserts[insert_count] := p4.rid;
          insert_count := insert_count + 1;
        else
          for i := 0 to QUEUE_DEPTH - 1 do
            if i < queue_count then
              if queue[i] = p4.rid then
                queue_busy[i] := false;
              endif;
            endif;
          endfor;
        endif;
      elsif full | queue_count > 0 then
        append_queue(p4.rid, false);
      else
        inserts[insert_count] := p4.rid;
        insert_count := insert_count + 1;
      endif;
    endif;
    clear_post_op(p4);
  endif;

  -- TRIGGERS OF THE QUEUE
  if header_stored & QUEUE_IN_ORDER then
    if p3.valid & p3.queued then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count then
          if queue[i] = p3.rid then
            queue_busy[i] := false;
          endif;
        endif;
      endfor;
      clear_post_op(p3);
    endif;
    if p2.valid & p2.queued then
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
  if p3.valid then
    next_post := p3;
    if stored_count + ours_buffered() > 0 then
      next_post.result := PULL;
      next_post.target := oldest_stored();
    else
      next_post.result := MISS;
      undefine next_post.target;
    endif;
    p4 := next_post;
  endif;

  -- HEADER LANE C3 TO C4 AND ENTRY
  if !stall then
    if h3.kind = HEADER then
      next_op := h3;
      if posted_count > 0 then
        next_op.result := HIT;
        next_op.target := posted[0];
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
      h2.rid := inserts[0];
      for i := 0 to POSTS - 2 do
        if i + 1 < insert_count then
          inserts[i] := inserts[i + 1];
        endif;
      endfor;
      insert_count := insert_count - 1;
      undefine inserts[insert_count];
    elsif offer_header then
      h2.kind := HEADER;
      h2.hid := headers_in;
      headers_in := headers_in + 1;
    endif;
  endif;

  -- POST LANE ENTRY
  p3 := p2;
  clear_post_op(p2);
  pick := false;
  if foreign_read then
    pick := true;
  elsif relook_count > 0 then
    p2.valid := true;
    p2.rid := relook[0];
    p2.queued := false;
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
  if offer_post & unresolved_posts() < QUEUE_DEPTH then
    if !pick then
      p2.valid := true;
      p2.rid := posts_in;
      p2.queued := false;
      posts_in := posts_in + 1;
      pick := true;
    endif;
  endif;
  post_read := pick;

  -- WRITE BUFFER
  if !post_read & buffer_count > 0 then
    if buffer[0].ours then
      stored[stored_count] := buffer[0].hid;
      stored_count := stored_count + 1;
    endif;
    for i := 0 to WB_DEPTH - 2 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      endif;
    endfor;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  endif;
  if foreign_store & buffer_count < WB_DEPTH then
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
  for h: hid_t do
    matched_header[h] := false;
    refused_header[h] := false;
  endfor;
  for r: rid_t do
    matched_post[r] := false;
  endfor;
end;

-- PROPERTIES

invariant "a stored header and a waiting receive never rest apart"
  settled() -> !(stored_count + ours_buffered() > 0 & (posted_count > 0 | queue_count > 0));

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
cover "every receive matched" forall r: rid_t do matched_post[r] endforall;
