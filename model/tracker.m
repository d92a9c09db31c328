-- sizes: five sub-reads on three entries and two slots give two joins around
-- one event while a completion and an allocation share the cycle
const
  ENTRIES : 3;
  SLOTS : 2;
  REQUESTS : 5;
  GENERATIONS : 4;

  -- design switches, all false in the specified design
  NO_JOIN_BYPASS : false;
  LEAVE_AT_SELECT : false;
  NO_DONE_STATE : false;

type
  entry_t : 0..ENTRIES-1;
  slot_t : 0..SLOTS-1;
  request_t : 0..REQUESTS-1;
  generation_t : 0..GENERATIONS-1;
  queue_count_t : 0..REQUESTS;

  kind_t : enum { SUB, REBUILD };
  status_t : enum { UNUSED, WAITING, COMPLETING, READING, SERVED };

  request_rec : record
    status : status_t;
    kind : kind_t;
    slot : slot_t;
    generation : generation_t;
  end;

  entry_rec : record
    valid : boolean;
    request : request_t;
  end;

  slot_rec : record
    valid : boolean;
    done : boolean;
    event_sent : boolean;
    joins : 0..REQUESTS;
    generation : generation_t;
  end;

  -- the select-and-update stage, loaded with a registered match vector
  update_rec : record
    valid : boolean;
    event : boolean;
    first : boolean;
    slot : slot_t;
    request : request_t;
    match : array [entry_t] of boolean;
  end;

var
  request : array [request_t] of request_rec;
  requests : 0..REQUESTS;
  entry : array [entry_t] of entry_rec;
  slot : array [slot_t] of slot_rec;
  update : update_rec;
  readback : array [request_t] of request_t;
  readback_count : queue_count_t;

function free_entry_exists() : boolean;
begin
  return exists e : entry_t do !entry[e].valid end;
end;

function lowest_free_entry(valid : array [entry_t] of boolean) : entry_t;
begin
  for e : entry_t do
    if !valid[e] then
      return e;
    end;
  end;
  error "no free entry";
end;

function lowest_match() : entry_t;
begin
  for e : entry_t do
    if update.match[e] then
      return e;
    end;
  end;
  error "empty match vector";
end;

function match_count() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if update.match[e] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- the update stage is free in the next cycle
function update_free_next() : boolean;
begin
  return !update.valid | match_count() <= 1;
end;

-- the event reaches the update stage in this cycle
function event_now(s : slot_t) : boolean;
begin
  return update.valid & update.event & update.first & update.slot = s;
end;

function join_sees_done(s : slot_t) : boolean;
begin
  return slot[s].valid & !NO_DONE_STATE & (slot[s].done | event_now(s));
end;

function waiting_joins(s : slot_t) : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for r : request_t do
    if request[r].status != UNUSED & request[r].status != SERVED
       & request[r].kind = REBUILD & request[r].slot = s
       & (request[r].status != READING | !LEAVE_AT_SELECT)
       & request[r].generation = slot[s].generation then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push_readback(r : request_t);
begin
  readback[readback_count] := r;
  readback_count := readback_count + 1;
  request[r].status := READING;
  if LEAVE_AT_SELECT then
    slot[request[r].slot].joins := slot[request[r].slot].joins - 1;
  end;
end;

startstate "reset"
begin
  undefine request;
  for r : request_t do
    request[r].status := UNUSED;
  end;
  requests := 0;
  undefine entry;
  for e : entry_t do
    entry[e].valid := false;
  end;
  undefine slot;
  for s : slot_t do
    slot[s].valid := false;
    slot[s].generation := 0;
  end;
  undefine update;
  update.valid := false;
  undefine readback;
  readback_count := 0;
end;

