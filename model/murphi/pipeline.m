const
  LINE_BUFFERS: 2;
  REQUESTS: 2;

  -- false removes the same-set hold of the input stage
  SAME_SET_HOLD: true;

  -- true keeps a request in the input stage while the tag stage holds a row-writing request
  ROW_WRITE_HOLD: true;

  -- false lets fill data into a line buffer before its compare has given the victim a buffer
  FILL_DATA_AFTER_VICTIM: true;

  OPERATIONS: REQUESTS + 1;
  BEATS: 4;

type
  Seq: 0..OPERATIONS-1;
  Count: 0..OPERATIONS;
  Way: 0..1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS+1;
  Buffer: 0..LINE_BUFFERS-1;
  Value: 0..OPERATIONS;
  Mask: 1..3;

  -- X and Y live in set 0 with OTHER, which only the start state places; W is in set 1
  Line: enum { X, Y, OTHER, W };
  Opcode: enum { READ, WRITE, FILL, EVICT, INVALIDATE, FLUSH };
  Status: enum { OKAY, MISS, DIRTY };
  Reply: enum { SINGLE, LINE, HEADER_LINE, HEADER, NONE };
  Job: enum { READ_OUT, WRITE_IN };
  SlotState: enum { FREE, RESERVED, FULL };

  Entry: record
    valid: boolean;
    dirty: boolean;
    line: Line;
  end;

  Row: array [Way] of Entry;

  Operation: record
    op: Opcode;
    line: Line;
    mask: Mask;
  end;

  -- filled by the compare
  Result: record
    done: boolean;
    reply: Reply;
    status: Status;
    hit: boolean;
    predicted: boolean;
    way: Way;
    value: Value;
    buffer: Buffer;
    in_buffer: Buffer;
    in_assigned: boolean;
    out_assigned: boolean;
  end;

  InputEntry: record
    seq: Seq;
    beat: Beat;
    header: boolean;
  end;

  Stage: record
    valid: boolean;
    seq: Seq;
    snapshot: Row;
  end;

  RowWrite: record
    valid: boolean;
    row: Row;
  end;

  SequencerJob: record
    seq: Seq;
    job: Job;
    way: Way;
    drop: boolean;
    beat: Beat;
    started: boolean;
  end;

  Slot: record
    state: SlotState;
    inbound: boolean;
    seq: Seq;
    value: Value;
  end;

  Flight: record
    valid: boolean;
    seq: Seq;
    beat: Beat;
    mask: Mask;
    early: boolean;
    value: array [Way] of Value;
    age: 0..1;
  end;

  OutBeat: record
    seq: Seq;
    status: Status;
    value: Value;
    data: boolean;
  end;

  Reference: record
    present: boolean;
    dirty: boolean;
    value: Value;
  end;

  Slice: record
    operation: array [Seq] of Operation;
    result: array [Seq] of Result;
    accepted: Count;
    input: array [0..1] of InputEntry;
    input_count: 0..2;
    enable: Stage;
    tag: Stage;
    row_write: RowWrite;
    tags: Row;
    replace: Way;
    half: boolean;
    data: array [Way] of array [Beat] of Value;
    flight: array [0..1] of Flight;
    queue: array [0..2] of SequencerJob;
    queue_count: 0..3;
    buffers: array [Buffer] of array [Beat] of Slot;
    next_buffer: Buffer;
    out_seq: Count;
    out_beat: 0..BEATS;
    rsp: array [0..1] of OutBeat;
    rsp_count: 0..2;
    answered: Count;
    answered_beat: 0..BEATS+1;
    reference: array [Line] of Reference;
  end;

var
  s: Slice;
  requests_sent: 0..REQUESTS;
  sending: boolean;
  sending_seq: Seq;
  beats_sent: BeatCount;
  flush_sent: boolean;

function set_zero(op: Opcode; line: Line): boolean;
begin
  return op = FLUSH | line != W;
end;

function writes_row(op: Opcode): boolean;
begin
  return op != READ;
end;

function has_data(op: Opcode): boolean;
begin
  return op = WRITE | op = FILL;
end;

function in_mask(mask: Mask; w: Way): boolean;
begin
  return (w = 0 & (mask = 1 | mask = 3)) | (w = 1 & (mask = 2 | mask = 3));
end;

function reply_beats(r: Result): BeatCount;
begin
  switch r.reply
  case SINGLE: return 1;
  case LINE: return 4;
  case HEADER_LINE: return 5;
  case HEADER: return 1;
  else return 0;
  end;
