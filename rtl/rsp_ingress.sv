// Ingress stream, stages 1 to 3
module rsp_ingress (
  input  logic                                   clk,
  input  logic                                   test_mode,
  input  logic                                   core_reset_n,
  input  logic                                   core_open,
  input  logic                                   stream_enable,

  // pins
  input  logic                                   pin_valid,
  output logic                                   pin_ready,
  input  logic                                   pin_first,
  input  logic [rsp_pkg::DATA_WIDTH-1:0]         pin_data,
  input  logic [rsp_pkg::QPN_WIDTH-1:0]          pin_qpn,
  input  logic [rsp_pkg::OFFSET_WIDTH-1:0]       pin_offset,
  input  logic [rsp_pkg::LENGTH_WIDTH-1:0]       pin_length,
  input  logic                                   pin_last_frag,

  // directory lookup
  output logic                                   lookup_request,
  output logic [rsp_pkg::QPN_WIDTH-1:0]          lookup_qpn,
  input  logic                                   lookup_grant,
  input  logic                                   result_valid,
  input  logic                                   result_hit,
  input  logic [rsp_pkg::LANE_WIDTH-1:0]         result_lane,
  input  logic [rsp_pkg::SLOT_WIDTH-1:0]         result_slot,
  input  logic                                   entry_clear,
  input  logic [8:0]                             entry_clear_index,

  // miss resolution
  output logic                                   miss_pending,
  output logic [rsp_pkg::QPN_WIDTH-1:0]          miss_qpn,
  input  logic                                   resolve_valid,
  input  logic                                   resolve_new,
  input  logic [rsp_pkg::LANE_WIDTH-1:0]         resolve_lane,
  input  logic [rsp_pkg::SLOT_WIDTH-1:0]         resolve_slot,
  output logic                                   resolve_busy,

  // slot busy increment
  output logic                                   busy_valid,
  output logic [rsp_pkg::LANE_WIDTH-1:0]         busy_lane,
  output logic [rsp_pkg::SLOT_WIDTH-1:0]         busy_slot,

  // crossbar side of stage 3
  output logic                                   beat_valid,
  output logic [rsp_pkg::LANE_WIDTH-1:0]         beat_lane,
  output logic                                   beat_first,
  output logic                                   beat_last,
  output logic                                   beat_new,
  output logic [rsp_pkg::SLOT_WIDTH-1:0]         beat_slot,
  output logic [rsp_pkg::QPN_WIDTH-1:0]          beat_qpn,
  output logic [rsp_pkg::OFFSET_WIDTH-1:0]       beat_offset,
  output logic [rsp_pkg::LENGTH_WIDTH-1:0]       beat_length,
  output logic                                   beat_last_frag,
  output logic [rsp_pkg::DATA_WIDTH-1:0]         beat_data,
  input  logic                                   beat_take,

  // status
  output logic                                   stream_busy,
  output logic                                   fragment_event,
  output logic                                   error_event
);

  import rsp_pkg::*;

  // beat as it travels through stages 1 to 3
  typedef struct packed {
    logic                      first;
    logic [QPN_WIDTH-1:0]      qpn;
    logic [OFFSET_WIDTH-1:0]   offset;
    logic [LENGTH_WIDTH-1:0]   length;
    logic                      last_frag;
    logic [DATA_WIDTH-1:0]     data;
  } beat_t;

  // lookup result waiting for its first beat
  typedef struct packed {
    logic                      resolved;
    logic                      fresh;
    logic [LANE_WIDTH-1:0]     lane;
    logic [SLOT_WIDTH-1:0]     slot;
  } result_t;

  logic                        gated_clk;
  logic                        gate_enable;

  logic                        ready_q;
  logic                        ready_target;
  logic                        ready_idle_target;
  logic [6:0]                  pin_remaining;
  logic [6:0]                  pin_remaining_next;
  logic [7:0]                  pin_length_beats;
  logic                        pin_length_bad;
  logic                        accept;
  beat_t                       pin_beat;

  logic                        stage1_valid;
  beat_t                       stage1;
  logic                        stage1_issued;
  logic                        skid_valid;
  beat_t                       skid;

  logic                        stage2_valid;
  beat_t                       stage2;
  logic                        stage2_last;
  logic                        stage3_valid;
  beat_t                       stage3;
  logic                        stage3_last;

  logic [6:0]                  remaining;
  logic                        fragment_open;
  logic [7:0]                  length_beats;
  logic                        length_bad;
  logic                        effective_first;
  logic                        drop;
  logic                        last_beat;
  logic                        stage1_leave;
  logic                        stage1_load;
  logic                        skid_load;
  logic                        stage2_load;
  logic                        stage3_load;
  logic                        stage1_clk;
  logic                        skid_clk;
  logic                        stage2_clk;
  logic                        stage3_clk;
  logic                        stage1_forward;
  logic                        stage2_accept;
  logic                        stage3_accept;
  logic                        issue;
  logic                        skip;

  logic                        recent_valid;
  logic                        found_valid;
  logic [QPN_WIDTH-1:0]        found_qpn;
  logic [QPN_WIDTH-1:0]        recent_qpn;
  logic [LANE_WIDTH-1:0]       recent_lane;
  logic [SLOT_WIDTH-1:0]       recent_slot;

  logic                        lookup2_valid;
  logic                        lookup2_skip;
  logic [QPN_WIDTH-1:0]        lookup2_qpn;
  logic [LANE_WIDTH-1:0]       lookup2_lane;
  logic [SLOT_WIDTH-1:0]       lookup2_slot;
  logic                        stage3_result_valid;
  logic                        stage3_result_hit;
  logic                        stage3_result_clear;
  logic                        issue_cleared;
  logic                        older_unresolved;
  logic                        result_trusted;
  logic [LANE_WIDTH-1:0]       stage3_result_lane;
  logic [SLOT_WIDTH-1:0]       stage3_result_slot;

  result_t                     results [4];
  logic [1:0]                  result_head;
  logic [1:0]                  result_tail;
  logic [2:0]                  result_count;
  result_t                     head;
  logic                        head_valid;
  logic                        result_pop;

  logic [LANE_WIDTH-1:0]       fragment_lane;
  logic [SLOT_WIDTH-1:0]       fragment_slot;
  logic                        pending_valid;
  logic [LANE_WIDTH-1:0]       pending_lane;
  logic [SLOT_WIDTH-1:0]       pending_slot;

  // Count the beats still owed to the fragment open at the pins, as stage 1 will count them, so that
  // with ENABLE at 0 only first beats are refused and a fragment whose first beat was taken is taken whole.
  assign pin_length_beats = 8'((14'(pin_length) + 14'd31) >> 5);
  assign pin_length_bad = (pin_length == 13'd0) | (pin_length > 13'd4096);

  always_comb begin
    pin_remaining_next = pin_remaining;
    if (accept) begin
      if (pin_remaining != 7'd0) begin
        pin_remaining_next = pin_remaining - 7'd1;
      end else if (pin_first && !pin_length_bad) begin
        pin_remaining_next = 7'(pin_length_beats - 8'd1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      pin_remaining <= 7'd0;
    end else begin
      pin_remaining <= pin_remaining_next;
    end
  end

  assign ready_target = core_reset_n & (stream_enable | (pin_remaining_next != 7'd0));

  // open the stream's clock on a pin valid or any beat held; without a beat taken, ready follows
  // the registered count alone
  assign ready_idle_target = core_reset_n & (stream_enable | (pin_remaining != 7'd0));
  assign gate_enable = pin_valid | skid_valid | stage1_valid | stage2_valid | stage3_valid
                     | lookup2_valid | pending_valid | busy_valid | found_valid | (result_count != 3'd0)
                     | (ready_q ^ ready_idle_target) | core_open | entry_clear | issue_cleared;

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // collect the pin fields
  assign pin_beat = '{
    first:     pin_first,
    qpn:       pin_qpn,
    offset:    pin_offset,
    length:    pin_length,
    last_frag: pin_last_frag,
    data:      pin_data
  };
  assign accept = pin_valid & ready_q;
  assign pin_ready = ready_q;

  // classify the stage-1 beat
  assign fragment_open = remaining != 7'd0;
  assign length_beats = 8'((14'(stage1.length) + 14'd31) >> 5);
  assign length_bad = (stage1.length == 13'd0) | (stage1.length > 13'd4096);
  assign effective_first = stage1.first & ~fragment_open & ~length_bad;
  assign drop = ~fragment_open & (~stage1.first | length_bad);
  assign last_beat = fragment_open ? (remaining == 7'd1) : (length_beats == 8'd1);

  // skip the directory for a repeated queue pair
  assign skip = recent_valid & (recent_qpn == stage1.qpn);
  assign lookup_request = stage1_valid & effective_first & ~stage1_issued & ~skip;
  assign lookup_qpn = stage1.qpn;
  assign issue = stage1_valid & effective_first & ~stage1_issued & (skip | lookup_grant);

  // advance the pipeline
  assign stage3_accept = ~stage3_valid | beat_take;
  assign stage2_accept = ~stage2_valid | stage3_accept;
  assign stage1_forward = stage1_valid & ~drop & stage2_accept
                        & (~effective_first | stage1_issued | issue);
  assign stage1_leave = stage1_forward | (stage1_valid & drop);

  // hold ready while the skid buffer is free
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_issued <= 1'b0;
    end else begin
      if (!stage1_valid || stage1_leave) begin
        stage1_valid <= skid_valid | accept;
        stage1_issued <= 1'b0;
        skid_valid <= 1'b0;
        ready_q <= ready_target;
      end else begin
        stage1_issued <= stage1_issued | issue;
        skid_valid <= skid_valid | accept;
        ready_q <= ready_target & ~(skid_valid | accept);
      end
    end
  end

  // Each beat register has its own clock gate opened by its load, so the stall chain ends
  // at one gate enable instead of fanning out to 334 enables.
  assign stage1_load = (~stage1_valid | stage1_leave) & (skid_valid | accept);
  assign skid_load = stage1_valid & ~stage1_leave & accept;
  assign stage2_load = stage2_accept & stage1_forward;
  assign stage3_load = stage3_accept & stage2_valid;

  rsp_clock_gate u_stage1_gate (
    .clk         (gated_clk),
    .enable      (stage1_load),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  rsp_clock_gate u_skid_gate (
    .clk         (gated_clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  rsp_clock_gate u_stage2_gate (
    .clk         (gated_clk),
    .enable      (stage2_load),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  rsp_clock_gate u_stage3_gate (
    .clk         (gated_clk),
    .enable      (stage3_load),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  // load the stage-1 and skid beats
  always_ff @(posedge stage1_clk) begin
    stage1 <= skid_valid ? skid : pin_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid <= pin_beat;
  end

  // track the open fragment
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      remaining <= 7'd0;
    end else if (stage1_forward) begin
      if (fragment_open) begin
        remaining <= remaining - 7'd1;
      end else begin
        remaining <= 7'(length_beats - 8'd1);
      end
    end
  end

  assign fragment_event = stage1_forward & effective_first;
  assign error_event = stage1_leave & (fragment_open ? stage1.first : (stage1.first & length_bad));

  // register the stage-2 and stage-3 beats
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (stage2_accept) begin
        stage2_valid <= stage1_forward;
      end
      if (stage3_accept) begin
        stage3_valid <= stage2_valid;
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2 <= stage1;
    stage2.first <= effective_first;
    stage2_last <= last_beat;
  end

  always_ff @(posedge stage3_clk) begin
    stage3 <= stage2;
    stage3_last <= stage2_last;
  end

  // carry the lookup through stage 2
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      lookup2_valid <= 1'b0;
    end else begin
      lookup2_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      lookup2_skip <= skip;
      lookup2_qpn <= stage1.qpn;
      lookup2_lane <= recent_lane;
      lookup2_slot <= recent_slot;
    end
  end

  // form the stage-3 result
  assign stage3_result_valid = lookup2_valid & (lookup2_skip | result_valid);
  assign stage3_result_hit = lookup2_skip | result_hit;
  assign stage3_result_lane = lookup2_skip ? lookup2_lane : result_lane;
  assign stage3_result_slot = lookup2_skip ? lookup2_slot : result_slot;

  // find a miss still waiting ahead of this result
  // The distance from the head is taken modulo the queue's four entries, as its pointers wrap.
  always_comb begin
    older_unresolved = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if ({1'b0, 2'(2'(index) - result_head)} < result_count && !results[index].resolved) begin
        older_unresolved = 1'b1;
      end
    end
  end

  // Note a write to the stage-1 entry in every cycle, so a last-lookup hit issued in that cycle
  // is caught a cycle later without the write reaching the late issue logic.
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      issue_cleared <= 1'b0;
    end else begin
      issue_cleared <= entry_clear & (stage1.qpn[8:0] == entry_clear_index);
    end
  end

  // A hit behind a waiting miss is sent to the allocator instead, because that miss may evict the
  // entry and waits for the slot that the hit would mark busy. A hit whose entry is written between
  // its read and its compare read a stale entry and goes to the allocator too.
  assign stage3_result_clear = (entry_clear & (lookup2_qpn[8:0] == entry_clear_index)) | issue_cleared;
  assign result_trusted = stage3_result_hit & ~stage3_result_clear & ~older_unresolved;

  // hold a directory hit for a cycle, off the compare path
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= stage3_result_valid & result_trusted & ~lookup2_skip;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_result_valid) begin
      found_qpn <= lookup2_qpn;
    end
  end

  // keep the last queue pair looked up, any write to its entry clearing it
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      recent_valid <= 1'b0;
    end else if (entry_clear && recent_qpn[8:0] == entry_clear_index) begin
      recent_valid <= 1'b0;
    end else if (resolve_valid) begin
      recent_valid <= 1'b1;
    end else if (found_valid) begin
      recent_valid <= ~(entry_clear & (found_qpn[8:0] == entry_clear_index));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (resolve_valid) begin
      recent_qpn <= stage3.qpn;
      recent_lane <= resolve_lane;
      recent_slot <= resolve_slot;
    end else if (found_valid) begin
      recent_qpn <= found_qpn;
      recent_lane <= busy_lane;
      recent_slot <= busy_slot;
    end
  end

  // queue results in first-beat order
  assign head = results[result_head];
  assign head_valid = result_count != 3'd0;
  assign result_pop = beat_take & stage3.first;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      result_head <= 2'd0;
      result_tail <= 2'd0;
      result_count <= 3'd0;
    end else begin
      if (stage3_result_valid) begin
        result_tail <= result_tail + 2'd1;
      end
      if (result_pop) begin
        result_head <= result_head + 2'd1;
      end
      result_count <= result_count + 3'(stage3_result_valid) - 3'(result_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_result_valid) begin
      results[result_tail].resolved <= result_trusted;
      results[result_tail].fresh <= 1'b0;
      results[result_tail].lane <= stage3_result_lane;
      results[result_tail].slot <= stage3_result_slot;
    end
    if (resolve_valid) begin
      results[result_head].resolved <= 1'b1;
      results[result_head].fresh <= resolve_new;
      results[result_head].lane <= resolve_lane;
      results[result_head].slot <= resolve_slot;
    end
  end

  // offer the unresolved head to the allocator
  assign miss_pending = stage3_valid & stage3.first & head_valid & ~head.resolved;
  assign miss_qpn = stage3.qpn;

  // count a resolved miss once the stream's own hit port is free
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      pending_valid <= 1'b0;
      busy_valid <= 1'b0;
    end else begin
      busy_valid <= (stage3_result_valid & result_trusted) | pending_valid;
      if (resolve_valid) begin
        pending_valid <= 1'b1;
      end else if (!(stage3_result_valid && result_trusted)) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_result_valid && result_trusted) begin
      busy_lane <= stage3_result_lane;
      busy_slot <= stage3_result_slot;
    end else begin
      busy_lane <= pending_lane;
      busy_slot <= pending_slot;
    end
    if (resolve_valid) begin
      pending_lane <= resolve_lane;
      pending_slot <= resolve_slot;
    end
  end

  assign resolve_busy = pending_valid;

  // remember the lane and slot of the open fragment
  always_ff @(posedge gated_clk) begin
    if (beat_take && stage3.first) begin
      fragment_lane <= head.lane;
      fragment_slot <= head.slot;
    end
  end

  // present stage 3 to the crossbar
  assign beat_valid = stage3_valid & (~stage3.first | (head_valid & head.resolved));
  assign beat_lane = stage3.first ? head.lane : fragment_lane;
  assign beat_first = stage3.first;
  assign beat_last = stage3_last;
  assign beat_new = head.fresh;
  assign beat_slot = stage3.first ? head.slot : fragment_slot;
  assign beat_qpn = stage3.qpn;
  assign beat_offset = stage3.offset;
  assign beat_length = stage3.length;
  assign beat_last_frag = stage3.last_frag;
  assign beat_data = stage3.data;

  assign stream_busy = skid_valid | stage1_valid | stage2_valid | stage3_valid | lookup2_valid
                     | (result_count != 3'd0) | pending_valid | busy_valid | fragment_open;

endmodule
