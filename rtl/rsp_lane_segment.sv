// Lane segment lookup over the scatter window
module rsp_lane_segment
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          phase,

  // headers
  input  logic                          header_valid,
  input  logic [SLOT_WIDTH-1:0]         header_slot,
  input  logic [OFFSET_WIDTH-1:0]       header_end_offset,
  input  logic [LENGTH_WIDTH-1:0]       header_length,
  input  logic                          header_last_frag,
  input  logic                          header_new,
  input  logic [3:0]                    header_index,
  output logic                          header_take,
  output logic                          header_rewind,
  output logic [3:0]                    header_rewind_index,

  // cursor unit
  output logic                          cursor_read,
  output logic [SLOT_WIDTH-1:0]         cursor_read_slot,
  output logic                          cursor_capture,
  output logic [SLOT_WIDTH-1:0]         capture_slot,
  output logic [SLOT_WIDTH-1:0]         source_slot,
  output logic [OFFSET_WIDTH-1:0]       source_offset,
  output logic [OFFSET_WIDTH:0]         source_end,
  output logic                          source_last_frag,
  output logic                          source_new,
  output logic                          source_resumed,
  output logic                          cursor_commit,
  input  logic                          order_error,
  input  logic [OFFSET_WIDTH-1:0]       expected_next,
  input  logic [OFFSET_WIDTH-1:0]       cursor_base,
  input  logic [OFFSET_WIDTH:0]         relative,
  input  logic [OFFSET_WIDTH+1:0]       relative_end,
  output logic                          base_write,
  output logic [SLOT_WIDTH-1:0]         base_write_slot,
  output logic [OFFSET_WIDTH-1:0]       base_write_expected,
  output logic [OFFSET_WIDTH-1:0]       base_write_base,

  // item to the address unit
  output logic                          item_valid,
  input  logic                          item_ready,
  output logic [SLOT_WIDTH-1:0]         item_slot,
  output logic [LENGTH_WIDTH-1:0]       item_byte_index,
  output logic [LENGTH_WIDTH-1:0]       item_length,
  output logic                          item_truncated,
  output logic                          item_drop,
  output logic [ENTRY_INDEX_WIDTH-1:0]  item_entry,
  output logic [WINDOW_DEPTH-1:0]       item_select,
  output logic [OFFSET_WIDTH-1:0]       item_relative,
  output logic [WINDOW_DEPTH*36-1:0]    item_difference,
  output logic [WINDOW_DEPTH*LENGTH_WIDTH-1:0] item_limit,
  output logic [WINDOW_DEPTH-1:0]       item_nonzero,
  input  logic                          address_idle,

  // window requests
  output logic                          request_valid,
  output logic [SLOT_WIDTH-1:0]         request_slot,
  output logic [2:0]                    request_index,
  output logic [WINDOW_NUMBER_WIDTH-1:0] request_window,
  input  logic                          request_taken,

  // lengths row from the refill unit
  input  logic                          lengths_write,
  input  logic [SLOT_WIDTH-1:0]         lengths_write_slot,
  input  logic [WINDOW_DEPTH*32-1:0]    lengths_write_row,

  // events
  output logic                          error_order,
  output logic                          error_list,
  output logic                          idle
);

  localparam int ROW_WIDTH = WINDOW_DEPTH * 32;
  localparam int SRAM_WIDTH = 256;
  localparam int HALF = WINDOW_DEPTH / 2;
  localparam int SUM_WIDTH = 34;
  localparam int DIFFERENCE_WIDTH = 36;
  localparam logic [1:0] RESUME_EMPTY = 2'd0;
  localparam logic [1:0] RESUME_WAITING = 2'd1;
  localparam logic [1:0] RESUME_REQUESTED = 2'd2;
  localparam logic [1:0] RESUME_READY = 2'd3;

  // stage 6 source
  logic                          resume_issue;
  logic                          issue;
  logic [SLOT_WIDTH-1:0]         issue_slot;

  // stage 7 header
  logic                          s7_valid;
  logic [SLOT_WIDTH-1:0]         s7_slot;
  logic [OFFSET_WIDTH-1:0]       s7_offset;
  logic [LENGTH_WIDTH-1:0]       s7_remaining;
  logic [LENGTH_WIDTH-1:0]       s7_byte_index;
  logic                          s7_last_frag;
  logic                          s7_new;
  logic                          s7_resumed;
  logic                          s7_force_drop;
  logic [3:0]                    s7_index;
  logic [ADDER_WIDTH:0]          s7_end;
  logic [ADDER_WIDTH:0]          s7_start;

  // stage 8 register
  logic                          r8_valid;
  logic [SLOT_WIDTH-1:0]         r8_slot;
  logic [OFFSET_WIDTH-1:0]       r8_offset;
  logic [OFFSET_WIDTH:0]         r8_end;
  logic [LENGTH_WIDTH-1:0]       r8_remaining;
  logic [LENGTH_WIDTH-1:0]       r8_byte_index;
  logic                          r8_last_frag;
  logic                          r8_new;
  logic                          r8_resumed;
  logic                          r8_force_drop;
  logic [3:0]                    r8_index;
  logic [31:0]                   r8_even_length [HALF];
  logic [32:0]                   r8_pair_sum [HALF];
  logic [LENGTH_WIDTH-1:0]       r8_odd_limit [HALF];
  logic [HALF-1:0]               r8_odd_nonzero;
  logic [31:0]                   read_word [WINDOW_DEPTH];
  logic [SRAM_WIDTH-1:0]         lengths_read_data;

  // fragment waiting for a window
  logic [1:0]                    resume_state;
  logic [SLOT_WIDTH-1:0]         resume_slot;
  logic [OFFSET_WIDTH-1:0]       resume_offset;
  logic [LENGTH_WIDTH-1:0]       resume_remaining;
  logic [LENGTH_WIDTH-1:0]       resume_byte_index;
  logic                          resume_last_frag;
  logic                          resume_split;
  logic                          resume_window_max;
  logic [OFFSET_WIDTH-1:0]       resume_base_next;
  logic [LENGTH_WIDTH-1:0]       resume_remainder;
  logic [LENGTH_WIDTH-1:0]       resume_byte_split;
  logic [WINDOW_NUMBER_WIDTH-1:0] resume_window;
  logic [3:0]                    resume_index;

  // stage 8
  logic                          stage8_go;
  logic                          squash;
  logic [SUM_WIDTH-1:0]          first_sum [HALF];
  logic [SUM_WIDTH-1:0]          second_sum [HALF];
  logic [SUM_WIDTH-1:0]          sum_operand [2][HALF][2];
  logic [ADDER_WIDTH:0]          first_total [HALF];
  logic [ADDER_WIDTH:0]          second_total [HALF];

  // per slot window
  logic [SLOTS-1:0]              window_valid;
  logic [WINDOW_NUMBER_WIDTH-1:0] window_number [SLOTS];

  // stage 9 register
  logic                          r9_valid;
  logic [SLOT_WIDTH-1:0]         r9_slot;
  logic [OFFSET_WIDTH-1:0]       r9_offset;
  logic [LENGTH_WIDTH-1:0]       r9_remaining;
  logic [LENGTH_WIDTH-1:0]       r9_byte_index;
  logic                          r9_last_frag;
  logic                          r9_new;
  logic                          r9_resumed;
  logic                          r9_force_drop;
  logic [3:0]                    r9_index;
  logic [OFFSET_WIDTH-1:0]       r9_expected;
  logic [OFFSET_WIDTH-1:0]       r9_base;
  logic                          r9_window_valid;
  logic [WINDOW_NUMBER_WIDTH-1:0] r9_window_number;
  logic [OFFSET_WIDTH:0]         r9_relative;
  logic [OFFSET_WIDTH+1:0]       r9_relative_end;
  logic [SUM_WIDTH-1:0]          r9_first_sum [HALF];
  logic [SUM_WIDTH-1:0]          r9_second_sum [HALF];
  logic [LENGTH_WIDTH-1:0]       r9_limit [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       r9_nonzero;

  // stage 9 results
  logic [DIFFERENCE_WIDTH-1:0]   difference [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       below;
  logic [DIFFERENCE_WIDTH-1:0]   compare_sum [WINDOW_DEPTH];
  logic [DIFFERENCE_WIDTH-1:0]   compare_carry [WINDOW_DEPTH];
  logic [ADDER_WIDTH:0]          compare_total [WINDOW_DEPTH];
  logic                          overflow_start;
  logic                          overflow_end;
  logic [DIFFERENCE_WIDTH-1:0]   end_first;
  logic [DIFFERENCE_WIDTH-1:0]   end_second;
  logic [DIFFERENCE_WIDTH-1:0]   end_sum;
  logic [DIFFERENCE_WIDTH-1:0]   end_carry;
  logic [ADDER_WIDTH:0]          end_total;
  logic [OFFSET_WIDTH-1:0]       base_sum;
  logic [OFFSET_WIDTH-1:0]       base_carry;
  logic [ADDER_WIDTH:0]          base_total;
  logic [LENGTH_WIDTH-1:0]       in_window_length;
  logic [LENGTH_WIDTH-1:0]       remainder;
  logic [LENGTH_WIDTH-1:0]       byte_first_sum;
  logic [LENGTH_WIDTH-1:0]       byte_first_carry;
  logic [LENGTH_WIDTH-1:0]       byte_second_sum;
  logic [LENGTH_WIDTH-1:0]       byte_second_carry;
  logic [LENGTH_WIDTH-1:0]       byte_split;
  logic [OFFSET_WIDTH-1:0]       base_next;
  logic [ENTRY_INDEX_WIDTH-1:0]  first_entry;
  logic                          window_ok;
  logic                          window_max;
  logic                          all_zero;
  logic                          decide_drop;
  logic                          decide_refill;
  logic                          decide_pieces;
  logic                          decide_split;
  logic                          r9_leave;
  logic                          window_update;
  logic [WINDOW_NUMBER_WIDTH-1:0] new_window;
  logic [OFFSET_WIDTH-1:0]       new_base;
  logic                          window_release;
  logic                          update_pending;
  logic                          release_pending;
  logic [SLOT_WIDTH-1:0]         window_slot;
  logic [WINDOW_NUMBER_WIDTH-1:0] window_next;
  logic [OFFSET_WIDTH-1:0]       window_expected;
  logic [OFFSET_WIDTH-1:0]       window_base;
  logic                          source_window_valid;


  // A fragment back from a window request goes first, and nothing else enters while it waits.
  assign resume_issue = ~phase & (resume_state == RESUME_READY) & (~r8_valid | stage8_go);
  assign header_take = ~phase & header_valid & (resume_state == RESUME_EMPTY) & (~r8_valid | stage8_go);
  assign issue = resume_issue | header_take;
  assign issue_slot = resume_issue ? resume_slot : header_slot;

  // read cursor and lengths at stage 6
  assign cursor_read = issue;
  assign cursor_read_slot = issue_slot;

  // A window of fewer than 8 entries fills the low words of the 64x256 macro.
  rsp_sram_sp #(
    .DEPTH (SLOTS),
    .WIDTH (SRAM_WIDTH)
  ) u_lengths (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (issue | lengths_write),
    .write      (lengths_write),
    .address    (lengths_write ? lengths_write_slot : issue_slot),
    .write_data (SRAM_WIDTH'(lengths_write_row)),
    .read_data  (lengths_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (resume_issue) begin
      s7_slot <= resume_slot;
      s7_offset <= resume_split ? resume_base_next : resume_offset;
      s7_remaining <= resume_split ? resume_remainder : resume_remaining;
      s7_byte_index <= resume_split ? resume_byte_split : resume_byte_index;
      s7_last_frag <= resume_last_frag;
      s7_new <= 1'b0;
      s7_resumed <= 1'b1;
      s7_force_drop <= resume_split & resume_window_max;
      s7_index <= resume_index;
    end else begin
      s7_slot <= header_slot;
      s7_offset <= header_end_offset;
      s7_remaining <= header_length;
      s7_byte_index <= '0;
      s7_last_frag <= header_last_frag;
      s7_new <= header_new;
      s7_resumed <= 1'b0;
      s7_force_drop <= 1'b0;
      s7_index <= header_index;
    end
  end

  // add the end offset at stage 7
  // A header brings its end offset and a resumed fragment its start, so stage 7 finds the other.
  assign s7_end = prefix_add(DIFFERENCE_WIDTH'(s7_offset), DIFFERENCE_WIDTH'(s7_remaining), 1'b0, DIFFERENCE_WIDTH);
  assign s7_start = prefix_add(DIFFERENCE_WIDTH'(s7_offset), ~DIFFERENCE_WIDTH'(s7_remaining), 1'b1, DIFFERENCE_WIDTH);

  // register the outputs at stage 7
  assign cursor_capture = s7_valid;
  assign capture_slot = s7_slot;

  // Fragments behind one that waits for a window are dropped here and taken again from the table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r8_valid <= 1'b0;
    end else if (squash) begin
      r8_valid <= 1'b0;
    end else if (s7_valid) begin
      r8_valid <= 1'b1;
    end else if (stage8_go) begin
      r8_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      r8_slot <= s7_slot;
      r8_offset <= s7_resumed ? s7_offset : s7_start[OFFSET_WIDTH-1:0];
      r8_end <= s7_resumed ? s7_end[OFFSET_WIDTH:0] : {s7_offset < OFFSET_WIDTH'(s7_remaining), s7_offset};
      r8_remaining <= s7_remaining;
      r8_byte_index <= s7_byte_index;
      r8_last_frag <= s7_last_frag;
      r8_new <= s7_new;
      r8_resumed <= s7_resumed;
      r8_force_drop <= s7_force_drop;
      r8_index <= s7_index;
      for (int pair = 0; pair < HALF; pair++) begin
        r8_even_length[pair] <= read_word[2*pair];
        r8_pair_sum[pair] <= 33'(prefix_add(DIFFERENCE_WIDTH'(read_word[2*pair]), DIFFERENCE_WIDTH'(read_word[2*pair+1]), 1'b0, DIFFERENCE_WIDTH));
        r8_odd_limit[pair] <= (read_word[2*pair+1] > 32'd4096) ? LENGTH_WIDTH'(4096) : read_word[2*pair+1][LENGTH_WIDTH-1:0];
        r8_odd_nonzero[pair] <= read_word[2*pair+1] != 32'd0;
      end
    end
  end

  // stage 8 source
  assign stage8_go = ~phase & r8_valid & ~r9_valid;
  assign source_slot = r8_slot;
  assign source_offset = r8_offset;
  assign source_end = r8_end;
  assign source_last_frag = r8_last_frag;
  assign source_new = r8_new;
  assign source_resumed = r8_resumed;
  assign cursor_commit = stage8_go;

  // Stage 7 has slack behind the SRAM, so it adds neighbouring lengths in pairs.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      read_word[entry] = lengths_read_data[32*entry +: 32];
    end
  end

  // add the first and second halves of the window from pairs
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int entry = 0; entry < HALF; entry++) begin
        sum_operand[half][entry][0] = '0;
        sum_operand[half][entry][1] = '0;
        if (entry % 2 == 0) begin
          sum_operand[half][entry][0] = SUM_WIDTH'(r8_even_length[(HALF*half + entry) / 2]);
        end else begin
          sum_operand[half][entry][0] = SUM_WIDTH'(r8_pair_sum[(HALF*half + entry) / 2]);
        end
        if (entry >= 2) begin
          sum_operand[half][entry][1] = SUM_WIDTH'(r8_pair_sum[(HALF*half) / 2]);
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < HALF; entry++) begin
      first_total[entry] = prefix_add(DIFFERENCE_WIDTH'(sum_operand[0][entry][0]), DIFFERENCE_WIDTH'(sum_operand[0][entry][1]), 1'b0, DIFFERENCE_WIDTH);
      second_total[entry] = prefix_add(DIFFERENCE_WIDTH'(sum_operand[1][entry][0]), DIFFERENCE_WIDTH'(sum_operand[1][entry][1]), 1'b0, DIFFERENCE_WIDTH);
      first_sum[entry] = first_total[entry][SUM_WIDTH-1:0];
      second_sum[entry] = second_total[entry][SUM_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r9_valid <= 1'b0;
    end else if (stage8_go) begin
      r9_valid <= 1'b1;
    end else if (r9_leave) begin
      r9_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage8_go) begin
      r9_slot <= r8_slot;
      r9_offset <= r8_offset;
      r9_remaining <= r8_remaining;
      r9_byte_index <= r8_byte_index;
      r9_last_frag <= r8_last_frag;
      r9_new <= r8_new;
      r9_resumed <= r8_resumed;
      r9_force_drop <= r8_force_drop;
      r9_index <= r8_index;
      r9_expected <= expected_next;
      r9_base <= cursor_base;
      r9_window_valid <= source_window_valid;
      r9_window_number <= window_number[r8_slot];
      r9_relative <= relative;
      r9_relative_end <= relative_end;
      r9_first_sum <= first_sum;
      r9_second_sum <= second_sum;
      for (int pair = 0; pair < HALF; pair++) begin
        r9_limit[2*pair] <= (r8_even_length[pair] > 32'd4096) ? LENGTH_WIDTH'(4096) : r8_even_length[pair][LENGTH_WIDTH-1:0];
        r9_nonzero[2*pair] <= r8_even_length[pair] != 32'd0;
        r9_limit[2*pair+1] <= r8_odd_limit[pair];
        r9_nonzero[2*pair+1] <= r8_odd_nonzero[pair];
      end
    end
  end

  // report an order error once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_order <= 1'b0;
    end else begin
      error_order <= stage8_go & order_error;
    end
  end

  // Finish the prefix sums and compare in one carry-save step, so stage 9 holds a single carry chain.
  // The sum of prefix and the inverted offset carries out exactly when the prefix is above the offset.
  always_comb begin
    for (int entry = 0; entry < HALF; entry++) begin
      compare_sum[entry] = DIFFERENCE_WIDTH'(r9_first_sum[entry]) ^ ~DIFFERENCE_WIDTH'(r9_relative[OFFSET_WIDTH-1:0]);
      compare_carry[entry] = DIFFERENCE_WIDTH'(r9_first_sum[entry]) & ~DIFFERENCE_WIDTH'(r9_relative[OFFSET_WIDTH-1:0]);
      compare_sum[HALF + entry] = DIFFERENCE_WIDTH'(r9_first_sum[HALF-1]) ^ DIFFERENCE_WIDTH'(r9_second_sum[entry])
                                ^ ~DIFFERENCE_WIDTH'(r9_relative[OFFSET_WIDTH-1:0]);
      compare_carry[HALF + entry] = (DIFFERENCE_WIDTH'(r9_first_sum[HALF-1]) & DIFFERENCE_WIDTH'(r9_second_sum[entry]))
                                  | (DIFFERENCE_WIDTH'(r9_first_sum[HALF-1]) & ~DIFFERENCE_WIDTH'(r9_relative[OFFSET_WIDTH-1:0]))
                                  | (DIFFERENCE_WIDTH'(r9_second_sum[entry]) & ~DIFFERENCE_WIDTH'(r9_relative[OFFSET_WIDTH-1:0]));
    end
  end

  // The group carry without the added one is the strict compare, and the top carry bit joins it.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      compare_total[entry] = prefix_add(compare_sum[entry], {compare_carry[entry][DIFFERENCE_WIDTH-2:0], 1'b0}, 1'b1, DIFFERENCE_WIDTH);
      difference[entry] = compare_total[entry][DIFFERENCE_WIDTH-1:0];
      below[entry] = compare_total[entry][ADDER_WIDTH] | compare_carry[entry][DIFFERENCE_WIDTH-1];
    end
  end

  // count the entries that end at or before the offset
  always_comb begin
    first_entry = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      first_entry = first_entry | (item_select[entry] ? ENTRY_INDEX_WIDTH'(entry) : ENTRY_INDEX_WIDTH'(0));
    end
  end

  // Compare the fragment end with the window end as the end minus both halves, again in carry-save form.
  assign end_first = DIFFERENCE_WIDTH'(r9_first_sum[HALF-1]);
  assign end_second = DIFFERENCE_WIDTH'(r9_second_sum[HALF-1]);
  assign end_sum = DIFFERENCE_WIDTH'(r9_relative_end) ^ ~end_first ^ ~end_second;
  assign end_carry = (DIFFERENCE_WIDTH'(r9_relative_end) & ~end_first)
                   | (DIFFERENCE_WIDTH'(r9_relative_end) & ~end_second)
                   | (~end_first & ~end_second);
  assign end_total = prefix_add(end_sum, {end_carry[DIFFERENCE_WIDTH-2:0], 1'b0}, 1'b1, DIFFERENCE_WIDTH);
  assign overflow_start = ~below[WINDOW_DEPTH-1];
  assign overflow_end = end_total[DIFFERENCE_WIDTH] & end_carry[DIFFERENCE_WIDTH-1];
  assign in_window_length = difference[WINDOW_DEPTH-1][LENGTH_WIDTH-1:0];
  assign remainder = end_sum[LENGTH_WIDTH-1:0] + {end_carry[LENGTH_WIDTH-2:0], 1'b0} + LENGTH_WIDTH'(2);

  // Add the bytes in this window to the byte index, from the sums before they are finished.
  assign byte_first_sum = r9_byte_index ^ r9_first_sum[HALF-1][LENGTH_WIDTH-1:0] ^ r9_second_sum[HALF-1][LENGTH_WIDTH-1:0];
  assign byte_first_carry = {(r9_byte_index[LENGTH_WIDTH-2:0] & r9_first_sum[HALF-1][LENGTH_WIDTH-2:0])
                             | (r9_byte_index[LENGTH_WIDTH-2:0] & r9_second_sum[HALF-1][LENGTH_WIDTH-2:0])
                             | (r9_first_sum[HALF-1][LENGTH_WIDTH-2:0] & r9_second_sum[HALF-1][LENGTH_WIDTH-2:0]), 1'b0};
  assign byte_second_sum = byte_first_sum ^ byte_first_carry ^ ~r9_relative[LENGTH_WIDTH-1:0];
  assign byte_second_carry = {(byte_first_sum[LENGTH_WIDTH-2:0] & byte_first_carry[LENGTH_WIDTH-2:0])
                              | (byte_first_sum[LENGTH_WIDTH-2:0] & ~r9_relative[LENGTH_WIDTH-2:0])
                              | (byte_first_carry[LENGTH_WIDTH-2:0] & ~r9_relative[LENGTH_WIDTH-2:0]), 1'b1};
  assign byte_split = byte_second_sum + byte_second_carry;

  // add the window length to the base
  assign base_sum = r9_base ^ r9_first_sum[HALF-1][OFFSET_WIDTH-1:0] ^ r9_second_sum[HALF-1][OFFSET_WIDTH-1:0];
  assign base_carry = (r9_base & r9_first_sum[HALF-1][OFFSET_WIDTH-1:0])
                    | (r9_base & r9_second_sum[HALF-1][OFFSET_WIDTH-1:0])
                    | (r9_first_sum[HALF-1][OFFSET_WIDTH-1:0] & r9_second_sum[HALF-1][OFFSET_WIDTH-1:0]);
  assign base_total = prefix_add(DIFFERENCE_WIDTH'(base_sum), DIFFERENCE_WIDTH'({base_carry[OFFSET_WIDTH-2:0], 1'b0}), 1'b0, DIFFERENCE_WIDTH);
  assign base_next = base_total[OFFSET_WIDTH-1:0];

  // decide what the fragment does next
  assign window_ok = r9_window_valid & ~(r9_new & ~r9_resumed) & ~r9_relative[OFFSET_WIDTH];
  assign window_max = &r9_window_number;
  assign all_zero = r9_nonzero == '0;
  assign decide_drop = r9_force_drop | (window_ok & (all_zero | (overflow_start & window_max)));
  assign decide_refill = ~r9_force_drop & (~window_ok | (~all_zero & overflow_start & ~window_max));
  assign decide_pieces = ~r9_force_drop & window_ok & ~all_zero & ~overflow_start;
  assign decide_split = decide_pieces & overflow_end;
  assign item_valid = phase & r9_valid & (decide_drop | decide_pieces);
  assign r9_leave = phase & r9_valid & (decide_refill | ((decide_drop | decide_pieces) & item_ready));
  assign window_update = r9_leave & (decide_refill | (decide_split & ~window_max));
  assign squash = r9_leave & (decide_refill | decide_split);
  assign header_rewind = squash;
  assign header_rewind_index = r9_index + 4'd1;
  assign window_release = r9_leave & r9_last_frag & (decide_drop | (decide_pieces & ~decide_split));
  assign new_window = (~r9_force_drop & ~window_ok) ? '0 : r9_window_number + 1'b1;
  assign new_base = (~r9_force_drop & ~window_ok) ? '0 : base_next;

  // item for the address unit
  assign item_slot = r9_slot;
  assign item_byte_index = r9_byte_index;
  assign item_length = decide_split ? in_window_length : r9_remaining;
  assign item_truncated = decide_split;
  assign item_drop = decide_drop;
  assign item_entry = first_entry;
  assign item_select = below & ~{below[WINDOW_DEPTH-2:0], 1'b0};
  assign item_relative = r9_relative[OFFSET_WIDTH-1:0];
  assign item_nonzero = r9_nonzero;

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      item_difference[36*entry +: 36] = difference[entry];
      item_limit[LENGTH_WIDTH*entry +: LENGTH_WIDTH] = r9_limit[entry];
    end
  end

  // The decision is registered and applied a cycle later, which no reader sees because stage 8 was just emptied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      update_pending <= window_update;
      release_pending <= window_release;
    end
  end

  always_ff @(posedge clk) begin
    window_slot <= r9_slot;
    window_next <= new_window;
    window_expected <= r9_expected;
    window_base <= new_base;
  end

  // write the new window base
  assign base_write = update_pending;
  assign base_write_slot = window_slot;
  assign base_write_expected = window_expected;
  assign base_write_base = window_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (update_pending) begin
      window_valid[window_slot] <= 1'b1;
    end else if (release_pending) begin
      window_valid[window_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_pending) begin
      window_number[window_slot] <= window_next;
    end
  end

  // A release still pending applies to the next fragment of the slot.
  assign source_window_valid = window_valid[r8_slot] & ~(release_pending & (window_slot == r8_slot));

  // report a list error once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_list <= 1'b0;
    end else begin
      error_list <= r9_leave & decide_drop;
    end
  end

  // park the fragment while its window is fetched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_state <= RESUME_EMPTY;
    end else begin
      case (resume_state)
        RESUME_EMPTY: begin
          if (r9_leave && decide_refill) begin
            resume_state <= RESUME_WAITING;
          end else if (r9_leave && decide_split) begin
            resume_state <= window_max ? RESUME_READY : RESUME_WAITING;
          end
        end
        RESUME_WAITING: begin
          if (request_taken) begin
            resume_state <= RESUME_REQUESTED;
          end
        end
        RESUME_REQUESTED: begin
          if (lengths_write && lengths_write_slot == resume_slot) begin
            resume_state <= RESUME_READY;
          end
        end
        default: begin
          if (resume_issue) begin
            resume_state <= RESUME_EMPTY;
          end
        end
      endcase
    end
  end

  // The fields load in every stage 9 cycle while nothing waits, so no decision drives their enables.
  always_ff @(posedge clk) begin
    if (resume_state == RESUME_EMPTY) begin
      resume_slot <= r9_slot;
      resume_last_frag <= r9_last_frag;
      resume_window <= new_window;
      resume_index <= r9_index;
      resume_split <= decide_split;
      resume_window_max <= window_max;
      resume_offset <= r9_offset;
      resume_remaining <= r9_remaining;
      resume_byte_index <= r9_byte_index;
      resume_base_next <= base_next;
      resume_remainder <= remainder;
      resume_byte_split <= byte_split;
    end
  end

  // ask for the window once the address unit is idle
  assign request_valid = (resume_state == RESUME_WAITING) & address_idle;
  assign request_slot = resume_slot;
  assign request_index = resume_index[2:0];
  assign request_window = resume_window;

  assign idle = ~s7_valid & ~r8_valid & ~r9_valid & (resume_state == RESUME_EMPTY);

endmodule