end;

procedure take_buffer(var b: Buffer);
begin
  b := s.next_buffer;
  s.next_buffer := (s.next_buffer + 1) % LINE_BUFFERS;
end;

procedure add_job(seq: Seq; job: Job; way: Way; drop: boolean; first: Beat);
begin
  s.queue[s.queue_count].seq := seq;
  s.queue[s.queue_count].job := job;
  if drop then
    undefine s.queue[s.queue_count].way;
  else
    s.queue[s.queue_count].way := way;
  end;
  s.queue[s.queue_count].drop := drop;
  s.queue[s.queue_count].beat := first;
  s.queue[s.queue_count].started := false;
  s.queue_count := s.queue_count + 1;
end;

procedure pop_job();
begin
  s.queue[0] := s.queue[1];
  s.queue[1] := s.queue[2];
  undefine s.queue[2];
  s.queue_count := s.queue_count - 1;
end;

procedure pop_input();
begin
  s.input[0] := s.input[1];
  undefine s.input[1];
  s.input_count := s.input_count - 1;
end;

procedure use_port(var used: array [Way] of boolean; w: Way);
begin
  assert !used[w] "data macro read and written in one cycle";
  used[w] := true;
end;

procedure start_flight(seq: Seq; beat: Beat; mask: Mask; early: boolean; o: Slice; var used: array [Way] of boolean);
var f: 0..2;
begin
  f := 2;
  for i := 1 to 0 by -1 do
    if !s.flight[i].valid then
      f := i;
    end;
  end;
  assert f != 2 "more than two macro reads in flight";
  s.flight[f].valid := true;
  s.flight[f].seq := seq;
  s.flight[f].beat := beat;
  s.flight[f].mask := mask;
  s.flight[f].early := early;
  s.flight[f].age := 0;
  for w: Way do
    if in_mask(mask, w) then
      use_port(used, w);
      if set_zero(o.operation[seq].op, o.operation[seq].line) then
        s.flight[f].value[w] := o.data[w][beat];
      else
        undefine s.flight[f].value[w];
      end;
    else
      undefine s.flight[f].value[w];
    end;
  end;
end;

procedure reserve(b: Buffer; beat: Beat; seq: Seq);
begin
  assert s.buffers[b][beat].state = FREE "line buffer slot taken twice";
  s.buffers[b][beat].state := RESERVED;
  s.buffers[b][beat].inbound := false;
  s.buffers[b][beat].seq := seq;
  undefine s.buffers[b][beat].value;
end;

procedure release(b: Buffer; beat: Beat);
begin
  undefine s.buffers[b][beat];
  s.buffers[b][beat].state := FREE;
end;

function hit_way(row: Row; line: Line): 0..2;
begin
  for w: Way do
    if row[w].valid & row[w].line = line then
      return w;
    end;
  end;
  return 2;
end;

