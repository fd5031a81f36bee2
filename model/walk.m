-- Walk sharer, bank miss-merge tables, L2 credits and invalidation, as messages

const
  HARTS: 2;           -- hart h uses ASID h
  BANKS: 2;
  PAGES: 3;           -- page p lives in bank p % BANKS
  SLOTS: 3;
  CREDITS: 2;
  MMT_ENTRIES: 2;
  REQUESTS: 3;        -- see page_allowed

type
  hart_t: 0..HARTS-1;
  bank_t: 0..BANKS-1;
  page_t: 0..PAGES-1;
  slot_t: scalarset(SLOTS);
  tag_t: 0..MMT_ENTRIES-1;
  request_t: 0..REQUESTS-1;
  rank_t: 0..SLOTS-1;
  ver_t: 0..1;
  epoch_t: 0..1;
  count_t: 0..HARTS*REQUESTS;

  request_state_t: enum { RIDLE, RXBAR, RMERGED };
  request_entry_t: record
    state: request_state_t;
    page: page_t;
    epoch: epoch_t;
    tag: tag_t;
  end;

  mmt_state_t: enum { MFREE, MWAIT, MSENT };
  mmt_entry_t: record
    state: mmt_state_t;
    asid: hart_t;
    page: page_t;
    hart: hart_t;
    stale: boolean;
  end;

  tlb_entry_t: record
    valid: boolean;
    ver: ver_t;
  end;

  walk_request_t: record
    valid: boolean;
    tag: tag_t;
    asid: hart_t;
    page: page_t;
    hart: hart_t;
  end;

  fill_kind_t: enum { FNONE, FDATA, FRETRY };
  fill_message_t: record
    kind: fill_kind_t;
    stale: boolean;
    ver: ver_t;
  end;

  slot_state_t: enum { SFREE, SRESERVED, SWALK, SDRAIN };
  slot_entry_t: record
    state: slot_state_t;
    bank: bank_t;
    tag: tag_t;
    hart: hart_t;
    asid: hart_t;
    page: page_t;
    rank: rank_t;
    stopped: boolean;
    stale: boolean;
    issued: boolean;
    ver: ver_t;
  end;

  grant_t: record
    valid: boolean;
    hart: hart_t;
  end;

  inv_state_t: enum { IIDLE, ISCAN, IDRAIN };

var
  -- harts and vector unit
  request: array[hart_t] of array[request_t] of request_entry_t;
  inv_pending: array[hart_t] of boolean;
  table_ver: array[hart_t] of ver_t;     -- page-table version per ASID
  old_removed: array[hart_t] of boolean; -- done seen since the last table change

  -- banks
  mmt: array[bank_t] of array[tag_t] of mmt_entry_t;
  tlb: array[bank_t] of array[hart_t] of array[page_t] of tlb_entry_t;
  walk_req: array[bank_t] of walk_request_t;
  grant: array[bank_t] of grant_t;
  fill: array[bank_t] of array[tag_t] of fill_message_t;
  inv_to_bank: array[bank_t] of boolean;
  bank_done: array[bank_t] of boolean;

  -- walk sharer and L2
  slot: array[slot_t] of slot_entry_t;
  grant_slot: array[bank_t] of slot_t;
  grant_out: array[bank_t] of boolean;
  credits: 0..CREDITS;
  credits_held: 0..CREDITS;              -- credits the L2 still has to return

  -- invalidation control and epochs
  inv_state: inv_state_t;
  inv_hart: hart_t;
  epoch: epoch_t;
  outstanding: array[epoch_t] of count_t;

function bank_of(page: page_t): bank_t;
begin
  return page % BANKS;
end;

-- Hart 0 asks for pages 0, 1 and 2, so it can hold three walks. Hart 1 asks
-- only for page 1, which meets hart 0 in bank 1.
function page_allowed(hart: hart_t; r: request_t; page: page_t): boolean;
begin
  if hart = 0 then
    return (r = 0 & page = 0) | (r = 1 & page = 1) | (r = 2 & page = 2);
  else
    return r = 0 & page = 1;
  end;
end;

function bank_waits(bank: bank_t; hart: hart_t): boolean;
begin
  return exists tag: tag_t do
    mmt[bank][tag].state = MWAIT & mmt[bank][tag].hart = hart
  end;
end;

