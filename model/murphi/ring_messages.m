-- Message model of one carrier's ring: the time grid, the window verdict, the realigner's open frame, the record
-- queue and the release exchange messages with the ring's two slots, one step at a time in any order. A message
-- that a slot or the release does not expect in its state is an error.
--
-- Sizes: one PRB per half, records of two words, symbol numbers modulo 4, a queue of two records, frames of up
-- to two copies of the PRB, which may complete at any time after the verdict (a frame with idle cycles).
-- Left out: cycle timing (the pipeline model has it), other banks and carriers, sequence numbers.

const
  SYMBOLS: 4;
  QUEUE_DEPTH: 2;
  COPIES: 2;
  KILL: true;                -- false: a strobe leaves the queued records of its half to write, as before the mend
  CUT: true;                 -- false: the release is not told of a record cut between its words
  HALF_DEAD: true;           -- false: a frame's records are late only while the latest strobe carries its tag

type
  symbol_t: 0..SYMBOLS-1;
  half_t: 0..1;
  copies_t: 1..COPIES;
  slot_state_t: enum { EMPTY, PARTIAL, VALID, READING };
  release_state_t: enum { IDLE, READ0, READ1, INVALIDATE };
  message_t: enum { WRITE1, WRITE0, READ_WORD0, READ_WORD1, EMPTY_WORD0 };

  slot_t: record
    state: slot_state_t;
    tag: symbol_t;           -- tag of the record being written or held
    before: slot_state_t;    -- state to return to after a read burst
    cut: boolean;            -- its record was cut by its strobe after word 1: the burst gives zeros
  end;

  entry_t: record
    valid: boolean;
    tag: symbol_t;
    written: 0..1;           -- word 1 is in the bank
    dead: boolean;           -- its half's strobe came while it waited
  end;

var
  slot: array [half_t] of slot_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  frame_open: boolean;       -- the realigner holds an accepted frame whose records are still to come
  frame_tag: symbol_t;
  frame_left: copies_t;
  frame_dead: boolean;       -- a strobe of the frame's half came while it was open
  next_symbol: symbol_t;
  closed: boolean;
  release: release_state_t;
  drain_symbol: symbol_t;
  strobe_seen: boolean;
  last_strobe: symbol_t;

function half_of(s: symbol_t): half_t;
begin
  return s % 2;
end;

-- A record's symbol is live until its strobe: the next strobe's symbol or the one after it
function live(s: symbol_t): boolean;
begin
  return s = next_symbol | s = (next_symbol + 1) % SYMBOLS;
end;

-- The slot's side of the protocol: every message it does not expect is an error.
procedure deliver(h: half_t; m: message_t; tag: symbol_t);
begin
  switch m
  case WRITE1:
    assert slot[h].state != READING "write into a record under a read burst";
    assert live(tag) "ownership: a record changes its slot after its symbol's strobe";
    slot[h].state := PARTIAL;
    slot[h].tag := tag;
  case WRITE0:
    assert slot[h].state = PARTIAL & slot[h].tag = tag "word 0 without its record's word 1";
    assert live(tag) "ownership: a record changes its slot after its symbol's strobe";
    slot[h].state := VALID;
  case READ_WORD0:
    assert slot[h].state != READING "a second burst on one slot";
    slot[h].before := slot[h].state;
    slot[h].state := READING;
  case READ_WORD1:
    assert slot[h].state = READING "word 1 read outside a burst";
  case EMPTY_WORD0:
    assert slot[h].state = READING "invalidate outside a burst";
    slot[h].state := EMPTY;
    slot[h].cut := false;
    undefine slot[h].tag;
    undefine slot[h].before;
  endswitch;
end;

procedure pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  endfor;
  queue[QUEUE_DEPTH-1].valid := false;
  queue[QUEUE_DEPTH-1].dead := false;
  undefine queue[QUEUE_DEPTH-1].tag;
  undefine queue[QUEUE_DEPTH-1].written;
end;

