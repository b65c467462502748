-- lines 0 and 1 are data lines 2k and 2k+1 and share one check entry of
-- check line 0. line 2 has its check bytes in check line 1, which maps to
-- the same cache index. a line holds two words of one bit each, and a check
-- value is the word pair it was encoded from, so decoding compares the two.

const
  LINES: 3;
  ENTRIES: 2;
  HOST_READS: 2;
  SCHED_DEPTH: 2;
  EXPECT_DEPTH: 3;
  FULL_MASK: 3;
  CHECK_BASE: 3;

type
  line_t: 0..LINES-1;
  check_line_t: 0..1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..3;
  mask_t: 1..3;
  address_t: 0..4;
  sched_index_t: 0..SCHED_DEPTH-1;
  sched_count_t: 0..SCHED_DEPTH;
  expect_index_t: 0..EXPECT_DEPTH-1;

  host_kind_t: enum { HOST_READ, HOST_WRITE, HOST_PARTIAL };
  entry_kind_t: enum { READ, WRITE, PARTIAL };
  sched_op_t: enum { SCHED_READ, SCHED_WRITE };
  expect_t: enum { EXPECT_DATA, EXPECT_CHECK };
  cache_state_t: enum { CACHE_EMPTY, CACHE_FILLING, CACHE_VALID };

  check_line_value_t: array[line_t] of value_t;

  host_request_t: record
    valid: boolean;
    kind: host_kind_t;
    line: line_t;
    value: value_t;
    mask: mask_t;
  end;

  host_response_t: record
    valid: boolean;
    line: line_t;
    value: value_t;
  end;

  expected_read_t: record
    line: line_t;
    value: value_t;
  end;

  entry_rec_t: record
    valid: boolean;
    kind: entry_kind_t;
    line: line_t;
    value: value_t;
    mask: mask_t;
    issued: boolean;
    has_check: boolean;
    check: value_t;
    has_data: boolean;
    data: value_t;
  end;

  sched_request_t: record
    op: sched_op_t;
    address: address_t;
    value: value_t;
    mask: mask_t;
    lines: check_line_value_t;
  end;

  sched_response_t: record
    valid: boolean;
    address: address_t;
    value: value_t;
    lines: check_line_value_t;
  end;

  expect_rec_t: record
    kind: expect_t;
    entry: entry_t;
  end;

  cache_t: record
    state: cache_state_t;
    tag: check_line_t;
    dirty: boolean;
    lines: check_line_value_t;
  end;

var
  host_ref: array[line_t] of value_t;
  host_expected: array[0..HOST_READS-1] of expected_read_t;
  host_expected_count: 0..HOST_READS;
  host_request: host_request_t;
  host_response: host_response_t;

  entries: array[entry_t] of entry_rec_t;
  order: array[entry_t] of entry_t;
  order_count: 0..ENTRIES;
  expect: array[expect_index_t] of expect_rec_t;
  expect_count: 0..EXPECT_DEPTH;
  cache: cache_t;

  sched_queue: array[sched_index_t] of sched_request_t;
  sched_count: sched_count_t;
  sched_response: sched_response_t;
  dram_data: array[line_t] of value_t;
  dram_check: array[line_t] of value_t;

function check_line_of(line: line_t): check_line_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function word(value: value_t; w: 0..1): 0..1;
begin
  if w = 0 then
    return value % 2;
  end;
  return value / 2;
end;

function merge(old: value_t; new: value_t; mask: mask_t): value_t;
var result: 0..3;
begin
  result := 0;
  for w: 0..1 do
    if word(mask, w) = 1 then
      result := result + word(new, w) * (w + 1);
    else
      result := result + word(old, w) * (w + 1);
    end;
  end;
  return result;
end;

-- entry bookkeeping

procedure free_entry(e: entry_t);
var found: boolean;
begin
  found := false;
  for i: entry_t do
    if i < order_count then
      if order[i] = e then
        found := true;
      end;
      if found & i + 1 < order_count then
        order[i] := order[i + 1];
      end;
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  undefine entries[e];
  entries[e].valid := false;
end;

function older_read_waiting(e: entry_t): boolean;
begin
  for i: entry_t do
    if i < order_count then
      if order[i] = e then
        return false;
      end;
      if entries[order[i]].kind = READ then
        return true;
      end;
    end;
  end;
  return false;
end;

function needs_check_line(e: entry_t; c: check_line_t): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  if check_line_of(entries[e].line) != c then
    return false;
  end;
  if entries[e].kind = WRITE then
    return entries[e].issued;
  end;
  return !entries[e].has_check;
end;

function check_line_wanted(c: check_line_t): boolean;
begin
  return exists e: entry_t do needs_check_line(e, c) endexists;
