-- Generation protocol of one counter bank

-- The model works at the level of whole actions: an event is applied, a row
-- is restored, a fire moves one place. Generations count modulo GEN_MOD,
-- which stands in for 256. The bank starts one generation before the wrap
-- so that its restarts cross it.

const
  GEN_MOD: 8;
  NUM_ROWS: 2;
  NUM_LANES: 2;
  NUM_PORTS: 1;
  MAX_COUNT: 2;
  MAX_RESTARTS: 2;
  LIST_LENGTH: 2;
  START_GENERATION: 7;
  EVENT_BUDGET: 4;
  BASE_BUDGET: 2;
  IMAGE_BUDGET: 1;

  -- false gives the rule as first written, which sweeps with a held fire
  HELD_BLOCKS_RESTART: true;

type
  Generation: 0..GEN_MOD-1;
  RowId: 0..NUM_ROWS-1;
  LaneId: 0..NUM_LANES-1;
  PortId: 0..NUM_PORTS-1;
  Count: 0..MAX_COUNT;
  ListId: 0..1;
  Position: 0..LIST_LENGTH-1;
  Iteration: 0..MAX_RESTARTS;
  Version: 0..1;
  Outstanding: 0..3;

  -- event iteration minus bank iteration, kept only to check the model
  Offset: -3..2;

  EventClass: enum { CURRENT, NEXT, OLDER, AHEAD };
  BankState: enum { NORMAL, REQUESTED, QUIESCING, SWEEPING };

  Event: record
    generation: Generation;
    row: RowId;
    offset: Offset;
  end;

  EventSlot: record
    valid: boolean;
    event: Event;
  end;

  -- version is a check only, the hardware carries the list
  Fire: record
    row: RowId;
    list: ListId;
    version: Version;
  end;

  FireSlot: record
    valid: boolean;
    fire: Fire;
  end;

  Walker: record
    valid: boolean;
    fire: Fire;
    position: Position;
  end;

  Row: record
    count: Count;
    threshold: Count;
    generation: Generation;
    lane: LaneId;
    list: ListId;
    fired: boolean;
    parked: Count;
  end;

  ImageRow: record
    threshold: Count;
    lane: LaneId;
    list: ListId;
    fired: boolean;
  end;

var
  -- bank
  bank_state: BankState;
  bank_generation: Generation;
  sweep_row: RowId;
  queue: array [PortId] of EventSlot;
  stage: EventSlot;
  live: array [RowId] of Row;
  image: array [RowId] of ImageRow;
  pending: array [RowId] of boolean;
  held: array [RowId] of boolean;
  waiting_lane: array [RowId] of LaneId;
  waiting_fire: array [RowId] of Fire;
  fire_queue: array [LaneId] of FireSlot;

  -- lanes, each holding one list, which is the walk in progress
  walker: array [LaneId] of Walker;

  -- decoder
  hold: boolean;
  base_version: Version;

  -- checks
  events_left: 0..EVENT_BUDGET;
  base_writes_left: 0..BASE_BUDGET;
  image_writes_left: 0..IMAGE_BUDGET;
  iteration: Iteration;
  row_iteration: array [RowId] of Iteration;
  counted: array [RowId] of Count;
  parked_sum: array [RowId] of Count;
  made: array [RowId] of boolean;
  silent: array [RowId] of boolean;
  outstanding: array [RowId] of Outstanding;

function saturate(value: 0..2*MAX_COUNT): Count;
begin
  if value > MAX_COUNT then
    return MAX_COUNT;
  end;
  return value;
end;

function class_by_distance(event_generation: Generation; row_generation: Generation): EventClass;
var
  distance: Generation;
begin
  distance := (event_generation - row_generation + GEN_MOD) % GEN_MOD;
  if distance = 0 then
    return CURRENT;
  elsif distance = 1 then
    return NEXT;
  elsif distance >= GEN_MOD / 2 then
    return OLDER;
  end;
  return AHEAD;
end;

function class_by_offset(offset: Offset): EventClass;
begin
  if offset = 0 then
    return CURRENT;
  elsif offset = 1 then
    return NEXT;
  elsif offset < 0 then
    return OLDER;
  end;
  return AHEAD;
end;

function any_pending(): boolean;
begin
  return exists r: RowId do pending[r] end;
end;

function any_held(): boolean;
begin
  return exists r: RowId do held[r] end;
end;

function fire_waits(): boolean;
begin
  if HELD_BLOCKS_RESTART then
    return any_pending() | any_held();
  end;
  return any_pending();
end;

function fire_idle(): boolean;
begin
  return !any_pending() & forall l: LaneId do !fire_queue[l].valid end;
end;

function lanes_idle(): boolean;
begin
  return forall l: LaneId do !walker[l].valid end;
end;

function records_of(r: RowId): 0..8;
var
  total: 0..8;
