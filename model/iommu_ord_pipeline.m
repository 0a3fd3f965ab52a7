-- Cycle model of op select, the RD to ORD stages, the miss buffer, the walk slots and the egress buffer
--
-- A walk is one completion event of its slot, the cache has no replacement and
-- a configuration packet invalidates everything. Resets, the crossing and
-- sweep steps are left to the message model, and the skid holds at most one
-- waiting configuration packet.

const
  -- Revision. 0 is iommu, in which UNORDERED stands for every read and
  -- unordered write. 1 is iommu_eco, in which UNORDERED stands for a read of
  -- an unmarked stream, and unordered writes and marked reads have kinds of
  -- their own. The mark is a property of each read, since it cannot change
  -- while a request of the stream is inside. The iommu_eco run keeps one
  -- stream to finish within five minutes. The rule compares entries of one
  -- stream only, and the iommu run covers two streams sharing the buffer.
  STRICT_READS: 0;

  STREAM_COUNT: 2 - STRICT_READS;
  PAGE_COUNT: 2;
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  EGRESS_DEPTH: 3;

  -- Review cases. 0 checks the rules as specified. Each other value removes
  -- one rule so that its counterexample can be seen:
  --   1 ordered write waits only behind LEAD, FOLLOW and WAIT entries
  --   2 credits ignore the translations in flight (R1)
  --   3 a miss merges only with LEAD and FOLLOW entries (R6)
  --   4 the wait rule is not applied again to replays
  --   5 replays issue ahead of fills
  --   6 credits leave out the translation that ORD is deciding
  --   7 hold leaves out the op in SEL
  --   8 ORD does not see a walk completion of the same cycle
  --   9 ORD does not see a slot assignment of the same cycle
  --  10 a new entry does not clear its column of the age matrix
  --  11 a waiting write is released only when its older entries have left
  --     (R7)
  -- and, with STRICT_READS 1:
  --  12 a marked read counts only ordered writes (E2)
  --  13 a marked read counts only writes in LEAD, FOLLOW or WAIT (E3)
  --  14 the strict-read rule is not applied again to replays (E4)
  REVIEW_CASE: 0;

