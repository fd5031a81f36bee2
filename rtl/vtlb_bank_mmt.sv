// Miss-merge table of a bank. Each of the four entries stands for one walk of
// one page and ASID: a miss either joins the live, non-stale entry of its page
// or takes a free one in the same cycle. An entry waits for a grant of its
// hart, walks, takes the walk result, has it written into the bank by the
// sequencer unless it is stale or a fault, and is freed once every request
// parked on it has been answered.
module vtlb_bank_mmt
  import vtlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // miss at the end of the lookup pipeline
  input  logic                   miss_valid,
  input  logic [VPN_W-1:0]       miss_vpn,
  input  logic [ASID_W-1:0]      miss_asid,
  input  logic [HART_W-1:0]      miss_hart,
  output logic                   miss_taken,
  output logic [MMT_W-1:0]       miss_index,

  // walk request
  input  logic                   grant_valid,
  input  logic [HART_W-1:0]      grant_hart,
  output logic [HARTS-1:0]       walk_wait,
  output logic                   walk_req_valid,
  output logic [VPN_W-1:0]       walk_req_vpn,
  output logic [ASID_W-1:0]      walk_req_asid,
  output logic [HART_W-1:0]      walk_req_hart,
  output logic [MMT_W-1:0]       walk_req_tag,

  // walk result
  input  logic                   fill_valid,
  input  logic [MMT_W-1:0]       fill_tag,
  input  logic                   fill_retry,
  input  logic                   fill_stale,
  input  logic                   fill_fault,
  input  logic [CAUSE_W-1:0]     fill_cause,
  input  logic [PPN_W-1:0]       fill_ppn,
  input  logic [SIZE_W-1:0]      fill_size,
  input  logic [PERM_W-1:0]      fill_perm,

  // invalidation
  input  logic                   inv_valid,
  input  logic [ASID_W-1:0]      inv_asid,
  input  logic                   inv_all,

  // bank write by the sequencer
  output logic [MMT_ENTRIES-1:0] write_pending,
  output logic [MMT_ENTRIES-1:0] write_stale,
  input  logic [MMT_W-1:0]       write_index,
  input  logic                   write_done,
  output logic [16:0]            write_tag,
  output logic [6:0]             write_set,
  output logic [ASID_W-1:0]      write_asid,
  output logic [SIZE_W-1:0]      write_size,
  output logic [PPN_W-1:0]       write_ppn,
  output logic [PERM_W-1:0]      write_perm,

  // answers to parked requests
  output logic [MMT_ENTRIES-1:0] answer_ready,
  input  logic [MMT_W-1:0]       answer_index,
  output logic [PPN_W-1:0]       answer_ppn,
  output logic [PERM_W-1:0]      answer_perm,
  output logic                   answer_fault,
  output logic [CAUSE_W-1:0]     answer_cause,
  input  logic [MMT_ENTRIES-1:0] linked,
  output logic                   freed
);

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    WALK,
    FILLED,
    ANSWER
  } state_t;

  typedef struct packed {
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
    logic [HART_W-1:0] hart;
  } miss_t;

  typedef struct packed {
    logic [PPN_W-1:0]   ppn;
    logic [SIZE_W-1:0]  size;
    logic [PERM_W-1:0]  perm;
    logic               fault;
    logic [CAUSE_W-1:0] cause;
  } result_t;

  state_t [MMT_ENTRIES-1:0] state;
  state_t                   state_next [MMT_ENTRIES];
  logic [MMT_ENTRIES-1:0]   stale;
  logic [VPN_W-1:0]         entry_vpn [MMT_ENTRIES];
  logic [ASID_W-1:0]        entry_asid [MMT_ENTRIES];
  logic [HART_W-1:0]        entry_hart [MMT_ENTRIES];
  logic [PPN_W-1:0]         entry_ppn [MMT_ENTRIES];
  logic [SIZE_W-1:0]        entry_size [MMT_ENTRIES];
  logic [PERM_W-1:0]        entry_perm [MMT_ENTRIES];
  logic                     entry_fault [MMT_ENTRIES];
  logic [CAUSE_W-1:0]       entry_cause [MMT_ENTRIES];

  // Age, one bit per pair i < j, set when i is older than j
  logic [5:0] pair_older;

  function automatic int pair(input int first, input int second);
    return first * MMT_ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic older(input logic [5:0] bits, input int first, input int second);
    if (first < second) begin
      return bits[pair(first, second)];
    end
    return ~bits[pair(second, first)];
  endfunction

  // Invalidation hits
  logic [MMT_ENTRIES-1:0] inv_hit;

  always_comb begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      inv_hit[k] = inv_valid && state[k] != FREE && (inv_all || entry_asid[k] == inv_asid);
    end
  end

  // Merge or allocate
  logic [MMT_ENTRIES-1:0] match;
  logic [MMT_ENTRIES-1:0] alloc_write;
  logic [MMT_ENTRIES-1:0] merge_write;
  logic                   any_free;
  logic [MMT_W-1:0]       free_index;
  logic [MMT_W-1:0]       match_index;

  always_comb begin
    any_free = 1'b0;
    free_index = '0;
    match_index = '0;
    for (int k = MMT_ENTRIES - 1; k >= 0; k--) begin
      match[k] = state[k] != FREE && !stale[k]
                 && entry_vpn[k] == miss_vpn && entry_asid[k] == miss_asid;
      if (state[k] == FREE) begin
        any_free = 1'b1;
        free_index = MMT_W'(k);
      end
      if (match[k]) begin
        match_index = MMT_W'(k);
      end
    end
  end

  assign miss_taken = miss_valid && (|match || any_free);
  assign miss_index = |match ? match_index : free_index;

  always_comb begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      merge_write[k] = miss_valid && match[k];
      alloc_write[k] = miss_valid && !(|match) && any_free && free_index == MMT_W'(k);
    end
  end

  // Oldest waiting miss of the granted hart
  logic [MMT_ENTRIES-1:0] candidate;
  logic [MMT_ENTRIES-1:0] send_write;

  always_comb begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      candidate[k] = state[k] == WAIT && entry_hart[k] == grant_hart;
    end
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < MMT_ENTRIES; j++) begin
        if (j != k) begin
          blocked = blocked | (candidate[j] & older(pair_older, j, k));
        end
      end
      send_write[k] = grant_valid && candidate[k] && !blocked;
    end
  end

  // Walk result and freeing
  logic [MMT_ENTRIES-1:0] fill_write;
  logic [MMT_ENTRIES-1:0] free_write;

  always_comb begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      fill_write[k] = fill_valid && fill_tag == MMT_W'(k) && state[k] == WALK;
      free_write[k] = state[k] == ANSWER && !linked[k] && !merge_write[k];
    end
  end

  assign freed = |free_write;

  // Next state
  always_comb begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      state_next[k] = state_t'(state[k]);
      if (alloc_write[k]) begin
        state_next[k] = WAIT;
      end else if (send_write[k]) begin
        state_next[k] = WALK;
      end else if (fill_write[k] && fill_retry) begin
        state_next[k] = WAIT;
      end else if (fill_write[k]) begin
        if (fill_fault || fill_stale || stale[k] || inv_hit[k]) begin
          state_next[k] = ANSWER;
        end else begin
          state_next[k] = FILLED;
        end
      end else if (write_done && write_index == MMT_W'(k)) begin
        state_next[k] = ANSWER;
      end else if (free_write[k]) begin
        state_next[k] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      if (reset) begin
        state[k] <= FREE;
        stale[k] <= 1'b0;
      end else begin
        state[k] <= state_next[k];
        if (alloc_write[k]) begin
          stale[k] <= 1'b0;
        end else if (inv_hit[k] || (fill_write[k] && !fill_retry && fill_stale)) begin
          stale[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MMT_ENTRIES; i++) begin
      for (int j = i + 1; j < MMT_ENTRIES; j++) begin
        if (alloc_write[i]) begin
          pair_older[pair(i, j)] <= 1'b0;
        end else if (alloc_write[j]) begin
          pair_older[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Entry payloads
  miss_t   miss_in;
  result_t result_in;

  assign miss_in = {miss_vpn, miss_asid, miss_hart};
  assign result_in = {fill_ppn, fill_size, fill_perm, fill_fault, fill_cause};

  for (genvar k = 0; k < MMT_ENTRIES; k++) begin : g_entry
    logic    miss_clk;
    logic    result_clk;
    miss_t   miss;
    result_t result;

    vtlb_clock_gate u_miss_gate (
      .clk         (clk),
      .enable      (alloc_write[k] | reset),
      .test_enable (scan_en),
      .gated_clk   (miss_clk)
    );

    vtlb_clock_gate u_result_gate (
      .clk         (clk),
      .enable      ((fill_write[k] & ~fill_retry) | reset),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge miss_clk) begin
      miss <= miss_in;
    end

    always_ff @(posedge result_clk) begin
      result <= result_in;
    end

    assign entry_vpn[k] = miss.vpn;
    assign entry_asid[k] = miss.asid;
    assign entry_hart[k] = miss.hart;
    assign entry_ppn[k] = result.ppn;
    assign entry_size[k] = result.size;
    assign entry_perm[k] = result.perm;
    assign entry_fault[k] = result.fault;
    assign entry_cause[k] = result.cause;
  end

  // Walk request and waiting harts
  logic              send_any;
  logic [VPN_W-1:0]  send_vpn;
  logic [ASID_W-1:0] send_asid;
  logic [MMT_W-1:0]  send_index;

  always_comb begin
    send_any = |send_write;
    send_vpn = '0;
    send_asid = '0;
    send_index = '0;
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      if (send_write[k]) begin
        send_vpn = send_vpn | entry_vpn[k];
        send_asid = send_asid | entry_asid[k];
        send_index = send_index | MMT_W'(k);
      end
    end
  end

  logic [HARTS-1:0] wait_next;

  always_comb begin
    wait_next = '0;
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      logic [HART_W-1:0] hart;
      hart = alloc_write[k] ? miss_hart : entry_hart[k];
      if (state_next[k] == WAIT) begin
        wait_next[hart] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_wait <= '0;
      walk_req_valid <= 1'b0;
      walk_req_vpn <= '0;
      walk_req_asid <= '0;
      walk_req_hart <= '0;
      walk_req_tag <= '0;
    end else begin
      walk_wait <= wait_next;
      walk_req_valid <= send_any;
      if (send_any) begin
        walk_req_vpn <= send_vpn;
        walk_req_asid <= send_asid;
        walk_req_hart <= grant_hart;
        walk_req_tag <= send_index;
      end
    end
  end

  // Sequencer and answer views
  always_comb begin
    for (int k = 0; k < MMT_ENTRIES; k++) begin
      write_pending[k] = state[k] == FILLED;
      write_stale[k] = stale[k] | inv_hit[k];
      answer_ready[k] = state[k] == ANSWER;
    end
  end

  assign write_tag = entry_vpn[write_index][26:10];
  assign write_set = entry_vpn[write_index][9:3];
  assign write_asid = entry_asid[write_index];
  assign write_size = entry_size[write_index];
  assign write_ppn = entry_ppn[write_index];
  assign write_perm = entry_perm[write_index];

  assign answer_ppn = entry_ppn[answer_index];
  assign answer_perm = entry_perm[answer_index];
  assign answer_fault = entry_fault[answer_index];
  assign answer_cause = entry_cause[answer_index];

endmodule
