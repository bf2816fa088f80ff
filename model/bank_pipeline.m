-- Home buffer position bank, cycle by cycle
--
-- One crossbar port sends up to two gathers into one position bank of three
-- slots, while the rehome unit accepts up to three operations (position
-- update, delete, arrival). Every rule is one clock cycle. The directory has
-- three buckets of one entry, one arbitrated bank, and no stash, because the
-- stash is in flops and is searched in the lookup cycle. With three
-- operations the four-entry write queue never fills, so its full stall is
-- not covered here.

const
  BASE: 0;
  FORWARD: 1;
  REVISION: BASE;

  ATOMS: 3;
  SLOTS: 3;
  BUCKETS: 3;
  WQ_DEPTH: 4;
  GATHERS: 2;
  OPERATIONS: 3;

type
  atom_t: 0..ATOMS-1;
  slot_t: 0..SLOTS-1;
  bucket_t: 0..BUCKETS-1;
  wq_index_t: 0..WQ_DEPTH-1;
  wq_count_t: 0..WQ_DEPTH;
  gather_t: 0..GATHERS-1;
  gather_count_t: 0..GATHERS;
  sequence_t: 0..OPERATIONS;

  -- sequence numbers the writes, so data is compared exactly
  word_t: record
    valid: boolean;
    id: atom_t;
    sequence: sequence_t;
  end;

  write_t: record
    slot: slot_t;
    id: atom_t;
    word: word_t;
  end;

  entry_t: record
    valid: boolean;
    id: atom_t;
    slot: slot_t;
  end;

  window_t: enum { W_EMPTY, W_PENDING, W_CANCELLED, W_RESOLVED };

  -- pipeline position of a gather, named by the edge that loads it
  stage_t: enum {
    S_WINDOW,   -- waiting for a pending window entry
    S_LOOKUP,   -- directory request, retried when the bank is taken
    S_SLOT,     -- slot register
    S_WIRE,     -- slot at the hub
    S_GRANT,    -- waiting for the bank grant
    S_READ,     -- SRAM read and ID check
    S_SELECT    -- crossbar and forward select
  };

  gather_record_t: record
    id: atom_t;
    stage: stage_t;
    slot: slot_t;
    missed: boolean;
    forwarded: boolean;
    captured: word_t;
    captured_ok: boolean;
    ok: boolean;
    data: word_t;
    expected_ok: boolean;
    expected: word_t;
  end;

  sram_kind_t: enum { M_IDLE, M_READ, M_WRITE };

  -- insert of an arrival, moves first, from the free end backwards
  insert_t: record
    active: boolean;
    steps: 0..3;
    bucket: array [0..2] of bucket_t;
    entry: array [0..2] of entry_t;
  end;

var
  memory: array [slot_t] of word_t;
  directory: array [bucket_t] of entry_t;
  window: array [atom_t] of window_t;
  window_slot: array [atom_t] of slot_t;

  wq: array [wq_index_t] of write_t;
  wq_count: wq_count_t;
  sram_kind: sram_kind_t;
  sram_slot: slot_t;
  sram_word: word_t;

  gather: array [gather_t] of gather_record_t;
  gather_valid: array [gather_t] of boolean;
  issued: gather_count_t;

  insert: insert_t;
  free: array [slot_t] of boolean;
  operations: sequence_t;

  -- where each atom is, as the rehome unit has accepted it
  resident: array [atom_t] of boolean;
  home_slot: array [atom_t] of slot_t;

-- hashing: each ID has two candidate buckets

function candidate(id: atom_t; which: 0..1): bucket_t;
begin
  switch id
    case 0: return which = 0 ? 0 : 1;
    case 1: return which = 0 ? 1 : 2;
    else return which = 0 ? 0 : 1;
  endswitch;
end;

function other_bucket(id: atom_t; b: bucket_t): bucket_t;
begin
  return candidate(id, 0) = b ? candidate(id, 1) : candidate(id, 0);
end;

-- write queue

function newest_match(s: slot_t): 0..WQ_DEPTH;
var found: 0..WQ_DEPTH;
begin
  found := WQ_DEPTH;
  for i: wq_index_t do
    if i < wq_count & wq[i].slot = s then
      found := i;
    endif;
  endfor;
  return found;
