// Lane write bursts and completions
module rsp_lane_writer
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // merged line at stage 16
  input  logic                          merged_valid,
  input  logic [DATA_WIDTH-1:0]         merged_data,
  input  logic [STROBE_WIDTH-1:0]       merged_strobe,
  input  logic [SLOT_WIDTH-1:0]         merged_slot,
  input  logic [ADDRESS_WIDTH-6:0]      merged_address,
  input  logic                          merged_write,
  input  logic                          merged_burst_first,
  input  logic [BURST_LENGTH_WIDTH-1:0] merged_burst_length,
  input  logic                          merged_burst_last,
  input  logic [1:0]                    merged_done_count,

  // room for lines in flight
  input  logic [1:0]                    lines_in_flight,
  input  logic [1:0]                    bursts_in_flight,
  output logic                          line_room,
  output logic                          burst_room,

  // write pins
  output logic                          aw_valid,
  output logic [ADDRESS_WIDTH-1:0]      aw_address,
  output logic [BURST_LENGTH_WIDTH-1:0] aw_length,
  input  logic                          aw_credit,
  output logic                          w_valid,
  output logic [DATA_WIDTH-1:0]         w_data,
  output logic [STROBE_WIDTH-1:0]       w_strobe,
  output logic                          w_last,
  input  logic                          w_credit,
  input  logic                          w_left,

  // completions
  output logic                          done_valid,
  output logic [SLOT_WIDTH-1:0]         done_slot,

  output logic                          idle
);

  localparam int BURST_DEPTH = 4;
  localparam int LINE_DEPTH = 4;
  localparam int DONE_DEPTH = 8;
  // Bursts begun by the lane and not yet left the write port stay within the write credits and the
  // write port's registers, well inside half the range of the mark.
  localparam int MARK_WIDTH = 5;
  localparam int AW_CREDIT_WIDTH = $clog2(WRITE_ADDRESS_CREDITS + 1);
  localparam int W_CREDIT_WIDTH = $clog2(WRITE_DATA_CREDITS + 1);

  // credit pins
  logic                          aw_credit_pin;
  logic                          w_credit_pin;
  logic [AW_CREDIT_WIDTH-1:0]    aw_credits;
  logic [W_CREDIT_WIDTH-1:0]     w_credits;

  // burst queue
  logic [ADDRESS_WIDTH-6:0]      burst_address [BURST_DEPTH];
  logic [BURST_LENGTH_WIDTH-1:0] burst_length [BURST_DEPTH];
  logic [1:0]                    burst_write_pointer;
  logic [1:0]                    burst_read_pointer;
  logic [2:0]                    burst_count;
  logic                          burst_incoming;
  logic                          burst_head_valid;
  logic [ADDRESS_WIDTH-6:0]      burst_head_address;
  logic [BURST_LENGTH_WIDTH-1:0] burst_head_length;
  logic                          burst_send;
  logic                          burst_enqueue;
  logic                          burst_dequeue;
  logic [3:0]                    bursts_open;

  // line queue
  logic [DATA_WIDTH-1:0]         line_data [LINE_DEPTH];
  logic [STROBE_WIDTH-1:0]       line_strobe [LINE_DEPTH];
  logic                          line_last [LINE_DEPTH];
  logic                          line_write [LINE_DEPTH];
  logic [SLOT_WIDTH-1:0]         line_slot [LINE_DEPTH];
  logic [1:0]                    line_done [LINE_DEPTH];
  logic [1:0]                    line_write_pointer;
  logic [1:0]                    line_read_pointer;
  logic [2:0]                    line_count;
  logic [2:0]                    line_count_next;
  logic                          line_queued;
  logic                          line_queued_data;
  logic                          line_incoming;
  logic                          line_head_valid;
  logic [DATA_WIDTH-1:0]         line_head_data;
  logic [STROBE_WIDTH-1:0]       line_head_strobe;
  logic                          line_head_last;
  logic                          line_head_write;
  logic [SLOT_WIDTH-1:0]         line_head_slot;
  logic [1:0]                    line_head_done;
  logic                          line_leave;
  logic                          line_send;
  logic                          line_enqueue;
  logic                          line_dequeue;

  // completion queue
  logic [SLOT_WIDTH-1:0]         done_store [DONE_DEPTH];
  logic [MARK_WIDTH-1:0]         done_mark [DONE_DEPTH];
  logic [2:0]                    done_write_pointer;
  logic [2:0]                    done_read_pointer;
  logic [3:0]                    done_count;
  logic [1:0]                    done_push;
  logic                          done_pop;
  logic                          done_released;
  logic [MARK_WIDTH-1:0]         done_ahead;

  // bursts begun by the lane and bursts whose address and last beat have left the write port
  logic                          w_left_pin;
  logic                          beat_out;
  logic                          burst_begin;
  logic                          in_burst;
  logic [MARK_WIDTH-1:0]         bursts_begun;
  logic [MARK_WIDTH-1:0]         bursts_begun_next;
  logic [MARK_WIDTH-1:0]         bursts_left;

  // register the credit pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_credit_pin <= 1'b0;
      w_credit_pin <= 1'b0;
      w_left_pin <= 1'b0;
    end else begin
      aw_credit_pin <= aw_credit;
      w_credit_pin <= w_credit;
      w_left_pin <= w_left;
    end
  end

  // offer the oldest burst, straight from stage 16 when the queue is empty
  assign burst_incoming = merged_valid & merged_write & merged_burst_first;
  assign burst_head_valid = (burst_count != '0) | burst_incoming;
  assign burst_head_address = (burst_count != '0) ? burst_address[burst_read_pointer] : merged_address;
  assign burst_head_length = (burst_count != '0) ? burst_length[burst_read_pointer] : merged_burst_length;
  assign burst_send = burst_head_valid & (aw_credits != '0);
  assign burst_dequeue = burst_send & (burst_count != '0);
  assign burst_enqueue = burst_incoming & ~(burst_send & (burst_count == '0));

  always_ff @(posedge clk) begin
    if (burst_enqueue) begin
      burst_address[burst_write_pointer] <= merged_address;
      burst_length[burst_write_pointer] <= merged_burst_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write_pointer <= '0;
      burst_read_pointer <= '0;
      burst_count <= '0;
      aw_credits <= AW_CREDIT_WIDTH'(WRITE_ADDRESS_CREDITS);
    end else begin
      burst_write_pointer <= burst_write_pointer + 2'(burst_enqueue);
      burst_read_pointer <= burst_read_pointer + 2'(burst_dequeue);
      burst_count <= burst_count + 3'(burst_enqueue) - 3'(burst_dequeue);
      aw_credits <= aw_credits + AW_CREDIT_WIDTH'(aw_credit_pin) - AW_CREDIT_WIDTH'(burst_send);
    end
  end

  // drive the address pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else begin
      aw_valid <= burst_send;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_send) begin
      aw_address <= {burst_head_address, 5'd0};
      aw_length <= burst_head_length;
    end
  end

  // offer the oldest line, straight from stage 16 when the queue is empty
  // The queue-empty flag is kept twice, so the wide data select does not load the control path.
  assign line_incoming = merged_valid & (merged_write | (merged_done_count != '0));
  assign line_head_valid = line_queued | line_incoming;
  assign line_head_data = line_queued_data ? line_data[line_read_pointer] : merged_data;
  assign line_head_strobe = line_queued_data ? line_strobe[line_read_pointer] : merged_strobe;
  assign line_head_last = line_queued ? line_last[line_read_pointer] : merged_burst_last;
  assign line_head_write = line_queued ? line_write[line_read_pointer] : merged_write;
  assign line_head_slot = line_queued ? line_slot[line_read_pointer] : merged_slot;
  assign line_head_done = line_queued ? line_done[line_read_pointer] : merged_done_count;

  // A data beat leaves only once its burst address has left, at the latest in the same cycle.
  assign line_send = line_head_valid & line_head_write & (w_credits != '0)
                   & ((bursts_open != '0) | burst_send);
  assign line_leave = (line_send | (line_head_valid & ~line_head_write)) & (done_count <= 4'(DONE_DEPTH - 2));
  assign line_dequeue = line_leave & line_queued;
  assign line_enqueue = line_incoming & ~(line_leave & ~line_queued);
  assign line_count_next = line_count + 3'(line_enqueue) - 3'(line_dequeue);

  always_ff @(posedge clk) begin
    if (line_enqueue) begin
      line_data[line_write_pointer] <= merged_data;
      line_strobe[line_write_pointer] <= merged_strobe;
      line_last[line_write_pointer] <= merged_burst_last;
      line_write[line_write_pointer] <= merged_write;
      line_slot[line_write_pointer] <= merged_slot;
      line_done[line_write_pointer] <= merged_done_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_pointer <= '0;
      line_read_pointer <= '0;
      line_count <= '0;
      line_queued <= 1'b0;
      line_queued_data <= 1'b0;
      w_credits <= W_CREDIT_WIDTH'(WRITE_DATA_CREDITS);
      bursts_open <= '0;
    end else begin
      line_write_pointer <= line_write_pointer + 2'(line_enqueue);
      line_read_pointer <= line_read_pointer + 2'(line_dequeue);
      line_count <= line_count_next;
      line_queued <= line_count_next != '0;
      line_queued_data <= line_count_next != '0;
      w_credits <= w_credits + W_CREDIT_WIDTH'(w_credit_pin) - W_CREDIT_WIDTH'(line_send & line_leave);
      bursts_open <= bursts_open + 4'(burst_send) - {3'd0, line_send & line_leave & line_head_last};
    end
  end

  // drive the data pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= line_send & line_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (line_send && line_leave) begin
      w_data <= line_head_data;
      w_strobe <= line_head_strobe;
      w_last <= line_head_last;
    end
  end

  // Count the bursts begun, at their first beat, and the bursts that have left the write port.
  assign beat_out = line_send & line_leave;
  assign burst_begin = beat_out & ~in_burst;
  assign bursts_begun_next = bursts_begun + MARK_WIDTH'(burst_begin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      bursts_begun <= '0;
      bursts_left <= '0;
    end else begin
      if (beat_out) begin
        in_burst <= ~line_head_last;
      end
      bursts_begun <= bursts_begun_next;
      bursts_left <= bursts_left + MARK_WIDTH'(w_left_pin);
    end
  end

  // Report completions in write order, each once every burst begun up to its line has left the
  // write port, so that a slot turns idle only when its writes are out of the engine.
  assign done_push = line_leave ? line_head_done : 2'd0;
  assign done_ahead = done_mark[done_read_pointer] - bursts_left;
  assign done_released = (done_ahead == '0) | done_ahead[MARK_WIDTH-1];
  assign done_pop = (done_count != '0) & done_released;

  always_ff @(posedge clk) begin
    if (done_push != 2'd0) begin
      done_store[done_write_pointer] <= line_head_slot;
      done_mark[done_write_pointer] <= bursts_begun_next;
    end
    if (done_push == 2'd2) begin
      done_store[done_write_pointer + 3'd1] <= line_head_slot;
      done_mark[done_write_pointer + 3'd1] <= bursts_begun_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write_pointer <= '0;
      done_read_pointer <= '0;
      done_count <= '0;
      done_valid <= 1'b0;
    end else begin
      done_write_pointer <= done_write_pointer + 3'(done_push);
      done_read_pointer <= done_read_pointer + 3'(done_pop);
      done_count <= done_count + 4'(done_push) - 4'(done_pop);
      done_valid <= done_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      done_slot <= done_store[done_read_pointer];
    end
  end

  // A line may start only if every line already in flight behind stage 13 still finds a queue entry.
  assign line_room = (3'(lines_in_flight) + line_count) < 3'(LINE_DEPTH);
  assign burst_room = (3'(bursts_in_flight) + burst_count) < 3'(BURST_DEPTH);
  assign idle = (burst_count == '0) & (line_count == '0) & (done_count == '0) & (bursts_open == '0)
              & (bursts_begun == bursts_left)
              & (aw_credits == AW_CREDIT_WIDTH'(WRITE_ADDRESS_CREDITS))
              & (w_credits == W_CREDIT_WIDTH'(WRITE_DATA_CREDITS));

endmodule