begin
  total := 0;
  if pending[r] | held[r] then
    total := total + 1;
  end;
  for l: LaneId do
    if fire_queue[l].valid & fire_queue[l].fire.row = r then
      total := total + 1;
    end;
    if walker[l].valid & walker[l].fire.row = r then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Fire a row: straight to its lane queue if it has room, else wait
procedure make_fire(r: RowId; from_sweep: boolean);
var
  fire: Fire;
  lane: LaneId;
begin
  assert !made[r] "second fire of a row in one iteration";
  made[r] := true;
  outstanding[r] := outstanding[r] + 1;
  lane := live[r].lane;
  fire.row := r;
  fire.list := live[r].list;
  if hold then
    fire.version := (base_version + 1) % 2;
  else
    fire.version := base_version;
  end;

  if !hold & !from_sweep & !fire_queue[lane].valid then
    fire_queue[lane].valid := true;
    fire_queue[lane].fire := fire;
  else
    assert !pending[r] & !held[r] "fire set for a row that already has one waiting";
    if hold then
      held[r] := true;
    else
      pending[r] := true;
    end;
    waiting_lane[r] := lane;
    waiting_fire[r] := fire;
  end;
end;

-- Restore one row from its image at the next generation
procedure restore(r: RowId);
begin
  live[r].generation := (bank_generation + 1) % GEN_MOD;
  live[r].count := live[r].parked;
  live[r].parked := 0;
  live[r].threshold := image[r].threshold;
  live[r].lane := image[r].lane;
  live[r].list := image[r].list;
  live[r].fired := true;

  counted[r] := parked_sum[r];
  parked_sum[r] := 0;
  row_iteration[r] := row_iteration[r] + 1;
  made[r] := false;
  silent[r] := image[r].fired;

  if image[r].fired then
    return;
  end;
  if live[r].count >= live[r].threshold then
    make_fire(r, true);
  else
    live[r].fired := false;
  end;
end;

procedure clear_slot(var slot: FireSlot);
begin
  slot.valid := false;
  undefine slot.fire;
end;

ruleset shared_lane: boolean; fire_at_restore: boolean do
startstate "after the clearing sweep"
begin
  bank_state := NORMAL;
  bank_generation := START_GENERATION;
  undefine sweep_row;
  for p: PortId do
    queue[p].valid := false;
    undefine queue[p].event;
  end;
  stage.valid := false;
  undefine stage.event;
  for r: RowId do
    live[r].count := 0;
    live[r].threshold := 0;
    live[r].generation := START_GENERATION;
    live[r].lane := 0;
    live[r].list := 0;
    live[r].fired := true;
    live[r].parked := 0;
    if fire_at_restore & r = 0 then
      image[r].threshold := 0;
    else
      image[r].threshold := 2;
    end;
    if shared_lane then
      image[r].lane := 0;
    else
      image[r].lane := r % NUM_LANES;
    end;
    image[r].list := 0;
    image[r].fired := false;
    pending[r] := false;
    held[r] := false;
    undefine waiting_lane[r];
    undefine waiting_fire[r];
    row_iteration[r] := 0;
    counted[r] := 0;
    parked_sum[r] := 0;
    made[r] := false;
    silent[r] := true;
    outstanding[r] := 0;
  end;
  for l: LaneId do
    clear_slot(fire_queue[l]);
    walker[l].valid := false;
    undefine walker[l].fire;
    undefine walker[l].position;
  end;
  hold := false;
  base_version := 0;
  events_left := EVENT_BUDGET;
  base_writes_left := BASE_BUDGET;
  image_writes_left := IMAGE_BUDGET;
  iteration := 0;
end;
end;

-- Sources

ruleset p: PortId; r: RowId; offset: -1..2 do
  rule "send event"
    !queue[p].valid & events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    queue[p].valid := true;
    queue[p].event.row := r;
    queue[p].event.generation := (bank_generation + offset + GEN_MOD) % GEN_MOD;
    queue[p].event.offset := offset;
  end;
end;

-- Bank event path

ruleset p: PortId do
  rule "take event"
    queue[p].valid & !stage.valid & (bank_state = NORMAL | bank_state = REQUESTED)
  ==>
  begin
    stage := queue[p];
    queue[p].valid := false;
    undefine queue[p].event;
  end;
end;

rule "apply event"
  stage.valid
==>
var
  r: RowId;
  by_distance: EventClass;
begin
  assert bank_state != SWEEPING "event in the pipeline while sweeping";
  r := stage.event.row;
  by_distance := class_by_distance(stage.event.generation, live[r].generation);
  assert by_distance = class_by_offset(stage.event.offset) "generation class differs from the true one";

  if by_distance = CURRENT then
    live[r].count := saturate(live[r].count + 1);
    counted[r] := saturate(counted[r] + 1);
    if !live[r].fired & live[r].count >= live[r].threshold then
      live[r].fired := true;
      make_fire(r, false);
    end;
  elsif by_distance = NEXT then
    live[r].parked := saturate(live[r].parked + 1);
    parked_sum[r] := saturate(parked_sum[r] + 1);
  end;

  stage.valid := false;
  undefine stage.event;
