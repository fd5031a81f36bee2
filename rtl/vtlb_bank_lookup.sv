// Lookup pipeline of a bank. An operation issued at edge B1 reads one word of
// four ways from the macro selected by set bit 6, and in the next cycle the
// tags, ASIDs and valid bits are compared and registered at B2. From B2 the
// hit way is selected, its parity and permissions are checked, and the valid
// bits are updated for parity errors, invalidation scans and fills. The 512
// valid bits are flops, read in the same cycle as the macro data.
module vtlb_bank_lookup
  import vtlb_pkg::*;
#(
  parameter int INDEX_W = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // issue
  input  logic                   issue_lookup,
  input  logic                   issue_answer,
  input  logic                   issue_scan,
  input  logic                   issue_scan_last,
  input  logic                   issue_fill_read,
  input  logic                   issue_fill_write,
  input  logic [6:0]             issue_set,
  input  logic [INDEX_W-1:0]     issue_index,
  input  logic [VPN_W-1:0]       issue_vpn,
  input  logic [ASID_W-1:0]      issue_asid,
  input  logic                   issue_store,
  input  logic [MMT_W-1:0]       issue_mmt,
  input  logic [1:0]             write_way,
  input  logic [63:0]            write_entry,
  input  logic [ASID_W-1:0]      scan_asid,
  input  logic                   scan_all,

  // state of the word read by the operation at B1
  output logic [6:0]             read_set,
  output logic [3:0]             read_valid,
  output logic [3:0]             read_hit,
  output logic                   b1_response,
  output logic                   b2_response,

  // result at B2
  output logic                   result_lookup,
  output logic                   result_answer,
  output logic                   result_scan_last,
  output logic [INDEX_W-1:0]     result_index,
  output logic [VPN_W-1:0]       result_vpn,
  output logic [ASID_W-1:0]      result_asid,
  output logic                   result_store,
  output logic [MMT_W-1:0]       result_mmt,
  output logic [6:0]             result_set,
  output logic                   result_hit,
  output logic [1:0]             result_way,
  output logic [PPN_W-1:0]       result_ppn,
  output logic [PERM_W-1:0]      result_perm
);

  localparam int SETS = 128;
  localparam int WAYS = 4;

  // Fields of a 64-bit entry
  localparam int TAG_LSB = 0;
  localparam int ASID_LSB = 17;
  localparam int PPN_LSB = 28;
  localparam int PERM_LSB = 55;
  localparam int GLOBAL_BIT = PERM_LSB + PERM_G;

  // B1 register
  logic                b1_lookup;
  logic                b1_answer;
  logic                b1_scan;
  logic                b1_scan_last;
  logic [6:0]          b1_set;
  logic [INDEX_W-1:0]  b1_index;
  logic [VPN_W-1:0]    b1_vpn;
  logic [ASID_W-1:0]   b1_asid;
  logic                b1_store;
  logic [MMT_W-1:0]    b1_mmt;
  logic                b1_global;

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_lookup <= 1'b0;
      b1_answer <= 1'b0;
      b1_scan <= 1'b0;
      b1_scan_last <= 1'b0;
    end else begin
      b1_lookup <= issue_lookup;
      b1_answer <= issue_answer;
      b1_scan <= issue_scan;
      b1_scan_last <= issue_scan_last;
    end
  end

  // A fill read looks up its own page, so that the compare marks every way
  // that already holds it. A global fill matches an entry of any ASID.
  logic [VPN_W-1:0]  launch_vpn;
  logic [ASID_W-1:0] launch_asid;

  assign launch_vpn = issue_fill_read ? {write_entry[TAG_LSB +: 17], issue_vpn[9:0]} : issue_vpn;
  assign launch_asid = issue_fill_read ? write_entry[ASID_LSB +: ASID_W] : issue_asid;

  always_ff @(posedge clk) begin
    b1_set <= issue_set;
    b1_index <= issue_index;
    b1_vpn <= launch_vpn;
    b1_asid <= launch_asid;
    b1_store <= issue_store;
    b1_mmt <= issue_mmt;
    b1_global <= issue_fill_read & write_entry[GLOBAL_BIT];
  end

  // Macros
  logic [255:0] word [2];
  logic [255:0] read_word;
  logic [255:0] write_word;
  logic         macro_access;

  assign macro_access = issue_lookup | issue_fill_read | issue_fill_write;
  assign read_word = b1_set[6] ? word[1] : word[0];

  // A fill rewrites the other three ways exactly as they were read at B1
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (write_way == 2'(way)) begin
        write_word[way*64 +: 64] = write_entry;
      end else begin
        write_word[way*64 +: 64] = read_word[way*64 +: 64];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_macro
    vtlb_sram u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce_in   ((macro_access && issue_set[6] == 1'(half)) || issue_scan),
      .we_in   (issue_fill_write),
      .addr_in (issue_set[5:0]),
      .wd_in   (write_word),
      .rd_out  (word[half])
    );
  end

  // Valid bits
  logic [WAYS-1:0] valid [SETS];

  assign read_set = b1_set;
  assign read_valid = valid[b1_set];

  // Way compare, kept short because it follows the macro clock-to-output
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_parity_ok;
  logic [2*WAYS-1:0] scan_match;

  assign read_hit = way_hit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [63:0] entry;
      logic        asid_ok;
      entry = read_word[way*64 +: 64];
      asid_ok = entry[ASID_LSB +: ASID_W] == b1_asid || entry[GLOBAL_BIT] || b1_global;
      way_hit[way] = read_valid[way] && entry[TAG_LSB +: 17] == b1_vpn[26:10] && asid_ok;
      way_parity_ok[way] = ~^entry;
    end
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic [63:0] entry;
        entry = word[half][way*64 +: 64];
        scan_match[half*WAYS+way] = scan_all || (!entry[GLOBAL_BIT] && entry[ASID_LSB +: ASID_W] == scan_asid);
      end
    end
  end

  // B2 register
  logic                b2_lookup;
  logic                b2_answer;
  logic                b2_scan;
  logic                b2_scan_last;
  logic                b2_fill;
  logic [6:0]          b2_set;
  logic [INDEX_W-1:0]  b2_index;
  logic [VPN_W-1:0]    b2_vpn;
  logic [ASID_W-1:0]   b2_asid;
  logic                b2_store;
  logic [MMT_W-1:0]    b2_mmt;
  logic [WAYS-1:0]     b2_hit;
  logic [WAYS-1:0]     b2_parity_ok;
  logic [2*WAYS-1:0]   b2_scan_match;
  logic [PPN_W-1:0]    b2_ppn [WAYS];
  logic [PERM_W-1:0]   b2_perm [WAYS];

  always_ff @(posedge clk) begin
    if (reset) begin
      b2_lookup <= 1'b0;
      b2_answer <= 1'b0;
      b2_scan <= 1'b0;
      b2_scan_last <= 1'b0;
      b2_fill <= 1'b0;
    end else begin
      b2_lookup <= b1_lookup;
      b2_answer <= b1_answer;
      b2_scan <= b1_scan;
      b2_scan_last <= b1_scan_last;
      b2_fill <= issue_fill_write;
    end
  end

  always_ff @(posedge clk) begin
    b2_set <= b1_set;
    b2_index <= b1_index;
    b2_vpn <= b1_vpn;
    b2_asid <= b1_asid;
    b2_store <= b1_store;
    b2_mmt <= b1_mmt;
    b2_hit <= way_hit;
    b2_parity_ok <= way_parity_ok;
    b2_scan_match <= scan_match;
    for (int way = 0; way < WAYS; way++) begin
      b2_ppn[way] <= read_word[way*64 + PPN_LSB +: PPN_W];
      b2_perm[way] <= read_word[way*64 + PERM_LSB +: PERM_W];
    end
  end

  assign b1_response = b1_lookup | b1_answer;
  assign b2_response = b2_lookup | b2_answer;

  // Hit mux. It is a one-hot AND-OR, since a fill takes over any way that
  // holds its page and no set holds a page twice.
  logic [WAYS-1:0] good_hit;

  assign good_hit = b2_hit & b2_parity_ok;

  // Clears in the set at B2. A lookup clears its ways with a parity error. In
  // the cycle after a fill write, B2 holds the compare of that fill's read,
  // and every matching way but the lowest, which the fill took, is cleared.
  // Only a global fill can match more than one way, when the page is held
  // for several ASIDs. No lookup reads the valid bits in between, because the
  // fill write took that slot.
  logic [WAYS-1:0] set_clear;

  always_comb begin
    set_clear = '0;
    if (b2_lookup) begin
      set_clear = b2_hit & ~b2_parity_ok;
    end
    if (b2_fill) begin
      set_clear = b2_hit & (b2_hit - 1'b1);
    end
  end

  always_comb begin
    result_ppn = '0;
    result_perm = '0;
    result_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (good_hit[way]) begin
        result_ppn = result_ppn | b2_ppn[way];
        result_perm = result_perm | b2_perm[way];
        result_way = result_way | 2'(way);
      end
    end
  end

  assign result_lookup = b2_lookup;
  assign result_answer = b2_answer;
  assign result_scan_last = b2_scan & b2_scan_last;
  assign result_index = b2_index;
  assign result_vpn = b2_vpn;
  assign result_asid = b2_asid;
  assign result_store = b2_store;
  assign result_mmt = b2_mmt;
  assign result_set = b2_set;
  assign result_hit = b2_lookup && |good_hit;

  // Valid update. A fill sets its way at the edge that writes the macro and
  // wins over a clear of the same bit, because the clear was decided on the
  // entry that the fill has just replaced.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      logic [WAYS-1:0] clear;
      logic [WAYS-1:0] fill;
      clear = '0;
      fill = '0;
      if ((b2_lookup || b2_fill) && b2_set == 7'(set)) begin
        clear = clear | set_clear;
      end
      if (b2_scan && b2_set[5:0] == 6'(set % 64)) begin
        clear = clear | b2_scan_match[(set / 64)*WAYS +: WAYS];
      end
      if (issue_fill_write && issue_set == 7'(set)) begin
        fill[write_way] = 1'b1;
      end
      if (reset) begin
        valid[set] <= '0;
      end else begin
        valid[set] <= (valid[set] & ~clear) | fill;
      end
    end
  end

endmodule
