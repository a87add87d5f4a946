const
  REQUESTERS: 2;
  CHANNELS: 2;
  SLOTS: 2;
  CAPACITY: 3;
  TAGS: 4;
  PROGRAMS: 4;
  COMMANDS: 3;
  ISSUE_DONE_DELAY: 3;
  CPL_MIN_AGE: 1;
  INTAKE_GAP: 4;
  BUFFER_DEPTH: 2;
  BANKS: 1;

type
  requester_t: 0..REQUESTERS-1;
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  command_count_t: 0..COMMANDS;
  command_input_t: 0..REQUESTERS*PROGRAMS;
  count_t: 0..2;
  length_t: 0..3;
  program_t: 0..PROGRAMS-1;
  age_t: 0..CPL_MIN_AGE;
  open_t: 0..CHANNELS;
  delay_t: 0..ISSUE_DONE_DELAY;
  gap_t: 0..INTAKE_GAP-1;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  delta_t: -1..1;

  status_t: record
    cpl_err: boolean;
    over: boolean;
    end_err: boolean;
  end;

  -- the word fields hold the raw read in stage 1 and the new word in stage 2
  stage_t: record
    valid: boolean;
    slot: slot_t;
    issue: boolean;
    cpl: boolean;
    err: boolean;
    issued: count_t;
    completed: count_t;
    collided: boolean;
    delta: delta_t;
    over: boolean;
  end;

  tally_word_t: record
    issued: count_t;
    completed: count_t;
  end;

  completion_t: record
    valid: boolean;
    slot: slot_t;
    err: boolean;
  end;

  context_t: record
    tag: tag_t;
    length: length_t;
    link: slot_t;
  end;

  pending_t: record
    valid: boolean;
    source: slot_t;
    target: slot_t;
  end;

  rmw_state_t: enum { rmw_idle, rmw_read, rmw_write };

  rmw_t: record
    state: rmw_state_t;
    requester: requester_t;
    source: slot_t;
    target: slot_t;
    word: context_t;
  end;

  retire_read_t: record
    valid: boolean;
    requester: requester_t;
    slot: slot_t;
    word: context_t;
  end;

  ghost_t: record
    allocated: boolean;
    requester: requester_t;
    tag: tag_t;
    length: length_t;
    status: status_t;
  end;

var
  -- intake
  free: array [slot_t] of boolean;
  gap: gap_t;
  context_write: completion_t;

  -- dispatcher and lanes
  to_issue: array [channel_t] of array [slot_t] of count_t;
  splitting: array [slot_t] of boolean;
  end_err: array [slot_t] of boolean;
  cpl_err_piece: array [slot_t] of boolean;
  issue_done_timer: array [slot_t] of delay_t;

  -- channel peers
  peer: array [channel_t] of array [slot_t] of array [age_t] of count_t;

  -- tally
  cpl_port: array [channel_t] of completion_t;
  cpl_buffer: array [channel_t] of array [buffer_index_t] of completion_t;
  cpl_ready: array [channel_t] of boolean;
  stage0: array [channel_t] of array [bank_t] of stage_t;
  stage1: array [channel_t] of array [bank_t] of stage_t;
  stage2: array [channel_t] of array [bank_t] of stage_t;
  last_write: array [channel_t] of array [bank_t] of stage_t;
  tally: array [channel_t] of array [slot_t] of tally_word_t;
  written: array [channel_t] of array [slot_t] of boolean;

  -- open-channel array
  open_count: array [slot_t] of open_t;
  issue_done: array [slot_t] of boolean;
  status: array [slot_t] of status_t;
  done: array [slot_t] of boolean;

  -- retire
  head: array [requester_t] of slot_t;
  tail: array [requester_t] of slot_t;
  nonempty: array [requester_t] of boolean;
  busy: array [requester_t] of boolean;
  pending: array [requester_t] of pending_t;
  landed: array [slot_t] of boolean;
  context: array [slot_t] of context_t;
  retire_read: retire_read_t;
  rmw: rmw_t;
  round_robin: requester_t;

  -- checker state
  ghost: array [slot_t] of ghost_t;
  next_tag: array [requester_t] of tag_t;
  expected_tag: array [requester_t] of tag_t;
  commands_left: command_count_t;
  finished: boolean;

