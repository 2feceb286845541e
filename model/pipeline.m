const
  NUM_WAYS: 2;
  NUM_ADDRS: 3;
  FIFO_CREDITS: 2;     -- 64 in the design
  QUADS: 3;            -- quads in flight, a bound of the model only
  NUM_VERSIONS: 2;
  LOOKUP_CREDITS: 4;
  LOOKUP_QUEUE: 5;
  RESULT_CREDITS: 4;
  OUTPUT_CREDITS: 3;   -- 6 in the design
  OUTPUT_QUEUE: 3;
  MISS_QUEUE: 8;

type
  way_t: 0..NUM_WAYS-1;
  addr_t: scalarset(NUM_ADDRS);
  version_t: 0..NUM_VERSIONS-1;
  count_t: 0..QUADS;
  entry_t: 0..QUADS-1;
  seq_t: 0..QUADS+1;

  request_t: enum { QUAD, UNUSED_QUAD, IDLE, MARKER };

  line_t: record
    valid: boolean;
    pending: boolean;
    count: count_t;
    tag: addr_t;
    data_addr: addr_t;
    data_version: version_t;
  end;

  fifo_entry_t: record
    used: boolean;
    addr: addr_t;
    way: way_t;             -- result field, written with the results
    holds: way_t;           -- line taken at lookup, for the count check only
    version: version_t;     -- data version seen at lookup
    seq: seq_t;
  end;

  slot_t: record            -- lookup stream item
    valid: boolean;
    marker: boolean;
  end;

  result_t: record
    valid: boolean;
    used: boolean;
    way: way_t;
  end;

  head_t: record            -- FIFO read stage and head register
    valid: boolean;
    used: boolean;
    way: way_t;
  end;

  read_t: record            -- read command register
    valid: boolean;
    used: boolean;
    way: way_t;
    addr: addr_t;
    version: version_t;
    seq: seq_t;
  end;

  message_t: record
    valid: boolean;
    way: way_t;
    addr: addr_t;
    version: version_t;
  end;

var
  -- LINE STATE
  line: array[way_t] of line_t;
  version: version_t;                   -- data version of every address

  -- REQUEST STAGE AND LOOKUP QUEUE
  request_reg: slot_t;
  lookup_queue: array[0..LOOKUP_QUEUE-1] of boolean;   -- true for a marker
  lookup_count: 0..LOOKUP_QUEUE;
  lookup_credits: 0..LOOKUP_CREDITS;
  lookup_credit_return: boolean;

  -- REORDER FIFO
  fifo: array[entry_t] of fifo_entry_t;
  fifo_count: 0..QUADS;
  looked: 0..QUADS;                     -- entries looked up
  written: 0..QUADS;                    -- entries with results written
  fifo_credits: 0..FIFO_CREDITS;
  fifo_credit_return: boolean;

  -- RESULTS
  result_reg: result_t;
  result_credits: 0..RESULT_CREDITS;
  result_credit_return: boolean;

  -- HEAD AND READ
  read_stage: head_t;
  head_reg: head_t;
  pending_copy: array[way_t] of boolean;
  read_cmd: read_t;
  ram_stage: boolean;
  texel_reg: boolean;                   -- bank
  strip_reg: boolean;                   -- strip stage
  output_count: 0..OUTPUT_QUEUE;
  output_credits: 0..OUTPUT_CREDITS;
  next_out: seq_t;

  -- MISSES AND FILLS
  miss_queue: array[0..MISS_QUEUE-1] of message_t;
  miss_count: 0..MISS_QUEUE;
  l2: array[way_t] of message_t;        -- requests taken by the L2 by line, answered in any order
  fill_reg: message_t;                  -- top
  bank_fill_reg: message_t;             -- bank
  draining: boolean;                    -- no requests, L2 and filter unit always ready

-- HELPERS

procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.way;
  undefine m.addr;
  undefine m.version;
end;

procedure clear_result(var r: result_t);
begin
  r.valid := false;
  undefine r.used;
  undefine r.way;
end;

