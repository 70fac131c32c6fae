-- Receive commit and reply choice model

const
  -- Set to move RX_SEQ at commit instead of at the check
  UPDATE_AT_COMMIT: false;

  -- Set to replace the choice at the cut-off with a search that scans the table one entry a
  -- cycle over the whole slot
  SEARCH_WITHOUT_CUTOFF: false;

  -- Set to leave a chosen entry complete, rather than marked as sending, until its reply has left
  NO_SENDING_MARK: false;

  IDS: 3;
  ENTRIES: 2;
  STAGE_DEPTH: 2;
  SEQ_MAX: 4;

  -- Slot of SLOT cycles with the choice cut off CUTOFF cycles before the boundary
  SLOT: 4;
  CUTOFF: 2;

type
  Id: scalarset(IDS);
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Rank: 0..ENTRIES-1;
  Seq: 0..SEQ_MAX;
  Cycle: 0..SLOT-1;
  Opcode: enum { Read, Write };
  Arrival: enum { Nothing, NewRead, NewWrite, Dummy, CopyOfStaged0, CopyOfStaged1 };
  CommitState: enum { Idle, ReadCommand, WaitEntry, CopyLine, Push };
  EntryState: enum { Free, Allocated, Issued, Complete, Sending };

  -- Sequence numbers are kept relative to RX_SEQ, so 0 means not greater than RX_SEQ
  Staged: record
    id: Id;
    op: Opcode;
    seq: Seq;
  end;

  -- Line data is the identifier of the request that it belongs to
  ReorderEntry: record
    state: EntryState;
    id: Id;
    op: Opcode;
    write_line: Id;
    read_line: Id;
  end;

var
  cycle: Cycle;

  -- Host
  host_seq: Seq;
  waiting: array [Id] of boolean;

  -- Receive staging
  stage_count: 0..STAGE_DEPTH;
  staging: array [0..STAGE_DEPTH-1] of Staged;

  -- Commit
  commit_state: CommitState;
  commit_entry: Entry;

  -- Reorder table with its age matrix, true where the row entry is older than the column entry
  entries: array [Entry] of ReorderEntry;
  older: array [Entry] of array [Entry] of boolean;

  -- Choice at the boundary
  eligible: array [Entry] of boolean;
  pick_valid: boolean;
  pick: Entry;
  scan: Entry;

  -- Transmit
  tx_busy: boolean;
  tx_reply: boolean;
  tx_entry: Entry;

  -- Reference for the checks: commit order, completion by the cut-off, and replies sent
  rank: array [Entry] of Rank;
  on_time: array [Entry] of boolean;
  sent: array [Entry] of boolean;

-- Sequence numbers

function shifted(seq: Seq; amount: Seq): Seq;
begin
  if seq <= amount then
    return 0;
  end;
  return seq - amount;
end;

procedure accept(amount: Seq);
begin
  host_seq := shifted(host_seq, amount);
  for i: 0..STAGE_DEPTH-1 do
    if i < stage_count & UPDATE_AT_COMMIT then
      staging[i].seq := shifted(staging[i].seq, amount);
    end;
  end;
end;

-- Table helpers

function used_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if entries[e].state != Free then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure allocate(e: Entry; id: Id; op: Opcode);
begin
  rank[e] := used_entries();
  for f: Entry do
    if entries[f].state != Free then
      older[f][e] := true;
      older[e][f] := false;
    end;
  end;
  older[e][e] := false;
  entries[e].state := Allocated;
  entries[e].id := id;
  entries[e].op := op;
end;

procedure release(e: Entry);
begin
  for f: Entry do
    if entries[f].state != Free & rank[f] > rank[e] then
      rank[f] := rank[f] - 1;
    end;
  end;
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
  undefine entries[e];
  entries[e].state := Free;
  undefine rank[e];
  undefine on_time[e];
  sent[e] := false;
end;

