-- SIZES
const
  DEPTH: 2;
  SEQUENCE: 8;
  REGIONS: 2;                        -- two regions to a log word
  WORDS: (REGIONS + 1) / 2;
  FAULTS: 2;                         -- retrains and losses in one run
  SWEEPS: 1;

-- TYPES
type
  sequence_t: 0..SEQUENCE - 1;
  index_t: 0..DEPTH - 1;
  region_t: 0..REGIONS - 1;
  word_t: 0..WORDS - 1;
  choice_t: 0..REGIONS;              -- REGIONS stands for none
  phase_t: 0..3;
  step_t: enum {EDGE_INPUTS, CORE};
  path_state_t: enum {DOWN, UP_WAIT, LIVE, RETRAIN};
  link_state_t: enum {LINK_UP, LINK_RETRAIN, LINK_DOWN};
  message_t: enum {NO_MESSAGE, PATH_UP, PATH_DOWN, RETRAIN_START, RETRAIN_DONE};
  adapter_t: enum {HOLD, TAKE, LOSE};
  operation_t: enum {SET_BIT, CLEAR_BIT};
  requester_t: enum {WALKER_A, WALKER_B, RESYNC};

  entry_t: record
    line: sequence_t;                  -- checking only
    region: region_t;
  end;

  copy_t: record
    live: boolean;
    ack: sequence_t;
  end;

  egress_t: record
    state: path_state_t;
    ack: sequence_t;
    issue: sequence_t;
    flit_valid: boolean;
    flit_line: sequence_t;
    landed: boolean;
    ack_port: boolean;                 -- carries the remote's newest number
    sideband: message_t;               -- captured, applied next cycle
    near: copy_t;                      -- registered at the egress
    far: copy_t;                       -- registered beside the merge
  end;

  remote_t: record
    link: link_state_t;
    expect: sequence_t;
  end;

  abstract_path_t: record
    state: path_state_t;
    ack: sequence_t;
  end;

  walker_t: record
    mark: sequence_t;
    index: index_t;
  end;

  operation_record_t: record
    valid: boolean;
    kind: operation_t;
    region: region_t;
    data: array [region_t] of boolean; -- word as read or forwarded
  end;

  filter_t: record
    valid: boolean;
    region: region_t;
  end;

  resync_t: record
    valid: boolean;
    region: region_t;
    flag: boolean;
    copying: boolean;
    done: boolean;
    hold: sequence_t;
    passed: boolean;
  end;

-- STATE
var
  phase: phase_t;
  step: step_t;
  faults: 0..FAULTS;
  sweeps: 0..SWEEPS;

  head: sequence_t;
  head_index: index_t;
  retire: sequence_t;
  retire_index: index_t;
  tracker: array [index_t] of entry_t;
  allocated: boolean;                -- a line was taken last cycle
  distribute: array [0..1] of boolean;
  write_stage: boolean;
  written: sequence_t;

  egress: egress_t;                  -- path A, cycle by cycle
  remote: remote_t;
  other: abstract_path_t;            -- path B as the merge sees it
  walker_a: walker_t;
  walker_b: walker_t;

  log: array [region_t] of boolean;
  operation: operation_record_t;     -- writes this cycle
  filter: filter_t;
  sweep_pending: boolean;
  entry: resync_t;
  needed: array [region_t] of boolean;  -- marks that must reach the log

  -- inputs for a cycle that ends on a div2 edge
  adapter: adapter_t;
  send_ack: boolean;
  other_ack: boolean;
  event: message_t;
  other_event: message_t;

-- ARITHMETIC
function distance(first: sequence_t; last: sequence_t): sequence_t;
begin
  return (last + SEQUENCE - first) % SEQUENCE;
end;

function next(value: sequence_t): sequence_t;
begin
  return (value + 1) % SEQUENCE;
end;

function next_index(value: index_t): index_t;
begin
  return (value + 1) % DEPTH;
end;

-- ring index of a line in flight, from RETIRE's own index
function index_of(line: sequence_t): index_t;
begin
  return (retire_index + distance(retire, line)) % DEPTH;
end;

function word_of(r: region_t): word_t;
begin
  return r / 2;
end;

function live(state: path_state_t): boolean;
begin
  return state = LIVE | state = RETRAIN;
end;

function pipe_empty(): boolean;
begin
  return !distribute[0] & !distribute[1] & !write_stage;
end;

function sweep_hold(): boolean;
begin
  return sweep_pending;
