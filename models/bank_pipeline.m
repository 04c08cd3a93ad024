-- Counter bank update pipeline, cycle by cycle

-- One rule is one clock edge. Events offered to the port queues in a cycle
-- are latched by separate rules and taken at the edge, and the other inputs
-- of the cycle are the edge rule's parameters. The live SRAM captures its read address at the edge after the
-- arbiter cycle and writes the write register at the edge after that. A
-- read of the row that is written at the same edge returns a marked value
-- that must never be used.

const
  NUM_PORTS: 4;
  NUM_ROWS: 3;
  NUM_LANES: 2;
  EVENT_QUEUE_DEPTH: 2;
  FIRE_QUEUE_DEPTH: 1;
  DRAIN_AGE: 2;
  MAX_COUNT: 3;
  EVENT_BUDGET: 5;
  ROW_READ_BUDGET: 1;

type
  PortId: 0..NUM_PORTS-1;
  RowId: 0..NUM_ROWS-1;
  LaneId: 0..NUM_LANES-1;
  Count: 0..MAX_COUNT;
  QueueCount: 0..EVENT_QUEUE_DEPTH;
  QueueIndex: 0..EVENT_QUEUE_DEPTH-1;
  FireCount: 0..FIRE_QUEUE_DEPTH;
  FireIndex: 0..FIRE_QUEUE_DEPTH-1;

  -- an offer of NUM_ROWS means no event on that port
  PushChoice: 0..NUM_ROWS;

  OpKind: enum { EVENT, DRAIN, ROW_READ };

  RowData: record
    count: Count;
    fired: boolean;
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    row: RowId;
  end;

  WriteRegister: record
    valid: boolean;
    row: RowId;
    data: RowData;
  end;

  EventQueue: record
    count: QueueCount;
    rows: array [QueueIndex] of RowId;
  end;

  FireQueue: record
    count: FireCount;
    rows: array [FireIndex] of RowId;
  end;

  Bank: record
    -- event side
    offer: array [PortId] of PushChoice;
    queue: array [PortId] of EventQueue;
    port_turn: PortId;
    row_read_request: boolean;

    -- read and update stages
    op: Op;
    read_data: RowData;
    read_marked: boolean;
    write: WriteRegister;
    written: WriteRegister;
    memory: array [RowId] of RowData;

    -- fires
    fire_queue: array [LaneId] of FireQueue;
    pending: array [RowId] of boolean;
    pending_lane: array [RowId] of LaneId;
    drain_turn: LaneId;
    drain_wait: 0..DRAIN_AGE;

    -- checks
    truth: array [RowId] of RowData;
    made: array [RowId] of boolean;
    delivered: array [RowId] of boolean;
    events_left: 0..EVENT_BUDGET;
    row_reads_left: 0..ROW_READ_BUDGET;
  end;

var
  bank: Bank;

function threshold(r: RowId): Count;
begin
  if r = 0 then
    return 2;
  end;
  return 1;
end;

function lane_of(r: RowId): LaneId;
begin
  if r = NUM_ROWS - 1 then
    return 1;
  end;
  return 0;
end;

function drain_candidate(b: Bank; l: LaneId; r: RowId): boolean;
begin
  return b.pending[r] & b.pending_lane[r] = l
    & b.fire_queue[l].count < FIRE_QUEUE_DEPTH
    & !(b.op.valid & b.op.kind = DRAIN & b.op.row = r);
end;

function lane_can_drain(b: Bank; l: LaneId): boolean;
begin
  return exists r: RowId do drain_candidate(b, l, r) end;
end;

function drained(b: Bank): boolean;
begin
  return !b.op.valid & !b.write.valid & !b.written.valid & !b.row_read_request
    & (forall p: PortId do b.queue[p].count = 0 end)
    & (forall l: LaneId do b.fire_queue[l].count = 0 end)
    & (forall r: RowId do !b.pending[r] end);
end;

