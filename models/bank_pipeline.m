-- One barrier bank, cycle by cycle

const
  SLICES: 4;
  RECORDS: 2;
  EPOCHS: 2;
  MAX_EXPECTED: 3;
  PARENT: 5;
  BYPASS_DEPTH: 3;
  UP_CREDITS: 1;
  REL_CREDITS: 1;
  RESETS: 1;
  RECORD_ACCESSES: 1;
  ARRIVALS: 4;
  STEALS: 1;

type
  slice_t: scalarset(SLICES);
  record_t: 0..RECORDS-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..7;
  expected_t: 0..MAX_EXPECTED;
  arrivals_t: 1..SLICES;
  state_t: enum { COUNT, WAIT, OWED_UP, OWED_REL };
  kind_t: enum { TOKEN, RELEASE, RECORD_WRITE, RECORD_READ, DRAIN, SWEEP };
  value_t: enum { ARM, SET_OWED_UP, SET_OWED_REL };

  arrival_record: record
    count: count_t;
    expected: expected_t;
    epoch: epoch_t;
    state: state_t;
  end;

  -- receive FIFO head of one slice
  head_t: record
    valid: boolean;
    release: boolean;
    target: record_t;
    epoch: epoch_t;
  end;

  operation: record
    valid: boolean;
    kind: kind_t;
    target: record_t;
    arrivals: arrivals_t;
    epoch: epoch_t;
    data: arrival_record;
  end;

  -- operation with the word that the regfile returned for it
  read_slot: record
    op: operation;
    word: arrival_record;
  end;

  result_slot: record
    valid: boolean;
    target: record_t;
    word: arrival_record;
  end;

var
  memory: array [record_t] of arrival_record;
  heads: array [slice_t] of head_t;
  request: operation;

  -- pipeline registers
  address_stage: read_slot;
  read_stage: read_slot;
  update_stage: result_slot;
  written: array [1..2] of result_slot;

  owed_up: array [record_t] of boolean;
  owed_release: array [record_t] of boolean;
  up_credit: 0..UP_CREDITS;
  release_credit: 0..REL_CREDITS;

  sweeping: boolean;
  sweep_next: record_t;
  resets: 0..RESETS;
  accesses: 0..RECORD_ACCESSES;
  arrivals_left: 0..ARRIVALS;
  steals_left: 0..STEALS;

  -- arrivals that reached an update, and those that a reset threw away
  applied: 0..ARRIVALS;
  lost: 0..ARRIVALS;

  -- record as left by every operation that has passed the update stage
  reference: array [record_t] of arrival_record;

function role_is_root(target: record_t): boolean;
begin
  return target = 0;
end;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  return (epoch + 1) % EPOCHS;
end;

procedure clear_operation(var op: operation);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var slot: result_slot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_head(var h: head_t);
begin
  undefine h;
  h.valid := false;
end;

function make_record(count: count_t; expected: expected_t; epoch: epoch_t;
                     state: state_t): arrival_record;
var r: arrival_record;
begin
  r.count := count;
  r.expected := expected;
  r.epoch := epoch;
  r.state := state;
  return r;
end;

function write_value(value: value_t; epoch: epoch_t): arrival_record;
begin
  switch value
  case ARM: return make_record(0, 2, epoch, COUNT);
  case SET_OWED_UP: return make_record(PARENT, 2, epoch, OWED_UP);
  else return make_record(0, 2, epoch, OWED_REL);
  end;
end;

-- completion leaves at once or is owed
procedure complete(var r: arrival_record; target: record_t; can_up: boolean;
                   can_release: boolean; var sent_up: boolean;
                   var sent_release: boolean);
begin
  r.count := 0;
  if role_is_root(target) then
    if can_release then
      sent_release := true;
      r.epoch := next_epoch(r.epoch);
    else
      r.state := OWED_REL;
    end;
  else
    if can_up then
      sent_up := true;
      r.state := WAIT;
    else
      r.count := PARENT;
      r.state := OWED_UP;
    end;
  end;
