-- Receive decision protocol

-- Sizes
const
  PATHS: 2;
  PROGRAMS: 3;
  EXCHANGES: 2;
  OPENINGS: 1;
  DEVICE_LIMIT: 2;
  SEQUENCE_LAST: 2;
  CCW_FIRST: 1;
  CCW_LAST: 2;
  INBOX: 1;
  OPENER_BUDGET: 3;
  RING_BUDGET: 2;

-- Switches
-- CHECK_OXID is the OX_ID match of the exchange check. Turned off, it shows
-- the stale frame that entered a reused exchange index before the check was added.
const
  CHECK_OXID: true;
  BREAK_CLOSE_COUNT: false;

type
  path_t: 0..PATHS-1;
  processor_t: 0..PATHS-1;
  program_t: 0..PROGRAMS-1;
  exchange_t: 0..EXCHANGES-1;
  opening_t: 0..OPENINGS-1;
  oxid_t: 0..1;
  count_t: 0..DEVICE_LIMIT;
  sequence_t: 0..SEQUENCE_LAST;
  ccw_t: 0..CCW_LAST;
  inbox_index_t: 0..INBOX-1;
  inbox_count_t: 0..INBOX;

  decision_t: enum {
    ACCEPT, RECONNECT,
    BUSY_DEVICE, BUSY_NO_INDEX, BUSY_OPENING_FULL, BUSY_DEVICE_FULL,
    ORDER_CCW, ORDER_SEQUENCE, ORDER_UNKNOWN
  };

  phase_t: enum {IDLE, FIRST, WAITING, LATER};

  frame_t: record
    program: program_t;
    generation: boolean;
    opener: boolean;
    has_index: boolean;
    index: exchange_t;
    sequence: sequence_t;
    command: boolean;
    ccw: ccw_t;
    end_sequence: boolean;
    closing: boolean;
    tag: processor_t;
  end;

  device_t: record
    allegiant: boolean;
    waiting: boolean;
    owner: path_t;
    processor: processor_t;
    count: count_t;
  end;

  exchange_entry_t: record
    open: boolean;
    path: path_t;
    oxid: oxid_t;
    sequence: sequence_t;
    ccw: ccw_t;
    expired: boolean;
    program: program_t;
    generation: boolean;
    tag: processor_t;
  end;

  opening_entry_t: record
    valid: boolean;
    path: path_t;
    oxid: oxid_t;
    index: exchange_t;
  end;

  program_state_t: record
    phase: phase_t;
    generation: boolean;
    sequence: sequence_t;
    ccw: ccw_t;
    known: boolean;
    index: exchange_t;
  end;

  view_t: record
    open: boolean;
    program: program_t;
    generation: boolean;
    sequence: sequence_t;
  end;

var
  device: device_t;
  chain: array [exchange_t] of exchange_entry_t;
  opening: array [opening_t] of opening_entry_t;
  programs: array [program_t] of program_state_t;
  inbox: array [processor_t] of array [inbox_index_t] of frame_t;
  inbox_count: array [processor_t] of inbox_count_t;
  views: array [processor_t] of array [exchange_t] of view_t;
  last_path: path_t;
  openers_left: 0..OPENER_BUDGET;
  rings_left: 0..RING_BUDGET;

-- Program map
function program_path(p: program_t): path_t;
begin
  if p = 2 then return 1; else return 0; endif;
end;

function program_oxid(p: program_t): oxid_t;
begin
  if p = 1 then return 1; else return 0; endif;
end;

function path_processor(l: path_t): processor_t;
begin
  return l;
end;

-- Table queries
function open_count(): count_t;
var n: 0..EXCHANGES;
begin
  n := 0;
  for x: exchange_t do
    if chain[x].open then n := n + 1; endif;
  endfor;
  return n;
end;

function free_index_exists(): boolean;
begin
  return exists x: exchange_t do !chain[x].open endexists;
end;

function free_opening_exists(): boolean;
begin
  return exists o: opening_t do !opening[o].valid endexists;
end;

-- Table changes
procedure release_device();
begin
  device.allegiant := false;
  device.waiting := false;
  device.count := 0;
  undefine device.owner;
  undefine device.processor;
end;

procedure count_down();
begin
  if device.count > 0 then
    device.count := device.count - 1;
  endif;
  if device.count = 0 then
    release_device();
  endif;
end;

