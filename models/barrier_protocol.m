-- Barrier tokens, releases, owed completions and read-back across two switches

const
  EPOCHS: 4;
  QUEUE_DEPTH: 2;
  OWED: true;
  REWRITE_AFTER_RESET: true;
  RESETS: 1;
  RESPONSE_SLOTS: 1;
  DROP_READS: true;
  -- child hosts send headers to host D as well
  HEADERS_BOTH_WAYS: true;
  -- a header copy on the link waits for room in the other switch's queue
  LINK_CREDIT_WAITS: false;

type
  switch_t: enum { CHILD, PARENT };
  barrier_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  state_t: enum { COUNT, WAIT, OWED_UP, OWED_REL };

  -- hosts A and B sit on the child switch, host D on the parent
  port_t: enum { PORT_A, PORT_B, PORT_D, LINK };

  -- one arrival per member and epoch: a host, or the child's up-tree token
  member_t: enum { A_IN_0, B_IN_0, D_IN_0, A_IN_1, CHILD_IN_0, CHILD_IN_1 };
  host_member_t: enum { HOST_A_0, HOST_B_0, HOST_D_0, HOST_A_1 };

  kind_t: enum { TOKEN, RELEASE, HEADER, CONFIG };

  descriptor: record
    kind: kind_t;
    barrier: barrier_t;
    epoch: epoch_t;
    member: member_t;
    -- a header whose copy to the link may have to wait in an entry
    link_copy: boolean;
  end;

  ingress_t: record
    length: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of descriptor;
  end;

  -- a replication entry with the ports still to copy to
  entry_t: record
    valid: boolean;
    barrier: barrier_t;
    epoch: epoch_t;
    remaining: array [port_t] of boolean;
  end;

  arrival_record: record
    count: 0..2;
    epoch: epoch_t;
    state: state_t;
  end;

  -- completion that a stalling bank holds (no owed mechanism)
  held_t: record
    valid: boolean;
    up: boolean;
    barrier: barrier_t;
  end;

var
  ingress: array [switch_t] of ingress_t;
  kept_entry: array [switch_t] of entry_t;
  header_entry: array [switch_t] of entry_t;
  records: array [switch_t] of array [barrier_t] of arrival_record;
  held: array [switch_t] of held_t;

  host_epoch: array [host_member_t] of epoch_t;
  waiting: array [host_member_t] of boolean;

  -- read responses of the child waiting for up_
  responses: 0..RESPONSE_SLOTS;

  errors: 0..1;
  resets: 0..RESETS;

  -- arrivals counted in the current epoch, for the count check
  counted: array [member_t] of boolean;

function expected(s: switch_t; b: barrier_t): 0..2;
begin
  if b = 0 then
    return 2;
  else
    return 1;
  end;
end;

function member_switch(m: member_t): switch_t;
begin
  switch m
  case A_IN_0, B_IN_0, A_IN_1: return CHILD;
  else return PARENT;
  end;
end;

function member_barrier(m: member_t): barrier_t;
begin
  switch m
  case A_IN_1, CHILD_IN_1: return 1;
  else return 0;
  end;
end;

function host_to_member(h: host_member_t): member_t;
begin
  switch h
  case HOST_A_0: return A_IN_0;
  case HOST_B_0: return B_IN_0;
  case HOST_D_0: return D_IN_0;
  else return A_IN_1;
  end;
end;

function port_in_barrier(p: port_t; b: barrier_t): boolean;
begin
  return (b = 0 & p != LINK) | (b = 1 & p = PORT_A);
end;

function host_on_port(p: port_t; b: barrier_t): host_member_t;
begin
  if p = PORT_A & b = 0 then return HOST_A_0; end;
  if p = PORT_B & b = 0 then return HOST_B_0; end;
  if p = PORT_D & b = 0 then return HOST_D_0; end;
  return HOST_A_1;
end;

function other(s: switch_t): switch_t;
begin
  if s = CHILD then return PARENT; else return CHILD; end;
end;

function has_room(s: switch_t): boolean;
begin
  return ingress[s].length < QUEUE_DEPTH;
end;

procedure push(s: switch_t; d: descriptor);
begin
  assert has_room(s) "push into a full ingress queue";
  ingress[s].slot[ingress[s].length] := d;
  ingress[s].length := ingress[s].length + 1;
end;

