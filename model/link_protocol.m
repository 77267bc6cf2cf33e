-- Link protocol of three abutted copies, one rule firing per clock edge

-- Copies A, B and C sit in a row. Data flows from A toward C, which is the
-- direction in which B both relays and sends packets of its own; the other
-- direction is the same logic mirrored, so only the ready and credit wires
-- are kept there. Every register of the link units is modelled, except the
-- skid stage at B, whose local stream takes or holds at any edge, so flits,
-- credits and ready levels take exactly the cycles that the design takes.
const
  BUFFER_FLITS: 2;

  -- entries of the skid stage between a receiver's local queue and its
  -- local port, as in the design
  SKID_FLITS: 2;

  -- 1 gives C a waiting queue beside its local queue, 0 is the one-queue
  -- local stream, on which a waiting packet blocks the halo sums behind it
  WAITING_QUEUE: 1;
  READY_DELAY: 3;
  PACKETS_IN_FLIGHT: 10;

type
  count_t: 0 .. BUFFER_FLITS;
  balance_t: -BUFFER_FLITS .. BUFFER_FLITS;
  copy_t: enum { A, B, C };
  kind_t: enum { HALO, DATA, COMMAND };
  flight_t: 0 .. PACKETS_IN_FLIGHT;
  ready_t: 0 .. READY_DELAY;
  flow_t: enum { A_TO_B, A_TO_C, B_TO_C };
  owner_t: enum { IDLE, RELAYED, LOCAL };
  frame_t: enum { OUTSIDE, INSIDE };

  -- Every flit carries its packet's kind and length, a header also its hop
  -- count, and a payload flit its index. A halo record also counts the
  -- translations applied to it.
  flit_t: record
    valid: boolean;
    head: boolean;
    source: copy_t;
    index: 0 .. 2;
    kind: kind_t;
    hop: 0 .. 1;
    length: 0 .. 2;
    translations: 0 .. 2;
  end;

  -- A stale entry outlived a ready fall at C, which only the checker marks
  entry_t: record
    flit: flit_t;
    dual: boolean;
    last: boolean;
    stale: boolean;
  end;

  queue_t: record
    count: count_t;
    entry: array [0 .. BUFFER_FLITS - 1] of entry_t;
  end;

  sender_t: record
    in_credit: boolean;
    in_ready: boolean;
    credits: count_t;
    out: flit_t;
  end;

  receiver_t: record
    in: flit_t;
    in_ready: boolean;
    granted: boolean;
    owed: count_t;
    out_credit: boolean;
    frame: frame_t;
    remaining: 0 .. 2;
    to_local: boolean;
    to_relay: boolean;
    translate: boolean;
    local: queue_t;
    skid: queue_t;
    waiting: queue_t;
    divert: boolean;
  end;

  -- C's macro: the phase and the packet that its dispatch is taking
  stream_t: enum { NONE, FROM_LOCAL, FROM_WAITING };

  macro_t: record
    busy: boolean;
    taking: stream_t;
  end;

  -- B's relay between its A-edge unit and its C-edge unit
  relay_t: record
    bus: entry_t;
    cut: boolean;
    queue: queue_t;
    owner: owner_t;
    departed: boolean;
    departed_dual: boolean;
    report: boolean;
    report_dual: boolean;
    outstanding: count_t;
    balance: balance_t;
  end;

  source_t: record
    active: boolean;
    kind: kind_t;
    hop: 0 .. 1;
    length: 0 .. 2;
    index: 0 .. 2;
  end;

  sink_t: record
    busy: boolean;
    source: copy_t;
    kind: kind_t;
    length: 0 .. 2;
    index: 0 .. 2;
  end;

  world_t: record
    ready: array [copy_t] of ready_t;
    source_a: source_t;
    source_b: source_t;
    a_tx: sender_t;
    b_rx: receiver_t;
    relay: relay_t;
    b_tx: sender_t;
    c_rx: receiver_t;
    sink_b: sink_t;
    sink_c: sink_t;
    macro_c: macro_t;
    sum_owed: boolean;
  end;

var
  world: world_t;

  -- resets may still happen
  chaos: boolean;

  -- packets of each flow since the links were last quiet, unless a reset
  -- has made the count meaningless since
  in_flight: array [flow_t] of flight_t;
  dirty: boolean;

-- Idle fields
procedure clear_flit(var flit: flit_t);
begin
  undefine flit;
  flit.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.flit.valid := false;