end;

-- scheduler link

procedure sched_push(op: sched_op_t; address: address_t);
begin
  sched_queue[sched_count].op := op;
  sched_queue[sched_count].address := address;
  sched_count := sched_count + 1;
end;

procedure expect_push(kind: expect_t; e: entry_t);
begin
  expect[expect_count].kind := kind;
  if kind = EXPECT_DATA then
    expect[expect_count].entry := e;
  end;
  expect_count := expect_count + 1;
end;

procedure expect_pop();
begin
  for i: expect_index_t do
    if i + 1 < expect_count then
      expect[i] := expect[i + 1];
    end;
  end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];
end;

procedure sched_remove(n: sched_index_t);
begin
  for i: sched_index_t do
    if i >= n & i + 1 < sched_count then
      sched_queue[i] := sched_queue[i + 1];
    end;
  end;
  sched_count := sched_count - 1;
  undefine sched_queue[sched_count];
end;

function sched_blocked(n: sched_index_t): boolean;
begin
  return exists i: sched_index_t do
    i < n & sched_queue[i].address = sched_queue[n].address
  endexists;
end;

function first_read(): sched_count_t;
begin
  for i: sched_index_t do
    if i < sched_count then
      if sched_queue[i].op = SCHED_READ then
        return i;
      end;
    end;
  end;
  return SCHED_DEPTH;
end;

function write_back_pending(c: check_line_t): boolean;
begin
  return exists i: sched_index_t do
    i < sched_count
    & sched_queue[i].op = SCHED_WRITE
    & sched_queue[i].address = CHECK_BASE + c
  endexists;
end;

function data_write_pending(line: line_t): boolean;
begin
  return exists i: sched_index_t do
    i < sched_count
    & sched_queue[i].op = SCHED_WRITE
    & sched_queue[i].address = line
  endexists;
end;

function host_outstanding(): 0..4;
var count: 0..4;
begin
  count := order_count;
  if host_request.valid then
    count := count + 1;
  end;
  if host_response.valid then
    count := count + 1;
  end;
  return count;
end;

function line_busy(line: line_t): boolean;
begin
  if host_request.valid then
    if host_request.line = line then
      return true;
    end;
  end;
  return exists e: entry_t do
    entries[e].valid & entries[e].line = line
  endexists;
end;

startstate "reset"
begin
  for l: line_t do
    host_ref[l] := 0;
    dram_data[l] := 0;
    dram_check[l] := 0;
  end;
  undefine host_expected;
  host_expected_count := 0;
  undefine host_request;
  host_request.valid := false;
  undefine host_response;
  host_response.valid := false;

  undefine entries;
  for e: entry_t do
    entries[e].valid := false;
  end;
  undefine order;
  order_count := 0;
  undefine expect;
  expect_count := 0;
  undefine cache;
  cache.state := CACHE_EMPTY;

  undefine sched_queue;
  sched_count := 0;
  undefine sched_response;
  sched_response.valid := false;
end;

-- host

ruleset l: line_t; v: value_t do
  rule "host read"
    !host_request.valid & v = 0 & host_outstanding() < 2
  ==>
  begin
    host_request.valid := true;
    host_request.kind := HOST_READ;
    host_request.line := l;
    host_expected[host_expected_count].line := l;
    host_expected[host_expected_count].value := host_ref[l];
    host_expected_count := host_expected_count + 1;
  end;

  ruleset m: mask_t do
    rule "host write"
      !host_request.valid
      & host_outstanding() < 2
      & m != 1
      & (l = 0 | (m = FULL_MASK & (v = 0 | (v = 3 & l = 1))))
    ==>
    begin
      host_request.valid := true;
      host_request.kind := HOST_WRITE;
      host_request.line := l;
      host_request.value := merge(0, v, m);
      host_request.mask := m;
      host_ref[l] := merge(host_ref[l], v, m);
    end;

    rule "host partial write"
      !host_request.valid & host_outstanding() < 2 & m = 1 & l = 0
    ==>
    begin
      host_request.valid := true;
      host_request.kind := HOST_PARTIAL;
      host_request.line := l;
      host_request.value := merge(0, v, m);
      host_request.mask := m;
      host_ref[l] := merge(host_ref[l], v, m);
    end;
  end;
end;

rule "host takes response"
  host_response.valid
==>
begin
  if host_expected_count = 0 then
    error "read response with no read outstanding";
  end;
  if host_expected[0].line != host_response.line then
    error "read response out of request order";
  end;
  if host_expected[0].value != host_response.value then
    error "read returned data other than the latest write";
  end;
  for i: 0..HOST_READS-1 do
    if i + 1 < host_expected_count then
      host_expected[i] := host_expected[i + 1];
    end;
  end;
  host_expected_count := host_expected_count - 1;
  undefine host_expected[host_expected_count];
  undefine host_response;
  host_response.valid := false;
