-- Device-state and chain pipeline

-- Sizes
const
  PATHS: 2;
  DEVICES: 2;
  EXCHANGES: 2;
  COUNT_LIMIT: 2;
  SEQUENCE_LAST: 1;
  FRAME_GAP: 4;
  FRAME_BUDGET: 3;
  RING_BUDGET: 1;
  TIMEOUT_BUDGET: 1;

-- Timing
-- Each op is numbered by its own cycle. A table samples a read address or a
-- write at the rising edge that ends the given cycle.
const
  LAST_CYCLE: 10;
  SLOT_CYCLE: 5;
  DEVICE_READ_CYCLE: 5;
  CHAIN_READ_CYCLE: 1;
  DECIDE_CYCLE: 8;
  ALLOCATE_CYCLE: 1;
  RELEASE_CYCLE: 9;
  WRITE_CYCLE: 10;
  DEVICE_BYPASS: 4;
  CHAIN_BYPASS: 2;

-- Switches
-- EARLY_ALLOCATION is the first plan's index reservation at cycle 1, which
-- fails the sequential reference; the design allocates at the decide stage.
const
  EARLY_ALLOCATION: false;
  SEPARATE_RESERVATION: false;
  BREAK_BYPASS: false;

type
  path_t: 0..PATHS-1;
  device_index_t: 0..DEVICES-1;
  exchange_t: 0..EXCHANGES-1;
  count_t: 0..COUNT_LIMIT;
  sequence_t: 0..SEQUENCE_LAST;
  cycle_t: 1..LAST_CYCLE;
  gap_t: 0..FRAME_GAP;
  device_slot_t: 0..DEVICE_BYPASS-1;
  chain_slot_t: 0..CHAIN_BYPASS-1;

  kind_t: enum {NONE, OPEN, NEXT, RING, TIMEOUT};

  decision_t: enum {
    ACCEPT, RECONNECT,
    BUSY_DEVICE, BUSY_NO_INDEX, BUSY_DEVICE_FULL,
    ORDER_SEQUENCE, ORDER_UNKNOWN,
    RING_DONE, RING_REFUSED, TIMED_OUT, NO_CHANGE
  };

  device_word_t: record
    allegiant: boolean;
    waiting: boolean;
    owner: path_t;
    count: count_t;
  end;

  chain_word_t: record
    path: path_t;
    device: device_index_t;
    sequence: sequence_t;
  end;

  device_update_t: record
    valid: boolean;
    device: device_index_t;
    word: device_word_t;
  end;

  chain_update_t: record
    valid: boolean;
    index: exchange_t;
    word: chain_word_t;
  end;

  op_t: record
    kind: kind_t;
    path: path_t;
    device: device_index_t;
    index: exchange_t;
    has_index: boolean;
    sequence: sequence_t;
    closing: boolean;
    device_read: boolean;
    device_data: device_word_t;
    chain_read: boolean;
    chain_data: chain_word_t;
    accepted: boolean;
    device_out: device_update_t;
    chain_out: chain_update_t;
  end;

var
  -- Design
  stage: array [cycle_t] of op_t;
  device_table: array [device_index_t] of device_word_t;
  chain_table: array [exchange_t] of chain_word_t;
  device_bypass: array [device_slot_t] of device_update_t;
  chain_bypass: array [chain_slot_t] of chain_update_t;
  allocated: array [exchange_t] of boolean;
  committed: array [exchange_t] of boolean;
  gap: gap_t;
  frames_left: 0..FRAME_BUDGET;
  rings_left: 0..RING_BUDGET;
  timeouts_left: 0..TIMEOUT_BUDGET;

  -- Sequential reference
  reference_device: array [device_index_t] of device_word_t;
  reference_chain: array [exchange_t] of chain_word_t;
  reference_open: array [exchange_t] of boolean;

-- Empty values
procedure clear_word(var w: device_word_t);
begin
  w.allegiant := false;
  w.waiting := false;
  w.owner := 0;
  w.count := 0;
end;

procedure empty_op(var o: op_t);
begin
  o.kind := NONE;
  undefine o.path;
  undefine o.device;
  undefine o.index;
  undefine o.has_index;
  undefine o.sequence;
  undefine o.closing;
  undefine o.device_read;
  undefine o.device_data;
  undefine o.chain_read;
  undefine o.chain_data;
  undefine o.accepted;
  undefine o.device_out;
  undefine o.chain_out;
end;

function new_op(k: kind_t): op_t;
var o: op_t;
begin
  empty_op(o);
  o.kind := k;
  o.has_index := false;
  o.device_read := false;
  o.chain_read := false;
  o.accepted := false;
  o.device_out.valid := false;
  o.chain_out.valid := false;
  return o;
end;

