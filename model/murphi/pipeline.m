-- Tile issue, reorder-queue, credit and completion pipeline, cycle by cycle

const
  BANKS: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 3;
  IDS: 2;
  READ_LATENCY: 1;
  WRITE_LATENCY: 2;
  SELECT: READ_LATENCY + WRITE_LATENCY;
  CREDIT_DELAY: 1;
  AGE_LIMIT: 2;
  STALE_LIMIT: 20;
  MAX_WORDS: 3;
  ISSUE_CREDITS: 2;
  POP_CREDITS: 3;
  OUTSTANDING: 40;
  SCRIPTED: false;

type
  Bank: scalarset(BANKS);
  Id: 0..IDS - 1;
  Words: 0..MAX_WORDS;
  Stage: 0..SELECT;
  Slot: 0..QUEUE_DEPTH - 1;
  Wait: 0..AGE_LIMIT;
  Stale: 0..STALE_LIMIT;
  CreditCount: 0..CREDITS;
  SlotCount: 0..QUEUE_DEPTH;
  Ago: 1..CREDIT_DELAY + 1;
  Entry: 0..CREDITS - 1;
  Outstanding: 0..OUTSTANDING;
  Shape: 0..6;
  Phase: enum { Idle, Open, Closed };

  Burst: record
    valid: boolean;
    id: Id;
    words: array [Bank] of Words;
  end;

  Queued: record
    busy: boolean;
    id: Id;
    wait: Wait;
  end;

  Queue: record
    slot: array [Slot] of Queued;
    pointer: Slot;
  end;

  Tagged: record
    valid: boolean;
    id: Id;
  end;

  Write: record
    valid: boolean;
    id: Id;
    fixed: boolean;
  end;

  Retire: record
    count: 0..CREDITS;
    id: array [Entry] of Id;
  end;

var
  -- front
  front_open: boolean;
  front_id: Id;
  front_next: Id;
  open_message: Tagged;
  close_message: Tagged;

  -- back: bursts from the issue cycle to write select
  pipe: array [Stage] of Burst;
  queue: array [Bank] of Queue;
  write_out: array [Bank] of Write;
  credit_in: array [Bank] of Tagged;

  -- ledger
  credits: array [Bank] of CreditCount;
  free_slots: array [Bank] of SlotCount;
  hold: array [Bank] of boolean;

  -- completion
  retire: array [Bank] of Retire;
  phase: array [Id] of Phase;
  outstanding: array [Id] of Outstanding;
  done: Tagged;
  next_done: Id;

  -- memory: a write on the pins k cycles ago whose credit is not yet back
  owed: array [Bank] of array [Ago] of Tagged;

  -- checker state
  unwritten: array [Id] of Outstanding;
  stale: array [Bank] of Stale;
  oldest_open: Id;
  started: boolean;
  stream_bank: Bank;

function id_after(i: Id): Id;
begin
  if i = IDS - 1 then
    return 0;
  else
    return i + 1;
  endif;
end;

function id_busy(i: Id): boolean;
begin
  return phase[i] != Idle | (done.valid & done.id = i);
end;

function queued(b: Bank; s: Stage): Words;
begin
  if pipe[s].valid & pipe[s].words[b] > 1 then
    return pipe[s].words[b] - 1;
  else
    return 0;
  endif;
end;

function first_word(b: Bank; s: Stage): boolean;
begin
  return pipe[s].valid & pipe[s].words[b] > 0;
end;

-- Burst shapes: words for one bank (lead) and for the other, at most MAX_WORDS lanes
function shape_words(shape: Shape; lead: Bank; b: Bank): Words;
var
  lead_words: Words;
  other_words: Words;
begin
  switch shape
    case 0: lead_words := 0; other_words := 0;
    case 1: lead_words := 1; other_words := 0;
    case 2: lead_words := 1; other_words := 1;
    case 3: lead_words := 1; other_words := 2;
    case 4: lead_words := 2; other_words := 0;
    case 5: lead_words := 2; other_words := 1;
    case 6: lead_words := 3; other_words := 0;
  endswitch;
  if b = lead then
    return lead_words;
  else
    return other_words;
  endif;
end;

-- issue rule, against the registered ledger and the burst already in its issue cycle
function may_issue(shape: Shape; lead: Bank): boolean;
var
  words: Words;
begin
  for b: Bank do
    words := shape_words(shape, lead, b);
    if words > 0 then
      if credits[b] < ISSUE_CREDITS | hold[b] | free_slots[b] < queued(b, 0) + words - 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Scripted front: three words to one bank, then one word to that bank in every cycle
-- in which the issue rule allows it
function scripted(opening: boolean; shape: Shape; lead: Bank; closing: boolean): boolean;
begin
  if !started then
    return opening & shape = 6 & !closing;
  else
    return !opening & !closing & lead = stream_bank & (shape = 0 | shape = 1)
           & ((shape = 1) = may_issue(1, lead));
  endif;
