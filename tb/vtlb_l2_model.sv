// L2 side of the walk port, holding the page tables
package vtlb_l2;
  import vtlb_ref_model::*;

  typedef struct {
    longint    cycle;
    bit [2:0]  id;
    bit [38:0] addr;
  } read_t;

  class l2_model;
    page_tables tables;
    int latency_min = 1;
    int latency_max = 92;
    int credit_delay_max = 0;
    int first_credit_delay = 16;
    int credit_gap_max = 0;

    // Latencies of the next reads in order, ahead of the random ones
    int latency_plan[$];

    // Fixed latencies of reads in some table pages, ahead of the plan
    int page_latency[bit [26:0]];

    // A PTE that software rewrites in the cycle in which its next read is answered
    bit        rewrite_armed = 0;
    bit [38:0] rewrite_addr;
    bit [63:0] rewrite_pte;

    bit        busy[8];
    bit [38:0] addr[8];
    longint    due[8];
    int        held;
    int        block_credits;
    longint    credit_times[$];
    int        reads;
    int        max_held;
    read_t     log[$];

    function new(page_tables tables);
      this.tables = tables;
      drop();
    endfunction

    // Core reset: every read is dropped and no credit is left with the block
    function void drop();
      for (int id = 0; id < 8; id++) busy[id] = 0;
      held = 0;
      block_credits = 0;
      credit_times.delete();
    endfunction

    // Eight credits after reset release, the first first_credit_delay cycles later
    function void restart(longint now);
      longint at;
      at = now + first_credit_delay;
      for (int count = 0; count < 8; count++) begin
        credit_times.push_back(at);
        at += 1 + $urandom_range(credit_gap_max, 0);
      end
    endfunction

    function string take_read(longint now, bit [2:0] id, bit [38:0] read_addr);
      read_t entry;
      if (block_credits == 0) return $sformatf("read of 0x%0h on id %0d without a credit", read_addr, id);
      if (busy[id]) return $sformatf("read of 0x%0h on id %0d, which already has a read outstanding", read_addr, id);
      if (read_addr[2:0] != 0) return $sformatf("read address 0x%0h not aligned to a PTE", read_addr);
      if (!tables.is_table(read_addr[38:12])) return $sformatf("read of 0x%0h outside every page table page", read_addr);
      block_credits--;
      busy[id] = 1;
      addr[id] = read_addr;
      if (page_latency.exists(read_addr[38:12])) due[id] = now + page_latency[read_addr[38:12]];
      else due[id] = now + (latency_plan.size() > 0 ? latency_plan.pop_front() : $urandom_range(latency_max, latency_min));
      held++;
      reads++;
      if (held > max_held) max_held = held;
      entry.cycle = now;
      entry.id = id;
      entry.addr = read_addr;
      log.push_back(entry);
      return "";
    endfunction

    // One response at most per cycle, the read longest due first
    function void respond(longint now, output bit valid, output bit [2:0] rsp_id, output bit [63:0] data, output bit error);
      int pick;
      pick = -1;
      for (int id = 0; id < 8; id++) begin
        if (busy[id] && due[id] <= now && (pick < 0 || due[id] < due[pick])) pick = id;
      end
      valid = 0;
      rsp_id = 3'($urandom);
      data = {$urandom, $urandom};
      error = 1'($urandom);
      if (pick < 0) return;
      valid = 1;
      rsp_id = 3'(pick);
      error = tables.error_page.exists(addr[pick][38:12]);
      if (!error) data = tables.read(addr[pick]);
      if (rewrite_armed && addr[pick] == rewrite_addr) begin
        tables.mem[rewrite_addr] = rewrite_pte;
        rewrite_armed = 0;
      end
      busy[pick] = 0;
      held--;
      credit_times.push_back(now + $urandom_range(credit_delay_max, 0));
    endfunction

    function bit credit(longint now);
      int pick;
      pick = -1;
      foreach (credit_times[index]) begin
        if (credit_times[index] <= now && (pick < 0 || credit_times[index] < credit_times[pick])) pick = index;
      end
      if (pick < 0) return 0;
      credit_times.delete(pick);
      block_credits++;
      return 1;
    endfunction
  endclass

endpackage