function bank_of(slot: slot_t): bank_t;
begin
  return slot % BANKS;
end;

-- command shapes, one piece being one unit of bytes: 0 one piece on channel 1 with a
-- completion error, 1 two pieces on channel 0, 2 one piece on each channel from a list
-- shorter than the total, 3 no piece at all
function program_pieces(program: program_t; channel: channel_t): count_t;
begin
  switch program
  case 0: if channel = 1 then return 1; else return 0; endif;
  case 1: if channel = 0 then return 2; else return 0; endif;
  case 2: return 1;
  else return 0;
  endswitch;
end;

function program_length(program: program_t): length_t;
begin
  switch program
  case 0: return 1;
  case 1: return 2;
  case 2: return 3;
  else return 0;
  endswitch;
end;

function program_end_err(program: program_t): boolean;
begin
  return program = 2 | program = 3;
end;

function program_cpl_err(program: program_t): boolean;
begin
  return program = 0;
end;

function lowest_free(): slot_t;
begin
  for s: slot_t do
    if free[s] then return s; endif;
  endfor;
  error "no free slot";
end;

function any_free(): boolean;
begin
  return exists s: slot_t do free[s] endexists;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_completion(var entry: completion_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- retire candidates
function can_pick(r: requester_t): boolean;
begin
  return nonempty[r] & !busy[r] & done[head[r]] & landed[head[r]];
end;

function peer_has_room(c: channel_t): boolean;
var
  held: 0..SLOTS*(CPL_MIN_AGE+1)*2;
begin
  held := 0;
  for s: slot_t do
    for a: age_t do
      held := held + peer[c][s][a];
    endfor;
  endfor;
  return held < CAPACITY;
end;

function peer_holds(slot: slot_t): boolean;
begin
  return exists c: channel_t do exists a: age_t do peer[c][slot][a] > 0 endexists endexists;
end;

function completion_in_flight(slot: slot_t): boolean;
begin
  for c: channel_t do
    if cpl_port[c].valid & cpl_port[c].slot = slot then return true; endif;
    for i: buffer_index_t do
      if cpl_buffer[c][i].valid & cpl_buffer[c][i].slot = slot then return true; endif;
    endfor;
    for b: bank_t do
      if stage0[c][b].valid & stage0[c][b].slot = slot & stage0[c][b].cpl then return true; endif;
      if stage1[c][b].valid & stage1[c][b].slot = slot & stage1[c][b].cpl then return true; endif;
      if stage2[c][b].valid & stage2[c][b].slot = slot & stage2[c][b].cpl then return true; endif;
    endfor;
  endfor;
  return false;
end;

procedure tick(command_input: command_input_t;
               grant0: 0..SLOTS; grant1: 0..SLOTS;
               complete0: 0..SLOTS; complete1: 0..SLOTS);
var
  command: boolean;
  requester: requester_t;
  program: program_t;
  pick_valid: boolean;
  pick: requester_t;
  candidate_requester: requester_t;
  grant: array [channel_t] of 0..SLOTS;
  complete: array [channel_t] of 0..SLOTS;
  next_peer: array [channel_t] of array [slot_t] of array [age_t] of count_t;
  next_port: array [channel_t] of completion_t;
  next_buffer: array [channel_t] of array [buffer_index_t] of completion_t;
  next_stage0: array [channel_t] of array [bank_t] of stage_t;
  next_stage1: array [channel_t] of array [bank_t] of stage_t;
  next_stage2: array [channel_t] of array [bank_t] of stage_t;
  candidate: completion_t;
  bank: bank_t;
  from_buffer: boolean;
  taken: boolean;
  word: tally_word_t;
  room: 0..2;
  was_open: boolean;
  is_open: boolean;
  count: 0..BUFFER_DEPTH+1;
  slot: slot_t;
  new_slot: slot_t;
  next_open: array [slot_t] of -2..CHANNELS+2;
  next_issue_done: array [slot_t] of boolean;
  next_status: array [slot_t] of status_t;
  next_done: array [slot_t] of boolean;
  port_used: boolean;
  retired: boolean;
  retired_requester: requester_t;
  retired_slot: slot_t;
  successor_valid: boolean;
  successor: slot_t;
  was_read: boolean;
  read_slot: slot_t;
begin
  command := command_input > 0;
  if command then
    requester := (command_input - 1) / PROGRAMS;
    program := (command_input - 1) % PROGRAMS;
    new_slot := lowest_free();
  endif;

  -- round-robin pick
  pick_valid := false;
  for i: requester_t do
    candidate_requester := (round_robin + i) % REQUESTERS;
    if !pick_valid & can_pick(candidate_requester) then
      pick_valid := true;
      pick := candidate_requester;
    endif;
  endfor;

  grant[0] := grant0;
  grant[1] := grant1;
  complete[0] := complete0;
  complete[1] := complete1;

  -- registers load at the end of the cycle from the values they held during it
  for s: slot_t do
    next_open[s] := open_count[s];
    next_issue_done[s] := issue_done[s];
    next_status[s] := status[s];
    next_done[s] := issue_done[s] & open_count[s] = 0;
  endfor;

  -- stage 0 bank read
  -- a read at the edge of a write to the same word is marked and must never be used
  for c: channel_t do
    for b: bank_t do
      clear_stage(next_stage1[c][b]);
      if stage0[c][b].valid then
        slot := stage0[c][b].slot;
        next_stage1[c][b] := stage0[c][b];
        if written[c][slot] then
          next_stage1[c][b].issued := tally[c][slot].issued;
          next_stage1[c][b].completed := tally[c][slot].completed;
        else
          undefine next_stage1[c][b].issued;
          undefine next_stage1[c][b].completed;
        endif;
        next_stage1[c][b].collided := stage2[c][b].valid & stage2[c][b].slot = slot;
      endif;
    endfor;
  endfor;

  -- stage 1 forward, add and compare
  for c: channel_t do
    for b: bank_t do
      clear_stage(next_stage2[c][b]);
      if stage1[c][b].valid then
        slot := stage1[c][b].slot;
        if stage2[c][b].valid & stage2[c][b].slot = slot then
          word.issued := stage2[c][b].issued;
          word.completed := stage2[c][b].completed;
        elsif last_write[c][b].valid & last_write[c][b].slot = slot then
          word.issued := last_write[c][b].issued;
          word.completed := last_write[c][b].completed;
        elsif !written[c][slot] then
          word.issued := 0;
          word.completed := 0;
        else
          assert !stage1[c][b].collided "read of a word written in the same cycle is used";
          word.issued := stage1[c][b].issued;
          word.completed := stage1[c][b].completed;
        endif;
        was_open := word.issued > word.completed;
        next_stage2[c][b] := stage1[c][b];
        next_stage2[c][b].over := false;
        if stage1[c][b].issue then
          assert word.issued < 2 "issued count overflows";
          word.issued := word.issued + 1;
        endif;
        if stage1[c][b].cpl then
          room := word.issued - word.completed;
          if room = 0 then
            next_stage2[c][b].over := true;
          else
            word.completed := word.completed + 1;
          endif;
        endif;
        is_open := word.issued > word.completed;
        next_stage2[c][b].issued := word.issued;
        next_stage2[c][b].completed := word.completed;
        next_stage2[c][b].collided := false;
        if was_open = is_open then
          next_stage2[c][b].delta := 0;
        elsif is_open then
          next_stage2[c][b].delta := 1;
        else
          next_stage2[c][b].delta := -1;
        endif;
      endif;
    endfor;
  endfor;

  -- stage 2 write and open-channel change
  for c: channel_t do
    for b: bank_t do
      if stage2[c][b].valid then
        slot := stage2[c][b].slot;
        assert ghost[slot].allocated "tally update lands on a free slot";
        tally[c][slot].issued := stage2[c][b].issued;
        tally[c][slot].completed := stage2[c][b].completed;
        written[c][slot] := true;
        next_open[slot] := next_open[slot] + stage2[c][b].delta;
        if stage2[c][b].err then next_status[slot].cpl_err := true; endif;
        if stage2[c][b].over then next_status[slot].over := true; endif;
      endif;
    endfor;
  endfor;

  -- issue event and completion into stage 0
  for c: channel_t do
    for b: bank_t do
      clear_stage(next_stage0[c][b]);
    endfor;
    if grant[c] < SLOTS then
      slot := grant[c];
      bank := bank_of(slot);
      next_stage0[c][bank].valid := true;
      next_stage0[c][bank].slot := slot;
      next_stage0[c][bank].issue := true;
      next_stage0[c][bank].cpl := false;
      next_stage0[c][bank].err := false;
    endif;

    candidate := cpl_port[c];
    if candidate.valid & free[candidate.slot] then
      error "legal completion found its slot free";
    endif;

    next_buffer[c] := cpl_buffer[c];
    if cpl_buffer[c][0].valid then
      from_buffer := true;
      candidate := cpl_buffer[c][0];
    else
      from_buffer := false;
    endif;
    taken := false;
    if candidate.valid then
      bank := bank_of(candidate.slot);
      if !next_stage0[c][bank].valid then
        next_stage0[c][bank].valid := true;
        next_stage0[c][bank].slot := candidate.slot;
        next_stage0[c][bank].issue := false;
        next_stage0[c][bank].cpl := true;
        next_stage0[c][bank].err := candidate.err;
        taken := true;
      elsif next_stage0[c][bank].slot = candidate.slot then
        next_stage0[c][bank].cpl := true;
        next_stage0[c][bank].err := candidate.err;
        taken := true;
      endif;
    endif;
    if taken & from_buffer then
      next_buffer[c][0] := next_buffer[c][1];
      clear_completion(next_buffer[c][1]);
    endif;
    if cpl_port[c].valid & (from_buffer | !taken) then
      if !next_buffer[c][0].valid then
        next_buffer[c][0] := cpl_port[c];
      else
        assert !next_buffer[c][1].valid "completion buffer overflows";
        next_buffer[c][1] := cpl_port[c];
      endif;
    endif;

    -- peer completion into the port register
    clear_completion(next_port[c]);
    for s: slot_t do
      for a: age_t do
        if a = 0 then
          next_peer[c][s][a] := 0;
        elsif a = CPL_MIN_AGE then
          next_peer[c][s][a] := peer[c][s][a] + peer[c][s][a-1];
        else
          next_peer[c][s][a] := peer[c][s][a-1];
        endif;
      endfor;
    endfor;
    if complete[c] < SLOTS then
      next_port[c].valid := true;
      next_port[c].slot := complete[c];
      next_port[c].err := cpl_err_piece[complete[c]];
      next_peer[c][complete[c]][CPL_MIN_AGE] := next_peer[c][complete[c]][CPL_MIN_AGE] - 1;
    endif;
    if grant[c] < SLOTS then
      next_peer[c][grant[c]][0] := 1;
    endif;

    -- completion ready
    count := 0;
    for i: buffer_index_t do
      if next_buffer[c][i].valid then count := count + 1; endif;
    endfor;
    if next_port[c].valid then count := count + 1; endif;
    cpl_ready[c] := count < BUFFER_DEPTH;
  endfor;

  -- lanes and issue-done delay
  for c: channel_t do
    if grant[c] < SLOTS then
      to_issue[c][grant[c]] := to_issue[c][grant[c]] - 1;
    endif;
  endfor;
  for s: slot_t do
    if issue_done_timer[s] > 0 then
      if issue_done_timer[s] = 1 then
        next_issue_done[s] := true;
        if end_err[s] then next_status[s].end_err := true; endif;
      endif;
      issue_done_timer[s] := issue_done_timer[s] - 1;
    endif;
    if splitting[s] & forall c: channel_t do to_issue[c][s] = 0 endforall then
      splitting[s] := false;
      issue_done_timer[s] := ISSUE_DONE_DELAY;
    endif;
  endfor;

  -- context-table port
  port_used := false;
  was_read := false;
  retired := false;

  -- retire register
  if retire_read.valid then
    retired := true;
    retired_requester := retire_read.requester;
    retired_slot := retire_read.slot;
    slot := retired_slot;
    alias g: ghost[slot] do
      assert g.allocated "retire of a free slot";
      assert g.requester = retired_requester "retire to the wrong requester";
      assert retire_read.word.tag = expected_tag[retired_requester] "retire out of command order";
      assert retire_read.word.tag = g.tag "retire carries the wrong tag";
      assert retire_read.word.length = g.length "retire carries the wrong byte count";
      assert status[slot].cpl_err = g.status.cpl_err & status[slot].over = g.status.over
             & status[slot].end_err = g.status.end_err "retire carries the wrong status";
    endalias;
    assert forall c: channel_t do to_issue[c][slot] = 0 endforall & !splitting[slot]
      "retire before every piece was issued";
    assert !peer_holds(slot) "retire before every piece completed";
    assert !completion_in_flight(slot) "retire before every completion was counted";
    expected_tag[retired_requester] := (expected_tag[retired_requester] + 1) % TAGS;

    -- successor
    if pending[retired_requester].valid & pending[retired_requester].source = slot then
      successor_valid := true;
      successor := pending[retired_requester].target;
      undefine pending[retired_requester];
      pending[retired_requester].valid := false;
      if rmw.state != rmw_idle & rmw.source = slot then
        undefine rmw;
        rmw.state := rmw_idle;
      endif;
    elsif tail[retired_requester] = slot then
      successor_valid := false;
    else
      successor_valid := true;
      successor := retire_read.word.link;
    endif;
    if successor_valid then
      head[retired_requester] := successor;
    else
      nonempty[retired_requester] := false;
      undefine head[retired_requester];
      undefine tail[retired_requester];
    endif;
    busy[retired_requester] := false;

    -- free the slot
    free[slot] := true;
    landed[slot] := false;
    undefine ghost[slot];
    ghost[slot].allocated := false;
    undefine retire_read;
    retire_read.valid := false;
  endif;

  -- retire pick and context read
  if pick_valid then
    port_used := true;
    round_robin := (pick + 1) % REQUESTERS;
    busy[pick] := true;
    retire_read.valid := true;
    retire_read.requester := pick;
    retire_read.slot := head[pick];
    retire_read.word := context[head[pick]];
  endif;

  -- link read-modify-write, write half
  if rmw.state = rmw_read then
    rmw.word := context[rmw.source];
    rmw.word.link := rmw.target;
    rmw.state := rmw_write;
    was_read := true;
  endif;
  if !port_used & rmw.state = rmw_write & !was_read then
    port_used := true;
    slot := rmw.source;
    assert ghost[slot].allocated "link write to a free slot";
    context[slot] := rmw.word;
    if pending[rmw.requester].valid & pending[rmw.requester].source = slot then
      undefine pending[rmw.requester];
      pending[rmw.requester].valid := false;
    endif;
    undefine rmw;
    rmw.state := rmw_idle;
  endif;

  -- link read-modify-write, read half
  if !port_used & rmw.state = rmw_idle then
    for r: requester_t do
      if !port_used & pending[r].valid then
        port_used := true;
        rmw.state := rmw_read;
        rmw.requester := r;
        rmw.source := pending[r].source;
        rmw.target := pending[r].target;
        undefine rmw.word;
      endif;
    endfor;
  endif;

  -- intake context write
  if !port_used & context_write.valid then
    port_used := true;
    slot := context_write.slot;
    assert ghost[slot].allocated "intake write to a free slot";
    context[slot].tag := ghost[slot].tag;
    context[slot].length := ghost[slot].length;
    undefine context[slot].link;
    landed[slot] := true;
    clear_completion(context_write);
  endif;

  -- intake
  if gap > 0 then gap := gap - 1; endif;
  if command then
    assert !ghost[new_slot].allocated "slot allocated twice";
    free[new_slot] := false;
    gap := INTAKE_GAP - 1;
    commands_left := commands_left - 1;
    ghost[new_slot].allocated := true;
    ghost[new_slot].requester := requester;
    ghost[new_slot].tag := next_tag[requester];
    ghost[new_slot].length := program_length(program);
    ghost[new_slot].status.cpl_err := program_cpl_err(program);
    ghost[new_slot].status.over := false;
    ghost[new_slot].status.end_err := program_end_err(program);
    next_tag[requester] := (next_tag[requester] + 1) % TAGS;
    context_write.valid := true;
    context_write.slot := new_slot;
    undefine context_write.err;
    for c: channel_t do
      to_issue[c][new_slot] := program_pieces(program, c);
      written[c][new_slot] := false;
    endfor;
    splitting[new_slot] := true;
    end_err[new_slot] := program_end_err(program);
    cpl_err_piece[new_slot] := program_cpl_err(program);
    issue_done_timer[new_slot] := 0;
    next_open[new_slot] := 0;
    next_issue_done[new_slot] := false;
    next_status[new_slot].cpl_err := false;
    next_status[new_slot].over := false;
    next_status[new_slot].end_err := false;
    next_done[new_slot] := false;

    -- order list, after this cycle's retire
    if nonempty[requester] then
      assert !pending[requester].valid "pending-link register overwritten";
      pending[requester].valid := true;
      pending[requester].source := tail[requester];
      pending[requester].target := new_slot;
      tail[requester] := new_slot;
    else
      nonempty[requester] := true;
      head[requester] := new_slot;
      tail[requester] := new_slot;
    endif;
  endif;

  -- load the registers
  for s: slot_t do
    assert next_open[s] >= 0 & next_open[s] <= CHANNELS "open count out of range";
    open_count[s] := next_open[s];
    issue_done[s] := next_issue_done[s];
    status[s] := next_status[s];
    done[s] := next_done[s];
  endfor;
  for c: channel_t do
    peer[c] := next_peer[c];
    cpl_port[c] := next_port[c];
    cpl_buffer[c] := next_buffer[c];
    for b: bank_t do
      last_write[c][b] := stage2[c][b];
      stage2[c][b] := next_stage2[c][b];
      stage1[c][b] := next_stage1[c][b];
      stage0[c][b] := next_stage0[c][b];
    endfor;
  endfor;
end;

function command_ready(): boolean;
begin
  return commands_left > 0 & any_free() & gap = 0 & !context_write.valid;
end;

function grant_legal(c: channel_t; g: 0..SLOTS): boolean;
begin
  if g = SLOTS then return true; endif;
  return to_issue[c][g] > 0 & peer_has_room(c);
end;

function complete_legal(c: channel_t; s: 0..SLOTS): boolean;
begin
  if s = SLOTS then return true; endif;
  return peer[c][s][CPL_MIN_AGE] > 0 & cpl_ready[c];
end;

-- one clk_core cycle with its inputs
ruleset command_input: command_input_t; grant0: 0..SLOTS; grant1: 0..SLOTS;
        complete0: 0..SLOTS; complete1: 0..SLOTS do
  rule "cycle"
    (command_input > 0 -> command_ready()) &
    grant_legal(0, grant0) & grant_legal(1, grant1) &
    complete_legal(0, complete0) & complete_legal(1, complete1)
  ==>
  begin
    tick(command_input, grant0, grant1, complete0, complete1);
  end;
end;

startstate "reset"
begin
  undefine free;
  for s: slot_t do
    free[s] := true;
    splitting[s] := false;
    end_err[s] := false;
    cpl_err_piece[s] := false;
    issue_done_timer[s] := 0;
    open_count[s] := 0;
    issue_done[s] := false;
    status[s].cpl_err := false;
    status[s].over := false;
    status[s].end_err := false;
    done[s] := false;
    landed[s] := false;
    undefine context[s];
    undefine ghost[s];
    ghost[s].allocated := false;
  endfor;
  gap := 0;
  clear_completion(context_write);
  for c: channel_t do
    for s: slot_t do
      to_issue[c][s] := 0;
      written[c][s] := false;
      undefine tally[c][s];
    endfor;
    for s: slot_t do
      for a: age_t do
        peer[c][s][a] := 0;
      endfor;
    endfor;
    clear_completion(cpl_port[c]);
    for i: buffer_index_t do
      clear_completion(cpl_buffer[c][i]);
    endfor;
    cpl_ready[c] := true;
    for b: bank_t do
      clear_stage(stage0[c][b]);
      clear_stage(stage1[c][b]);
      clear_stage(stage2[c][b]);
      clear_stage(last_write[c][b]);
    endfor;
  endfor;
  for r: requester_t do
    undefine head[r];
    undefine tail[r];
    nonempty[r] := false;
    busy[r] := false;
    undefine pending[r];
    pending[r].valid := false;
    next_tag[r] := 0;
    expected_tag[r] := 0;
  endfor;
  undefine retire_read;
  retire_read.valid := false;
  undefine rmw;
  rmw.state := rmw_idle;
  round_robin := 0;
  commands_left := COMMANDS;
  finished := false;
end;

-- The clock rule is always enabled, so a deadlock shows as a state that no input can
-- change. This rule keeps the final state from looking like one.
rule "finished"
  commands_left = 0 & forall s: slot_t do free[s] endforall
==>
begin
  finished := !finished;
end;
