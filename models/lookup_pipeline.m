-- Lookup pipeline of one slice against the engine's slot and idle-cycle writes, cycle by cycle

const
  STAGES: 14;
  ENTRIES: 2;
  TAGS: 2;
  MEMORIES: 4;
  ITEMS: 3;
  WORK_DEPTH: 2;
  IN_FLIGHT: 2;

  -- 1 lets a commit issue in an all-idle cycle (late change)
  IDLE_COMMIT: 0;

  -- 1 takes the idle decision from the captured valids, a cycle late (wrong on purpose)
  LATE_DECISION: 0;

  -- 1 lets an idle-cycle commit pass a pending line write ahead of it (wrong on purpose)
  OVERTAKE: 0;

  -- 0 removes the hold, to show what it protects
  HOLD: 1;

  -- 0 lets a line write issue before the last write to its memory has landed, to show what the spacing protects
  SPACING: 1;

  -- 1 writes each memory's write register with the first slot bubble that passes (wrong on purpose)
  ANY_BUBBLE: 0;

  -- 0 leaves issue order unchecked, so that an order fault shows its effect on lookups
  CHECK_ORDER: 1;

  -- 1 also fails a line write that issues while any lookup in flight carries its version
  STRICT: 0;

  -- 1 also proves that the work can drain from every state, which takes three times as long
  DRAIN: 0;

type
  Stage: 0..STAGES-1;
  Entry: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  Memory: 0..MEMORIES-1;
  Due: 1..9;
  Build: 0..2;
  RecordId: 0..ITEMS+1;
  Sequence: 0..ITEMS;

  PivotRecord: record
    valid: boolean;
    tag: Tag;
    expected: array [Memory] of Build;
  end;

  LineData: record
    tag: Tag;
    build: Build;
  end;

  LineWrite: record
    tag: Tag;
    memory: Memory;
    build: Build;
  end;

  -- A lookup has seen from its cycle 0 until its select and selected after it.
  -- Passed holds, for each memory, the last line write issued after the lookup was taken.
  Lookup: record
    seen: array [Entry] of RecordId;
    selected: RecordId;
    passed: array [Memory] of LineData;
  end;

  ItemKind: enum { LINE_WRITE, PIVOT_COMMIT };

  WorkItem: record
    kind: ItemKind;
    sequence: Sequence;
    line: LineWrite;
    entry: Entry;
    pivot_id: RecordId;
  end;

  PivotWrite: record
    entry: Entry;
    pivot_id: RecordId;
  end;

  LineBuilds: array [Memory] of array [Tag] of Build;
  PivotTable: array [Entry] of RecordId;

var
  -- slice
  pipe: array [Stage] of Lookup;
  bubble: array [Stage] of boolean;
  pivot: PivotTable;
  lines: LineBuilds;
  pivot_edge: PivotWrite;
  line_edge: LineWrite;
  write_register: array [Memory] of LineData;
  due: array [Memory] of array [Due] of boolean;
  hz_tag_edge: Tag;
  hz_conflict: boolean;
  hz_compared: Tag;

  -- top
  records: array [RecordId] of PivotRecord;
  work: array [0..WORK_DEPTH-1] of WorkItem;
  pending: 0..WORK_DEPTH;
  table: PivotTable;
  copied: LineBuilds;
  items_left: 0..ITEMS;
  decoded: Sequence;
  issued: Sequence;
  pivot_top: PivotWrite;
  line_top: LineWrite;
  land_wait: array [Memory] of 0..7;
  hold_age: 0..STAGES;
  hz_tag_top: Tag;
  captured_idle: boolean;

-- functions

function installed(pivots: PivotTable; tag: Tag): boolean;
begin
  return exists e: Entry do records[pivots[e]].valid & records[pivots[e]].tag = tag endexists;
end;

-- A key that both entries cover: entry 1 is the longer prefix.
function winner(pivots: PivotTable): RecordId;
begin
  if records[pivots[1]].valid then
    return pivots[1];
  end;
  return pivots[0];
end;

function occupied(k: Stage): boolean;
begin
  return !isundefined(pipe[k].selected) | !isundefined(pipe[k].seen[0]);
end;

-- The lookup in its last stage leaves at the end of this cycle.
function in_flight(): 0..STAGES;
var count: 0..STAGES;
begin
  count := 0;
  for k: Stage do
    if k < STAGES-1 & occupied(k) then
      count := count + 1;
    end;
  endfor;
  return count;
