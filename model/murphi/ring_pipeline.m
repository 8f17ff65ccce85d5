-- Cycle-by-cycle model of one carrier's ring in one bank: the realigner's open frame and output stage, the record
-- queue's writes and dead records, the release's read burst, invalidate and cut marks, and the time grid's strobes,
-- at the smallest size where a write and a read meet on one record.
--
-- Sizes: one PRB per half (two slots, the half is the symbol's parity), records of two words (word 0 holds the tag,
-- word 1 the data), symbol numbers modulo 4, a queue of two records, frames of up to two copies of the PRB that
-- complete in any later cycle, record ids modulo 6.
-- Left out: the other banks and carrier, the byte realigner's data path, sequence numbers, the overflow count, and
-- the time between strobes, which is reduced to the two facts the window rule relies on (see the strobe rule).

const
  SYMBOLS: 4;                 -- symbol numbers modulo 4
  EMPTY: 4;                   -- tag of an empty record
  QUEUE_DEPTH: 2;
  COPIES: 2;
  IDS: 6;
  WORD0_LAST: true;           -- false shows the torn read that writing word 0 last prevents
  KILL: true;                 -- false: a strobe leaves the queued records of its half to write, as before the mend
  CUT: true;                  -- false: the release is not told of a record cut between its words
  HALF_DEAD: true;            -- false: a frame's records are late only while the latest strobe carries its tag

type
  symbol_t: 0..SYMBOLS-1;
  tag_t: 0..SYMBOLS;
  id_t: 0..IDS-1;
  half_t: 0..1;
  copies_t: 1..COPIES;
  step_t: 0..3;               -- release burst: 0 read word 0, 1 read word 1, 2 invalidate word 0, 3 done

  word_t: record
    tag: tag_t;
    id: id_t;
  end;

  entry_t: record
    valid: boolean;
    tag: symbol_t;
    id: id_t;
    written: 0..2;            -- words of this record already in the bank
    dead: boolean;            -- its half's strobe came while it waited: it writes no more
  end;

var
  memory: array [half_t] of array [0..1] of word_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  frame_open: boolean;        -- an accepted frame whose records are still to complete
  frame_tag: symbol_t;
  frame_left: copies_t;
  frame_dead: boolean;        -- a strobe of the frame's half came while it was open
  stage: entry_t;             -- realigner's output stage: a completed record, pushed in the next cycle
  stage_late: boolean;
  next_symbol: symbol_t;      -- the grid's next strobe
  closed: boolean;            -- the close bound of next_symbol has passed
  strobe_seen: boolean;
  last_strobe: symbol_t;
  strobe_after: boolean;      -- the cycle after a strobe: cut records are marked
  draining: boolean;
  drain_symbol: symbol_t;
  step: step_t;
  captured0: word_t;
  captured1: word_t;
  cut: array [half_t] of boolean;         -- the release gives zeros for this half's slot
  next_id: id_t;
  committed: array [half_t] of boolean;   -- word 0 written since the half was last read

function half_of(s: symbol_t): half_t;
begin
  return s % 2;
end;

-- A record's symbol is live until its strobe: the next strobe's symbol or the one after it
function live(s: symbol_t): boolean;
begin
  return s = next_symbol | s = (next_symbol + 1) % SYMBOLS;
end;

-- Window rule of the interface: the next strobe's symbol before its close bound, or the symbol after it once the
-- drain of its ring half has ended.
function accepted(s: symbol_t): boolean;
begin
  return (s = next_symbol & !closed) | (s = (next_symbol + 1) % SYMBOLS & !draining);
end;

procedure push(s: symbol_t; id: id_t; dead: boolean);
var placed: boolean;
begin
  placed := false;
  for i: 0..QUEUE_DEPTH-1 do
    if !placed & !queue[i].valid then
      queue[i].valid := true;
      queue[i].tag := s;
      queue[i].id := id;
      queue[i].written := 0;
      queue[i].dead := dead;
      placed := true;
    endif;
  endfor;
  -- a full queue drops the record and counts an overflow
end;

procedure pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  endfor;
  queue[QUEUE_DEPTH-1].valid := false;
  queue[QUEUE_DEPTH-1].dead := false;
  undefine queue[QUEUE_DEPTH-1].tag;
  undefine queue[QUEUE_DEPTH-1].id;
  undefine queue[QUEUE_DEPTH-1].written;
end;

-- One queue write: word 1 then word 0 (or the reverse when WORD0_LAST is false).
procedure write_head();
var h: half_t; w: 0..1;
begin
  assert live(queue[0].tag) "ownership: a record changes its slot after its symbol's strobe";
  h := half_of(queue[0].tag);
  if WORD0_LAST then
    w := (queue[0].written = 0) ? 1 : 0;
  else
    w := (queue[0].written = 0) ? 0 : 1;
  endif;
  memory[h][w].tag := queue[0].tag;
  memory[h][w].id := queue[0].id;
  if w = 0 then
    committed[h] := true;
  endif;
  queue[0].written := queue[0].written + 1;
  if queue[0].written = 2 then
    pop();
  endif;
end;

-- One release access; reads beat writes, so the burst takes the bank on consecutive cycles.
procedure release_access();
var h: half_t;
begin
  h := half_of(drain_symbol);
  switch step
  case 0:
    captured0 := memory[h][0];
  case 1:
    captured1 := memory[h][1];
  case 2:
    memory[h][0].tag := EMPTY;
    undefine memory[h][0].id;
    if captured0.tag = drain_symbol & !cut[h] then
      assert captured1.tag = drain_symbol & captured1.id = captured0.id "data: a valid record left with words of two writes";
      assert committed[h] "ownership: a record left twice";
    endif;
    committed[h] := false;
    cut[h] := false;
    undefine captured0;
    undefine captured1;
  endswitch;
  step := step + 1;
  if step = 3 then
    draining := false;
    step := 0;
  endif;
