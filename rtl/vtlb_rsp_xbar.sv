// Response crossbar from the banks to the response port.
// Each bank's response is registered in R3 and waits there or in the bank's
// buffer. Every bank offers its two oldest responses, registered a cycle
// ahead with the lanes they want. Each lane grants one bank, older offers
// before younger ones and, among the older offers, the one from the oldest
// bundle first, by a bundle number that the crossbar records for each
// request it sends. Each bank accepts one grant, its older offer's first,
// and moves that response into its own R4 with the lane it is for. The
// lanes select from the banks' R4s into the response port register R5 in
// the next cycle, so only one bus per bank crosses to the lanes.
module vtlb_rsp_xbar
  import vtlb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Requests sent to the banks, from R2
  input  logic [BANKS-1:0]         req_valid,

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

  // R3 and the buffer together hold one response per credit
  localparam int ENTRIES = RSP_CREDITS - 1;
  localparam int PLACES = ENTRIES + 1;
  localparam int QUEUED = 3;
  localparam int COUNT_W = $clog2(RSP_CREDITS + 1);
  localparam int RANK_W = $clog2(ENTRIES);
  localparam int STAMP_W = 6;
  localparam int SENT = 32;
  localparam int SENT_W = $clog2(SENT);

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
    logic [STAMP_W-1:0] stamp;
    logic [LANE_W-1:0]  lane;
    response_t          response;
  } entry_t;

  // Lowest set bit
  function automatic logic [BANKS-1:0] first_one(input logic [BANKS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Round robin: the first requester above the last winner, else the lowest
  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request,
                                                   input logic [BANKS-1:0] after_last);
    logic [BANKS-1:0] upper;
    upper = request & after_last;
    return (upper != '0) ? first_one(upper) : first_one(request);
  endfunction

  // Banks above the one-hot winner
  function automatic logic [BANKS-1:0] above(input logic [BANKS-1:0] one_hot);
    logic [BANKS-1:0] mask;
    mask[0] = 1'b0;
    for (int index = 1; index < BANKS; index++) begin
      mask[index] = mask[index-1] | one_hot[index-1];
    end
    return mask;
  endfunction

  function automatic logic [COUNT_W-1:0] entry_count(input logic [ENTRIES-1:0] bits);
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      total = total + COUNT_W'(bits[index]);
    end
    return total;
  endfunction

  function automatic logic [3:0] population(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < LANES; index++) begin
      total = total + 4'(bits[index]);
    end
    return total;
  endfunction

  // Bundle numbers wrap, so the older of two lies less than half the range behind
  function automatic logic [1:0] order(input logic [STAMP_W-1:0] first, input logic [STAMP_W-1:0] second);
    logic [STAMP_W-1:0] distance;
    distance = second - first;
    return {distance[STAMP_W-1] && distance[STAMP_W-2:0] != '0, !distance[STAMP_W-1] && distance != '0};
  endfunction

  // Bundle number, counted in cycles that send a request
  logic [STAMP_W-1:0] bundle_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_number <= '0;
    end else if (req_valid != '0) begin
      bundle_number <= bundle_number + 1'b1;
    end
  end

  // Bank side: R3, buffer, offers, credits and bundle numbers
  logic [BANKS-1:0][LANES-1:0]         older_lanes;
  logic [BANKS-1:0][LANES-1:0]         offered_lanes;
  response_t [BANKS-1:0]               older_response;
  response_t [BANKS-1:0]               younger_response;
  logic [BANKS-1:0]                    send_older;
  logic [BANKS-1:0]                    send_younger;
  logic [BANKS-1:0][1:0][STAMP_W-1:0]  next_stamp;
  logic [BANKS-1:0]                    waited;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                             present;
    entry_t                           incoming;
    logic [LANES-1:0]                 incoming_lane;
    logic [LANES-1:0]                 arriving_lane;
    logic                             r3_clk;
    logic [ENTRIES-1:0]               valid;
    response_t [ENTRIES-1:0]          stored;
    logic [ENTRIES-1:0][LANES-1:0]    stored_lane;
    logic [ENTRIES-1:0][ENTRIES-1:0]  ahead_of;
    logic [ENTRIES-1:0][RANK_W-1:0]   rank;
    logic [COUNT_W-1:0]               count;
    logic [COUNT_W-1:0]               count_r3;
    logic                             full;
    logic [ENTRIES-1:0]               free;
    logic [ENTRIES-1:0]               place;
    logic [QUEUED-1:0][PLACES-1:0]    queued_at;
    logic [QUEUED-1:0][LANES-1:0]     queued_lanes;
    logic [PLACES-1:0]                older_at;
    logic [PLACES-1:0]                younger_at;
    logic [LANES-1:0]                 older_lanes_q;
    logic [LANES-1:0]                 offered_lanes_q;
    response_t                        older;
    response_t                        younger;
    logic [1:0]                       leave;
    logic [ENTRIES-1:0]               taken;
    logic                             r3_taken;
    logic [COUNT_W-1:0]               owed;
    logic [COUNT_W-1:0]               owed_less;
    logic                             credit_q;
    logic [SENT-1:0][STAMP_W-1:0]     sent_stamp;
    logic [SENT_W-1:0]                send_pointer;
    logic [SENT_W-1:0]                answer_pointer;
    logic [SENT_W-1:0]                answer_next;
    logic [STAMP_W-1:0]               arriving_stamp;
    logic [ENTRIES-1:0][STAMP_W-1:0]  stored_stamp;
    logic [QUEUED-1:0][STAMP_W-1:0]   queued_stamp;
    logic [1:0]                       passed;

    // R3 holds its response only while the buffer is full. The bank then has
    // no credit left, so no new response can arrive behind it.
    assign full = &valid;

    vtlb_clock_gate u_r3_gate (
      .clk         (clk),
      .enable      (!(present && full) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (r3_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present <= 1'b0;
      end else begin
        present <= rsp_valid[bank] || (present && full && !r3_taken);
      end
    end

    // Bundle numbers of the requests not yet answered, in the order sent.
    // Hits are answered in order. A request that missed is answered after
    // its walk and takes the number of a later request, and the hits in
    // between take their predecessors' numbers until then, which only
    // shifts the grant order.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_pointer <= '0;
        answer_pointer <= '0;
      end else begin
        if (req_valid[bank]) begin
          send_pointer <= send_pointer + 1'b1;
        end
        if (rsp_valid[bank]) begin
          answer_pointer <= answer_pointer + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (req_valid[bank]) begin
        sent_stamp[send_pointer] <= bundle_number;
      end
    end

    // The next answer's number is read a cycle early into a register, to
    // keep the list's select out of the age comparison. A bank answers at
    // least three cycles after a request arrives, so the entry read has
    // been written by then.
    assign answer_next = answer_pointer + SENT_W'(rsp_valid[bank]);

    always_ff @(posedge clk) begin
      arriving_stamp <= sent_stamp[answer_next];
    end

    always_ff @(posedge r3_clk) begin
      incoming.stamp <= arriving_stamp;
      incoming.lane <= rsp_lane[bank*LANE_W +: LANE_W];
      incoming.response.ppn <= rsp_ppn[bank*PPN_W +: PPN_W];
      incoming.response.fault <= rsp_fault[bank];
      incoming.response.cause <= rsp_cause[bank*CAUSE_W +: CAUSE_W];
      incoming.response.miss <= rsp_miss[bank];
      incoming.response.hart <= rsp_hart[bank*HART_W +: HART_W];
      incoming.response.id <= rsp_id[bank*ID_W +: ID_W];
      incoming.response.elem <= rsp_elem[bank*ELEM_W +: ELEM_W];
      incoming.response.epoch <= rsp_epoch[bank];
    end

    assign incoming_lane = LANES'(1) << incoming.lane;
    assign arriving_lane = LANES'(1) << rsp_lane[bank*LANE_W +: LANE_W];

    // Buffer. R3 moves into the lowest free entry unless its lane takes it.
    // The entry gates open on R3's valid alone, which keeps the grant out of
    // their enables, so a response that goes straight to its lane is written
    // into a free entry as well and left invalid there.
    assign free = ~valid;
    assign place = free & (~free + 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~taken) | (place & {ENTRIES{present && !r3_taken}});
      end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic   entry_clk;
      entry_t held;

      vtlb_clock_gate u_gate (
        .clk         (clk),
        .enable      ((present && place[entry]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= incoming;
      end

      assign stored[entry] = held.response;
      assign stored_lane[entry] = LANES'(1) << held.lane;
      assign stored_stamp[entry] = held.stamp;
    end

    // Age order, one register for each pair of entries, set while the lower
    // entry holds the older response. An entry written now is younger than
    // every other. ahead_of[entry] marks the entries older than entry.
    for (genvar low = 0; low < ENTRIES; low++) begin : g_low
      for (genvar high = low + 1; high < ENTRIES; high++) begin : g_high
        logic low_first;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            low_first <= 1'b0;
          end else if (present && place[high]) begin
            low_first <= 1'b1;
          end else if (present && place[low]) begin
            low_first <= 1'b0;
          end
        end

        assign ahead_of[high][low] = low_first;
        assign ahead_of[low][high] = !low_first;
      end

      assign ahead_of[low][low] = 1'b0;
    end

    // The three oldest responses in age order, by the place each will hold
    // in the next cycle and the lane each wants: the entries by rank, then
    // R3, which moves into the lowest free entry unless the buffer is full,
    // then the response arriving into R3.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_rank
      assign rank[entry] = RANK_W'(entry_count(ahead_of[entry] & valid));
    end

    assign count = entry_count(valid);
    assign count_r3 = count + COUNT_W'(present);

    for (genvar position = 0; position < QUEUED; position++) begin : g_queued
      logic [ENTRIES-1:0] ranked;
      logic               from_r3;
      logic               arriving;
      logic [LANES-1:0]   lanes;
      logic [STAMP_W-1:0] stamp;

      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ranked
        assign ranked[entry] = valid[entry] && (rank[entry] == RANK_W'(position));
      end

      assign from_r3 = present && (count == COUNT_W'(position));
      assign arriving = rsp_valid[bank] && (count_r3 == COUNT_W'(position));

      always_comb begin
        lanes = from_r3 ? incoming_lane : '0;
        stamp = from_r3 ? incoming.stamp : '0;
        if (arriving) begin
          lanes = lanes | arriving_lane;
          stamp = stamp | arriving_stamp;
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (ranked[entry]) begin
            lanes = lanes | stored_lane[entry];
            stamp = stamp | stored_stamp[entry];
          end
        end
      end

      assign queued_at[position] = {arriving, ranked | (place & {ENTRIES{from_r3}})};
      assign queued_lanes[position] = lanes;
      assign queued_stamp[position] = stamp;
    end

    // Offers. At most one leaves per cycle, so the next two come from the
    // three oldest.
    assign leave = {send_younger[bank], send_older[bank]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older_at <= '0;
        younger_at <= '0;
        older_lanes_q <= '0;
        offered_lanes_q <= '0;
      end else begin
        older_at <= leave[0] ? queued_at[1] : queued_at[0];
        younger_at <= (leave != '0) ? queued_at[2] : queued_at[1];
        older_lanes_q <= leave[0] ? queued_lanes[1] : queued_lanes[0];
        offered_lanes_q <= leave[0] ? queued_lanes[1] | queued_lanes[2] :
                           leave[1] ? queued_lanes[0] | queued_lanes[2] :
                                      queued_lanes[0] | queued_lanes[1];
      end
    end

    always_comb begin
      older = older_at[ENTRIES] ? incoming.response : '0;
      younger = younger_at[ENTRIES] ? incoming.response : '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (older_at[entry]) begin
          older = older | stored[entry];
        end
        if (younger_at[entry]) begin
          younger = younger | stored[entry];
        end
      end
    end

    assign older_response[bank] = older;
    assign next_stamp[bank] = {queued_stamp[1], queued_stamp[0]};
    assign younger_response[bank] = younger;
    assign older_lanes[bank] = older_lanes_q;
    assign offered_lanes[bank] = offered_lanes_q;

    // Cycles in a row that the older offer has lost its lane, up to three
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed <= '0;
      end else if (older_lanes_q != '0 && !leave[0]) begin
        passed <= passed + 2'(!waited[bank]);
      end else begin
        passed <= '0;
      end
    end

    assign waited[bank] = &passed;

    assign taken = ({ENTRIES{leave[0]}} & older_at[ENTRIES-1:0]) | ({ENTRIES{leave[1]}} & younger_at[ENTRIES-1:0]);
    assign r3_taken = (leave[0] && older_at[ENTRIES]) || (leave[1] && younger_at[ENTRIES]);

    // Credits: all of them after reset, then one per response sent
    assign owed_less = (owed != '0) ? owed - 1'b1 : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= COUNT_W'(RSP_CREDITS);
        credit_q <= 1'b0;
      end else begin
        credit_q <= (owed != '0) || (leave != '0);
        if (leave == '0) begin
          owed <= owed_less;
        end
      end
    end

    assign rsp_credit[bank] = credit_q;
  end

  // Age order of the older offers. For each pair of banks, the four orders
  // of their next two candidates are compared, and the banks' own grants
  // choose among them, to keep the comparison off the grant path.
  // ahead[first][second] is set while first's older offer is the older.
  logic [BANKS-1:0][BANKS-1:0] ahead;

  for (genvar first = 0; first < BANKS; first++) begin : g_first
    for (genvar second = first + 1; second < BANKS; second++) begin : g_second
      logic [1:0][1:0][1:0] orders;
      logic [1:0]           chosen;

      for (genvar first_next = 0; first_next < 2; first_next++) begin : g_first_next
        for (genvar second_next = 0; second_next < 2; second_next++) begin : g_second_next
          assign orders[first_next][second_next] = order(next_stamp[first][first_next], next_stamp[second][second_next]);
        end
      end

      always_comb begin
        case ({send_older[first], send_older[second]})
          2'b00:   chosen = orders[0][0];
          2'b01:   chosen = orders[0][1];
          2'b10:   chosen = orders[1][0];
          default: chosen = orders[1][1];
        endcase
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ahead[first][second] <= 1'b0;
          ahead[second][first] <= 1'b0;
        end else begin
          ahead[first][second] <= chosen[0];
          ahead[second][first] <= chosen[1];
        end
      end
    end

    assign ahead[first][first] = 1'b0;
  end

  // Grant
  logic [LANES-1:0][BANKS-1:0] granted;
  logic [LANES-1:0][BANKS-1:0] accepted;
  logic [LANES-1:0]            load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    logic [BANKS-1:0] wants;
    logic [BANKS-1:0] older_wants;
    logic [BANKS-1:0] younger_wants;
    logic [BANKS-1:0] oldest;
    logic [BANKS-1:0] overdue;
    logic [BANKS-1:0] first_choice;
    logic [BANKS-1:0] older_choice;
    logic [BANKS-1:0] after_last;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_wants
      logic [BANKS-1:0] older_than_bank;

      for (genvar other = 0; other < BANKS; other++) begin : g_other
        assign older_than_bank[other] = ahead[other][bank];
      end

      assign wants[bank] = offered_lanes[bank][lane];
      assign older_wants[bank] = older_lanes[bank][lane];
      assign oldest[bank] = older_lanes[bank][lane] && (older_wants & older_than_bank) == '0;
    end

    assign younger_wants = wants & ~older_wants;

    // A lane grants a younger offer only when no older offer wants it, and
    // a bank always accepts a grant of its older offer. A grant is therefore
    // declined only where no older offer lost the lane.
    //
    // Among the older offers, the oldest first. An older offer that has
    // lost its lane in three cycles running goes before the others, in round
    // robin with any other such offer, so every older offer gets its lane
    // within three cycles and one round of the banks that want it. In a
    // stream the banks in step never meet on a lane, and a bank a bundle
    // ahead loses once and is in step again, so the bound seldom overrides
    // the age order.
    assign overdue = older_wants & waited;
    assign first_choice = (overdue != '0) ? overdue : oldest;
    assign older_choice = (first_choice != '0) ? round_robin(first_choice, after_last) : round_robin(older_wants, after_last);
    assign granted[lane] = (older_wants != '0) ? older_choice : round_robin(younger_wants, after_last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last <= above(BANKS'(1));
      end else if (load[lane]) begin
        after_last <= above(granted[lane]);
      end
    end
  end

  // Accept, the older offer first, and R4
  logic [BANKS-1:0]                   r4_valid;
  logic [BANKS-1:0][LANES-1:0]        r4_lanes;
  response_t [BANKS-1:0]              r4;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_accept
    logic [LANES-1:0] older_grants;
    logic [LANES-1:0] younger_grants;
    logic [LANES-1:0] lanes;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_grants
      assign older_grants[lane] = granted[lane][bank] && older_lanes[bank][lane];
      assign younger_grants[lane] = granted[lane][bank] && !older_lanes[bank][lane];
    end

    assign send_older[bank] = older_grants != '0;
    assign send_younger[bank] = younger_grants != '0 && !send_older[bank];
    assign lanes = send_older[bank] ? older_grants : younger_grants;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_accepted
      assign accepted[lane][bank] = older_grants[lane] || (younger_grants[lane] && !send_older[bank]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r4_valid[bank] <= 1'b0;
        r4_lanes[bank] <= '0;
      end else begin
        r4_valid[bank] <= send_older[bank] || send_younger[bank];
        r4_lanes[bank] <= lanes;
      end
    end

    always_ff @(posedge clk) begin
      if (send_older[bank] || send_younger[bank]) begin
        r4[bank] <= send_older[bank] ? older_response[bank] : younger_response[bank];
      end
    end
  end

  // Lane side: the select from the banks' R4s, and R5
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0]  select;
    response_t         chosen;
    logic              port_valid;
    logic [PPN_W-1:0]  port_ppn;
    logic              port_fault;
    logic [HART_W-1:0] port_hart;
    logic [ID_W-1:0]   port_id;
    logic [ELEM_W-1:0] port_elem;

    assign load[lane] = accepted[lane] != '0;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
      assign select[bank] = r4_lanes[bank][lane];
    end

    always_comb begin
      chosen = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (select[bank]) begin
          chosen = chosen | r4[bank];
        end
      end
    end

    assign lane_valid[lane] = select != '0;
    assign lane_fault[lane] = chosen.fault;
    assign lane_hart[lane*HART_W +: HART_W] = chosen.hart;
    assign lane_id[lane*ID_W +: ID_W] = chosen.id;
    assign lane_elem[lane*ELEM_W +: ELEM_W] = chosen.elem;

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
        port_valid <= lane_valid[lane];
        if (lane_valid[lane]) begin
          port_ppn <= chosen.ppn;
          port_fault <= chosen.fault;
          port_cause[lane*CAUSE_W +: CAUSE_W] <= chosen.cause;
          port_hart <= chosen.hart;
          port_id <= chosen.id;
          port_elem <= chosen.elem;
          port_epoch[lane] <= chosen.epoch;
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
  // the responses on vu_rsp in the same cycle. Every valid R4 goes to
  // exactly one lane, so the banks' R4s are counted.
  logic [BANKS-1:0] r4_fault;
  logic [BANKS-1:0] r4_miss;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
    assign r4_fault[bank] = r4[bank].fault;
    assign r4_miss[bank] = r4[bank].miss;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      fault_count <= '0;
    end else begin
      hit_count <= population(r4_valid & ~r4_fault & ~r4_miss);
      miss_count <= population(r4_valid & ~r4_fault & r4_miss);
      fault_count <= population(r4_valid & r4_fault);
    end
  end

endmodule
