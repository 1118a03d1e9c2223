const
  -- false lets the snoop unit send a FILL for a line it has not seen leave the slice
  FILL_AFTER_ABSENCE: true;

  -- true lets the snoop unit treat a dirty victim as gone at its FILL header, before its data
  VICTIM_GONE_AT_HEADER: false;

  LINES: 3;
  VALUES: 4;
  QUEUE: 3;
  RETURN_BEATS: 6;

type
  Line: scalarset(LINES);
  Way: 0..1;
  Value: 0..VALUES-1;
  Id: scalarset(2);
  Opcode: enum { READ, WRITE, FILL, EVICT, INVALIDATE, FLUSH };
  Status: enum { OKAY, MISS, DIRTY };

  Entry: record
    valid: boolean;
    dirty: boolean;
    line: Line;
    value: Value;
  end;

  Request: record
    op: Opcode;
    line: Line;
    id: Id;
    value: Value;
  end;

  Outstanding: record
    op: Opcode;
    line: Line;
    id: Id;
    value: Value;
    expect: Value;
  end;

  -- header fields are used by the first beat of a FILL or flush response only
  Beat: record
    flush: boolean;
    id: Id;
    status: Status;
    header: boolean;
    line: Line;
    value: Value;
    victim_valid: boolean;
    victim_dirty: boolean;
    way: Way;
  end;

  Receive: enum { IDLE, READ_DATA, WRITEBACK_DATA };

var
  -- slice
  ways: array [Way] of Entry;
  replace: Way;
  half: boolean;
  flush_started: boolean;
  accepted: array [0..QUEUE-1] of Request;
  accepted_count: 0..QUEUE;
  returning: array [0..RETURN_BEATS-1] of Beat;
  returning_count: 0..RETURN_BEATS;

  -- snoop unit
  outstanding: array [0..1] of Outstanding;
  outstanding_count: 0..2;
  memory: array [Line] of Value;
  current: array [Line] of Value;
  absent: array [Line] of boolean;
  receive: Receive;
  receive_flush: boolean;
  receive_id: Id;
  receive_line: Line;
  receive_value: Value;
  receive_left: 0..4;

  -- ghost: the slice owes a writeback of this line
  owed: array [Line] of boolean;

function next_value(v: Value): Value;
begin
  return (v + 1) % VALUES;
end;

function id_busy(id: Id): boolean;
begin
  for i := 0 to 1 do
    if i < outstanding_count & outstanding[i].id = id then
      return true;
    end;
  end;
  return false;
end;

function line_busy(line: Line): boolean;
begin
  for i := 0 to 1 do
    if i < outstanding_count & outstanding[i].line = line then
      return true;
    end;
  end;
  return false;
end;