procedure free_exchange(x: exchange_t);
begin
  for o: opening_t do
    if opening[o].valid & opening[o].index = x then
      opening[o].valid := false;
      undefine opening[o].path;
      undefine opening[o].oxid;
      undefine opening[o].index;
    endif;
  endfor;
  chain[x].open := false;
  undefine chain[x].path;
  undefine chain[x].oxid;
  undefine chain[x].sequence;
  undefine chain[x].ccw;
  undefine chain[x].expired;
  undefine chain[x].program;
  undefine chain[x].generation;
  undefine chain[x].tag;
end;

-- Device decision
function device_decision(l: path_t): decision_t;
begin
  if !device.allegiant | device.owner = l then
    return ACCEPT;
  elsif device.waiting then
    return RECONNECT;
  else
    return BUSY_DEVICE;
  endif;
end;

-- Frame decision
-- Decide one frame in the order of the specification and apply its table
-- changes. The chosen index is the block's own choice for an opener.
function decide(var f: frame_t; pick: exchange_t): decision_t;
var
  l: path_t;
  x: exchange_t;
  found: boolean;
  placed: boolean;
  d: decision_t;
  expected_ccw: 0..CCW_LAST+1;
begin
  l := program_path(f.program);

  -- Exchange check
  if !f.opener then
    found := false;
    if f.has_index then
      x := f.index;
      found := chain[x].open & chain[x].path = l;
      if CHECK_OXID & found then
        found := chain[x].oxid = program_oxid(f.program);
      endif;
    else
      for o: opening_t do
        if opening[o].valid & opening[o].path = l & opening[o].oxid = program_oxid(f.program) then
          found := true;
          x := opening[o].index;
        endif;
      endfor;
    endif;
    if !found then
      return ORDER_UNKNOWN;
    endif;
    if f.sequence != chain[x].sequence then
      return ORDER_SEQUENCE;
    endif;
    if f.command then
      expected_ccw := chain[x].ccw + 1;
    else
      expected_ccw := chain[x].ccw;
    endif;
    if f.ccw != expected_ccw then
      return ORDER_CCW;
    endif;
  endif;

  -- Device check
  d := device_decision(l);
  if d = BUSY_DEVICE then
    return d;
  endif;

  -- Exchange resources
  if f.opener then
    if !free_index_exists() then
      return BUSY_NO_INDEX;
    endif;
    if !f.end_sequence & !free_opening_exists() then
      return BUSY_OPENING_FULL;
    endif;
    if device.count = DEVICE_LIMIT then
      return BUSY_DEVICE_FULL;
    endif;
    assert !chain[pick].open "opener given an open index";
    x := pick;
  endif;

  -- Tag
  if d = ACCEPT & !device.allegiant then
    f.tag := path_processor(l);
  else
    f.tag := device.processor;
  endif;

  -- Exchange changes
  if f.opener then
    chain[x].open := true;
    chain[x].path := l;
    chain[x].oxid := program_oxid(f.program);
    chain[x].sequence := 1;
    chain[x].ccw := f.ccw;
    chain[x].program := f.program;
    chain[x].generation := f.generation;
    chain[x].tag := f.tag;
    if !f.end_sequence then
      placed := false;
      for o: opening_t do
        if !opening[o].valid & !placed then
          opening[o].valid := true;
          opening[o].path := l;
          opening[o].oxid := program_oxid(f.program);
          opening[o].index := x;
          placed := true;
        endif;
      endfor;
    endif;
  else
    assert f.tag = chain[x].tag "frame tagged with another processor than its opener's";
    if !f.closing then
      chain[x].sequence := chain[x].sequence + 1;
    endif;
    if f.command then
      chain[x].ccw := chain[x].ccw + 1;
    endif;
    if f.end_sequence then
      for o: opening_t do
        if opening[o].valid & opening[o].index = x then
          opening[o].valid := false;
          undefine opening[o].path;
          undefine opening[o].oxid;
          undefine opening[o].index;
        endif;
      endfor;
    endif;
  endif;
  chain[x].expired := false;

  -- Device changes
  if f.opener then
    if !device.allegiant then
      device.allegiant := true;
      device.waiting := false;
      device.owner := l;
      device.processor := path_processor(l);
      device.count := 1;
    elsif d = RECONNECT then
      device.owner := l;
      device.waiting := false;
      device.count := device.count + 1;
    else
      device.count := device.count + 1;
    endif;
  elsif d = RECONNECT then
    device.owner := l;
    device.waiting := false;
  endif;
  last_path := l;

  -- Closing IU
  if f.closing then
    free_exchange(x);
    if !BREAK_CLOSE_COUNT then
      count_down();
    endif;
  endif;

  f.index := x;
  return d;
