// Lane scatter addresses and piece split
module rsp_lane_address
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          phase,

  // item from the segment unit
  input  logic                          item_valid,
  output logic                          item_ready,
  input  logic [SLOT_WIDTH-1:0]         item_slot,
  input  logic [LENGTH_WIDTH-1:0]       item_byte_index,
  input  logic [LENGTH_WIDTH-1:0]       item_length,
  input  logic                          item_truncated,
  input  logic                          item_drop,
  input  logic [ENTRY_INDEX_WIDTH-1:0]  item_entry,
  input  logic [WINDOW_DEPTH-1:0]       item_select,
  input  logic [OFFSET_WIDTH-1:0]       item_relative,
  input  logic [WINDOW_DEPTH*36-1:0]    item_difference,
  input  logic [WINDOW_DEPTH*LENGTH_WIDTH-1:0] item_limit,
  input  logic [WINDOW_DEPTH-1:0]       item_nonzero,
  output logic                          address_idle,

  // refill pair
  input  logic                          pair_write,
  input  logic [7:0]                    pair_row,
  input  logic [ADDRESS_WIDTH-1:0]      pair_even,
  input  logic [ADDRESS_WIDTH-1:0]      pair_odd,

  // room in the piece queue
  input  logic [3:0]                    piece_count,

  // pieces
  output logic                          piece_valid,
  output logic [SLOT_WIDTH-1:0]         piece_slot,
  output logic [ADDRESS_WIDTH-1:0]      piece_destination,
  output logic [LENGTH_WIDTH-1:0]       piece_end_sum,
  output logic [4:0]                    piece_beat_position,
  output logic                          piece_first,
  output logic                          piece_last,
  output logic                          piece_drop,

  output logic                          idle
);

  localparam int ROWS_PER_SLOT = WINDOW_DEPTH / 2;
  localparam int PAGE = 4096;

  // item being cut into segment pieces
  logic                          c_valid;
  logic                          c_first;
  logic [SLOT_WIDTH-1:0]         c_slot;
  logic [LENGTH_WIDTH-1:0]       c_byte_index;
  logic [LENGTH_WIDTH-1:0]       c_remaining;
  logic                          c_truncated;
  logic                          c_drop;
  logic [ENTRY_INDEX_WIDTH-1:0]  c_entry;
  logic [WINDOW_DEPTH-1:0]       c_select;
  logic [OFFSET_WIDTH-1:0]       c_relative;
  logic [35:0]                   c_difference [WINDOW_DEPTH];
  logic [LENGTH_WIDTH-1:0]       c_limit [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       c_nonzero;

  // stage 10 pass
  logic                          pass_go;
  logic [LENGTH_WIDTH-1:0]       segment_left;
  logic [OFFSET_WIDTH-1:0]       segment_offset;
  logic [LENGTH_WIDTH-1:0]       pass_length;
  logic                          pass_last;
  logic [7:0]                    read_row;
  logic                          read_even;
  logic                          read_odd;
  logic [ADDRESS_WIDTH-1:0]      even_read_data;
  logic [ADDRESS_WIDTH-1:0]      odd_read_data;
  logic [ENTRY_INDEX_WIDTH-1:0]  next_entry;
  logic [WINDOW_DEPTH-1:0]       next_select;
  logic [WINDOW_DEPTH-1:0]       later_nonzero;
  logic [WINDOW_DEPTH-1:0]       entry_above;
  logic [LENGTH_WIDTH-1:0]       entry_left [WINDOW_DEPTH];
  logic                          remaining_fits;
  logic [LENGTH_WIDTH-1:0]       first_left;
  logic [LENGTH_WIDTH-1:0]       later_left;

  // stage 11 register
  logic                          s11_valid;
  logic                          s11_last_pass;
  logic                          s11_odd;
  logic                          s11_negate;
  logic [SLOT_WIDTH-1:0]         s11_slot;
  logic [OFFSET_WIDTH-1:0]       s11_offset;
  logic [LENGTH_WIDTH-1:0]       s11_length;
  logic [4:0]                    s11_position;
  logic                          s11_first;
  logic                          s11_last;
  logic                          s11_drop;
  logic [ADDER_WIDTH:0]          negated_total;
  logic [ADDRESS_WIDTH-1:0]      negated_offset;

  // stage 12 register
  logic                          r12_valid;
  logic [ADDRESS_WIDTH-1:0]      r12_base_address;
  logic [SLOT_WIDTH-1:0]         r12_slot;
  logic [OFFSET_WIDTH-1:0]       r12_offset;
  logic [LENGTH_WIDTH-1:0]       r12_length_less;
  logic [4:0]                    r12_position;
  logic                          r12_first;
  logic                          r12_last;
  logic                          r12_drop;

  // page split
  logic [ADDRESS_WIDTH-1:0]      destination;
  logic [ADDER_WIDTH:0]          destination_total;
  logic [12:0]                   page_position_total;
  logic [11:0]                   page_position;
  logic                          page_wrap;
  logic                          page_cut;
  logic [13:0]                   page_last;
  logic [13:0]                   page_save_sum;
  logic [13:0]                   page_save_carry;
  logic [ADDER_WIDTH:0]          page_wide_total;
  logic                          second_valid;
  logic [ADDRESS_WIDTH-13:0]     second_page;
  logic [ADDER_WIDTH:0]          next_page_total;
  logic [ADDRESS_WIDTH-1:0]      next_page;
  logic [SLOT_WIDTH-1:0]         second_slot;
  logic [LENGTH_WIDTH-1:0]       second_end_sum;
  logic [4:0]                    first_position;
  logic [LENGTH_WIDTH-1:0]       whole_end_sum;
  logic [LENGTH_WIDTH-1:0]       cut_end_sum;
  logic [4:0]                    second_position;
  logic                          second_last;


  // accept an item when the last pass leaves
  assign item_ready = phase & (~c_valid | (s11_valid & s11_last_pass));

  // Each pass can give two pieces, and two passes can be in flight ahead of the queue.
  assign pass_go = ~phase & c_valid & (piece_count <= (r12_valid ? 4'd4 : 4'd6));

  // Bound every entry's length before the one-hot select, so the select comes last.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (c_difference[entry][35:12] != '0) begin
        entry_left[entry] = LENGTH_WIDTH'(PAGE);
      end else begin
        entry_left[entry] = LENGTH_WIDTH'(c_difference[entry][LENGTH_WIDTH-1:0]);
      end
    end
  end

  // length and offset of this pass, for a first and for a later pass
  always_comb begin
    first_left = '0;
    later_left = '0;
    segment_offset = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      first_left = first_left | (c_select[entry] ? entry_left[entry] : '0);
      later_left = later_left | (c_select[entry] ? c_limit[entry] : '0);
    end
    if (c_first && c_select[0]) begin
      segment_offset = c_relative;
    end
    for (int entry = 1; entry < WINDOW_DEPTH; entry++) begin
      segment_offset = segment_offset | ((c_first && c_select[entry]) ? c_difference[entry - 1][OFFSET_WIDTH-1:0] : '0);
    end
  end

  assign segment_left = c_first ? first_left : later_left;
  assign remaining_fits = c_drop | (c_first ? (c_remaining <= first_left) : (c_remaining <= later_left));
  assign pass_length = remaining_fits ? c_remaining : segment_left;
  assign pass_last = remaining_fits;

  // read entry k from its address SRAM
  assign read_row = 8'(c_slot * ROWS_PER_SLOT + 32'(c_entry[ENTRY_INDEX_WIDTH-1:1]));
  assign read_even = pass_go & ~c_drop & ~c_entry[0];
  assign read_odd = pass_go & ~c_drop & c_entry[0];

  rsp_sram_sp #(
    .DEPTH (256),
    .WIDTH (ADDRESS_WIDTH)
  ) u_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_even | pair_write),
    .write      (pair_write),
    .address    (pair_write ? pair_row : read_row),
    .write_data (pair_even),
    .read_data  (even_read_data)
  );

  rsp_sram_sp #(
    .DEPTH (256),
    .WIDTH (ADDRESS_WIDTH)
  ) u_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_odd | pair_write),
    .write      (pair_write),
    .address    (pair_write ? pair_row : read_row),
    .write_data (pair_odd),
    .read_data  (odd_read_data)
  );

  // find the next segment with bytes
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      entry_above[entry] = (c_select & WINDOW_DEPTH'((1 << entry) - 1)) != '0;
    end
    later_nonzero = c_nonzero & entry_above;
    next_entry = c_entry;
    next_select = c_select;
    for (int entry = WINDOW_DEPTH - 1; entry >= 0; entry--) begin
      if (later_nonzero[entry]) begin
        next_entry = ENTRY_INDEX_WIDTH'(entry);
        next_select = WINDOW_DEPTH'(1) << entry;
      end
    end
  end

  // step the item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (item_valid && item_ready) begin
      c_valid <= 1'b1;
    end else if (phase && s11_valid && s11_last_pass) begin
      c_valid <= 1'b0;
    end
  end

  // The data loads whenever the unit can take an item, and the valid bit says whether it did.
  always_ff @(posedge clk) begin
    if (item_ready) begin
      c_first <= 1'b1;
      c_slot <= item_slot;
      c_byte_index <= item_byte_index;
      c_remaining <= item_length;
      c_truncated <= item_truncated;
      c_drop <= item_drop;
      c_entry <= item_entry;
      c_select <= item_select;
      c_relative <= item_relative;
      c_nonzero <= item_nonzero;
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        c_difference[entry] <= item_difference[36*entry +: 36];
        c_limit[entry] <= item_limit[LENGTH_WIDTH*entry +: LENGTH_WIDTH];
      end
    end else if (phase && s11_valid) begin
      c_first <= 1'b0;
      c_byte_index <= c_byte_index + s11_length;
      c_remaining <= c_remaining - s11_length;
      c_entry <= next_entry;
      c_select <= next_select;
    end
  end

  // register the pass at stage 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= pass_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      s11_last_pass <= pass_last;
      s11_odd <= c_entry[0];
      s11_negate <= c_first & (c_entry != '0);
      s11_slot <= c_slot;
      s11_offset <= segment_offset;
      s11_length <= pass_length;
      s11_position <= c_byte_index[4:0];
      s11_first <= c_byte_index == '0;
      s11_last <= pass_last & ~c_truncated;
      s11_drop <= c_drop;
    end
  end

  // negate the offset into the segment
  assign negated_total = prefix_add(ADDRESS_WIDTH'(~s11_offset), '0, 1'b1, ADDRESS_WIDTH);
  assign negated_offset = negated_total[ADDRESS_WIDTH-1:0];

  // register the entry address at stage 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r12_valid <= 1'b0;
    end else begin
      r12_valid <= s11_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s11_valid) begin
      r12_base_address <= s11_odd ? odd_read_data : even_read_data;
      r12_slot <= s11_slot;
      r12_offset <= s11_negate ? negated_offset[OFFSET_WIDTH-1:0] : s11_offset;
      r12_length_less <= s11_length - LENGTH_WIDTH'(1);
      r12_position <= s11_position;
      r12_first <= s11_first;
      r12_last <= s11_last;
      r12_drop <= s11_drop;
    end
  end

  // add the destination and split at the page
  assign destination_total = prefix_add(r12_base_address, ADDRESS_WIDTH'(r12_offset), 1'b0, ADDRESS_WIDTH);
  assign destination = r12_drop ? ADDRESS_WIDTH'(r12_position) : destination_total[ADDRESS_WIDTH-1:0];
  assign page_position_total = 13'(r12_base_address[11:0]) + 13'(r12_offset[11:0]);
  assign page_position = page_position_total[11:0];

  // Find the piece's last byte from one sum of base, offset and length less one.
  assign page_save_sum = 14'(r12_length_less) ^ 14'(r12_base_address[11:0]) ^ 14'(r12_offset[11:0]);
  assign page_save_carry = 14'((14'(r12_length_less) & 14'(r12_base_address[11:0]))
                             | (14'(r12_length_less) & 14'(r12_offset[11:0]))
                             | (14'(r12_base_address[11:0]) & 14'(r12_offset[11:0]))) << 1;
  assign page_wide_total = prefix_add(ADDRESS_WIDTH'(page_save_sum), ADDRESS_WIDTH'(page_save_carry), 1'b0, ADDRESS_WIDTH);
  assign page_last = page_wide_total[13:0];

  // The piece is cut where its last byte leaves the first byte's page. A carry of base and
  // offset out of the page flips bit 12 of the sum, so the cut flips it back.
  assign page_wrap = page_position_total[12];
  assign page_cut = ~r12_drop & (page_last[12] ^ page_wrap);

  assign next_page_total = prefix_add(ADDRESS_WIDTH'(second_page), '0, 1'b1, ADDRESS_WIDTH);
  assign next_page = next_page_total[ADDRESS_WIDTH-1:0];

  // The second page piece leaves one cycle after the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= r12_valid & page_cut;
    end
  end

  // The fields load with every pass, so the cut decision drives no enable.
  always_ff @(posedge clk) begin
    if (r12_valid) begin
      second_page <= destination[ADDRESS_WIDTH-1:12];
      second_slot <= r12_slot;
      second_end_sum <= LENGTH_WIDTH'(page_last[11:0]);
      second_position <= r12_position - page_position[4:0];
      second_last <= r12_last;
    end
  end

  // Give the line sequencer the piece's last byte position counted from its first line.
  // A piece cut at the page ends on the page's last byte.
  assign first_position = r12_drop ? r12_position : r12_base_address[4:0] + r12_offset[4:0];
  assign whole_end_sum = LENGTH_WIDTH'(first_position) + r12_length_less;
  assign cut_end_sum = {1'b0, ~page_position[11:5], 5'b11111};

  always_comb begin
    if (second_valid) begin
      piece_valid = 1'b1;
      piece_slot = second_slot;
      piece_destination = {next_page[ADDRESS_WIDTH-13:0], 12'd0};
      piece_end_sum = second_end_sum;
      piece_beat_position = second_position;
      piece_first = 1'b0;
      piece_last = second_last;
      piece_drop = 1'b0;
    end else begin
      piece_valid = r12_valid;
      piece_slot = r12_slot;
      piece_destination = destination;
      piece_end_sum = page_cut ? cut_end_sum : whole_end_sum;
      piece_beat_position = r12_position;
      piece_first = r12_first;
      piece_last = r12_last & ~page_cut;
      piece_drop = r12_drop;
    end
  end

  assign address_idle = ~c_valid;
  assign idle = ~c_valid & ~s11_valid & ~r12_valid & ~second_valid;

endmodule
