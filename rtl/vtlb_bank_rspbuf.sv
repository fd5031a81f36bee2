// Response buffer of a bank. A response leaves only against a credit from the
// spine, and goes straight to the output register when the buffer is empty.
// Otherwise it waits here in order until a credit arrives.
module vtlb_bank_rspbuf
  import vtlb_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int POINTER_W = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // credit from the input register
  input  logic               credit,

  // response from the end of the pipeline
  input  logic               push_valid,
  input  logic [PPN_W-1:0]   push_ppn,
  input  logic               push_fault,
  input  logic [CAUSE_W-1:0] push_cause,
  input  logic               push_miss,
  input  logic [HART_W-1:0]  push_hart,
  input  logic [ID_W-1:0]    push_id,
  input  logic [ELEM_W-1:0]  push_elem,
  input  logic [LANE_W-1:0]  push_lane,
  input  logic               push_epoch,
  output logic [COUNT_W-1:0] space,

  // output register
  output logic               rsp_valid,
  output logic [PPN_W-1:0]   rsp_ppn,
  output logic               rsp_fault,
  output logic [CAUSE_W-1:0] rsp_cause,
  output logic               rsp_miss,
  output logic [HART_W-1:0]  rsp_hart,
  output logic [ID_W-1:0]    rsp_id,
  output logic [ELEM_W-1:0]  rsp_elem,
  output logic [LANE_W-1:0]  rsp_lane,
  output logic               rsp_epoch
);

  typedef struct packed {
    logic [PPN_W-1:0]   ppn;
    logic               fault;
    logic [CAUSE_W-1:0] cause;
    logic               miss;
    logic [HART_W-1:0]  hart;
    logic [ID_W-1:0]    id;
    logic [ELEM_W-1:0]  elem;
    logic [LANE_W-1:0]  lane;
    logic               epoch;
  } response_t;

  localparam int CREDIT_W = $clog2(RSP_CREDITS + 1);

  response_t push_response;

  assign push_response = {push_ppn, push_fault, push_cause, push_miss, push_hart, push_id, push_elem, push_lane, push_epoch};

  // Pointers, count and credits
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0]   count;
  logic [CREDIT_W-1:0]  credits;
  logic                 credit_ok;
  logic                 send_head;
  logic                 send_direct;
  logic                 store;

  assign credit_ok = credits != '0 || credit;
  assign send_head = count != '0 && credit_ok;
  assign send_direct = push_valid && count == '0 && credit_ok;
  assign store = push_valid && !send_direct;
  assign space = COUNT_W'(DEPTH) - count;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= '0;
    end else begin
      if (send_head) begin
        head <= head == POINTER_W'(DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (store) begin
        tail <= tail == POINTER_W'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_W'(store) - COUNT_W'(send_head);
      credits <= credits + CREDIT_W'(credit) - CREDIT_W'(send_head | send_direct);
    end
  end

  // Entries, written only while credits are short
  response_t entry [DEPTH];

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic      entry_clk;
    response_t response;

    vtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store && tail == POINTER_W'(n)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      response <= push_response;
    end

    assign entry[n] = response;
  end

  // Output register
  response_t out;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      out <= '0;
    end else begin
      rsp_valid <= send_head | send_direct;
      if (send_head) begin
        out <= entry[head];
      end else if (send_direct) begin
        out <= push_response;
      end
    end
  end

  assign rsp_ppn = out.ppn;
  assign rsp_fault = out.fault;
  assign rsp_cause = out.cause;
  assign rsp_miss = out.miss;
  assign rsp_hart = out.hart;
  assign rsp_id = out.id;
  assign rsp_elem = out.elem;
  assign rsp_lane = out.lane;
  assign rsp_epoch = out.epoch;

endmodule
