-- vtlb_bank pipeline, one rule firing per clk cycle

const
  SETS: 2;
  WAYS: 2;
  ASIDS: 2;
  PAGES: 2;
  KEYS: 4;          -- ASIDS * PAGES, page p in set p
  QUEUE_DEPTH: 2;
  MMT_ENTRIES: 2;


type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  asid_t: 0..ASIDS-1;
  key_t: 0..KEYS-1;
  ver_t: 0..1;
  queue_t: scalarset(QUEUE_DEPTH);
  age_t: 0..QUEUE_DEPTH-1;
  mmt_t: scalarset(MMT_ENTRIES);
  side_t: enum { NONE, GRANT, FILL, INVALIDATE };

  entry_t: record
    key: key_t;
    ver: ver_t;
  end;
  word_t: array[way_t] of entry_t;

  result_t: record
    hit: boolean;
    way: way_t;
    ver: ver_t;
  end;

  queue_state_t: enum { QFREE, QWAIT, QPIPE, QMERGED };
  queue_entry_t: record
    state: queue_state_t;
    key: key_t;
    age: age_t;
    mmt: mmt_t;
  end;

  mmt_state_t: enum { MFREE, MWAIT, MWALK, MFILL };
  mmt_entry_t: record
    state: mmt_state_t;
    key: key_t;
    stale: boolean;
    ver: ver_t;       -- page-table version the walk read
  end;

  -- lookup stages after the launch cycle
  look1_t: record
    valid: boolean;
    queue: queue_t;
    set: set_t;
    data: word_t;
    before: result_t;
  end;
  look2_t: record
    valid: boolean;
    queue: queue_t;
    result: result_t;
  end;

  fill_state_t: enum { FIDLE, FREAD, FWRITE };
  fill_t: record
    state: fill_state_t;
    mmt: mmt_t;
    entry: entry_t;
    data: word_t;
  end;

  scan_state_t: enum { SIDLE, SREAD, SCOMPARE };
  scan_t: record
    state: scan_state_t;
    asid: asid_t;
    set: set_t;
    data: word_t;
  end;

var
  word: array[set_t] of word_t;
  valid: array[set_t] of array[way_t] of boolean;
  plru: array[set_t] of way_t;
  b0_valid: boolean;
  b0_key: key_t;
  queue: array[queue_t] of queue_entry_t;
  look1: look1_t;
  look2: look2_t;
  mmt: array[mmt_t] of mmt_entry_t;
  fill: fill_t;
  scan: scan_t;
  table_ver: array[asid_t] of ver_t;   -- current page-table version per ASID
  answered: array[queue_t] of boolean;  -- response seen for the entry's request

-- Key fields

function set_of(key: key_t): set_t;
begin
  return key % PAGES;
end;

function asid_of(key: key_t): asid_t;
begin
  return key / PAGES;
end;

-- Way compare against a word and valid flops

function compare(key: key_t; data: word_t; flops: array[way_t] of boolean): result_t;
var result: result_t;
begin
  result.hit := false;
  result.way := 0;
  result.ver := 0;
  for way: way_t do
    if flops[way] & data[way].key = key then
      result.hit := true;
      result.way := way;
      result.ver := data[way].ver;
    end;
  end;
  return result;
end;