-- compare in the tag stage, with the reference model in acceptance order beside it
procedure compare(seq: Seq; row: Row);
var op: Opcode;
var line: Line;
var h: 0..2;
var v: Way;
var new_row: Row;
var writes: boolean;
begin
  op := s.operation[seq].op;
  if op != FLUSH then
    line := s.operation[seq].line;
  end;
  new_row := row;
  writes := false;
  s.result[seq].done := true;
  s.result[seq].status := OKAY;
  s.result[seq].hit := false;
  s.result[seq].predicted := false;

  if op = FLUSH then
    if row[1].valid then
      s.reference[row[1].line].present := false;
      if row[1].dirty then
        assert s.reference[row[1].line].dirty "flush found a line dirty that the reference holds clean";
        s.result[seq].reply := HEADER_LINE;
        s.result[seq].way := 1;
        s.result[seq].value := s.reference[row[1].line].value;
        add_job(seq, READ_OUT, 1, false, 0);
      else
        s.result[seq].reply := NONE;
      end;
    else
      s.result[seq].reply := NONE;
    end;
    undefine new_row[1];
    new_row[1].valid := false;
    writes := true;

  elsif line = W then
    s.result[seq].reply := SINGLE;
    s.result[seq].status := MISS;

  else
    h := hit_way(row, line);
    assert (h != 2) = s.reference[line].present "hit or miss differs from the reference";
    if h != 2 then
      assert row[h].dirty = s.reference[line].dirty "dirty state differs from the reference";
      s.result[seq].hit := true;
      s.result[seq].way := h;
      s.replace := 1 - h;
    end;

    switch op
    case READ:
      if h = 2 then
        s.result[seq].reply := SINGLE;
        s.result[seq].status := MISS;
      else
        s.result[seq].reply := LINE;
        s.result[seq].value := s.reference[line].value;
        s.result[seq].predicted := in_mask(s.operation[seq].mask, h);
        add_job(seq, READ_OUT, h, false, s.result[seq].predicted ? 2 : 0);
      end;

    case WRITE:
      s.result[seq].reply := SINGLE;
      if h = 2 then
        s.result[seq].status := MISS;
        add_job(seq, WRITE_IN, 0, true, 0);
      else
        new_row[h].dirty := true;
        writes := true;
        s.reference[line].dirty := true;
        s.reference[line].value := seq + 1;
        add_job(seq, WRITE_IN, h, false, 0);
      end;

    case FILL:
      s.result[seq].reply := HEADER;
      if h != 2 then
        new_row[h].dirty := false;
        v := h;
      else
        if s.half | !row[0].valid then
          v := 0;
        elsif !row[1].valid then
          v := 1;
        else
          v := s.replace;
        end;
        s.result[seq].way := v;
        if row[v].valid then
          assert s.reference[row[v].line].present "victim absent in the reference";
          assert row[v].dirty = s.reference[row[v].line].dirty "victim dirty state differs from the reference";
          s.reference[row[v].line].present := false;
          if row[v].dirty then
            s.result[seq].reply := HEADER_LINE;
            s.result[seq].value := s.reference[row[v].line].value;
            add_job(seq, READ_OUT, v, false, 0);
          end;
        end;
        new_row[v].valid := true;
        new_row[v].dirty := false;
        new_row[v].line := line;
        s.replace := 1 - v;
      end;
      writes := true;
      s.reference[line].present := true;
      s.reference[line].dirty := false;
      s.reference[line].value := seq + 1;
      add_job(seq, WRITE_IN, v, false, 0);

    case EVICT:
      s.result[seq].reply := SINGLE;
      if h = 2 then
        s.result[seq].status := MISS;
      else
        if row[h].dirty then
          s.result[seq].reply := LINE;
          s.result[seq].status := DIRTY;
          s.result[seq].value := s.reference[line].value;
          add_job(seq, READ_OUT, h, false, 0);
        end;
        undefine new_row[h];
        new_row[h].valid := false;
        writes := true;
        s.reference[line].present := false;
      end;

    case INVALIDATE:
      s.result[seq].reply := SINGLE;
      if h = 2 then
        s.result[seq].status := MISS;
      else
        undefine new_row[h];
        new_row[h].valid := false;
        writes := true;
        s.reference[line].present := false;
      end;
    else
      error "unknown opcode";
    end;
  end;

  if writes then
    s.row_write.valid := true;
    s.row_write.row := new_row;
  end;
end;

-- a clean flush sends no response
procedure skip_silent();
begin
  while s.answered < OPERATIONS & s.answered < s.out_seq & s.result[s.answered].reply = NONE do
    s.answered := s.answered + 1;
  end;
end;

function input_held(o: Slice; seq: Seq): boolean;
var op: Opcode;
begin
  op := o.operation[seq].op;

  -- same-set hold
  if SAME_SET_HOLD & set_zero(op, o.operation[seq].line) then
    if o.enable.valid & writes_row(o.operation[o.enable.seq].op) then
      return true;
    end;
    if o.tag.valid & writes_row(o.operation[o.tag.seq].op) then
      return true;
    end;
    if o.row_write.valid then
      return true;
    end;
  end;

  if ROW_WRITE_HOLD & o.tag.valid & writes_row(o.operation[o.tag.seq].op) then
    return true;
  end;

  -- a read starts its enables only when its beats follow the last line's
  if op = READ then
    if s.queue_count != 0 then
      return true;
    end;
    if o.enable.valid & o.operation[o.enable.seq].op != INVALIDATE then
      return true;
    end;
    if o.tag.valid & o.operation[o.tag.seq].op != INVALIDATE then
      return true;
    end;
    if o.buffers[o.next_buffer][0].state != FREE | o.buffers[o.next_buffer][1].state != FREE then
      return true;
    end;
  end;
  return false;
end;

function data_may_enter(o: Slice; seq: Seq): boolean;
begin
  if o.operation[seq].op = WRITE | !FILL_DATA_AFTER_VICTIM then
    return true;
  end;
  return o.result[seq].done & !(o.result[seq].reply = HEADER_LINE & !o.result[seq].out_assigned);
