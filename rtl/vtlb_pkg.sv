// Shared sizes and helpers of the block
package vtlb_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int HARTS = 8;
  localparam int VPN_W = 27;
  localparam int PPN_W = 27;
  localparam int ASID_W = 9;
  localparam int HART_W = 3;
  localparam int ID_W = 4;
  localparam int ELEM_W = 8;
  localparam int LANE_W = 3;
  localparam int BANK_W = 3;
  localparam int CAUSE_W = 2;
  localparam int PERM_W = 7;
  localparam int SIZE_W = 2;
  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int MMT_ENTRIES = 4;
  localparam int MMT_W = 2;
  localparam int RSP_CREDITS = 5;
  localparam int L2_ADDR_W = 39;

  // Fault causes
  localparam logic [CAUSE_W-1:0] CAUSE_LOAD_PAGE = 2'd1;
  localparam logic [CAUSE_W-1:0] CAUSE_STORE_PAGE = 2'd2;
  localparam logic [CAUSE_W-1:0] CAUSE_ACCESS = 2'd3;

  // Page sizes
  localparam logic [SIZE_W-1:0] SIZE_4K = 2'd0;
  localparam logic [SIZE_W-1:0] SIZE_2M = 2'd1;
  localparam logic [SIZE_W-1:0] SIZE_1G = 2'd2;

  // Permission bits of fill_perm and of a bank entry
  localparam int PERM_R = 0;
  localparam int PERM_WRITE = 1;
  localparam int PERM_X = 2;
  localparam int PERM_U = 3;
  localparam int PERM_G = 4;
  localparam int PERM_A = 5;
  localparam int PERM_D = 6;

  // Bank of a VPN: XOR of its nine 3-bit groups
  function automatic logic [BANK_W-1:0] bank_of(input logic [VPN_W-1:0] vpn);
    logic [BANK_W-1:0] bank;
    bank = '0;
    for (int group = 0; group < 9; group++) begin
      bank = bank ^ vpn[group*3 +: 3];
    end
    return bank;
  endfunction

  // Instruction a is older than b of the same hart
  function automatic logic older(input logic [ID_W-1:0] a, input logic [ID_W-1:0] b);
    logic [ID_W-1:0] distance;
    distance = b - a;
    return (distance != '0) && (distance < 4'd8);
  endfunction

endpackage