end;

procedure push_write(s: slot_t; id: atom_t; valid: boolean);
begin
  operations := operations + 1;
  wq[wq_count].slot := s;
  wq[wq_count].id := id;
  wq[wq_count].word.valid := valid;
  wq[wq_count].word.id := id;
  wq[wq_count].word.sequence := operations;
  wq_count := wq_count + 1;
end;

procedure pop_write();
begin
  for i: 0..WQ_DEPTH-2 do
    wq[i] := wq[i+1];
  endfor;
  undefine wq[WQ_DEPTH-1];
  wq_count := wq_count - 1;
end;

-- window

procedure cancel_window(id: atom_t);
begin
  if window[id] = W_RESOLVED then
    window[id] := W_EMPTY;
    undefine window_slot[id];
  elsif window[id] = W_PENDING then
    window[id] := W_CANCELLED;
  endif;
end;

-- the oldest gather that has not been granted, in port order
function head_of_port(g: gather_t): boolean;
begin
  for h: gather_t do
    if h < g & gather_valid[h] then
      if gather[h].stage = S_WINDOW | gather[h].stage = S_LOOKUP
         | gather[h].stage = S_SLOT | gather[h].stage = S_WIRE
         | gather[h].stage = S_GRANT then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function may_grant(g: gather_t): boolean;
begin
  if !gather_valid[g] then
    return false;
  endif;
  if gather[g].stage != S_GRANT | !head_of_port(g) then
    return false;
  endif;
  return REVISION = FORWARD | newest_match(gather[g].slot) = WQ_DEPTH;
end;

function lookup_waiting(): boolean;
begin
  for g: gather_t do
    if gather_valid[g] & gather[g].stage = S_LOOKUP then
      return true;
    endif;
  endfor;
  return false;
end;

function all_done(): boolean;
begin
  return issued = GATHERS & !gather_valid[0] & !gather_valid[1]
         & wq_count = 0 & sram_kind = M_IDLE & !insert.active;
end;

procedure retire(g: gather_t);
begin
  gather_valid[g] := false;
  undefine gather[g];
end;

startstate "loaded"
begin
  -- atom 0 in slot 0 and bucket 0, atom 1 in slot 1 and bucket 1
  for s: slot_t do
    free[s] := s = 2;
    memory[s].valid := s != 2;
    memory[s].id := s = 2 ? 0 : s;
    memory[s].sequence := 0;
  endfor;
  for b: bucket_t do
    directory[b].valid := b != 2;
    if b != 2 then
      directory[b].id := b;
      directory[b].slot := b;
    else
      undefine directory[b].id;
      undefine directory[b].slot;
    endif;
  endfor;
  for a: atom_t do
    window[a] := W_EMPTY;
    undefine window_slot[a];
    resident[a] := a != 2;
    if a != 2 then
      home_slot[a] := a;
    else
      undefine home_slot[a];
    endif;
  endfor;

  undefine wq;
  wq_count := 0;
  sram_kind := M_IDLE;
  undefine sram_slot;
  undefine sram_word;

  undefine gather;
  for g: gather_t do
    gather_valid[g] := false;
  endfor;
  issued := 0;

  insert.active := false;
  undefine insert.steps;
  undefine insert.bucket;
  undefine insert.entry;
  operations := 0;
end;

-- One cycle. The inputs are the new gather (none when issue = ATOMS), the
-- rehome operation (0 none, 1 update, 2 delete, 3 arrival) and the two
-- arbitration outcomes.
ruleset issue: 0..ATOMS; kind: 0..3; atom: atom_t; target: slot_t;
        bank_to_gather: boolean; directory_to_lookup: boolean do
rule "cycle"
  -- legal inputs only
  (issue = ATOMS | issued < GATHERS)
  & (kind = 0 | (operations < OPERATIONS & !insert.active))
  & (kind != 0 | (atom = 0 & target = 0))
  & (kind != 1 | (resident[atom] & target = 0))
  & (kind != 2 | (resident[atom] & target = 0))
  & (kind != 3 | (!resident[atom] & free[target]))
==>
var
  granted: 0..GATHERS;
  bank_busy: boolean;
  lookup_done: boolean;
  match: 0..WQ_DEPTH;
  id: atom_t;
  hit: boolean;
  found: slot_t;