end;

procedure clock(ready: boolean);
var o: Slice;
var used: array [Way] of boolean;
var seq: Seq;
var beat: Beat;
var b: Buffer;
var moved: boolean;
var head: InputEntry;
var job: SequencerJob;
var r: Result;
begin
  o := s;
  for w: Way do
    used[w] := false;
  end;

  -- east port
  if o.rsp_count > 0 & ready then
    assert o.rsp[0].seq = s.answered "response out of acceptance order";
    s.rsp[0] := s.rsp[1];
    undefine s.rsp[1];
    s.rsp_count := s.rsp_count - 1;
    s.answered_beat := s.answered_beat + 1;
    if s.answered_beat = reply_beats(o.result[o.rsp[0].seq]) then
      s.answered := s.answered + 1;
      s.answered_beat := 0;
    end;
  end;
  skip_silent();

  -- one beat into the output stage
  if o.out_seq < o.accepted then
    if o.result[o.out_seq].done & o.result[o.out_seq].reply = NONE then
      s.out_seq := o.out_seq + 1;
      skip_silent();
    elsif o.result[o.out_seq].done & o.rsp_count < 2 then
      seq := o.out_seq;
      r := o.result[seq];
      moved := false;
      if (r.reply = HEADER | r.reply = HEADER_LINE) & o.out_beat = 0 then
        -- the header waits until the victim data can follow it
        if r.reply = HEADER | (r.out_assigned & o.buffers[r.buffer][0].state = FULL) then
          moved := true;
          s.rsp[s.rsp_count].seq := seq;
          s.rsp[s.rsp_count].status := OKAY;
          s.rsp[s.rsp_count].data := false;
          undefine s.rsp[s.rsp_count].value;
        end;
      elsif r.reply = SINGLE then
        moved := true;
        s.rsp[s.rsp_count].seq := seq;
        s.rsp[s.rsp_count].status := r.status;
        s.rsp[s.rsp_count].data := false;
        undefine s.rsp[s.rsp_count].value;
      else
        beat := (r.reply = HEADER_LINE) ? o.out_beat - 1 : o.out_beat;
        if r.out_assigned & o.buffers[r.buffer][beat].state = FULL & !o.buffers[r.buffer][beat].inbound &
           o.buffers[r.buffer][beat].seq = seq then
          moved := true;
          assert o.buffers[r.buffer][beat].value = r.value "read returned data other than the last write or fill";
          s.rsp[s.rsp_count].seq := seq;
          s.rsp[s.rsp_count].status := (o.operation[seq].op = READ) ? OKAY : DIRTY;
          s.rsp[s.rsp_count].data := true;
          s.rsp[s.rsp_count].value := r.value;
          release(r.buffer, beat);
        end;
      end;
      if moved then
        s.rsp_count := s.rsp_count + 1;
        if o.out_beat + 1 = reply_beats(r) then
          s.out_seq := seq + 1;
          s.out_beat := 0;
        else
          s.out_beat := o.out_beat + 1;
        end;
      end;
    end;
  end;

  -- macro reads land in the line buffers two cycles after issue
  for f := 0 to 1 do
    if o.flight[f].valid then
      if o.flight[f].age = 0 then
        s.flight[f].age := 1;
      else
        seq := o.flight[f].seq;
        r := s.result[seq];
        beat := o.flight[f].beat;
        b := r.buffer;
        if o.flight[f].early & !(r.hit & r.predicted) then
          release(b, beat);
        else
          s.buffers[b][beat].state := FULL;
          s.buffers[b][beat].value := o.flight[f].value[r.way];
        end;
        undefine s.flight[f];
        s.flight[f].valid := false;
      end;
    end;
  end;

  -- beat sequencer, one macro access a cycle in acceptance order
  if o.queue_count > 0 then
    job := o.queue[0];
    seq := job.seq;
    r := s.result[seq];
    if job.job = READ_OUT then
      if !job.started & o.operation[seq].op != READ then
        take_buffer(s.result[seq].buffer);
        s.result[seq].out_assigned := true;
        r := s.result[seq];
      end;
      if o.buffers[r.buffer][job.beat].state = FREE then
        reserve(r.buffer, job.beat, seq);
        start_flight(seq, job.beat, job.way = 0 ? 1 : 2, false, o, used);
        s.queue[0].started := true;
        if job.beat = BEATS - 1 then
          pop_job();
        else
          s.queue[0].beat := job.beat + 1;
        end;
      elsif !job.started then
        s.queue[0].started := true;
      end;
    else
      if r.in_assigned & o.buffers[r.in_buffer][job.beat].state = FULL & o.buffers[r.in_buffer][job.beat].inbound &
         o.buffers[r.in_buffer][job.beat].seq = seq then
        if !job.drop then
          use_port(used, job.way);
          s.data[job.way][job.beat] := o.buffers[r.in_buffer][job.beat].value;
        end;
        release(r.in_buffer, job.beat);
        if job.beat = BEATS - 1 then
          pop_job();
        else
          s.queue[0].beat := job.beat + 1;
        end;
      end;
    end;
  end;

  -- tag row write, one cycle after the compare
  if o.row_write.valid then
    assert !o.enable.valid "tag row read and written in one cycle";
    s.tags := o.row_write.row;
    undefine s.row_write;
    s.row_write.valid := false;
  end;

  -- tag stage
  undefine s.tag;
  s.tag.valid := false;
  if o.tag.valid then
    compare(o.tag.seq, o.tag.snapshot);
    if o.operation[o.tag.seq].op = READ then
      start_flight(o.tag.seq, 1, o.operation[o.tag.seq].mask, true, o, used);
    end;
  end;

  -- enable stage, tag row read
  if o.enable.valid then
    s.tag.valid := true;
    s.tag.seq := o.enable.seq;
    if set_zero(o.operation[o.enable.seq].op, o.operation[o.enable.seq].line) then
      s.tag.snapshot := o.tags;
    else
      for w: Way do
        undefine s.tag.snapshot[w];
        s.tag.snapshot[w].valid := false;
      end;
    end;
    if o.operation[o.enable.seq].op = READ then
      start_flight(o.enable.seq, 0, o.operation[o.enable.seq].mask, true, o, used);
    end;
  end;

  -- input stage
  undefine s.enable;
  s.enable.valid := false;
  if o.input_count > 0 then
    head := o.input[0];
    seq := head.seq;
    if head.header then
      if !input_held(o, seq) then
        s.enable.valid := true;
        s.enable.seq := seq;
        undefine s.enable.snapshot;
        if o.operation[seq].op = READ then
          take_buffer(s.result[seq].buffer);
          s.result[seq].out_assigned := true;
          reserve(s.result[seq].buffer, 0, seq);
          reserve(s.result[seq].buffer, 1, seq);
        end;
        if has_data(o.operation[seq].op) then
          s.input[0].header := false;
        else
          pop_input();
        end;
      end;
    elsif data_may_enter(o, seq) then
      if head.beat = 0 then
        take_buffer(s.result[seq].in_buffer);
        s.result[seq].in_assigned := true;
      end;
      -- the sequencer wins a slot that both claim in one cycle
      b := s.result[seq].in_buffer;
      if o.buffers[b][head.beat].state = FREE & s.buffers[b][head.beat].state = FREE then
        s.buffers[b][head.beat].state := FULL;
        s.buffers[b][head.beat].inbound := true;
        s.buffers[b][head.beat].seq := seq;
        s.buffers[b][head.beat].value := seq + 1;
        pop_input();
      elsif head.beat = 0 then
        s.result[seq].in_assigned := false;
        undefine s.result[seq].in_buffer;
        s.next_buffer := o.next_buffer;
      end;
    end;
  end;
