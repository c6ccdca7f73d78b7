-- SIZES
-- Release 2 writes one line more than the ring holds, so that an admitted line can meet a full
-- tracker. Its run leaves out faults and LOG_CLEAR, which the release 1 run covers, to stay
-- within the time limit.
const
  RELEASE: 1;                        -- admission of release 1.x or 2.0, set by make
  ADMIT_ROOM: 3;                     -- release 2 only
  DEPTH: RELEASE = 2 ? 3 : 2;
  SEQUENCE: 4 * DEPTH;
  REGIONS: 2;                        -- both in one log word and bank
  QUEUE: 5;                          -- mark queue entries per walker
  SETTLE: 3;                         -- last count of the UP_WAIT settle counter, 15 in the RTL
  LINES: RELEASE = 2 ? DEPTH + 1 : 1; -- lines written in one run
  FAULTS: RELEASE = 2 ? 0 : 2;       -- retrains and losses in one run
  SWEEPS: RELEASE = 2 ? 0 : 1;
  BEAT1: REGIONS;                    -- mesh input: beat 1 of the line in the ingress
  NO_BEAT: REGIONS + 1;

-- TYPES
type
  sequence_t: 0..SEQUENCE - 1;
  index_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  region_t: 0..REGIONS - 1;
  mesh_t: 0..REGIONS + 1;            -- beat 0 of a line in that region, BEAT1 or NO_BEAT
  word_t: array [region_t] of boolean;
  phase_t: 0..3;
  settle_t: 0..SETTLE;
  step_t: enum {EDGE_INPUTS, CORE};
  ingress_t: enum {IN_EMPTY, IN_BEAT0, IN_LINE};
  path_state_t: enum {DOWN, UP_WAIT, LIVE, RETRAIN};
  link_state_t: enum {LINK_UP, LINK_RETRAIN, LINK_DOWN};
  message_t: enum {NO_MESSAGE, PATH_UP, PATH_DOWN, RETRAIN_START, RETRAIN_DONE};
  adapter_t: enum {HOLD, TAKE, LOSE};

  entry_t: record
    line: sequence_t;                  -- checking only
    region: region_t;
  end;

  egress_t: record
    state: path_state_t;
    settle: settle_t;
    caught_up_seen: boolean;           -- mark_caught_up_q
    base: sequence_t;
    ack: sequence_t;
    ack_number: sequence_t;            -- path number of the newest line acknowledged
    issue: sequence_t;
    sent: sequence_t;
    write_valid: boolean;
    write_number: sequence_t;          -- path number of the next line distributed
    read_pending: boolean;
    read_current: boolean;
    read_line: sequence_t;
    port_valid: boolean;               -- div2 acknowledge register
    port_number: sequence_t;
    raw_valid: boolean;
    raw_number: sequence_t;
    check_valid: boolean;
    flit_valid: boolean;
    flit_line: sequence_t;
    landed: boolean;
    sideband: message_t;               -- accepted, reaches the state in phase 1
  end;

  remote_t: record
    link: link_state_t;
    expect: sequence_t;                -- path number
    received: boolean;
  end;

  other_t: record                      -- path B as the merge and the log see it
    state: path_state_t;
    settle: settle_t;
    caught_up_seen: boolean;
    ack: sequence_t;
    sideband: message_t;
  end;

  copy_t: record                       -- registered beside the merge
    live: boolean;
    ack: sequence_t;
  end;

  walker_t: record
    mark: sequence_t;
    read: sequence_t;
    index: index_t;
    issued: boolean;                   -- tracker index registered
    selected: boolean;                 -- entry registered within its group
    selected_region: region_t;
    fetched: boolean;                  -- region on the tracker port
    fetched_region: region_t;
    count: count_t;
    queue: array [index_t] of region_t;
    caught_up: boolean;
  end;

  stage_t: record
    valid: boolean;
    region: region_t;
    set: boolean;
    same: boolean;                     -- takes the word of the operation ahead
  end;

  resync_t: record
    valid: boolean;
    region: region_t;
    flag: boolean;
    done: boolean;
    hold: sequence_t;
    passed: boolean;
    kept_reached: boolean;
    renewed: boolean;
    copying: boolean;                  -- the copy engine holds the region
  end;

  scan_t: record
    valid: boolean;
    word: word_t;
  end;

