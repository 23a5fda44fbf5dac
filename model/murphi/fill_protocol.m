-- Miss and fill protocol between two pipes and the read master

const
  PIPES: 2;
  SLOTS: 2;
  PARTS: 2;
  FILL_BEATS: 5;
  FIFO_DEPTH: 3;
  READY_FREE: 3;
  QUEUE: 5;
  MEMORY_QUEUE: 8;

  -- Design choices, each of which a counterexample shows to be needed
  READY_FROM_UPDATED_COUNT: true;
  MEMORY_RESET: true;
  NEWPIC_WAITS: true;
  CLEAR_LENGTHS: true;

type
  Pipe: 0..PIPES-1;
  PipeOrNone: 0..PIPES;
  Slot: 0..SLOTS-1;
  PartCount: 0..PARTS;
  Burst: 0..SLOTS*PARTS;
  BeatCount: 0..2;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  MemoryIndex: 0..MEMORY_QUEUE-1;
  MemoryCount: 0..MEMORY_QUEUE;
  BufferCount: 0..FILL_BEATS;

  SlotState: enum { Invalid, Filling, Valid };
  LengthState: enum { LengthInvalid, LengthFetching, LengthValid };
  Action: enum { Wait, Drain, Allocate, NewPicture, Toggle };

  Outstanding: record
    burst: Burst;
    received: BeatCount;
    drained: BeatCount;
  end;

  Block: record
    state: SlotState;
    issued: PartCount;
    done: PartCount;
    epoch: boolean;
  end;

  PipeState: record
    enabled: boolean;
    disabling: boolean;
    idle: boolean;
    newpic: boolean;
    epoch: boolean;
    block: array [Slot] of Block;
    length: LengthState;
    length_epoch: boolean;
    queue: array [QueueIndex] of Outstanding;
    count: QueueCount;
    miss_valid: boolean;
    miss_burst: Burst;
    ready_copy: boolean;
  end;

  Fifo: record
    entry: array [FifoIndex] of Burst;
    count: FifoCount;
    ready: boolean;
  end;

  Memory: record
    entry: array [MemoryIndex] of Burst;
    count: MemoryCount;
    sent: BeatCount;
  end;

  System: record
    pipe: array [Pipe] of PipeState;
    fifo: array [Pipe] of Fifo;
    ar_valid: boolean;
    ar_pipe: Pipe;
    ar_burst: Burst;
    last_grant: Pipe;
    memory: array [Pipe] of Memory;
    r_valid: boolean;
    r_pipe: Pipe;
    r_burst: Burst;
    r_last: boolean;
  end;

var
  s: System;

-- Burst lengths: part 0 of slot 0 takes two beats, every other read one
function beats(burst: Burst): BeatCount;
begin
  if burst = 0 then
    return 2;
  else
    return 1;
  end;
end;

function is_length(burst: Burst): boolean;
begin
  return burst = SLOTS * PARTS;
end;

function slot_of(burst: Burst): Slot;
begin
  return burst / PARTS;
end;

function reserved(var p: PipeState): 0..2*QUEUE;
var total: 0..2*QUEUE;
begin
  total := 0;
  for i: QueueIndex do
    if i < p.count then
      total := total + beats(p.queue[i].burst) - p.queue[i].drained;
    end;
  end;
  return total;
end;

function buffered(var p: PipeState): 0..2*QUEUE;
var total: 0..2*QUEUE;
begin
  total := 0;
  for i: QueueIndex do
    if i < p.count then
      total := total + p.queue[i].received - p.queue[i].drained;
    end;
  end;
  return total;
end;

function any_filling(var p: PipeState): boolean;
begin
  return exists i: Slot do p.block[i].state = Filling endexists;
end;

function quiet(var p: PipeState): boolean;
begin
  return p.count = 0 & !p.miss_valid & !any_filling(p) & p.length != LengthFetching;
end;

procedure clear_block(var b: Block);
begin
  b.state := Invalid;
  b.issued := 0;
  b.done := 0;
  undefine b.epoch;
end;

procedure invalidate(var p: PipeState);
begin
  for i: Slot do
    clear_block(p.block[i]);
  end;
  if CLEAR_LENGTHS then
    p.length := LengthInvalid;
    undefine p.length_epoch;
  end;
