// Tree pseudo-LRU state of the 128 sets of a bank
module vtlb_bank_plru (
  input  logic       clk,
  input  logic       reset,

  // victim of the set being filled
  input  logic [6:0] read_set,
  output logic [1:0] victim_way,

  // way hit by a lookup
  input  logic       hit_valid,
  input  logic [6:0] hit_set,
  input  logic [1:0] hit_way,

  // way written by a fill
  input  logic       fill_valid,
  input  logic [6:0] fill_set,
  input  logic [1:0] fill_way
);

  localparam int SETS = 128;

  // Bit 0 points to the older half, bit 1 within ways 0 and 1, bit 2 within ways 2 and 3
  logic [2:0] tree [SETS];

  function automatic logic [2:0] touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;
    result = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // Victim lookup
  logic [2:0] read_tree;
  assign read_tree = tree[read_set];
  assign victim_way = read_tree[0] ? {1'b1, read_tree[2]} : {1'b0, read_tree[1]};

  // Update, fill after hit when both touch one set
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      logic [2:0] next;
      next = tree[set];
      if (hit_valid && hit_set == 7'(set)) begin
        next = touch(next, hit_way);
      end
      if (fill_valid && fill_set == 7'(set)) begin
        next = touch(next, fill_way);
      end
      if (reset) begin
        tree[set] <= 3'b000;
      end else begin
        tree[set] <= next;
      end
    end
  end

endmodule