end;

function next_build(build: Build): Build;
begin
  if build = 2 then
    return 0;
  end;
  return build + 1;
end;

-- stages from the write register's load to the write
function delay(memory: Memory): Due;
begin
  if memory = 0 then
    return 3;
  elsif memory = 3 then
    return 9;
  end;
  return 6;
end;

function read_cycle(memory: Memory): Stage;
begin
  return 2 + delay(memory);
end;

-- The L2 node of tag t sits in bank t.
function reads(memory: Memory; tag: Tag): boolean;
begin
  return memory = 0 | memory = 3 | memory = 1 + tag % 2;
end;

function line_in_work(): boolean;
begin
  return exists i: 0..WORK_DEPTH-1 do i < pending & work[i].kind = LINE_WRITE endexists;
end;

function commit_in_work(): boolean;
begin
  return exists i: 0..WORK_DEPTH-1 do i < pending & work[i].kind = PIVOT_COMMIT endexists;
end;

procedure pop_item();
begin
  for i: 0..WORK_DEPTH-2 do
    work[i] := work[i+1];
  endfor;
  undefine work[WORK_DEPTH-1];
  pending := pending - 1;
end;

procedure push_item(item: WorkItem);
begin
  if pending = WORK_DEPTH then
    error "work item arrives at a full bundle";
  end;
  work[pending] := item;
  work[pending].sequence := decoded;
  pending := pending + 1;
  decoded := decoded + 1;
  items_left := items_left - 1;
end;

-- issue

procedure issue_commit(item: WorkItem);
begin
  if CHECK_ORDER = 1 then
    assert item.sequence = issued "order: commit overtakes an earlier item";
  end;
  if !isundefined(pivot_top.entry) then
    error "two commits issue in one cycle";
  end;
  pivot_top.entry := item.entry;
  pivot_top.pivot_id := item.pivot_id;
  issued := issued + 1;
end;

procedure issue_line_write(item: WorkItem);
begin
  if CHECK_ORDER = 1 then
    assert item.sequence = issued "order: line write overtakes an earlier item";
  end;
  if !isundefined(line_top.tag) | !isundefined(line_edge.tag) then
    error "line write issues while the last one is still on its way";
  end;
  line_top := item.line;
  undefine hold_age;

  -- Every lookup in flight was taken before this slot and must never see the new line.
  for k: Stage do
    if occupied(k) then
      pipe[k].passed[item.line.memory].tag := item.line.tag;
      pipe[k].passed[item.line.memory].build := item.line.build;
      if STRICT = 1 & !isundefined(pipe[k].selected) then
        assert !(records[pipe[k].selected].valid & records[pipe[k].selected].tag = item.line.tag)
          "strict: line write issues while a lookup in flight carries its version";
      end;
    end;
  endfor;
  issued := issued + 1;
end;

-- A lookup taken before the first hold can carry the version until it leaves the pipeline.
procedure note_hold();
begin
  if isundefined(hold_age) then
    hold_age := 0;
  else
    assert hold_age < STAGES "deadlock: line write held again 14 cycles after its first hold";
  end;
end;

-- engine staging, in queue order

ruleset tag: Tag; memory: Memory do
  rule "decode line write"
    items_left > 0 & pending < WORK_DEPTH & !installed(table, tag) & !line_in_work()
    & isundefined(line_top.tag) & isundefined(line_edge.tag)
  ==>
  var item: WorkItem;
  begin
    undefine item;
    copied[memory][tag] := next_build(copied[memory][tag]);
    item.kind := LINE_WRITE;
    item.line.tag := tag;
    item.line.memory := memory;
    item.line.build := copied[memory][tag];
    push_item(item);
  end;
end;

ruleset entry: Entry; valid: boolean; tag: Tag do
  rule "decode commit"
    items_left > 0 & pending < WORK_DEPTH & !commit_in_work() & (valid | tag = 0)
  ==>
  var item: WorkItem;
      id: RecordId;
  begin
    id := ITEMS + 2 - items_left;
    records[id].valid := valid;
    records[id].tag := tag;
    undefine records[id].expected;
    if valid then
      for m: Memory do
        if reads(m, tag) then
          records[id].expected[m] := copied[m][tag];
        end;
      endfor;
    end;
    undefine item;
    item.kind := PIVOT_COMMIT;
    item.entry := entry;
    item.pivot_id := id;
    table[entry] := id;
    push_item(item);
  end;