end;

-- admission with hazard match

ruleset e: entry_t do
  rule "admit"
    host_request.valid
    & !entries[e].valid
    & !exists i: entry_t do
        entries[i].valid & entries[i].line = host_request.line
      endexists
  ==>
  begin
    entries[e].valid := true;
    entries[e].line := host_request.line;
    entries[e].issued := false;
    switch host_request.kind
      case HOST_READ:
        entries[e].kind := READ;
        entries[e].has_check := false;
        entries[e].has_data := false;
      case HOST_WRITE:
        entries[e].kind := WRITE;
        entries[e].value := host_request.value;
        entries[e].mask := host_request.mask;
      case HOST_PARTIAL:
        entries[e].kind := PARTIAL;
        entries[e].value := host_request.value;
        entries[e].mask := host_request.mask;
        entries[e].has_check := false;
        entries[e].has_data := false;
    end;
    order[order_count] := e;
    order_count := order_count + 1;
    undefine host_request;
    host_request.valid := false;
  end;
end;

-- reads and the read half of a partial write

ruleset e: entry_t do
  rule "issue data read"
    entries[e].valid
    & entries[e].kind != WRITE
    & !entries[e].issued
    & sched_count < SCHED_DEPTH
  ==>
  begin
    sched_push(SCHED_READ, entries[e].line);
    expect_push(EXPECT_DATA, e);
    entries[e].issued := true;
  end;

  rule "copy check bytes"
    entries[e].valid
    & entries[e].kind != WRITE
    & !entries[e].has_check
    & cache.state = CACHE_VALID
    & cache.tag = check_line_of(entries[e].line)
  ==>
  begin
    entries[e].check := cache.lines[entries[e].line];
    entries[e].has_check := true;
  end;

  rule "return read data"
    entries[e].valid
    & entries[e].kind = READ
    & entries[e].has_check
    & entries[e].has_data
    & !older_read_waiting(e)
    & !host_response.valid
  ==>
  begin
    if entries[e].check != entries[e].data then
      error "read data and its check bytes disagree";
    end;
    host_response.valid := true;
    host_response.line := entries[e].line;
    host_response.value := entries[e].data;
    free_entry(e);
  end;

  rule "merge partial write"
    entries[e].valid
    & entries[e].kind = PARTIAL
    & entries[e].has_check
    & entries[e].has_data
  ==>
  begin
    if entries[e].check != entries[e].data then
      error "partial write read data and check bytes disagree";
    end;
    entries[e].kind := WRITE;
    entries[e].value := merge(entries[e].data, entries[e].value, entries[e].mask);
    entries[e].mask := FULL_MASK;
    entries[e].issued := false;
    undefine entries[e].has_check;
    undefine entries[e].check;
    undefine entries[e].has_data;
    undefine entries[e].data;
  end;
end;

-- writes: data first, then the check-byte update, which frees the entry

ruleset e: entry_t do
  rule "issue data write"
    entries[e].valid
    & entries[e].kind = WRITE
    & !entries[e].issued
    & sched_count < SCHED_DEPTH
  ==>
  begin
    sched_push(SCHED_WRITE, entries[e].line);
    sched_queue[sched_count - 1].value := entries[e].value;
    sched_queue[sched_count - 1].mask := entries[e].mask;
    entries[e].issued := true;
  end;

  rule "update check bytes"
    entries[e].valid
    & entries[e].kind = WRITE
    & entries[e].issued
    & cache.state = CACHE_VALID
    & cache.tag = check_line_of(entries[e].line)
  ==>
  begin
    cache.lines[entries[e].line] := merge(cache.lines[entries[e].line], entries[e].value, entries[e].mask);
    cache.dirty := true;
    free_entry(e);
  end;
end;

-- check-line cache miss: evict, then fill

rule "evict"
  cache.state = CACHE_VALID
  & !check_line_wanted(cache.tag)
  & check_line_wanted(1 - cache.tag)
  & sched_count < SCHED_DEPTH
==>
begin
  if cache.dirty then
    sched_push(SCHED_WRITE, CHECK_BASE + cache.tag);
    sched_queue[sched_count - 1].lines := cache.lines;
  end;
  undefine cache;
  cache.state := CACHE_EMPTY;
end;

ruleset c: check_line_t do
  rule "fill"
    cache.state = CACHE_EMPTY
    & check_line_wanted(c)
    & sched_count < SCHED_DEPTH
  ==>
  begin
    sched_push(SCHED_READ, CHECK_BASE + c);
    expect_push(EXPECT_CHECK, 0);
    cache.state := CACHE_FILLING;
    cache.tag := c;
  end;
