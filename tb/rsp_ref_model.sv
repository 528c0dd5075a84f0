// Valaam-RSP reference model
package rsp_ref_pkg;

  localparam int WINDOW_ENTRIES = rsp_pkg::WINDOW_DEPTH;
  localparam int LINE_BYTES = 32;
  localparam longint unsigned PAGE_BYTES = 4096;

  // error register bits
  localparam int ERROR_READ = 0;
  localparam int ERROR_WRITE = 1;
  localparam int ERROR_INGRESS = 2;
  localparam int ERROR_LIST = 3;
  localparam int ERROR_ORDER = 4;

  // one scatter entry
  typedef struct {
    longint unsigned address;
    longint unsigned length;
  } sgl_entry_t;

  // one byte that host memory must receive
  typedef struct {
    byte unsigned    data;
    int              fragment;
    int              qpn;
    longint unsigned segment;
    longint unsigned order_key;
  } expected_byte_t;

  // placement of one fragment byte
  typedef struct {
    bit              placed;
    longint unsigned address;
    longint unsigned segment;
    longint unsigned order_key;
  } placement_t;

  class rsp_ref_model;

    // register state
    bit              enable;
    longint unsigned sgl_base;
    bit [5:0]        sgl_shift_field;
    bit [4:0]        error_bits;

    // scatter lists as the host holds them
    sgl_entry_t      lists [int][$];
    int              list_version [int];

    // message state per queue pair
    longint unsigned expected_offset [int];
    longint unsigned message_number [int];

    // counters
    int unsigned     fragments;

    function new();
      reset_core();
    endfunction

    // return registers and message state to reset
    function void reset_core();
      enable = 1'b1;
      sgl_base = 0;
      sgl_shift_field = 6'd12;
      error_bits = 0;
      fragments = 0;
      expected_offset.delete();
    endfunction

    // take out-of-range shifts as 18
    function int sgl_shift();
      if (sgl_shift_field >= 7 && sgl_shift_field <= 18)
        return int'(sgl_shift_field);
      return 18;
    endfunction

    function longint unsigned list_address(int qpn);
      return sgl_base + (longint'(qpn) << sgl_shift());
    endfunction

    function int max_entries();
      return 1 << (sgl_shift() - 4);
    endfunction

    // install a list and give back its old length
    function int set_list(int qpn, sgl_entry_t entries [$]);
      int old_size;
      old_size = lists.exists(qpn) ? lists[qpn].size() : 0;
      lists[qpn] = entries;
      if (list_version.exists(qpn))
        list_version[qpn] = list_version[qpn] + 1;
      else
        list_version[qpn] = 0;
      return old_size;
    endfunction

    function longint unsigned entry_length(int qpn, int index);
      if (!lists.exists(qpn))
        return 0;
      if (index >= lists[qpn].size())
        return 0;
      return lists[qpn][index].length;
    endfunction

    function longint unsigned entry_address(int qpn, int index);
      if (!lists.exists(qpn))
        return 0;
      if (index >= lists[qpn].size())
        return 0;
      return lists[qpn][index].address;
    endfunction

    // test one window for zero lengths only
    function bit window_empty(int qpn, int window);
      for (int k = 0; k < WINDOW_ENTRIES; k++) begin
        if (entry_length(qpn, window * WINDOW_ENTRIES + k) != 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // segment identity for burst checks
    function longint unsigned segment_id(int qpn, int index);
      longint unsigned version;
      version = list_version.exists(qpn) ? longint'(list_version[qpn]) : 0;
      return (longint'(qpn) << 40) | ((version & 64'hFFFF) << 24) | longint'(index);
    endfunction

    // place a fragment by the placement rule
    function void place(int qpn, longint unsigned offset, int length, bit last_fragment,
                        ref placement_t placements [$]);
      int              index;
      longint unsigned covered;
      bit              failed;
      longint unsigned message;

      // check offset order
      if (expected_offset.exists(qpn)) begin
        if (expected_offset[qpn] != offset)
          error_bits[ERROR_ORDER] = 1'b1;
      end else if (offset != 0) begin
        error_bits[ERROR_ORDER] = 1'b1;
      end
      expected_offset[qpn] = last_fragment ? 64'd0 : offset + longint'(length);
      if (!message_number.exists(qpn))
        message_number[qpn] = 0;
      message = message_number[qpn];
      if (last_fragment)
        message_number[qpn] = message + 1;
      fragments++;

      // walk the list from entry 0
      placements.delete();
      index = 0;
      covered = 0;
      failed = window_empty(qpn, 0);
      for (int i = 0; i < length; i++) begin
        placement_t item;
        longint unsigned byte_offset;
        byte_offset = offset + longint'(i);
        while (!failed && byte_offset >= covered + entry_length(qpn, index)) begin
          covered += entry_length(qpn, index);
          index++;
          if (index >= max_entries())
            failed = 1'b1;
          else if (index % WINDOW_ENTRIES == 0 && window_empty(qpn, index / WINDOW_ENTRIES))
            failed = 1'b1;
        end
        item.placed = !failed;
        item.address = failed ? 0 : entry_address(qpn, index) + byte_offset - covered;
        item.segment = segment_id(qpn, index);
        item.order_key = (message << 32) | (byte_offset & 64'hFFFF_FFFF);
        placements.push_back(item);
      end
      if (failed)
        error_bits[ERROR_LIST] = 1'b1;
    endfunction

    // forget the message state of a queue pair whose window read failed
    function void discard(int qpn, bit last_fragment, longint unsigned offset, int length);
      expected_offset[qpn] = last_fragment ? 64'd0 : offset + longint'(length);
      if (last_fragment)
        message_number[qpn] = message_number.exists(qpn) ? message_number[qpn] + 1 : 1;
      fragments++;
      error_bits[ERROR_READ] = 1'b1;
      error_bits[ERROR_LIST] = 1'b1;
    endfunction

    // expected read value of a register, or -1 for unmapped
    function longint read_value(bit [11:0] address, int unsigned counter_value);
      case (address & 12'hFFC)
        12'h000: return longint'({31'd0, enable});
        12'h004: return longint'(sgl_base[31:0]);
        12'h008: return longint'(sgl_base[63:32]);
        12'h00C: return longint'({26'd0, sgl_shift_field});
        12'h010: return 0;
        12'h018: return longint'({27'd0, error_bits});
        12'h014, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: return longint'(counter_value);
        default: return -1;
      endcase
    endfunction

    // apply a register write
    function void write_register(bit [11:0] address, bit [31:0] data);
      case (address & 12'hFFC)
        12'h000: enable = data[0];
        12'h004: sgl_base[31:0] = data;
        12'h008: sgl_base[63:32] = data;
        12'h00C: sgl_shift_field = data[5:0];
        12'h018: error_bits = error_bits & ~data[4:0];
        default: ;
      endcase
    endfunction

    function bit mapped(bit [11:0] address);
      case (address & 12'hFFC)
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
        12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

  endclass

endpackage
