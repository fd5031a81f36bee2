// Per-hart fault records.
// While responses sit in R4 we rank every pair of lanes once, by instruction
// age and then element, and register for each hart the lane of its best
// fault. One cycle later that lane's fields are read from R5 and merged into
// the hart's presented and pending records, together with an acknowledge
// taken at the port in the cycle before.
module vtlb_fault_regs
  import vtlb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Responses in R4
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES-1:0]         lane_fault,
  input  logic [LANES*HART_W-1:0]  lane_hart,
  input  logic [LANES*ID_W-1:0]    lane_id,
  input  logic [LANES*ELEM_W-1:0]  lane_elem,

  // The same responses one cycle later, in R5
  input  logic [LANES*ID_W-1:0]    port_id,
  input  logic [LANES*ELEM_W-1:0]  port_elem,
  input  logic [LANES*PPN_W-1:0]   port_ppn,
  input  logic [LANES*CAUSE_W-1:0] port_cause,

  // Hart fault lines
  output logic [HARTS-1:0]         hart_fault_valid,
  output logic [HARTS*ID_W-1:0]    hart_fault_id,
  output logic [HARTS*ELEM_W-1:0]  hart_fault_elem,
  output logic [HARTS*VPN_W-1:0]   hart_fault_vpn,
  output logic [HARTS*CAUSE_W-1:0] hart_fault_cause,
  input  logic [HARTS-1:0]         hart_fault_ack
);

  typedef struct packed {
    logic [ID_W-1:0]    id;
    logic [ELEM_W-1:0]  elem;
    logic [VPN_W-1:0]   vpn;
    logic [CAUSE_W-1:0] cause;
  } record_t;

  function automatic logic ranks_ahead(input logic [ID_W-1:0] id_a, input logic [ELEM_W-1:0] elem_a,
                                       input logic [ID_W-1:0] id_b, input logic [ELEM_W-1:0] elem_b);
    return older(id_a, id_b) || ((id_a == id_b) && (elem_a < elem_b));
  endfunction

  // Lane ranking in R4. The comparison does not depend on the hart, so the
  // 28 pairs are shared by all harts. Ties go to the lower lane, which keeps
  // the winner one-hot.
  logic [LANES-1:0] ahead [LANES];

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      ahead[first][first] = 1'b1;
      for (int second = first + 1; second < LANES; second++) begin
        ahead[first][second] = !ranks_ahead(lane_id[second*ID_W +: ID_W], lane_elem[second*ELEM_W +: ELEM_W],
                                            lane_id[first*ID_W +: ID_W], lane_elem[first*ELEM_W +: ELEM_W]);
        ahead[second][first] = !ahead[first][second];
      end
    end
  end

  // Port registers of the acknowledge
  logic [HARTS-1:0] ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= hart_fault_ack;
    end
  end

  // Harts
  for (genvar hart = 0; hart < HARTS; hart++) begin : g_hart
    logic [LANES-1:0]  candidate;
    logic [LANES-1:0]  winner;
    logic [LANES-1:0]  source;
    logic              best_valid;
    logic [LANE_W-1:0] best_lane;
    logic [ID_W-1:0]   best_id;
    logic [ELEM_W-1:0] best_elem;
    record_t           best;
    logic              presented_valid;
    logic              valid_seen;
    logic              pending_valid;
    record_t           presented;
    record_t           pending;
    logic              take;
    logic              take_q;
    logic              new_ahead;
    logic              load_presented;
    logic              load_pending;
    logic              presented_clk;
    logic              pending_clk;

    // Best fault of the hart among the lanes in R4
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        candidate[lane] = lane_valid[lane] && lane_fault[lane]
                       && (lane_hart[lane*HART_W +: HART_W] == HART_W'(hart));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        winner[lane] = candidate[lane] && (&(ahead[lane] | ~candidate));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        best_valid <= 1'b0;
      end else begin
        best_valid <= candidate != '0;
      end
    end

    always_ff @(posedge clk) begin
      best_lane <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (winner[lane]) begin
          best_lane <= LANE_W'(lane);
        end
      end
    end

    // The pending gate compares a copy of best_lane's id and element, taken
    // from R4 by the same rule that loads R5, so its enable starts at a
    // register rather than at the R5 lane select. With no winner best_lane
    // is lane 0, which may hold an older response in R5.
    assign source = (winner != '0) ? winner : LANES'(1);

    always_ff @(posedge clk) begin
      best_id <= '0;
      best_elem <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (source[lane]) begin
          best_id <= lane_valid[lane] ? lane_id[lane*ID_W +: ID_W] : port_id[lane*ID_W +: ID_W];
          best_elem <= lane_valid[lane] ? lane_elem[lane*ELEM_W +: ELEM_W] : port_elem[lane*ELEM_W +: ELEM_W];
        end
      end
    end

    assign best.id = port_id[best_lane*ID_W +: ID_W];
    assign best.elem = port_elem[best_lane*ELEM_W +: ELEM_W];
    assign best.vpn = port_ppn[best_lane*PPN_W +: PPN_W];
    assign best.cause = port_cause[best_lane*CAUSE_W +: CAUSE_W];

    // An acknowledge counts if the record was presented in its cycle and the
    // acknowledge of the cycle before was not taken.
    assign take = ack_q[hart] && valid_seen && !take_q;
    assign new_ahead = ranks_ahead(best_id, best_elem, pending.id, pending.elem);
    assign load_presented = take || (!presented_valid && best_valid);
    assign load_pending = take ? (pending_valid && best_valid)
                               : (presented_valid && best_valid && (!pending_valid || new_ahead));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        presented_valid <= 1'b0;
        pending_valid <= 1'b0;
        valid_seen <= 1'b0;
        take_q <= 1'b0;
      end else begin
        if (take) begin
          presented_valid <= pending_valid || best_valid;
          pending_valid <= pending_valid && best_valid;
        end else begin
          presented_valid <= presented_valid || best_valid;
          pending_valid <= pending_valid || (presented_valid && best_valid);
        end
        valid_seen <= presented_valid;
        take_q <= take;
      end
    end

    // Records
    vtlb_clock_gate u_presented_gate (
      .clk         (clk),
      .enable      (load_presented || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (presented_clk)
    );

    vtlb_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (load_pending || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge presented_clk) begin
      if (!rst_n) begin
        presented <= '0;
      end else if (take && pending_valid) begin
        presented <= pending;
      end else begin
        presented <= best;
      end
    end

    always_ff @(posedge pending_clk) begin
      pending <= best;
    end

    assign hart_fault_valid[hart] = presented_valid;
    assign hart_fault_id[hart*ID_W +: ID_W] = presented.id;
    assign hart_fault_elem[hart*ELEM_W +: ELEM_W] = presented.elem;
    assign hart_fault_vpn[hart*VPN_W +: VPN_W] = presented.vpn;
    assign hart_fault_cause[hart*CAUSE_W +: CAUSE_W] = presented.cause;
  end

endmodule
