const
  REQUESTERS: 2;
  CHANNELS: 2;
  SLOTS: 2;
  LANES: 2;
  COMMANDS: 3;
  DEPTH: 2;
  LISTS: 3;
  LOOP_LIMIT: 2;
  FAULTS: 1;

type
  requester_t: 0..REQUESTERS-1;
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  list_t: 0..LISTS-1;
  position_t: 0..3;
  units_t: 0..3;
  count_t: 0..3;
  number_t: 0..COMMANDS;
  links_t: 0..LOOP_LIMIT;
  queue_index_t: 0..DEPTH-1;
  queue_count_t: 0..DEPTH;

  element_kind_t: enum { data, link, last };

  element_t: record
    kind: element_kind_t;
    channel: channel_t;
    units: units_t;
    next: position_t;
  end;

  status_t: record
    over: boolean;
    list_err: boolean;
    len_err: boolean;
  end;

  subrequest_t: record
    slot: slot_t;
    number: number_t;
  end;

  retire_word_t: record
    requester: requester_t;
    number: number_t;
    length: units_t;
    status: status_t;
  end;

  -- a command in the block, from intake to retire
  slot_state_t: record
    allocated: boolean;
    requester: requester_t;
    number: number_t;
    list: list_t;
    length: units_t;
    remaining: units_t;
    position: position_t;
    links: links_t;
    ended: boolean;
    in_lanes: count_t;
    issue_done: boolean;
    issued: array [channel_t] of count_t;
    completed: array [channel_t] of count_t;
    status: status_t;
    link: slot_t;
  end;

  lane_state_t: record
    busy: boolean;
    slot: slot_t;
    channel: channel_t;
    units: units_t;
  end;

  order_t: record
    head: slot_t;
    tail: slot_t;
    nonempty: boolean;
  end;

  -- what a requester expects back
  expected_t: record
    valid: boolean;
    number: number_t;
    length: units_t;
    status: status_t;
  end;

var
  slots: array [slot_t] of slot_state_t;
  lanes: array [lane_t] of lane_state_t;
  order: array [requester_t] of order_t;

  subrequests: array [channel_t] of array [queue_index_t] of subrequest_t;
  subrequest_count: array [channel_t] of queue_count_t;
  completions: array [channel_t] of array [number_t] of count_t;
  faulty_completions: array [channel_t] of array [slot_t] of 0..1;
  retire_words: array [queue_index_t] of retire_word_t;
  retire_count: queue_count_t;

  -- pieces held by the peers
  held: array [number_t] of array [channel_t] of count_t;
  faults_left: 0..FAULTS;
  faulted: array [number_t] of boolean;
  over_charged: array [number_t] of boolean;
  slot_of: array [number_t] of slot_t;

  -- requesters
  expected: array [requester_t] of array [queue_index_t] of expected_t;
  commands_left: number_t;

-- list shapes, lengths in pieces
function list_element(list: list_t; position: position_t): element_t;
var
  element: element_t;
begin
  element.units := 0;
  element.channel := 0;
  element.next := 0;
  switch list
  case 0:
    -- two segments on two channels
    if position = 0 then
      element.kind := data;
      element.channel := 1;
      element.units := 1;
    elsif position = 1 then
      element.kind := link;
      element.next := 2;
    else
      element.kind := last;
      element.units := 1;
    endif;
  case 1:
    -- longer than the total
    element.kind := data;
    element.units := 3;
  case 2:
    -- self-link
    element.kind := link;
    element.next := 0;
  endswitch;
  return element;
end;

function list_length(list: list_t): units_t;
begin
  return 2;
end;

function expected_status(list: list_t): status_t;
var
  status: status_t;
begin
  status.over := false;
  status.list_err := list = 2;
  status.len_err := list = 1;
  return status;
end;

function status_equal(a: status_t; b: status_t): boolean;
begin
  return a.over = b.over & a.list_err = b.list_err & a.len_err = b.len_err;
end;

function open_channels(s: slot_t): count_t;
var
  open: count_t;
begin
  open := 0;
  for c: channel_t do
    if slots[s].issued[c] > slots[s].completed[c] then open := open + 1; endif;
  endfor;
  return open;
end;

function done(s: slot_t): boolean;
begin
  return slots[s].allocated & slots[s].issue_done & open_channels(s) = 0;
end;

function lowest_free(): slot_t;
begin
  for s: slot_t do
    if !slots[s].allocated then return s; endif;
  endfor;
  error "no free slot";
end;

procedure end_command(s: slot_t);
begin
  slots[s].ended := true;
  undefine slots[s].position;
end;

procedure free_lane(l: lane_t);
begin
  undefine lanes[l];
  lanes[l].busy := false;
end;