-- INGRESS AND VERDICT
ruleset s: symbol_t do
  ruleset copies: copies_t do
    rule "packet"
      !frame_open & ((s = next_symbol & !closed) | (s = (next_symbol + 1) % SYMBOLS & release = IDLE))
    ==>
      frame_open := true;
      frame_tag := s;
      frame_left := copies;
      frame_dead := false;
    endrule;
  endruleset;
endruleset;

-- A record completes in the realigner: late, queued, or dropped at a full queue
rule "record"
  frame_open
==>
var late: boolean; placed: boolean;
begin
  late := frame_dead | (strobe_seen & last_strobe = frame_tag);
  placed := false;
  if !late then
    for i: 0..QUEUE_DEPTH-1 do
      if !placed & !queue[i].valid then
        queue[i].valid := true;
        queue[i].tag := frame_tag;
        queue[i].written := 0;
        queue[i].dead := false;
        placed := true;
      endif;
    endfor;
  endif;
  if frame_left = 1 then
    frame_open := false;
    frame_dead := false;
    undefine frame_tag;
    undefine frame_left;
  else
    frame_left := frame_left - 1;
  endif;
endrule;

-- QUEUE WRITES: reads beat writes, so the bank holds a write to the slot under a burst
rule "queue write"
  queue[0].valid & !queue[0].dead & slot[half_of(queue[0].tag)].state != READING
==>
  if queue[0].written = 0 then
    deliver(half_of(queue[0].tag), WRITE1, queue[0].tag);
    queue[0].written := 1;
  else
    deliver(half_of(queue[0].tag), WRITE0, queue[0].tag);
    pop();
  endif;
endrule;

-- A dead record leaves with no write and counts as a late record
rule "drop dead"
  queue[0].valid & queue[0].dead
==>
  pop();
endrule;

-- TIME GRID
rule "close bound passes"
  !closed
==>
  closed := true;
endrule;

rule "strobe"
  closed & release = IDLE
==>
var h: half_t;
begin
  h := half_of(next_symbol);
  release := READ0;
  drain_symbol := next_symbol;
  strobe_seen := true;
  last_strobe := next_symbol;
  next_symbol := (next_symbol + 1) % SYMBOLS;
  closed := false;
  -- every record of the half still queued is dead; one cut after its word 1 leaves its slot to be read as zeros
  if KILL then
    for i: 0..QUEUE_DEPTH-1 do
      if queue[i].valid then
        if half_of(queue[i].tag) = h then
          queue[i].dead := true;
          if queue[i].written = 1 & CUT then
            slot[h].cut := true;
          endif;
        endif;
      endif;
    endfor;
  endif;
  if frame_open & HALF_DEAD then
    if half_of(frame_tag) = h then
      frame_dead := true;
    endif;
  endif;
endrule;

-- RELEASE BURST
rule "release step"
  release != IDLE
==>
  switch release
  case READ0:
    deliver(half_of(drain_symbol), READ_WORD0, drain_symbol);
    release := READ1;
  case READ1:
    deliver(half_of(drain_symbol), READ_WORD1, drain_symbol);
    release := INVALIDATE;
  case INVALIDATE:
    deliver(half_of(drain_symbol), EMPTY_WORD0, drain_symbol);
    release := IDLE;
    undefine drain_symbol;
  endswitch;
endrule;

startstate
  for h: half_t do
    slot[h].state := EMPTY;
    slot[h].cut := false;
    undefine slot[h].tag;
    undefine slot[h].before;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    queue[i].valid := false;
    queue[i].dead := false;
    undefine queue[i].tag;
    undefine queue[i].written;
  endfor;
  frame_open := false;
  frame_dead := false;
  undefine frame_tag;
  undefine frame_left;
  next_symbol := 0;
  closed := false;
  release := IDLE;
  undefine drain_symbol;
  strobe_seen := false;
  undefine last_strobe;
endstartstate;

-- A burst never takes a record of its own symbol with words of two writes as whole: a partial record of its
-- symbol under the burst is one that its strobe cut, and the release gives zeros for it
invariant "data: a burst never takes a partial record of its own symbol as whole"
  release = IDLE | release = READ0
  | !(slot[half_of(drain_symbol)].before = PARTIAL & slot[half_of(drain_symbol)].tag = drain_symbol
      & !slot[half_of(drain_symbol)].cut);
