// Reference model of Sv39 translation, faults and the per-hart fault records
package vtlb_ref_model;

  // PTE bits
  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_X = 3;
  localparam int PTE_U = 4;
  localparam int PTE_G = 5;
  localparam int PTE_A = 6;
  localparam int PTE_D = 7;

  // Fault causes
  localparam bit [1:0] CAUSE_LOAD = 2'd1;
  localparam bit [1:0] CAUSE_STORE = 2'd2;
  localparam bit [1:0] CAUSE_ACCESS = 2'd3;

  typedef struct {
    bit        fault;
    bit [1:0]  cause;
    bit [26:0] ppn;
    bit        global;
    int        level;
    int        reads;
  } result_t;

  typedef struct {
    bit        valid;
    bit [3:0]  id;
    bit [7:0]  elem;
    bit [26:0] vpn;
    bit [1:0]  cause;
  } record_t;

  function automatic bit [2:0] bank_of(bit [26:0] vpn);
    bit [2:0] bank;
    bank = '0;
    for (int group = 0; group < 9; group++) begin
      bank ^= vpn[group*3 +: 3];
    end
    return bank;
  endfunction

  function automatic bit older(bit [3:0] a, bit [3:0] b);
    bit [3:0] distance;
    distance = b - a;
    return (distance != 0) && (distance < 8);
  endfunction

  // True when record a beats record b
  function automatic bit better(record_t a, record_t b);
    if (!a.valid) return 0;
    if (!b.valid) return 1;
    if (a.id != b.id) return older(a.id, b.id);
    return a.elem < b.elem;
  endfunction

  function automatic bit [8:0] vpn_index(bit [26:0] vpn, int level);
    return vpn[level*9 +: 9];
  endfunction

  function automatic bit [38:0] pte_addr(bit [26:0] table_page, bit [26:0] vpn, int level);
    return {table_page, 12'h000} + {27'd0, vpn_index(vpn, level), 3'b000};
  endfunction

  function automatic bit [63:0] make_pte(bit [26:0] ppn, bit [7:0] flags);
    return {27'd0, ppn, 2'b00, flags};
  endfunction

  // Page tables as the L2 holds them, with the table pages whose reads fail
  class page_tables;
    bit [63:0] mem[bit [38:0]];
    bit [63:0] old_mem[bit [38:0]];
    bit        error_page[bit [26:0]];
    int        page_asid[bit [26:0]];
    int        page_level[bit [26:0]];
    bit [26:0] next_page;

    function new();
      next_page = 27'h100;
    endfunction

    function bit [26:0] new_table(int asid, int level);
      bit [26:0] page;
      page = next_page;
      next_page++;
      page_asid[page] = asid;
      page_level[page] = level;
      return page;
    endfunction

    function bit is_table(bit [26:0] page);
      return page_asid.exists(page);
    endfunction

    function bit [63:0] read(bit [38:0] addr, bit use_old = 0);
      if (use_old) return old_mem.exists(addr) ? old_mem[addr] : 64'd0;
      return mem.exists(addr) ? mem[addr] : 64'd0;
    endfunction

    // Keep the tables as they stand, to predict translations cached before a change
    function void snapshot();
      old_mem = mem;
    endfunction

    // Pointer at the given level, made on first use; g sets G in the pointer
    function bit [26:0] pointer(int asid, bit [26:0] table_page, bit [26:0] vpn, int level, bit g = 0);
      bit [38:0] addr;
      bit [63:0] pte;
      bit [26:0] child;
      addr = pte_addr(table_page, vpn, level);
      pte = read(addr);
      if (pte[PTE_V] && !pte[PTE_R] && !pte[PTE_W] && !pte[PTE_X]) return pte[36:10];
      child = new_table(asid, level - 1);
      mem[addr] = make_pte(child, {2'b00, g, 4'b0000, 1'b1});
      return child;
    endfunction

    // Leaf of a page of 1 << (9*level) small pages; returns its PTE address
    function bit [38:0] map(int asid, bit [26:0] root, bit [26:0] vpn, int level, bit [26:0] ppn, bit [7:0] flags);
      bit [26:0] table_page;
      table_page = root;
      for (int step = 2; step > level; step--) begin
        table_page = pointer(asid, table_page, vpn, step);
      end
      mem[pte_addr(table_page, vpn, level)] = make_pte(ppn, flags);
      return pte_addr(table_page, vpn, level);
    endfunction

    function result_t walk(bit [26:0] root, bit [26:0] vpn, bit store, bit use_old = 0);
      result_t result;
      bit [26:0] table_page;
      bit [63:0] pte;
      bit [26:0] ppn;
      bit allowed;
      result = '{fault: 1, cause: store ? CAUSE_STORE : CAUSE_LOAD, ppn: vpn, global: 0, level: -1, reads: 0};
      table_page = root;
      for (int level = 2; level >= 0; level--) begin
        result.reads++;
        if (error_page.exists(table_page)) begin
          result.cause = CAUSE_ACCESS;
          return result;
        end
        pte = read(pte_addr(table_page, vpn, level), use_old);
        ppn = pte[36:10];
        if (!pte[PTE_V] || (!pte[PTE_R] && pte[PTE_W])) return result;
        result.global |= pte[PTE_G];
        if (pte[PTE_R] || pte[PTE_X]) begin
          if (level == 2 && ppn[17:0] != 0) return result;
          if (level == 1 && ppn[8:0] != 0) return result;
          if (store) allowed = pte[PTE_W] && pte[PTE_U] && pte[PTE_A] && pte[PTE_D];
          else allowed = pte[PTE_R] && pte[PTE_U] && pte[PTE_A];
          result.level = level;
          if (!allowed) return result;
          result.fault = 0;
          result.cause = 0;
          case (level)
            2: result.ppn = {ppn[26:18], vpn[17:0]};
            1: result.ppn = {ppn[26:9], vpn[8:0]};
            default: result.ppn = ppn;
          endcase
          return result;
        end
        if (level == 0) return result;
        table_page = ppn;
      end
      return result;
    endfunction
  endclass

  // Presented and pending record of one hart, advanced once per cycle
  class fault_record;
    record_t presented;
    record_t pending;

    function void clear();
      presented = '{default: 0};
      pending = '{default: 0};
    endfunction

    function new();
      clear();
    endfunction

    // ack_effect: an acknowledge taken two cycles ago; best_new: faults of this cycle
    function void step(bit ack_effect, record_t best_new);
      if (!presented.valid) begin
        presented = best_new;
      end else if (ack_effect) begin
        if (pending.valid) begin
          presented = pending;
          pending = best_new;
        end else begin
          presented = best_new;
          pending = '{default: 0};
        end
      end else if (better(best_new, pending)) begin
        pending = best_new;
      end
    endfunction

    function bit holds(bit [3:0] id);
      return (presented.valid && presented.id == id) || (pending.valid && pending.id == id);
    endfunction
  endclass

endpackage