end;

-- update stage: one operation applied to the record it sees
procedure apply(op: operation; var r: arrival_record; can_up: boolean;
                can_release: boolean; var sent_up: boolean;
                var sent_release: boolean);
var total: 0..7 + SLICES;
begin
  switch op.kind
  case TOKEN:
    if r.state = COUNT & r.expected != 0 & r.epoch = op.epoch then
      total := r.count + op.arrivals;
      if total >= r.expected then
        complete(r, op.target, can_up, can_release, sent_up, sent_release);
      else
        r.count := total;
      end;
    end;

  case RELEASE:
    if r.state = WAIT & r.epoch = op.epoch then
      if can_release then
        sent_release := true;
        r.state := COUNT;
        r.epoch := next_epoch(r.epoch);
      else
        r.state := OWED_REL;
      end;
    end;

  case RECORD_WRITE:
    r := op.data;

  case RECORD_READ:

  case DRAIN:
    if r.state = OWED_UP & can_up then
      sent_up := true;
      r.count := 0;
      r.state := WAIT;
    elsif r.state = OWED_REL & can_release then
      sent_release := true;
      r.count := 0;
      r.state := COUNT;
      r.epoch := next_epoch(r.epoch);
    end;

  case SWEEP:
    r.count := 0;
    r.state := COUNT;
  end;
end;

function in_flight(kind: kind_t; target: record_t): boolean;
begin
  return (address_stage.op.valid & address_stage.op.kind = kind &
          address_stage.op.target = target)
       | (read_stage.op.valid & read_stage.op.kind = kind &
          read_stage.op.target = target);
end;

-- an older operation that the bypass of a new pick compares against
function covered(target: record_t): boolean;
begin
  return (update_stage.valid & update_stage.target = target & BYPASS_DEPTH >= 3)
       | (read_stage.op.valid & read_stage.op.target = target & BYPASS_DEPTH >= 2)
       | (address_stage.op.valid & address_stage.op.target = target);
end;

function sweep_pending(target: record_t): boolean;
begin
  return (sweeping & target >= sweep_next) | in_flight(SWEEP, target);
end;

startstate
begin
  for r: record_t do
    memory[r] := make_record(0, 2, 0, COUNT);
    reference[r] := memory[r];
    owed_up[r] := false;
    owed_release[r] := false;
  end;
  for s: slice_t do
    clear_head(heads[s]);
  end;
  clear_operation(request);
  clear_operation(address_stage.op);
  undefine address_stage.word;
  clear_operation(read_stage.op);
  undefine read_stage.word;
  clear_result(update_stage);
  clear_result(written[1]);
  clear_result(written[2]);
  up_credit := UP_CREDITS;
  release_credit := REL_CREDITS;
  sweeping := false;
  undefine sweep_next;
  resets := 0;
  accesses := 0;
  arrivals_left := ARRIVALS;
  steals_left := STEALS;
  applied := 0;
  lost := 0;
end;

-- slices fill their FIFO heads between edges
ruleset s: slice_t; t: record_t; e: epoch_t; release: boolean do
  rule "token or release reaches the bank"
    !heads[s].valid & !sweeping & !(release & role_is_root(t)) &
    arrivals_left > 0
  ==>
  begin
    arrivals_left := arrivals_left - 1;
    heads[s].valid := true;
    heads[s].release := release;
    heads[s].target := t;
    heads[s].epoch := e;
  end;
end;

ruleset t: record_t; value: value_t do
  rule "record write from the decoder"
    !request.valid & !sweeping & accesses < RECORD_ACCESSES &
    !(value = SET_OWED_UP & role_is_root(t))
  ==>
  begin
    accesses := accesses + 1;
    request.valid := true;
    request.kind := RECORD_WRITE;
    request.target := t;
    request.data := write_value(value, 0);
  end;
end;