begin
  -- SRAM operation registered last cycle
  switch sram_kind
    case M_WRITE:
      memory[sram_slot] := sram_word;
    case M_READ:
      for g: gather_t do
        if gather_valid[g] & gather[g].stage = S_READ then
          gather[g].data := memory[sram_slot];
          gather[g].ok := memory[sram_slot].valid
                          & memory[sram_slot].id = gather[g].id;
        endif;
      endfor;
    else
  endswitch;
  sram_kind := M_IDLE;
  undefine sram_slot;
  undefine sram_word;

  -- crossbar and forward select, output check
  for g: gather_t do
    if gather_valid[g] & gather[g].stage = S_SELECT then
      if !gather[g].missed then
        if gather[g].forwarded then
          gather[g].ok := gather[g].captured_ok;
          gather[g].data := gather[g].captured;
        endif;
        assert gather[g].ok = gather[g].expected_ok
          "ID check differs from the newest accepted write";
        if gather[g].ok then
          assert gather[g].data = gather[g].expected
            "gather returns other than the newest accepted write";
        endif;
      endif;
      retire(g);
    endif;
  endfor;

  -- bank output register
  for g: gather_t do
    if gather_valid[g] & gather[g].stage = S_READ then
      gather[g].stage := S_SELECT;
    endif;
  endfor;

  -- bank grant: slot compare, arbitration, address select
  granted := GATHERS;
  for g: gather_t do
    if may_grant(g) then
      granted := g;
    endif;
  endfor;
  bank_busy := false;
  if granted != GATHERS & (bank_to_gather | wq_count = 0) then
    alias r: gather[granted] do
      match := newest_match(r.slot);
      r.expected := match = WQ_DEPTH ? memory[r.slot] : wq[match].word;
      r.expected_ok := r.expected.valid & r.expected.id = r.id;
      if REVISION = FORWARD & match != WQ_DEPTH then
        -- compare the ID of the queued write and capture its word now,
        -- because the entry can be reused before the select
        r.forwarded := true;
        r.captured := wq[match].word;
        r.captured_ok := wq[match].word.valid & wq[match].id = r.id;
      else
        r.forwarded := false;
      endif;
      r.stage := S_READ;
      sram_kind := M_READ;
      sram_slot := r.slot;
      bank_busy := true;
    endalias;
  endif;
  if !bank_busy & wq_count > 0 then
    sram_kind := M_WRITE;
    sram_slot := wq[0].slot;
    sram_word := wq[0].word;
    pop_write();
  endif;

  -- slot travels to the hub
  for g: gather_t do
    if gather_valid[g] then
      if gather[g].stage = S_WIRE then
        gather[g].stage := S_GRANT;
      elsif gather[g].stage = S_SLOT then
        if gather[g].missed then
          retire(g);
        else
          gather[g].stage := S_WIRE;
        endif;
      endif;
    endif;
  endfor;

  -- directory: one access a cycle. A delete takes it, an insert step
  -- takes turns with the lookups.
  lookup_done := false;
  for g: gather_t do
    if gather_valid[g] & gather[g].stage = S_LOOKUP & !lookup_done
       & kind != 2 & (!insert.active | directory_to_lookup) then
      lookup_done := true;
      id := gather[g].id;
      hit := false;
      for b: bucket_t do
        if directory[b].valid & directory[b].id = id then
          hit := true;
          found := directory[b].slot;
        endif;
      endfor;
      if window[id] = W_CANCELLED then
        -- reissued next cycle
        window[id] := W_PENDING;
      elsif hit then
        assert window[id] = W_PENDING "lookup result with no pending entry";
        window[id] := W_RESOLVED;
        window_slot[id] := found;
        gather[g].slot := found;
        gather[g].stage := S_SLOT;
      else
        window[id] := W_EMPTY;
        gather[g].missed := true;
        gather[g].stage := S_SLOT;
      endif;
    endif;
  endfor;

  -- gathers waiting on a pending window entry
  for g: gather_t do
    if gather_valid[g] & gather[g].stage = S_WINDOW then
      id := gather[g].id;
      if window[id] = W_RESOLVED then
        gather[g].slot := window_slot[id];
        gather[g].stage := S_SLOT;
      elsif window[id] = W_EMPTY then
        -- the lookup missed or was cancelled after resolving
        window[id] := W_PENDING;
        gather[g].stage := S_LOOKUP;
      endif;
    endif;
  endfor;

  -- term register, window check
  if issue != ATOMS then
    alias r: gather[issued] do
      r.id := issue;
      r.missed := false;
      switch window[issue]
        case W_RESOLVED:
          r.slot := window_slot[issue];
          r.stage := S_SLOT;
        case W_PENDING, W_CANCELLED:
          r.stage := S_WINDOW;
        case W_EMPTY:
          window[issue] := W_PENDING;
          r.stage := S_LOOKUP;
      endswitch;
    endalias;
    gather_valid[issued] := true;
    issued := issued + 1;
  endif;

  -- rehome unit: directory write of an insert in progress
  if insert.active & !lookup_done then
    alias step: insert.steps do
      directory[insert.bucket[step - 1]] := insert.entry[step - 1];
      cancel_window(insert.entry[step - 1].id);
      step := step - 1;
      if step = 0 then
        insert.active := false;
        undefine insert.steps;
        undefine insert.bucket;
        undefine insert.entry;
      endif;
    endalias;
  endif;

  -- rehome unit: new operation
  switch kind
    case 1:
      push_write(home_slot[atom], atom, true);
    case 2:
      -- the directory write takes this cycle, lookups retry
      for b: bucket_t do
        if directory[b].valid & directory[b].id = atom then
          directory[b].valid := false;
          undefine directory[b].id;
          undefine directory[b].slot;
        endif;
      endfor;
      cancel_window(atom);
      push_write(home_slot[atom], atom, false);
      free[home_slot[atom]] := true;
      resident[atom] := false;
      undefine home_slot[atom];
    case 3:
      push_write(target, atom, true);
      free[target] := false;
      resident[atom] := true;
      home_slot[atom] := target;
      -- search with reads: a free candidate, or one move, or two
      insert.active := true;
      if !directory[candidate(atom, 0)].valid
         | !directory[candidate(atom, 1)].valid then
        insert.steps := 1;
        insert.bucket[0] := !directory[candidate(atom, 0)].valid
                            ? candidate(atom, 0) : candidate(atom, 1);
      else
        -- displace the entry in the first candidate along its own path
        alias first: directory[candidate(atom, 0)] do
          if !directory[other_bucket(first.id, candidate(atom, 0))].valid then
            insert.steps := 2;
            insert.bucket[1] := other_bucket(first.id, candidate(atom, 0));
            insert.entry[1] := first;
          else
            alias second: directory[other_bucket(first.id, candidate(atom, 0))] do
              assert !directory[other_bucket(second.id, other_bucket(first.id, candidate(atom, 0)))].valid
                "no insert path in three buckets";
              insert.steps := 3;
              insert.bucket[2] := other_bucket(second.id, other_bucket(first.id, candidate(atom, 0)));
              insert.entry[2] := second;
              insert.bucket[1] := other_bucket(first.id, candidate(atom, 0));
              insert.entry[1] := first;
            endalias;
          endif;
        endalias;
        insert.bucket[0] := candidate(atom, 0);
      endif;
      insert.entry[0].valid := true;
      insert.entry[0].id := atom;
      insert.entry[0].slot := target;
    else
  endswitch;
end;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- properties

invariant "resident atom in one of its buckets"
  forall a: atom_t do
    (resident[a] & !(insert.active & insert.entry[0].id = a)) ->
      exists b: bucket_t do
        directory[b].valid & directory[b].id = a & directory[b].slot = home_slot[a]
        & (b = candidate(a, 0) | b = candidate(a, 1))
      end
  end;

invariant "no slot held by two atoms"
  forall b: bucket_t do forall c: bucket_t do
    (directory[b].valid & directory[c].valid & directory[b].id != directory[c].id)
      -> directory[b].slot != directory[c].slot
  end end;

invariant "resolved window entry matches the directory"
  forall a: atom_t do
    window[a] = W_RESOLVED -> (resident[a] & window_slot[a] = home_slot[a])
  end;

liveness "every gather and write completes"
  all_done();
