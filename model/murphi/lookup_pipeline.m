-- Cache lookup pipeline, cycle by cycle

const
  ENTRIES: 4;
  ADDRESSES: 5;
  BLOCKS: 2;

  -- Design choices, each of which a counterexample shows to be needed
  REPLAY_AFTER_MISS: true;
  VICTIM_MUST_BE_UNLOCKED: true;
  NEWPIC_WAITS: true;

type
  Entry: scalarset(ENTRIES);
  Address: scalarset(ADDRESSES);
  Position: 0..BLOCKS-1;
  Progress: 0..BLOCKS;
  LockCount: 0..2;
  FillState: enum { Empty, Filling, Filled };
  ReadState: enum { WaitFill, Reading };

  Tag: record
    valid: boolean;
    address: Address;
  end;

  SubBlock: record
    valid: boolean;
    address: array [Position] of Address;
    entry: array [Position] of Entry;
    newpic: boolean;
  end;

var
  tag: array [Entry] of Tag;
  lock: array [Entry] of LockCount;
  fill: array [Entry] of FillState;

  -- Address whose data the block holds, kept across invalidation
  held: array [Entry] of Address;

  fill_queue: array [0..ENTRIES-1] of Entry;
  fill_count: 0..ENTRIES;

  input: SubBlock;
  lookup: SubBlock;
  looked: Progress;
  compared: Progress;
  invalidated: boolean;

  stage2_valid: boolean;
  stage2_hit: boolean;
  stage2_entry: Entry;
  stage2_position: Position;

  current: SubBlock;
  current_state: ReadState;

-- References held by the looked-up sub-blocks, counted independently of lock
function owners(e: Entry): 0..2*BLOCKS;
var n: 0..2*BLOCKS;
begin
  n := 0;
  if current.valid then
    for k: Position do
      if current.entry[k] = e then
        n := n + 1;
      end;
    end;
  end;
  if lookup.valid then
    for k: Position do
      if k < looked & lookup.entry[k] = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function is_victim(e: Entry): boolean;
begin
  if VICTIM_MUST_BE_UNLOCKED then
    return lock[e] = 0 & fill[e] != Filling;
  else
    return !tag[e].valid | (lock[e] = 0 & fill[e] != Filling);
  end;
end;

function all_filled(): boolean;
begin
  return forall k: Position do fill[current.entry[k]] = Filled endforall;
end;

procedure clear_sub_block(var b: SubBlock);
begin
  b.valid := false;
  undefine b.address;
  undefine b.entry;
  undefine b.newpic;
end;

procedure clock(victim: Entry; fill_done: boolean; read_end: boolean);
var
  old_tag: array [Entry] of Tag;
  old_lock: array [Entry] of LockCount;
  old_fill: array [Entry] of FillState;
  old_fill_count: 0..ENTRIES;
  old_stage2_valid: boolean;
  old_stage2_miss: boolean;
  start_read: boolean;
  hit: boolean;
  hit_entry: Entry;
