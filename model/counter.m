const
  DOMAINS: 3;
  INCREMENT_SLOTS: 2;
  FENCE_SLOTS: 2;
  WRITES: 2;
  BOUND: 5;
  -- bypass to a read on the edge that writes the same word
  READ_EDGE_FORWARD: true;

type
  domain_t: 0 .. DOMAINS - 1;
  word_t: 0 .. 1;
  -- a 16-bit counter, of which only the values near zero are reached
  value_t: -WRITES .. WRITES;
  word_data_t: array [domain_t] of value_t;
  queue_index_t: 0 .. INCREMENT_SLOTS - 1;
  fence_index_t: 0 .. FENCE_SLOTS - 1;
  wait_t: 0 .. INCREMENT_SLOTS + 2;
  age_t: 0 .. BOUND + FENCE_SLOTS;

  operation_t: record
    valid: boolean;
    word: word_t;
    increment: array [domain_t] of boolean;
    decrement: array [domain_t] of boolean;
    data: word_data_t;
  end;

  fence_t: record
    valid: boolean;
    domain: domain_t;
    order: fence_index_t;
    wait: wait_t;
    drained: boolean;
    ready_age: age_t;
    passed: fence_index_t;
  end;

var
  -- completion registered from the link
  completion_valid: boolean;
  completion_domain: domain_t;

  queue_count: 0 .. INCREMENT_SLOTS;
  queue: array [queue_index_t] of domain_t;

  -- stages after the read edge and after the read data register
  read_stage: operation_t;
  update_stage: operation_t;
  last_write: operation_t;
  memory: word_data_t;
  bitmap: array [domain_t] of boolean;

  fence: array [fence_index_t] of fence_t;
  fence_valid: boolean;
  fence_domain: domain_t;

  -- reference
  in_link: array [domain_t] of 0 .. WRITES;
  net: array [domain_t] of value_t;
  released_early: boolean;

function word_of(d: domain_t): word_t;
begin
  if d < 2 then
    return 0;
  end;
  return 1;
end;

