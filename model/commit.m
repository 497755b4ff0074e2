-- ---------------------------------------------------------------------
-- commit.m    Commit protocol from accumulator to lane tables
-- ---------------------------------------------------------------------
--
-- One rule firing is one core_clk edge. Values are represented by their
-- age, the number of accumulator writes to the same entry since the value
-- was produced, so age 0 is the current rounded accumulator.

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  TABLES  : 2;
  ENTRIES : 2;
  COPIES  : 4;
  MAX_AGE : 2;
  SETTLE  : 16;

  -- Fault switches, false in the design. Each one set to true must make
  -- the checker fail (make model-faults).
  CLEAR_SELECTED_DIRECT : false;
  CLOCK_ENABLE_LATE     : false;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  table_t : 0..TABLES-1;
  entry_t : 0..ENTRIES-1;
  copy_t  : 0..COPIES-1;
  age_t   : 0..MAX_AGE;

  commit_t : record
    valid  : boolean;
    lane   : table_t;
    entry  : entry_t;
    age    : age_t;
    source : table_t;
  end;

  pending_t : record
    flag   : boolean;
    age    : age_t;
    source : table_t;
  end;

  result_t : record
    valid : boolean;
    age   : age_t;
  end;

  slot_kind_t : enum { SLOT_WRITE, SLOT_REFRESH };

  slot_t : record
    valid  : boolean;
    kind   : slot_kind_t;
    table  : table_t;
    entry  : entry_t;
    direct : boolean;
  end;

  sequencer_t : enum { SEQ_IDLE, SEQ_WRITE, SEQ_CLEAR, SEQ_REFRESH };
  drain_t     : enum { DRAIN_IDLE, DRAIN_STOP, DRAIN_FLAGS };

  command_t : 0..TABLES*ENTRIES+TABLES;
  mask_t    : 0..3;
  enable_t  : 0..1;
  side_t    : enum { SIDE_NONE, SIDE_REQUEST, SIDE_ENABLE };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  -- engine
  in_reset    : boolean;
  channel     : table_t;
  channel_req : table_t;
  drain       : drain_t;
  work        : boolean;
  result      : array [entry_t] of result_t;
  pending     : array [entry_t] of pending_t;
  pick        : record valid : boolean; entry : entry_t; end;
  rr_last     : entry_t;
  seq         : sequencer_t;
  seq_table   : table_t;
  seq_entry   : entry_t;
  seq_direct  : boolean;
  slot        : slot_t;
  direct      : commit_t;

  -- commit bus
  bus         : commit_t;
  group       : commit_t;
  lane_en     : array [table_t] of boolean;
  clk_en      : array [table_t] of boolean;

  -- lanes
  lane_reg    : array [table_t] of commit_t;
  lane_copy   : array [table_t] of array [entry_t] of array [copy_t] of age_t;

  -- edges since the last input that starts work
  idle        : 0..SETTLE;

-- ---------------------------------------------------------------------
-- Functions and procedures
-- ---------------------------------------------------------------------

function older(a : age_t) : age_t;
begin
  if a < MAX_AGE then
    return a + 1;
  endif;
  return MAX_AGE;
end;

procedure clear_commit(var c : commit_t);
begin
  c.valid := false;
  undefine c.lane;
  undefine c.entry;
  undefine c.age;
  undefine c.source;
end;

procedure age_commit(var c : commit_t; t : table_t; e : entry_t);
begin
  if c.valid & c.source = t & c.entry = e then
    c.age := older(c.age);
  endif;
end;

-- An accumulator write makes every copy of the old value one step older.
procedure accumulator_write(t : table_t; e : entry_t);
begin
  for c : copy_t do
    lane_copy[t][e][c] := older(lane_copy[t][e][c]);
  endfor;
  age_commit(direct, t, e);
  age_commit(bus, t, e);
  age_commit(group, t, e);
  for n : table_t do
    age_commit(lane_reg[n], t, e);
  endfor;
  if pending[e].flag & pending[e].source = t then
    pending[e].age := older(pending[e].age);
  endif;
  if result[e].valid & t = channel then
    result[e].age := older(result[e].age);
  endif;
end;

function bit(value : mask_t; position : entry_t) : boolean;
var
  shifted : mask_t;
begin
  shifted := value;
  for i : entry_t do
    if i < position then
      shifted := shifted / 2;
    endif;
  endfor;
  return shifted % 2 = 1;
