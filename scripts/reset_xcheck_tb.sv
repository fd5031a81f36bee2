// Four-state check that every control output of vtlb is known after reset,
// and that every hart's invalidation is done
`timescale 1ns/1ps
module reset_xcheck_tb;
  import vtlb_pkg::*;

  localparam int RESET_CYCLES = 128;
  localparam int APB_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  // An invalidation alone in the block takes the 64-cycle scan and about 14
  // cycles of port, broadcast and settle registers, 78 here from the pulse's
  // edge to the done pulse's, so 100 leaves room for a register or two more
  localparam int INV_CYCLES = 100;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // Inputs
  logic                     rst_n;
  logic                     presetn;
  logic                     scan_en;
  logic [5:0]               scan_in;
  logic                     vu_req_valid;
  logic [LANES-1:0]         vu_req_lane_valid;
  logic [LANES*VPN_W-1:0]   vu_req_vpn;
  logic [LANES*ASID_W-1:0]  vu_req_asid;
  logic [LANES*HART_W-1:0]  vu_req_hart;
  logic [LANES*ID_W-1:0]    vu_req_id;
  logic [LANES*ELEM_W-1:0]  vu_req_elem;
  logic [LANES-1:0]         vu_req_store;
  logic [HARTS-1:0]         hart_fault_ack;
  logic [HARTS-1:0]         hart_inv_valid;
  logic [HARTS*ASID_W-1:0]  hart_inv_asid;
  logic [HARTS-1:0]         hart_inv_all;
  logic                     l2_req_credit;
  logic                     l2_rsp_valid;
  logic [SLOT_W-1:0]        l2_rsp_id;
  logic [63:0]              l2_rsp_data;
  logic                     l2_rsp_error;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [11:0]              apb_paddr;
  logic [31:0]              apb_pwdata;

  // Outputs
  logic [5:0]               scan_out;
  logic                     vu_req_ready;
  logic [LANES-1:0]         vu_rsp_valid;
  logic [LANES*PPN_W-1:0]   vu_rsp_ppn;
  logic [LANES*HART_W-1:0]  vu_rsp_hart;
  logic [LANES*ID_W-1:0]    vu_rsp_id;
  logic [LANES*ELEM_W-1:0]  vu_rsp_elem;
  logic [LANES-1:0]         vu_rsp_fault;
  logic [HARTS-1:0]         hart_fault_valid;
  logic [HARTS*ID_W-1:0]    hart_fault_id;
  logic [HARTS*ELEM_W-1:0]  hart_fault_elem;
  logic [HARTS*VPN_W-1:0]   hart_fault_vpn;
  logic [HARTS*CAUSE_W-1:0] hart_fault_cause;
  logic [HARTS-1:0]         hart_inv_done;
  logic                     l2_req_valid;
  logic [L2_ADDR_W-1:0]     l2_req_addr;
  logic [SLOT_W-1:0]        l2_req_id;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;

  vtlb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .vu_req_valid      (vu_req_valid),
    .vu_req_ready      (vu_req_ready),
    .vu_req_lane_valid (vu_req_lane_valid),
    .vu_req_vpn        (vu_req_vpn),
    .vu_req_asid       (vu_req_asid),
    .vu_req_hart       (vu_req_hart),
    .vu_req_id         (vu_req_id),
    .vu_req_elem       (vu_req_elem),
    .vu_req_store      (vu_req_store),
    .vu_rsp_valid      (vu_rsp_valid),
    .vu_rsp_ppn        (vu_rsp_ppn),
    .vu_rsp_hart       (vu_rsp_hart),
    .vu_rsp_id         (vu_rsp_id),
    .vu_rsp_elem       (vu_rsp_elem),
    .vu_rsp_fault      (vu_rsp_fault),
    .hart_fault_valid  (hart_fault_valid),
    .hart_fault_id     (hart_fault_id),
    .hart_fault_elem   (hart_fault_elem),
    .hart_fault_vpn    (hart_fault_vpn),
    .hart_fault_cause  (hart_fault_cause),
    .hart_fault_ack    (hart_fault_ack),
    .hart_inv_valid    (hart_inv_valid),
    .hart_inv_asid     (hart_inv_asid),
    .hart_inv_all      (hart_inv_all),
    .hart_inv_done     (hart_inv_done),
    .l2_req_valid      (l2_req_valid),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_credit     (l2_req_credit),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_error      (l2_rsp_error),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  int errors = 0;
  int inv_errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report_unknown(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (^(value & mask) === 1'bx) begin
      if (errors < 20) begin
        $display("RESET_XCHECK unknown %s = %b at %0t ps", name, value & mask, $time);
      end
      errors++;
    end
  endtask

  // Checks, on the falling edge of each clock so that outputs have settled
  always @(negedge clk) begin
    if (checking) begin
      report_unknown("vu_req_ready", 64'(vu_req_ready), 1);
      report_unknown("vu_rsp_valid", 64'(vu_rsp_valid), LANES);
      report_unknown("hart_fault_valid", 64'(hart_fault_valid), HARTS);
      report_unknown("hart_inv_done", 64'(hart_inv_done), HARTS);
      report_unknown("l2_req_valid", 64'(l2_req_valid), 1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      report_unknown("apb_pready", 64'(apb_pready), 1);
      report_unknown("apb_pslverr", 64'(apb_pslverr), 1);
    end
  end

  // Invalidation done pulses
  bit     inv_sent [HARTS];
  longint inv_start [HARTS];
  longint inv_done_at [HARTS];

  always @(negedge clk) begin
    if (checking) begin
      for (int hart = 0; hart < HARTS; hart++) begin
        if (hart_inv_done[hart] !== 1'b1) continue;
        if (!inv_sent[hart] || inv_done_at[hart] >= 0) begin
          $display("RESET_XCHECK hart_inv_done[%0d] with no invalidation outstanding at %0t ps", hart, $time);
          inv_errors++;
        end
        inv_done_at[hart] = cycle;
      end
    end
  end

  // One invalidation from each hart in turn, each alone in the block
  task automatic invalidate_each_hart();
    for (int hart = 0; hart < HARTS; hart++) begin
      inv_done_at[hart] = -1;
    end
    for (int hart = 0; hart < HARTS; hart++) begin
      @(negedge clk);
      hart_inv_valid[hart] = 1'b1;
      hart_inv_asid[hart*ASID_W +: ASID_W] = ASID_W'(hart * 37 + 5);
      hart_inv_all[hart] = hart == HARTS - 1;
      inv_sent[hart] = 1'b1;
      inv_start[hart] = cycle;
      @(negedge clk);
      hart_inv_valid = '0;
      hart_inv_all = '0;
      while (inv_done_at[hart] < 0 && cycle - inv_start[hart] <= INV_CYCLES) @(negedge clk);
      if (inv_done_at[hart] < 0) begin
        $display("RESET_XCHECK hart %0d: no hart_inv_done within %0d cycles of its invalidation", hart, INV_CYCLES);
        inv_errors++;
      end else begin
        $display("RESET_XCHECK hart %0d: hart_inv_done %0d cycles after its invalidation", hart, inv_done_at[hart] - inv_start[hart]);
      end
    end
  endtask

  // Stimulus: every input idle and known, both resets at their minimum length
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    vu_req_valid = 1'b0;
    vu_req_lane_valid = '0;
    vu_req_vpn = '0;
    vu_req_asid = '0;
    vu_req_hart = '0;
    vu_req_id = '0;
    vu_req_elem = '0;
    vu_req_store = '0;
    hart_fault_ack = '0;
    hart_inv_valid = '0;
    hart_inv_asid = '0;
    hart_inv_all = '0;
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    #2.25;
    fork
      begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    $display("RESET_XCHECK resets released at %0t ps", $time);

    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    invalidate_each_hart();

    if (errors == 0 && inv_errors == 0) begin
      $display("RESET_XCHECK PASS: vu_req_ready vu_rsp_valid hart_fault_valid hart_inv_done l2_req_valid apb_pready apb_pslverr known for %0d cycles after reset, and every hart's invalidation done within %0d cycles", RUN_CYCLES, INV_CYCLES);
      $finish;
    end
    if (errors != 0) $display("RESET_XCHECK FAIL: %0d unknown samples of control outputs after reset", errors);
    if (inv_errors != 0) $display("RESET_XCHECK FAIL: %0d invalidations without their hart_inv_done, or done pulses without one", inv_errors);
    $fatal(1);
  end

endmodule
