// Valaam-RSP top level
module rsp_top (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [20:0]    scan_in,
  output logic [20:0]    scan_out,

  // ingress streams
  input  logic [3:0]     ing_valid,
  output logic [3:0]     ing_ready,
  input  logic [3:0]     ing_first,
  input  logic [1023:0]  ing_data,
  input  logic [95:0]    ing_qpn,
  input  logic [127:0]   ing_offset,
  input  logic [51:0]    ing_length,
  input  logic [3:0]     ing_last_frag,

  // AXI4 read
  output logic           axr_arvalid,
  input  logic           axr_arready,
  output logic [3:0]     axr_arid,
  output logic [63:0]    axr_araddr,
  output logic [7:0]     axr_arlen,
  output logic [2:0]     axr_arsize,
  output logic [1:0]     axr_arburst,
  input  logic           axr_rvalid,
  output logic           axr_rready,
  input  logic [3:0]     axr_rid,
  input  logic [255:0]   axr_rdata,
  input  logic [1:0]     axr_rresp,
  input  logic           axr_rlast,

  // AXI4 write port 0
  output logic           axw0_awvalid,
  input  logic           axw0_awready,
  output logic [3:0]     axw0_awid,
  output logic [63:0]    axw0_awaddr,
  output logic [7:0]     axw0_awlen,
  output logic [2:0]     axw0_awsize,
  output logic [1:0]     axw0_awburst,
  output logic           axw0_wvalid,
  input  logic           axw0_wready,
  output logic [255:0]   axw0_wdata,
  output logic [31:0]    axw0_wstrb,
  output logic           axw0_wlast,
  input  logic           axw0_bvalid,
  output logic           axw0_bready,
  input  logic [3:0]     axw0_bid,
  input  logic [1:0]     axw0_bresp,

  // AXI4 write port 1
  output logic           axw1_awvalid,
  input  logic           axw1_awready,
  output logic [3:0]     axw1_awid,
  output logic [63:0]    axw1_awaddr,
  output logic [7:0]     axw1_awlen,
  output logic [2:0]     axw1_awsize,
  output logic [1:0]     axw1_awburst,
  output logic           axw1_wvalid,
  input  logic           axw1_wready,
  output logic [255:0]   axw1_wdata,
  output logic [31:0]    axw1_wstrb,
  output logic           axw1_wlast,
  input  logic           axw1_bvalid,
  output logic           axw1_bready,
  input  logic [3:0]     axw1_bid,
  input  logic [1:0]     axw1_bresp,

  // APB
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr
);

  import rsp_pkg::*;

  // clocks and resets
  logic                                     core_reset_n;
  logic                                     apb_reset_n;
  logic                                     apb_reset_core_n;
  logic [LANES-1:0]                         lane_reset_n;
  logic                                     core_open;
  logic                                     apb_open;
  logic [LANES-1:0]                         lane_clk;
  logic                                     crossbar_clk;
  logic                                     refill_clk;
  logic [1:0]                               write_clk;
  logic [LANES-1:0]                         lane_busy;
  logic                                     crossbar_term;
  logic [1:0]                               write_term;

  // registers
  logic                                     stream_enable;
  logic [ADDRESS_WIDTH-1:0]                 list_base;
  logic [4:0]                               list_shift;
  logic                                     invalidate_request;
  logic [QPN_WIDTH-1:0]                     invalidate_qpn;
  logic                                     invalidate_taken;
  logic                                     engine_idle;
  logic [STREAMS-1:0]                       fragment_event;
  logic [STREAMS-1:0]                       ingress_error;
  logic [1:0]                               burst_event;
  logic [1:0]                               write_error;
  logic                                     refill_event;
  logic                                     read_error;
  logic                                     miss_event;
  logic                                     eviction_event;

  // streams
  logic [STREAMS-1:0]                       lookup_request;
  logic [STREAMS*QPN_WIDTH-1:0]             lookup_qpn;
  logic [STREAMS-1:0]                       lookup_grant;
  logic [STREAMS-1:0]                       result_valid;
  logic [STREAMS-1:0]                       result_hit;
  logic [STREAMS*LANE_WIDTH-1:0]            result_lane;
  logic [STREAMS*SLOT_WIDTH-1:0]            result_slot;
  logic                                     entry_clear;
  logic [8:0]                               entry_clear_index;
  logic [STREAMS-1:0]                       miss_pending;
  logic [STREAMS*QPN_WIDTH-1:0]             miss_qpn;
  logic [STREAMS-1:0]                       resolve_valid;
  logic                                     resolve_new;
  logic [LANE_WIDTH-1:0]                    resolve_lane;
  logic [SLOT_WIDTH-1:0]                    resolve_slot;
  logic [STREAMS-1:0]                       resolve_busy;
  logic [STREAMS-1:0]                       busy_valid;
  logic [STREAMS*LANE_WIDTH-1:0]            busy_lane;
  logic [STREAMS*SLOT_WIDTH-1:0]            busy_slot;
  logic [STREAMS-1:0]                       stream_busy;

  // stage-3 beats
  logic [STREAMS-1:0]                       beat_valid;
  logic [STREAMS*LANE_WIDTH-1:0]            beat_lane;
  logic [STREAMS-1:0]                       beat_first;
  logic [STREAMS-1:0]                       beat_last;
  logic [STREAMS-1:0]                       beat_new;
  logic [STREAMS*SLOT_WIDTH-1:0]            beat_slot;
  logic [STREAMS*QPN_WIDTH-1:0]             beat_qpn;
  logic [STREAMS*OFFSET_WIDTH-1:0]          beat_offset;
  logic [STREAMS*LENGTH_WIDTH-1:0]          beat_length;
  logic [STREAMS-1:0]                       beat_last_frag;
  logic [STREAMS*DATA_WIDTH-1:0]            beat_data;
  logic [STREAMS-1:0]                       beat_take;

  // directory and allocator
  logic                                     access_request;
  logic                                     access_write;
  logic [8:0]                               access_index;
  logic [14:0]                              access_tag;
  logic [LANE_WIDTH-1:0]                    access_lane;
  logic [SLOT_WIDTH-1:0]                    access_slot;
  logic                                     access_grant;
  logic                                     read_valid;
  logic                                     read_entry_valid;
  logic [14:0]                              read_tag;
  logic [LANE_WIDTH-1:0]                    read_lane;
  logic [SLOT_WIDTH-1:0]                    read_slot;
  logic                                     remove_valid;
  logic [8:0]                               remove_index;
  logic                                     directory_busy;
  logic                                     allocator_busy;

  // lane inbound
  logic [LANES-1:0]                         in_valid;
  logic [LANES-1:0]                         in_first;
  logic [LANES-1:0]                         in_new;
  logic [LANES*SLOT_WIDTH-1:0]              in_slot;
  logic [LANES*QPN_WIDTH-1:0]               in_qpn;
  logic [LANES*OFFSET_WIDTH-1:0]            in_offset;
  logic [LANES*LENGTH_WIDTH-1:0]            in_length;
  logic [LANES-1:0]                         in_last_frag;
  logic [LANES*DATA_WIDTH-1:0]              in_data;
  logic [LANES-1:0]                         in_credit;
  logic [LANES-1:0]                         lane_inflight;
  logic                                     crossbar_busy;

  // lane refill
  logic [LANES-1:0]                         refill_valid;
  logic [LANES*QPN_WIDTH-1:0]               refill_qpn;
  logic [LANES*SLOT_WIDTH-1:0]              refill_slot;
  logic [LANES*WINDOW_NUMBER_WIDTH-1:0]     refill_window;
  logic [LANES-1:0]                         refill_ack;
  logic [LANES-1:0]                         entry_valid;
  logic [SLOT_WIDTH-1:0]                    entry_slot;
  logic [ENTRY_INDEX_WIDTH-1:0]             entry_index;
  logic [ADDRESS_WIDTH-1:0]                 entry_address;
  logic [SEGMENT_LENGTH_WIDTH-1:0]          entry_length;
  logic                                     entry_last;
  logic [LANES-1:0]                         lane_refill_busy;
  logic                                     refill_busy;

  // lane writes and status
  logic [LANES-1:0]                         aw_valid;
  logic [LANES*ADDRESS_WIDTH-1:0]           aw_address;
  logic [LANES*BURST_LENGTH_WIDTH-1:0]      aw_length;
  logic [LANES-1:0]                         aw_credit;
  logic [LANES-1:0]                         w_valid;
  logic [LANES*DATA_WIDTH-1:0]              w_data;
  logic [LANES*STROBE_WIDTH-1:0]            w_strobe;
  logic [LANES-1:0]                         w_last;
  logic [LANES-1:0]                         w_credit;
  logic [LANES-1:0]                         w_left;
  logic                                     arvalid_q;
  logic [1:0]                               awvalid_q;
  logic [1:0]                               wvalid_q;
  logic [LANES-1:0]                         lane_write_busy;
  logic [1:0]                               write_idle;
  logic [LANES-1:0]                         done_valid;
  logic [LANES*SLOT_WIDTH-1:0]              done_slot;
  logic [LANES-1:0]                         lane_idle;
  logic [LANES-1:0]                         error_list;
  logic                                     list_error;
  logic [LANES-1:0]                         error_order;

  // tie the top's own chains until stitching
  assign scan_out[4:0] = '0;

  // synchronize the resets
  rsp_reset_sync u_reset_sync (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .core_reset_n     (core_reset_n),
    .apb_reset_n      (apb_reset_n),
    .apb_reset_core_n (apb_reset_core_n),
    .lane_reset_n     (lane_reset_n)
  );

  // Every term below is a register output, so each root enable flop sees one cycle of
  // warning and the gate opens on the edge that needs it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane] = lane_inflight[lane] | ~lane_idle[lane] | lane_refill_busy[lane]
                      | refill_valid[lane] | lane_write_busy[lane] | aw_valid[lane] | w_valid[lane];
      for (int stream = 0; stream < STREAMS; stream++) begin
        if ((busy_valid[stream] && busy_lane[stream*LANE_WIDTH +: LANE_WIDTH] == 2'(lane))
            || (beat_valid[stream] && beat_lane[stream*LANE_WIDTH +: LANE_WIDTH] == 2'(lane))) begin
          lane_busy[lane] = 1'b1;
        end
      end
    end
  end

  assign crossbar_term = crossbar_busy | (|stream_busy);

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      write_term[port] = ~write_idle[port] | (|aw_valid[2*port +: 2]) | (|w_valid[2*port +: 2])
                       | ~(&lane_idle[2*port +: 2]);
    end
  end

  // AXI4 asks for the request valids low while the interface reset is low, and rst_n may fall at any
  // point of a cycle, ahead of the synchronized reset; so each valid register leaves through a gate of
  // the pin itself.
  assign axr_arvalid = arvalid_q & rst_n;
  assign axw0_awvalid = awvalid_q[0] & rst_n;
  assign axw0_wvalid = wvalid_q[0] & rst_n;
  assign axw1_awvalid = awvalid_q[1] & rst_n;
  assign axw1_wvalid = wvalid_q[1] & rst_n;

  // gate the clocks
  rsp_clock_ctrl u_clock_ctrl (
    .clk           (clk),
    .pclk          (pclk),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .apb_reset_n   (apb_reset_n),
    .ing_valid     (ing_valid),
    .lane_busy     (lane_busy),
    .crossbar_busy (crossbar_term),
    .refill_busy   (refill_busy),
    .write_busy    (write_term),
    .core_open     (core_open),
    .apb_open      (apb_open),
    .lane_clk      (lane_clk),
    .crossbar_clk  (crossbar_clk),
    .refill_clk    (refill_clk),
    .write_clk     (write_clk)
  );

  // registers
  assign engine_idle = ~(|stream_busy) & ~crossbar_busy & ~allocator_busy & ~directory_busy & ~refill_busy
                     & (&write_idle) & (&lane_idle);

  rsp_apb_regs u_apb_regs (
    .clk                (clk),
    .pclk               (pclk),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .core_open          (core_open),
    .apb_reset_n        (apb_reset_n),
    .apb_reset_core_n   (apb_reset_core_n),
    .apb_open           (apb_open),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .stream_enable      (stream_enable),
    .list_base          (list_base),
    .list_shift         (list_shift),
    .invalidate_request (invalidate_request),
    .invalidate_qpn     (invalidate_qpn),
    .invalidate_taken   (invalidate_taken),
    .engine_idle        (engine_idle),
    .fragment_event     (fragment_event),
    .burst_event        (burst_event),
    .refill_event       (refill_event),
    .miss_event         (miss_event),
    .eviction_event     (eviction_event),
    .error_event        ({|error_order, list_error, |ingress_error, |write_error, read_error})
  );

  // A failed window read is taken as all zero lengths, so it raises the list error with the read
  // error at once instead of when the lane drops the fragment.
  assign list_error = (|error_list) | read_error;

  // ingress streams
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    rsp_ingress u_ingress (
      .clk               (clk),
      .test_mode         (test_mode),
      .core_reset_n      (core_reset_n),
      .core_open         (core_open),
      .stream_enable     (stream_enable),
      .pin_valid         (ing_valid[stream]),
      .pin_ready         (ing_ready[stream]),
      .pin_first         (ing_first[stream]),
      .pin_data          (ing_data[stream*DATA_WIDTH +: DATA_WIDTH]),
      .pin_qpn           (ing_qpn[stream*QPN_WIDTH +: QPN_WIDTH]),
      .pin_offset        (ing_offset[stream*OFFSET_WIDTH +: OFFSET_WIDTH]),
      .pin_length        (ing_length[stream*LENGTH_WIDTH +: LENGTH_WIDTH]),
      .pin_last_frag     (ing_last_frag[stream]),
      .lookup_request    (lookup_request[stream]),
      .lookup_qpn        (lookup_qpn[stream*QPN_WIDTH +: QPN_WIDTH]),
      .lookup_grant      (lookup_grant[stream]),
      .result_valid      (result_valid[stream]),
      .result_hit        (result_hit[stream]),
      .result_lane       (result_lane[stream*LANE_WIDTH +: LANE_WIDTH]),
      .result_slot       (result_slot[stream*SLOT_WIDTH +: SLOT_WIDTH]),
      .entry_clear       (entry_clear),
      .entry_clear_index (entry_clear_index),
      .miss_pending      (miss_pending[stream]),
      .miss_qpn          (miss_qpn[stream*QPN_WIDTH +: QPN_WIDTH]),
      .resolve_valid     (resolve_valid[stream]),
      .resolve_new       (resolve_new),
      .resolve_lane      (resolve_lane),
      .resolve_slot      (resolve_slot),
      .resolve_busy      (resolve_busy[stream]),
      .busy_valid        (busy_valid[stream]),
      .busy_lane         (busy_lane[stream*LANE_WIDTH +: LANE_WIDTH]),
      .busy_slot         (busy_slot[stream*SLOT_WIDTH +: SLOT_WIDTH]),
      .beat_valid        (beat_valid[stream]),
      .beat_lane         (beat_lane[stream*LANE_WIDTH +: LANE_WIDTH]),
      .beat_first        (beat_first[stream]),
      .beat_last         (beat_last[stream]),
      .beat_new          (beat_new[stream]),
      .beat_slot         (beat_slot[stream*SLOT_WIDTH +: SLOT_WIDTH]),
      .beat_qpn          (beat_qpn[stream*QPN_WIDTH +: QPN_WIDTH]),
      .beat_offset       (beat_offset[stream*OFFSET_WIDTH +: OFFSET_WIDTH]),
      .beat_length       (beat_length[stream*LENGTH_WIDTH +: LENGTH_WIDTH]),
      .beat_last_frag    (beat_last_frag[stream]),
      .beat_data         (beat_data[stream*DATA_WIDTH +: DATA_WIDTH]),
      .beat_take         (beat_take[stream]),
      .stream_busy       (stream_busy[stream]),
      .fragment_event    (fragment_event[stream]),
      .error_event       (ingress_error[stream])
    );
  end

  // directory
  rsp_directory u_directory (
    .clk               (clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .core_open         (core_open),
    .lookup_request    (lookup_request),
    .lookup_qpn        (lookup_qpn),
    .lookup_grant      (lookup_grant),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_lane       (result_lane),
    .result_slot       (result_slot),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_tag        (access_tag),
    .access_lane       (access_lane),
    .access_slot       (access_slot),
    .access_grant      (access_grant),
    .read_valid        (read_valid),
    .read_entry_valid  (read_entry_valid),
    .read_tag          (read_tag),
    .read_lane         (read_lane),
    .read_slot         (read_slot),
    .remove_valid      (remove_valid),
    .remove_index      (remove_index),
    .entry_clear       (entry_clear),
    .entry_clear_index (entry_clear_index),
    .directory_busy    (directory_busy)
  );

  // slot allocation
  rsp_slot_alloc u_slot_alloc (
    .clk                (clk),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .core_open          (core_open),
    .miss_pending       (miss_pending),
    .miss_qpn           (miss_qpn),
    .resolve_busy       (resolve_busy),
    .resolve_valid      (resolve_valid),
    .resolve_new        (resolve_new),
    .resolve_lane       (resolve_lane),
    .resolve_slot       (resolve_slot),
    .busy_valid         (busy_valid),
    .busy_lane          (busy_lane),
    .busy_slot          (busy_slot),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_tag         (access_tag),
    .access_lane        (access_lane),
    .access_slot        (access_slot),
    .access_grant       (access_grant),
    .read_valid         (read_valid),
    .read_entry_valid   (read_entry_valid),
    .read_tag           (read_tag),
    .read_lane          (read_lane),
    .read_slot          (read_slot),
    .remove_valid       (remove_valid),
    .remove_index       (remove_index),
    .invalidate_request (invalidate_request),
    .invalidate_qpn     (invalidate_qpn),
    .invalidate_taken   (invalidate_taken),
    .miss_event         (miss_event),
    .eviction_event     (eviction_event),
    .allocator_busy     (allocator_busy)
  );

  // crossbar
  rsp_xbar u_xbar (
    .clk            (crossbar_clk),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .beat_valid     (beat_valid),
    .beat_lane      (beat_lane),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_new       (beat_new),
    .beat_slot      (beat_slot),
    .beat_qpn       (beat_qpn),
    .beat_offset    (beat_offset),
    .beat_length    (beat_length),
    .beat_last_frag (beat_last_frag),
    .beat_data      (beat_data),
    .beat_take      (beat_take),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_new         (in_new),
    .in_slot        (in_slot),
    .in_qpn         (in_qpn),
    .in_offset      (in_offset),
    .in_length      (in_length),
    .in_last_frag   (in_last_frag),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .lane_inflight  (lane_inflight),
    .crossbar_busy  (crossbar_busy)
  );

  // refill
  rsp_refill u_refill (
    .clk              (refill_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .core_reset_n     (core_reset_n),
    .list_base        (list_base),
    .list_shift       (list_shift),
    .refill_valid     (refill_valid),
    .refill_qpn       (refill_qpn),
    .refill_slot      (refill_slot),
    .refill_window    (refill_window),
    .refill_ack       (refill_ack),
    .entry_valid      (entry_valid),
    .entry_slot       (entry_slot),
    .entry_index      (entry_index),
    .entry_address    (entry_address),
    .entry_length     (entry_length),
    .entry_last       (entry_last),
    .axr_arvalid      (arvalid_q),
    .axr_arready      (axr_arready),
    .axr_arid         (axr_arid),
    .axr_araddr       (axr_araddr),
    .axr_arlen        (axr_arlen),
    .axr_arsize       (axr_arsize),
    .axr_arburst      (axr_arburst),
    .axr_rvalid       (axr_rvalid),
    .axr_rready       (axr_rready),
    .axr_rid          (axr_rid),
    .axr_rdata        (axr_rdata),
    .axr_rresp        (axr_rresp),
    .axr_rlast        (axr_rlast),
    .lane_refill_busy (lane_refill_busy),
    .refill_busy      (refill_busy),
    .refill_event     (refill_event),
    .error_event      (read_error)
  );

  // write ports
  rsp_write_arb u_write_arb0 (
    .clk             (write_clk[0]),
    .test_mode       (test_mode),
    .core_reset_n    (core_reset_n),
    .aw_valid        (aw_valid[1:0]),
    .aw_address      (aw_address[0 +: 2*ADDRESS_WIDTH]),
    .aw_length       (aw_length[0 +: 2*BURST_LENGTH_WIDTH]),
    .aw_credit       (aw_credit[1:0]),
    .w_valid         (w_valid[1:0]),
    .w_data          (w_data[0 +: 2*DATA_WIDTH]),
    .w_strobe        (w_strobe[0 +: 2*STROBE_WIDTH]),
    .w_last          (w_last[1:0]),
    .w_credit        (w_credit[1:0]),
    .w_left          (w_left[1:0]),
    .port            (1'b0),
    .awvalid         (awvalid_q[0]),
    .awready         (axw0_awready),
    .awid            (axw0_awid),
    .awaddr          (axw0_awaddr),
    .awlen           (axw0_awlen),
    .awsize          (axw0_awsize),
    .awburst         (axw0_awburst),
    .wvalid          (wvalid_q[0]),
    .wready          (axw0_wready),
    .wdata           (axw0_wdata),
    .wstrb           (axw0_wstrb),
    .wlast           (axw0_wlast),
    .bvalid          (axw0_bvalid),
    .bready          (axw0_bready),
    .bid             (axw0_bid),
    .bresp           (axw0_bresp),
    .lane_write_busy (lane_write_busy[1:0]),
    .write_idle      (write_idle[0]),
    .burst_event     (burst_event[0]),
    .error_event     (write_error[0])
  );

  rsp_write_arb u_write_arb1 (
    .clk             (write_clk[1]),
    .test_mode       (test_mode),
    .core_reset_n    (core_reset_n),
    .aw_valid        (aw_valid[3:2]),
    .aw_address      (aw_address[2*ADDRESS_WIDTH +: 2*ADDRESS_WIDTH]),
    .aw_length       (aw_length[2*BURST_LENGTH_WIDTH +: 2*BURST_LENGTH_WIDTH]),
    .aw_credit       (aw_credit[3:2]),
    .w_valid         (w_valid[3:2]),
    .w_data          (w_data[2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .w_strobe        (w_strobe[2*STROBE_WIDTH +: 2*STROBE_WIDTH]),
    .w_last          (w_last[3:2]),
    .w_credit        (w_credit[3:2]),
    .w_left          (w_left[3:2]),
    .port            (1'b1),
    .awvalid         (awvalid_q[1]),
    .awready         (axw1_awready),
    .awid            (axw1_awid),
    .awaddr          (axw1_awaddr),
    .awlen           (axw1_awlen),
    .awsize          (axw1_awsize),
    .awburst         (axw1_awburst),
    .wvalid          (wvalid_q[1]),
    .wready          (axw1_wready),
    .wdata           (axw1_wdata),
    .wstrb           (axw1_wstrb),
    .wlast           (axw1_wlast),
    .bvalid          (axw1_bvalid),
    .bready          (axw1_bready),
    .bid             (axw1_bid),
    .bresp           (axw1_bresp),
    .lane_write_busy (lane_write_busy[3:2]),
    .write_idle      (write_idle[1]),
    .burst_event     (burst_event[1]),
    .error_event     (write_error[1])
  );

  // lane 0
  rsp_lane u_lane0 (
    .clk           (lane_clk[0]),
    .rst_n         (lane_reset_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8:5]),
    .scan_out      (scan_out[8:5]),
    .in_valid      (in_valid[0]),
    .in_first      (in_first[0]),
    .in_new        (in_new[0]),
    .in_slot       (in_slot[0*SLOT_WIDTH +: SLOT_WIDTH]),
    .in_qpn        (in_qpn[0*QPN_WIDTH +: QPN_WIDTH]),
    .in_offset     (in_offset[0*OFFSET_WIDTH +: OFFSET_WIDTH]),
    .in_length     (in_length[0*LENGTH_WIDTH +: LENGTH_WIDTH]),
    .in_last_frag  (in_last_frag[0]),
    .in_data       (in_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .in_credit     (in_credit[0]),
    .refill_valid  (refill_valid[0]),
    .refill_qpn    (refill_qpn[0*QPN_WIDTH +: QPN_WIDTH]),
    .refill_slot   (refill_slot[0*SLOT_WIDTH +: SLOT_WIDTH]),
    .refill_window (refill_window[0*WINDOW_NUMBER_WIDTH +: WINDOW_NUMBER_WIDTH]),
    .refill_ack    (refill_ack[0]),
    .entry_valid   (entry_valid[0]),
    .entry_slot    (entry_slot),
    .entry_index   (entry_index),
    .entry_address (entry_address),
    .entry_length  (entry_length),
    .entry_last    (entry_last),
    .aw_valid      (aw_valid[0]),
    .aw_address    (aw_address[0*ADDRESS_WIDTH +: ADDRESS_WIDTH]),
    .aw_length     (aw_length[0*BURST_LENGTH_WIDTH +: BURST_LENGTH_WIDTH]),
    .aw_credit     (aw_credit[0]),
    .w_valid       (w_valid[0]),
    .w_data        (w_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .w_strobe      (w_strobe[0*STROBE_WIDTH +: STROBE_WIDTH]),
    .w_last        (w_last[0]),
    .w_credit      (w_credit[0]),
    .w_left        (w_left[0]),
    .done_valid    (done_valid[0]),
    .done_slot     (done_slot[0*SLOT_WIDTH +: SLOT_WIDTH]),
    .lane_idle     (lane_idle[0]),
    .error_list    (error_list[0]),
    .error_order   (error_order[0])
  );

  // lane 1
  rsp_lane u_lane1 (
    .clk           (lane_clk[1]),
    .rst_n         (lane_reset_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[12:9]),
    .scan_out      (scan_out[12:9]),
    .in_valid      (in_valid[1]),
    .in_first      (in_first[1]),
    .in_new        (in_new[1]),
    .in_slot       (in_slot[1*SLOT_WIDTH +: SLOT_WIDTH]),
    .in_qpn        (in_qpn[1*QPN_WIDTH +: QPN_WIDTH]),
    .in_offset     (in_offset[1*OFFSET_WIDTH +: OFFSET_WIDTH]),
    .in_length     (in_length[1*LENGTH_WIDTH +: LENGTH_WIDTH]),
    .in_last_frag  (in_last_frag[1]),
    .in_data       (in_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .in_credit     (in_credit[1]),
    .refill_valid  (refill_valid[1]),
    .refill_qpn    (refill_qpn[1*QPN_WIDTH +: QPN_WIDTH]),
    .refill_slot   (refill_slot[1*SLOT_WIDTH +: SLOT_WIDTH]),
    .refill_window (refill_window[1*WINDOW_NUMBER_WIDTH +: WINDOW_NUMBER_WIDTH]),
    .refill_ack    (refill_ack[1]),
    .entry_valid   (entry_valid[1]),
    .entry_slot    (entry_slot),
    .entry_index   (entry_index),
    .entry_address (entry_address),
    .entry_length  (entry_length),
    .entry_last    (entry_last),
    .aw_valid      (aw_valid[1]),
    .aw_address    (aw_address[1*ADDRESS_WIDTH +: ADDRESS_WIDTH]),
    .aw_length     (aw_length[1*BURST_LENGTH_WIDTH +: BURST_LENGTH_WIDTH]),
    .aw_credit     (aw_credit[1]),
    .w_valid       (w_valid[1]),
    .w_data        (w_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .w_strobe      (w_strobe[1*STROBE_WIDTH +: STROBE_WIDTH]),
    .w_last        (w_last[1]),
    .w_credit      (w_credit[1]),
    .w_left        (w_left[1]),
    .done_valid    (done_valid[1]),
    .done_slot     (done_slot[1*SLOT_WIDTH +: SLOT_WIDTH]),
    .lane_idle     (lane_idle[1]),
    .error_list    (error_list[1]),
    .error_order   (error_order[1])
  );

  // lane 2
  rsp_lane u_lane2 (
    .clk           (lane_clk[2]),
    .rst_n         (lane_reset_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[16:13]),
    .scan_out      (scan_out[16:13]),
    .in_valid      (in_valid[2]),
    .in_first      (in_first[2]),
    .in_new        (in_new[2]),
    .in_slot       (in_slot[2*SLOT_WIDTH +: SLOT_WIDTH]),
    .in_qpn        (in_qpn[2*QPN_WIDTH +: QPN_WIDTH]),
    .in_offset     (in_offset[2*OFFSET_WIDTH +: OFFSET_WIDTH]),
    .in_length     (in_length[2*LENGTH_WIDTH +: LENGTH_WIDTH]),
    .in_last_frag  (in_last_frag[2]),
    .in_data       (in_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .in_credit     (in_credit[2]),
    .refill_valid  (refill_valid[2]),
    .refill_qpn    (refill_qpn[2*QPN_WIDTH +: QPN_WIDTH]),
    .refill_slot   (refill_slot[2*SLOT_WIDTH +: SLOT_WIDTH]),
    .refill_window (refill_window[2*WINDOW_NUMBER_WIDTH +: WINDOW_NUMBER_WIDTH]),
    .refill_ack    (refill_ack[2]),
    .entry_valid   (entry_valid[2]),
    .entry_slot    (entry_slot),
    .entry_index   (entry_index),
    .entry_address (entry_address),
    .entry_length  (entry_length),
    .entry_last    (entry_last),
    .aw_valid      (aw_valid[2]),
    .aw_address    (aw_address[2*ADDRESS_WIDTH +: ADDRESS_WIDTH]),
    .aw_length     (aw_length[2*BURST_LENGTH_WIDTH +: BURST_LENGTH_WIDTH]),
    .aw_credit     (aw_credit[2]),
    .w_valid       (w_valid[2]),
    .w_data        (w_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .w_strobe      (w_strobe[2*STROBE_WIDTH +: STROBE_WIDTH]),
    .w_last        (w_last[2]),
    .w_credit      (w_credit[2]),
    .w_left        (w_left[2]),
    .done_valid    (done_valid[2]),
    .done_slot     (done_slot[2*SLOT_WIDTH +: SLOT_WIDTH]),
    .lane_idle     (lane_idle[2]),
    .error_list    (error_list[2]),
    .error_order   (error_order[2])
  );

  // lane 3
  rsp_lane u_lane3 (
    .clk           (lane_clk[3]),
    .rst_n         (lane_reset_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[20:17]),
    .scan_out      (scan_out[20:17]),
    .in_valid      (in_valid[3]),
    .in_first      (in_first[3]),
    .in_new        (in_new[3]),
    .in_slot       (in_slot[3*SLOT_WIDTH +: SLOT_WIDTH]),
    .in_qpn        (in_qpn[3*QPN_WIDTH +: QPN_WIDTH]),
    .in_offset     (in_offset[3*OFFSET_WIDTH +: OFFSET_WIDTH]),
    .in_length     (in_length[3*LENGTH_WIDTH +: LENGTH_WIDTH]),
    .in_last_frag  (in_last_frag[3]),
    .in_data       (in_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .in_credit     (in_credit[3]),
    .refill_valid  (refill_valid[3]),
    .refill_qpn    (refill_qpn[3*QPN_WIDTH +: QPN_WIDTH]),
    .refill_slot   (refill_slot[3*SLOT_WIDTH +: SLOT_WIDTH]),
    .refill_window (refill_window[3*WINDOW_NUMBER_WIDTH +: WINDOW_NUMBER_WIDTH]),
    .refill_ack    (refill_ack[3]),
    .entry_valid   (entry_valid[3]),
    .entry_slot    (entry_slot),
    .entry_index   (entry_index),
    .entry_address (entry_address),
    .entry_length  (entry_length),
    .entry_last    (entry_last),
    .aw_valid      (aw_valid[3]),
    .aw_address    (aw_address[3*ADDRESS_WIDTH +: ADDRESS_WIDTH]),
    .aw_length     (aw_length[3*BURST_LENGTH_WIDTH +: BURST_LENGTH_WIDTH]),
    .aw_credit     (aw_credit[3]),
    .w_valid       (w_valid[3]),
    .w_data        (w_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .w_strobe      (w_strobe[3*STROBE_WIDTH +: STROBE_WIDTH]),
    .w_last        (w_last[3]),
    .w_credit      (w_credit[3]),
    .w_left        (w_left[3]),
    .done_valid    (done_valid[3]),
    .done_slot     (done_slot[3*SLOT_WIDTH +: SLOT_WIDTH]),
    .lane_idle     (lane_idle[3]),
    .error_list    (error_list[3]),
    .error_order   (error_order[3])
  );

endmodule