end;

-- Channel programs
procedure program_idle(p: program_t);
begin
  programs[p].phase := IDLE;
  undefine programs[p].sequence;
  undefine programs[p].ccw;
  programs[p].known := false;
  undefine programs[p].index;
end;

function block_holds(p: program_t): boolean;
begin
  return exists x: exchange_t do
    chain[x].open & chain[x].program = p & chain[x].generation = programs[p].generation
  endexists;
end;

-- Send one frame and take its outcome
-- Each frame is decided when it is sent. A refused frame is answered to the
-- channel at once, and a forwarded frame waits in its processor's inbox.
procedure send(f: frame_t; pick: exchange_t);
var
  d: decision_t;
  g: frame_t;
  p: program_t;
begin
  g := f;
  p := f.program;
  d := decide(g, pick);

  switch d
  case ACCEPT, RECONNECT:
    -- Trim the processor copy
    undefine g.has_index;
    undefine g.command;
    undefine g.ccw;
    undefine g.end_sequence;
    inbox[g.tag][inbox_count[g.tag]] := g;
    inbox_count[g.tag] := inbox_count[g.tag] + 1;
    if f.opener then
      programs[p].generation := f.generation;
    endif;
    if f.closing then
      program_idle(p);
    else
      programs[p].sequence := f.sequence + 1;
      programs[p].ccw := f.ccw;
      if programs[p].phase = IDLE | programs[p].phase = FIRST then
        if f.end_sequence then
          if programs[p].known then
            programs[p].phase := LATER;
          else
            programs[p].phase := WAITING;
          endif;
        else
          programs[p].phase := FIRST;
        endif;
      endif;
    endif;
  case BUSY_DEVICE, BUSY_NO_INDEX, BUSY_OPENING_FULL, BUSY_DEVICE_FULL:
  case ORDER_UNKNOWN:
    assert !f.opener & !block_holds(p) "unknown exchange answered while the block holds it";
    program_idle(p);
  else
    error "out-of-order status for a frame sent in order";
  endswitch;
end;

procedure build(var f: frame_t; p: program_t);
begin
  f.program := p;
  f.generation := programs[p].generation;
  f.opener := false;
  f.has_index := false;
  undefine f.index;
  f.sequence := programs[p].sequence;
  f.ccw := programs[p].ccw;
  undefine f.tag;
end;

function room(): boolean;
begin
  return forall q: processor_t do inbox_count[q] < INBOX endforall;
end;

-- Opener
ruleset p: program_t; pick: exchange_t; ends: boolean; closes: boolean do
  rule "channel opens an exchange"
    room() & openers_left > 0 & programs[p].phase = IDLE & (ends | !closes) & (p != 2 | ends)
    & (!chain[pick].open | (!free_index_exists() & pick = 0))
  ==>
  var f: frame_t;
  begin
    openers_left := openers_left - 1;
    f.program := p;
    f.generation := !programs[p].generation;
    f.opener := true;
    f.has_index := false;
    undefine f.index;
    f.sequence := 0;
    f.command := true;
    f.ccw := CCW_FIRST;
    f.end_sequence := ends;
    f.closing := closes;
    undefine f.tag;
    send(f, pick);
  end;
end;

-- Frames after the opener
ruleset p: program_t; command: boolean; ends: boolean; closes: boolean do
  rule "channel sends the next frame"
    room()
    & (programs[p].phase = FIRST | programs[p].phase = LATER)
    & (ends | !closes)
    & (closes | programs[p].sequence < SEQUENCE_LAST)
    & (!command | programs[p].ccw < CCW_LAST)
    & (programs[p].phase = FIRST | ends)
  ==>
  var f: frame_t;
  begin
    build(f, p);
    if programs[p].phase = LATER then
      f.has_index := true;
      f.index := programs[p].index;
    endif;
    f.command := command;
    if command then
      f.ccw := programs[p].ccw + 1;
    endif;
    f.end_sequence := ends;
    f.closing := closes;
    send(f, 0);
  end;
end;

