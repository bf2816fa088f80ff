-- Home buffer step protocol: gather, rehome, directory and slots
--
-- Atom 0 is a home atom in slot 0, atom 1 a halo atom in slot 1 and atom 2
-- is a home atom of the one neighbour. One step runs, and the model ends when
-- the next one begins. The term list of each step holds up to three terms and
-- ends with its marker, and one term is in flight at a time. The directory is
-- a map from ID to slot, because its buckets and moves are in the bank
-- pipeline model, and the write queue has two entries instead of four.

const
  -- Earlier rules, each kept to show the fault it caused. Processing the
  -- import packets from STEP on lets an arrival be streamed. An export that
  -- frees its slot loses a term whose centre is still in the box. STEP alone
  -- splits a term list across two steps. END without DONE can overtake an
  -- arrival. A STEP dropped after END leaves the next step unstarted and lets
  -- the packets behind it in early.
  IMPORT_AT_STEP: false;
  EXPORT_FREES_SLOT: false;
  STEP_WITHOUT_MARKER: false;
  END_WITHOUT_DONE: false;
  STEP_AFTER_END_DROPPED: false;

  ATOMS: 3;
  SLOTS: 2;
  WQ_DEPTH: 2;
  DQ_DEPTH: 2;
  LIST_TERMS: 3;

type
  atom_t: 0..ATOMS-1;
  slot_t: 0..SLOTS-1;
  step_t: 0..2;
  list_t: 0..2;
  port_t: 0..1;
  wq_count_t: 0..WQ_DEPTH;
  dq_count_t: 0..DQ_DEPTH;
  walk_t: 0..SLOTS;

  -- what this node holds of an atom
  where_t: enum { REMOTE, HOME, HALO, STREAMED };

  -- The hardware stores no step. The field records which step wrote the
  -- word, for the R1 check only.
  word_t: record
    valid: boolean;
    id: atom_t;
    step: step_t;
  end;

  write_t: record
    slot: slot_t;
    word: word_t;
  end;

  dir_entry_t: record
    present: boolean;
    slot: slot_t;
  end;

  dir_kind_t: enum { INSERT, DELETE };
  dir_cmd_t: record
    kind: dir_kind_t;
    id: atom_t;
    slot: slot_t;
  end;

  window_t: enum { W_EMPTY, W_PENDING, W_CANCELLED, W_RESOLVED };

  -- one atom of the term in flight
  port_state_t: enum { P_START, P_WAIT, P_SLOT, P_READ, P_DATA };
  term_port_t: record
    id: atom_t;
    state: port_state_t;
    slot: slot_t;
    step: step_t;
  end;

  lookup_reply_t: record
    valid: boolean;
    hit: boolean;
    slot: slot_t;
  end;

  read_request_t: record
    valid: boolean;
    slot: slot_t;
    id: atom_t;
  end;

  read_reply_t: record
    valid: boolean;
    ok: boolean;
    step: step_t;
  end;

  fence_t: enum { F_RUN, F_STOPPED, F_DRAINED };
  rehome_t: enum { R_RUN, R_FENCE, R_STREAM, R_UPDATE };

  packet_kind_t: enum { K_NONE, K_STEP, K_HALO, K_DELETE, K_ARRIVAL, K_END };
  -- The step of a halo update is kept for the R1 check only.
  packet_t: record
    kind: packet_kind_t;
    id: atom_t;
    step: step_t;
  end;

  intg_t: enum { I_NONE, I_RECORD, I_KEEP, I_EXPORT };

