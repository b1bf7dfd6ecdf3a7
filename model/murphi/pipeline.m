-- Tile issue, reorder-queue, credit and completion pipeline, cycle by cycle

const
  BANKS: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 2;
  IDS: 2;
  READ_LATENCY: 1;
  WRITE_LATENCY: 2;
  SELECT: READ_LATENCY + WRITE_LATENCY;
  CREDIT_DELAY: 1;
  AGE_LIMIT: 3;
  -- A hold leaves the write register free SELECT + 1 cycles later (9 at full size),
  -- and the next hold is judged once the pop into that slot has taken effect.
  HOLD_SPACING: SELECT + 1;
  -- Drain check, for one bank with enough credits: cycles without a pop while the
  -- oldest word is over the limit (9 at full size).
  STALE_LIMIT: SELECT + 1;
  DRAIN: false;
  MAX_WORDS: 3;
  OUTSTANDING: 40;

type
  Bank: scalarset(BANKS);
  Id: 0..IDS - 1;
  Words: 0..MAX_WORDS;
  Stage: 1..SELECT;
  Slot: 0..QUEUE_DEPTH - 1;
  SlotCount: 0..QUEUE_DEPTH;
  Age: 1..AGE_LIMIT - 1;
  Gap: 0..HOLD_SPACING;
  Stale: 0..STALE_LIMIT + 1;
  CreditCount: 0..CREDITS;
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

  -- The pop bits travel beside the burst in every cycle, with or without one. The
  -- projected counts of the issue cycle go along for the checker only.
  Issued: record
    burst: Burst;
    pop: array [Bank] of boolean;
    projected: array [Bank] of SlotCount;
  end;

  Queued: record
    id: Id;
    age: Age;
  end;

  -- Slots fill in order and the round-robin pointer follows them, so the queue is
  -- kept as a FIFO with its oldest word in slot 0.
  Queue: record
    count: SlotCount;
    slot: array [Slot] of Queued;
  end;

  Tagged: record
    valid: boolean;
    id: Id;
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

  -- back: bursts and pop bits issued 1 to SELECT cycles ago
  pipe: array [Stage] of Issued;
  queue: array [Bank] of Queue;
  write_out: array [Bank] of Tagged;
  credit_in: array [Bank] of Tagged;

  -- ledger
  credits: array [Bank] of CreditCount;
  projected: array [Bank] of SlotCount;
  hold_gap: array [Bank] of Gap;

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

function first_word(p: Burst; b: Bank): boolean;
begin
  return p.valid & p.words[b] > 0;
end;

function queued(p: Burst; b: Bank): Words;
begin
  if p.valid & p.words[b] > 1 then
    return p.words[b] - 1;
  else
    return 0;
  endif;
end;

-- bank_hold is high in the cycle after the hold is decided, when the gap is loaded
function hold(b: Bank): boolean;
begin
  return hold_gap[b] = HOLD_SPACING;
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

-- issue rule, against the ledger registers of the issue cycle itself
function may_issue(shape: Shape; lead: Bank): boolean;
var
  words: Words;
begin
  for b: Bank do
    words := shape_words(shape, lead, b);
    if words > 0 then
      if credits[b] = 0 | hold(b) | projected[b] + words - 1 > QUEUE_DEPTH then
        return false;
      endif;
    endif;
  endfor;
  return true;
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
  for s: Stage do
    undefine pipe[s].burst;
    pipe[s].burst.valid := false;
    for b: Bank do
      pipe[s].pop[b] := false;
      pipe[s].projected[b] := 0;
    endfor;
  endfor;
  for b: Bank do
    undefine queue[b].slot;
    queue[b].count := 0;
    empty_tag(write_out[b]);
    empty_tag(credit_in[b]);
    credits[b] := CREDITS;
    projected[b] := 0;
    hold_gap[b] := 0;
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
end;

-- One clock cycle. The parameters are the front's outputs in this cycle (open the
-- next ID, the burst that issues, close the ID) and the top's done_ready.
ruleset opening: boolean; shape: Shape; lead: Bank; closing: boolean; ready: boolean do
rule "cycle"
  (ready -> done.valid)
  & (opening -> !front_open & !id_busy(front_next))
  & (shape > 0 | closing -> front_open | opening)
  & may_issue(shape, lead)
==>
var
  burst: Burst;
  pop_bit: array [Bank] of boolean;
  over_limit: array [Bank] of boolean;
  pop: array [Bank] of boolean;
  held: SlotCount;
  shifted: array [Stage] of Issued;
  next_write: array [Bank] of Tagged;
  pulse: array [Bank] of Tagged;
  arriving: Words;
  credit_sum: -4..CREDITS + 4;
  projected_sum: -4..QUEUE_DEPTH + 4;
  finished: Id;
