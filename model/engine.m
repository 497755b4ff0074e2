-- ---------------------------------------------------------------------
-- engine.m    Accumulator bank pipeline, one edge per rule
-- ---------------------------------------------------------------------
--
-- The banks share nothing but the arrivals of a cycle, so one bank that
-- sees every pattern of host access, slot 0 and slot 1 stands for all
-- four. It has two words, both halves of each word, the full queue depth
-- and accumulators modulo 3, so a lost, repeated or stale update always
-- shows as a wrong value. Updates go to the selected half only, while the
-- host reads and writes either half. Saturation is not modelled.

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  WORDS    : 2;
  DEPTH    : 4;
  MODULUS  : 3;
  SELECTED : 0;
  SETTLE   : 6;

  -- Fault switches, false in the design. Each one set to true must make
  -- the checker fail (make model-faults).
  FORWARD_WORD_ONLY : false;
  FORWARD_NEVER     : false;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  word_t  : 0..WORDS-1;
  half_t  : 0..1;
  value_t : 0..MODULUS-1;
  count_t : 0..DEPTH;
  place_t : 0..DEPTH-1;

  kind_t : enum { OP_UPDATE, OP_WRITE, OP_READ };

  stage_t : record
    valid    : boolean;
    kind     : kind_t;
    word     : word_t;
    half     : half_t;
    wdata    : value_t;
    old      : value_t;
    expected : value_t;
  end;

  last_write_t : record
    valid : boolean;
    word  : word_t;
    half  : half_t;
    value : value_t;
  end;

  pending_stage_t : record
    valid : boolean;
    word  : word_t;
    value : value_t;
  end;

  -- host: 0 none, 1..2*WORDS read (word, half), above that write
  -- (word, half, value); slot: 0 none, else word + 1
  host_t : 0..2*WORDS + 2*WORDS*MODULUS;
  slot_t : 0..WORDS;

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  sram          : array [word_t] of array [half_t] of value_t;
  queue         : array [place_t] of word_t;
  queue_count   : count_t;
  stage         : stage_t;
  last_write    : last_write_t;
  pending_stage : pending_stage_t;
  pending       : array [word_t] of value_t;

  -- reference values in bank service order, and accepted updates not
  -- yet written
  ghost         : array [word_t] of array [half_t] of value_t;
  outstanding   : 0..DEPTH+1;
  idle          : 0..SETTLE;

-- ---------------------------------------------------------------------
-- Functions and procedures
-- ---------------------------------------------------------------------

procedure clear_stage();
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.word;
  undefine stage.half;
  undefine stage.wdata;
  undefine stage.old;
  undefine stage.expected;
end;

procedure push(w : word_t);
begin
  queue[queue_count] := w;
  queue_count := queue_count + 1;
end;

-- Load the stage at a read edge. The reference value moves here, in the
-- order the bank serves its requests.
procedure take(kind : kind_t; w : word_t; h : half_t; d : value_t);
begin
  stage.valid := true;
  stage.kind := kind;
  stage.word := w;
  stage.half := h;
  stage.old := sram[w][h];
  if kind = OP_UPDATE then
    ghost[w][h] := (ghost[w][h] + 1) % MODULUS;
    undefine stage.wdata;
  elsif kind = OP_WRITE then
    ghost[w][h] := d;
    stage.wdata := d;
  else
    undefine stage.wdata;
  endif;
  stage.expected := ghost[w][h];
end;

