-- sizes: five sub-reads on three entries and two slots reach a full table, two
-- joins marked by one event, a join due on entry and a failed slot
const
  ENTRIES : 3;
  SLOTS : 2;
  REQUESTS : 5;
  FAILURES : 1;
  GENERATIONS : 2;

  -- design switches: the entry write a cycle after the allocation, the
  -- settle cycles after an allocation, the join counted a cycle after the
  -- carve, and four rules that the variants drop
  WRITE_STAGE : true;
  SETTLE : 3;
  JOIN_STAGE : true;
  NO_LOOKUP_HOLD : false;
  DONE_AT_EVENT : false;
  FREE_DURING_READBACK : false;
  LEAVE_AT_SELECT : false;

type
  entry_t : 0..ENTRIES-1;
  slot_t : 0..SLOTS-1;
  request_t : 0..REQUESTS-1;
  generation_t : 0..GENERATIONS-1;

  kind_t : enum { PLAIN, REBUILD };
  status_t : enum { UNUSED, WRITING, WAITING, DUE, COMPLETING, OFFERED, READING, SERVED, FAILED };

  request_rec : record
    status : status_t;
    kind : kind_t;
    slot : slot_t;
    generation : generation_t;
  end;

  entry_rec : record
    valid : boolean;
    due : boolean;
    fail : boolean;
    request : request_t;
  end;

  -- complete stands for the last member arriving, done for the bit that a
  -- join reads
  slot_rec : record
    valid : boolean;
    complete : boolean;
    done : boolean;
    failed : boolean;
    event_pending : boolean;
    joins : 0..REQUESTS;
    generation : generation_t;
  end;

var
  request : array [request_t] of request_rec;
  requests : 0..REQUESTS;
  failures : 0..FAILURES;
  entry : array [entry_t] of entry_rec;

  -- allocation search, settle count and write register
  free_any : boolean;
  free_index : entry_t;
  next_valid : boolean;
  next_index : entry_t;
  settle : 0..SETTLE;
  write_valid : boolean;
  write_index : entry_t;
  write_request : request_t;

  -- unit completion stages
  completion_live : boolean;
  completion_request : request_t;
  completion_match : array [entry_t] of boolean;
  completion_matched : request_t;

  -- slot event stages
  event_loaded : boolean;
  event_marking : boolean;
  event_slot : slot_t;
  event_failed : boolean;
  event_match : array [entry_t] of boolean;

  -- select and its outputs
  select_busy : boolean;
  pick_index : entry_t;
  readback_valid : boolean;
  readback_request : request_t;
  fail_valid : boolean;
  fail_request : request_t;

  -- rebuild unit: slot table, held event and active read-back
  slot : array [slot_t] of slot_rec;
  join_held : boolean;
  join_held_slot : slot_t;
  event_locked : boolean;
  event_held : slot_t;
  reading : boolean;
  reading_request : request_t;

function lowest_free_slot() : slot_t;
begin
  for s : slot_t do
    if !slot[s].valid then
      return s;
    end;
  end;
  error "no free slot";
end;

function holds_join(r : request_t; s : slot_t) : boolean;
begin
  return (request[r].status = WRITING | request[r].status = WAITING | request[r].status = DUE
          | (request[r].status = OFFERED & !LEAVE_AT_SELECT))
    & request[r].kind = REBUILD & request[r].slot = s
    & request[r].generation = slot[s].generation;
end;

function held_joins(s : slot_t) : 0..1;
begin
  return (JOIN_STAGE & join_held & join_held_slot = s) ? 1 : 0;
end;

function join_count(s : slot_t) : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for r : request_t do
    if holds_join(r, s) then
      count := count + 1;
    end;
  end;
  return count;
end;

function entry_count(r : request_t) : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if entry[e].valid & entry[e].request = r then
      count := count + 1;
    end;
  end;
  return count;
end;

-- the entry of request r is written with the slot state of this cycle
procedure write_entry(e : entry_t; r : request_t);
var s : slot_t;
begin
  if entry[e].valid then
    error "an allocation overwrites a valid entry";
  end;
  entry[e].valid := true;
  entry[e].request := r;
  entry[e].due := false;
  entry[e].fail := false;
  request[r].status := WAITING;
  if request[r].kind = REBUILD then
    s := request[r].slot;
    if slot[s].valid & (slot[s].done | slot[s].failed) then
      entry[e].due := true;
      entry[e].fail := slot[s].failed;
      request[r].status := DUE;
      cover "join due on entry" true;
    end;
  end;
end;

procedure finish_request(r : request_t; status : status_t);
begin
  undefine request[r];
  request[r].status := status;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure reset_state();