end;

procedure accept_beat(seq: Seq; beat: Beat; header: boolean);
begin
  s.input[s.input_count].seq := seq;
  s.input[s.input_count].beat := beat;
  s.input[s.input_count].header := header;
  s.input_count := s.input_count + 1;
end;

procedure new_operation(op: Opcode; line: Line; mask: Mask);
var seq: Seq;
begin
  seq := s.accepted;
  s.operation[seq].op := op;
  s.operation[seq].line := line;
  s.operation[seq].mask := mask;
  s.result[seq].done := false;
  s.result[seq].in_assigned := false;
  s.result[seq].out_assigned := false;
  s.accepted := s.accepted + 1;
end;

function finished(): boolean;
begin
  return requests_sent = REQUESTS & !sending & s.answered = s.accepted & s.input_count = 0 &
         s.queue_count = 0 & !s.row_write.valid;
end;

ruleset w0: 0..6; w1: 0..6; first: Way do
  startstate "set 0"
  var lines: array [0..6] of Line;
  begin
    undefine s;
    lines[1] := X;
    lines[2] := Y;
    lines[3] := OTHER;
    lines[4] := X;
    lines[5] := Y;
    lines[6] := OTHER;
      for w: Way do
        undefine s.tags[w];
        s.tags[w].valid := false;
        for b: Beat do
          s.data[w][b] := 0;
        end;
      end;
      for l: Line do
        s.reference[l].present := false;
        s.reference[l].dirty := false;
        s.reference[l].value := 0;
      end;
      if w0 != 0 then
        s.tags[0].valid := true;
        s.tags[0].line := lines[w0];
        s.tags[0].dirty := w0 > 3;
        s.reference[lines[w0]].present := true;
        s.reference[lines[w0]].dirty := w0 > 3;
      end;
      if w1 != 0 & (w0 = 0 | lines[w0] != lines[w1]) then
        s.tags[1].valid := true;
        s.tags[1].line := lines[w1];
        s.tags[1].dirty := w1 > 3;
        s.reference[lines[w1]].present := true;
        s.reference[lines[w1]].dirty := w1 > 3;
      end;
      s.replace := first;
      s.half := false;
      s.accepted := 0;
      for k: Seq do
        s.result[k].done := false;
      end;
      s.input_count := 0;
      s.enable.valid := false;
      s.tag.valid := false;
      s.row_write.valid := false;
      for f := 0 to 1 do
        s.flight[f].valid := false;
      end;
      s.queue_count := 0;
      for b: Buffer do
        for k: Beat do
          s.buffers[b][k].state := FREE;
        end;
      end;
      s.next_buffer := 0;
      s.out_seq := 0;
      s.out_beat := 0;
      s.rsp_count := 0;
      s.answered := 0;
      s.answered_beat := 0;
      requests_sent := 0;
      sending := false;
      undefine sending_seq;
      beats_sent := 0;
      flush_sent := false;
  end;
