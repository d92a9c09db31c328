-- sizes: two host reads of up to two units collide on three blocks, two
-- entries and two slots, and a stripe of width 3 reads a member on each lane
const
  LANES : 2;
  BLOCKS : 3;
  ENTRIES : 2;
  SLOTS : 2;
  MEMBERS : 2;
  LINES : 2;
  READS : 2;
  UNITS : 4;
  MEMBER_LIMIT : 2;
  LANE_RESETS : 1;
  CORE_RESETS : 1;
  ERRORS : 0;
  FLUSHES : LANE_RESETS + CORE_RESETS + 1;
  SEQUENCES : 16;
  TAGS : 7;

  -- design switches, all false in the specified design
  NO_FLUSH_BARRIER : false;
  EARLY_SLOT_FREE : false;
  EARLY_BLOCK_FREE : false;
  ANY_ANSWER_CLEARS : false;
  UNTAGGED_ANSWER : false;
  TAG_ONLY : false;

type
  lane_t : 0..LANES-1;
  block_t : 0..BLOCKS-1;
  slot_t : 0..SLOTS-1;
  member_t : 0..MEMBERS-1;
  line_count_t : 0..LINES;
  unit_t : 0..UNITS-1;
  tag_t : 0..TAGS-1;
  flush_count_t : 0..FLUSHES;
  sequence_t : 0..SEQUENCES-1;

  unit_kind_t : enum { HEALTHY, SUB, REBUILD };
  block_state_t : enum { FREE, WAITING, COMPLETE, FAILED };
  member_state_t : enum { UNSENT, SENT, HALF, RECEIVED, ABORTED, FLUSHED };
  beat_kind_t : enum { FIRST, LAST, ANSWER };

  -- read shapes: units in sector order (S sub-read, P plain, R rebuild)
  shape_t : enum { H, HH, S, SS, R, RR, PR, RP };

  block_rec : record
    state : block_state_t;
    kind : unit_kind_t;
    owner : unit_t;
    lane : lane_t;
    slot : slot_t;
    lines : line_count_t;
  end;

  slot_rec : record
    valid : boolean;
    key : lane_t;
    failed : boolean;
    joins : 0..ENTRIES;
    member : array [member_t] of member_state_t;
  end;

  backend_rec : record
    pending : array [tag_t] of boolean;
    data : array [tag_t] of unit_t;
    held : array [tag_t] of flush_count_t;
    flushes : flush_count_t;
    answered : sequence_t;
    busy : boolean;
    tag : tag_t;
  end;

  beat_rec : record
    valid : boolean;
    kind : beat_kind_t;
    tag : tag_t;
    data : unit_t;
    sequence : sequence_t;
    failed : boolean;
  end;

  lane_rec : record
    flush_to_send : boolean;
    flush_pending : boolean;
    sequence : sequence_t;
    in_transfer : boolean;
  end;

  splitter_rec : record
    busy : boolean;
    shape : shape_t;
    key : lane_t;
    sector : 0..1;
  end;

var
  reads : 0..READS;
  carved : 0..UNITS;
  returned : 0..UNITS;
  splitter : splitter_rec;

  block : array [block_t] of block_rec;
  free_list : array [block_t] of block_t;
  free_count : 0..BLOCKS;
  return_queue : array [block_t] of block_t;
  return_count : 0..BLOCKS;

  slot : array [slot_t] of slot_rec;
  members_in_flight : 0..MEMBER_LIMIT;

  backend : array [lane_t] of backend_rec;
  link : array [lane_t] of beat_rec;
  lane : array [lane_t] of lane_rec;
  lane_resets : 0..LANE_RESETS;
  core_resets : 0..CORE_RESETS;
  errors : 0..ERRORS;

-- tags

function unit_tag(b : block_t) : tag_t;
begin
  return b;
end;

function member_tag(s : slot_t; m : member_t) : tag_t;
begin
  return BLOCKS + s * MEMBERS + m;
end;

-- the page of key k is read on lane k and its members on the lanes after it
function member_lane(k : lane_t; m : member_t) : lane_t;
begin
  return (k + m + 1) % LANES;
end;

function lane_clear(l : lane_t) : boolean;
begin
  return !lane[l].flush_pending & !lane[l].flush_to_send;