begin
  undefine request;
  for r : request_t do
    request[r].status := UNUSED;
  end;
  requests := 0;
  failures := 0;
  undefine entry;
  for e : entry_t do
    entry[e].valid := false;
  end;

  free_any := true;
  free_index := 0;
  next_valid := false;
  undefine next_index;
  settle := SETTLE - 1;
  write_valid := false;
  undefine write_index;
  undefine write_request;

  completion_live := false;
  undefine completion_request;
  for e : entry_t do
    completion_match[e] := false;
    event_match[e] := false;
  end;
  undefine completion_matched;

  event_loaded := false;
  event_marking := false;
  undefine event_slot;
  undefine event_failed;

  select_busy := false;
  undefine pick_index;
  readback_valid := false;
  undefine readback_request;
  fail_valid := false;
  undefine fail_request;

  undefine slot;
  for s : slot_t do
    slot[s].valid := false;
    slot[s].generation := 0;
  end;
  join_held := false;
  undefine join_held_slot;
  event_locked := false;
  undefine event_held;
  reading := false;
  undefine reading_request;
end;

startstate "reset"
begin
  reset_state();
end;

-- one rule is one clock cycle. carve: 0 none, 1 plain sub-read, 2 rebuild
-- sub-read on a new slot, 3 + s join of slot s. action: 0 none, 1 + s last
-- member of slot s, 1 + SLOTS + s failure of slot s. completion: 0 none,
-- 1 + e unit completion of the sub-read in entry e. finish: the active
-- read-back reads its last line. fail_ready: the fail output is taken.
ruleset carve : 0..SLOTS+2; action : 0..2*SLOTS; completion : 0..ENTRIES;
        finish : boolean; fail_ready : boolean do
  rule "cycle"
    (finish -> reading)
    & (fail_ready -> fail_valid)
    & (completion > 0 ->
         (entry[completion - 1].valid
          & request[entry[completion - 1].request].status = WAITING
          & request[entry[completion - 1].request].kind = PLAIN))
    & (carve > 0 -> (requests < REQUESTS & next_valid & settle = 0))
    & (carve = 2 -> exists s : slot_t do !slot[s].valid end)
    & (carve >= 3 -> (slot[carve - 3].valid & !slot[carve - 3].failed))
    & (action > 0 ->
         (slot[(action - 1) % SLOTS].valid & !slot[(action - 1) % SLOTS].complete
          & !slot[(action - 1) % SLOTS].failed))
    & (action > SLOTS -> failures < FAILURES)
  ==>
  var
    old_request : array [request_t] of request_rec;
    old_entry : array [entry_t] of entry_rec;
    old_slot : array [slot_t] of slot_rec;
    old_free_any : boolean;
    old_free_index : entry_t;
    old_next_index : entry_t;
    old_event_locked : boolean;
    old_event_loaded : boolean;
    old_event_marking : boolean;
    old_completion_live : boolean;
    old_completion_request : request_t;
    r : request_t;
    e : entry_t;
    s : slot_t;
    alloc_fire : boolean;
    join_slot : slot_t;
    new_slot : boolean;
    select_open : boolean;
    readback_take : boolean;
    fail_take : boolean;
    event_taken : boolean;
    join : array [slot_t] of boolean;
    lookup : array [slot_t] of boolean;
    leave : array [slot_t] of boolean;
    free_now : array [slot_t] of boolean;
  begin
    for i : request_t do
      old_request[i] := request[i];
    end;
    for i : entry_t do
      old_entry[i] := entry[i];
    end;
    for i : slot_t do
      old_slot[i] := slot[i];
    end;
    old_free_any := free_any;
    if free_any then
      old_free_index := free_index;
    end;
    if next_valid then
      old_next_index := next_index;
    end;
    old_event_locked := event_locked;
    old_event_loaded := event_loaded;
    old_event_marking := event_marking;
    old_completion_live := completion_live;
    if completion_live then
      old_completion_request := completion_request;
    end;

    -- cycle signals
    alloc_fire := carve > 0;
    new_slot := carve = 2;
    if carve = 2 then
      join_slot := lowest_free_slot();
    elsif carve >= 3 then
      join_slot := carve - 3;
    end;
    select_open := !select_busy & !readback_valid & !fail_valid;
    readback_take := readback_valid & !reading;
    fail_take := fail_valid & fail_ready;
    event_taken := event_locked & event_marking;
    for i : slot_t do
      if JOIN_STAGE then
        join[i] := join_held & join_held_slot = i;
      else
        join[i] := carve >= 2 & join_slot = i;
      end;
      lookup[i] := JOIN_STAGE & !NO_LOOKUP_HOLD & carve >= 3 & join_slot = i;
      if LEAVE_AT_SELECT then
        leave[i] := select_busy & request[entry[pick_index].request].slot = i;
      else
        leave[i] := (readback_take & request[readback_request].slot = i)
          | (fail_take & request[fail_request].slot = i);
      end;
      free_now[i] := slot[i].valid & (slot[i].done | slot[i].failed) & slot[i].joins = 0
        & !slot[i].event_pending & !join[i] & !lookup[i]
        & (FREE_DURING_READBACK | !(reading & request[reading_request].slot = i));
    end;

    -- read-back in the rebuild unit
    if finish then
      r := reading_request;
      s := request[r].slot;
      if !slot[s].valid | slot[s].generation != request[r].generation then
        error "a slot is reused while a sub-read still reads it back";
      end;
      finish_request(r, SERVED);
      reading := false;
      undefine reading_request;
    end;
    if readback_take then
      r := readback_request;
      if request[r].status != OFFERED then
        error "a read-back is accepted for a sub-read that was not offered";
      end;
      request[r].status := READING;
      reading := true;
      reading_request := r;
      readback_valid := false;
      undefine readback_request;
    end;
    if fail_take then
      r := fail_request;
      if request[r].status != OFFERED then
        error "a failure is accepted for a sub-read that was not offered";
      end;
      finish_request(r, FAILED);
      fail_valid := false;
      undefine fail_request;
    end;

    -- select, second cycle
    if select_busy then
      e := pick_index;
      if !old_entry[e].valid | !old_entry[e].due then
        error "the select frees an entry that is not due";
      end;
      r := old_entry[e].request;
      if request[r].status != DUE then
        error "the select serves a sub-read twice";
      end;
      s := request[r].slot;
      if old_entry[e].fail != old_slot[s].failed then
        error "a sub-read leaves with the wrong failed bit";
      end;
      request[r].status := OFFERED;
      if old_entry[e].fail then
        fail_valid := true;
        fail_request := r;
      else
        readback_valid := true;
        readback_request := r;
      end;
      clear_entry(e);
    end;

    -- completion, third cycle
    for i : entry_t do
      if completion_match[i] then
        r := completion_matched;
        if !old_entry[i].valid | old_entry[i].request != r | request[r].status != COMPLETING then
          error "a completion frees an entry that is not its own";
        end;
        finish_request(r, SERVED);
        clear_entry(i);
      end;
    end;

    -- slot event, marking cycle
    if event_marking then
      for i : entry_t do
        if event_match[i] then
          if !old_entry[i].valid | old_entry[i].due then
            error "an entry changes between an event's match and its marking";
          end;
          r := old_entry[i].request;
          if request[r].kind != REBUILD | request[r].slot != event_slot
             | request[r].generation != old_slot[event_slot].generation
             | request[r].status != WAITING then
            error "an event marks an entry that does not wait on its slot";
          end;
          entry[i].due := true;
          entry[i].fail := event_failed;
          request[r].status := DUE;
        end;
      end;
      if (exists i : entry_t do event_match[i] end)
         & (exists i : entry_t do exists j : entry_t do i < j & event_match[i] & event_match[j] end end) then
        cover "an event marks two entries at once" true;
      end;
    end;

    -- entry write, reading the done and failed bits of this cycle
    if WRITE_STAGE & write_valid then
      if old_entry[write_index].valid then
        error "an allocation overwrites a valid entry";
      end;
      write_entry(write_index, write_request);
    end;

    -- allocation
    if alloc_fire then
      r := requests;
      requests := requests + 1;
      request[r].status := WRITING;
      if carve = 1 then
        request[r].kind := PLAIN;
      else
        request[r].kind := REBUILD;
        request[r].slot := join_slot;
        request[r].generation := slot[join_slot].generation;
      end;
      if WRITE_STAGE then
        write_valid := true;
        write_index := old_next_index;
        write_request := r;
      else
        if old_entry[old_next_index].valid then
          error "an allocation overwrites a valid entry";
        end;
        write_entry(old_next_index, r);
      end;
    elsif WRITE_STAGE then
      write_valid := false;
      undefine write_index;
      undefine write_request;
    end;

    -- free search on the table of this cycle, two stages
    next_valid := old_free_any;
    if old_free_any then
      next_index := old_free_index;
    else
      undefine next_index;
    end;
    free_any := exists i : entry_t do !old_entry[i].valid end;
    if free_any then
      for i : entry_t do
        if !old_entry[i].valid & (forall j : entry_t do j < i -> old_entry[j].valid end) then
          free_index := i;
        end;
      end;
    else
      undefine free_index;
    end;
    if alloc_fire then
      settle := SETTLE;
    elsif settle > 0 then
      settle := settle - 1;
    end;

    -- completion, first and second cycles
    for i : entry_t do
      completion_match[i] := old_completion_live & old_entry[i].valid
        & old_request[old_entry[i].request].kind = PLAIN
        & old_entry[i].request = old_completion_request;
    end;
    if old_completion_live then
      completion_matched := old_completion_request;
    else
      undefine completion_matched;
    end;
    if completion > 0 then
      r := old_entry[completion - 1].request;
      request[r].status := COMPLETING;
      completion_live := true;
      completion_request := r;
    else
      completion_live := false;
      undefine completion_request;
    end;

    -- slot event, load and match cycles
    for i : entry_t do
      event_match[i] := old_event_loaded & old_entry[i].valid & !old_entry[i].due
        & old_request[old_entry[i].request].kind = REBUILD
        & old_request[old_entry[i].request].slot = event_slot;
    end;
    event_loaded := old_event_locked & !old_event_loaded & !old_event_marking;
    event_marking := old_event_loaded;
    if !old_event_loaded & !old_event_marking then
      if old_event_locked then
        event_slot := event_held;
        event_failed := old_slot[event_held].failed;
      else
        undefine event_slot;
        undefine event_failed;
      end;
    elsif old_event_marking then
      undefine event_slot;
      undefine event_failed;
    end;

    -- select, first cycle
    select_busy := select_open & (exists i : entry_t do old_entry[i].valid & old_entry[i].due end);
    if select_busy then
      for i : entry_t do
        if old_entry[i].valid & old_entry[i].due
           & (forall j : entry_t do j < i -> !(old_entry[j].valid & old_entry[j].due) end) then
          pick_index := i;
        end;
      end;
    else
      undefine pick_index;
    end;

    -- slot table
    for i : slot_t do
      if new_slot & join_slot = i then
        slot[i].valid := true;
        slot[i].complete := false;
        slot[i].done := false;
        slot[i].failed := false;
        slot[i].event_pending := false;
        slot[i].joins := join[i] ? 1 : 0;
      elsif slot[i].valid then
        if free_now[i] then
          slot[i].valid := false;
          undefine slot[i].complete;
          undefine slot[i].done;
          undefine slot[i].failed;
          undefine slot[i].event_pending;
          undefine slot[i].joins;
          slot[i].generation := (slot[i].generation + 1) % GENERATIONS;
        else
          if action = 1 + i then
            slot[i].complete := true;
            if !DONE_AT_EVENT then
              slot[i].done := true;
            end;
          end;
          if action = 1 + SLOTS + i then
            slot[i].failed := true;
            failures := failures + 1;
          end;
          if action = 1 + i | action = 1 + SLOTS + i then
            slot[i].event_pending := true;
          elsif event_taken & event_held = i then
            slot[i].event_pending := false;
            if DONE_AT_EVENT & !old_slot[i].failed then
              slot[i].done := true;
            end;
          end;
          slot[i].joins := slot[i].joins
            + (join[i] ? 1 : 0) - (leave[i] ? 1 : 0);
        end;
      end;
    end;

    -- join counted in the next cycle
    if JOIN_STAGE & carve >= 2 then
      join_held := true;
      join_held_slot := join_slot;
    else
      join_held := false;
      undefine join_held_slot;
    end;

    -- event held by the rebuild unit until the marking cycle
    if old_event_locked then
      if event_taken then
        event_locked := false;
        undefine event_held;
      end;
    elsif exists i : slot_t do old_slot[i].valid & old_slot[i].event_pending end then
      event_locked := true;
      for i : slot_t do
        if old_slot[i].valid & old_slot[i].event_pending
           & (forall j : slot_t do j < i -> !(old_slot[j].valid & old_slot[j].event_pending) end) then
          event_held := i;
        end;
      end;
    end;
  end;