end;

-- Drain of waiting fires, lowest row first within a lane

ruleset r: RowId do
  rule "drain waiting fire"
    pending[r] & bank_state != SWEEPING & !fire_queue[waiting_lane[r]].valid
    & forall lower: RowId do lower >= r | !pending[lower] | waiting_lane[lower] != waiting_lane[r] end
  ==>
  var
    fire: Fire;
  begin
    assert live[r].lane = waiting_lane[r] "waiting fire lane changed";
    fire := waiting_fire[r];
    fire.list := live[r].list;
    assert fire.list = waiting_fire[r].list "waiting fire sends another list";
    fire_queue[waiting_lane[r]].valid := true;
    fire_queue[waiting_lane[r]].fire := fire;
    pending[r] := false;
    undefine waiting_lane[r];
    undefine waiting_fire[r];
  end;
end;

-- Restart

rule "start"
  bank_state = NORMAL & !hold & iteration < MAX_RESTARTS
==>
begin
  bank_state := REQUESTED;
end;

rule "stop taking events"
  bank_state = REQUESTED & !fire_waits()
==>
begin
  bank_state := QUIESCING;
end;

rule "resume after a late fire"
  bank_state = QUIESCING & !stage.valid & fire_waits()
==>
begin
  bank_state := REQUESTED;
end;

rule "begin sweep"
  bank_state = QUIESCING & !stage.valid & !fire_waits()
==>
begin
  bank_state := SWEEPING;
  sweep_row := 0;
end;

rule "sweep row"
  bank_state = SWEEPING
==>
begin
  assert !stage.valid "event in the pipeline while sweeping";
  restore(sweep_row);
  if sweep_row = NUM_ROWS - 1 then
    bank_state := NORMAL;
    undefine sweep_row;
    bank_generation := (bank_generation + 1) % GEN_MOD;
    iteration := iteration + 1;
    for p: PortId do
      if queue[p].valid then
        queue[p].event.offset := queue[p].event.offset - 1;
      end;
    end;
  else
    sweep_row := sweep_row + 1;
  end;
end;

-- Image writes wait for any restart to end

ruleset r: RowId do
  rule "write image list"
    bank_state = NORMAL & !hold & image_writes_left > 0
  ==>
  begin
    image_writes_left := image_writes_left - 1;
    image[r].list := 1 - image[r].list;
  end;
end;

-- Base write under hold

rule "raise hold"
  !hold & base_writes_left > 0
==>
begin
  base_writes_left := base_writes_left - 1;
  hold := true;
end;

rule "write base"
  hold & fire_idle() & lanes_idle()
==>
begin
  base_version := (base_version + 1) % 2;
  hold := false;
  for r: RowId do
    if held[r] then
      assert !pending[r] "held fire joins a row already waiting";
      held[r] := false;
      pending[r] := true;
    end;
  end;
end;

-- Fire crossbar and lanes

ruleset l: LaneId do
  rule "grant fire"
    fire_queue[l].valid & !walker[l].valid
  ==>
  begin
    walker[l].valid := true;
    walker[l].fire := fire_queue[l].fire;
    walker[l].position := 0;
    clear_slot(fire_queue[l]);
  end;

  rule "send put"
    walker[l].valid
  ==>
  var
    r: RowId;
  begin
    assert walker[l].fire.version = base_version "put takes the wrong base";
    if walker[l].position = LIST_LENGTH - 1 then
      r := walker[l].fire.row;
      outstanding[r] := outstanding[r] - 1;
      walker[l].valid := false;
      undefine walker[l].fire;
      undefine walker[l].position;
    else
      walker[l].position := walker[l].position + 1;
    end;
  end;
end;

-- Properties

invariant "no lost increment"
  forall r: RowId do
    live[r].count = counted[r] & live[r].parked = parked_sum[r]
  end;

invariant "a row at its threshold has fired"
  forall r: RowId do
    live[r].count >= live[r].threshold -> live[r].fired
  end;

invariant "fired exactly when a fire was made or the image said fired"
  forall r: RowId do
    live[r].fired = (made[r] | silent[r])
  end;

invariant "every fire made is somewhere until walked"
  forall r: RowId do
    outstanding[r] = records_of(r)
  end;

invariant "pending and held are exclusive"
  forall r: RowId do
    !(pending[r] & held[r])
  end;

invariant "rows share the bank generation outside a sweep"
  bank_state != SWEEPING ->
  forall r: RowId do
    live[r].generation = bank_generation
  end;

-- Every budget is finite and every other rule moves the engine forward, so
-- the state graph has no cycle. Checked with stuck deadlock detection, a
-- path can only end here, which shows that the engine always drains.
function drained(): boolean;
begin
  return bank_state = NORMAL & !hold & !stage.valid
    & (forall p: PortId do !queue[p].valid end)
    & (forall r: RowId do !pending[r] & !held[r] end)
    & fire_idle() & lanes_idle();
end;

rule "drained"
  drained()
==>
begin
end;
