// APB registers: root page numbers and counters in the clk domain.
// The APB side holds each transfer in registers and crosses to clk with a
// four-phase request and acknowledge through two-flop synchronizers. The clk
// side carries out the access on the held address and data, places read data
// in a register that stays still until the next transfer, and acknowledges.
// A ROOT write first holds off new requests and waits for the block to drain.
module vtlb_apb_regs
  import vtlb_pkg::*;
(
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   rst_n_pclk,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  // Byte lanes are not used, so address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic [HARTS*PPN_W-1:0] root_ppn,
  output logic                   root_hold,
  input  logic                   block_idle,
  input  logic [3:0]             hit_count,
  input  logic [3:0]             miss_count,
  input  logic [3:0]             fault_count,
  input  logic                   walk_done
);

  localparam logic [31:0] ID_VALUE = 32'h5654_4C42;

  // Cycles from root_hold rising until block_idle is trusted: three for the
  // request pipeline ahead of block_idle, one for its input register and one
  // spare.
  localparam logic [2:0] HOLD_WAIT = 3'd5;

  typedef enum logic [2:0] {
    APB_START,
    APB_DRAIN,
    APB_IDLE,
    APB_REQUEST,
    APB_BUSY
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_HOLD,
    CORE_ACK
  } core_state_t;

  // APB port registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // Transfer held for the crossing; these registers keep their value through
  // presetn because the clk side may still be reading them.
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;

  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] core_rdata;
  logic        core_error;

  vtlb_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // APB side sequencing
  apb_state_t apb_state;
  logic [1:0] start_count;

  // After presetn we wait for the synchronizer to show the real acknowledge,
  // then for it to fall, so that a transfer cut off by the reset is finished
  // on the clk side before the held registers change.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_state <= APB_START;
      start_count <= '0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_START: begin
          start_count <= start_count + 1'b1;
          if (start_count == 2'd3) begin
            apb_state <= APB_DRAIN;
          end
        end
        APB_DRAIN: begin
          if (!acknowledge_sync) begin
            apb_state <= APB_IDLE;
          end
        end
        APB_IDLE: begin
          if (psel_q && penable_q) begin
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          request <= 1'b1;
          apb_state <= APB_BUSY;
        end
        // rst_n can clear the acknowledge and read data after the
        // synchronizer has caught them, so completion also waits for rst_n
        // on pclk, which asserts as soon as rst_n falls. The request stays
        // up through the reset, and the clk side carries the transfer out
        // again once it leaves reset. rst_n_pclk falls at any time, so only
        // apb_pready decides completion on it, and the state follows
        // apb_pready a cycle later. request is worked out again every cycle,
        // so a request that fell without apb_pready comes back up.
        APB_BUSY: begin
          request <= !(acknowledge_sync && rst_n_pclk);
          apb_pready <= acknowledge_sync && rst_n_pclk;
          if (acknowledge_sync && !apb_pready) begin
            apb_pslverr <= core_error;
            apb_prdata <= core_rdata;
          end
          if (apb_pready) begin
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_state <= APB_DRAIN;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= APB_DRAIN;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (presetn && apb_state == APB_IDLE && psel_q && penable_q) begin
      hold_write <= pwrite_q;
      hold_addr <= paddr_q;
      hold_wdata <= pwdata_q;
    end
  end

  // clk side input registers
  logic       request_sync;
  logic       block_idle_q;
  logic [3:0] hit_count_q;
  logic [3:0] miss_count_q;
  logic [3:0] fault_count_q;
  logic       walk_done_q;

  vtlb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_idle_q <= 1'b0;
      hit_count_q <= '0;
      miss_count_q <= '0;
      fault_count_q <= '0;
      walk_done_q <= 1'b0;
    end else begin
      block_idle_q <= block_idle;
      hit_count_q <= hit_count;
      miss_count_q <= miss_count;
      fault_count_q <= fault_count;
      walk_done_q <= walk_done;
    end
  end

  // Address decode of the held transfer
  logic             is_root;
  logic             is_counter;
  logic             is_id;
  logic [2:0]       root_index;
  logic [1:0]       counter_index;
  logic [3:0][31:0] counter;
  logic [HARTS-1:0][PPN_W-1:0] root;

  assign is_root = hold_addr[11:5] == '0;
  assign is_counter = hold_addr[11:4] == 8'h04;
  assign is_id = hold_addr[11:2] == 10'h018;
  assign root_index = hold_addr[4:2];
  assign counter_index = hold_addr[3:2];

  // clk side sequencing
  core_state_t core_state;
  logic [2:0]  hold_count;
  logic        counter_write;
  logic        root_write;

  assign counter_write = core_state == CORE_IDLE && request_sync && hold_write && is_counter;
  assign root_write = core_state == CORE_HOLD && request_sync && hold_count == HOLD_WAIT && block_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      hold_count <= '0;
      acknowledge <= 1'b0;
      root_hold <= 1'b0;
      core_error <= 1'b0;
      core_rdata <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          hold_count <= '0;
          if (request_sync) begin
            if (hold_write && is_root) begin
              root_hold <= 1'b1;
              core_error <= 1'b0;
              core_state <= CORE_HOLD;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACK;
              if (hold_write) begin
                core_error <= !is_counter;
              end else begin
                core_error <= !(is_root || is_counter || is_id);
                if (is_root) begin
                  core_rdata <= 32'(root[root_index]);
                end else if (is_counter) begin
                  core_rdata <= counter[counter_index];
                end else if (is_id) begin
                  core_rdata <= ID_VALUE;
                end else begin
                  core_rdata <= '0;
                end
              end
            end
          end
        end
        CORE_HOLD: begin
          if (hold_count != HOLD_WAIT) begin
            hold_count <= hold_count + 1'b1;
          end

          // A request withdrawn by presetn ends the wait without a write
          if (!request_sync) begin
            root_hold <= 1'b0;
            core_state <= CORE_IDLE;
          end else if (root_write) begin
            root_hold <= 1'b0;
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Counters
  logic [3:0][3:0] increment;

  assign increment[0] = hit_count_q;
  assign increment[1] = miss_count_q;
  assign increment[2] = {3'd0, walk_done_q};
  assign increment[3] = fault_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (counter_write && counter_index == 2'(c)) begin
          counter[c] <= hold_wdata;
        end else begin
          counter[c] <= counter[c] + 32'(increment[c]);
        end
      end
    end
  end

  // Root page numbers, one clock gate per hart
  for (genvar h = 0; h < HARTS; h++) begin : g_root
    logic             root_clk;
    logic [PPN_W-1:0] value;

    vtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((root_write && root_index == 3'(h)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (root_clk)
    );

    always_ff @(posedge root_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= hold_wdata[PPN_W-1:0];
      end
    end

    assign root[h] = value;
    assign root_ppn[h*PPN_W +: PPN_W] = value;
  end

endmodule