var
  -- ownership, not visible to the hardware
  where: array [atom_t] of where_t;
  arrived: array [atom_t] of boolean;
  exported: array [atom_t] of boolean;

  -- position words, free map, write queue
  word: array [slot_t] of word_t;
  free: array [slot_t] of boolean;
  wq: array [0..WQ_DEPTH-1] of write_t;
  wq_count: wq_count_t;

  -- directory and its command queue from the rehome unit
  dir: array [atom_t] of dir_entry_t;
  dq: array [0..DQ_DEPTH-1] of dir_cmd_t;
  dq_count: dq_count_t;

  -- front end
  window: array [atom_t] of window_t;
  window_slot: array [atom_t] of slot_t;
  lookup_request: array [atom_t] of boolean;
  lookup_reply: array [atom_t] of lookup_reply_t;
  fence: fence_t;
  fe_step: step_t;
  marker_taken: boolean;
  term_busy: boolean;
  term: array [port_t] of term_port_t;
  read_request: array [port_t] of read_request_t;
  read_reply: array [port_t] of read_reply_t;

  -- term streamer, and the list of the term in flight
  list: list_t;
  list_terms: 0..LIST_TERMS;
  term_list: step_t;

  -- messages between front end and rehome
  stop_message: boolean;
  drained_message: boolean;
  resume_message: boolean;

  -- rehome unit
  rehome: rehome_t;
  end_seen: boolean;
  done_sent: boolean;
  step_ended: boolean;
  step_held: boolean;
  next_step_begun: boolean;
  walk: walk_t;
  intg: array [atom_t] of intg_t;

  -- import link
  import: packet_t;
  step_sent: boolean;
  halo_sent: boolean;
  delete_sent: boolean;
  end_sent: boolean;
  next_step_sent: boolean;
  next_halo_sent: boolean;

  -- neighbour, and its packets waiting in the network interface
  neighbour_exported: boolean;
  neighbour_done: boolean;
  ni_atom: boolean;
  ni_done: boolean;

-- functions

