// Lane line sequencer
module rsp_lane_lines
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          phase,

  // pieces
  input  logic                          piece_valid,
  input  logic [SLOT_WIDTH-1:0]         piece_slot,
  input  logic [ADDRESS_WIDTH-1:0]      piece_destination,
  input  logic [LENGTH_WIDTH-1:0]       piece_end_sum,
  input  logic [4:0]                    piece_beat_position,
  input  logic                          piece_first,
  input  logic                          piece_last,
  input  logic                          piece_drop,
  output logic [3:0]                    piece_count,

  // beats
  input  logic [3:0]                    beat_count,
  input  logic [DATA_WIDTH-1:0]         beat_head,
  input  logic [DATA_WIDTH-1:0]         beat_next,
  output logic [1:0]                    beat_pop,

  // fragment table
  input  logic [2:0]                    fragment_index,
  input  logic                          fragment_next_present,
  input  logic                          fragment_next_continues,
  input  logic [2:0]                    fragment_next_index,
  output logic                          fragment_retire,
  input  logic [1:0]                    held_valid,
  input  logic [ADDRESS_WIDTH-6:0]      held_line [2],
  input  logic [4:0]                    held_first [2],
  input  logic [4:0]                    held_last [2],
  output logic                          hold_write,
  output logic [2:0]                    hold_index,
  output logic [ADDRESS_WIDTH-6:0]      hold_line,
  output logic [4:0]                    hold_first,
  output logic [4:0]                    hold_last,

  // room behind the line
  input  logic                          line_room,
  input  logic                          burst_room,

  // line at stage 13
  output logic                          line_valid,
  output logic [DATA_WIDTH-1:0]         line_low,
  output logic [DATA_WIDTH-1:0]         line_high,
  output logic [4:0]                    line_shift,
  output logic                          line_own,
  output logic [4:0]                    line_own_first,
  output logic [4:0]                    line_own_last,
  output logic                          line_use_held,
  output logic [4:0]                    line_held_first,
  output logic [4:0]                    line_held_last,
  output logic [SLOT_WIDTH-1:0]         line_slot,
  output logic [ADDRESS_WIDTH-6:0]      line_address,
  output logic                          line_write,
  output logic                          line_hold,
  output logic                          line_burst_first,
  output logic [BURST_LENGTH_WIDTH-1:0] line_burst_length,
  output logic                          line_burst_last,
  output logic [1:0]                    line_done_count,

  output logic                          idle
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SLICES = DATA_WIDTH / 64;
  localparam int LINE_WIDTH = ADDRESS_WIDTH - 5;

  // piece queue
  logic [SLOT_WIDTH-1:0]         queue_slot [QUEUE_DEPTH];
  logic [ADDRESS_WIDTH-1:0]      queue_destination [QUEUE_DEPTH];
  logic [LENGTH_WIDTH-1:0]       queue_end_sum [QUEUE_DEPTH];
  logic [4:0]                    queue_byte_index [QUEUE_DEPTH];
  logic                          queue_first [QUEUE_DEPTH];
  logic                          queue_last [QUEUE_DEPTH];
  logic                          queue_drop [QUEUE_DEPTH];
  logic [2:0]                    queue_write_pointer;
  logic [2:0]                    queue_read_pointer;
  logic [3:0]                    queue_count;
  logic [3:0]                    queue_count_arrived;
  logic                          load;

  // head geometry
  logic [ADDRESS_WIDTH-1:0]      head_destination;
  logic [4:0]                    head_byte_index;
  logic [12:0]                   head_end_sum;
  logic                          lookup_bypass;
  logic                          lookup_ahead;
  logic [1:0]                    held_match;
  logic [1:0]                    held_bypass;
  logic                          hold_match;

  // current piece
  logic                          cur_valid;
  logic [SLOT_WIDTH-1:0]         cur_slot;
  logic [4:0]                    cur_first_position;
  logic [4:0]                    cur_last_position;
  logic [4:0]                    cur_shift;
  logic                          cur_first;
  logic                          cur_last;
  logic                          cur_drop;
  logic                          cur_held_valid;
  logic                          cur_held_match;
  logic [LINE_WIDTH-1:0]         cur_held_line;
  logic [4:0]                    cur_held_first;
  logic [4:0]                    cur_held_last;

  // running line state
  logic                          first_line;
  logic                          last_line;
  logic [7:0]                    lines_left;
  logic [LINE_WIDTH-1:0]         line_counter;
  logic                          held_done;
  logic                          hold_checked;
  logic                          hold_decided;
  logic [4:0]                    burst_left;
  logic                          previous_hold;

  // this line
  logic                          held_pending;
  logic                          residue_only;
  logic                          merge;
  logic [4:0]                    first_position;
  logic [4:0]                    last_position;
  logic                          first_carry;
  logic [5:0]                    last_source;
  logic                          spans_two;
  logic                          cur_first_carry;
  logic [SLICES-1:0]             high_from_next;
  logic                          beat_finished;
  logic [1:0]                    pops;
  logic                          beats_ready;
  logic                          can_hold;
  logic                          decide_now;
  logic                          hold_piece;
  logic                          hold_this;
  logic                          write_this;
  logic [8:0]                    written_left;
  logic                          burst_start;
  logic [BURST_LENGTH_WIDTH-1:0] burst_length;
  logic                          issue;
  logic                          issue_line;

  // queue the pieces
  always_ff @(posedge clk) begin
    if (piece_valid) begin
      queue_slot[queue_write_pointer] <= piece_slot;
      queue_destination[queue_write_pointer] <= piece_destination;
      queue_end_sum[queue_write_pointer] <= piece_end_sum;
      queue_byte_index[queue_write_pointer] <= piece_beat_position;
      queue_first[queue_write_pointer] <= piece_first;
      queue_last[queue_write_pointer] <= piece_last;
      queue_drop[queue_write_pointer] <= piece_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 3'(piece_valid);
      queue_read_pointer <= queue_read_pointer + 3'(load);
      queue_count <= load ? queue_count_arrived - 4'd1 : queue_count_arrived;
    end
  end

  assign queue_count_arrived = queue_count + 4'(piece_valid);
  assign piece_count = queue_count;

  // measure the head piece
  assign head_destination = queue_destination[queue_read_pointer];
  assign head_byte_index = queue_byte_index[queue_read_pointer];
  assign head_end_sum = queue_end_sum[queue_read_pointer];

  // Compare the held lines of this fragment, of the next one and of the line being held now,
  // and pick among the results only at the end, because retire and hold come late in the cycle.
  always_comb begin
    for (int ahead = 0; ahead < 2; ahead++) begin
      held_match[ahead] = held_line[ahead] == head_destination[ADDRESS_WIDTH-1:5];
      held_bypass[ahead] = hold_write & (hold_index == fragment_index + 3'(ahead));
    end
  end

  assign hold_match = line_counter == head_destination[ADDRESS_WIDTH-1:5];
  assign lookup_ahead = fragment_retire;
  assign lookup_bypass = held_bypass[lookup_ahead];

  // classify the line
  assign held_pending = cur_first & first_line & cur_held_valid & ~held_done;
  assign residue_only = held_pending & ~cur_held_match;
  assign merge = held_pending & cur_held_match;

  // Byte p of the line is byte shift + p of the two beats, so the carry tells which beat holds it.
  assign first_position = first_line ? cur_first_position : 5'd0;
  assign last_position = last_line ? cur_last_position : 5'd31;
  assign first_carry = first_line & cur_first_carry;
  assign last_source = 6'(cur_shift) + 6'(last_position);
  assign spans_two = last_source[5] != first_carry;
  assign beat_finished = (last_source[4:0] == 5'd31) | (last_line & cur_last);
  assign pops = 2'(spans_two) + 2'(beat_finished);
  assign beats_ready = beat_count >= (spans_two ? 4'd2 : 4'd1);

  // The hold is decided where the last burst starts, because that burst's length depends on it.
  assign can_hold = cur_last & ~cur_drop & (cur_last_position != 5'd31) & fragment_next_present
                  & fragment_next_continues & ~(merge & last_line);
  assign decide_now = ~residue_only & ~hold_checked & cur_last & (burst_left == '0) & (lines_left < 8'd16);
  assign hold_piece = hold_decided | (decide_now & can_hold);
  assign hold_this = ~residue_only & last_line & hold_piece;
  assign write_this = residue_only | (~cur_drop & ~hold_this);

  // size the burst
  assign written_left = 9'(lines_left) + 9'd1 - 9'(hold_piece);
  assign burst_start = ~residue_only & write_this & (burst_left == '0);
  assign burst_length = (written_left >= 9'd16) ? 4'd15 : 4'(written_left - 9'd1);

  // issue when beats, room and the SRAM slot allow
  assign issue = cur_valid
               & (residue_only | beats_ready)
               & line_room
               & (~(burst_start | residue_only) | burst_room)
               & (~(residue_only | merge) | ~phase)
               & ~(hold_this & previous_hold);
  assign issue_line = issue & ~residue_only;
  assign load = (queue_count != '0) & (~cur_valid | (issue_line & last_line));

  // retire the fragment on its last line
  assign fragment_retire = issue_line & last_line & cur_last;
  assign beat_pop = issue_line ? pops : 2'd0;

  // load the next piece
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (load) begin
      cur_valid <= 1'b1;
    end else if (issue_line && last_line) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_slot <= queue_slot[queue_read_pointer];
      cur_first_position <= head_destination[4:0];
      cur_last_position <= head_end_sum[4:0];
      cur_shift <= head_byte_index[4:0] - head_destination[4:0];
      cur_first_carry <= head_byte_index[4:0] < head_destination[4:0];
      cur_first <= queue_first[queue_read_pointer];
      cur_last <= queue_last[queue_read_pointer];
      cur_drop <= queue_drop[queue_read_pointer];
      cur_held_valid <= queue_first[queue_read_pointer] & (held_valid[lookup_ahead] | lookup_bypass);
      cur_held_match <= ~queue_drop[queue_read_pointer] & (lookup_bypass ? hold_match : held_match[lookup_ahead]);
      cur_held_line <= lookup_bypass ? hold_line : held_line[lookup_ahead];
      cur_held_first <= lookup_bypass ? hold_first : held_first[lookup_ahead];
      cur_held_last <= lookup_bypass ? hold_last : held_last[lookup_ahead];
    end
  end

  // The upper beat of a line is the next beat unless the first line starts in the head beat's carry.
  // The select is a register, one copy for each 64-bit slice, because it fans out over 256 bits.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (load) begin
        high_from_next[slice] <= ~(head_byte_index[4:0] < head_destination[4:0]);
      end else if (issue_line) begin
        high_from_next[slice] <= 1'b1;
      end
    end
  end

  // step the line counters
  // A piece never crosses a 4 KiB page, so only the line number within the page counts.
  always_ff @(posedge clk) begin
    if (load) begin
      first_line <= 1'b1;
      last_line <= head_end_sum[12:5] == '0;
      lines_left <= head_end_sum[12:5];
      line_counter <= head_destination[ADDRESS_WIDTH-1:5];
    end else if (issue_line) begin
      first_line <= 1'b0;
      last_line <= lines_left == 8'd1;
      lines_left <= lines_left - 8'd1;
      line_counter[6:0] <= line_counter[6:0] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_done <= 1'b0;
      hold_checked <= 1'b0;
      hold_decided <= 1'b0;
      burst_left <= '0;
      previous_hold <= 1'b0;
    end else begin
      previous_hold <= issue & hold_this;
      if (issue && residue_only) begin
        held_done <= 1'b1;
      end
      if (issue_line) begin
        if (last_line && cur_last) begin
          held_done <= 1'b0;
        end else if (merge) begin
          held_done <= 1'b1;
        end
        if (burst_start) begin
          burst_left <= 5'(burst_length);
        end else if (write_this && burst_left != '0) begin
          burst_left <= burst_left - 5'd1;
        end
        if (decide_now) begin
          hold_checked <= 1'b1;
          hold_decided <= can_hold;
        end
      end
      if (load) begin
        hold_checked <= 1'b0;
        hold_decided <= 1'b0;
      end
    end
  end

  // pass the held line to the next fragment
  assign hold_write = issue_line & hold_this;
  assign hold_index = fragment_next_index;
  assign hold_line = line_counter;
  assign hold_first = first_line ? cur_first_position : 5'd0;
  assign hold_last = cur_last_position;

  // line outputs
  assign line_valid = issue;
  assign line_low = beat_head;
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      line_high[64*slice +: 64] = high_from_next[slice] ? beat_next[64*slice +: 64] : beat_head[64*slice +: 64];
    end
  end
  assign line_shift = cur_shift;
  assign line_own = ~residue_only;
  assign line_own_first = first_position;
  assign line_own_last = last_position;
  assign line_use_held = residue_only | merge;
  assign line_held_first = cur_held_first;
  assign line_held_last = cur_held_last;
  assign line_slot = cur_slot;
  assign line_address = residue_only ? cur_held_line : line_counter;
  assign line_write = write_this;
  assign line_hold = hold_this;
  assign line_burst_first = residue_only | burst_start;
  assign line_burst_length = residue_only ? 4'd0 : burst_length;
  assign line_burst_last = residue_only | (burst_start ? (burst_length == 4'd0) : (burst_left == 5'd1));
  assign line_done_count = residue_only ? 2'd1 : 2'(merge) + {1'b0, last_line & cur_last & ~hold_this};

  assign idle = ~cur_valid & (queue_count == '0);

endmodule