end;

-- WALKERS AND BANK
function walking_a(): boolean;
begin
  return !egress.far.live & walker_a.mark != head & !sweep_hold();
end;

function walking_b(): boolean;
begin
  return other.state != LIVE & walker_b.mark != head & !sweep_hold();
end;

function filter_hit(r: region_t): boolean;
begin
  return filter.valid & filter.region = r;
end;

-- The entry asks for its clear itself and stays valid, taking flags, until the
-- bank accepts it. A flag set before then cancels the clear.
function clearing(): boolean;
begin
  return entry.valid & entry.done & entry.passed & !entry.flag;
end;

function request_region(q: requester_t): region_t;
begin
  switch q
  case WALKER_A: return tracker[walker_a.index].region;
  case WALKER_B: return tracker[walker_b.index].region;
  else return entry.region;
  end;
end;

function wants_bank(q: requester_t): boolean;
var asking: boolean;
begin
  switch q
  case WALKER_A: asking := walking_a();
  case WALKER_B: asking := walking_b();
  else asking := clearing() & !sweep_hold();
  end;
  if !asking then
    return false;
  end;
  if q != RESYNC & filter_hit(request_region(q)) then
    return false;
  end;
  -- a busy bank forwards only to the word that it is writing
  if operation.valid then
    return word_of(request_region(q)) = word_of(operation.region);
  end;
  return true;
end;

function bank_requests(): 0..3;
var count: 0..3;
begin
  count := 0;
  for q: requester_t do
    if wants_bank(q) then count := count + 1; end;
  end;
  return count;
end;

-- COMPLETION
function freed_a(): sequence_t;
begin
  if egress.far.live then return egress.far.ack; else return walker_a.mark; end;
end;

function freed_b(): sequence_t;
begin
  if other.state = LIVE then return other.ack; else return walker_b.mark; end;
end;

function limit(): sequence_t;
begin
  if distance(retire, freed_a()) <= distance(retire, freed_b()) then
    return freed_a();
  else
    return freed_b();
  end;
end;

-- ALLOCATION
function can_allocate(): boolean;
begin
  return !allocated & distance(retire, head) < DEPTH & !sweep_hold()
    & egress.state != UP_WAIT & other.state != UP_WAIT;
end;

-- RESYNC WALKER
-- runs while the merge sees both paths live and scans from region 0
function stream_region(): choice_t;
begin
  if entry.valid | !egress.far.live | other.state != LIVE then
    return REGIONS;
  end;
  for r: region_t do
    if log[r] then return r; end;
  end;
  return REGIONS;
end;

-- CANONICAL FORM
-- Numbers are kept relative to RETIRE and ring indices relative to its index.
-- Rules compare numbers only modulo SEQUENCE, so nothing is lost.
procedure normalize();
var shift: sequence_t;
    turn: index_t;
    moved: array [index_t] of entry_t;
begin
  shift := retire;
  turn := retire_index;
  if shift = 0 & turn = 0 then
    return;
  end;

  for i: index_t do
    moved[i] := tracker[(i + turn) % DEPTH];
    if !isundefined(moved[i].line) then
      moved[i].line := distance(shift, moved[i].line);
    end;
  end;
  tracker := moved;

  head := distance(shift, head);
  head_index := (head_index + DEPTH - turn) % DEPTH;
  written := distance(shift, written);
  retire := 0;
  retire_index := 0;

  if !isundefined(egress.ack) then egress.ack := distance(shift, egress.ack); end;
  if !isundefined(egress.issue) then egress.issue := distance(shift, egress.issue); end;
  if egress.flit_valid then egress.flit_line := distance(shift, egress.flit_line); end;
  if !isundefined(egress.near.ack) then egress.near.ack := distance(shift, egress.near.ack); end;
  if !isundefined(egress.far.ack) then egress.far.ack := distance(shift, egress.far.ack); end;
  if !isundefined(remote.expect) then remote.expect := distance(shift, remote.expect); end;
  if !isundefined(other.ack) then other.ack := distance(shift, other.ack); end;
  if !isundefined(walker_a.mark) then
    walker_a.mark := distance(shift, walker_a.mark);
    walker_a.index := (walker_a.index + DEPTH - turn) % DEPTH;
  end;
  if !isundefined(walker_b.mark) then
    walker_b.mark := distance(shift, walker_b.mark);
    walker_b.index := (walker_b.index + DEPTH - turn) % DEPTH;
  end;
  if entry.valid & entry.done & !entry.passed then
    entry.hold := distance(shift, entry.hold);
  end;
