-- Link protocol model

const
  -- Set to move RX_SEQ at commit instead of at the check
  UPDATE_AT_COMMIT: false;

  -- Set to let the host reload a slot before it has seen a packet under the new transmit slot
  EARLY_RELOAD: false;

  IDS: 2;
  ADDRS: 2;
  ENTRIES: 2;
  STAGE_DEPTH: 2;
  WIRE_DEPTH: 2;
  SEQ_MAX: 6;

  -- Bounds on the host and the attacker, which keep the state space small
  REQUESTS: 3;
  HOST_DUMMIES: 1;
  GAPS: 1;
  ATTACKS: 1;
  ROTATIONS: 1;

type
  Id: scalarset(IDS);
  Addr: scalarset(ADDRS);
  Data: 0..1;
  Slot: 0..1;
  Generation: 0..1;
  Seq: 0..SEQ_MAX;
  Entry: scalarset(ENTRIES);
  Rank: 0..ENTRIES-1;
  Opcode: enum { Dummy, Read, Write, ReadReply, WriteAck };

  -- Sequence numbers are kept relative to the receiver's last accepted number, so 0 means old
  Packet: record
    seq: Seq;
    slot: Slot;
    generation: Generation;
    intact: boolean;
    op: Opcode;
    id: Id;
    addr: Addr;
    data: Data;
  end;

  Wire: record
    count: 0..WIRE_DEPTH;
    packets: array [0..WIRE_DEPTH-1] of Packet;
  end;

  Request: record
    waiting: boolean;
    op: Opcode;
    addr: Addr;
    expected: Data;
    slot: Slot;
  end;

  EntryState: enum { Free, Issued, Complete };

  ReorderEntry: record
    state: EntryState;
    rank: Rank;
    op: Opcode;
    id: Id;
    addr: Addr;
    data: Data;
  end;

  Staging: record
    count: 0..STAGE_DEPTH;
    packets: array [0..STAGE_DEPTH-1] of Packet;
  end;

var
  -- Host
  requests_left: 0..REQUESTS;
  dummies_left: 0..HOST_DUMMIES;
  gaps_left: 0..GAPS;
  attacks_left: 0..ATTACKS;
  rotations_left: 0..ROTATIONS;
  host_seq: Seq;
  host_slot: Slot;
  host_requests: array [Id] of Request;
  host_memory: array [Addr] of Data;
  tx_slot_seen: boolean;
  loading: boolean;
  loaded: boolean;
  load_slot: Slot;

  -- Keys, shared by the host and the block
  generation: array [Slot] of Generation;
  key_valid: array [Slot] of boolean;

  -- Link, both directions
  down: Wire;
  up: Wire;

  -- Block
  staging: Staging;
  entries: array [Entry] of ReorderEntry;
  tx_slot: Slot;
  tx_seq: Seq;

  -- Controller
  memory: array [Addr] of Data;

-- Wire helpers

procedure push(var wire: Wire; packet: Packet);
begin
  assert wire.count < WIRE_DEPTH "push to a full wire";
  wire.packets[wire.count] := packet;
  wire.count := wire.count + 1;
end;

procedure pop(var wire: Wire);
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < wire.count then
      wire.packets[i] := wire.packets[i + 1];
    end;
  end;
  wire.count := wire.count - 1;
  undefine wire.packets[wire.count];
end;

function shifted(seq: Seq; amount: Seq): Seq;
begin
  if seq <= amount then
    return 0;
  end;
  return seq - amount;
end;

-- Move the receive numbers down so that the new last accepted number is 0
procedure accept_rx(amount: Seq);
begin
  host_seq := shifted(host_seq, amount);
  for i: 0..WIRE_DEPTH-1 do
    if i < down.count then
      down.packets[i].seq := shifted(down.packets[i].seq, amount);
    end;
  end;
  if UPDATE_AT_COMMIT then
    for i: 0..STAGE_DEPTH-1 do
      if i < staging.count then
        staging.packets[i].seq := shifted(staging.packets[i].seq, amount);
      end;
    end;
  end;
end;

-- Move the transmit numbers down so that the host's last accepted number is 0
procedure accept_tx(amount: Seq);
begin
  tx_seq := shifted(tx_seq, amount);
  for i: 0..WIRE_DEPTH-1 do
    if i < up.count then
      up.packets[i].seq := shifted(up.packets[i].seq, amount);
    end;
  end;
end;

function opens(packet: Packet): boolean;
begin
  return packet.intact & key_valid[packet.slot] & packet.generation = generation[packet.slot];
end;