function queued(w : word_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for p : place_t do
    if p < queue_count then
      if queue[p] = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- ---------------------------------------------------------------------
-- Start: accumulators hold known values, pipeline empty
-- ---------------------------------------------------------------------

startstate
begin
  for w : word_t do
    for h : half_t do
      sram[w][h] := 0;
      ghost[w][h] := 0;
    endfor;
    pending[w] := 0;
  endfor;
  for p : place_t do
    undefine queue[p];
  endfor;
  queue_count := 0;
  clear_stage();
  last_write.valid := false;
  undefine last_write.word;
  undefine last_write.half;
  undefine last_write.value;
  pending_stage.valid := false;
  undefine pending_stage.word;
  undefine pending_stage.value;
  outstanding := 0;
  idle := 0;
end;

-- ---------------------------------------------------------------------
-- One core_clk edge
-- ---------------------------------------------------------------------

ruleset host : host_t; slot0 : slot_t; slot1 : slot_t do
rule "edge"
  true
==>
var
  forward     : boolean;
  data        : value_t;
  result      : value_t;
  written     : boolean;
  arrivals    : array [0..1] of slot_t;
  host_kind   : kind_t;
  host_word   : word_t;
  host_half   : half_t;
  host_value  : value_t;
  taken       : boolean;
  code        : 0..2*WORDS*MODULUS;
  old_stage   : stage_t;
  old_last    : last_write_t;
begin
  old_stage := stage;
  old_last := last_write;

  -- pending table from the pending stage
  if pending_stage.valid then
    pending[pending_stage.word] := pending_stage.value;
  endif;
  pending_stage.valid := false;
  undefine pending_stage.word;
  undefine pending_stage.value;

  -- result of the request read one edge earlier
  written := false;
  if old_stage.valid then
    if FORWARD_NEVER then
      forward := false;
    elsif FORWARD_WORD_ONLY then
      forward := old_last.valid & old_last.word = old_stage.word;
    else
      forward := old_last.valid & old_last.word = old_stage.word
               & old_last.half = old_stage.half;
    endif;
    if forward then
      data := old_last.value;
    else
      data := old_stage.old;
    endif;
    if old_stage.kind = OP_UPDATE then
      result := (data + 1) % MODULUS;
      outstanding := outstanding - 1;
    elsif old_stage.kind = OP_WRITE then
      result := old_stage.wdata;
    else
      result := data;
    endif;
    if result != old_stage.expected then
      error "bank result differs from the sum of retired updates";
    endif;
    written := old_stage.kind != OP_READ;
  endif;

  -- read edge: host access, then queue head, then arrivals
  arrivals[0] := slot0;
  arrivals[1] := slot1;
  taken := false;
  if host != 0 then
    if host <= 2 * WORDS then
      host_kind := OP_READ;
      host_word := (host - 1) / 2;
      host_half := (host - 1) % 2;
      undefine host_value;
    else
      code := host - 2 * WORDS - 1;
      host_kind := OP_WRITE;
      host_value := code % MODULUS;
      host_half := (code / MODULUS) % 2;
      host_word := code / (2 * MODULUS);
    endif;
    take(host_kind, host_word, host_half, host_value);
    taken := true;
  elsif queue_count > 0 then
    take(OP_UPDATE, queue[0], SELECTED, 0);
    for p : place_t do
      if p < queue_count - 1 then
        queue[p] := queue[p + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    taken := true;
  else
    clear_stage();
  endif;

  -- arrivals not taken join the tail in order, a full queue drops them
  for a : 0..1 do
    if arrivals[a] != 0 then
      if !taken then
        take(OP_UPDATE, arrivals[a] - 1, SELECTED, 0);
        taken := true;
        outstanding := outstanding + 1;
      elsif queue_count < DEPTH then
        push(arrivals[a] - 1);
        outstanding := outstanding + 1;
      endif;
    endif;
  endfor;

  -- write edge, after the read above has taken the old data
  if written then
    sram[old_stage.word][old_stage.half] := result;
    if old_stage.half = SELECTED then
      pending_stage.valid := true;
      pending_stage.word := old_stage.word;
      pending_stage.value := result;
    endif;
  endif;

  -- last-write register
  if written then
    last_write.valid := true;
    last_write.word := old_stage.word;
    last_write.half := old_stage.half;
    last_write.value := result;
  else
    last_write.valid := false;
    undefine last_write.word;
    undefine last_write.half;
    undefine last_write.value;
  endif;

  if host = 0 & slot0 = 0 & slot1 = 0 then
    if idle < SETTLE then
      idle := idle + 1;
    endif;
  else
    idle := 0;
  endif;
end;
endruleset;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "an accumulator not in the pipeline equals its retired sum"
  forall w : word_t do
    forall h : half_t do
      (stage.valid & stage.kind != OP_READ & stage.word = w & stage.half = h)
      | sram[w][h] = ghost[w][h]
    endforall
  endforall;

invariant "every accepted update is retired exactly once"
  outstanding = queue_count
                + (stage.valid & stage.kind = OP_UPDATE ? 1 : 0);

invariant "the pending table follows the selected half"
  forall w : word_t do
    (stage.valid & stage.kind != OP_READ & stage.word = w & stage.half = SELECTED)
    | (pending_stage.valid & pending_stage.word = w)
    | pending[w] = sram[w][SELECTED]
  endforall;

-- Deadlock freedom in bounded form: with no arrivals the queue and the
-- pipeline are empty after SETTLE edges.
invariant "queues drain when arrivals stop"
  idle = SETTLE -> (queue_count = 0 & !stage.valid & !pending_stage.valid);

cover "a full queue drops an update"
  queue_count = DEPTH & stage.valid & stage.kind = OP_UPDATE;

cover "an update follows a write to the other half of its word"
  stage.valid & stage.kind = OP_UPDATE & last_write.valid
  & last_write.word = stage.word & last_write.half != stage.half;
