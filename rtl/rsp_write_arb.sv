// Write port shared by two lanes
module rsp_write_arb (
  input  logic                                       clk,
  input  logic                                       test_mode,
  input  logic                                       core_reset_n,

  // lane write requests
  input  logic [1:0]                                 aw_valid,
  input  logic [2*rsp_pkg::ADDRESS_WIDTH-1:0]        aw_address,
  input  logic [2*rsp_pkg::BURST_LENGTH_WIDTH-1:0]   aw_length,
  output logic [1:0]                                 aw_credit,
  input  logic [1:0]                                 w_valid,
  input  logic [2*rsp_pkg::DATA_WIDTH-1:0]           w_data,
  input  logic [2*rsp_pkg::STROBE_WIDTH-1:0]         w_strobe,
  input  logic [1:0]                                 w_last,
  output logic [1:0]                                 w_credit,
  output logic [1:0]                                 w_left,
  input  logic                                       port,

  // AXI4 write master
  output logic                                       awvalid,
  input  logic                                       awready,
  output logic [3:0]                                 awid,
  output logic [63:0]                                awaddr,
  output logic [7:0]                                 awlen,
  output logic [2:0]                                 awsize,
  output logic [1:0]                                 awburst,
  output logic                                       wvalid,
  input  logic                                       wready,
  output logic [255:0]                               wdata,
  output logic [31:0]                                wstrb,
  output logic                                       wlast,
  input  logic                                       bvalid,
  output logic                                       bready,
  input  logic [3:0]                                 bid,
  input  logic [1:0]                                 bresp,

  output logic [1:0]                                 lane_write_busy,
  output logic                                       write_idle,
  output logic                                       burst_event,
  output logic                                       error_event
);

  import rsp_pkg::*;

  localparam int AW_DEPTH = WRITE_ADDRESS_CREDITS;
  localparam int W_DEPTH = WRITE_DATA_CREDITS;

  // The buffer pointers wrap by overflow, so both depths must be powers of two.
  localparam int AW_POINTER_WIDTH = $clog2(AW_DEPTH);
  localparam int AW_COUNT_WIDTH = $clog2(AW_DEPTH + 1);
  localparam int W_POINTER_WIDTH = $clog2(W_DEPTH);
  localparam int W_COUNT_WIDTH = $clog2(W_DEPTH + 1);
  localparam int ORDER_DEPTH = 16;
  localparam int LINE_SHIFT = $clog2(STROBE_WIDTH);

  // Burst addresses are line aligned, so only the line number is stored.
  typedef struct packed {
    logic [ADDRESS_WIDTH-1:LINE_SHIFT] line;
    logic [BURST_LENGTH_WIDTH-1:0]     length;
  } address_t;

  typedef struct packed {
    logic [DATA_WIDTH-1:0]          data;
    logic [STROBE_WIDTH-1:0]        strobe;
    logic                           last;
  } data_t;

  address_t                         aw_store [2][AW_DEPTH];
  logic [1:0][AW_POINTER_WIDTH-1:0] aw_read;
  logic [1:0][AW_POINTER_WIDTH-1:0] aw_write;
  logic [1:0][AW_COUNT_WIDTH-1:0]   aw_count;
  logic [1:0][W_POINTER_WIDTH-1:0]  w_read;
  logic [1:0][W_POINTER_WIDTH-1:0]  w_write;
  logic [1:0][W_COUNT_WIDTH-1:0]    w_count;

  address_t                         aw_pin [2];
  data_t                            w_pin [2];
  address_t                         aw_head [2];
  data_t                            w_front [2];
  data_t                            w_head [2];
  logic [1:0]                       aw_available;
  logic [1:0]                       w_available;
  logic [1:0]                       aw_pop;
  logic [1:0]                       w_pop;
  logic [1:0]                       aw_push;
  logic [1:0]                       w_push;

  logic                             aw_load;
  logic                             address_clk;
  logic                             data_clk;
  logic                             aw_grant;
  logic                             aw_want;
  logic [1:0]                       aw_want_lane;
  logic                             w_want;
  logic [1:0]                       w_want_lane;
  logic                             w_last_want;
  logic [1:0][4:0]                  order_next;
  logic                             order_empty_last;
  logic                             order_head_last;
  logic                             order_push_taken;
  logic                             aw_grant_lane;
  logic                             aw_grant_idle;
  logic                             aw_last_lane;
  logic                             w_load;
  logic                             w_lane_valid;
  logic                             w_lane;

  logic [ORDER_DEPTH-1:0]           order_store;
  logic                             order_head;
  logic [3:0]                       order_read;
  logic [3:0]                       order_write;
  logic [4:0]                       order_count;
  logic                             order_push;
  logic                             order_pop;
  logic [7:0]                       outstanding;
  logic [ADDRESS_WIDTH-1:LINE_SHIFT] burst_line;
  logic [BURST_LENGTH_WIDTH-1:0]    burst_length;
  logic                             burst_lane;
  logic                             address_done;
  logic                             response_done;
  logic                             response_error;
  logic                             w_out_lane;
  logic [1:0]                       aw_left_q;
  logic [1:0]                       w_last_left_q;
  logic [1:0][5:0]                  left_balance;

  // collect the lane pins
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      aw_pin[lane].line = aw_address[lane*ADDRESS_WIDTH+LINE_SHIFT +: ADDRESS_WIDTH-LINE_SHIFT];
      aw_pin[lane].length = aw_length[lane*BURST_LENGTH_WIDTH +: BURST_LENGTH_WIDTH];
      w_pin[lane].data = w_data[lane*DATA_WIDTH +: DATA_WIDTH];
      w_pin[lane].strobe = w_strobe[lane*STROBE_WIDTH +: STROBE_WIDTH];
      w_pin[lane].last = w_last[lane];
    end
  end

  // take from the buffer, or straight from the pins when it is empty
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      aw_head[lane] = (aw_count[lane] != '0) ? aw_store[lane][aw_read[lane]] : aw_pin[lane];
      w_head[lane] = (w_count[lane] != '0) ? w_front[lane] : w_pin[lane];
      aw_available[lane] = (aw_count[lane] != '0) | aw_valid[lane];
      w_available[lane] = (w_count[lane] != '0) | w_valid[lane];
    end
  end

  // grant addresses round-robin, one burst each
  assign aw_load = ~awvalid | awready;
  assign aw_want = (|aw_available) & (order_count != 5'(ORDER_DEPTH));
  assign aw_grant = aw_load & aw_want;
  assign aw_grant_lane = (aw_available == 2'b11) ? ~aw_last_lane : aw_available[1];
  assign aw_grant_idle = ~awvalid & (|aw_available) & (order_count != 5'(ORDER_DEPTH));

  always_comb begin
    aw_want_lane = '0;
    if (aw_want) begin
      aw_want_lane[aw_grant_lane] = 1'b1;
    end
    aw_pop = aw_want_lane & {2{aw_load}};
  end

  // Data follow their addresses in grant order. The lane just granted is served at once only
  // while the address register is empty, so awready stays off the data select.
  always_comb begin
    w_lane_valid = 1'b0;
    w_lane = 1'b0;
    if (order_count != 5'd0) begin
      w_lane_valid = 1'b1;
      w_lane = order_head;
    end else if (aw_grant_idle) begin
      w_lane_valid = 1'b1;
      w_lane = aw_grant_lane;
    end
  end

  assign w_load = ~wvalid | wready;
  assign w_want = w_lane_valid & w_available[w_lane];
  assign w_last_want = w_want & w_head[w_lane].last;

  always_comb begin
    w_want_lane = '0;
    if (w_want) begin
      w_want_lane[w_lane] = 1'b1;
    end
    w_pop = w_want_lane & {2{w_load}};
  end

  assign order_push = aw_grant & ~((order_count == 5'd0) & w_load & w_last_want);
  assign order_pop = (order_count != 5'd0) & w_load & w_last_want;

  // The ready pins arrive late, so both outcomes of the data side are counted ahead.
  assign order_empty_last = (order_count == 5'd0) & w_last_want;
  assign order_head_last = (order_count != 5'd0) & w_last_want;
  assign order_push_taken = aw_want & ~order_empty_last;
  assign order_next[0] = order_count + 5'(aw_want);
  assign order_next[1] = order_count + 5'(order_push_taken) - 5'(order_head_last);

  // Every lane request enters its buffer, and a request taken straight from the pins leaves it
  // in the same cycle, so awready and wready only move the read side.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      aw_push[lane] = aw_valid[lane];
      w_push[lane] = w_valid[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      aw_read <= '0;
      aw_write <= '0;
      aw_count <= '0;
      w_read <= '0;
      w_write <= '0;
      w_count <= '0;
      aw_credit <= '0;
      w_credit <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (aw_push[lane]) begin
          aw_write[lane] <= aw_write[lane] + AW_POINTER_WIDTH'(1);
        end
        if (aw_pop[lane]) begin
          aw_read[lane] <= aw_read[lane] + AW_POINTER_WIDTH'(1);
        end
        aw_count[lane] <= aw_load ? aw_count[lane] + AW_COUNT_WIDTH'(aw_push[lane])
                                      - AW_COUNT_WIDTH'(aw_want_lane[lane])
                                  : aw_count[lane] + AW_COUNT_WIDTH'(aw_push[lane]);
        if (w_push[lane]) begin
          w_write[lane] <= w_write[lane] + W_POINTER_WIDTH'(1);
        end
        if (w_pop[lane]) begin
          w_read[lane] <= w_read[lane] + W_POINTER_WIDTH'(1);
        end
        w_count[lane] <= w_load ? w_count[lane] + W_COUNT_WIDTH'(w_push[lane])
                                    - W_COUNT_WIDTH'(w_want_lane[lane])
                                : w_count[lane] + W_COUNT_WIDTH'(w_push[lane]);
      end
      aw_credit <= aw_pop;
      w_credit <= w_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (aw_push[lane]) begin
        aw_store[lane][aw_write[lane]] <= aw_pin[lane];
      end
    end
  end

  // keep each lane's data buffer apart
  // Each data entry has its own clock gate, opened only by a write to it, so an idle lane's
  // buffer takes no clock while the other lane streams.
  for (genvar lane = 0; lane < 2; lane++) begin : g_data
    data_t w_store [W_DEPTH];

    for (genvar entry = 0; entry < W_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      data_t stored;

      rsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (w_push[lane] & (w_write[lane] == W_POINTER_WIDTH'(entry))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= w_pin[lane];
      end

      assign w_store[entry] = stored;
    end

    assign w_front[lane] = w_store[w_read[lane]];
  end

  // remember the grant order for the data
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
      aw_last_lane <= 1'b1;
    end else begin
      if (order_push) begin
        order_write <= order_write + 4'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 4'd1;
      end
      if (aw_load) begin
        order_count <= w_load ? order_next[1] : order_next[0];
      end else begin
        order_count <= w_load ? order_count - 5'(order_head_last) : order_count;
      end
      if (aw_grant) begin
        aw_last_lane <= aw_grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_want) begin
      order_store[order_write] <= aw_grant_lane;
    end
  end

  // keep the head of the order in a register, ahead of the data select
  always_ff @(posedge clk) begin
    if (order_pop) begin
      order_head <= (order_count == 5'd1) ? aw_grant_lane : order_store[order_read + 4'd1];
    end else if (order_count == 5'd0) begin
      order_head <= aw_grant_lane;
    end
  end

  // load the AXI output registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
    end else begin
      bready <= 1'b1;
      if (aw_load) begin
        awvalid <= aw_want;
      end
      if (w_load) begin
        wvalid <= w_want;
      end
    end
  end

  // The ready pins open the clocks of the output data registers instead of driving their
  // enables, which keeps the late pins off a wide fan-out; the data hold nothing while valid is low.
  rsp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  rsp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    burst_lane <= aw_grant_lane;
    burst_line <= aw_head[aw_grant_lane].line;
    burst_length <= aw_head[aw_grant_lane].length;
  end

  // widen the address fields, constant bits without registers
  assign awid = {2'b00, port, burst_lane};
  assign awaddr = {burst_line, LINE_SHIFT'(0)};
  assign awlen = 8'(burst_length);

  always_ff @(posedge data_clk) begin
    w_out_lane <= w_lane;
    wdata <= w_head[w_lane].data;
    wstrb <= w_head[w_lane].strobe;
    wlast <= w_head[w_lane].last;
  end

  // Tell each lane when one of its bursts has left the port, address and last beat both, from
  // registered handshakes. The balance counts addresses less last beats that have left, per lane;
  // the data of a burst leave only behind its address's grant, so the data lead by one burst at most.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      aw_left_q <= '0;
      w_last_left_q <= '0;
      left_balance <= '0;
      w_left <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        aw_left_q[lane] <= awvalid & awready & (burst_lane == 1'(lane));
        w_last_left_q[lane] <= wvalid & wready & wlast & (w_out_lane == 1'(lane));
        w_left[lane] <= (aw_left_q[lane] & w_last_left_q[lane])
                      | (aw_left_q[lane] & left_balance[lane][5])
                      | (w_last_left_q[lane] & ~left_balance[lane][5] & (left_balance[lane] != '0));
        left_balance[lane] <= left_balance[lane] + 6'(aw_left_q[lane]) - 6'(w_last_left_q[lane]);
      end
    end
  end

  assign awsize = AXI_SIZE_32_BYTES;
  assign awburst = AXI_BURST_INCR;

  // count write responses owed, from registered handshakes
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      address_done <= 1'b0;
      response_done <= 1'b0;
      response_error <= 1'b0;
      outstanding <= '0;
    end else begin
      address_done <= awvalid & awready;
      response_done <= bvalid & bready;
      response_error <= bvalid & bready & (bresp != AXI_RESP_OKAY);
      outstanding <= outstanding + 8'(address_done) - 8'(response_done);
    end
  end

  // keep each lane clocked while its credits are owed
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_write_busy[lane] = (aw_count[lane] != '0) | (w_count[lane] != '0) | aw_credit[lane]
                            | w_credit[lane];
    end
  end

  assign burst_event = address_done;
  assign error_event = response_error;
  assign write_idle = (aw_count == '0) & (w_count == '0) & (order_count == 5'd0) & ~awvalid & ~wvalid
                    & (outstanding == 8'd0) & ~address_done & ~response_done;

endmodule