function write_pending(s: slot_t): boolean;
begin
  for i: 0..WQ_DEPTH-1 do
    if i < wq_count & wq[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_write(s: slot_t; valid: boolean; id: atom_t; step: step_t);
begin
  assert wq_count < WQ_DEPTH "write queue overflow";
  wq[wq_count].slot := s;
  wq[wq_count].word.valid := valid;
  wq[wq_count].word.id := id;
  wq[wq_count].word.step := step;
  wq_count := wq_count + 1;
end;

procedure push_dir(kind: dir_kind_t; id: atom_t; s: slot_t);
begin
  assert dq_count < DQ_DEPTH "directory command queue overflow";
  dq[dq_count].kind := kind;
  dq[dq_count].id := id;
  dq[dq_count].slot := s;
  dq_count := dq_count + 1;
end;

-- A delete cancels the window entry. A pending lookup is then issued again
-- when its reply comes back.
procedure cancel_window(id: atom_t);
begin
  if window[id] = W_RESOLVED then
    window[id] := W_EMPTY;
    undefine window_slot[id];
  elsif window[id] = W_PENDING then
    window[id] := W_CANCELLED;
  endif;
end;

function all_granted(): boolean;
begin
  if !term_busy then
    return true;
  endif;
  for p: port_t do
    if term[p].state != P_DATA & !read_reply[p].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function streamed_out(): boolean;
begin
  for a: atom_t do
    if where[a] = STREAMED then
      return true;
    endif;
  endfor;
  return false;
end;

-- Old rule: STEP stops acceptance. New rule: the marker does, and STEP may
-- come before or after it. The marker takes no front-end entry, so it can
-- be accepted while a term is in flight.
function accepting(): boolean;
begin
  if list = 2 then
    return false;
  endif;
  if STEP_WITHOUT_MARKER then
    return fence = F_RUN;
  endif;
  return !marker_taken;
end;

function named(a: atom_t): boolean;
begin
  return where[a] = HOME | where[a] = HALO | exported[a];
end;

function arrival_in_transit(): boolean;
begin
  return ni_atom | import.kind = K_ARRIVAL;
end;

-- import packets after STEP, and between steps unless a STEP is held
function import_open(): boolean;
begin
  if step_held then
    return false;
  endif;
  if rehome = R_RUN then
    return step_ended;
  endif;
  if IMPORT_AT_STEP then
    return true;
  endif;
  return rehome = R_UPDATE;
end;

function all_done(): boolean;
begin
  return end_sent & rehome = R_RUN & fence = F_RUN & !resume_message
         & fe_step = 1 & !term_busy & list = 2
         & wq_count = 0 & dq_count = 0
         & (next_step_sent ? next_step_begun : import.kind = K_NONE);
end;

-- directory entry as it will be once queued commands are applied
function effective_present(id: atom_t): boolean;
var present: boolean;
begin
  present := dir[id].present;
  for i: 0..DQ_DEPTH-1 do
    if i < dq_count & dq[i].id = id then
      present := dq[i].kind = INSERT;
    endif;
  endfor;
  return present;
end;

function delete_queued(id: atom_t): boolean;
begin
  for i: 0..DQ_DEPTH-1 do
    if i < dq_count & dq[i].id = id & dq[i].kind = DELETE then
      return true;
    endif;
  endfor;
  return false;
end;

startstate "loaded"
begin
  for a: atom_t do
    undefine window_slot[a];
    window[a] := W_EMPTY;
    lookup_request[a] := false;
    lookup_reply[a].valid := false;
    undefine lookup_reply[a].hit;
    undefine lookup_reply[a].slot;
    intg[a] := I_NONE;
    arrived[a] := false;
    exported[a] := false;
    dir[a].present := false;
    undefine dir[a].slot;
  endfor;

  where[0] := HOME;
  where[1] := HALO;
  where[2] := REMOTE;
  for s: slot_t do
    word[s].valid := true;
    word[s].id := s;
    word[s].step := 0;
    free[s] := false;
    dir[s].present := true;
    dir[s].slot := s;
  endfor;

  undefine wq;
  wq_count := 0;
  undefine dq;
  dq_count := 0;

  fence := F_RUN;
  fe_step := 0;
  marker_taken := false;
  term_busy := false;
  undefine term;
  list := 0;
  list_terms := 0;
  undefine term_list;
  for p: port_t do
    read_request[p].valid := false;
    undefine read_request[p].slot;
    undefine read_request[p].id;
    read_reply[p].valid := false;
    undefine read_reply[p].ok;
    undefine read_reply[p].step;
  endfor;

  stop_message := false;
  drained_message := false;
  resume_message := false;

  rehome := R_RUN;
  end_seen := false;
  done_sent := false;
  step_ended := false;
  step_held := false;
  next_step_begun := false;
  undefine walk;

  import.kind := K_NONE;
  undefine import.id;
  undefine import.step;
  step_sent := false;
  halo_sent := false;
  delete_sent := false;
  end_sent := false;
  next_step_sent := false;
  next_halo_sent := false;

  neighbour_exported := false;
  neighbour_done := false;
  ni_atom := false;
  ni_done := false;
end;

-- term streamer

-- A term of the new step may name an atom exported in the old one, because
-- the centre of a bonded pair can stay in the box when one atom leaves it.
ruleset a0: atom_t; a1: atom_t do
  rule "term accepted"
    accepting() & !term_busy & list_terms < LIST_TERMS & a0 < a1
    & named(a0) & named(a1)
  ==>
  begin
    term_busy := true;
    term_list := list;
    list_terms := list_terms + 1;
    term[0].id := a0;
    term[1].id := a1;
    for p: port_t do
      term[p].state := P_START;
      undefine term[p].slot;
      undefine term[p].step;
    endfor;
  end;
end;

rule "marker accepted"
  accepting()
==>
begin
  marker_taken := true;
  list := list + 1;
  list_terms := 0;
end;

-- front end, per term atom

ruleset p: port_t do
  rule "window check"
    term_busy & term[p].state = P_START
  ==>
  var id: atom_t;
  begin
    id := term[p].id;
    switch window[id]
      case W_RESOLVED:
        term[p].slot := window_slot[id];
        term[p].state := P_SLOT;
      case W_PENDING, W_CANCELLED:
        term[p].state := P_WAIT;
      case W_EMPTY:
        window[id] := W_PENDING;
        lookup_request[id] := true;
        term[p].state := P_WAIT;
    endswitch;
  end;

  rule "window resolved"
    term_busy & term[p].state = P_WAIT & window[term[p].id] = W_RESOLVED
  ==>
  begin
    term[p].slot := window_slot[term[p].id];
    term[p].state := P_SLOT;
  end;

  rule "read request"
    term_busy & term[p].state = P_SLOT & !read_request[p].valid
  ==>
  begin
    read_request[p].valid := true;
    read_request[p].slot := term[p].slot;
    read_request[p].id := term[p].id;
    term[p].state := P_READ;
  end;

  -- base revision: a read that meets a queued write to its slot waits
  rule "bank grant"
    read_request[p].valid & !write_pending(read_request[p].slot)
    & !read_reply[p].valid
  ==>
  var s: slot_t;
  begin
    s := read_request[p].slot;
    read_reply[p].valid := true;
    read_reply[p].ok := word[s].valid & word[s].id = read_request[p].id;
    read_reply[p].step := word[s].step;
    read_request[p].valid := false;
    undefine read_request[p].slot;
    undefine read_request[p].id;
  end;

  rule "read reply"
    read_reply[p].valid
  ==>
  begin
    if !term_busy | term[p].state != P_READ then
      error "read reply for no read";
    endif;
    if !read_reply[p].ok then
      error "ID check failed for an atom the node holds";
    endif;
    term[p].step := read_reply[p].step;
    term[p].state := P_DATA;
    read_reply[p].valid := false;
    undefine read_reply[p].ok;
    undefine read_reply[p].step;
  end;
end;

rule "tuple out"
  term_busy & term[0].state = P_DATA & term[1].state = P_DATA
==>
begin
  assert term[0].step = term[1].step "term mixes positions of two steps";
  assert term[0].step = term_list "term reads positions of another step than its list";
  term_busy := false;
  undefine term_list;
  undefine term;
end;

ruleset id: atom_t do
  rule "directory lookup"
    lookup_request[id] & !lookup_reply[id].valid
  ==>
  begin
    lookup_request[id] := false;
    lookup_reply[id].valid := true;
    lookup_reply[id].hit := dir[id].present;
    if dir[id].present then
      lookup_reply[id].slot := dir[id].slot;
    endif;
  end;

  rule "lookup reply"
    lookup_reply[id].valid
  ==>
  begin
    switch window[id]
      case W_PENDING:
        if !lookup_reply[id].hit then
          error "lookup misses an atom the term names";
        endif;
        window[id] := W_RESOLVED;
        window_slot[id] := lookup_reply[id].slot;
      case W_CANCELLED:
        window[id] := W_PENDING;
        lookup_request[id] := true;
      else
        error "lookup reply with no pending window entry";
    endswitch;
    lookup_reply[id].valid := false;
    undefine lookup_reply[id].hit;
    undefine lookup_reply[id].slot;
  end;
end;

-- step fence in the front end

rule "stop received"
  stop_message
==>
begin
  if fence != F_RUN then
    error "STOP while stopped";
  endif;
  fence := F_STOPPED;
  stop_message := false;
end;

rule "drained"
  fence = F_STOPPED & all_granted() & !drained_message
  & (marker_taken | STEP_WITHOUT_MARKER)
==>
begin
  fence := F_DRAINED;
  drained_message := true;
end;

rule "resume received"
  resume_message
==>
begin
  if fence != F_DRAINED then
    error "RESUME while not drained";
  endif;
  fence := F_RUN;
  fe_step := 1;
  marker_taken := false;
  resume_message := false;
end;

-- banks and directory

rule "position write"
  wq_count > 0
==>
begin
  word[wq[0].slot] := wq[0].word;
  for i: 0..WQ_DEPTH-2 do
    wq[i] := wq[i+1];
  endfor;
  undefine wq[WQ_DEPTH-1];
  wq_count := wq_count - 1;
end;

rule "directory command"
  dq_count > 0
==>
var id: atom_t;
begin
  id := dq[0].id;
  if dq[0].kind = INSERT then
    if dir[id].present then
      error "insert of an atom the directory holds";
    endif;
    dir[id].present := true;
    dir[id].slot := dq[0].slot;
  else
    if !dir[id].present then
      error "delete of an atom the directory does not hold";
    endif;
    dir[id].present := false;
    undefine dir[id].slot;
    cancel_window(id);
  endif;
  for i: 0..DQ_DEPTH-2 do
    dq[i] := dq[i+1];
  endfor;
  undefine dq[DQ_DEPTH-1];
  dq_count := dq_count - 1;
end;

-- import link

rule "send STEP"
  !step_sent & import.kind = K_NONE
==>
begin
  import.kind := K_STEP;
  step_sent := true;
end;

rule "send halo update"
  step_sent & !halo_sent & !delete_sent & !end_sent & import.kind = K_NONE
==>
begin
  import.kind := K_HALO;
  import.id := 1;
  import.step := 1;
  halo_sent := true;
end;

rule "send delete"
  step_sent & !delete_sent & !end_sent & import.kind = K_NONE
==>
begin
  import.kind := K_DELETE;
  import.id := 1;
  delete_sent := true;
end;

-- neighbour

rule "neighbour exports atom 2"
  step_sent & !neighbour_exported & !neighbour_done
==>
begin
  neighbour_exported := true;
  ni_atom := true;
end;

rule "neighbour sends DONE"
  step_sent & !neighbour_done
==>
begin
  neighbour_done := true;
  ni_done := true;
end;

rule "send arrival"
  ni_atom & import.kind = K_NONE
==>
begin
  import.kind := K_ARRIVAL;
  import.id := 2;
  ni_atom := false;
end;

-- Every halo atom is updated or deleted in each step. The old rule sent END
-- once nothing was waiting for the link, which an export still on its way
-- from the neighbour can overtake.
rule "send END"
  step_sent & !end_sent & (halo_sent | delete_sent) & import.kind = K_NONE
  & !ni_atom & (ni_done | END_WITHOUT_DONE)
==>
begin
  import.kind := K_END;
  end_sent := true;
  ni_done := false;
end;

-- only with END_WITHOUT_DONE
rule "late DONE dropped"
  end_sent & ni_done
==>
begin
  ni_done := false;
end;

-- The next step's STEP may follow END at once, before this node has sent
-- DONE or ended its step.
rule "send next STEP"
  end_sent & !next_step_sent & import.kind = K_NONE
==>
begin
  import.kind := K_STEP;
  next_step_sent := true;
end;

-- The neighbour's END waits for this node's DONE, so its updates of the next
-- step come only after DONE.
rule "send next halo update"
  next_step_sent & done_sent & !delete_sent & !next_halo_sent
  & import.kind = K_NONE
==>
begin
  import.kind := K_HALO;
  import.id := 1;
  import.step := 2;
  next_halo_sent := true;
end;

-- rehome unit

-- A STEP after END belongs to the next step. It is held until that step
-- begins, and the packets behind it wait.
rule "process STEP"
  import.kind = K_STEP & ((rehome = R_RUN & !step_held) | import_open())
==>
begin
  if rehome != R_RUN & !end_seen then
    error "STEP during a step";
  endif;
  if rehome = R_RUN & !step_ended then
    rehome := R_FENCE;
    stop_message := true;
  elsif rehome = R_RUN | !STEP_AFTER_END_DROPPED then
    step_held := true;
  endif;
  import.kind := K_NONE;
end;

rule "drained received"
  drained_message
==>
begin
  if rehome != R_FENCE then
    error "DRAINED with no STEP";
  endif;
  rehome := R_STREAM;
  walk := 0;
  drained_message := false;
end;

ruleset s: slot_t do
  rule "process arrival"
    import.kind = K_ARRIVAL & free[s] & import_open()
    & wq_count < WQ_DEPTH & dq_count < DQ_DEPTH
  ==>
  var id: atom_t;
  begin
    id := import.id;
    if effective_present(id) then
      error "arrival of an atom the node holds";
    endif;
    free[s] := false;
    push_write(s, true, id, 1);
    push_dir(INSERT, id, s);
    where[id] := HOME;
    arrived[id] := true;
    import.kind := K_NONE;
    undefine import.id;
  end;
end;

rule "arrival dropped"
  import.kind = K_ARRIVAL & forall s: slot_t do !free[s] end
  & import_open()
==>
begin
  import.kind := K_NONE;
  undefine import.id;
end;

rule "process halo update"
  import.kind = K_HALO & import_open()
  & dq_count = 0 & wq_count < WQ_DEPTH
==>
var id: atom_t;
begin
  id := import.id;
  if !dir[id].present then
    error "halo update of an atom the node does not hold";
  endif;
  push_write(dir[id].slot, true, id, import.step);
  import.kind := K_NONE;
  undefine import.id;
  undefine import.step;
end;

rule "process delete"
  import.kind = K_DELETE & import_open()
  & dq_count = 0 & wq_count < WQ_DEPTH
==>
var id: atom_t;
var s: slot_t;
begin
  id := import.id;
  if !dir[id].present then
    error "delete of an atom the node does not hold";
  endif;
  s := dir[id].slot;
  push_write(s, false, id, 1);
  push_dir(DELETE, id, s);
  free[s] := true;
  where[id] := REMOTE;
  import.kind := K_NONE;
  undefine import.id;
end;

rule "process END"
  import.kind = K_END & import_open()
==>
begin
  end_seen := true;
  import.kind := K_NONE;
end;

-- home or halo is decided from the position, here from where[]
rule "stream-out"
  rehome = R_STREAM & walk < SLOTS & !write_pending(walk)
==>
var s: slot_t;
begin
  s := walk;
  if word[s].valid & where[word[s].id] = HOME then
    assert !arrived[word[s].id] "stream-out sends an arrival of this step";
    intg[word[s].id] := I_RECORD;
    where[word[s].id] := STREAMED;
  endif;
  walk := walk + 1;
  if walk = SLOTS then
    rehome := R_UPDATE;
  endif;
end;

ruleset id: atom_t do
  ruleset leaves: boolean do
    rule "integrator"
      intg[id] = I_RECORD
    ==>
    begin
      intg[id] := leaves ? I_EXPORT : I_KEEP;
    end;
  end;

  rule "writeback"
    (intg[id] = I_KEEP | intg[id] = I_EXPORT)
    & dq_count = 0 & wq_count < WQ_DEPTH
  ==>
  var s: slot_t;
  begin
    if where[id] != STREAMED | !dir[id].present then
      error "writeback of an atom that was not streamed";
    endif;
    s := dir[id].slot;
    if intg[id] = I_KEEP then
      push_write(s, true, id, 1);
      where[id] := HOME;
    elsif EXPORT_FREES_SLOT then
      push_write(s, false, id, 1);
      push_dir(DELETE, id, s);
      free[s] := true;
      where[id] := REMOTE;
    else
      push_write(s, true, id, 1);
      where[id] := HALO;
    endif;
    if intg[id] = I_EXPORT then
      if done_sent then
        error "export after DONE";
      endif;
      exported[id] := true;
    endif;
    intg[id] := I_NONE;
  end;
end;

-- DONE follows the export of the last writeback on the export link
rule "send DONE"
  rehome = R_UPDATE & !streamed_out() & !done_sent
==>
begin
  done_sent := true;
end;

-- term_ready rises once END is in, every streamed atom is written back, its
-- writes are queued and DONE has been queued. It also waits for the directory
-- commands, because a lookup of a new step can otherwise miss an arrival
-- whose insert is still queued.
rule "step done"
  rehome = R_UPDATE & end_seen & !streamed_out() & done_sent
  & dq_count = 0
==>
begin
  assert !arrival_in_transit() "step ends before an arrival of this step";
  rehome := R_RUN;
  end_seen := false;
  step_ended := true;
  undefine walk;
  resume_message := true;
end;

-- A held STEP and the marker start the next step, where the model ends.
rule "next step begins"
  rehome = R_RUN & step_held & fe_step = 1 & marker_taken & !next_step_begun
==>
begin
  next_step_begun := true;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- properties

invariant "no slot held by two atoms"
  forall a: atom_t do forall b: atom_t do
    (a != b & dir[a].present & dir[b].present) -> dir[a].slot != dir[b].slot
  end end;

invariant "free slot has no directory entry"
  forall s: slot_t do forall a: atom_t do
    (free[s] & dir[a].present & dir[a].slot = s) -> delete_queued(a)
  end end;

invariant "one owner per atom"
  forall a: atom_t do
    effective_present(a) = (where[a] = HOME | where[a] = HALO | where[a] = STREAMED)
  end;

liveness "every run reaches the end of the step"
  all_done();