end;

-- one clock cycle

ruleset request: boolean; others: boolean; slot: boolean do
  rule "cycle"
    (!slot | (!request & !others)) & (IDLE_COMMIT = 1 | !others)
    & (!request | in_flight() < IN_FLIGHT)
  ==>
  var idle: boolean;
      conflict: boolean;
      held: boolean;
      armed: boolean;
      spaced: boolean;
      captured: boolean;
      load: boolean;
      busy: boolean;
      tag: Tag;
      selected: RecordId;
  begin
    -- The decision below reads these registers as they stand during this cycle.
    held := HOLD = 1 & hz_conflict;
    armed := false;
    spaced := true;
    for i: 0..WORK_DEPTH-1 do
      if i < pending then
        if work[i].kind = LINE_WRITE then
          if !isundefined(hz_compared) then
            armed := hz_compared = work[i].line.tag;
          end;
          if SPACING = 1 then
            spaced := land_wait[work[i].line.memory] = 0;
          end;
        end;
      end;
    endfor;
    captured := false;
    if LATE_DECISION = 1 then
      captured := captured_idle;
    end;

    -- request or slot at the pins
    if request then
      for e: Entry do
        pipe[0].seen[e] := 0;
      endfor;
    end;
    if ANY_BUBBLE = 1 then
      bubble[0] := slot;
    end;

    -- compare and select
    if !isundefined(pipe[2].seen[0]) then
      pipe[2].seen := pivot;
    end;
    if !isundefined(pipe[3].seen[0]) then
      for e: Entry do
        assert pipe[3].seen[e] = pivot[e] "data: compare and select see different pivot records";
      endfor;
      selected := winner(pivot);
      undefine pipe[3].seen;
      pipe[3].selected := selected;
      if STRICT = 1 & records[selected].valid then
        for m: Memory do
          if !isundefined(pipe[3].passed[m].tag) then
            assert records[selected].tag != pipe[3].passed[m].tag
              "strict: line write issues while a lookup in flight carries its version";
          end;
        endfor;
      end;
    end;

    -- line reads
    for m: Memory do
      alias reader: pipe[read_cycle(m)] do
        if !isundefined(reader.selected) then
          if records[reader.selected].valid then
            tag := records[reader.selected].tag;
            if reads(m, tag) then
              assert lines[m][tag] = records[reader.selected].expected[m]
                "data: lookup reads a line built for another version";
              if !isundefined(reader.passed[m].tag) then
                assert !(reader.passed[m].tag = tag & reader.passed[m].build = lines[m][tag])
                  "ownership: lookup reads a line rewritten after it was taken";
              end;
            end;
          end;
        end;
      end;
    endfor;

    -- hazard compare in the slice, a cycle early
    conflict := false;
    if !isundefined(hz_tag_edge) then
      conflict := exists k: Stage do
        k >= 4 & !isundefined(pipe[k].selected)
        & records[pipe[k].selected].valid & records[pipe[k].selected].tag = hz_tag_edge
      endexists;
    end;
    hz_conflict := conflict;
    undefine hz_compared;
    if !isundefined(hz_tag_edge) then
      hz_compared := hz_tag_edge;
    end;
    undefine hz_tag_edge;
    if !isundefined(hz_tag_top) then
      hz_tag_edge := hz_tag_top;
    end;

    -- valid capture
    if LATE_DECISION = 1 then
      captured_idle := !request & !others;
    end;

    -- pivot writes land at the end of cycle 2
    if !isundefined(pivot_edge.entry) then
      pivot[pivot_edge.entry] := pivot_edge.pivot_id;
    end;
    pivot_edge := pivot_top;
    undefine pivot_top;

    -- write registers beside the memories, loaded at the end of cycle 2
    for m: Memory do
      load := !isundefined(line_edge.tag);
      if load then
        load := line_edge.memory = m;
      end;

      if ANY_BUBBLE = 1 then
        if bubble[read_cycle(m)] & !isundefined(write_register[m].tag) then
          if occupied(read_cycle(m)) then
            error "lookup and line write meet at one memory";
          end;
          lines[m][write_register[m].tag] := write_register[m].build;
          undefine write_register[m];
        end;
      else
        if due[m][delay(m)] then
          if occupied(read_cycle(m)) then
            error "lookup and line write meet at one memory";
          end;
          lines[m][write_register[m].tag] := write_register[m].build;
        end;
        busy := false;
        for d := delay(m) to 2 by -1 do
          due[m][d] := due[m][d-1];
          busy := busy | due[m][d];
        endfor;
        due[m][1] := load;
        if !busy then
          undefine write_register[m];
        end;
      end;

      if load then
        write_register[m].tag := line_edge.tag;
        write_register[m].build := line_edge.build;
      end;
    endfor;

    -- spacing by memory at the top
    if SPACING = 1 then
      for m: Memory do
        if land_wait[m] != 0 then
          land_wait[m] := land_wait[m] - 1;
        end;
      endfor;
      if !isundefined(line_top.tag) then
        land_wait[line_top.memory] := delay(line_top.memory) - 2;
      end;
    end;

    undefine line_edge;
    if !isundefined(line_top.tag) then
      line_edge := line_top;
    end;
    undefine line_top;

    -- decision register
    if slot then
      if pending > 0 & work[0].kind = PIVOT_COMMIT then
        issue_commit(work[0]);
        pop_item();
        if pending > 0 & work[0].kind = LINE_WRITE & armed & spaced then
          if held then
            note_hold();
          else
            issue_line_write(work[0]);
            pop_item();
          end;
        end;
      elsif pending > 0 & armed & spaced then
        if held then
          note_hold();
        else
          issue_line_write(work[0]);
          pop_item();
          if pending > 0 & work[0].kind = PIVOT_COMMIT then
            issue_commit(work[0]);
            pop_item();
          end;
        end;
      end;
    elsif IDLE_COMMIT = 1 then
      if LATE_DECISION = 1 then
        idle := captured;
      else
        idle := !request & !others;
      end;
      if idle & pending > 0 & work[0].kind = PIVOT_COMMIT then
        issue_commit(work[0]);
        pop_item();
      elsif idle & OVERTAKE = 1 & pending > 1 & work[1].kind = PIVOT_COMMIT then
        issue_commit(work[1]);
        work[1] := work[0];
        pop_item();
      end;
    end;
    if !isundefined(hold_age) then
      if hold_age < STAGES then
        hold_age := hold_age + 1;
      end;
    end;

    -- pending version towards the slices
    undefine hz_tag_top;
    for i: 0..WORK_DEPTH-1 do
      if i < pending then
        if work[i].kind = LINE_WRITE then
          hz_tag_top := work[i].line.tag;
        end;
      end;
    endfor;

    -- advance the pipeline
    for k := STAGES-1 to 1 by -1 do
      pipe[k] := pipe[k-1];
    endfor;
    undefine pipe[0];
    if ANY_BUBBLE = 1 then
      for k := read_cycle(3) to 1 by -1 do
        bubble[k] := bubble[k-1];
      endfor;
      bubble[0] := false;
    end;
  end;