end;

-- START
-- Both paths are live with the ring empty and region 0 still dirty from the reset
-- sweep, so that its clear and the marks of a single loss can overlap.
startstate
begin
  phase := 0;
  step := CORE;
  faults := FAULTS;
  sweeps := SWEEPS;

  head := 0;
  head_index := 0;
  retire := 0;
  retire_index := 0;
  undefine tracker;
  allocated := false;
  for i := 0 to 1 do distribute[i] := false; end;
  write_stage := false;
  written := 0;

  undefine egress;
  egress.state := LIVE;
  egress.ack := 0;
  egress.issue := 0;
  egress.flit_valid := false;
  egress.landed := false;
  egress.ack_port := false;
  egress.sideband := NO_MESSAGE;
  egress.near.live := true;
  egress.near.ack := 0;
  egress.far := egress.near;
  remote.link := LINK_UP;
  remote.expect := 0;
  other.state := LIVE;
  other.ack := 0;
  undefine walker_a;
  undefine walker_b;

  for r: region_t do
    log[r] := r = 0;
    needed[r] := false;
  end;
  undefine operation;
  operation.valid := false;
  undefine filter;
  filter.valid := false;
  sweep_pending := false;
  undefine entry;
  entry.valid := false;

  undefine adapter;
  undefine send_ack;
  undefine other_ack;
  undefine event;
  undefine other_event;
end;

-- LINK INPUTS
-- Flits leave and acknowledges arrive at div2 edges and sideband messages at div4
-- edges, so these inputs are chosen only before cycles that end on such an edge.
ruleset choice: adapter_t; acknowledge: boolean; acknowledge_b: boolean;
        message: message_t; message_b: message_t do
  rule "edge inputs"
    step = EDGE_INPUTS
    & (choice != HOLD -> egress.flit_valid)
    & (choice = LOSE -> remote.link = LINK_RETRAIN)
    & (acknowledge -> !isundefined(remote.expect) & remote.link != LINK_DOWN
                      & live(egress.state) & remote.expect != egress.ack)
    & (acknowledge_b -> other.state = LIVE & other.ack != written)
    & (message != NO_MESSAGE | message_b != NO_MESSAGE -> phase = 3)
    & (message = RETRAIN_START -> remote.link != LINK_DOWN & faults > 0)
    & (message = RETRAIN_DONE -> remote.link = LINK_RETRAIN)
    & (message = PATH_DOWN -> remote.link != LINK_DOWN & faults > 0)
    & (message = PATH_UP -> remote.link = LINK_DOWN & egress.state = DOWN)
    & (message_b = PATH_DOWN -> other.state = LIVE & faults > 0)
    & (message_b = PATH_UP -> other.state = DOWN)
    & message_b != RETRAIN_START & message_b != RETRAIN_DONE
    & !(message_b = PATH_DOWN & (message = PATH_DOWN | message = RETRAIN_START) & faults < 2)
  ==>
  begin
    adapter := choice;
    send_ack := acknowledge;
    other_ack := acknowledge_b;
    event := message;
    other_event := message_b;
    step := CORE;
  end;
end;

-- CYCLE
procedure tick(line_choice: choice_t; grant: requester_t; stream: boolean;
               copy_done: boolean; sweep_command: boolean);
var edge: boolean;
    capture: boolean;
    retiring: boolean;
    retire_region: region_t;
    granted: boolean;
    clear_granted: boolean;
    accept_a: boolean;
    accept_b: boolean;
    region_a: region_t;
    region_b: region_t;
    accepted_region: region_t;
    new_operation: operation_record_t;
    new_filter: filter_t;
    start_sweep: boolean;
    stream_choice: choice_t;
    reading: boolean;
    read_line: sequence_t;
    flit_next: boolean;
    ack_next: sequence_t;
    issue_next: sequence_t;
    state_next: path_state_t;
    near_next: copy_t;
    allocate: boolean;