function count_used(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for q: queue_t do
    if queue[q].state != QFREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Request answered, entry freed

procedure respond(q: queue_t);
begin
  assert queue[q].state != QFREE "response for a free queue entry";
  assert !answered[q] "second response to one request";
  answered[q] := true;
  for other: queue_t do
    if queue[other].state != QFREE & queue[other].age > queue[q].age then
      queue[other].age := queue[other].age - 1;
    end;
  end;
  undefine queue[q];
  queue[q].state := QFREE;
  answered[q] := false;
end;

procedure answer_mmt(entry: mmt_t);
begin
  for q: queue_t do
    if queue[q].state = QMERGED then
      if queue[q].mmt = entry then
        respond(q);
      end;
    end;
  end;
  undefine mmt[entry];
  mmt[entry].state := MFREE;
end;

-- Side input possible in this state

function side_allowed(side: side_t; entry: mmt_t; asid: asid_t): boolean;
begin
  switch side
  case NONE:
    return true;
  case GRANT:
    return mmt[entry].state = MWAIT;
  case FILL:
    return mmt[entry].state = MWALK & fill.state = FIDLE;
  else
    return scan.state = SIDLE;
  end;
end;

-- Contents of an invalid way do not matter, so hold them at one value
procedure canonical();
begin
  for set: set_t do
    for way: way_t do
      if !valid[set][way] then
        word[set][way].key := set;
        word[set][way].ver := 0;
        if look1.valid then
          if look1.set = set then
            look1.data[way] := word[set][way];
          end;
        end;
        if fill.state = FWRITE then
          if set_of(fill.entry.key) = set then
            fill.data[way] := word[set][way];
          end;
        end;
        if scan.state = SCOMPARE then
          if scan.set = set then
            scan.data[way] := word[set][way];
          end;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for set: set_t do
    for way: way_t do
      word[set][way].key := 0;
      word[set][way].ver := 0;
      valid[set][way] := false;
    end;
    plru[set] := 0;
  end;
  b0_valid := false;
  undefine b0_key;
  for q: queue_t do
    undefine queue[q];
    queue[q].state := QFREE;
    answered[q] := false;
  end;
  undefine look1;
  look1.valid := false;
  undefine look2;
  look2.valid := false;
  for entry: mmt_t do
    undefine mmt[entry];
    mmt[entry].state := MFREE;
  end;
  undefine fill;
  fill.state := FIDLE;
  undefine scan;
  scan.state := SIDLE;
  for asid: asid_t do
    table_ver[asid] := 0;
  end;
end;

ruleset request: 0..KEYS; side: side_t; entry: mmt_t; asid: asid_t do
rule "cycle"
  (request = KEYS | count_used() + (b0_valid ? 1 : 0) < QUEUE_DEPTH)
  & side_allowed(side, entry, asid)
  & (side = INVALIDATE | asid = 0)
==>
var
  compared: result_t;
  after: result_t;
  look1_next: look1_t;
  look2_next: look2_t;
  port_used: boolean;
  launch: boolean;
  launch_queue: queue_t;
  oldest_found: boolean;
  key: key_t;
  set: set_t;
  victim: way_t;
  matched: boolean;
  free_found: boolean;
  target: mmt_t;
  target_queue: queue_t;
  queue_start: array[queue_t] of queue_entry_t;
  word_start: array[set_t] of word_t;
  valid_start: array[set_t] of array[way_t] of boolean;
begin
  queue_start := queue;
  word_start := word;
  valid_start := valid;

  -- B2 compare, valid flops read with the macro data
  undefine look2_next;
  look2_next.valid := false;
  if look1.valid then
    key := queue[look1.queue].key;
    compared := compare(key, look1.data, valid[look1.set]);
    after := compare(key, word[look1.set], valid[look1.set]);
    assert compared = look1.before | compared = after "lookup saw a mixture of old and new word";
    look2_next.valid := true;
    look2_next.queue := look1.queue;
    look2_next.result := compared;
  end;

  -- B3 hit or miss merge
  if look2.valid then
    key := queue[look2.queue].key;
    set := set_of(key);
    if look2.result.hit then
      plru[set] := 1 - look2.result.way;
      respond(look2.queue);
    else
      matched := false;
      for other: mmt_t do
        if mmt[other].state != MFREE then
          if mmt[other].key = key & !mmt[other].stale then
            matched := true;
            target := other;
          end;
        end;
      end;
      free_found := false;
      if !matched then
        for other: mmt_t do
          if mmt[other].state = MFREE then
            free_found := true;
            target := other;
          end;
        end;
      end;
      if matched then
        queue[look2.queue].state := QMERGED;
        queue[look2.queue].mmt := target;
      elsif free_found then
        -- one walk per page
        assert !(fill.state != FIDLE & mmt[fill.mmt].key = key & !mmt[fill.mmt].stale)
          "second walk for a page being filled";
        assert !(exists way: way_t do valid[set][way] & word[set][way].key = key
                   & word[set][way].ver = table_ver[asid_of(key)] end)
          "walk for a page already present";
        mmt[target].state := MWAIT;
        mmt[target].key := key;
        mmt[target].stale := false;
        queue[look2.queue].state := QMERGED;
        queue[look2.queue].mmt := target;
      else
        -- table full, replay the lookup later
        queue[look2.queue].state := QWAIT;
      end;
    end;
  end;

  -- Fill read-modify-write
  port_used := false;
  if fill.state = FWRITE then
    port_used := true;
    set := set_of(fill.entry.key);
    free_found := false;
    matched := false;
    for way: way_t do
      if valid[set][way] & fill.data[way].key = fill.entry.key then
        matched := true;
        victim := way;
      end;
    end;
    if !matched then
      for way: way_t do
        if !valid[set][way] then
          free_found := true;
          victim := way;
        end;
      end;
    end;
    if !matched & !free_found then
      victim := plru[set];
    end;
    for way: way_t do
      if way != victim then
        assert word[set][way] = fill.data[way] "fill changed a neighbour entry";
      end;
    end;
    word[set] := fill.data;
    word[set][victim] := fill.entry;
    valid[set][victim] := true;
    plru[set] := 1 - victim;
    answer_mmt(fill.mmt);
    undefine fill;
    fill.state := FIDLE;
  elsif fill.state = FREAD then
    port_used := true;
    fill.data := word[set_of(fill.entry.key)];
    fill.state := FWRITE;
  end;

  -- Invalidation scan, clear matching valid flops
  if scan.state = SCOMPARE then
    for way: way_t do
      if valid[scan.set][way] & asid_of(scan.data[way].key) = scan.asid then
        valid[scan.set][way] := false;
      end;
    end;
    if scan.set = SETS-1 then
      for other: set_t do
        for way: way_t do
          assert !(valid[other][way] & asid_of(word[other][way].key) = scan.asid
                   & word[other][way].ver != table_ver[scan.asid])
            "entry of the old mapping valid after the scan";
        end;
      end;
      undefine scan;
      scan.state := SIDLE;
    else
      scan.set := scan.set + 1;
      scan.state := SREAD;
    end;
  elsif scan.state = SREAD & !port_used then
    port_used := true;
    scan.data := word[scan.set];
    scan.state := SCOMPARE;
  end;

  -- Macro launch, oldest waiting entry first, else bypass from B0
  undefine look1_next;
  look1_next.valid := false;
  launch := false;
  oldest_found := false;
  for q: queue_t do
    if queue_start[q].state = QWAIT then
      if !oldest_found | queue_start[q].age < queue_start[launch_queue].age then
        oldest_found := true;
        launch_queue := q;
      end;
    end;
  end;
  if oldest_found & !port_used then
    launch := true;
    queue[launch_queue].state := QPIPE;
  end;

  -- B0 written into the queue
  if b0_valid then
    free_found := false;
    for q: queue_t do
      if queue[q].state = QFREE & !free_found then
        free_found := true;
        target_queue := q;
      end;
    end;
    assert free_found "request without a queue credit";
    queue[target_queue].key := b0_key;
    queue[target_queue].age := count_used();
    if !oldest_found & !port_used then
      launch := true;
      launch_queue := target_queue;
      queue[target_queue].state := QPIPE;
    else
      queue[target_queue].state := QWAIT;
    end;
  end;

  if launch then
    port_used := true;
    key := queue[launch_queue].key;
    set := set_of(key);
    look1_next.valid := true;
    look1_next.queue := launch_queue;
    look1_next.set := set;
    look1_next.data := word[set];
    look1_next.before := compare(key, word_start[set], valid_start[set]);
  end;
  look1 := look1_next;
  look2 := look2_next;

  -- Inputs for the next cycle
  if request < KEYS then
    b0_valid := true;
    b0_key := request;
  else
    b0_valid := false;
    undefine b0_key;
  end;

  switch side
  case GRANT:
    mmt[entry].state := MWALK;
    mmt[entry].ver := table_ver[asid_of(mmt[entry].key)];
  case FILL:
    if mmt[entry].stale | mmt[entry].ver != table_ver[asid_of(mmt[entry].key)] then
      -- stale walk, answer only
      answer_mmt(entry);
    else
      mmt[entry].state := MFILL;
      fill.state := FREAD;
      fill.mmt := entry;
      fill.entry.key := mmt[entry].key;
      fill.entry.ver := mmt[entry].ver;
    end;
  case INVALIDATE:
    table_ver[asid] := 1 - table_ver[asid];
    scan.state := SREAD;
    scan.asid := asid;
    scan.set := 0;
    for other: mmt_t do
      if mmt[other].state != MFREE then
        if asid_of(mmt[other].key) = asid then
          mmt[other].stale := true;
        end;
      end;
    end;
  end;

  canonical();
end;
end;

-- Checks on every state

invariant "one live walk per page"
  forall first: mmt_t do forall second: mmt_t do
    (first != second & mmt[first].state != MFREE & mmt[second].state != MFREE
     & !mmt[first].stale & !mmt[second].stale)
    -> mmt[first].key != mmt[second].key
  end end;

invariant "no page twice in a set"
  forall set: set_t do forall first: way_t do forall second: way_t do
    (first != second & valid[set][first] & valid[set][second])
    -> word[set][first].key != word[set][second].key
  end end end;

invariant "only the current mapping once the scan is done"
  scan.state = SIDLE ->
  forall set: set_t do forall way: way_t do
    valid[set][way] -> word[set][way].ver = table_ver[asid_of(word[set][way].key)]
  end end;

liveness "queue drains"
  !b0_valid & forall q: queue_t do queue[q].state = QFREE end;

liveness "scan ends"
  scan.state = SIDLE;