-- STATE
var
  phase: phase_t;
  step: step_t;
  faults: 0..FAULTS;
  lines: 0..LINES;                   -- lines still to be written
  sweeps: 0..SWEEPS;

  -- ingress and sequencer
  ingress: ingress_t;
  ingress_region: region_t;
  admit: boolean;                    -- admit_q
  write_ready: boolean;              -- mesh_wr_ready for a beat 0
  head: sequence_t;
  head_index: index_t;
  allocated: boolean;                -- a line was allocated last cycle
  stage1: boolean;
  stage2: boolean;
  empty_seen: boolean;               -- pipe_empty_q at both egress units
  written: sequence_t;

  -- tracker and completion
  tracker: array [index_t] of entry_t;
  retire: sequence_t;
  retire_index: index_t;
  fetch_index: index_t;              -- the tracker's own retire pointer
  room_a: boolean;
  room_b: boolean;
  fetched: boolean;
  fetched_region: region_t;
  retire_report: boolean;
  retire_report_region: region_t;

  -- paths
  egress: egress_t;                  -- path A, cycle by cycle
  remote: remote_t;
  other: other_t;
  merge_a: copy_t;
  merge_b: copy_t;
  walker_a: walker_t;
  walker_b: walker_t;

  -- dirty log
  log: word_t;
  turn: boolean;                     -- walker B goes first
  read_stage: stage_t;
  modify_stage: stage_t;
  modify_word: word_t;               -- word read from the bank
  write_stage: boolean;
  write_word: word_t;
  filter_valid: boolean;
  filter_region: region_t;
  mark_report: boolean;
  mark_report_region: region_t;
  sweep_busy: boolean;
  sweep_write: boolean;
  scan_pending: boolean;
  scan_read: boolean;
  scan_load: scan_t;
  scan_mux: scan_t;
  scan_out: scan_t;
  needed: word_t;                    -- marks that must reach the log

  -- resync walker
  flight_valid: array [0..1] of boolean;
  flight_drop: array [0..1] of boolean;
  held_word: word_t;
  held_steady: boolean;
  lowest_valid: boolean;             -- lowest_bit_q is not zero
  lowest: region_t;
  table_mask: word_t;
  offer: boolean;                    -- mesh_rgn_valid
  entry: resync_t;
  head_reached: boolean;
  chosen: boolean;
  chosen_region: region_t;
  done_seen: boolean;                -- done_valid_q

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

function previous(value: sequence_t): sequence_t;
begin
  return (value + SEQUENCE - 1) % SEQUENCE;
end;

function next_index(value: index_t): index_t;
begin
  return (value + 1) % DEPTH;
end;

-- a difference taken as a signed number is not negative
function ahead_or_equal(value: sequence_t; reference: sequence_t): boolean;
begin
  return distance(reference, value) < SEQUENCE / 2;
end;

function live(state: path_state_t): boolean;
begin
  return state = LIVE | state = RETRAIN;
end;

function head_late(): sequence_t;
begin
  if allocated then return previous(head); else return head; end;
end;

function head_index_late(): index_t;
begin
  if allocated then return (head_index + DEPTH - 1) % DEPTH; else return head_index; end;
end;

function pipe_empty(): boolean;
begin
  return !stage1 & !stage2 & ingress = IN_EMPTY;
end;

function occupancy(): count_t;
begin
  return distance(retire, head);
end;

-- The completion's read pointer, one past RETIRE while a fetched entry is on the tracker port.
function read_pointer(): sequence_t;
begin
  if fetched then return next(retire); else return retire; end;
end;

function zero_word(w: word_t): boolean;
begin
  return forall r: region_t do !w[r] end;
end;

-- TRACKER READS
-- An entry is written in the cycle after its allocation, so a read in that cycle still sees
-- the old entry.
function entry_ready(i: index_t): boolean;
begin
  return !(allocated & i = head_index_late());
end;

-- LOG ARBITER
-- Grants are held in the cycle of the LOG_CLEAR command too, because a mark granted there
-- would land before the sweep and be erased by it.
function sweep_held(clear_command: boolean): boolean;
begin
  return sweep_busy | clear_command;
end;

function filter_hit(r: region_t): boolean;
begin
  return filter_valid & filter_region = r;
end;

-- RESYNC RELEASE
function reached(): boolean;
begin
  if entry.renewed then return head_reached; else return entry.kept_reached; end;
end;

function due(): boolean;
begin
  return entry.valid & entry.done & reached();
end;

function chosen_live(): boolean;
begin
  return chosen & entry.valid & entry.done & entry.passed;
end;

function clear_valid(): boolean;
begin
  return chosen_live() & !entry.flag;
end;

function clear_go(clear_command: boolean): boolean;
begin
  return !sweep_held(clear_command) & !scan_pending & !scan_read & !scan_load.valid
    & !(mark_report & mark_report_region = chosen_region)
    & (read_stage.valid | !modify_stage.valid);
end;

function running(): boolean;
begin
  return merge_a.live & merge_b.live;
end;

-- INGRESS
-- Release 1 tests the room at beat 0 itself, counting the line already inside, so the
-- sequencer's full test never holds a line. Release 2 admits beat 0 on the registered flag
-- alone, which is formed from HEAD less the completion's read pointer, and the sequencer takes
-- every line that it is offered.
function allocating(): boolean;
begin
  return ingress = IN_LINE & (RELEASE = 2 | occupancy() < DEPTH);
end;

function beat0_allowed(): boolean;
begin
  return write_ready
    & (ingress = IN_EMPTY | allocating())
    & (RELEASE = 2 | occupancy() + (ingress = IN_EMPTY ? 0 : 1) < DEPTH);
end;

function admission_room(): boolean;
begin
  return RELEASE = 1 | distance(read_pointer(), head) <= DEPTH - ADMIT_ROOM;
end;

-- The remote answers with its cumulative acknowledge. Repeats of one that path A has
-- already taken are left out, because the block ignores them.
function remote_has_news(): boolean;
begin
  return remote.link != LINK_DOWN & remote.received & !isundefined(egress.ack_number)
    & previous(remote.expect) != egress.ack_number;
end;

