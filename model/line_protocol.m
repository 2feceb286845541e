const
  NUM_WAYS: 2;
  NUM_ADDRS: 3;
  NUM_QUADS: 3;       -- reorder FIFO entries
  NUM_VERSIONS: 3;    -- data versions per address, counted modulo
  CORE_RESET: true;   -- the drain check runs a copy with this off

type
  way_t: scalarset(NUM_WAYS);
  addr_t: scalarset(NUM_ADDRS);
  version_t: 0..NUM_VERSIONS-1;
  count_t: 0..NUM_QUADS;
  slot_t: 0..NUM_QUADS-1;
  seq_t: 0..NUM_QUADS;
  message_slot_t: 0..NUM_WAYS;

  line_t: record
    valid: boolean;
    pending: boolean;
    count: count_t;
    tag: addr_t;
    data_addr: addr_t;          -- what the data RAM holds for this line
    data_version: version_t;
  end;

  quad_t: record
    addr: addr_t;
    way: way_t;
    version: version_t;         -- data version seen at lookup
    seq: seq_t;
  end;

  message_t: record
    line: way_t;
    addr: addr_t;
    version: version_t;
  end;

var
  line: array[way_t] of line_t;
  quad: array[slot_t] of quad_t;
  quads: 0..NUM_QUADS;          -- quads in flight, oldest at index 0
  looked: 0..NUM_QUADS;         -- quads already looked up
  l2: array[message_slot_t] of message_t;
  l2_count: 0..NUM_WAYS+1;
  memory_version: array[addr_t] of version_t;
  next_out: seq_t;

-- HELPERS

procedure clear_line(w: way_t);
begin
  line[w].valid := false;
  line[w].pending := false;
  line[w].count := 0;
  undefine line[w].tag;
  undefine line[w].data_addr;
  undefine line[w].data_version;
end;

procedure idle_line(w: way_t);
begin
  if !line[w].valid & !line[w].pending & line[w].count = 0 then
    clear_line(w);
  end;
end;

function hit(a: addr_t): boolean;
begin
  return exists w: way_t do line[w].valid & line[w].tag = a endexists;
end;

function holders(w: way_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < looked & quad[i].way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

function requests_for(w: way_t): 0..NUM_WAYS+1;
var n: 0..NUM_WAYS+1;
begin
  n := 0;
  for i: message_slot_t do
    if i < l2_count & l2[i].line = w then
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
  undefine quad;
  quads := 0;
  looked := 0;
  undefine l2;
  l2_count := 0;
  next_out := 0;
end;

startstate "reset"
begin
  reset_all();
  for a: addr_t do
    memory_version[a] := 0;
  end;
end;

-- REQUESTS

ruleset a: addr_t do
  rule "accept quad"
    quads < NUM_QUADS
  ==>
  begin
    quad[quads].addr := a;
    quad[quads].seq := (next_out + quads) % (NUM_QUADS + 1);
    quads := quads + 1;
  end;
end;

-- LOOKUP AND ALLOCATE

ruleset w: way_t do
  rule "lookup hit"
    looked < quads & line[w].valid & line[w].tag = quad[looked].addr
  ==>
  begin
    line[w].count := line[w].count + 1;
    quad[looked].way := w;
    quad[looked].version := memory_version[quad[looked].addr];
    looked := looked + 1;
  end;

  rule "lookup miss"
    looked < quads & !hit(quad[looked].addr) & line[w].count = 0
  ==>
  var a: addr_t;
  begin
    a := quad[looked].addr;
    assert !line[w].pending "pending line reallocated";
    assert requests_for(w) = 0 "second request outstanding for one line ID";

    line[w].valid := true;
    line[w].pending := true;
    line[w].count := 1;
    line[w].tag := a;
    undefine line[w].data_addr;
    undefine line[w].data_version;

    l2[l2_count].line := w;
    l2[l2_count].addr := a;
    l2[l2_count].version := memory_version[a];
    l2_count := l2_count + 1;

    quad[looked].way := w;
    quad[looked].version := memory_version[a];
    looked := looked + 1;
  end;
end;

-- FILLS

ruleset i: message_slot_t do
  rule "fill"
    i < l2_count
  ==>
  var m: message_t;
  begin
    m := l2[i];
    for j: message_slot_t do
      if j >= i & j < l2_count - 1 then
        l2[j] := l2[j + 1];
      end;
    end;
    l2_count := l2_count - 1;
    undefine l2[l2_count];

    assert line[m.line].pending "fill for a line that is not pending";
    assert line[m.line].tag = m.addr "fill answers an older request for its line";
    line[m.line].pending := false;
    line[m.line].data_addr := m.addr;
    line[m.line].data_version := m.version;
  end;
end;

-- READ AT THE HEAD

rule "read head"
  looked > 0 & !line[quad[0].way].pending
==>
var q: quad_t;
begin
  q := quad[0];
  assert q.seq = next_out "quad leaves out of order";
  assert !isundefined(line[q.way].data_addr) "read of a line that was never filled";
  assert line[q.way].data_addr = q.addr "read returns another address";
  assert line[q.way].data_version = q.version "read returns stale data";

  line[q.way].count := line[q.way].count - 1;
  idle_line(q.way);

  for i: slot_t do
    if i < quads - 1 then
      quad[i] := quad[i + 1];
    end;
  end;
  quads := quads - 1;
  looked := looked - 1;
  undefine quad[quads];
  next_out := (next_out + 1) % (NUM_QUADS + 1);
end;

-- INVALIDATE AND RESET

ruleset a: addr_t do
  rule "invalidate all, new data for one address"
    looked = quads
  ==>
  begin
    memory_version[a] := (memory_version[a] + 1) % NUM_VERSIONS;
    for w: way_t do
      line[w].valid := false;
      idle_line(w);
    end;
  end;
end;

rule "core reset"
  CORE_RESET & (quads > 0 | l2_count > 0)
==>
begin
  reset_all();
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

liveness "quads drain"
  quads = 0;