-- Device decision
function device_decision(w: device_word_t; l: path_t): decision_t;
begin
  if !w.allegiant | w.owner = l then
    return ACCEPT;
  elsif w.waiting then
    return RECONNECT;
  else
    return BUSY_DEVICE;
  endif;
end;

procedure count_down(var w: device_word_t);
begin
  if w.count > 0 then
    w.count := w.count - 1;
  endif;
  if w.count = 0 then
    clear_word(w);
  endif;
end;

-- Decide one op
-- The same function serves the design and the reference. The caller gives
-- the device word, the chain word and the exchange flags as each one sees them.
function decide(o: op_t; var w: device_word_t; var c: chain_word_t; var open: boolean;
                has_index: boolean): decision_t;
var d: decision_t;
begin
  switch o.kind
  case OPEN:
    d := device_decision(w, o.path);
    if d = BUSY_DEVICE then return d; endif;
    if !has_index then return BUSY_NO_INDEX; endif;
    if w.count = COUNT_LIMIT then return BUSY_DEVICE_FULL; endif;
    open := true;
    c.path := o.path;
    c.device := o.device;
    c.sequence := 1;
    if !w.allegiant then
      w.allegiant := true;
      w.waiting := false;
      w.owner := o.path;
      w.count := 1;
    elsif d = RECONNECT then
      w.owner := o.path;
      w.waiting := false;
      w.count := w.count + 1;
    else
      w.count := w.count + 1;
    endif;
    return d;

  case NEXT:
    if !open | c.path != o.path | c.device != o.device then
      return ORDER_UNKNOWN;
    endif;
    if c.sequence != o.sequence then
      return ORDER_SEQUENCE;
    endif;
    d := device_decision(w, o.path);
    if d = BUSY_DEVICE then return d; endif;
    if d = RECONNECT then
      w.owner := o.path;
      w.waiting := false;
    endif;
    if o.closing then
      open := false;
      count_down(w);
    else
      c.sequence := (c.sequence + 1) % (SEQUENCE_LAST + 1);
    endif;
    return d;

  case RING:
    if w.allegiant & w.owner = o.path then
      w.waiting := true;
      return RING_DONE;
    endif;
    return RING_REFUSED;

  case TIMEOUT:
    if open then
      open := false;
      count_down(w);
      return TIMED_OUT;
    endif;
    return NO_CHANGE;

  else
    error "decide without an op";
  endswitch;
end;

-- Reference decision
function reference_decide(var o: op_t): decision_t;
var
  w: device_word_t;
  c: chain_word_t;
  open: boolean;
  has_index: boolean;
  x: exchange_t;
  d: decision_t;
begin
  w := reference_device[o.device];
  if o.kind = OPEN then
    -- Take the design's index when it has one, else the lowest free one
    if o.has_index & !reference_open[o.index] then
      x := o.index;
      has_index := true;
    else
      has_index := false;
      for i: exchange_t do
        if !has_index & !reference_open[i] then
          x := i;
          has_index := true;
        endif;
      endfor;
      if !has_index then x := 0; endif;
    endif;
  elsif o.kind = RING then
    x := 0;
  else
    x := o.index;
  endif;
  c := reference_chain[x];
  open := reference_open[x];
  d := decide(o, w, c, open, has_index);
  reference_device[o.device] := w;
  reference_chain[x] := c;
  reference_open[x] := open;
  return d;
end;

-- Bypass lookups
function device_view(o: op_t): device_word_t;
var
  w: device_word_t;
  hit: boolean;
begin
  hit := false;
  for i: device_slot_t do
    if !hit & device_bypass[i].valid & device_bypass[i].device = o.device then
      w := device_bypass[i].word;
      hit := true;
    endif;
    if BREAK_BYPASS then hit := false; endif;
  endfor;
  if !hit then
    assert o.device_read "decide needs a device read that was not issued";
    w := o.device_data;
  endif;
  return w;
end;

function chain_view(o: op_t; x: exchange_t): chain_word_t;
var
  c: chain_word_t;
  hit: boolean;
begin
  hit := false;
  for i: chain_slot_t do
    if !hit & chain_bypass[i].valid & chain_bypass[i].index = x then
      c := chain_bypass[i].word;
      hit := true;
    endif;
  endfor;
  if !hit then
    assert o.chain_read "decide needs a chain read that was not issued";
    c := o.chain_data;
  endif;
  return c;
end;

-- Design decision
procedure design_decide(var o: op_t);
var
  w: device_word_t;
  c: chain_word_t;
  r: device_word_t;
  open: boolean;
  x: exchange_t;
  mine: decision_t;
  theirs: decision_t;