end;

ruleset arrival: 0..SYMBOLS do        -- a verdict on a packet for this symbol, SYMBOLS for none this cycle
  ruleset copies: copies_t do
    ruleset complete: boolean do      -- the open frame completes a record this cycle
      ruleset strobe: boolean do
        ruleset close: boolean do
          rule "cycle"
            -- A strobe needs its close bound passed and the last drain ended. Drains never overlap, because the
            -- grid spaces strobes by more than a drain. Only one frame is open at a time, and only an open frame
            -- completes records.
            !(strobe & (!closed | draining))
            & !(arrival != SYMBOLS & frame_open)
            & !(complete & !frame_open)
            & !(arrival = SYMBOLS & copies = 2)
          ==>
          var h: half_t; pushing: boolean; arrival_dead: boolean; late: boolean;
          begin
            h := half_of(next_symbol);

            -- bank port
            if draining then
              release_access();
            elsif queue[0].valid & !queue[0].dead then
              write_head();
            endif;

            -- cut marks, the cycle after a strobe: a dead head with word 1 written
            if strobe_after & CUT then
              if queue[0].valid & queue[0].dead & queue[0].written = 1 then
                cut[half_of(queue[0].tag)] := true;
              endif;
            endif;
            strobe_after := strobe;

            -- the output stage pushes its record; a strobe of its half in this cycle makes it dead on arrival
            pushing := stage.valid & !stage_late;
            if pushing then
              arrival_dead := strobe & half_of(stage.tag) = h & KILL;
              push(stage.tag, stage.id, arrival_dead);
            endif;
            -- a dead head leaves in a cycle without a push
            if !pushing & queue[0].valid & queue[0].dead then
              pop();
            endif;
            stage.valid := false;
            stage.dead := false;
            undefine stage.tag;
            undefine stage.id;
            undefine stage.written;
            undefine stage_late;

            -- the open frame completes a record into the output stage, late if its half's strobe came
            if complete then
              late := frame_dead | (strobe_seen & last_strobe = frame_tag)
                      | (HALF_DEAD & strobe & half_of(frame_tag) = h);
              stage.valid := true;
              stage.tag := frame_tag;
              stage.id := next_id;
              stage.written := 0;
              stage_late := late;
              next_id := (next_id + 1) % IDS;
              if frame_left = 1 then
                frame_open := false;
                frame_dead := false;
                undefine frame_tag;
                undefine frame_left;
              else
                frame_left := frame_left - 1;
              endif;
            endif;

            -- grid: a strobe kills the records of its half that wait in the queue, and dooms the open frame
            if strobe then
              if KILL then
                for i: 0..QUEUE_DEPTH-1 do
                  if queue[i].valid then
                    if half_of(queue[i].tag) = h then
                      queue[i].dead := true;
                    endif;
                  endif;
                endfor;
              endif;
              if frame_open & HALF_DEAD then
                if half_of(frame_tag) = h then
                  frame_dead := true;
                endif;
              endif;
              draining := true;
              drain_symbol := next_symbol;
              step := 0;
              strobe_seen := true;
              last_strobe := next_symbol;
              next_symbol := (next_symbol + 1) % SYMBOLS;
              closed := false;
            elsif close then
              closed := true;
            endif;

            -- ingress verdict
            if arrival != SYMBOLS then
              if accepted(arrival) then
                frame_open := true;
                frame_tag := arrival;
                frame_left := copies;
                frame_dead := false;
              endif;
            endif;
          endrule;
        endruleset;
      endruleset;
    endruleset;
  endruleset;
endruleset;

startstate
  for h: half_t do
    for w: 0..1 do
      memory[h][w].tag := EMPTY;
      undefine memory[h][w].id;
    endfor;
    cut[h] := false;
    committed[h] := false;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    queue[i].valid := false;
    queue[i].dead := false;
    undefine queue[i].tag;
    undefine queue[i].id;
    undefine queue[i].written;
  endfor;
  frame_open := false;
  frame_dead := false;
  undefine frame_tag;
  undefine frame_left;
  stage.valid := false;
  stage.dead := false;
  undefine stage.tag;
  undefine stage.id;
  undefine stage.written;
  undefine stage_late;
  next_symbol := 0;
  closed := false;
  strobe_seen := false;
  undefine last_strobe;
  strobe_after := false;
  draining := false;
  undefine drain_symbol;
  step := 0;
  undefine captured0;
  undefine captured1;
  next_id := 0;
endstartstate;

-- A committed record that no queued live write can still change holds the words of one write. A second write of the
-- same PRB passes through a mixed state, which the strobe's kill and cut mark keep the release from taking as whole.
function consistent(h: half_t): boolean;
begin
  if memory[h][0].tag = EMPTY | cut[h] then
    return true;
  endif;
  -- a dead head cut after its word 1 is marked in the next cycle, before the burst takes word 0
  if queue[0].valid & queue[0].dead & queue[0].written = 1 & strobe_after then
    if half_of(queue[0].tag) = h then
      return true;
    endif;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if queue[i].valid & !queue[i].dead then
      if queue[i].tag = memory[h][0].tag then
        return true;
      endif;
    endif;
  endfor;
  return memory[h][1].tag = memory[h][0].tag & memory[h][1].id = memory[h][0].id;
end;

invariant "order: a committed record's words come from one write"
  forall h: half_t do
    consistent(h)
  endforall;