begin
  edge := phase % 2 = 1;
  capture := phase % 2 = 0;
  stream_choice := stream_region();

  -- COMPLETION
  retiring := retire != limit();
  if retiring then
    assert tracker[retire_index].line = retire "tracker entry holds another line";
    if egress.far.live then
      assert distance(retire, remote.expect) > 0
             & distance(retire, remote.expect) <= distance(retire, head)
             "line freed before path A received it";
    end;
    retire_region := tracker[retire_index].region;
  end;

  -- MARK WALKERS
  -- no filter hit in the cycle that the bank takes a clear
  granted := bank_requests() > 0;
  clear_granted := granted & grant = RESYNC;
  accept_a := false;
  accept_b := false;
  if walking_a() then
    assert tracker[walker_a.index].line = walker_a.mark "walker A reads another line";
    region_a := tracker[walker_a.index].region;
    accept_a := (filter_hit(region_a) & !clear_granted) | (wants_bank(WALKER_A) & grant = WALKER_A);
  end;
  if walking_b() then
    assert tracker[walker_b.index].line = walker_b.mark "walker B reads another line";
    region_b := tracker[walker_b.index].region;
    accept_b := (filter_hit(region_b) & !clear_granted) | (wants_bank(WALKER_B) & grant = WALKER_B);
  end;

  -- LOG BANK
  undefine new_operation;
  new_operation.valid := false;
  new_filter := filter;
  if granted then
    accepted_region := request_region(grant);
    new_operation.valid := true;
    new_operation.region := accepted_region;
    if clear_granted then
      new_operation.kind := CLEAR_BIT;
      undefine new_filter;
      new_filter.valid := false;
    else
      new_operation.kind := SET_BIT;
      new_filter.valid := true;
      new_filter.region := accepted_region;
    end;
    for r: region_t do
      if word_of(r) = word_of(accepted_region) then
        new_operation.data[r] := log[r];
      end;
    end;
  end;

  -- read-modify-write: the word read or forwarded, with one bit changed
  if operation.valid then
    for r: region_t do
      if word_of(r) = word_of(operation.region) then
        log[r] := operation.data[r];
      end;
    end;
    log[operation.region] := operation.kind = SET_BIT;
    if new_operation.valid then
      for r: region_t do
        if word_of(r) = word_of(operation.region) then
          new_operation.data[r] := log[r];
        end;
      end;
    end;
  end;

  -- SWEEP
  -- The sweep waits for the bank to finish its operation. It is taken as one
  -- cycle, since marks and clears are held for all of it anyway. It empties the
  -- filter too, or a region marked before it would be skipped after it.
  start_sweep := sweep_pending & !operation.valid;
  if start_sweep then
    sweep_pending := false;
    for r: region_t do
      log[r] := false;
      needed[r] := false;
    end;
    undefine new_filter;
    new_filter.valid := false;
  end;
  if sweep_command then
    sweeps := sweeps - 1;
    sweep_pending := true;
  end;
  operation := new_operation;
  filter := new_filter;

  -- MARK REPORTS
  if accept_a then needed[region_a] := true; end;
  if accept_b then needed[region_b] := true; end;

  -- RESYNC TABLE
  if clear_granted then
    needed[entry.region] := false;
    undefine entry;
    entry.valid := false;
  elsif entry.valid & entry.done & entry.passed & entry.flag then
    undefine entry;
    entry.valid := false;
  elsif entry.valid then
    if (accept_a & region_a = entry.region) | (accept_b & region_b = entry.region)
       | (retiring & retire_region = entry.region) then
      entry.flag := true;
    end;
    if copy_done then
      entry.copying := false;
      entry.done := true;
      -- a line retiring in the same cycle counts as passed
      entry.passed := retire = head | (retiring & next(retire) = head);
      if !entry.passed then entry.hold := head; end;
    elsif entry.done & !entry.passed then
      if retiring & next(retire) = entry.hold then
        entry.passed := true;
        undefine entry.hold;
      end;
    end;
  elsif stream then
    entry.valid := true;
    entry.region := stream_choice;
    entry.flag := false;
    entry.copying := true;
    entry.done := false;
    entry.passed := false;
  end;

  -- PATH A READ SLOT
  reading := edge & egress.state = LIVE & egress.issue != written;
  if reading then
    read_line := egress.issue;
    assert distance(retire, read_line) < distance(retire, head) "read of a freed slot";
    assert distance(read_line, written) > 0 & distance(read_line, written) <= DEPTH
           "read of a slot not yet written";
  end;

  -- PATH A CAPTURE
  state_next := egress.state;
  if capture & live(egress.state) then
    ack_next := egress.ack;
    if egress.ack_port then
      assert distance(egress.ack, remote.expect) > 0
             & distance(egress.ack, remote.expect) <= distance(egress.ack, head)
             "acknowledge out of range";
      ack_next := remote.expect;
    end;

    -- R3: the issue pointer never falls below the acknowledge pointer
    issue_next := egress.issue;
    if egress.landed then issue_next := next(issue_next); end;
    if distance(egress.ack, issue_next) < distance(egress.ack, ack_next) then
      issue_next := ack_next;
    end;

    switch egress.sideband
    case RETRAIN_START:
      issue_next := ack_next;
      state_next := RETRAIN;
    case RETRAIN_DONE:
      issue_next := ack_next;
      state_next := LIVE;
    case PATH_DOWN:
      state_next := DOWN;
    case PATH_UP:
      error "unexpected PATH_UP on a live path";
    end;
    egress.ack := ack_next;
    egress.issue := issue_next;
  elsif capture then
    switch egress.sideband
    case PATH_UP:
      if egress.state = DOWN then state_next := UP_WAIT;
      else error "unexpected PATH_UP in UP_WAIT"; end;
    case PATH_DOWN:
      if egress.state = UP_WAIT then state_next := DOWN;
      else error "unexpected PATH_DOWN on a lost path"; end;
    case RETRAIN_START, RETRAIN_DONE:
      if egress.state = DOWN then error "unexpected retrain message on a lost path"; end;
    end;
  end;
  if capture then
    egress.landed := false;
    egress.ack_port := false;
    egress.sideband := NO_MESSAGE;
  end;

  -- up-wait exit, with allocation stalled
  if egress.state = UP_WAIT & state_next = UP_WAIT & pipe_empty() & walker_a.mark = head then
    state_next := LIVE;
    egress.ack := head;
    egress.issue := head;
    remote.expect := head;
  end;

  -- PATH A EDGE
  if edge then
    flit_next := egress.flit_valid;
    if adapter != HOLD then
      if (remote.link = LINK_UP | remote.link = LINK_RETRAIN) & adapter = TAKE
         & egress.flit_line = remote.expect then
        remote.expect := next(remote.expect);
      end;
      flit_next := false;
    end;
    if egress.state = DOWN then
      flit_next := false;
    end;
    if reading & !flit_next then
      assert distance(egress.ack, read_line) < distance(egress.ack, head) "flit loaded below the acknowledge";
      egress.flit_line := read_line;
      flit_next := true;
      egress.landed := true;
    end;
    egress.flit_valid := flit_next;
    if !flit_next then undefine egress.flit_line; end;
    egress.ack_port := send_ack;

    -- link layer
    if phase = 3 then
      switch event
      case RETRAIN_START:
        faults := faults - 1;
        remote.link := LINK_RETRAIN;
      case RETRAIN_DONE:
        remote.link := LINK_UP;
      case PATH_DOWN:
        faults := faults - 1;
        remote.link := LINK_DOWN;
      case PATH_UP:
        remote.link := LINK_UP;
      end;
      egress.sideband := event;
    end;
  end;

  -- merge copies, and the walker taking over the acknowledge pointer
  near_next.live := live(egress.state);
  if !isundefined(egress.ack) then near_next.ack := egress.ack; else undefine near_next.ack; end;
  if egress.far.live & !egress.near.live then
    walker_a.mark := egress.near.ack;
    walker_a.index := index_of(egress.near.ack);
  elsif accept_a then
    walker_a.mark := next(walker_a.mark);
    walker_a.index := next_index(walker_a.index);
  end;
  if egress.near.live & !egress.far.live then
    undefine walker_a;
  end;
  egress.far := egress.near;
  egress.near := near_next;
  egress.state := state_next;
  if state_next = DOWN then
    undefine egress.issue;
  end;
  if !live(egress.state) & !egress.near.live & !egress.far.live then
    undefine egress.ack;
    undefine egress.near.ack;
    undefine egress.far.ack;
    undefine remote.expect;
  end;

  -- PATH B
  if accept_b then
    walker_b.mark := next(walker_b.mark);
    walker_b.index := next_index(walker_b.index);
  end;
  if edge & other_ack then
    other.ack := next(other.ack);
  end;
  if phase = 3 then
    switch other_event
    case PATH_DOWN:
      faults := faults - 1;
      walker_b.mark := other.ack;
      walker_b.index := index_of(other.ack);
      undefine other.ack;
      other.state := DOWN;
    case PATH_UP:
      other.state := UP_WAIT;
    end;
  end;
  if other.state = UP_WAIT & pipe_empty() & walker_b.mark = head then
    other.state := LIVE;
    other.ack := head;
    undefine walker_b;
  end;

  -- RETIRE
  if retiring then
    undefine tracker[retire_index];
    retire := next(retire);
    retire_index := next_index(retire_index);
  end;

  -- ALLOCATION AND DISTRIBUTION
  if !edge & write_stage then
    write_stage := false;
    written := next(written);
  end;
  assert !(write_stage & distribute[1]) "distribution collides with a waiting write";
  if distribute[1] then write_stage := true; end;
  distribute[1] := distribute[0];
  allocate := line_choice != REGIONS;
  distribute[0] := allocate;
  if allocate then
    tracker[head_index].line := head;
    tracker[head_index].region := line_choice;
    head := next(head);
    head_index := next_index(head_index);
  end;
  allocated := allocate;

  undefine adapter;
  undefine send_ack;
  undefine other_ack;
  undefine event;
  undefine other_event;
  phase := (phase + 1) % 4;
  if phase % 2 = 1 then step := EDGE_INPUTS; else step := CORE; end;
  normalize();
