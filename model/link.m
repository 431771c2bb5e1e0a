const
  DEPTH: 3;
  ENTRIES: DEPTH + 1;
  SLOTS: 3;
  ADDRESSES: 2;
  DOMAINS: 2;
  QUEUE: 2;
  READ_IDS: 2;
  TAGS: 2;
  WRITES: 2;
  REQUESTS: 2;
  FAULTS: 0;
  FAR_QUEUE: REQUESTS * (FAULTS + 1);
  EPOCHS: 16;
  LIVES: 2 * FAULTS + 1;

type
  side_t: enum { NEAR, FAR };
  state_t: enum { DOWN, INITIALISING, UP };
  kind_t: enum { HEADER, CREDIT, DATA, INIT };
  opcode_t: enum { READ, WRITE, READ_RSP, WRITE_CPL };
  address_t: scalarset(ADDRESSES);
  domain_t: scalarset(DOMAINS);
  rid_t: 0 .. READ_IDS - 1;
  tag_t: scalarset(TAGS);
  epoch_t: 0 .. EPOCHS - 1;
  life_t: 0 .. LIVES;
  value_t: 0 .. 1;
  count_t: 0 .. ENTRIES;
  slot_count_t: 0 .. SLOTS;
  slot_index_t: 0 .. SLOTS - 1;
  entry_index_t: 0 .. ENTRIES - 1;

  -- life is not in the flit: it numbers the near end's link lives, so that
  -- the checks can tell an old slot from a current one
  slot_t: record
    opcode: opcode_t;
    address: address_t;
    domain: domain_t;
    rid: rid_t;
    epoch: epoch_t;
    life: life_t;
  end;

  slots_t: array [slot_index_t] of slot_t;

  -- credits is the count returned by this flit; the cumulative count modulo
  -- 256 of the flit carries the same information while no flit is lost.
  -- proposal is the epoch field of every control flit
  flit_t: record
    kind: kind_t;
    used: slot_count_t;
    slot: slots_t;
    credits: count_t;
    proposal: epoch_t;
    ack: boolean;
    value: value_t;
    bad: boolean;
  end;

  lane_t: record
    count: count_t;
    entry: array [entry_index_t] of flit_t;
  end;

  link_t: record
    state: state_t;
    epoch: epoch_t;
    last: epoch_t;
    proposal: epoch_t;
    got_init: boolean;
    got_ack: boolean;
    sent_ack: boolean;
    deskewed: boolean;
  end;

  transmit_t: record
    outstanding: count_t;
    owed: count_t;
    due: slot_count_t;
    closing: boolean;
    value: array [slot_index_t] of value_t;
  end;

  receive_t: record
    open: boolean;
    used: slot_count_t;
    slot: slots_t;
    expected: slot_count_t;
    staged: slot_count_t;
    value: array [slot_index_t] of value_t;
    bad: boolean;
  end;

  request_t: record
    opcode: opcode_t;
    address: address_t;
    domain: domain_t;
    value: value_t;
    tag: tag_t;
  end;

  read_entry_t: record
    busy: boolean;
    tag: tag_t;
  end;

  far_entry_t: record
    done: boolean;
    opcode: opcode_t;
    address: address_t;
    domain: domain_t;
    rid: rid_t;
    epoch: epoch_t;
    life: life_t;
    value: value_t;
  end;

var
  link: array [side_t] of link_t;
  transmit: array [side_t] of transmit_t;
  receive: array [side_t] of receive_t;
  lane: array [side_t] of lane_t;

  -- near end and top
  queue_count: 0 .. QUEUE;
  queue: array [0 .. QUEUE - 1] of request_t;
  read_table: array [rid_t] of read_entry_t;
  rsp_ready: boolean;
  counter: array [domain_t] of 0 .. WRITES;
  lost: array [domain_t] of boolean;
  other_write: boolean;
  fence_pending: boolean;
  fence_domain: domain_t;

  -- far end
  far_count: 0 .. FAR_QUEUE;
  far_queue: array [0 .. FAR_QUEUE - 1] of far_entry_t;
  memory: array [address_t] of value_t;

  -- reference state of the checks
  life: life_t;
  pending: array [tag_t] of boolean;
  expected: array [tag_t] of value_t;
  last_value: array [address_t] of value_t;
  known: array [address_t] of boolean;
  live: array [domain_t] of 0 .. WRITES;
  unperformed: array [domain_t] of 0 .. WRITES;
  lost_write: array [domain_t] of boolean;
  faults: 0 .. FAULTS;

