-- SIZES
const
  DEPTH: 2;
  SEQUENCE: 8;
  REGIONS: 2;
  TABLE_SIZE: 1;
  FAULTS: 2;                         -- retrains, losses and div2 resets in one run
  REPEATS: 1;                        -- repeated dones from the copy engine in one run

-- TYPES
type
  sequence_t: 0..SEQUENCE - 1;
  count_t: 0..DEPTH;
  path_t: scalarset(2);
  region_t: scalarset(REGIONS);
  slot_t: scalarset(TABLE_SIZE);
  path_state_t: enum {DOWN, UP_WAIT, LIVE, RETRAIN};
  link_state_t: enum {LINK_UP, LINK_RETRAIN, LINK_DOWN};
  message_t: enum {PATH_UP, PATH_DOWN, RETRAIN_START, RETRAIN_DONE};

  entry_t: record
    region: region_t;
    newest: boolean;                   -- latest write to its region
  end;

  egress_t: record
    state: path_state_t;
    ack: sequence_t;
    issue: sequence_t;
    base: sequence_t;
    mark: sequence_t;
  end;

  remote_t: record
    link: link_state_t;
    sideband_valid: boolean;
    sideband: message_t;
    ack_valid: boolean;
    ack: sequence_t;                   -- newest acknowledge in flight
    expect: sequence_t;
    received: boolean;
    replica: array [region_t] of boolean;  -- holds the latest data
  end;

  resync_t: record
    valid: boolean;
    region: region_t;
    flag: boolean;
    done: boolean;
    hold: count_t;                     -- retires still to wait for
  end;

  offer_t: record
    valid: boolean;
    slot: slot_t;
    region: region_t;
  end;

  copy_t: record
    active: boolean;
    region: region_t;
    current: boolean;                  -- copy engine snapshot is latest
    written: array [path_t] of boolean;
  end;

-- STATE
var
  head: sequence_t;
  retire: sequence_t;
  tracker: array [sequence_t] of entry_t;
  egress: array [path_t] of egress_t;
  remote: array [path_t] of remote_t;
  log: array [region_t] of boolean;
  table: array [slot_t] of resync_t;
  offer: offer_t;
  copy: copy_t;
  repeats: 0..REPEATS;
  div2_reset: boolean;
  faults: 0..FAULTS;
  writing: boolean;

-- ARITHMETIC
function distance(first: sequence_t; last: sequence_t): sequence_t;
begin
  return (last + SEQUENCE - first) % SEQUENCE;
end;

function next(value: sequence_t): sequence_t;
begin
  return (value + 1) % SEQUENCE;
end;

function outstanding(): count_t;
begin
  return distance(retire, head);
end;

function live(p: path_t): boolean;
begin
  return egress[p].state = LIVE | egress[p].state = RETRAIN;
end;

function freed(p: path_t): sequence_t;
begin
  if live(p) then
    return egress[p].ack;
  else
    return egress[p].mark;
  end;
end;

function in_table(r: region_t): boolean;
begin
  return exists s: slot_t do table[s].valid & table[s].region = r end;
end;

-- An entry counts marks, retires and dones only once the copy engine has taken
-- its region, because the copy reads the region at the take.
function taken(s: slot_t): boolean;
begin
  return table[s].valid & !(offer.valid & offer.slot = s);
end;

-- CANONICAL FORM
-- Global numbers are stored relative to RETIRE and each live path's numbers
-- relative to its BASE. Every rule uses differences modulo SEQUENCE only, so the
-- shift loses nothing and removes the rotations of both number spaces.
procedure normalize();
var shift: sequence_t;
    moved: array [sequence_t] of entry_t;
    offset: sequence_t;
begin
  shift := retire;
  if shift != 0 then
    for line: sequence_t do
      moved[line] := tracker[(line + shift) % SEQUENCE];
    end;
    tracker := moved;
    head := distance(shift, head);
    retire := 0;
    for p: path_t do
      if live(p) then
        egress[p].ack := distance(shift, egress[p].ack);
        egress[p].issue := distance(shift, egress[p].issue);
        egress[p].base := distance(shift, egress[p].base);
      else
        egress[p].mark := distance(shift, egress[p].mark);
      end;
    end;
  end;

  for p: path_t do
    if live(p) & egress[p].base != 0 then
      offset := egress[p].base;
      egress[p].base := 0;
      if !isundefined(remote[p].expect) then
        remote[p].expect := (remote[p].expect + offset) % SEQUENCE;
      end;
      if remote[p].ack_valid then
        remote[p].ack := (remote[p].ack + offset) % SEQUENCE;
      end;
    end;
  end;