end;

function lane_enable(enables : enable_t; n : table_t) : boolean;
begin
  return n != TABLES - 1 | enables = 1;
end;

function any_flag() : boolean;
begin
  return exists e : entry_t do pending[e].flag endexists;
end;

function any_result() : boolean;
begin
  return exists e : entry_t do result[e].valid endexists;
end;

function command_busy() : boolean;
begin
  return seq != SEQ_IDLE | slot.valid;
end;

function refreshing() : boolean;
begin
  return seq = SEQ_REFRESH | (slot.valid & slot.kind = SLOT_REFRESH);
end;

function quiet() : boolean;
begin
  return !in_reset & drain = DRAIN_IDLE & !work & !any_result() & !any_flag()
       & !pick.valid & !command_busy() & !direct.valid & !bus.valid
       & !group.valid
       & forall n : table_t do !lane_reg[n].valid endforall;
end;

-- ---------------------------------------------------------------------
-- Start: power-up with core reset asserted and lane tables unknown
-- ---------------------------------------------------------------------

startstate
begin
  in_reset := true;
  channel := 0;
  channel_req := 0;
  drain := DRAIN_IDLE;
  work := false;
  for e : entry_t do
    result[e].valid := false;
    undefine result[e].age;
    pending[e].flag := false;
    undefine pending[e].age;
    undefine pending[e].source;
  endfor;
  pick.valid := false;
  undefine pick.entry;
  rr_last := ENTRIES - 1;
  idle := 0;
  seq := SEQ_IDLE;
  undefine seq_table;
  undefine seq_entry;
  undefine seq_direct;
  slot.valid := false;
  undefine slot.kind;
  undefine slot.table;
  undefine slot.entry;
  undefine slot.direct;
  clear_commit(direct);
  clear_commit(bus);
  clear_commit(group);
  for n : table_t do
    lane_en[n] := true;
    clk_en[n] := true;
    clear_commit(lane_reg[n]);
    for e : entry_t do
      for c : copy_t do
        lane_copy[n][e][c] := MAX_AGE;
      endfor;
    endfor;
  endfor;
end;

-- ---------------------------------------------------------------------
-- One core_clk edge
-- ---------------------------------------------------------------------
--
-- reset_in      core reset sampled low at this edge
-- command       0 none, 1..TABLES*ENTRIES write (table, entry),
--               above that clear of a table
-- results       entries of the selected table retired at this edge
-- work_next     updates still queued after this edge
-- request       CTRL.channel after this edge
-- enables       LANE_EN of the last lane after this edge, the others
--               stay enabled
--
-- A CTRL write of the channel or of LANE_EN is taken only on an edge
-- without a host command, to keep the state count down.

procedure clock_edge(reset_in : boolean; command : command_t; results : mask_t;
                     work_next : boolean; request : table_t; enables : enable_t);
var
  written     : array [table_t] of array [entry_t] of boolean;
  retired     : array [entry_t] of boolean;
  send        : boolean;
  next_pick   : entry_t;
  found       : boolean;
  candidate   : entry_t;
  old_pick    : boolean;
  old_entry   : entry_t;
  new_clk_en  : array [table_t] of boolean;
  old_in_reset : boolean;
  stop_done   : boolean;
  flags_done  : boolean;
