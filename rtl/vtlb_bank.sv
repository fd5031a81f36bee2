// Bank partition of the TLB: 4 ways of 128 sets in two SRAM macros, with its
// request queue, miss-merge table, response buffer and fill sequencer. Every
// cycle one lookup slot goes to the sequencer, else to the oldest queued
// request that is ready, else straight to the request in the input register,
// so an isolated hit leaves the output register three edges after arriving.
module vtlb_bank
  import vtlb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out,

  // requests
  input  logic                 req_valid,
  input  logic [VPN_W-1:0]     req_vpn,
  input  logic [ASID_W-1:0]    req_asid,
  input  logic [HART_W-1:0]    req_hart,
  input  logic [ID_W-1:0]      req_id,
  input  logic [ELEM_W-1:0]    req_elem,
  input  logic                 req_store,
  input  logic [LANE_W-1:0]    req_lane,
  input  logic                 req_epoch,
  output logic                 req_credit,

  // responses
  output logic                 rsp_valid,
  output logic [PPN_W-1:0]     rsp_ppn,
  output logic                 rsp_fault,
  output logic [CAUSE_W-1:0]   rsp_cause,
  output logic                 rsp_miss,
  output logic [HART_W-1:0]    rsp_hart,
  output logic [ID_W-1:0]      rsp_id,
  output logic [ELEM_W-1:0]    rsp_elem,
  output logic [LANE_W-1:0]    rsp_lane,
  output logic                 rsp_epoch,
  input  logic                 rsp_credit,

  // walk requests
  output logic [HARTS-1:0]     walk_wait,
  input  logic                 walk_grant,
  input  logic [HART_W-1:0]    walk_grant_hart,
  output logic                 walk_req_valid,
  output logic [VPN_W-1:0]     walk_req_vpn,
  output logic [ASID_W-1:0]    walk_req_asid,
  output logic [HART_W-1:0]    walk_req_hart,
  output logic [MMT_W-1:0]     walk_req_tag,

  // walk results
  input  logic                 fill_valid,
  input  logic [MMT_W-1:0]     fill_tag,
  input  logic                 fill_retry,
  input  logic                 fill_stale,
  input  logic                 fill_fault,
  input  logic [CAUSE_W-1:0]   fill_cause,
  input  logic [PPN_W-1:0]     fill_ppn,
  input  logic [SIZE_W-1:0]    fill_size,
  input  logic [PERM_W-1:0]    fill_perm,

  // invalidation
  input  logic                 inv_valid,
  input  logic [ASID_W-1:0]    inv_asid,
  input  logic                 inv_all,
  output logic                 inv_done
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int RSPBUF_DEPTH = 4;
  localparam int SPACE_W = $clog2(RSPBUF_DEPTH + 1);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset register
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // Input register (B0)
  logic               b0_req_valid;
  logic [VPN_W-1:0]   b0_req_vpn;
  logic [ASID_W-1:0]  b0_req_asid;
  logic [HART_W-1:0]  b0_req_hart;
  logic [ID_W-1:0]    b0_req_id;
  logic [ELEM_W-1:0]  b0_req_elem;
  logic               b0_req_store;
  logic [LANE_W-1:0]  b0_req_lane;
  logic               b0_req_epoch;
  logic               b0_rsp_credit;
  logic               b0_walk_grant;
  logic [HART_W-1:0]  b0_walk_grant_hart;
  logic               b0_fill_valid;
  logic [MMT_W-1:0]   b0_fill_tag;
  logic               b0_fill_retry;
  logic               b0_fill_stale;
  logic               b0_fill_fault;
  logic [CAUSE_W-1:0] b0_fill_cause;
  logic [PPN_W-1:0]   b0_fill_ppn;
  logic [SIZE_W-1:0]  b0_fill_size;
  logic [PERM_W-1:0]  b0_fill_perm;
  logic               b0_inv_valid;
  logic [ASID_W-1:0]  b0_inv_asid;
  logic               b0_inv_all;

  always_ff @(posedge clk) begin
    if (reset) begin
      b0_req_valid <= 1'b0;
      b0_rsp_credit <= 1'b0;
      b0_walk_grant <= 1'b0;
      b0_fill_valid <= 1'b0;
      b0_inv_valid <= 1'b0;
    end else begin
      b0_req_valid <= req_valid;
      b0_rsp_credit <= rsp_credit;
      b0_walk_grant <= walk_grant;
      b0_fill_valid <= fill_valid;
      b0_inv_valid <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    b0_req_vpn <= req_vpn;
    b0_req_asid <= req_asid;
    b0_req_hart <= req_hart;
    b0_req_id <= req_id;
    b0_req_elem <= req_elem;
    b0_req_store <= req_store;
    b0_req_lane <= req_lane;
    b0_req_epoch <= req_epoch;
    b0_walk_grant_hart <= walk_grant_hart;
    b0_fill_tag <= fill_tag;
    b0_fill_retry <= fill_retry;
    b0_fill_stale <= fill_stale;
    b0_fill_fault <= fill_fault;
    b0_fill_cause <= fill_cause;
    b0_fill_ppn <= fill_ppn;
    b0_fill_size <= fill_size;
    b0_fill_perm <= fill_perm;
    b0_inv_asid <= inv_asid;
    b0_inv_all <= inv_all;
  end

  // Unit connections
  logic [INDEX_W-1:0]     push_index;
  logic                   pick_valid;
  logic [INDEX_W-1:0]     pick_index;
  logic                   pick_answer;
  logic [MMT_W-1:0]       pick_mmt;
  logic [VPN_W-1:0]       pick_vpn;
  logic [ASID_W-1:0]      pick_asid;
  logic                   pick_store;
  logic [MMT_ENTRIES-1:0] mmt_answer;
  logic [MMT_ENTRIES-1:0] mmt_linked;
  logic                   mmt_freed;

  logic                   slot_valid;
  logic                   slot_scan;
  logic                   slot_scan_last;
  logic                   slot_fill_read;
  logic                   slot_fill_write;
  logic [6:0]             slot_set;
  logic [1:0]             write_way;
  logic [63:0]            write_entry;
  logic [ASID_W-1:0]      scan_asid;
  logic                   scan_all;

  logic [MMT_ENTRIES-1:0] write_pending;
  logic [MMT_ENTRIES-1:0] write_stale;
  logic [MMT_W-1:0]       write_index;
  logic                   write_done;
  logic [16:0]            write_tag;
  logic [6:0]             write_set;
  logic [ASID_W-1:0]      write_asid;
  logic [SIZE_W-1:0]      write_size;
  logic [PPN_W-1:0]       write_ppn;
  logic [PERM_W-1:0]      write_perm;

  logic [6:0]             read_set;
  logic [3:0]             read_valid;
  logic [3:0]             read_hit;
  logic [1:0]             plru_way;
  logic                   b1_response;
  logic                   b2_response;

  logic                   result_lookup;
  logic                   result_answer;
  logic                   result_scan_last;
  logic [INDEX_W-1:0]     result_index;
  logic [VPN_W-1:0]       result_vpn;
  logic [ASID_W-1:0]      result_asid;
  logic                   result_store;
  logic [MMT_W-1:0]       result_mmt;
  logic [6:0]             result_set;
  logic                   result_hit;
  logic [1:0]             result_way;
  logic [PPN_W-1:0]       result_ppn;
  logic [PERM_W-1:0]      result_perm;
  logic [HART_W-1:0]      result_hart;
  logic [ID_W-1:0]        result_id;
  logic [ELEM_W-1:0]      result_elem;
  logic [LANE_W-1:0]      result_lane;
  logic                   result_epoch;

  logic                   miss_valid;
  logic                   miss_taken;
  logic                   merge_valid;
  logic                   retry_valid;
  logic                   response_valid;
  logic [MMT_W-1:0]       miss_index;
  logic [PPN_W-1:0]       answer_ppn;
  logic [PERM_W-1:0]      answer_perm;
  logic                   answer_fault;
  logic [CAUSE_W-1:0]     answer_cause;
  logic [SPACE_W-1:0]     rsp_space;

  // Issue. The sequencer goes first, then the oldest ready queue entry, then
  // the input register. A lookup or answer goes only when the response buffer
  // can hold it together with every response already in the pipeline.
  logic room;
  logic queue_take;
  logic bypass_take;

  assign room = rsp_space > SPACE_W'(b1_response) + SPACE_W'(b2_response);
  assign queue_take = !slot_valid && pick_valid && room;
  assign bypass_take = !slot_valid && !pick_valid && b0_req_valid && room;

  logic                 issue_lookup;
  logic                 issue_answer;
  logic [INDEX_W-1:0]   issue_index;
  logic [VPN_W-1:0]     issue_vpn;
  logic [ASID_W-1:0]    issue_asid;
  logic                 issue_store;
  logic [6:0]           issue_set;

  assign issue_lookup = (queue_take && !pick_answer) || bypass_take;
  assign issue_answer = queue_take && pick_answer;
  assign issue_index = bypass_take ? push_index : pick_index;
  assign issue_vpn = bypass_take ? b0_req_vpn : pick_vpn;
  assign issue_asid = bypass_take ? b0_req_asid : pick_asid;
  assign issue_store = bypass_take ? b0_req_store : pick_store;
  assign issue_set = slot_valid ? slot_set : issue_vpn[9:3];

  // Request queue
  vtlb_bank_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_valid   (b0_req_valid),
    .push_issued  (bypass_take),
    .push_vpn     (b0_req_vpn),
    .push_asid    (b0_req_asid),
    .push_hart    (b0_req_hart),
    .push_id      (b0_req_id),
    .push_elem    (b0_req_elem),
    .push_store   (b0_req_store),
    .push_lane    (b0_req_lane),
    .push_epoch   (b0_req_epoch),
    .push_index   (push_index),
    .mmt_answer   (mmt_answer),
    .pick_valid   (pick_valid),
    .pick_index   (pick_index),
    .pick_answer  (pick_answer),
    .pick_mmt     (pick_mmt),
    .pick_vpn     (pick_vpn),
    .pick_asid    (pick_asid),
    .pick_store   (pick_store),
    .issue_take   (queue_take),
    .done_valid   (response_valid),
    .merge_valid  (merge_valid),
    .retry_valid  (retry_valid),
    .result_index (result_index),
    .merge_mmt    (miss_index),
    .mmt_freed    (mmt_freed),
    .result_hart  (result_hart),
    .result_id    (result_id),
    .result_elem  (result_elem),
    .result_lane  (result_lane),
    .result_epoch (result_epoch),
    .mmt_linked   (mmt_linked),
    .req_credit   (req_credit)
  );

  // Lookup pipeline
  vtlb_bank_lookup #(
    .INDEX_W (INDEX_W)
  ) u_lookup (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .issue_lookup     (issue_lookup),
    .issue_answer     (issue_answer),
    .issue_scan       (slot_scan),
    .issue_scan_last  (slot_scan_last),
    .issue_fill_read  (slot_fill_read),
    .issue_fill_write (slot_fill_write),
    .issue_set        (issue_set),
    .issue_index      (issue_index),
    .issue_vpn        (issue_vpn),
    .issue_asid       (issue_asid),
    .issue_store      (issue_store),
    .issue_mmt        (pick_mmt),
    .write_way        (write_way),
    .write_entry      (write_entry),
    .scan_asid        (scan_asid),
    .scan_all         (scan_all),
    .read_set         (read_set),
    .read_valid       (read_valid),
    .read_hit         (read_hit),
    .b1_response      (b1_response),
    .b2_response      (b2_response),
    .result_lookup    (result_lookup),
    .result_answer    (result_answer),
    .result_scan_last (result_scan_last),
    .result_index     (result_index),
    .result_vpn       (result_vpn),
    .result_asid      (result_asid),
    .result_store     (result_store),
    .result_mmt       (result_mmt),
    .result_set       (result_set),
    .result_hit       (result_hit),
    .result_way       (result_way),
    .result_ppn       (result_ppn),
    .result_perm      (result_perm)
  );

  // Pseudo-LRU
  vtlb_bank_plru u_plru (
    .clk        (clk),
    .reset      (reset),
    .read_set   (read_set),
    .victim_way (plru_way),
    .hit_valid  (result_hit),
    .hit_set    (result_set),
    .hit_way    (result_way),
    .fill_valid (slot_fill_write),
    .fill_set   (slot_set),
    .fill_way   (write_way)
  );

  // Miss-merge table
  assign miss_valid = result_lookup && !result_hit;

  vtlb_bank_mmt u_mmt (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_vpn       (result_vpn),
    .miss_asid      (result_asid),
    .miss_hart      (result_hart),
    .miss_taken     (miss_taken),
    .miss_index     (miss_index),
    .grant_valid    (b0_walk_grant),
    .grant_hart     (b0_walk_grant_hart),
    .walk_wait      (walk_wait),
    .walk_req_valid (walk_req_valid),
    .walk_req_vpn   (walk_req_vpn),
    .walk_req_asid  (walk_req_asid),
    .walk_req_hart  (walk_req_hart),
    .walk_req_tag   (walk_req_tag),
    .fill_valid     (b0_fill_valid),
    .fill_tag       (b0_fill_tag),
    .fill_retry     (b0_fill_retry),
    .fill_stale     (b0_fill_stale),
    .fill_fault     (b0_fill_fault),
    .fill_cause     (b0_fill_cause),
    .fill_ppn       (b0_fill_ppn),
    .fill_size      (b0_fill_size),
    .fill_perm      (b0_fill_perm),
    .inv_valid      (b0_inv_valid),
    .inv_asid       (b0_inv_asid),
    .inv_all        (b0_inv_all),
    .write_pending  (write_pending),
    .write_stale    (write_stale),
    .write_index    (write_index),
    .write_done     (write_done),
    .write_tag      (write_tag),
    .write_set      (write_set),
    .write_asid     (write_asid),
    .write_size     (write_size),
    .write_ppn      (write_ppn),
    .write_perm     (write_perm),
    .answer_ready   (mmt_answer),
    .answer_index   (result_mmt),
    .answer_ppn     (answer_ppn),
    .answer_perm    (answer_perm),
    .answer_fault   (answer_fault),
    .answer_cause   (answer_cause),
    .linked         (mmt_linked),
    .freed          (mmt_freed)
  );

  // Fill and invalidation sequencer
  vtlb_bank_seq u_seq (
    .clk             (clk),
    .reset           (reset),
    .inv_valid       (b0_inv_valid),
    .inv_asid        (b0_inv_asid),
    .inv_all         (b0_inv_all),
    .scan_asid       (scan_asid),
    .scan_all        (scan_all),
    .write_pending   (write_pending),
    .write_stale     (write_stale),
    .write_index     (write_index),
    .write_done      (write_done),
    .write_tag       (write_tag),
    .write_set       (write_set),
    .write_asid      (write_asid),
    .write_size      (write_size),
    .write_ppn       (write_ppn),
    .write_perm      (write_perm),
    .read_valid      (read_valid),
    .read_hit        (read_hit),
    .plru_way        (plru_way),
    .slot_valid      (slot_valid),
    .slot_scan       (slot_scan),
    .slot_scan_last  (slot_scan_last),
    .slot_fill_read  (slot_fill_read),
    .slot_fill_write (slot_fill_write),
    .slot_set        (slot_set),
    .write_way       (write_way),
    .write_entry     (write_entry)
  );

  // Outcome at B3. A page fault is reported as a load or store fault by the
  // kind of each request, while an access fault keeps its own cause.
  function automatic logic permitted(input logic [PERM_W-1:0] perm, input logic store);
    if (store) begin
      return perm[PERM_WRITE] && perm[PERM_U] && perm[PERM_A] && perm[PERM_D];
    end
    return perm[PERM_R] && perm[PERM_U] && perm[PERM_A];
  endfunction

  logic               response_fault;
  logic [CAUSE_W-1:0] response_cause;
  logic [PPN_W-1:0]   response_ppn;
  logic [CAUSE_W-1:0] page_cause;

  assign page_cause = result_store ? CAUSE_STORE_PAGE : CAUSE_LOAD_PAGE;
  assign response_valid = result_hit || result_answer;
  assign merge_valid = miss_valid && miss_taken;
  assign retry_valid = miss_valid && !miss_taken;

  always_comb begin
    if (result_answer) begin
      response_fault = answer_fault || !permitted(answer_perm, result_store);
      response_cause = answer_fault && answer_cause == CAUSE_ACCESS ? CAUSE_ACCESS : page_cause;
      response_ppn = response_fault ? result_vpn : answer_ppn;
    end else begin
      response_fault = !permitted(result_perm, result_store);
      response_cause = page_cause;
      response_ppn = response_fault ? result_vpn : result_ppn;
    end
  end

  // Response buffer and output register (B3)
  vtlb_bank_rspbuf #(
    .DEPTH (RSPBUF_DEPTH)
  ) u_rspbuf (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .credit     (b0_rsp_credit),
    .push_valid (response_valid),
    .push_ppn   (response_ppn),
    .push_fault (response_fault),
    .push_cause (response_fault ? response_cause : '0),
    .push_miss  (result_answer),
    .push_hart  (result_hart),
    .push_id    (result_id),
    .push_elem  (result_elem),
    .push_lane  (result_lane),
    .push_epoch (result_epoch),
    .space      (rsp_space),
    .rsp_valid  (rsp_valid),
    .rsp_ppn    (rsp_ppn),
    .rsp_fault  (rsp_fault),
    .rsp_cause  (rsp_cause),
    .rsp_miss   (rsp_miss),
    .rsp_hart   (rsp_hart),
    .rsp_id     (rsp_id),
    .rsp_elem   (rsp_elem),
    .rsp_lane   (rsp_lane),
    .rsp_epoch  (rsp_epoch)
  );

  // Scan done
  always_ff @(posedge clk) begin
    if (reset) begin
      inv_done <= 1'b0;
    end else begin
      inv_done <= result_scan_last;
    end
  end

endmodule