function requests_waiting(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i := 0 to QUEUE - 1 do
    if i < accepted_count & accepted[i].op != FLUSH then
      n := n + 1;
    end;
  end;
  return n;
end;

function flush_waiting(): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < accepted_count & accepted[i].op = FLUSH then
      return true;
    end;
  end;
  return false;
end;

function lookup(line: Line): 0..2;
begin
  for w: Way do
    if ways[w].valid & ways[w].line = line then
      return w;
    end;
  end;
  return 2;
end;

function beats_needed(r: Request): 0..5;
var h: 0..2;
var v: Way;
begin
  if r.op = FLUSH then
    return (ways[1].valid & ways[1].dirty) ? 5 : 0;
  end;
  h := lookup(r.line);
  if h = 2 then
    if r.op = FILL then
      if half then
        v := 0;
      elsif !ways[0].valid then
        v := 0;
      elsif !ways[1].valid then
        v := 1;
      else
        v := replace;
      end;
      return (ways[v].valid & ways[v].dirty) ? 5 : 1;
    end;
    return 1;
  end;
  switch r.op
  case READ: return 4;
  case EVICT: return ways[h].dirty ? 4 : 1;
  else return 1;
  end;
end;

procedure push(source: Request; status: Status; line: Line; value: Value);
begin
  returning[returning_count].flush := source.op = FLUSH;
  if source.op = FLUSH then
    undefine returning[returning_count].id;
  else
    returning[returning_count].id := source.id;
  end;
  returning[returning_count].status := status;
  returning[returning_count].header := false;
  returning[returning_count].line := line;
  returning[returning_count].value := value;
  returning[returning_count].victim_valid := false;
  returning[returning_count].victim_dirty := false;
  returning[returning_count].way := 0;
  returning_count := returning_count + 1;
end;

procedure push_header(source: Request; victim: Entry; way: Way);
begin
  if victim.valid then
    push(source, OKAY, victim.line, 0);
    returning[returning_count - 1].victim_valid := true;
    returning[returning_count - 1].victim_dirty := victim.dirty;
  else
    push(source, OKAY, source.line, 0);
    undefine returning[returning_count - 1].line;
  end;
  returning[returning_count - 1].header := true;
  returning[returning_count - 1].way := way;
end;

procedure write_back(source: Request; entry: Entry);
begin
  assert owed[entry.line] "dirty data sent back twice";
  owed[entry.line] := false;
  for b := 1 to 4 do
    push(source, DIRTY, entry.line, entry.value);
  end;
end;

procedure touch(w: Way);
begin
  replace := 1 - w;
end;

procedure serve(r: Request);
var h: 0..2;
var v: Way;
var victim: Entry;
begin
  if r.op = FLUSH then
    if ways[1].valid & ways[1].dirty then
      push_header(r, ways[1], 1);
      write_back(r, ways[1]);
    end;
    undefine ways[1];
    ways[1].valid := false;
    return;
  end;

  h := lookup(r.line);
  switch r.op
  case READ:
    if h = 2 then
      push(r, MISS, r.line, 0);
    else
      for b := 1 to 4 do
        push(r, OKAY, r.line, ways[h].value);
      end;
      touch(h);
    end;

  case WRITE:
    if h = 2 then
      push(r, MISS, r.line, 0);
    else
      ways[h].dirty := true;
      ways[h].value := r.value;
      owed[r.line] := true;
      push(r, OKAY, r.line, 0);
      touch(h);
    end;

  case FILL:
    if h != 2 then
      assert !ways[h].dirty "FILL overwrote a dirty line";
      ways[h].value := r.value;
      ways[h].dirty := false;
      undefine victim;
      victim.valid := false;
      push_header(r, victim, h);
      touch(h);
    else
      if half then
        v := 0;
      elsif !ways[0].valid then
        v := 0;
      elsif !ways[1].valid then
        v := 1;
      else
        v := replace;
      end;
      victim := ways[v];
      push_header(r, victim, v);
      if victim.valid & victim.dirty then
        write_back(r, victim);
      end;
      ways[v].valid := true;
      ways[v].dirty := false;
      ways[v].line := r.line;
      ways[v].value := r.value;
      touch(v);
    end;

  case EVICT:
    if h = 2 then
      push(r, MISS, r.line, 0);
    else
      if ways[h].dirty then
        write_back(r, ways[h]);
      else
        push(r, OKAY, r.line, 0);
      end;
      undefine ways[h];
      ways[h].valid := false;
    end;

  case INVALIDATE:
    if h = 2 then
      push(r, MISS, r.line, 0);
    else
      owed[r.line] := false;
      undefine ways[h];
      ways[h].valid := false;
      push(r, OKAY, r.line, 0);
    end;

  else
    error "slice: unknown request";
  end;
end;

procedure retire();
begin
  for i := 0 to 0 do
    if i + 1 < outstanding_count then
      outstanding[i] := outstanding[i + 1];
    end;
  end;
  undefine outstanding[outstanding_count - 1];
  outstanding_count := outstanding_count - 1;
end;

-- snoop unit receives one beat
procedure receive_beat(beat: Beat);
var head: Outstanding;
begin
  if receive != IDLE then
    if beat.flush != receive_flush | beat.line != receive_line | beat.header then
      error "snoop unit: beat of another response inside a response";
    end;
    if !beat.flush & beat.id != receive_id then
      error "snoop unit: beat of another response inside a response";
    end;
    if receive = READ_DATA then
      if beat.status != OKAY then
        error "snoop unit: read data beat without status OKAY";
      end;
      assert beat.value = receive_value "read returned data other than the last write or fill";
    else
      if beat.status != DIRTY then
        error "snoop unit: writeback beat without status DIRTY";
      end;
      memory[beat.line] := beat.value;
    end;
    receive_left := receive_left - 1;
    if receive_left = 0 then
      if receive = WRITEBACK_DATA then
        absent[receive_line] := true;
      end;
      if !receive_flush then
        retire();
      end;
      receive := IDLE;
      receive_flush := false;
      undefine receive_id;
      undefine receive_line;
      undefine receive_value;
    end;
    return;
  end;

  if beat.flush then
    if !(beat.header & beat.status = OKAY & beat.victim_valid & beat.victim_dirty & beat.way = 1) then
      error "snoop unit: flush writeback without its header";
    end;
    receive := WRITEBACK_DATA;
    receive_flush := true;
    undefine receive_id;
    receive_line := beat.line;
    receive_left := 4;
    return;
  end;

  if outstanding_count = 0 then
    error "snoop unit: response with nothing outstanding";
  end;
  head := outstanding[0];
  if beat.id != head.id then
    error "snoop unit: response out of acceptance order";
  end;

  switch head.op
  case READ:
    if beat.status = MISS then
      assert memory[head.line] = head.expect "read missed while memory is stale";
      absent[head.line] := true;
      retire();
    elsif beat.status = OKAY & !beat.header then
      assert beat.value = head.expect "read returned data other than the last write or fill";
      receive := READ_DATA;
      receive_id := beat.id;
      receive_line := head.line;
      receive_value := head.expect;
      receive_left := 3;
    else
      error "snoop unit: unexpected beat for a READ";
    end;

  case WRITE:
    if beat.status = MISS then
      memory[head.line] := head.value;
      absent[head.line] := true;
    elsif beat.status != OKAY | beat.header then
      error "snoop unit: unexpected beat for a WRITE";
    end;
    retire();

  case FILL:
    if !beat.header | beat.status != OKAY then
      error "snoop unit: FILL answered without its header";
    end;
    if beat.victim_valid then
      if beat.line = head.line then
        error "snoop unit: FILL names its own line as victim";
      end;
      if !beat.victim_dirty | VICTIM_GONE_AT_HEADER then
        absent[beat.line] := true;
      end;
    end;
    if beat.victim_valid & beat.victim_dirty then
      receive := WRITEBACK_DATA;
      receive_id := beat.id;
      receive_line := beat.line;
      receive_left := 4;
    else
      retire();
    end;

  case EVICT:
    if beat.status = DIRTY & !beat.header & beat.line = head.line then
      memory[head.line] := beat.value;
      receive := WRITEBACK_DATA;
      receive_id := beat.id;
      receive_line := head.line;
      receive_left := 3;
    elsif (beat.status = OKAY | beat.status = MISS) & !beat.header then
      absent[head.line] := true;
      retire();
    else
      error "snoop unit: unexpected beat for an EVICT";
    end;

  case INVALIDATE:
    if beat.header | beat.status = DIRTY then
      error "snoop unit: unexpected beat for an INVALIDATE";
    end;
    memory[head.line] := head.value;
    absent[head.line] := true;
    retire();

  else
    error "snoop unit: response to an unknown request";
  end;
end;

startstate
begin
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  replace := 0;
  half := false;
  flush_started := false;
  undefine accepted;
  accepted_count := 0;
  undefine returning;
  returning_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  for l: Line do
    memory[l] := 0;
    current[l] := 0;
    absent[l] := true;
    owed[l] := false;
  end;
  receive := IDLE;
  receive_flush := false;
  undefine receive_id;
  undefine receive_line;
  undefine receive_value;
  receive_left := 0;
end;

-- snoop unit sends a request
ruleset op: Opcode; line: Line; id: Id do
  rule "send"
    op != FLUSH & !id_busy(id) & outstanding_count < 2 & accepted_count < QUEUE &
    (op != FILL | !FILL_AFTER_ABSENCE | (absent[line] & !line_busy(line)))
  ==>
  var r: Request;
  begin
    r.op := op;
    r.line := line;
    r.id := id;
    switch op
    case WRITE:
      current[line] := next_value(current[line]);
      r.value := current[line];
    case FILL:
      r.value := memory[line];
      absent[line] := false;
    case INVALIDATE:
      -- another cluster owns the line, its copy becomes the current one
      current[line] := next_value(current[line]);
      r.value := current[line];
    else
      r.value := 0;
    end;
    accepted[accepted_count] := r;
    accepted_count := accepted_count + 1;
    outstanding[outstanding_count].op := op;
    outstanding[outstanding_count].line := line;
    outstanding[outstanding_count].id := id;
    outstanding[outstanding_count].value := r.value;
    outstanding[outstanding_count].expect := current[line];
    outstanding_count := outstanding_count + 1;
  end;
end;

-- capacity walk reaches the set
rule "flush"
  !flush_started & accepted_count < QUEUE
==>
begin
  flush_started := true;
  half := true;
  accepted[accepted_count].op := FLUSH;
  undefine accepted[accepted_count].line;
  undefine accepted[accepted_count].id;
  accepted[accepted_count].value := 0;
  accepted_count := accepted_count + 1;
end;

-- slice serves the oldest accepted request
rule "serve"
  accepted_count > 0 & returning_count + beats_needed(accepted[0]) <= RETURN_BEATS
==>
begin
  serve(accepted[0]);
  for i := 0 to QUEUE - 2 do
    if i + 1 < accepted_count then
      accepted[i] := accepted[i + 1];
    end;
  end;
  undefine accepted[accepted_count - 1];
  accepted_count := accepted_count - 1;
end;

-- snoop unit takes one response beat
rule "receive"
  returning_count > 0
==>
begin
  receive_beat(returning[0]);
  for i := 0 to RETURN_BEATS - 2 do
    if i + 1 < returning_count then
      returning[i] := returning[i + 1];
    end;
  end;
  undefine returning[returning_count - 1];
  returning_count := returning_count - 1;
end;

invariant "a dirty line is owed exactly while the slice holds it dirty or sends it back"
  forall l: Line do
    owed[l] = (exists w: Way do ways[w].valid & ways[w].dirty & ways[w].line = l end)
  end;

invariant "the slice holds a line at most once"
  !(ways[0].valid & ways[1].valid & ways[0].line = ways[1].line);

invariant "no fill into the disabled way"
  !(half & !flush_waiting() & ways[1].valid);