-- Processor takes a frame
ruleset q: processor_t do
  rule "processor takes a frame"
    inbox_count[q] > 0
  ==>
  var
    f: frame_t;
    x: exchange_t;
    p: program_t;
  begin
    f := inbox[q][0];
    for i: inbox_index_t do
      if i < INBOX - 1 then
        inbox[q][i] := inbox[q][i + 1];
      endif;
    endfor;
    undefine inbox[q][INBOX - 1];
    inbox_count[q] := inbox_count[q] - 1;
    x := f.index;
    p := f.program;

    if f.opener then
      views[q][x].open := true;
      views[q][x].program := p;
      views[q][x].generation := f.generation;
      views[q][x].sequence := 1;
      -- Pass the index back only for the channel's current exchange, so that a
      -- reply overtaken by an abort and a new opener is not taken for the new one.
      if !f.closing & programs[p].generation = f.generation & programs[p].phase != IDLE & !programs[p].known
         & chain[x].open & chain[x].program = p & chain[x].generation = f.generation then
        programs[p].known := true;
        programs[p].index := x;
        if programs[p].phase = WAITING then
          programs[p].phase := LATER;
        endif;
      endif;
    else
      assert views[q][x].open "frame of an exchange that its processor does not hold";
      assert views[q][x].program = p & views[q][x].generation = f.generation "frame of another exchange under this index";
      assert views[q][x].sequence = f.sequence "frame out of sequence at the processor";
      if !f.closing then
        views[q][x].sequence := f.sequence + 1;
      endif;
    endif;

    if f.closing then
      views[q][x].open := false;
      undefine views[q][x].program;
      undefine views[q][x].generation;
      undefine views[q][x].sequence;
    endif;
  end;
end;

-- Ring sets waiting to reconnect
ruleset l: path_t do
  rule "ring sets waiting while allegiant to a path"
    rings_left > 0
  ==>
  begin
    rings_left := rings_left - 1;
    if device.allegiant & device.owner = l then
      device.waiting := true;
    endif;
  end;
end;

-- Ring aborts an exchange
ruleset x: exchange_t do
  rule "ring aborts an exchange"
    chain[x].open & rings_left > 0
  ==>
  begin
    rings_left := rings_left - 1;
    free_exchange(x);
    count_down();
  end;
end;

-- Age open exchanges
-- Any open exchange may reach the age limit between two frames. This covers
-- every ageing period and every phase of the period against the frames.
ruleset x: exchange_t do
  rule "age period expires an exchange"
    chain[x].open & !chain[x].expired
  ==>
  begin
    chain[x].expired := true;
  end;
end;

-- Time out an exchange in its decide slot
ruleset x: exchange_t do
  rule "exchange times out"
    chain[x].open & chain[x].expired
  ==>
  begin
    free_exchange(x);
    count_down();
  end;
end;

startstate
begin
  release_device();
  for o: opening_t do
    opening[o].valid := false;
    undefine opening[o].path;
    undefine opening[o].oxid;
    undefine opening[o].index;
  endfor;
  for x: exchange_t do
    free_exchange(x);
  endfor;
  for p: program_t do
    programs[p].generation := false;
    program_idle(p);
  endfor;
  for q: processor_t do
    inbox_count[q] := 0;
    undefine inbox[q];
    for x: exchange_t do
      views[q][x].open := false;
      undefine views[q][x].program;
      undefine views[q][x].generation;
      undefine views[q][x].sequence;
    endfor;
  endfor;
  undefine last_path;
  openers_left := OPENER_BUDGET;
  rings_left := RING_BUDGET;
end;

-- Data
invariant "device count equals its open exchanges"
  device.count = open_count();

invariant "free device has an empty state word"
  device.count = 0 -> (!device.allegiant & !device.waiting & isundefined(device.owner) & isundefined(device.processor));

invariant "counting device is allegiant"
  device.count > 0 -> device.allegiant;

-- Ownership
invariant "allegiance follows the last forwarded path"
  device.allegiant -> device.owner = last_path;

invariant "open exchanges carry the device processor"
  forall x: exchange_t do
    chain[x].open -> (device.allegiant & chain[x].tag = device.processor)
  endforall;

-- Opening table
invariant "opening entries name open exchanges of their path"
  forall o: opening_t do
    opening[o].valid -> (chain[opening[o].index].open & chain[opening[o].index].path = opening[o].path
                         & chain[opening[o].index].oxid = opening[o].oxid)
  endforall;

invariant "opening keys are unique"
  forall o: opening_t do forall r: opening_t do
    (o != r & opening[o].valid & opening[r].valid)
    -> !(opening[o].path = opening[r].path & opening[o].oxid = opening[r].oxid)
  endforall endforall;

-- Deadlock
liveness "every exchange index and the device come free"
  (forall x: exchange_t do !chain[x].open endforall) & !device.allegiant
  & (forall q: processor_t do inbox_count[q] = 0 endforall);