function in_flight_under(slot: Slot): boolean;
begin
  for i: Id do
    if host_requests[i].waiting & host_requests[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

-- Host sends

ruleset id: Id; op: Opcode; addr: Addr; gap: 1..2 do
  rule "host sends a request"
    (op = Read | op = Write) & !host_requests[id].waiting & down.count < WIRE_DEPTH
    & host_seq + gap <= SEQ_MAX & key_valid[host_slot] & requests_left > 0 & (gap = 1 | gaps_left > 0)
  ==>
  var packet: Packet;
  begin
    requests_left := requests_left - 1;
    if gap = 2 then
      gaps_left := gaps_left - 1;
    end;
    host_seq := host_seq + gap;
    packet.seq := host_seq;
    packet.slot := host_slot;
    packet.generation := generation[host_slot];
    packet.intact := true;
    packet.op := op;
    packet.id := id;
    packet.addr := addr;
    host_requests[id].waiting := true;
    host_requests[id].op := op;
    host_requests[id].addr := addr;
    host_requests[id].slot := host_slot;
    if op = Write then
      host_memory[addr] := 1 - host_memory[addr];
      packet.data := host_memory[addr];
      undefine host_requests[id].expected;
    else
      host_requests[id].expected := host_memory[addr];
    end;
    push(down, packet);
  end;
end;

rule "host sends a dummy"
  down.count < WIRE_DEPTH & host_seq < SEQ_MAX & key_valid[host_slot] & dummies_left > 0
==>
var packet: Packet;
begin
  dummies_left := dummies_left - 1;
  host_seq := host_seq + 1;
  packet.seq := host_seq;
  packet.slot := host_slot;
  packet.generation := generation[host_slot];
  packet.intact := true;
  packet.op := Dummy;
  push(down, packet);
end;

-- Key rotation. The host reloads a slot only when no request that it sealed with that slot is
-- outstanding, and a packet from the block has shown that transmit has left it.

ruleset slot: Slot do
  rule "host starts a key load"
    !loading & slot != host_slot & slot != tx_slot & (tx_slot_seen | EARLY_RELOAD) & !in_flight_under(slot)
    & rotations_left > 0
  ==>
  begin
    rotations_left := rotations_left - 1;
    loading := true;
    load_slot := slot;
    key_valid[slot] := false;
    generation[slot] := 1 - generation[slot];
  end;

  rule "host seals with a newly loaded slot"
    !loading & slot != host_slot & key_valid[slot] & loaded
  ==>
  begin
    loaded := false;
    host_slot := slot;
  end;
end;

rule "host moves transmit to its own slot"
  tx_slot != host_slot
==>
begin
  tx_slot := host_slot;
  tx_slot_seen := false;
end;

rule "key load ends"
  loading
==>
begin
  key_valid[load_slot] := true;
  loading := false;
  loaded := true;
  undefine load_slot;
end;

-- Attacker. A copy is put at the tail of the wire, so it arrives after its original, and a
-- damaged copy stands for any packet whose tag fails.

ruleset i: 0..WIRE_DEPTH-1; damaged: boolean do
  rule "attacker copies a request packet"
    i < down.count & down.count < WIRE_DEPTH & attacks_left > 0
  ==>
  begin
    attacks_left := attacks_left - 1;
    push(down, down.packets[i]);
    if damaged then
      down.packets[down.count - 1].intact := false;
    end;
  end;

  rule "attacker copies a reply packet"
    i < up.count & up.count < WIRE_DEPTH & attacks_left > 0
  ==>
  begin
    attacks_left := attacks_left - 1;
    push(up, up.packets[i]);
    if damaged then
      up.packets[up.count - 1].intact := false;
    end;
  end;
end;

-- Block receive. link_rx_ready is low while staging is full.

rule "block checks a packet"
  down.count > 0 & staging.count < STAGE_DEPTH
==>
var packet: Packet;
begin
  packet := down.packets[0];
  pop(down);

  -- A number not greater than RX_SEQ is a replay, and any other failure a drop
  if packet.seq > 0 & opens(packet) then
    if packet.op = Read | packet.op = Write then
      staging.packets[staging.count] := packet;
      if !UPDATE_AT_COMMIT then
        undefine staging.packets[staging.count].seq;
      end;
      undefine staging.packets[staging.count].slot;
      undefine staging.packets[staging.count].generation;
      undefine staging.packets[staging.count].intact;
      staging.count := staging.count + 1;
    end;
    if !UPDATE_AT_COMMIT then
      accept_rx(packet.seq);
    end;
  end;
end;

ruleset e: Entry do
  rule "block commits the oldest staged packet"
    staging.count > 0 & entries[e].state = Free
  ==>
  var packet: Packet;
  var used: 0..ENTRIES;
  begin
    packet := staging.packets[0];
    for i: 0..STAGE_DEPTH-2 do
      if i + 1 < staging.count then
        staging.packets[i] := staging.packets[i + 1];
      end;
    end;
    staging.count := staging.count - 1;
    undefine staging.packets[staging.count];

    used := 0;
    for f: Entry do
      if entries[f].state != Free then
        used := used + 1;
      end;
    end;
    entries[e].state := Issued;
    entries[e].rank := used;
    entries[e].op := packet.op;
    entries[e].id := packet.id;
    entries[e].addr := packet.addr;
    if packet.op = Write then
      entries[e].data := packet.data;
    else
      undefine entries[e].data;
    end;

    if UPDATE_AT_COMMIT then
      accept_rx(packet.seq);
    end;
  end;

  -- The controller runs commands to one line in command order and others in any order
  rule "controller completes a command"
    entries[e].state = Issued
    & forall f: Entry do
        (entries[f].state = Issued & entries[f].addr = entries[e].addr) -> entries[f].rank >= entries[e].rank
      end
  ==>
  begin
    if entries[e].op = Write then
      memory[entries[e].addr] := entries[e].data;
    else
      entries[e].data := memory[entries[e].addr];
    end;
    entries[e].state := Complete;
  end;
end;

-- Block transmit. A slot sends the oldest complete reply, else a dummy. A dummy is only sent
-- onto an empty wire, which stands for the slot time that the host takes to read a packet.

procedure send_at_boundary(var packet: Packet);
begin
  tx_seq := tx_seq + 1;
  packet.seq := tx_seq;
  packet.slot := tx_slot;
  packet.generation := generation[tx_slot];
  packet.intact := true;
  push(up, packet);
end;

ruleset e: Entry do
  rule "block sends a reply at a slot boundary"
    up.count < WIRE_DEPTH & key_valid[tx_slot] & tx_seq < SEQ_MAX & entries[e].state = Complete
    & forall f: Entry do entries[f].state = Complete -> entries[f].rank >= entries[e].rank end
  ==>
  var packet: Packet;
  begin
    undefine packet;
    packet.id := entries[e].id;
    packet.addr := entries[e].addr;
    if entries[e].op = Read then
      packet.op := ReadReply;
      packet.data := entries[e].data;
    else
      packet.op := WriteAck;
    end;

    -- Free the entry and close the gap in the age order
    for f: Entry do
      if entries[f].state != Free & entries[f].rank > entries[e].rank then
        entries[f].rank := entries[f].rank - 1;
      end;
    end;
    undefine entries[e];
    entries[e].state := Free;

    send_at_boundary(packet);
  end;
end;

rule "block sends a dummy at a slot boundary"
  up.count = 0 & key_valid[tx_slot] & tx_seq < SEQ_MAX
  & forall e: Entry do entries[e].state != Complete end
==>
var packet: Packet;
begin
  undefine packet;
  packet.op := Dummy;
  send_at_boundary(packet);
end;

-- Host receive. A reply that no outstanding request expects is an error.

rule "host takes a packet"
  up.count > 0
==>
var packet: Packet;
begin
  packet := up.packets[0];
  pop(up);

  if packet.seq > 0 & packet.intact & packet.generation = generation[packet.slot] then
    accept_tx(packet.seq);
    if packet.slot = tx_slot then
      tx_slot_seen := true;
    end;

    if packet.op = ReadReply | packet.op = WriteAck then
      if !host_requests[packet.id].waiting
         | host_requests[packet.id].addr != packet.addr
         | (packet.op = ReadReply & host_requests[packet.id].op != Read)
         | (packet.op = WriteAck & host_requests[packet.id].op != Write) then
        error "host received a reply that it does not expect";
      end;
      if packet.op = ReadReply then
        assert packet.data = host_requests[packet.id].expected "read reply carries stale data";
      end;
      undefine host_requests[packet.id];
      host_requests[packet.id].waiting := false;
    elsif packet.op != Dummy then
      error "host received a request opcode";
    end;
  end;
end;

-- Start with slot 0 in use and a new key waiting in slot 1

startstate
begin
  undefine host_requests;
  for i: Id do
    host_requests[i].waiting := false;
  end;
  for a: Addr do
    host_memory[a] := 0;
    memory[a] := 0;
  end;
  requests_left := REQUESTS;
  dummies_left := HOST_DUMMIES;
  gaps_left := GAPS;
  attacks_left := ATTACKS;
  rotations_left := ROTATIONS;
  host_seq := 0;
  host_slot := 0;
  tx_slot_seen := true;
  loading := false;
  loaded := true;
  undefine load_slot;

  generation[0] := 0;
  generation[1] := 0;
  key_valid[0] := true;
  key_valid[1] := true;

  undefine down;
  undefine up;
  down.count := 0;
  up.count := 0;

  undefine staging;
  staging.count := 0;
  undefine entries;
  for e: Entry do
    entries[e].state := Free;
  end;
  tx_slot := 0;
  tx_seq := 0;
end;

-- Properties

invariant "no two reorder entries have the same age"
  forall e: Entry do
    forall f: Entry do
      (e != f & entries[e].state != Free & entries[f].state != Free) -> entries[e].rank != entries[f].rank
    end
  end;

invariant "transmit never uses a slot being loaded"
  loading -> load_slot != tx_slot;

liveness "every request can still be answered"
  forall i: Id do !host_requests[i].waiting end;