begin
  w := device_view(o);
  r := reference_device[o.device];
  assert w = r "device word at decide differs from the sequential reference";

  if o.kind = OPEN then
    if !EARLY_ALLOCATION then
      for i: exchange_t do
        if !o.has_index & !committed[i] then
          o.index := i;
          o.has_index := true;
        endif;
      endfor;
    endif;
    if o.has_index then x := o.index; else x := 0; endif;
    undefine c;
    open := false;
  elsif o.kind = RING then
    x := 0;
    undefine c;
    open := false;
  else
    x := o.index;
    if o.kind = NEXT then
      c := chain_view(o, x);
    else
      undefine c;
    endif;
    if SEPARATE_RESERVATION then
      open := committed[x];
    else
      open := allocated[x];
    endif;
  endif;
  theirs := reference_decide(o);
  mine := decide(o, w, c, open, o.has_index);
  assert mine = theirs "decision differs from the sequential reference";

  -- Drop what later cycles do not use
  undefine o.path;
  undefine o.sequence;
  undefine o.closing;
  undefine o.device_read;
  undefine o.device_data;
  undefine o.chain_read;
  undefine o.chain_data;

  -- Register the updates
  o.accepted := (mine = ACCEPT | mine = RECONNECT);
  if o.kind = OPEN & o.accepted then
    allocated[x] := true;
    committed[x] := true;
  elsif mine = TIMED_OUT | (o.kind = NEXT & o.accepted & !open) then
    allocated[x] := false;
    committed[x] := false;
  endif;
  if o.accepted | mine = RING_DONE | mine = TIMED_OUT then
    o.device_out.valid := true;
    o.device_out.device := o.device;
    o.device_out.word := w;
    for i: device_slot_t do
      if i < DEVICE_BYPASS - 1 then
        device_bypass[DEVICE_BYPASS - 1 - i] := device_bypass[DEVICE_BYPASS - 2 - i];
      endif;
    endfor;
    device_bypass[0] := o.device_out;
  endif;
  if o.accepted & open then
    o.chain_out.valid := true;
    o.chain_out.index := x;
    o.chain_out.word := c;
    for i: chain_slot_t do
      if i < CHAIN_BYPASS - 1 then
        chain_bypass[CHAIN_BYPASS - 1 - i] := chain_bypass[CHAIN_BYPASS - 2 - i];
      endif;
    endfor;
    chain_bypass[0] := o.chain_out;
  endif;
end;

-- Clock edge
-- Every action sees the values from before the edge. Reads are taken first,
-- then the decide, the allocation bitmap and the table writes.
procedure clock(entry: op_t; slot: op_t);
var
  next: array [cycle_t] of op_t;
  writes_device: boolean;
  writes_chain: boolean;
  free: boolean;
begin
  -- Table reads
  for k: cycle_t do
    if stage[k].kind != NONE then
      if k = DEVICE_READ_CYCLE & stage[k].kind != NONE then
        writes_device := stage[WRITE_CYCLE].kind != NONE & stage[WRITE_CYCLE].device_out.valid
                         & stage[WRITE_CYCLE].device_out.device = stage[k].device;
        if !writes_device then
          stage[k].device_read := true;
          stage[k].device_data := device_table[stage[k].device];
        endif;
      endif;
      if k = CHAIN_READ_CYCLE & stage[k].kind = NEXT then
        writes_chain := stage[WRITE_CYCLE].kind != NONE & stage[WRITE_CYCLE].chain_out.valid
                        & stage[WRITE_CYCLE].chain_out.index = stage[k].index;
        if !writes_chain then
          stage[k].chain_read := true;
          stage[k].chain_data := chain_table[stage[k].index];
        endif;
      endif;
    endif;
  endfor;

  -- Decide
  if stage[DECIDE_CYCLE].kind != NONE then
    design_decide(stage[DECIDE_CYCLE]);
  endif;

  -- Release refused openers
  if EARLY_ALLOCATION & stage[RELEASE_CYCLE].kind = OPEN & stage[RELEASE_CYCLE].has_index
     & !stage[RELEASE_CYCLE].accepted then
    allocated[stage[RELEASE_CYCLE].index] := false;
  endif;

  -- Allocate for openers
  if EARLY_ALLOCATION & stage[ALLOCATE_CYCLE].kind = OPEN then
    free := false;
    for i: exchange_t do
      if !free & !allocated[i] then
        free := true;
        stage[ALLOCATE_CYCLE].index := i;
        stage[ALLOCATE_CYCLE].has_index := true;
        allocated[i] := true;
      endif;
    endfor;
  endif;

  -- Table writes
  if stage[WRITE_CYCLE].kind != NONE then
    if stage[WRITE_CYCLE].device_out.valid then
      device_table[stage[WRITE_CYCLE].device_out.device] := stage[WRITE_CYCLE].device_out.word;
    endif;
    if stage[WRITE_CYCLE].chain_out.valid then
      chain_table[stage[WRITE_CYCLE].chain_out.index] := stage[WRITE_CYCLE].chain_out.word;
    endif;
  endif;

  -- Advance
  for k: cycle_t do
    if k = 1 then
      next[k] := entry;
    elsif k = SLOT_CYCLE & stage[k - 1].kind = NONE then
      next[k] := slot;
    else
      next[k] := stage[k - 1];
    endif;
  endfor;
  stage := next;

  if entry.kind != NONE then
    gap := 1;
  elsif gap < FRAME_GAP then
    gap := gap + 1;
  endif;
