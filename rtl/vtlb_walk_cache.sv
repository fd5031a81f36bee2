// Walk cache of upper-level PTEs for the walk sharer.
// It holds 16 level-2 and level-1 PTEs (pointers and superpage leaves), each
// tagged by ASID, global flag and the VPN bits above its level. A lookup
// compares every entry, and the deepest hit is presented in the next cycle.
// An insert takes over any entry that a lookup could confuse with it, else the
// lowest free entry, else the entry under a round-robin pointer, so a lookup
// never matches two entries of one level.
module vtlb_walk_cache
  import vtlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              lookup_valid,
  input  logic [VPN_W-1:9]  lookup_vpn,
  input  logic [ASID_W-1:0] lookup_asid,
  output logic              hit_valid,
  output logic              hit_level1,
  output logic              hit_leaf,
  output logic [PPN_W-1:0]  hit_ppn,
  output logic [PERM_W-1:0] hit_perm,

  input  logic              insert_valid,
  input  logic              insert_level1,
  input  logic              insert_leaf,
  input  logic [VPN_W-1:9]  insert_vpn,
  input  logic [ASID_W-1:0] insert_asid,
  input  logic [PPN_W-1:0]  insert_ppn,
  input  logic [PERM_W-1:0] insert_perm,

  input  logic              inv_start,
  input  logic [ASID_W-1:0] inv_asid,
  input  logic              inv_all
);

  localparam int ENTRIES = 16;
  localparam int ENTRY_W = 4;
  localparam int TAG_W = VPN_W - 9;

  // Entry state
  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_level1;
  logic [ENTRIES-1:0]             entry_leaf;
  logic [ENTRIES-1:0][TAG_W-1:0]  entry_tag;
  logic [ENTRIES-1:0][ASID_W-1:0] entry_asid;
  logic [ENTRIES-1:0][PPN_W-1:0]  entry_ppn;
  logic [ENTRIES-1:0][PERM_W-1:0] entry_perm;
  logic [ENTRIES-1:0]             entry_global;
  logic [ENTRY_W-1:0]             victim;

  // Level-2 entries keep VPN[26:18] with the low nine tag bits at zero
  function automatic logic [TAG_W-1:0] tag_of(input logic [TAG_W-1:0] upper_vpn, input logic level1);
    return level1 ? upper_vpn : {upper_vpn[TAG_W-1 -: 9], 9'd0};
  endfunction

  // Lookup compare, registered
  logic [TAG_W-1:0]   lookup_tag1;
  logic [TAG_W-1:0]   lookup_tag2;
  logic [ENTRIES-1:0] match1;
  logic [ENTRIES-1:0] match2;
  logic [ENTRIES-1:0] match1_q;
  logic [ENTRIES-1:0] match2_q;
  logic [ENTRIES-1:0] write;

  assign lookup_tag1 = tag_of(lookup_vpn, 1'b1);
  assign lookup_tag2 = tag_of(lookup_vpn, 1'b0);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic space;
      space = entry_global[e] || (entry_asid[e] == lookup_asid);
      match1[e] = entry_valid[e] && entry_level1[e] && space && (entry_tag[e] == lookup_tag1);
      match2[e] = entry_valid[e] && !entry_level1[e] && space && (entry_tag[e] == lookup_tag2);
    end
  end

  // A match on an entry that is rewritten at the same edge is dropped, since
  // the select below reads the entry one cycle after the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match1_q <= '0;
      match2_q <= '0;
    end else begin
      match1_q <= lookup_valid ? (match1 & ~write) : '0;
      match2_q <= lookup_valid ? (match2 & ~write) : '0;
    end
  end

  // Deepest hit
  logic [ENTRIES-1:0] select;

  assign select = (match1_q != '0) ? match1_q : match2_q;
  assign hit_valid = select != '0;

  always_comb begin
    hit_level1 = 1'b0;
    hit_leaf = 1'b0;
    hit_ppn = '0;
    hit_perm = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_level1 = hit_level1 | (select[e] & entry_level1[e]);
      hit_leaf = hit_leaf | (select[e] & entry_leaf[e]);
      hit_ppn = hit_ppn | ({PPN_W{select[e]}} & entry_ppn[e]);
      hit_perm = hit_perm | ({PERM_W{select[e]}} & entry_perm[e]);
    end
  end

  // Insert placement
  logic [TAG_W-1:0]   insert_tag;
  logic [ENTRIES-1:0] conflict;
  logic [ENTRIES-1:0] conflict_first;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] target;
  logic               insert_take;

  assign insert_tag = tag_of(insert_vpn, insert_level1);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic space;
      space = entry_global[e] || insert_perm[PERM_G] || (entry_asid[e] == insert_asid);
      conflict[e] = entry_valid[e] && (entry_level1[e] == insert_level1) && space && (entry_tag[e] == insert_tag);
    end
  end

  assign conflict_first = conflict & ~(conflict - 1'b1);
  assign free_first = ~entry_valid & ~(~entry_valid - 1'b1);

  always_comb begin
    if (conflict != '0) begin
      target = conflict_first;
    end else if (free_first != '0) begin
      target = free_first;
    end else begin
      target = ENTRIES'(1) << victim;
    end
  end

  // An insert that meets an invalidation is dropped, since its walk may have
  // read the old mapping after the invalidation started.
  assign insert_take = insert_valid && !inv_start;
  assign write = insert_take ? target : '0;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (inv_start && (inv_all || (!entry_global[e] && entry_asid[e] == inv_asid))) begin
          entry_valid[e] <= 1'b0;
        end else if (write[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (insert_take && conflict[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Round-robin victim, advanced only when every entry is in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (insert_take && conflict == '0 && free_first == '0) begin
      victim <= victim + 1'b1;
    end
  end

  // Entry fields, one clock gate per entry. The gates open on any insert,
  // and the entry's write bit selects the D input. The placement compare
  // behind that bit would not fit the gate's shorter budget.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic load;

    assign load = write[e] || !rst_n;

    vtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic              level1;
    logic              leaf;
    logic [TAG_W-1:0]  tag;
    logic [ASID_W-1:0] asid;
    logic [PPN_W-1:0]  ppn;
    logic [PERM_W-1:0] perm;

    always_ff @(posedge entry_clk) begin
      if (load) begin
        level1 <= insert_level1;
        leaf <= insert_leaf;
        tag <= insert_tag;
        asid <= insert_asid;
        ppn <= insert_ppn;
        perm <= insert_perm;
      end
    end

    assign entry_level1[e] = level1;
    assign entry_leaf[e] = leaf;
    assign entry_tag[e] = tag;
    assign entry_asid[e] = asid;
    assign entry_ppn[e] = ppn;
    assign entry_perm[e] = perm;
    assign entry_global[e] = perm[PERM_G];
  end

endmodule