end;

procedure clear_queue(var queue: queue_t);
begin
  for i: 0 .. BUFFER_FLITS - 1 do
    clear_entry(queue.entry[i]);
  end;
  queue.count := 0;
end;

procedure clear_frame(var receiver: receiver_t);
begin
  receiver.frame := OUTSIDE;
  undefine receiver.remaining;
  undefine receiver.to_local;
  undefine receiver.to_relay;
  undefine receiver.translate;
end;

procedure clear_source(var source: source_t);
begin
  undefine source;
  source.active := false;
end;

procedure clear_sink(var sink: sink_t);
begin
  undefine sink;
  sink.busy := false;
end;

-- Queue operations
procedure push(var queue: queue_t; entry: entry_t);
begin
  assert queue.count < BUFFER_FLITS "buffer overflow";
  queue.entry[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0 .. BUFFER_FLITS - 2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  clear_entry(queue.entry[BUFFER_FLITS - 1]);
  queue.count := queue.count - 1;
end;

-- Resets
procedure reset_sender(var sender: sender_t);
begin
  sender.in_credit := false;
  sender.in_ready := false;
  sender.credits := 0;
  clear_flit(sender.out);
end;

procedure reset_receiver(var receiver: receiver_t);
begin
  clear_flit(receiver.in);
  receiver.in_ready := false;
  receiver.granted := false;
  receiver.owed := 0;
  receiver.out_credit := false;
  clear_frame(receiver);
  clear_queue(receiver.local);
  clear_queue(receiver.skid);
  clear_queue(receiver.waiting);
  receiver.divert := false;
end;

procedure reset_macro(var macro: macro_t);
begin
  macro.busy := false;
  macro.taking := NONE;
end;

procedure reset_relay(var relay: relay_t);
begin
  clear_entry(relay.bus);
  relay.cut := false;
  clear_queue(relay.queue);
  relay.owner := IDLE;
  relay.departed := false;
  undefine relay.departed_dual;
  relay.report := false;
  undefine relay.report_dual;
  relay.outstanding := 0;
  relay.balance := 0;
end;

procedure reset_copy(var next: world_t; copy: copy_t);
begin
  next.ready[copy] := 0;
  dirty := true;
  for flow: flow_t do
    in_flight[flow] := 0;
  end;
  switch copy
  case A:
    clear_source(next.source_a);
    reset_sender(next.a_tx);
  case B:
    clear_source(next.source_b);
    reset_receiver(next.b_rx);
    reset_relay(next.relay);
    reset_sender(next.b_tx);
    clear_sink(next.sink_b);
  case C:
    reset_receiver(next.c_rx);
    clear_sink(next.sink_c);
    reset_macro(next.macro_c);
  end;
end;

-- Flit that a source offers
function source_flit(source: source_t; copy: copy_t): flit_t;
var
  flit: flit_t;
begin
  undefine flit;
  flit.valid := true;
  flit.source := copy;
  flit.index := source.index;
  flit.head := source.index = 0;
  flit.kind := source.kind;
  flit.length := source.length;
  if source.index = 0 then
    flit.hop := source.hop;
  elsif source.kind = HALO then
    flit.translations := 0;
  end;
  return flit;
end;

procedure advance(var source: source_t);
begin
  if source.index = source.length then
    clear_source(source);
  else
    source.index := source.index + 1;
  end;
end;

-- Checker at the local stream of a copy
function flow_of(source: copy_t; copy: copy_t): flow_t;
begin
  if copy = B then
    return A_TO_B;
  elsif source = A then
    return A_TO_C;
  else
    return B_TO_C;
  end;
end;

function distance(source: copy_t; copy: copy_t): 0 .. 2;
begin
  if source = copy then
    return 0;
  elsif source = A & copy = C then
    return 2;
  else
    return 1;
  end;
end;

procedure deliver(var sink: sink_t; flit: flit_t; copy: copy_t);
var
  flow: flow_t;
begin
  if flit.head then
    if sink.busy then
      assert dirty "packet cut on a live link";
    end;
    assert flit.hop = 0 | (flit.kind = HALO & copy = B) "packet delivered before its hop count ran out";
    flow := flow_of(flit.source, copy);
    if !dirty then
      assert in_flight[flow] > 0 "packet delivered twice";
      in_flight[flow] := in_flight[flow] - 1;
    end;
    clear_sink(sink);
    if flit.length > 0 then
      sink.busy := true;
      sink.source := flit.source;
      sink.kind := flit.kind;
      sink.length := flit.length;
      sink.index := 1;
    end;
  else
    assert sink.busy "payload flit outside a packet";
    assert flit.source = sink.source & flit.index = sink.index "payload flit of another packet";
    if sink.kind = HALO then
      assert flit.translations = distance(flit.source, copy) "halo record translated a wrong number of times";
    end;
    if sink.index = sink.length then
      clear_sink(sink);
    else
      sink.index := sink.index + 1;
    end;
  end;
end;

-- Receive stage shared by B (with relay) and C (without)
procedure receive(var next: receiver_t; now: receiver_t; live: boolean;
                  var local_write: boolean; var local_entry: entry_t;
                  var relay_write: boolean; var relay_entry: entry_t;
                  var relay_cut: boolean; var discarded: boolean);
var
  flit: flit_t;
begin
  local_write := false;
  relay_write := false;
  relay_cut := false;
  discarded := false;
  clear_entry(local_entry);
  clear_entry(relay_entry);

  -- peer not ready: drop the packet in progress and wait for a header
  if !live then
    if now.frame = INSIDE then
      relay_cut := now.to_relay;
    end;
    clear_frame(next);
    return;
  end;

  if !now.in.valid then
    return;
  end;
  assert now.granted "flit arrived before the receiver granted credits";
  flit := now.in;

  -- header
  if flit.head then
    if now.frame = INSIDE then
      relay_cut := now.to_relay;
    end;
    clear_frame(next);
    next.to_relay := flit.hop > 0;
    next.to_local := flit.hop = 0 | flit.kind = HALO;
    next.translate := flit.kind = HALO;
    if flit.length > 0 then
      next.frame := INSIDE;
      next.remaining := flit.length;
    end;
    local_write := next.to_local;
    relay_write := next.to_relay;
    local_entry.flit := flit;
    local_entry.stale := false;
    local_entry.dual := local_write & relay_write;
    relay_entry := local_entry;
    if relay_write then
      relay_entry.flit.hop := flit.hop - 1;
      relay_entry.last := flit.length = 0;
    end;
    return;
  end;

  -- payload
  if now.frame != INSIDE then
    discarded := true;
    return;
  end;
  if now.translate then
    flit.translations := flit.translations + 1;
  end;
  local_write := now.to_local;
  relay_write := now.to_relay;
  local_entry.flit := flit;
  local_entry.stale := false;
  local_entry.dual := local_write & relay_write;
  relay_entry := local_entry;
  if relay_write then
    relay_entry.last := now.remaining = 1;
  end;
  if now.remaining = 1 then
    clear_frame(next);
  else
    next.remaining := now.remaining - 1;
  end;
end;

-- Credit return of a receiver
procedure account(var next: receiver_t; now: receiver_t; live: boolean;
                  freed: 0 .. 4; drained: boolean);
var
  pulse: boolean;
  owed: 0 .. 2 * BUFFER_FLITS + 4;
begin
  if !live then
    next.granted := false;
    next.owed := 0;
    next.out_credit := false;
    return;
  end;
  if !now.granted then
    next.out_credit := false;
    if drained then
      next.granted := true;
      next.owed := BUFFER_FLITS;
    end;
    return;
  end;
  pulse := now.owed + freed > 0;
  owed := now.owed + freed - (pulse ? 1 : 0);
  assert owed <= BUFFER_FLITS "receiver owes more credits than its buffer";
  next.owed := owed;
  next.out_credit := pulse;
end;

-- Credit count of a sender
procedure count_credits(var next: sender_t; now: sender_t; live: boolean; sent: boolean);
var
  credits: 0 .. BUFFER_FLITS + 1;
begin
  if !live then
    next.credits := 0;
    return;
  end;
  credits := now.credits + (now.in_credit ? 1 : 0) - (sent ? 1 : 0);
  assert credits <= BUFFER_FLITS "sender holds more credits than the receiver's buffer";
  next.credits := credits;
end;

-- Whether C's phase can take a packet. Commands and node packets wait while
-- the macro computes and drains, and halo sums are taken at any time.
function phase_takes(flit: flit_t; macro: macro_t): boolean;
begin
  return flit.kind = DATA | !macro.busy;
end;

function ends_packet(flit: flit_t): boolean;
begin
  return flit.head ? flit.length = 0 : flit.index = flit.length;
end;

-- The entry at a receiver's local port: the skid stage's oldest entry, or
-- the local queue's head while the stage is empty
function port_entry(receiver: receiver_t): entry_t;
begin
  if receiver.skid.count > 0 then
    return receiver.skid.entry[0];
  else
    return receiver.local.entry[0];
  end;
end;

-- C's skid stage. The local queue's head is taken whenever the stage has
-- room, which the design holds in a flop, so it is the room at the clock edge. The head
-- goes into the stage unless the port took it straight from the local queue
-- because the stage was empty. Its place in the local queue is freed either
-- way.
procedure skid_stage(var next: receiver_t; now: receiver_t; port_taken: boolean; var local_taken: boolean);
begin
  local_taken := false;
  if port_taken & now.skid.count > 0 then
    pop(next.skid);
  end;
  if now.local.count > 0 & now.skid.count < SKID_FLITS then
    if !(port_taken & now.skid.count = 0) then
      push(next.skid, now.local.entry[0]);
    end;
    pop(next.local);
    local_taken := true;
  end;
end;

-- C's local stream with its waiting queue, and the macro's dispatch. A
-- packet of a class that may wait and is not taken at once moves flit by
-- flit into the waiting queue, and later ones follow it while it holds any
-- flit. Halo sums stay in the local queue and pass them.
procedure stream_c(var next: world_t; now: world_t; take: boolean; live: boolean; var freed: 0 .. 4);
var
  local: boolean;
  waiting: boolean;
  head: flit_t;
  divert: boolean;
  taking: stream_t;
  from: stream_t;
  flit: flit_t;
  moved: boolean;
  port_taken: boolean;
  local_taken: boolean;
  port: entry_t;
begin
  local := now.c_rx.local.count > 0 | now.c_rx.skid.count > 0;
  waiting := now.c_rx.waiting.count > 0;
  port := port_entry(now.c_rx);
  head := port.flit;
  port_taken := false;
  divert := now.c_rx.divert;
  taking := now.macro_c.taking;

  -- a header at the local head ends the packet still moving into the waiting queue
  if local & head.head then
    divert := false;
  end;

  -- packet in progress cut by a new header, or with nothing more to come
  if taking = FROM_LOCAL & local & head.head then
    taking := NONE;
  end;
  if taking = FROM_WAITING & (waiting ? now.c_rx.waiting.entry[0].flit.head : !divert) then
    taking := NONE;
  end;

  -- dispatch
  from := NONE;
  if take then
    if taking != NONE then
      if taking = FROM_WAITING & waiting then
        from := FROM_WAITING;
      elsif taking = FROM_LOCAL & local then
        from := FROM_LOCAL;
      end;
    elsif waiting & phase_takes(now.c_rx.waiting.entry[0].flit, now.macro_c) then
      from := FROM_WAITING;
    elsif local & !divert then
      if !head.head | head.kind = DATA then
        from := FROM_LOCAL;
      elsif !waiting & phase_takes(head, now.macro_c) then
        from := FROM_LOCAL;
      end;
    end;
  end;

  if from != NONE then
    assert from = FROM_WAITING | !head.head | head.kind = DATA | !waiting "packet that may wait passed one in the waiting queue";
    if from = FROM_WAITING then
      assert !now.c_rx.waiting.entry[0].stale "flit from before a reset taken after it";
      flit := now.c_rx.waiting.entry[0].flit;
      pop(next.c_rx.waiting);
    else
      assert !port.stale "flit from before a reset taken after it";
      flit := head;
      port_taken := true;
    end;
    deliver(next.sink_c, flit, C);
    if flit.kind = DATA & !flit.head then
      next.macro_c.busy := false;
    end;
    taking := ends_packet(flit) ? NONE : from;
  end;

  -- waiting queue
  moved := false;
  if WAITING_QUEUE = 1 & local & from != FROM_LOCAL & now.c_rx.waiting.count < BUFFER_FLITS then
    moved := head.head ? head.kind != DATA : divert;
  end;
  if moved then
    assert head.kind != DATA "halo sum moved into the waiting queue";
    port_taken := true;
    push(next.c_rx.waiting, port);
    divert := !ends_packet(head);
  end;

  -- skid stage; C relays nothing, so every freed place returns a credit
  skid_stage(next.c_rx, now.c_rx, port_taken, local_taken);
  if local_taken then
    freed := freed + 1;
  end;

  next.c_rx.divert := divert;
  next.macro_c.taking := taking;
  if !live then
    clear_queue(next.c_rx.local);
    clear_queue(next.c_rx.skid);
    clear_queue(next.c_rx.waiting);
    next.c_rx.divert := false;
    next.macro_c.taking := NONE;

    -- checker: whatever is still queued came before the ready fall
    for i: 0 .. BUFFER_FLITS - 1 do
      if i < next.c_rx.local.count then
        next.c_rx.local.entry[i].stale := true;
      end;
      if i < next.c_rx.skid.count then
        next.c_rx.skid.entry[i].stale := true;
      end;
      if i < next.c_rx.waiting.count then
        next.c_rx.waiting.entry[i].stale := true;
      end;
    end;
  end;
end;

procedure tick(reset_a: boolean; reset_b: boolean; reset_c: boolean; take_b: boolean; take_c: boolean);
var
  now: world_t;
  next: world_t;
  ready_a: boolean;
  ready_b: boolean;
  ready_c: boolean;
  live: boolean;
  sent: boolean;
  local_write: boolean;
  local_entry: entry_t;
  relay_write: boolean;
  relay_entry: entry_t;
  relay_cut: boolean;
  discarded: boolean;
  freed: 0 .. 4;
  local_dual: boolean;
  report_dual: boolean;
  queue: queue_t;
  owner: owner_t;
  popped: boolean;
  taken: boolean;
  entry: entry_t;
  flit: flit_t;
  unused_entry: entry_t;
  unused_write: boolean;
  unused_cut: boolean;
begin
  now := world;
  next := world;

  -- ready levels
  for copy: copy_t do
    if now.ready[copy] < READY_DELAY then
      next.ready[copy] := now.ready[copy] + 1;
    end;
  end;
  ready_a := now.ready[A] = READY_DELAY;
  ready_b := now.ready[B] = READY_DELAY;
  ready_c := now.ready[C] = READY_DELAY;

  -- A sends toward B
  live := ready_a & now.a_tx.in_ready;
  sent := live & (now.a_tx.credits > 0 | now.a_tx.in_credit) & now.source_a.active;
  count_credits(next.a_tx, now.a_tx, live, sent);
  next.a_tx.in_credit := now.b_rx.out_credit;
  next.a_tx.in_ready := ready_b;
  clear_flit(next.a_tx.out);
  if sent then
    next.a_tx.out := source_flit(now.source_a, A);
    advance(next.source_a);
  end;

  -- B receives from A
  live := ready_b & now.b_rx.in_ready;
  next.b_rx.in := now.a_tx.out;
  next.b_rx.in_ready := ready_a;
  receive(next.b_rx, now.b_rx, live, local_write, local_entry, relay_write, relay_entry, relay_cut, discarded);
  freed := discarded ? 1 : 0;

  -- B's local stream. Its skid stage is left out: the stream takes or holds
  -- at any edge, which covers every timing of the stage's pops.
  local_dual := false;
  if take_b & now.b_rx.local.count > 0 then
    deliver(next.sink_b, now.b_rx.local.entry[0].flit, B);
    local_dual := now.b_rx.local.entry[0].dual;
    if !local_dual then
      freed := freed + 1;
    end;
    pop(next.b_rx.local);
  end;
  if !live then
    clear_queue(next.b_rx.local);
  elsif local_write then
    push(next.b_rx.local, local_entry);
  end;

  -- B's relay reports and credit pairing
  report_dual := false;
  if now.relay.report then
    report_dual := now.relay.report_dual;
    if !report_dual then
      freed := freed + 1;
    end;
  end;
  if local_dual & report_dual then
    freed := freed + 1;
  elsif local_dual & now.relay.balance < 0 then
    freed := freed + 1;
  elsif report_dual & now.relay.balance > 0 then
    freed := freed + 1;
  end;
  if now.relay.report then
    assert now.relay.outstanding > 0 "relay report without a relayed flit";
  end;
  next.relay.outstanding := now.relay.outstanding + (relay_write ? 1 : 0) - (now.relay.report ? 1 : 0);
  if now.b_rx.granted & live then
    next.relay.balance := now.relay.balance + (local_dual ? 1 : 0) - (report_dual ? 1 : 0);
  else
    next.relay.balance := 0;
  end;
  next.relay.report := now.relay.departed;
  undefine next.relay.report_dual;
  if now.relay.departed then
    next.relay.report_dual := now.relay.departed_dual;
  end;
  account(next.b_rx, now.b_rx, live, freed, now.relay.outstanding = 0);

  -- B's relay bus toward its C edge
  clear_entry(next.relay.bus);
  if relay_write then
    next.relay.bus := relay_entry;
  end;
  next.relay.cut := relay_cut;

  -- B's C edge: end marker of a cut relayed packet
  queue := now.relay.queue;
  owner := now.relay.owner;
  if now.relay.cut then
    if queue.count > 0 then
      queue.entry[queue.count - 1].last := true;
    else
      assert owner = RELAYED "end marker outside a relayed packet";
      owner := IDLE;
    end;
  end;

  -- B's C edge: per-packet arbiter, relayed packets first
  live := ready_b & now.b_tx.in_ready;
  popped := false;
  taken := false;
  if live & (now.b_tx.credits > 0 | now.b_tx.in_credit) then
    if owner = RELAYED then
      popped := queue.count > 0;
    elsif owner = LOCAL then
      taken := now.source_b.active;
    elsif queue.count > 0 then
      popped := true;
    else
      taken := now.source_b.active;
    end;
  end;
  clear_flit(next.b_tx.out);
  next.relay.departed := popped;
  undefine next.relay.departed_dual;
  if popped then
    entry := queue.entry[0];
    assert entry.flit.head = (owner = IDLE) "relayed packet starts without a header or never ends";
    next.b_tx.out := entry.flit;
    next.relay.departed_dual := entry.dual;
    owner := entry.last ? IDLE : RELAYED;
    pop(queue);
  end;
  if taken then
    flit := source_flit(now.source_b, B);
    next.b_tx.out := flit;
    owner := now.source_b.index = now.source_b.length ? IDLE : LOCAL;
    advance(next.source_b);
  end;
  if now.relay.bus.flit.valid then
    push(queue, now.relay.bus);
  end;
  next.relay.queue := queue;
  next.relay.owner := owner;
  count_credits(next.b_tx, now.b_tx, live, popped | taken);
  next.b_tx.in_credit := now.c_rx.out_credit;
  next.b_tx.in_ready := ready_c;

  -- C receives from B
  live := ready_c & now.c_rx.in_ready;
  next.c_rx.in := now.b_tx.out;
  next.c_rx.in_ready := ready_b;
  if live & now.c_rx.in.valid & now.c_rx.in.head then
    assert now.c_rx.in.hop = 0 "packet relayed past C";
  end;
  receive(next.c_rx, now.c_rx, live, local_write, local_entry, unused_write, unused_entry, unused_cut, discarded);
  freed := discarded ? 1 : 0;
  stream_c(next, now, take_c, live, freed);
  if live & local_write then
    push(next.c_rx.local, local_entry);
  end;
  account(next.c_rx, now.c_rx, live, freed, true);

  -- resets act at this edge
  if reset_a then
    reset_copy(next, A);
  end;
  if reset_b then
    reset_copy(next, B);
  end;
  if reset_c then
    reset_copy(next, C);
  end;

  world := next;
end;

-- Nothing of any packet is left anywhere
function empty(): boolean;
begin
  return !world.source_a.active & !world.source_b.active
       & !world.a_tx.out.valid & !world.b_rx.in.valid & world.b_rx.local.count = 0
       & !world.relay.bus.flit.valid & world.relay.queue.count = 0
       & !world.b_tx.out.valid & !world.c_rx.in.valid & world.c_rx.local.count = 0 & world.c_rx.skid.count = 0
       & world.c_rx.waiting.count = 0;
end;

-- Every link back to its state after the first grant
function quiet(): boolean;
begin
  return empty()
       & world.ready[A] = READY_DELAY & world.ready[B] = READY_DELAY & world.ready[C] = READY_DELAY
       & world.a_tx.credits = BUFFER_FLITS & world.b_tx.credits = BUFFER_FLITS
       & world.b_rx.granted & world.c_rx.granted
       & world.b_rx.owed = 0 & world.c_rx.owed = 0
       & world.relay.outstanding = 0 & world.relay.owner = IDLE
       & !world.macro_c.busy & !world.sum_owed;
end;

-- Once the links are quiet, every packet made since the last reset has
-- arrived whole. A packet cut by a reset is forgotten then.
procedure settle();
begin
  if quiet() then
    for flow: flow_t do
      assert dirty | in_flight[flow] = 0 "packet lost on a live link";
      in_flight[flow] := 0;
    end;
    assert dirty | !(world.sink_b.busy | world.sink_c.busy) "packet cut on a live link";
    clear_sink(world.sink_b);
    clear_sink(world.sink_c);
    dirty := false;
  end;
end;

-- Packets of a clean flow are counted until they arrive
procedure count_packet(flow: flow_t);
begin
  if !dirty then
    in_flight[flow] := in_flight[flow] + 1;
  end;
end;

-- Flits on their way to C's macro of a class that may wait there: A's halo
-- node packets and commands, both sent with hop count 1
function unfit(): 0 .. 6 * BUFFER_FLITS + 4;
var
  count: 0 .. 6 * BUFFER_FLITS + 4;
begin
  count := 0;
  if world.source_a.active & world.source_a.kind != DATA then
    count := count + world.source_a.length - world.source_a.index + 1;
  end;
  if world.a_tx.out.valid & world.a_tx.out.kind != DATA then
    count := count + 1;
  end;
  if world.b_rx.in.valid & world.b_rx.in.kind != DATA then
    count := count + 1;
  end;
  if world.relay.bus.flit.valid & world.relay.bus.flit.kind != DATA then
    count := count + 1;
  end;
  if world.b_tx.out.valid & world.b_tx.out.kind != DATA then
    count := count + 1;
  end;
  if world.c_rx.in.valid & world.c_rx.in.kind != DATA then
    count := count + 1;
  end;
  for i: 0 .. BUFFER_FLITS - 1 do
    if i < world.relay.queue.count & world.relay.queue.entry[i].flit.kind != DATA then
      count := count + 1;
    end;
    if i < world.c_rx.local.count & world.c_rx.local.entry[i].flit.kind != DATA then
      count := count + 1;
    end;
    if i < world.c_rx.skid.count & world.c_rx.skid.entry[i].flit.kind != DATA then
      count := count + 1;
    end;
    if i < world.c_rx.waiting.count then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The chip sends a copy no more flits that its phase cannot take than its
-- waiting queue holds. The model assumes this of A, and C starts to compute
-- only when the flits on their way already fit.
function within_rule(extra: 1 .. 3): boolean;
begin
  return !world.macro_c.busy | unfit() + extra <= BUFFER_FLITS;
end;

-- Sources start packets between clock edges. A sends halo node packets and
-- commands, both with hop count 1, so every one of them reaches C.
ruleset kind: kind_t do
  rule "A starts a packet"
    chaos
    & !world.source_a.active
    & kind != DATA
    & within_rule(kind = HALO ? 3 : 1)
  ==>
  begin
    clear_source(world.source_a);
    world.source_a.active := true;
    world.source_a.kind := kind;
    world.source_a.hop := 1;
    world.source_a.length := kind = HALO ? 2 : 0;
    world.source_a.index := 0;
    if kind = HALO then
      count_packet(A_TO_B);
    end;
    count_packet(A_TO_C);
  end;
endruleset;

-- B sends the halo sum that C's macro waits for
procedure start_sum();
begin
  clear_source(world.source_b);
  world.source_b.active := true;
  world.source_b.kind := DATA;
  world.source_b.hop := 0;
  world.source_b.length := 1;
  world.source_b.index := 0;
  world.sum_owed := false;
  count_packet(B_TO_C);
end;

rule "B starts a packet"
  chaos & !world.source_b.active & world.sum_owed
==>
begin
  start_sum();
end;

-- C starts to compute and then waits in its drain for a halo sum from B. The
-- start command leaves no packet at the dispatch, and the link is up. To
-- keep the state count down, the waiting queue is empty, no reset has come
-- since the links were last quiet, and no copy is reset while C computes.
rule "C computes"
  chaos & !dirty & !world.macro_c.busy & unfit() <= BUFFER_FLITS
  & world.macro_c.taking = NONE & world.c_rx.waiting.count = 0
  & world.ready[B] = READY_DELAY & world.b_tx.in_ready
  & world.ready[C] = READY_DELAY & world.c_rx.in_ready & world.c_rx.granted
==>
begin
  world.macro_c.busy := true;
  world.sum_owed := true;
end;

-- One clock edge, with a copy in reset and the local streams taking or not
ruleset reset_a: boolean; reset_b: boolean; reset_c: boolean; take_b: boolean; take_c: boolean do
  rule "clock"
    chaos
    & (reset_a ? 1 : 0) + (reset_b ? 1 : 0) + (reset_c ? 1 : 0) <= (world.macro_c.busy ? 0 : 1)
    & !(reset_b & take_b) & !(reset_c & take_c)
  ==>
  begin
    tick(reset_a, reset_b, reset_c, take_b, take_c);
    settle();
  end;
endruleset;

-- From any state, the links must drain once resets and new packets stop and
-- the local streams always take. The drain is deterministic, so a link that
-- cannot drain stops in a state that only leads back to itself, which the
-- checker reports as a deadlock.
rule "resets and new packets stop"
  chaos
==>
begin
  chaos := false;
end;

rule "drain clock"
  !chaos & !quiet()
==>
begin
  if world.sum_owed & !world.source_b.active then
    start_sum();
  end;
  tick(false, false, false, true, true);
  settle();
end;

rule "drained"
  !chaos & quiet()
==>
begin
  chaos := true;
end;

startstate
begin
  undefine world;
  chaos := true;
  for flow: flow_t do
    in_flight[flow] := 0;
  end;
  dirty := false;
  world.sum_owed := false;
  reset_copy(world, A);
  reset_copy(world, B);
  reset_copy(world, C);
  dirty := false;
end;

-- Flits that B has taken from A and not yet paid a credit for. A flit that
-- went both ways is paid when its second copy leaves.
function held_by_b(): count_t;
var
  local_plain: 0 .. BUFFER_FLITS;
  local_dual: 0 .. BUFFER_FLITS;
  relay_plain: 0 .. 2 * BUFFER_FLITS;
  relay_dual: 0 .. 2 * BUFFER_FLITS;
begin
  local_plain := 0;
  local_dual := 0;
  relay_plain := 0;
  relay_dual := 0;
  for i: 0 .. BUFFER_FLITS - 1 do
    if i < world.b_rx.local.count then
      if world.b_rx.local.entry[i].dual then
        local_dual := local_dual + 1;
      else
        local_plain := local_plain + 1;
      end;
    end;
    if i < world.relay.queue.count then
      if world.relay.queue.entry[i].dual then
        relay_dual := relay_dual + 1;
      else
        relay_plain := relay_plain + 1;
      end;
    end;
  end;
  if world.relay.bus.flit.valid then
    if world.relay.bus.dual then
      relay_dual := relay_dual + 1;
    else
      relay_plain := relay_plain + 1;
    end;
  end;
  if world.relay.departed then
    if world.relay.departed_dual then
      relay_dual := relay_dual + 1;
    else
      relay_plain := relay_plain + 1;
    end;
  end;
  if world.relay.report then
    if world.relay.report_dual then
      relay_dual := relay_dual + 1;
    else
      relay_plain := relay_plain + 1;
    end;
  end;
  if local_dual > relay_dual then
    return local_plain + relay_plain + local_dual;
  else
    return local_plain + relay_plain + relay_dual;
  end;
end;

-- Credits are conserved on a live link: held by the sender, on the wires,
-- owed by the receiver, or standing for a flit on the wires or in the receiver
invariant "credits conserved from A to B"
  (world.ready[A] = READY_DELAY & world.a_tx.in_ready
   & world.ready[B] = READY_DELAY & world.b_rx.in_ready & world.b_rx.granted)
  -> world.a_tx.credits + (world.a_tx.in_credit ? 1 : 0) + (world.b_rx.out_credit ? 1 : 0)
     + world.b_rx.owed + (world.a_tx.out.valid ? 1 : 0) + (world.b_rx.in.valid ? 1 : 0)
     + held_by_b() = BUFFER_FLITS;

invariant "credits conserved from B to C"
  (world.ready[B] = READY_DELAY & world.b_tx.in_ready
   & world.ready[C] = READY_DELAY & world.c_rx.in_ready & world.c_rx.granted)
  -> world.b_tx.credits + (world.b_tx.in_credit ? 1 : 0) + (world.c_rx.out_credit ? 1 : 0)
     + world.c_rx.owed + (world.b_tx.out.valid ? 1 : 0) + (world.c_rx.in.valid ? 1 : 0)
     + world.c_rx.local.count = BUFFER_FLITS;

invariant "relay queue within the buffer"
  world.relay.queue.count + (world.relay.bus.flit.valid ? 1 : 0) <= world.relay.outstanding;

invariant "relay copies within the buffer"
  world.relay.outstanding <= BUFFER_FLITS;