end;

procedure reset_pipe(var p: PipeState);
begin
  p.enabled := false;
  p.disabling := false;
  p.idle := true;
  p.newpic := false;
  p.epoch := false;
  for i: Slot do
    clear_block(p.block[i]);
  end;
  p.length := LengthInvalid;
  undefine p.length_epoch;
  undefine p.queue;
  p.count := 0;
  p.miss_valid := false;
  undefine p.miss_burst;
  p.ready_copy := false;
end;

procedure reset_core(clear_memory: boolean);
begin
  for p: Pipe do
    reset_pipe(s.pipe[p]);
    if p > 0 then
      s.pipe[p].enabled := true;
      s.pipe[p].idle := false;
    end;
    undefine s.fifo[p].entry;
    s.fifo[p].count := 0;
    s.fifo[p].ready := false;
    if clear_memory then
      undefine s.memory[p].entry;
      s.memory[p].count := 0;
      s.memory[p].sent := 0;
    end;
  end;
  s.ar_valid := false;
  undefine s.ar_pipe;
  undefine s.ar_burst;
  s.last_grant := PIPES - 1;
  s.r_valid := false;
  undefine s.r_pipe;
  undefine s.r_burst;
  undefine s.r_last;
end;

-- Fill beat from the read data register
procedure receive(var p: PipeState; burst: Burst; last: boolean);
var found: boolean;
begin
  found := false;
  for i: QueueIndex do
    if !found & i < p.count then
      if p.queue[i].received < beats(p.queue[i].burst) then
        found := true;
        assert p.queue[i].burst = burst "fill beat of another burst";
        assert last = (p.queue[i].received + 1 = beats(burst)) "fill_last on the wrong beat";
        p.queue[i].received := p.queue[i].received + 1;
      end;
    end;
  end;
  if !found then
    error "fill beat that no outstanding miss expects";
  end;
  assert buffered(p) <= reserved(p) "fill beat outside the reserved space";
  assert reserved(p) <= FILL_BEATS "fill buffer over-reserved";
end;

-- Decompressor takes one beat
procedure drain(var p: PipeState);
var slot: Slot;
begin
  assert p.count > 0 & p.queue[0].drained < p.queue[0].received "drain of an empty buffer";
  p.queue[0].drained := p.queue[0].drained + 1;
  if p.queue[0].drained = beats(p.queue[0].burst) then
    assert p.queue[0].received = beats(p.queue[0].burst) "burst drained before all beats arrived";

    -- Mark the length or the part done
    if is_length(p.queue[0].burst) then
      assert p.length = LengthFetching "length beat with no length miss";
      p.length := LengthValid;
    else
      slot := slot_of(p.queue[0].burst);
      if p.block[slot].state != Filling then
        error "fill completes a block that is not being filled";
      end;
      p.block[slot].done := p.block[slot].done + 1;
      if p.block[slot].done = PARTS then
        p.block[slot].state := Valid;
      end;
    end;

    -- Pop the finished burst
    for i: QueueIndex do
      if i + 1 < p.count then
        p.queue[i] := p.queue[i + 1];
      end;
    end;
    undefine p.queue[p.count - 1];
    p.count := p.count - 1;
  end;
end;

-- Next miss of the pipe, if any: SLOTS*PARTS+1 means none
function next_miss(var p: PipeState): 0..SLOTS*PARTS+1;
begin
  for i: Slot do
    if p.block[i].state = Filling & p.block[i].issued < PARTS then
      if p.length = LengthInvalid then
        return SLOTS * PARTS;
      elsif p.length = LengthValid then
        return i * PARTS + p.block[i].issued;
      else
        return SLOTS * PARTS + 1;
      end;
    end;
  end;
  return SLOTS * PARTS + 1;
end;

procedure issue(var p: PipeState; burst: Burst);
var slot: Slot;
begin
  p.miss_valid := true;
  p.miss_burst := burst;
  p.queue[p.count].burst := burst;
  p.queue[p.count].received := 0;
  p.queue[p.count].drained := 0;
  p.count := p.count + 1;
  if is_length(burst) then
    p.length := LengthFetching;
    for i: Slot do
      if p.block[i].state = Filling & p.block[i].issued < PARTS & isundefined(p.length_epoch) then
        p.length_epoch := p.block[i].epoch;
      end;
    end;
  else
    slot := slot_of(burst);
    assert p.length_epoch = p.block[slot].epoch "block miss uses a length of another picture";
    p.block[slot].issued := p.block[slot].issued + 1;
  end;