end;

-- splitter

function shape_units(shape : shape_t) : 1..2;
begin
  switch shape
    case H, S, R : return 1;
    else return 2;
  end;
end;

function unit_kind(shape : shape_t; sector : 0..1) : unit_kind_t;
begin
  switch shape
    case H, HH : return HEALTHY;
    case S, SS : return SUB;
    case R, RR : return REBUILD;
    case PR : if sector = 0 then return SUB; else return REBUILD; end;
    case RP : if sector = 0 then return REBUILD; else return SUB; end;
  end;
end;

function entries_used() : 0..BLOCKS;
var count : 0..BLOCKS;
begin
  count := 0;
  for b : block_t do
    if block[b].state = WAITING & block[b].kind != HEALTHY then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_live(s : slot_t; k : lane_t) : boolean;
begin
  return slot[s].valid & slot[s].key = k & !slot[s].failed;
end;

function slot_done(s : slot_t) : boolean;
begin
  return slot[s].valid & !slot[s].failed
    & forall m : member_t do slot[s].member[m] = RECEIVED end;
end;

function slot_draining(s : slot_t) : boolean;
begin
  return exists m : member_t do
    slot[s].member[m] = SENT | slot[s].member[m] = HALF | slot[s].member[m] = ABORTED
  end;
end;

function joined(s : slot_t) : 0..BLOCKS;
var count : 0..BLOCKS;
begin
  count := 0;
  for b : block_t do
    if block[b].state = WAITING & block[b].kind = REBUILD & block[b].slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function carve_ready() : boolean;
var kind : unit_kind_t;
begin
  if !splitter.busy | free_count = 0 then
    return false;
  end;
  kind := unit_kind(splitter.shape, splitter.sector);
  switch kind
    case HEALTHY :
      return lane_clear(splitter.key);
    case SUB :
      return lane_clear(splitter.key) & entries_used() < ENTRIES;
    case REBUILD :
      return entries_used() < ENTRIES
        & exists s : slot_t do slot_live(s, splitter.key) | !slot[s].valid end;
  end;
end;

procedure send_command(l : lane_t; t : tag_t; d : unit_t);
begin
  if backend[l].pending[t] then
    error "a command tag is issued twice on one lane";
  end;
  backend[l].pending[t] := true;
  backend[l].data[t] := d;
  backend[l].held[t] := backend[l].flushes;
end;

procedure clear_beat(l : lane_t);
begin
  undefine link[l];
  link[l].valid := false;
end;

procedure free_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].valid := false;
end;

procedure engine_reset();
begin
  splitter.busy := false;
  undefine splitter.shape;
  undefine splitter.key;
  undefine splitter.sector;
  undefine block;
  undefine return_queue;
  for b : block_t do
    block[b].state := FREE;
    free_list[b] := b;
  end;
  free_count := BLOCKS;
  return_count := 0;
  undefine slot;
  for s : slot_t do
    slot[s].valid := false;
  end;
  members_in_flight := 0;
  returned := carved;
end;

startstate "reset"
begin
  reads := 0;
  carved := 0;
  engine_reset();
  undefine backend;
  for l : lane_t do
    for t : tag_t do
      backend[l].pending[t] := false;
    end;
    backend[l].flushes := 0;
    backend[l].answered := 0;
    backend[l].busy := false;
    clear_beat(l);
    lane[l].flush_to_send := false;
    lane[l].flush_pending := false;
    lane[l].sequence := 0;
    lane[l].in_transfer := false;
  end;
  lane_resets := 0;
  core_resets := 0;
  errors := 0;
end;

-- host

ruleset shape : shape_t; key : lane_t do
  rule "host read"
    !splitter.busy & reads < READS & carved + shape_units(shape) <= UNITS
    & (reads = 0 -> key = 0)
  ==>
  begin
    splitter.busy := true;
    splitter.shape := shape;
    splitter.key := key;
    splitter.sector := 0;
    reads := reads + 1;
  end;
end;

-- splitter

rule "carve unit"
  carve_ready()
==>
var
  b : block_t;
  kind : unit_kind_t;
  s : slot_t;
  found : boolean;
