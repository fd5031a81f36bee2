// Fill and invalidation sequencer of a bank. A fill reads the word of its set
// and writes it back in the next cycle with one way replaced, taking two lookup
// slots. That way is the one already holding the page, else an invalid way,
// else the pseudo-LRU victim. An invalidation scan reads both macros at each of
// the 64 addresses in consecutive slots, and the lookup pipeline clears the
// matching valid bits two edges after each read.
module vtlb_bank_seq
  import vtlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // invalidation from the input register
  input  logic                   inv_valid,
  input  logic [ASID_W-1:0]      inv_asid,
  input  logic                   inv_all,
  output logic [ASID_W-1:0]      scan_asid,
  output logic                   scan_all,

  // walk results waiting to be written
  input  logic [MMT_ENTRIES-1:0] write_pending,
  input  logic [MMT_ENTRIES-1:0] write_stale,
  output logic [MMT_W-1:0]       write_index,
  output logic                   write_done,
  input  logic [16:0]            write_tag,
  input  logic [6:0]             write_set,
  input  logic [ASID_W-1:0]      write_asid,
  input  logic [SIZE_W-1:0]      write_size,
  input  logic [PPN_W-1:0]       write_ppn,
  input  logic [PERM_W-1:0]      write_perm,

  // ways of the set read at B1
  input  logic [3:0]             read_valid,
  input  logic [3:0]             read_hit,
  input  logic [1:0]             plru_way,

  // lookup slot
  output logic                   slot_valid,
  output logic                   slot_scan,
  output logic                   slot_scan_last,
  output logic                   slot_fill_read,
  output logic                   slot_fill_write,
  output logic [6:0]             slot_set,
  output logic [1:0]             write_way,
  output logic [63:0]            write_entry
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SCAN
  } state_t;

  state_t           state;
  logic             scan_pending;
  logic [5:0]       scan_address;
  logic [MMT_W-1:0] fill_index;

  // Lowest pending entry first
  logic             any_pending;
  logic [MMT_W-1:0] pending_index;

  always_comb begin
    any_pending = 1'b0;
    pending_index = '0;
    for (int k = MMT_ENTRIES - 1; k >= 0; k--) begin
      if (write_pending[k]) begin
        any_pending = 1'b1;
        pending_index = MMT_W'(k);
      end
    end
  end

  assign write_index = state == READ ? fill_index : pending_index;

  // Slot use
  logic start_scan;
  logic start_fill;
  logic abort_fill;
  logic finish_fill;

  assign start_scan = state == IDLE && scan_pending;
  assign start_fill = state == IDLE && !scan_pending && any_pending && !write_stale[pending_index];
  assign abort_fill = (state == IDLE && !scan_pending && any_pending && write_stale[pending_index])
                      || (state == READ && write_stale[fill_index]);
  assign finish_fill = state == READ && !write_stale[fill_index];

  assign slot_scan = start_scan || state == SCAN;
  assign slot_scan_last = state == SCAN && scan_address == 6'd63;
  assign slot_fill_read = start_fill;
  assign slot_fill_write = finish_fill;
  assign slot_valid = slot_scan || slot_fill_read || slot_fill_write;
  assign slot_set = slot_scan ? {1'b0, scan_address} : write_set;
  assign write_done = abort_fill || finish_fill;

  // Way to write: the one holding the page, else an invalid one, else the victim
  always_comb begin
    write_way = plru_way;
    for (int way = 3; way >= 0; way--) begin
      if (!read_valid[way]) begin
        write_way = 2'(way);
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (read_hit[way]) begin
        write_way = 2'(way);
      end
    end
  end

  // New entry with even parity
  logic [62:0] entry_body;

  assign entry_body = {1'b0, write_perm, write_ppn, write_size, write_asid, write_tag};
  assign write_entry = {^entry_body, entry_body};

  // State
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      scan_pending <= 1'b0;
      scan_address <= '0;
      fill_index <= '0;
    end else begin
      if (inv_valid) begin
        scan_pending <= 1'b1;
      end else if (start_scan) begin
        scan_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start_scan) begin
            state <= SCAN;
            scan_address <= 6'd1;
          end else if (start_fill) begin
            state <= READ;
            fill_index <= pending_index;
          end
        end
        READ: begin
          state <= IDLE;
        end
        SCAN: begin
          scan_address <= scan_address + 1'b1;
          if (scan_address == 6'd63) begin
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
    if (inv_valid) begin
      scan_asid <= inv_asid;
      scan_all <= inv_all;
    end
  end

endmodule
