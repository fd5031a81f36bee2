// Request port and lane registers.
// A bundle that the vector unit transfers lands in the port register R0, and
// each of its lanes moves on to that lane's register R1 with its bank number,
// or into a one-entry skid buffer while R1 waits for the crossbar. R0 loads
// only while vu_req_ready is high, so with ready low it holds a lane that has
// nowhere to go. Ready is a register decided a cycle ahead, so we raise it
// only when every lane can empty R0 at the next edge.
module vtlb_lane_in
  import vtlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Vector unit request port
  input  logic                    vu_req_valid,
  output logic                    vu_req_ready,
  input  logic [LANES-1:0]        vu_req_lane_valid,
  input  logic [LANES*VPN_W-1:0]  vu_req_vpn,
  input  logic [LANES*ASID_W-1:0] vu_req_asid,
  input  logic [LANES*HART_W-1:0] vu_req_hart,
  input  logic [LANES*ID_W-1:0]   vu_req_id,
  input  logic [LANES*ELEM_W-1:0] vu_req_elem,
  input  logic [LANES-1:0]        vu_req_store,

  // Admission
  input  logic                    epoch,
  input  logic                    banks_ready,
  input  logic                    root_hold,

  // Requests taken into R0
  output logic [LANES-1:0]        taken_valid,
  output logic                    taken_epoch,

  // Lane registers R1
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES*BANKS-1:0]  lane_target,
  output logic [LANES*VPN_W-1:0]  lane_vpn,
  output logic [LANES*ASID_W-1:0] lane_asid,
  output logic [LANES*HART_W-1:0] lane_hart,
  output logic [LANES*ID_W-1:0]   lane_id,
  output logic [LANES*ELEM_W-1:0] lane_elem,
  output logic [LANES-1:0]        lane_store,
  output logic [LANES-1:0]        lane_epoch,
  input  logic [LANES-1:0]        lane_grant
);

  typedef struct packed {
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
    logic [HART_W-1:0] hart;
    logic [ID_W-1:0]   id;
    logic [ELEM_W-1:0] elem;
    logic              store;
    logic              epoch;
  } request_t;

  // Port register R0. The fields load only in cycles with ready high, so a
  // lane that cannot move on waits here while ready is low.
  logic                    ready_q;
  logic                    epoch_q;
  logic [LANES-1:0]        lane_valid_q;
  logic [LANES-1:0]        lane_moved;
  logic [LANES*VPN_W-1:0]  vpn_q;
  logic [LANES*ASID_W-1:0] asid_q;
  logic [LANES*HART_W-1:0] hart_q;
  logic [LANES*ID_W-1:0]   id_q;
  logic [LANES*ELEM_W-1:0] elem_q;
  logic [LANES-1:0]        store_q;
  logic [LANES-1:0]        arrived_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      arrived_q <= '0;
    end else if (ready_q) begin
      lane_valid_q <= vu_req_lane_valid & {LANES{vu_req_valid}};
      arrived_q <= vu_req_lane_valid & {LANES{vu_req_valid}};
    end else begin
      lane_valid_q <= lane_valid_q & ~lane_moved;
      arrived_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      vpn_q <= vu_req_vpn;
      asid_q <= vu_req_asid;
      hart_q <= vu_req_hart;
      id_q <= vu_req_id;
      elem_q <= vu_req_elem;
      store_q <= vu_req_store;
      epoch_q <= epoch;
    end
  end

  assign taken_valid = arrived_q;
  assign taken_epoch = epoch_q;

  // Lanes
  logic [LANES-1:0] lane_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    request_t          incoming;
    request_t          skid;
    request_t          next_request;
    request_t          held;
    logic              held_valid;
    logic [BANKS-1:0]  held_target;
    logic              skid_valid;
    logic              skid_load;
    logic              skid_clk;
    logic              r1_free;
    logic              held_valid_next;
    logic              skid_valid_next;
    logic              waiting_next;

    assign incoming.vpn = vpn_q[lane*VPN_W +: VPN_W];
    assign incoming.asid = asid_q[lane*ASID_W +: ASID_W];
    assign incoming.hart = hart_q[lane*HART_W +: HART_W];
    assign incoming.id = id_q[lane*ID_W +: ID_W];
    assign incoming.elem = elem_q[lane*ELEM_W +: ELEM_W];
    assign incoming.store = store_q[lane];
    assign incoming.epoch = epoch_q;

    // Order of service: skid, then R0
    assign r1_free = !held_valid || lane_grant[lane];
    assign lane_moved[lane] = lane_valid_q[lane] && (r1_free || !skid_valid);
    assign next_request = skid_valid ? skid : incoming;
    assign held_valid_next = r1_free ? (skid_valid || lane_valid_q[lane]) : held_valid;
    assign skid_valid_next = r1_free ? (skid_valid && lane_valid_q[lane]) : (skid_valid || lane_valid_q[lane]);

    // Skid buffer. The gate opens with any lane in R0, and the load selects
    // the D input. The load waits on the crossbar's grant through r1_free,
    // which would not fit the gate's shorter budget.
    assign skid_load = (lane_valid_q[lane] && (skid_valid ? r1_free : !r1_free)) || !rst_n;

    vtlb_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (lane_valid_q[lane] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (skid_load) begin
        skid <= incoming;
      end
    end

    // Lane register R1
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        held_valid <= held_valid_next;
        skid_valid <= skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (r1_free && (skid_valid || lane_valid_q[lane])) begin
        held <= next_request;
        held_target <= BANKS'(1) << bank_of(next_request.vpn);
      end
    end

    assign lane_valid[lane] = held_valid;
    assign lane_target[lane*BANKS +: BANKS] = held_target;
    assign lane_vpn[lane*VPN_W +: VPN_W] = held.vpn;
    assign lane_asid[lane*ASID_W +: ASID_W] = held.asid;
    assign lane_hart[lane*HART_W +: HART_W] = held.hart;
    assign lane_id[lane*ID_W +: ID_W] = held.id;
    assign lane_elem[lane*ELEM_W +: ELEM_W] = held.elem;
    assign lane_store[lane] = held.store;
    assign lane_epoch[lane] = held.epoch;

    // R0 must be able to empty at the edge after next. Its content then is
    // the bundle offered now if ready is high, else whatever stays in R0.
    assign waiting_next = ready_q || (lane_valid_q[lane] && !lane_moved[lane]);
    assign lane_room[lane] = (32'(held_valid_next) + 32'(skid_valid_next) + 32'(waiting_next)) <= 2;
  end

  // Ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= banks_ready && !root_hold && (&lane_room);
    end
  end

  assign vu_req_ready = ready_q;

endmodule
