// Request queue of a bank. Every request holds an entry from arrival until
// its response leaves, so a hit can pass an older miss. An entry is looked
// up when ready, parked on a miss-merge entry after a miss, and answered from
// that entry once the walk has finished. An age matrix issues the oldest
// entry that is ready to look up or to be answered.
module vtlb_bank_queue
  import vtlb_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // arrival from the input register
  input  logic                   push_valid,
  input  logic                   push_issued,
  input  logic [VPN_W-1:0]       push_vpn,
  input  logic [ASID_W-1:0]      push_asid,
  input  logic [HART_W-1:0]      push_hart,
  input  logic [ID_W-1:0]        push_id,
  input  logic [ELEM_W-1:0]      push_elem,
  input  logic                   push_store,
  input  logic [LANE_W-1:0]      push_lane,
  input  logic                   push_epoch,
  output logic [INDEX_W-1:0]     push_index,

  // issue of the oldest ready entry
  input  logic [MMT_ENTRIES-1:0] mmt_answer,
  output logic                   pick_valid,
  output logic [INDEX_W-1:0]     pick_index,
  output logic                   pick_answer,
  output logic [MMT_W-1:0]       pick_mmt,
  output logic [VPN_W-1:0]       pick_vpn,
  output logic [ASID_W-1:0]      pick_asid,
  output logic                   pick_store,
  input  logic                   issue_take,

  // outcome at the end of the pipeline
  input  logic                   done_valid,
  input  logic                   merge_valid,
  input  logic                   retry_valid,
  input  logic [INDEX_W-1:0]     result_index,
  input  logic [MMT_W-1:0]       merge_mmt,
  input  logic                   mmt_freed,
  output logic [HART_W-1:0]      result_hart,
  output logic [ID_W-1:0]        result_id,
  output logic [ELEM_W-1:0]      result_elem,
  output logic [LANE_W-1:0]      result_lane,
  output logic                   result_epoch,

  // miss-merge entries that still have requests parked on them
  output logic [MMT_ENTRIES-1:0] mmt_linked,

  output logic                   req_credit
);

  typedef struct packed {
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
    logic [HART_W-1:0] hart;
    logic [ID_W-1:0]   id;
    logic [ELEM_W-1:0] elem;
    logic              store;
    logic [LANE_W-1:0] lane;
    logic              epoch;
  } request_t;

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int CREDIT_W = $clog2(DEPTH + 1);

  // Entry state
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] entry_issued;
  logic [DEPTH-1:0] entry_parked;
  logic [DEPTH-1:0][MMT_W-1:0] entry_mmt;
  logic [VPN_W-1:0]  entry_vpn [DEPTH];
  logic [ASID_W-1:0] entry_asid [DEPTH];
  logic              entry_store [DEPTH];
  logic [HART_W-1:0] entry_hart [DEPTH];
  logic [ID_W-1:0]   entry_id [DEPTH];
  logic [ELEM_W-1:0] entry_elem [DEPTH];
  logic [LANE_W-1:0] entry_lane [DEPTH];
  logic              entry_epoch [DEPTH];

  // Free entry for the arrival
  logic [DEPTH-1:0] push_write;

  always_comb begin
    push_index = '0;
    for (int n = DEPTH - 1; n >= 0; n--) begin
      if (!entry_valid[n]) begin
        push_index = INDEX_W'(n);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < DEPTH; n++) begin
      push_write[n] = push_valid && push_index == INDEX_W'(n);
    end
  end

  // Payload, written once per request
  request_t push_request;

  assign push_request = {push_vpn, push_asid, push_hart, push_id, push_elem, push_store, push_lane, push_epoch};

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic entry_clk;
    request_t request;

    vtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_write[n] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request <= push_request;
    end

    assign entry_vpn[n] = request.vpn;
    assign entry_asid[n] = request.asid;
    assign entry_store[n] = request.store;
    assign entry_hart[n] = request.hart;
    assign entry_id[n] = request.id;
    assign entry_elem[n] = request.elem;
    assign entry_lane[n] = request.lane;
    assign entry_epoch[n] = request.epoch;
  end

  // Age matrix, one bit per pair i < j, set when i is older than j
  logic [PAIRS-1:0] pair_older;

  function automatic int pair(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (push_write[i]) begin
          pair_older[pair(i, j)] <= 1'b0;
        end else if (push_write[j]) begin
          pair_older[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Oldest eligible entry
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick_onehot;

  always_comb begin
    for (int n = 0; n < DEPTH; n++) begin
      eligible[n] = entry_valid[n] && !entry_issued[n]
                    && (entry_ready[n] || (entry_parked[n] && mmt_answer[entry_mmt[n]]));
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          blocked = blocked | (eligible[j] & pair_older[pair(j, i)]);
        end else if (j > i) begin
          blocked = blocked | (eligible[j] & ~pair_older[pair(i, j)]);
        end
      end
      pick_onehot[i] = eligible[i] & ~blocked;
    end
  end

  always_comb begin
    pick_index = '0;
    pick_answer = 1'b0;
    pick_mmt = '0;
    pick_vpn = '0;
    pick_asid = '0;
    pick_store = 1'b0;
    for (int n = 0; n < DEPTH; n++) begin
      if (pick_onehot[n]) begin
        pick_index = pick_index | INDEX_W'(n);
        pick_answer = pick_answer | entry_parked[n];
        pick_mmt = pick_mmt | entry_mmt[n];
        pick_vpn = pick_vpn | entry_vpn[n];
        pick_asid = pick_asid | entry_asid[n];
        pick_store = pick_store | entry_store[n];
      end
    end
  end

  assign pick_valid = |eligible;

  // State update
  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      logic result_here;
      result_here = result_index == INDEX_W'(n);
      if (reset) begin
        entry_valid[n] <= 1'b0;
        entry_ready[n] <= 1'b0;
        entry_issued[n] <= 1'b0;
        entry_parked[n] <= 1'b0;
      end else if (push_write[n]) begin
        entry_valid[n] <= 1'b1;
        entry_ready[n] <= ~push_issued;
        entry_issued[n] <= push_issued;
        entry_parked[n] <= 1'b0;
      end else if (issue_take && pick_onehot[n]) begin
        entry_ready[n] <= 1'b0;
        entry_issued[n] <= 1'b1;
      end else if (done_valid && result_here) begin
        entry_valid[n] <= 1'b0;
        entry_issued[n] <= 1'b0;
        entry_parked[n] <= 1'b0;
      end else if (merge_valid && result_here) begin
        entry_issued[n] <= 1'b0;
        entry_parked[n] <= 1'b1;
      end else if (retry_valid && result_here) begin
        entry_issued[n] <= 1'b0;
        entry_ready[n] <= mmt_freed;
      end else if (mmt_freed && entry_valid[n] && !entry_issued[n] && !entry_parked[n]) begin
        entry_ready[n] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (merge_valid && result_index == INDEX_W'(n)) begin
        entry_mmt[n] <= merge_mmt;
      end
    end
  end

  // Payload of the entry at the end of the pipeline
  assign result_hart = entry_hart[result_index];
  assign result_id = entry_id[result_index];
  assign result_elem = entry_elem[result_index];
  assign result_lane = entry_lane[result_index];
  assign result_epoch = entry_epoch[result_index];

  // Parked requests per miss-merge entry
  always_comb begin
    mmt_linked = '0;
    for (int n = 0; n < DEPTH; n++) begin
      if (entry_valid[n] && entry_parked[n]) begin
        mmt_linked[entry_mmt[n]] = 1'b1;
      end
    end
  end

  // Credits, one per entry after reset and one per freed entry
  logic [CREDIT_W-1:0] credit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_W'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      credit_count <= credit_count + CREDIT_W'(done_valid) - CREDIT_W'(credit_count != '0);
      req_credit <= credit_count != '0;
    end
  end

endmodule