function held(hart: hart_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if (slot[s].state = SWALK | (slot[s].state = SRESERVED & !slot[s].stopped))
       & slot[s].hart = hart then
      count := count + 1;
    end;
  end;
  return count;
end;

function hart_waits(hart: hart_t): boolean;
begin
  return exists bank: bank_t do bank_waits(bank, hart) end;
end;

function reads_out(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if (slot[s].state = SWALK & slot[s].issued) | slot[s].state = SDRAIN then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do slot[s].state = SFREE end;
end;

function other_waits(hart: hart_t): boolean;
begin
  return exists other: hart_t do other != hart & hart_waits(other) end;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := SFREE;
end;

procedure send_retry(s: slot_t);
begin
  assert fill[slot[s].bank][slot[s].tag].kind = FNONE "two fill messages for one entry";
  fill[slot[s].bank][slot[s].tag].kind := FRETRY;
end;

-- Slot leaves its hart, younger slots of the hart move up
procedure release_rank(s: slot_t);
begin
  for other: slot_t do
    if other != s & (slot[other].state = SWALK | slot[other].state = SRESERVED) then
      if !slot[other].stopped & slot[other].hart = slot[s].hart
         & slot[other].rank > slot[s].rank then
        slot[other].rank := slot[other].rank - 1;
      end;
    end;
  end;
end;

-- Stop rule, evaluated after every change the sharer sees
procedure apply_stop_rule();
begin
  if !slot_free() then
    for s: slot_t do
      if (slot[s].state = SWALK | (slot[s].state = SRESERVED & !slot[s].stopped))
         & slot[s].rank >= 2 then
        if other_waits(slot[s].hart) then
          release_rank(s);
          if slot[s].state = SRESERVED then
            -- grant already sent, retry once the bank answers it
            slot[s].stopped := true;
            undefine slot[s].rank;
          elsif slot[s].issued then
            send_retry(s);
            slot[s].state := SDRAIN;
            undefine slot[s].rank;
            undefine slot[s].bank;
            undefine slot[s].tag;
            undefine slot[s].hart;
            undefine slot[s].page;
          else
            -- no read issued yet, nothing to drain
            send_retry(s);
            free_slot(s);
          end;
        end;
      end;
    end;
  end;
end;

-- Response leaves on vu_rsp_valid
procedure respond(hart: hart_t; r: request_t; ver: ver_t);
begin
  assert !(old_removed[hart] & ver != table_ver[hart])
    "response carries a removed translation after hart_inv_done";
  outstanding[request[hart][r].epoch] := outstanding[request[hart][r].epoch] - 1;
  undefine request[hart][r];
  request[hart][r].state := RIDLE;
end;

startstate
begin
  for hart: hart_t do
    for r: request_t do
      undefine request[hart][r];
      request[hart][r].state := RIDLE;
    end;
    inv_pending[hart] := false;
    table_ver[hart] := 0;
    old_removed[hart] := false;
  end;
  for bank: bank_t do
    for tag: tag_t do
      undefine mmt[bank][tag];
      mmt[bank][tag].state := MFREE;
      undefine fill[bank][tag];
      fill[bank][tag].kind := FNONE;
    end;
    for asid: hart_t do
      for page: page_t do
        undefine tlb[bank][asid][page];
        tlb[bank][asid][page].valid := false;
      end;
    end;
    undefine walk_req[bank];
    walk_req[bank].valid := false;
    undefine grant[bank];
    grant[bank].valid := false;
    inv_to_bank[bank] := false;
    bank_done[bank] := false;
    undefine grant_slot[bank];
    grant_out[bank] := false;
  end;
  for s: slot_t do
    free_slot(s);
  end;
  -- state just after rst_n: no credits, the L2 returns them one at a time
  credits := 0;
  credits_held := CREDITS;
  inv_state := IIDLE;
  undefine inv_hart;
  epoch := 0;
  outstanding[0] := 0;
  outstanding[1] := 0;
end;

-- Vector unit request taken

ruleset hart: hart_t; r: request_t; page: page_t do
rule "request taken"
  page_allowed(hart, r, page) & request[hart][r].state = RIDLE
==>
begin
  request[hart][r].state := RXBAR;
  request[hart][r].page := page;
  request[hart][r].epoch := epoch;
  outstanding[epoch] := outstanding[epoch] + 1;
end;
end;

-- Bank lookup, hit or merge or allocate

ruleset hart: hart_t; r: request_t do
rule "bank lookup"
  request[hart][r].state = RXBAR
==>
var
  bank: bank_t;
  page: page_t;
  found: boolean;
  target: tag_t;
begin
  page := request[hart][r].page;
  bank := bank_of(page);
  if tlb[bank][hart][page].valid then
    respond(hart, r, tlb[bank][hart][page].ver);
  else
    found := false;
    for tag: tag_t do
      if mmt[bank][tag].state != MFREE then
        if mmt[bank][tag].asid = hart & mmt[bank][tag].page = page & !mmt[bank][tag].stale then
          found := true;
          target := tag;
        end;
      end;
    end;
    if !found then
      for tag: tag_t do
        if mmt[bank][tag].state = MFREE then
          found := true;
          target := tag;
        end;
      end;
      if found then
        mmt[bank][target].state := MWAIT;
        mmt[bank][target].asid := hart;
        mmt[bank][target].page := page;
        mmt[bank][target].hart := hart;
        mmt[bank][target].stale := false;
      end;
    end;
    -- a full table leaves the request in the queue
    if found then
      request[hart][r].state := RMERGED;
      request[hart][r].tag := target;
    end;
  end;
  apply_stop_rule();
end;
end;

-- Sharer takes a walk request

ruleset bank: bank_t do
rule "sharer takes walk request"
  walk_req[bank].valid
==>
var s: slot_t;
begin
  if walk_req[bank].valid then
    assert grant_out[bank] "walk request without a grant";
    s := grant_slot[bank];
    slot[s].tag := walk_req[bank].tag;
    slot[s].asid := walk_req[bank].asid;
    slot[s].page := walk_req[bank].page;
    if slot[s].stopped then
      send_retry(s);
      free_slot(s);
    else
      slot[s].state := SWALK;
      slot[s].stale := false;
      slot[s].issued := false;
    end;
    grant_out[bank] := false;
    undefine grant_slot[bank];
    undefine walk_req[bank];
    walk_req[bank].valid := false;
  end;
  apply_stop_rule();
end;
end;

-- Sharer grants a bank and a hart

ruleset bank: bank_t; hart: hart_t; s: slot_t do
rule "sharer grants"
  !grant_out[bank] & bank_waits(bank, hart) & slot[s].state = SFREE
  & !(held(hart) >= 2 & other_waits(hart))
==>
begin
  slot[s].rank := held(hart);
  slot[s].state := SRESERVED;
  slot[s].bank := bank;
  slot[s].hart := hart;
  slot[s].stopped := false;
  slot[s].stale := false;
  slot[s].issued := false;
  grant_out[bank] := true;
  grant_slot[bank] := s;
  grant[bank].valid := true;
  grant[bank].hart := hart;
  apply_stop_rule();
end;
end;

-- Bank answers a grant with its waiting miss of that hart

ruleset bank: bank_t; tag: tag_t do
rule "bank sends walk request"
  grant[bank].valid & mmt[bank][tag].state = MWAIT & mmt[bank][tag].hart = grant[bank].hart
==>
begin
  assert !walk_req[bank].valid "walk request register busy";
  mmt[bank][tag].state := MSENT;
  walk_req[bank].valid := true;
  walk_req[bank].tag := tag;
  walk_req[bank].asid := mmt[bank][tag].asid;
  walk_req[bank].page := mmt[bank][tag].page;
  walk_req[bank].hart := mmt[bank][tag].hart;
  undefine grant[bank];
  grant[bank].valid := false;
end;
end;

ruleset bank: bank_t do
rule "grant without a waiting miss"
  grant[bank].valid & !bank_waits(bank, grant[bank].hart)
==>
begin
  error "grant for a hart with no waiting miss";
end;
end;

-- L2 credits and reads

rule "L2 returns a credit"
  credits_held > 0
==>
begin
  credits_held := credits_held - 1;
  credits := credits + 1;
end;

ruleset s: slot_t do
rule "sharer issues L2 read"
  slot[s].state = SWALK & !slot[s].issued & credits > 0
==>
begin
  credits := credits - 1;
  slot[s].issued := true;
  slot[s].ver := table_ver[slot[s].asid];
end;
end;

ruleset s: slot_t do
rule "L2 answers"
  (slot[s].state = SWALK & slot[s].issued) | slot[s].state = SDRAIN
==>
var bank: bank_t; tag: tag_t;
begin
  credits_held := credits_held + 1;
  if slot[s].state = SWALK then
    bank := slot[s].bank;
    tag := slot[s].tag;
    assert fill[bank][tag].kind = FNONE "two fill messages for one entry";
    fill[bank][tag].kind := FDATA;
    fill[bank][tag].stale := slot[s].stale;
    fill[bank][tag].ver := slot[s].ver;
    release_rank(s);
  end;
  free_slot(s);
end;
end;

-- Bank takes a fill or a retry

ruleset bank: bank_t; tag: tag_t do
rule "bank takes fill"
  fill[bank][tag].kind != FNONE
==>
var stale: boolean; asid: hart_t; page: page_t;
begin
  assert mmt[bank][tag].state = MSENT "fill for an entry that is not walking";
  if fill[bank][tag].kind = FRETRY then
    mmt[bank][tag].state := MWAIT;
  else
    asid := mmt[bank][tag].asid;
    page := mmt[bank][tag].page;
    stale := fill[bank][tag].stale | mmt[bank][tag].stale;
    for hart: hart_t do
      for r: request_t do
        if request[hart][r].state = RMERGED then
          if bank_of(request[hart][r].page) = bank & request[hart][r].tag = tag then
            respond(hart, r, fill[bank][tag].ver);
          end;
        end;
      end;
    end;
    if !stale then
      tlb[bank][asid][page].valid := true;
      tlb[bank][asid][page].ver := fill[bank][tag].ver;
    end;
    undefine mmt[bank][tag];
    mmt[bank][tag].state := MFREE;
  end;
  undefine fill[bank][tag];
  fill[bank][tag].kind := FNONE;
  apply_stop_rule();
end;
end;

-- Software changes a mapping and invalidates its ASID

ruleset hart: hart_t do
rule "hart changes mapping and invalidates"
  hart = 0 & !inv_pending[hart] & table_ver[hart] = 0
==>
begin
  table_ver[hart] := 1;
  old_removed[hart] := false;
  inv_pending[hart] := true;
end;
end;

ruleset hart: hart_t do
rule "invalidation starts"
  inv_state = IIDLE & inv_pending[hart]
==>
begin
  inv_state := ISCAN;
  inv_hart := hart;
  for s: slot_t do
    if (slot[s].state = SWALK | slot[s].state = SDRAIN) & slot[s].asid = hart then
      slot[s].stale := true;
    end;
  end;
  for bank: bank_t do
    inv_to_bank[bank] := true;
    bank_done[bank] := false;
  end;
end;
end;

ruleset bank: bank_t do
rule "bank scans"
  inv_to_bank[bank]
==>
begin
  for tag: tag_t do
    if mmt[bank][tag].state != MFREE then
      if mmt[bank][tag].asid = inv_hart then
        mmt[bank][tag].stale := true;
      end;
    end;
  end;
  for page: page_t do
    undefine tlb[bank][inv_hart][page];
    tlb[bank][inv_hart][page].valid := false;
  end;
  inv_to_bank[bank] := false;
  bank_done[bank] := true;
end;
end;

rule "epoch flips"
  inv_state = ISCAN
  & forall bank: bank_t do bank_done[bank] end
  & !(exists s: slot_t do
        (slot[s].state = SWALK | slot[s].state = SDRAIN) & slot[s].stale end)
==>
begin
  epoch := 1 - epoch;
  inv_state := IDRAIN;
end;

rule "hart_inv_done"
  inv_state = IDRAIN & outstanding[1 - epoch] = 0
==>
begin
  -- nothing left that holds the old translation
  for bank: bank_t do
    for page: page_t do
      assert !(tlb[bank][inv_hart][page].valid
               & tlb[bank][inv_hart][page].ver != table_ver[inv_hart])
        "bank entry of the old mapping after hart_inv_done";
    end;
  end;
  old_removed[inv_hart] := true;
  inv_pending[inv_hart] := false;
  inv_state := IIDLE;
  undefine inv_hart;
  for bank: bank_t do
    bank_done[bank] := false;
  end;
end;

-- Checks on every state

invariant "no hart above two slots while another waits and none is free"
  !slot_free() -> forall hart: hart_t do !(held(hart) > 2 & other_waits(hart)) end;

invariant "one live walk per page"
  forall bank: bank_t do forall first: tag_t do forall second: tag_t do
    (first != second & mmt[bank][first].state != MFREE & mmt[bank][second].state != MFREE
     & !mmt[bank][first].stale & !mmt[bank][second].stale)
    -> !(mmt[bank][first].asid = mmt[bank][second].asid
         & mmt[bank][first].page = mmt[bank][second].page)
  end end end;

invariant "credits and reads within the L2's count"
  credits + credits_held + reads_out() = CREDITS;
