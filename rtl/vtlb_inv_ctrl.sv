// Per-hart invalidation and the in-flight request counters.
// A hart's request is held until its turn, then broadcast to every bank and
// to the walk sharer. Once every bank has finished its scan and no stale walk
// is left, we flip the request epoch and wait until the requests of the old
// epoch have all been answered before pulsing hart_inv_done. The per-epoch
// counters run from the request port register to the response port register.
module vtlb_inv_ctrl
  import vtlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // Hart invalidation lines
  input  logic [HARTS-1:0]        hart_inv_valid,
  input  logic [HARTS*ASID_W-1:0] hart_inv_asid,
  input  logic [HARTS-1:0]        hart_inv_all,
  output logic [HARTS-1:0]        hart_inv_done,

  // Bank invalidation ports, from registers
  output logic [BANKS-1:0]        bank_inv_valid,
  output logic [BANKS*ASID_W-1:0] bank_inv_asid,
  output logic [BANKS-1:0]        bank_inv_all,
  input  logic [BANKS-1:0]        bank_inv_done,

  // Walk sharer
  output logic                    walk_inv_start,
  output logic [ASID_W-1:0]       walk_inv_asid,
  output logic                    walk_inv_all,
  input  logic                    stale_busy,

  // Request epoch and in-flight requests
  output logic                    epoch,
  input  logic [LANES-1:0]        taken_valid,
  input  logic                    taken_epoch,
  input  logic [LANES-1:0]        rsp_valid,
  input  logic [LANES-1:0]        rsp_epoch,
  output logic                    block_idle
);

  // Enough for every request that the lanes, banks and buffers can hold
  localparam int INFLIGHT_W = 9;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN
  } state_t;

  function automatic logic [3:0] population(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < LANES; index++) begin
      total = total + 4'(bits[index]);
    end
    return total;
  endfunction

  // In-flight counters
  logic [3:0]            taken_count_q;
  logic                  taken_epoch_q;
  logic [3:0]            answered_epoch0_q;
  logic [3:0]            answered_epoch1_q;
  logic [INFLIGHT_W-1:0] inflight [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count_q <= '0;
      taken_epoch_q <= 1'b0;
      answered_epoch0_q <= '0;
      answered_epoch1_q <= '0;
      inflight[0] <= '0;
      inflight[1] <= '0;
    end else begin
      taken_count_q <= population(taken_valid);
      taken_epoch_q <= taken_epoch;
      answered_epoch0_q <= population(rsp_valid & ~rsp_epoch);
      answered_epoch1_q <= population(rsp_valid & rsp_epoch);
      for (int index = 0; index < 2; index++) begin
        inflight[index] <= inflight[index]
                         + ((taken_epoch_q == index[0]) ? INFLIGHT_W'(taken_count_q) : '0)
                         - INFLIGHT_W'(index == 0 ? answered_epoch0_q : answered_epoch1_q);
      end
    end
  end

  assign block_idle = (inflight[0] == '0) && (inflight[1] == '0);

  // Port registers. The request valids take their reset from a leaf of their
  // own beside the hart pins, since the unit's leaf is too far away.
  logic [HARTS-1:0]        valid_q;
  logic [HARTS*ASID_W-1:0] asid_q;
  logic [HARTS-1:0]        all_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= hart_inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    asid_q <= hart_inv_asid;
    all_q <= hart_inv_all;
  end

  // Requests waiting for their turn
  logic [HARTS-1:0]        waiting;
  logic [HARTS-1:0]        busy;
  logic [HARTS*ASID_W-1:0] saved_asid;
  logic [HARTS-1:0]        saved_all;
  logic [HARTS-1:0]        accept;
  logic [HARTS-1:0]        start_hart;
  logic [HARTS-1:0]        done_hart;

  // A pulse counts from the cycle in which the previous done is seen at the
  // port, so busy clears one cycle after done_hart.
  assign accept = valid_q & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      busy <= '0;
    end else begin
      waiting <= (waiting & ~start_hart) | accept;
      busy <= (busy & ~hart_inv_done) | accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int hart = 0; hart < HARTS; hart++) begin
      if (accept[hart]) begin
        saved_asid[hart*ASID_W +: ASID_W] <= asid_q[hart*ASID_W +: ASID_W];
        saved_all[hart] <= all_q[hart];
      end
    end
  end

  // Sequencer
  state_t            state;
  logic [HART_W-1:0] current;
  logic [HART_W-1:0] last;
  logic [ASID_W-1:0] current_asid;
  logic              current_all;
  logic              start;
  logic [1:0]        settle;
  logic [BANKS-1:0]  bank_finished;
  logic [BANKS-1:0]  bank_done_q;
  logic              old_epoch;
  logic              next_found;
  logic [HART_W-1:0] next_hart;
  logic [HART_W-1:0] candidate;

  // Round robin over waiting harts. The candidate goes through an unsigned
  // variable, since a size cast of an int stays signed and would give harts
  // 4 to 7 negative bit-selects.
  always_comb begin
    next_found = 1'b0;
    next_hart = '0;
    for (int offset = 1; offset <= HARTS; offset++) begin
      candidate = HART_W'(int'(last) + offset);
      if (!next_found && waiting[candidate]) begin
        next_found = 1'b1;
        next_hart = candidate;
      end
    end
  end

  assign start = (state == IDLE) && next_found;
  assign start_hart = start ? (HARTS'(1) << next_hart) : '0;
  assign done_hart = ((state == DRAIN) && (settle == '0) && (inflight[old_epoch] == '0))
                   ? (HARTS'(1) << current) : '0;

  // The settle count keeps the checks away from inputs that lag the last
  // event. stale_busy is exact from two cycles after walk_inv_start, which
  // comes one cycle after the sequencer leaves IDLE, and a
  // request taken in the cycle of the epoch flip reaches its counter two
  // cycles after the flip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= '0;
      last <= HART_W'(HARTS - 1);
      settle <= '0;
      bank_finished <= '0;
      bank_done_q <= '0;
      epoch <= 1'b0;
      old_epoch <= 1'b0;
      hart_inv_done <= '0;
    end else begin
      bank_done_q <= bank_inv_done;
      hart_inv_done <= done_hart;
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            current <= next_hart;
            last <= next_hart;
            settle <= 2'd3;
            bank_finished <= '0;
          end
        end
        SCAN: begin
          bank_finished <= bank_finished | bank_done_q;
          if ((settle == '0) && (&bank_finished) && !stale_busy) begin
            state <= DRAIN;
            settle <= 2'd2;
            epoch <= !epoch;
            old_epoch <= epoch;
          end
        end
        DRAIN: begin
          if ((settle == '0) && (inflight[old_epoch] == '0)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_asid <= saved_asid[next_hart*ASID_W +: ASID_W];
      current_all <= saved_all[next_hart];
    end
  end

  // Broadcast registers. Their loads span the height of the die, from the
  // row-0 banks to the walk sharer in the south band, so they take two
  // stages: the start pulse and the held ASID beside the sequencer, then a
  // copy for each bank and one for the walk sharer, each beside its load. The copies are kept apart,
  // since synthesis would otherwise merge the equal registers into one.
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  for (genvar bank = 0; bank <= BANKS; bank++) begin : g_copy
    logic              copy_start;
    logic [ASID_W-1:0] copy_asid;
    logic              copy_all;

    (* keep *) always_ff @(posedge clk) copy_start <= start_q;
    (* keep *) always_ff @(posedge clk) copy_all <= current_all;

    for (genvar bit_index = 0; bit_index < ASID_W; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk) copy_asid[bit_index] <= current_asid[bit_index];
    end

    if (bank < BANKS) begin : g_bank
      assign bank_inv_valid[bank] = copy_start;
      assign bank_inv_asid[bank*ASID_W +: ASID_W] = copy_asid;
      assign bank_inv_all[bank] = copy_all;
    end else begin : g_walk
      assign walk_inv_start = copy_start;
      assign walk_inv_asid = copy_asid;
      assign walk_inv_all = copy_all;
    end
  end

endmodule