begin
  -- drain conditions on the state before this edge
  stop_done := !work & !command_busy() & !any_result() & !direct.valid;
  flags_done := !any_flag() & !pick.valid;

  -- accumulator writes at this edge
  for t : table_t do
    for e : entry_t do
      written[t][e] := false;
    endfor;
  endfor;
  for e : entry_t do
    retired[e] := bit(results, e);
    if retired[e] then
      written[channel][e] := true;
    endif;
  endfor;
  if slot.valid & slot.kind = SLOT_WRITE then
    written[slot.table][slot.entry] := true;
  endif;
  for t : table_t do
    for e : entry_t do
      if written[t][e] then
        accumulator_write(t, e);
      endif;
    endfor;
  endfor;

  -- registered clock enables, from the state before this edge
  for n : table_t do
    if CLOCK_ENABLE_LATE then
      new_clk_en[n] := lane_enable(enables, n) | reset_in
                     | (group.valid & group.lane = n)
                     | lane_reg[n].valid;
    else
      new_clk_en[n] := lane_enable(enables, n) | reset_in
                     | (bus.valid & bus.lane = n)
                     | (group.valid & group.lane = n);
    endif;
  endfor;

  -- lanes: copies from the write register, write register from the group
  for n : table_t do
    if clk_en[n] then
      if lane_reg[n].valid then
        if lane_reg[n].source != n then
          error "commit reached the lane of another table";
        endif;
        for c : copy_t do
          if lane_reg[n].age > lane_copy[n][lane_reg[n].entry][c] then
            error "older value overwrote a newer one in a lane table";
          endif;
          lane_copy[n][lane_reg[n].entry][c] := lane_reg[n].age;
        endfor;
      endif;
      if !reset_in & group.valid & group.lane = n then
        lane_reg[n] := group;
      else
        clear_commit(lane_reg[n]);
      endif;
    else
      if group.valid & group.lane = n then
        error "commit reached a lane with its clock gated";
      endif;
      if lane_reg[n].valid then
        error "lane write register held with its clock gated";
      endif;
    endif;
  endfor;

  -- group register, not reset
  group := bus;

  -- engine output register: direct commits before the picker
  old_pick := pick.valid;
  if old_pick then
    old_entry := pick.entry;
  else
    undefine old_entry;
  endif;
  send := pick.valid & !direct.valid;
  if reset_in then
    clear_commit(bus);
  elsif direct.valid then
    bus := direct;
  elsif pick.valid then
    if !pending[pick.entry].flag then
      error "picker sent an entry without a pending flag";
    endif;
    bus.valid := true;
    bus.lane := channel;
    bus.entry := pick.entry;
    bus.age := pending[pick.entry].age;
    bus.source := pending[pick.entry].source;
  else
    clear_commit(bus);
  endif;

  -- round-robin picker, the entry in its output register is excluded
  found := false;
  undefine next_pick;
  for step : 1..ENTRIES do
    candidate := (rr_last + step) % ENTRIES;
    if !found & pending[candidate].flag & !(old_pick & candidate = old_entry) then
      found := true;
      next_pick := candidate;
    endif;
  endfor;
  if reset_in then
    pick.valid := false;
    undefine pick.entry;
    rr_last := ENTRIES - 1;
  elsif send | !old_pick then
    if found then
      pick.valid := true;
      pick.entry := next_pick;
      rr_last := next_pick;
    else
      pick.valid := false;
      undefine pick.entry;
    endif;
  endif;

  -- pending table from the result stage
  for e : entry_t do
    if reset_in then
      pending[e].flag := false;
      undefine pending[e].age;
      undefine pending[e].source;
    elsif result[e].valid then
      pending[e].flag := true;
      pending[e].age := result[e].age;
      pending[e].source := channel;
    elsif send & old_entry = e then
      pending[e].flag := false;
      undefine pending[e].age;
      undefine pending[e].source;
    endif;
  endfor;

  -- result stage and direct commit register from the bank writes
  for e : entry_t do
    if !reset_in & (retired[e] | (slot.valid & slot.kind = SLOT_WRITE & !slot.direct
                                  & slot.entry = e)) then
      result[e].valid := true;
      result[e].age := 0;
    else
      result[e].valid := false;
      undefine result[e].age;
    endif;
  endfor;
  if !reset_in & slot.valid & slot.direct then
    direct.valid := true;
    direct.lane := slot.table;
    direct.entry := slot.entry;
    direct.age := 0;
    direct.source := slot.table;
  else
    clear_commit(direct);
  endif;

  -- bank slot from the sequencer
  if reset_in | seq = SEQ_IDLE then
    slot.valid := false;
    undefine slot.kind;
    undefine slot.table;
    undefine slot.entry;
    undefine slot.direct;
  else
    slot.valid := true;
    slot.table := seq_table;
    slot.entry := seq_entry;
    if seq = SEQ_REFRESH then
      slot.kind := SLOT_REFRESH;
      slot.direct := true;
    else
      slot.kind := SLOT_WRITE;
      slot.direct := seq_direct;
    endif;
  endif;

  -- sequencer: host write, table clear, post-reset refresh
  old_in_reset := in_reset;
  if reset_in then
    seq := SEQ_IDLE;
  elsif old_in_reset then
    seq := SEQ_REFRESH;
    seq_table := 0;
    seq_entry := 0;
    seq_direct := true;
  elsif seq = SEQ_WRITE then
    seq := SEQ_IDLE;
  elsif seq = SEQ_CLEAR | seq = SEQ_REFRESH then
    if seq_entry < ENTRIES - 1 then
      seq_entry := seq_entry + 1;
    elsif seq = SEQ_REFRESH & seq_table < TABLES - 1 then
      seq_entry := 0;
      seq_table := seq_table + 1;
    else
      seq := SEQ_IDLE;
    endif;
  elsif command != 0 then
    if command <= TABLES * ENTRIES then
      seq := SEQ_WRITE;
      seq_table := (command - 1) / ENTRIES;
      seq_entry := (command - 1) % ENTRIES;
      seq_direct := seq_table != channel;
    else
      seq := SEQ_CLEAR;
      seq_table := command - TABLES * ENTRIES - 1;
      seq_entry := 0;
      seq_direct := seq_table != channel | CLEAR_SELECTED_DIRECT;
    endif;
  endif;
  if seq = SEQ_IDLE then
    undefine seq_table;
    undefine seq_entry;
    undefine seq_direct;
  endif;

  -- drain and the core channel copy
  if reset_in then
    drain := DRAIN_IDLE;
  elsif drain = DRAIN_IDLE & channel_req != channel then
    drain := DRAIN_STOP;
  elsif drain = DRAIN_STOP & stop_done then
    drain := DRAIN_FLAGS;
  elsif drain = DRAIN_FLAGS & flags_done then
    drain := DRAIN_IDLE;
    channel := channel_req;
  endif;

  -- remaining registers
  if reset_in | command != 0 | work_next | request != channel_req then
    idle := 0;
  elsif idle < SETTLE then
    idle := idle + 1;
  endif;
  work := work_next & !reset_in;
  in_reset := reset_in;
  channel_req := request;
  for n : table_t do
    lane_en[n] := lane_enable(enables, n);
    clk_en[n] := new_clk_en[n];
  endfor;