function writes(): 0 .. WRITES;
var n: 0 .. WRITES;
begin
  n := 0;
  for d: domain_t do
    n := n + live[d];
  end;
  return n;
end;

function requests(): 0 .. TAGS + WRITES;
var n: 0 .. TAGS + WRITES;
begin
  n := writes();
  for t: tag_t do
    if pending[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function peer(s: side_t): side_t;
begin
  if s = NEAR then
    return FAR;
  end;
  return NEAR;
end;

function has_data(o: opcode_t): boolean;
begin
  return o = WRITE | o = READ_RSP;
end;

function data_count(f: flit_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i := 0 to SLOTS - 1 do
    if i < f.used then
      if has_data(f.slot[i].opcode) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_rids(): 0 .. READ_IDS;
var n: 0 .. READ_IDS;
begin
  n := 0;
  for r: rid_t do
    if !read_table[r].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

-- credit rule of a header flit: the flit alone, since each data flit
-- spends its own credit as it goes
function fits(s: side_t; data: slot_count_t): boolean;
begin
  return transmit[s].outstanding + 1 <= DEPTH;
end;

-- leading headers that fit the next header flit
function near_take(): slot_count_t;
var n: slot_count_t; data: slot_count_t; reads: 0 .. READ_IDS; stop: boolean;
begin
  n := 0;
  data := 0;
  reads := 0;
  stop := false;
  for i := 0 to QUEUE - 1 do
    if !stop & i < queue_count & n < SLOTS then
      if queue[i].opcode = READ then
        if reads < free_rids() & fits(NEAR, data) then
          reads := reads + 1;
          n := n + 1;
        else
          stop := true;
        end;
      elsif fits(NEAR, data + 1) then
        data := data + 1;
        n := n + 1;
      else
        stop := true;
      end;
    end;
  end;
  return n;
end;

function far_take(): slot_count_t;
var n: slot_count_t; data: slot_count_t; stop: boolean;
begin
  n := 0;
  data := 0;
  stop := false;
  for i := 0 to FAR_QUEUE - 1 do
    if !stop & i < far_count & n < SLOTS then
      if !far_queue[i].done then
        stop := true;
      elsif far_queue[i].opcode = WRITE_CPL & fits(FAR, data) then
        n := n + 1;
      elsif far_queue[i].opcode = READ_RSP & fits(FAR, data + 1) then
        data := data + 1;
        n := n + 1;
      else
        stop := true;
      end;
    end;
  end;
  return n;
end;

function take(s: side_t): slot_count_t;
begin
  if s = NEAR then
    return near_take();
  end;
  return far_take();
end;

function init_in_flight(s: side_t): boolean;
begin
  return exists i: entry_index_t do
    i < lane[peer(s)].count & lane[peer(s)].entry[i].kind = INIT
  end;
end;

-- an end reads flits that it does not count (init flits, and every flit
-- while it is not up or not deskewed) without holding them back, faster
-- than the other end can send, so the other end waits for that read
function sending(s: side_t): boolean;
begin
  if link[s].state != UP then
    return false;
  end;
  alias p: peer(s) do
    return !(lane[p].count > 0
             & (link[p].state != UP | !link[p].deskewed | lane[p].entry[0].kind = INIT));
  end;
end;

procedure answer(t: tag_t; good: boolean; v: value_t);
begin
  assert pending[t] "read answered twice";
  if good & !isundefined(expected[t]) then
    assert v = expected[t] "read returned a value other than the last write before it";
  end;
  pending[t] := false;
  undefine expected[t];
end;

procedure release_fence();
begin
  alias d: fence_domain do
    assert live[d] = 0 & !other_write "fence released while a write of its domain is outstanding";
    assert lost[d] = lost_write[d] "fence_error differs from a lost write";
    if !lost[d] then
      assert unperformed[d] = 0 "fence released without error before a write of its domain was performed";
    end;
    lost[d] := false;
    lost_write[d] := false;
  end;
  fence_pending := false;
  undefine fence_domain;
end;

procedure clear_receive(s: side_t);
begin
  undefine receive[s];
  receive[s].open := false;
  receive[s].used := 0;
  receive[s].expected := 0;
  receive[s].staged := 0;
  receive[s].bad := false;
end;

procedure clear_transmit(s: side_t);
begin
  undefine transmit[s];
  transmit[s].outstanding := 0;
  transmit[s].owed := 0;
  transmit[s].due := 0;
  transmit[s].closing := false;
end;

procedure lose_writes(used: slot_count_t; slot: slots_t);
begin
  for i := 0 to SLOTS - 1 do
    if i < used then
      if slot[i].opcode = WRITE then
        known[slot[i].address] := false;
      end;
    end;
  end;
end;

procedure clear_lane(s: side_t);
begin
  if s = FAR then
    for i: entry_index_t do
      if i < lane[FAR].count then
        if lane[FAR].entry[i].kind = HEADER then
          lose_writes(lane[FAR].entry[i].used, lane[FAR].entry[i].slot);
        end;
      end;
    end;
  end;
  undefine lane[s];
  lane[s].count := 0;
end;

-- a restart counts the proposal as used, because the other end may have
-- come up on it
procedure start_init(s: side_t);
begin
  if link[s].state = INITIALISING & !isundefined(link[s].proposal) then
    link[s].last := link[s].proposal;
  end;
  link[s].state := INITIALISING;
  undefine link[s].epoch;
  link[s].proposal := link[s].last + 1;
  link[s].got_init := false;
  link[s].got_ack := false;
  link[s].sent_ack := false;
end;

-- the top's part of a link down at the near end
procedure near_down();
begin
  -- a write that has left the near end may yet be lost
  for i: entry_index_t do
    if i < lane[FAR].count then
      if lane[FAR].entry[i].kind = HEADER then
        lose_writes(lane[FAR].entry[i].used, lane[FAR].entry[i].slot);
      end;
    end;
  end;
  lose_writes(receive[FAR].used, receive[FAR].slot);
  for i := 0 to FAR_QUEUE - 1 do
    if i < far_count then
      if far_queue[i].opcode = WRITE then
        known[far_queue[i].address] := false;
      end;
    end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < queue_count then
      if queue[i].opcode = READ then
        answer(queue[i].tag, false, 0);
      else
        known[queue[i].address] := false;
      end;
    end;
  end;
  queue_count := 0;
  undefine queue;
  for r: rid_t do
    if read_table[r].busy then
      answer(read_table[r].tag, false, 0);
    end;
    read_table[r].busy := false;
    undefine read_table[r].tag;
  end;
  for d: domain_t do
    if counter[d] > 0 then
      lost[d] := true;
    end;
    counter[d] := 0;
    if live[d] > 0 then
      lost_write[d] := true;
    end;
    live[d] := 0;
    unperformed[d] := 0;
  end;
  if link[NEAR].state = UP then
    life := life + 1;
  end;
end;

procedure go_down(s: side_t);
begin
  if s = FAR then
    lose_writes(receive[s].used, receive[s].slot);
  end;
  clear_receive(s);
  clear_transmit(s);
  if s = NEAR then
    near_down();
  end;
  start_init(s);
end;

procedure come_up(s: side_t);
begin
  assert link[s].deskewed "link up without deskew";
  link[s].state := UP;
  link[s].epoch := link[s].proposal;
  link[s].last := link[s].proposal;
  undefine link[s].proposal;
  undefine link[s].got_init;
  undefine link[s].got_ack;
  undefine link[s].sent_ack;
  clear_transmit(s);
  clear_receive(s);
end;

procedure take_init(s: side_t; f: flit_t);
begin
  if f.proposal > link[s].proposal then
    link[s].proposal := f.proposal;
    link[s].got_ack := false;
    link[s].sent_ack := false;
  end;
  link[s].got_init := true;
  if f.ack & f.proposal = link[s].proposal then
    link[s].got_ack := true;
  end;
  if link[s].got_ack & link[s].sent_ack then
    come_up(s);
  end;
end;

procedure put_flit(s: side_t; f: flit_t);
var p: side_t;
begin
  p := peer(s);
  if lane[p].count = ENTRIES then
    -- init flits take no credit: an overflow takes the receiving end down
    assert f.kind = INIT "lane buffer overflow";
    if link[p].state = UP then
      go_down(p);
    end;
  else
    lane[p].entry[lane[p].count] := f;
    lane[p].count := lane[p].count + 1;
  end;
end;

procedure send_credited(s: side_t; f: flit_t);
begin
  assert transmit[s].outstanding <= DEPTH "flit sent without credit";
  if transmit[s].outstanding = DEPTH then
    assert f.kind = CREDIT & f.credits >= 2 "extra entry taken by a flit other than a credit flit returning two or more";
  end;
  transmit[s].outstanding := transmit[s].outstanding + 1;
  put_flit(s, f);
end;

-- group delivery
procedure far_deliver();
var data: slot_count_t; e: far_entry_t;
begin
  data := 0;
  for i := 0 to SLOTS - 1 do
    if i < receive[FAR].used then
      alias slot: receive[FAR].slot[i] do
        assert slot.opcode = READ | slot.opcode = WRITE "response slot at the far end";
        assert far_count < FAR_QUEUE "far end queue overflow";
        undefine e;
        e.done := false;
        e.opcode := slot.opcode;
        e.address := slot.address;
        e.epoch := slot.epoch;
        e.life := slot.life;
        if slot.opcode = READ then
          e.rid := slot.rid;
        else
          e.domain := slot.domain;
          e.value := receive[FAR].value[data];
          data := data + 1;
        end;
        far_queue[far_count] := e;
        far_count := far_count + 1;
      end;
    end;
  end;
end;

procedure near_deliver();
var data: slot_count_t;
begin
  data := 0;
  for i := 0 to SLOTS - 1 do
    if i < receive[NEAR].used then
      alias slot: receive[NEAR].slot[i] do
        assert slot.opcode = READ_RSP | slot.opcode = WRITE_CPL "request slot at the near end";
        if slot.epoch = link[NEAR].epoch then
          assert slot.life = life "slot of an old link life accepted";
          if slot.opcode = READ_RSP then
            assert read_table[slot.rid].busy "unknown read identifier";
            answer(read_table[slot.rid].tag, true, receive[NEAR].value[data]);
            read_table[slot.rid].busy := false;
            undefine read_table[slot.rid].tag;
          else
            assert counter[slot.domain] > 0 "counter underflow";
            counter[slot.domain] := counter[slot.domain] - 1;
            assert live[slot.domain] > 0 "completion without a write";
            live[slot.domain] := live[slot.domain] - 1;
          end;
        end;
        if slot.opcode = READ_RSP then
          data := data + 1;
        end;
      end;
    end;
  end;
end;

procedure deliver(s: side_t);
begin
  if s = FAR then
    far_deliver();
  else
    near_deliver();
  end;
  clear_receive(s);
end;

function response_group(): boolean;
begin
  return receive[NEAR].open & exists i: slot_index_t do
    i < receive[NEAR].used & receive[NEAR].slot[i].opcode = READ_RSP
  end;
end;

-- the far end takes every request in flight, so only the near end holds its
-- lane buffers back, when the top's response credits run out
function can_read(s: side_t; ready: boolean): boolean;
begin
  if lane[s].count = 0 | !link[s].deskewed then
    return false;
  end;
  if s = FAR | link[s].state != UP | lane[s].entry[0].kind = DATA then
    return true;
  end;
  return ready | !response_group();
end;

procedure pop_flit(s: side_t);
begin
  for i := 0 to ENTRIES - 2 do
    lane[s].entry[i] := lane[s].entry[i + 1];
  end;
  undefine lane[s].entry[ENTRIES - 1];
  lane[s].count := lane[s].count - 1;
end;

procedure read_flit(s: side_t);
var f: flit_t;
begin
  f := lane[s].entry[0];
  pop_flit(s);

  if link[s].state = DOWN then
    return;
  end;

  -- a header or credit flit of this end's proposal comes from an end that
  -- came up on an acknowledge sent before this end restarted: restart, so
  -- that the next init flit carries no acknowledge and takes that end down
  if link[s].state = INITIALISING then
    if f.kind = HEADER & s = FAR then
      lose_writes(f.used, f.slot);
    end;
    if f.kind = INIT & !f.bad then
      take_init(s, f);
    elsif f.kind != DATA & (f.bad | f.proposal = link[s].proposal) then
      go_down(s);
    end;
    return;
  end;

  if f.kind = INIT then
    -- the tail of the exchange
    if !f.bad & f.ack & f.proposal = link[s].epoch then
      return;
    end;
    go_down(s);
    if !f.bad then
      take_init(s, f);
    end;
    return;
  end;

  transmit[s].owed := transmit[s].owed + 1;

  if f.kind = DATA then
    assert receive[s].expected > 0 "data flit that no slot announced";
    receive[s].value[receive[s].staged] := f.value;
    receive[s].staged := receive[s].staged + 1;
    receive[s].expected := receive[s].expected - 1;
    if f.bad then
      receive[s].bad := true;
    end;
    return;
  end;

  -- crc of the chain
  if f.bad | receive[s].bad then
    if s = FAR & f.kind = HEADER then
      lose_writes(f.used, f.slot);
    end;
    go_down(s);
    return;
  end;
  assert receive[s].expected = 0 | f.kind = CREDIT "header flit where a data flit is due";
  assert transmit[s].outstanding >= f.credits "more credits returned than spent";
  transmit[s].outstanding := transmit[s].outstanding - f.credits;
  -- a credit flit between data flits leaves the group open
  if receive[s].expected > 0 then
    return;
  end;
  if receive[s].open then
    deliver(s);
  end;
  if f.kind = HEADER then
    receive[s].used := f.used;
    receive[s].slot := f.slot;
    receive[s].expected := data_count(f);
    if receive[s].expected = 0 then
      deliver(s);
    else
      receive[s].open := true;
    end;
  end;
end;

-- transmit conditions

function data_ready(s: side_t): boolean;
begin
  return sending(s) & transmit[s].due > 0 & transmit[s].outstanding < DEPTH;
end;

-- a data flit without a credit lets a credit flit of two or more go first
function group_credit_ready(s: side_t): boolean;
begin
  return sending(s) & transmit[s].due > 0 & transmit[s].outstanding >= DEPTH
    & transmit[s].owed >= 2 & transmit[s].outstanding <= DEPTH;
end;

function header_ready(s: side_t): boolean;
begin
  return sending(s) & transmit[s].due = 0 & take(s) > 0;
end;

function closing_ready(s: side_t): boolean;
begin
  return sending(s) & transmit[s].due = 0 & transmit[s].closing & take(s) = 0
    & (transmit[s].outstanding < DEPTH | transmit[s].outstanding = DEPTH & transmit[s].owed >= 2);
end;

function credit_ready(s: side_t): boolean;
begin
  return sending(s) & transmit[s].due = 0 & !transmit[s].closing & take(s) = 0
    & transmit[s].owed >= 2 & transmit[s].outstanding <= DEPTH;
end;

function idle(): boolean;
begin
  return queue_count = 0 & far_count = 0 & !fence_pending
    & forall t: tag_t do !pending[t] end
    & forall d: domain_t do live[d] = 0 end
    & forall s: side_t do
      link[s].state = UP & lane[s].count = 0 & transmit[s].due = 0 & !transmit[s].closing
    end;
end;

-- credits in flight towards s and their own flits in flight away from it
function credits_back(s: side_t): 0 .. ENTRIES * ENTRIES;
var n: 0 .. ENTRIES * ENTRIES;
begin
  n := 0;
  for i: entry_index_t do
    if i < lane[s].count then
      if lane[s].entry[i].kind = HEADER | lane[s].entry[i].kind = CREDIT then
        n := n + lane[s].entry[i].credits;
      end;
    end;
  end;
  return n;
end;

function flits_out(s: side_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: entry_index_t do
    if i < lane[peer(s)].count then
      if lane[peer(s)].entry[i].kind != INIT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  for s: side_t do
    undefine link[s];
    link[s].state := DOWN;
    link[s].last := 0;
    link[s].deskewed := false;
    start_init(s);
    clear_transmit(s);
    clear_receive(s);
    undefine lane[s];
    lane[s].count := 0;
  end;
  queue_count := 0;
  undefine queue;
  for r: rid_t do
    read_table[r].busy := false;
    undefine read_table[r].tag;
  end;
  rsp_ready := true;
  for d: domain_t do
    counter[d] := 0;
    lost[d] := false;
    live[d] := 0;
    unperformed[d] := 0;
    lost_write[d] := false;
  end;
  fence_pending := false;
  undefine fence_domain;
  other_write := false;
  far_count := 0;
  undefine far_queue;
  for a: address_t do
    memory[a] := 0;
    last_value[a] := 0;
    known[a] := true;
  end;
  for t: tag_t do
    pending[t] := false;
    undefine expected[t];
  end;
  life := 0;
  faults := FAULTS;
end;

-- fabric and top

ruleset a: address_t; t: tag_t do
  rule "fabric read"
    link[NEAR].state = UP & queue_count < QUEUE & !pending[t] & requests() < REQUESTS
  ==>
  begin
    pending[t] := true;
    if known[a] then
      expected[t] := last_value[a];
    end;
    undefine queue[queue_count];
    queue[queue_count].opcode := READ;
    queue[queue_count].address := a;
    queue[queue_count].tag := t;
    queue_count := queue_count + 1;
  end;
end;

ruleset a: address_t; d: domain_t do
  rule "fabric write"
    link[NEAR].state = UP & queue_count < QUEUE & writes() < WRITES & requests() < REQUESTS
    & !(fence_pending & fence_domain = d)
  ==>
  begin
    last_value[a] := 1 - last_value[a];
    known[a] := true;
    counter[d] := counter[d] + 1;
    live[d] := live[d] + 1;
    unperformed[d] := unperformed[d] + 1;
    undefine queue[queue_count];
    queue[queue_count].opcode := WRITE;
    queue[queue_count].address := a;
    queue[queue_count].domain := d;
    queue[queue_count].value := last_value[a];
    queue_count := queue_count + 1;
  end;
end;

ruleset d: domain_t do
  -- a fence on a domain with nothing outstanding and no lost write is
  -- released at once, and is left out
  rule "fabric fence"
    !fence_pending & (live[d] > 0 | lost[d])
  ==>
  begin
    fence_pending := true;
    fence_domain := d;
  end;

  -- the other links are reduced to one write of the fence's domain, accepted
  -- on another link just before the fence
  rule "fabric fence after a write on another link"
    !fence_pending & live[d] > 0
  ==>
  begin
    fence_pending := true;
    fence_domain := d;
    other_write := true;
  end;

  rule "fence release"
    fence_pending & fence_domain = d & counter[d] = 0 & !other_write
  ==>
  begin
    release_fence();
  end;
end;

rule "completion on another link"
  other_write
==>
begin
  other_write := false;
end;

rule "response port stalls"
  rsp_ready & response_group()
==>
begin
  rsp_ready := false;
end;

rule "response port released"
  !rsp_ready
==>
begin
  rsp_ready := true;
end;

-- near end transmit

rule "near sends header flit"
  header_ready(NEAR)
==>
var f: flit_t; n: slot_count_t; data: slot_count_t; r: rid_t;
begin
  n := near_take();
  undefine f;
  f.kind := HEADER;
  f.used := n;
  f.proposal := link[NEAR].epoch;
  f.credits := transmit[NEAR].owed;
  f.bad := false;
  data := 0;
  for i := 0 to SLOTS - 1 do
    if i < n then
      f.slot[i].opcode := queue[0].opcode;
      f.slot[i].address := queue[0].address;
      f.slot[i].epoch := link[NEAR].epoch;
      f.slot[i].life := life;
      if queue[0].opcode = READ then
        r := 0;
        while read_table[r].busy do
          r := r + 1;
        end;
        read_table[r].busy := true;
        read_table[r].tag := queue[0].tag;
        f.slot[i].rid := r;
      else
        f.slot[i].domain := queue[0].domain;
        transmit[NEAR].value[data] := queue[0].value;
        data := data + 1;
      end;
      for j := 0 to QUEUE - 2 do
        queue[j] := queue[j + 1];
      end;
      undefine queue[QUEUE - 1];
      queue_count := queue_count - 1;
    end;
  end;
  transmit[NEAR].owed := 0;
  transmit[NEAR].due := data;
  transmit[NEAR].closing := data > 0;
  send_credited(NEAR, f);
end;

-- far end

rule "far end performs a request"
  exists i: 0 .. FAR_QUEUE - 1 do i < far_count & !far_queue[i].done end
==>
var i: 0 .. FAR_QUEUE - 1;
begin
  i := 0;
  while far_queue[i].done do
    i := i + 1;
  end;
  alias e: far_queue[i] do
    if e.opcode = WRITE then
      memory[e.address] := e.value;
      if e.life = life then
        assert unperformed[e.domain] > 0 "write performed twice";
        unperformed[e.domain] := unperformed[e.domain] - 1;
      end;
      e.opcode := WRITE_CPL;
      undefine e.value;
    else
      e.value := memory[e.address];
      e.opcode := READ_RSP;
    end;
    undefine e.address;
    e.done := true;
  end;
end;

rule "far sends header flit"
  header_ready(FAR)
==>
var f: flit_t; n: slot_count_t; data: slot_count_t;
begin
  n := far_take();
  undefine f;
  f.kind := HEADER;
  f.used := n;
  f.proposal := link[FAR].epoch;
  f.credits := transmit[FAR].owed;
  f.bad := false;
  data := 0;
  for i := 0 to SLOTS - 1 do
    if i < n then
      f.slot[i].opcode := far_queue[0].opcode;
      f.slot[i].epoch := far_queue[0].epoch;
      f.slot[i].life := far_queue[0].life;
      if far_queue[0].opcode = READ_RSP then
        f.slot[i].rid := far_queue[0].rid;
        transmit[FAR].value[data] := far_queue[0].value;
        data := data + 1;
      else
        f.slot[i].domain := far_queue[0].domain;
      end;
      for j := 0 to FAR_QUEUE - 2 do
        far_queue[j] := far_queue[j + 1];
      end;
      undefine far_queue[FAR_QUEUE - 1];
      far_count := far_count - 1;
    end;
  end;
  transmit[FAR].owed := 0;
  transmit[FAR].due := data;
  transmit[FAR].closing := data > 0;
  send_credited(FAR, f);
end;

-- both ends

ruleset s: side_t do
  rule "send data flit"
    data_ready(s)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := DATA;
    f.value := transmit[s].value[0];
    f.bad := false;
    for i := 0 to SLOTS - 2 do
      if isundefined(transmit[s].value[i + 1]) then
        undefine transmit[s].value[i];
      else
        transmit[s].value[i] := transmit[s].value[i + 1];
      end;
    end;
    undefine transmit[s].value[SLOTS - 1];
    transmit[s].due := transmit[s].due - 1;
    send_credited(s, f);
  end;

  rule "send closing credit flit"
    closing_ready(s)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := CREDIT;
    f.used := 0;
    f.proposal := link[s].epoch;
    f.credits := transmit[s].owed;
    f.bad := false;
    transmit[s].owed := 0;
    transmit[s].closing := false;
    send_credited(s, f);
  end;

  rule "send credit flit inside a group"
    group_credit_ready(s)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := CREDIT;
    f.used := 0;
    f.proposal := link[s].epoch;
    f.credits := transmit[s].owed;
    f.bad := false;
    transmit[s].owed := 0;
    send_credited(s, f);
  end;

  -- the near end may return a single owed credit in a slot that would stay
  -- idle; the far end keeps it for its next header
  rule "send single credit flit"
    s = NEAR & sending(s) & transmit[s].due = 0 & !transmit[s].closing & take(s) = 0
    & transmit[s].owed = 1 & transmit[s].outstanding < DEPTH
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := CREDIT;
    f.used := 0;
    f.proposal := link[s].epoch;
    f.credits := transmit[s].owed;
    f.bad := false;
    transmit[s].owed := 0;
    send_credited(s, f);
  end;

  rule "send credit flit"
    credit_ready(s)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := CREDIT;
    f.used := 0;
    f.proposal := link[s].epoch;
    f.credits := transmit[s].owed;
    f.bad := false;
    transmit[s].owed := 0;
    send_credited(s, f);
  end;

  -- one init flit in flight stands for the init spacing, which is longer
  -- than the credit loop
  rule "send init flit"
    link[s].state = INITIALISING & !init_in_flight(s)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := INIT;
    f.proposal := link[s].proposal;
    f.ack := link[s].got_init;
    f.bad := false;
    if link[s].got_init then
      link[s].sent_ack := true;
    end;
    put_flit(s, f);
    if link[s].got_ack & link[s].sent_ack & link[s].deskewed then
      come_up(s);
    end;
  end;

  -- any written flit can be the first after a marker
  rule "deskew finds the marker"
    !link[s].deskewed & lane[s].count > 0
  ==>
  begin
    link[s].deskewed := true;
  end;

  rule "deskew drops a flit"
    !link[s].deskewed & lane[s].count > 0
  ==>
  begin
    if s = FAR & lane[s].entry[0].kind = HEADER then
      lose_writes(lane[s].entry[0].used, lane[s].entry[0].slot);
    end;
    pop_flit(s);
  end;

  rule "read flit"
    can_read(s, rsp_ready)
  ==>
  begin
    read_flit(s);
  end;

  rule "corrupt the newest flit"
    faults > 0 & lane[s].count > 0 & !lane[s].entry[lane[s].count - 1].bad
  ==>
  begin
    faults := faults - 1;
    lane[s].entry[lane[s].count - 1].bad := true;
  end;

  rule "lane reset"
    faults > 0
  ==>
  begin
    faults := faults - 1;
    clear_lane(s);
    link[s].deskewed := false;
    if link[s].state != DOWN then
      go_down(s);
    end;
  end;
end;

-- faults at the near end and the top

rule "near link reset"
  faults > 0 & link[NEAR].state != DOWN
==>
begin
  faults := faults - 1;
  go_down(NEAR);
end;

rule "near link disabled"
  faults > 0 & link[NEAR].state != DOWN
==>
begin
  faults := faults - 1;
  go_down(NEAR);
  link[NEAR].state := DOWN;
  undefine link[NEAR].proposal;
  undefine link[NEAR].got_init;
  undefine link[NEAR].got_ack;
  undefine link[NEAR].sent_ack;
end;

rule "near link enabled"
  link[NEAR].state = DOWN
==>
begin
  start_init(NEAR);
end;

rule "near core reset"
  faults > 0
==>
begin
  faults := faults - 1;
  link[NEAR].last := 0;
  undefine link[NEAR].proposal;
  link[NEAR].deskewed := false;
  start_init(NEAR);
  clear_transmit(NEAR);
  clear_receive(NEAR);
  clear_lane(NEAR);
  queue_count := 0;
  undefine queue;
  for r: rid_t do
    read_table[r].busy := false;
    undefine read_table[r].tag;
  end;
  rsp_ready := true;
  for d: domain_t do
    counter[d] := 0;
    lost[d] := false;
    live[d] := 0;
    unperformed[d] := 0;
    lost_write[d] := false;
  end;
  fence_pending := false;
  undefine fence_domain;
  other_write := false;
  for t: tag_t do
    pending[t] := false;
    undefine expected[t];
  end;
  for a: address_t do
    known[a] := false;
  end;
  life := life + 1;
end;

rule "another link goes down"
  faults > 0 & other_write
==>
begin
  faults := faults - 1;
  lost[fence_domain] := true;
  lost_write[fence_domain] := true;
  other_write := false;
end;

rule "no more faults"
  faults > 0
==>
begin
  faults := 0;
end;

-- properties

invariant "counters equal the writes outstanding"
  forall d: domain_t do counter[d] = live[d] end;

-- two ends can come up on different epochs after two restarts close
-- together, each on an acknowledge sent before the other restarted; the init
-- flits in flight then take both down before any other flit is read
invariant "both ends up agree on the epoch"
  link[NEAR].state = UP & link[FAR].state = UP & !init_in_flight(NEAR) & !init_in_flight(FAR)
  -> link[NEAR].epoch = link[FAR].epoch;

invariant "credits are conserved"
  link[NEAR].state = UP & link[FAR].state = UP & !init_in_flight(NEAR) & !init_in_flight(FAR)
  & link[NEAR].epoch = link[FAR].epoch ->
  forall s: side_t do
    transmit[s].outstanding = flits_out(s) + transmit[peer(s)].owed + credits_back(s)
  end;

invariant "both ends at the extra entry only with credits in flight"
  transmit[NEAR].outstanding = ENTRIES & transmit[FAR].outstanding = ENTRIES
  -> credits_back(NEAR) + credits_back(FAR) > 0;

liveness "traffic drains"
  idle();