begin
  kind := unit_kind(splitter.shape, splitter.sector);
  b := free_list[0];
  free_count := free_count - 1;
  for i : block_t do
    if i < free_count then
      free_list[i] := free_list[i + 1];
    else
      undefine free_list[i];
    end;
  end;
  return_queue[return_count] := b;
  return_count := return_count + 1;

  block[b].state := WAITING;
  block[b].kind := kind;
  block[b].owner := carved;
  block[b].lane := splitter.key;
  block[b].lines := 0;

  if kind = REBUILD then
    found := false;
    for i : slot_t do
      if !found & slot_live(i, splitter.key) then
        s := i;
        found := true;
      end;
    end;
    if found then
      slot[s].joins := slot[s].joins + 1;
    else
      for i : slot_t do
        if !found & !slot[i].valid then
          s := i;
          found := true;
        end;
      end;
      slot[s].valid := true;
      slot[s].key := splitter.key;
      slot[s].failed := false;
      slot[s].joins := 1;
      for m : member_t do
        slot[s].member[m] := UNSENT;
      end;
    end;
    block[b].slot := s;
  else
    send_command(splitter.key, unit_tag(b), carved);
  end;
  carved := carved + 1;

  if splitter.sector + 1 = shape_units(splitter.shape) then
    splitter.busy := false;
    undefine splitter.shape;
    undefine splitter.key;
    undefine splitter.sector;
  else
    splitter.sector := splitter.sector + 1;
  end;
end;

ruleset s : slot_t; m : member_t do
  rule "issue member read"
    slot[s].valid & !slot[s].failed & slot[s].member[m] = UNSENT
    & members_in_flight < MEMBER_LIMIT
    & lane_clear(member_lane(slot[s].key, m))
  ==>
  begin
    slot[s].member[m] := SENT;
    members_in_flight := members_in_flight + 1;
    send_command(member_lane(slot[s].key, m), member_tag(s, m), slot[s].key);
  end;
end;

ruleset l : lane_t do
  rule "issue flush"
    lane[l].flush_to_send
  ==>
  begin
    lane[l].flush_to_send := false;
    lane[l].sequence := (lane[l].sequence + 1) % SEQUENCES;
    backend[l].flushes := backend[l].flushes + 1;
  end;
end;

-- back-end: any outstanding command of a lane may complete next, and a flush
-- is answered after every earlier command of its lane and before any later one

ruleset l : lane_t; t : tag_t do
  rule "back-end first beat"
    backend[l].pending[t] & backend[l].held[t] = 0 & !backend[l].busy & !link[l].valid
  ==>
  begin
    backend[l].busy := true;
    backend[l].tag := t;
    link[l].valid := true;
    link[l].kind := FIRST;
    link[l].tag := t;
    link[l].data := backend[l].data[t];
    link[l].failed := false;
  end;
end;

ruleset l : lane_t; error_bit : boolean do
  rule "back-end last beat"
    backend[l].busy & !link[l].valid & (error_bit -> errors < ERRORS)
  ==>
  var t : tag_t;
  begin
    t := backend[l].tag;
    link[l].valid := true;
    link[l].kind := LAST;
    link[l].tag := t;
    link[l].data := backend[l].data[t];
    link[l].failed := error_bit;
    if error_bit then
      errors := errors + 1;
    end;
    backend[l].pending[t] := false;
    undefine backend[l].data[t];
    undefine backend[l].held[t];
    backend[l].busy := false;
    undefine backend[l].tag;
  end;
end;

ruleset l : lane_t do
  rule "back-end flush answer"
    backend[l].flushes > 0 & !backend[l].busy & !link[l].valid
    & !(exists t : tag_t do backend[l].pending[t] & backend[l].held[t] = 0 end)
  ==>
  begin
    backend[l].flushes := backend[l].flushes - 1;
    backend[l].answered := (backend[l].answered + 1) % SEQUENCES;
    for t : tag_t do
      if backend[l].pending[t] then
        backend[l].held[t] := backend[l].held[t] - 1;
      end;
    end;
    link[l].valid := true;
    link[l].kind := ANSWER;
    undefine link[l].tag;
    undefine link[l].data;
    link[l].sequence := backend[l].answered;
    link[l].failed := false;
  end;
end;

-- resets

