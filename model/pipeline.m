-- one rule firing is one clock cycle. lines 0 and 1 are data lines 2k and
-- 2k+1 and share the check entry of check line 0, which holds the check bit
-- of line 2k in half 0 and of line 2k+1 in half 1. line 2 has its check bit
-- in half 0 of check line 1, which maps to the same cache index.

const
  LINES: 3;
  ENTRIES: 2;
  SCHED_DEPTH: 2;
  EXPECT_DEPTH: 3;

type
  line_t: 0..LINES-1;
  check_line_t: 0..1;
  half_t: 0..1;
  bit_t: 0..1;
  entry_t: 0..ENTRIES-1;
  address_t: 0..4;
  host_choice_t: 0..9;

  kind_t: enum { READ, WRITE };
  sched_op_t: enum { SCHED_READ, SCHED_WRITE };
  expect_t: enum { EXPECT_DATA, EXPECT_CHECK };
  miss_t: enum { MISS_IDLE, MISS_EVICT, MISS_WRITE_BACK, MISS_FILL, MISS_WAIT };
  macro_user_t: enum { FOR_LOOKUP, FOR_RMW, FOR_EVICT };

  check_entry_t: array[half_t] of bit_t;

  entry_rec_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    value: bit_t;
    slot: entry_t;
    issued: boolean;
    looking: boolean;
    has_check: boolean;
    check: bit_t;
    has_data: boolean;
    data: bit_t;
    queued: boolean;
  end;

  rmw_rec_t: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    value: bit_t;
    data: check_entry_t;
  end;

  sched_request_t: record
    op: sched_op_t;
    address: address_t;
    value: bit_t;
    data: check_entry_t;
  end;

var
  host_ref: array[line_t] of bit_t;
  host_expected: array[entry_t] of record line: line_t; value: bit_t; end;
  host_expected_count: 0..ENTRIES;
  host_request: record valid: boolean; kind: kind_t; line: line_t; value: bit_t; end;

  entries: array[entry_t] of entry_rec_t;
  order: array[entry_t] of entry_t;
  order_count: 0..ENTRIES;
  slot_owned: array[entry_t] of boolean;
  expect: array[0..EXPECT_DEPTH-1] of record kind: expect_t; entry: entry_t; end;
  expect_count: 0..EXPECT_DEPTH;

  cache_valid: boolean;
  cache_dirty: boolean;
  cache_tag: check_line_t;
  macro: check_entry_t;
  miss: miss_t;
  miss_tag: check_line_t;
  macro_out: record valid: boolean; user: macro_user_t; entry: entry_t; data: check_entry_t; end;
  rmw_read: rmw_rec_t;
  rmw_write: rmw_rec_t;

  sched_queue: array[0..SCHED_DEPTH-1] of sched_request_t;
  sched_count: 0..SCHED_DEPTH;
  sched_response: record valid: boolean; address: address_t; value: bit_t; data: check_entry_t; end;
  dram_data: array[line_t] of bit_t;
  dram_check: array[check_line_t] of check_entry_t;

function check_line_of(line: line_t): check_line_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function half_of(line: line_t): half_t;
begin
  if line = 1 then
    return 1;
  end;
  return 0;
end;

function hit(line: line_t): boolean;
begin
  return cache_valid & cache_tag = check_line_of(line);
end;

function needs_line(e: entry_t): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  if entries[e].kind = READ then
    return !entries[e].has_check & !entries[e].looking;
  end;
  return entries[e].issued & !entries[e].queued;
end;

function line_in_use(c: check_line_t): boolean;
begin
  return exists e: entry_t do
    entries[e].valid
    & check_line_of(entries[e].line) = c
    & (needs_line(e)
       | (entries[e].kind = READ & entries[e].looking)
       | (entries[e].kind = WRITE & entries[e].queued))
  endexists;
end;

function wanted_miss(): boolean;
begin
  return exists e: entry_t do
    needs_line(e) & !hit(entries[e].line)
  endexists;
end;

function write_back_pending(c: check_line_t): boolean;
begin
  return exists i: 0..SCHED_DEPTH-1 do
    i < sched_count
    & sched_queue[i].op = SCHED_WRITE
    & sched_queue[i].address = 3 + c
  endexists;
end;

function data_write_pending(line: line_t): boolean;
begin
  return exists i: 0..SCHED_DEPTH-1 do
    i < sched_count
    & sched_queue[i].op = SCHED_WRITE
    & sched_queue[i].address = line
  endexists;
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
  if !isundefined(entries[e].slot) then
    slot_owned[entries[e].slot] := false;
  end;
  undefine entries[e];
  entries[e].valid := false;
