// Self-checking top-level testbench of vtlb
module vtlb_tb;
  import vtlb_ref_model::*;
  import vtlb_l2::*;

  localparam int INV_TIMEOUT = 4000;
  localparam int APB_TIMEOUT = 400;
  localparam int HIT_LATENCY = 10;
  localparam int RST_CYCLES = 128;
  localparam int PRESET_CYCLES = 8;
  localparam int PRESET_START_CYCLES = 5;
  localparam int ZERO_AFTER_EDGES = 4;
  localparam int HART_IGNORE_CYCLES = 8;
  localparam int FIRST_CREDIT_CYCLES = 16;
  localparam int FAULT_DELAY = 1;
  localparam bit [31:0] ID_VALUE = 32'h5654_4C42;

  // Clocks
  real  period_ns;
  logic clk = 0;
  logic pclk = 0;
  longint cyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // Design
  // Both resets are low from time zero, so no output is judged before reset
  // has acted, whatever state the flops start in.
  logic             rst_n = 0;
  logic             presetn = 0;
  logic             scan_en = 0;
  logic [5:0]       scan_in = '0;
  logic [5:0]       scan_out;
  logic             vu_req_valid = 0;
  logic             vu_req_ready;
  logic [7:0]       vu_req_lane_valid = '0;
  logic [8*27-1:0]  vu_req_vpn = '0;
  logic [8*9-1:0]   vu_req_asid = '0;
  logic [8*3-1:0]   vu_req_hart = '0;
  logic [8*4-1:0]   vu_req_id = '0;
  logic [8*8-1:0]   vu_req_elem = '0;
  logic [7:0]       vu_req_store = '0;
  logic [7:0]       vu_rsp_valid;
  logic [8*27-1:0]  vu_rsp_ppn;
  logic [8*3-1:0]   vu_rsp_hart;
  logic [8*4-1:0]   vu_rsp_id;
  logic [8*8-1:0]   vu_rsp_elem;
  logic [7:0]       vu_rsp_fault;
  logic [7:0]       hart_fault_valid;
  logic [8*4-1:0]   hart_fault_id;
  logic [8*8-1:0]   hart_fault_elem;
  logic [8*27-1:0]  hart_fault_vpn;
  logic [8*2-1:0]   hart_fault_cause;
  logic [7:0]       hart_fault_ack = '0;
  logic [7:0]       hart_inv_valid = '0;
  logic [8*9-1:0]   hart_inv_asid = '0;
  logic [7:0]       hart_inv_all = '0;
  logic [7:0]       hart_inv_done;
  logic             l2_req_valid;
  logic [38:0]      l2_req_addr;
  logic [2:0]       l2_req_id;
  logic             l2_req_credit = 0;
  logic             l2_rsp_valid = 0;
  logic [2:0]       l2_rsp_id = '0;
  logic [63:0]      l2_rsp_data = '0;
  logic             l2_rsp_error = 0;
  logic             apb_psel = 0;
  logic             apb_penable = 0;
  logic             apb_pwrite = 0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  vtlb dut (.*);

  // A request answered later than this is taken as starved
  int progress_limit = 1000;
  longint last_answer = 0;

  // Failure reporting
  int errors = 0;
  int max_errors = 1;
  string test_name;

  bit finished = 0;

  function automatic void finish_fail();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH FAIL: %0d check(s) failed in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    $display("[%0t ns, cycle %0d] CHECK FAILED: %s", $time, cyc, message);
    errors++;
    if (errors >= max_errors) finish_fail();
  endfunction

  // Page tables and the L2
  page_tables tables = new();
  l2_model    l2 = new(tables);
  bit [26:0]  asid_root[int];
  bit [8:0]   asid_value[16];
  bit [26:0]  pool_main[16][$];
  bit [26:0]  pool_super[16][$];
  bit [26:0]  pool_fault[16][$];
  bit [26:0]  pool_access[16][$];
  bit [26:0]  pool_global[$];
  bit [26:0]  pool_cold[16][$];
  bit [26:0]  bank_pages[16][8][$];
  bit [26:0]  read_only_pages[16][8][$];
  bit [26:0]  shared_table;

  // Requests
  typedef struct {
    bit [2:0]  hart;
    bit [3:0]  id;
    bit [7:0]  elem;
    bit [26:0] vpn;
    bit [8:0]  asid;
    bit        store;
  } lane_req_t;

  typedef struct {
    bit [7:0]  mask;
    lane_req_t lane[8];
  } bundle_t;

  typedef struct {
    bit        valid;
    bit [2:0]  lane;
    bit [26:0] vpn;
    bit [8:0]  asid;
    bit        store;
    longint    taken;
    int        choices;
    result_t   outcome[2];
  } entry_t;

  typedef struct {
    longint  cycle;
    record_t record;
  } arrival_t;

  bundle_t     bundles[$];
  entry_t      book[32768];
  bit          open_keys[int];
  longint      taken_at[32768];
  longint      answered_at[32768];
  int          queued_count[8][16];
  bit [3:0]    cur_id[8];
  int          cur_elem[8];
  int          elem_limit[8];
  int          max_elems = 24;
  bit [8:0]    hart_asid[8];
  bit [26:0]   root_reg[8];

  // Table change window: translations cached before the change stay legal until the invalidation is done
  bit          window_open = 0;
  bit          window_all = 0;
  bit [8:0]    window_asid;

  // Fault records
  fault_record records[8];
  arrival_t    arrivals[8][$];
  longint      ack_taken_at[8];
  int          ack_percent = 30;
  bit [7:0]    ack_request = '0;
  bit [7:0]    auto_ack = '1;

  // Invalidation
  bit          inv_busy[8];
  longint      inv_start[8];
  bit [8:0]    inv_asid_of[8];
  bit          inv_all_of[8];
  longint      inv_done_at[8];
  bit [7:0]    inv_request = '0;
  bit [8:0]    inv_request_asid[8];
  bit [7:0]    inv_request_all = '0;
  bit [7:0]    inv_chain = '0;
  bit [8:0]    inv_chain_asid[8];

  bit          hart_lines_ignored = 1;

  // Resets
  logic        rst_drive = 0;
  longint      rst_fell_at = -1;
  longint      rst_rose_at = -1;

  // Statistics
  bit          counters_known = 0;
  longint      responses_at_reset = 0;
  longint      faults_at_reset = 0;
  longint      l2_reads_at_reset = 0;
  longint      responses = 0;
  longint      fault_responses = 0;
  int          responses_this_cycle;
  longint      l2_seen_reads = 0;
  longint      longest_wait = 0;
  event        tick;

  // Keys and lanes
  function automatic int key_of(bit [2:0] hart, bit [3:0] id, bit [7:0] elem);
    return {hart, id, elem};
  endfunction

  function automatic result_t predict_one(bit [8:0] asid, bit [26:0] vpn, bit store, bit use_old);
    if (!asid_root.exists(asid)) begin
      fail($sformatf("testbench: no root for ASID %0d", asid));
      return tables.walk(27'd0, vpn, store, use_old);
    end
    return tables.walk(asid_root[asid], vpn, store, use_old);
  endfunction

  // Bundle transfer
  function automatic void take_bundle(bundle_t bundle, longint now);
    int key;
    lane_req_t request;
    for (int lane = 0; lane < 8; lane++) begin
      if (!bundle.mask[lane]) continue;
      request = bundle.lane[lane];
      key = key_of(request.hart, request.id, request.elem);
      if (book[key].valid) fail($sformatf("testbench: key hart %0d id %0d elem %0d reused", request.hart, request.id, request.elem));
      if (root_reg[request.hart] != asid_root[request.asid]) begin
        fail($sformatf("testbench: hart %0d ROOT 0x%0h does not match ASID %0d", request.hart, root_reg[request.hart], request.asid));
      end
      book[key].valid = 1;
      book[key].lane = 3'(lane);
      book[key].vpn = request.vpn;
      book[key].asid = request.asid;
      book[key].store = request.store;
      book[key].taken = now;
      book[key].outcome[0] = predict_one(request.asid, request.vpn, request.store, 0);
      book[key].choices = 1;
      if (window_open && (window_all || window_asid == request.asid)) begin
        book[key].outcome[1] = predict_one(request.asid, request.vpn, request.store, 1);
        book[key].choices = 2;
      end
      open_keys[key] = 1;
      taken_at[key] = now;
      answered_at[key] = -1;
    end
  endfunction

  function automatic string describe(result_t result);
    if (result.fault) return $sformatf("fault cause %0d", result.cause);
    return $sformatf("ppn 0x%0h", result.ppn);
  endfunction

  // Response check
  function automatic void check_responses(longint now);
    int key;
    bit [2:0] hart;
    bit [3:0] id;
    bit [7:0] elem;
    bit [26:0] ppn;
    bit fault;
    int matched;
    arrival_t arrival;
    responses_this_cycle = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (!vu_rsp_valid[lane]) continue;
      hart = vu_rsp_hart[lane*3 +: 3];
      id = vu_rsp_id[lane*4 +: 4];
      elem = vu_rsp_elem[lane*8 +: 8];
      ppn = vu_rsp_ppn[lane*27 +: 27];
      fault = vu_rsp_fault[lane];
      key = key_of(hart, id, elem);
      if (!book[key].valid) begin
        fail($sformatf("lane %0d response for hart %0d id %0d elem %0d, which has no request outstanding", lane, hart, id, elem));
        continue;
      end
      if (book[key].lane != lane) begin
        fail($sformatf("hart %0d id %0d elem %0d answered on lane %0d, taken on lane %0d", hart, id, elem, lane, book[key].lane));
      end
      matched = -1;
      for (int choice = 0; choice < book[key].choices; choice++) begin
        if (fault != book[key].outcome[choice].fault) continue;
        if (fault && ppn != book[key].vpn) continue;
        if (!fault && ppn != book[key].outcome[choice].ppn) continue;
        matched = choice;
        break;
      end
      if (matched < 0) begin
        fail($sformatf("hart %0d id %0d elem %0d vpn 0x%0h asid %0d %s: got %s 0x%0h, expected %s%s",
                       hart, id, elem, book[key].vpn, book[key].asid, book[key].store ? "store" : "load",
                       fault ? "fault with ppn" : "ppn", ppn, describe(book[key].outcome[0]),
                       book[key].choices > 1 ? {" or ", describe(book[key].outcome[1])} : ""));
        matched = 0;
      end
      if (fault) begin
        arrival.cycle = now;
        arrival.record = '{valid: 1, id: id, elem: elem, vpn: book[key].vpn, cause: book[key].outcome[matched].cause};
        arrivals[hart].push_back(arrival);
        fault_responses++;
      end
      book[key].valid = 0;
      open_keys.delete(key);
      answered_at[key] = now;
      if (now - book[key].taken > longest_wait) longest_wait = now - book[key].taken;
      queued_count[hart][id]--;
      responses++;
      responses_this_cycle++;
    end
  endfunction

  // Fault record check
  function automatic void check_fault_records(longint now);
    record_t best;
    bit ack_effect;
    bit shown;
    for (int hart = 0; hart < 8; hart++) begin
      shown = hart_fault_valid[hart];
      best = '{default: 0};
      while (arrivals[hart].size() > 0 && arrivals[hart][0].cycle + FAULT_DELAY <= now) begin
        if (better(arrivals[hart][0].record, best)) best = arrivals[hart][0].record;
        void'(arrivals[hart].pop_front());
      end
      ack_effect = (ack_taken_at[hart] == now - 2);
      records[hart].step(ack_effect, best);

      if (shown != records[hart].presented.valid) begin
        fail($sformatf("hart %0d hart_fault_valid %0d, expected %0d (presented id %0d elem %0d, pending %0d id %0d elem %0d)",
                       hart, shown, records[hart].presented.valid, records[hart].presented.id, records[hart].presented.elem,
                       records[hart].pending.valid, records[hart].pending.id, records[hart].pending.elem));
        records[hart].presented.valid = shown;
      end else if (shown) begin
        if (hart_fault_id[hart*4 +: 4] != records[hart].presented.id ||
            hart_fault_elem[hart*8 +: 8] != records[hart].presented.elem ||
            hart_fault_vpn[hart*27 +: 27] != records[hart].presented.vpn ||
            hart_fault_cause[hart*2 +: 2] != records[hart].presented.cause) begin
          fail($sformatf("hart %0d record id %0d elem %0d vpn 0x%0h cause %0d, expected id %0d elem %0d vpn 0x%0h cause %0d",
                         hart, hart_fault_id[hart*4 +: 4], hart_fault_elem[hart*8 +: 8], hart_fault_vpn[hart*27 +: 27],
                         hart_fault_cause[hart*2 +: 2], records[hart].presented.id, records[hart].presented.elem,
                         records[hart].presented.vpn, records[hart].presented.cause));
        end
      end
    end
  endfunction

  // Invalidation check
  function automatic void check_invalidations(longint now);
    for (int hart = 0; hart < 8; hart++) begin
      if (inv_busy[hart] && now - inv_start[hart] > INV_TIMEOUT) begin
        fail($sformatf("hart %0d invalidation not done after %0d cycles", hart, INV_TIMEOUT));
        inv_busy[hart] = 0;
      end
      if (!hart_inv_done[hart]) continue;
      if (!inv_busy[hart]) begin
        fail($sformatf("hart_inv_done[%0d] with no invalidation outstanding", hart));
        continue;
      end
      foreach (open_keys[key]) begin
        if (book[key].taken < inv_start[hart]) begin
          fail($sformatf("hart_inv_done[%0d] while hart %0d id %0d elem %0d, taken in cycle %0d before the invalidation, is unanswered",
                         hart, key >> 12, (key >> 8) & 15, key & 255, book[key].taken));
        end
        if (inv_all_of[hart] || book[key].asid == inv_asid_of[hart]) begin
          book[key].choices = 1;
        end
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (stale_start[hart][slot] < 0 || slot_start[slot] != stale_start[hart][slot]) continue;
        dead_start[slot] = stale_start[hart][slot];
        if (slot_busy[slot]) fail($sformatf("hart_inv_done[%0d] while slot %0d, walking for ASID %0d since before the invalidation, has a read outstanding",
                                            hart, slot, slot_asid[slot]));
      end
      if (window_open && (inv_all_of[hart] || (!window_all && window_asid == inv_asid_of[hart]))) window_open = 0;
      inv_busy[hart] = 0;
      inv_done_at[hart] = now;
      last_inv_end = now;
      if (inv_chain[hart]) begin
        inv_request[hart] = 1;
        inv_request_asid[hart] = inv_chain_asid[hart];
        inv_request_all[hart] = 0;
        inv_chain[hart] = 0;
      end
    end
  endfunction

  // Outputs of the core domain during reset
  // Outputs may still move on the first three edges after rst_n falls
  function automatic void check_reset_outputs();
    longint held;
    held = cyc - rst_fell_at;
    if (held < ZERO_AFTER_EDGES) return;
    if (vu_req_ready !== 0 || vu_rsp_valid !== 0 || hart_fault_valid !== 0 || hart_inv_done !== 0 || l2_req_valid !== 0) begin
      fail($sformatf("cycle %0d of rst_n low: vu_req_ready %0d, vu_rsp_valid 0x%0h, hart_fault_valid 0x%0h, hart_inv_done 0x%0h, l2_req_valid %0d, expected 0",
                     held, vu_req_ready, vu_rsp_valid, hart_fault_valid, hart_inv_done, l2_req_valid));
    end
    if (vu_rsp_ppn !== 0 || vu_rsp_hart !== 0 || vu_rsp_id !== 0 || vu_rsp_elem !== 0 || vu_rsp_fault !== 0) begin
      fail($sformatf("cycle %0d of rst_n low: vu_rsp_ppn, hart, id, elem or fault not 0 (fault 0x%0h)", held, vu_rsp_fault));
    end
    if (hart_fault_id !== 0 || hart_fault_elem !== 0 || hart_fault_vpn !== 0 || hart_fault_cause !== 0) begin
      fail($sformatf("cycle %0d of rst_n low: hart_fault_id, elem, vpn or cause not 0", held));
    end
    if (l2_req_addr !== 0 || l2_req_id !== 0) begin
      fail($sformatf("cycle %0d of rst_n low: l2_req_addr 0x%0h, l2_req_id %0d, expected 0", held, l2_req_addr, l2_req_id));
    end
  endfunction

  // Reset bookkeeping
  function automatic void core_reset_entered(longint now);
    foreach (open_keys[key]) book[key].valid = 0;
    open_keys.delete();
    bundles.delete();
    for (int hart = 0; hart < 8; hart++) begin
      for (int id = 0; id < 16; id++) queued_count[hart][id] = 0;
      arrivals[hart].delete();
      records[hart].clear();
      inv_busy[hart] = 0;
      root_reg[hart] = '0;
      hart_asid[hart] = asid_value[0];
      ack_taken_at[hart] = -10;
    end
    window_open = 0;
    l2.drop();
    rst_fell_at = now;
    fair_clear();
    counters_known = 1;
    responses_at_reset = responses;
    faults_at_reset = fault_responses;
    l2_reads_at_reset = l2.reads;
  endfunction

  // Walk fairness, in every run
  // A hart is known to have a miss waiting to walk when its ASID is its own, it has had no L2 read for
  // WAIT_CYCLES, and it has a request that far overdue on a page whose walk must read level 0. While it waits,
  // another hart with two walks running starts no new walk, and once all eight reads were outstanding it goes
  // on only with its two oldest walks. A read against this is held as a suspect, and fails once the waiting
  // hart's own first read comes more than STOP_CYCLES later, since grants and credits run that far ahead of
  // the read.
  localparam int WAIT_CYCLES = 100;
  localparam int STOP_CYCLES = 40;
  localparam int QUIET_CYCLES = 300;

  bit        slot_busy[8];
  int        slot_owner[8];
  longint    slot_start[8];
  longint    slot_end[8];
  bit        slot_pointer[8];
  bit [26:0] slot_next_page[8];
  longint    slot_return[8];
  bit [38:0] slot_addr[8];
  int        slot_asid[8];
  longint    stale_start[8][8];
  longint    dead_start[8];
  longint    last_read_of[8];
  longint    last_inv_end = -1;
  int        episode_hart = -1;
  int        episode_key;
  longint    episode_start;
  longint    episode_full_at;
  int        kept_count[8];
  int        kept_slot[8][2];
  longint    kept_start[8][2];
  longint    suspect_at[$];
  string     suspect_text[$];
  int        fair_episodes = 0;

  function automatic int hart_of_asid(int asid);
    int found;
    found = -1;
    for (int hart = 0; hart < 8; hart++) begin
      if (hart_asid[hart] != asid) continue;
      if (found >= 0) return -1;
      found = hart;
    end
    return found;
  endfunction

  // Superpage leaves can come from the walk cache with no read at all
  function automatic bit reads_level0(bit [8:0] asid, bit [26:0] vpn);
    bit [63:0] pte;
    bit [26:0] table_page;
    table_page = asid_root[asid];
    for (int level = 2; level > 0; level--) begin
      pte = tables.read(pte_addr(table_page, vpn, level));
      if (pte[PTE_V] && (pte[PTE_R] || pte[PTE_X])) return 0;
      if (!pte[PTE_V] || pte[PTE_W]) return 1;
      table_page = pte[36:10];
    end
    return 1;
  endfunction

  function automatic void fair_clear();
    for (int slot = 0; slot < 8; slot++) begin
      slot_busy[slot] = 0;
      slot_owner[slot] = -1;
      slot_end[slot] = 0;
      slot_pointer[slot] = 0;
      dead_start[slot] = -1;
    end
    for (int hart = 0; hart < 8; hart++) last_read_of[hart] = -1;
    episode_hart = -1;
    suspect_at.delete();
    suspect_text.delete();
  endfunction

  function automatic void end_episode(longint now, bit judge);
    if (judge) begin
      foreach (suspect_at[index]) if (suspect_at[index] + STOP_CYCLES < now) fail(suspect_text[index]);
    end
    episode_hart = -1;
    suspect_at.delete();
    suspect_text.delete();
  endfunction

  function automatic void fair_read(longint now, int slot, bit [38:0] addr);
    bit [26:0] page;
    int owner;
    bit running;
    bit continued;
    page = addr[38:12];
    continued = slot_pointer[slot] && slot_next_page[slot] == page;
    if (!continued) begin
      slot_asid[slot] = tables.page_asid.exists(page) ? tables.page_asid[page] : -1;
      slot_owner[slot] = slot_asid[slot] >= 0 ? hart_of_asid(slot_asid[slot]) : -1;
      slot_start[slot] = now;
    end else if (slot_start[slot] == dead_start[slot]) begin
      fail($sformatf("slot %0d went on with a walk (read 0x%0h) after an invalidation of its ASID was done", slot, addr));
    end
    slot_busy[slot] = 1;
    slot_addr[slot] = addr;
    slot_end[slot] = -1;
    slot_pointer[slot] = 0;
    owner = slot_owner[slot];
    if (owner < 0) return;
    last_read_of[owner] = now;
    if (episode_hart < 0) return;
    if (owner == episode_hart) begin
      end_episode(now, 1);
      return;
    end
    if (now <= episode_start + STOP_CYCLES || kept_count[owner] < 2) return;
    if (slot == kept_slot[owner][0] || slot == kept_slot[owner][1]) return;
    running = 1;
    for (int k = 0; k < 2; k++) begin
      if (slot_start[kept_slot[owner][k]] != kept_start[owner][k]) running = 0;
      else if (slot_end[kept_slot[owner][k]] >= 0 && slot_end[kept_slot[owner][k]] <= now - STOP_CYCLES) running = 0;
    end
    if (!running) return;
    if (continued && !(episode_full_at >= 0 && episode_full_at < now - STOP_CYCLES && slot_start[slot] < episode_full_at)) return;
    suspect_at.push_back(now);
    suspect_text.push_back($sformatf("hart %0d %s walk on slot %0d (read 0x%0h) while hart %0d waited from cycle %0d; only its two oldest walks (slots %0d, %0d) may go on",
                                     owner, continued ? "went on with a" : "started a", slot, addr, episode_hart, episode_start,
                                     kept_slot[owner][0], kept_slot[owner][1]));
  endfunction

  function automatic void fair_response(longint now, int slot, bit [63:0] data, bit error);
    int level;
    level = tables.page_level.exists(slot_addr[slot][38:12]) ? tables.page_level[slot_addr[slot][38:12]] : 0;
    slot_busy[slot] = 0;
    slot_pointer[slot] = !error && data[PTE_V] && !data[PTE_R] && !data[PTE_W] && !data[PTE_X] && level > 0;
    slot_next_page[slot] = data[36:10];
    slot_return[slot] = now;
    if (!slot_pointer[slot]) slot_end[slot] = now;
  endfunction

  // Distinct pages of other harts open in a bank, an upper bound on the miss-merge entries they hold
  function automatic int other_pages_in_bank(int hart, int bank);
    bit seen[bit [35:0]];
    foreach (open_keys[key]) begin
      if ((key >> 12) == hart || bank_of(book[key].vpn) != bank) continue;
      seen[{book[key].asid, book[key].vpn}] = 1;
    end
    return seen.size();
  endfunction

  function automatic int waiting_request(int hart, longint now);
    foreach (open_keys[key]) begin
      if ((key >> 12) != hart || now - book[key].taken <= WAIT_CYCLES || book[key].choices != 1) continue;
      if (book[key].outcome[0].global || !reads_level0(book[key].asid, book[key].vpn)) continue;
      if (other_pages_in_bank(hart, bank_of(book[key].vpn)) >= 4) continue;
      return key;
    end
    return -1;
  endfunction

  function automatic void fair_step(longint now);
    int key;
    int order[$];
    if (inv_outstanding() || now - rst_rose_at < QUIET_CYCLES || (last_inv_end >= 0 && now - last_inv_end < QUIET_CYCLES)) begin
      if (episode_hart >= 0) end_episode(now, 0);
      return;
    end
    if (episode_hart >= 0) begin
      if (!book[episode_key].valid) begin
        end_episode(now, 0);
      end else if (episode_full_at < 0) begin
        episode_full_at = now;
        for (int slot = 0; slot < 8; slot++) if (!slot_busy[slot]) episode_full_at = -1;
      end
      return;
    end
    if (now % 8 != 0) return;
    for (int hart = 0; hart < 8; hart++) begin
      if (hart_of_asid(hart_asid[hart]) != hart || now - last_read_of[hart] <= WAIT_CYCLES) continue;
      key = waiting_request(hart, now);
      if (key < 0) continue;
      episode_hart = hart;
      episode_key = key;
      episode_start = now;
      episode_full_at = -1;
      fair_episodes++;
      for (int other = 0; other < 8; other++) begin
        order.delete();
        for (int slot = 0; slot < 8; slot++) if (slot_owner[slot] == other) order.push_back(slot);
        order.sort() with (slot_start[item]);
        kept_count[other] = order.size();
        for (int k = 0; k < 2 && k < order.size(); k++) begin
          kept_slot[other][k] = order[k];
          kept_start[other][k] = slot_start[order[k]];
        end
      end
      return;
    end
  endfunction

  // Monitor and drivers, once per cycle at the falling edge
  always @(negedge clk) begin
    longint now;
    bit rsp_valid;
    bit [2:0] rsp_id;
    bit [63:0] rsp_data;
    bit rsp_error;
    string message;
    bit ack;
    now = cyc;

    if (!rst_n) begin
      check_reset_outputs();
    end else begin
      check_responses(now);
      check_fault_records(now);
      check_invalidations(now);
      if (l2_req_valid) begin
        message = l2.take_read(now, l2_req_id, l2_req_addr);
        if (message != "") fail(message);
        fair_read(now, l2_req_id, l2_req_addr);
        l2_seen_reads++;
      end
      // Forward progress. The interface bounds no single request's wait, since
      // a miss that waits for a miss-merge entry depends on the traffic, so the
      // watchdog asks only that some response leaves while requests are open.
      if (vu_rsp_valid != '0 || open_keys.size() == 0) last_answer = now;
      if (now - last_answer > progress_limit) begin
        fail($sformatf("no response for %0d cycles while %0d requests are open", progress_limit, open_keys.size()));
        last_answer = now;
      end
    end

    // Core reset
    if (rst_drive !== rst_n) begin
      rst_n = rst_drive;
      if (!rst_drive) begin
        core_reset_entered(now);
      end else begin
        rst_rose_at = now;
        l2.restart(now);
      end
    end

    // Request bundles
    if (rst_n && bundles.size() > 0) begin
      vu_req_valid = 1;
      vu_req_lane_valid = bundles[0].mask;
      for (int lane = 0; lane < 8; lane++) begin
        vu_req_vpn[lane*27 +: 27] = bundles[0].mask[lane] ? bundles[0].lane[lane].vpn : 27'($urandom);
        vu_req_asid[lane*9 +: 9] = bundles[0].mask[lane] ? bundles[0].lane[lane].asid : 9'($urandom);
        vu_req_hart[lane*3 +: 3] = bundles[0].mask[lane] ? bundles[0].lane[lane].hart : 3'($urandom);
        vu_req_id[lane*4 +: 4] = bundles[0].mask[lane] ? bundles[0].lane[lane].id : 4'($urandom);
        vu_req_elem[lane*8 +: 8] = bundles[0].mask[lane] ? bundles[0].lane[lane].elem : 8'($urandom);
        vu_req_store[lane] = bundles[0].mask[lane] ? bundles[0].lane[lane].store : 1'($urandom);
      end
      if (vu_req_ready === 1) begin
        take_bundle(bundles[0], now);
        void'(bundles.pop_front());
      end
    end else begin
      vu_req_valid = !rst_n && $urandom_range(1, 0);
      vu_req_lane_valid = 8'($urandom);
      vu_req_vpn = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      vu_req_asid = {$urandom, $urandom, $urandom};
      vu_req_hart = 24'($urandom);
      vu_req_id = {$urandom};
      vu_req_elem = {$urandom, $urandom};
      vu_req_store = 8'($urandom);
    end

    // Hart lines are ignored in reset and for HART_IGNORE_CYCLES after rst_n rises, so requested pulses wait
    hart_lines_ignored = !rst_n || now - rst_rose_at <= HART_IGNORE_CYCLES;

    // Fault acknowledges
    for (int hart = 0; hart < 8; hart++) begin
      if (hart_lines_ignored) begin
        ack = $urandom_range(1, 0);
      end else begin
        ack = ack_request[hart] || (auto_ack[hart] && $urandom_range(99, 0) < ack_percent);
        if (ack && records[hart].presented.valid && ack_taken_at[hart] != now - 1) ack_taken_at[hart] = now;
      end
      hart_fault_ack[hart] = ack;
    end
    if (!hart_lines_ignored) ack_request = '0;

    // Invalidation pulses
    for (int hart = 0; hart < 8; hart++) begin
      if (hart_lines_ignored) begin
        // After rst_n rises a pulse in the window may be taken or ignored, so none is sent there
        hart_inv_valid[hart] = !rst_n && !inv_request[hart] && $urandom_range(3, 0) == 0;
        hart_inv_asid[hart*9 +: 9] = 9'($urandom);
        hart_inv_all[hart] = 1'($urandom);
      end else if (inv_request[hart]) begin
        hart_inv_valid[hart] = 1;
        hart_inv_asid[hart*9 +: 9] = inv_request_asid[hart];
        hart_inv_all[hart] = inv_request_all[hart];
        if (!inv_busy[hart]) begin
          inv_busy[hart] = 1;
          inv_start[hart] = now;
          for (int slot = 0; slot < 8; slot++) begin
            stale_start[hart][slot] = -1;
            if (slot_busy[slot] && slot_asid[slot] >= 0 && (inv_request_all[hart] || slot_asid[slot] == inv_request_asid[hart])) begin
              stale_start[hart][slot] = slot_start[slot];
            end
          end
          inv_asid_of[hart] = inv_request_asid[hart];
          inv_all_of[hart] = inv_request_all[hart];
        end
      end else begin
        hart_inv_valid[hart] = 0;
        hart_inv_asid[hart*9 +: 9] = 9'($urandom);
        hart_inv_all[hart] = 1'($urandom);
      end
    end
    if (!hart_lines_ignored) begin
      inv_request = '0;
    end

    // L2 responses and credits
    if (!rst_n) begin
      l2_rsp_valid = $urandom_range(1, 0);
      l2_rsp_id = 3'($urandom);
      l2_rsp_data = {$urandom, $urandom};
      l2_rsp_error = 1'($urandom);
      l2_req_credit = $urandom_range(1, 0);
    end else begin
      l2.respond(now, rsp_valid, rsp_id, rsp_data, rsp_error);
      if (rsp_valid) fair_response(now, rsp_id, rsp_data, rsp_error);
      fair_step(now);
      l2_rsp_valid = rsp_valid;
      l2_rsp_id = rsp_id;
      l2_rsp_data = rsp_data;
      l2_rsp_error = rsp_error;
      l2_req_credit = l2.credit(now);
    end

    -> tick;
  end

  // APB side checks during presetn
  int preset_grace = 0;
  logic presetn_at_edge = 1;
  always @(posedge pclk) presetn_at_edge <= presetn;
  always @(negedge pclk) begin
    if (!presetn && !presetn_at_edge) begin
      if (preset_grace > 0) preset_grace--;
      else if (apb_pready !== 0 || apb_pslverr !== 0) fail("apb_pready or apb_pslverr not 0 while presetn is low");
    end
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_idle(int limit = 6000);
    int waited;
    waited = 0;
    while (bundles.size() > 0 || open_keys.size() > 0) begin
      @(tick);
      if (++waited > limit) begin
        fail($sformatf("traffic not drained after %0d cycles (%0d requests open)", limit, open_keys.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_faults_clear(int limit = 2000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int hart = 0; hart < 8; hart++) begin
        if (records[hart].presented.valid || arrivals[hart].size() > 0) busy = 1;
        if (records[hart].presented.valid && !auto_ack[hart]) ack_request[hart] = 1;
      end
      if (!busy) break;
      @(tick);
    end while (++waited < limit);
    if (busy) fail("fault records not cleared by acknowledges");
    wait_cycles(3);
  endtask

  function automatic bit inv_outstanding();
    for (int hart = 0; hart < 8; hart++) if (inv_busy[hart]) return 1;
    return 0;
  endfunction

  task automatic wait_inv_done(int limit = INV_TIMEOUT);
    int waited;
    waited = 0;
    while (inv_outstanding() || inv_request != 0) begin
      @(tick);
      if (++waited > limit) begin
        fail("invalidation not done");
        return;
      end
    end
  endtask

  // Instruction tags
  function automatic bit id_in_use(int hart, bit [3:0] id);
    if (queued_count[hart][id] != 0) return 1;
    if (records[hart].holds(id)) return 1;
    foreach (arrivals[hart][index]) if (arrivals[hart][index].record.id == id) return 1;
    return 0;
  endfunction

  function automatic bit next_instruction(int hart);
    bit [3:0] next;
    next = cur_id[hart] + 1;
    if (id_in_use(hart, next - 4'd8)) return 0;
    cur_id[hart] = next;
    cur_elem[hart] = 0;
    elem_limit[hart] = $urandom_range(max_elems, 1);
    return 1;
  endfunction

  function automatic bit make_request(int hart, bit [26:0] vpn, bit store, output lane_req_t request);
    if (cur_elem[hart] >= elem_limit[hart] || cur_elem[hart] > 255) begin
      if (!next_instruction(hart)) return 0;
    end
    request.hart = 3'(hart);
    request.id = cur_id[hart];
    request.elem = 8'(cur_elem[hart]);
    request.vpn = vpn;
    request.asid = hart_asid[hart];
    request.store = store;
    cur_elem[hart]++;
    queued_count[hart][request.id]++;
    return 1;
  endfunction

  // One request on one lane; returns its key, or -1 when the hart has no tag free
  function automatic int push_one(int lane, int hart, bit [26:0] vpn, bit store);
    bundle_t bundle;
    lane_req_t request;
    if (!make_request(hart, vpn, store, request)) return -1;
    bundle.mask = 8'(1 << lane);
    bundle.lane[lane] = request;
    bundles.push_back(bundle);
    return key_of(request.hart, request.id, request.elem);
  endfunction

  task automatic send_one(int lane, int hart, bit [26:0] vpn, bit store, output int key);
    int waited;
    waited = 0;
    key = push_one(lane, hart, vpn, store);
    while (key < 0) begin
      @(tick);
      if (++waited > 2000) begin
        fail($sformatf("hart %0d has no instruction tag free", hart));
        return;
      end
      key = push_one(lane, hart, vpn, store);
    end
  endtask

  task automatic wait_answer(int key, int limit = 3000);
    int waited;
    waited = 0;
    while (answered_at[key] < 0 || bundles.size() > 0) begin
      @(tick);
      if (++waited > limit) begin
        fail($sformatf("request hart %0d id %0d elem %0d not answered", key >> 12, (key >> 8) & 15, key & 255));
        return;
      end
    end
  endtask

  // Start a new instruction for every hart, so tags of tests do not interleave
  task automatic fresh_instructions();
    for (int hart = 0; hart < 8; hart++) begin
      int waited;
      waited = 0;
      while (!next_instruction(hart)) begin
        @(tick);
        if (++waited > 2000) begin
          fail($sformatf("hart %0d instruction tags stay in use", hart));
          break;
        end
      end
    end
  endtask

  // APB master
  bit apb_abort = 0;

  // With at_once set, the setup phase starts on the current pclk cycle, as right after presetn rises
  task automatic apb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                              output bit completed, input bit at_once = 0);
    int waited;
    completed = 0;
    rdata = '0;
    error = 0;
    if (write && addr[11:4] == 8'h04) counters_known = 0;
    if (!at_once) @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_abort || !presetn) break;
      if (apb_pready === 1) begin
        completed = 1;
        break;
      end
      if (++waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d pclk cycles", write ? "write" : "read", addr, APB_TIMEOUT));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (completed) @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  function automatic bit apb_mapped(bit [11:0] addr, bit write);
    bit [11:0] offset;
    offset = {addr[11:2], 2'b00};
    if (offset <= 12'h01C) return 1;
    if (offset >= 12'h040 && offset <= 12'h04C) return 1;
    if (offset == 12'h060) return !write;
    return 0;
  endfunction

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit completed;
    apb_transfer(1, addr, data, rdata, error, completed);
    if (!completed) return;
    if (error != !apb_mapped(addr, 1)) fail($sformatf("APB write of 0x%03h: pslverr %0d, expected %0d", addr, error, !apb_mapped(addr, 1)));
    if (addr[11:5] == 0 && !error) root_reg[addr[4:2]] = data[26:0];
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit at_once = 0);
    bit error;
    bit completed;
    apb_transfer(0, addr, 32'($urandom), data, error, completed, at_once);
    if (!completed) return;
    if (error != !apb_mapped(addr, 0)) fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", addr, error, !apb_mapped(addr, 0)));
    if (error && data != 0) fail($sformatf("APB read of unmapped 0x%03h returned 0x%08h, expected 0", addr, data));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, bit at_once = 0);
    bit [31:0] data;
    apb_read(addr, data, at_once);
    if (data !== expected) fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic set_root(int hart, int asid_index);
    apb_write(12'(hart * 4), {5'd0, asid_root[asid_value[asid_index]]});
    hart_asid[hart] = asid_value[asid_index];
  endtask

  // Resets
  // With first_hart set, the first accesses are queued in the last cycle of the reset
  task automatic core_reset(int first_hart = -1, bit check_apb = 0, int length = RST_CYCLES);
    rst_drive = 0;
    wait_cycles(length);
    if (first_hart >= 0) first_accesses(first_hart, check_apb);
    rst_drive = 1;
    @(tick);
  endtask

  task automatic apb_reset(int length = PRESET_CYCLES);
    @(negedge pclk);
    presetn = 0;
    repeat (length) @(negedge pclk);
    presetn = 1;
  endtask

  // The APB side leaves reset on the second pclk edge after presetn rises,
  // whatever its synchronizer held before. A read set up in the first pclk
  // cycle after the rise, with the clk side idle, must then see apb_pready on
  // the same edge after every presetn. The first presetn after power-up sets
  // that edge. A synchronizer stage that keeps its value through reset
  // releases early on every later presetn, but only if it powered up low.
  int preset_ready_edge = -1;
  int idle_ready_edge = -1;

  // Edges from setup to apb_pready for a read with both sides idle
  task automatic read_when_idle(bit [11:0] addr, output bit [31:0] data);
    int edge_count;
    edge_count = 0;
    @(negedge pclk);
    fork
      apb_read(addr, data, 1);
      do begin
        @(negedge pclk);
        edge_count++;
      end while (apb_pready !== 1 && edge_count <= APB_TIMEOUT);
    join
    idle_ready_edge = edge_count;
  endtask

  task automatic read_after_preset(bit [11:0] addr, output bit [31:0] data);
    int edge_count;
    edge_count = 0;
    fork
      apb_read(addr, data, 1);
      do begin
        @(negedge pclk);
        edge_count++;
      end while (apb_pready !== 1 && edge_count <= APB_TIMEOUT);
    join
    if (edge_count != idle_ready_edge + PRESET_START_CYCLES) begin
      fail($sformatf("APB read of 0x%03h right after presetn: apb_pready on pclk edge %0d after presetn rose, expected edge %0d (%0d for an idle read and %0d of start-up)",
                     addr, edge_count, idle_ready_edge + PRESET_START_CYCLES, idle_ready_edge, PRESET_START_CYCLES));
    end
    if (preset_ready_edge < 0) begin
      preset_ready_edge = edge_count;
    end else if (edge_count != preset_ready_edge) begin
      fail($sformatf("APB read of 0x%03h right after presetn: apb_pready on pclk edge %0d after presetn rose, expected edge %0d as after the first presetn",
                     addr, edge_count, preset_ready_edge));
    end
  endtask

  // Page tables
  function automatic bit [7:0] leaf_flags();
    int roll;
    roll = $urandom_range(99, 0);
    if (roll < 78) return 8'hD7 | (8'($urandom_range(1, 0)) << PTE_X);
    if (roll < 86) return 8'h53;
    if (roll < 90) return 8'h97;
    if (roll < 94) return 8'h57;
    return 8'hC7;
  endfunction

  function automatic bit [26:0] random_ppn();
    return {3'b101, 24'($urandom)};
  endfunction

  function automatic void build_tables();
    bit [26:0] root;
    bit [26:0] vpn;
    bit [26:0] table_page;
    int asid;
    shared_table = tables.new_table(-1, 1);
    for (int k = 0; k < 48; k++) begin
      vpn = {9'h1FF, 9'(k / 24), 9'((k % 24) * 45 + 3)};
      table_page = tables.pointer(-1, shared_table, vpn, 1);
      tables.mem[pte_addr(table_page, vpn, 0)] = make_pte(random_ppn(), 8'hD7);
      pool_global.push_back(vpn);
    end
    for (int index = 0; index < 16; index++) begin
      asid_value[index] = index == 0 ? 9'd0 : 9'((index * 73) % 512);
      asid = asid_value[index];
      if (index == 0) begin
        root = 27'd0;
        tables.page_asid[root] = asid;
        tables.page_level[root] = 2;
      end else begin
        root = tables.new_table(asid, 2);
      end
      asid_root[asid] = root;
      tables.mem[pte_addr(root, {9'h1FF, 18'd0}, 2)] = make_pte(shared_table, 8'h21);

      // 4 KiB pages
      for (int k = 0; k < 96; k++) begin
        vpn = {9'(12'h100 + index * 7), 9'(k / 32), 9'((k % 32) * 37 + index * 11)};
        void'(tables.map(asid, root, vpn, 0, random_ppn(), leaf_flags()));
        pool_main[index].push_back(vpn);
      end

      // 2 MiB and 1 GiB pages, one of each misaligned
      for (int k = 0; k < 5; k++) begin
        vpn = {9'(12'h100 + index * 7), 9'(16 + k), 9'd0};
        void'(tables.map(asid, root, vpn, 1, {random_ppn()} & (k == 4 ? 27'h7FF_FFFF : 27'h7FF_FE00), k == 3 ? 8'h53 : 8'hD7));
        pool_super[index].push_back(vpn);
      end
      vpn = {9'(12'h150 + index), 18'd0};
      void'(tables.map(asid, root, vpn, 2, {9'($urandom), 18'd0}, 8'hDF));
      pool_super[index].push_back(vpn);
      vpn = {9'(12'h160 + index), 18'd0};
      void'(tables.map(asid, root, vpn, 2, {9'($urandom), 18'd5}, 8'hD7));
      pool_super[index].push_back(vpn);

      // Page faults
      for (int k = 0; k < 12; k++) begin
        vpn = {9'(12'h100 + index * 7), 9'd8, 9'(k * 29)};
        case (k % 4)
          0: pool_fault[index].push_back(vpn);
          1: void'(tables.map(asid, root, vpn, 0, random_ppn(), 8'hD5));
          2: void'(tables.map(asid, root, vpn, 0, random_ppn(), 8'h01));
          default: void'(tables.map(asid, root, vpn, 0, random_ppn(), 8'hD9));
        endcase
        if (k % 4 != 0) pool_fault[index].push_back(vpn);
      end
      pool_fault[index].push_back({9'(12'h100 + index * 7), 9'd10, 9'd77});
      pool_fault[index].push_back({9'(12'h180 + index), 18'h1234});

      // Access faults: one level-1 table and one level-0 table whose reads fail
      vpn = {9'(12'h170 + index), 18'd0};
      table_page = tables.pointer(asid, root, vpn, 2);
      tables.error_page[table_page] = 1;
      pool_access[index].push_back(vpn | 27'h00_1234);
      vpn = {9'(12'h100 + index * 7), 9'd9, 9'd0};
      table_page = tables.pointer(asid, root, vpn, 2);
      table_page = tables.pointer(asid, table_page, vpn, 1);
      tables.error_page[table_page] = 1;
      pool_access[index].push_back(vpn | 27'd300);

      // Pages of their own level-2 region, for walks that find nothing cached
      for (int k = 0; k < 40; k++) begin
        vpn = {9'(12'h1C0 + k), 9'(index), 9'(k * 13 + 1)};
        void'(tables.map(asid, root, vpn, 0, random_ppn(), 8'hD7));
        pool_cold[index].push_back(vpn);
      end

      // Main pages by bank and use
      foreach (pool_main[index][k]) begin
        vpn = pool_main[index][k];
        if (!tables.walk(root, vpn, 1).fault) bank_pages[index][bank_of(vpn)].push_back(vpn);
        else if (!tables.walk(root, vpn, 0).fault && tables.walk(root, vpn, 1).cause == CAUSE_STORE) begin
          read_only_pages[index][bank_of(vpn)].push_back(vpn);
        end
      end
    end
  endfunction

  function automatic bit [26:0] pick_vpn(int index, int fault_percent);
    int roll;
    bit [26:0] vpn;
    roll = $urandom_range(99, 0);
    if (roll < fault_percent) begin
      if ($urandom_range(3, 0) == 0) return pool_access[index][$urandom_range(pool_access[index].size() - 1, 0)];
      return pool_fault[index][$urandom_range(pool_fault[index].size() - 1, 0)];
    end
    roll = $urandom_range(99, 0);
    if (roll < 12) begin
      vpn = pool_super[index][$urandom_range(pool_super[index].size() - 1, 0)];
      if (vpn[8:0] == 0 && vpn[17:9] == 0) return vpn | 27'($urandom_range(262143, 0));
      return vpn | 27'($urandom_range(511, 0));
    end
    if (roll < 22) return pool_global[$urandom_range(pool_global.size() - 1, 0)];
    return pool_main[index][$urandom_range(pool_main[index].size() - 1, 0)];
  endfunction

  function automatic int index_of_asid(bit [8:0] asid);
    for (int index = 0; index < 16; index++) if (asid_value[index] == asid) return index;
    return 0;
  endfunction

  // Random traffic
  int lane_percent = 40;
  int store_percent = 30;
  int fault_percent = 8;
  int hot_pages = 0;
  bit [7:0] active_harts = '1;

  task automatic random_traffic(int cycles);
    bundle_t bundle;
    lane_req_t request;
    bit [26:0] hot[$];
    int hart;
    int index;
    bit [26:0] vpn;
    for (int k = 0; k < hot_pages; k++) begin
      index = index_of_asid(hart_asid[0]);
      hot.push_back(pick_vpn(index, 0));
    end
    repeat (cycles) begin
      if (bundles.size() < 3 && $urandom_range(99, 0) < 85) begin
        bundle.mask = '0;
        for (int lane = 0; lane < 8; lane++) begin
          if ($urandom_range(99, 0) >= lane_percent) continue;
          hart = $urandom_range(7, 0);
          if (!active_harts[hart]) continue;
          index = index_of_asid(hart_asid[hart]);
          vpn = pick_vpn(index, fault_percent);
          if (hot.size() > 0 && index == index_of_asid(hart_asid[0]) && $urandom_range(1, 0)) vpn = hot[$urandom_range(hot.size() - 1, 0)];
          if (!make_request(hart, vpn, $urandom_range(99, 0) < store_percent, request)) continue;
          bundle.mask[lane] = 1;
          bundle.lane[lane] = request;
        end
        bundles.push_back(bundle);
      end
      @(tick);
    end
  endtask

  // Counters
  task automatic read_counters(output bit [31:0] hits, output bit [31:0] misses, output bit [31:0] walks, output bit [31:0] faults);
    apb_read(12'h040, hits);
    apb_read(12'h044, misses);
    apb_read(12'h048, walks);
    apb_read(12'h04C, faults);
  endtask

  task automatic check_counters_after(bit [31:0] hits0, bit [31:0] misses0, bit [31:0] walks0, bit [31:0] faults0,
                                      longint responses0, longint faults_seen0, longint reads0);
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    bit [31:0] faults;
    read_counters(hits, misses, walks, faults);
    if (faults - faults0 != 32'(fault_responses - faults_seen0)) begin
      fail($sformatf("FAULTS counted %0d, %0d faulting responses seen", faults - faults0, fault_responses - faults_seen0));
    end
    if ((hits - hits0) + (misses - misses0) != 32'(responses - responses0 - (fault_responses - faults_seen0))) begin
      fail($sformatf("HITS %0d + MISSES %0d, %0d responses seen of which %0d faulted", hits - hits0, misses - misses0,
                     responses - responses0, fault_responses - faults_seen0));
    end
    if (walks - walks0 > (misses - misses0) + (faults - faults0)) begin
      fail($sformatf("WALKS %0d above MISSES %0d and FAULTS %0d together", walks - walks0, misses - misses0, faults - faults0));
    end
    if (l2.reads - reads0 > 0 && walks == walks0) fail("WALKS did not count with walks on the L2 port");
    $display("counters: hits %0d misses %0d walks %0d faults %0d over %0d responses", hits - hits0, misses - misses0,
             walks - walks0, faults - faults0, responses - responses0);
  endtask

  // Counter deltas known from the L2 traffic of directed cases
  bit [31:0] counter_mark[4];

  task automatic mark_counters();
    read_counters(counter_mark[0], counter_mark[1], counter_mark[2], counter_mark[3]);
  endtask

  task automatic expect_counters(string step, int hits, int misses, int walks, int faults);
    bit [31:0] value[4];
    int expected[4];
    string names[4];
    names = '{"HITS", "MISSES", "WALKS", "FAULTS"};
    expected = '{hits, misses, walks, faults};
    read_counters(value[0], value[1], value[2], value[3]);
    for (int r = 0; r < 4; r++) begin
      if (value[r] - counter_mark[r] != 32'(expected[r])) begin
        fail($sformatf("%s: %s went up by %0d, expected %0d", step, names[r], value[r] - counter_mark[r], expected[r]));
      end
    end
    counter_mark = value;
  endtask

  // FAULTS and HITS plus MISSES against every response since rst_n rose, unless a counter was written
  task automatic check_counters_since_reset();
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    bit [31:0] faults;
    if (!counters_known) return;
    read_counters(hits, misses, walks, faults);
    if (faults != 32'(fault_responses - faults_at_reset)) begin
      fail($sformatf("FAULTS %0d, %0d faulting responses since reset", faults, fault_responses - faults_at_reset));
    end
    if (hits + misses != 32'((responses - responses_at_reset) - (fault_responses - faults_at_reset))) begin
      fail($sformatf("HITS %0d + MISSES %0d, %0d responses without a fault since reset", hits, misses,
                     (responses - responses_at_reset) - (fault_responses - faults_at_reset)));
    end
    if (l2_reads_at_reset != l2.reads && walks == 0) fail("WALKS is 0 after walks on the L2 port");
  endtask

  // Bring-up: both resets, then ROOT registers for the harts' ASIDs
  task automatic bring_up(bit [3:0] asid_index[8]);
    preset_grace = 2;
    presetn = 0;
    rst_drive = 0;
    wait_cycles(RST_CYCLES + 2);
    presetn = 1;
    rst_drive = 1;
    wait_cycles(2);
    for (int hart = 0; hart < 8; hart++) set_root(hart, asid_index[hart]);
  endtask

  task automatic program_roots(bit [3:0] asid_index[8]);
    for (int hart = 0; hart < 8; hart++) set_root(hart, asid_index[hart]);
  endtask

  // Helpers of the tests
  bit stop_traffic = 0;

  task automatic traffic_until_stopped();
    while (!stop_traffic) random_traffic(1);
  endtask

  function automatic int hart_of_read(bit [38:0] addr);
    int asid;
    if (!tables.page_asid.exists(addr[38:12])) return -1;
    asid = tables.page_asid[addr[38:12]];
    for (int hart = 0; hart < 8; hart++) if (hart_asid[hart] == asid) return hart;
    return -1;
  endfunction

  function automatic bit [26:0] page_in_bank(bit [26:0] pool[$], int bank, int skip = 0);
    foreach (pool[k]) begin
      if (bank_of(pool[k]) != bank) continue;
      if (skip == 0) return pool[k];
      skip--;
    end
    return '1;
  endfunction

  task automatic new_instruction(int hart);
    int waited;
    waited = 0;
    while (!next_instruction(hart)) begin
      @(tick);
      if (++waited > 2000) begin
        fail($sformatf("hart %0d instruction tags stay in use", hart));
        return;
      end
    end
  endtask

  task automatic warm(int hart, bit [26:0] vpn);
    int key;
    send_one(int'(bank_of(vpn)), hart, vpn, 0, key);
  endtask

  task automatic expect_hit_latency(int lane, int hart, bit [26:0] vpn, bit store, output int latency);
    int key;
    send_one(lane, hart, vpn, store, key);
    wait_answer(key);
    latency = int'(answered_at[key] - taken_at[key]);
    if (latency != HIT_LATENCY) begin
      fail($sformatf("hit to bank %0d (vpn 0x%0h) answered after %0d cycles, expected %0d", bank_of(vpn), vpn, latency, HIT_LATENCY));
    end
  endtask

  // Fresh 4 KiB pages in the level-2 regions 0x0E0 to 0x0FF, which no other table uses
  int fresh_count = 0;

  function automatic bit [26:0] fresh_page(int index, int bank);
    bit [26:0] page;
    page = {9'(12'h0E0 + fresh_count % 32), 9'(fresh_count / 32), 9'(fresh_count * 40 + 8)};
    page[2:0] = 3'(bank) ^ bank_of({page[26:3], 3'b000});
    fresh_count++;
    void'(tables.map(asid_value[index], asid_root[asid_value[index]], page, 0, random_ppn(), 8'hD7));
    return page;
  endfunction

  // Pages of one hart, eight lanes a bundle
  task automatic send_from(int hart, bit [26:0] pages[$]);
    bundle_t bundle;
    lane_req_t request;
    int lane;
    lane = 0;
    bundle.mask = '0;
    foreach (pages[k]) begin
      if (!make_request(hart, pages[k], 0, request)) begin
        new_instruction(hart);
        if (!make_request(hart, pages[k], 0, request)) fail("testbench: no tag for send_from");
      end
      bundle.mask[lane] = 1;
      bundle.lane[lane] = request;
      lane++;
      if (lane == 8) begin
        bundles.push_back(bundle);
        bundle.mask = '0;
        lane = 0;
      end
    end
    if (lane > 0) bundles.push_back(bundle);
  endtask

  // Pages of one hart whose leaf PTE was read or not since cursor, against what is expected
  function automatic void expect_walks(string step, int cursor, int hart, bit [26:0] pages[$], bit walked);
    int wrong;
    bit read[bit [38:0]];
    wrong = 0;
    for (int k = cursor; k < l2.log.size(); k++) read[l2.log[k].addr] = 1;
    foreach (pages[k]) begin
      if (read.exists(leaf_addr(hart_asid[hart], pages[k])) == walked) continue;
      if (wrong < 4) begin
        fail($sformatf("%s: vpn 0x%0h of ASID %0d (bank %0d, set %0d) %s", step, pages[k], hart_asid[hart], bank_of(pages[k]),
                       pages[k][9:3], walked ? "hit, expected a walk" : "walked, expected a hit"));
      end
      wrong++;
    end
    if (wrong > 0) $display("%s: %0d of %0d pages wrong", step, wrong, pages.size());
  endfunction

  // Cache pages of three harts and check that they hit. A later step removes them and checks that every one walks
  // again with expect_all_walk. No set of a bank gets more than two of these pages, so all of them fit.
  bit [26:0] cached_pages[3][$];
  int        cached_hart[3];
  int        set_count[8][128];

  function automatic void spread_pages(int list, bit [26:0] pool[$], int limit);
    foreach (pool[k]) begin
      if (cached_pages[list].size() >= limit) return;
      if (set_count[bank_of(pool[k])][pool[k][9:3]] >= 2) continue;
      set_count[bank_of(pool[k])][pool[k][9:3]]++;
      cached_pages[list].push_back(pool[k]);
    end
  endfunction

  // One page in every set of every bank, all under two level-0 tables of region 0x0DC, so that after the first
  // walks the walk cache leaves one L2 read per page
  bit [26:0] grid_pages[int][$];

  function automatic void make_grid(int index);
    bit [26:0] page;
    if (grid_pages.exists(index)) return;
    for (int half = 0; half < 2; half++) begin
      for (int set = 0; set < 64; set++) begin
        for (int bank = 0; bank < 8; bank++) begin
          page = {9'h0DC, 9'(half), 6'(set), 3'b000};
          page[2:0] = 3'(bank) ^ bank_of(page);
          void'(tables.map(asid_value[index], asid_root[asid_value[index]], page, 0, random_ppn(), 8'hD7));
          grid_pages[index].push_back(page);
        end
      end
    end
  endfunction

  // With with_grid set, the first hart's list is its grid
  task automatic cache_pages(int harts[3], bit with_global, bit with_grid = 0);
    int cursor;
    int index;
    for (int b = 0; b < 8; b++) for (int s = 0; s < 128; s++) set_count[b][s] = 0;
    for (int k = 0; k < 3; k++) begin
      cached_hart[k] = harts[k];
      cached_pages[k].delete();
      index = index_of_asid(hart_asid[harts[k]]);
      if (k == 0 && with_grid) begin
        make_grid(index);
        cached_pages[k] = grid_pages[index];
        foreach (cached_pages[k][n]) set_count[bank_of(cached_pages[k][n])][cached_pages[k][n][9:3]]++;
        continue;
      end
      if (k == 2 && with_global) spread_pages(k, pool_global, 32);
      else spread_pages(k, pool_main[index], 32);
      for (int b = 0; b < 8; b++) spread_pages(k, bank_pages[index][b], 32 + 4 * (b + 1));
    end
    for (int k = 0; k < 3; k++) send_from(cached_hart[k], cached_pages[k]);
    wait_idle();
    cursor = l2.log.size();
    for (int k = 0; k < 3; k++) send_from(cached_hart[k], cached_pages[k]);
    wait_idle();
    for (int k = 0; k < 3; k++) expect_walks("cached pages sent again", cursor, cached_hart[k], cached_pages[k], 0);
  endtask

  task automatic expect_all_walk(string step);
    int cursor;
    cursor = l2.log.size();
    for (int k = 0; k < 3; k++) send_from(cached_hart[k], cached_pages[k]);
    wait_idle();
    for (int k = 0; k < 3; k++) expect_walks(step, cursor, cached_hart[k], cached_pages[k], 1);
  endtask

  // Every lane on one bank with misses to distinct pages, which fills the bank queue and the miss-merge table.
  // Returns the cycles in which a bundle was offered with vu_req_ready low.
  task automatic flood_bank(int hart, int bank, int bundle_count, bit with_hits, output int stalled);
    bundle_t bundle;
    lane_req_t request;
    int index;
    index = index_of_asid(hart_asid[hart]);
    new_instruction(hart);
    for (int k = 0; k < bundle_count; k++) begin
      bundle.mask = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (!make_request(hart, (with_hits && lane % 2 == 1) ? bank_pages[index][bank][lane % 4] : fresh_page(index, bank),
                          lane % 3 == 0, request)) begin
          continue;
        end
        bundle.mask[lane] = 1;
        bundle.lane[lane] = request;
      end
      bundles.push_back(bundle);
    end
    stalled = 0;
    while (bundles.size() > 0) begin
      @(tick);
      if (vu_req_ready !== 1 && rst_n) stalled++;
    end
  endtask

  // Misses of every bank but hit_bank answered on one lane at about the same time, so the response buffers fill.
  // Once the answers start, hits to hit_bank follow on the same lane, so that bank must hold its lookups back.
  // The hit pages are the first two of bank_pages, which the caller has warmed.
  task automatic response_burst(int hart, int lane, int per_bank, int hit_bank, int hit_count, output int translations,
                                output int walks);
    int run;
    int longest;
    int index;
    int waited;
    bundle_t bundle;
    lane_req_t request;
    bit [26:0] page[8];
    index = index_of_asid(hart_asid[hart]);
    translations = 0;
    walks = 0;
    for (int b = 0; b < 8; b++) page[b] = fresh_page(index, b);
    new_instruction(hart);
    bundle.mask = 8'(1 << lane);
    for (int k = 0; k < per_bank; k++) begin
      for (int b = 0; b < 8; b++) begin
        if (b == hit_bank) continue;
        if (!make_request(hart, page[b], k % 2, request)) begin
          new_instruction(hart);
          void'(make_request(hart, page[b], k % 2, request));
        end
        bundle.lane[lane] = request;
        bundles.push_back(bundle);
        translations++;
        if (k == 0) walks++;
      end
    end
    waited = 0;
    while ((bundles.size() > 0 || !vu_rsp_valid[lane]) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("no response on lane %0d within 2000 cycles of a burst of misses", lane));
    for (int k = 0; k < hit_count; k++) begin
      if (!make_request(hart, bank_pages[index][hit_bank][k % 2], k % 3 == 0, request)) begin
        new_instruction(hart);
        void'(make_request(hart, bank_pages[index][hit_bank][k % 2], k % 3 == 0, request));
      end
      bundle.lane[lane] = request;
      bundles.push_back(bundle);
      translations++;
    end
    run = 0;
    longest = 0;
    while (bundles.size() > 0 || open_keys.size() > 0) begin
      @(tick);
      run = vu_rsp_valid[lane] ? run + 1 : 0;
      if (run > longest) longest = run;
    end
    wait_idle();
    $display("burst of %0d responses on lane %0d, hits to bank %0d: at most %0d in a row", translations, lane, hit_bank, longest);
  endtask

  // Pairs of hits to an idle probe bank while other banks answer on the busy lane: one on the busy lane, and a
  // cycle later one on a quiet lane. The first is the probe bank's older offer. An older offer that has lost its
  // lane three cycles running goes first, in round robin with other such offers, so the busy lane grants the
  // offer within three cycles and one round of the banks that want that lane, inside two rounds. The second is
  // the younger offer and the only one for the quiet lane, so it leaves at once unless the first leaves in that
  // cycle.
  //
  // The backlog banks first take misses from the busy lane, one page each. With sustain set the busy lane then
  // sends a hit to its backlog bank in every cycle, so after the walk's replays that bank stays behind and
  // answers the busy lane in every cycle. A filler lane keeps the bank fed while the busy lane sends a probe.
  // Without sustain the probes run while the replays of all the backlog banks are drained.
  localparam int PROBE_PAIRS = 8;

  task automatic busy_lane_probes(int busy, int quiet, int probe_bank, bit [7:0] backlog_banks, int per_bank, bit sustain);
    int hart;
    int probe_hart;
    int filler;
    int stream_bank;
    int open;
    int latency;
    int busy_limit;
    int cycles;
    int pairs;
    int busy_worst;
    int quiet_worst;
    int pair[2];
    int backlog[$];
    bit pair_open;
    bit started;
    longint next_pair;
    bundle_t bundle;
    bundle_t probe_bundle;
    lane_req_t request;
    bit [26:0] page[8];
    bit [26:0] hit[2];
    string how;
    hart = 0;
    probe_hart = 1;
    how = sustain ? " in every cycle" : "";
    filler = (busy + 1) % 8 == quiet ? (busy + 2) % 8 : (busy + 1) % 8;
    stream_bank = 0;
    for (int b = 0; b < 8; b++) if (backlog_banks[b]) stream_bank = b;
    busy_limit = HIT_LATENCY + 2 * ($countones(backlog_banks) + 1);
    hit[0] = bank_pages[1][probe_bank][0];
    hit[1] = bank_pages[1][probe_bank][1];
    warm(probe_hart, hit[0]);
    warm(probe_hart, hit[1]);
    warm(hart, bank_pages[1][stream_bank][0]);
    warm(hart, bank_pages[1][stream_bank][1]);
    wait_idle();

    // Misses on the busy lane, in one instruction
    for (int b = 0; b < 8; b++) page[b] = fresh_page(1, b);
    new_instruction(hart);
    elem_limit[hart] = 256;
    bundle.mask = 8'(1 << busy);
    for (int k = 0; k < per_bank; k++) begin
      for (int b = 0; b < 8; b++) begin
        if (!backlog_banks[b]) continue;
        void'(make_request(hart, page[b], 0, request));
        bundle.lane[busy] = request;
        bundles.push_back(bundle);
        backlog.push_back(key_of(request.hart, request.id, request.elem));
        answered_at[backlog[$]] = -1;
      end
    end

    // Probe pairs, one at a time, at a random phase
    pairs = 0;
    busy_worst = 0;
    quiet_worst = 0;
    pair_open = 0;
    started = 0;
    next_pair = 0;
    cycles = 0;
    forever begin
      open = 0;
      foreach (backlog[k]) if (answered_at[backlog[k]] < 0) open++;
      if (!started) started = sustain ? open == 0 : open < backlog.size();
      if (pair_open && answered_at[pair[0]] >= 0 && answered_at[pair[1]] >= 0) begin
        latency = int'(answered_at[pair[0]] - taken_at[pair[0]]);
        if (latency > busy_limit) begin
          fail($sformatf("hit to bank %0d on lane %0d, busy with banks 0x%02h, answered after %0d cycles, expected at most %0d",
                         probe_bank, busy, backlog_banks, latency, busy_limit));
        end
        if (latency > busy_worst) busy_worst = latency;
        latency = int'(answered_at[pair[1]] - taken_at[pair[1]]);
        if (latency > HIT_LATENCY + 1) begin
          fail($sformatf("hit to bank %0d on quiet lane %0d, a cycle after one on busy lane %0d, answered after %0d cycles, expected at most %0d",
                         probe_bank, quiet, busy, latency, HIT_LATENCY + 1));
        end
        if (latency > quiet_worst) quiet_worst = latency;
        pair_open = 0;
        pairs++;
        next_pair = cyc + $urandom_range(7, 0);
      end
      if (!pair_open && (sustain ? pairs >= PROBE_PAIRS : started && open == 0)) break;
      cycles++;
      if (cycles > 3000 || finished) begin
        fail($sformatf("probes of bank %0d beside busy lane %0d not done after 3000 cycles", probe_bank, busy));
        break;
      end

      while (bundles.size() < 2) begin
        bundle.mask = '0;
        if (sustain) begin
          if (!make_request(hart, bank_pages[1][stream_bank][cycles % 2], 0, request)) break;
          bundle.mask[busy] = 1;
          bundle.lane[busy] = request;
        end
        if (started && !pair_open && cyc >= next_pair && next_instruction(probe_hart)) begin
          elem_limit[probe_hart] = 2;
          probe_bundle.mask = 8'(1 << busy);
          void'(make_request(probe_hart, hit[0], 0, request));
          probe_bundle.lane[busy] = request;
          pair[0] = key_of(request.hart, request.id, request.elem);
          if (bundle.mask[busy]) begin
            probe_bundle.mask[filler] = 1;
            probe_bundle.lane[filler] = bundle.lane[busy];
          end
          bundles.push_back(probe_bundle);
          void'(make_request(probe_hart, hit[1], 0, request));
          bundle.mask[quiet] = 1;
          bundle.lane[quiet] = request;
          pair[1] = key_of(request.hart, request.id, request.elem);
          answered_at[pair[0]] = -1;
          answered_at[pair[1]] = -1;
          pair_open = 1;
          if (sustain) begin
            if (make_request(hart, bank_pages[1][stream_bank][cycles % 2], 0, request)) bundle.lane[busy] = request;
            else bundle.mask[busy] = 0;
          end
        end
        if (bundle.mask == '0) break;
        bundles.push_back(bundle);
      end
      @(tick);
    end
    wait_idle();
    $display("lane %0d answered by banks 0x%02h%0s, bank %0d probed with lane %0d: %0d pairs, at most %0d cycles on the busy lane (limit %0d) and %0d on the quiet lane",
             busy, backlog_banks, how, probe_bank, quiet, pairs, busy_worst, busy_limit, quiet_worst);
  endtask

  // Sustained distinct-bank hits, then the isolated hit latency, then mixed traffic
  task automatic test_workload();
    bit [3:0] asid_index[8];
    bundle_t bundle;
    lane_req_t request;
    int index;
    int hart;
    int bank;
    int window_start;
    int window_cycles;
    longint counted;
    int latency;
    int worst;
    real peak;
    for (int h = 0; h < 8; h++) asid_index[h] = 4'(1 + h / 2);
    bring_up(asid_index);
    l2.latency_min = 4;
    l2.latency_max = 24;
    l2.credit_delay_max = 2;
    ack_percent = 50;

    // Warm-up
    for (int k = 1; k <= 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_pages[k][b].size() < 4) fail($sformatf("testbench: ASID index %0d has too few pages in bank %0d", k, b));
        for (int page = 0; page < 4; page++) begin
          bundle.mask = '0;
          if (make_request(2 * (k - 1), bank_pages[k][b][page], 0, request)) begin
            bundle.mask[b] = 1;
            bundle.lane[b] = request;
            bundles.push_back(bundle);
          end
        end
      end
    end
    wait_idle();

    // Eight lanes to eight banks every cycle
    window_start = 60;
    window_cycles = 256;
    counted = 0;
    for (int t = 0; t < window_start + window_cycles + 40; t++) begin
      while (bundles.size() < 2) begin
        bundle.mask = '0;
        for (int lane = 0; lane < 8; lane++) begin
          bank = (lane + t + bundles.size()) % 8;
          hart = (lane + t / 8) % 8;
          index = 1 + hart / 2;
          if (!make_request(hart, bank_pages[index][bank][$urandom_range(3, 0)], $urandom_range(99, 0) < 20, request)) continue;
          bundle.mask[lane] = 1;
          bundle.lane[lane] = request;
        end
        bundles.push_back(bundle);
      end
      @(tick);
      if (t >= window_start && t < window_start + window_cycles) counted += responses_this_cycle;
    end
    peak = real'(counted) / real'(window_cycles);
    $display("FIGURE peak_translations_per_cycle %0.3f", peak);
    wait_idle();

    // Isolated hits, every bank
    worst = 0;
    for (int b = 0; b < 8; b++) begin
      expect_hit_latency(b, 0, bank_pages[1][b][0], 0, latency);
      $display("bank %0d hit latency %0d", b, latency);
      if (b >= 6 && latency > worst) worst = latency;
      wait_cycles(4);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Mixed traffic
    lane_percent = 70;
    fault_percent = 3;
    store_percent = 25;
    random_traffic(1500);
  endtask

  // Random mixes against the reference model
  task automatic test_random(int seed);
    bit [3:0] asid_index[8];
    bit [31:0] hits0;
    bit [31:0] misses0;
    bit [31:0] walks0;
    bit [31:0] faults0;
    longint responses0;
    longint faults_seen0;
    longint reads0;
    int cycles;
    case (seed % 3)
      1: asid_index = '{1, 2, 3, 4, 5, 6, 1, 2};
      2: asid_index = '{1, 1, 2, 2, 3, 3, 4, 4};
      default: asid_index = '{1, 2, 3, 4, 5, 6, 7, 8};
    endcase
    bring_up(asid_index);
    cycles = 3000;
    case (seed % 3)
      1: begin
        l2.latency_min = 1;
        l2.latency_max = 92;
        l2.credit_delay_max = 10;
        lane_percent = 40;
        fault_percent = 8;
      end
      2: begin
        l2.latency_min = 1;
        l2.latency_max = 40;
        l2.credit_delay_max = 3;
        lane_percent = 60;
        fault_percent = 25;
        ack_percent = 15;
      end
      default: begin
        l2.latency_min = 20;
        l2.latency_max = 92;
        l2.credit_delay_max = 30;
        lane_percent = 80;
        fault_percent = 5;
        hot_pages = 6;
        max_elems = 64;
      end
    endcase
    read_counters(hits0, misses0, walks0, faults0);
    if ({hits0, misses0, walks0, faults0} != 0) fail("counters not 0 after reset");
    responses0 = responses;
    faults_seen0 = fault_responses;
    reads0 = l2.reads;
    random_traffic(cycles);
    wait_idle();
    wait_faults_clear();
    check_counters_after(hits0, misses0, walks0, faults0, responses0, faults_seen0, reads0);
  endtask

  // Change leaf PTEs of one ASID (or of the global pages), with the change window open
  task automatic change_leaves(int index, bit global_pages, int count);
    bit [26:0] vpn;
    bit [38:0] addr;
    bit [26:0] table_page;
    bit [63:0] pte;
    int asid;
    int key_list[$];
    tables.snapshot();
    window_open = 1;
    window_all = global_pages;
    window_asid = asid_value[index];
    for (int k = 0; k < count; k++) begin
      vpn = global_pages ? pool_global[k] : pool_main[index][k * 3];
      table_page = asid_root[asid_value[global_pages ? 0 : index]];
      for (int level = 2; level > 0; level--) begin
        pte = tables.read(pte_addr(table_page, vpn, level));
        table_page = pte[36:10];
      end
      tables.mem[pte_addr(table_page, vpn, 0)] = make_pte(random_ppn(), k % 4 == 3 ? 8'h53 : 8'hD7);
    end

    // Requests already taken may get the old or the new translation
    foreach (open_keys[key]) begin
      if (!global_pages && book[key].asid != window_asid) continue;
      book[key].outcome[1] = book[key].outcome[0];
      book[key].outcome[0] = predict_one(book[key].asid, book[key].vpn, book[key].store, 0);
      book[key].choices = 2;
    end
  endtask

  task automatic start_inv(int hart, int index, bit all);
    inv_request[hart] = 1;
    inv_request_asid[hart] = asid_value[index];
    inv_request_all[hart] = all;
    @(tick);
  endtask

  // One hit a cycle on one lane to a cached page while another hart's invalidation scans the banks. The scan
  // takes 64 of the bank's lookup slots in a row, so no gap between responses may be longer.
  task automatic scan_gap(int hart, bit [26:0] page, int inv_hart);
    bundle_t bundle;
    lane_req_t request;
    int key;
    int gap;
    int longest;
    send_one(0, hart, page, 0, key);
    wait_idle();
    new_instruction(hart);
    elem_limit[hart] = 160;
    bundle.mask = 8'h01;
    for (int k = 0; k < 160; k++) begin
      if (!make_request(hart, page, 0, request)) fail("testbench: no tag for scan_gap");
      bundle.lane[0] = request;
      bundles.push_back(bundle);
    end
    wait_cycles(30);
    start_inv(inv_hart, index_of_asid(hart_asid[inv_hart]), 0);
    gap = 0;
    longest = 0;
    while (bundles.size() > 0 || open_keys.size() > 0) begin
      @(tick);
      gap = vu_rsp_valid[0] ? 0 : gap + 1;
      if (gap > longest) longest = gap;
    end
    $display("hits on one lane across an invalidation scan: longest gap %0d cycles", longest);
    if (longest > 64) fail($sformatf("hits to bank %0d stopped for %0d cycles across an invalidation scan of 64", bank_of(page), longest));
    wait_inv_done();
  endtask

  // Invalidation in mid-traffic
  task automatic test_invalidate();
    bit [3:0] asid_index[8];
    bit [26:0] global_page;
    bit [26:0] own_page;
    bit [26:0] other_page;
    longint reads0;
    int latency;
    int key;
    asid_index = '{1, 1, 2, 2, 3, 3, 4, 4};
    bring_up(asid_index);
    l2.latency_min = 5;
    l2.latency_max = 60;
    l2.credit_delay_max = 4;
    lane_percent = 50;
    fault_percent = 4;
    hot_pages = 4;
    random_traffic(500);

    // Review case 2: by ASID, with merged misses and buffered hits in flight
    change_leaves(1, 0, 12);
    start_inv(5, 1, 0);
    random_traffic(400);
    wait_inv_done();
    random_traffic(300);

    // Global entries survive an invalidation by ASID
    wait_idle();
    global_page = pool_global[20];
    own_page = bank_pages[1][2][0];
    other_page = bank_pages[2][3][0];
    send_one(0, 0, global_page, 0, key);
    wait_answer(key);
    send_one(1, 0, own_page, 0, key);
    wait_answer(key);
    send_one(2, 2, other_page, 0, key);
    wait_answer(key);
    wait_cycles(4);
    start_inv(3, 1, 0);
    wait_inv_done();
    wait_cycles(2);
    reads0 = l2.reads;
    expect_hit_latency(0, 1, global_page, 0, latency);
    expect_hit_latency(2, 3, other_page, 0, latency);
    if (l2.reads != reads0) fail("global or other-ASID entry walked again after an invalidation by ASID");
    send_one(1, 1, own_page, 0, key);
    wait_answer(key);
    if (l2.reads == reads0) fail("entry of the invalidated ASID still hit after hart_inv_done");

    // Hits streamed into one bank across an invalidation of another ASID
    scan_gap(0, bank_pages[1][0][0], 2);

    // Next invalidation pulsed in the cycle of hart_inv_done
    send_one(1, 0, own_page, 0, key);
    wait_answer(key);
    wait_cycles(4);
    inv_chain[4] = 1;
    inv_chain_asid[4] = asid_value[1];
    start_inv(4, 3, 0);
    wait_inv_done();
    if (inv_chain[4]) fail("testbench: hart 4 invalidation chain not started");
    wait_cycles(2);
    reads0 = l2.reads;
    send_one(1, 1, own_page, 0, key);
    wait_answer(key);
    if (l2.reads == reads0) fail("invalidation pulsed in the cycle of hart_inv_done left its ASID's entry in place");

    // Every ASID, global pages changed
    random_traffic(200);
    change_leaves(0, 1, 6);
    start_inv(2, 0, 1);
    random_traffic(300);
    wait_inv_done();
    random_traffic(200);

    // Two harts together, and a pulse while one is running
    start_inv(0, 1, 0);
    inv_request[1] = 1;
    inv_request_asid[1] = asid_value[2];
    inv_request_all[1] = 0;
    random_traffic(3);
    start_inv(0, 3, 0);
    random_traffic(100);
    wait_inv_done();
    random_traffic(300);

    // Full sets in every bank and macro, then one ASID removed
    wait_idle();
    full_set_invalidation();
    random_traffic(200);

    // Every ASID removed: every cached page walks again, global pages included
    wait_idle();
    l2.latency_min = 2;
    l2.latency_max = 6;
    l2.credit_delay_max = 0;
    start_inv(6, 0, 1);
    wait_inv_done();
    cache_pages('{0, 2, 4}, 1, 1);
    start_inv(6, 0, 1);
    wait_inv_done();
    wait_cycles(2);
    expect_all_walk("after an invalidation of every ASID");

    // Harts 0 to 5 invalidate again in the cycle of each hart_inv_done while hart 7's invalidation waits
    inv_storm(12);

    stale_walks();
    stopped_stale_walks();
    random_traffic(200);
  endtask

  // Eight walks of hart 0, of which the six youngest have slow first reads, are marked stale and then stopped by a
  // miss of hart 2. Their requests walk again quickly, so hart_inv_done must wait for the stopped slots' reads.
  // In the last round only the two youngest reads are slow, so the other stopped slots free early, every request
  // is answered long before those two reads return, and only the stopped slots hold hart_inv_done back.
  task automatic stopped_stale_walks();
    bit [26:0] pages[$];
    int cursor;
    int waited;
    int key;
    l2.latency_min = 2;
    l2.latency_max = 2;
    l2.credit_delay_max = 0;
    for (int round = 0; round < 3; round++) begin
      wait_idle();
      if (round < 2) l2.latency_plan = '{20, 20, 100, 100, 100, 100, 100, 100};
      else l2.latency_plan = '{20, 20, 20, 20, 20, 20, 100, 100};
      cursor = l2.log.size();
      pages.delete();
      for (int k = 0; k < 8; k++) pages.push_back(pool_cold[1][8 * round + k]);
      send_from(0, pages);
      waited = 0;
      while (l2.log.size() < cursor + 8 && waited < 200) begin
        @(tick);
        waited++;
      end
      if (l2.log.size() < cursor + 8) fail($sformatf("eight cold misses of hart 0 made %0d L2 reads in 200 cycles", l2.log.size() - cursor));
      start_inv(7, 1, round % 2);
      send_one(0, 2, pool_cold[2][round], 0, key);
      wait_inv_done();
      $display("stale walks stopped: hart_inv_done after %0d cycles", inv_done_at[7] - inv_start[7]);
    end
    wait_idle();
    l2.latency_plan.delete();
    l2.latency_min = 5;
    l2.latency_max = 60;
    l2.credit_delay_max = 4;
  endtask

  // Every invalidation must finish within INV_TIMEOUT, which the monitor checks, so hart 7 must not wait for all
  // of the others' repeated invalidations
  task automatic inv_storm(int rounds);
    int left[6];
    longint start;
    for (int hart = 0; hart < 6; hart++) begin
      left[hart] = rounds;
      inv_request[hart] = 1;
      inv_request_asid[hart] = asid_value[1 + hart % 4];
      inv_request_all[hart] = 0;
    end
    @(tick);
    start_inv(7, 2, 0);
    start = cyc;
    while (inv_busy[7] || inv_request[7]) begin
      for (int hart = 0; hart < 6; hart++) begin
        if (!inv_busy[hart] || inv_chain[hart] || left[hart] == 0) continue;
        inv_chain[hart] = 1;
        inv_chain_asid[hart] = asid_value[1 + (hart + left[hart]) % 4];
        left[hart]--;
      end
      @(tick);
    end
    $display("hart 7 invalidation among repeated ones: done after %0d cycles", inv_done_at[7] - start);
    wait_inv_done();
  endtask

  // Invalidation started at each level of eight walks of its ASID. Those walks are stale, so hart_inv_done
  // must wait for their reads, and a page that they fetched must walk again afterwards.
  task automatic stale_walks();
    int offsets[4];
    bit [26:0] pages[$];
    int cursor;
    offsets = '{3, 70, 160, 250};
    l2.latency_min = 90;
    l2.latency_max = 100;
    l2.credit_delay_max = 0;
    foreach (offsets[step]) begin
      pages.delete();
      for (int b = 0; b < 8; b++) pages.push_back(fresh_page(1, b));
      send_from(0, pages);
      while (bundles.size() > 0) @(tick);
      wait_cycles(offsets[step]);
      start_inv(7, 1, step % 2);
      wait_inv_done();
      $display("invalidation %0d cycles into eight walks: done after %0d cycles", offsets[step], inv_done_at[7] - inv_start[7]);
      wait_idle();
      cursor = l2.log.size();
      send_from(0, pages);
      wait_idle();
      expect_walks($sformatf("invalidation %0d cycles into a walk", offsets[step]), cursor, 0, pages, 1);
    end
    l2.latency_min = 5;
    l2.latency_max = 60;
    l2.credit_delay_max = 4;
  endtask

  // Level-0 PTE address of a 4 KiB page
  function automatic bit [38:0] leaf_addr(bit [8:0] asid, bit [26:0] vpn);
    bit [63:0] pte;
    bit [26:0] table_page;
    table_page = asid_root[asid];
    for (int level = 2; level > 0; level--) begin
      pte = tables.read(pte_addr(table_page, vpn, level));
      table_page = pte[36:10];
    end
    return pte_addr(table_page, vpn, 0);
  endfunction

  function automatic bit leaf_read_since(int cursor, bit [8:0] asid, bit [26:0] vpn);
    bit [38:0] addr;
    addr = leaf_addr(asid, vpn);
    for (int k = cursor; k < l2.log.size(); k++) if (l2.log[k].addr == addr) return 1;
    return 0;
  endfunction

  task automatic send_pages(bit [26:0] pages[$], int owner[$], int index_wanted);
    bundle_t bundle;
    lane_req_t request;
    int lane;
    lane = 0;
    bundle.mask = '0;
    foreach (pages[k]) begin
      if (index_wanted >= 0 && owner[k] != index_wanted) continue;
      if (!make_request(owner[k] == 1 ? 0 : 2, pages[k], 0, request)) fail("testbench: no tag for send_pages");
      bundle.mask[lane] = 1;
      bundle.lane[lane] = request;
      lane++;
      if (lane == 8) begin
        bundles.push_back(bundle);
        bundle.mask = '0;
        lane = 0;
      end
    end
    if (lane > 0) bundles.push_back(bundle);
    wait_idle();
  endtask

  // Four pages of ASID indices 1 and 2 fill each of two sets, one per macro, in every bank. The ways of one
  // set are filled one at a time so that no two misses pick a victim together. A set of four ways must then
  // hold all four, and an invalidation of ASID index 1 must remove exactly its pages.
  // Every set is emptied first. From a set with some ways still valid, the first fills can take both invalid
  // ways of one pair, and the tree then hands the fourth fill one of them.
  task automatic full_set_invalidation();
    bit [26:0] pages[$];
    int owner[$];
    bit [26:0] base;
    bit [26:0] way_pages[$];
    int way_owner[$];
    int cursor;
    start_inv(4, 0, 1);
    wait_inv_done();
    for (int way = 0; way < 4; way++) begin
      way_pages.delete();
      way_owner.delete();
      for (int b = 0; b < 8; b++) begin
        for (int half = 0; half < 2; half++) begin
          base = bank_pages[1][b][0] ^ 27'(half << 9) ^ 27'(half);
          way_pages.push_back(same_set_page(base, 20 + (b * 2 + half) * 4 + way, 1 + way % 2));
          way_owner.push_back(1 + way % 2);
        end
      end
      send_pages(way_pages, way_owner, -1);
      foreach (way_pages[k]) begin
        pages.push_back(way_pages[k]);
        owner.push_back(way_owner[k]);
      end
    end

    cursor = l2.log.size();
    send_pages(pages, owner, -1);
    foreach (pages[k]) begin
      if (leaf_read_since(cursor, asid_value[owner[k]], pages[k])) begin
        fail($sformatf("vpn 0x%0h (bank %0d, set %0d) walked again after the four ways of its set were filled", pages[k],
                       bank_of(pages[k]), pages[k][9:3]));
      end
    end

    start_inv(4, 1, 0);
    wait_inv_done();
    wait_cycles(2);
    cursor = l2.log.size();
    send_pages(pages, owner, 2);
    send_pages(pages, owner, 1);
    foreach (pages[k]) begin
      if (leaf_read_since(cursor, asid_value[owner[k]], pages[k]) != (owner[k] == 1)) begin
        fail($sformatf("vpn 0x%0h of ASID %0d (bank %0d, set %0d) %s the invalidation of ASID %0d", pages[k], asid_value[owner[k]],
                       bank_of(pages[k]), pages[k][9:3], owner[k] == 1 ? "still hit after" : "was removed by", asid_value[1]));
      end
    end
  endtask

  // Walk fairness
  task automatic fill_slots(int hart, int count, int first_page, output longint issue[$], output int ids[$]);
    bundle_t bundle;
    lane_req_t request;
    int start;
    int waited;
    int index;
    index = index_of_asid(hart_asid[hart]);
    start = l2.log.size();
    bundle.mask = '0;
    for (int k = 0; k < count; k++) begin
      if (!make_request(hart, pool_cold[index][first_page + k], 0, request)) fail("testbench: no tag for fill_slots");
      bundle.mask[k] = 1;
      bundle.lane[k] = request;
    end
    bundles.push_back(bundle);
    waited = 0;
    l2.max_held = 0;
    while (l2.held < count) begin
      @(tick);
      if (++waited > 150) begin
        fail($sformatf("hart %0d alone reached at most %0d walks in flight, expected %0d", hart, l2.max_held, count));
        break;
      end
    end
    issue.delete();
    ids.delete();
    for (int k = start; k < l2.log.size(); k++) begin
      issue.push_back(l2.log[k].cycle);
      ids.push_back(l2.log[k].id);
    end
  endtask

  // After the waiting harts' misses are taken in cycle taken_cycle: the busy hart keeps at most its two oldest walks,
  // and each waiting hart gets a slot soon after the first stopped read returns.
  task automatic check_fair(int busy_hart, longint taken_cycle, int ids[$], longint issue[$], int waiting_mask);
    int seen_mask;
    int cursor;
    int owner;
    longint deadline;
    longint limit;
    cursor = l2.log.size();
    seen_mask = 0;
    deadline = issue.size() > 2 ? issue[2] + 30 + 14 : taken_cycle + 60;
    if (deadline < taken_cycle + 40) deadline = taken_cycle + 40;
    limit = deadline + 200;
    while (seen_mask != waiting_mask && cyc < limit) begin
      @(tick);
      while (cursor < l2.log.size()) begin
        owner = hart_of_read(l2.log[cursor].addr);
        if (owner == busy_hart && l2.log[cursor].cycle > taken_cycle + 16 && ids.size() > 1 &&
            l2.log[cursor].id != ids[0] && l2.log[cursor].id != ids[1]) begin
          fail($sformatf("hart %0d walk on slot %0d went on while another hart waited; only its two oldest (slots %0d, %0d) may",
                         busy_hart, l2.log[cursor].id, ids[0], ids[1]));
        end
        if (owner >= 0 && ((waiting_mask >> owner) & 1)) begin
          seen_mask |= 1 << owner;
          if (l2.log[cursor].cycle > deadline) begin
            fail($sformatf("hart %0d got its first walk slot in cycle %0d, later than cycle %0d", owner, l2.log[cursor].cycle, deadline));
          end
        end
        cursor++;
      end
    end
    if (seen_mask != waiting_mask) fail($sformatf("waiting harts (mask 0x%0h) got no walk slot", waiting_mask & ~seen_mask));
  endtask

  // Replacement in every set of every bank. Eight pages go into each set, one round at a time and with no
  // other access. Once the set is full, a pseudo-LRU fill takes the older way of the pair that the last fill
  // did not touch, so whatever the tree's state and the choice among invalid ways, the last four pages stay.
  // An invalidation of their ASID must then remove all four ways.
  // Sets of even and odd bit parity take their turns apart, so that while a set fills, every set one address
  // bit away holds still. A tree that read or wrote its neighbour's state would then pick a fixed way.
  task automatic replacement_sweep(int hart);
    bit [26:0] pages[2][8][$];
    bit [26:0] kept[$];
    bit [26:0] page;
    int index;
    int cursor;
    index = index_of_asid(hart_asid[hart]);
    for (int round = 0; round < 8; round++) begin
      for (int set = 0; set < 128; set++) begin
        for (int bank = 0; bank < 8; bank++) begin
          page = {9'h0D8, 8'(round), 7'(set), 3'b000};
          page[2:0] = 3'(bank) ^ bank_of(page);
          void'(tables.map(asid_value[index], asid_root[asid_value[index]], page, 0, random_ppn(), 8'hD7));
          pages[^7'(set)][round].push_back(page);
          if (round >= 4) kept.push_back(page);
        end
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int round = 0; round < 8; round++) begin
        send_from(hart, pages[parity][round]);
        wait_idle();
      end
    end

    cursor = l2.log.size();
    send_from(hart, kept);
    wait_idle();
    expect_walks("last four of eight pages filled into a set", cursor, hart, kept, 0);

    start_inv(hart, index, 0);
    wait_inv_done();
    wait_cycles(2);
    cursor = l2.log.size();
    send_from(hart, kept);
    wait_idle();
    expect_walks("full sets after an invalidation of their ASID", cursor, hart, kept, 1);
  endtask

  // Four misses to distinct pages in each of two banks walk together, one for each miss-merge entry. The L2
  // answers no read inside the window, so the eighth read can only come from the fourth entry of both banks.
  task automatic bank_walks_together(int hart);
    bundle_t bundle;
    lane_req_t request;
    int index;
    int waited;
    index = index_of_asid(hart_asid[hart]);
    l2.latency_min = 90;
    l2.latency_max = 90;
    l2.credit_delay_max = 0;
    for (int pair = 0; pair < 4; pair++) begin
      wait_idle();
      new_instruction(hart);
      bundle.mask = '1;
      for (int lane = 0; lane < 8; lane++) begin
        if (!make_request(hart, fresh_page(index, pair + 4 * (lane / 4)), 0, request)) begin
          fail("testbench: no tag for bank_walks_together");
        end
        bundle.lane[lane] = request;
      end
      bundles.push_back(bundle);
      waited = 0;
      while (l2.held < 8 && waited < 80) begin
        @(tick);
        waited++;
      end
      if (l2.held < 8) begin
        fail($sformatf("four misses to each of banks %0d and %0d had %0d L2 reads outstanding together, expected 8", pair, pair + 4,
                       l2.held));
      end
    end
    wait_idle();
  endtask

  // Requests to a page whose walk faults, spaced 0 to 7 cycles apart, while held other entries of the bank wait
  // on slow walks. Such an entry is never filled, so a request that misses just as the entry's last answer
  // leaves joins it, and the entry must stay until that request too is answered. A cold page follows each
  // request, so an entry freed too early would go to that page and answer the parked request with its PPN.
  task automatic fault_page_stream(int hart, int bank, int held);
    bundle_t bundle;
    lane_req_t request;
    bit [26:0] blocker;
    bit [26:0] target;
    bit [26:0] page;
    int index;
    index = index_of_asid(hart_asid[hart]);
    wait_idle();
    for (int k = 0; k < held; k++) begin
      blocker = fresh_page(index, bank);
      l2.page_latency[leaf_addr(asid_value[index], blocker) >> 12] = 100;
      void'(push_one(k, hart, blocker, 0));
    end
    // Region 0x0D4 has no level-2 PTE
    target = {9'h0D4, 15'(bank * 77 + held), 3'b000};
    target[2:0] = 3'(bank) ^ bank_of(target);
    wait_cycles(40);
    for (int gap = 0; gap < 8; gap++) begin
      for (int k = 0; k < 6; k++) begin
        page = k % 2 == 0 ? target : fresh_page(index, bank);
        bundle.mask = 8'(1 << (4 + held));
        if (!make_request(hart, page, k % 4 == 2, request)) begin
          new_instruction(hart);
          void'(make_request(hart, page, k % 4 == 2, request));
        end
        bundle.lane[4 + held] = request;
        bundles.push_back(bundle);
        bundle.mask = '0;
        repeat (gap) bundles.push_back(bundle);
      end
    end
    wait_idle();
    l2.page_latency.delete();
  endtask

  // The walk cache holds sixteen upper-level PTEs: here the level-2 pointer of one region and the level-1
  // pointers of fifteen tables under it. Once an invalidation of every ASID has emptied it, one walk through
  // each table, one at a time, fills it, and a second page of each table must then read only its leaf.
  task automatic walk_cache_capacity(int hart);
    bit [26:0] pages[2][$];
    bit [26:0] page;
    longint reads0;
    int index;
    int key;
    index = index_of_asid(hart_asid[hart]);
    for (int table_index = 0; table_index < 15; table_index++) begin
      for (int pass = 0; pass < 2; pass++) begin
        page = {9'h0D6, 9'(table_index), 9'(pass * 200 + table_index * 7)};
        void'(tables.map(asid_value[index], asid_root[asid_value[index]], page, 0, random_ppn(), 8'hD7));
        pages[pass].push_back(page);
      end
    end
    wait_idle();
    start_inv(hart, 0, 1);
    wait_inv_done();
    for (int pass = 0; pass < 2; pass++) begin
      reads0 = l2.reads;
      foreach (pages[pass][k]) begin
        send_one(k % 8, hart, pages[pass][k], 0, key);
        wait_answer(key);
      end
      $display("walk cache pass %0d: %0d L2 reads for %0d pages", pass, l2.reads - reads0, pages[pass].size());
    end
    if (l2.reads - reads0 != 15) fail($sformatf("15 pages under 15 cached tables made %0d L2 reads, expected 15", l2.reads - reads0));
  endtask

  // Every open request on vpn may get the translation through either leaf PTE
  function automatic void allow_both_leaves(bit [26:0] vpn, bit [38:0] leaf, bit [63:0] old_pte, bit [63:0] new_pte);
    bit [63:0] now_pte;
    now_pte = tables.mem[leaf];
    foreach (open_keys[key]) begin
      if (book[key].vpn != vpn || book[key].choices == 2) continue;
      tables.mem[leaf] = old_pte;
      book[key].outcome[0] = predict_one(book[key].asid, vpn, book[key].store, 0);
      tables.mem[leaf] = new_pte;
      book[key].outcome[1] = predict_one(book[key].asid, vpn, book[key].store, 0);
      book[key].choices = 2;
    end
    tables.mem[leaf] = now_pte;
  endfunction

  task automatic drain_both_leaves(bit [26:0] vpn, bit [38:0] leaf, bit [63:0] old_pte, bit [63:0] new_pte);
    int waited;
    waited = 0;
    while (bundles.size() > 0 || open_keys.size() > 0) begin
      @(tick);
      allow_both_leaves(vpn, leaf, old_pte, new_pte);
      if (++waited > 2000) begin
        fail($sformatf("requests on vpn 0x%0h of the global table not answered", vpn));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Harts 0 and 1, of two ASIDs, miss on a 2 MiB page of the global level-1 table, hart 1 offset cycles after
  // hart 0, so that each ASID may start a walk of its own. The L2 rewrites the leaf to a new PPN as it answers
  // the first read of it, so a second walk fills the new translation beside the old one. Until an invalidation
  // of every ASID, a lookup under either ASID or a third must then get the old or the new PPN. The offset runs
  // from 0 until the second request has found one walk only in three offsets in a row.
  task automatic global_leaf_change(bit [26:0] vpn, bit [26:0] old_ppn, bit [26:0] new_ppn);
    bundle_t bundle;
    lane_req_t request;
    bit [38:0] leaf;
    bit [63:0] old_pte;
    bit [63:0] new_pte;
    int cursor;
    int leaf_reads;
    int single;
    int double_walks;
    int offset;
    leaf = pte_addr(shared_table, vpn, 1);
    old_pte = make_pte({old_ppn[26:9], 9'd0}, 8'hD7);
    new_pte = make_pte({new_ppn[26:9], 9'd0}, 8'hD7);
    single = 0;
    double_walks = 0;
    for (offset = 0; single < 3 && offset < 64; offset++) begin
      tables.mem[leaf] = old_pte;
      l2.rewrite_addr = leaf;
      l2.rewrite_pte = new_pte;
      l2.rewrite_armed = 1;
      cursor = l2.log.size();

      // Hart 0, then hart 1 offset bundles later; the bundles between carry no lane
      bundle.mask = '0;
      for (int k = 0; k <= offset; k++) begin
        if (k == 0) begin
          new_instruction(0);
          void'(make_request(0, vpn, 0, request));
          bundle.mask[0] = 1;
          bundle.lane[0] = request;
        end
        if (k == offset) begin
          new_instruction(1);
          void'(make_request(1, vpn, 0, request));
          bundle.mask[1] = 1;
          bundle.lane[1] = request;
        end
        bundles.push_back(bundle);
        bundle.mask = '0;
      end
      drain_both_leaves(vpn, leaf, old_pte, new_pte);
      if (l2.rewrite_armed) fail($sformatf("testbench: no walk of vpn 0x%0h read its leaf", vpn));
      l2.rewrite_armed = 0;
      leaf_reads = 0;
      for (int k = cursor; k < l2.log.size(); k++) leaf_reads += l2.log[k].addr == leaf;
      if (leaf_reads >= 2) double_walks++;
      single = leaf_reads >= 2 ? 0 : single + 1;

      // Lookups under both walking ASIDs and a third, twice
      for (int round = 0; round < 2; round++) begin
        new_instruction(0);
        new_instruction(1);
        new_instruction(2);
        bundle.mask = 8'b0000_0111;
        for (int hart = 0; hart < 3; hart++) begin
          void'(make_request(hart, vpn, 0, request));
          bundle.lane[hart] = request;
        end
        bundles.push_back(bundle);
      end
      drain_both_leaves(vpn, leaf, old_pte, new_pte);

      start_inv(3, 0, 1);
      wait_inv_done();
    end
    $display("global 2 MiB page 0x%0h (bank %0d, set %0d) changed under two walks: %0d offsets, two walks at %0d of them",
             vpn, bank_of(vpn), vpn[9:3], offset, double_walks);
  endtask

  // ASID 0x0AA and each of its nine one-bit neighbours fill one page into an empty set of every bank, either
  // ASID first. The second fill compares the set with its own ASID, so it must take a way of its own and leave
  // the first ASID's entry valid. Both ASIDs must then hit in every bank, with no L2 read.
  task automatic near_asid_fills(int base_hart, int other_hart);
    localparam bit [8:0] BASE_ASID = 9'h0AA;
    bit [8:0] asid[2];
    int hart_of[2];
    bit [26:0] pages[$];
    bit [26:0] page;
    bit [26:0] ppn;
    int cursor;
    int set;
    int first;
    string step;

    // Own roots for the ten ASIDs
    for (int bit_index = -1; bit_index < 9; bit_index++) begin
      bit [8:0] value;
      value = bit_index < 0 ? BASE_ASID : BASE_ASID ^ 9'(1 << bit_index);
      if (asid_root.exists(value)) fail($sformatf("testbench: ASID %0d already has a root", value));
      asid_root[value] = tables.new_table(value, 2);
    end

    wait_idle();
    start_inv(base_hart, 0, 1);
    wait_inv_done();
    wait_cycles(2);
    apb_write(12'(base_hart * 4), {5'd0, asid_root[BASE_ASID]});
    hart_asid[base_hart] = BASE_ASID;
    mark_counters();

    set = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      asid[0] = BASE_ASID & ~9'(1 << bit_index);
      asid[1] = BASE_ASID | 9'(1 << bit_index);
      for (int k = 0; k < 2; k++) hart_of[k] = asid[k] == BASE_ASID ? base_hart : other_hart;
      apb_write(12'(other_hart * 4), {5'd0, asid_root[BASE_ASID ^ 9'(1 << bit_index)]});
      hart_asid[other_hart] = BASE_ASID ^ 9'(1 << bit_index);

      // The ASID with the bit set first, then the reverse
      for (int order = 0; order < 2; order++) begin
        pages.delete();
        for (int bank = 0; bank < 8; bank++) begin
          page = {9'h0D2, 8'd0, 7'(set), 3'b000};
          page[2:0] = 3'(bank) ^ bank_of(page);
          ppn = random_ppn();
          void'(tables.map(asid[0], asid_root[asid[0]], page, 0, ppn, 8'hD7));
          void'(tables.map(asid[1], asid_root[asid[1]], page, 0, ppn ^ 27'h0FF_FFFF, 8'hD7));
          pages.push_back(page);
        end
        set++;

        first = order == 0 ? 1 : 0;
        send_from(hart_of[first], pages);
        wait_idle();
        send_from(hart_of[1 - first], pages);
        wait_idle();

        cursor = l2.log.size();
        for (int k = 0; k < 2; k++) begin
          send_from(hart_of[k], pages);
          wait_idle();
        end
        step = $sformatf("pages of ASIDs %0d and %0d filled under %0d first", asid[0], asid[1], asid[first]);
        for (int k = 0; k < 2; k++) expect_walks(step, cursor, hart_of[k], pages, 0);
      end
    end
    expect_counters("fills of ASIDs one bit apart, then lookups of both", 18 * 16, 18 * 16, 18 * 16, 0);
    $display("ASIDs one bit apart from 0x%0h: %0d pages filled beside the other ASID's entry, then looked up under both",
             BASE_ASID, 18 * 8);
  endtask

  task automatic test_walks();
    bit [3:0] asid_index[8];
    longint issue[$];
    int ids[$];
    longint start;
    longint reads0;
    longint taken_cycle;
    bundle_t bundle;
    lane_req_t request;
    int key;
    int pair_a;
    int pair_b;
    asid_index = '{10, 11, 12, 13, 1, 2, 3, 4};
    bring_up(asid_index);
    l2.latency_min = 30;
    l2.latency_max = 30;
    l2.credit_delay_max = 0;

    // One hart alone keeps all eight slots
    reads0 = l2.reads;
    l2.max_held = 0;
    start = cyc;
    for (int k = 0; k < 16; k++) void'(push_one(k % 8, 0, pool_cold[10][k], 0));
    wait_idle();
    if (l2.reads - reads0 != 48) fail($sformatf("16 cold walks of one hart made %0d L2 reads, expected 48", l2.reads - reads0));
    if (l2.max_held != 8) fail($sformatf("one hart alone held %0d walks, expected 8", l2.max_held));
    if (cyc - start > 400) fail($sformatf("16 cold walks of one hart took %0d cycles", cyc - start));

    // Eight slots held, then a second hart misses
    fill_slots(0, 8, 16, issue, ids);
    taken_cycle = cyc;
    void'(push_one(0, 1, pool_cold[11][0], 0));
    check_fair(0, taken_cycle, ids, issue, 1 << 1);
    wait_idle();

    // Second hart's miss queued behind the first hart's miss in one bank
    pair_a = -1;
    pair_b = -1;
    for (int a = 8; a < 40 && pair_a < 0; a++) begin
      for (int b = 1; b < 38; b++) begin
        if (bank_of(pool_cold[12][a]) == bank_of(pool_cold[11][b])) begin
          pair_a = a;
          pair_b = b;
          break;
        end
      end
    end
    if (pair_a < 0) fail("testbench: no cold pages of two harts share a bank");
    fill_slots(2, 8, 0, issue, ids);
    taken_cycle = cyc;
    bundle.mask = 8'b0000_0001;
    if (!make_request(2, pool_cold[12][pair_a], 0, request)) fail("testbench: no tag");
    bundle.lane[0] = request;
    bundles.push_back(bundle);
    if (!make_request(1, pool_cold[11][pair_b], 0, request)) fail("testbench: no tag");
    bundle.lane[0] = request;
    bundles.push_back(bundle);
    check_fair(2, taken_cycle, ids, issue, 1 << 1);
    wait_idle();

    // Review case 6: two harts start to wait in one cycle with one slot free
    fill_slots(3, 7, 0, issue, ids);
    taken_cycle = cyc;
    bundle.mask = 8'b0000_0011;
    if (!make_request(1, pool_cold[11][38], 0, request)) fail("testbench: no tag");
    bundle.lane[0] = request;
    if (!make_request(0, pool_cold[10][39], 0, request)) fail("testbench: no tag");
    bundle.lane[1] = request;
    bundles.push_back(bundle);
    check_fair(3, taken_cycle, ids, issue, (1 << 1) | (1 << 0));
    wait_idle();

    // Walk cache, miss-merge entries and replacement
    l2.latency_min = 1;
    l2.latency_max = 3;
    walk_cache_capacity(0);
    bank_walks_together(0);
    l2.latency_min = 1;
    l2.latency_max = 3;
    for (int held = 0; held < 4; held++) fault_page_stream(0, 0, held);
    replacement_sweep(0);

    // Walk-heavy mix
    l2.latency_min = 10;
    l2.latency_max = 60;
    lane_percent = 30;
    fault_percent = 10;
    random_traffic(800);

    // A global leaf changed between the leaf reads of two walks, in bank 7 and in bank 0
    wait_idle();
    l2.latency_min = 3;
    l2.latency_max = 3;
    l2.credit_delay_max = 0;
    global_leaf_change(27'h7FC13EA, 27'h2D53FEA, 27'h5FADDEA);
    global_leaf_change(27'h7FC1400 ^ 27'(bank_of(27'h7FC1400)), 27'h2D53FEA, 27'h5FADDEA);

    // A fill beside the same page of another ASID
    near_asid_fills(6, 7);
  endtask

  // APB registers across the crossing
  task automatic test_apb();
    bit [3:0] asid_index[8];
    bit [31:0] value[8];
    bit [31:0] counter[4];
    bit [31:0] hits0;
    bit [31:0] misses0;
    bit [31:0] walks0;
    bit [31:0] faults0;
    longint responses0;
    longint faults_seen0;
    longint reads0;
    longint write_start;
    bit [11:0] unmapped[7];
    int key;
    int keys[$];
    asid_index = '{1, 2, 3, 4, 5, 6, 7, 1};
    preset_grace = 2;
    presetn = 0;
    rst_drive = 0;
    wait_cycles(RST_CYCLES + 2);
    presetn = 1;
    rst_drive = 1;
    wait_cycles(2);

    // Reset values
    for (int r = 0; r < 8; r++) apb_expect(12'(r * 4), 32'd0);
    for (int r = 0; r < 4; r++) apb_expect(12'h040 + 12'(r * 4), 32'd0);
    apb_expect(12'h060, ID_VALUE);
    apb_expect(12'h063, ID_VALUE);

    // Unmapped and read-only
    unmapped = '{12'h020, 12'h03C, 12'h050, 12'h05C, 12'h064, 12'h100, 12'hFFC};
    foreach (unmapped[k]) apb_expect(unmapped[k], 32'd0);
    apb_write(12'h060, 32'h1234_5678);
    apb_expect(12'h060, ID_VALUE);

    // Every register written and read back
    for (int r = 0; r < 8; r++) begin
      value[r] = {5'd0, 27'($urandom)};
      apb_write(12'(r * 4) | 12'(r % 4), value[r]);
    end
    for (int r = 0; r < 4; r++) begin
      counter[r] = $urandom;
      apb_write(12'h040 + 12'(r * 4), counter[r]);
    end
    foreach (unmapped[k]) apb_write(unmapped[k], $urandom);
    for (int r = 0; r < 8; r++) apb_expect(12'(r * 4), value[r]);
    for (int r = 0; r < 4; r++) apb_expect(12'h040 + 12'(r * 4), counter[r]);

    // Each counter written alone, then all four read
    for (int r = 0; r < 4; r++) begin
      counter[r] = $urandom;
      apb_write(12'h040 + 12'(r * 4), counter[r]);
      for (int q = 0; q < 4; q++) apb_expect(12'h040 + 12'(q * 4), counter[q]);
    end

    // Counters against traffic, starting near the wrap
    program_roots(asid_index);
    apb_write(12'h040, 32'hFFFF_FF00);
    apb_write(12'h044, 32'hFFFF_FFF0);
    apb_write(12'h048, 32'h0000_0005);
    apb_write(12'h04C, 32'hFFFF_FFFE);
    read_counters(hits0, misses0, walks0, faults0);
    responses0 = responses;
    faults_seen0 = fault_responses;
    reads0 = l2.reads;
    l2.latency_min = 2;
    l2.latency_max = 50;
    fault_percent = 10;
    random_traffic(600);
    wait_idle();
    check_counters_after(hits0, misses0, walks0, faults0, responses0, faults_seen0, reads0);

    // Counters written in mid-traffic take the value written and count on from it
    fork
      random_traffic(500);
      begin
        wait_cycles(100);
        responses0 = responses;
        faults_seen0 = fault_responses;
        reads0 = l2.reads;
        for (int r = 0; r < 4; r++) begin
          counter[r] = 32'h4000_0000 * r + 32'h0100_0000;
          apb_write(12'h040 + 12'(r * 4), counter[r]);
        end
      end
    join
    wait_idle();
    read_counters(hits0, misses0, walks0, faults0);
    if (hits0 - counter[0] > 32'(responses - responses0) || misses0 - counter[1] > 32'(responses - responses0) ||
        walks0 - counter[2] > 32'(l2.reads - reads0 + 8) || faults0 - counter[3] > 32'(fault_responses - faults_seen0)) begin
      fail($sformatf("counters 0x%08h 0x%08h 0x%08h 0x%08h after writes of 0x%08h 0x%08h 0x%08h 0x%08h in mid-traffic",
                     hits0, misses0, walks0, faults0, counter[0], counter[1], counter[2], counter[3]));
    end

    // Review case 1: ROOT write while misses of that hart wait; the others keep offering traffic
    l2.latency_min = 60;
    l2.latency_max = 80;
    keys.delete();
    for (int k = 0; k < 6; k++) begin
      key = push_one(k, 0, pool_cold[1][k], k % 2);
      keys.push_back(key);
    end
    wait_cycles(12);
    active_harts = 8'b0111_1110;
    stop_traffic = 0;
    write_start = cyc;
    fork
      begin
        apb_write(12'h000, {5'd0, asid_root[asid_value[9]]});
        stop_traffic = 1;
      end
      traffic_until_stopped();
    join
    foreach (open_keys[key]) begin
      if (book[key].taken < write_start) begin
        fail($sformatf("ROOT0 write finished while hart %0d id %0d elem %0d, taken before it, was unanswered", key >> 12,
                       (key >> 8) & 15, key & 255));
      end
    end
    foreach (keys[k]) if (answered_at[keys[k]] < 0) fail("hart 0 miss taken before the ROOT0 write is unanswered");
    hart_asid[0] = asid_value[9];
    wait_idle();

    // The old address space still has its own translations, the new one its own
    active_harts = '1;
    for (int k = 0; k < 6; k++) void'(push_one(k, 7, pool_cold[1][k], k % 2));
    for (int k = 0; k < 6; k++) void'(push_one(k, 0, pool_cold[9][k], 0));
    wait_idle();
    random_traffic(300);
  endtask

  // First accesses after rst_n rises
  // The request is offered from the cycle rst_n rises and the APB read starts in reset, so each is taken as
  // early as the block allows. The invalidation pulse waits in the monitor for the first cycle after the
  // window in which a pulse may be taken or ignored.
  function automatic void first_accesses(int inv_hart, bit check_apb);
    void'(push_one(0, 0, pool_main[0][$urandom_range(pool_main[0].size() - 1, 0)], 0));
    inv_request[inv_hart] = 1;
    inv_request_asid[inv_hart] = asid_value[0];
    inv_request_all[inv_hart] = $urandom_range(1, 0);
    ack_request = 8'hFF;
    if (check_apb) begin
      fork
        apb_expect(12'h000, 32'd0);
      join_none
    end
  endfunction

  task automatic test_reset_core();
    bit [3:0] asid_index[8];
    asid_index = '{1, 2, 3, 4, 5, 6, 7, 8};
    bring_up(asid_index);
    for (int round = 0; round < 3; round++) begin
      l2.latency_min = round == 2 ? 10 : 30;
      l2.latency_max = round == 2 ? 90 : 30;
      l2.credit_delay_max = 0;
      l2.first_credit_delay = FIRST_CREDIT_CYCLES;
      l2.credit_gap_max = 0;
      lane_percent = 40;
      random_traffic(150);

      // Eight reads held by the L2 when rst_n falls
      for (int k = 0; k < 8; k++) void'(push_one(k, 0, pool_cold[index_of_asid(hart_asid[0])][8 * round + k], 0));
      begin
        int waited;
        waited = 0;
        while (l2.held < 8 && waited < 200) begin
          random_traffic(1);
          waited++;
        end
        if (l2.held < 8) fail($sformatf("only %0d L2 reads outstanding before the reset", l2.held));
      end
      core_reset(round + 1, 1);
      l2.max_held = 0;

      // Review case 5: credits from exactly 16 cycles after the rise, eight reads outstanding
      for (int k = 0; k < 8; k++) void'(push_one(k, 1, pool_cold[0][8 * round + k], 0));
      wait_idle();
      if (l2.max_held != 8) fail($sformatf("after reset the block held at most %0d L2 reads, expected 8", l2.max_held));
      wait_inv_done();
      program_roots(asid_index);
      random_traffic(300);
    end

    // Entries cached before rst_n: every page walks again after it
    wait_idle();
    core_reset();
    program_roots(asid_index);
    l2.latency_min = 2;
    l2.latency_max = 6;
    cache_pages('{0, 1, 2}, 1, 1);
    core_reset();
    program_roots(asid_index);
    expect_all_walk("after rst_n");

    // rst_n while the lanes wait on one full bank; nothing taken before it may be answered after it
    for (int round = 0; round < 3; round++) begin
      int stalled;
      fork
        flood_bank(round, 2 * round + 1, 6, round == 1, stalled);
        begin
          wait_cycles(6 + 9 * round);
          core_reset();
        end
      join
      program_roots(asid_index);
      random_traffic(200);
      wait_idle();
    end
  endtask

  // apb_pready when rst_n last fell, and whether it rose while rst_n was low
  logic pready_at_reset = 0;
  bit   pready_in_reset = 0;
  realtime reset_fell_time;
  realtime pready_rise_time;

  always @(negedge rst_n) begin
    pready_at_reset = apb_pready;
    pready_in_reset = 0;
    reset_fell_time = $realtime;
  end

  always @(posedge apb_pready) begin
    pready_rise_time = $realtime;
    if (rst_n === 0) pready_in_reset = 1;
  end

  // rst_n falls one clk cycle later in each round, from the setup of a transfer until it has come after
  // apb_pready four times in a row, so the fall steps across the clk side's acknowledge. A transfer that rst_n
  // meets before apb_pready must keep apb_pready low through the reset and then be carried out. One answered
  // before the fall has had its write cleared by the reset.
  task automatic reset_across_transfer(bit write, bit [11:0] addr);
    string name;
    string cut;
    bit [31:0] value;
    bit [31:0] rdata;
    bit [31:0] data;
    bit [31:0] expected;
    bit error;
    bit completed;
    bit answered;
    realtime setup_time;
    int answered_count;
    int in_row;
    int offset;
    if (write) name = $sformatf("APB write of 0x%03h", addr);
    else name = $sformatf("APB read of 0x%03h", addr);
    expected = addr == 12'h060 ? ID_VALUE : 32'd0;
    answered_count = 0;
    in_row = 0;
    for (offset = 0; in_row < 4 && offset < 200; offset++) begin
      value = write ? {5'd0, 27'($urandom)} : $urandom;
      @(negedge pclk);
      setup_time = $realtime;
      fork
        apb_transfer(write, addr, value, rdata, error, completed, 1);
        begin
          wait_cycles(offset);
          core_reset();
        end
      join
      answered = pready_rise_time > setup_time && pready_rise_time < reset_fell_time;
      answered_count += answered;
      in_row = answered ? in_row + 1 : 0;
      cut = $sformatf("%s met by rst_n %0.1f ns after its setup, %s apb_pready", name, reset_fell_time - setup_time,
                      answered ? "after" : "before");
      if (!answered && pready_in_reset) fail($sformatf("%s: apb_pready rose while rst_n was low", cut));
      if (!completed) begin
        fail($sformatf("%s did not complete", cut));
        continue;
      end
      if (error != !apb_mapped(addr, write)) fail($sformatf("%s: apb_pslverr %0d, expected %0d", cut, error, !apb_mapped(addr, write)));
      if (write) begin
        apb_read(addr, data);
        if (!answered && data !== value) fail($sformatf("%s: 0x%08h after the reset, expected the value written 0x%08h", cut, data, value));
        if (answered && data !== 0) fail($sformatf("%s: 0x%08h after the reset, expected its reset value 0", cut, data));
        apb_write(addr, 32'd0);
        apb_expect(12'h004, 32'd0);
        apb_expect(12'h048, 32'd0);
      end else if (rdata !== expected) begin
        fail($sformatf("%s: returned 0x%08h, expected 0x%08h", cut, rdata, expected));
      end
    end
    if (in_row < 4) fail($sformatf("testbench: %s still unanswered with rst_n %0d ns after its setup", name, offset));
    $display("%s: rst_n stepped over it %0d times, %0d of them after apb_pready", name, offset, answered_count);
  endtask

  // APB write with a reset swept over its cycles
  task automatic test_reset_apb();
    bit [3:0] asid_index[8];
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] counter_value;
    asid_index = '{1, 2, 3, 4, 5, 6, 7, 8};

    // rst_n released ahead of presetn, so that the first presetn release meets an idle clk side
    preset_grace = 2;
    presetn = 0;
    rst_drive = 0;
    wait_cycles(RST_CYCLES + 2);
    rst_drive = 1;
    wait (vu_req_ready === 1);
    @(negedge pclk);
    presetn = 1;
    repeat (20) @(negedge pclk);
    read_when_idle(12'h060, data);
    apb_reset();
    read_after_preset(12'h060, data);
    if (data !== ID_VALUE) fail($sformatf("APB read of 0x060 after the first presetn returned 0x%08h, expected 0x%08h", data, ID_VALUE));
    program_roots(asid_index);

    // presetn alone in mid-traffic
    lane_percent = 40;
    fork
      random_traffic(400);
      begin
        wait_cycles(100);
        apb_reset();
        read_after_preset(12'h060, data);
        if (data !== ID_VALUE) fail($sformatf("APB read of 0x060 after presetn returned 0x%08h, expected 0x%08h", data, ID_VALUE));
        apb_expect(12'h004, {5'd0, root_reg[1]});
      end
    join
    wait_idle();

    // presetn swept over a write
    for (int offset = 0; offset < 10; offset++) begin
      old_value = $urandom;
      apb_write(12'h040, old_value);
      new_value = $urandom;
      fork
        begin
          bit [31:0] rdata;
          bit error;
          bit completed;
          apb_transfer(1, 12'h040, new_value, rdata, error, completed);
        end
        begin
          repeat (offset) @(negedge pclk);
          apb_reset();
        end
      join
      read_after_preset(12'h040, data);
      if (data != old_value && data != new_value) fail($sformatf("HITS 0x%08h after a write cut by presetn, expected 0x%08h or 0x%08h", data, old_value, new_value));
      apb_expect(12'h000, {5'd0, root_reg[0]});
    end

    // Both resets together, then traffic
    for (int offset = 0; offset < 3; offset++) begin
      fork
        core_reset(offset == 2 ? 6 : -1, 0);
        begin
          wait_cycles(offset * 30);
          apb_reset();
        end
        begin
          bit [31:0] rdata;
          bit error;
          bit completed;
          wait_cycles(offset * 20);
          apb_transfer(1, 12'h044, 32'h55, rdata, error, completed);
        end
      join
      apb_expect(12'h060, ID_VALUE);
      apb_read(12'h044, data);
      if (data != 0 && data != 32'h55) fail($sformatf("MISSES 0x%08h after both resets, expected 0 or 0x55", data));
    end

    // rst_n stepped over a ROOT write, a read of ID and a read of an unmapped address
    reset_across_transfer(1, 12'h00C);
    reset_across_transfer(0, 12'h060);
    reset_across_transfer(0, 12'h05C);
    program_roots(asid_index);
    random_traffic(400);
  endtask

  // Random start states before each reset
  task automatic test_reset_mix();
    bit [3:0] asid_index[8];
    int choice;
    for (int h = 0; h < 8; h++) asid_index[h] = 4'($urandom_range(8, 1));
    bring_up(asid_index);
    for (int round = 0; round < 6; round++) begin
      l2.latency_min = $urandom_range(20, 1);
      l2.latency_max = $urandom_range(92, 30);
      l2.credit_delay_max = $urandom_range(8, 0);
      l2.first_credit_delay = FIRST_CREDIT_CYCLES + $urandom_range(4, 0);
      l2.credit_gap_max = $urandom_range(2, 0);
      lane_percent = $urandom_range(80, 20);
      fault_percent = $urandom_range(20, 0);
      auto_ack = 8'($urandom);
      if ($urandom_range(1, 0)) start_inv($urandom_range(7, 0), $urandom_range(8, 1), $urandom_range(1, 0));
      random_traffic($urandom_range(300, 60));
      choice = $urandom_range(2, 0);
      if (choice == 0) begin
        core_reset($urandom_range(7, 0), 1);
      end else if (choice == 1) begin
        fork
          begin
            apb_reset();
            apb_expect(12'h060, ID_VALUE, 1);
          end
          random_traffic(60);
        join
      end else begin
        fork
          core_reset($urandom_range(7, 0), 0);
          begin
            apb_reset();
            apb_expect(12'h000, 32'd0, 1);
          end
        join
      end
      auto_ack = '1;
      random_traffic(100);
      wait_idle();
      wait_faults_clear();
      wait_inv_done();
      for (int h = 0; h < 8; h++) asid_index[h] = 4'($urandom_range(8, 1));
      program_roots(asid_index);
    end
    random_traffic(300);
  endtask

  // Cold page in the bank and set of vpn, in a level-2 region of its own so that its walk reads three levels
  function automatic bit [26:0] same_set_page(bit [26:0] vpn, int region, int index);
    bit [26:0] page;
    page = {9'(12'h080 + region), vpn[17:3], 3'b000};
    page[2:0] = bank_of(page) ^ bank_of(vpn);
    void'(tables.map(asid_value[index], asid_root[asid_value[index]], page, 0, random_ppn(), 8'hD7));
    return page;
  endfunction

  // The hit is taken while the walk of another page of its set is in flight, or offset cycles after the walk's
  // last L2 response, which sweeps it across the fill. A fill also takes lookup slots from other sets, by an
  // amount the interface leaves open, so each offset is run again with the hit in another set of the bank and
  // the same-set hit must not come later than that one.
  task automatic same_set_hits();
    int offsets[8];
    bit [26:0] filled;
    bit [26:0] hot;
    bit [26:0] cold;
    int miss_key;
    int hit_key;
    int cursor;
    int waited;
    int latency[2];
    int rounds;
    longint due;
    offsets = '{-1000, -2, 0, 1, 2, 3, 4, 6};
    rounds = 0;
    foreach (offsets[step]) begin
      filled = bank_pages[1][step][0];
      for (int other_set = 0; other_set < 2; other_set++) begin
        hot = bank_pages[1][step][other_set];
        if (other_set == 1 && (offsets[step] < -100 || hot[9:3] == filled[9:3])) continue;
        cold = same_set_page(filled, rounds, 1);
        rounds++;
        cursor = l2.log.size();
        send_one(step, 2, cold, 0, miss_key);
        due = cyc;
        if (offsets[step] < -100) begin
          wait_cycles(30);
        end else begin
          waited = 0;
          while (l2.log.size() < cursor + 3 && waited < 1000) begin
            @(tick);
            waited++;
          end
          if (l2.log.size() < cursor + 3) begin
            fail($sformatf("walk of vpn 0x%0h made %0d L2 reads, expected 3", cold, l2.log.size() - cursor));
            continue;
          end
          due = l2.log[cursor + 2].cycle + l2.latency_max;
          while (cyc < due + offsets[step] - 1) @(tick);
        end
        send_one((step + 4) % 8, 3, hot, 0, hit_key);
        wait_idle();
        latency[other_set] = int'(answered_at[hit_key] - taken_at[hit_key]);
        $display("hit %0s the fill: offset %0d, latency %0d", other_set ? "beside" : "in the set of", offsets[step], latency[other_set]);
      end
      if (offsets[step] < -100 && latency[0] != HIT_LATENCY) begin
        fail($sformatf("hit to vpn 0x%0h with a walk in flight for its set answered after %0d cycles", filled, latency[0]));
      end
      if (offsets[step] >= -100 && hot[9:3] != filled[9:3] && latency[0] > latency[1]) begin
        fail($sformatf("hit taken %0d cycles from the last walk response of a fill into its set answered after %0d cycles, %0d in another set",
                       offsets[step], latency[0], latency[1]));
      end
    end
    expect_counters("hits beside fills", rounds, rounds, rounds, 0);
  endtask

  // Distinct-bank hits with a random lane-to-bank rotation in every bundle, in one stream with no idle gap.
  // Eight pages of every bank are cached, each in a set of its own. The figure is taken before any event, from
  // STREAM_SETTLE cycles after an invalidation of an ASID that no hart uses, and from STREAM_SETTLE cycles after
  // one miss on one lane. By then the scan or the walk is long over, and a bank that fell behind must not keep
  // the others from their lanes. With every lane filled we ask for 7.8 translations per cycle, a stall in about
  // one cycle of forty, where lanes held up behind the buffer heads give about 5.1. The second and third streams
  // leave each lane empty with a probability of SPARSE_EMPTY_PERCENT and MASKED_EMPTY_PERCENT, and in every window
  // they must answer what they were offered, less STREAM_MARGIN per cycle.
  localparam real STREAM_MIN_PER_CYCLE = 7.8;
  localparam real STREAM_MARGIN = 0.05;
  localparam int  STREAM_START = 200;
  localparam int  STREAM_STEADY = 600;
  localparam int  STREAM_SETTLE = 600;
  localparam int  STREAM_WINDOW = 2000;
  localparam int  SPARSE_WINDOW = 4000;
  localparam int  SPARSE_EMPTY_PERCENT = 1;
  localparam int  MASKED_EMPTY_PERCENT = 12;

  task automatic rotating_stream(int empty_percent, int steady_cycles, int window_length, bit [8:0] region);
    bit [3:0] asid_index[8];
    bit [26:0] pages[8][$];
    bit [26:0] page;
    bit [26:0] cold;
    bundle_t bundle;
    lane_req_t request;
    int rotation;
    int bank;
    int hart;
    int window_start[3];
    int window_cycles[3];
    longint counted[3];
    longint offered[3];
    int stalled[3];
    real figure[3];
    real offered_rate[3];
    string window_name[3];
    string figure_name[3];
    string stream_name;
    bit cold_sent;
    longint reads0;
    int untagged;
    for (int h = 0; h < 8; h++) asid_index[h] = 4'd1;
    wait_idle();
    program_roots(asid_index);
    l2.latency_min = 4;
    l2.latency_max = 24;
    l2.credit_delay_max = 2;
    max_elems = 64;

    // Eight pages per bank in sets of their own, and one page left cold, in a region of the stream's own
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 8; k++) begin
        page = {region, 9'd0, 6'(8 * b + k), 3'b000};
        page[2:0] = 3'(b) ^ bank_of(page);
        void'(tables.map(asid_value[1], asid_root[asid_value[1]], page, 0, random_ppn(), 8'hD7));
        pages[b].push_back(page);
      end
      send_from(b, pages[b]);
    end
    cold = {region, 9'd1, 6'd0, 3'b000};
    cold[2:0] = 3'd5 ^ bank_of(cold);
    void'(tables.map(asid_value[1], asid_root[asid_value[1]], cold, 0, random_ppn(), 8'hD7));
    wait_idle();

    // Steady, then an invalidation of ASID index 15, then one miss
    window_name = '{"with no event", "after an invalidation of an unused ASID", "after one miss"};
    figure_name = '{"no_event", "after_invalidation", "after_miss"};
    stream_name = empty_percent > SPARSE_EMPTY_PERCENT ? "masked" : "sparse";
    window_cycles = '{steady_cycles, window_length, window_length};
    window_start[0] = STREAM_START;
    window_start[1] = window_start[0] + window_cycles[0] + STREAM_SETTLE;
    window_start[2] = window_start[1] + window_cycles[1] + STREAM_SETTLE;
    counted = '{0, 0, 0};
    offered = '{0, 0, 0};
    stalled = '{0, 0, 0};
    cold_sent = 0;
    reads0 = 0;
    untagged = 0;
    for (int t = 0; t < window_start[2] + window_cycles[2]; t++) begin
      while (bundles.size() < 2) begin
        rotation = $urandom_range(7, 0);
        bundle.mask = '0;
        for (int lane = 0; lane < 8; lane++) begin
          // Nested so that the filled stream draws no extra random number and keeps its sequence
          if (empty_percent > 0) begin
            if ($urandom_range(99, 0) < empty_percent) continue;
          end
          bank = (lane + rotation) % 8;
          page = pages[bank][$urandom_range(7, 0)];
          if (t >= window_start[2] - STREAM_SETTLE && !cold_sent && bank == int'(bank_of(cold))) begin
            page = cold;
            cold_sent = 1;
            reads0 = l2.reads;
          end

          // Another hart takes the lane when this one has no tag free
          for (hart = lane; hart < lane + 8; hart++) if (make_request(hart % 8, page, 0, request)) break;
          if (hart == lane + 8) begin
            untagged++;
            continue;
          end
          bundle.mask[lane] = 1;
          bundle.lane[lane] = request;
        end
        bundles.push_back(bundle);
      end
      if (t == window_start[1] - STREAM_SETTLE) begin
        inv_request[7] = 1;
        inv_request_asid[7] = asid_value[15];
        inv_request_all[7] = 0;
      end
      @(tick);

      // Lanes presented count as offered whether or not the bundle is taken, so a stall does not lower the
      // offered rate
      for (int w = 0; w < 3; w++) begin
        if (t < window_start[w] || t >= window_start[w] + window_cycles[w]) continue;
        counted[w] += responses_this_cycle;
        if (vu_req_valid === 1) offered[w] += $countones(vu_req_lane_valid);
        if (vu_req_ready !== 1) stalled[w]++;
      end
    end
    wait_idle();
    wait_inv_done();
    max_elems = 24;
    if (!cold_sent || l2.reads == reads0) fail("testbench: the cold page of the rotating stream made no walk");
    if (untagged > 0) fail($sformatf("testbench: %0d lanes of the rotating stream found no hart with a tag free", untagged));

    for (int w = 0; w < 3; w++) begin
      figure[w] = real'(counted[w]) / real'(window_cycles[w]);
      offered_rate[w] = real'(offered[w]) / real'(window_cycles[w]);
      if (empty_percent == 0) begin
        $display("distinct banks, rotating, %s: %0.3f translations per cycle, vu_req_ready low in %0d of %0d cycles",
                 window_name[w], figure[w], stalled[w], window_cycles[w]);
      end else begin
        $display("distinct banks, rotating, %0d%% of lanes empty, %s: %0.3f translations per cycle of %0.3f offered, vu_req_ready low in %0d of %0d cycles",
                 empty_percent, window_name[w], figure[w], offered_rate[w], stalled[w], window_cycles[w]);
      end
    end
    if (empty_percent == 0) begin
      $display("FIGURE rotating_translations_per_cycle_after_invalidation %0.3f", figure[1]);
      $display("FIGURE rotating_translations_per_cycle_after_miss %0.3f", figure[2]);
    end else begin
      for (int w = 0; w < 3; w++) begin
        $display("FIGURE rotating_%s_translations_per_cycle_%s %0.3f", stream_name, figure_name[w], figure[w]);
        $display("FIGURE rotating_%s_offered_per_cycle_%s %0.3f", stream_name, figure_name[w], offered_rate[w]);
        $display("FIGURE rotating_%s_ready_low_cycles_%s %0d", stream_name, figure_name[w], stalled[w]);
      end
    end

    for (int w = 0; w < 3; w++) begin
      if (empty_percent == 0 && figure[w] < STREAM_MIN_PER_CYCLE) begin
        fail($sformatf("distinct banks with a random rotation per bundle, %s: %0.3f translations per cycle, expected at least %0.1f",
                       window_name[w], figure[w], STREAM_MIN_PER_CYCLE));
      end
      if (empty_percent > 0 && figure[w] < offered_rate[w] - STREAM_MARGIN) begin
        fail($sformatf("distinct banks with a random rotation per bundle and %0d%% of lanes empty, %s: %0.3f translations per cycle of %0.3f offered, expected at least %0.3f",
                       empty_percent, window_name[w], figure[w], offered_rate[w], offered_rate[w] - STREAM_MARGIN));
      end
    end
  endtask

  // Hit latency beside a miss, and responses paired by tag
  task automatic test_latency();
    bit [3:0] asid_index[8];
    bit [31:0] value[4];
    int translations;
    int walks;
    int burst_translations;
    int burst_walks;
    int probe_plan[8][6];
    bundle_t bundle;
    lane_req_t request;
    bit [26:0] cold;
    bit [26:0] read_only;
    longint reads0;
    int latency;
    int key;
    asid_index = '{1, 1, 1, 1, 2, 2, 3, 3};
    // Busy lane, quiet lane, probe bank, backlog banks, misses per bank, sustained
    probe_plan = '{'{7, 0, 3, 8'hF7, 14, 0}, '{0, 4, 7, 8'h01, 8, 1}, '{3, 5, 6, 8'hBF, 14, 0}, '{5, 2, 1, 8'h40, 8, 1},
                   '{1, 6, 0, 8'h04, 8, 1}, '{2, 7, 2, 8'h08, 8, 1}, '{4, 1, 4, 8'h20, 8, 1}, '{6, 3, 5, 8'h80, 8, 1}};
    bring_up(asid_index);
    l2.latency_min = 60;
    l2.latency_max = 60;
    mark_counters();

    // Warm two pages in every bank
    for (int b = 0; b < 8; b++) begin
      warm(0, bank_pages[1][b][0]);
      warm(0, bank_pages[1][b][1]);
    end
    wait_idle();
    expect_counters("sixteen cold pages", 0, 16, 16, 0);

    // Isolated hits, then a hit behind one miss in the same bank
    for (int b = 0; b < 8; b++) expect_hit_latency(b, 1, bank_pages[1][b][0], 0, latency);
    expect_counters("eight isolated hits", 8, 0, 0, 0);
    for (int b = 0; b < 8; b++) begin
      cold = page_in_bank(pool_cold[1], b);
      if (cold == '1) begin
        fail($sformatf("testbench: no cold page in bank %0d", b));
        continue;
      end
      void'(push_one(b, 2, cold, 0));
      wait_cycles(14);
      expect_hit_latency((b + 3) % 8, 3, bank_pages[1][b][1], 0, latency);
      wait_idle();
    end
    expect_counters("hits beside misses", 8, 8, 8, 0);

    // A hit to a set whose other way is being filled
    same_set_hits();

    // Two lanes of one bundle on one cold page share one walk
    cold = page_in_bank(pool_cold[1], 0, 1);
    reads0 = l2.reads;
    bundle.mask = 8'b0001_0001;
    void'(make_request(0, cold, 0, request));
    bundle.lane[0] = request;
    void'(make_request(1, cold, 1, request));
    bundle.lane[4] = request;
    bundles.push_back(bundle);
    wait_idle();
    if (l2.reads - reads0 != 3) fail($sformatf("one cold page on two lanes made %0d L2 reads, expected 3", l2.reads - reads0));
    expect_counters("one walk for two lanes", 0, 2, 1, 0);

    // Two gathers of one hart: the first misses on element 5, the second hits on it
    new_instruction(2);
    bundle.mask = '1;
    for (int lane = 0; lane < 8; lane++) begin
      void'(make_request(2, lane == 5 ? page_in_bank(pool_cold[1], 3, 2) : bank_pages[1][lane][0], 0, request));
      bundle.lane[lane] = request;
    end
    bundles.push_back(bundle);
    new_instruction(2);
    for (int lane = 0; lane < 8; lane++) begin
      void'(make_request(2, bank_pages[1][lane][0], 0, request));
      bundle.lane[lane] = request;
    end
    bundles.push_back(bundle);
    wait_idle();

    expect_counters("two gathers", 15, 1, 1, 0);

    // A permission fault on element 9 before a page fault on element 3 of the same instruction
    auto_ack[2] = 0;
    new_instruction(2);
    read_only = '1;
    for (int b = 0; b < 8 && read_only == '1; b++) if (read_only_pages[1][b].size() > 0) read_only = read_only_pages[1][b][0];
    warm(0, read_only);
    wait_idle();
    bundle.mask = '1;
    for (int lane = 0; lane < 8; lane++) begin
      void'(make_request(2, lane == 3 ? pool_fault[1][0] : bank_pages[1][lane][1], 0, request));
      bundle.lane[lane] = request;
    end
    bundles.push_back(bundle);
    bundle.mask = 8'b0000_0011;
    void'(make_request(2, bank_pages[1][0][1], 0, request));
    bundle.lane[0] = request;
    void'(make_request(2, read_only, 1, request));
    bundle.lane[1] = request;
    bundles.push_back(bundle);
    wait_idle();
    expect_counters("page fault beside hits and a permission fault", 8, 1, 2, 2);

    // Bursts of misses from every bank onto one lane, with the response buffers full
    translations = 0;
    walks = 0;
    for (int b = 0; b < 8; b++) begin
      response_burst(b % 2, 7 * (b % 2), 6, b, 32, burst_translations, burst_walks);
      translations += burst_translations;
      walks += burst_walks;
    end
    read_counters(value[0], value[1], value[2], value[3]);
    if (value[0] + value[1] - counter_mark[0] - counter_mark[1] != translations || value[2] - counter_mark[2] != walks ||
        value[3] != counter_mark[3]) begin
      fail($sformatf("response bursts: HITS %0d, MISSES %0d, WALKS %0d, FAULTS %0d, expected %0d translations, %0d walks, no fault",
                     value[0] - counter_mark[0], value[1] - counter_mark[1], value[2] - counter_mark[2], value[3] - counter_mark[3],
                     translations, walks));
    end
    counter_mark = value;

    // Hits to an idle bank while a busy lane works off a backlog
    foreach (probe_plan[p]) begin
      busy_lane_probes(probe_plan[p][0], probe_plan[p][1], probe_plan[p][2], 8'(probe_plan[p][3]), probe_plan[p][4], probe_plan[p][5] != 0);
    end
    mark_counters();

    // Every lane on one bank, with and without hits among the misses
    for (int round = 0; round < 2; round++) begin
      int stalled;
      flood_bank(round, 4 + round, 8, round, stalled);
      wait_idle();
      $display("eight lanes on bank %0d: vu_req_ready low in %0d cycles", 4 + round, stalled);
    end
    mark_counters();
    wait_cycles(10);
    auto_ack[2] = 1;
    wait_faults_clear();
    random_traffic(400);

    // Distinct banks after an invalidation and after a miss, every lane filled, then a few lanes empty
    rotating_stream(0, STREAM_STEADY, STREAM_WINDOW, 9'h0DA);
    rotating_stream(SPARSE_EMPTY_PERCENT, SPARSE_WINDOW, SPARSE_WINDOW, 9'h0DB);
    rotating_stream(MASKED_EMPTY_PERCENT, SPARSE_WINDOW, SPARSE_WINDOW, 9'h0DF);
  endtask

  // Fault records
  task automatic store_fault_at(int hart, int lane, int bank, output int key);
    send_one(lane, hart, read_only_pages[1][bank][0], 1, key);
  endtask

  task automatic ack_at(int hart, longint cycle);
    while (cyc < cycle - 1) @(tick);
    ack_request[hart] = 1;
  endtask

  task automatic test_faults();
    bit [3:0] asid_index[8];
    int key;
    int bank;
    int banks[$];
    longint arrive;
    bundle_t bundle;
    lane_req_t request;
    asid_index = '{1, 1, 1, 1, 1, 1, 1, 1};
    bring_up(asid_index);
    l2.latency_min = 20;
    l2.latency_max = 20;
    auto_ack = '0;
    for (int b = 0; b < 8; b++) begin
      if (read_only_pages[1][b].size() > 0) begin
        banks.push_back(b);
        warm(0, read_only_pages[1][b][0]);
      end
      warm(0, bank_pages[1][b][0]);
    end
    wait_idle();
    if (banks.size() < 4) fail("testbench: too few read-only pages");

    // First fault
    new_instruction(0);
    store_fault_at(0, 0, banks[0], key);
    wait_answer(key);
    wait_cycles(6);
    wait_faults_clear();

    // Review case 3: a new fault in every cycle around an acknowledge, with and without a pending record
    for (int pending = 0; pending < 2; pending++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        new_instruction(0);
        store_fault_at(0, 0, banks[0], key);
        if (pending == 1) begin
          new_instruction(0);
          store_fault_at(0, 1, banks[1], key);
        end
        wait_answer(key);
        wait_cycles(4);
        new_instruction(0);
        store_fault_at(0, 2, banks[2], key);
        @(tick);
        arrive = taken_at[key] + HIT_LATENCY + FAULT_DELAY;
        ack_at(0, arrive - 2 + offset);
        if (pending == 1) begin
          wait_cycles(3);
          ack_at(0, cyc + 1);
        end
        wait_cycles(12);
        wait_faults_clear();
      end
    end

    // Acknowledges before a record is shown, and held for two cycles
    for (int offset = -3; offset <= 1; offset++) begin
      new_instruction(0);
      store_fault_at(0, 0, banks[0], key);
      @(tick);
      arrive = taken_at[key] + HIT_LATENCY + FAULT_DELAY;
      ack_at(0, arrive + offset);
      @(tick);
      ack_request[0] = 1;
      wait_cycles(8);
      wait_faults_clear();
    end

    // Several faults of one hart in one cycle on different lanes
    for (int presented = 0; presented < 2; presented++) begin
      if (presented == 1) begin
        new_instruction(1);
        store_fault_at(1, 0, banks[0], key);
        wait_answer(key);
      end
      new_instruction(1);
      bundle.mask = '0;
      for (int k = 0; k < 4; k++) begin
        if (k == 2) new_instruction(1);
        void'(make_request(1, read_only_pages[1][banks[k]][0], k != 0, request));
        bundle.mask[banks[k]] = 1;
        bundle.lane[banks[k]] = request;
      end
      bundles.push_back(bundle);
      wait_idle();
      wait_cycles(4);
      wait_faults_clear();
    end

    // Review case 4: older and younger instructions' faults crossing
    for (int order = 0; order < 2; order++) begin
      new_instruction(2);
      send_one(0, 2, order == 0 ? pool_fault[1][0] : read_only_pages[1][banks[0]][0], 1, key);
      new_instruction(2);
      send_one(1, 2, order == 0 ? read_only_pages[1][banks[1]][0] : pool_fault[1][1], 1, key);
      new_instruction(2);
      send_one(2, 2, read_only_pages[1][banks[2]][0], 1, key);
      wait_idle();
      wait_cycles(6);
      ack_request[2] = 1;
      wait_cycles(6);
      wait_faults_clear();
    end

    // Random faults on every hart
    auto_ack = '1;
    ack_percent = 20;
    fault_percent = 40;
    lane_percent = 40;
    l2.latency_min = 1;
    l2.latency_max = 30;
    random_traffic(600);
  endtask


  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 400000;
    #(limit_ns * 1.0);
    $display("[%0t ns] CHECK FAILED: watchdog expired", $time);
    errors++;
    finish_fail();
  end

  // Test selection
  initial begin
    int seed;
    for (int hart = 0; hart < 8; hart++) begin
      records[hart] = new();
      cur_id[hart] = 4'd15;
      cur_elem[hart] = 256;
      elem_limit[hart] = 0;
      ack_taken_at[hart] = -10;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("progress_limit=%d", progress_limit));
    void'($urandom(seed));
    fair_clear();
    build_tables();
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "random": test_random(seed);
      "invalidate": test_invalidate();
      "walks": test_walks();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_mix": test_reset_mix();
      "latency": test_latency();
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_faults_clear();
    wait_inv_done();
    check_counters_since_reset();
    wait_cycles(20);
    $display("FIGURE cycles %0d", cyc);
    $display("responses %0d, faults %0d, L2 reads %0d, most L2 reads held %0d, longest wait %0d cycles, fairness episodes %0d",
             responses, fault_responses, l2.reads, l2.max_held, longest_wait, fair_episodes);
    if (errors > 0) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