end;

-- FUNCTIONS
procedure clear_slot(s: slot_t);
begin
  undefine table[s];
  table[s].valid := false;
end;

procedure flag_region(r: region_t);
begin
  for s: slot_t do
    if taken(s) & table[s].region = r then
      table[s].flag := true;
    end;
  end;
end;

procedure release(s: slot_t);
begin
  if !table[s].flag then
    log[table[s].region] := false;
  end;
  clear_slot(s);
end;

-- A done restarts the wait of its entry, or is ignored and sets RGN_DONE when no
-- entry of a taken region matches.
procedure done_received(r: region_t);
begin
  for s: slot_t do
    if taken(s) & table[s].region = r then
      table[s].done := true;
      table[s].hold := outstanding();
      if table[s].hold = 0 then
        release(s);
      end;
    end;
  end;
end;

procedure send_message(p: path_t; message: message_t);
begin
  remote[p].sideband_valid := true;
  remote[p].sideband := message;
end;

-- REMOTE
-- go-back-N: only the next number is taken
procedure deliver(p: path_t; number: sequence_t; line: sequence_t);
begin
  if number = remote[p].expect then
    assert live(p) "flit accepted on a path that is down";
    assert line = (egress[p].base + remote[p].expect) % SEQUENCE "remote received a line out of order";
    assert distance(retire, line) < outstanding() "remote received a freed line";
    remote[p].replica[tracker[line].region] := tracker[line].newest;
    remote[p].expect := next(remote[p].expect);
    remote[p].received := true;
  end;

  -- The remote answers every flit, a discarded one too, with its cumulative
  -- acknowledge. A div2 reset drops acknowledges, and only the reissued flits
  -- that follow it bring them back.
  if remote[p].received then
    remote[p].ack_valid := true;
    remote[p].ack := (remote[p].expect + SEQUENCE - 1) % SEQUENCE;
  end;
end;

-- PATH STATE
-- RETRAIN_START and RETRAIN_DONE may reach a path in UP_WAIT, because the link
-- layer counts the path as up once it has sent PATH_UP. The path ignores both there
-- and rewinds on RETRAIN_DONE in LIVE, so flits lost to that retrain are reissued.
procedure receive(p: path_t; message: message_t);
begin
  switch egress[p].state
  case DOWN:
    if message = PATH_UP then
      egress[p].state := UP_WAIT;
    else
      error "unexpected sideband message in DOWN";
    end;

  case UP_WAIT:
    if message = PATH_DOWN then
      egress[p].state := DOWN;
    elsif message = PATH_UP then
      error "unexpected PATH_UP in UP_WAIT";
    end;

  case LIVE, RETRAIN:
    switch message
    case RETRAIN_START:
      egress[p].issue := egress[p].ack;
      egress[p].state := RETRAIN;
    case RETRAIN_DONE:
      egress[p].issue := egress[p].ack;
      egress[p].state := LIVE;
    case PATH_DOWN:
      egress[p].mark := egress[p].ack;
      undefine egress[p].ack;
      undefine egress[p].issue;
      undefine egress[p].base;
      egress[p].state := DOWN;
      undefine remote[p].expect;
      undefine remote[p].ack;
    else
      error "unexpected PATH_UP on a live path";
    end;
  end;
end;

-- ACKNOWLEDGE
procedure take_ack(p: path_t; number: sequence_t);
var line: sequence_t;
    step: sequence_t;
begin
  line := (egress[p].base + number) % SEQUENCE;
  step := distance(egress[p].ack, next(line));
  if step = 0 then
    return;
  end;
  if step > distance(egress[p].ack, head) then
    error "acknowledge beyond the head";
  end;

  if distance(egress[p].ack, egress[p].issue) < step then
    egress[p].issue := next(line);
  end;
  egress[p].ack := next(line);
end;

