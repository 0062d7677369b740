-- Message protocol of one slot: a sender and the engine's message state
-- machine, over a lossy and reordering network in both directions.

const
  PACKETS: 3;            -- packets of a message
  USES: 2;               -- messages sent through the slot, one after the other
  GENS: 4;               -- generations the sender may use (no wrap)
  NET: 2;                -- packets in flight each way
  LOSSES: 2;             -- packets or responses the network may lose
  REFUSALS: 1;           -- first packets a full unexpected bucket may refuse

  -- rules settled by this model; false gives the earlier rule
  NEWER_GEN: true;       -- done or retry matches only a newer generation
  REPEAT_RESPONSE: true; -- a repeated first packet repeats restart or pull

type
  psn_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  use_t: 0..USES-1;
  gen_t: 0..GENS-1;
  slot_t: scalarset(NET);
  class_t: enum { FIRST, EAGER, PULLED };
  kind_t: enum { ACK, WAIT, RETRY_REQ, PULL };
  state_t: enum { IDLE, PLACING, RESTARTED, PULLING, DONE, RETRY };
  phase_t: enum { SENDING, WAITING, PULLED_DATA, FINISHED };

  packet_t: record
    valid: boolean;
    cls: class_t;
    psn: psn_t;
    gen: gen_t;
    use: use_t;          -- ghost: the message the packet belongs to
  end;

  response_t: record
    valid: boolean;
    kind: kind_t;
    gen: gen_t;
    psn: psn_t;          -- ACK only
    count: count_t;      -- ACK only
  end;

var
  -- ENGINE
  state: state_t;
  gen: gen_t;
  placed: array [psn_t] of boolean;
  flight: array [psn_t] of boolean;
  flight_use: array [psn_t] of use_t;
  buffer: use_t;                       -- owner of the receive buffer in the record
  posted: boolean;
  posted_use: use_t;
  stored: boolean;
  stored_gen: gen_t;
  receives: 0..USES;                   -- receives posted by the host
  refusals: 0..REFUSALS;

  -- SENDER
  sender_use: 0..USES;
  sender_gen: gen_t;
  phase: phase_t;
  acked: array [psn_t] of boolean;

  -- NETWORK AND GHOSTS
  to_engine: array [slot_t] of packet_t;
  to_sender: array [slot_t] of response_t;
  losses: 0..LOSSES;
  delivered: array [use_t] of array [psn_t] of boolean;

-- FUNCTIONS

function placed_count(): count_t;
var total: count_t;
begin
  total := 0;
  for p: psn_t do
    if placed[p] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function response_room(): boolean;
begin
  return exists s: slot_t do !to_sender[s].valid endexists;
end;

function sender_room(): boolean;
begin
  return exists s: slot_t do !to_engine[s].valid endexists;
end;

function newer(g: gen_t; than: gen_t): boolean;
begin
  if NEWER_GEN then
    return g > than;
  else
    return g != than;
  endif;
end;

procedure respond(kind: kind_t; g: gen_t; psn: psn_t; count: count_t; with_fields: boolean);
var done: boolean;
begin
  done := false;
  for s: slot_t do
    if !done & !to_sender[s].valid then
      to_sender[s].valid := true;
      to_sender[s].kind := kind;
      to_sender[s].gen := g;
      if with_fields then
        to_sender[s].psn := psn;
        to_sender[s].count := count;
      else
        undefine to_sender[s].psn;
        undefine to_sender[s].count;
      endif;
      done := true;
    endif;
  endfor;
  assert done "response network full";
end;

procedure clear_window();
begin
  for p: psn_t do
    placed[p] := false;
    flight[p] := false;
    undefine flight_use[p];
  endfor;
end;

procedure send(cls: class_t; psn: psn_t);
var done: boolean;
begin
  done := false;
  for s: slot_t do
    if !done & !to_engine[s].valid then
      to_engine[s].valid := true;
      to_engine[s].cls := cls;
      to_engine[s].psn := psn;
      to_engine[s].gen := sender_gen;
      to_engine[s].use := sender_use;
      done := true;
    endif;
  endfor;