end;

ruleset results : mask_t do
rule "core reset"
  (results = 0 | work)
  & (results = 0 | !slot.valid | !bit(results, slot.entry))
==>
begin
  clock_edge(true, 0, results, false, channel_req, lane_en[TABLES-1] ? 1 : 0);
end;
endruleset;

ruleset command : command_t; results : mask_t; work_next : boolean;
        side : side_t do
rule "edge"
  (results = 0 | work)
  & (command = 0 | (side = SIDE_NONE & !in_reset & drain = DRAIN_IDLE & !command_busy()))
  & (!work_next | work | (!in_reset & drain = DRAIN_IDLE & !refreshing()))
  & (results = 0 | !slot.valid | !bit(results, slot.entry))
==>
var
  request : table_t;
  enables : enable_t;
begin
  request := channel_req;
  enables := lane_en[TABLES-1] ? 1 : 0;
  if side = SIDE_REQUEST then
    request := (channel_req + 1) % TABLES;
  elsif side = SIDE_ENABLE then
    enables := 1 - enables;
  endif;
  clock_edge(false, command, results, work_next, request, enables);
end;
endruleset;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "four copies of a lane table are equal"
  forall n : table_t do
    forall e : entry_t do
      forall c : copy_t do
        lane_copy[n][e][c] = lane_copy[n][e][0]
      endforall
    endforall
  endforall;

invariant "a commit in flight carries the lane of its table"
  (!direct.valid | direct.lane = direct.source)
  & (!bus.valid | bus.lane = bus.source)
  & (!group.valid | group.lane = group.source)
  & forall n : table_t do
      !lane_reg[n].valid | (lane_reg[n].lane = n & lane_reg[n].source = n)
    endforall;

invariant "pending entries belong to the selected table"
  forall e : entry_t do
    !pending[e].flag | pending[e].source = channel
  endforall;

invariant "when quiet every lane table equals the rounded accumulators"
  quiet() ->
    forall n : table_t do
      forall e : entry_t do
        lane_copy[n][e][0] = 0
      endforall
    endforall;

-- Deadlock freedom in bounded form: once inputs stop, the engine and the
-- commit bus settle within SETTLE edges.
invariant "inputs stopped for SETTLE edges leave a quiet state"
  idle = SETTLE -> quiet();

cover "a clear of the selected table meets a pending entry"
  seq = SEQ_CLEAR & !seq_direct & exists e : entry_t do pending[e].flag endexists;

cover "a commit to a disabled lane"
  !lane_en[TABLES-1] & bus.valid & bus.lane = TABLES - 1;