function fences(): 0 .. FENCE_SLOTS;
var n: 0 .. FENCE_SLOTS;
begin
  n := 0;
  for i: fence_index_t do
    if fence[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function writes(): 0 .. DOMAINS * WRITES;
var n: 0 .. DOMAINS * WRITES;
begin
  n := 0;
  for d: domain_t do
    n := n + in_link[d];
  end;
  return n;
end;

function fenced(d: domain_t): boolean;
begin
  return exists i: fence_index_t do fence[i].valid & fence[i].domain = d end;
end;

function has_increment(o: operation_t): boolean;
begin
  return o.valid & exists d: domain_t do o.increment[d] end;
end;

-- increments accepted and not yet written
function increments_waiting(): wait_t;
var n: wait_t;
begin
  n := queue_count;
  if has_increment(read_stage) then
    n := n + 1;
  end;
  if has_increment(update_stage) then
    n := n + 1;
  end;
  return n;
end;

procedure clear_operation(var o: operation_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_fence(i: fence_index_t);
begin
  undefine fence[i];
  fence[i].valid := false;
end;

function step(v: value_t; up: boolean; down: boolean): value_t;
begin
  if up & !down then
    return v + 1;
  elsif down & !up then
    return v - 1;
  end;
  return v;
end;

startstate
begin
  completion_valid := false;
  undefine completion_domain;
  queue_count := 0;
  undefine queue;
  clear_operation(read_stage);
  clear_operation(update_stage);
  clear_operation(last_write);
  for d: domain_t do
    memory[d] := 0;
    bitmap[d] := false;
    in_link[d] := 0;
    net[d] := 0;
  end;
  for i: fence_index_t do
    clear_fence(i);
  end;
  fence_valid := false;
  undefine fence_domain;
  released_early := false;
end;

-- one core clock edge; completion c and request r are the inputs in the
-- cycle before it (c = DOMAINS: none; r = 0: none, 1 + d: write to d,
-- 1 + DOMAINS + d: fence on d)
ruleset c: 0 .. DOMAINS; r: 0 .. 2 * DOMAINS do
  rule "edge"
    (c = DOMAINS | in_link[c] > 0)
    & (r = 0 | r <= DOMAINS & queue_count < INCREMENT_SLOTS & !fenced(r - 1)
              & writes() < WRITES
       | r > DOMAINS & fences() < FENCE_SLOTS)
  ==>
  var
    select: operation_t;
    merge: boolean;
    pop: boolean;
    head: domain_t;
    written: operation_t;
    retired: boolean;
    oldest: fence_index_t;
    any_ready: boolean;
    write_domain: domain_t;
    placed: boolean;
    bitmap_before: array [domain_t] of boolean;
  begin
    bitmap_before := bitmap;

    -- select: completions first, an increment of the same word rides along
    clear_operation(select);
    pop := false;
    merge := false;
    if queue_count > 0 then
      head := queue[0];
    end;
    if completion_valid then
      select.valid := true;
      select.word := word_of(completion_domain);
      for d: domain_t do
        select.increment[d] := false;
        select.decrement[d] := d = completion_domain;
      end;
      if queue_count > 0 then
        merge := word_of(head) = select.word;
      end;
      pop := merge;
    elsif queue_count > 0 then
      pop := true;
      select.valid := true;
      select.word := word_of(head);
      for d: domain_t do
        select.increment[d] := false;
        select.decrement[d] := false;
      end;
    end;
    if pop then
      select.increment[head] := true;
    end;

    -- update stage: the new word, from the write one edge ahead when it is
    -- the same word
    clear_operation(written);
    retired := false;
    if update_stage.valid then
      written := update_stage;
      if last_write.valid & last_write.word = update_stage.word then
        written.data := last_write.data;
      end;
      for d: domain_t do
        if word_of(d) = written.word then
          written.data[d] := step(written.data[d], written.increment[d], written.decrement[d]);
        end;
      end;
      retired := has_increment(update_stage);
    end;

    -- read data register; the macro output was read on the previous edge
    update_stage := read_stage;
    if READ_EDGE_FORWARD & read_stage.valid & last_write.valid & last_write.word = read_stage.word then
      update_stage.data := last_write.data;
    end;

    -- read edge: the macro returns the word as it was before this edge
    read_stage := select;
    if select.valid then
      for d: domain_t do
        if word_of(d) = select.word then
          read_stage.data[d] := memory[d];
        else
          undefine read_stage.data[d];
        end;
      end;
    end;

    -- write edge of the counter and the bitmap, masked by counter
    if written.valid then
      for d: domain_t do
        if word_of(d) = written.word & (written.increment[d] | written.decrement[d]) then
          memory[d] := written.data[d];
          bitmap[d] := written.data[d] != 0;
        end;
      end;
      last_write := written;
    else
      clear_operation(last_write);
    end;

    -- release of the oldest fence whose drained flag is registered
    fence_valid := false;
    undefine fence_domain;
    any_ready := false;
    for i: fence_index_t do
      if fence[i].valid & fence[i].drained then
        if !any_ready | fence[i].order < fence[oldest].order then
          oldest := i;
        end;
        any_ready := true;
      end;
    end;
    if any_ready then
      fence_valid := true;
      fence_domain := fence[oldest].domain;
      if in_link[fence_domain] > 0 then
        released_early := true;
      end;
      for i: fence_index_t do
        if fence[i].valid & fence[i].order > fence[oldest].order then
          fence[i].order := fence[i].order - 1;
          if fence[i].drained then
            fence[i].passed := fence[i].passed + 1;
          end;
        end;
      end;
      clear_fence(oldest);
    end;

    -- drained flags, on the bitmap before this edge's write
    for i: fence_index_t do
      if fence[i].valid then
        fence[i].drained := fence[i].wait = 0 & !bitmap_before[fence[i].domain];
        if retired & fence[i].wait > 0 then
          fence[i].wait := fence[i].wait - 1;
        end;
      end;
    end;

    -- completion register and increment queue
    if completion_valid then
      net[completion_domain] := net[completion_domain] - 1;
    end;
    if c < DOMAINS then
      completion_valid := true;
      completion_domain := c;
      in_link[c] := in_link[c] - 1;
    else
      completion_valid := false;
      undefine completion_domain;
    end;
    if pop then
      for i := 0 to INCREMENT_SLOTS - 2 do
        if isundefined(queue[i + 1]) then
          undefine queue[i];
        else
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[INCREMENT_SLOTS - 1];
      queue_count := queue_count - 1;
    end;
    if r > 0 & r <= DOMAINS then
      write_domain := r - 1;
      queue[queue_count] := write_domain;
      queue_count := queue_count + 1;
      in_link[write_domain] := in_link[write_domain] + 1;
      net[write_domain] := net[write_domain] + 1;
    end;

    -- a fence waits for every increment accepted before it
    if r > DOMAINS then
      placed := false;
      for i: fence_index_t do
        if !fence[i].valid & !placed then
          fence[i].valid := true;
          fence[i].domain := r - 1 - DOMAINS;
          fence[i].order := fences() - 1;
          fence[i].wait := increments_waiting();
          fence[i].drained := false;
          fence[i].ready_age := 0;
          fence[i].passed := 0;
          placed := true;
        end;
      end;
    end;

    -- age of a fence that the reference sees ready
    for i: fence_index_t do
      if fence[i].valid then
        if in_link[fence[i].domain] = 0 & fence[i].wait = 0 then
          if fence[i].ready_age < BOUND + FENCE_SLOTS then
            fence[i].ready_age := fence[i].ready_age + 1;
          end;
        else
          fence[i].ready_age := 0;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "no fence released while a write of its domain is outstanding"
  !released_early;

invariant "counters equal the reference once the pipeline is empty"
  !completion_valid & queue_count = 0 & !read_stage.valid & !update_stage.valid
  -> forall d: domain_t do memory[d] = net[d] end;

invariant "bitmap shows the counters that are not zero"
  forall d: domain_t do bitmap[d] = (memory[d] != 0) end;

-- five edges from the registered completion, and one more for every fence
-- released ahead of this one while it was drained too
invariant "a ready fence is released within the bound"
  forall i: fence_index_t do
    fence[i].valid -> fence[i].ready_age <= BOUND + fence[i].passed
  end;

liveness "fences drain"
  fences() = 0;