begin
  old_tag := tag;
  old_lock := lock;
  old_fill := fill;
  old_fill_count := fill_count;
  old_stage2_valid := stage2_valid;
  old_stage2_miss := stage2_valid & !stage2_hit;
  start_read := current.valid & current_state = WaitFill & all_filled();

  -- Stage two takes the hit or allocates a victim
  if old_stage2_valid then
    alias k: stage2_position; a: lookup.address[stage2_position] do
      if stage2_hit then
        if !(old_tag[stage2_entry].valid & old_tag[stage2_entry].address = a) then
          error "hit on a block that was replaced";
        end;
        lock[stage2_entry] := old_lock[stage2_entry] + 1;
        lookup.entry[k] := stage2_entry;
      else
        if exists e: Entry do old_tag[e].valid & old_tag[e].address = a endexists then
          error "block allocated twice";
        end;
        if !exists e: Entry do is_victim(e) endexists then
          error "no victim for a miss";
        end;
        if owners(victim) > 0 then
          error "locked block evicted";
        end;
        tag[victim].valid := true;
        tag[victim].address := a;
        held[victim] := a;
        fill[victim] := Filling;
        lock[victim] := 1;
        fill_queue[fill_count] := victim;
        fill_count := fill_count + 1;
        lookup.entry[k] := victim;
      end;
      looked := looked + 1;
    end;
  end;
  stage2_valid := false;
  undefine stage2_hit;
  undefine stage2_entry;
  undefine stage2_position;

  -- Fill engine reports the oldest fill done
  if fill_done then
    fill[fill_queue[0]] := Filled;
    for i: 0..ENTRIES-2 do
      if i + 1 < fill_count then
        fill_queue[i] := fill_queue[i + 1];
      end;
    end;
    undefine fill_queue[fill_count - 1];
    fill_count := fill_count - 1;
  end;

  -- Read stage checks every block it reads in this cycle
  if current.valid then
    if current_state = Reading then
      for k: Position do
        assert old_fill[current.entry[k]] = Filled "read of a block being filled";
        assert held[current.entry[k]] = current.address[k] "read of a block that was replaced";
      end;
      if read_end then
        for k: Position do
          lock[current.entry[k]] := lock[current.entry[k]] - 1;
        end;
        clear_sub_block(current);
        undefine current_state;
      end;
    end;
  end;
  if start_read then
    current_state := Reading;
  end;

  -- Stage one compares the next block address with the tags
  if lookup.valid & compared < BLOCKS then
    if lookup.newpic & !invalidated then
      if (old_fill_count = 0 & !old_stage2_valid) | !NEWPIC_WAITS then
        for e: Entry do
          tag[e].valid := false;
          undefine tag[e].address;
        end;
        invalidated := true;
      end;
    elsif !(REPLAY_AFTER_MISS & old_stage2_miss) then
      alias a: lookup.address[compared] do
        hit := false;
        for e: Entry do
          if old_tag[e].valid & old_tag[e].address = a then
            hit := true;
            hit_entry := e;
          end;
        end;

        stage2_valid := true;
        stage2_hit := hit;
        if hit then
          stage2_entry := hit_entry;
        end;
        stage2_position := compared;
        compared := compared + 1;
      end;
    end;
  end;

  -- Looked-up sub-block becomes current when the read stage is free
  if lookup.valid & looked = BLOCKS & !current.valid then
    current := lookup;
    current_state := WaitFill;
    clear_sub_block(lookup);
    looked := 0;
    compared := 0;
    invalidated := false;
  end;

  -- Next sub-block enters lookup
  if !lookup.valid & input.valid then
    lookup := input;
    looked := 0;
    compared := 0;
    invalidated := false;
    clear_sub_block(input);
  end;
end;

startstate
begin
  for e: Entry do
    tag[e].valid := false;
    undefine tag[e].address;
    lock[e] := 0;
    fill[e] := Empty;
    undefine held[e];
  end;
  undefine fill_queue;
  fill_count := 0;
  clear_sub_block(input);
  clear_sub_block(lookup);
  clear_sub_block(current);
  looked := 0;
  compared := 0;
  invalidated := false;
  stage2_valid := false;
  undefine stage2_hit;
  undefine stage2_entry;
  undefine stage2_position;
  undefine current_state;
end;

-- The window unit offers the next sub-block
ruleset first: Address; second: Address; newpic: boolean do
  rule "sub-block"
    !input.valid & first != second
  ==>
  begin
    input.valid := true;
    input.address[0] := first;
    input.address[1] := second;
    input.newpic := newpic;
  end;
end;

-- One clk edge, with the victim, a fill done and the end of the read as choices
ruleset victim: Entry; fill_done: boolean; read_end: boolean do
  rule "clock"
    (!fill_done | fill_count > 0)
    & (!read_end | (current.valid & current_state = Reading))
    & (!(stage2_valid & !stage2_hit) | is_victim(victim) | !exists e: Entry do is_victim(e) endexists)
  ==>
  begin
    clock(victim, fill_done, read_end);
  end;
end;

invariant "lock count equals the references"
  forall e: Entry do lock[e] = owners(e) endforall;

invariant "at most two sub-blocks hold locks"
  forall e: Entry do lock[e] <= 2 endforall;

invariant "no address in two valid tags"
  forall e: Entry do forall f: Entry do
    (e != f & tag[e].valid & tag[f].valid) -> tag[e].address != tag[f].address
  endforall endforall;

liveness "pipeline can drain"
  !current.valid & !lookup.valid & !stage2_valid & fill_count = 0;

cover "miss while two sub-blocks hold locks"
  stage2_valid & !stage2_hit & current.valid & current_state = Reading;

cover "new picture waits for fills"
  lookup.valid & lookup.newpic & !invalidated & fill_count > 0;

cover "hit on a block locked by the current sub-block"
  stage2_valid & stage2_hit & current.valid
  & exists k: Position do current.entry[k] = stage2_entry endexists;