end;

-- responses from the scheduler

rule "take read data"
  sched_response.valid
  & expect_count > 0
  & expect[0].kind = EXPECT_DATA
  & sched_response.address = entries[expect[0].entry].line
  & entries[expect[0].entry].valid
  & !entries[expect[0].entry].has_data
==>
begin
  entries[expect[0].entry].data := sched_response.value;
  entries[expect[0].entry].has_data := true;
  expect_pop();
  undefine sched_response;
  sched_response.valid := false;
end;

rule "take fill"
  sched_response.valid
  & expect_count > 0
  & expect[0].kind = EXPECT_CHECK
  & cache.state = CACHE_FILLING
  & sched_response.address = CHECK_BASE + cache.tag
==>
begin
  cache.state := CACHE_VALID;
  cache.dirty := false;
  cache.lines := sched_response.lines;
  expect_pop();
  undefine sched_response;
  sched_response.valid := false;
end;

rule "unexpected scheduler response"
  sched_response.valid
  & (expect_count = 0
     | (expect[0].kind = EXPECT_DATA
        & (!entries[expect[0].entry].valid
           | sched_response.address != entries[expect[0].entry].line
           | entries[expect[0].entry].has_data))
     | (expect[0].kind = EXPECT_CHECK
        & (cache.state != CACHE_FILLING
           | sched_response.address != CHECK_BASE + cache.tag)))
==>
begin
  error "scheduler response that no state expects";
end;

-- scheduler: same-address order, reads answered in request order

ruleset n: sched_index_t do
  rule "scheduler writes"
    n < sched_count
    & sched_queue[n].op = SCHED_WRITE
    & !sched_blocked(n)
  ==>
  var address: address_t;
  begin
    address := sched_queue[n].address;
    if address < CHECK_BASE then
      dram_data[address] := merge(dram_data[address], sched_queue[n].value, sched_queue[n].mask);
    else
      for l: line_t do
        if CHECK_BASE + check_line_of(l) = address then
          dram_check[l] := sched_queue[n].lines[l];
        end;
      end;
    end;
    sched_remove(n);
  end;
end;

-- a read is performed when it is answered, which is equivalent because no
-- later access to its address can pass it

rule "scheduler reads"
  first_read() < sched_count
  & !sched_blocked(first_read())
  & !sched_response.valid
==>
var n: sched_index_t;
var address: address_t;
begin
  n := first_read();
  address := sched_queue[n].address;
  sched_response.valid := true;
  sched_response.address := address;
  if address < CHECK_BASE then
    sched_response.value := dram_data[address];
  else
    for l: line_t do
      if CHECK_BASE + check_line_of(l) = address then
        sched_response.lines[l] := dram_check[l];
      end;
    end;
  end;
  sched_remove(n);
end;

-- ownership

invariant "at most one dirty copy of a check line"
  forall c: check_line_t do
    !(cache.state = CACHE_VALID & cache.tag = c & cache.dirty & write_back_pending(c))
  endforall;

invariant "written-back check bytes match the latest data"
  forall l: line_t do
    (!line_busy(l)
     & !data_write_pending(l)
     & !write_back_pending(check_line_of(l))
     & (cache.state = CACHE_EMPTY | cache.tag != check_line_of(l)))
    ->
    (dram_data[l] = host_ref[l] & dram_check[l] = host_ref[l])
  endforall;

invariant "cached check bytes match the latest data"
  forall l: line_t do
    (!line_busy(l)
     & !data_write_pending(l)
     & cache.state = CACHE_VALID
     & cache.tag = check_line_of(l))
    ->
    (dram_data[l] = host_ref[l] & cache.lines[l] = host_ref[l])
  endforall;

-- collisions the properties depend on

cover "read of 2k+1 holds its check bytes while the update of 2k is pending"
  exists r: entry_t do
    entries[r].valid & entries[r].kind = READ & entries[r].line = 1 & entries[r].has_check
  endexists
  & exists w: entry_t do
    entries[w].valid & entries[w].kind = WRITE & entries[w].line = 0 & entries[w].issued
  endexists;

cover "dirty check line written back while its refill is outstanding"
  exists c: check_line_t do
    cache.state = CACHE_FILLING & cache.tag = c & write_back_pending(c)
  endexists;

cover "partial write of 2k merging while an update of 2k+1 is pending"
  exists p: entry_t do
    entries[p].valid
    & entries[p].kind = PARTIAL
    & entries[p].line = 0
    & entries[p].has_data
    & entries[p].has_check
  endexists
  & exists w: entry_t do
    entries[w].valid & entries[w].kind = WRITE & entries[w].line = 1 & entries[w].issued
  endexists;