end;

startstate
begin
  undefine pipe;
  undefine bubble;
  undefine work;
  undefine records;
  undefine pivot_top;
  undefine pivot_edge;
  undefine line_top;
  undefine line_edge;
  undefine write_register;
  undefine hold_age;
  undefine hz_tag_top;
  undefine hz_tag_edge;
  undefine hz_compared;
  undefine captured_idle;
  hz_conflict := false;
  if LATE_DECISION = 1 then
    captured_idle := false;
  end;
  if ANY_BUBBLE = 1 then
    for k := 0 to read_cycle(3) do
      bubble[k] := false;
    endfor;
  end;
  for m: Memory do
    land_wait[m] := 0;
    for d: Due do
      due[m][d] := false;
    endfor;
  endfor;

  records[0].valid := false;
  records[0].tag := 0;
  records[1].valid := true;
  records[1].tag := 0;
  for m: Memory do
    if reads(m, 0) then
      records[1].expected[m] := 0;
    end;
  endfor;
  pivot[0] := 1;
  pivot[1] := 0;
  table := pivot;

  for m: Memory do
    for t: Tag do
      lines[m][t] := 0;
      copied[m][t] := 0;
    endfor;
  endfor;

  pending := 0;
  items_left := ITEMS;
  decoded := 0;
  issued := 0;
end;

liveness "deadlock: work can drain"
  DRAIN = 0 | pending = 0;