-- command
ruleset r: requester_t; list: list_t do
  rule "command"
    commands_left > 0 & exists s: slot_t do !slots[s].allocated endexists &
    !expected[r][DEPTH-1].valid
  ==>
  var
    s: slot_t;
    number: number_t;
    placed: boolean;
  begin
    number := COMMANDS - commands_left + 1;
    commands_left := commands_left - 1;
    s := lowest_free();
    assert !slots[s].allocated "slot allocated twice";
    undefine slots[s];
    slots[s].allocated := true;
    slots[s].requester := r;
    slots[s].number := number;
    slots[s].list := list;
    slots[s].length := list_length(list);
    slots[s].remaining := list_length(list);
    slots[s].position := 0;
    slots[s].links := 0;
    slots[s].ended := false;
    slots[s].in_lanes := 0;
    slots[s].issue_done := false;
    for c: channel_t do
      slots[s].issued[c] := 0;
      slots[s].completed[c] := 0;
    endfor;
    slots[s].status.over := false;
    slots[s].status.list_err := false;
    slots[s].status.len_err := false;
    for c: channel_t do
      held[number][c] := 0;
    endfor;
    slot_of[number] := s;

    -- order list
    if order[r].nonempty then
      slots[order[r].tail].link := s;
      order[r].tail := s;
    else
      order[r].nonempty := true;
      order[r].head := s;
      order[r].tail := s;
    endif;

    placed := false;
    for i: queue_index_t do
      if !placed & !expected[r][i].valid then
        expected[r][i].valid := true;
        expected[r][i].number := number;
        expected[r][i].length := list_length(list);
        expected[r][i].status := expected_status(list);
        placed := true;
      endif;
    endfor;
  end;
end;

-- list element
ruleset s: slot_t do
  rule "element"
    slots[s].allocated & !slots[s].ended &
    (exists l: lane_t do !lanes[l].busy endexists)
  ==>
  var
    element: element_t;
    units: units_t;
    placed: boolean;
  begin
    element := list_element(slots[s].list, slots[s].position);
    switch element.kind
    case link:
      slots[s].links := slots[s].links + 1;
      if slots[s].links = LOOP_LIMIT then
        slots[s].status.list_err := true;
        end_command(s);
      else
        slots[s].position := element.next;
      endif;
    case data, last:
      slots[s].links := 0;
      units := element.units;
      if units > slots[s].remaining then
        units := slots[s].remaining;
      endif;
      if units > 0 then
        placed := false;
        for l: lane_t do
          if !placed & !lanes[l].busy then
            lanes[l].busy := true;
            lanes[l].slot := s;
            lanes[l].channel := element.channel;
            lanes[l].units := units;
            placed := true;
          endif;
        endfor;
        slots[s].in_lanes := slots[s].in_lanes + 1;
      endif;
      slots[s].remaining := slots[s].remaining - units;
      if element.units > units then
        slots[s].status.len_err := true;
        end_command(s);
      elsif slots[s].remaining = 0 then
        if element.kind != last then
          slots[s].status.len_err := true;
        endif;
        end_command(s);
      elsif element.kind = last then
        slots[s].status.len_err := true;
        end_command(s);
      else
        slots[s].position := slots[s].position + 1;
      endif;
    endswitch;
  end;
end;

-- issue, counted before the subrequest leaves
ruleset l: lane_t do
  rule "issue"
    lanes[l].busy & subrequest_count[lanes[l].channel] < DEPTH
  ==>
  var
    s: slot_t;
    c: channel_t;
  begin
    s := lanes[l].slot;
    c := lanes[l].channel;
    assert slots[s].allocated "issue for a free slot";
    assert slots[s].issued[0] + slots[s].issued[1] < slots[s].length "issue beyond the total length";
    slots[s].issued[c] := slots[s].issued[c] + 1;
    subrequests[c][subrequest_count[c]].slot := s;
    subrequests[c][subrequest_count[c]].number := slots[s].number;
    subrequest_count[c] := subrequest_count[c] + 1;
    lanes[l].units := lanes[l].units - 1;
    if lanes[l].units = 0 then
      slots[s].in_lanes := slots[s].in_lanes - 1;
      free_lane(l);
    endif;
  end;
end;

-- issue-done
ruleset s: slot_t do
  rule "issue done"
    slots[s].allocated & slots[s].ended & slots[s].in_lanes = 0 & !slots[s].issue_done
  ==>
  begin
    slots[s].issue_done := true;
  end;
end;

-- peer takes a subrequest
ruleset c: channel_t do
  rule "peer takes subrequest"
    subrequest_count[c] > 0
  ==>
  var
    number: number_t;
  begin
    number := subrequests[c][0].number;
    assert faulted[number] |
      (slots[subrequests[c][0].slot].allocated & slots[subrequests[c][0].slot].number = number)
      "subrequest for a command that is not in the block";
    held[number][c] := held[number][c] + 1;
    for i: 0..DEPTH-2 do
      subrequests[c][i] := subrequests[c][i+1];
    endfor;
    undefine subrequests[c][DEPTH-1];
    subrequest_count[c] := subrequest_count[c] - 1;
  end;
end;

