// APB slave and control registers
module rsp_apb_regs (
  input  logic                                  clk,
  input  logic                                  pclk,
  input  logic                                  test_mode,
  input  logic                                  core_reset_n,
  input  logic                                  core_open,
  input  logic                                  apb_reset_n,
  input  logic                                  apb_reset_core_n,
  input  logic                                  apb_open,

  // APB3 slave
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [rsp_pkg::APB_ADDRESS_WIDTH-1:0] apb_paddr,
  input  logic [rsp_pkg::APB_DATA_WIDTH-1:0]    apb_pwdata,
  output logic [rsp_pkg::APB_DATA_WIDTH-1:0]    apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,

  // control
  output logic                                  stream_enable,
  output logic [rsp_pkg::ADDRESS_WIDTH-1:0]     list_base,
  output logic [4:0]                            list_shift,
  output logic                                  invalidate_request,
  output logic [rsp_pkg::QPN_WIDTH-1:0]         invalidate_qpn,
  input  logic                                  invalidate_taken,

  // status and events
  input  logic                                  engine_idle,
  input  logic [rsp_pkg::STREAMS-1:0]           fragment_event,
  input  logic [1:0]                            burst_event,
  input  logic                                  refill_event,
  input  logic                                  miss_event,
  input  logic                                  eviction_event,
  input  logic [4:0]                            error_event
);

  import rsp_pkg::*;

  localparam logic [9:0] ADDRESS_CTRL        = 10'h000;
  localparam logic [9:0] ADDRESS_SGL_BASE_LO = 10'h001;
  localparam logic [9:0] ADDRESS_SGL_BASE_HI = 10'h002;
  localparam logic [9:0] ADDRESS_SGL_SHIFT   = 10'h003;
  localparam logic [9:0] ADDRESS_INVALIDATE  = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h005;
  localparam logic [9:0] ADDRESS_ERROR       = 10'h006;
  localparam logic [9:0] ADDRESS_FRAGMENTS   = 10'h008;
  localparam logic [9:0] ADDRESS_WRITES      = 10'h009;
  localparam logic [9:0] ADDRESS_REFILLS     = 10'h00A;
  localparam logic [9:0] ADDRESS_MISSES      = 10'h00B;
  localparam logic [9:0] ADDRESS_EVICTIONS   = 10'h00C;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_LOW,
    APB_WAIT_ACK,
    APB_RESPOND
  } apb_state_t;

  // pclk side
  logic                          apb_clk;
  logic                          apb_gate_enable;
  apb_state_t                    apb_state;
  logic                          request;
  logic                          request_write;
  logic [9:0]                    request_address;
  logic [31:0]                   request_data;
  logic                          acknowledge_seen;
  logic                          core_reset_seen;
  logic                          core_running;
  logic                          address_mapped;

  // clk side
  logic                          core_clk;
  logic                          core_gate_enable;
  logic                          request_seen;
  logic                          invalidate_orphan;
  logic                          armed;
  logic                          acknowledge;
  logic                          access_start;
  logic [31:0]                   read_data;
  logic [31:0]                   read_value;
  logic [5:0]                    shift_value;
  logic [4:0]                    error_flags;
  logic [31:0]                   fragments;
  logic [31:0]                   writes;
  logic [31:0]                   refills;
  logic [31:0]                   misses;
  logic [31:0]                   evictions;
  logic                          any_event;
  logic [rsp_pkg::STREAMS-1:0]   fragment_seen;
  logic [1:0]                    burst_seen;
  logic                          refill_seen;
  logic                          miss_seen;
  logic                          eviction_seen;
  logic [4:0]                    error_seen;

  // cross the handshake on ungated clocks
  rsp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .in  (acknowledge),
    .out (acknowledge_seen)
  );

  // A core reset lasts at least 16 core cycles, longer than an APB cycle, so it is always seen.
  rsp_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .in  (core_reset_n),
    .out (core_running)
  );

  assign core_reset_seen = ~core_running;

  rsp_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_seen)
  );

  // open the APB bank on a select, its reset, or a request in flight
  assign apb_gate_enable = apb_psel | apb_open | request | acknowledge_seen | (apb_state != APB_IDLE);

  rsp_clock_gate u_apb_gate (
    .clk         (pclk),
    .enable      (apb_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (apb_clk)
  );

  // decode the register map
  always_comb begin
    case (apb_paddr[11:2])
      ADDRESS_CTRL, ADDRESS_SGL_BASE_LO, ADDRESS_SGL_BASE_HI, ADDRESS_SGL_SHIFT, ADDRESS_INVALIDATE,
      ADDRESS_STATUS, ADDRESS_ERROR, ADDRESS_FRAGMENTS, ADDRESS_WRITES, ADDRESS_REFILLS,
      ADDRESS_MISSES, ADDRESS_EVICTIONS: address_mapped = 1'b1;
      default: address_mapped = 1'b0;
    endcase
  end

  // run each APB transfer
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel) begin
            if (!address_mapped || core_reset_seen) begin
              apb_state <= APB_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (acknowledge_seen) begin
              apb_state <= APB_WAIT_LOW;
            end else begin
              apb_state <= APB_WAIT_ACK;
              request <= 1'b1;
            end
          end
        end
        APB_WAIT_LOW: begin
          if (core_reset_seen) begin
            apb_state <= APB_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (!acknowledge_seen) begin
            apb_state <= APB_WAIT_ACK;
            request <= 1'b1;
          end
        end
        APB_WAIT_ACK: begin
          if (core_reset_seen) begin
            apb_state <= APB_RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acknowledge_seen) begin
            apb_state <= APB_RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= read_data;
          end
        end
        default: begin
          if (!apb_psel || apb_penable) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the request fields while the request is up
  always_ff @(posedge apb_clk) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_data <= apb_pwdata;
    end
  end

  // open the register clock on a request or a registered event
  assign any_event = (|fragment_seen) | (|burst_seen) | refill_seen | miss_seen | eviction_seen
                   | (|error_seen);
  assign core_gate_enable = request_seen | ~armed | acknowledge | invalidate_request | any_event | core_open;

  rsp_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // A request still up from before a core reset is ignored until it has fallen once.
  assign access_start = armed & request_seen & ~acknowledge & ~invalidate_request;

  // The APB side's request holds no defined value until the APB reset has acted, so the core side stays
  // disarmed while that reset is seen in clk, and the two resets may end in either order.
  // An INVALIDATE whose request falls before the allocator takes it (an APB reset cut its access) still
  // runs to its end, and its taking then answers no request; the next access waits for it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      invalidate_request <= 1'b0;
      invalidate_orphan <= 1'b0;
    end else begin
      if (!apb_reset_core_n) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (invalidate_request && invalidate_taken) begin
        acknowledge <= ~invalidate_orphan;
      end else if (access_start && !(request_write && request_address == ADDRESS_INVALIDATE)) begin
        acknowledge <= 1'b1;
      end
      if (invalidate_request && invalidate_taken) begin
        invalidate_request <= 1'b0;
        invalidate_orphan <= 1'b0;
      end else if (access_start && request_write && request_address == ADDRESS_INVALIDATE) begin
        invalidate_request <= 1'b1;
      end else if (invalidate_request && !request_seen) begin
        invalidate_orphan <= 1'b1;
      end
    end
  end

  // read the addressed register
  always_comb begin
    case (request_address)
      ADDRESS_CTRL:        read_value = {31'd0, stream_enable};
      ADDRESS_SGL_BASE_LO: read_value = list_base[31:0];
      ADDRESS_SGL_BASE_HI: read_value = list_base[63:32];
      ADDRESS_SGL_SHIFT:   read_value = {26'd0, shift_value};
      ADDRESS_STATUS:      read_value = {31'd0, engine_idle};
      ADDRESS_ERROR:       read_value = {27'd0, error_flags};
      ADDRESS_FRAGMENTS:   read_value = fragments;
      ADDRESS_WRITES:      read_value = writes;
      ADDRESS_REFILLS:     read_value = refills;
      ADDRESS_MISSES:      read_value = misses;
      ADDRESS_EVICTIONS:   read_value = evictions;
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access_start && !request_write) begin
      read_data <= read_value;
    end
    if (access_start && request_write && request_address == ADDRESS_INVALIDATE) begin
      invalidate_qpn <= request_data[23:0];
    end
  end

  // write the control registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_enable <= 1'b1;
      list_base <= '0;
      shift_value <= 6'd12;
    end else if (access_start && request_write) begin
      case (request_address)
        ADDRESS_CTRL:        stream_enable <= request_data[0];
        ADDRESS_SGL_BASE_LO: list_base[31:0] <= request_data;
        ADDRESS_SGL_BASE_HI: list_base[63:32] <= request_data;
        ADDRESS_SGL_SHIFT:   shift_value <= request_data[5:0];
        default: begin
        end
      endcase
    end
  end

  // take out-of-range shifts as 18
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      list_shift <= 5'd12;
    end else if (shift_value >= 6'd7 && shift_value <= 6'd18) begin
      list_shift <= 5'(shift_value);
    end else begin
      list_shift <= 5'd18;
    end
  end

  // Events are taken on the ungated clock, so the register bank's gate opens from these few
  // flip-flops and not from the late AXI ready pins and stall logic behind the events.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fragment_seen <= '0;
      burst_seen <= '0;
      refill_seen <= 1'b0;
      miss_seen <= 1'b0;
      eviction_seen <= 1'b0;
      error_seen <= '0;
    end else begin
      fragment_seen <= fragment_event;
      burst_seen <= burst_event;
      refill_seen <= refill_event;
      miss_seen <= miss_event;
      eviction_seen <= eviction_event;
      error_seen <= error_event;
    end
  end

  // set error flags on events, clear them by writing ones
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_flags <= '0;
    end else begin
      for (int flag = 0; flag < 5; flag++) begin
        if (error_seen[flag]) begin
          error_flags[flag] <= 1'b1;
        end else if (access_start && request_write && request_address == ADDRESS_ERROR
                     && request_data[flag]) begin
          error_flags[flag] <= 1'b0;
        end
      end
    end
  end

  // count events
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fragments <= '0;
      writes <= '0;
      refills <= '0;
      misses <= '0;
      evictions <= '0;
    end else begin
      fragments <= fragments + 32'(fragment_seen[0]) + 32'(fragment_seen[1]) + 32'(fragment_seen[2])
                   + 32'(fragment_seen[3]);
      writes <= writes + 32'(burst_seen[0]) + 32'(burst_seen[1]);
      refills <= refills + 32'(refill_seen);
      misses <= misses + 32'(miss_seen);
      evictions <= evictions + 32'(eviction_seen);
    end
  end

endmodule