end;

ruleset line_choice: choice_t; grant: requester_t; stream: boolean;
        copy_done: boolean; sweep_command: boolean do
  rule "cycle"
    step = CORE
    & (line_choice != REGIONS -> can_allocate())
    & (stream -> stream_region() != REGIONS)
    & (copy_done -> entry.valid & entry.copying)
    & (sweep_command -> sweeps > 0 & !sweep_hold())
    & (bank_requests() > 0 -> wants_bank(grant))
    & (bank_requests() = 0 -> grant = WALKER_A)
  ==>
  begin
    tick(line_choice, grant, stream, copy_done, sweep_command);
  end;
end;


-- OWNERSHIP
invariant "pointers in order"
  (live(egress.state) ->
     distance(retire, egress.ack) <= distance(retire, egress.issue)
     & distance(retire, egress.issue) <= distance(retire, written))
  & (!egress.far.live -> distance(retire, walker_a.mark) <= distance(retire, head))
  & (other.state != LIVE -> distance(retire, walker_b.mark) <= distance(retire, head))
  & distance(written, head)
    = (distribute[0] ? 1 : 0) + (distribute[1] ? 1 : 0) + (write_stage ? 1 : 0);

-- DIRTY RECORD
invariant "no mark lost"
  (!operation.valid & !clearing() & !sweep_hold())
  -> forall r: region_t do needed[r] -> log[r] end;