-- The slot's reply by the interface rule: the first committed of the entries that completed by
-- the cut-off and have not been chosen before
function expected_choice(): EntryOrNone;
var choice: EntryOrNone;
begin
  choice := ENTRIES;
  for e: Entry do
    if entries[e].state = Complete & !sent[e] & on_time[e] then
      if choice = ENTRIES then
        choice := e;
      elsif rank[e] < rank[choice] then
        choice := e;
      end;
    end;
  end;
  return choice;
end;

procedure send_reply(e: Entry);
begin
  if entries[e].state != Complete | sent[e] then
    error "a reply is sent twice or for an entry that is not complete";
  end;
  if expected_choice() != e then
    error "the slot did not send the oldest eligible reply";
  end;
  if !waiting[entries[e].id] then
    error "a reply is sent for a request that is not outstanding";
  end;
  if entries[e].op = Read then
    assert entries[e].read_line = entries[e].id "a read reply carries another request's line";
  end;
  sent[e] := true;
  tx_busy := true;
  tx_reply := true;
  tx_entry := e;
end;

procedure send_dummy();
begin
  if expected_choice() != ENTRIES then
    error "the slot sent a dummy while a reply was eligible";
  end;
  tx_busy := true;
  tx_reply := false;
  undefine tx_entry;
end;

-- One clock cycle. The rule's parameters are the inputs of the cycle: a packet whose check ends,
-- the controller's completion of one entry, wb_ready, and the last beat of the packet on link_tx.

ruleset arrival: Arrival; id: Id; done: EntryOrNone; wb_ready: boolean; leaves: boolean do
  rule "cycle"
    (arrival = Nothing | stage_count < STAGE_DEPTH)
    & ((arrival != NewRead & arrival != NewWrite) | (!waiting[id] & host_seq < SEQ_MAX))
    & (arrival != Dummy | host_seq < SEQ_MAX)
    & (arrival != CopyOfStaged0 | stage_count > 0)
    & (arrival != CopyOfStaged1 | stage_count > 1)
    & (done = ENTRIES | entries[done].state = Issued)
    & (!leaves | tx_busy)
  ==>
  var boundary_busy: boolean;
  var copy: Staged;
  var head: Staged;
  var oldest: EntryOrNone;
  begin
    boundary_busy := tx_busy;
    if arrival = CopyOfStaged0 | arrival = CopyOfStaged1 then
      copy := staging[(arrival = CopyOfStaged0) ? 0 : 1];
    end;

    -- Choose at the boundary
    if cycle = 0 then
      if !boundary_busy then
        if pick_valid then
          send_reply(pick);
          if !NO_SENDING_MARK then
            entries[pick].state := Sending;
          end;
        else
          send_dummy();
        end;
      end;
      pick_valid := false;
      undefine pick;

      -- Entries that completed after the cut-off are eligible at the next boundary
      for e: Entry do
        if entries[e].state = Complete then
          on_time[e] := true;
        end;
      end;
    end;

    -- Search for the next choice
    if SEARCH_WITHOUT_CUTOFF then
      if entries[scan].state = Complete & (!pick_valid | older[scan][pick]) then
        pick := scan;
        pick_valid := true;
      end;
      scan := (scan + 1) % ENTRIES;
    else
      if cycle = SLOT - CUTOFF then
        for e: Entry do
          eligible[e] := entries[e].state = Complete;
        end;
      end;
      if cycle = SLOT - CUTOFF + 1 then
        oldest := ENTRIES;
        for e: Entry do
          if eligible[e] & forall f: Entry do (eligible[f] & f != e) -> !older[f][e] end then
            oldest := e;
          end;
        end;
        if oldest != ENTRIES then
          pick := oldest;
          pick_valid := true;
        end;
        for e: Entry do
          eligible[e] := false;
        end;
      end;
    end;

    -- Commit the oldest staged packet
    switch commit_state
    case Idle:
      if stage_count > 0 then
        commit_state := ReadCommand;
      end;
    case ReadCommand:
      commit_state := WaitEntry;
    case WaitEntry:
      for e: Entry do
        if entries[e].state = Free & commit_state = WaitEntry then
          allocate(e, staging[0].id, staging[0].op);
          commit_entry := e;
          commit_state := (staging[0].op = Write) ? CopyLine : Push;
        end;
      end;
    case CopyLine:
      if wb_ready then
        entries[commit_entry].write_line := staging[0].id;
        commit_state := Push;
      end;
    case Push:
      entries[commit_entry].state := Issued;
      head := staging[0];
      for i: 0..STAGE_DEPTH-2 do
        if i + 1 < stage_count then
          staging[i] := staging[i + 1];
        end;
      end;
      stage_count := stage_count - 1;
      undefine staging[stage_count];
      undefine commit_entry;
      commit_state := Idle;
      if UPDATE_AT_COMMIT then
        accept(head.seq);
      end;
    end;

    -- Complete a command at the controller
    if done != ENTRIES then
      if entries[done].op = Read then
        entries[done].read_line := entries[done].id;
      else
        assert entries[done].write_line = entries[done].id "a write takes another request's line";
      end;
      entries[done].state := Complete;
      on_time[done] := cycle < SLOT - CUTOFF;
    end;

    -- Free the entry once the last beat of its reply has left, and let the host use the identifier again
    if leaves then
      if tx_reply then
        waiting[entries[tx_entry].id] := false;
        release(tx_entry);
      end;
      tx_busy := false;
      undefine tx_reply;
      undefine tx_entry;
    end;

    -- Check a packet that ends in this cycle. A copy of a staged packet arrives after its original.
    switch arrival
    case NewRead, NewWrite:
      host_seq := host_seq + 1;
      waiting[id] := true;
      staging[stage_count].id := id;
      staging[stage_count].op := (arrival = NewRead) ? Read : Write;
      staging[stage_count].seq := host_seq;
      stage_count := stage_count + 1;
      if !UPDATE_AT_COMMIT then
        undefine staging[stage_count - 1].seq;
        accept(host_seq);
      end;
    case Dummy:
      host_seq := host_seq + 1;
      if !UPDATE_AT_COMMIT then
        accept(host_seq);
      end;
    case CopyOfStaged0, CopyOfStaged1:
      if UPDATE_AT_COMMIT then
        if copy.seq > 0 then
          staging[stage_count] := copy;
          stage_count := stage_count + 1;
        end;
      end;
    end;

    cycle := (cycle + 1) % SLOT;
  end;
