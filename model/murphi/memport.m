-- Memory-port protocol between one tile port and one bank of the shared memory

const
  CREDITS: 2;
  ROWS: 2;
  READ_LATENCY: 3;
  CREDIT_DELAY: 4;

type
  Row: 0..ROWS - 1;
  RowChoice: 0..ROWS;
  Value: 0..1;
  Count: 0..CREDITS;
  Tag: 0..CREDITS;
  Age: 0..CREDIT_DELAY;
  Stage: 1..READ_LATENCY;
  Entry: 0..CREDITS - 1;

  ResetStep: enum { Run, TileIn, MemoryIn, BothIn, TileOut, MemoryOut, BothOut };

  Write: record
    valid: boolean;
    row: Row;
    value: Value;
    tag: Tag;
  end;

  Pulse: record
    valid: boolean;
    tag: Tag;
  end;

  Expected: record
    valid: boolean;
    known: boolean;
    value: Value;
  end;

  Returned: record
    valid: boolean;
    value: Value;
  end;

  Pending: record
    tag: Tag;
    age: Age;
  end;

var
  -- tile
  tile_reset: boolean;
  credits: Count;
  credit_in: Pulse;
  expected: array [Stage] of Expected;

  -- bank
  memory_reset: boolean;
  cells: array [Row] of Value;
  write_in: Write;
  read_pipe: array [Stage] of Returned;
  pending: array [Entry] of Pending;
  pending_count: Count;

  -- checker state
  shadow: array [Row] of Value;
  known: array [Row] of boolean;
  next_tag: Tag;
  oldest_tag: Tag;
  episode: boolean;
  tile_entered: boolean;
  memory_entered: boolean;
  resets_left: 0..1;

function tag_after(t: Tag): Tag;
begin
  if t = CREDITS then
    return 0;
  else
    return t + 1;
  endif;
end;

procedure clear_tile();
begin
  credits := CREDITS;
  undefine credit_in;
  credit_in.valid := false;
  for s: Stage do
    undefine expected[s];
    expected[s].valid := false;
  endfor;
  next_tag := 0;
  oldest_tag := 0;
end;

procedure clear_memory();
begin
  undefine write_in;
  write_in.valid := false;
  for s: Stage do
    undefine read_pipe[s];
    read_pipe[s].valid := false;
  endfor;
  undefine pending;
  pending_count := 0;
end;

startstate
begin
  tile_reset := false;
  memory_reset := false;
  clear_tile();
  clear_memory();
  for r: Row do
    cells[r] := 0;
    shadow[r] := 0;
    known[r] := true;
  endfor;
  episode := false;
  tile_entered := false;
  memory_entered := false;
  resets_left := 1;
end;

-- One clock cycle. The rule's parameters are the choices of the tile (read, write),
-- of the bank (credit return) and of the reset sequence.
ruleset read_row: RowChoice; write_row: RowChoice; write_value: Value;
        give_credit: boolean; step: ResetStep do
rule "cycle"
  (write_row = ROWS -> write_value = 0)
  & (write_row != ROWS -> credits > 0)
  & (give_credit -> pending_count > 0)
  & (step = TileIn -> !tile_entered & (episode | resets_left > 0))
  & (step = MemoryIn -> !memory_entered & (episode | resets_left > 0))
  & (step = BothIn -> !episode & resets_left > 0)
  & (step = TileOut -> tile_reset & memory_entered & !memory_reset)
  & (step = MemoryOut -> memory_reset & tile_entered)
  & (step = BothOut -> tile_reset & memory_reset)
==>
var
  reading: boolean;
  writing: boolean;
  pulse: Pulse;
  answer: Returned;
  head_age: Age;