-- PROGRESS
-- From every state at the start of a div4 period, a cooperative environment must
-- bring the block back to a drained and resynchronized idle state: flits taken,
-- acknowledges sent, links retrained and restored, copies reported done, and no
-- new writes, faults or sweeps. The rule runs those cycles itself, so that the
-- check costs no stored states, and fails if they take too long.
const
  DRAIN_LIMIT: 200;

function resynchronized(): boolean;
begin
  return retire = head & written = head & !operation.valid & !entry.valid
    & !sweep_hold() & egress.state = LIVE & egress.far.live & other.state = LIVE
    & remote.link = LINK_UP & !egress.flit_valid
    & forall r: region_t do !log[r] end;
end;

function first_requester(): requester_t;
begin
  for q: requester_t do
    if wants_bank(q) then return q; end;
  end;
  return WALKER_A;
end;

procedure cooperate();
begin
  adapter := egress.flit_valid ? TAKE : HOLD;
  send_ack := !isundefined(remote.expect) & remote.link != LINK_DOWN
              & live(egress.state) & remote.expect != egress.ack;
  other_ack := other.state = LIVE & other.ack != written;
  event := NO_MESSAGE;
  other_event := NO_MESSAGE;
  if phase = 3 then
    if remote.link = LINK_RETRAIN then
      event := RETRAIN_DONE;
    elsif remote.link = LINK_DOWN & egress.state = DOWN then
      event := PATH_UP;
    end;
    if other.state = DOWN then
      other_event := PATH_UP;
    end;
  end;
  step := CORE;
end;

rule "drain"
  step = CORE & phase = 0 & !resynchronized()
==>
var cycles: 0..DRAIN_LIMIT;
begin
  cycles := 0;
  while !resynchronized() do
    if cycles = DRAIN_LIMIT then
      error "no progress with a cooperative environment";
    end;
    if step = EDGE_INPUTS then
      cooperate();
    end;
    tick(REGIONS, first_requester(), stream_region() != REGIONS,
         entry.valid & entry.copying, false);
    cycles := cycles + 1;
  end;
end;