-- a lane reset clears the lane on both sides: the beat in the FIFO, the
-- transfer the back-end was sending and the assembler's partial line
ruleset l : lane_t do
  rule "lane reset"
    lane_resets < LANE_RESETS
  ==>
  var t : tag_t;
  begin
    lane_resets := lane_resets + 1;
    clear_beat(l);
    if backend[l].busy then
      t := backend[l].tag;
      backend[l].pending[t] := false;
      undefine backend[l].data[t];
      undefine backend[l].held[t];
      backend[l].busy := false;
      undefine backend[l].tag;
    end;
    lane[l].in_transfer := false;
    if !NO_FLUSH_BARRIER then
      lane[l].flush_to_send := true;
      lane[l].flush_pending := true;
    end;

    for b : block_t do
      if block[b].state = WAITING & block[b].kind != REBUILD & block[b].lane = l then
        block[b].state := FAILED;
      end;
    end;
    for s : slot_t do
      for m : member_t do
        if slot[s].valid
           & (slot[s].member[m] = SENT | slot[s].member[m] = HALF)
           & member_lane(slot[s].key, m) = l then
          slot[s].failed := true;
          if NO_FLUSH_BARRIER then
            slot[s].member[m] := FLUSHED;
            members_in_flight := members_in_flight - 1;
          else
            slot[s].member[m] := ABORTED;
          end;
        end;
      end;
    end;
  end;
end;

-- core reset clears the engine only: the back-end keeps its commands and the
-- lane FIFOs keep their beats
rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  engine_reset();
  for l : lane_t do
    lane[l].in_transfer := false;
    if !NO_FLUSH_BARRIER then
      lane[l].flush_to_send := true;
      lane[l].flush_pending := true;
    end;
  end;
end;

-- engine intake

ruleset l : lane_t do
  rule "take beat"
    link[l].valid
  ==>
  var
    beat : beat_rec;
    b : block_t;
    s : slot_t;
    m : member_t;
  begin
    beat := link[l];
    clear_beat(l);

    if beat.kind = ANSWER then
      -- only the answer to the latest flush ends the barrier, and only when
      -- no reset has come since that flush was sent
      if lane[l].flush_pending
         & (ANY_ANSWER_CLEARS
            | ((UNTAGGED_ANSWER | beat.sequence = lane[l].sequence)
               & (TAG_ONLY | !lane[l].flush_to_send))) then
        lane[l].flush_pending := false;
        for i : slot_t do
          for j : member_t do
            if slot[i].valid & slot[i].member[j] = ABORTED & member_lane(slot[i].key, j) = l then
              slot[i].member[j] := FLUSHED;
              members_in_flight := members_in_flight - 1;
            end;
          end;
        end;
      else
        cover "stale flush answer dropped" true;
        cover "earlier answer dropped after a later flush" lane[l].flush_pending & !lane[l].flush_to_send;
        cover "latest answer dropped while a flush is to be sent" beat.sequence = lane[l].sequence & lane[l].flush_to_send;
      end;
      return;
    end;

    if lane[l].flush_pending then
      cover "beat discarded before the flush answer" true;
      return;
    end;

    if beat.kind = FIRST then
      if lane[l].in_transfer then
        error "a transfer starts inside another on one lane";
      end;
      lane[l].in_transfer := true;
    else
      if !lane[l].in_transfer then
        error "a last beat arrives outside a transfer";
      end;
      lane[l].in_transfer := false;
    end;

    if beat.tag < BLOCKS then
      b := beat.tag;
      if block[b].state != WAITING | block[b].kind = REBUILD | block[b].lane != l then
        error "a unit completion arrives for a tag that is not outstanding";
      end;
      if beat.data != block[b].owner then
        error "a completion of an old command lands in a reused block";
      end;
      block[b].lines := block[b].lines + 1;
      if beat.kind = LAST then
        if beat.failed then
          block[b].state := FAILED;
        else
          block[b].state := COMPLETE;
        end;
      end;
    else
      s := (beat.tag - BLOCKS) / MEMBERS;
      m := (beat.tag - BLOCKS) % MEMBERS;
      if !slot[s].valid | member_lane(slot[s].key, m) != l
         | (beat.kind = FIRST & slot[s].member[m] != SENT)
         | (beat.kind = LAST & slot[s].member[m] != HALF) then
        error "a member completion arrives for a tag that is not outstanding";
      end;
      if beat.data != slot[s].key then
        error "a member page of another stripe lands in a reused slot";
      end;
      if beat.kind = FIRST then
        slot[s].member[m] := HALF;
      else
        slot[s].member[m] := RECEIVED;
        members_in_flight := members_in_flight - 1;
        if beat.failed then
          slot[s].failed := true;
        end;
      end;
    end;
  end;