end;

procedure empty_tag(var t: Tagged);
begin
  undefine t;
  t.valid := false;
end;

startstate
begin
  front_open := false;
  undefine front_id;
  front_next := 0;
  empty_tag(open_message);
  empty_tag(close_message);
  for s: Stage do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
  for b: Bank do
    for q: Slot do
      undefine queue[b].slot[q];
      queue[b].slot[q].busy := false;
    endfor;
    queue[b].pointer := 0;
    undefine write_out[b];
    write_out[b].valid := false;
    empty_tag(credit_in[b]);
    credits[b] := CREDITS;
    free_slots[b] := QUEUE_DEPTH;
    hold[b] := false;
    stale[b] := 0;
    undefine retire[b];
    retire[b].count := 0;
    for k: Ago do
      empty_tag(owed[b][k]);
    endfor;
  endfor;
  for i: Id do
    phase[i] := Idle;
    outstanding[i] := 0;
    unwritten[i] := 0;
  endfor;
  empty_tag(done);
  next_done := 0;
  oldest_open := 0;
  started := false;
  undefine stream_bank;
end;

-- One clock cycle. The parameters are the front's choices (open the next ID, the
-- burst, close the ID) and the top's done_ready.
ruleset opening: boolean; shape: Shape; lead: Bank; closing: boolean; ready: boolean do
rule "cycle"
  (ready -> done.valid)
  & (opening -> !front_open & !id_busy(front_next) & (shape > 0 | closing))
  & (shape > 0 | closing -> front_open | opening)
  & may_issue(shape, lead)
  & (SCRIPTED -> scripted(opening, shape, lead, closing))
==>
var
  burst: Burst;
  pop: array [Bank] of boolean;
  chosen: Slot;
  found: boolean;
  next_write: array [Bank] of Write;
  pulse: array [Bank] of Tagged;
  arriving: Words;
  credit_sum: -4..CREDITS + 4;
  slot_sum: -4..QUEUE_DEPTH + 4;
  finished: Id;
  old: boolean;