begin
  -- reset sequence
  if step = TileIn | step = MemoryIn | step = BothIn then
    if !episode then
      episode := true;
      resets_left := resets_left - 1;
    endif;
  endif;
  if step = TileIn | step = BothIn then
    tile_reset := true;
    tile_entered := true;
  endif;
  if step = MemoryIn | step = BothIn then
    memory_reset := true;
    memory_entered := true;
  endif;
  if step = TileOut | step = BothOut then
    tile_reset := false;
  endif;
  if step = MemoryOut | step = BothOut then
    memory_reset := false;
  endif;

  reading := !tile_reset & read_row != ROWS;
  writing := !tile_reset & write_row != ROWS;
  if tile_reset then
    clear_tile();
  endif;
  if memory_reset then
    if write_in.valid then
      known[write_in.row] := false;
      -- Once the tile has been through its reset, it must not write until the bank has left its own.
      assert !(episode & tile_entered & !tile_reset) "write sent to a bank still in reset";
    endif;
    clear_memory();
  endif;

  -- credit return, oldest write first, and never later than four cycles after the take
  undefine pulse;
  pulse.valid := false;
  if !memory_reset & pending_count > 0 then
    head_age := pending[0].age;
    if (give_credit & head_age >= 1) | head_age = CREDIT_DELAY then
      pulse.valid := true;
      pulse.tag := pending[0].tag;
      for e: Entry do
        if e < pending_count - 1 then
          pending[e] := pending[e + 1];
        endif;
      endfor;
      undefine pending[pending_count - 1];
      pending_count := pending_count - 1;
    endif;
    for e: Entry do
      if e < pending_count then
        assert pending[e].age < CREDIT_DELAY "two credits due in one cycle";
      endif;
    endfor;
  endif;

  -- take the write from the previous cycle's pins
  if !memory_reset & write_in.valid then
    assert pending_count < CREDITS "write taken without a credit";
    cells[write_in.row] := write_in.value;
    pending[pending_count].tag := write_in.tag;
    pending[pending_count].age := 0;
    pending_count := pending_count + 1;
  endif;
  for e: Entry do
    if e < pending_count then
      pending[e].age := pending[e].age + 1;
    endif;
  endfor;

  -- read data returning now, then this cycle's read samples the bank after the take
  answer := read_pipe[READ_LATENCY];
  for s: Stage do
    if s > 1 then
      read_pipe[READ_LATENCY + 2 - s] := read_pipe[READ_LATENCY + 1 - s];
    endif;
  endfor;
  undefine read_pipe[1];
  read_pipe[1].valid := false;
  if !memory_reset & reading then
    read_pipe[1].valid := true;
    read_pipe[1].value := cells[read_row];
  endif;

  -- tile: read data against what it expects
  if !tile_reset & !episode then
    if expected[READ_LATENCY].valid then
      assert answer.valid "read data missing three cycles after the request";
      if expected[READ_LATENCY].known then
        assert answer.value = expected[READ_LATENCY].value "read returned a stale or wrong value";
      endif;
    else
      assert !answer.valid "read data that no request asked for";
    endif;
  endif;
  for s: Stage do
    if s > 1 then
      expected[READ_LATENCY + 2 - s] := expected[READ_LATENCY + 1 - s];
    endif;
  endfor;
  undefine expected[1];
  expected[1].valid := false;
  if reading then
    expected[1].valid := true;
    expected[1].known := known[read_row];
    if known[read_row] then
      expected[1].value := shadow[read_row];
    endif;
  endif;

  -- tile: credit count, with the pulse registered at the port
  if !tile_reset then
    if credit_in.valid then
      assert credit_in.tag = oldest_tag "credit returned out of write order";
      oldest_tag := tag_after(oldest_tag);
      assert credits < CREDITS | writing "credit returned that no write spent";
    endif;
    if writing then
      credits := credits - 1;
    endif;
    if credit_in.valid then
      credits := credits + 1;
    endif;
  endif;
  if tile_reset | !pulse.valid then
    undefine credit_in;
    credit_in.valid := false;
  else
    credit_in := pulse;
  endif;

  -- pins to the bank
  undefine write_in;
  write_in.valid := false;
  if writing then
    write_in.valid := true;
    write_in.row := write_row;
    write_in.value := write_value;
    write_in.tag := next_tag;
    next_tag := tag_after(next_tag);
    shadow[write_row] := write_value;
    known[write_row] := true;
  endif;

  -- the episode ends once both sides have been through reset and left it
  if episode & tile_entered & memory_entered & !tile_reset & !memory_reset then
    episode := false;
    tile_entered := false;
    memory_entered := false;
  endif;
end;
end;

invariant "credits never exceed WRITE_CREDITS"
  credits <= CREDITS;

invariant "credits are conserved outside a reset"
  episode | credits + (credit_in.valid ? 1 : 0) + pending_count + (write_in.valid ? 1 : 0) = CREDITS;

liveness "every credit can come back"
  !episode & credits = CREDITS & !credit_in.valid & pending_count = 0 & !write_in.valid;
