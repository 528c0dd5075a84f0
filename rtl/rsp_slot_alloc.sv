// Slot allocation and miss handling
module rsp_slot_alloc (
  input  logic                                            clk,
  input  logic                                            test_mode,
  input  logic                                            core_reset_n,
  input  logic                                            core_open,

  // misses waiting at the stream heads
  input  logic [rsp_pkg::STREAMS-1:0]                     miss_pending,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::QPN_WIDTH-1:0]  miss_qpn,
  input  logic [rsp_pkg::STREAMS-1:0]                     resolve_busy,
  output logic [rsp_pkg::STREAMS-1:0]                     resolve_valid,
  output logic                                            resolve_new,
  output logic [rsp_pkg::LANE_WIDTH-1:0]                  resolve_lane,
  output logic [rsp_pkg::SLOT_WIDTH-1:0]                  resolve_slot,

  // slot busy from the registered hit to the lane's done
  input  logic [rsp_pkg::STREAMS-1:0]                     busy_valid,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::LANE_WIDTH-1:0] busy_lane,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::SLOT_WIDTH-1:0] busy_slot,
  input  logic [rsp_pkg::LANES-1:0]                       done_valid,
  input  logic [rsp_pkg::LANES*rsp_pkg::SLOT_WIDTH-1:0]   done_slot,

  // directory access
  output logic                                            access_request,
  output logic                                            access_write,
  output logic [8:0]                                      access_index,
  output logic [14:0]                                     access_tag,
  output logic [rsp_pkg::LANE_WIDTH-1:0]                  access_lane,
  output logic [rsp_pkg::SLOT_WIDTH-1:0]                  access_slot,
  input  logic                                            access_grant,
  input  logic                                            read_valid,
  input  logic                                            read_entry_valid,
  input  logic [14:0]                                     read_tag,
  input  logic [rsp_pkg::LANE_WIDTH-1:0]                  read_lane,
  input  logic [rsp_pkg::SLOT_WIDTH-1:0]                  read_slot,
  output logic                                            remove_valid,
  output logic [8:0]                                      remove_index,

  // invalidate from the registers
  input  logic                                            invalidate_request,
  input  logic [rsp_pkg::QPN_WIDTH-1:0]                   invalidate_qpn,
  output logic                                            invalidate_taken,

  output logic                                            miss_event,
  output logic                                            eviction_event,
  output logic                                            allocator_busy
);

  import rsp_pkg::*;

  localparam int TOTAL_SLOTS = LANES * SLOTS;
  localparam int BUSY_WIDTH = 6;

  // Lookups that read an entry before its removal can still mark the slot busy for four more
  // cycles, so no slot is handed out again until that window has passed.
  localparam int FENCE_CYCLES = 5;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COMPARE,
    DECIDE,
    FENCE,
    INSTALL
  } state_t;

  logic                               gated_clk;
  logic                               gate_enable;

  state_t                             state;
  logic                               target_invalidate;
  logic                               invalidate_start;
  logic [1:0]                         target_stream;
  logic [QPN_WIDTH-1:0]               target_qpn;
  logic [1:0]                         stream_pointer;
  logic                               choose_valid;
  logic [1:0]                         choose_stream;

  logic                               entry_valid_q;
  logic [LANE_WIDTH-1:0]              entry_lane_q;
  logic [SLOT_WIDTH-1:0]              entry_slot_q;
  logic                               entry_match;
  logic                               entry_match_q;

  logic [TOTAL_SLOTS-1:0][BUSY_WIDTH-1:0] busy_count;
  logic [TOTAL_SLOTS-1:0]             busy_zero;
  logic [TOTAL_SLOTS-1:0]             installed;
  logic [TOTAL_SLOTS-1:0]             reserved;
  logic [TOTAL_SLOTS-1:0][8:0]        owner_index;
  logic [TOTAL_SLOTS-1:0]             busy_increment;
  logic [TOTAL_SLOTS-1:0]             busy_decrement;

  logic [LANES-1:0][SLOTS-1:0]        free_mask;
  logic [LANES-1:0][SLOTS-1:0]        victim_candidates;
  logic [LANES-1:0][SLOTS-1:0]        victim_above;
  logic [LANES-1:0]                   free_any;
  logic [LANES-1:0][SLOT_WIDTH-1:0]   free_lowest;
  logic [LANES-1:0]                   victim_any;
  logic [LANES-1:0][SLOT_WIDTH-1:0]   victim_lowest;
  logic [LANES-1:0]                   victim_above_any;
  logic [LANES-1:0][SLOT_WIDTH-1:0]   victim_above_lowest;
  logic [LANES-1:0]                   victim_after;
  logic [LANES-1:0]                   victim_at;
  logic [SLOTS-1:0]                   victim_mask;
  logic [LANE_WIDTH-1:0]              install_lane_last;

  logic                               free_found;
  logic [7:0]                         free_choice;
  logic                               victim_found;
  logic [7:0]                         victim_choice;
  logic                               free_found_q;
  logic [7:0]                         free_choice_q;
  logic                               victim_found_q;
  logic [7:0]                         victim_choice_q;

  logic [STREAMS-1:0]                 reservation_valid;
  logic [STREAMS-1:0][8:0]            reservation_index;
  logic [STREAMS-1:0][8:0]            reservation_old_index;
  logic                               drain_valid;
  logic [8:0]                         drain_index;
  logic [7:0]                         drain_slot;
  logic                               drain_release;
  logic [STREAMS-1:0][7:0]            reservation_slot;
  logic                               reservation_conflict;
  logic [2:0]                         fence_timer;

  logic [7:0]                         install_slot;
  logic                               decide_install;
  logic [7:0]                         decide_install_slot;
  logic                               decide_resolve_hit;
  logic                               decide_fence;
  logic [7:0]                         decide_fence_slot;
  logic                               decide_victim;
  logic                               decide_release;
  logic [7:0]                         fence_slot;
  logic [8:0]                         fence_index;
  logic                               fence_victim;

  // open the allocator clock while anything can change
  assign gate_enable = (state != IDLE) | (|miss_pending) | (|busy_valid) | (|done_valid)
                     | invalidate_request | (fence_timer != 3'd0) | drain_release | core_open;

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // count fragments per slot
  always_comb begin
    busy_increment = '0;
    busy_decrement = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (busy_valid[stream]) begin
        busy_increment[{busy_lane[stream*LANE_WIDTH +: LANE_WIDTH],
                        busy_slot[stream*SLOT_WIDTH +: SLOT_WIDTH]}] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (done_valid[lane]) begin
        busy_decrement[{2'(lane), done_slot[lane*SLOT_WIDTH +: SLOT_WIDTH]}] = 1'b1;
      end
    end
  end

  // keep a registered zero flag beside each count for the slot searches
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      busy_count <= '0;
      busy_zero <= '1;
    end else begin
      for (int slot = 0; slot < TOTAL_SLOTS; slot++) begin
        if (busy_increment[slot] && !busy_decrement[slot]) begin
          busy_count[slot] <= busy_count[slot] + 6'd1;
          busy_zero[slot] <= 1'b0;
        end else if (!busy_increment[slot] && busy_decrement[slot]) begin
          busy_count[slot] <= busy_count[slot] - 6'd1;
          busy_zero[slot] <= busy_count[slot] == 6'd1;
        end
      end
    end
  end

  // find the lowest set bit of 64 in two levels of eight
  function automatic logic [6:0] lowest_set(input logic [SLOTS-1:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_lowest;
    logic [6:0]      found;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |bits[group*8 +: 8];
      group_lowest[group] = '0;
      for (int position = 7; position >= 0; position--) begin
        if (bits[group*8+position]) begin
          group_lowest[group] = 3'(position);
        end
      end
    end
    found = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        found = {1'b1, 3'(group), group_lowest[group]};
      end
    end
    return found;
  endfunction

  // find free and evictable slots per lane, one cycle ahead of use
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        free_mask[lane][slot] = ~installed[lane*SLOTS+slot] & ~reserved[lane*SLOTS+slot]
                              & busy_zero[lane*SLOTS+slot];
        victim_candidates[lane][slot] = installed[lane*SLOTS+slot] & ~reserved[lane*SLOTS+slot]
                                      & busy_zero[lane*SLOTS+slot];
      end
      if (victim_after[lane]) begin
        victim_above[lane] = victim_candidates[lane];
      end else if (victim_at[lane]) begin
        victim_above[lane] = victim_candidates[lane] & victim_mask;
      end else begin
        victim_above[lane] = '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      {free_any[lane], free_lowest[lane]} <= lowest_set(free_mask[lane]);
      {victim_any[lane], victim_lowest[lane]} <= lowest_set(victim_candidates[lane]);
      {victim_above_any[lane], victim_above_lowest[lane]} <= lowest_set(victim_above[lane]);
    end
  end

  // take the next lane with a free slot after the previous install
  always_comb begin
    free_found = 1'b0;
    free_choice = '0;
    for (int step = LANES; step >= 1; step--) begin
      if (free_any[2'(install_lane_last + 2'(step))]) begin
        free_found = 1'b1;
        free_choice = {2'(install_lane_last + 2'(step)), free_lowest[2'(install_lane_last + 2'(step))]};
      end
    end
  end

  // take the next idle installed slot after the previous victim
  always_comb begin
    victim_found = 1'b0;
    victim_choice = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (victim_any[lane]) begin
        victim_found = 1'b1;
        victim_choice = {2'(lane), victim_lowest[lane]};
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (victim_above_any[lane]) begin
        victim_choice = {2'(lane), victim_above_lowest[lane]};
      end
    end
  end

  // register both choices for the decision
  always_ff @(posedge gated_clk) begin
    free_found_q <= free_found;
    free_choice_q <= free_choice;
    victim_found_q <= victim_found;
    victim_choice_q <= victim_choice;
  end

  // pick the invalidate first, then the streams round-robin; an invalidate waits while an earlier
  // one drains, and a miss chosen meanwhile runs as a miss
  assign invalidate_start = invalidate_request & ~drain_valid;

  always_comb begin
    choose_valid = 1'b0;
    choose_stream = '0;
    for (int step = STREAMS; step >= 1; step--) begin
      if (miss_pending[2'(stream_pointer + 2'(step))] && !resolve_busy[2'(stream_pointer + 2'(step))]) begin
        choose_valid = 1'b1;
        choose_stream = 2'(stream_pointer + 2'(step));
      end
    end
  end

  // An invalidated queue pair keeps its entry and slot blocked until its fragments are done, so
  // its next fragment cannot overtake them through another slot.
  assign drain_release = drain_valid & busy_zero[drain_slot] & (fence_timer == 3'd0);

  // decide the miss from the fresh read of its entry
  assign entry_match = entry_match_q;

  always_comb begin
    reservation_conflict = drain_valid & (drain_index == target_qpn[8:0]);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (reservation_valid[stream] && 2'(stream) != target_stream
          && (reservation_index[stream] == target_qpn[8:0]
              || reservation_old_index[stream] == target_qpn[8:0])) begin
        reservation_conflict = 1'b1;
      end
    end
  end

  always_comb begin
    decide_install = 1'b0;
    decide_install_slot = '0;
    decide_resolve_hit = 1'b0;
    decide_fence = 1'b0;
    decide_fence_slot = '0;
    decide_victim = 1'b0;
    decide_release = 1'b0;
    if (target_invalidate) begin
      decide_fence = entry_match;
      decide_fence_slot = {entry_lane_q, entry_slot_q};
    end else if (entry_match) begin
      decide_resolve_hit = 1'b1;
      decide_release = reservation_valid[target_stream];
    end else if (reservation_conflict) begin
      decide_install = 1'b0;
    end else if (reservation_valid[target_stream]) begin
      decide_install = !entry_valid_q && fence_timer == 3'd0 && resolve_busy == '0
                     && busy_zero[reservation_slot[target_stream]];
      decide_install_slot = reservation_slot[target_stream];
    end else if (entry_valid_q) begin
      decide_fence = 1'b1;
      decide_fence_slot = {entry_lane_q, entry_slot_q};
    end else if (free_found_q) begin
      decide_install = fence_timer == 3'd0;
      decide_install_slot = free_choice_q;
    end else if (victim_found_q) begin
      decide_fence = 1'b1;
      decide_fence_slot = victim_choice_q;
      decide_victim = 1'b1;
    end
  end

  // step the allocator
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      stream_pointer <= '0;
      install_lane_last <= 2'(LANES - 1);
      victim_after <= '0;
      victim_at <= 4'b1000;
      victim_mask <= '0;
      fence_timer <= '0;
      installed <= '0;
      reserved <= '0;
      reservation_valid <= '0;
      drain_valid <= 1'b0;
    end else begin
      if (fence_timer != 3'd0) begin
        fence_timer <= fence_timer - 3'd1;
      end
      case (state)
        IDLE: begin
          if (drain_release) begin
            reserved[drain_slot] <= 1'b0;
            drain_valid <= 1'b0;
          end else if (invalidate_start) begin
            state <= READ;
          end else if (choose_valid) begin
            stream_pointer <= choose_stream;
            state <= READ;
          end
        end
        READ: begin
          if (access_grant) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          if (read_valid) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (decide_install) begin
            state <= INSTALL;
          end else if (decide_fence) begin
            state <= FENCE;
          end else begin
            state <= IDLE;
          end
          if (decide_release) begin
            reserved[reservation_slot[target_stream]] <= 1'b0;
            reservation_valid[target_stream] <= 1'b0;
          end
        end
        FENCE: begin
          state <= IDLE;
          fence_timer <= 3'(FENCE_CYCLES);
          installed[fence_slot] <= 1'b0;
          reserved[fence_slot] <= 1'b1;
          if (target_invalidate) begin
            drain_valid <= 1'b1;
            drain_index <= fence_index;
            drain_slot <= fence_slot;
          end else begin
            reservation_valid[target_stream] <= 1'b1;
            reservation_index[target_stream] <= target_qpn[8:0];
            reservation_old_index[target_stream] <= fence_index;
            reservation_slot[target_stream] <= fence_slot;
          end
          if (fence_victim) begin
            for (int lane = 0; lane < LANES; lane++) begin
              victim_after[lane] <= lane > int'(fence_slot[7:6]);
              victim_at[lane] <= lane == int'(fence_slot[7:6]);
            end
            for (int slot = 0; slot < SLOTS; slot++) begin
              victim_mask[slot] <= slot > int'(fence_slot[5:0]);
            end
          end
        end
        INSTALL: begin
          if (access_grant) begin
            state <= IDLE;
            installed[install_slot] <= 1'b1;
            reserved[install_slot] <= 1'b0;
            reservation_valid[target_stream] <= 1'b0;
            install_lane_last <= install_slot[7:6];
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the target and the read entry
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      target_invalidate <= invalidate_start;
      target_stream <= choose_stream;
      target_qpn <= invalidate_start ? invalidate_qpn
                                     : miss_qpn[choose_stream*QPN_WIDTH +: QPN_WIDTH];
    end
    if (state == COMPARE) begin
      entry_match_q <= read_entry_valid & (read_tag == target_qpn[23:9]);
      entry_valid_q <= read_entry_valid;
      entry_lane_q <= read_lane;
      entry_slot_q <= read_slot;
    end
    if (state == DECIDE && decide_install) begin
      install_slot <= decide_install_slot;
    end
    if (state == DECIDE) begin
      fence_slot <= decide_fence_slot;
      fence_victim <= decide_victim;
      fence_index <= decide_victim ? owner_index[victim_choice_q] : target_qpn[8:0];
    end
    if (state == INSTALL && access_grant) begin
      owner_index[install_slot] <= target_qpn[8:0];
    end
  end

  // drive the directory
  assign access_request = (state == READ) | (state == INSTALL);
  assign access_write = state == INSTALL;
  assign access_index = target_qpn[8:0];
  assign access_tag = target_qpn[23:9];
  assign access_lane = install_slot[7:6];
  assign access_slot = install_slot[5:0];
  assign remove_valid = state == FENCE;
  assign remove_index = fence_index;

  // resolve the stream head
  always_comb begin
    resolve_valid = '0;
    resolve_new = 1'b0;
    resolve_lane = entry_lane_q;
    resolve_slot = entry_slot_q;
    if (state == DECIDE && decide_resolve_hit && !target_invalidate) begin
      resolve_valid[target_stream] = 1'b1;
    end
    if (state == INSTALL && access_grant) begin
      resolve_valid[target_stream] = 1'b1;
      resolve_new = 1'b1;
      resolve_lane = install_slot[7:6];
      resolve_slot = install_slot[5:0];
    end
  end

  assign invalidate_taken = (state == DECIDE) & target_invalidate;

  assign miss_event = (state == INSTALL) & access_grant;
  assign eviction_event = (state == FENCE) & ~target_invalidate;
  assign allocator_busy = (state != IDLE) | (fence_timer != 3'd0);

endmodule
