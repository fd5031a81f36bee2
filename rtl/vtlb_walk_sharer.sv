// Walk sharer: eight Sv39 walk slots shared by the eight banks.
// Each cycle we grant one bank and hart among the waiting misses, reserving a
// slot whose index is also the L2 read ID. A walk looks up the walk cache,
// then reads one PTE per remaining level, and returns its result to the bank
// on fill_*. When a hart waits and every slot is taken, every walk beyond the
// two oldest of each other hart is stopped and sent back as a retry.
module vtlb_walk_sharer
  import vtlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [BANKS*HARTS-1:0]  walk_wait,
  input  logic [BANKS-1:0]        walk_req_valid,
  input  logic [BANKS*VPN_W-1:0]  walk_req_vpn,
  input  logic [BANKS*ASID_W-1:0] walk_req_asid,
  // The slot keeps the hart it was granted to, and the bank only echoes it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS*HART_W-1:0] walk_req_hart,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BANKS*MMT_W-1:0]  walk_req_tag,

  output logic [BANKS-1:0]        walk_grant,
  output logic [BANKS*HART_W-1:0] walk_grant_hart,
  output logic [BANKS-1:0]        fill_valid,
  output logic [MMT_W-1:0]        fill_tag,
  output logic                    fill_retry,
  output logic                    fill_stale,
  output logic                    fill_fault,
  output logic [CAUSE_W-1:0]      fill_cause,
  output logic [PPN_W-1:0]        fill_ppn,
  output logic [SIZE_W-1:0]       fill_size,
  output logic [PERM_W-1:0]       fill_perm,

  input  logic [HARTS*PPN_W-1:0]  root_ppn,

  input  logic                    inv_start,
  input  logic [ASID_W-1:0]       inv_asid,
  input  logic                    inv_all,
  output logic                    stale_busy,

  output logic                    walk_done,

  output logic                    l2_req_valid,
  output logic [L2_ADDR_W-1:0]    l2_req_addr,
  output logic [SLOT_W-1:0]       l2_req_id,
  input  logic                    l2_req_credit,
  input  logic                    l2_rsp_valid,
  input  logic [SLOT_W-1:0]       l2_rsp_id,
  // PTE bits 63:37 and 9:8 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             l2_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    l2_rsp_error
);

  localparam int CREDIT_W = 4;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_GRANTED,
    SLOT_LOOKUP,
    SLOT_LOOKUP_BUSY,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_DONE,
    SLOT_DRAIN
  } slot_state_t;

  // Rotating-priority pick: the first request at or after the pointer
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] pointer);
    logic [7:0] upper;
    logic [7:0] chosen;
    upper = request & ~((8'd1 << pointer) - 8'd1);
    chosen = (upper != '0) ? upper : request;
    return chosen & ~(chosen - 8'd1);
  endfunction

  function automatic logic [2:0] index_of(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{one_hot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // Bank port registers
  logic [BANKS-1:0][HARTS-1:0]  wait_q;
  logic [BANKS-1:0]             req_valid_q;
  logic [BANKS-1:0][VPN_W-1:0]  req_vpn_q;
  logic [BANKS-1:0][ASID_W-1:0] req_asid_q;
  logic [BANKS-1:0][MMT_W-1:0]  req_tag_q;
  logic [BANKS-1:0]             req_recent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
      req_valid_q <= '0;
      req_recent_q <= '0;
    end else begin
      wait_q <= walk_wait;
      req_valid_q <= walk_req_valid;
      req_recent_q <= req_valid_q;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_in
    always_ff @(posedge clk) begin
      if (walk_req_valid[b]) begin
        req_vpn_q[b] <= walk_req_vpn[b*VPN_W +: VPN_W];
        req_asid_q[b] <= walk_req_asid[b*ASID_W +: ASID_W];
        req_tag_q[b] <= walk_req_tag[b*MMT_W +: MMT_W];
      end
    end
  end

  // L2 port registers
  logic             credit_q;
  logic             rsp_valid_q;
  logic [SLOT_W-1:0] rsp_id_q;
  logic [7:0]       rsp_flags_q;
  logic [PPN_W-1:0] rsp_ppn_q;
  logic             rsp_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      credit_q <= l2_req_credit;
      rsp_valid_q <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_rsp_valid) begin
      rsp_id_q <= l2_rsp_id;
      rsp_flags_q <= l2_rsp_data[7:0];
      rsp_ppn_q <= l2_rsp_data[36:10];
      rsp_error_q <= l2_rsp_error;
    end
  end

  // Slot state
  slot_state_t [SLOTS-1:0]             state;
  logic [SLOTS-1:0]                    stopped;
  logic [SLOTS-1:0]                    stale;
  logic [SLOTS-1:0]                    read_out;
  logic [SLOTS-1:0][HART_W-1:0]        slot_hart;
  logic [SLOTS-1:0][BANK_W-1:0]        slot_bank;
  logic [SLOTS-1:0][MMT_W-1:0]         slot_tag;
  logic [SLOTS-1:0][VPN_W-1:0]         slot_vpn;
  logic [SLOTS-1:0][ASID_W-1:0]        slot_asid;
  logic [SLOTS-1:0][1:0]               slot_level;
  logic [SLOTS-1:0][PPN_W-1:0]         slot_ppn;
  logic [SLOTS-1:0]                    slot_global;
  logic [SLOTS-1:0][SIZE_W-1:0]        slot_size;
  logic [SLOTS-1:0][PERM_W-1:0]        slot_perm;
  logic [SLOTS-1:0]                    slot_fault;
  logic [SLOTS-1:0]                    slot_access;
  logic [SLOTS-1:0][SLOTS-1:0]         elder;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] owned;
  logic             full;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      busy[s] = state[s] != SLOT_FREE;
      owned[s] = busy[s] && !stopped[s];
    end
  end

  assign full = &busy;

  // Waiting harts and slots held
  logic [HARTS-1:0]            waiting;
  logic [HARTS-1:0]            other_waiting;
  logic [HARTS-1:0][SLOTS-1:0] held_by;
  logic [HARTS-1:0]            held_two;

  always_comb begin
    waiting = '0;
    for (int b = 0; b < BANKS; b++) begin
      waiting = waiting | wait_q[b];
    end
    for (int h = 0; h < HARTS; h++) begin
      logic [SLOTS-1:0] held;
      other_waiting[h] = (waiting & ~(HARTS'(1) << h)) != '0;
      for (int s = 0; s < SLOTS; s++) begin
        held[s] = owned[s] && (slot_hart[s] == HART_W'(h));
      end
      held_by[h] = held;
      held_two[h] = (held & (held - 1'b1)) != '0;
    end
  end

  // Stop rule, evaluated every cycle
  logic [SLOTS-1:0] stop;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SLOTS-1:0] ahead;
      ahead = held_by[slot_hart[s]] & elder[s];
      stop[s] = full && owned[s] && other_waiting[slot_hart[s]] && ((ahead & (ahead - 1'b1)) != '0);
    end
  end

  // Grant, in two stages. The first registers, for each hart, whether it may
  // be granted and its bank by round robin; the second picks a hart by round
  // robin. We grant at most every other cycle, so the registered choices
  // always include the last grant. Each hart keeps its own bank pointer, and a
  // pick whose bank is still busy with an earlier grant waits rather than
  // passing to another bank or hart. That bounds how often a waiting miss can
  // be passed over. A bank can only close through a grant or an arrival, and
  // both already close it in the first stage, so its open bit can be taken
  // there.
  logic [BANKS-1:0]            bank_pending;
  logic [BANKS-1:0]            bank_open;
  logic [BANKS-1:0][HARTS-1:0] candidate;
  logic [HARTS-1:0][BANKS-1:0] bank_choice_q;
  logic [HARTS-1:0]            hart_any_q;
  logic [HARTS-1:0]            hart_open_q;
  logic                        grant_ready_q;
  logic                        granted_q;
  logic [HARTS-1:0]            hart_pick;
  logic [BANKS-1:0]            bank_pick;
  logic                        grant;
  logic [SLOTS-1:0]            grant_slot;
  logic [2:0]                  hart_pointer;
  logic [HARTS-1:0][2:0]       bank_pointer;
  logic [HART_W-1:0]           grant_hart;
  logic [BANK_W-1:0]           grant_bank;

  always_comb begin
    bank_pending = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] == SLOT_GRANTED) begin
        bank_pending[slot_bank[s]] = 1'b1;
      end
    end
  end

  // A bank is not granted again in the cycle after its request arrives, in
  // case its walk_wait still shows the miss that it has just sent.
  assign bank_open = ~bank_pending & ~req_recent_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = wait_q[b] & ~(held_two & other_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_choice_q <= '0;
      hart_any_q <= '0;
      hart_open_q <= '0;
      grant_ready_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      grant_ready_q <= candidate != '0;
      granted_q <= grant;
      for (int h = 0; h < HARTS; h++) begin
        logic [BANKS-1:0] column;
        for (int b = 0; b < BANKS; b++) begin
          logic [HARTS-1:0] row;
          row = candidate[b];
          column[b] = row[h];
        end
        hart_any_q[h] <= column != '0;
        bank_choice_q[h] <= round_robin(column, bank_pointer[h]);
        hart_open_q[h] <= (round_robin(column, bank_pointer[h]) & bank_open) != '0;
      end
    end
  end

  assign hart_pick = round_robin(hart_any_q, hart_pointer);
  assign grant = grant_ready_q && !full && !granted_q && (hart_pick & hart_open_q) != '0;
  assign grant_slot = grant ? (~busy & ~(~busy - 1'b1)) : '0;
  assign grant_hart = index_of(hart_pick);
  assign grant_bank = index_of(bank_pick);

  always_comb begin
    bank_pick = '0;
    for (int h = 0; h < HARTS; h++) begin
      bank_pick = bank_pick | ({BANKS{hart_pick[h]}} & bank_choice_q[h]);
    end
  end

  // One copy of the granted hart for each partition, kept apart in synthesis
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      hart_pointer <= '0;
      bank_pointer <= '0;
      walk_grant <= '0;
      walk_grant_hart <= '0;
    end else begin
      walk_grant <= grant ? bank_pick : '0;
      if (grant) begin
        hart_pointer <= grant_hart + 1'b1;
        bank_pointer[grant_hart] <= grant_bank + 1'b1;
        walk_grant_hart <= {BANKS{grant_hart}};
      end
    end
  end

  // Walk cache lookup
  logic [SLOTS-1:0]  lookup_pick;
  logic [VPN_W-1:9]  lookup_pick_vpn;
  logic [2:0]        lookup_pointer;
  logic              lookup_valid_q;
  logic [SLOT_W-1:0] lookup_slot_q;
  logic [VPN_W-1:9]  lookup_vpn_q;
  logic [ASID_W-1:0] lookup_asid_q;
  logic              result_valid_q;
  logic [SLOT_W-1:0] result_slot_q;
  logic              hit_valid;
  logic              hit_level1;
  logic              hit_leaf;
  logic [PPN_W-1:0]  hit_ppn;
  logic [PERM_W-1:0] hit_perm;

  always_comb begin
    logic [SLOTS-1:0] ready;
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = state[s] == SLOT_LOOKUP;
    end
    lookup_pick = round_robin(ready, lookup_pointer);
  end

  // The picked VPN goes through a whole-word temporary because Icarus cannot
  // take a part select after a variable index into a packed array.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [VPN_W-1:0] vpn;
    /* verilator lint_on UNUSEDSIGNAL */
    vpn = slot_vpn[index_of(lookup_pick)];
    lookup_pick_vpn = vpn[VPN_W-1:9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pointer <= '0;
      lookup_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_pick != '0;
      result_valid_q <= lookup_valid_q;
      if (lookup_pick != '0) begin
        lookup_pointer <= index_of(lookup_pick) + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot_q <= index_of(lookup_pick);
    lookup_vpn_q <= lookup_pick_vpn;
    lookup_asid_q <= slot_asid[index_of(lookup_pick)];
    result_slot_q <= lookup_slot_q;
  end

  // Walk cache inserts, registered here and written one cycle later
  logic              insert_valid_q;
  logic              insert_level1_q;
  logic              insert_leaf_q;
  logic [VPN_W-1:9]  insert_vpn_q;
  logic [ASID_W-1:0] insert_asid_q;
  logic [PPN_W-1:0]  insert_ppn_q;
  logic [PERM_W-1:0] insert_perm_q;

  vtlb_walk_cache u_walk_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid_q),
    .lookup_vpn    (lookup_vpn_q),
    .lookup_asid   (lookup_asid_q),
    .hit_valid     (hit_valid),
    .hit_level1    (hit_level1),
    .hit_leaf      (hit_leaf),
    .hit_ppn       (hit_ppn),
    .hit_perm      (hit_perm),
    .insert_valid  (insert_valid_q),
    .insert_level1 (insert_level1_q),
    .insert_leaf   (insert_leaf_q),
    .insert_vpn    (insert_vpn_q),
    .insert_asid   (insert_asid_q),
    .insert_ppn    (insert_ppn_q),
    .insert_perm   (insert_perm_q),
    .inv_start     (inv_start),
    .inv_asid      (inv_asid),
    .inv_all       (inv_all)
  );

  // L2 reads
  logic [SLOTS-1:0]                 issue_pick;
  logic [2:0]                       issue_pointer;
  logic [CREDIT_W-1:0]              credits;
  logic [SLOTS-1:0][L2_ADDR_W-1:0]  read_addr;
  logic [L2_ADDR_W-1:0]             issue_addr;

  always_comb begin
    logic [SLOTS-1:0] ready;
    for (int s = 0; s < SLOTS; s++) begin
      logic [VPN_W-1:0] vpn;
      vpn = slot_vpn[s];
      ready[s] = state[s] == SLOT_READ;
      read_addr[s] = {slot_ppn[s], vpn[slot_level[s]*9 +: 9], 3'd0};
    end
    issue_pick = (credits != '0) ? round_robin(ready, issue_pointer) : '0;
    issue_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      issue_addr = issue_addr | ({L2_ADDR_W{issue_pick[s]}} & read_addr[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      issue_pointer <= '0;
      l2_req_valid <= 1'b0;
      l2_req_addr <= '0;
      l2_req_id <= '0;
    end else begin
      credits <= credits + CREDIT_W'(credit_q) - CREDIT_W'(issue_pick != '0);
      l2_req_valid <= issue_pick != '0;
      if (issue_pick != '0) begin
        issue_pointer <= index_of(issue_pick) + 1'b1;
        l2_req_addr <= issue_addr;
        l2_req_id <= index_of(issue_pick);
      end
    end
  end

  // PTE decode of the response slot
  logic             rsp_take;
  logic [1:0]       rsp_level;
  logic [VPN_W-1:0] rsp_vpn;
  logic             rsp_global;
  logic             pte_v;
  logic             pte_r;
  logic             pte_w;
  logic             pte_x;
  logic [PPN_W-1:0] pte_ppn;
  logic             pte_leaf;
  logic             pte_misaligned;
  logic             rsp_fault;
  logic             rsp_pointer;
  logic [PPN_W-1:0] rsp_leaf_ppn;
  logic [PERM_W-1:0] rsp_perm;

  assign rsp_take = rsp_valid_q && read_out[rsp_id_q];
  assign rsp_level = slot_level[rsp_id_q];
  assign rsp_vpn = slot_vpn[rsp_id_q];
  assign rsp_global = slot_global[rsp_id_q];
  assign pte_v = rsp_flags_q[0];
  assign pte_r = rsp_flags_q[1];
  assign pte_w = rsp_flags_q[2];
  assign pte_x = rsp_flags_q[3];
  assign pte_ppn = rsp_ppn_q;
  assign pte_leaf = pte_r || pte_x;

  always_comb begin
    pte_misaligned = 1'b0;
    if (rsp_level == 2'd2) begin
      pte_misaligned = pte_ppn[17:0] != '0;
    end else if (rsp_level == 2'd1) begin
      pte_misaligned = pte_ppn[8:0] != '0;
    end
  end

  assign rsp_fault = rsp_error_q || !pte_v || (!pte_r && pte_w) || (pte_leaf && pte_misaligned) || (!pte_leaf && rsp_level == 2'd0);
  assign rsp_pointer = !rsp_fault && !pte_leaf;

  always_comb begin
    rsp_perm = rsp_flags_q[7:1];
    rsp_perm[PERM_G] = rsp_flags_q[5] || rsp_global;
    case (rsp_level)
      2'd2: rsp_leaf_ppn = {pte_ppn[26:18], rsp_vpn[17:0]};
      2'd1: rsp_leaf_ppn = {pte_ppn[26:9], rsp_vpn[8:0]};
      default: rsp_leaf_ppn = pte_ppn;
    endcase
  end

  // Invalidation marks
  logic [SLOTS-1:0] inv_hit;

  // A slot whose request has not arrived has no ASID yet, so it is marked
  // stale on any invalidation.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      inv_hit[s] = inv_start && busy[s] && (inv_all || state[s] == SLOT_GRANTED || slot_asid[s] == inv_asid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= rsp_take && state[rsp_id_q] == SLOT_WAIT && !stop[rsp_id_q] && !stale[rsp_id_q] && !inv_hit[rsp_id_q] && !rsp_fault && rsp_level != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    insert_level1_q <= rsp_level == 2'd1;
    insert_leaf_q <= pte_leaf;
    insert_vpn_q <= rsp_vpn[VPN_W-1:9];
    insert_asid_q <= slot_asid[rsp_id_q];
    insert_ppn_q <= pte_ppn;
    insert_perm_q <= rsp_perm;
  end

  // Fill queue: slots with a result or a retry, one sent per cycle
  logic [SLOTS-1:0]  fill_pick;
  logic [2:0]        fill_pointer;
  logic [BANKS-1:0]  pick_bank;
  logic              pick_stopped;
  logic              pick_stale;
  logic              pick_fault;
  logic              pick_access;
  logic [MMT_W-1:0]  pick_tag;
  logic [PPN_W-1:0]  pick_ppn;
  logic [SIZE_W-1:0] pick_size;
  logic [PERM_W-1:0] pick_perm;

  always_comb begin
    logic [SLOTS-1:0] ready;
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = state[s] == SLOT_DONE;
    end
    fill_pick = round_robin(ready, fill_pointer);
  end

  always_comb begin
    pick_bank = '0;
    pick_stopped = 1'b0;
    pick_stale = 1'b0;
    pick_fault = 1'b0;
    pick_access = 1'b0;
    pick_tag = '0;
    pick_ppn = '0;
    pick_size = '0;
    pick_perm = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_bank = pick_bank | ({BANKS{fill_pick[s]}} & (BANKS'(1) << slot_bank[s]));
      pick_stopped = pick_stopped | (fill_pick[s] & stopped[s]);
      pick_stale = pick_stale | (fill_pick[s] & (stale[s] | inv_hit[s]));
      pick_fault = pick_fault | (fill_pick[s] & slot_fault[s]);
      pick_access = pick_access | (fill_pick[s] & slot_access[s]);
      pick_tag = pick_tag | ({MMT_W{fill_pick[s]}} & slot_tag[s]);
      pick_ppn = pick_ppn | ({PPN_W{fill_pick[s]}} & slot_ppn[s]);
      pick_size = pick_size | ({SIZE_W{fill_pick[s]}} & slot_size[s]);
      pick_perm = pick_perm | ({PERM_W{fill_pick[s]}} & slot_perm[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      fill_valid <= '0;
      walk_done <= 1'b0;
      fill_retry <= 1'b0;
      fill_stale <= 1'b0;
      fill_fault <= 1'b0;
    end else begin
      fill_valid <= pick_bank;
      walk_done <= (fill_pick != '0) && !pick_stopped;
      if (fill_pick != '0) begin
        fill_pointer <= index_of(fill_pick) + 1'b1;
        fill_retry <= pick_stopped;
        fill_stale <= !pick_stopped && pick_stale;
        fill_fault <= !pick_stopped && pick_fault;
      end
    end
  end

  // Only the access flag of the cause is stored, since the two causes differ
  // in bit 1 alone
  logic fill_access;

  always_ff @(posedge clk) begin
    if (fill_pick != '0) begin
      fill_tag <= pick_tag;
      fill_access <= pick_access;
      fill_ppn <= pick_ppn;
      fill_size <= pick_size;
      fill_perm <= pick_perm;
    end
  end

  assign fill_cause = fill_access ? CAUSE_ACCESS : CAUSE_LOAD_PAGE;

  // Per-slot sequencing
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        arrive;
    logic        result_here;
    logic        rsp_here;
    logic        read_out_next;
    slot_state_t state_next;

    assign arrive = state[s] == SLOT_GRANTED && req_valid_q[slot_bank[s]];
    assign result_here = result_valid_q && result_slot_q == SLOT_W'(s) && state[s] == SLOT_LOOKUP_BUSY;
    assign rsp_here = rsp_take && rsp_id_q == SLOT_W'(s);
    assign read_out_next = issue_pick[s] || (read_out[s] && !rsp_here);

    always_comb begin
      state_next = slot_state_t'(state[s]);
      case (state[s])
        SLOT_FREE: begin
          if (grant_slot[s]) begin
            state_next = SLOT_GRANTED;
          end
        end
        SLOT_GRANTED: begin
          if (arrive) begin
            if (stopped[s]) begin
              state_next = SLOT_DONE;
            end else begin
              state_next = SLOT_LOOKUP;
            end
          end
        end
        SLOT_LOOKUP: begin
          if (lookup_pick[s]) begin
            state_next = SLOT_LOOKUP_BUSY;
          end
        end
        SLOT_LOOKUP_BUSY: begin
          if (result_here) begin
            if (hit_valid && hit_leaf) begin
              state_next = SLOT_DONE;
            end else begin
              state_next = SLOT_READ;
            end
          end
        end
        SLOT_READ: begin
          if (issue_pick[s]) begin
            state_next = SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (rsp_here) begin
            if (rsp_pointer) begin
              state_next = SLOT_READ;
            end else begin
              state_next = SLOT_DONE;
            end
          end
        end
        SLOT_DONE: begin
          if (fill_pick[s]) begin
            if (read_out_next) begin
              state_next = SLOT_DRAIN;
            end else begin
              state_next = SLOT_FREE;
            end
          end
        end
        default: begin
          if (!read_out_next) begin
            state_next = SLOT_FREE;
          end
        end
      endcase

      // A stopped slot sends its retry once the bank's request is in
      if (stop[s] && !fill_pick[s] && (state[s] != SLOT_GRANTED || arrive)) begin
        state_next = SLOT_DONE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s] <= SLOT_FREE;
        stopped[s] <= 1'b0;
        stale[s] <= 1'b0;
        read_out[s] <= 1'b0;
      end else begin
        state[s] <= state_next;
        read_out[s] <= read_out_next;
        if (grant_slot[s]) begin
          stopped[s] <= 1'b0;
          stale[s] <= 1'b0;
        end else begin
          stopped[s] <= (stopped[s] || stop[s]) && state_next != SLOT_FREE;
          stale[s] <= (stale[s] || inv_hit[s]) && state_next != SLOT_FREE;
        end
      end
    end

    // Age order: a new grant is younger than every slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elder[s] <= '0;
      end else begin
        for (int j = 0; j < SLOTS; j++) begin
          if (grant_slot[s]) begin
            elder[s][j] <= j != s;
          end else if (grant_slot[j]) begin
            elder[s][j] <= 1'b0;
          end
        end
      end
    end

    // Slot fields
    always_ff @(posedge clk) begin
      if (grant_slot[s]) begin
        slot_hart[s] <= grant_hart;
        slot_bank[s] <= grant_bank;
      end

      if (arrive) begin
        slot_vpn[s] <= req_vpn_q[slot_bank[s]];
        slot_asid[s] <= req_asid_q[slot_bank[s]];
        slot_tag[s] <= req_tag_q[slot_bank[s]];
      end

      if (result_here) begin
        slot_fault[s] <= 1'b0;
        slot_access[s] <= 1'b0;
        slot_perm[s] <= hit_perm;
        slot_global[s] <= hit_valid && hit_perm[PERM_G];
        if (!hit_valid) begin
          slot_level[s] <= 2'd2;
          slot_ppn[s] <= root_ppn[slot_hart[s]*PPN_W +: PPN_W];
        end else if (hit_level1) begin
          slot_level[s] <= 2'd0;
          slot_size[s] <= SIZE_2M;
          slot_ppn[s] <= hit_leaf ? {hit_ppn[26:9], slot_vpn[s][8:0]} : hit_ppn;
        end else begin
          slot_level[s] <= 2'd1;
          slot_size[s] <= SIZE_1G;
          slot_ppn[s] <= hit_leaf ? {hit_ppn[26:18], slot_vpn[s][17:0]} : hit_ppn;
        end
      end

      if (rsp_here && state[s] == SLOT_WAIT) begin
        slot_fault[s] <= rsp_fault;
        slot_access[s] <= rsp_error_q;
        slot_perm[s] <= rsp_perm;
        slot_global[s] <= rsp_perm[PERM_G];
        if (rsp_pointer) begin
          slot_level[s] <= slot_level[s] - 1'b1;
          slot_ppn[s] <= pte_ppn;
        end else begin
          slot_ppn[s] <= rsp_leaf_ppn;
          slot_size[s] <= (slot_level[s] == 2'd2) ? SIZE_1G : (slot_level[s] == 2'd1) ? SIZE_2M : SIZE_4K;
        end
      end
    end
  end

  // Stale walks still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_busy <= 1'b0;
    end else begin
      stale_busy <= (stale & busy) != '0;
    end
  end

endmodule