-- START
startstate
begin
  head := 0;
  retire := 0;
  undefine tracker;
  div2_reset := false;
  faults := FAULTS;
  writing := true;

  for p: path_t do
    undefine egress[p];
    egress[p].state := DOWN;
    egress[p].mark := 0;

    undefine remote[p];
    remote[p].link := LINK_DOWN;
    remote[p].sideband_valid := false;
    remote[p].ack_valid := false;
    for r: region_t do
      remote[p].replica[r] := false;
    end;
  end;

  -- log swept to ones after a core reset
  for r: region_t do
    log[r] := true;
  end;

  for s: slot_t do
    clear_slot(s);
  end;
  undefine offer;
  offer.valid := false;
  undefine copy;
  copy.active := false;
  repeats := REPEATS;
end;

-- MESH WRITES
ruleset r: region_t do
  rule "write"
    writing & outstanding() < DEPTH
    & forall p: path_t do egress[p].state != UP_WAIT end
  ==>
  begin
    for line: sequence_t do
      if distance(retire, line) < outstanding() & tracker[line].region = r then
        tracker[line].newest := false;
      end;
    end;
    tracker[head].region := r;
    tracker[head].newest := true;
    for p: path_t do
      remote[p].replica[r] := false;
    end;
    if copy.active & copy.region = r then
      copy.current := false;
    end;
    head := next(head);
  end;
end;

-- COMPLETION
rule "retire"
  retire != head
  & forall p: path_t do distance(retire, freed(p)) > 0 end
==>
begin
  for p: path_t do
    if live(p) then
      assert distance(retire, remote[p].expect) > 0
             & distance(retire, remote[p].expect) <= outstanding()
             "line freed before the remote received it";
    end;
  end;

  flag_region(tracker[retire].region);
  undefine tracker[retire];
  retire := next(retire);

  for s: slot_t do
    if table[s].valid & table[s].done then
      table[s].hold := table[s].hold - 1;
      if table[s].hold = 0 then
        release(s);
      end;
    end;
  end;
  normalize();
end;

-- PATHS
ruleset p: path_t do

  rule "sideband"
    remote[p].sideband_valid
  ==>
  var message: message_t;
  begin
    message := remote[p].sideband;
    remote[p].sideband_valid := false;
    undefine remote[p].sideband;
    receive(p, message);
  end;

  rule "path live"
    egress[p].state = UP_WAIT & egress[p].mark = head
  ==>
  begin
    egress[p].state := LIVE;
    egress[p].ack := head;
    egress[p].issue := head;
    egress[p].base := head;
    undefine egress[p].mark;
    normalize();
  end;

  -- a retraining or lost link may drop the flit
  ruleset delivered: boolean do
    rule "send flit"
      egress[p].state = LIVE & !div2_reset & egress[p].issue != head
      & (delivered -> remote[p].link != LINK_DOWN)
      & (!delivered -> remote[p].link != LINK_UP)
    ==>
    var line: sequence_t;
    begin
      line := egress[p].issue;
      if delivered then
        deliver(p, distance(egress[p].base, line), line);
      end;
      egress[p].issue := next(line);
    end;
  end;

  rule "mark"
    !live(p) & egress[p].mark != head
  ==>
  var line: sequence_t;
  begin
    line := egress[p].mark;
    log[tracker[line].region] := true;
    flag_region(tracker[line].region);
    egress[p].mark := next(line);
  end;

  rule "acknowledge"
    remote[p].ack_valid
  ==>
  begin
    if live(p) & !div2_reset then
      take_ack(p, remote[p].ack);
    end;
    remote[p].ack_valid := false;
    undefine remote[p].ack;
  end;

  -- LINK LAYER
  rule "retrain start"
    remote[p].link != LINK_DOWN & !remote[p].sideband_valid & faults > 0
  ==>
  begin
    faults := faults - 1;
    remote[p].link := LINK_RETRAIN;
    send_message(p, RETRAIN_START);
  end;

  rule "retrain done"
    remote[p].link = LINK_RETRAIN & !remote[p].sideband_valid
  ==>
  begin
    remote[p].link := LINK_UP;
    send_message(p, RETRAIN_DONE);
  end;

  rule "link down"
    remote[p].link != LINK_DOWN & !remote[p].sideband_valid & faults > 0
  ==>
  begin
    faults := faults - 1;
    remote[p].link := LINK_DOWN;
    undefine remote[p].received;
    send_message(p, PATH_DOWN);
  end;

  -- The remote restarts at 0 only after the block has taken PATH_DOWN and every
  -- acknowledge of the old numbering has drained.
  rule "link up"
    remote[p].link = LINK_DOWN & !remote[p].sideband_valid
    & egress[p].state = DOWN & !remote[p].ack_valid
  ==>
  begin
    remote[p].link := LINK_UP;
    remote[p].expect := 0;
    remote[p].received := false;
    send_message(p, PATH_UP);
  end;
