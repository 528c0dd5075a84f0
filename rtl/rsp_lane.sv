// Valaam-RSP lane partition
module rsp_lane
  import rsp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0]     scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]     scan_out,

  // inbound fragments
  input  logic                            in_valid,
  input  logic                            in_first,
  input  logic                            in_new,
  input  logic [SLOT_WIDTH-1:0]           in_slot,
  input  logic [QPN_WIDTH-1:0]            in_qpn,
  input  logic [OFFSET_WIDTH-1:0]         in_offset,
  input  logic [LENGTH_WIDTH-1:0]         in_length,
  input  logic                            in_last_frag,
  input  logic [DATA_WIDTH-1:0]           in_data,
  output logic                            in_credit,

  // refill
  output logic                            refill_valid,
  output logic [QPN_WIDTH-1:0]            refill_qpn,
  output logic [SLOT_WIDTH-1:0]           refill_slot,
  output logic [WINDOW_NUMBER_WIDTH-1:0]  refill_window,
  input  logic                            refill_ack,
  input  logic                            entry_valid,
  input  logic [SLOT_WIDTH-1:0]           entry_slot,
  input  logic [ENTRY_INDEX_WIDTH-1:0]    entry_index,
  input  logic [ADDRESS_WIDTH-1:0]        entry_address,
  input  logic [SEGMENT_LENGTH_WIDTH-1:0] entry_length,
  input  logic                            entry_last,

  // writes
  output logic                            aw_valid,
  output logic [ADDRESS_WIDTH-1:0]        aw_address,
  output logic [BURST_LENGTH_WIDTH-1:0]   aw_length,
  input  logic                            aw_credit,
  output logic                            w_valid,
  output logic [DATA_WIDTH-1:0]           w_data,
  output logic [STROBE_WIDTH-1:0]         w_strobe,
  output logic                            w_last,
  input  logic                            w_credit,
  input  logic                            w_left,

  // status
  output logic                            done_valid,
  output logic [SLOT_WIDTH-1:0]           done_slot,
  output logic                            lane_idle,
  output logic                            error_list,
  output logic                            error_order
);

  // read and write slots of the single-port SRAMs
  logic                            phase;
  logic                            lane_quiet;

  // inbound
  logic                            header_valid;
  logic [SLOT_WIDTH-1:0]           header_slot;
  logic [OFFSET_WIDTH-1:0]         header_end_offset;
  logic [LENGTH_WIDTH-1:0]         header_length;
  logic                            header_last_frag;
  logic                            header_new;
  logic                            header_take;
  logic [3:0]                      header_index;
  logic                            header_rewind;
  logic [3:0]                      header_rewind_index;
  logic [3:0]                      beat_count;
  logic [DATA_WIDTH-1:0]           beat_head;
  logic [DATA_WIDTH-1:0]           beat_next;
  logic [1:0]                      beat_pop;
  logic [2:0]                      fragment_index;
  logic                            fragment_next_present;
  logic                            fragment_next_continues;
  logic [2:0]                      fragment_next_index;
  logic                            fragment_retire;
  logic [1:0]                      held_valid;
  logic [ADDRESS_WIDTH-6:0]        held_line [2];
  logic [4:0]                      held_first [2];
  logic [4:0]                      held_last [2];
  logic                            hold_write;
  logic [2:0]                      hold_index;
  logic [ADDRESS_WIDTH-6:0]        hold_line;
  logic [4:0]                      hold_first;
  logic [4:0]                      hold_last;
  logic                            inbound_idle;

  // cursor
  logic                            cursor_read;
  logic [SLOT_WIDTH-1:0]           cursor_read_slot;
  logic                            cursor_capture;
  logic [SLOT_WIDTH-1:0]           capture_slot;
  logic [SLOT_WIDTH-1:0]           source_slot;
  logic [OFFSET_WIDTH-1:0]         source_offset;
  logic [OFFSET_WIDTH:0]           source_end;
  logic                            source_last_frag;
  logic                            source_new;
  logic                            source_resumed;
  logic                            cursor_commit;
  logic                            order_error;
  logic [OFFSET_WIDTH-1:0]         expected_next;
  logic [OFFSET_WIDTH-1:0]         cursor_base;
  logic [OFFSET_WIDTH:0]           relative;
  logic [OFFSET_WIDTH+1:0]         relative_end;
  logic                            base_write;
  logic [SLOT_WIDTH-1:0]           base_write_slot;
  logic [OFFSET_WIDTH-1:0]         base_write_expected;
  logic [OFFSET_WIDTH-1:0]         base_write_base;

  // segment to address
  logic                            item_valid;
  logic                            item_ready;
  logic [SLOT_WIDTH-1:0]           item_slot;
  logic [LENGTH_WIDTH-1:0]         item_byte_index;
  logic [LENGTH_WIDTH-1:0]         item_length;
  logic                            item_truncated;
  logic                            item_drop;
  logic [ENTRY_INDEX_WIDTH-1:0]    item_entry;
  logic [WINDOW_DEPTH-1:0]         item_select;
  logic [OFFSET_WIDTH-1:0]         item_relative;
  logic [WINDOW_DEPTH*36-1:0]      item_difference;
  logic [WINDOW_DEPTH*LENGTH_WIDTH-1:0] item_limit;
  logic [WINDOW_DEPTH-1:0]         item_nonzero;
  logic                            address_idle;
  logic                            segment_idle;

  // refill
  logic                            request_valid;
  logic [SLOT_WIDTH-1:0]           request_slot;
  logic [QPN_WIDTH-1:0]            request_qpn;
  logic [2:0]                      request_index;
  logic [WINDOW_NUMBER_WIDTH-1:0]  request_window;
  logic                            request_taken;
  logic                            pair_write;
  logic [7:0]                      pair_row;
  logic [ADDRESS_WIDTH-1:0]        pair_even;
  logic [ADDRESS_WIDTH-1:0]        pair_odd;
  logic                            lengths_write;
  logic [SLOT_WIDTH-1:0]           lengths_write_slot;
  logic [WINDOW_DEPTH*32-1:0]      lengths_write_row;
  logic                            refill_idle;

  // pieces
  logic [3:0]                      piece_count;
  logic                            piece_valid;
  logic [SLOT_WIDTH-1:0]           piece_slot;
  logic [ADDRESS_WIDTH-1:0]        piece_destination;
  logic [LENGTH_WIDTH-1:0]         piece_end_sum;
  logic [4:0]                      piece_beat_position;
  logic                            piece_first;
  logic                            piece_last;
  logic                            piece_drop;
  logic                            pieces_idle;

  // lines
  logic                            line_room;
  logic                            burst_room;
  logic                            line_valid;
  logic [DATA_WIDTH-1:0]           line_low;
  logic [DATA_WIDTH-1:0]           line_high;
  logic [4:0]                      line_shift;
  logic                            line_own;
  logic [4:0]                      line_own_first;
  logic [4:0]                      line_own_last;
  logic                            line_use_held;
  logic [4:0]                      line_held_first;
  logic [4:0]                      line_held_last;
  logic [SLOT_WIDTH-1:0]           line_slot;
  logic [ADDRESS_WIDTH-6:0]        line_address;
  logic                            line_write;
  logic                            line_hold;
  logic                            line_burst_first;
  logic [BURST_LENGTH_WIDTH-1:0]   line_burst_length;
  logic                            line_burst_last;
  logic [1:0]                      line_done_count;
  logic                            lines_idle;

  // aligned line
  logic                            stage14_valid;
  logic                            stage14_burst;
  logic                            stage15_valid;
  logic                            stage15_burst;
  logic                            aligned_valid;
  logic [DATA_WIDTH-1:0]           aligned_data;
  logic [STROBE_WIDTH-1:0]         aligned_own_mask;
  logic [STROBE_WIDTH-1:0]         aligned_held_mask;
  logic [SLOT_WIDTH-1:0]           aligned_slot;
  logic [SLOT_WIDTH-1:0]           next_aligned_slot;
  logic [ADDRESS_WIDTH-6:0]        aligned_address;
  logic                            aligned_write;
  logic                            aligned_hold;
  logic                            aligned_burst_first;
  logic [BURST_LENGTH_WIDTH-1:0]   aligned_burst_length;
  logic                            aligned_burst_last;
  logic [1:0]                      aligned_done_count;

  // merged line
  logic                            merged_valid;
  logic [DATA_WIDTH-1:0]           merged_data;
  logic [STROBE_WIDTH-1:0]         merged_strobe;
  logic [SLOT_WIDTH-1:0]           merged_slot;
  logic [ADDRESS_WIDTH-6:0]        merged_address;
  logic                            merged_write;
  logic                            merged_burst_first;
  logic [BURST_LENGTH_WIDTH-1:0]   merged_burst_length;
  logic                            merged_burst_last;
  logic [1:0]                      merged_done_count;
  logic                            residue_idle;

  // writer
  logic                            writer_idle;
  logic [1:0]                      lines_in_flight;
  logic [1:0]                      bursts_in_flight;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Alternate read and write slots. The header path takes a new fragment only in phase 0, and the lane's
  // clock may stop at either phase, so while the lane holds nothing the phase rests at 0: a fragment that
  // reaches an idle lane then always meets the header path's next slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase & ~lane_quiet;
    end
  end

  rsp_lane_inbound u_inbound (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .in_valid                (in_valid),
    .in_first                (in_first),
    .in_new                  (in_new),
    .in_slot                 (in_slot),
    .in_qpn                  (in_qpn),
    .in_offset               (in_offset),
    .in_length               (in_length),
    .in_last_frag            (in_last_frag),
    .in_data                 (in_data),
    .in_credit               (in_credit),
    .header_valid            (header_valid),
    .header_slot             (header_slot),
    .qpn_read_index          (request_index),
    .qpn_read                (request_qpn),
    .header_end_offset       (header_end_offset),
    .header_length           (header_length),
    .header_last_frag        (header_last_frag),
    .header_new              (header_new),
    .header_index            (header_index),
    .header_take             (header_take),
    .header_rewind           (header_rewind),
    .header_rewind_index     (header_rewind_index),
    .beat_count              (beat_count),
    .beat_head               (beat_head),
    .beat_next               (beat_next),
    .beat_pop                (beat_pop),
    .fragment_index          (fragment_index),
    .fragment_next_present   (fragment_next_present),
    .fragment_next_continues (fragment_next_continues),
    .fragment_next_index     (fragment_next_index),
    .fragment_retire         (fragment_retire),
    .held_valid              (held_valid),
    .held_line               (held_line),
    .held_first              (held_first),
    .held_last               (held_last),
    .hold_write              (hold_write),
    .hold_index              (hold_index),
    .hold_line               (hold_line),
    .hold_first              (hold_first),
    .hold_last               (hold_last),
    .idle                    (inbound_idle)
  );

  rsp_lane_cursor u_cursor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .read_enable         (cursor_read),
    .read_slot           (cursor_read_slot),
    .capture             (cursor_capture),
    .capture_slot        (capture_slot),
    .slot                (source_slot),
    .offset              (source_offset),
    .end_offset          (source_end),
    .last_frag           (source_last_frag),
    .new_fragment        (source_new),
    .resumed             (source_resumed),
    .commit              (cursor_commit),
    .order_error         (order_error),
    .expected_next       (expected_next),
    .base                (cursor_base),
    .relative            (relative),
    .relative_end        (relative_end),
    .base_write          (base_write),
    .base_write_slot     (base_write_slot),
    .base_write_expected (base_write_expected),
    .base_write_base     (base_write_base)
  );

  rsp_lane_segment u_segment (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_end_offset   (header_end_offset),
    .header_length       (header_length),
    .header_last_frag    (header_last_frag),
    .header_new          (header_new),
    .header_index        (header_index),
    .header_take         (header_take),
    .header_rewind       (header_rewind),
    .header_rewind_index (header_rewind_index),
    .cursor_read         (cursor_read),
    .cursor_read_slot    (cursor_read_slot),
    .cursor_capture      (cursor_capture),
    .capture_slot        (capture_slot),
    .source_slot         (source_slot),
    .source_offset       (source_offset),
    .source_end          (source_end),
    .source_last_frag    (source_last_frag),
    .source_new          (source_new),
    .source_resumed      (source_resumed),
    .cursor_commit       (cursor_commit),
    .order_error         (order_error),
    .expected_next       (expected_next),
    .cursor_base         (cursor_base),
    .relative            (relative),
    .relative_end        (relative_end),
    .base_write          (base_write),
    .base_write_slot     (base_write_slot),
    .base_write_expected (base_write_expected),
    .base_write_base     (base_write_base),
    .item_valid          (item_valid),
    .item_ready          (item_ready),
    .item_slot           (item_slot),
    .item_byte_index     (item_byte_index),
    .item_length         (item_length),
    .item_truncated      (item_truncated),
    .item_drop           (item_drop),
    .item_entry          (item_entry),
    .item_select         (item_select),
    .item_relative       (item_relative),
    .item_difference     (item_difference),
    .item_limit          (item_limit),
    .item_nonzero        (item_nonzero),
    .address_idle        (address_idle),
    .request_valid       (request_valid),
    .request_slot        (request_slot),
    .request_index       (request_index),
    .request_window      (request_window),
    .request_taken       (request_taken),
    .lengths_write       (lengths_write),
    .lengths_write_slot  (lengths_write_slot),
    .lengths_write_row   (lengths_write_row),
    .error_order         (error_order),
    .error_list          (error_list),
    .idle                (segment_idle)
  );

  rsp_lane_refill u_refill (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .request_valid      (request_valid),
    .request_slot       (request_slot),
    .request_qpn        (request_qpn),
    .request_window     (request_window),
    .request_taken      (request_taken),
    .refill_valid       (refill_valid),
    .refill_qpn         (refill_qpn),
    .refill_slot        (refill_slot),
    .refill_window      (refill_window),
    .refill_ack         (refill_ack),
    .entry_valid        (entry_valid),
    .entry_slot         (entry_slot),
    .entry_index        (entry_index),
    .entry_address      (entry_address),
    .entry_length       (entry_length),
    .entry_last         (entry_last),
    .pair_write         (pair_write),
    .pair_row           (pair_row),
    .pair_even          (pair_even),
    .pair_odd           (pair_odd),
    .lengths_write      (lengths_write),
    .lengths_write_slot (lengths_write_slot),
    .lengths_write_row  (lengths_write_row),
    .idle               (refill_idle)
  );

  rsp_lane_address u_address (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item_slot         (item_slot),
    .item_byte_index   (item_byte_index),
    .item_length       (item_length),
    .item_truncated    (item_truncated),
    .item_drop         (item_drop),
    .item_entry        (item_entry),
    .item_select       (item_select),
    .item_relative     (item_relative),
    .item_difference   (item_difference),
    .item_limit        (item_limit),
    .item_nonzero      (item_nonzero),
    .address_idle      (address_idle),
    .pair_write        (pair_write),
    .pair_row          (pair_row),
    .pair_even         (pair_even),
    .pair_odd          (pair_odd),
    .piece_count       (piece_count),
    .piece_valid       (piece_valid),
    .piece_slot        (piece_slot),
    .piece_destination (piece_destination),
    .piece_end_sum     (piece_end_sum),
    .piece_beat_position  (piece_beat_position),
    .piece_first       (piece_first),
    .piece_last        (piece_last),
    .piece_drop        (piece_drop),
    .idle              (pieces_idle)
  );

  // reserve writer room for every line in flight
  assign lines_in_flight = 2'(stage14_valid) + 2'(stage15_valid) + 2'(merged_valid);
  assign bursts_in_flight = 2'(stage14_burst) + 2'(stage15_burst) + {1'b0, merged_valid & merged_write & merged_burst_first};

  rsp_lane_lines u_lines (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .phase                   (phase),
    .piece_valid             (piece_valid),
    .piece_slot              (piece_slot),
    .piece_destination       (piece_destination),
    .piece_end_sum           (piece_end_sum),
    .piece_beat_position        (piece_beat_position),
    .piece_first             (piece_first),
    .piece_last              (piece_last),
    .piece_drop              (piece_drop),
    .piece_count             (piece_count),
    .beat_count              (beat_count),
    .beat_head               (beat_head),
    .beat_next               (beat_next),
    .beat_pop                (beat_pop),
    .fragment_index          (fragment_index),
    .fragment_next_present   (fragment_next_present),
    .fragment_next_continues (fragment_next_continues),
    .fragment_next_index     (fragment_next_index),
    .fragment_retire         (fragment_retire),
    .held_valid              (held_valid),
    .held_line               (held_line),
    .held_first              (held_first),
    .held_last               (held_last),
    .hold_write              (hold_write),
    .hold_index              (hold_index),
    .hold_line               (hold_line),
    .hold_first              (hold_first),
    .hold_last               (hold_last),
    .line_room               (line_room),
    .burst_room              (burst_room),
    .line_valid              (line_valid),
    .line_low                (line_low),
    .line_high               (line_high),
    .line_shift              (line_shift),
    .line_own                (line_own),
    .line_own_first          (line_own_first),
    .line_own_last           (line_own_last),
    .line_use_held           (line_use_held),
    .line_held_first         (line_held_first),
    .line_held_last          (line_held_last),
    .line_slot               (line_slot),
    .line_address            (line_address),
    .line_write              (line_write),
    .line_hold               (line_hold),
    .line_burst_first        (line_burst_first),
    .line_burst_length       (line_burst_length),
    .line_burst_last         (line_burst_last),
    .line_done_count         (line_done_count),
    .idle                    (lines_idle)
  );

  rsp_lane_align u_align (
    .clk                  (clk),
    .rst_n                (rst_n),
    .line_valid           (line_valid),
    .line_low             (line_low),
    .line_high            (line_high),
    .line_shift           (line_shift),
    .line_own             (line_own),
    .line_own_first       (line_own_first),
    .line_own_last        (line_own_last),
    .line_use_held        (line_use_held),
    .line_held_first      (line_held_first),
    .line_held_last       (line_held_last),
    .line_slot            (line_slot),
    .line_address         (line_address),
    .line_write           (line_write),
    .line_hold            (line_hold),
    .line_burst_first     (line_burst_first),
    .line_burst_length    (line_burst_length),
    .line_burst_last      (line_burst_last),
    .line_done_count      (line_done_count),
    .stage14_valid        (stage14_valid),
    .stage14_burst        (stage14_burst),
    .stage15_valid_out    (stage15_valid),
    .stage15_burst        (stage15_burst),
    .aligned_valid        (aligned_valid),
    .aligned_data         (aligned_data),
    .aligned_own_mask     (aligned_own_mask),
    .aligned_held_mask    (aligned_held_mask),
    .aligned_slot         (aligned_slot),
    .next_aligned_slot    (next_aligned_slot),
    .aligned_address      (aligned_address),
    .aligned_write        (aligned_write),
    .aligned_hold         (aligned_hold),
    .aligned_burst_first  (aligned_burst_first),
    .aligned_burst_length (aligned_burst_length),
    .aligned_burst_last   (aligned_burst_last),
    .aligned_done_count   (aligned_done_count)
  );

  rsp_lane_residue u_residue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .phase                (phase),
    .read                 (line_valid & line_use_held),
    .read_slot            (line_slot),
    .aligned_valid        (aligned_valid),
    .aligned_data         (aligned_data),
    .aligned_own_mask     (aligned_own_mask),
    .aligned_held_mask    (aligned_held_mask),
    .aligned_slot         (aligned_slot),
    .next_aligned_slot    (next_aligned_slot),
    .aligned_address      (aligned_address),
    .aligned_write        (aligned_write),
    .aligned_hold         (aligned_hold),
    .aligned_burst_first  (aligned_burst_first),
    .aligned_burst_length (aligned_burst_length),
    .aligned_burst_last   (aligned_burst_last),
    .aligned_done_count   (aligned_done_count),
    .merged_valid         (merged_valid),
    .merged_data          (merged_data),
    .merged_strobe        (merged_strobe),
    .merged_slot          (merged_slot),
    .merged_address       (merged_address),
    .merged_write         (merged_write),
    .merged_burst_first   (merged_burst_first),
    .merged_burst_length  (merged_burst_length),
    .merged_burst_last    (merged_burst_last),
    .merged_done_count    (merged_done_count),
    .idle                 (residue_idle)
  );

  rsp_lane_writer u_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .merged_valid        (merged_valid),
    .merged_data         (merged_data),
    .merged_strobe       (merged_strobe),
    .merged_slot         (merged_slot),
    .merged_address      (merged_address),
    .merged_write        (merged_write),
    .merged_burst_first  (merged_burst_first),
    .merged_burst_length (merged_burst_length),
    .merged_burst_last   (merged_burst_last),
    .merged_done_count   (merged_done_count),
    .lines_in_flight     (lines_in_flight),
    .bursts_in_flight    (bursts_in_flight),
    .line_room           (line_room),
    .burst_room          (burst_room),
    .aw_valid            (aw_valid),
    .aw_address          (aw_address),
    .aw_length           (aw_length),
    .aw_credit           (aw_credit),
    .w_valid             (w_valid),
    .w_data              (w_data),
    .w_strobe            (w_strobe),
    .w_last              (w_last),
    .w_credit            (w_credit),
    .w_left              (w_left),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .idle                (writer_idle)
  );

  // report idle from registered state
  assign lane_quiet = inbound_idle & segment_idle & pieces_idle & refill_idle & lines_idle
                    & ~stage14_valid & ~stage15_valid & residue_idle & writer_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b0;
    end else begin
      lane_idle <= lane_quiet;
    end
  end

endmodule