end;

startstate
begin
  cycle := 0;
  host_seq := 0;
  for i: Id do
    waiting[i] := false;
  end;
  stage_count := 0;
  undefine staging;
  commit_state := Idle;
  undefine commit_entry;
  undefine entries;
  for e: Entry do
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  undefine rank;
  undefine on_time;
  for e: Entry do
    entries[e].state := Free;
    eligible[e] := false;
    sent[e] := false;
  end;
  pick_valid := false;
  undefine pick;
  scan := 0;
  tx_busy := false;
  undefine tx_reply;
  undefine tx_entry;
end;

-- Properties

invariant "a request is held in one place"
  forall e: Entry do
    forall i: 0..STAGE_DEPTH-1 do
      (entries[e].state != Free & i < stage_count
       & !((commit_state = CopyLine | commit_state = Push) & i = 0 & commit_entry = e))
        -> entries[e].id != staging[i].id
    end
  end
  & forall i: 0..STAGE_DEPTH-1 do
      forall j: 0..STAGE_DEPTH-1 do
        (i < j & j < stage_count) -> staging[i].id != staging[j].id
      end
    end
  & forall e: Entry do
      forall f: Entry do
        (e != f & entries[e].state != Free & entries[f].state != Free) -> entries[e].id != entries[f].id
      end
    end;

invariant "the age matrix matches the commit order"
  forall e: Entry do
    forall f: Entry do
      (e != f & entries[e].state != Free & entries[f].state != Free) -> (older[e][f] = (rank[e] < rank[f]))
    end
  end;

liveness "every request can still be answered"
  forall i: Id do !waiting[i] end;
