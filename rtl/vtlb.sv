// Tablan-VTLB top level: the spine units and the eight bank partitions
module vtlb
  import vtlb_pkg::*;
(
  // Clocks, resets and scan
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     scan_en,
  // Chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]               scan_out,

  // Vector unit requests
  input  logic                     vu_req_valid,
  output logic                     vu_req_ready,
  input  logic [LANES-1:0]         vu_req_lane_valid,
  input  logic [LANES*VPN_W-1:0]   vu_req_vpn,
  input  logic [LANES*ASID_W-1:0]  vu_req_asid,
  input  logic [LANES*HART_W-1:0]  vu_req_hart,
  input  logic [LANES*ID_W-1:0]    vu_req_id,
  input  logic [LANES*ELEM_W-1:0]  vu_req_elem,
  input  logic [LANES-1:0]         vu_req_store,

  // Vector unit responses
  output logic [LANES-1:0]         vu_rsp_valid,
  output logic [LANES*PPN_W-1:0]   vu_rsp_ppn,
  output logic [LANES*HART_W-1:0]  vu_rsp_hart,
  output logic [LANES*ID_W-1:0]    vu_rsp_id,
  output logic [LANES*ELEM_W-1:0]  vu_rsp_elem,
  output logic [LANES-1:0]         vu_rsp_fault,

  // Hart lines
  output logic [HARTS-1:0]         hart_fault_valid,
  output logic [HARTS*ID_W-1:0]    hart_fault_id,
  output logic [HARTS*ELEM_W-1:0]  hart_fault_elem,
  output logic [HARTS*VPN_W-1:0]   hart_fault_vpn,
  output logic [HARTS*CAUSE_W-1:0] hart_fault_cause,
  input  logic [HARTS-1:0]         hart_fault_ack,
  input  logic [HARTS-1:0]         hart_inv_valid,
  input  logic [HARTS*ASID_W-1:0]  hart_inv_asid,
  input  logic [HARTS-1:0]         hart_inv_all,
  output logic [HARTS-1:0]         hart_inv_done,

  // L2 walk port
  output logic                     l2_req_valid,
  output logic [L2_ADDR_W-1:0]     l2_req_addr,
  output logic [SLOT_W-1:0]        l2_req_id,
  input  logic                     l2_req_credit,
  input  logic                     l2_rsp_valid,
  input  logic [SLOT_W-1:0]        l2_rsp_id,
  input  logic [63:0]              l2_rsp_data,
  input  logic                     l2_rsp_error,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_pclk_n;

  vtlb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  vtlb_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_n)
  );

  // rst_n on pclk, which holds APB completions while the clk side is in reset
  vtlb_reset_sync u_core_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_pclk_n)
  );

  // Reset tree. Every unit and bank has its own leaf register, placed beside
  // it, so the synchronous reset has a full cycle to fan out. The leaves are
  // kept apart: synthesis would otherwise merge the equal registers into one
  // that drives every flop of the die.
  logic             lane_in_reset_n;
  logic             req_xbar_reset_n;
  logic             rsp_xbar_reset_n;
  logic             fault_reset_n;
  logic             inv_reset_n;
  logic             inv_port_reset_n;
  logic             walk_reset_n;
  logic             apb_core_reset_n;
  logic [BANKS-1:0] bank_reset_n;

  (* keep *) always_ff @(posedge clk) lane_in_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) req_xbar_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) rsp_xbar_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) fault_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) inv_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) inv_port_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) walk_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) apb_core_reset_n <= core_reset_n;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk) bank_reset_n[bank] <= core_reset_n;
  end

  // Bank request ports
  logic [BANKS-1:0]         req_valid;
  logic [BANKS*VPN_W-1:0]   req_vpn;
  logic [BANKS*ASID_W-1:0]  req_asid;
  logic [BANKS*HART_W-1:0]  req_hart;
  logic [BANKS*ID_W-1:0]    req_id;
  logic [BANKS*ELEM_W-1:0]  req_elem;
  logic [BANKS-1:0]         req_store;
  logic [BANKS*LANE_W-1:0]  req_lane;
  logic [BANKS-1:0]         req_epoch;
  logic [BANKS-1:0]         req_credit;

  // Bank response ports
  logic [BANKS-1:0]         rsp_valid;
  logic [BANKS*PPN_W-1:0]   rsp_ppn;
  logic [BANKS-1:0]         rsp_fault;
  logic [BANKS*CAUSE_W-1:0] rsp_cause;
  logic [BANKS-1:0]         rsp_miss;
  logic [BANKS*HART_W-1:0]  rsp_hart;
  logic [BANKS*ID_W-1:0]    rsp_id;
  logic [BANKS*ELEM_W-1:0]  rsp_elem;
  logic [BANKS*LANE_W-1:0]  rsp_lane;
  logic [BANKS-1:0]         rsp_epoch;
  logic [BANKS-1:0]         rsp_credit;

  // Bank walk and fill ports
  logic [BANKS*HARTS-1:0]   walk_wait;
  logic [BANKS-1:0]         walk_grant;
  logic [BANKS*HART_W-1:0]  walk_grant_hart;
  logic [BANKS-1:0]         walk_req_valid;
  logic [BANKS*VPN_W-1:0]   walk_req_vpn;
  logic [BANKS*ASID_W-1:0]  walk_req_asid;
  logic [BANKS*HART_W-1:0]  walk_req_hart;
  logic [BANKS*MMT_W-1:0]   walk_req_tag;
  logic [BANKS-1:0]         fill_valid;
  logic [MMT_W-1:0]         fill_tag;
  logic                     fill_retry;
  logic                     fill_stale;
  logic                     fill_fault;
  logic [CAUSE_W-1:0]       fill_cause;
  logic [PPN_W-1:0]         fill_ppn;
  logic [SIZE_W-1:0]        fill_size;
  logic [PERM_W-1:0]        fill_perm;

  // Bank invalidation ports
  logic [BANKS-1:0]         inv_valid;
  logic [BANKS*ASID_W-1:0]  inv_asid;
  logic [BANKS-1:0]         inv_all;
  logic [BANKS-1:0]         inv_done;

  // Between spine units
  logic                     epoch;
  logic                     banks_ready;
  logic                     root_hold;
  logic                     block_idle;
  logic [LANES-1:0]         taken_valid;
  logic                     taken_epoch;
  logic [LANES-1:0]         lane_valid;
  logic [LANES*BANKS-1:0]   lane_target;
  logic [LANES*VPN_W-1:0]   lane_vpn;
  logic [LANES*ASID_W-1:0]  lane_asid;
  logic [LANES*HART_W-1:0]  lane_hart;
  logic [LANES*ID_W-1:0]    lane_id;
  logic [LANES*ELEM_W-1:0]  lane_elem;
  logic [LANES-1:0]         lane_store;
  logic [LANES-1:0]         lane_epoch;
  logic [LANES-1:0]         lane_grant;
  logic [LANES-1:0]         answer_valid;
  logic [LANES-1:0]         answer_fault;
  logic [LANES*HART_W-1:0]  answer_hart;
  logic [LANES*ID_W-1:0]    answer_id;
  logic [LANES*ELEM_W-1:0]  answer_elem;
  logic [LANES*CAUSE_W-1:0] port_cause;
  logic [LANES-1:0]         port_epoch;
  logic [3:0]               hit_count;
  logic [3:0]               miss_count;
  logic [3:0]               fault_count;
  logic                     walk_inv_start;
  logic [ASID_W-1:0]        walk_inv_asid;
  logic                     walk_inv_all;
  logic                     stale_busy;
  logic                     walk_done;
  logic [HARTS*PPN_W-1:0]   root_ppn;

  // Request path
  vtlb_lane_in u_lane_in (
    .clk               (clk),
    .rst_n             (lane_in_reset_n),
    .scan_en           (scan_en),
    .vu_req_valid      (vu_req_valid),
    .vu_req_ready      (vu_req_ready),
    .vu_req_lane_valid (vu_req_lane_valid),
    .vu_req_vpn        (vu_req_vpn),
    .vu_req_asid       (vu_req_asid),
    .vu_req_hart       (vu_req_hart),
    .vu_req_id         (vu_req_id),
    .vu_req_elem       (vu_req_elem),
    .vu_req_store      (vu_req_store),
    .epoch             (epoch),
    .banks_ready       (banks_ready),
    .root_hold         (root_hold),
    .taken_valid       (taken_valid),
    .taken_epoch       (taken_epoch),
    .lane_valid        (lane_valid),
    .lane_target       (lane_target),
    .lane_vpn          (lane_vpn),
    .lane_asid         (lane_asid),
    .lane_hart         (lane_hart),
    .lane_id           (lane_id),
    .lane_elem         (lane_elem),
    .lane_store        (lane_store),
    .lane_epoch        (lane_epoch),
    .lane_grant        (lane_grant)
  );

  vtlb_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_n       (req_xbar_reset_n),
    .lane_valid  (lane_valid),
    .lane_target (lane_target),
    .lane_vpn    (lane_vpn),
    .lane_asid   (lane_asid),
    .lane_hart   (lane_hart),
    .lane_id     (lane_id),
    .lane_elem   (lane_elem),
    .lane_store  (lane_store),
    .lane_epoch  (lane_epoch),
    .lane_grant  (lane_grant),
    .banks_ready (banks_ready),
    .req_valid   (req_valid),
    .req_vpn     (req_vpn),
    .req_asid    (req_asid),
    .req_hart    (req_hart),
    .req_id      (req_id),
    .req_elem    (req_elem),
    .req_store   (req_store),
    .req_lane    (req_lane),
    .req_epoch   (req_epoch),
    .req_credit  (req_credit)
  );

  // Response path
  vtlb_rsp_xbar u_rsp_xbar (
    .clk          (clk),
    .rst_n        (rsp_xbar_reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .rsp_valid    (rsp_valid),
    .rsp_ppn      (rsp_ppn),
    .rsp_fault    (rsp_fault),
    .rsp_cause    (rsp_cause),
    .rsp_miss     (rsp_miss),
    .rsp_hart     (rsp_hart),
    .rsp_id       (rsp_id),
    .rsp_elem     (rsp_elem),
    .rsp_lane     (rsp_lane),
    .rsp_epoch    (rsp_epoch),
    .rsp_credit   (rsp_credit),
    .lane_valid   (answer_valid),
    .lane_fault   (answer_fault),
    .lane_hart    (answer_hart),
    .lane_id      (answer_id),
    .lane_elem    (answer_elem),
    .vu_rsp_valid (vu_rsp_valid),
    .vu_rsp_ppn   (vu_rsp_ppn),
    .vu_rsp_hart  (vu_rsp_hart),
    .vu_rsp_id    (vu_rsp_id),
    .vu_rsp_elem  (vu_rsp_elem),
    .vu_rsp_fault (vu_rsp_fault),
    .port_cause   (port_cause),
    .port_epoch   (port_epoch),
    .hit_count    (hit_count),
    .miss_count   (miss_count),
    .fault_count  (fault_count)
  );

  vtlb_fault_regs u_fault_regs (
    .clk              (clk),
    .rst_n            (fault_reset_n),
    .scan_en          (scan_en),
    .lane_valid       (answer_valid),
    .lane_fault       (answer_fault),
    .lane_hart        (answer_hart),
    .lane_id          (answer_id),
    .lane_elem        (answer_elem),
    .port_id          (vu_rsp_id),
    .port_elem        (vu_rsp_elem),
    .port_ppn         (vu_rsp_ppn),
    .port_cause       (port_cause),
    .hart_fault_valid (hart_fault_valid),
    .hart_fault_id    (hart_fault_id),
    .hart_fault_elem  (hart_fault_elem),
    .hart_fault_vpn   (hart_fault_vpn),
    .hart_fault_cause (hart_fault_cause),
    .hart_fault_ack   (hart_fault_ack)
  );

  // Invalidation
  vtlb_inv_ctrl u_inv_ctrl (
    .clk            (clk),
    .rst_n          (inv_reset_n),
    .port_rst_n     (inv_port_reset_n),
    .hart_inv_valid (hart_inv_valid),
    .hart_inv_asid  (hart_inv_asid),
    .hart_inv_all   (hart_inv_all),
    .hart_inv_done  (hart_inv_done),
    .bank_inv_valid (inv_valid),
    .bank_inv_asid  (inv_asid),
    .bank_inv_all   (inv_all),
    .bank_inv_done  (inv_done),
    .walk_inv_start (walk_inv_start),
    .walk_inv_asid  (walk_inv_asid),
    .walk_inv_all   (walk_inv_all),
    .stale_busy     (stale_busy),
    .epoch          (epoch),
    .taken_valid    (taken_valid),
    .taken_epoch    (taken_epoch),
    .rsp_valid      (vu_rsp_valid),
    .rsp_epoch      (port_epoch),
    .block_idle     (block_idle)
  );

  // Walks
  vtlb_walk_sharer u_walk_sharer (
    .clk             (clk),
    .rst_n           (walk_reset_n),
    .scan_en         (scan_en),
    .walk_wait       (walk_wait),
    .walk_req_valid  (walk_req_valid),
    .walk_req_vpn    (walk_req_vpn),
    .walk_req_asid   (walk_req_asid),
    .walk_req_hart   (walk_req_hart),
    .walk_req_tag    (walk_req_tag),
    .walk_grant      (walk_grant),
    .walk_grant_hart (walk_grant_hart),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .root_ppn        (root_ppn),
    .inv_start       (walk_inv_start),
    .inv_asid        (walk_inv_asid),
    .inv_all         (walk_inv_all),
    .stale_busy      (stale_busy),
    .walk_done       (walk_done),
    .l2_req_valid    (l2_req_valid),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_req_credit   (l2_req_credit),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_id       (l2_rsp_id),
    .l2_rsp_data     (l2_rsp_data),
    .l2_rsp_error    (l2_rsp_error)
  );

  // APB registers
  vtlb_apb_regs u_apb_regs (
    .pclk        (pclk),
    .presetn     (apb_reset_n),
    .rst_n_pclk  (core_reset_pclk_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (apb_core_reset_n),
    .scan_en     (scan_en),
    .root_ppn    (root_ppn),
    .root_hold   (root_hold),
    .block_idle  (block_idle),
    .hit_count   (hit_count),
    .miss_count  (miss_count),
    .fault_count (fault_count),
    .walk_done   (walk_done)
  );

  // Bank partitions. Their chains are stitched after placement, so scan_in
  // is tied off and scan_out is left open here.
  /* verilator lint_off PINCONNECTEMPTY */
  vtlb_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[0]),
    .req_vpn         (req_vpn[0*VPN_W +: VPN_W]),
    .req_asid        (req_asid[0*ASID_W +: ASID_W]),
    .req_hart        (req_hart[0*HART_W +: HART_W]),
    .req_id          (req_id[0*ID_W +: ID_W]),
    .req_elem        (req_elem[0*ELEM_W +: ELEM_W]),
    .req_store       (req_store[0]),
    .req_lane        (req_lane[0*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[0]),
    .req_credit      (req_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ppn         (rsp_ppn[0*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[0]),
    .rsp_cause       (rsp_cause[0*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[0]),
    .rsp_hart        (rsp_hart[0*HART_W +: HART_W]),
    .rsp_id          (rsp_id[0*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[0*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[0*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[0]),
    .rsp_credit      (rsp_credit[0]),
    .walk_wait       (walk_wait[0*HARTS +: HARTS]),
    .walk_grant      (walk_grant[0]),
    .walk_grant_hart (walk_grant_hart[0*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[0]),
    .walk_req_vpn    (walk_req_vpn[0*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[0*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[0*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[0*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[0]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[0]),
    .inv_asid        (inv_asid[0*ASID_W +: ASID_W]),
    .inv_all         (inv_all[0]),
    .inv_done        (inv_done[0])
  );

  vtlb_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[1]),
    .req_vpn         (req_vpn[1*VPN_W +: VPN_W]),
    .req_asid        (req_asid[1*ASID_W +: ASID_W]),
    .req_hart        (req_hart[1*HART_W +: HART_W]),
    .req_id          (req_id[1*ID_W +: ID_W]),
    .req_elem        (req_elem[1*ELEM_W +: ELEM_W]),
    .req_store       (req_store[1]),
    .req_lane        (req_lane[1*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[1]),
    .req_credit      (req_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ppn         (rsp_ppn[1*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[1]),
    .rsp_cause       (rsp_cause[1*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[1]),
    .rsp_hart        (rsp_hart[1*HART_W +: HART_W]),
    .rsp_id          (rsp_id[1*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[1*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[1*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[1]),
    .rsp_credit      (rsp_credit[1]),
    .walk_wait       (walk_wait[1*HARTS +: HARTS]),
    .walk_grant      (walk_grant[1]),
    .walk_grant_hart (walk_grant_hart[1*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[1]),
    .walk_req_vpn    (walk_req_vpn[1*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[1*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[1*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[1*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[1]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[1]),
    .inv_asid        (inv_asid[1*ASID_W +: ASID_W]),
    .inv_all         (inv_all[1]),
    .inv_done        (inv_done[1])
  );

  vtlb_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[2]),
    .req_vpn         (req_vpn[2*VPN_W +: VPN_W]),
    .req_asid        (req_asid[2*ASID_W +: ASID_W]),
    .req_hart        (req_hart[2*HART_W +: HART_W]),
    .req_id          (req_id[2*ID_W +: ID_W]),
    .req_elem        (req_elem[2*ELEM_W +: ELEM_W]),
    .req_store       (req_store[2]),
    .req_lane        (req_lane[2*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[2]),
    .req_credit      (req_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ppn         (rsp_ppn[2*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[2]),
    .rsp_cause       (rsp_cause[2*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[2]),
    .rsp_hart        (rsp_hart[2*HART_W +: HART_W]),
    .rsp_id          (rsp_id[2*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[2*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[2*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[2]),
    .rsp_credit      (rsp_credit[2]),
    .walk_wait       (walk_wait[2*HARTS +: HARTS]),
    .walk_grant      (walk_grant[2]),
    .walk_grant_hart (walk_grant_hart[2*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[2]),
    .walk_req_vpn    (walk_req_vpn[2*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[2*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[2*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[2*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[2]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[2]),
    .inv_asid        (inv_asid[2*ASID_W +: ASID_W]),
    .inv_all         (inv_all[2]),
    .inv_done        (inv_done[2])
  );

  vtlb_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[3]),
    .req_vpn         (req_vpn[3*VPN_W +: VPN_W]),
    .req_asid        (req_asid[3*ASID_W +: ASID_W]),
    .req_hart        (req_hart[3*HART_W +: HART_W]),
    .req_id          (req_id[3*ID_W +: ID_W]),
    .req_elem        (req_elem[3*ELEM_W +: ELEM_W]),
    .req_store       (req_store[3]),
    .req_lane        (req_lane[3*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[3]),
    .req_credit      (req_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ppn         (rsp_ppn[3*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[3]),
    .rsp_cause       (rsp_cause[3*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[3]),
    .rsp_hart        (rsp_hart[3*HART_W +: HART_W]),
    .rsp_id          (rsp_id[3*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[3*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[3*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[3]),
    .rsp_credit      (rsp_credit[3]),
    .walk_wait       (walk_wait[3*HARTS +: HARTS]),
    .walk_grant      (walk_grant[3]),
    .walk_grant_hart (walk_grant_hart[3*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[3]),
    .walk_req_vpn    (walk_req_vpn[3*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[3*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[3*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[3*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[3]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[3]),
    .inv_asid        (inv_asid[3*ASID_W +: ASID_W]),
    .inv_all         (inv_all[3]),
    .inv_done        (inv_done[3])
  );

  vtlb_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_reset_n[4]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[4]),
    .req_vpn         (req_vpn[4*VPN_W +: VPN_W]),
    .req_asid        (req_asid[4*ASID_W +: ASID_W]),
    .req_hart        (req_hart[4*HART_W +: HART_W]),
    .req_id          (req_id[4*ID_W +: ID_W]),
    .req_elem        (req_elem[4*ELEM_W +: ELEM_W]),
    .req_store       (req_store[4]),
    .req_lane        (req_lane[4*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[4]),
    .req_credit      (req_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_ppn         (rsp_ppn[4*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[4]),
    .rsp_cause       (rsp_cause[4*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[4]),
    .rsp_hart        (rsp_hart[4*HART_W +: HART_W]),
    .rsp_id          (rsp_id[4*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[4*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[4*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[4]),
    .rsp_credit      (rsp_credit[4]),
    .walk_wait       (walk_wait[4*HARTS +: HARTS]),
    .walk_grant      (walk_grant[4]),
    .walk_grant_hart (walk_grant_hart[4*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[4]),
    .walk_req_vpn    (walk_req_vpn[4*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[4*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[4*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[4*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[4]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[4]),
    .inv_asid        (inv_asid[4*ASID_W +: ASID_W]),
    .inv_all         (inv_all[4]),
    .inv_done        (inv_done[4])
  );

  vtlb_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_reset_n[5]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[5]),
    .req_vpn         (req_vpn[5*VPN_W +: VPN_W]),
    .req_asid        (req_asid[5*ASID_W +: ASID_W]),
    .req_hart        (req_hart[5*HART_W +: HART_W]),
    .req_id          (req_id[5*ID_W +: ID_W]),
    .req_elem        (req_elem[5*ELEM_W +: ELEM_W]),
    .req_store       (req_store[5]),
    .req_lane        (req_lane[5*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[5]),
    .req_credit      (req_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_ppn         (rsp_ppn[5*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[5]),
    .rsp_cause       (rsp_cause[5*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[5]),
    .rsp_hart        (rsp_hart[5*HART_W +: HART_W]),
    .rsp_id          (rsp_id[5*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[5*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[5*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[5]),
    .rsp_credit      (rsp_credit[5]),
    .walk_wait       (walk_wait[5*HARTS +: HARTS]),
    .walk_grant      (walk_grant[5]),
    .walk_grant_hart (walk_grant_hart[5*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[5]),
    .walk_req_vpn    (walk_req_vpn[5*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[5*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[5*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[5*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[5]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[5]),
    .inv_asid        (inv_asid[5*ASID_W +: ASID_W]),
    .inv_all         (inv_all[5]),
    .inv_done        (inv_done[5])
  );

  vtlb_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_reset_n[6]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[6]),
    .req_vpn         (req_vpn[6*VPN_W +: VPN_W]),
    .req_asid        (req_asid[6*ASID_W +: ASID_W]),
    .req_hart        (req_hart[6*HART_W +: HART_W]),
    .req_id          (req_id[6*ID_W +: ID_W]),
    .req_elem        (req_elem[6*ELEM_W +: ELEM_W]),
    .req_store       (req_store[6]),
    .req_lane        (req_lane[6*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[6]),
    .req_credit      (req_credit[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_ppn         (rsp_ppn[6*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[6]),
    .rsp_cause       (rsp_cause[6*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[6]),
    .rsp_hart        (rsp_hart[6*HART_W +: HART_W]),
    .rsp_id          (rsp_id[6*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[6*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[6*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[6]),
    .rsp_credit      (rsp_credit[6]),
    .walk_wait       (walk_wait[6*HARTS +: HARTS]),
    .walk_grant      (walk_grant[6]),
    .walk_grant_hart (walk_grant_hart[6*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[6]),
    .walk_req_vpn    (walk_req_vpn[6*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[6*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[6*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[6*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[6]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[6]),
    .inv_asid        (inv_asid[6*ASID_W +: ASID_W]),
    .inv_all         (inv_all[6]),
    .inv_done        (inv_done[6])
  );

  vtlb_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_reset_n[7]),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (),
    .req_valid       (req_valid[7]),
    .req_vpn         (req_vpn[7*VPN_W +: VPN_W]),
    .req_asid        (req_asid[7*ASID_W +: ASID_W]),
    .req_hart        (req_hart[7*HART_W +: HART_W]),
    .req_id          (req_id[7*ID_W +: ID_W]),
    .req_elem        (req_elem[7*ELEM_W +: ELEM_W]),
    .req_store       (req_store[7]),
    .req_lane        (req_lane[7*LANE_W +: LANE_W]),
    .req_epoch       (req_epoch[7]),
    .req_credit      (req_credit[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_ppn         (rsp_ppn[7*PPN_W +: PPN_W]),
    .rsp_fault       (rsp_fault[7]),
    .rsp_cause       (rsp_cause[7*CAUSE_W +: CAUSE_W]),
    .rsp_miss        (rsp_miss[7]),
    .rsp_hart        (rsp_hart[7*HART_W +: HART_W]),
    .rsp_id          (rsp_id[7*ID_W +: ID_W]),
    .rsp_elem        (rsp_elem[7*ELEM_W +: ELEM_W]),
    .rsp_lane        (rsp_lane[7*LANE_W +: LANE_W]),
    .rsp_epoch       (rsp_epoch[7]),
    .rsp_credit      (rsp_credit[7]),
    .walk_wait       (walk_wait[7*HARTS +: HARTS]),
    .walk_grant      (walk_grant[7]),
    .walk_grant_hart (walk_grant_hart[7*HART_W +: HART_W]),
    .walk_req_valid  (walk_req_valid[7]),
    .walk_req_vpn    (walk_req_vpn[7*VPN_W +: VPN_W]),
    .walk_req_asid   (walk_req_asid[7*ASID_W +: ASID_W]),
    .walk_req_hart   (walk_req_hart[7*HART_W +: HART_W]),
    .walk_req_tag    (walk_req_tag[7*MMT_W +: MMT_W]),
    .fill_valid      (fill_valid[7]),
    .fill_tag        (fill_tag),
    .fill_retry      (fill_retry),
    .fill_stale      (fill_stale),
    .fill_fault      (fill_fault),
    .fill_cause      (fill_cause),
    .fill_ppn        (fill_ppn),
    .fill_size       (fill_size),
    .fill_perm       (fill_perm),
    .inv_valid       (inv_valid[7]),
    .inv_asid        (inv_asid[7*ASID_W +: ASID_W]),
    .inv_all         (inv_all[7]),
    .inv_done        (inv_done[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