procedure clear_head(var h: head_t);
begin
  h.valid := false;
  undefine h.used;
  undefine h.way;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.used;
  undefine r.way;
  undefine r.addr;
  undefine r.version;
  undefine r.seq;
end;

procedure clear_line(w: way_t);
begin
  line[w].valid := false;
  line[w].pending := false;
  line[w].count := 0;
  undefine line[w].tag;
  undefine line[w].data_addr;
  undefine line[w].data_version;
end;

-- The RAM keeps an idle line's data while its last read is still in the read command register.
procedure idle_line(w: way_t);
begin
  if !line[w].valid & !line[w].pending & line[w].count = 0 then
    if read_cmd.valid & read_cmd.used then
      if read_cmd.way = w then
        undefine line[w].tag;
        return;
      end;
    end;
    clear_line(w);
  end;
end;

function holders(w: way_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: entry_t do
    if i < looked then
      if fifo[i].used & fifo[i].holds = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Accepted quads not yet read from the FIFO
function unread(): count_t;
var n: count_t;
begin
  n := fifo_count;
  if head_reg.valid then n := n - 1; end;
  if read_stage.valid then n := n - 1; end;
  return n;
end;

function requests_for(w: way_t): 0..MISS_QUEUE+NUM_WAYS+2;
var n: 0..MISS_QUEUE+NUM_WAYS+2;
begin
  n := 0;
  for i: 0..MISS_QUEUE-1 do
    if i < miss_count then
      if miss_queue[i].way = w then
        n := n + 1;
      end;
    end;
  end;
  if l2[w].valid then
    n := n + 1;
  end;
  if fill_reg.valid then
    if fill_reg.way = w then
      n := n + 1;
    end;
  end;
  if bank_fill_reg.valid then
    if bank_fill_reg.way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure reset_all();
begin
  for w: way_t do
    clear_line(w);
  end;
  request_reg.valid := false;
  undefine request_reg.marker;
  undefine lookup_queue;
  lookup_count := 0;
  lookup_credits := LOOKUP_CREDITS;
  lookup_credit_return := false;
  undefine fifo;
  fifo_count := 0;
  looked := 0;
  written := 0;
  fifo_credits := FIFO_CREDITS;
  fifo_credit_return := false;
  clear_result(result_reg);
  result_credits := RESULT_CREDITS;
  result_credit_return := false;
  clear_head(read_stage);
  clear_head(head_reg);
  -- The copy has no reset of its own, but reset lasts long enough for it to load the cleared vectors.
  for w: way_t do
    pending_copy[w] := false;
  end;
  clear_read(read_cmd);
  ram_stage := false;
  texel_reg := false;
  strip_reg := false;
  output_count := 0;
  output_credits := OUTPUT_CREDITS;
  next_out := 0;
  for i: 0..MISS_QUEUE-1 do
    clear_message(miss_queue[i]);
  end;
  miss_count := 0;
  for w: way_t do
    clear_message(l2[w]);
  end;
  clear_message(fill_reg);
  clear_message(bank_fill_reg);
end;

startstate "reset"
begin
  reset_all();
  version := 0;
  draining := false;
end;

-- ONE CLOCK CYCLE

procedure cycle(request: request_t; fill: 0..NUM_WAYS; tex_ready: boolean);
var
  issue: boolean;
  head_next_free: boolean;
  read_moves: boolean;
  read_free: boolean;
  load_index: 0..QUADS+1;
  load: boolean;
  loaded: head_t;
  lookup_done: boolean;
  new_result: result_t;
  allocate: boolean;
  hit_found: boolean;
  way: way_t;
  k: entry_t;
  accept_quad: boolean;
  send_marker: boolean;
  handshake: boolean;
  new_read: read_t;
  new_miss: message_t;
  taken: message_t;
  incoming: message_t;
  pending_pins: array[way_t] of boolean;
begin
  for w: way_t do
    pending_pins[w] := line[w].pending;
  end;

  -- head issue rule, on the copy of the pending pins from the cycle before
  issue := head_reg.valid & !fill_reg.valid & output_credits > 0;
  if issue & head_reg.used then
    issue := !pending_copy[head_reg.way];
  end;

  -- FIFO read stage only takes an entry whose results were written at an earlier edge
  head_next_free := !head_reg.valid | issue;
  read_moves := read_stage.valid & head_next_free;
  read_free := !read_stage.valid | read_moves;
  load_index := 0;
  if head_reg.valid then load_index := load_index + 1; end;
  if read_stage.valid then load_index := load_index + 1; end;
  load := read_free & load_index < written;
  clear_head(loaded);
  if load then
    loaded.valid := true;
    loaded.used := fifo[load_index].used;
    if loaded.used then
      loaded.way := fifo[load_index].way;
    end;
  end;

  if issue then
    new_read.valid := true;
    new_read.used := head_reg.used;
    new_read.seq := fifo[0].seq;
    if head_reg.used then
      new_read.way := head_reg.way;
      new_read.addr := fifo[0].addr;
      new_read.version := fifo[0].version;
    else
      undefine new_read.way;
      undefine new_read.addr;
      undefine new_read.version;
    end;
  else
    clear_read(new_read);
  end;

  -- lookup and allocate
  lookup_done := false;
  allocate := false;
  clear_result(new_result);
  clear_message(new_miss);
  if lookup_count > 0 then
    if lookup_queue[0] then
      lookup_done := true;
    elsif result_credits > 0 then
      k := looked;
      if !fifo[k].used then
        lookup_done := true;
        new_result.valid := true;
        new_result.used := false;
      else
        hit_found := false;
        for w: way_t do
          if !hit_found & line[w].valid then
            if line[w].tag = fifo[k].addr then
              hit_found := true;
              way := w;
            end;
          end;
        end;
        if !hit_found then
          for w: way_t do
            if !allocate & line[w].count = 0 then
              allocate := true;
              way := w;
            end;
          end;
        end;
        if (hit_found | allocate) & miss_count < MISS_QUEUE then
          lookup_done := true;
          new_result.valid := true;
          new_result.used := true;
          new_result.way := way;
        else
          allocate := false;
        end;
      end;
    end;
  end;

  accept_quad := (request = QUAD | request = UNUSED_QUAD) & fifo_credits > 0 & lookup_credits > 0;
  -- one marker in the lookup stream at a time, as a ring write takes many cycles
  send_marker := request = MARKER & lookup_credits > 0 & !(request_reg.valid & request_reg.marker);
  for i: 0..LOOKUP_QUEUE-1 do
    if i < lookup_count then
      if lookup_queue[i] then
        send_marker := false;
      end;
    end;
  end;
  handshake := tex_ready & output_count > 0;

  -- RAM PORT
  if read_cmd.valid & read_cmd.used then
    assert !bank_fill_reg.valid "fill and read on the RAM port in one cycle";
    assert !isundefined(line[read_cmd.way].data_addr) "read of a line that was never filled";
    assert line[read_cmd.way].data_addr = read_cmd.addr "read returns another address";
    assert line[read_cmd.way].data_version = read_cmd.version "read returns stale data";
  end;
  if read_cmd.valid then
    assert read_cmd.seq = next_out "quad leaves out of order";
    next_out := (next_out + 1) % (QUADS + 2);
  end;

  if bank_fill_reg.valid then
    assert line[bank_fill_reg.way].pending "fill for a line that is not pending";
    assert line[bank_fill_reg.way].tag = bank_fill_reg.addr "fill answers an older request for its line";
    line[bank_fill_reg.way].pending := false;
    line[bank_fill_reg.way].data_addr := bank_fill_reg.addr;
    line[bank_fill_reg.way].data_version := bank_fill_reg.version;
  end;

  -- LINE STATE UPDATE
  if issue & head_reg.used then
    line[head_reg.way].count := line[head_reg.way].count - 1;
  end;

  if lookup_done & lookup_queue[0] then
    for w: way_t do
      line[w].valid := false;
    end;
    version := (version + 1) % NUM_VERSIONS;
  elsif lookup_done & new_result.used then
    k := looked;
    if allocate then
      assert requests_for(way) = 0 "second request outstanding for one line ID";
      assert !line[way].pending "pending line reallocated";
      line[way].valid := true;
      line[way].pending := true;
      line[way].count := 1;
      line[way].tag := fifo[k].addr;
      undefine line[way].data_addr;
      undefine line[way].data_version;
      new_miss.valid := true;
      new_miss.way := way;
      new_miss.addr := fifo[k].addr;
      new_miss.version := version;
    else
      line[way].count := line[way].count + 1;
    end;
    fifo[k].holds := way;
    fifo[k].version := version;
  end;
  if lookup_done & !lookup_queue[0] then
    looked := looked + 1;
  end;

  -- MISS AND FILL PATH
  bank_fill_reg := fill_reg;
  if fill < NUM_WAYS then
    fill_reg := l2[fill];
    clear_message(l2[fill]);
  else
    clear_message(fill_reg);
  end;

  if miss_count > 0 then
    taken := miss_queue[0];
    for i: 0..MISS_QUEUE-2 do
      if i < miss_count - 1 then
        miss_queue[i] := miss_queue[i + 1];
      end;
    end;
    miss_count := miss_count - 1;
    clear_message(miss_queue[miss_count]);
    l2[taken.way] := taken;
  end;

  if new_miss.valid then
    miss_queue[miss_count] := new_miss;
    miss_count := miss_count + 1;
  end;

  -- RESULT PATH
  if result_reg.valid then
    assert written < looked "results written for a quad not looked up";
    if result_reg.used then
      fifo[written].way := result_reg.way;
    end;
    written := written + 1;
  end;

  if new_result.valid then
    result_credits := result_credits - 1;
  end;
  if result_credit_return then
    result_credits := result_credits + 1;
  end;
  result_credit_return := result_reg.valid;
  result_reg := new_result;

  -- LOOKUP QUEUE AND REQUEST STAGE
  if lookup_done then
    for i: 0..LOOKUP_QUEUE-2 do
      if i < lookup_count - 1 then
        lookup_queue[i] := lookup_queue[i + 1];
      end;
    end;
    lookup_count := lookup_count - 1;
    undefine lookup_queue[lookup_count];
  end;
  if request_reg.valid then
    assert lookup_count < LOOKUP_QUEUE "lookup queue overflow";
    lookup_queue[lookup_count] := request_reg.marker;
    lookup_count := lookup_count + 1;
  end;

  if lookup_credit_return then
    lookup_credits := lookup_credits + 1;
  end;
  lookup_credit_return := lookup_done;

  if accept_quad | send_marker then
    request_reg.valid := true;
    request_reg.marker := send_marker;
    lookup_credits := lookup_credits - 1;
  else
    request_reg.valid := false;
    undefine request_reg.marker;
  end;

  -- REORDER FIFO
  if issue then
    for i: 0..QUADS-2 do
      if i < fifo_count - 1 then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
    looked := looked - 1;
    written := written - 1;
  end;
  if accept_quad then
    fifo[fifo_count].used := request = QUAD;
    fifo[fifo_count].seq := (next_out + fifo_count) % (QUADS + 2);
    if issue then
      fifo[fifo_count].seq := (next_out + fifo_count + 1) % (QUADS + 2);
    end;
    fifo_count := fifo_count + 1;
  end;

  -- FIFO credits, returned one edge after the read that frees the entry
  if accept_quad then
    fifo_credits := fifo_credits - 1;
  end;
  if fifo_credit_return then
    fifo_credits := fifo_credits + 1;
  end;
  fifo_credit_return := load;

  -- HEAD REGISTER
  if read_moves then
    head_reg := read_stage;
  elsif issue then
    clear_head(head_reg);
  end;
  if load then
    read_stage := loaded;
  elsif read_moves then
    clear_head(read_stage);
  end;
  assert unread() <= FIFO_CREDITS "FIFO overflow";

  -- READ AND OUTPUT PIPELINE
  if handshake then
    output_count := output_count - 1;
    output_credits := output_credits + 1;
  end;
  if strip_reg then
    assert output_count < OUTPUT_QUEUE "output queue overflow";
    output_count := output_count + 1;
  end;
  strip_reg := texel_reg;
  texel_reg := ram_stage;
  ram_stage := read_cmd.valid;
  read_cmd := new_read;
  if issue then
    output_credits := output_credits - 1;
  end;

  for w: way_t do
    idle_line(w);
  end;

  for w: way_t do
    pending_copy[w] := pending_pins[w];
  end;
end;

function busy(): boolean;
begin
  return fifo_count > 0 | read_cmd.valid | ram_stage | texel_reg | strip_reg | output_count > 0;
end;

ruleset fill: 0..NUM_WAYS; tex_ready: boolean do
  rule "cycle"
    !draining & (fill = NUM_WAYS | l2[fill].valid) & (tex_ready | output_count > 0)
  ==>
  begin
    cycle(IDLE, fill, tex_ready);
  end;

  rule "cycle, invalidate marker sent"
    !draining & (fill = NUM_WAYS | l2[fill].valid) & (tex_ready | output_count > 0)
  ==>
  begin
    cycle(MARKER, fill, tex_ready);
  end;

  -- one such quad in flight at a time, to keep the state count down
  rule "cycle, quad without a line in this bank offered"
    !draining & (fill = NUM_WAYS | l2[fill].valid) & (tex_ready | output_count > 0)
    & fifo_count < QUADS
    & forall i: entry_t do i < fifo_count -> fifo[i].used endforall
  ==>
  begin
    cycle(UNUSED_QUAD, fill, tex_ready);
  end;

  ruleset a: addr_t do
    rule "cycle, quad offered"
      !draining & (fill = NUM_WAYS | l2[fill].valid) & (tex_ready | output_count > 0)
      & fifo_count < QUADS
    ==>
    var accept: boolean;
    begin
      accept := fifo_credits > 0 & lookup_credits > 0;
      cycle(QUAD, fill, tex_ready);
      if accept then
        fifo[fifo_count - 1].addr := a;
      end;
    end;
  end;
end;

rule "core reset"
  !draining & (busy() | miss_count > 0 | fill_reg.valid | bank_fill_reg.valid
               | exists w: way_t do l2[w].valid endexists)
==>
begin
  reset_all();
end;

-- DRAIN
-- A state from which the drain cycle makes no change is reported by the deadlock check.

rule "start drain"
  !draining & busy()
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & busy()
==>
var fill: 0..NUM_WAYS;
begin
  fill := NUM_WAYS;
  for w: way_t do
    if fill = NUM_WAYS & l2[w].valid then
      fill := w;
    end;
  end;
  cycle(IDLE, fill, true);
end;

rule "drained"
  draining & !busy()
==>
begin
  draining := false;
end;

-- INVARIANTS

invariant "count equals holders"
  forall w: way_t do line[w].count = holders(w) endforall;

invariant "pending line is held"
  forall w: way_t do line[w].pending -> line[w].count > 0 endforall;

invariant "one request per pending line"
  forall w: way_t do
    (line[w].pending -> requests_for(w) = 1) & (!line[w].pending -> requests_for(w) = 0)
  endforall;

invariant "one valid line per address"
  forall v: way_t do forall w: way_t do
    (v != w & line[v].valid & line[w].valid) -> line[v].tag != line[w].tag
  endforall endforall;

invariant "credits cover the queues"
  lookup_credits + lookup_count + (request_reg.valid ? 1 : 0) + (lookup_credit_return ? 1 : 0) = LOOKUP_CREDITS
  & output_credits + output_count + (strip_reg ? 1 : 0) + (texel_reg ? 1 : 0) + (ram_stage ? 1 : 0)
    + (read_cmd.valid ? 1 : 0) = OUTPUT_CREDITS
  & fifo_credits + unread() + (fifo_credit_return ? 1 : 0) = FIFO_CREDITS;