-- HELPERS
procedure copy_sequence(var target: sequence_t; source: sequence_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

procedure shift_sequence(var value: sequence_t; amount: sequence_t);
begin
  if !isundefined(value) then value := distance(amount, value); end;
end;

procedure raise_sequence(var value: sequence_t; amount: sequence_t);
begin
  if !isundefined(value) then value := (value + amount) % SEQUENCE; end;
end;

procedure shift_index(var value: index_t; amount: index_t);
begin
  if !isundefined(value) then value := (value + DEPTH - amount) % DEPTH; end;
end;

procedure clear_walker(var w: walker_t);
begin
  w.issued := false;
  w.selected := false;
  undefine w.selected_region;
  w.fetched := false;
  undefine w.fetched_region;
  w.count := 0;
  undefine w.queue;
end;

-- CANONICAL FORM
-- Global numbers are kept relative to RETIRE, ring indices relative to its index and path A's
-- numbers relative to BASE_A. Rules compare numbers only modulo SEQUENCE, so nothing is lost.
procedure normalize();
var shift: sequence_t;
    turn_by: index_t;
    moved: array [index_t] of entry_t;
    offset: sequence_t;
begin
  shift := retire;
  turn_by := retire_index;
  if shift != 0 | turn_by != 0 then
    for i: index_t do
      moved[i] := tracker[(i + turn_by) % DEPTH];
      shift_sequence(moved[i].line, shift);
    end;
    tracker := moved;

    head := distance(shift, head);
    written := distance(shift, written);
    retire := 0;
    head_index := (head_index + DEPTH - turn_by) % DEPTH;
    fetch_index := (fetch_index + DEPTH - turn_by) % DEPTH;
    retire_index := 0;

    shift_sequence(egress.base, shift);
    shift_sequence(egress.ack, shift);
    shift_sequence(egress.issue, shift);
    shift_sequence(egress.sent, shift);
    shift_sequence(egress.read_line, shift);
    shift_sequence(egress.flit_line, shift);
    shift_sequence(other.ack, shift);
    shift_sequence(merge_a.ack, shift);
    shift_sequence(merge_b.ack, shift);
    shift_sequence(walker_a.mark, shift);
    shift_sequence(walker_a.read, shift);
    shift_index(walker_a.index, turn_by);
    shift_sequence(walker_b.mark, shift);
    shift_sequence(walker_b.read, shift);
    shift_index(walker_b.index, turn_by);
    shift_sequence(entry.hold, shift);
  end;

  if !isundefined(egress.base) & egress.base != 0 then
    offset := egress.base;
    egress.base := 0;
    raise_sequence(egress.ack_number, offset);
    raise_sequence(egress.write_number, offset);
    raise_sequence(egress.port_number, offset);
    raise_sequence(egress.raw_number, offset);
    raise_sequence(remote.expect, offset);
  end;
end;

-- START
-- Both paths are live with the ring empty and region 0 still dirty from the reset sweep, so
-- that its clear and the marks of a single loss can overlap.
startstate
begin
  phase := 0;
  step := CORE;
  faults := FAULTS;
  lines := LINES;
  sweeps := SWEEPS;

  ingress := IN_EMPTY;
  undefine ingress_region;
  admit := true;
  write_ready := true;
  head := 0;
  head_index := 0;
  allocated := false;
  stage1 := false;
  stage2 := false;
  empty_seen := true;
  written := 0;

  undefine tracker;
  retire := 0;
  retire_index := 0;
  fetch_index := 0;
  room_a := false;
  room_b := false;
  fetched := false;
  undefine fetched_region;
  retire_report := false;
  undefine retire_report_region;

  undefine egress;
  egress.state := LIVE;
  egress.settle := 0;
  egress.caught_up_seen := false;
  egress.base := 0;
  egress.ack := 0;
  egress.ack_number := SEQUENCE - 1;
  egress.issue := 0;
  egress.sent := 0;
  egress.write_valid := false;
  egress.write_number := 0;
  egress.read_pending := false;
  egress.read_current := false;
  egress.port_valid := false;
  egress.raw_valid := false;
  egress.check_valid := false;
  egress.flit_valid := false;
  egress.landed := false;
  egress.sideband := NO_MESSAGE;
  remote.link := LINK_UP;
  remote.expect := 0;
  remote.received := false;

  undefine other;
  other.state := LIVE;
  other.settle := 0;
  other.caught_up_seen := false;
  other.ack := 0;
  other.sideband := NO_MESSAGE;
  merge_a.live := true;
  merge_a.ack := 0;
  merge_b := merge_a;

  undefine walker_a;
  walker_a.mark := 0;
  walker_a.read := 0;
  walker_a.index := 0;
  clear_walker(walker_a);
  walker_a.caught_up := true;
  walker_b := walker_a;

  for r: region_t do
    log[r] := r = 0;
    needed[r] := false;
  end;
  turn := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine modify_stage;
  modify_stage.valid := false;
  undefine modify_word;
  write_stage := false;
  undefine write_word;
  filter_valid := false;
  undefine filter_region;
  mark_report := false;
  undefine mark_report_region;
  sweep_busy := false;
  sweep_write := false;
  scan_pending := false;
  scan_read := false;
  undefine scan_load;
  scan_load.valid := false;
  scan_mux := scan_load;
  scan_out := scan_load;

  for i := 0 to 1 do
    flight_valid[i] := false;
    flight_drop[i] := false;
  end;
  for r: region_t do
    held_word[r] := false;
    table_mask[r] := false;
  end;
  held_steady := false;
  lowest_valid := false;
  undefine lowest;
  offer := false;
  undefine entry;
  entry.valid := false;
  entry.passed := false;
  entry.kept_reached := false;
  entry.renewed := false;
  head_reached := true;
  chosen := false;
  undefine chosen_region;
  done_seen := false;

  undefine adapter;
  undefine send_ack;
  undefine other_ack;
  undefine event;
  undefine other_event;
end;

-- LINK INPUTS
-- Flits leave and acknowledges arrive at div2 edges and sideband messages at div4 edges, so
-- these inputs are chosen only before cycles that end on such an edge. The adapter holds ready
-- high while its link is up, and may hold it low or drop the flit only while the link
-- retrains or is lost.
ruleset choice: adapter_t; acknowledge: boolean; acknowledge_b: boolean;
        message: message_t; message_b: message_t do
  rule "edge inputs"
    step = EDGE_INPUTS
    & (choice != HOLD -> egress.flit_valid)
    & (egress.flit_valid & remote.link = LINK_UP -> choice = TAKE)
    & (choice = LOSE -> remote.link = LINK_RETRAIN)
    & (acknowledge -> remote_has_news())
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
-- Every signal of the cycle is formed from the registers as they stand, and the registers
-- are loaded after that, as at a clock edge.
procedure tick(mesh: mesh_t; taken: boolean; copy_done: boolean; clear_command: boolean);
var edge: boolean;
    message: message_t;
    message_b: message_t;
    old_log: word_t;
    accesses: 0..4;

    -- sequencer
    allocate: boolean;
    dist_line: sequence_t;
    empty_now: boolean;
    admit_now: boolean;

    -- completion
    read_line: sequence_t;
    fetch: boolean;
    sample: entry_t;
    freed: array [boolean] of sequence_t;
    room: array [boolean] of boolean;
    retire_next: sequence_t;

    -- path A
    path_live: boolean;
    go_live: boolean;
    leave: boolean;
    rewind: boolean;
    state_next: path_state_t;
    ack_take: boolean;
    ack_gap: sequence_t;
    ack_number_next: sequence_t;
    ack_next: sequence_t;
    ack_now: sequence_t;
    advance: boolean;
    issue_now: sequence_t;
    ack_passes: boolean;
    read_go: boolean;
    read_keep: boolean;
    flit_load: boolean;
    delivered: boolean;
    acknowledged: sequence_t;

    -- path B
    state_b_next: path_state_t;
    go_live_b: boolean;

    -- walkers
    live_path: array [boolean] of boolean;
    issue_read: array [boolean] of boolean;
    go: array [boolean] of boolean;
    take: array [boolean] of boolean;
    caught_up: array [boolean] of boolean;
    w: walker_t;
    start: -SEQUENCE..DEPTH;

    -- log
    clearing: boolean;
    clear_take: boolean;
    op_valid: boolean;
    op_region: region_t;
    op_hit: boolean;
    op_rmw: boolean;
    op_same: boolean;
    result: word_t;
    sweep_next: boolean;
    sweep_write_next: boolean;
    scan_fire: boolean;
    scan_take: boolean;
    busy_old: boolean;

    -- resync
    mark_hit: boolean;
    retire_hit: boolean;
    done_hit: boolean;
    due_now: boolean;
    release_pick: boolean;
    chosen_wait: boolean;
    release_taken: boolean;
    insert: boolean;
    scan_request: boolean;
    arrive_keep: boolean;
    arrive_word: word_t;
    rewind_scan: boolean;
    mask_now: word_t;
    next_flight_valid: array [0..1] of boolean;
    next_flight_drop: array [0..1] of boolean;
begin
  edge := phase % 2 = 1;
  message := NO_MESSAGE;
  message_b := NO_MESSAGE;
  if phase = 1 then
    message := egress.sideband;
    message_b := other.sideband;
  end;
  old_log := log;
  busy_old := sweep_busy;

  -- BANK PORT
  accesses := 0;
  if read_stage.valid & !read_stage.same then accesses := accesses + 1; end;
  if write_stage then accesses := accesses + 1; end;
  if scan_read then accesses := accesses + 1; end;
  if sweep_write then accesses := accesses + 1; end;
  assert accesses <= 1 "two accesses to the log bank in one cycle";

  -- SEQUENCER
  allocate := allocating();
  if allocate then
    assert occupancy() < DEPTH "admitted line meets a full tracker";
  end;
  if stage1 then dist_line := (head + SEQUENCE - 2) % SEQUENCE; else dist_line := previous(head); end;
  empty_now := pipe_empty();
  admit_now := admission_room() & !sweep_busy & egress.state != UP_WAIT & other.state != UP_WAIT;

  -- COMPLETION
  -- The fetch pointer is RETIRE, or one past it while a fetched entry is on the tracker port.
  read_line := read_pointer();
  fetch := room_a & room_b;
  if fetch then
    assert entry_ready(fetch_index) "retire read of an entry not yet written";
    sample := tracker[fetch_index];
    assert sample.line = read_line "tracker entry holds another line";
    if merge_a.live & live(egress.state) & !isundefined(remote.expect) then
      assert distance(retire, (egress.base + remote.expect) % SEQUENCE) > distance(retire, read_line)
             "line freed before path A received it";
    end;
  end;
  retire_next := retire;
  if fetched then retire_next := next(retire); end;

  -- Room after this cycle's fetch, from the merge's copies and the mark pointers as they stand.
  if merge_a.live then freed[false] := merge_a.ack; else freed[false] := walker_a.mark; end;
  if merge_b.live then freed[true] := merge_b.ack; else freed[true] := walker_b.mark; end;
  for path: boolean do
    room[path] := freed[path] != read_line & ahead_or_equal(freed[path], read_line)
                  & !(fetch & freed[path] = next(read_line));
  end;

  -- PATH A STATE
  path_live := live(egress.state);
  go_live := egress.state = UP_WAIT & message != PATH_DOWN & egress.settle = SETTLE
             & empty_seen & egress.caught_up_seen & written = head_late();
  leave := path_live & message = PATH_DOWN;
  rewind := (path_live & message = RETRAIN_START) | (egress.state = LIVE & message = RETRAIN_DONE);

  state_next := egress.state;
  switch egress.state
  case DOWN:
    switch message
    case PATH_UP: state_next := UP_WAIT;
    case NO_MESSAGE:
    else error "unexpected sideband message on a lost path";
    end;
  case UP_WAIT:
    switch message
    case PATH_DOWN: state_next := DOWN;
    case PATH_UP: error "unexpected PATH_UP in UP_WAIT";
    else if go_live then state_next := LIVE; end;
    end;
  case LIVE:
    switch message
    case PATH_DOWN: state_next := DOWN;
    case RETRAIN_START: state_next := RETRAIN;
    case PATH_UP: error "unexpected PATH_UP on a live path";
    end;
  case RETRAIN:
    switch message
    case PATH_DOWN: state_next := DOWN;
    case RETRAIN_DONE: state_next := LIVE;
    case PATH_UP: error "unexpected PATH_UP on a live path";
    end;
  end;

  -- PATH A ACKNOWLEDGE CHECK
  -- The gap is taken in path numbers, so BASE_A does not enter it.
  ack_take := false;
  if !edge & egress.check_valid & path_live then
    ack_gap := distance(egress.ack_number, egress.raw_number);
    ack_number_next := egress.raw_number;
    ack_next := (egress.base + egress.raw_number + 1) % SEQUENCE;
    if ack_gap != 0 then
      if ack_gap > distance(egress.ack, egress.sent) then
        error "acknowledge out of range";
      end;
      ack_take := true;
    end;
  end;
  if path_live then
    ack_now := egress.ack;
    if ack_take then ack_now := ack_next; end;
  end;

  -- PATH A READ SLOT
  advance := !edge & egress.landed & egress.read_current;
  ack_passes := false;
  read_go := false;
  if path_live then
    issue_now := egress.issue;
    if advance then issue_now := next(issue_now); end;
    if ack_take then
      ack_passes := ack_next != issue_now & ahead_or_equal(ack_next, issue_now);
    end;
    read_go := !edge & egress.state = LIVE & issue_now != written;
  end;
  read_keep := read_go & !(ack_passes | rewind | leave);
  if read_go then
    assert distance(retire, issue_now) < occupancy() "read of a freed slot";
    assert distance(issue_now, written) > 0 & distance(issue_now, written) <= DEPTH
           "read of a slot not yet written";
  end;

  -- PATH A FLIT PORT AND REMOTE
  flit_load := edge & egress.read_pending & (!egress.flit_valid | adapter != HOLD);
  if edge & send_ack then
    acknowledged := previous(remote.expect);
  end;
  if edge & egress.flit_valid & adapter = TAKE
     & (remote.link = LINK_UP | remote.link = LINK_RETRAIN) then
    if distance(egress.base, egress.flit_line) = remote.expect then
      assert distance(retire, egress.flit_line) < occupancy() "remote received a freed line";
      remote.expect := next(remote.expect);
      remote.received := true;
    end;
  end;

  -- PATH B STATE
  state_b_next := other.state;
  switch message_b
  case PATH_DOWN:
    state_b_next := DOWN;
  case PATH_UP:
    state_b_next := UP_WAIT;
  end;
  go_live_b := other.state = UP_WAIT & message_b != PATH_DOWN & other.settle = SETTLE
               & empty_seen & other.caught_up_seen & written = head_late();
  if go_live_b then state_b_next := LIVE; end;

  -- MARK WALKERS
  live_path[false] := merge_a.live;
  live_path[true] := merge_b.live;
  for path: boolean do
    if path then w := walker_b; else w := walker_a; end;
    issue_read[path] := !live_path[path] & w.read != head_late()
      & w.count + (w.issued ? 1 : 0) + (w.selected ? 1 : 0) + (w.fetched ? 1 : 0) < QUEUE;
    go[path] := w.count > 0 & !sweep_held(clear_command) & !scan_pending
                & (read_stage.valid | !modify_stage.valid);
    caught_up[path] := w.mark = head;
  end;

  -- LOG ARBITER
  -- A clear request holds off both walkers, and the walkers take turns.
  clearing := clear_valid();
  take[false] := !clearing & go[false] & (!turn | !go[true]);
  take[true] := !clearing & go[true] & (turn | !go[false]);
  clear_take := clearing & clear_go(clear_command);
  op_valid := clear_take | take[false] | take[true];
  op_hit := false;
  op_rmw := false;
  op_same := false;
  if op_valid then
    if clearing then
      op_region := chosen_region;
    elsif take[false] then
      op_region := walker_a.queue[0];
      op_hit := filter_hit(op_region);
    else
      op_region := walker_b.queue[0];
      op_hit := filter_hit(op_region);
    end;
    op_same := read_stage.valid;
    op_rmw := !op_hit;
  end;

  -- modify stage: the bank word, or the word of the operation ahead, with one bit changed
  if modify_stage.valid then
    if modify_stage.same then result := write_word; else result := modify_word; end;
    result[modify_stage.region] := modify_stage.set;
  end;

  -- SWEEP
  -- With one word in the model, the sweep writes for a single cycle.
  sweep_next := sweep_busy;
  if clear_command then
    sweep_next := true;
  elsif sweep_write then
    sweep_next := false;
  end;
  sweep_write_next := sweep_busy & sweep_next & !read_stage.valid & !modify_stage.valid;

  -- SCAN READ
  scan_fire := scan_pending & !sweep_next & !modify_stage.valid;

  -- RESYNC TABLE
  -- Marks and retires in a region held at the offer set its flag too.
  mark_hit := mark_report & entry.valid & entry.region = mark_report_region;
  retire_hit := retire_report & entry.valid & entry.region = retire_report_region;
  done_hit := done_seen & entry.valid;
  due_now := due();
  release_pick := due_now & !chosen;
  chosen_wait := clearing & !clear_go(clear_command);
  release_taken := chosen_live() & !chosen_wait;
  insert := running() & !zero_word(held_word) & held_steady & !entry.valid & !offer;
  for r: region_t do
    mask_now[r] := entry.valid & entry.region = r;
  end;

  -- RESYNC SCAN
  scan_request := running() & !sweep_busy & (!flight_valid[1] | scan_out.valid)
                  & !clearing & zero_word(held_word);
  scan_take := scan_request & !sweep_busy & !scan_pending;
  arrive_keep := scan_out.valid & !flight_drop[0] & !sweep_busy;
  if scan_out.valid then
    for r: region_t do
      arrive_word[r] := scan_out.word[r] & !table_mask[r];
    end;
  end;
  rewind_scan := arrive_keep & !zero_word(arrive_word);

  next_flight_valid := flight_valid;
  next_flight_drop := flight_drop;
  if scan_out.valid then
    next_flight_valid[0] := flight_valid[1];
    next_flight_valid[1] := false;
    next_flight_drop[0] := flight_drop[1];
    next_flight_drop[1] := false;
  end;
  if scan_take then
    if next_flight_valid[0] then
      next_flight_valid[1] := true;
      next_flight_drop[1] := false;
    else
      next_flight_valid[0] := true;
      next_flight_drop[0] := false;
    end;
  end;
  if rewind_scan then
    next_flight_drop := next_flight_valid;
  end;

  -- RESYNC REGISTERS
  if entry.valid then
    if release_taken then
      undefine entry;
      entry.valid := false;
      entry.passed := false;
      entry.kept_reached := false;
      entry.renewed := false;
    else
      if mark_hit | retire_hit then entry.flag := true; end;
      if done_hit then entry.done := true; end;
      entry.passed := due_now & !done_hit;
      entry.kept_reached := false;
      if entry.done & !isundefined(entry.hold) then
        entry.kept_reached := ahead_or_equal(retire_next, entry.hold);
      end;
      entry.renewed := done_hit;
      if done_hit then entry.hold := head; end;
      if copy_done then entry.copying := false; end;
      if taken then entry.copying := true; end;
    end;
  elsif insert then
    entry.valid := true;
    entry.region := lowest;
    entry.flag := false;
    entry.done := false;
    undefine entry.hold;
    entry.passed := false;
    entry.kept_reached := false;
    entry.renewed := false;
    entry.copying := false;
  end;
  head_reached := ahead_or_equal(retire_next, head);
  done_seen := copy_done;

  if !chosen_wait then
    chosen := release_pick;
    if release_pick then chosen_region := entry.region; else undefine chosen_region; end;
  end;
  if insert then
    offer := true;
  elsif taken then
    offer := false;
  end;

  -- lowest bit still to offer, then the held word
  if zero_word(held_word) then
    undefine lowest;
  elsif held_word[0] then
    lowest := 0;
  else
    lowest := 1;
  end;
  if busy_old then
    for r: region_t do held_word[r] := false; end;
  elsif arrive_keep then
    held_word := arrive_word;
  elsif insert then
    held_word[entry.region] := false;
  end;
  held_steady := !busy_old & !scan_out.valid & !insert;
  flight_valid := next_flight_valid;
  flight_drop := next_flight_drop;
  table_mask := mask_now;

  -- SCAN PIPELINE
  scan_out := scan_mux;
  scan_mux := scan_load;
  undefine scan_load;
  scan_load.valid := scan_read;
  if scan_read then scan_load.word := old_log; end;
  scan_read := scan_fire;
  scan_pending := scan_take | (scan_pending & !scan_fire);

  -- LOG STAGES
  if sweep_write then
    for r: region_t do log[r] := false; end;
  elsif write_stage then
    log := write_word;
  end;
  write_stage := modify_stage.valid;
  if sweep_write_next then
    for r: region_t do write_word[r] := false; end;
  elsif modify_stage.valid then
    write_word := result;
  else
    undefine write_word;
  end;
  if read_stage.valid & !read_stage.same then
    modify_word := old_log;
  else
    undefine modify_word;
  end;
  modify_stage := read_stage;
  undefine read_stage;
  read_stage.valid := op_rmw;
  if op_rmw then
    read_stage.region := op_region;
    read_stage.set := !clearing;
    read_stage.same := op_same;
  end;
  sweep_write := sweep_write_next;
  sweep_busy := sweep_next;

  -- FILTER, MARK REPORT AND THE MARKS THAT MUST STAY
  -- Marks granted before the LOG_CLEAR command are swept, those granted after it must stay.
  if clear_command | clear_take then
    filter_valid := false;
    undefine filter_region;
  elsif mark_report & !busy_old then
    filter_valid := true;
    filter_region := mark_report_region;
  end;
  if mark_report then
    needed[mark_report_region] := true;
  end;
  if clear_take then
    needed[op_region] := false;
  end;
  if clear_command then
    sweeps := sweeps - 1;
    for r: region_t do needed[r] := false; end;
  end;
  mark_report := take[false] | take[true];
  if mark_report then mark_report_region := op_region; else undefine mark_report_region; end;
  if take[false] then
    turn := true;
  elsif take[true] then
    turn := false;
  end;

  -- WALKERS
  for path: boolean do
    if path then w := walker_b; else w := walker_a; end;
    if live_path[path] then
      -- MARK follows the merge's ACK copy, and its index is worked out from HEAD's own index,
      -- a cycle late, with one correction by DEPTH.
      if path then w.mark := merge_b.ack; else w.mark := merge_a.ack; end;
      w.read := w.mark;
      start := head_index_late() - distance(w.mark, head_late());
      if start < 0 then start := start + DEPTH; end;
      if start < 0 then error "walker start index outside the ring"; end;
      w.index := start;
      clear_walker(w);
    else
      if w.fetched then
        assert w.count < DEPTH "mark queue holds more lines than the ring";
        w.queue[w.count] := w.fetched_region;
        w.count := w.count + 1;
      end;
      w.fetched := w.selected;
      if w.selected then w.fetched_region := w.selected_region; else undefine w.fetched_region; end;
      w.selected := w.issued;
      if w.issued then
        -- the read issued last cycle, at the index before the present one
        assert entry_ready((w.index + DEPTH - 1) % DEPTH) "mark read of an entry not yet written";
        assert tracker[(w.index + DEPTH - 1) % DEPTH].line = previous(w.read)
               "mark walker reads another line";
        w.selected_region := tracker[(w.index + DEPTH - 1) % DEPTH].region;
      else
        undefine w.selected_region;
      end;
      w.issued := issue_read[path];
      if issue_read[path] then
        w.read := next(w.read);
        w.index := next_index(w.index);
      end;
      if take[path] then
        w.mark := next(w.mark);
        for i := 0 to DEPTH - 2 do
          if i + 1 < w.count then w.queue[i] := w.queue[i + 1]; else undefine w.queue[i]; end;
        end;
        undefine w.queue[DEPTH - 1];
        w.count := w.count - 1;
      end;
    end;
    w.caught_up := caught_up[path];
    if path then walker_b := w; else walker_a := w; end;
  end;

  -- COMPLETION
  retire_report := fetched;
  if fetched then
    retire_report_region := fetched_region;
    undefine tracker[retire_index];
    retire := next(retire);
    retire_index := next_index(retire_index);
  else
    undefine retire_report_region;
  end;
  fetched := fetch;
  if fetch then
    fetched_region := sample.region;
    fetch_index := next_index(fetch_index);
  else
    undefine fetched_region;
  end;
  room_a := room[false];
  room_b := room[true];

  -- MERGE COPIES
  merge_a.live := path_live;
  copy_sequence(merge_a.ack, egress.ack);
  merge_b.live := live(other.state);
  copy_sequence(merge_b.ack, other.ack);

  -- PATH A FLIT REGISTER AND ACKNOWLEDGE PORT
  if edge then
    if egress.flit_valid & adapter != HOLD then
      egress.flit_valid := false;
    end;
    if !path_live then
      egress.flit_valid := false;
    elsif flit_load then
      assert ahead_or_equal(egress.read_line, egress.ack) "flit loaded below the acknowledge";
      egress.flit_valid := true;
      egress.flit_line := egress.read_line;
    end;
    if !egress.flit_valid then undefine egress.flit_line; end;
    egress.landed := flit_load;
    egress.port_valid := send_ack;
    if send_ack then egress.port_number := acknowledged; else undefine egress.port_number; end;
    egress.check_valid := egress.raw_valid & path_live;
  else
    egress.raw_valid := egress.port_valid & path_live;
    if egress.raw_valid then egress.raw_number := egress.port_number; else undefine egress.raw_number; end;
    egress.check_valid := false;
  end;

  -- PATH A POINTERS
  if path_live then
    if !edge & egress.landed & egress.read_line = egress.sent then
      egress.sent := next(egress.sent);
    end;
    if ack_take then egress.ack_number := ack_number_next; end;
    egress.ack := ack_now;
    if rewind | ack_passes then egress.issue := ack_now; else egress.issue := issue_now; end;
  end;
  if go_live then
    egress.base := head_late();
    egress.ack := head_late();
    egress.ack_number := SEQUENCE - 1;
    egress.issue := head_late();
    egress.sent := head_late();
  end;

  if !edge then
    egress.read_current := read_keep;
  elsif rewind | leave then
    egress.read_current := false;
  end;
  egress.read_pending := read_keep;
  if !edge then
    if read_keep then egress.read_line := issue_now; else undefine egress.read_line; end;
  elsif !flit_load then
    undefine egress.read_line;
  end;

  -- WRITE SLOT AND PATH NUMBERS
  if edge & egress.write_valid then
    written := next(written);
  end;
  if stage2 then
    if path_live then
      assert egress.write_number = distance(egress.base, dist_line) "path number is not G - BASE";
    end;
    egress.write_valid := true;
  elsif edge then
    egress.write_valid := false;
  end;
  if go_live then
    egress.write_number := 0;
  elsif stage2 & !isundefined(egress.write_number) then
    egress.write_number := next(egress.write_number);
  end;

  -- PATH A STATE REGISTERS
  if egress.state = UP_WAIT & state_next = UP_WAIT then
    if egress.settle != SETTLE then egress.settle := egress.settle + 1; end;
  else
    egress.settle := 0;
  end;
  egress.caught_up_seen := walker_a.caught_up;
  egress.state := state_next;
  if state_next = DOWN then
    undefine egress.base;
    undefine egress.ack;
    undefine egress.ack_number;
    undefine egress.issue;
    undefine egress.sent;
    undefine egress.write_number;
  end;
  if phase = 1 then egress.sideband := NO_MESSAGE; end;

  -- LINK LAYER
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
      undefine remote.expect;
      undefine remote.received;
    case PATH_UP:
      remote.link := LINK_UP;
      remote.expect := 0;
      remote.received := false;
    end;
    egress.sideband := event;
    if other_event = PATH_DOWN then faults := faults - 1; end;
    other.sideband := other_event;
  end;

  -- PATH B
  if edge & other_ack then
    other.ack := next(other.ack);
  end;
  if other.state = UP_WAIT & state_b_next = UP_WAIT then
    if other.settle != SETTLE then other.settle := other.settle + 1; end;
  else
    other.settle := 0;
  end;
  other.caught_up_seen := walker_b.caught_up;
  if go_live_b then other.ack := head_late(); end;
  if state_b_next = DOWN then undefine other.ack; end;
  other.state := state_b_next;
  if phase = 1 then other.sideband := NO_MESSAGE; end;

  -- INGRESS AND SEQUENCER
  empty_seen := empty_now;
  write_ready := admit;
  admit := admit_now;
  stage2 := stage1;
  stage1 := allocate;
  allocated := allocate;
  if allocate then
    assert isundefined(tracker[head_index].line) "allocation over a live tracker entry";
    tracker[head_index].line := head;
    tracker[head_index].region := ingress_region;
    head := next(head);
    head_index := next_index(head_index);
    ingress := IN_EMPTY;
    undefine ingress_region;
  end;
  if mesh < REGIONS then
    lines := lines - 1;
    ingress := IN_BEAT0;
    ingress_region := mesh;
  elsif mesh = BEAT1 then
    ingress := IN_LINE;
  end;

  undefine adapter;
  undefine send_ack;
  undefine other_ack;
  undefine event;
  undefine other_event;
  phase := (phase + 1) % 4;
  if phase % 2 = 1 then step := EDGE_INPUTS; else step := CORE; end;
  normalize();
end;

-- The mesh sends beat 1 right after beat 0, and the copy engine takes each offer at once.
ruleset mesh: mesh_t; taken: boolean; copy_done: boolean; clear_command: boolean do
  rule "cycle"
    step = CORE
    & (mesh < REGIONS -> lines > 0 & beat0_allowed())
    & ((mesh = BEAT1) = (ingress = IN_BEAT0))
    & (taken = offer)
    & (copy_done -> entry.valid & entry.copying & !entry.done & !done_seen)
    & (clear_command -> sweeps > 0 & !sweep_busy)
  ==>
  begin
    tick(mesh, taken, copy_done, clear_command);
  end;
end;


-- OWNERSHIP
invariant "pointers in order"
  (live(egress.state) ->
     distance(retire, egress.ack) <= distance(retire, egress.issue)
     & distance(retire, egress.issue) <= distance(retire, written)
     & distance(retire, egress.ack) <= distance(retire, egress.sent)
     & distance(retire, egress.sent) <= distance(retire, written))
  & (!merge_a.live -> distance(retire, walker_a.mark) <= distance(retire, walker_a.read)
                      & distance(retire, walker_a.read) <= occupancy())
  & (!merge_b.live -> distance(retire, walker_b.mark) <= distance(retire, walker_b.read)
                      & distance(retire, walker_b.read) <= occupancy())
  & occupancy() <= DEPTH
  & distance(written, head)
    = (egress.write_valid ? 1 : 0) + (stage2 ? 1 : 0) + (stage1 ? 1 : 0);

-- DIRTY RECORD
invariant "no mark lost"
  (!read_stage.valid & !modify_stage.valid & !write_stage & !sweep_busy)
  -> forall r: region_t do needed[r] -> log[r] end;

-- PROGRESS
-- From every state at the start of a div4 period, a cooperative environment must bring the
-- block back to a drained and resynchronized idle state: flits taken, acknowledges sent, links
-- retrained and restored, copies reported done, the second beat of a line sent, and no new
-- lines, faults or sweeps. The rule runs those cycles itself, so that the check costs no
-- stored states, and fails if they take too long.
const
  DRAIN_LIMIT: 300;

function resynchronized(): boolean;
begin
  return retire = head & written = head & ingress = IN_EMPTY & !stage1 & !stage2
    & !read_stage.valid & !modify_stage.valid & !write_stage & !entry.valid & !offer
    & !sweep_busy & egress.state = LIVE & merge_a.live & other.state = LIVE & merge_b.live
    & remote.link = LINK_UP & !egress.flit_valid & zero_word(log);
end;

procedure cooperate();
begin
  if egress.flit_valid then adapter := TAKE; else adapter := HOLD; end;
  send_ack := remote_has_news();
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
    tick(ingress = IN_BEAT0 ? BEAT1 : NO_BEAT, offer,
         entry.valid & entry.copying & !entry.done & !done_seen, false);
    cycles := cycles + 1;
  end;
end;
