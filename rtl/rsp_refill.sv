// Scatter-window refill over AXI4 read
module rsp_refill (
  input  logic                                             clk,
  input  logic                                             scan_en,
  input  logic                                             test_mode,
  input  logic                                             core_reset_n,

  // scatter-list registers
  input  logic [rsp_pkg::ADDRESS_WIDTH-1:0]                list_base,
  input  logic [4:0]                                       list_shift,

  // lane requests
  input  logic [rsp_pkg::LANES-1:0]                        refill_valid,
  input  logic [rsp_pkg::LANES*rsp_pkg::QPN_WIDTH-1:0]     refill_qpn,
  input  logic [rsp_pkg::LANES*rsp_pkg::SLOT_WIDTH-1:0]    refill_slot,
  input  logic [rsp_pkg::LANES*rsp_pkg::WINDOW_NUMBER_WIDTH-1:0] refill_window,
  output logic [rsp_pkg::LANES-1:0]                        refill_ack,

  // entries to the lanes
  output logic [rsp_pkg::LANES-1:0]                        entry_valid,
  output logic [rsp_pkg::SLOT_WIDTH-1:0]                   entry_slot,
  output logic [rsp_pkg::ENTRY_INDEX_WIDTH-1:0]            entry_index,
  output logic [rsp_pkg::ADDRESS_WIDTH-1:0]                entry_address,
  output logic [rsp_pkg::SEGMENT_LENGTH_WIDTH-1:0]         entry_length,
  output logic                                             entry_last,

  // AXI4 read master
  output logic                                             axr_arvalid,
  input  logic                                             axr_arready,
  output logic [3:0]                                       axr_arid,
  output logic [63:0]                                      axr_araddr,
  output logic [7:0]                                       axr_arlen,
  output logic [2:0]                                       axr_arsize,
  output logic [1:0]                                       axr_arburst,
  input  logic                                             axr_rvalid,
  output logic                                             axr_rready,
  input  logic [3:0]                                       axr_rid,
  input  logic [255:0]                                     axr_rdata,
  input  logic [1:0]                                       axr_rresp,
  input  logic                                             axr_rlast,

  output logic [rsp_pkg::LANES-1:0]                        lane_refill_busy,
  output logic                                             refill_busy,
  output logic                                             refill_event,
  output logic                                             error_event
);

  import rsp_pkg::*;

  localparam int WINDOWS = 16;
  localparam int ROW_BITS = 6;
  localparam int ROWS_PER_WINDOW = WINDOW_BEATS;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_OFFSET,
    ISSUE_ADD,
    ISSUE_ADDRESS
  } issue_state_t;

  logic                               staging_clk;

  // request intake
  logic [LANES-1:0][1:0]              ack_holdoff;
  logic [LANES-1:0]                   request_open;
  logic [1:0]                         lane_pointer;
  logic                               take_request;
  logic [1:0]                         take_lane;
  issue_state_t                       issue_state;
  logic [QPN_WIDTH-1:0]               issue_qpn;
  logic [WINDOW_NUMBER_WIDTH-1:0]     issue_window;
  logic [3:0]                         issue_slot_index;
  logic [ADDRESS_WIDTH-1:0]           issue_offset;
  logic                               issue_local;
  logic [WINDOW_NUMBER_WIDTH-1:0]     window_limit;

  // staging windows
  logic [WINDOWS-1:0]                 window_busy;
  logic                               window_free_any;
  logic [3:0]                         window_free;
  logic [WINDOWS-1:0][1:0]            window_lane;
  logic [WINDOWS-1:0][SLOT_WIDTH-1:0] window_slot;
  logic [WINDOWS-1:0]                 window_local;
  logic [WINDOWS-1:0]                 window_error;
  logic [WINDOWS-1:0][1:0]            window_beat;

  // completed windows in order
  logic [WINDOWS-1:0][3:0]            done_queue;
  logic [3:0]                         done_head;
  logic [3:0]                         done_tail;
  logic [4:0]                         done_count;
  logic                               done_push_local;
  logic                               done_push_read;
  logic [3:0]                         done_push_read_window;

  // read return registered at the pins
  logic                               return_valid;
  logic [3:0]                         return_id;
  logic [255:0]                       return_data;
  logic                               return_error;
  logic                               return_last;

  // delivery
  logic                               deliver_active;
  logic                               deliver_start;
  logic [3:0]                         deliver_window;
  logic                               deliver_zero;
  logic [1:0]                         deliver_row;
  logic                               deliver_rows_left;
  logic                               read_issue;
  logic                               read_inflight;
  logic                               pair_valid;
  logic                               pair_half;
  logic [191:0]                       pair_data;
  logic [ENTRY_INDEX_WIDTH-1:0]       next_index;
  logic                               emit;
  logic [95:0]                        emit_entry;

  logic                               staging_enable;
  logic                               staging_write;
  logic [ROW_BITS-1:0]                staging_address;
  logic [255:0]                       staging_data;

  // ignore a request for two cycles after its ack while the lane lowers it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_open[lane] = refill_valid[lane] & (ack_holdoff[lane] == 2'd0);
    end
  end

  // find a free staging window
  always_comb begin
    window_free_any = 1'b0;
    window_free = '0;
    for (int window = WINDOWS - 1; window >= 0; window--) begin
      if (!window_busy[window]) begin
        window_free_any = 1'b1;
        window_free = 4'(window);
      end
    end
  end

  // take one lane request round-robin
  always_comb begin
    take_request = 1'b0;
    take_lane = '0;
    if (issue_state == ISSUE_IDLE && window_free_any) begin
      for (int step = LANES; step >= 1; step--) begin
        if (request_open[2'(lane_pointer + 2'(step))]) begin
          take_request = 1'b1;
          take_lane = 2'(lane_pointer + 2'(step));
        end
      end
    end
  end

  // form the window address, then issue the read
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      issue_state <= ISSUE_IDLE;
      lane_pointer <= '0;
      ack_holdoff <= '0;
      refill_ack <= '0;
      axr_arvalid <= 1'b0;
    end else begin
      refill_ack <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (ack_holdoff[lane] != 2'd0) begin
          ack_holdoff[lane] <= ack_holdoff[lane] - 2'd1;
        end
      end
      case (issue_state)
        ISSUE_IDLE: begin
          if (take_request) begin
            issue_state <= ISSUE_OFFSET;
            lane_pointer <= take_lane;
            refill_ack[take_lane] <= 1'b1;
            ack_holdoff[take_lane] <= 2'd3;
          end
        end
        ISSUE_OFFSET: begin
          issue_state <= ISSUE_ADD;
        end
        ISSUE_ADD: begin
          if (issue_local) begin
            issue_state <= ISSUE_IDLE;
          end else begin
            issue_state <= ISSUE_ADDRESS;
            axr_arvalid <= 1'b1;
          end
        end
        ISSUE_ADDRESS: begin
          if (axr_arready) begin
            issue_state <= ISSUE_IDLE;
            axr_arvalid <= 1'b0;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_IDLE && take_request) begin
      issue_qpn <= refill_qpn[take_lane*QPN_WIDTH +: QPN_WIDTH];
      issue_window <= refill_window[take_lane*WINDOW_NUMBER_WIDTH +: WINDOW_NUMBER_WIDTH];
      issue_slot_index <= window_free;
    end
    if (issue_state == ISSUE_OFFSET) begin
      issue_offset <= (ADDRESS_WIDTH'(issue_qpn) << list_shift)
                    | (ADDRESS_WIDTH'(issue_window) << $clog2(WINDOW_BYTES));
      issue_local <= (issue_window & window_limit) != '0;
    end
    if (issue_state == ISSUE_ADD) begin
      axr_araddr <= list_base + issue_offset;
      axr_arid <= issue_slot_index;
    end
  end

  assign axr_arlen = 8'(WINDOW_BEATS - 1);
  assign axr_arsize = AXI_SIZE_32_BYTES;
  assign axr_arburst = AXI_BURST_INCR;
  assign refill_event = axr_arvalid & axr_arready;
  assign done_push_local = (issue_state == ISSUE_ADD) & issue_local;

  // mark the window numbers beyond the list's entries
  always_comb begin
    for (int bit_index = 0; bit_index < WINDOW_NUMBER_WIDTH; bit_index++) begin
      window_limit[bit_index] = bit_index + $clog2(WINDOW_BYTES) >= int'(list_shift);
    end
  end

  // register the read return at the pins
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      axr_rready <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      axr_rready <= 1'b1;
      return_valid <= axr_rvalid & axr_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axr_rvalid && axr_rready) begin
      return_id <= axr_rid;
      return_data <= axr_rdata;
      return_error <= axr_rresp != AXI_RESP_OKAY;
      return_last <= axr_rlast;
    end
  end

  assign error_event = return_valid & return_error;
  assign done_push_read = return_valid & return_last;
  assign done_push_read_window = return_id;

  // track each staging window
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      window_busy <= '0;
    end else begin
      if (issue_state == ISSUE_IDLE && take_request) begin
        window_busy[window_free] <= 1'b1;
      end
      if (deliver_active && emit && next_index == 3'(WINDOW_DEPTH - 1)) begin
        window_busy[deliver_window] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_IDLE && take_request) begin
      window_lane[window_free] <= take_lane;
      window_slot[window_free] <= refill_slot[take_lane*SLOT_WIDTH +: SLOT_WIDTH];
      window_error[window_free] <= 1'b0;
      window_beat[window_free] <= '0;
    end
    if (issue_state == ISSUE_ADD) begin
      window_local[issue_slot_index] <= issue_local;
    end
    if (return_valid) begin
      window_beat[return_id] <= window_beat[return_id] + 2'd1;
      if (return_error) begin
        window_error[return_id] <= 1'b1;
      end
    end
  end

  // queue completed windows for delivery
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
    end else begin
      done_tail <= done_tail + 4'(done_push_local) + 4'(done_push_read);
      done_head <= done_head + 4'(deliver_start);
      done_count <= done_count + 5'(done_push_local) + 5'(done_push_read) - 5'(deliver_start);
    end
  end

  always_ff @(posedge clk) begin
    if (done_push_local) begin
      done_queue[done_tail] <= issue_slot_index;
    end
    if (done_push_read) begin
      done_queue[done_tail + 4'(done_push_local)] <= done_push_read_window;
    end
  end

  // deliver one window at a time, one entry per cycle
  assign deliver_start = ~deliver_active & (done_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      deliver_active <= 1'b0;
      read_inflight <= 1'b0;
      pair_valid <= 1'b0;
      entry_valid <= '0;
    end else begin
      read_inflight <= read_issue;
      entry_valid <= '0;
      if (deliver_start) begin
        deliver_active <= 1'b1;
      end else if (emit && next_index == 3'(WINDOW_DEPTH - 1)) begin
        deliver_active <= 1'b0;
      end
      if (read_inflight) begin
        pair_valid <= 1'b1;
      end else if (emit && (pair_half || deliver_zero)) begin
        pair_valid <= deliver_zero & (next_index != 3'(WINDOW_DEPTH - 1));
      end
      if (deliver_start) begin
        pair_valid <= window_local[done_queue[done_head]] | window_error[done_queue[done_head]];
      end
      if (emit) begin
        entry_valid[window_lane[deliver_window]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deliver_start) begin
      deliver_window <= done_queue[done_head];
      deliver_zero <= window_local[done_queue[done_head]] | window_error[done_queue[done_head]];
      deliver_row <= '0;
      deliver_rows_left <= 1'b1;
      next_index <= '0;
      pair_half <= 1'b0;
    end else begin
      if (read_issue) begin
        deliver_row <= deliver_row + 2'd1;
        deliver_rows_left <= deliver_row != 2'(ROWS_PER_WINDOW - 1);
      end
      if (emit) begin
        next_index <= next_index + 3'd1;
        pair_half <= ~pair_half;
      end
    end
    if (read_inflight) begin
      pair_data <= {staging_data[223:128], staging_data[95:0]};
      pair_half <= 1'b0;
    end
  end

  // read the next row while the first entry of the pair goes out
  assign emit = deliver_active & pair_valid;
  assign read_issue = deliver_active & ~deliver_zero & deliver_rows_left & ~return_valid
                    & ~read_inflight & (~pair_valid | (emit & ~pair_half));

  // present each entry, lengths zero for a failed or local window
  assign emit_entry = pair_half ? pair_data[191:96] : pair_data[95:0];

  always_ff @(posedge clk) begin
    if (emit) begin
      entry_slot <= window_slot[deliver_window];
      entry_index <= next_index;
      entry_last <= next_index == 3'(WINDOW_DEPTH - 1);
      entry_address <= deliver_zero ? '0 : emit_entry[63:0];
      entry_length <= deliver_zero ? '0 : emit_entry[95:64];
    end
  end

  // gate the staging SRAM to its accesses
  assign staging_write = return_valid;
  assign staging_enable = return_valid | read_issue;
  assign staging_address = return_valid ? {return_id, window_beat[return_id]}
                                        : {deliver_window, deliver_row};

  rsp_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  rsp_sram_sp #(.DEPTH(64), .WIDTH(256)) u_staging (
    .clk        (staging_clk),
    .scan_en    (scan_en),
    .enable     (staging_enable),
    .write      (staging_write),
    .address    (staging_address),
    .write_data (return_data),
    .read_data  (staging_data)
  );

  // report activity for the clock gates
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_refill_busy[lane] = entry_valid[lane] | refill_ack[lane];
      for (int window = 0; window < WINDOWS; window++) begin
        if (window_busy[window] && window_lane[window] == 2'(lane)) begin
          lane_refill_busy[lane] = 1'b1;
        end
      end
    end
  end

  assign refill_busy = (|refill_valid) | (issue_state != ISSUE_IDLE) | (|window_busy) | return_valid
                     | (|entry_valid) | (|ack_holdoff) | (|refill_ack);

endmodule
