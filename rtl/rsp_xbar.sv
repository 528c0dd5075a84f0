// Crossbar from streams to lanes, stage 4
module rsp_xbar (
  input  logic                                               clk,
  input  logic                                               test_mode,
  input  logic                                               core_reset_n,

  // stage-3 beats of each stream
  input  logic [rsp_pkg::STREAMS-1:0]                        beat_valid,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::LANE_WIDTH-1:0]    beat_lane,
  input  logic [rsp_pkg::STREAMS-1:0]                        beat_first,
  input  logic [rsp_pkg::STREAMS-1:0]                        beat_last,
  input  logic [rsp_pkg::STREAMS-1:0]                        beat_new,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::SLOT_WIDTH-1:0]    beat_slot,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::QPN_WIDTH-1:0]     beat_qpn,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::OFFSET_WIDTH-1:0]  beat_offset,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::LENGTH_WIDTH-1:0]  beat_length,
  input  logic [rsp_pkg::STREAMS-1:0]                        beat_last_frag,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::DATA_WIDTH-1:0]    beat_data,
  output logic [rsp_pkg::STREAMS-1:0]                        beat_take,

  // lane inbound ports
  output logic [rsp_pkg::LANES-1:0]                          in_valid,
  output logic [rsp_pkg::LANES-1:0]                          in_first,
  output logic [rsp_pkg::LANES-1:0]                          in_new,
  output logic [rsp_pkg::LANES*rsp_pkg::SLOT_WIDTH-1:0]      in_slot,
  output logic [rsp_pkg::LANES*rsp_pkg::QPN_WIDTH-1:0]       in_qpn,
  output logic [rsp_pkg::LANES*rsp_pkg::OFFSET_WIDTH-1:0]    in_offset,
  output logic [rsp_pkg::LANES*rsp_pkg::LENGTH_WIDTH-1:0]    in_length,
  output logic [rsp_pkg::LANES-1:0]                          in_last_frag,
  output logic [rsp_pkg::LANES*rsp_pkg::DATA_WIDTH-1:0]      in_data,
  input  logic [rsp_pkg::LANES-1:0]                          in_credit,

  output logic [rsp_pkg::LANES-1:0]                          lane_inflight,
  output logic                                               crossbar_busy
);

  import rsp_pkg::*;

  // beat held for the lane multiplexer
  typedef struct packed {
    logic                      first;
    logic                      fresh;
    logic [SLOT_WIDTH-1:0]     slot;
    logic [QPN_WIDTH-1:0]      qpn;
    logic [OFFSET_WIDTH-1:0]   offset;
    logic [LENGTH_WIDTH-1:0]   length;
    logic                      last_frag;
    logic [DATA_WIDTH-1:0]     data;
  } held_t;

  held_t                            held [STREAMS];
  logic [LANES-1:0][STREAMS-1:0]    request;
  logic [LANES-1:0][STREAMS-1:0]    grant;
  logic [LANES-1:0][1:0]            pointer;
  logic [LANES-1:0]                 locked;
  logic [LANES-1:0][1:0]            lock_stream;
  logic [LANES-1:0][3:0]            credit;
  logic [LANES-1:0]                 select_valid;
  logic [LANES-1:0][1:0]            select_stream;
  logic [1:0]                       granted_stream [LANES];

  // request each lane with a credit, keeping a fragment whole
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        request[lane][stream] = beat_valid[stream]
                              & (beat_lane[stream*LANE_WIDTH +: LANE_WIDTH] == 2'(lane))
                              & (locked[lane] ? (lock_stream[lane] == 2'(stream)) : beat_first[stream])
                              & (credit[lane] != 4'd0);
      end
    end
  end

  // grant round-robin per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = '0;
      granted_stream[lane] = '0;
      for (int step = STREAMS; step >= 1; step--) begin
        if (request[lane][2'(pointer[lane] + 2'(step))]) begin
          grant[lane] = '0;
          grant[lane][2'(pointer[lane] + 2'(step))] = 1'b1;
          granted_stream[lane] = 2'(pointer[lane] + 2'(step));
        end
      end
    end
  end

  always_comb begin
    beat_take = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_take = beat_take | grant[lane];
    end
  end

  // register the selects, locks and credits
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      select_valid <= '0;
      select_stream <= '0;
      pointer <= '0;
      locked <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= 4'(INBOUND_CREDITS);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        select_valid[lane] <= |grant[lane];
        if (|grant[lane]) begin
          select_stream[lane] <= granted_stream[lane];
        end
        if (|grant[lane]) begin
          if (beat_first[granted_stream[lane]]) begin
            pointer[lane] <= granted_stream[lane];
          end
          locked[lane] <= ~beat_last[granted_stream[lane]];
        end
        if ((|grant[lane]) && !in_credit[lane]) begin
          credit[lane] <= credit[lane] - 4'd1;
        end else if (!(|grant[lane]) && in_credit[lane]) begin
          credit[lane] <= credit[lane] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (|grant[lane]) begin
        lock_stream[lane] <= granted_stream[lane];
      end
    end
  end

  // hold each taken beat for one cycle, its register clocked only when taken
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_held
    logic held_clk;
    held_t beat;

    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_take[stream]),
      .test_enable (test_mode),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      beat.first <= beat_first[stream];
      beat.fresh <= beat_new[stream];
      beat.slot <= beat_slot[stream*SLOT_WIDTH +: SLOT_WIDTH];
      beat.qpn <= beat_qpn[stream*QPN_WIDTH +: QPN_WIDTH];
      beat.offset <= beat_offset[stream*OFFSET_WIDTH +: OFFSET_WIDTH];
      beat.length <= beat_length[stream*LENGTH_WIDTH +: LENGTH_WIDTH];
      beat.last_frag <= beat_last_frag[stream];
      beat.data <= beat_data[stream*DATA_WIDTH +: DATA_WIDTH];
    end

    assign held[stream] = beat;
  end

  // drive the lanes straight from the multiplexer
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_valid[lane] = select_valid[lane];
      in_first[lane] = select_valid[lane] & held[select_stream[lane]].first;
      in_new[lane] = select_valid[lane] & held[select_stream[lane]].fresh;
      in_slot[lane*SLOT_WIDTH +: SLOT_WIDTH] = held[select_stream[lane]].slot;
      in_qpn[lane*QPN_WIDTH +: QPN_WIDTH] = held[select_stream[lane]].qpn;
      in_offset[lane*OFFSET_WIDTH +: OFFSET_WIDTH] = held[select_stream[lane]].offset;
      in_length[lane*LENGTH_WIDTH +: LENGTH_WIDTH] = held[select_stream[lane]].length;
      in_last_frag[lane] = held[select_stream[lane]].last_frag;
      in_data[lane*DATA_WIDTH +: DATA_WIDTH] = held[select_stream[lane]].data;
      lane_inflight[lane] = select_valid[lane] | locked[lane] | (credit[lane] != 4'(INBOUND_CREDITS));
    end
  end

  assign crossbar_busy = |lane_inflight;

endmodule