begin
  if SCRIPTED & !started then
    started := true;
    stream_bank := lead;
  endif;
  undefine burst;
  burst.valid := false;
  if opening then
    front_open := true;
    front_id := front_next;
    front_next := id_after(front_next);
  endif;
  if shape > 0 then
    burst.valid := true;
    burst.id := front_id;
    for b: Bank do
      burst.words[b] := shape_words(shape, lead, b);
    endfor;
  endif;

  -- back: descriptor messages and the burst in its issue cycle
  if open_message.valid then
    assert phase[open_message.id] = Idle "open of an ID that is still busy";
    assert outstanding[open_message.id] = 0 "open of an ID with words outstanding";
    phase[open_message.id] := Open;
  endif;
  if pipe[0].valid then
    assert phase[pipe[0].id] = Open "burst of an ID that is not open";
    for b: Bank do
      outstanding[pipe[0].id] := outstanding[pipe[0].id] + pipe[0].words[b];
      unwritten[pipe[0].id] := unwritten[pipe[0].id] + pipe[0].words[b];
    endfor;
  endif;
  if close_message.valid then
    assert phase[close_message.id] = Open "close of an ID that is not open";
    phase[close_message.id] := Closed;
  endif;

  -- write select: the fixed path first, otherwise one round-robin pop
  for b: Bank do
    undefine next_write[b];
    next_write[b].valid := false;
    pop[b] := false;
    if first_word(b, SELECT) then
      next_write[b].valid := true;
      next_write[b].id := pipe[SELECT].id;
      next_write[b].fixed := true;
    elsif credits[b] >= POP_CREDITS then
      found := false;
      undefine chosen;
      for n: Slot do
        if !found & queue[b].slot[(queue[b].pointer + n) % QUEUE_DEPTH].busy then
          found := true;
          chosen := (queue[b].pointer + n) % QUEUE_DEPTH;
        endif;
      endfor;
      if found then
        pop[b] := true;
        next_write[b].valid := true;
        next_write[b].id := queue[b].slot[chosen].id;
        next_write[b].fixed := false;
        undefine queue[b].slot[chosen];
        queue[b].slot[chosen].busy := false;
        queue[b].pointer := (chosen + 1) % QUEUE_DEPTH;
      endif;
    endif;
    assert !(first_word(b, SELECT) & !next_write[b].fixed) "fixed-path word missed its write slot";
  endfor;

  -- queue wait, then the queued words of the burst leaving the crossbar
  for b: Bank do
    for q: Slot do
      if queue[b].slot[q].busy & queue[b].slot[q].wait < AGE_LIMIT then
        queue[b].slot[q].wait := queue[b].slot[q].wait + 1;
      endif;
    endfor;
    arriving := queued(b, SELECT - 1);
    for q: Slot do
      if arriving > 0 & !queue[b].slot[q].busy then
        queue[b].slot[q].busy := true;
        queue[b].slot[q].id := pipe[SELECT - 1].id;
        queue[b].slot[q].wait := 0;
        arriving := arriving - 1;
      endif;
    endfor;
    assert arriving = 0 "reorder queue overflow";
  endfor;

  -- memory: every credit comes back CREDIT_DELAY cycles after the take
  for b: Bank do
    pulse[b] := owed[b][CREDIT_DELAY + 1];
    for k: Ago do
      if k > 1 then
        owed[b][CREDIT_DELAY + 3 - k] := owed[b][CREDIT_DELAY + 2 - k];
      endif;
    endfor;
    empty_tag(owed[b][1]);
    if write_out[b].valid then
      owed[b][1].valid := true;
      owed[b][1].id := write_out[b].id;
    endif;
  endfor;

  -- retire with the registered credit pulses, in the order the writes left
  for b: Bank do
    if credit_in[b].valid then
      assert retire[b].count > 0 "credit with no write to retire";
      assert retire[b].id[0] = credit_in[b].id "credit retired the wrong descriptor";
      assert outstanding[retire[b].id[0]] > 0 "descriptor retired more words than it issued";
      outstanding[retire[b].id[0]] := outstanding[retire[b].id[0]] - 1;
      for e: Entry do
        if e < retire[b].count - 1 then
          retire[b].id[e] := retire[b].id[e + 1];
        endif;
      endfor;
      undefine retire[b].id[retire[b].count - 1];
      retire[b].count := retire[b].count - 1;
    endif;
    if write_out[b].valid then
      assert retire[b].count < CREDITS "retire FIFO overflow";
      retire[b].id[retire[b].count] := write_out[b].id;
      retire[b].count := retire[b].count + 1;
      assert unwritten[write_out[b].id] > 0 "word written twice or never issued";
      unwritten[write_out[b].id] := unwritten[write_out[b].id] - 1;
    endif;
  endfor;

  -- ledger
  for b: Bank do
    credit_sum := credits[b];
    if first_word(b, 0) then
      credit_sum := credit_sum - 1;
    endif;
    if pop[b] then
      credit_sum := credit_sum - 1;
    endif;
    if credit_in[b].valid then
      credit_sum := credit_sum + 1;
    endif;
    assert credit_sum >= 0 "credits below zero";
    assert credit_sum <= CREDITS "credits above WRITE_CREDITS";
    credits[b] := credit_sum;

    slot_sum := free_slots[b] - queued(b, 0);
    if pop[b] then
      slot_sum := slot_sum + 1;
    endif;
    assert slot_sum >= 0 "queue slots reserved beyond the depth";
    assert slot_sum <= QUEUE_DEPTH "queue slots freed twice";
    free_slots[b] := slot_sum;

    old := exists q: Slot do queue[b].slot[q].busy & queue[b].slot[q].wait >= AGE_LIMIT endexists;
    hold[b] := old;
    if old then
      if stale[b] < STALE_LIMIT then
        stale[b] := stale[b] + 1;
      endif;
    else
      stale[b] := 0;
    endif;
  endfor;

  -- completion in ID order, into the done register
  if done.valid & ready then
    empty_tag(done);
  endif;
  if !done.valid & phase[next_done] = Closed & outstanding[next_done] = 0 then
    finished := next_done;
    assert finished = oldest_open "completion out of order";
    assert unwritten[finished] = 0 "completion before every word was written";
    for b: Bank do
      assert !(pulse[b].valid & pulse[b].id = finished) "completion before the last credit";
      for e: Entry do
        assert !(e < retire[b].count & retire[b].id[e] = finished) "completion before the last credit";
      endfor;
      for k: Ago do
        assert !(owed[b][k].valid & owed[b][k].id = finished) "completion before the last credit";
      endfor;
    endfor;
    done.valid := true;
    done.id := finished;
    phase[finished] := Idle;
    next_done := id_after(next_done);
    oldest_open := id_after(oldest_open);
  endif;

  -- registers
  for b: Bank do
    credit_in[b] := pulse[b];
  endfor;
  write_out := next_write;
  for s: Stage do
    if s > 0 then
      pipe[SELECT + 1 - s] := pipe[SELECT - s];
    endif;
  endfor;
  pipe[0] := burst;
  empty_tag(open_message);
  if opening then
    open_message.valid := true;
    open_message.id := front_id;
  endif;
  empty_tag(close_message);
  if closing then
    close_message.valid := true;
    close_message.id := front_id;
    front_open := false;
    undefine front_id;
  endif;
end;
end;

invariant "a queued word drains within STALE_LIMIT cycles of reaching the age limit"
  forall b: Bank do stale[b] < STALE_LIMIT endforall;