procedure pop(s: switch_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    ingress[s].slot[i] := ingress[s].slot[i + 1];
  end;
  ingress[s].length := ingress[s].length - 1;
  undefine ingress[s].slot[ingress[s].length];
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_held(s: switch_t);
begin
  undefine held[s];
  held[s].valid := false;
end;

procedure drop();
begin
  errors := 1;
end;

-- release into the kept entry: child bitmap of the barrier on this switch
procedure load_release(s: switch_t; b: barrier_t; e: epoch_t);
begin
  kept_entry[s].valid := true;
  kept_entry[s].barrier := b;
  kept_entry[s].epoch := e;
  for p: port_t do
    kept_entry[s].remaining[p] := false;
  end;
  if s = PARENT then
    kept_entry[s].remaining[LINK] := true;
    if b = 0 then
      kept_entry[s].remaining[PORT_D] := true;
    end;
  else
    kept_entry[s].remaining[PORT_A] := true;
    if b = 0 then
      kept_entry[s].remaining[PORT_B] := true;
    end;
  end;
end;

procedure send_up(b: barrier_t);
var d: descriptor;
begin
  undefine d;
  d.kind := TOKEN;
  d.barrier := b;
  d.epoch := records[CHILD][b].epoch;
  if b = 0 then d.member := CHILD_IN_0; else d.member := CHILD_IN_1; end;
  push(PARENT, d);
end;

procedure send_release(s: switch_t; b: barrier_t);
begin
  load_release(s, b, records[s][b].epoch);
  records[s][b].epoch := (records[s][b].epoch + 1) % EPOCHS;
  records[s][b].count := 0;
  records[s][b].state := COUNT;
end;

-- completion: up-tree token from the child, release at the root
procedure complete(s: switch_t; b: barrier_t);
begin
  records[s][b].count := 0;
  for m: member_t do
    if member_switch(m) = s & member_barrier(m) = b then
      counted[m] := false;
    end;
  end;
  if s = CHILD then
    if has_room(PARENT) then
      send_up(b);
      records[s][b].state := WAIT;
    elsif OWED then
      records[s][b].state := OWED_UP;
    else
      held[s].valid := true;
      held[s].up := true;
      held[s].barrier := b;
    end;
  else
    if !kept_entry[s].valid then
      send_release(s, b);
    elsif OWED then
      records[s][b].state := OWED_REL;
    else
      held[s].valid := true;
      held[s].up := false;
      held[s].barrier := b;
    end;
  end;
end;

procedure bank_takes(s: switch_t; d: descriptor);
begin
  alias r: records[s][d.barrier] do
    if d.kind = TOKEN then
      if r.state = COUNT & r.epoch = d.epoch & !counted[d.member] then
        r.count := r.count + 1;
        counted[d.member] := true;
        if r.count = expected(s, d.barrier) then
          complete(s, d.barrier);
        end;
      else
        drop();
      end;
    else
      if s = CHILD & r.state = WAIT & r.epoch = d.epoch then
        if !kept_entry[s].valid then
          send_release(s, d.barrier);
        elsif OWED then
          r.state := OWED_REL;
        else
          held[s].valid := true;
          held[s].up := false;
          held[s].barrier := d.barrier;
        end;
      else
        drop();
      end;
    end;
  end;
end;

function arrivals_taken(s: switch_t; b: barrier_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for m: member_t do
    if counted[m] & member_switch(m) = s & member_barrier(m) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  for s: switch_t do
    ingress[s].length := 0;
    undefine ingress[s].slot;
    clear_entry(kept_entry[s]);
    clear_entry(header_entry[s]);
    clear_held(s);
    for b: barrier_t do
      records[s][b].count := 0;
      records[s][b].epoch := 0;
      records[s][b].state := COUNT;
    end;
  end;
  for h: host_member_t do
    host_epoch[h] := 0;
    waiting[h] := false;
  end;
  for m: member_t do
    counted[m] := false;
  end;
  responses := 0;
  errors := 0;
  resets := 0;
end;

-- hosts
ruleset h: host_member_t do
  rule "host sends its token"
    !waiting[h] & has_room(member_switch(host_to_member(h)))
  ==>
  var d: descriptor;
  begin
    undefine d;
    d.kind := TOKEN;
    d.barrier := member_barrier(host_to_member(h));
    d.epoch := host_epoch[h];
    d.member := host_to_member(h);
    push(member_switch(host_to_member(h)), d);
    waiting[h] := true;
  end;
end;

-- multicast traffic between host D and the child's hosts
ruleset s: switch_t do
  -- Where the link's credit does not wait for the other switch's queue,
  -- no copy ever waits, so a header needs no entry and only takes room in
  -- the queues.
  rule "header from a host"
    (s = PARENT | HEADERS_BOTH_WAYS) & has_room(s)
  ==>
  var d: descriptor;
  begin
    undefine d;
    d.kind := HEADER;
    d.link_copy := LINK_CREDIT_WAITS;
    push(s, d);
  end;

  -- The other switch's copies then arrive whenever there is room.
  rule "header arrives over the link"
    !LINK_CREDIT_WAITS & (s = CHILD | HEADERS_BOTH_WAYS) & has_room(s)
  ==>
  var d: descriptor;
  begin
    undefine d;
    d.kind := HEADER;
    d.link_copy := false;
    push(s, d);
  end;
end;

-- software on a child host reads the configuration
rule "configuration read from a child host"
  has_room(CHILD)
==>
var d: descriptor;
begin
  undefine d;
  d.kind := CONFIG;
  push(CHILD, d);
end;

-- The cfg_ FIFO and the decoder are folded into the queue head, so a decoder
-- that waits for a response slot holds up the child's queue at once.
function head_can_leave(s: switch_t): boolean;
begin
  switch ingress[s].slot[0].kind
  case HEADER: return !ingress[s].slot[0].link_copy | !header_entry[s].valid;
  case CONFIG: return DROP_READS | responses < RESPONSE_SLOTS;
  else return !held[s].valid;
  end;
end;

-- ingress queue head: tokens and releases to the bank, headers to an entry,
-- reads to the decoder
ruleset s: switch_t do
  rule "ingress head leaves"
    ingress[s].length > 0 && head_can_leave(s)
  ==>
  var d: descriptor;
  begin
    d := ingress[s].slot[0];
    pop(s);
    switch d.kind
    case HEADER:
      -- hosts take their copies at once
      if d.link_copy then
        header_entry[s].valid := true;
        undefine header_entry[s].barrier;
        undefine header_entry[s].epoch;
        for p: port_t do
          header_entry[s].remaining[p] := false;
        end;
        header_entry[s].remaining[LINK] := true;
      end;
    case CONFIG:
      -- a result that finds every slot taken is dropped
      cover responses = RESPONSE_SLOTS "a read is dropped";
      if responses < RESPONSE_SLOTS then
        responses := responses + 1;
      end;
    else
      bank_takes(s, d);
    end;
  end;
end;

-- copies: host ports always take them, the link needs room at the other end
ruleset s: switch_t; p: port_t; release: boolean do
  rule "copy leaves an entry"
    (release -> kept_entry[s].valid & kept_entry[s].remaining[p]) &
    (!release -> header_entry[s].valid & header_entry[s].remaining[p]) &
    (p = LINK -> has_room(other(s)))
  ==>
  var
    d: descriptor;
    h: host_member_t;
    left: boolean;
  begin
    if release then
      alias e: kept_entry[s] do
        e.remaining[p] := false;
        if p = LINK then
          undefine d;
          d.kind := RELEASE;
          d.barrier := e.barrier;
          d.epoch := e.epoch;
          push(other(s), d);
        else
          assert port_in_barrier(p, e.barrier) "release to a port outside the barrier";
          h := host_on_port(p, e.barrier);
          assert waiting[h] "release to a host that sent no token";
          assert host_epoch[h] = e.epoch "release of another epoch";
          waiting[h] := false;
          host_epoch[h] := (host_epoch[h] + 1) % EPOCHS;
        end;
        left := exists q: port_t do e.remaining[q] endexists;
        if !left then
          clear_entry(e);
        end;
      end;
    else
      alias e: header_entry[s] do
        e.remaining[p] := false;
        if p = LINK then
          undefine d;
          d.kind := HEADER;
          d.link_copy := false;
          push(other(s), d);
        end;
        left := exists q: port_t do e.remaining[q] endexists;
        if !left then
          clear_entry(e);
        end;
      end;
    end;
  end;
end;

-- owed completions leave as room appears, in any order
ruleset s: switch_t; b: barrier_t do
  rule "owed up-tree token leaves"
    records[s][b].state = OWED_UP & has_room(PARENT)
  ==>
  begin
    send_up(b);
    records[s][b].state := WAIT;
  end;

  rule "owed release leaves"
    records[s][b].state = OWED_REL & !kept_entry[s].valid
  ==>
  begin
    send_release(s, b);
  end;
end;

-- a stalling bank retries the completion it holds
ruleset s: switch_t do
  rule "held completion leaves"
    held[s].valid &
    (held[s].up -> has_room(PARENT)) &
    (!held[s].up -> !kept_entry[s].valid)
  ==>
  begin
    if held[s].up then
      send_up(held[s].barrier);
      records[s][held[s].barrier].state := WAIT;
    else
      send_release(s, held[s].barrier);
    end;
    clear_held(s);
  end;
end;

-- a response needs up_ credit, as a token does, and goes to the host that asked
rule "response leaves on up_"
  responses > 0 & has_room(PARENT)
==>
begin
  responses := responses - 1;
end;

-- both switches reset at once, with the links between them flushed
rule "reset of the tree"
  resets < RESETS & exists h: host_member_t do waiting[h] endexists
==>
begin
  resets := resets + 1;
  for s: switch_t do
    ingress[s].length := 0;
    undefine ingress[s].slot;
    clear_entry(kept_entry[s]);
    clear_entry(header_entry[s]);
    clear_held(s);
    for b: barrier_t do
      records[s][b].count := 0;
      records[s][b].state := COUNT;
      if REWRITE_AFTER_RESET then
        records[s][b].epoch := 0;
      end;
    end;
  end;
  responses := 0;
  for m: member_t do
    counted[m] := false;
  end;
  for h: host_member_t do
    waiting[h] := false;
    if REWRITE_AFTER_RESET then
      host_epoch[h] := 0;
    end;
  end;
end;

invariant "no token or release is dropped"
  errors = 0;

invariant "count equals the arrivals taken in this epoch"
  forall s: switch_t do
    forall b: barrier_t do
      records[s][b].state = COUNT ->
        records[s][b].count = arrivals_taken(s, b)
    end
  end;

liveness "every barrier completes and every response leaves"
  responses = 0 &
  forall h: host_member_t do
    !waiting[h]
  end;