end;

procedure act(var p: PipeState; action: Action);
begin
  switch action
  case Drain:
    drain(p);
  case Allocate:
    for i: Slot do
      if p.block[i].state != Filling then
        p.block[i].state := Filling;
        p.block[i].issued := 0;
        p.block[i].done := 0;
        p.block[i].epoch := p.epoch;
        return;
      end;
    end;
  case NewPicture:
    p.epoch := !p.epoch;
    p.newpic := true;
  case Toggle:
    if p.enabled then
      p.disabling := true;
      p.epoch := !p.epoch;
    else
      p.enabled := true;
      p.idle := false;
    end;
  else
  end;
end;

-- Pipe 1 only makes traffic on its slot 0 and never changes picture or
-- enable, so that the checked state space stays within the time limit
function allowed(n: Pipe; action: Action): boolean;
begin
  alias p: s.pipe[n] do
    switch action
    case Wait:
      return true;
    case Drain:
      return p.count > 0 & p.queue[0].drained < p.queue[0].received;
    case Allocate:
      if n = 0 then
        return p.enabled & !p.disabling & !p.newpic & exists i: Slot do p.block[i].state != Filling endexists;
      else
        return p.block[0].state != Filling;
      end;
    case NewPicture:
      return n = 0 & p.enabled & !p.disabling & !p.newpic;
    case Toggle:
      return n = 0 & ((p.enabled & !p.disabling) | (!p.enabled & p.idle));
    end;
    return false;
  end;
end;

procedure clock(action0: Action; action1: Action; accept: boolean; send: PipeOrNone);
var
  o: System;
  grant: PipeOrNone;
  candidate: 0..SLOTS*PARTS+1;
begin
  o := s;

  -- Memory returns one beat of the chosen ID
  if send < PIPES then
    alias m: s.memory[send] do
      s.r_valid := true;
      s.r_pipe := send;
      s.r_burst := m.entry[0];
      s.r_last := m.sent + 1 = beats(m.entry[0]);
      if s.r_last then
        for i: MemoryIndex do
          if i + 1 < m.count then
            m.entry[i] := m.entry[i + 1];
          end;
        end;
        undefine m.entry[m.count - 1];
        m.count := m.count - 1;
        m.sent := 0;
      else
        m.sent := m.sent + 1;
      end;
    end;
  else
    s.r_valid := false;
    undefine s.r_pipe;
    undefine s.r_burst;
    undefine s.r_last;
  end;

  -- Memory takes the read address
  if accept then
    alias m: s.memory[o.ar_pipe] do
      if m.count = MEMORY_QUEUE then
        error "memory model queue full";
      end;
      m.entry[m.count] := o.ar_burst;
      m.count := m.count + 1;
    end;
  end;

  -- Round robin loads the read address register
  if !o.ar_valid | accept then
    grant := PIPES;
    for k: Pipe do
      if grant = PIPES & o.fifo[(o.last_grant + 1 + k) % PIPES].count > 0 then
        grant := (o.last_grant + 1 + k) % PIPES;
      end;
    end;
    if grant < PIPES then
      alias f: s.fifo[grant] do
        s.ar_valid := true;
        s.ar_pipe := grant;
        s.ar_burst := f.entry[0];
        s.last_grant := grant;
        for i: FifoIndex do
          if i + 1 < f.count then
            f.entry[i] := f.entry[i + 1];
          end;
        end;
        undefine f.entry[f.count - 1];
        f.count := f.count - 1;
      end;
    else
      s.ar_valid := false;
      undefine s.ar_pipe;
      undefine s.ar_burst;
    end;
  end;

  for p: Pipe do
    alias pipe: s.pipe[p]; f: s.fifo[p]; old: o.pipe[p] do

      -- Miss link into the arbiter FIFO, which must accept it
      if old.miss_valid then
        if f.count = FIFO_DEPTH then
          error "arbiter FIFO overflow";
        end;
        f.entry[f.count] := old.miss_burst;
        f.count := f.count + 1;
      end;
      if READY_FROM_UPDATED_COUNT then
        f.ready := FIFO_DEPTH - f.count >= READY_FREE;
      else
        f.ready := FIFO_DEPTH - o.fifo[p].count >= READY_FREE;
      end;
      pipe.ready_copy := o.fifo[p].ready;

      -- Fill beat routed by RID
      if o.r_valid & o.r_pipe = p then
        receive(pipe, o.r_burst, o.r_last);
      end;

      -- Command side
      if p = 0 then
        act(pipe, action0);
      else
        act(pipe, action1);
      end;

      -- Miss register loads only while the copy of ready is 1
      pipe.miss_valid := false;
      undefine pipe.miss_burst;
      candidate := next_miss(old);
      if old.ready_copy & candidate <= SLOTS * PARTS then
        if reserved(old) + beats(candidate) <= FILL_BEATS then
          issue(pipe, candidate);
        end;
      end;

      -- New picture and disable wait for every fill
      if old.newpic & (quiet(old) | !NEWPIC_WAITS) then
        invalidate(pipe);
        pipe.newpic := false;
      end;
      if old.disabling & !old.newpic & quiet(old) then
        invalidate(pipe);
        pipe.length := LengthInvalid;
        undefine pipe.length_epoch;
        pipe.disabling := false;
        pipe.enabled := false;
        pipe.idle := true;
      end;
    end;
  end;