end;

-- DIV2 RESET
rule "div2 reset"
  !div2_reset & faults > 0
==>
begin
  faults := faults - 1;
  div2_reset := true;
  for p: path_t do
    if live(p) then
      egress[p].issue := egress[p].ack;
    end;
  end;
end;

rule "div2 reset end"
  div2_reset
==>
begin
  div2_reset := false;
end;

-- RESYNC
-- A region enters the table as it is offered, and only into an empty offer
-- register. The copy engine takes one region at a time and reads it at the take,
-- the most stale moment.
ruleset s: slot_t; r: region_t do
  rule "offer region"
    (forall p: path_t do live(p) end)
    & !table[s].valid & log[r] & !in_table(r) & !offer.valid
  ==>
  begin
    table[s].valid := true;
    table[s].region := r;
    table[s].flag := false;
    table[s].done := false;
    offer.valid := true;
    offer.slot := s;
    offer.region := r;
  end;
end;

rule "take region"
  offer.valid & !copy.active
==>
begin
  copy.active := true;
  copy.region := offer.region;
  copy.current := true;
  for p: path_t do
    copy.written[p] := false;
  end;
  undefine offer;
  offer.valid := false;
end;

-- a copy to a lost path waits for the path to return
ruleset p: path_t do
  rule "copy write"
    copy.active & !copy.written[p]
    & remote[p].link != LINK_DOWN
  ==>
  begin
    copy.written[p] := true;
    remote[p].replica[copy.region] := copy.current;
  end;
end;

rule "region done"
  copy.active
  & forall p: path_t do copy.written[p] end
==>
var r: region_t;
begin
  r := copy.region;
  undefine copy;
  copy.active := false;
  done_received(r);
end;

-- The engine may name a region again after its copy is done, but not while it
-- copies the region again, since such a done counts for the new copy.
ruleset r: region_t do
  rule "repeated done"
    repeats > 0 & !(copy.active & copy.region = r)
  ==>
  begin
    repeats := repeats - 1;
    done_received(r);
  end;
end;

-- OWNERSHIP
invariant "pointers in order"
  forall p: path_t do
    (live(p) ->
      distance(retire, egress[p].ack) <= distance(retire, egress[p].issue)
      & distance(retire, egress[p].issue) <= outstanding())
    & (!live(p) -> distance(retire, egress[p].mark) <= outstanding())
  end;

-- DATA
invariant "replicas agree or region dirty"
  forall r: region_t do
    (retire = head & !in_table(r)
     & !(offer.valid & offer.region = r) & !(copy.active & copy.region = r))
    -> (log[r] | forall p: path_t do remote[p].replica[r] end)
  end;

-- END OF TRAFFIC
-- Mesh writes and link faults may end at any point. From then on the block must
-- reach the resynchronized idle state, and there the environment starts a new
-- round. The checker counts a state whose only successor is itself as a
-- deadlock, so the idle state must move on. Any other state without a way out
-- is a real deadlock.
function resynchronized(): boolean;
begin
  return !writing & faults = 0 & retire = head & !div2_reset
    & (forall s: slot_t do !table[s].valid end)
    & !offer.valid & !copy.active
    & (forall r: region_t do !log[r] end)
    & (forall p: path_t do
         egress[p].state = LIVE & remote[p].link = LINK_UP
         & !remote[p].sideband_valid & !remote[p].ack_valid
         & forall r: region_t do remote[p].replica[r] end
       end);
end;

rule "traffic ends"
  writing
==>
begin
  writing := false;
  faults := 0;
end;

rule "traffic resumes"
  resynchronized()
==>
begin
  writing := true;
  faults := FAULTS;
  repeats := REPEATS;
end;