startstate "after the clearing sweep"
begin
  for p: PortId do
    bank.offer[p] := NUM_ROWS;
    bank.queue[p].count := 0;
    undefine bank.queue[p].rows;
  end;
  bank.port_turn := 0;
  bank.row_read_request := false;
  bank.op.valid := false;
  undefine bank.op.kind;
  undefine bank.op.row;
  undefine bank.read_data;
  bank.read_marked := false;
  bank.write.valid := false;
  undefine bank.write.row;
  undefine bank.write.data;
  bank.written.valid := false;
  undefine bank.written.row;
  undefine bank.written.data;
  for r: RowId do
    bank.memory[r].count := 0;
    bank.memory[r].fired := false;
    bank.pending[r] := false;
    undefine bank.pending_lane[r];
    bank.truth[r].count := 0;
    bank.truth[r].fired := false;
    bank.made[r] := false;
    bank.delivered[r] := false;
  end;
  for l: LaneId do
    bank.fire_queue[l].count := 0;
    undefine bank.fire_queue[l].rows;
  end;
  bank.drain_turn := 0;
  bank.drain_wait := 0;
  bank.events_left := EVENT_BUDGET;
  bank.row_reads_left := ROW_READ_BUDGET;
end;

-- A port pushes only while its queue's registered count shows room
ruleset p: PortId; r: RowId do
  rule "offer event"
    bank.offer[p] = NUM_ROWS & bank.queue[p].count < EVENT_QUEUE_DEPTH
    & bank.events_left > 0
  ==>
  begin
    bank.offer[p] := r;
    bank.events_left := bank.events_left - 1;
  end;
end;