-- one rule is one clock cycle. allocation: 0 none, 1 sub-read, 2 + s join of
-- slot s. input: 0 none, 1 + r completion of request r, 1 + REQUESTS + s event
-- of slot s. finish: the oldest read-back ends in this cycle.
ruleset allocation : 0..SLOTS+1; input : 0..REQUESTS+SLOTS; finish : boolean do
  rule "cycle"
    (allocation > 0 -> requests < REQUESTS)
    & (allocation = 1 -> free_entry_exists())
    & (allocation >= 2 -> (join_sees_done(allocation - 2) | free_entry_exists()))
    & (input > 0 -> update_free_next())
    & ((input >= 1 & input <= REQUESTS) ->
         (request[input - 1].status = WAITING & request[input - 1].kind = SUB))
    & (input > REQUESTS ->
         (slot[input - REQUESTS - 1].valid & !slot[input - REQUESTS - 1].event_sent))
    & (finish -> readback_count > 0)
  ==>
  var
    old_valid : array [entry_t] of boolean;
    old_entry : array [entry_t] of entry_rec;
    e : entry_t;
    r : request_t;
    s : slot_t;
    new_entry : entry_t;
    allocated : boolean;
    next : update_rec;
  begin
    for i : entry_t do
      old_valid[i] := entry[i].valid;
      old_entry[i] := entry[i];
    end;
    allocated := false;

    -- read-back end
    if finish then
      r := readback[0];
      s := request[r].slot;
      if !slot[s].valid | slot[s].generation != request[r].generation then
        error "a slot is reused while a sub-read still reads it back";
      end;
      request[r].status := SERVED;
      if !LEAVE_AT_SELECT then
        slot[s].joins := slot[s].joins - 1;
      end;
      readback_count := readback_count - 1;
      for i : request_t do
        if i < readback_count then
          readback[i] := readback[i + 1];
        else
          undefine readback[i];
        end;
      end;
    end;

    -- select and update
    if update.valid then
      if update.event & update.first then
        slot[update.slot].done := true;
      end;
      if match_count() > 0 then
        e := lowest_match();
        if !entry[e].valid then
          error "the update stage writes an entry that is not valid";
        end;
        r := entry[e].request;
        if update.event then
          if request[r].kind != REBUILD | request[r].slot != update.slot
             | request[r].generation != slot[update.slot].generation
             | request[r].status != WAITING then
            error "an event updates an entry that does not wait on its slot";
          end;
          push_readback(r);
        else
          if r != update.request | request[r].status != COMPLETING then
            error "a completion updates another entry";
          end;
          request[r].status := SERVED;
        end;
        undefine entry[e];
        entry[e].valid := false;
        update.match[e] := false;
      end;
    end;

    -- allocation, with the join decided in the update stage
    if allocation = 1 then
      new_entry := lowest_free_entry(old_valid);
      entry[new_entry].valid := true;
      entry[new_entry].request := requests;
      request[requests].status := WAITING;
      request[requests].kind := SUB;
      allocated := true;
      requests := requests + 1;
    elsif allocation >= 2 then
      s := allocation - 2;
      r := requests;
      requests := requests + 1;
      if !slot[s].valid then
        slot[s].valid := true;
        slot[s].done := false;
        slot[s].event_sent := false;
        slot[s].joins := 0;
      end;
      slot[s].joins := slot[s].joins + 1;
      request[r].kind := REBUILD;
      request[r].slot := s;
      request[r].generation := slot[s].generation;
      if join_sees_done(s) then
        push_readback(r);
        cover "join goes straight to read-back" true;
      else
        new_entry := lowest_free_entry(old_valid);
        entry[new_entry].valid := true;
        entry[new_entry].request := r;
        request[r].status := WAITING;
        allocated := true;
      end;
    end;

    -- match against every valid entry, registered for the next cycle
    next := update;
    if update.valid & match_count() = 0 then
      undefine next;
      next.valid := false;
    end;
    next.first := false;
    if input > 0 then
      undefine next;
      next.valid := true;
      next.first := true;
      if input <= REQUESTS then
        r := input - 1;
        next.event := false;
        next.request := r;
        request[r].status := COMPLETING;
        for i : entry_t do
          next.match[i] := old_valid[i] & old_entry[i].request = r;
        end;
      else
        s := input - REQUESTS - 1;
        next.event := true;
        next.slot := s;
        slot[s].event_sent := true;
        for i : entry_t do
          next.match[i] := old_valid[i]
            & request[old_entry[i].request].kind = REBUILD
            & request[old_entry[i].request].slot = s;
        end;
        if allocated & !NO_JOIN_BYPASS & allocation = s + 2 then
          next.match[new_entry] := true;
          cover "join bypassed into the event's match vector" true;
        end;
      end;
    end;
    update := next;

    -- slot free
    for i : slot_t do
      if slot[i].valid & slot[i].done & slot[i].joins = 0 then
        undefine slot[i].done;
        undefine slot[i].event_sent;
        undefine slot[i].joins;
        slot[i].valid := false;
        slot[i].generation := (slot[i].generation + 1) % GENERATIONS;
      end;
    end;
  end;
end;

invariant "no slot is freed with joins outstanding"
  forall s : slot_t do
    (slot[s].valid -> slot[s].joins = waiting_joins(s))
    & (!slot[s].valid -> waiting_joins(s) = 0)
  end;

invariant "every waiting sub-read holds exactly one entry"
  forall r : request_t do
    (request[r].status = WAITING | request[r].status = COMPLETING) ->
      exists e : entry_t do entry[e].valid & entry[e].request = r
        & forall f : entry_t do (f != e & entry[f].valid) -> entry[f].request != r end
      end
  end;

invariant "a read-back reads its own slot"
  forall i : request_t do
    i < readback_count ->
      (slot[request[readback[i]].slot].valid
       & slot[request[readback[i]].slot].generation = request[readback[i]].generation)
  end;

liveness "every sub-read is served"
  forall r : request_t do request[r].status = UNUSED | request[r].status = SERVED end
  & requests = REQUESTS;