type
  stream_t: scalarset(STREAM_COUNT);
  page_t: scalarset(PAGE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: 0..SLOT_COUNT-1;

  kind_t: enum {UNORDERED, ORDERED_WRITE, CONFIG, UNORDERED_WRITE, MARKED_READ};
  request_r: record
    kind: kind_t;
    stream: stream_t;
    page: page_t;
  end;

  op_kind_t: enum {OP_NONE, OP_NEW, OP_REPLAY, OP_FILL, OP_CONFIG};
  op_r: record
    kind: op_kind_t;
    request: request_r;
    entry: entry_t;
    slot: slot_t;
    hit: boolean;
  end;

  entry_state_t: enum {FREE, LEAD, FOLLOW, WAIT, READY, REPLAY};
  entry_r: record
    state: entry_state_t;
    request: request_r;
    has_walk: boolean;
    on_slot: boolean;
    link_entry: entry_t;
    link_slot: slot_t;
    older: array[entry_t] of boolean;
    rank: 0..ENTRY_COUNT-1;
  end;

  slot_state_t: enum {IDLE, BUSY, DONE};
  fill_t: enum {NO_FILL, FILL_PENDING, FILL_ISSUED};
  slot_r: record
    state: slot_state_t;
    stream: stream_t;
    page: page_t;
    valid: boolean;
    fill: fill_t;
  end;

  event_t: enum {EV_NONE, EV_VALID, EV_FAULT};
  entry_array_t: array[entry_t] of entry_r;
  slot_array_t: array[slot_t] of slot_r;

var
  rd: op_r;
  cmp: op_r;
  sel: op_r;
  entries: array[entry_t] of entry_r;
  slots: array[slot_t] of slot_r;
  cache: array[stream_t] of array[page_t] of boolean;
  egress_count: 0..EGRESS_DEPTH;
  hold: boolean;
  config_waiting: boolean;

-- Registered state

function EntryValid(e: entry_t): boolean;
begin
  return entries[e].state != FREE;
end;

function FreeCount(): 0..ENTRY_COUNT;
var
  n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if !EntryValid(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function IsNew(op: op_r): 0..1;
begin
  if op.kind = OP_NEW then
    return 1;
  else
    return 0;
  endif;
end;

function NewInStages(): 0..3;
begin
  if REVIEW_CASE = 6 then
    return IsNew(rd) + IsNew(cmp);
  endif;
  return IsNew(rd) + IsNew(cmp) + IsNew(sel);
end;

function ConfigInStages(): boolean;
begin
  return rd.kind = OP_CONFIG | cmp.kind = OP_CONFIG | sel.kind = OP_CONFIG;
end;

function IsWrite(k: kind_t): boolean;
begin
  return k = ORDERED_WRITE | k = UNORDERED_WRITE;
end;

function Settled(f: entry_t): boolean;
begin
  return entries[f].state = READY | entries[f].state = REPLAY;
end;

-- f is an older valid entry of the stream of e
function OlderOf(e: entry_t; f: entry_t): boolean;
begin
  return f != e & EntryValid(f) & entries[e].older[f]
         & entries[f].request.stream = entries[e].request.stream;
end;

function Promotable(e: entry_t): boolean;
begin
  return entries[e].state = WAIT
         & forall f: entry_t do !OlderOf(e, f) | Settled(f) endforall;
end;

function Released(e: entry_t): boolean;
begin
  if REVIEW_CASE = 11 then
    return entries[e].state = WAIT
           & forall f: entry_t do !OlderOf(e, f) endforall;
  endif;
  return Promotable(e);
end;

function FillPending(): boolean;
begin
  return exists k: slot_t do slots[k].fill = FILL_PENDING endexists;
end;

function OpRequest(op: op_r): request_r;
begin
  if op.kind = OP_REPLAY then
    return entries[op.entry].request;
  else
    return op.request;
  endif;
end;

procedure ClearOp(var op: op_r);
begin
  undefine op;
  op.kind := OP_NONE;
end;

-- Miss-buffer writes at ORD. Both read the registered entries and write the
-- next state.

procedure Allocate(var updated: entry_array_t; r: request_r; var n: entry_t);
var
  found: boolean;
  count: 0..ENTRY_COUNT;
begin
  found := false;
  count := 0;
  for f: entry_t do
    if EntryValid(f) then
      count := count + 1;
    elsif !found then
      n := f;
      found := true;
    endif;
  endfor;
  if !found then
    error "ORD found no free miss-buffer entry";
  endif;
  updated[n].request := r;
  updated[n].has_walk := false;
  updated[n].rank := count;
  for f: entry_t do
    updated[n].older[f] := f != n & EntryValid(f);
    if EntryValid(f) & REVIEW_CASE != 10 then
      updated[f].older[n] := false;
    endif;
  endfor;
end;

procedure FreeEntry(var updated: entry_array_t; e: entry_t);
begin
  undefine updated[e];
  updated[e].state := FREE;
  for f: entry_t do
    if f != e & EntryValid(f) then
      if REVIEW_CASE != 10 then
        updated[f].older[e] := false;
      endif;
      if entries[f].rank > entries[e].rank then
        updated[f].rank := entries[f].rank - 1;
      endif;
    endif;
  endfor;
end;

-- Op select reaches the skid head

function IntakeSelected(): boolean;
begin
  return !hold & !FillPending()
         & !exists e: entry_t do entries[e].state = READY endexists;
end;

function NewAllowed(): boolean;
begin
  return !ConfigInStages()
         & (NewInStages() < FreeCount() | (REVIEW_CASE = 2 & FreeCount() > 0));
end;

function ConfigAllowed(): boolean;
begin
  return rd.kind = OP_NONE & cmp.kind = OP_NONE & sel.kind = OP_NONE
         & FreeCount() = ENTRY_COUNT
         & forall m: slot_t do slots[m].state = IDLE endforall;
end;

-- A fill writes its victim way as it enters rd.
procedure IssueFill(now_slots: slot_array_t; var op: op_r; var issued: boolean);
begin
  for m: slot_t do
    if !issued & now_slots[m].fill = FILL_PENDING then
      op.kind := OP_FILL;
      op.slot := m;
      slots[m].fill := FILL_ISSUED;
      if !now_slots[m].valid then
        error "a fault is cached";
      endif;
      if cache[now_slots[m].stream][now_slots[m].page] then
        error "fill duplicates a tag";
      endif;
      cache[now_slots[m].stream][now_slots[m].page] := true;
      issued := true;
    endif;
  endfor;
end;

-- Start

startstate
begin
  ClearOp(rd);
  ClearOp(cmp);
  ClearOp(sel);
  undefine entries;
  for e: entry_t do
    entries[e].state := FREE;
  endfor;
  undefine slots;
  for k: slot_t do
    slots[k].state := IDLE;
    slots[k].fill := NO_FILL;
  endfor;
  for s: stream_t do
    for p: page_t do
      cache[s][p] := false;
    endfor;
  endfor;
  egress_count := 0;
  hold := false;
  config_waiting := false;
end;

-- One clock edge

procedure Cycle(request_valid: boolean; request: request_r; egr_ready: boolean;
                event: event_t; event_slot: slot_t);
var
  next_entries: entry_array_t;
  now_slots: slot_array_t;
  now_count: 0..EGRESS_DEPTH;
  now_sel_valid: boolean;
  new_allowed: boolean;
  config_allowed: boolean;

  completes: boolean;
  assigned: boolean;
  assign_entry: entry_t;
  assign_slot: slot_t;

  op: op_r;
  r: request_r;
  replay: boolean;
  e: entry_t;
  n: entry_t;
  j: entry_t;
  k: slot_t;
  walked: boolean;
  hit: boolean;
  fault: boolean;
  older_any: boolean;
  older_pending: boolean;
  older_write: boolean;
  found: boolean;
  push: boolean;
  issued: boolean;
  next_op: op_r;
  oldest: boolean;
begin
  next_entries := entries;
  now_slots := slots;
  now_count := egress_count;
  now_sel_valid := sel.kind != OP_NONE;
  new_allowed := NewAllowed();
  config_allowed := ConfigAllowed();
  push := false;

  -- Walk events of this cycle
  completes := event != EV_NONE;
  assigned := false;
  if exists f: entry_t do entries[f].state = LEAD & !entries[f].on_slot endexists
     & exists m: slot_t do slots[m].state = IDLE endexists then
    assigned := true;
    for f: entry_t do
      if entries[f].state = LEAD & !entries[f].on_slot then
        if !exists g: entry_t do
             g != f & entries[g].state = LEAD & !entries[g].on_slot & entries[f].older[g]
           endexists then
          assign_entry := f;
        endif;
      endif;
    endfor;
    found := false;
    for m: slot_t do
      if !found & slots[m].state = IDLE then
        assign_slot := m;
        found := true;
      endif;
    endfor;
  endif;

  -- Slots
  for m: slot_t do
    if slots[m].state = DONE & slots[m].fill = NO_FILL
       & !exists f: entry_t do
           EntryValid(f) & entries[f].has_walk & entries[f].on_slot & entries[f].link_slot = m
         endexists then
      undefine slots[m];
      slots[m].state := IDLE;
      slots[m].fill := NO_FILL;
    endif;
  endfor;
  if completes then
    slots[event_slot].state := DONE;
    slots[event_slot].valid := event = EV_VALID;
    if event = EV_VALID then
      slots[event_slot].fill := FILL_PENDING;
    endif;
  endif;
  if assigned then
    slots[assign_slot].state := BUSY;
    slots[assign_slot].stream := entries[assign_entry].request.stream;
    slots[assign_slot].page := entries[assign_entry].request.page;
    slots[assign_slot].fill := NO_FILL;
  endif;

  -- Entries that change whatever hold is
  for f: entry_t do
    if Released(f) then
      next_entries[f].state := READY;
    endif;
    if EntryValid(f) then
      if entries[f].has_walk then
        if completes & entries[f].on_slot & entries[f].link_slot = event_slot
           & (entries[f].state = LEAD | entries[f].state = FOLLOW) then
          next_entries[f].state := READY;
        endif;
        if assigned & !entries[f].on_slot & entries[f].link_entry = assign_entry then
          next_entries[f].on_slot := true;
          next_entries[f].link_slot := assign_slot;
          undefine next_entries[f].link_entry;
        endif;
      endif;
    endif;
  endfor;

  -- Stages move only with hold low
  if !hold then

    -- ORD
    op := sel;
    switch op.kind
    case OP_NONE:

    case OP_FILL:
      if slots[op.slot].state != DONE | slots[op.slot].fill != FILL_ISSUED then
        error "fill reaches ORD for a slot that does not expect it";
      endif;
      slots[op.slot].fill := NO_FILL;

    case OP_CONFIG:
      if FreeCount() != ENTRY_COUNT
         | exists m: slot_t do now_slots[m].state != IDLE endexists then
        error "configuration acts with a miss or walk inside";
      endif;
      push := true;

    case OP_NEW, OP_REPLAY:
      replay := op.kind = OP_REPLAY;
      r := OpRequest(op);
      if replay then
        e := op.entry;
        if entries[e].state != REPLAY then
          error "replay reaches ORD for an entry not in REPLAY";
        endif;
        walked := entries[e].has_walk;
      else
        walked := false;
      endif;

      -- Outcome
      if walked then
        k := entries[e].link_slot;
        if !entries[e].on_slot | now_slots[k].state != DONE then
          error "replay of a walk that has not completed";
        endif;
        if now_slots[k].stream != r.stream | now_slots[k].page != r.page then
          error "replay takes the walk result of another page";
        endif;
        hit := now_slots[k].valid;
        fault := !hit;
      else
        hit := op.hit;
        fault := false;
      endif;

      -- Older entries of the stream
      older_any := false;
      older_pending := false;
      older_write := false;
      for f: entry_t do
        if EntryValid(f) & entries[f].request.stream = r.stream
           & (!replay | OlderOf(e, f)) then
          if REVIEW_CASE != 1 | !Settled(f) then
            older_any := true;
          endif;
          if !Settled(f) then
            older_pending := true;
          endif;
          if IsWrite(entries[f].request.kind)
             & (REVIEW_CASE != 12 | entries[f].request.kind = ORDERED_WRITE)
             & (REVIEW_CASE != 13 | !Settled(f)) then
            older_write := true;
          endif;
        endif;
      endfor;

      -- Ghost order by acceptance rank
      oldest := !exists f: entry_t do
                  EntryValid(f) & entries[f].request.stream = r.stream
                  & (!replay | (f != e & entries[f].rank < entries[e].rank))
                endexists;

      if (r.kind = ORDERED_WRITE & older_any & (REVIEW_CASE != 4 | !replay))
         | (STRICT_READS = 1 & r.kind = MARKED_READ & older_write
            & (REVIEW_CASE != 14 | !replay)) then
        -- Rule 1
        if replay then
          if walked then
            error "ordered write or marked read with a walk result is stored again";
          endif;
          n := e;
        else
          Allocate(next_entries, r, n);
        endif;
        if older_pending then
          next_entries[n].state := WAIT;
        else
          next_entries[n].state := READY;
        endif;

      elsif hit | fault then
        -- Rule 2
        if r.kind = ORDERED_WRITE & !oldest then
          error "ordered write leaves while an older entry of its stream remains";
        endif;
        if r.kind = MARKED_READ
           & exists f: entry_t do
               EntryValid(f) & entries[f].request.stream = r.stream
               & IsWrite(entries[f].request.kind)
               & (!replay | (f != e & entries[f].rank < entries[e].rank))
             endexists then
          error "marked read leaves while an older write of its stream remains";
        endif;
        push := true;
        if replay then
          FreeEntry(next_entries, e);
        endif;

      else
        -- Rule 3
        if replay then
          n := e;
        else
          Allocate(next_entries, r, n);
        endif;
        found := false;
        for f: entry_t do
          if !found & f != n & EntryValid(f) then
            if entries[f].has_walk & entries[f].request.stream = r.stream
               & entries[f].request.page = r.page
               & (REVIEW_CASE != 3 | entries[f].state = LEAD | entries[f].state = FOLLOW) then
              j := f;
              found := true;
            endif;
          endif;
        endfor;
        next_entries[n].has_walk := true;
        if found then
          if entries[j].on_slot then
            next_entries[n].on_slot := true;
            next_entries[n].link_slot := entries[j].link_slot;
            undefine next_entries[n].link_entry;
            if now_slots[entries[j].link_slot].state = DONE
               | (REVIEW_CASE != 8 & completes & event_slot = entries[j].link_slot) then
              next_entries[n].state := READY;
            else
              next_entries[n].state := FOLLOW;
            endif;
          elsif REVIEW_CASE != 9 & assigned & entries[j].link_entry = assign_entry then
            next_entries[n].on_slot := true;
            next_entries[n].link_slot := assign_slot;
            undefine next_entries[n].link_entry;
            next_entries[n].state := FOLLOW;
          else
            next_entries[n].on_slot := false;
            next_entries[n].link_entry := entries[j].link_entry;
            undefine next_entries[n].link_slot;
            next_entries[n].state := FOLLOW;
          endif;
        else
          if r.kind = ORDERED_WRITE & !oldest then
            error "ordered write starts a walk while an older entry of its stream remains";
          endif;
          next_entries[n].state := LEAD;
          next_entries[n].on_slot := false;
          next_entries[n].link_entry := n;
          undefine next_entries[n].link_slot;
        endif;
      endif;
    endswitch;

    -- Stages
    sel := cmp;
    cmp := rd;
    if cmp.kind = OP_NEW then
      cmp.hit := cache[cmp.request.stream][cmp.request.page];
    elsif cmp.kind = OP_REPLAY then
      if !entries[cmp.entry].has_walk then
        cmp.hit := cache[entries[cmp.entry].request.stream][entries[cmp.entry].request.page];
      endif;
    endif;
    if sel.kind = OP_CONFIG then
      for s: stream_t do
        for p: page_t do
          cache[s][p] := false;
        endfor;
      endfor;
    endif;

    -- Op select
    ClearOp(next_op);
    issued := false;
    if REVIEW_CASE != 5 then
      IssueFill(now_slots, next_op, issued);
    endif;
    if !issued then
      for f: entry_t do
        if entries[f].state = READY then
          if !exists g: entry_t do
               g != f & entries[g].state = READY & entries[f].older[g]
             endexists then
            next_op.kind := OP_REPLAY;
            next_op.entry := f;
            next_entries[f].state := REPLAY;
            issued := true;
          endif;
        endif;
      endfor;
    endif;
    if !issued & REVIEW_CASE = 5 then
      IssueFill(now_slots, next_op, issued);
    endif;
    if !issued & config_waiting then
      if config_allowed then
        next_op.kind := OP_CONFIG;
        config_waiting := false;
      endif;
    elsif !issued & request_valid & request.kind != CONFIG then
      if new_allowed then
        next_op.kind := OP_NEW;
        next_op.request := request;
        issued := true;
      endif;
    endif;
    if request_valid & request.kind != CONFIG & !issued then
      error "a request offered to op select is not taken";
    endif;
    rd := next_op;
  endif;

  entries := next_entries;
  if request_valid & request.kind = CONFIG then
    config_waiting := true;
  endif;

  -- Egress buffer and hold
  if REVIEW_CASE = 7 then
    hold := now_count >= EGRESS_DEPTH;
  else
    hold := now_count + (now_sel_valid ? 1 : 0) >= EGRESS_DEPTH;
  endif;
  if now_count > 0 & egr_ready then
    egress_count := egress_count - 1;
  endif;
  if push then
    if egress_count = EGRESS_DEPTH then
      error "egress buffer overflow";
    endif;
    egress_count := egress_count + 1;
  endif;

end;

-- Inputs of a cycle: a request, egr_ready and one walk completion. A
-- translation is offered only in a cycle in which op select takes it, which
-- stands for its wait in the skid. A configuration packet waits at the skid
-- head and holds back every translation behind it, so a miss that never
-- leaves shows as a deadlock. egr_ready only counts with an entry in the
-- buffer.

function EventAllowed(event: event_t; m: slot_t): boolean;
begin
  if event = EV_NONE then
    return m = 0;
  else
    return slots[m].state = BUSY;
  endif;
end;

ruleset s: stream_t; p: page_t; k: kind_t; egr_ready: boolean; event: event_t; m: slot_t do
  rule "cycle with a translation request"
    k != CONFIG & (STRICT_READS = 1 | k = UNORDERED | k = ORDERED_WRITE)
    & EventAllowed(event, m) & (!egr_ready | egress_count > 0)
    & !config_waiting & IntakeSelected() & NewAllowed()
  ==>
  var
    r: request_r;
  begin
    r.kind := k;
    r.stream := s;
    r.page := p;
    Cycle(true, r, egr_ready, event, m);
  endrule;
endruleset;

ruleset egr_ready: boolean; event: event_t; m: slot_t do
  rule "cycle with a configuration request"
    EventAllowed(event, m) & (!egr_ready | egress_count > 0)
    & !config_waiting
  ==>
  var
    r: request_r;
  begin
    undefine r;
    r.kind := CONFIG;
    Cycle(true, r, egr_ready, event, m);
  endrule;

  rule "cycle without a request"
    EventAllowed(event, m) & (!egr_ready | egress_count > 0)
  ==>
  var
    r: request_r;
  begin
    undefine r;
    Cycle(false, r, egr_ready, event, m);
  endrule;
endruleset;

-- Checks on the registered state

invariant "credits cover the translations in flight"
  IsNew(rd) + IsNew(cmp) + IsNew(sel) <= FreeCount();

invariant "the age matrix follows acceptance order"
  forall e: entry_t do forall f: entry_t do
    (e != f & EntryValid(e) & EntryValid(f)) ->
      (entries[e].older[f] = (entries[f].rank < entries[e].rank)
       & entries[e].rank != entries[f].rank)
  endforall endforall
  & forall e: entry_t do
    EntryValid(e) -> entries[e].rank < ENTRY_COUNT - FreeCount()
  endforall;

invariant "at most one walk of a page"
  forall e: entry_t do forall f: entry_t do
    (e != f & EntryValid(e) & EntryValid(f) & entries[e].has_walk & entries[f].has_walk
     & entries[e].request.stream = entries[f].request.stream
     & entries[e].request.page = entries[f].request.page) ->
      (entries[e].on_slot = entries[f].on_slot
       & (entries[e].on_slot -> entries[e].link_slot = entries[f].link_slot)
       & (!entries[e].on_slot -> entries[e].link_entry = entries[f].link_entry))
  endforall endforall
  & forall k: slot_t do forall m: slot_t do
    (k != m & slots[k].state = BUSY & slots[m].state = BUSY) ->
      (slots[k].stream != slots[m].stream | slots[k].page != slots[m].page)
  endforall endforall;

invariant "walk links point to a live walk"
  forall e: entry_t do
    (EntryValid(e) & entries[e].has_walk) ->
      (entries[e].on_slot ->
         (((entries[e].state = LEAD | entries[e].state = FOLLOW)
           -> slots[entries[e].link_slot].state = BUSY)
          & ((entries[e].state = READY | entries[e].state = REPLAY)
           -> slots[entries[e].link_slot].state = DONE)
          & slots[entries[e].link_slot].stream = entries[e].request.stream
          & slots[entries[e].link_slot].page = entries[e].request.page))
      & (!entries[e].on_slot ->
         (entries[entries[e].link_entry].state = LEAD
          & !entries[entries[e].link_entry].on_slot
          & (entries[e].state = LEAD | entries[e].state = FOLLOW)
          & entries[entries[e].link_entry].request.stream = entries[e].request.stream
          & entries[entries[e].link_entry].request.page = entries[e].request.page))
  endforall;

invariant "a replay in a stage belongs to an entry in REPLAY"
  forall e: entry_t do
    (entries[e].state = REPLAY) =
      ((rd.kind = OP_REPLAY & rd.entry = e) | (cmp.kind = OP_REPLAY & cmp.entry = e)
       | (sel.kind = OP_REPLAY & sel.entry = e))
  endforall;

invariant "an op in SEL finds room in the egress buffer"
  !hold -> egress_count < EGRESS_DEPTH;

invariant "a chain of waiting writes replays without a gap"
  (!hold & !FillPending() & !exists e: entry_t do entries[e].state = READY endexists)
  -> !exists e: entry_t do Promotable(e) endexists;