end;

startstate
begin
  undefine s;
  for p: Pipe do
    undefine s.memory[p].entry;
    s.memory[p].count := 0;
    s.memory[p].sent := 0;
  end;
  reset_core(true);
end;

-- One clk edge: every register takes its next value from the values before
-- the edge, and the parameters are the command side and memory choices
ruleset action0: Action; action1: Action; accept: boolean; send: PipeOrNone do
  rule "clock"
    allowed(0, action0) & allowed(1, action1)
    & (!accept | s.ar_valid)
    & (send = PIPES | s.memory[send].count > 0)
  ==>
  begin
    clock(action0, action1, accept, send);
  end;
end;

-- Core reset alone, in any cycle
rule "core reset"
  true
==>
begin
  reset_core(MEMORY_RESET);
end;

invariant "idle pipe has nothing in flight"
  forall p: Pipe do
    s.pipe[p].idle ->
      (quiet(s.pipe[p]) & s.fifo[p].count = 0 & s.memory[p].count = 0
       & !(s.ar_valid & s.ar_pipe = p) & !(s.r_valid & s.r_pipe = p)
       & forall i: Slot do s.pipe[p].block[i].state = Invalid endforall
       & s.pipe[p].length = LengthInvalid)
  endforall;

invariant "no block or length of an old picture in use"
  forall p: Pipe do
    (!s.pipe[p].newpic & !s.pipe[p].disabling) ->
      ((forall i: Slot do
          s.pipe[p].block[i].state != Invalid -> s.pipe[p].block[i].epoch = s.pipe[p].epoch
        endforall)
       & (s.pipe[p].length != LengthInvalid -> s.pipe[p].length_epoch = s.pipe[p].epoch))
  endforall;

invariant "reservation within the fill buffer"
  forall p: Pipe do
    reserved(s.pipe[p]) <= FILL_BEATS
  endforall;

liveness "every pipe can drain"
  forall p: Pipe do
    quiet(s.pipe[p]) & !s.pipe[p].newpic & !s.pipe[p].disabling
  endforall;

-- Reachability of the colliding cases
cover "arbiter FIFO full"
  s.fifo[0].count = FIFO_DEPTH;

cover "fill buffer wholly reserved"
  reserved(s.pipe[0]) = FILL_BEATS;

cover "both pipes have bursts in memory"
  s.memory[0].count > 0 & s.memory[1].count > 0 & s.memory[0].sent > 0;

cover "new picture waits for outstanding fills"
  s.pipe[0].newpic & s.pipe[0].count > 0;

cover "disable waits for outstanding fills"
  s.pipe[0].disabling & s.pipe[0].count > 0;

cover "length miss behind block misses"
  s.pipe[0].length = LengthFetching & s.pipe[1].count > 1;