ruleset t: record_t do
  rule "record read from the decoder"
    !request.valid & !sweeping & accesses < RECORD_ACCESSES
  ==>
  begin
    accesses := accesses + 1;
    request.valid := true;
    request.kind := RECORD_READ;
    request.target := t;
  end;
end;

rule "up credit returns"
  up_credit < UP_CREDITS
==>
begin
  up_credit := up_credit + 1;
end;

rule "release credit returns"
  release_credit < REL_CREDITS
==>
begin
  release_credit := release_credit + 1;
end;

ruleset stolen: boolean; lead: slice_t do
  rule "clock edge"
    (heads[lead].valid | !exists i: slice_t do heads[i].valid endexists) &
    (stolen -> steals_left > 0)
  ==>
  var
    op: operation;
    found: boolean;
    seen: arrival_record;
    next_record: arrival_record;
    old_word: arrival_record;
    sent_up: boolean;
    sent_release: boolean;
    merged: 0..SLICES;
  begin
    -- bank input: sweep, record access, owed drain, tokens
    clear_operation(op);
    if sweeping then
      op.valid := true;
      op.kind := SWEEP;
      op.target := sweep_next;
    elsif request.valid then
      op := request;
    else
      found := false;
      for r: record_t do
        if !found & ((owed_up[r] & up_credit > 0) |
                     (owed_release[r] & release_credit > 0)) then
          found := true;
          op.valid := true;
          op.kind := DRAIN;
          op.target := r;
        end;
      end;
      if !found & heads[lead].valid then
        op.valid := true;
        op.target := heads[lead].target;
        op.epoch := heads[lead].epoch;
        if heads[lead].release then
          op.kind := RELEASE;
        else
          op.kind := TOKEN;
        end;
      end;
    end;

    -- regfile read at this edge returns the old word. The model leaves it
    -- undefined where the bypass must replace it, so a use is an error.
    if op.valid then
      if covered(op.target) then
        undefine old_word;
      else
        old_word := memory[op.target];
      end;
    end;

    -- update with bypass, youngest first
    if read_stage.op.valid then
      alias t: read_stage.op.target do
        seen := read_stage.word;
        if BYPASS_DEPTH >= 3 & written[2].valid & written[2].target = t then
          seen := written[2].word;
        end;
        if BYPASS_DEPTH >= 2 & written[1].valid & written[1].target = t then
          seen := written[1].word;
        end;
        if update_stage.valid & update_stage.target = t then
          seen := update_stage.word;
        end;
        assert seen = reference[t] "update sees a stale record";

        if read_stage.op.kind = TOKEN then
          applied := applied + read_stage.op.arrivals;
        elsif read_stage.op.kind = RELEASE then
          applied := applied + 1;
        end;

        next_record := seen;
        sent_up := false;
        sent_release := false;
        apply(read_stage.op, next_record, up_credit > 0 & !stolen,
              release_credit > 0, sent_up, sent_release);
        reference[t] := next_record;
        if sent_up then
          up_credit := up_credit - 1;
        end;
        if stolen & up_credit > 0 & next_record.state = OWED_UP then
          steals_left := steals_left - 1;
        end;
        if sent_release then
          release_credit := release_credit - 1;
        end;
      end;
    end;

    -- owed bits, cleared by a drain's pick and written by every update
    if op.valid & op.kind = DRAIN then
      owed_up[op.target] := false;
      owed_release[op.target] := false;
    end;
    if read_stage.op.valid then
      owed_up[read_stage.op.target] := next_record.state = OWED_UP;
      owed_release[read_stage.op.target] := next_record.state = OWED_REL;
    end;

    -- regfile write from the update register
    if update_stage.valid then
      memory[update_stage.target] := update_stage.word;
    end;
    written[2] := written[1];
    written[1] := update_stage;
    if read_stage.op.valid then
      update_stage.valid := true;
      update_stage.target := read_stage.op.target;
      update_stage.word := next_record;
    else
      clear_result(update_stage);
    end;
    read_stage := address_stage;
    address_stage.op := op;
    if op.valid then
      address_stage.word := old_word;
    else
      undefine address_stage.word;
    end;

    -- heads taken by the switch
    if op.valid & op.kind = TOKEN then
      merged := 0;
      for i: slice_t do
        if heads[i].valid & !heads[i].release &
           heads[i].target = op.target & heads[i].epoch = op.epoch then
          merged := merged + 1;
          clear_head(heads[i]);
        end;
      end;
      address_stage.op.arrivals := merged;
    end;
    if op.valid & op.kind = RELEASE then
      clear_head(heads[lead]);
    end;

    if op.valid & op.kind = SWEEP then
      if sweep_next = RECORDS - 1 then
        sweeping := false;
        undefine sweep_next;
      else
        sweep_next := sweep_next + 1;
      end;
    end;
    if op.valid & (op.kind = RECORD_WRITE | op.kind = RECORD_READ) then
      clear_operation(request);
    end;

    -- history that no operation in flight can compare against
    if written[2].valid &
       !(read_stage.op.valid & read_stage.op.target = written[2].target) then
      clear_result(written[2]);
    end;
    if written[1].valid &
       !(read_stage.op.valid & read_stage.op.target = written[1].target) &
       !(address_stage.op.valid & address_stage.op.target = written[1].target) then
      clear_result(written[1]);
    end;
  end;