end;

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
  for i: 0..EXPECT_DEPTH-2 do
    if i + 1 < expect_count then
      expect[i] := expect[i + 1];
    end;
  end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];
end;

startstate "reset"
begin
  for l: line_t do
    host_ref[l] := 0;
    dram_data[l] := 0;
  end;
  for c: check_line_t do
    for h: half_t do
      dram_check[c][h] := 0;
    end;
  end;
  undefine host_expected;
  host_expected_count := 0;
  undefine host_request;
  host_request.valid := false;

  undefine entries;
  for e: entry_t do
    entries[e].valid := false;
    slot_owned[e] := false;
  end;
  undefine order;
  order_count := 0;
  undefine expect;
  expect_count := 0;

  cache_valid := false;
  undefine cache_dirty;
  undefine cache_tag;
  undefine macro;
  miss := MISS_IDLE;
  undefine miss_tag;
  undefine macro_out;
  macro_out.valid := false;
  undefine rmw_read;
  rmw_read.valid := false;
  undefine rmw_write;
  rmw_write.valid := false;

  undefine sched_queue;
  sched_count := 0;
  undefine sched_response;
  sched_response.valid := false;
end;

ruleset choice: host_choice_t; serve: boolean do
  rule "cycle"
    true
  ==>
  var port_busy: boolean;
  var link_busy: boolean;
  var old_macro_out_valid: boolean;
  var old_macro_user: macro_user_t;
  var old_macro_entry: entry_t;
  var old_macro_data: check_entry_t;
  var old_rmw_write: rmw_rec_t;
  var base: check_entry_t;
  var picked: boolean;
  var e: entry_t;
  begin
    port_busy := false;
    link_busy := false;
    old_macro_out_valid := macro_out.valid;
    if old_macro_out_valid then
      old_macro_user := macro_out.user;
      old_macro_data := macro_out.data;
      if macro_out.user = FOR_LOOKUP then
        old_macro_entry := macro_out.entry;
      end;
    end;
    undefine macro_out;
    macro_out.valid := false;
    old_rmw_write := rmw_write;

    -- scheduler response, registered last cycle
    if sched_response.valid then
      if expect_count = 0 then
        error "scheduler response with nothing expected";
      end;
      if expect[0].kind = EXPECT_DATA then
        e := expect[0].entry;
        if !entries[e].valid | entries[e].has_data | sched_response.address != entries[e].line then
          error "read data for no waiting read";
        end;
        entries[e].data := sched_response.value;
        entries[e].has_data := true;
      else
        if miss != MISS_WAIT | sched_response.address != 3 + miss_tag then
          error "check line for no waiting fill";
        end;
        port_busy := true;
        macro := sched_response.data;
        cache_valid := true;
        cache_dirty := false;
        cache_tag := miss_tag;
        miss := MISS_IDLE;
        undefine miss_tag;
      end;
      expect_pop();
      undefine sched_response;
      sched_response.valid := false;
    end;

    -- scheduler performs its head access
    if serve & sched_count > 0 then
      if sched_queue[0].op = SCHED_WRITE then
        if sched_queue[0].address < 3 then
          dram_data[sched_queue[0].address] := sched_queue[0].value;
        else
          dram_check[sched_queue[0].address - 3] := sched_queue[0].data;
        end;
      else
        sched_response.valid := true;
        sched_response.address := sched_queue[0].address;
        if sched_queue[0].address < 3 then
          sched_response.value := dram_data[sched_queue[0].address];
        else
          sched_response.data := dram_check[sched_queue[0].address - 3];
        end;
      end;
      for i: 0..SCHED_DEPTH-2 do
        if i + 1 < sched_count then
          sched_queue[i] := sched_queue[i + 1];
        end;
      end;
      sched_count := sched_count - 1;
      undefine sched_queue[sched_count];
    end;

    -- rmw write stage, releases the write
    if old_rmw_write.valid then
      if port_busy then
        error "data macro written twice in one cycle";
      end;
      port_busy := true;
      if !hit(old_rmw_write.line) then
        error "check bytes written into a line not held";
      end;
      macro := old_rmw_write.data;
      cache_dirty := true;
      free_entry(old_rmw_write.entry);
      undefine rmw_write;
      rmw_write.valid := false;
    end;

    -- rmw merge stage with forwarding of the entry being written
    if rmw_read.valid then
      if old_macro_out_valid = false | old_macro_user != FOR_RMW then
        error "rmw merge without read data";
      end;
      base := old_macro_data;
      if old_rmw_write.valid then
        if check_line_of(old_rmw_write.line) = check_line_of(rmw_read.line) then
          base := old_rmw_write.data;
        end;
      end;
      base[half_of(rmw_read.line)] := rmw_read.value;
      rmw_write.valid := true;
      rmw_write.entry := rmw_read.entry;
      rmw_write.line := rmw_read.line;
      rmw_write.data := base;
      undefine rmw_read;
      rmw_read.valid := false;
    end;

    -- lookup result
    if old_macro_out_valid then
      if old_macro_user = FOR_LOOKUP then
        e := old_macro_entry;
        entries[e].check := old_macro_data[half_of(entries[e].line)];
        entries[e].has_check := true;
        entries[e].looking := false;
      end;
    end;

    -- miss handling: evict the victim, write it back, fill
    switch miss
      case MISS_IDLE:
        if wanted_miss() & !rmw_read.valid & !rmw_write.valid & !port_busy then
          if cache_valid then
            if !line_in_use(cache_tag) then
              miss_tag := 1 - cache_tag;
              cache_valid := false;
              if cache_dirty then
                port_busy := true;
                macro_out.valid := true;
                macro_out.user := FOR_EVICT;
                macro_out.data := macro;
                miss := MISS_WRITE_BACK;
              else
                undefine cache_dirty;
                undefine cache_tag;
                miss := MISS_FILL;
              end;
            end;
          else
            for i: entry_t do
              if needs_line(i) & miss = MISS_IDLE then
                miss_tag := check_line_of(entries[i].line);
                miss := MISS_FILL;
              end;
            end;
          end;
        end;
      case MISS_WRITE_BACK:
        if sched_count < SCHED_DEPTH then
          link_busy := true;
          sched_push(SCHED_WRITE, 3 + cache_tag);
          sched_queue[sched_count - 1].data := old_macro_data;
          undefine cache_dirty;
          undefine cache_tag;
          miss := MISS_FILL;
        else
          macro_out.valid := true;
          macro_out.user := FOR_EVICT;
          macro_out.data := old_macro_data;
        end;
      case MISS_FILL:
        if sched_count < SCHED_DEPTH & expect_count < EXPECT_DEPTH & !link_busy then
          link_busy := true;
          sched_push(SCHED_READ, 3 + miss_tag);
          expect_push(EXPECT_CHECK, 0);
          miss := MISS_WAIT;
        end;
      else
    end;

    -- one macro read: rmw read before lookups
    if !port_busy & miss = MISS_IDLE then
      picked := false;
      for i: entry_t do
        if !picked & i < order_count then
          e := order[i];
          if entries[e].kind = WRITE & entries[e].issued & !entries[e].queued & hit(entries[e].line) & !rmw_read.valid then
            picked := true;
            entries[e].queued := true;
            rmw_read.valid := true;
            rmw_read.entry := e;
            rmw_read.line := entries[e].line;
            rmw_read.value := entries[e].value;
            macro_out.valid := true;
            macro_out.user := FOR_RMW;
            macro_out.data := macro;
          end;
        end;
      end;
      for i: entry_t do
        if !picked & i < order_count then
          e := order[i];
          if entries[e].kind = READ & needs_line(e) & hit(entries[e].line) then
            picked := true;
            entries[e].looking := true;
            macro_out.valid := true;
            macro_out.user := FOR_LOOKUP;
            macro_out.entry := e;
            macro_out.data := macro;
          end;
        end;
      end;
    end;

    -- one scheduler request: oldest entry first
    if !link_busy & sched_count < SCHED_DEPTH then
      picked := false;
      for i: entry_t do
        if !picked & i < order_count then
          e := order[i];
          if !entries[e].issued then
            if entries[e].kind = WRITE then
              picked := true;
              entries[e].issued := true;
              sched_push(SCHED_WRITE, entries[e].line);
              sched_queue[sched_count - 1].value := entries[e].value;
              slot_owned[entries[e].slot] := false;
              undefine entries[e].slot;
            elsif expect_count < EXPECT_DEPTH then
              picked := true;
              entries[e].issued := true;
              sched_push(SCHED_READ, entries[e].line);
              expect_push(EXPECT_DATA, e);
            end;
          end;
        end;
      end;
    end;

    -- host response: oldest read, once finished
    picked := false;
    for i: entry_t do
      if !picked & i < order_count then
        if entries[order[i]].kind = READ then
          picked := true;
          e := order[i];
        end;
      end;
    end;
    if picked then
      if entries[e].has_check & entries[e].has_data then
        if entries[e].check != entries[e].data then
          error "read data and its check bit disagree";
        end;
        if host_expected_count = 0 then
          error "read response with no read outstanding";
        end;
        if host_expected[0].line != entries[e].line | host_expected[0].value != entries[e].data then
          error "read response out of order or stale";
        end;
        host_expected[0] := host_expected[1];
        undefine host_expected[1];
        host_expected_count := host_expected_count - 1;
        free_entry(e);
      end;
    end;

    -- admission with hazard match against the table as it stood
    if host_request.valid then
      if !exists i: entry_t do
           old_rmw_write.valid & old_rmw_write.entry = i
           | (entries[i].valid & entries[i].line = host_request.line)
         endexists
         & exists i: entry_t do !entries[i].valid endexists then
        picked := false;
        for i: entry_t do
          if !picked & !entries[i].valid then
            picked := true;
            e := i;
          end;
        end;
        entries[e].valid := true;
        entries[e].kind := host_request.kind;
        entries[e].line := host_request.line;
        entries[e].issued := false;
        entries[e].queued := false;
        if host_request.kind = WRITE then
          entries[e].value := host_request.value;
        else
          entries[e].looking := false;
          entries[e].has_check := false;
          entries[e].has_data := false;
        end;
        picked := false;
        for s: entry_t do
          if !picked & !slot_owned[s] then
            picked := true;
            slot_owned[s] := true;
            entries[e].slot := s;
          end;
        end;
        if !picked then
          error "no staging slot for an admitted request";
        end;
        order[order_count] := e;
        order_count := order_count + 1;
        undefine host_request;
        host_request.valid := false;
      end;
    end;

    -- host presents a new request
    if !host_request.valid & choice > 0 & order_count < ENTRIES then
      if choice <= 3 then
        if host_expected_count < ENTRIES then
          host_request.valid := true;
          host_request.kind := READ;
          host_request.line := choice - 1;
          host_expected[host_expected_count].line := choice - 1;
          host_expected[host_expected_count].value := host_ref[choice - 1];
          host_expected_count := host_expected_count + 1;
        end;
      else
        host_request.valid := true;
        host_request.kind := WRITE;
        host_request.line := (choice - 4) / 2;
        host_request.value := (choice - 4) % 2;
        host_ref[(choice - 4) / 2] := (choice - 4) % 2;
      end;
    end;
  end;