end;

-- ENGINE RULES

procedure window(p: packet_t);
begin
  if placed[p.psn] then
    respond(ACK, gen, p.psn, placed_count(), true);
  elsif flight[p.psn] then
    -- in flight: drop without ACK
  else
    flight[p.psn] := true;
    flight_use[p.psn] := p.use;
  endif;
end;

procedure match(p: packet_t; refuse: boolean);
begin
  assert !stored "stored header of a message that is not restarted";
  if posted then
    posted := false;
    buffer := posted_use;
    undefine posted_use;
    state := PLACING;
    gen := p.gen;
    clear_window();
    flight[p.psn] := true;
    flight_use[p.psn] := p.use;
  elsif refuse then
    refusals := refusals + 1;
    state := RETRY;
    gen := p.gen;
    clear_window();
    undefine buffer;
    respond(RETRY_REQ, p.gen, 0, 0, false);
  else
    stored := true;
    stored_gen := p.gen;
    state := RESTARTED;
    gen := p.gen;
    clear_window();
    undefine buffer;
    respond(WAIT, p.gen, 0, 0, false);
  endif;
end;

procedure late(p: packet_t);
begin
  if REPEAT_RESPONSE & p.cls = FIRST then
    switch state
    case RESTARTED:
      respond(WAIT, gen, 0, 0, false);
    case PULLING:
      respond(PULL, gen, 0, 0, false);
    case RETRY:
      respond(RETRY_REQ, gen, 0, 0, false);
    endswitch;
  endif;
end;

procedure engine_packet(p: packet_t; refuse: boolean);
begin
  if state = IDLE | ((state = DONE | state = RETRY) & newer(p.gen, gen)) then
    if p.cls = FIRST then
      match(p, refuse);
    endif;
  elsif state = DONE then
    if p.gen = gen then
      respond(ACK, gen, p.psn, placed_count(), true);
    endif;
  elsif state = RETRY then
    if p.gen = gen then
      late(p);
    endif;
  elsif p.gen != gen then
    -- out of state
  elsif state = PLACING then
    if p.cls != PULLED then
      window(p);
    endif;
  elsif state = RESTARTED then
    if p.cls != PULLED then
      late(p);
    endif;
  else
    if p.cls = PULLED then
      window(p);
    else
      late(p);
    endif;
  endif;
end;

ruleset s: slot_t; refuse: boolean do
  rule "engine takes a packet"
    to_engine[s].valid & response_room() & (!refuse | refusals < REFUSALS)
  ==>
  var p: packet_t;
  begin
    p := to_engine[s];
    to_engine[s].valid := false;
    undefine to_engine[s].cls;
    undefine to_engine[s].psn;
    undefine to_engine[s].gen;
    undefine to_engine[s].use;
    engine_packet(p, refuse);
  end;
endruleset;

ruleset p: psn_t; good: boolean do
  rule "payload ends"
    flight[p] & response_room()
  ==>
  begin
    assert state = PLACING | state = PULLING "payload end of a message that is not placing";
    flight[p] := false;
    if good then
      assert flight_use[p] = buffer "packet placed into another message's buffer";
      assert !delivered[flight_use[p]][p] "packet placed twice";
      delivered[flight_use[p]][p] := true;
      placed[p] := true;
      respond(ACK, gen, p, placed_count(), true);
      if placed_count() = PACKETS then
        state := DONE;
      endif;
    endif;
    undefine flight_use[p];
  end;
endruleset;

rule "host posts a receive"
  receives < USES & !posted & receives <= sender_use & response_room()
==>
begin
  if stored then
    assert state = RESTARTED & gen = stored_gen "stored header of a message that is not restarted";
    stored := false;
    undefine stored_gen;
    state := PULLING;
    buffer := receives;
    clear_window();
    respond(PULL, gen, 0, 0, false);
  else
    posted := true;
    posted_use := receives;
  endif;
  receives := receives + 1;
end;

-- SENDER RULES