begin
  -- front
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
  if opening then
    assert phase[front_id] = Idle "open of an ID that is still busy";
    assert outstanding[front_id] = 0 "open of an ID with words outstanding";
    phase[front_id] := Open;
  endif;
  if burst.valid then
    assert phase[burst.id] = Open "burst of an ID that is not open";
    for b: Bank do
      outstanding[burst.id] := outstanding[burst.id] + burst.words[b];
      unwritten[burst.id] := unwritten[burst.id] + burst.words[b];
    endfor;
  endif;
  if closing then
    assert phase[front_id] = Open "close of an ID that is not open";
    phase[front_id] := Closed;
    front_open := false;
    undefine front_id;
  endif;

  -- pop bits for the banks that the burst leaves free
  for b: Bank do
    pop_bit[b] := projected[b] > 0 & !first_word(burst, b) & credits[b] > 0;
  endfor;

  -- write select: the fixed path, or a pop on the pop bit of SELECT cycles ago
  for b: Bank do
    over_limit[b] := queue[b].count > 0 & queue[b].slot[0].age >= AGE_LIMIT - 1;
    held := queue[b].count;
    pop[b] := pipe[SELECT].pop[b];
    empty_tag(next_write[b]);
    if first_word(pipe[SELECT].burst, b) then
      assert !pop[b] "pop and fixed-path word in one write slot";
      next_write[b].valid := true;
      next_write[b].id := pipe[SELECT].burst.id;
    elsif pop[b] then
      assert queue[b].count > 0 "pop bit on an empty queue";
      next_write[b].valid := true;
      next_write[b].id := queue[b].slot[0].id;
      for q: Slot do
        if q < queue[b].count - 1 then
          queue[b].slot[q] := queue[b].slot[q + 1];
        endif;
      endfor;
      undefine queue[b].slot[queue[b].count - 1];
      queue[b].count := queue[b].count - 1;
    endif;

    -- queue wait, then the collided words of the burst at write select
    for q: Slot do
      if q < queue[b].count & queue[b].slot[q].age < AGE_LIMIT - 1 then
        queue[b].slot[q].age := queue[b].slot[q].age + 1;
      endif;
    endfor;
    arriving := queued(pipe[SELECT].burst, b);
    assert held + arriving <= QUEUE_DEPTH "collided word written into a full queue";
    for n: Words do
      if n < arriving then
        queue[b].slot[queue[b].count].id := pipe[SELECT].burst.id;
        queue[b].slot[queue[b].count].age := 1;
        queue[b].count := queue[b].count + 1;
      endif;
    endfor;
    assert queue[b].count = pipe[SELECT].projected[b] "queue count differs from its projection";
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

  -- ledger: a bank spends at most one credit per cycle, on its first word or a pop
  for b: Bank do
    credit_sum := credits[b] + (credit_in[b].valid ? 1 : 0);
    credit_sum := credit_sum - (first_word(burst, b) ? 1 : 0) - (pop_bit[b] ? 1 : 0);
    assert credit_sum >= 0 "credits below zero";
    assert credit_sum <= CREDITS "credits above WRITE_CREDITS";
    credits[b] := credit_sum;

    projected_sum := projected[b] + queued(burst, b) - (pop_bit[b] ? 1 : 0);
    assert projected_sum >= 0 "projected count below zero";
    assert projected_sum <= QUEUE_DEPTH "projected count above the depth";
    projected[b] := projected_sum;

    -- Age hold: once the oldest word is over the limit and is not leaving now, and
    -- again each time the gap runs out while the oldest word is still over it.
    if over_limit[b] & !pop[b] & hold_gap[b] = 0 then
      hold_gap[b] := HOLD_SPACING;
    elsif hold_gap[b] > 0 then
      hold_gap[b] := hold_gap[b] - 1;
    endif;

    if DRAIN & over_limit[b] & !pop[b] then
      if stale[b] <= STALE_LIMIT then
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
  shifted := pipe;
  for s: Stage do
    if s > 1 then
      pipe[s] := shifted[s - 1];
    endif;
  endfor;
  pipe[1].burst := burst;
  pipe[1].pop := pop_bit;
  pipe[1].projected := projected;
end;
end;

invariant "a bank pops within STALE_LIMIT cycles while its oldest word is over the age limit"
  forall b: Bank do stale[b] <= STALE_LIMIT endforall;