end;

-- slot completion event and read-back

ruleset b : block_t do
  rule "read back"
    block[b].state = WAITING & block[b].kind = REBUILD & slot_done(block[b].slot)
  ==>
  var s : slot_t;
  begin
    s := block[b].slot;
    if slot[s].key != block[b].lane then
      error "a sub-read reads back another stripe page";
    end;
    block[b].lines := LINES;
    block[b].state := COMPLETE;
    slot[s].joins := slot[s].joins - 1;
  end;

  rule "slot failure"
    block[b].state = WAITING & block[b].kind = REBUILD
    & slot[block[b].slot].valid & slot[block[b].slot].failed
  ==>
  var s : slot_t;
  begin
    s := block[b].slot;
    block[b].state := FAILED;
    slot[s].joins := slot[s].joins - 1;
  end;
end;

ruleset s : slot_t do
  rule "free slot"
    slot[s].valid & slot[s].joins = 0
    & (EARLY_SLOT_FREE | !slot_draining(s))
  ==>
  begin
    free_slot(s);
  end;
end;

-- streamer

rule "return unit"
  return_count > 0
  & (block[return_queue[0]].state = COMPLETE
     | (block[return_queue[0]].state = FAILED
        & (EARLY_BLOCK_FREE | block[return_queue[0]].kind = REBUILD
           | lane_clear(block[return_queue[0]].lane))))
==>
var b : block_t;
begin
  b := return_queue[0];
  if block[b].owner != returned then
    error "a unit returns out of host order";
  end;
  if block[b].state = COMPLETE & block[b].lines != LINES then
    error "a good unit returns with a missing line";
  end;

  return_count := return_count - 1;
  for i : block_t do
    if i < return_count then
      return_queue[i] := return_queue[i + 1];
    else
      undefine return_queue[i];
    end;
  end;
  undefine block[b];
  block[b].state := FREE;
  free_list[free_count] := b;
  free_count := free_count + 1;
  returned := returned + 1;
end;

rule "idle"
  reads = READS & !splitter.busy & return_count = 0
  & forall s : slot_t do !slot[s].valid end
  & forall l : lane_t do
      lane_clear(l) & !link[l].valid & backend[l].flushes = 0
      & forall t : tag_t do !backend[l].pending[t] end
    end
==>
begin
end;

-- ownership, order and slots

invariant "every block is free or owned by one unit in the return queue"
  free_count + return_count = BLOCKS
  & forall b : block_t do
      (exists i : block_t do i < free_count & free_list[i] = b end)
      != (exists i : block_t do i < return_count & return_queue[i] = b end)
    end
  & forall i : block_t do
      (i < free_count -> block[free_list[i]].state = FREE)
      & (i < return_count -> block[return_queue[i]].state != FREE)
    end;

invariant "the return queue holds the outstanding units in host order"
  return_count = carved - returned
  & forall i : block_t do
      i < return_count -> block[return_queue[i]].owner = returned + i
    end;

invariant "sub-reads stay within the tracker entries"
  entries_used() <= ENTRIES;

invariant "a slot counts exactly the sub-reads that wait on it"
  forall s : slot_t do
    slot[s].valid -> slot[s].joins = joined(s)
  end
  & forall b : block_t do
      (block[b].state = WAITING & block[b].kind = REBUILD) ->
        (slot[block[b].slot].valid & slot[block[b].slot].key = block[b].lane)
    end;

invariant "one live slot for each stripe page"
  forall s : slot_t do
    forall t : slot_t do
      (s != t & slot[s].valid & slot[t].valid & !slot[s].failed & !slot[t].failed)
        -> slot[s].key != slot[t].key
    end
  end;