ruleset p: psn_t do
  rule "sender sends or repeats a packet"
    sender_room() & sender_use < USES & !acked[p] &
    (phase = SENDING | phase = PULLED_DATA | (phase = WAITING & p = 0))
  ==>
  begin
    if phase = PULLED_DATA then
      send(PULLED, p);
    elsif p = 0 then
      send(FIRST, p);
    else
      send(EAGER, p);
    endif;
  end;
endruleset;

procedure next_attempt();
begin
  assert sender_gen < GENS - 1 "out of generations";
  sender_gen := sender_gen + 1;
  for p: psn_t do
    acked[p] := false;
  endfor;
end;

ruleset s: slot_t do
  rule "sender takes a response"
    to_sender[s].valid
  ==>
  var r: response_t;
  begin
    r := to_sender[s];
    to_sender[s].valid := false;
    undefine to_sender[s].kind;
    undefine to_sender[s].gen;
    undefine to_sender[s].psn;
    undefine to_sender[s].count;
    if sender_use < USES & r.gen = sender_gen then
      switch r.kind
      case ACK:
        assert phase = SENDING | phase = PULLED_DATA "ACK while waiting for a pull";
        acked[r.psn] := true;
        if r.count = PACKETS then
          for p: psn_t do
            assert delivered[sender_use][p] "message acknowledged but not delivered";
          endfor;
          sender_use := sender_use + 1;
          if sender_use < USES then
            next_attempt();
            phase := SENDING;
          else
            phase := FINISHED;
          endif;
        endif;
      case WAIT:
        if phase = SENDING then
          phase := WAITING;
        endif;
      case RETRY_REQ:
        assert phase = SENDING "retry request of a stored or pulled message";
        next_attempt();
      case PULL:
        assert phase != PULLED_DATA | REPEAT_RESPONSE "second pull";
        if phase != PULLED_DATA then
          phase := PULLED_DATA;
          for p: psn_t do
            acked[p] := false;
          endfor;
        endif;
      endswitch;
    endif;
  end;
endruleset;

-- NETWORK LOSS

ruleset s: slot_t do
  rule "network loses a packet"
    to_engine[s].valid & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    to_engine[s].valid := false;
    undefine to_engine[s].cls;
    undefine to_engine[s].psn;
    undefine to_engine[s].gen;
    undefine to_engine[s].use;
  end;

  rule "network loses a response"
    to_sender[s].valid & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    to_sender[s].valid := false;
    undefine to_sender[s].kind;
    undefine to_sender[s].gen;
    undefine to_sender[s].psn;
    undefine to_sender[s].count;
  end;
endruleset;

startstate
begin
  state := IDLE;
  undefine gen;
  clear_window();
  undefine buffer;
  posted := false;
  undefine posted_use;
  stored := false;
  undefine stored_gen;
  receives := 0;
  refusals := 0;
  sender_use := 0;
  sender_gen := 0;
  phase := SENDING;
  for p: psn_t do
    acked[p] := false;
  endfor;
  for s: slot_t do
    to_engine[s].valid := false;
    undefine to_engine[s].cls;
    undefine to_engine[s].psn;
    undefine to_engine[s].gen;
    undefine to_engine[s].use;
    to_sender[s].valid := false;
    undefine to_sender[s].kind;
    undefine to_sender[s].gen;
    undefine to_sender[s].psn;
    undefine to_sender[s].count;
  endfor;
  losses := 0;
  for u: use_t do
    for p: psn_t do
      delivered[u][p] := false;
    endfor;
  endfor;
end;

-- PROPERTIES

invariant "a finished message was delivered"
  forall u: use_t do
    u < sender_use -> forall p: psn_t do delivered[u][p] endforall
  endforall;

liveness "every message is delivered"
  sender_use = USES;

-- REACHED, so that the checks above are not empty
cover "a first packet is refused" state = RETRY;
cover "a message is pulled" state = PULLING;
cover "the sender waits for a pull" phase = WAITING;
cover "a message is placed eagerly and done" state = DONE & sender_use = 0;
cover "the network lost all it may" losses = LOSSES;
cover "both messages delivered" sender_use = USES;
