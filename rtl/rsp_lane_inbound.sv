// Lane inbound buffer and fragment table
module rsp_lane_inbound
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // inbound pins
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_new,
  input  logic [SLOT_WIDTH-1:0]         in_slot,
  input  logic [QPN_WIDTH-1:0]          in_qpn,
  input  logic [OFFSET_WIDTH-1:0]       in_offset,
  input  logic [LENGTH_WIDTH-1:0]       in_length,
  input  logic                          in_last_frag,
  input  logic [DATA_WIDTH-1:0]         in_data,
  output logic                          in_credit,

  // headers in arrival order
  output logic                          header_valid,
  output logic [SLOT_WIDTH-1:0]         header_slot,
  output logic [OFFSET_WIDTH-1:0]       header_end_offset,
  output logic [LENGTH_WIDTH-1:0]       header_length,
  output logic                          header_last_frag,
  output logic                          header_new,
  output logic [3:0]                    header_index,
  input  logic                          header_take,
  input  logic                          header_rewind,
  input  logic [3:0]                    header_rewind_index,

  // beats at the head of the buffer
  output logic [3:0]                    beat_count,
  output logic [DATA_WIDTH-1:0]         beat_head,
  output logic [DATA_WIDTH-1:0]         beat_next,
  input  logic [1:0]                    beat_pop,

  // fragment being placed
  output logic [2:0]                    fragment_index,
  output logic                          fragment_next_present,
  output logic                          fragment_next_continues,
  output logic [2:0]                    fragment_next_index,
  input  logic                          fragment_retire,

  // held line of a fragment
  output logic [1:0]                    held_valid,
  output logic [ADDRESS_WIDTH-6:0]      held_line [2],
  output logic [4:0]                    held_first [2],
  output logic [4:0]                    held_last [2],
  input  logic                          hold_write,
  input  logic [2:0]                    hold_index,
  input  logic [ADDRESS_WIDTH-6:0]      hold_line,
  input  logic [4:0]                    hold_first,
  input  logic [4:0]                    hold_last,

  // queue pair of a fragment that waits for its window
  input  logic [2:0]                    qpn_read_index,
  output logic [QPN_WIDTH-1:0]          qpn_read,

  output logic                          idle
);

  localparam int DEPTH = INBOUND_CREDITS;
  localparam int BEAT_DEPTH = 14;

  // pin registers
  logic                    pin_valid;
  logic                    pin_first;
  logic                    pin_new;
  logic [SLOT_WIDTH-1:0]   pin_slot;
  logic [QPN_WIDTH-1:0]    pin_qpn;
  logic [OFFSET_WIDTH-1:0] pin_offset;
  logic [ADDER_WIDTH:0]    pin_end_total;
  logic [OFFSET_WIDTH-1:0] pin_end_offset;
  logic [LENGTH_WIDTH-1:0] pin_length;
  logic                    pin_last_frag;
  logic [DATA_WIDTH-1:0]   pin_data;

  // beat buffer
  logic [DATA_WIDTH-1:0]   beat_store [BEAT_DEPTH];
  logic [3:0]              beat_write_pointer;
  logic [3:0]              beat_read_pointer;
  logic [3:0]              beat_next_pointer;
  logic [3:0]              beat_step_one [2];
  logic [3:0]              beat_step_two [2];
  logic [3:0]              beat_count_q;
  logic [3:0]              beat_count_arrived;
  logic [3:0]              credit_granted;
  logic [4:0]              table_claim;
  logic [4:0]              claim_base;
  logic                    fragment_continues;
  logic                    beat_owed;
  logic                    beat_owed_now;
  logic                    table_room;
  logic                    table_room_retired;
  logic                    credit_give;

  // fragment table
  logic [SLOT_WIDTH-1:0]   table_slot [DEPTH];
  logic [QPN_WIDTH-1:0]    table_qpn [DEPTH];
  logic [OFFSET_WIDTH-1:0] table_end_offset [DEPTH];
  logic [LENGTH_WIDTH-1:0] table_length [DEPTH];
  logic                    table_last_frag [DEPTH];
  logic                    table_new [DEPTH];
  logic                    table_next_present [DEPTH];
  logic                    table_next_continues [DEPTH];
  logic [2:0]              table_next_index [DEPTH];
  logic                    table_held_valid [DEPTH];
  logic [ADDRESS_WIDTH-6:0] table_held_line [DEPTH];
  logic [4:0]              table_held_first [DEPTH];
  logic [4:0]              table_held_last [DEPTH];
  logic [3:0]              table_write_pointer;
  logic [3:0]              header_pointer;
  logic [3:0]              data_pointer;
  logic                    insert;
  logic                    header_from_table;
  logic [DEPTH-1:0]        table_live;
  logic [DEPTH-1:0]        table_newest;
  logic [DEPTH-1:0]        link;
  logic [DEPTH-1:0]        same_slot;


  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_first <= in_first;
    pin_new <= in_new;
    pin_slot <= in_slot;
    pin_qpn <= in_qpn;
    pin_offset <= in_offset;
    pin_length <= in_length;
    pin_last_frag <= in_last_frag;
    pin_data <= in_data;
  end

  // store every beat
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      beat_store[beat_write_pointer] <= pin_data;
    end
  end

  // step the pointers around the store
  // The pop count comes late, so it selects among steps prepared from the registers.
  function automatic logic [3:0] beat_step(input logic [3:0] pointer, input int count);
    logic [4:0] sum;
    sum = 5'(pointer) + 5'(count);
    return (sum >= 5'(BEAT_DEPTH)) ? 4'(sum - 5'(BEAT_DEPTH)) : sum[3:0];
  endfunction

  assign beat_step_one[0] = beat_step(beat_read_pointer, 1);
  assign beat_step_two[0] = beat_step(beat_read_pointer, 2);
  assign beat_step_one[1] = beat_step(beat_next_pointer, 1);
  assign beat_step_two[1] = beat_step(beat_next_pointer, 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_pointer <= '0;
      beat_read_pointer <= '0;
      beat_next_pointer <= 4'd1;
      beat_count_q <= '0;
    end else begin
      if (pin_valid) begin
        beat_write_pointer <= beat_step(beat_write_pointer, 1);
      end
      case (beat_pop)
        2'd0: begin
          beat_read_pointer <= beat_read_pointer;
          beat_next_pointer <= beat_next_pointer;
        end
        2'd1: begin
          beat_read_pointer <= beat_step_one[0];
          beat_next_pointer <= beat_step_one[1];
        end
        default: begin
          beat_read_pointer <= beat_step_two[0];
          beat_next_pointer <= beat_step_two[1];
        end
      endcase
      case (beat_pop)
        2'd0: beat_count_q <= beat_count_arrived;
        2'd1: beat_count_q <= beat_count_arrived - 4'd1;
        default: beat_count_q <= beat_count_arrived - 4'd2;
      endcase
    end
  end

  // The pop count comes late, so it selects among counts prepared from the registers.
  assign beat_count_arrived = beat_count_q + 4'(pin_valid);
  assign beat_count = beat_count_q;

  // The store is not a power of two deep, so the reads compare every entry number.
  always_comb begin
    beat_head = '0;
    beat_next = '0;
    for (int entry = 0; entry < BEAT_DEPTH; entry++) begin
      if (beat_read_pointer == 4'(entry)) begin
        beat_head = beat_store[entry];
      end
      if (beat_next_pointer == 4'(entry)) begin
        beat_next = beat_store[entry];
      end
    end
  end

  // note a beat owed by the fragment being received
  // The crossbar passes a fragment's beats to its lane with no other beat between them, and the
  // ingress marks only a fragment's opening beat as first, so the beat after a first beat of more
  // than 32 bytes never takes a table entry. Any later beats count as if they could open one.
  assign fragment_continues = pin_length > 13'd32;
  assign beat_owed_now = (pin_valid && pin_first) ? fragment_continues : beat_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_owed <= 1'b0;
    end else if (pin_valid) begin
      beat_owed <= pin_first & fragment_continues;
    end
  end

  // count live table entries plus credits granted
  // The retire comes late, so it selects among counts prepared from the registers.
  assign claim_base = table_claim - 5'(pin_valid & ~pin_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_claim <= 5'(DEPTH);
    end else begin
      case ({credit_give, fragment_retire})
        2'b10: table_claim <= claim_base + 5'd1;
        2'b01: table_claim <= claim_base - 5'd1;
        default: table_claim <= claim_base;
      endcase
    end
  end

  // The store holds more beats than the sender has credits, so a credit goes back as soon as the
  // store has room for every beat that the sender may still send. Beats then wait here while the
  // next fragment's header passes the lookup stages. The count of credits granted includes the beat
  // in the pin register, and the late pop is left out.
  // The table needs an entry for every granted beat that may open a fragment, which is every one
  // but an owed beat. Live entries plus those beats never exceed DEPTH, so the table never
  // overflows: a credit goes back only if its beat still fits, an arriving beat moves from granted
  // to live or settles the owed beat, and a retire frees its entry at this edge, before any beat
  // sent for a credit given now can arrive.
  assign table_room = table_claim < 5'(DEPTH) + 5'(beat_owed_now);
  assign table_room_retired = table_claim == 5'(DEPTH) + 5'(beat_owed_now);
  assign credit_give = (5'(credit_granted) + 5'(beat_count_q) < 5'(BEAT_DEPTH))
                     & (credit_granted < 4'(DEPTH))
                     & (table_room | (fragment_retire & table_room_retired));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_granted <= 4'(DEPTH);
      in_credit <= 1'b0;
    end else begin
      in_credit <= credit_give;
      credit_granted <= credit_granted - 4'(pin_valid) + 4'(credit_give);
    end
  end

  // add the fragment end offset
  assign pin_end_total = prefix_add(pin_offset, OFFSET_WIDTH'(pin_length), 1'b0, OFFSET_WIDTH);
  assign pin_end_offset = pin_end_total[OFFSET_WIDTH-1:0];

  // enter first beats into the table
  assign insert = pin_valid & pin_first;

  // Each entry knows whether it is the newest of its slot, so the link needs no search by age.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      same_slot[entry] = table_slot[entry] == pin_slot;
      link[entry] = insert & table_live[entry] & table_newest[entry] & same_slot[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_live <= '0;
      table_newest <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (insert && 3'(entry) == table_write_pointer[2:0]) begin
          table_live[entry] <= 1'b1;
          table_newest[entry] <= 1'b1;
        end else begin
          if (fragment_retire && 3'(entry) == data_pointer[2:0]) begin
            table_live[entry] <= 1'b0;
          end
          if (insert && same_slot[entry]) begin
            table_newest[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      table_slot[table_write_pointer[2:0]] <= pin_slot;
      table_qpn[table_write_pointer[2:0]] <= pin_qpn;
      table_end_offset[table_write_pointer[2:0]] <= pin_end_offset;
      table_length[table_write_pointer[2:0]] <= pin_length;
      table_last_frag[table_write_pointer[2:0]] <= pin_last_frag;
      table_new[table_write_pointer[2:0]] <= pin_new;
      table_next_index[table_write_pointer[2:0]] <= '0;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (link[entry]) begin
        table_next_index[entry] <= table_write_pointer[2:0];
      end
    end
    if (hold_write) begin
      table_held_line[hold_index] <= hold_line;
      table_held_first[hold_index] <= hold_first;
      table_held_last[hold_index] <= hold_last;
    end
  end

  // link flags and held flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        table_next_present[entry] <= 1'b0;
        table_next_continues[entry] <= 1'b0;
        table_held_valid[entry] <= 1'b0;
      end
    end else begin
      if (insert) begin
        table_next_present[table_write_pointer[2:0]] <= 1'b0;
        table_next_continues[table_write_pointer[2:0]] <= 1'b0;
        table_held_valid[table_write_pointer[2:0]] <= 1'b0;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (link[entry]) begin
          table_next_present[entry] <= 1'b1;
          table_next_continues[entry] <= pin_offset == table_end_offset[entry];
        end
      end
      if (hold_write) begin
        table_held_valid[hold_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_pointer <= '0;
      header_pointer <= '0;
      data_pointer <= '0;
    end else begin
      table_write_pointer <= table_write_pointer + 4'(insert);
      header_pointer <= header_rewind ? header_rewind_index : header_pointer + 4'(header_take);
      data_pointer <= data_pointer + 4'(fragment_retire);
    end
  end

  // offer the oldest header not yet taken
  assign header_from_table = header_pointer != table_write_pointer;
  assign header_valid = header_from_table | insert;
  assign header_slot = header_from_table ? table_slot[header_pointer[2:0]] : pin_slot;
  // The table keeps the end offset alone, for the link check, and the header carries it.
  assign header_end_offset = header_from_table ? table_end_offset[header_pointer[2:0]] : pin_end_offset;
  assign header_length = header_from_table ? table_length[header_pointer[2:0]] : pin_length;
  assign header_last_frag = header_from_table ? table_last_frag[header_pointer[2:0]] : pin_last_frag;
  assign header_new = header_from_table ? table_new[header_pointer[2:0]] : pin_new;
  assign header_index = header_pointer;

  // fragment being placed
  assign fragment_index = data_pointer[2:0];
  assign fragment_next_present = table_next_present[data_pointer[2:0]];
  assign fragment_next_continues = table_next_continues[data_pointer[2:0]];
  assign fragment_next_index = table_next_index[data_pointer[2:0]];

  // offer the held lines of the fragment being placed and of the one after it
  always_comb begin
    for (int ahead = 0; ahead < 2; ahead++) begin
      held_valid[ahead] = table_held_valid[data_pointer[2:0] + 3'(ahead)];
      held_line[ahead] = table_held_line[data_pointer[2:0] + 3'(ahead)];
      held_first[ahead] = table_held_first[data_pointer[2:0] + 3'(ahead)];
      held_last[ahead] = table_held_last[data_pointer[2:0] + 3'(ahead)];
    end
  end

  // The queue pair is kept only in the table, read back for a window request.
  assign qpn_read = table_qpn[qpn_read_index];

  assign idle = !pin_valid && (beat_count_q == 4'd0) && (credit_granted == 4'(DEPTH)) && (table_live == '0);

endmodule