end;

-- In flight
function ring_in_flight(): boolean;
begin
  return exists k: cycle_t do stage[k].kind = RING endexists;
end;

function timeout_in_flight(x: exchange_t): boolean;
begin
  return exists k: cycle_t do stage[k].kind = TIMEOUT & stage[k].index = x endexists;
end;

function slot_free(): boolean;
begin
  return stage[SLOT_CYCLE - 1].kind = NONE;
end;

-- Idle cycle
rule "cycle without a new op"
  frames_left + rings_left + timeouts_left > 0
  | (exists k: cycle_t do stage[k].kind != NONE endexists)
==>
var none: op_t;
begin
  empty_op(none);
  clock(none, none);
end;

-- Opener arrives
ruleset l: path_t; d: device_index_t do
  rule "opener arrives"
    gap = FRAME_GAP & frames_left > 0
  ==>
  var o: op_t; none: op_t;
  begin
    frames_left := frames_left - 1;
    o := new_op(OPEN);
    o.path := l;
    o.device := d;
    empty_op(none);
    clock(o, none);
  end;
end;

-- Exchange frame arrives
-- The frame names the path and device that the reference holds for its
-- exchange, as the channel would. Unknown-exchange answers then come only from
-- a closed or reused index.
ruleset x: exchange_t; s: sequence_t; closes: boolean do
  rule "exchange frame arrives"
    gap = FRAME_GAP & frames_left > 0
  ==>
  var o: op_t; none: op_t;
  begin
    frames_left := frames_left - 1;
    o := new_op(NEXT);
    o.path := reference_chain[x].path;
    o.index := x;
    o.has_index := true;
    o.device := reference_chain[x].device;
    o.sequence := s;
    o.closing := closes;
    empty_op(none);
    clock(o, none);
  end;
end;

-- Ring device operation takes a free slot
ruleset l: path_t; d: device_index_t do
  rule "ring sets waiting in a free slot"
    slot_free() & !ring_in_flight() & rings_left > 0
  ==>
  var o: op_t; none: op_t;
  begin
    rings_left := rings_left - 1;
    o := new_op(RING);
    o.path := l;
    o.device := d;
    empty_op(none);
    clock(none, o);
  end;
end;

-- Time-out takes a free slot
ruleset x: exchange_t do
  rule "time-out in a free slot"
    slot_free() & committed[x] & !timeout_in_flight(x) & timeouts_left > 0
  ==>
  var o: op_t; none: op_t;
  begin
    timeouts_left := timeouts_left - 1;
    o := new_op(TIMEOUT);
    o.index := x;
    o.has_index := true;
    o.device := reference_chain[x].device;
    empty_op(none);
    clock(none, o);
  end;
end;

startstate
begin
  for k: cycle_t do
    empty_op(stage[k]);
  endfor;
  for d: device_index_t do
    clear_word(device_table[d]);
    clear_word(reference_device[d]);
  endfor;
  for x: exchange_t do
    chain_table[x].path := 0;
    chain_table[x].device := 0;
    chain_table[x].sequence := 0;
    reference_chain[x] := chain_table[x];
    allocated[x] := false;
    committed[x] := false;
    reference_open[x] := false;
  endfor;
  for i: device_slot_t do
    device_bypass[i].valid := false;
    undefine device_bypass[i].device;
    undefine device_bypass[i].word;
  endfor;
  for i: chain_slot_t do
    chain_bypass[i].valid := false;
    undefine chain_bypass[i].index;
    undefine chain_bypass[i].word;
  endfor;
  gap := FRAME_GAP;
  frames_left := FRAME_BUDGET;
  rings_left := RING_BUDGET;
  timeouts_left := TIMEOUT_BUDGET;
end;

-- Tables at rest
invariant "device table equals the reference once the pipeline is empty"
  (forall k: cycle_t do stage[k].kind = NONE endforall)
  -> (forall d: device_index_t do device_table[d] = reference_device[d] endforall);

invariant "chain table equals the reference for open exchanges once the pipeline is empty"
  (forall k: cycle_t do stage[k].kind = NONE endforall)
  -> (forall x: exchange_t do reference_open[x] -> chain_table[x] = reference_chain[x] endforall);

invariant "allocation bitmap equals the open exchanges once the pipeline is empty"
  (forall k: cycle_t do stage[k].kind = NONE endforall)
  -> (forall x: exchange_t do allocated[x] = reference_open[x] endforall);