end;

invariant "every staging slot has one owner"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entries[e].valid & entries[f].valid
       & !isundefined(entries[e].slot) & !isundefined(entries[f].slot))
      -> entries[e].slot != entries[f].slot
    endforall
  endforall;

invariant "at most one dirty copy of a check line"
  forall c: check_line_t do
    !(cache_valid & cache_tag = c & cache_dirty & write_back_pending(c))
  endforall;

invariant "written-back check bits match the latest data"
  forall l: line_t do
    (!line_busy(l)
     & !data_write_pending(l)
     & !write_back_pending(check_line_of(l))
     & miss = MISS_IDLE
     & !(cache_valid & cache_tag = check_line_of(l)))
    ->
    (dram_data[l] = host_ref[l] & dram_check[check_line_of(l)][half_of(l)] = host_ref[l])
  endforall;

invariant "cached check bits match the latest data"
  forall l: line_t do
    (!line_busy(l) & !data_write_pending(l) & cache_valid & cache_tag = check_line_of(l))
    ->
    (dram_data[l] = host_ref[l] & macro[half_of(l)] = host_ref[l])
  endforall;

-- collisions the properties depend on

cover "read of 2k+1 looks up while an update of 2k is in the pipe"
  exists e: entry_t do
    entries[e].valid & entries[e].kind = READ & entries[e].line = 1 & entries[e].looking
  endexists
  & ((rmw_read.valid & rmw_read.line = 0) | (rmw_write.valid & rmw_write.line = 0));

cover "merge forwarded from the write stage"
  rmw_read.valid
  & rmw_write.valid
  & rmw_read.line != rmw_write.line
  & check_line_of(rmw_read.line) = check_line_of(rmw_write.line);

cover "dirty victim written back ahead of the fill"
  miss = MISS_WAIT & write_back_pending(1 - miss_tag);

liveness "every request completes"
  !host_request.valid & order_count = 0 & sched_count = 0 & !sched_response.valid;