ruleset pop0: boolean; pop1: boolean; ask_row: boolean do
  rule "clock edge"
    (!pop0 | bank.fire_queue[0].count > 0)
    & (!pop1 | bank.fire_queue[1].count > 0)
    & (!ask_row | (!bank.row_read_request & bank.row_reads_left > 0))
  ==>
  var
    next: Bank;
    newest: RowData;
    updated: RowData;
    r: RowId;
    l: LaneId;
    fire_row: RowId;
    fire_push: boolean;
    chosen: Op;
    drain_wanted: boolean;
    drain_lane: LaneId;
    drain_row: RowId;
    event_port: PortId;
    found: boolean;
    pop: array [LaneId] of boolean;
  begin
    next := bank;
    pop[0] := pop0;
    pop[1] := pop1;
    fire_push := false;
    undefine fire_row;

    -- Update stage: newest copy, then the new row and the fire
    next.write.valid := false;
    undefine next.write.row;
    undefine next.write.data;
    if bank.op.valid then
      r := bank.op.row;
      if bank.write.valid & bank.write.row = r then
        newest := bank.write.data;
      elsif bank.written.valid & bank.written.row = r then
        newest := bank.written.data;
      else
        assert !bank.read_marked "update uses a read taken during a write of the same row";
        newest := bank.read_data;
      end;
      assert newest = bank.truth[r] "update sees a stale copy of its row";

      if bank.op.kind = EVENT then
        updated := newest;
        if updated.count < MAX_COUNT then
          updated.count := updated.count + 1;
        end;
        if !newest.fired & updated.count >= threshold(r) then
          updated.fired := true;
          assert !bank.made[r] "second fire of a row";
          next.made[r] := true;
          assert !bank.pending[r] "fire for a row that already waits";
          if bank.fire_queue[lane_of(r)].count < FIRE_QUEUE_DEPTH then
            fire_push := true;
            fire_row := r;
          else
            next.pending[r] := true;
            next.pending_lane[r] := lane_of(r);
          end;
        end;
        next.truth[r] := updated;
        next.write.valid := true;
        next.write.row := r;
        next.write.data := updated;
      elsif bank.op.kind = DRAIN then
        assert bank.pending[r] "drain of a row that does not wait";
        if bank.fire_queue[bank.pending_lane[r]].count < FIRE_QUEUE_DEPTH then
          fire_push := true;
          fire_row := r;
          next.pending[r] := false;
          undefine next.pending_lane[r];
        end;
      else
        next.row_read_request := false;
      end;
    end;

    -- Arbiter: row read, aged drain, event, drain
    drain_wanted := false;
    undefine drain_lane;
    undefine drain_row;
    for step: LaneId do
      l := (bank.drain_turn + step) % NUM_LANES;
      if !drain_wanted & lane_can_drain(bank, l) then
        drain_wanted := true;
        drain_lane := l;
      end;
    end;
    if drain_wanted then
      found := false;
      for row: RowId do
        if !found & drain_candidate(bank, drain_lane, row) then
          found := true;
          drain_row := row;
        end;
      end;
    end;

    found := false;
    undefine event_port;
    for step: PortId do
      if !found & bank.queue[(bank.port_turn + step) % NUM_PORTS].count > 0 then
        found := true;
        event_port := (bank.port_turn + step) % NUM_PORTS;
      end;
    end;

    chosen.valid := true;
    if bank.row_read_request & !(bank.op.valid & bank.op.kind = ROW_READ) then
      chosen.kind := ROW_READ;
      chosen.row := 0;
    elsif drain_wanted & bank.drain_wait = DRAIN_AGE then
      chosen.kind := DRAIN;
      chosen.row := drain_row;
    elsif found then
      chosen.kind := EVENT;
      chosen.row := bank.queue[event_port].rows[0];
    elsif drain_wanted then
      chosen.kind := DRAIN;
      chosen.row := drain_row;
    else
      chosen.valid := false;
      undefine chosen.kind;
      undefine chosen.row;
    end;

    if chosen.valid & chosen.kind = DRAIN then
      next.drain_wait := 0;
      next.drain_turn := (drain_lane + 1) % NUM_LANES;
    elsif drain_wanted then
      if bank.drain_wait < DRAIN_AGE then
        next.drain_wait := bank.drain_wait + 1;
      end;
    else
      next.drain_wait := 0;
    end;

    if chosen.valid & chosen.kind = EVENT then
      next.port_turn := (event_port + 1) % NUM_PORTS;
      for i: QueueIndex do
        if i + 1 < bank.queue[event_port].count then
          next.queue[event_port].rows[i] := bank.queue[event_port].rows[i + 1];
        end;
      end;
      next.queue[event_port].count := bank.queue[event_port].count - 1;
      undefine next.queue[event_port].rows[next.queue[event_port].count];
    end;

    -- Edge: read captured, write register written, stages advance
    next.op := chosen;
    if chosen.valid then
      next.read_data := bank.memory[chosen.row];
      next.read_marked := bank.write.valid & bank.write.row = chosen.row;
    else
      undefine next.read_data;
      next.read_marked := false;
    end;
    if bank.write.valid then
      next.memory[bank.write.row] := bank.write.data;
    end;
    next.written := bank.write;

    -- Event queues take the new events after the pop
    for p: PortId do
      if bank.offer[p] != NUM_ROWS then
        next.queue[p].rows[next.queue[p].count] := bank.offer[p];
        next.queue[p].count := next.queue[p].count + 1;
        next.offer[p] := NUM_ROWS;
      end;
    end;

    -- Fire queues: the lane pops, the update stage pushes
    for lane: LaneId do
      if pop[lane] then
        assert !bank.delivered[bank.fire_queue[lane].rows[0]] "row delivered twice";
        next.delivered[bank.fire_queue[lane].rows[0]] := true;
        for i: FireIndex do
          if i + 1 < bank.fire_queue[lane].count then
            next.fire_queue[lane].rows[i] := bank.fire_queue[lane].rows[i + 1];
          end;
        end;
        next.fire_queue[lane].count := bank.fire_queue[lane].count - 1;
        undefine next.fire_queue[lane].rows[next.fire_queue[lane].count];
      end;
    end;
    if fire_push then
      l := lane_of(fire_row);
      next.fire_queue[l].rows[next.fire_queue[l].count] := fire_row;
      next.fire_queue[l].count := next.fire_queue[l].count + 1;
    end;

    if ask_row then
      next.row_read_request := true;
      next.row_reads_left := bank.row_reads_left - 1;
    end;

    -- With the lanes taking every fire and no new input, a cycle that
    -- changes nothing before the bank has drained is a deadlock.
    if (forall p: PortId do bank.offer[p] = NUM_ROWS end) & !ask_row
       & pop0 = (bank.fire_queue[0].count > 0) & pop1 = (bank.fire_queue[1].count > 0) then
      assert next != bank | drained(bank) "bank stops with work left";
    end;

    bank := next;
  end;
end;

-- Properties

invariant "a row at its threshold has fired"
  forall r: RowId do
    bank.truth[r].count >= threshold(r) -> bank.truth[r].fired
  end;

invariant "fired exactly when a fire was made"
  forall r: RowId do
    bank.truth[r].fired = bank.made[r]
  end;

invariant "a fire made is queued, waiting or delivered"
  forall r: RowId do
    bank.made[r] ->
      (bank.pending[r] | bank.delivered[r]
       | exists l: LaneId do exists i: FireIndex do
           i < bank.fire_queue[l].count & bank.fire_queue[l].rows[i] = r
         end end)
  end;

invariant "every fire is delivered once the bank drains"
  drained(bank) ->
  forall r: RowId do
    bank.made[r] = bank.delivered[r]
  end;