-- peer completes, in any order
ruleset c: channel_t; number: 1..COMMANDS do
  rule "peer completes"
    held[number][c] > 0
  ==>
  begin
    held[number][c] := held[number][c] - 1;
    completions[c][number] := completions[c][number] + 1;
  end;
end;

-- faulty completion
-- checks on a command that such a completion has hit are relaxed to what the block can
-- still promise, which is order, byte count, OVER and freedom from deadlock
ruleset c: channel_t; s: slot_t do
  rule "peer sends a faulty completion"
    faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    faulty_completions[c][s] := 1;
  end;
end;

-- completion port
-- a faulty completion, and every later one of a command it has hit, is charged to
-- whichever command holds the slot
procedure take_completion(c: channel_t; s: slot_t; number: number_t);
var
  fault: boolean;
begin
  fault := number = 0 | faulted[number];
  if !slots[s].allocated then
    assert fault "legal completion for a free slot";
  else
    if fault then
      faulted[slots[s].number] := true;
    else
      assert slots[s].number = number "completion charged to another command";
    endif;
    if slots[s].issued[c] > slots[s].completed[c] then
      slots[s].completed[c] := slots[s].completed[c] + 1;
    else
      assert fault "legal completion with no bytes open";
      over_charged[slots[s].number] := true;
      slots[s].status.over := true;
    endif;
  endif;
end;

ruleset c: channel_t; number: 1..COMMANDS do
  rule "completion"
    completions[c][number] > 0
  ==>
  begin
    completions[c][number] := completions[c][number] - 1;
    take_completion(c, slot_of[number], number);
  end;
end;

ruleset c: channel_t; s: slot_t do
  rule "faulty completion"
    faulty_completions[c][s] > 0
  ==>
  begin
    faulty_completions[c][s] := 0;
    take_completion(c, s, 0);
  end;
end;

-- retire
ruleset r: requester_t do
  rule "retire"
    order[r].nonempty & done(order[r].head) & retire_count < DEPTH
  ==>
  var
    s: slot_t;
  begin
    s := order[r].head;
    assert slots[s].requester = r "head belongs to another requester";
    retire_words[retire_count].requester := r;
    retire_words[retire_count].number := slots[s].number;
    retire_words[retire_count].length := slots[s].length;
    retire_words[retire_count].status := slots[s].status;
    retire_count := retire_count + 1;
    if order[r].tail = s then
      undefine order[r];
      order[r].nonempty := false;
    else
      order[r].head := slots[s].link;
    endif;
    undefine slots[s];
    slots[s].allocated := false;
  end;
end;

-- requester takes a retire word
rule "requester takes retire word"
  retire_count > 0
==>
var
  word: retire_word_t;
  r: requester_t;
begin
  word := retire_words[0];
  r := word.requester;
  assert expected[r][0].valid "retire word that no command asked for";
  assert word.number = expected[r][0].number "retire word out of command order";
  assert word.length = expected[r][0].length "retire word with the wrong byte count";
  assert word.status.list_err = expected[r][0].status.list_err &
         word.status.len_err = expected[r][0].status.len_err "retire word with the wrong list status";
  assert over_charged[word.number] -> word.status.over "retire word without OVER after an over-completion";
  if !faulted[word.number] then
    assert status_equal(word.status, expected[r][0].status) "retire word with the wrong status";
    for c: channel_t do
      assert held[word.number][c] = 0 "retire before the peer completed every piece";
    endfor;
  endif;
  for i: 0..DEPTH-2 do
    retire_words[i] := retire_words[i+1];
    expected[r][i] := expected[r][i+1];
  endfor;
  undefine retire_words[DEPTH-1];
  undefine expected[r][DEPTH-1];
  expected[r][DEPTH-1].valid := false;
  retire_count := retire_count - 1;
end;

startstate "reset"
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].allocated := false;
  endfor;
  for l: lane_t do
    free_lane(l);
  endfor;
  for r: requester_t do
    undefine order[r];
    order[r].nonempty := false;
    for i: queue_index_t do
      undefine expected[r][i];
      expected[r][i].valid := false;
    endfor;
  endfor;
  for c: channel_t do
    undefine subrequests[c];
    subrequest_count[c] := 0;
    for n: number_t do
      completions[c][n] := 0;
    endfor;
    for s: slot_t do
      faulty_completions[c][s] := 0;
    endfor;
  endfor;
  undefine retire_words;
  retire_count := 0;
  for n: number_t do
    for c: channel_t do
      held[n][c] := 0;
    endfor;
  endfor;
  faults_left := FAULTS;
  undefine slot_of;
  for n: number_t do
    faulted[n] := n = 0;
    over_charged[n] := false;
  endfor;
  commands_left := COMMANDS;
end;

-- every run ends once the commands are used up, so a run that stops short is stuck
rule "finished"
  commands_left = 0 & retire_count = 0 & forall s: slot_t do !slots[s].allocated endforall
==>
begin
end;