end;

-- a new request enters the west port
ruleset op: Opcode; line: Line; mask: Mask; ready: boolean do
  rule "request"
    op != FLUSH & line != OTHER & (op = READ | mask = 3) & (line != W | (op = READ & mask = 3)) &
    !sending & requests_sent < REQUESTS & s.input_count < 2 & s.accepted < OPERATIONS
  ==>
  var seq: Seq;
  begin
    seq := s.accepted;
    clock(ready);
    new_operation(op, line, mask);
    accept_beat(seq, 0, true);
    requests_sent := requests_sent + 1;
    if has_data(op) then
      sending := true;
      sending_seq := seq;
      beats_sent := 1;
    end;
  end;
end;

-- the next data beat of a write or fill
ruleset ready: boolean do
  rule "data beat"
    sending & s.input_count < 2
  ==>
  begin
    clock(ready);
    accept_beat(sending_seq, beats_sent, false);
    beats_sent := beats_sent + 1;
    if beats_sent = BEATS then
      sending := false;
      undefine sending_seq;
      beats_sent := 0;
    end;
  end;
end;

-- the capacity walk puts its flush operation of way 1 into the input stage
ruleset ready: boolean do
  rule "flush"
    !flush_sent & !sending & s.input_count < 2 & s.accepted < OPERATIONS & s.accepted > 0
  ==>
  var seq: Seq;
  begin
    seq := s.accepted;
    clock(ready);
    new_operation(FLUSH, OTHER, 3);
    accept_beat(seq, 0, true);
    s.half := true;
    flush_sent := true;
  end;
end;

ruleset ready: boolean do
  rule "no request"
    s.accepted > 0 & !finished()
  ==>
  var before: Slice;
  begin
    before := s;
    clock(ready);
    -- with the port idle and rsp_ready high the pipeline must still move
    if ready & !sending & before = s & (s.answered != s.accepted | s.queue_count != 0) then
      error "deadlock: no stage moves";
    end;
  end;
end;

invariant "tags agree with the reference when the pipeline is empty"
  (s.accepted = 0 | s.input_count != 0 | s.enable.valid | s.tag.valid | s.row_write.valid) |
  forall l: Line do
    l = W |
    (s.reference[l].present = (exists w: Way do s.tags[w].valid & s.tags[w].line = l end)) &
    (s.reference[l].present -> exists w: Way do s.tags[w].valid & s.tags[w].line = l & s.tags[w].dirty = s.reference[l].dirty end)
  end;

invariant "a line sits in one way at most"
  s.accepted = 0 | !(s.tags[0].valid & s.tags[1].valid & s.tags[0].line = s.tags[1].line);
