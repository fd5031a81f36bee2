// Response crossbar from the banks to the response port.
// Each bank's response is registered in R3 and offered to its lane in the
// next cycle. A lane takes one bank per cycle, round robin, into its lane
// register R4; a response that loses waits in its bank's four-entry buffer.
// The bank spends a credit per response and gets it back when the response
// leaves for R4. R5 is the response port register.
module vtlb_rsp_xbar
  import vtlb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Bank response ports
  input  logic [BANKS-1:0]         rsp_valid,
  input  logic [BANKS*PPN_W-1:0]   rsp_ppn,
  input  logic [BANKS-1:0]         rsp_fault,
  input  logic [BANKS*CAUSE_W-1:0] rsp_cause,
  input  logic [BANKS-1:0]         rsp_miss,
  input  logic [BANKS*HART_W-1:0]  rsp_hart,
  input  logic [BANKS*ID_W-1:0]    rsp_id,
  input  logic [BANKS*ELEM_W-1:0]  rsp_elem,
  input  logic [BANKS*LANE_W-1:0]  rsp_lane,
  input  logic [BANKS-1:0]         rsp_epoch,
  output logic [BANKS-1:0]         rsp_credit,

  // Lane registers R4, for the fault selection
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES-1:0]         lane_fault,
  output logic [LANES*HART_W-1:0]  lane_hart,
  output logic [LANES*ID_W-1:0]    lane_id,
  output logic [LANES*ELEM_W-1:0]  lane_elem,

  // Vector unit response port, from R5
  output logic [LANES-1:0]         vu_rsp_valid,
  output logic [LANES*PPN_W-1:0]   vu_rsp_ppn,
  output logic [LANES*HART_W-1:0]  vu_rsp_hart,
  output logic [LANES*ID_W-1:0]    vu_rsp_id,
  output logic [LANES*ELEM_W-1:0]  vu_rsp_elem,
  output logic [LANES-1:0]         vu_rsp_fault,
  output logic [LANES*CAUSE_W-1:0] port_cause,
  output logic [LANES-1:0]         port_epoch,

  // Responses on vu_rsp in this cycle, by kind
  output logic [3:0]               hit_count,
  output logic [3:0]               miss_count,
  output logic [3:0]               fault_count
);

  localparam int ENTRIES = RSP_CREDITS;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic [PPN_W-1:0]   ppn;
    logic               fault;
    logic [CAUSE_W-1:0] cause;
    logic               miss;
    logic [HART_W-1:0]  hart;
    logic [ID_W-1:0]    id;
    logic [ELEM_W-1:0]  elem;
    logic               epoch;
  } response_t;

  typedef struct packed {
    logic [LANE_W-1:0]  lane;
    response_t          response;
  } entry_t;

  // Round robin: the first requester after the last winner, else the lowest
  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request,
                                                   input logic [BANK_W-1:0] last);
    logic [BANKS-1:0] after_last;
    logic [BANKS-1:0] pool;
    for (int index = 0; index < BANKS; index++) begin
      after_last[index] = request[index] && (index > int'(last));
    end
    pool = (after_last != '0) ? after_last : request;
    return pool & (~pool + 1'b1);
  endfunction

  function automatic logic [BANK_W-1:0] encode(input logic [BANKS-1:0] one_hot);
    logic [BANK_W-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < BANKS; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | BANK_W'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] population(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < LANES; index++) begin
      total = total + 4'(bits[index]);
    end
    return total;
  endfunction

  // Bank side: R3, buffer and credits
  logic [BANKS-1:0]               head_valid;
  logic [BANKS-1:0][LANE_W-1:0]   head_lane;
  response_t [BANKS-1:0]          head_response;
  logic [BANKS-1:0]               taken;
  logic [LANES-1:0][BANKS-1:0]    grant;

  always_comb begin
    taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken = taken | grant[lane];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 r3_valid;
    entry_t               r3;
    entry_t [ENTRIES-1:0] buffer;
    entry_t               head;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic [COUNT_W-1:0]   count;
    logic                 buffer_empty;
    logic                 push;
    logic                 pop;
    logic [COUNT_W-1:0]   owed;
    logic                 credit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r3_valid <= 1'b0;
      end else begin
        r3_valid <= rsp_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      r3.lane <= rsp_lane[bank*LANE_W +: LANE_W];
      r3.response.ppn <= rsp_ppn[bank*PPN_W +: PPN_W];
      r3.response.fault <= rsp_fault[bank];
      r3.response.cause <= rsp_cause[bank*CAUSE_W +: CAUSE_W];
      r3.response.miss <= rsp_miss[bank];
      r3.response.hart <= rsp_hart[bank*HART_W +: HART_W];
      r3.response.id <= rsp_id[bank*ID_W +: ID_W];
      r3.response.elem <= rsp_elem[bank*ELEM_W +: ELEM_W];
      r3.response.epoch <= rsp_epoch[bank];
    end

    // R3 goes straight to its lane when the buffer is empty, so an
    // uncontended response spends no cycle in the buffer.
    assign buffer_empty = count == '0;
    assign head_valid[bank] = r3_valid || !buffer_empty;
    assign head = buffer_empty ? r3 : buffer[read_pointer];
    assign head_lane[bank] = head.lane;
    assign head_response[bank] = head.response;
    assign push = r3_valid && !(buffer_empty && taken[bank]);
    assign pop = !buffer_empty && taken[bank];

    // The slot gates open on R3's valid alone, which keeps the grant out of
    // their enables. A response that goes straight to its lane is also written
    // into the slot at the write pointer, but the buffer is then empty, so
    // that slot is rewritten by the next push before it can be read.
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      logic slot_clk;

      vtlb_clock_gate u_gate (
        .clk         (clk),
        .enable      ((r3_valid && (write_pointer == POINTER_W'(slot))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      entry_t stored;

      always_ff @(posedge slot_clk) begin
        stored <= r3;
      end

      assign buffer[slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        read_pointer <= read_pointer + POINTER_W'(pop);
        write_pointer <= write_pointer + POINTER_W'(push);
        count <= count + COUNT_W'(push) - COUNT_W'(pop);
      end
    end

    // Credits: all of them after reset, then one per response taken. A
    // return that meets a pending one waits a cycle in the owed count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= COUNT_W'(ENTRIES);
        credit_q <= 1'b0;
      end else begin
        credit_q <= (owed != '0) || taken[bank];
        if (owed != '0) begin
          owed <= owed - 1'b1 + COUNT_W'(taken[bank]);
        end
      end
    end

    assign rsp_credit[bank] = credit_q;
  end

  // Lane side: arbitration, R4 and R5
  logic [LANES-1:0] r4_miss;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0]   wants;
    logic [BANK_W-1:0]  last;
    logic               take;
    response_t          chosen;
    logic               r4_valid;
    response_t          r4;
    logic               port_valid;
    logic [PPN_W-1:0]   port_ppn;
    logic               port_fault;
    logic [HART_W-1:0]  port_hart;
    logic [ID_W-1:0]    port_id;
    logic [ELEM_W-1:0]  port_elem;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        wants[bank] = head_valid[bank] && (head_lane[bank] == LANE_W'(lane));
      end
    end

    assign grant[lane] = round_robin(wants, last);
    assign take = wants != '0;

    always_comb begin
      chosen = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[lane][bank]) begin
          chosen = chosen | head_response[bank];
        end
      end
    end

    // R4
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r4_valid <= 1'b0;
        last <= '0;
      end else begin
        r4_valid <= take;
        if (take) begin
          last <= encode(grant[lane]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        r4 <= chosen;
      end
    end

    assign lane_valid[lane] = r4_valid;
    assign lane_fault[lane] = r4.fault;
    assign r4_miss[lane] = r4.miss;
    assign lane_hart[lane*HART_W +: HART_W] = r4.hart;
    assign lane_id[lane*ID_W +: ID_W] = r4.id;
    assign lane_elem[lane*ELEM_W +: ELEM_W] = r4.elem;

    // R5: the fields load only with a response, so they are never unknown
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
        port_ppn <= '0;
        port_fault <= 1'b0;
        port_cause[lane*CAUSE_W +: CAUSE_W] <= '0;
        port_hart <= '0;
        port_id <= '0;
        port_elem <= '0;
        port_epoch[lane] <= 1'b0;
      end else begin
        port_valid <= r4_valid;
        if (r4_valid) begin
          port_ppn <= r4.ppn;
          port_fault <= r4.fault;
          port_cause[lane*CAUSE_W +: CAUSE_W] <= r4.cause;
          port_hart <= r4.hart;
          port_id <= r4.id;
          port_elem <= r4.elem;
          port_epoch[lane] <= r4.epoch;
        end
      end
    end

    assign vu_rsp_valid[lane] = port_valid;
    assign vu_rsp_ppn[lane*PPN_W +: PPN_W] = port_ppn;
    assign vu_rsp_hart[lane*HART_W +: HART_W] = port_hart;
    assign vu_rsp_id[lane*ID_W +: ID_W] = port_id;
    assign vu_rsp_elem[lane*ELEM_W +: ELEM_W] = port_elem;
    assign vu_rsp_fault[lane] = port_fault;
  end

  // Counts for the APB counters, registered beside R5 so that they describe
  // the responses on vu_rsp in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      fault_count <= '0;
    end else begin
      hit_count <= population(lane_valid & ~lane_fault & ~r4_miss);
      miss_count <= population(lane_valid & ~lane_fault & r4_miss);
      fault_count <= population(lane_valid & lane_fault);
    end
  end

endmodule