end;

-- the end of a run starts the next one, so that every other state without a
-- move is a deadlock
rule "next run"
  requests = REQUESTS
  & forall r : request_t do request[r].status = SERVED | request[r].status = FAILED end
  & forall s : slot_t do !slot[s].valid end
==>
begin
  reset_state();
end;

invariant "a join count equals the joins outstanding"
  forall s : slot_t do
    slot[s].valid -> slot[s].joins + held_joins(s) = join_count(s)
  end;

invariant "no slot is freed with joins outstanding"
  forall r : request_t do
    ((request[r].status = WRITING | request[r].status = WAITING
      | request[r].status = DUE | request[r].status = OFFERED)
     & request[r].kind = REBUILD) ->
      (slot[request[r].slot].valid
       & slot[request[r].slot].generation = request[r].generation)
  end;

invariant "no slot is freed while a sub-read reads it back"
  reading ->
    (slot[request[reading_request].slot].valid
     & slot[request[reading_request].slot].generation = request[reading_request].generation);

invariant "every waiting sub-read holds exactly one entry"
  forall r : request_t do
    ((request[r].status = WAITING | request[r].status = DUE | request[r].status = COMPLETING)
       -> entry_count(r) = 1)
    & (!(request[r].status = WAITING | request[r].status = DUE | request[r].status = COMPLETING)
       -> entry_count(r) = 0)
  end;