end;

-- reset in mid-traffic, where the write in the update register still lands
rule "reset"
  resets < RESETS
==>
begin
  if update_stage.valid then
    memory[update_stage.target] := update_stage.word;
  end;
  for r: record_t do
    reference[r] := memory[r];
    owed_up[r] := false;
    owed_release[r] := false;
  end;
  lost := ARRIVALS - arrivals_left - applied;
  for s: slice_t do
    clear_head(heads[s]);
  end;
  clear_operation(request);
  clear_operation(address_stage.op);
  undefine address_stage.word;
  clear_operation(read_stage.op);
  undefine read_stage.word;
  clear_result(update_stage);
  clear_result(written[1]);
  clear_result(written[2]);
  up_credit := UP_CREDITS;
  release_credit := REL_CREDITS;
  sweeping := true;
  sweep_next := 0;
  resets := resets + 1;
end;

function arrivals_in_flight(): 0..ARRIVALS;
var n: 0..ARRIVALS;
begin
  n := 0;
  for s: slice_t do
    if heads[s].valid then
      n := n + 1;
    end;
  end;
  if address_stage.op.valid & address_stage.op.kind = TOKEN then
    n := n + address_stage.op.arrivals;
  end;
  if address_stage.op.valid & address_stage.op.kind = RELEASE then
    n := n + 1;
  end;
  if read_stage.op.valid & read_stage.op.kind = TOKEN then
    n := n + read_stage.op.arrivals;
  end;
  if read_stage.op.valid & read_stage.op.kind = RELEASE then
    n := n + 1;
  end;
  return n;
end;

invariant "every arrival is merged and updated exactly once"
  arrivals_left + arrivals_in_flight() + applied + lost = ARRIVALS;

invariant "regfile holds every written update"
  forall r: record_t do
    (update_stage.valid & update_stage.target = r)
      -> update_stage.word = reference[r]
  end
  &
  forall r: record_t do
    !(update_stage.valid & update_stage.target = r)
      -> memory[r] = reference[r]
  end;

invariant "owed record is marked or being drained"
  forall r: record_t do
    ((reference[r].state = OWED_UP | reference[r].state = OWED_REL) ->
      ((reference[r].state = OWED_UP -> owed_up[r]) &
       (reference[r].state = OWED_REL -> owed_release[r]))
      | in_flight(DRAIN, r) | sweep_pending(r))
  end;

invariant "owed bit only on an owed record"
  forall r: record_t do
    (owed_up[r] -> reference[r].state = OWED_UP) &
    (owed_release[r] -> reference[r].state = OWED_REL)
  end;

liveness "owed completions leave"
  forall r: record_t do
    !owed_up[r] & !owed_release[r]
  end;
