// Valaam-RSP top-level testbench
module rsp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsp_ref_pkg::*;

  localparam int STREAMS = 4;
  localparam int PORTS = 2;
  localparam int WINDOW_BEATS = WINDOW_ENTRIES * 16 / LINE_BYTES;
  localparam int MAX_FAILURES_SHOWN = 20;
  localparam int IDLE_READS = 10;
  localparam longint unsigned LIST_BASE = 64'h0000_0010_0000_0000;
  localparam longint unsigned DESTINATION_BASE = 64'h0000_8000_0000_0000;

  // register addresses
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_SGL_BASE_LO = 12'h004;
  localparam bit [11:0] REG_SGL_BASE_HI = 12'h008;
  localparam bit [11:0] REG_SGL_SHIFT = 12'h00C;
  localparam bit [11:0] REG_INVALIDATE = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_ERROR = 12'h018;
  localparam bit [11:0] REG_FRAGMENTS = 12'h020;
  localparam bit [11:0] REG_WRITES = 12'h024;
  localparam bit [11:0] REG_REFILLS = 12'h028;
  localparam bit [11:0] REG_MISSES = 12'h02C;
  localparam bit [11:0] REG_EVICTIONS = 12'h030;

  // fragment under test
  class fragment_c;
    int              id;
    int              stream;
    int              qpn;
    longint unsigned offset;
    int              length;
    bit              last_fragment;
    bit              malformed;
    bit              discard;
    byte unsigned    payload [];
    longint          accept_edge = -1;
    longint          first_write = -1;
    longint          last_write = -1;
    int              bytes_expected = 0;
    int              bytes_written = 0;
    int              lane = -1;
  endclass

  // one ingress beat waiting to be offered
  typedef struct {
    int           fragment;
    bit           first;
    int           delay;
    longint       not_before;
    bit [255:0]   data;
    bit [23:0]    qpn;
    bit [31:0]    offset;
    bit [12:0]    length;
    bit           last_fragment;
  } beat_t;

  // write burst address as taken
  typedef struct {
    longint unsigned address;
    int              beats;
    int              id;
    longint          presented;
    int              done;
    bit              segment_known;
    longint unsigned segment;
  } write_address_t;

  // write beat as taken
  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    bit         last;
    longint     presented;
  } write_beat_t;

  // write response owed
  typedef struct {
    int     id;
    bit     error;
    longint due;
  } response_t;

  // read burst owed
  typedef struct {
    int              id;
    longint unsigned address;
    int              beats;
    int              sent;
    bit              error;
    longint          due;
  } read_t;

  rsp_tb_bus bus ();

  // ingress pins as the design sees them
  logic [3:0]    pin_valid = '0;
  logic [3:0]    pin_first = '0;
  logic [1023:0] pin_data = '0;
  logic [95:0]   pin_qpn = '0;
  logic [127:0]  pin_offset = '0;
  logic [51:0]   pin_length = '0;
  logic [3:0]    pin_last_frag = '0;

  // core reset as the design sees it
  logic          pin_rst_n = 1'b0;

  // APB pins as the design sees them
  logic          pin_presetn = 1'b0;
  logic          pin_psel = 1'b0;
  logic          pin_penable = 1'b0;
  logic          pin_pwrite = 1'b0;
  logic [11:0]   pin_paddr = '0;
  logic [31:0]   pin_pwdata = '0;

  rsp_top dut (
    .clk            (bus.clk),
    .rst_n          (pin_rst_n),
    .pclk           (bus.pclk),
    .presetn        (pin_presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (bus.scan_out),
    .ing_valid      (pin_valid),
    .ing_ready      (bus.ing_ready),
    .ing_first      (pin_first),
    .ing_data       (pin_data),
    .ing_qpn        (pin_qpn),
    .ing_offset     (pin_offset),
    .ing_length     (pin_length),
    .ing_last_frag  (pin_last_frag),
    .axr_arvalid    (bus.axr_arvalid),
    .axr_arready    (bus.axr_arready),
    .axr_arid       (bus.axr_arid),
    .axr_araddr     (bus.axr_araddr),
    .axr_arlen      (bus.axr_arlen),
    .axr_arsize     (bus.axr_arsize),
    .axr_arburst    (bus.axr_arburst),
    .axr_rvalid     (bus.axr_rvalid),
    .axr_rready     (bus.axr_rready),
    .axr_rid        (bus.axr_rid),
    .axr_rdata      (bus.axr_rdata),
    .axr_rresp      (bus.axr_rresp),
    .axr_rlast      (bus.axr_rlast),
    .axw0_awvalid   (bus.aw_valid[0]),
    .axw0_awready   (bus.aw_ready[0]),
    .axw0_awid      (bus.aw_id[0]),
    .axw0_awaddr    (bus.aw_address[0]),
    .axw0_awlen     (bus.aw_length[0]),
    .axw0_awsize    (bus.aw_size[0]),
    .axw0_awburst   (bus.aw_burst[0]),
    .axw0_wvalid    (bus.w_valid[0]),
    .axw0_wready    (bus.w_ready[0]),
    .axw0_wdata     (bus.w_data[0]),
    .axw0_wstrb     (bus.w_strobe[0]),
    .axw0_wlast     (bus.w_last[0]),
    .axw0_bvalid    (bus.b_valid[0]),
    .axw0_bready    (bus.b_ready[0]),
    .axw0_bid       (bus.b_id[0]),
    .axw0_bresp     (bus.b_response[0]),
    .axw1_awvalid   (bus.aw_valid[1]),
    .axw1_awready   (bus.aw_ready[1]),
    .axw1_awid      (bus.aw_id[1]),
    .axw1_awaddr    (bus.aw_address[1]),
    .axw1_awlen     (bus.aw_length[1]),
    .axw1_awsize    (bus.aw_size[1]),
    .axw1_awburst   (bus.aw_burst[1]),
    .axw1_wvalid    (bus.w_valid[1]),
    .axw1_wready    (bus.w_ready[1]),
    .axw1_wdata     (bus.w_data[1]),
    .axw1_wstrb     (bus.w_strobe[1]),
    .axw1_wlast     (bus.w_last[1]),
    .axw1_bvalid    (bus.b_valid[1]),
    .axw1_bready    (bus.b_ready[1]),
    .axw1_bid       (bus.b_id[1]),
    .axw1_bresp     (bus.b_response[1]),
    .apb_psel       (pin_psel),
    .apb_penable    (pin_penable),
    .apb_pwrite     (pin_pwrite),
    .apb_paddr      (pin_paddr),
    .apb_pwdata     (pin_pwdata),
    .apb_prdata     (bus.apb_prdata),
    .apb_pready     (bus.apb_pready),
    .apb_pslverr    (bus.apb_pslverr)
  );

  // clock generation
  realtime clock_half_period = 0.4545;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      clock_half_period = period_text.atoreal() / 2.0;
    forever begin
      #(clock_half_period);
      bus.clk = ~bus.clk;
    end
  end

  initial begin
    forever begin
      #5ns;
      bus.pclk = ~bus.pclk;
    end
  end

  // Copy the ingress pins a picosecond after the class drives them. Verilator never
  // re-evaluated design logic whose only inputs were interface signals written through
  // the class's virtual interface, so the beat fields reached the design stale.
  always @(posedge bus.clk) begin
    #(clock_half_period / 2.0 + 0.001);
    pin_valid = bus.ing_valid;
    pin_first = bus.ing_first;
    pin_data = bus.ing_data;
    pin_qpn = bus.ing_qpn;
    pin_offset = bus.ing_offset;
    pin_length = bus.ing_length;
    pin_last_frag = bus.ing_last_frag;
  end

  // Copy the APB pins half a nanosecond after the class drives them, for the same reason. In a
  // build with line coverage the register map's decode kept its first value, so every unmapped
  // address completed without pslverr.
  always @(posedge bus.pclk) begin
    #1.5ns;
    pin_presetn = bus.presetn;
    pin_psel = bus.apb_psel;
    pin_penable = bus.apb_penable;
    pin_pwrite = bus.apb_pwrite;
    pin_paddr = bus.apb_paddr;
    pin_pwdata = bus.apb_pwdata;
  end

  // Copy rst_n at a delay after each rising clk edge that the class chooses, a quarter period unless a
  // case moves the fall inside a cycle. The AXI valids must fall with rst_n within the cycle, and with
  // rst_n taken straight from the interface that also carries them Verilator did not converge.
  always @(posedge bus.clk) begin
    #(bus.reset_delay);
    pin_rst_n = bus.rst_n;
  end

  // bench state and sequences
  class rsp_bench;

    // run state
    rsp_ref_model    model;
    string           test_name = "workload";
    longint unsigned seed = 1;
    longint unsigned random_state;
    longint          cycle = 0;
    longint          watchdog_cycles = 400000;
    int              failures = 0;
    int              case_failures = 0;
    string           first_failure = "";
    bit              finished = 1'b0;

    // traffic state
    fragment_c       fragments [$];
    beat_t           stream_queue [STREAMS][$];
    longint          last_transfer [STREAMS];
    longint unsigned next_offset [int];
    int              installs = 0;
    int              stream_of_qpn [int];
    int              lane_of_qpn [int];

    // host memory and expectations
    byte unsigned    host_memory [longint unsigned];
    byte unsigned    final_image [longint unsigned];
    expected_byte_t  expected [longint unsigned][$];
    int              pending_bytes = 0;
    int              pending_keys [int][longint unsigned];
    longint unsigned edge_key [int];
    int              edge_port [int];
    int              superseded_bytes = 0;
    int              next_install_lane = 0;
    int              spare_count = 0;
    longint unsigned last_sequence [int];
    int              last_port [int];

    // write port state
    write_address_t  address_queue [PORTS][$];
    write_beat_t     beat_queue [PORTS][$];
    response_t       response_queue [PORTS][$];
    longint          aw_since [PORTS] = '{-1, -1};
    longint          w_since [PORTS] = '{-1, -1};
    bit              aw_was_waiting [PORTS];
    bit              w_was_waiting [PORTS];
    bit [63:0]       aw_held_address [PORTS];
    bit [7:0]        aw_held_length [PORTS];
    logic [255:0]    w_held_data [PORTS];
    bit [31:0]       w_held_strobe [PORTS];
    int              write_error_count [PORTS] = '{0, 0};
    int unsigned     bursts_taken = 0;
    int unsigned     beats_taken = 0;

    // bytes of each write beat, per queue pair, while the hold rule is checked
    bit              record_groups = 1'b0;
    longint unsigned group_start [int][$];
    int              group_size [int][$];

    // read port state
    read_t           read_queue [$];
    bit              read_fail [longint unsigned];
    int unsigned     reads_taken = 0;
    bit              ar_was_waiting;
    bit [63:0]       ar_held_address;
    int              current_read = -1;

    // host behaviour
    int              aw_stall_pct = 0;
    int              w_stall_pct = 0;
    int              ar_stall_pct = 0;
    int              read_latency_min = 6;
    int              read_latency_spread = 0;
    int              response_latency_min = 2;
    int              response_latency_spread = 0;
    bit              read_interleave = 1'b0;
    bit              write_hold [PORTS] = '{1'b0, 1'b0};
    bit              read_hold = 1'b0;

    // measurement state
    bit              measuring = 1'b0;
    longint          first_beat_edges [STREAMS][$];
    int              beat_count [STREAMS];
    longint          beat_first_edge [STREAMS];
    longint          beat_last_edge [STREAMS];
    int              lane_bursts [4];
    longint          lane_first_burst [4];
    longint          lane_last_burst [4];
    longint          core_reset_edge = -1;
    longint          core_release_edge = -1;
    bit              quiet_check = 1'b0;
    bit              trace = 1'b0;
    realtime         edge_time = 0;

    // Report a failed check. A stop (no progress, no answer) is always shown, even past the limit.
    function void fail(string message, bit always_show = 1'b0);
      failures++;
      case_failures++;
      if (first_failure == "")
        first_failure = message;
      if (failures <= MAX_FAILURES_SHOWN || case_failures <= 2 || always_show)
        $display("CHECK FAIL at cycle %0d: %s", cycle, message);
    endfunction

    // draw pseudo-random numbers from the seed
    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int unsigned random_range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + random32() % (high - low + 1);
    endfunction

    function bit chance(int percent);
      return (random32() % 100) < percent;
    endfunction

    realtime         half_period = 0.4545;
    realtime         drive_delay = 0.2;
    virtual rsp_tb_bus bus;

    function new(virtual rsp_tb_bus bus_handle);
      bus = bus_handle;
    endfunction

    // ---------------------------------------------------------------
    // host memory helpers

    function void host_write(longint unsigned address, byte unsigned value);
      host_memory[address] = value;
      final_image[address] = value;
    endfunction

    function byte unsigned host_read(longint unsigned address);
      if (host_memory.exists(address))
        return host_memory[address];
      return 8'h00;
    endfunction

    // write a scatter list into host memory and the model
    function void write_list(int qpn, sgl_entry_t entries [$]);
      int old_size;
      int count;
      longint unsigned base;
      old_size = model.set_list(qpn, entries);
      base = model.list_address(qpn);
      count = entries.size() > old_size ? entries.size() : old_size;
      count = ((count + WINDOW_ENTRIES - 1) / WINDOW_ENTRIES) * WINDOW_ENTRIES;
      for (int j = 0; j < count; j++) begin
        longint unsigned address;
        longint unsigned length;
        address = j < entries.size() ? entries[j].address : 0;
        length = j < entries.size() ? entries[j].length : 0;
        for (int b = 0; b < 8; b++)
          host_memory[base + 16 * j + b] = address[8 * b +: 8];
        for (int b = 0; b < 4; b++)
          host_memory[base + 16 * j + 8 + b] = length[8 * b +: 8];
        for (int b = 0; b < 4; b++)
          host_memory[base + 16 * j + 12 + b] = random32();
      end
    endfunction

    // one segment per queue pair
    function void single_segment_list(int qpn, longint unsigned address, longint unsigned length);
      sgl_entry_t entries [$];
      sgl_entry_t entry;
      entry.address = address;
      entry.length = length;
      entries.push_back(entry);
      write_list(qpn, entries);
    endfunction

    function longint unsigned region(int qpn);
      return DESTINATION_BASE + (longint'(qpn) << 24);
    endfunction

    // lay segments out apart so that no two share a line
    function void spread_list(int qpn, longint unsigned lengths [$], bit misaligned);
      sgl_entry_t entries [$];
      longint unsigned cursor;
      cursor = region(qpn) + 64 * random_range(0, 15);
      foreach (lengths[j]) begin
        sgl_entry_t entry;
        entry.address = cursor + (misaligned ? random_range(1, 31) : 0);
        entry.length = lengths[j];
        entries.push_back(entry);
        cursor = ((entry.address + entry.length + 63) & ~64'd63) + 64;
      end
      write_list(qpn, entries);
    endfunction

    // ---------------------------------------------------------------
    // traffic helpers

    function fragment_c make_fragment(int stream, int qpn, longint unsigned offset, int length, bit last_fragment);
      fragment_c fragment;
      fragment = new();
      fragment.id = fragments.size();
      fragment.stream = stream;
      fragment.qpn = qpn;
      fragment.offset = offset;
      fragment.length = length;
      fragment.last_fragment = last_fragment;
      fragment.malformed = (length == 0) || (length > 4096);
      fragment.payload = new[length];
      foreach (fragment.payload[i])
        fragment.payload[i] = random32();
      fragments.push_back(fragment);
      return fragment;
    endfunction

    // queue the beats of a fragment on its stream
    function void push_fragment(fragment_c fragment, int gap, longint not_before = 0, int first_again = -1);
      int beats;
      beats = fragment.length == 0 ? 1 : (fragment.length + 31) / 32;
      for (int k = 0; k < beats; k++) begin
        beat_t beat;
        beat.fragment = fragment.id;
        beat.first = (k == 0) || (k == first_again);
        beat.delay = k == 0 ? gap : 1;
        beat.not_before = k == 0 ? not_before : 0;
        for (int b = 0; b < 32; b++) begin
          int index;
          index = 32 * k + b;
          beat.data[8 * b +: 8] = index < fragment.length ? fragment.payload[index] : 8'(random32());
        end
        if (k == 0) begin
          beat.qpn = fragment.qpn;
          beat.offset = fragment.offset;
          beat.length = fragment.length;
          beat.last_fragment = fragment.last_fragment;
        end else begin
          beat.qpn = random32();
          beat.offset = random32();
          beat.length = random32();
          beat.last_fragment = random32();
        end
        stream_queue[fragment.stream].push_back(beat);
      end
    endfunction

    // send the next fragment of a queue pair's message
    function fragment_c send(int stream, int qpn, int length, bit last_fragment, int gap, longint not_before = 0);
      fragment_c fragment;
      longint unsigned offset;
      if (stream_of_qpn.exists(qpn) && stream_of_qpn[qpn] != stream) begin
        $display("BENCH FAIL bench error: qpn 0x%0h sent on stream %0d after stream %0d", qpn, stream, stream_of_qpn[qpn]);
        $finish;
      end
      stream_of_qpn[qpn] = stream;
      offset = next_offset.exists(qpn) ? next_offset[qpn] : 0;
      fragment = make_fragment(stream, qpn, offset, length, last_fragment);
      next_offset[qpn] = last_fragment ? 0 : offset + length;
      push_fragment(fragment, gap, not_before);
      return fragment;
    endfunction

    function fragment_c send_own(int qpn, int length, bit last_fragment, int gap);
      return send(stream_of_qpn[qpn], qpn, length, last_fragment, gap);
    endfunction

    // queue a beat that belongs to no fragment
    function void push_stray_beat(int stream, int gap);
      beat_t beat;
      beat.fragment = -1;
      beat.first = 1'b0;
      beat.delay = gap;
      beat.not_before = 0;
      beat.data = {8{random32()}};
      beat.qpn = random32();
      beat.offset = random32();
      beat.length = random32();
      beat.last_fragment = 1'b0;
      stream_queue[stream].push_back(beat);
    endfunction

    // register the bytes of an accepted fragment
    function void accept_fragment(fragment_c fragment, longint tick);
      placement_t placements [$];
      fragment.accept_edge = tick;
      if (fragment.malformed) begin
        model.error_bits[ERROR_INGRESS] = 1'b1;
        return;
      end
      if (fragment.discard) begin
        model.discard(fragment.qpn, fragment.last_fragment, fragment.offset, fragment.length);
        return;
      end
      model.place(fragment.qpn, fragment.offset, fragment.length, fragment.last_fragment, placements);
      foreach (placements[i]) begin
        expected_byte_t item;
        if (!placements[i].placed)
          continue;
        item.data = fragment.payload[i];
        item.fragment = fragment.id;
        item.qpn = fragment.qpn;
        item.segment = placements[i].segment;
        item.order_key = placements[i].order_key;
        expected[placements[i].address].push_back(item);
        final_image[placements[i].address] = item.data;
        pending_bytes++;
        add_pending_key(item.qpn, item.order_key);
        fragment.bytes_expected++;
      end
    endfunction

    // ---------------------------------------------------------------
    // write checking

    // count a byte of a queue pair that is still owed
    function void add_pending_key(int qpn, longint unsigned key);
      if (pending_keys.exists(qpn) && pending_keys[qpn].exists(key))
        pending_keys[qpn][key]++;
      else
        pending_keys[qpn][key] = 1;
    endfunction

    function void take_pending_key(int qpn, longint unsigned key);
      if (!pending_keys.exists(qpn) || !pending_keys[qpn].exists(key))
        return;
      pending_keys[qpn][key]--;
      if (pending_keys[qpn][key] <= 0)
        pending_keys[qpn].delete(key);
    endfunction

    // Segments of one list may overlap in host memory, and a later byte of the same message then wins
    // at an address. Where a held line is merged with the next fragment's first line, the earlier bytes
    // at such an address are never written, so the written value may skip them.
    function void drop_superseded(longint unsigned address, byte unsigned value);
      expected_byte_t front;
      int             match;
      front = expected[address][0];
      if (value == front.data)
        return;
      match = -1;
      for (int k = 1; k < expected[address].size(); k++) begin
        if (expected[address][k].qpn != front.qpn || (expected[address][k].order_key >> 32) != (front.order_key >> 32))
          break;
        if (expected[address][k].data == value) begin
          match = k;
          break;
        end
      end
      for (int k = 0; k < match; k++) begin
        expected_byte_t item;
        item = expected[address].pop_front();
        pending_bytes--;
        take_pending_key(item.qpn, item.order_key);
        fragments[item.fragment].bytes_written++;
        superseded_bytes++;
      end
    endfunction

    // Writes of one queue pair leave in message order on every port and lane together: no byte may
    // leave while an earlier byte of its queue pair is still owed.
    function void check_queue_pair_order();
      foreach (edge_key[q]) begin
        longint unsigned oldest;
        if (!pending_keys.exists(q))
          continue;
        if (pending_keys[q].num() == 0)
          continue;
        void'(pending_keys[q].first(oldest));
        if (oldest < edge_key[q])
          fail($sformatf("qpn 0x%0h: message %0d byte %0d left on port %0d while message %0d byte %0d is still owed", q,
                         edge_key[q] >> 32, edge_key[q] & 64'hFFFF_FFFF, edge_port[q], oldest >> 32,
                         oldest & 64'hFFFF_FFFF));
      end
      edge_key.delete();
      edge_port.delete();
    endfunction

    function void check_write_beat(int port, inout write_address_t burst, input write_beat_t beat);
      longint unsigned line;
      longint          written_at;
      int              beat_qpn;
      longint unsigned beat_start;
      int              beat_bytes;
      int              newest;
      beat_qpn = -1;
      beat_start = 0;
      beat_bytes = 0;
      line = burst.address + 32 * burst.done;
      written_at = burst.presented > beat.presented ? burst.presented : beat.presented;
      if (beat.last != (burst.done == burst.beats - 1))
        fail($sformatf("port %0d burst at 0x%0h: wlast %0d on beat %0d of %0d", port, burst.address, beat.last,
                       burst.done + 1, burst.beats));
      // Bytes held from an earlier fragment ride in the first line of the next one, and may lie in
      // another segment, so the segment check takes only the newest fragment's bytes of that line.
      newest = -1;
      for (int b = 0; b < 32; b++) begin
        if (beat.strobe[b] && expected.exists(line + b) && expected[line + b].size() > 0 &&
            expected[line + b][0].fragment > newest)
          newest = expected[line + b][0].fragment;
      end
      for (int b = 0; b < 32; b++) begin
        longint unsigned address;
        expected_byte_t  item;
        byte unsigned    value;
        if (!beat.strobe[b])
          continue;
        address = line + b;
        value = beat.data[8 * b +: 8];
        if (!expected.exists(address) || expected[address].size() == 0) begin
          fail($sformatf("port %0d wrote byte 0x%0h %s%s", port, address,
                         final_image.exists(address) ? "a second time" : "that no fragment covers", describe(address)));
          host_memory[address] = value;
          continue;
        end
        drop_superseded(address, value);
        item = expected[address].pop_front();
        pending_bytes--;
        take_pending_key(item.qpn, item.order_key);
        if (!edge_key.exists(item.qpn) || item.order_key > edge_key[item.qpn]) begin
          edge_key[item.qpn] = item.order_key;
          edge_port[item.qpn] = port;
        end
        host_memory[address] = value;
        if (beat_qpn < 0) begin
          beat_qpn = item.qpn;
          beat_start = address;
        end
        beat_bytes++;
        if (value != item.data) begin
          int later;
          later = -1;
          foreach (expected[address][k]) begin
            if (later < 0 && expected[address][k].qpn == item.qpn && expected[address][k].data == value)
              later = k;
          end
          if (later >= 0)
            fail($sformatf("qpn 0x%0h: byte 0x%0h took message %0d byte %0d on port %0d while message %0d byte %0d is still owed there",
                           item.qpn, address, expected[address][later].order_key >> 32,
                           expected[address][later].order_key & 64'hFFFF_FFFF, port, item.order_key >> 32,
                           item.order_key & 64'hFFFF_FFFF));
          else
            fail($sformatf("byte 0x%0h of fragment %0d (qpn 0x%0h): wrote 0x%02h, expected 0x%02h", address, item.fragment,
                           item.qpn, value, item.data));
        end
        if (burst.done == 0 && item.fragment < newest) begin
          // held byte of the previous fragment
        end else if (!burst.segment_known) begin
          burst.segment_known = 1'b1;
          burst.segment = item.segment;
        end else if (burst.segment != item.segment) begin
          fail($sformatf("burst at 0x%0h on port %0d crosses a segment boundary (qpn 0x%0h)", burst.address, port, item.qpn));
        end
        if (last_port.exists(item.qpn) && last_port[item.qpn] == port && item.order_key <= last_sequence[item.qpn])
          fail($sformatf("qpn 0x%0h: message byte 0x%0h written after byte 0x%0h", item.qpn, item.order_key,
                         last_sequence[item.qpn]));
        last_port[item.qpn] = port;
        last_sequence[item.qpn] = item.order_key;
        lane_of_qpn[item.qpn] = burst.id;
        fragments[item.fragment].lane = burst.id;
        fragments[item.fragment].bytes_written++;
        if (fragments[item.fragment].first_write < 0)
          fragments[item.fragment].first_write = written_at;
        fragments[item.fragment].last_write = written_at;
      end
      if (record_groups && beat_qpn >= 0) begin
        group_start[beat_qpn].push_back(beat_start);
        group_size[beat_qpn].push_back(beat_bytes);
      end
    endfunction

    // name the queue pair and list that own a destination address
    function string describe(longint unsigned address);
      int qpn;
      longint unsigned total;
      if (address < DESTINATION_BASE)
        return "";
      qpn = int'((address - DESTINATION_BASE) >> 24);
      if (!model.lists.exists(qpn))
        return "";
      total = 0;
      for (int j = 0; j < model.lists[qpn].size(); j++)
        total += model.lists[qpn][j].length;
      begin
        longint unsigned covered;
        covered = 0;
        for (int j = 0; j < model.lists[qpn].size(); j++) begin
          if (address >= model.lists[qpn][j].address &&
              address < model.lists[qpn][j].address + model.lists[qpn][j].length)
            return $sformatf(" (entry %0d of qpn 0x%0h, message offset %0d, message %0d, next offset %0d)", j, qpn,
                             covered + address - model.lists[qpn][j].address,
                             model.message_number.exists(qpn) ? model.message_number[qpn] : 0,
                             model.expected_offset.exists(qpn) ? model.expected_offset[qpn] : 0);
          covered += model.lists[qpn][j].length;
        end
      end
      for (int j = 0; j < model.lists[qpn].size(); j++) begin
        longint unsigned segment_end;
        segment_end = model.lists[qpn][j].address + model.lists[qpn][j].length;
        if (address >= segment_end && address < segment_end + 64)
          return $sformatf(" (%0d bytes past the end of entry %0d of qpn 0x%0h, %0d bytes long; message %0d)",
                           address - segment_end, j, qpn, model.lists[qpn][j].length,
                           model.message_number.exists(qpn) ? model.message_number[qpn] : 0);
      end
      return $sformatf(" (region of qpn 0x%0h, list of %0d entries, %0d bytes, message %0d, next offset %0d)", qpn,
                       model.lists[qpn].size(), total, model.message_number.exists(qpn) ? model.message_number[qpn] : 0,
                       model.expected_offset.exists(qpn) ? model.expected_offset[qpn] : 0);
    endfunction

    // check a burst address as it is taken
    function void check_burst_address(int port, longint unsigned address, int length, int id, int size, int burst);
      if (size != 5)
        fail($sformatf("port %0d awsize %0d", port, size));
      if (burst != 1)
        fail($sformatf("port %0d awburst %0d", port, burst));
      if (address[4:0] != 0)
        fail($sformatf("port %0d awaddr 0x%0h not 32-byte aligned", port, address));
      if (length > 15)
        fail($sformatf("port %0d awlen %0d over 15", port, length));
      if ((address & 64'hFFF) + 32 * (length + 1) > 4096)
        fail($sformatf("port %0d burst at 0x%0h of %0d beats crosses a 4 KiB page", port, address, length + 1));
      if (id[3:2] != 0 || id[1] != port)
        fail($sformatf("port %0d awid %0d is not one of its lanes", port, id));
    endfunction

    // ---------------------------------------------------------------
    // sample every port as it stands at the coming edge

    task sample_edge();
      longint tick;
      tick = cycle + 1;
      if (trace)
        trace_ports(tick);

      // ingress transfers
      for (int s = 0; s < STREAMS; s++) begin
        if (bus.ing_valid[s] && bus.ing_ready[s] === 1'b1) begin
          beat_t beat;
          beat = stream_queue[s].pop_front();
          last_transfer[s] = tick;
          if (measuring) begin
            if (beat_count[s] == 0)
              beat_first_edge[s] = tick;
            beat_count[s]++;
            beat_last_edge[s] = tick;
          end
          if (!bus.rst_n) begin
            if (core_reset_edge >= 0 && tick >= core_reset_edge + 5)
              fail($sformatf("stream %0d beat taken during the core reset", s));
          end else if (beat.fragment >= 0 && beat.first) begin
            // Look the fragment up only after the index check: Verilator evaluates both sides
            // of && and dereferenced the missing fragment of a stray beat.
            if (fragments[beat.fragment].accept_edge < 0) begin
              accept_fragment(fragments[beat.fragment], tick);
              if (measuring)
                first_beat_edges[s].push_back(tick);
            end else begin
              model.error_bits[ERROR_INGRESS] = 1'b1;
            end
          end
        end
      end

      // ports quiet in reset and idle checks
      if (!bus.rst_n) begin
        if (core_reset_edge >= 0 && tick >= core_reset_edge + 5) begin
          if (bus.ing_ready !== 4'd0)
            fail($sformatf("bus.ing_ready 0x%0h during the core reset", bus.ing_ready));
          if (bus.axr_arvalid !== 1'b0 || bus.aw_valid[0] !== 1'b0 || bus.aw_valid[1] !== 1'b0 || bus.w_valid[0] !== 1'b0 ||
              bus.w_valid[1] !== 1'b0)
            fail("an AXI request is valid during the core reset");
        end
        return;
      end
      if (quiet_check && (bus.axr_arvalid !== 1'b0 || bus.aw_valid[0] !== 1'b0 || bus.aw_valid[1] !== 1'b0 ||
                          bus.w_valid[0] !== 1'b0 || bus.w_valid[1] !== 1'b0))
        fail("an AXI read or write appears while the engine is idle");

      // write ports
      for (int p = 0; p < PORTS; p++) begin
        if (bus.aw_valid[p] === 1'b1) begin
          if (aw_was_waiting[p] && (bus.aw_address[p] !== aw_held_address[p] || bus.aw_length[p] !== aw_held_length[p]))
            fail($sformatf("port %0d AW changed while waiting for awready", p));
          if (aw_since[p] < 0)
            aw_since[p] = tick;
          if (bus.aw_ready[p]) begin
            write_address_t burst;
            check_burst_address(p, bus.aw_address[p], bus.aw_length[p], bus.aw_id[p], bus.aw_size[p], bus.aw_burst[p]);
            burst.address = bus.aw_address[p];
            burst.beats = bus.aw_length[p] + 1;
            burst.id = bus.aw_id[p];
            burst.presented = aw_since[p];
            burst.done = 0;
            burst.segment_known = 1'b0;
            burst.segment = 0;
            address_queue[p].push_back(burst);
            aw_since[p] = -1;
            bursts_taken++;
            if (measuring) begin
              int lane;
              lane = bus.aw_id[p] & 3;
              if (lane_bursts[lane] == 0)
                lane_first_burst[lane] = tick;
              lane_bursts[lane]++;
              lane_last_burst[lane] = tick;
            end
            aw_was_waiting[p] = 1'b0;
          end else begin
            aw_was_waiting[p] = 1'b1;
            aw_held_address[p] = bus.aw_address[p];
            aw_held_length[p] = bus.aw_length[p];
          end
        end else begin
          if (aw_was_waiting[p])
            fail($sformatf("port %0d awvalid fell before awready", p));
          aw_was_waiting[p] = 1'b0;
        end
        if (bus.w_valid[p] === 1'b1) begin
          if (w_was_waiting[p] && (bus.w_data[p] !== w_held_data[p] || bus.w_strobe[p] !== w_held_strobe[p]))
            fail($sformatf("port %0d W changed while waiting for wready", p));
          if (w_since[p] < 0)
            w_since[p] = tick;
          if (bus.w_ready[p]) begin
            write_beat_t beat;
            beat.data = bus.w_data[p];
            beat.strobe = bus.w_strobe[p];
            beat.last = bus.w_last[p];
            beat.presented = w_since[p];
            beat_queue[p].push_back(beat);
            w_since[p] = -1;
            beats_taken++;
            w_was_waiting[p] = 1'b0;
          end else begin
            w_was_waiting[p] = 1'b1;
            w_held_data[p] = bus.w_data[p];
            w_held_strobe[p] = bus.w_strobe[p];
          end
        end else begin
          if (w_was_waiting[p])
            fail($sformatf("port %0d wvalid fell before wready", p));
          w_was_waiting[p] = 1'b0;
        end

        // pair beats with their bursts
        while (address_queue[p].size() > 0 && beat_queue[p].size() > 0) begin
          write_beat_t beat;
          write_address_t burst;
          beat = beat_queue[p].pop_front();
          burst = address_queue[p][0];
          check_write_beat(p, burst, beat);
          burst.done++;
          address_queue[p][0] = burst;
          if (address_queue[p][0].done == address_queue[p][0].beats) begin
            response_t response;
            response.id = address_queue[p][0].id;
            response.error = write_error_count[p] > 0;
            if (write_error_count[p] > 0)
              write_error_count[p]--;
            response.due = tick + response_latency_min + random_range(0, response_latency_spread);
            response_queue[p].push_back(response);
            void'(address_queue[p].pop_front());
          end
        end

        // write responses
        if (bus.b_valid[p]) begin
          if (bus.b_ready[p] !== 1'b1)
            fail($sformatf("port %0d bready low out of reset", p));
          else
            void'(response_queue[p].pop_front());
        end
      end

      check_queue_pair_order();

      // read requests
      if (bus.axr_arvalid === 1'b1) begin
        if (ar_was_waiting && bus.axr_araddr !== ar_held_address)
          fail("AR changed while waiting for arready");
        if (bus.axr_arready) begin
          read_t request;
          if (bus.axr_arlen != WINDOW_BEATS - 1 || bus.axr_arsize != 5 || bus.axr_arburst != 1)
            fail($sformatf("read at 0x%0h: arlen %0d arsize %0d arburst %0d", bus.axr_araddr, bus.axr_arlen, bus.axr_arsize,
                           bus.axr_arburst));
          if (((bus.axr_araddr - model.sgl_base) & 64'(WINDOW_ENTRIES * 16 - 1)) != 0)
            fail($sformatf("read at 0x%0h is not a window of a list", bus.axr_araddr));
          foreach (read_queue[i]) begin
            if (read_queue[i].id == bus.axr_arid)
              fail($sformatf("read ID %0d reused while outstanding", bus.axr_arid));
          end
          if (read_queue.size() >= 16)
            fail("more than 16 reads outstanding");
          request.id = bus.axr_arid;
          request.address = bus.axr_araddr;
          request.beats = bus.axr_arlen + 1;
          request.sent = 0;
          request.error = read_fail.exists(bus.axr_araddr);
          if (request.error)
            read_fail.delete(bus.axr_araddr);
          request.due = tick + read_latency_min + random_range(0, read_latency_spread);
          read_queue.push_back(request);
          reads_taken++;
          ar_was_waiting = 1'b0;
        end else begin
          ar_was_waiting = 1'b1;
          ar_held_address = bus.axr_araddr;
        end
      end else begin
        if (ar_was_waiting)
          fail("arvalid fell before arready");
        ar_was_waiting = 1'b0;
      end

      // read data
      if (bus.axr_rvalid) begin
        if (bus.axr_rready !== 1'b1) begin
          fail("rready low while read data is owed");
        end else begin
          read_queue[current_read].sent++;
          if (read_queue[current_read].sent == read_queue[current_read].beats)
            read_queue.delete(current_read);
          current_read = -1;
        end
      end
    endtask

    // print port activity at one edge
    function void trace_ports(longint tick);
      string line;
      line = "";
      for (int s = 0; s < STREAMS; s++) begin
        if (bus.ing_valid[s])
          line = {line, $sformatf(" ing%0d%s%s", s, bus.ing_first[s] ? "F" : "", bus.ing_ready[s] ? "" : "(stall)")};
      end
      if (bus.axr_arvalid)
        line = {line, $sformatf(" AR%0d@%0h%s", bus.axr_arid, bus.axr_araddr, bus.axr_arready ? "" : "(stall)")};
      if (bus.axr_rvalid)
        line = {line, $sformatf(" R%0d%s%s", bus.axr_rid, bus.axr_rlast ? "L" : "", bus.axr_rready ? "" : "(stall)")};
      for (int p = 0; p < PORTS; p++) begin
        if (bus.aw_valid[p])
          line = {line, $sformatf(" AW%0d:%0d@%0h+%0d%s", p, bus.aw_id[p], bus.aw_address[p], bus.aw_length[p],
                                  bus.aw_ready[p] ? "" : "(stall)")};
        if (bus.w_valid[p])
          line = {line, $sformatf(" W%0d:%08h%s%s", p, bus.w_strobe[p], bus.w_last[p] ? "L" : "",
                                  bus.w_ready[p] ? "" : "(stall)")};
        if (bus.b_valid[p])
          line = {line, $sformatf(" B%0d:%0d", p, bus.b_id[p])};
      end
      if (line != "")
        $display("trace %0d:%s", tick, line);
    endfunction

    // drive the bench's outputs for the next edge
    task drive_edge();
      longint tick;
      tick = cycle + 1;

      // ingress beats
      for (int s = 0; s < STREAMS; s++) begin
        bit offer;
        offer = 1'b0;
        if (stream_queue[s].size() > 0) begin
          beat_t beat;
          beat = stream_queue[s][0];
          offer = tick >= beat.not_before && tick - last_transfer[s] >= beat.delay;
          if (offer) begin
            bus.ing_first[s] = beat.first;
            bus.ing_data[256 * s +: 256] = beat.data;
            bus.ing_qpn[24 * s +: 24] = beat.qpn;
            bus.ing_offset[32 * s +: 32] = beat.offset;
            bus.ing_length[13 * s +: 13] = beat.length;
            bus.ing_last_frag[s] = beat.last_fragment;
          end
        end
        bus.ing_valid[s] = offer;
      end

      // host side held in reset with its fabric
      if (!bus.rst_n) begin
        for (int p = 0; p < PORTS; p++) begin
          bus.aw_ready[p] = 1'b0;
          bus.w_ready[p] = 1'b0;
          bus.b_valid[p] = 1'b0;
          address_queue[p].delete();
          beat_queue[p].delete();
          response_queue[p].delete();
          aw_since[p] = -1;
          w_since[p] = -1;
          aw_was_waiting[p] = 1'b0;
          w_was_waiting[p] = 1'b0;
        end
        bus.axr_arready = 1'b0;
        bus.axr_rvalid = 1'b0;
        read_queue.delete();
        current_read = -1;
        ar_was_waiting = 1'b0;
        return;
      end

      // write port readiness and responses
      for (int p = 0; p < PORTS; p++) begin
        bus.aw_ready[p] = !chance(aw_stall_pct) && !write_hold[p];
        bus.w_ready[p] = !chance(w_stall_pct) && !write_hold[p];
        bus.b_valid[p] = 1'b0;
        if (response_queue[p].size() > 0 && response_queue[p][0].due <= tick) begin
          bus.b_valid[p] = 1'b1;
          bus.b_id[p] = response_queue[p][0].id;
          bus.b_response[p] = response_queue[p][0].error ? 2'b10 : 2'b00;
        end
      end

      // read data, whole bursts or interleaved by beat
      bus.axr_arready = !chance(ar_stall_pct) && !read_hold;
      bus.axr_rvalid = 1'b0;
      if (current_read < 0) begin
        int eligible [$];
        foreach (read_queue[i]) begin
          if (read_queue[i].due <= tick)
            eligible.push_back(i);
        end
        if (eligible.size() > 0) begin
          current_read = eligible[0];
          if (read_interleave)
            current_read = eligible[random_range(0, eligible.size() - 1)];
          else begin
            foreach (eligible[i]) begin
              if (read_queue[eligible[i]].sent > 0)
                current_read = eligible[i];
            end
          end
        end
      end
      if (current_read >= 0) begin
        read_t request;
        request = read_queue[current_read];
        bus.axr_rvalid = 1'b1;
        bus.axr_rid = request.id;
        bus.axr_rresp = request.error ? 2'b10 : 2'b00;
        bus.axr_rlast = request.sent == request.beats - 1;
        for (int b = 0; b < 32; b++)
          bus.axr_rdata[8 * b +: 8] = host_read(request.address + 32 * request.sent + b);
      end
    endtask

    // ---------------------------------------------------------------
    // APB master

    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
      int waits;
      @(posedge bus.pclk);
      #1ns;
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = data;
      @(posedge bus.pclk);
      #1ns;
      bus.apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge bus.pclk);
        if (bus.apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to 0x%03h never completed", address), 1'b1);
          finish_run();
        end
      end
      read_data = bus.apb_prdata;
      error = bus.apb_pslverr;
      @(posedge bus.pclk);
      #1ns;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    endtask

    // write a register and mirror it in the model
    task apb_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] ignored;
      bit        error;
      apb_access(1'b1, address, data, ignored, error);
      if (error !== !model.mapped(address))
        fail($sformatf("APB write 0x%03h: pslverr %0d", address, error));
      if (model.mapped(address))
        model.write_register(address, data);
    endtask

    // read a register and compare it with a value
    task apb_check(bit [11:0] address, longint expected_value, string name);
      bit [31:0] data;
      bit        error;
      apb_access(1'b0, address, 0, data, error);
      if (expected_value < 0) begin
        if (error !== 1'b1)
          fail($sformatf("APB read of unmapped 0x%03h: no pslverr", address));
      end else begin
        if (error !== 1'b0)
          fail($sformatf("APB read of %s: pslverr", name));
        else if (data !== 32'(expected_value))
          fail($sformatf("APB read of %s: 0x%08h, expected 0x%08h", name, data, 32'(expected_value)));
      end
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] data);
      bit error;
      apb_access(1'b0, address, 0, data, error);
      if (error !== 1'b0)
        fail($sformatf("APB read 0x%03h: pslverr", address));
    endtask

    // Run transfers back to back, psel held from each access phase into the next setup phase, and
    // compare each with the model. The acknowledge of one transfer may still be seen at the next.
    task apb_back_to_back(bit [11:0] addresses [$], bit writes [$], bit [31:0] values [$]);
      @(posedge bus.pclk);
      #1ns;
      foreach (addresses[k]) begin
        int waits;
        longint expected_value;
        bus.apb_psel = 1'b1;
        bus.apb_penable = 1'b0;
        bus.apb_pwrite = writes[k];
        bus.apb_paddr = addresses[k];
        bus.apb_pwdata = values[k];
        @(posedge bus.pclk);
        #1ns;
        bus.apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(negedge bus.pclk);
          if (bus.apb_pready === 1'b1)
            break;
          waits++;
          if (waits > 400) begin
            fail($sformatf("back-to-back APB access to 0x%03h never completed", addresses[k]));
            finish_run();
          end
        end
        expected_value = model.read_value(addresses[k], 0);
        if (bus.apb_pslverr !== !model.mapped(addresses[k]))
          fail($sformatf("back-to-back APB %s 0x%03h: pslverr %0d", writes[k] ? "write" : "read", addresses[k],
                         bus.apb_pslverr));
        else if (!writes[k] && expected_value >= 0 && bus.apb_prdata !== 32'(expected_value))
          fail($sformatf("back-to-back APB read 0x%03h: 0x%08h, expected 0x%08h", addresses[k], bus.apb_prdata,
                         32'(expected_value)));
        if (writes[k] && model.mapped(addresses[k]))
          model.write_register(addresses[k], values[k]);
        @(posedge bus.pclk);
        #1ns;
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    endtask

    // ---------------------------------------------------------------
    // run control

    function void clear_core_state();
      foreach (expected[a]) begin
        pending_bytes -= expected[a].size();
        if (expected[a].size() > 0) begin
          if (host_memory.exists(a))
            final_image[a] = host_memory[a];
          else
            final_image.delete(a);
        end
      end
      expected.delete();
      pending_keys.delete();
      edge_key.delete();
      last_sequence.delete();
      last_port.delete();
      next_offset.delete();
      model.reset_core();
      installs = 0;
      bursts_taken = 0;
      reads_taken = 0;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    // apply both resets and program the list registers
    task bring_up(bit program_registers);
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      core_reset_edge = cycle;
      wait_cycles(24);
      @(posedge bus.pclk);
      #1ns;
      bus.presetn = 1'b1;
      @(posedge bus.clk);
      #(drive_delay / 2);
      bus.rst_n = 1'b1;
      core_reset_edge = -1;
      wait_cycles(12);
      $display("[%0d] resets released", cycle);
      apb_check(REG_CTRL, 1, "CTRL after reset");
      apb_check(REG_SGL_SHIFT, 12, "SGL_SHIFT after reset");
      apb_check(REG_SGL_BASE_LO, 0, "SGL_BASE_LO after reset");
      apb_check(REG_ERROR, 0, "ERROR after reset");
      apb_check(REG_FRAGMENTS, 0, "FRAGMENTS after reset");
      apb_check(REG_STATUS, 1, "STATUS after reset");
      if (program_registers) begin
        apb_write(REG_SGL_BASE_LO, LIST_BASE[31:0]);
        apb_write(REG_SGL_BASE_HI, LIST_BASE[63:32]);
        apb_write(REG_SGL_SHIFT, 32'hFFFF_FF0C);
        apb_check(REG_SGL_BASE_HI, LIST_BASE[63:32], "SGL_BASE_HI");
        apb_check(REG_SGL_SHIFT, 12, "SGL_SHIFT reserved bits");
      end
    endtask

    function bit engine_quiet();
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_queue[s].size() > 0)
          return 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (address_queue[p].size() > 0 || beat_queue[p].size() > 0 || response_queue[p].size() > 0)
          return 1'b0;
        if (bus.aw_valid[p] === 1'b1 || bus.w_valid[p] === 1'b1)
          return 1'b0;
      end
      return pending_bytes == 0 && read_queue.size() == 0 && bus.axr_arvalid !== 1'b1;
    endfunction

    // report the bytes that never arrived
    function void report_missing(string label);
      int shown;
      shown = 0;
      foreach (expected[a]) begin
        if (expected[a].size() > 0 && shown < 4) begin
          fail($sformatf("%s: byte 0x%0h of fragment %0d (qpn 0x%0h, offset 0x%0h) never written", label, a,
                         expected[a][0].fragment, expected[a][0].qpn, expected[a][0].order_key & 64'hFFFF_FFFF));
          shown++;
        end
      end
    endfunction

    // print the counters for a diagnosis
    task report_registers();
      bit [31:0] value;
      bit        error;
      bit [11:0] addresses [7] = '{REG_STATUS, REG_ERROR, REG_FRAGMENTS, REG_WRITES, REG_REFILLS, REG_MISSES,
                                   REG_EVICTIONS};
      foreach (addresses[i]) begin
        apb_access(1'b0, addresses[i], 0, value, error);
        $display("register 0x%03h reads 0x%08h%s", addresses[i], value, error ? " with pslverr" : "");
      end
    endtask

    // wait until every offered beat is taken and every byte written
    task drain(string label, int limit = 20000);
      int idle;
      int waited;
      idle = 0;
      waited = 0;
      while (idle < 8) begin
        @(posedge bus.clk);
        waited++;
        idle = engine_quiet() ? idle + 1 : 0;
        if (waited > limit) begin
          int queued;
          queued = 0;
          for (int s = 0; s < STREAMS; s++)
            queued += stream_queue[s].size();
          fail($sformatf("%s: no progress after %0d cycles (%0d beats not taken, %0d bytes not written)", label, limit,
                         queued, pending_bytes), 1'b1);
          report_missing(label);
          report_registers();
          finish_run();
        end
      end
      $display("[%0d] %s drained: %0d fragments, %0d bursts, %0d reads so far", cycle, label, fragments.size(),
               bursts_taken, reads_taken);
    endtask

    // wait for the beats of all streams to be taken
    task wait_streams(int limit = 20000);
      int waited;
      waited = 0;
      while (stream_queue[0].size() + stream_queue[1].size() + stream_queue[2].size() + stream_queue[3].size() > 0) begin
        @(posedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail("ingress beats not taken");
          finish_run();
        end
      end
    endtask

    // compare host memory with the model's image
    function void compare_image();
      int compared;
      compared = 0;
      foreach (final_image[a]) begin
        if (host_read(a) != final_image[a]) begin
          fail($sformatf("host memory 0x%0h holds 0x%02h, model 0x%02h", a, host_read(a), final_image[a]));
          break;
        end
        compared++;
      end
      $display("[%0d] host memory image matches the model over %0d bytes", cycle, compared);
    endfunction

    // check the counters and flags against the model
    task check_registers(longint misses, longint evictions, bit exact_fragments = 1'b1);
      bit [31:0] value;
      apb_check(REG_ERROR, model.error_bits, "ERROR");
      apb_check(REG_STATUS, 1, "STATUS");
      if (exact_fragments)
        apb_check(REG_FRAGMENTS, model.fragments, "FRAGMENTS");
      apb_check(REG_WRITES, bursts_taken, "WRITES");
      apb_check(REG_REFILLS, reads_taken, "REFILLS");
      if (misses >= 0)
        apb_check(REG_MISSES, misses, "MISSES");
      if (evictions >= 0)
        apb_check(REG_EVICTIONS, evictions, "EVICTIONS");
      apb_check(REG_INVALIDATE, 0, "INVALIDATE");
      apb_read(REG_MISSES, value);
      $display("[%0d] registers checked: %0d fragments, %0d bursts, %0d windows, %0d misses", cycle, model.fragments,
               bursts_taken, reads_taken, value);
    endtask

    task finish_run();
      finished = 1'b1;
      compare_image();
      $display("summary: %0d fragments, %0d bursts, %0d write beats, %0d window reads, %0d failed checks",
               fragments.size(), bursts_taken, beats_taken, reads_taken, failures);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s", first_failure);
      $finish;
    endtask

    // ---------------------------------------------------------------
    // traffic building blocks

    // install queue pairs one after another so that each lane's share is known
    task install(int qpns [$], int streams [$], int spacing = 10);
      longint start;
      int mismatches;
      string first_mismatch;
      start = cycle + 4;
      foreach (qpns[i]) begin
        fragment_c fragment;
        fragment = send(streams[i], qpns[i], 1, 1'b0, 1, start + spacing * i);
      end
      drain("install");
      for (int i = 1; i < qpns.size(); i++) begin
        if (fragments[fragments.size() - qpns.size() + i].accept_edge <=
            fragments[fragments.size() - qpns.size() + i - 1].accept_edge)
          $display("note: install %0d taken out of its spacing", installs + i);
      end
      mismatches = 0;
      foreach (qpns[i]) begin
        int expected_lane;
        expected_lane = (installs + i) % 4;
        if (!lane_of_qpn.exists(qpns[i]))
          fail($sformatf("qpn 0x%0h: no write seen after its install", qpns[i]));
        else if (lane_of_qpn[qpns[i]] != expected_lane) begin
          if (mismatches == 0)
            first_mismatch = $sformatf("install %0d (qpn 0x%0h) went to lane %0d, round-robin gives lane %0d",
                                       installs + i, qpns[i], lane_of_qpn[qpns[i]], expected_lane);
          mismatches++;
        end
      end
      if (mismatches > 0)
        fail($sformatf("%0d of %0d installs not round-robin over the lanes, first %s", mismatches, qpns.size(),
                       first_mismatch));
      installs += qpns.size();
    endtask

    function void start_measure();
      measuring = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        first_beat_edges[s].delete();
        beat_count[s] = 0;
      end
      for (int l = 0; l < 4; l++)
        lane_bursts[l] = 0;
    endfunction

    // fragment rate of one stream in percent of a given interval
    function int stream_rate(int s, int interval);
      longint span;
      int count;
      count = first_beat_edges[s].size();
      if (count < 2)
        return 0;
      span = first_beat_edges[s][count - 1] - first_beat_edges[s][0];
      return int'((100 * longint'(interval) * (count - 1)) / span);
    endfunction

    function int lane_rate(int l);
      longint span;
      if (lane_bursts[l] < 2)
        return 0;
      span = lane_last_burst[l] - lane_first_burst[l];
      return int'((200 * longint'(lane_bursts[l] - 1)) / span);
    endfunction

    // latency of one fragment to its first written byte
    function longint latency_of(fragment_c fragment);
      if (fragment.first_write < 0)
        return 9999;
      return fragment.first_write - fragment.accept_edge;
    endfunction

    // ---------------------------------------------------------------
    // runs

    // full and one-lane load of one-byte fragments
    task run_load(bit all_lanes, int per_stream);
      int qpns [$];
      int streams [$];
      int qpn_of [4][16];
      int used;
      int total;
      longint start;
      longint load_end;
      int worst;
      bring_up(1'b1);

      // four bank-balanced queue pairs sets, one per lane
      for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          qpn_of[s][i] = 24'hA5_0000 | ((i * 4 + s) << 0);
          single_segment_list(qpn_of[s][i], region(qpn_of[s][i]) + 32 * random_range(0, 7) + random_range(1, 31),
                              1 << 20);
          qpns.push_back(qpn_of[s][i]);
          streams.push_back(s);
        end
      end
      install(qpns, streams, 8);
      $display("[%0d] 64 queue pairs installed, 16 in each lane", cycle);

      // one-byte fragments every second cycle, queue pair changing each time
      used = all_lanes ? 4 : 1;
      start = cycle + 8;
      start_measure();
      for (int s = 0; s < used; s++) begin
        for (int n = 0; n < per_stream; n++) begin
          fragment_c fragment;
          fragment = send(s, qpn_of[s][n % 16], 1, 1'b0, 2, n == 0 ? start + s / 2 : 0);
        end
      end
      $display("FIGURE load_start_ns %0d", longint'($realtime + 8 * 2 * half_period));
      wait_streams();
      load_end = cycle;
      $display("FIGURE load_end_ns %0d", longint'($realtime));
      drain("load");
      measuring = 1'b0;

      // rates
      worst = 1000;
      total = 0;
      for (int s = 0; s < used; s++) begin
        int rate;
        rate = stream_rate(s, 2);
        $display("stream %0d into lane %0d: %0d fragments, fragment rate %0d%% of one per two cycles, lane %0d write rate %0d%%",
                 s, s, first_beat_edges[s].size(), rate, s, lane_rate(s));
        if (rate < 100)
          fail($sformatf("lane %0d fragment rate %0d%% is below 100%%", s, rate));
        if (lane_bursts[s] != per_stream)
          fail($sformatf("lane %0d made %0d bursts for %0d one-byte fragments", s, lane_bursts[s], per_stream));
        worst = rate < worst ? rate : worst;
        total += first_beat_edges[s].size();
      end
      $display("FIGURE cycles %0d", load_end - start);
      $display("FIGURE fragment_rate_pct %0d", worst);
      check_registers(64, 0);
    endtask

    // no traffic after a short burst
    task run_idle();
      int qpns [$];
      int streams [$];
      bring_up(1'b1);
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h00_0100 + i);
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + 3, 1 << 16);
      end
      install(qpns, streams);
      drain("traffic before idle");
      wait_cycles(200);
      quiet_check = 1'b1;
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      for (int k = 0; k < 6; k++) begin
        wait_cycles(500);
        $display("[%0d] idle, no AXI request seen", cycle);
      end
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      quiet_check = 1'b0;
      check_registers(8, 0);
    endtask

    // first beat to first write after every gate has closed
    task run_latency();
      int qpns [$];
      int streams [$];
      int lengths [$] = '{1, 20, 31, 32, 33, 64, 100, 300, 4096};
      longint worst;
      longint latency;
      fragment_c fragment;
      bring_up(1'b1);
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h01_0040 + 2 * i + (i % 2));
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + 32 * random_range(0, 3) + (i % 2 ? 0 : random_range(1, 31)),
                            1 << 20);
      end
      install(qpns, streams);
      worst = 0;

      // lone fragments from idle
      for (int k = 0; k < 12; k++) begin
        int q;
        q = k % 8;
        wait_cycles(400);
        fragment = send(streams[q], qpns[q], lengths[k % lengths.size()], 1'b0, 1);
        drain("lone fragment");
        latency = latency_of(fragment);
        $display("[%0d] lane %0d, %0d bytes: latency %0d cycles", cycle, lane_of_qpn[qpns[q]], fragment.length, latency);
        if (latency > 20)
          fail($sformatf("fragment %0d of %0d bytes took %0d cycles to its first write", fragment.id, fragment.length,
                         latency));
        worst = latency > worst ? latency : worst;
      end

      // back-to-back one-byte fragments of one queue pair
      for (int r = 0; r < 2; r++) begin
        int first_id;
        wait_cycles(400);
        first_id = fragments.size();
        for (int n = 0; n < 32; n++)
          fragment = send(streams[2 * r], qpns[2 * r], 1, 1'b0, 2);
        drain("back-to-back bytes");
        for (int id = first_id; id < fragments.size(); id++) begin
          latency = latency_of(fragments[id]);
          if (latency > 20)
            fail($sformatf("byte fragment %0d of a back-to-back run took %0d cycles", id - first_id, latency));
          worst = latency > worst ? latency : worst;
        end
        $display("[%0d] 32 back-to-back byte fragments, worst so far %0d cycles", cycle, worst);
      end
      $display("FIGURE latency_cycles %0d", worst);
      check_registers(8, 0);
    endtask

    // beat and packet rates of one lane, and one directory bank
    task run_rates();
      int qpns [$];
      int streams [$];
      int lane0 [$];
      int even [$];
      int even_streams [$];
      int rate;
      int worst;
      bring_up(1'b1);
      for (int i = 0; i < 16; i++) begin
        qpns.push_back(24'h02_0000 + i);
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]), 1 << 20);
        if (i % 4 == 0)
          lane0.push_back(qpns[i]);
      end
      install(qpns, streams);

      // long fragments back to back from a page start
      void'(send(0, lane0[0], 4096 - 1, 1'b0, 1));
      for (int k = 1; k < 4; k++)
        void'(send(0, lane0[k], 31, 1'b0, 1));
      drain("alignment");
      start_measure();
      for (int n = 0; n < 8; n++)
        void'(send(0, lane0[0], 4096, 1'b0, 1));
      drain("long fragments");
      measuring = 1'b0;
      rate = int'((100 * longint'(beat_count[0] - 1)) / (beat_last_edge[0] - beat_first_edge[0]));
      $display("one lane, 4,096-byte fragments: %0d beats in %0d cycles", beat_count[0],
               beat_last_edge[0] - beat_first_edge[0] + 1);
      $display("FIGURE beat_rate_pct %0d", rate);
      if (rate < 100)
        fail($sformatf("beat rate %0d%% is below 100%%", rate));

      // single-beat fragments every second cycle
      start_measure();
      for (int n = 0; n < 160; n++)
        void'(send(0, lane0[n % 4], 32, 1'b0, 2));
      drain("single-beat fragments");
      measuring = 1'b0;
      rate = stream_rate(0, 1);
      $display("FIGURE packet_rate_pct %0d", rate);
      if (rate < 50)
        fail($sformatf("packet rate %0d%% is below 50%%", rate));

      // all queue pairs in one bank
      for (int i = 0; i < 16; i++) begin
        even.push_back(24'h03_0040 + 2 * i);
        even_streams.push_back(i % 4);
        single_segment_list(even[i], region(even[i]), 1 << 20);
      end
      install(even, even_streams);
      start_measure();
      for (int n = 0; n < 80; n++) begin
        for (int s = 0; s < STREAMS; s++)
          void'(send(s, even[4 * (n % 4) + s], 32, 1'b0, 2));
      end
      drain("one-bank fragments");
      measuring = 1'b0;
      worst = 1000;
      for (int s = 0; s < STREAMS; s++) begin
        rate = stream_rate(s, 4);
        $display("stream %0d, even queue pairs: fragment rate %0d%% of one per four cycles", s, rate);
        worst = rate < worst ? rate : worst;
      end
      $display("FIGURE one_bank_rate_pct %0d", worst);
      if (worst < 100)
        fail($sformatf("one-bank fragment rate %0d%% is below the specification's one per four cycles", worst));

      // Each stream in turn repeats an installed queue pair of that bank, which needs no lookup, while
      // the two streams whose lanes write through the other port change queue pairs and keep the bank's
      // lookups busy. The stream whose lane shares the repeating lane's write port stays idle.
      worst = 1000;
      for (int repeating = 0; repeating < STREAMS; repeating++) begin
        void'(send(repeating, even[repeating], 32, 1'b0, 2));
        drain("first of the repeated queue pair");
        start_measure();
        for (int n = 0; n < 40; n++) begin
          for (int s = 0; s < STREAMS; s++) begin
            if (s == repeating)
              void'(send(s, even[s], 32, 1'b0, 2));
            else if (s / 2 != repeating / 2)
              void'(send(s, even[4 * (n % 4) + s], 32, 1'b0, 2));
          end
        end
        drain("one queue pair repeated");
        measuring = 1'b0;
        rate = stream_rate(repeating, 2);
        $display("stream %0d, one queue pair repeated: fragment rate %0d%% of one per two cycles", repeating, rate);
        worst = rate < worst ? rate : worst;
      end
      $display("FIGURE repeat_rate_pct %0d", worst);
      if (worst < 100)
        fail($sformatf("repeated queue pairs ran at %0d%% of one fragment per two cycles", worst));

      // two-beat fragments of one queue pair
      two_beat_rates(worst);
      $display("FIGURE two_beat_rate_pct %0d", worst);
      check_registers(36, 0);
    endtask

    // core reset alone in mid-traffic
    task run_core_reset();
      int qpns [$];
      int streams [$];
      fragment_c fragment;
      fragment_c resumed;
      bit [31:0] data;
      bit        error;
      int        waited;
      longint    release_edge;
      bring_up(1'b0);
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h04_0010 + i);
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + 32 * random_range(0, 7), 1 << 20);
      end
      single_segment_list(24'h04_0077, region(24'h04_0077) + 9, 1 << 16);
      install(qpns, streams);

      // a long write, a read and responses in flight
      w_stall_pct = 25;
      response_latency_min = 40;
      read_latency_min = 80;
      fragment = send(0, qpns[0], 2048, 1'b0, 1);
      void'(send(1, 24'h04_0077, 64, 1'b0, 6));
      for (int n = 0; n < 20; n++) begin
        void'(send(2, qpns[2], 40, 1'b0, 3));
        void'(send(3, qpns[3], 7, 1'b0, 2));
      end
      waited = 0;
      while (!(address_queue[0].size() > 0 && address_queue[0][0].beats == 16 && address_queue[0][0].done >= 3 &&
               address_queue[0][0].done <= 12 && read_queue.size() > 0 &&
               response_queue[0].size() + response_queue[1].size() > 0)) begin
        @(posedge bus.clk);
        waited++;
        if (waited > 4000) begin
          fail("no point with a 16-beat burst, a read and responses in flight");
          finish_run();
        end
      end
      #(drive_delay / 2);
      bus.rst_n = 1'b0;
      core_reset_edge = cycle + 1;
      $display("[%0d] core reset inside burst beat %0d of 16, %0d reads and %0d responses in flight", cycle,
               address_queue[0][0].done, read_queue.size(), response_queue[0].size() + response_queue[1].size());

      // the open fragment's remaining beats become strays, queued fragments go
      clear_core_state();
      for (int s = 0; s < STREAMS; s++) begin
        int keep;
        keep = 0;
        while (keep < stream_queue[s].size() && !stream_queue[s][keep].first)
          keep++;
        for (int k = 0; k < keep; k++)
          stream_queue[s][k].fragment = -1;
        while (stream_queue[s].size() > keep)
          void'(stream_queue[s].pop_back());
      end
      w_stall_pct = 0;
      response_latency_min = 2;
      read_latency_min = 6;

      // APB into the core during its reset
      wait_cycles(30);
      apb_access(1'b0, REG_CTRL, 0, data, error);
      if (error !== 1'b1)
        fail("APB read during the core reset completed without pslverr");
      apb_access(1'b1, REG_SGL_BASE_LO, 32'h1234_5600, data, error);
      if (error !== 1'b1)
        fail("APB write during the core reset completed without pslverr");
      wait_cycles(20);

      // a cached queue pair in the first cycle after the reset
      @(posedge bus.clk);
      #(drive_delay / 2);
      bus.rst_n = 1'b1;
      release_edge = cycle + 1;
      core_reset_edge = -1;
      resumed = send(1, qpns[1], 50, 1'b0, 1, release_edge);
      push_stray_beat(0, 1);
      void'(send(0, qpns[0], 100, 1'b0, 1));
      wait_streams();
      if (resumed.accept_edge > release_edge + 8)
        fail($sformatf("first beat after the core reset taken %0d cycles after it", resumed.accept_edge - release_edge));
      $display("[%0d] first fragment after the core reset taken %0d cycles after it", cycle,
               resumed.accept_edge - release_edge);

      // traffic resumes on every stream
      for (int n = 0; n < 30; n++) begin
        for (int s = 0; s < STREAMS; s++)
          void'(send(s, qpns[s + 4 * (n % 2)], random_range(1, 200), n == 29, random_range(1, 4)));
      end
      drain("after the core reset");
      apb_check(REG_SGL_BASE_LO, 0, "SGL_BASE_LO after a write during the core reset");
      apb_check(REG_CTRL, 1, "CTRL after the core reset");
      check_registers(8, 0);

      // Writes that start as rst_n falls are accesses during the core reset. The APB side sees that reset
      // only through its synchronizer, after the write has gone to the core. The second write follows a
      // read back to back, while the read's acknowledge is still seen.
      for (int trial = 0; trial < 2; trial++)
        apb_write_at_core_reset(trial == 1);

      // core resets that start inside a cycle with AXI requests waiting
      axi_valids_in_reset();
    endtask

    // an APB write whose setup phase starts as rst_n falls, alone or back to back after a read
    task apb_write_at_core_reset(bit after_read);
      int waited;
      @(posedge bus.pclk);
      #1ns;
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      if (after_read) begin
        bus.apb_pwrite = 1'b0;
        bus.apb_paddr = REG_CTRL;
        @(posedge bus.pclk);
        #1ns;
        bus.apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(negedge bus.pclk);
          if (bus.apb_pready === 1'b1)
            break;
          waited++;
          if (waited > 400) begin
            fail("APB read ahead of the core reset never completed");
            finish_run();
          end
        end
        if (bus.apb_pslverr !== 1'b0 || bus.apb_prdata !== 32'd1)
          fail($sformatf("APB read of CTRL ahead of the core reset: 0x%08h pslverr %0d", bus.apb_prdata,
                         bus.apb_pslverr));
      end
      bus.rst_n = 1'b0;
      core_reset_edge = cycle + 1;
      clear_core_state();
      if (after_read) begin
        @(posedge bus.pclk);
        #1ns;
        bus.apb_penable = 1'b0;
      end
      bus.apb_pwrite = 1'b1;
      bus.apb_paddr = REG_SGL_BASE_LO;
      bus.apb_pwdata = 32'h5A5A_5A00;
      @(posedge bus.pclk);
      #1ns;
      bus.apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge bus.pclk);
        if (bus.apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 400) begin
          fail("APB write at the start of the core reset never completed");
          finish_run();
        end
      end
      if (bus.apb_pslverr !== 1'b1)
        fail("APB write at the start of the core reset completed without pslverr");
      $display("[%0d] APB write at the start of the core reset answered after %0d wait states%s", cycle, waited,
               after_read ? string'(", back to back after a read") : string'(""));
      @(posedge bus.pclk);
      #1ns;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      wait_cycles(30);
      @(posedge bus.clk);
      #(drive_delay / 2);
      bus.rst_n = 1'b1;
      core_reset_edge = -1;

      // Accesses that start up to 3 pclk cycles after the reset still see it.
      repeat (4) @(posedge bus.pclk);
      apb_check(REG_SGL_BASE_LO, 0, "SGL_BASE_LO after a write at the start of the core reset");
      apb_check(REG_ERROR, 0, "ERROR after a core reset");
      apb_check(REG_FRAGMENTS, 0, "FRAGMENTS after a core reset");
    endtask

    // APB reset alone in mid-access
    task run_apb_reset();
      int qpns [$];
      int streams [$];
      int accepted_before;
      bit [31:0] data;
      bring_up(1'b1);
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h05_0020 + i);
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + random_range(0, 63), 1 << 20);
      end
      install(qpns, streams);
      for (int n = 0; n < 120; n++) begin
        for (int s = 0; s < STREAMS; s++)
          void'(send(s, qpns[s + 4 * (n % 2)], random_range(1, 96), 1'b0, random_range(1, 5)));
      end
      wait_cycles(100);

      // start a write and cut it with the APB reset
      @(posedge bus.pclk);
      #1ns;
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b1;
      bus.apb_paddr = REG_SGL_BASE_LO;
      bus.apb_pwdata = LIST_BASE[31:0];
      @(posedge bus.pclk);
      #1ns;
      bus.apb_penable = 1'b1;
      @(posedge bus.pclk);
      #1ns;
      accepted_before = fragments.size() - (stream_queue[0].size() + stream_queue[1].size() + stream_queue[2].size()
                                            + stream_queue[3].size());
      bus.presetn = 1'b0;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      $display("[%0d] APB reset in the access phase of a write", cycle);
      repeat (5) @(posedge bus.pclk);
      #1ns;

      // read in the first cycle after it
      bus.presetn = 1'b1;
      bus.apb_psel = 1'b1;
      bus.apb_pwrite = 1'b0;
      bus.apb_paddr = REG_SGL_BASE_HI;
      @(posedge bus.pclk);
      #1ns;
      bus.apb_penable = 1'b1;
      begin
        int waits;
        waits = 0;
        forever begin
          @(negedge bus.pclk);
          if (bus.apb_pready === 1'b1)
            break;
          waits++;
          if (waits > 400) begin
            fail("APB read after the APB reset never completed");
            finish_run();
          end
        end
        if (bus.apb_pslverr !== 1'b0 || bus.apb_prdata !== LIST_BASE[63:32])
          fail($sformatf("APB read after the APB reset: 0x%08h pslverr %0d", bus.apb_prdata, bus.apb_pslverr));
        $display("[%0d] read in the first cycle after the APB reset completed after %0d wait states", cycle, waits);
        @(posedge bus.pclk);
        #1ns;
        bus.apb_psel = 1'b0;
        bus.apb_penable = 1'b0;
      end
      if (fragments.size() - (stream_queue[0].size() + stream_queue[1].size() + stream_queue[2].size()
                              + stream_queue[3].size()) <= accepted_before)
        fail("traffic stopped during the APB reset");
      apb_check(REG_SGL_BASE_LO, LIST_BASE[31:0], "SGL_BASE_LO after the APB reset");
      apb_check(REG_SGL_SHIFT, 12, "SGL_SHIFT after the APB reset");
      apb_check(REG_CTRL, 1, "CTRL after the APB reset");
      drain("traffic across the APB reset");
      check_registers(8, 0);

      // APB reset over an INVALIDATE that waits
      apb_reset_over_invalidate();
      check_registers(-1, 0);
    endtask

    // window refills
    task run_refill();
      longint unsigned lengths [$];
      int qpns [$];
      int streams [$];
      int remaining;
      bring_up(1'b1);

      // queue pairs R1 (40-byte segments), R2 (96, 0, 512), R3 (16-byte segments)
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h06_0000 + i);
        streams.push_back(i < 6 ? i % 4 : 3);
      end
      lengths.delete();
      for (int j = 0; j < 100; j++)
        lengths.push_back(j % 9 == 4 ? 0 : 40);
      spread_list(qpns[0], lengths, 1'b1);
      lengths = '{96, 0, 512};
      spread_list(qpns[1], lengths, 1'b1);
      lengths.delete();
      for (int j = 0; j < 256; j++)
        lengths.push_back(16);
      spread_list(qpns[2], lengths, 1'b1);
      for (int i = 3; i < 8; i++)
        single_segment_list(qpns[i], region(qpns[i]) + random_range(0, 63), 1 << 20);
      install(qpns, streams);

      // a message across many windows
      next_offset[qpns[0]] = 1;
      remaining = 3560 - 1;
      while (remaining > 0) begin
        int length;
        length = random_range(1, 300);
        length = length > remaining ? remaining : length;
        remaining -= length;
        void'(send(0, qpns[0], length, remaining == 0, random_range(1, 3)));
      end
      drain("40-byte segments");

      // lengths 96, 0, 512
      next_offset[qpns[1]] = 1;
      void'(send(1, qpns[1], 63, 1'b0, 1));
      void'(send(1, qpns[1], 64, 1'b0, 2));
      void'(send(1, qpns[1], 480, 1'b1, 2));
      drain("zero-length entry");

      // 4,096 bytes over 16-byte segments while the lane runs byte fragments
      next_offset[qpns[2]] = 1;
      void'(send(2, qpns[2], 4095, 1'b1, 1));
      void'(send(2, qpns[2], 4096, 1'b1, 1));
      for (int n = 0; n < 200; n++)
        void'(send(3, qpns[6], random_range(1, 32), 1'b0, 2));
      for (int n = 0; n < 40; n++)
        void'(send(1, qpns[5], random_range(1, 32), 1'b0, 2));
      drain("16-byte segments");

      // a new message re-reads window 0 from a rewritten list
      for (int pass = 0; pass < 3; pass++) begin
        longint unsigned total;
        lengths.delete();
        total = 0;
        for (int j = 0; j < 30; j++) begin
          lengths.push_back(random_range(0, 3) == 0 ? 0 : random_range(1, 200));
          total += lengths[j];
        end
        lengths[0] = random_range(1, 50);
        lengths[29] = 1500;
        spread_list(qpns[0], lengths, 1'b1);
        remaining = 1500;
        while (remaining > 0) begin
          int length;
          length = random_range(1, 400);
          length = length > remaining ? remaining : length;
          remaining -= length;
          void'(send(0, qpns[0], length, remaining == 0, random_range(1, 3)));
        end
        drain("rewritten list");
      end

      // segments above 4,096 bytes and past 2**18 bytes, offsets past 4 MiB, one queue pair per lane
      qpns.delete();
      streams.delete();
      for (int i = 0; i < 4; i++) begin
        qpns.push_back(24'h06_0100 + i);
        streams.push_back(i);
        large_list(qpns[i]);
      end
      install(qpns, streams);
      large_segments(qpns, 1'b0);
      large_segments(qpns, 1'b1);

      // segments of 512 MiB up to message offset 2**32, high in host memory, one queue pair per lane
      qpns.delete();
      for (int i = 0; i < 4; i++) begin
        qpns.push_back(24'h06_0180 + i);
        huge_list(qpns[i], i);
      end
      install(qpns, streams);
      huge_segments(qpns);

      // In each lane a new message of four pieces, then single pieces of two other slots, so that those
      // wait at stages 8 and 9 while the pieces pass, with the next header from another slot.
      qpns.delete();
      streams.delete();
      for (int i = 0; i < 12; i++) begin
        qpns.push_back(24'h06_01C0 + i);
        streams.push_back(i % 4);
        if (i < 4)
          spread_list(qpns[i], '{20, 20, 20, 20}, 1'b1);
        else
          single_segment_list(qpns[i], region(qpns[i]) + random_range(0, 63), 1 << 16);
      end
      install(qpns, streams);
      for (int round = 0; round < 16; round++) begin
        for (int i = 0; i < 4; i++) begin
          void'(send(i, qpns[i], 80, 1'b1, 1));
          void'(send(i, qpns[i + 4], random_range(1, 32), 1'b0, 1));
          void'(send(i, qpns[i + 8], random_range(1, 32), 1'b0, 1));
        end
      end
      drain("single pieces behind four pieces");
      check_registers(28, 0);
    endtask

    // A list of eight segments of about 512 MiB that reaches past message offset 2**32. The segment
    // addresses lie just below a run of ones in bits 32 and up, so that carries out of the low word
    // ripple far up the address adders. For even indices the first window ends just below 2**31, so
    // the second window's base has ones in bits 14 to 30, and the lengths vary by less than 256 bytes,
    // so that an end offset past that base keeps its low bits above the base's and a long run of its
    // high bits is a borrow.
    function void huge_list(int qpn, int index);
      sgl_entry_t entries [$];
      for (int j = 0; j < 8; j++) begin
        sgl_entry_t entry;
        entry.address = 64'h0F00_0000_0000_0000 * (index + 1) - 64'h1_0000_0000 * (2 * j + 1) + 64'(random32());
        if (index % 2 == 0)
          entry.length = j < 4 ? 32'h1FFF_F000 + random_range(0, 255) : 32'h2000_1000 + random_range(0, 255);
        else
          entry.length = 32'h2000_0000 + random_range(0, 32'hFFFF);
        entries.push_back(entry);
      end
      write_list(qpn, entries);
    endfunction

    // fragments across every segment boundary and the window boundary, near the top of the offset range
    task huge_segments(int qpns [$]);
      for (int round = 0; round < 12; round++) begin
        foreach (qpns[i]) begin
          int q;
          int length;
          longint unsigned covered;
          longint unsigned offset;
          q = qpns[i];
          covered = 0;
          for (int j = 0; j < (round % 8) && round < 8; j++)
            covered += model.lists[q][j].length;
          length = random_range(2, 600);
          if (round == 0)
            offset = random_range(0, 4095);
          else if (round < 8)
            offset = covered - random_range(1, length);
          else if (round == 8)
            offset = 64'h1_0000_0000 - length;
          else
            offset = {random32(), 8'd0} % (64'h1_0000_0000 - 4096);
          next_offset[q] = offset;
          // Each jump ends its message, so that the order of writes stays defined.
          void'(send(i, q, length, 1'b1, random_range(1, 3)));
        end
        drain("segments up to offset 2**32");
      end
    endtask

    // a list of large segments far apart in host memory
    function void large_list(int qpn);
      sgl_entry_t entries [$];
      longint unsigned lengths [12];
      lengths = '{random_range(600, 1200), 32'h0002_0000 + random_range(1, 31), 32'h0003_1000 + random_range(0, 4095),
                  32'h0008_1000 + random_range(0, 4095), 32'h0050_0000 + random_range(0, 4095),
                  32'h0002_2000 + random_range(1, 63), random_range(4097, 6000), 32'h0010_0000 + random_range(1, 4095),
                  32'h0100_0000 + random_range(0, 4095), 32'h0001_0000 + random_range(1, 15), 32'h0000_2000,
                  32'h0004_0000 + random_range(1, 4095)};
      foreach (lengths[j]) begin
        sgl_entry_t entry;
        entry.address = DESTINATION_BASE + 64'h0100_0000_0000 * (qpn - 24'h06_0100 + 1) + 64'h1_0000_0000 * j +
                        random_range(0, 4095);
        entry.length = lengths[j];
        entries.push_back(entry);
      end
      write_list(qpn, entries);
    endfunction

    // fragments across every boundary of large segments, or contiguous runs across carries of the offset
    task large_segments(int qpns [$], bit contiguous);
      longint unsigned starts [$];
      longint unsigned carries [5] = '{64'h0001_0000, 64'h0010_0000, 64'h0040_0000, 64'h0080_0000, 64'h0100_0000};
      for (int round = 0; round < 16; round++) begin
        foreach (qpns[i]) begin
          int q;
          longint unsigned covered;
          longint unsigned offset;
          q = qpns[i];
          covered = 0;
          starts.delete();
          for (int j = 0; j < model.lists[q].size(); j++) begin
            covered += model.lists[q][j].length;
            starts.push_back(covered);
          end
          if (contiguous)
            offset = carries[round % 5] - random_range(1, 3000);
          else if (round < 11)
            offset = starts[round] - random_range(1, 2000);
          else
            offset = random_range(0, starts[11] - 5000);
          next_offset[q] = offset;
          // Each jump across a boundary ends its message, so that the order of writes stays defined.
          void'(send(i, q, random_range(1, contiguous ? 1000 : 4096), !contiguous, random_range(1, 3)));
        end
        // Stall AW in the last rounds, so that bursts queue in the lanes.
        aw_stall_pct = (!contiguous && round >= 11) ? 85 : 0;
        drain(contiguous ? "jump below an offset carry" : "fragments across large segments");
        aw_stall_pct = 0;
        if (contiguous) begin
          // Only the jump sets ERROR.ORDER, so the contiguous fragments across the carry must leave it clear.
          if (!model.error_bits[ERROR_ORDER])
            fail("bench error: a jump below an offset carry set no order error");
          apb_check(REG_ERROR, model.error_bits, "ERROR after a jump");
          apb_write(REG_ERROR, 32'h1F);
          foreach (qpns[i]) begin
            for (int n = 0; n < 3; n++)
              void'(send(i, qpns[i], random_range(1000, 4096), n == 2, random_range(1, 3)));
          end
          drain("contiguous fragments across an offset carry");
          apb_check(REG_ERROR, model.error_bits, "ERROR after contiguous fragments");
        end
      end
    endtask

    // eviction pressure and directory conflicts
    task run_evict();
      int qpns [$];
      int streams [$];
      int lane0 [$];
      int a;
      int b;
      bit [31:0] value;
      bit [31:0] misses;
      fragment_c fragment;
      bring_up(1'b1);

      // fill every slot
      for (int i = 0; i < 256; i++) begin
        qpns.push_back(24'h07_0000 + i);
        streams.push_back(i % 4 == 0 && i > 0 ? 1 : i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + random_range(0, 255), 1 << 16);
      end

      // Space the installs by 16 cycles: each one reads its first window, and closer installs from two
      // streams reach the allocator out of the order sent, which the round-robin check cannot follow.
      install(qpns, streams, 16);
      apb_check(REG_MISSES, 256, "MISSES after filling every slot");
      apb_check(REG_EVICTIONS, 0, "EVICTIONS after filling every slot");

      // Slots are taken lowest first, so the last four installs hold slot 63 of each lane, whose number
      // has every bit set, for held lines merged back to back.
      single_bytes(qpns[252:255], 3);

      // Pile 1, 2, 4 and 8 fragments up in every slot behind stalled writes, then take every directory
      // entry over with a queue pair of another tag. Each of those misses waits until the slot is idle,
      // evicts the old queue pair and reuses its slot, so the lanes and streams stay as they were.
      aw_stall_pct = 50;
      for (int pile = 1; pile <= 8; pile = pile * 2) begin
        foreach (qpns[i]) begin
          for (int n = 0; n < pile; n++)
            void'(send_own(qpns[i], 1, 1'b0, 1));
        end
        drain("fragments piled up in every slot");
      end
      aw_stall_pct = 0;
      foreach (qpns[i]) begin
        qpns[i] = qpns[i] ^ 24'h00_0200;
        single_segment_list(qpns[i], region(qpns[i]) + random_range(0, 255), 1 << 16);
        void'(send(streams[i], qpns[i], random_range(1, 48), 1'b0, 1));
      end
      drain("every directory entry taken over");
      apb_check(REG_MISSES, 512, "MISSES after every entry was taken over");
      apb_check(REG_EVICTIONS, 256, "EVICTIONS after every entry was taken over");

      // a fragment waits in the crossbar while misses evict
      lane0.delete();
      foreach (qpns[i]) begin
        if (streams[i] == 1 && lane_of_qpn[qpns[i]] == lane_of_qpn[qpns[0]] && lane0.size() < 16)
          lane0.push_back(qpns[i]);
      end
      $display("[%0d] %0d fragments of lane %0d wait behind a 4,096-byte one", cycle, lane0.size(),
               lane_of_qpn[qpns[0]]);
      void'(send(0, qpns[0], 4096, 1'b0, 1));
      foreach (lane0[n])
        void'(send(1, lane0[n], random_range(1, 40), 1'b0, 1));
      for (int n = 0; n < 48; n++) begin
        int q;
        q = 24'h07_0100 + n;
        single_segment_list(q, region(q) + random_range(0, 255), 1 << 16);
        void'(send(2 + n % 2, q, random_range(1, 64), 1'b0, 1));
      end
      drain("fragments behind a long one under eviction");

      // queue pairs sharing directory entries on one stream
      a = 24'h00_0003;
      b = 24'h00_0203;
      single_segment_list(a, region(a) + 4, 1 << 16);
      single_segment_list(b, region(b) + 4, 1 << 16);
      for (int k = 0; k < 6; k++) begin
        void'(send(0, a, random_range(1, 40), 1'b0, 2));
        void'(send(0, b, random_range(1, 40), 1'b0, 2));
        void'(send(0, a, random_range(1, 40), 1'b0, 2));
      end
      drain("A1, B1, A2");

      // a busy entry wanted from another stream
      a = 24'h00_0105;
      b = 24'h00_0305;
      single_segment_list(a, region(a) + 17, 1 << 16);
      single_segment_list(b, region(b) + 5, 1 << 16);
      for (int k = 0; k < 10; k++) begin
        void'(send(2, a, random_range(100, 600), 1'b0, 1));
        void'(send(3, b, random_range(100, 600), 1'b0, 1));
      end
      drain("busy directory entry");

      // more active queue pairs than slots
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 304; i++) begin
          int q;
          q = i < 256 ? qpns[i] : 24'h07_0100 + (i - 256);
          void'(send_own(q, random_range(1, 48), 1'b0, 1));
        end
        drain("more queue pairs than slots");
      end
      check_registers(-1, -1);
      apb_read(REG_EVICTIONS, value);
      apb_read(REG_MISSES, misses);
      $display("[%0d] %0d evictions, %0d misses", cycle, value, misses);
      if (value == 0)
        fail("no eviction with more active queue pairs than slots");

      // Every slot stays taken after the fill, so each later install evicts exactly one queue pair.
      if (misses - value != 256)
        fail($sformatf("MISSES %0d and EVICTIONS %0d leave %0d queue pairs installed, 256 slots are full", misses,
                       value, misses - value));

      // a queue pair that moves while its older writes wait on the write port, then a miss that waits
      // behind its entry's busy holder
      move_after_invalidate();
      move_by_rule_4();
      miss_behind_busy_entry();
      check_registers(-1, -1);
    endtask

    // held lines, residue and host changes
    task run_residue();
      int qpns [$];
      int streams [$];
      int q;
      int r;
      longint unsigned line;
      fragment_c fragment;
      longint latency;
      sgl_entry_t entries [$];
      sgl_entry_t entry;
      bring_up(1'b1);
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h08_0000 + i);
        streams.push_back(0);
        single_segment_list(qpns[i], region(qpns[i]) + 32 * random_range(1, 8) + 4, 1 << 16);
      end
      install(qpns, streams);
      q = qpns[0];
      r = qpns[4];

      // q, r, q on one lane at the two-cycle cadence
      for (int k = 0; k < 24; k++) begin
        void'(send(0, q, random_range(1, 40), 1'b0, 2));
        void'(send(0, r, random_range(1, 40), 1'b0, 2));
        void'(send(0, q, random_range(1, 40), 1'b0, 2));
      end
      drain("q, r, q");

      // a lone short fragment that is not the last
      for (int k = 0; k < 4; k++) begin
        wait_cycles(200);
        fragment = send(0, qpns[1 + k], 20, 1'b0, 1);
        drain("lone short fragment");
        latency = fragment.last_write - fragment.accept_edge;
        $display("[%0d] lone 20-byte fragment: all bytes written after %0d cycles", cycle, latency);
        if (fragment.last_write < 0 || latency > 20)
          fail($sformatf("lone 20-byte fragment not written within 20 cycles (%0d)", latency));
      end

      // held line merged with the next fragment
      for (int k = 0; k < 16; k++)
        void'(send(0, qpns[2], random_range(1, 12), 1'b0, random_range(1, 2)));
      drain("held-line merge");

      // back-to-back single bytes on every lane, held and merged in pairs
      single_bytes(qpns[0:3], 3);

      // host changes a byte between two messages on one line
      q = 24'h08_0100;
      line = region(q) + 32'h1000;
      entries.delete();
      entry.address = line;
      entry.length = 20;
      entries.push_back(entry);
      write_list(q, entries);
      void'(send(0, q, 20, 1'b1, 1));
      drain("first message on the line");
      host_write(line + 5, 8'hA5);
      entries.delete();
      entry.address = line + 20;
      entry.length = 12;
      entries.push_back(entry);
      write_list(q, entries);
      void'(send(0, q, 12, 1'b1, 1));
      drain("second message on the line");
      if (host_read(line + 5) != 8'hA5)
        fail("a byte that the host changed between two messages was written again");

      // held line merged over overlapping segments
      overlapping_segments();
      check_registers(11, 0);
    endtask

    // Send single bytes back to back to each queue pair on its own stream, and count the write beats
    // that the hold rule gives: a byte is held when the next one follows in the lane, and a line that
    // already holds a byte from an earlier fragment is written at once.
    task single_bytes(int targets [$], int passes);
      for (int pass = 0; pass < passes; pass++) begin
        int beats_before;
        int lines;
        int count;
        longint unsigned want_start [int][$];
        int want_size [int][$];
        beats_before = beats_taken;
        lines = 0;
        // Past the first line end, the bytes held for the next are those at even addresses, so one
        // message byte skipped before each later pass moves the held bytes to fragment table entries of
        // the other parity. The skip sets ERROR.ORDER, which the model follows.
        count = 98;
        foreach (targets[i]) begin
          longint unsigned first;
          longint unsigned held_line;
          bit held;
          if (pass > 0)
            next_offset[targets[i]] += 1;
          first = model.lists[targets[i]][0].address + next_offset[targets[i]];
          held = 1'b0;
          for (int k = 0; k < count; k++) begin
            longint unsigned line;
            line = (first + k) >> 5;
            if (held && held_line == line) begin
              want_start[targets[i]].push_back(first + k - 1);
              want_size[targets[i]].push_back(2);
              held = 1'b0;
            end else begin
              if (held) begin
                want_start[targets[i]].push_back(first + k - 1);
                want_size[targets[i]].push_back(1);
              end
              held = k < count - 1;
              held_line = line;
              if (k == count - 1) begin
                want_start[targets[i]].push_back(first + k);
                want_size[targets[i]].push_back(1);
              end
            end
          end
          lines += want_start[targets[i]].size();
          for (int k = 0; k < count; k++)
            void'(send_own(targets[i], 1, 1'b0, 1));
        end
        group_start.delete();
        group_size.delete();
        record_groups = 1'b1;
        drain("single bytes back to back");
        record_groups = 1'b0;
        $display("[%0d] %0d write beats for back-to-back single bytes, %0d by the hold rule", cycle,
                 beats_taken - beats_before, lines);
        if (beats_taken - beats_before != lines)
          fail($sformatf("back-to-back single bytes took %0d write beats, the hold rule gives %0d",
                         beats_taken - beats_before, lines));

        // compare each beat's bytes with the hold rule
        foreach (targets[i]) begin
          int q;
          q = targets[i];
          for (int g = 0; g < want_start[q].size(); g++) begin
            if (g >= group_start[q].size()) begin
              fail($sformatf("qpn 0x%0h: %0d write beats for single bytes, the hold rule gives %0d", q,
                             group_start[q].size(), want_start[q].size()));
              break;
            end
            if (group_start[q][g] != want_start[q][g] || group_size[q][g] != want_size[q][g]) begin
              fail($sformatf("qpn 0x%0h: write beat %0d of single bytes holds %0d bytes at 0x%0h, the hold rule gives %0d at 0x%0h",
                             q, g, group_size[q][g], group_start[q][g], want_size[q][g], want_start[q][g]));
              break;
            end
          end
        end
      end
    endtask

    // error responses and malformed input
    task run_errors();
      int qpns [$];
      int streams [$];
      fragment_c fragment;
      bit [31:0] misses_before;
      bit [31:0] misses_after;
      bit [31:0] data;
      bit        error;
      int        taken;
      bring_up(1'b1);
      for (int i = 0; i < 8; i++) begin
        qpns.push_back(24'h09_0000 + i);
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + random_range(0, 63), 1 << 16);
      end
      install(qpns, streams);

      // read error on a window
      single_segment_list(24'h09_0100, region(24'h09_0100) + 7, 1 << 16);
      read_fail[model.list_address(24'h09_0100)] = 1'b1;
      fragment = make_fragment(1, 24'h09_0100, 0, 100, 1'b1);
      fragment.discard = 1'b1;
      push_fragment(fragment, 1);
      drain("read error");
      apb_check(REG_ERROR, model.error_bits, "ERROR after a read error");
      apb_write(REG_ERROR, 32'h1F);
      apb_check(REG_ERROR, 0, "ERROR after clearing");
      void'(send(1, 24'h09_0100, 100, 1'b1, 1));
      drain("after the read error");

      // write error response
      write_error_count[0] = 1;
      write_error_count[1] = 1;
      void'(send(0, qpns[0], 70, 1'b0, 1));
      void'(send(2, qpns[2], 70, 1'b0, 1));
      drain("write error");
      model.error_bits[ERROR_WRITE] = 1'b1;
      apb_check(REG_ERROR, model.error_bits, "ERROR after a write error");
      apb_write(REG_ERROR, 32'h2);
      apb_check(REG_ERROR, 0, "ERROR after clearing");

      // malformed fragments
      fragment = make_fragment(2, qpns[2], 0, 0, 1'b0);
      push_fragment(fragment, 1);
      fragment = make_fragment(2, qpns[2], 0, 4097, 1'b0);
      push_fragment(fragment, 1);
      fragment = make_fragment(2, qpns[2], 0, 8191, 1'b0);
      push_fragment(fragment, 1);
      push_stray_beat(2, 1);
      void'(send(2, qpns[2], 45, 1'b0, 1));
      fragment = make_fragment(2, qpns[2], next_offset[qpns[2]], 64, 1'b0);
      next_offset[qpns[2]] += 64;
      push_fragment(fragment, 1, 0, 1);
      drain("malformed fragments");
      apb_check(REG_ERROR, model.error_bits, "ERROR after malformed fragments");
      apb_write(REG_ERROR, 32'h1F);

      // order error and list error
      void'(send(3, qpns[3], 100, 1'b0, 1));
      next_offset[qpns[3]] += 100;
      void'(send(3, qpns[3], 100, 1'b1, 1));
      single_segment_list(24'h09_02F0, region(24'h09_02F0) + 1, 200);
      void'(send(3, 24'h09_02F0, 150, 1'b0, 1));
      void'(send(3, 24'h09_02F0, 100, 1'b1, 1));
      drain("order and list errors");
      apb_check(REG_ERROR, model.error_bits, "ERROR after order and list errors");
      apb_write(REG_ERROR, 32'h1F);

      // a fragment past the last window of a full list, with the next queue pair's list right behind it
      apb_write(REG_SGL_SHIFT, 32'h0000_0007);
      for (int i = 0; i < 5; i++) begin
        longint unsigned lengths [$];
        for (int j = 0; j < 8; j++)
          lengths.push_back(random_range(20, 60));
        spread_list(24'h09_0340 + i, lengths, 1'b1);
      end
      for (int i = 0; i < 4; i++) begin
        void'(send(i, 24'h09_0340 + i, 1, 1'b0, 1));
        drain("install for the list end");
      end
      for (int i = 0; i < 4; i++) begin
        void'(send(i, 24'h09_0340 + i, random_range(100, 200), 1'b0, 1));
        void'(send(i, 24'h09_0340 + i, 400, 1'b1, 2));
        void'(send(i, 24'h09_0340 + i, random_range(50, 150), 1'b1, 2));
      end
      drain("list end");
      if (!model.error_bits[ERROR_LIST])
        fail("bench error: no fragment reached past the list end");
      apb_check(REG_ERROR, model.error_bits, "ERROR after the list end");
      apb_write(REG_ERROR, 32'h1F);
      apb_write(REG_SGL_SHIFT, 32'h0000_000C);

      // unmapped addresses
      for (int i = 0; i < 4; i++) begin
        bit [11:0] address;
        address = i == 0 ? 12'h01C : i == 1 ? 12'h034 : i == 2 ? 12'h100 : 12'hFFC;
        apb_check(address, -1, "unmapped");
        apb_access(1'b1, address, 32'hFFFF_FFFF, data, error);
        if (error !== 1'b1)
          fail($sformatf("APB write of unmapped 0x%03h: no pslverr", address));
      end
      apb_write(REG_CTRL, 32'hFFFF_FFFF);
      apb_check(REG_CTRL, 1, "CTRL reserved bits");
      apb_write(REG_SGL_SHIFT, 32'h0000_000D);
      apb_check(REG_SGL_SHIFT, 13, "SGL_SHIFT");

      // shifts out of range are taken as 18
      for (int i = 0; i < 2; i++) begin
        int q;
        q = 24'h09_01A0 + i;
        apb_write(REG_SGL_SHIFT, i == 0 ? 32'h0000_0005 : 32'h0000_003F);
        apb_check(REG_SGL_SHIFT, i == 0 ? 5 : 63, "SGL_SHIFT out of range");
        single_segment_list(q, region(q) + 9, 300);
        void'(send(0, q, 200, 1'b1, 1));
        drain("a list at a shift taken as 18");
      end

      // A fragment past the last of the 16,384 entries that a list holds at a shift of 18, after a
      // byte at offset 0: the lane steps through all 4,096 windows and discards the rest.
      apb_write(REG_SGL_SHIFT, 32'h0000_0012);
      begin
        sgl_entry_t entries [$];
        sgl_entry_t entry;
        int q;
        q = 24'h09_01B0;
        for (int j = 0; j < 16384; j++) begin
          entry.address = region(q) + 2 * j;
          entry.length = 1;
          entries.push_back(entry);
        end
        write_list(q, entries);
        void'(send(1, q, 1, 1'b0, 1));
        drain("first byte of the longest list");
        next_offset[q] = 16380;
        void'(send(1, q, 10, 1'b1, 1));
        drain("a fragment past the longest list", 300000);
        apb_check(REG_ERROR, model.error_bits, "ERROR after the longest list");
        apb_write(REG_ERROR, 32'h1F);
      end
      apb_write(REG_SGL_SHIFT, 32'h0000_000C);

      // back-to-back transfers, with an unmapped address among them
      begin
        bit [11:0] addresses [$] = '{REG_SGL_BASE_HI, REG_SGL_BASE_HI, 12'h01C, REG_SGL_BASE_HI, REG_CTRL,
                                     REG_SGL_BASE_HI, 12'h100, REG_ERROR, REG_SGL_SHIFT};
        bit writes [$] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
        bit [31:0] values [$] = '{32'hA5A5_0001, 0, 0, LIST_BASE[63:32], 0, 0, 32'hFFFF_FFFF, 0, 0};
        apb_back_to_back(addresses, writes, values);
      end

      // invalidate makes the next fragment miss
      apb_read(REG_MISSES, misses_before);
      apb_write(REG_INVALIDATE, qpns[5]);
      void'(send(1, qpns[5], 30, 1'b0, 1));
      drain("after invalidate");
      apb_read(REG_MISSES, misses_after);
      if (misses_after != misses_before + 1)
        fail($sformatf("INVALIDATE: MISSES went from %0d to %0d", misses_before, misses_after));

      // streams stop with ENABLE at 0, each idle as it falls
      apb_write(REG_CTRL, 0);
      taken = fragments.size();
      for (int s = 0; s < STREAMS; s++)
        void'(send(s, qpns[4 + s], 10, 1'b0, 1));
      wait_cycles(200);
      for (int id = taken; id < fragments.size(); id++) begin
        if (fragments[id].accept_edge >= 0)
          fail($sformatf("a fragment was taken on stream %0d with ENABLE at 0", fragments[id].stream));
      end
      apb_write(REG_CTRL, 1);
      drain("after ENABLE");

      // the engine keeps working
      for (int n = 0; n < 40; n++)
        void'(send(n % 4, qpns[n % 8], random_range(1, 300), 1'b0, random_range(1, 3)));
      drain("after the errors");

      // INVALIDATE while another entry drains, and ENABLE at 0 inside a fragment
      invalidate_while_draining();
      check_registers(-1, 0, 1'b0);
      enable_off_in_fragment();
      check_registers(-1, 0, 1'b0);
    endtask

    // mixed random traffic with host stalls
    task run_random();
      int qpns [$];
      int stream_of [int];
      int count;
      bit entries_used [int];
      bit [31:0] misses;
      bit [31:0] evictions;
      bring_up(1'b1);
      aw_stall_pct = random_range(0, 40);
      w_stall_pct = random_range(0, 40);
      ar_stall_pct = random_range(0, 40);
      read_latency_min = random_range(4, 20);
      read_latency_spread = random_range(0, 40);
      response_latency_spread = random_range(0, 30);
      read_interleave = 1'b1;
      $display("host stalls: aw %0d%%, w %0d%%, ar %0d%%, read latency %0d+%0d", aw_stall_pct, w_stall_pct,
               ar_stall_pct, read_latency_min, read_latency_spread);
      count = random_range(8, 40);
      for (int i = 0; i < count; i++) begin
        longint unsigned lengths [$];
        int q;
        int entries;
        q = random32() & 24'hFF_FFFF;
        if (stream_of.exists(q))
          continue;
        qpns.push_back(q);
        stream_of[q] = random_range(0, 3);
        entries = random_range(1, 40);
        for (int j = 0; j < entries; j++)
          lengths.push_back(chance(10) ? 0 : random_range(1, 1500));
        lengths[0] = random_range(1, 1500);
        spread_list(q, lengths, chance(70));
      end
      for (int n = 0; n < 500; n++) begin
        int q;
        int length;
        q = qpns[random_range(0, qpns.size() - 1)];
        length = chance(3) ? 4096 : chance(30) ? random_range(1, 32) : random_range(1, 700);
        void'(send(stream_of[q], q, length, chance(15), random_range(1, 4)));
        entries_used[q & 9'h1FF] = 1'b1;
      end
      drain("random traffic", 60000);
      check_registers(-1, -1);

      // Slots never run out here, so each directory entry ends with one queue pair installed.
      apb_read(REG_MISSES, misses);
      apb_read(REG_EVICTIONS, evictions);
      $display("[%0d] %0d misses and %0d evictions over %0d directory entries", cycle, misses, evictions,
               entries_used.num());
      if (misses - evictions != entries_used.num())
        fail($sformatf("MISSES %0d and EVICTIONS %0d leave %0d queue pairs installed in %0d directory entries", misses,
                       evictions, misses - evictions, entries_used.num()));
    endtask

    // ---------------------------------------------------------------
    // directed cases

    // name a directed case in the log, so that its first failures are shown
    function void begin_case(string name);
      case_failures = 0;
      $display("[%0d] case %s", cycle, name);
    endfunction

    // start again from both resets, so that installs go round-robin from lane 0
    task restart();
      for (int p = 0; p < PORTS; p++)
        write_hold[p] = 1'b0;
      read_hold = 1'b0;
      clear_core_state();
      bring_up(1'b1);
      next_install_lane = 0;
    endtask

    // install a queue pair with a one-byte message and note where the round robin points next
    task install_one(int qpn, int stream);
      void'(send(stream, qpn, 1, 1'b1, 1));
      drain("install");
      next_install_lane = (lane_of_qpn[qpn] + 1) % 4;
    endtask

    // Install spare queue pairs until the next install goes to a given lane. A lane of -1 means that
    // the round robin is not known, so at least one spare goes first.
    task aim_install(int lane, int stream);
      while (next_install_lane != lane) begin
        int q;
        q = 24'h0E_0060 + spare_count;
        spare_count++;
        single_segment_list(q, region(q) + 32 * random_range(0, 15), 1 << 12);
        install_one(q, stream);
      end
    endtask

    // wait for a condition on the ports, or fail
    task wait_for_valid(string what, int limit);
      int waited;
      waited = 0;
      forever begin
        @(posedge bus.clk);
        waited++;
        if (what == "aw" && (bus.aw_valid[0] === 1'b1 || bus.aw_valid[1] === 1'b1))
          break;
        if (what == "ar" && bus.axr_arvalid === 1'b1)
          break;
        if (waited > limit) begin
          fail($sformatf("bench error: no %s request within %0d cycles", what, limit));
          finish_run();
        end
      end
    endtask

    // wait until the engine is quiet, or for a number of cycles
    task wait_quiet(int limit);
      int idle;
      int waited;
      idle = 0;
      waited = 0;
      while (idle < 8 && waited < limit) begin
        @(posedge bus.clk);
        waited++;
        idle = engine_quiet() ? idle + 1 : 0;
      end
    endtask

    // drain, and on a time-out report and forget what is still owed so that the run goes on
    task settle(string label, int limit);
      int idle;
      int waited;
      idle = 0;
      waited = 0;
      while (idle < 8) begin
        @(posedge bus.clk);
        waited++;
        idle = engine_quiet() ? idle + 1 : 0;
        if (waited > limit) begin
          fail($sformatf("%s: %0d bytes not written after %0d cycles", label, pending_bytes, limit), 1'b1);
          report_missing(label);
          foreach (expected[a]) begin
            if (expected[a].size() > 0) begin
              if (host_memory.exists(a))
                final_image[a] = host_memory[a];
              else
                final_image.delete(a);
            end
          end
          expected.delete();
          pending_keys.delete();
          pending_bytes = 0;
          break;
        end
      end
    endtask

    // Two-beat fragments, each queue pair contiguous from a line-aligned destination in one 4 MiB
    // segment with its window loaded, rated against the cycles that the specification gives each
    // fragment: its lines, at least two, rounded up to an even number.
    task two_beat_rates(output int worst);
      int lengths [4] = '{64, 33, 40, 48};
      int counts [4] = '{120, 40, 40, 40};
      begin_case("two_beat_rate");
      worst = 1000;
      foreach (lengths[k]) begin
        int q;
        longint allowed;
        longint span;
        int rate;
        q = 24'h02_0100 + k;
        single_segment_list(q, region(q), 4 << 20);
        void'(send(0, q, 64, 1'b0, 1));
        drain("two-beat queue pair installed");
        start_measure();
        allowed = 0;
        for (int n = 0; n < counts[k]; n++) begin
          int lines;
          int cycles;
          int start;
          start = (64 + n * lengths[k]) % 32;
          lines = (start + lengths[k] + 31) / 32;
          cycles = lines < 2 ? 2 : lines;
          cycles = (cycles + 1) / 2 * 2;
          if (n < counts[k] - 1)
            allowed += cycles;
          void'(send(0, q, lengths[k], 1'b0, 1));
        end
        drain("two-beat fragments");
        measuring = 1'b0;
        span = first_beat_edges[0][first_beat_edges[0].size() - 1] - first_beat_edges[0][0];
        rate = int'(100 * allowed / span);
        $display("two-beat rate: %0d fragments of %0d bytes in lane %0d, first beats %0d cycles apart in all, %0d%% of the specification's %0d",
                 counts[k], lengths[k], lane_of_qpn[q], span, rate, allowed);
        if (rate < 100)
          fail($sformatf("two-beat rate: %0d-byte fragments took %0d cycles where the specification gives %0d (%0d%%)",
                         lengths[k], span, allowed, rate));
        worst = rate < worst ? rate : worst;
      end
    endtask

    // A core reset that starts inside a cycle, with a burst waiting on a write port and a window read
    // waiting on the read port. Every AXI valid must be low at each clk edge from the first one at
    // which rst_n is low until the reset ends.
    task axi_valids_in_reset();
      real fractions [6] = '{0.07, 0.23, 0.41, 0.58, 0.76, 0.93};
      realtime period;
      realtime start;
      begin_case("axi_valids_in_reset");
      @(posedge bus.clk);
      start = $realtime;
      @(posedge bus.clk);
      period = $realtime - start;
      foreach (fractions[t]) begin
        int qa;
        int qb;
        bit want_write;
        bit want_read;
        realtime offset;
        realtime fall;
        string high_at;
        string waiting;
        qa = 24'h04_0200 + 2 * t;
        qb = qa + 1;
        want_write = t % 3 != 1;
        want_read = t % 3 != 0;
        waiting = want_write ? (want_read ? "a burst and a read waiting" : "a burst waiting") : "a read waiting";
        single_segment_list(qa, region(qa) + 32 * random_range(0, 7), 1 << 16);
        single_segment_list(qb, region(qb) + 5, 1 << 16);
        wait_cycles(10);
        if (want_write) begin
          write_hold[0] = 1'b1;
          write_hold[1] = 1'b1;
          void'(send(0, qa, 100, 1'b0, 1));
          wait_for_valid("aw", 400);
        end
        if (want_read) begin
          read_hold = 1'b1;
          void'(send(1, qb, 40, 1'b0, 1));
          wait_for_valid("ar", 400);
        end
        wait_streams();
        wait_cycles(3);

        // rst_n falls a fraction of a cycle after an edge
        offset = period * fractions[t] + 0.001 * random_range(0, 20);
        @(posedge bus.clk);
        #0.01ns;
        bus.reset_delay = offset;
        bus.rst_n = 1'b0;
        @(posedge bus.clk);
        start = $realtime;
        #(offset);
        bus.reset_delay = drive_delay;
        fall = $realtime;
        core_reset_edge = cycle + 1;
        clear_core_state();

        // sample 5 ps ahead of each edge, and at each falling edge after the first edge
        high_at = "";
        for (int k = 1; k <= 20; k++) begin
          #(start + k * period - 0.005 - $realtime);
          high_at = {high_at, valids_high($sformatf("edge %0d", k))};
          #(period / 2.0);
          high_at = {high_at, valids_high($sformatf("falling edge %0d", k))};
        end
        if (high_at != "")
          fail($sformatf("AXI valid in reset: rst_n fell %0.3f ns after an edge with %s, then%s", fall - start, waiting,
                         high_at.substr(0, high_at.len() > 200 ? 199 : high_at.len() - 1)));
        else
          $display("[%0d] rst_n fell %0.3f ns after an edge: every AXI valid low from the first edge on", cycle, fall - start);

        // end the reset
        @(posedge bus.clk);
        #(drive_delay / 2);
        bus.rst_n = 1'b1;
        core_reset_edge = -1;
        write_hold[0] = 1'b0;
        write_hold[1] = 1'b0;
        read_hold = 1'b0;
        wait_cycles(12);
      end

      // traffic after the last reset
      single_segment_list(24'h04_0300, region(24'h04_0300) + 11, 1 << 16);
      void'(send(2, 24'h04_0300, 150, 1'b0, 1));
      drain("after resets inside a cycle");
      check_registers(1, 0);
    endtask

    function string valids_high(string at);
      string names;
      names = "";
      if (bus.aw_valid[0] !== 1'b0)
        names = {names, " axw0_awvalid"};
      if (bus.w_valid[0] !== 1'b0)
        names = {names, " axw0_wvalid"};
      if (bus.aw_valid[1] !== 1'b0)
        names = {names, " axw1_awvalid"};
      if (bus.w_valid[1] !== 1'b0)
        names = {names, " axw1_wvalid"};
      if (bus.axr_arvalid !== 1'b0)
        names = {names, " axr_arvalid"};
      if (names == "")
        return "";
      return {names, " at ", at, ";"};
    endfunction

    // Overlapping segments {A, 16} and {A + 8, 100}: the first fragment ends inside a line, which
    // is held for the next fragment right behind it. Message bytes 16 to 23 land where bytes 8 to 15
    // did, later in message order, so they are what A + 8 to A + 15 must end with.
    task overlapping_segments();
      begin_case("overlapping_segments");
      for (int k = 0; k < 2; k++) begin
        int q;
        longint unsigned base;
        sgl_entry_t entries [$];
        sgl_entry_t entry;
        fragment_c first;
        fragment_c second;
        int wrong;
        q = 24'h08_0280 + k;
        base = region(q) + 32'h3000 + 4 * k;
        entries.delete();
        entry.address = base;
        entry.length = 16;
        entries.push_back(entry);
        entry.address = base + 8;
        entry.length = 100;
        entries.push_back(entry);
        write_list(q, entries);
        stream_of_qpn[q] = 0;
        first = make_fragment(0, q, 0, 16, 1'b0);
        second = make_fragment(0, q, 16, 50, 1'b1);
        for (int i = 0; i < 8; i++)
          second.payload[i] = first.payload[8 + i] ^ 8'h5A;
        push_fragment(first, 1);
        push_fragment(second, 1);
        next_offset[q] = 0;
        settle("overlapping segments", 2000);
        wrong = 0;
        for (int i = 0; i < 8; i++) begin
          if (host_read(base + 8 + i) != second.payload[i])
            wrong++;
        end
        if (wrong > 0)
          fail($sformatf("overlapping segments: %0d of the bytes at 0x%0h to 0x%0h do not hold message bytes 16 to 23",
                         wrong, base + 8, base + 15));
        else
          $display("[%0d] overlapping segments at line offset %0d: message bytes 16 to 23 end at A + 8 to A + 15", cycle,
                   base % 32);
      end
    endtask

    // A queue pair moved to lane 2 or lane 1 by INVALIDATE while its older writes wait on axw0
    task move_after_invalidate();
      int counts [3] = '{1, 3, 3};
      int targets [3] = '{2, 2, 1};
      restart();
      begin_case("move_after_invalidate");
      foreach (counts[t]) begin
        int failures_before;
        int a;
        fragment_c moved;
        failures_before = failures;
        a = 24'h07_6000 + t;
        single_segment_list(a, region(a) + 32 * random_range(0, 15), 1 << 16);
        aim_install(0, t);
        install_one(a, t);
        if (lane_of_qpn[a] != 0)
          fail($sformatf("bench error: qpn 0x%0h installed in lane %0d, not lane 0", a, lane_of_qpn[a]));
        aim_install(targets[t], t);

        // message n waits on axw0 after it has left lane 0
        write_hold[0] = 1'b1;
        for (int n = 0; n < counts[t]; n++)
          void'(send(t, a, 32, n == counts[t] - 1, 1));
        wait_streams();
        wait_cycles(random_range(100, 200));
        apb_write(REG_INVALIDATE, a);

        // message n+1 over the same bytes, installed in the lane that the round robin points at
        moved = send(t, a, 96, 1'b1, 1);
        wait_cycles(300);
        write_hold[0] = 1'b0;
        drain("message after a move by INVALIDATE");
        $display("[%0d] qpn 0x%0h: %0d fragments held on axw0, next message aimed at lane %0d after INVALIDATE, %0d failed checks",
                 cycle, a, counts[t], targets[t], failures - failures_before);
        next_install_lane = -1;
      end
    endtask

    // Every slot installed, so a new queue pair evicts by rule 4, whose victims run from lane 0 slot 0
    // to lane 3 slot 63 after a reset. 63 installs bring the pointer to lane 0's slot 63, which holds A.
    // A's message n waits on axw0, a new queue pair takes A's slot, and A's message n+1 is installed by
    // rule 4 in lane 1, which writes through axw0 too.
    task move_by_rule_4();
      int qpns [$];
      int streams [$];
      int a;
      int c;
      int failures_before;
      fragment_c moved;
      restart();
      begin_case("move_by_rule_4");
      failures_before = failures;
      for (int i = 0; i < 256; i++) begin
        qpns.push_back(24'h07_8000 + i);
        streams.push_back(i % 4);
        single_segment_list(qpns[i], region(qpns[i]) + 32 * random_range(0, 7), 1 << 16);
      end
      install(qpns, streams, 16);
      for (int n = 0; n < 63; n++) begin
        int q;
        q = 24'h07_9300 + n;
        single_segment_list(q, region(q) + 32 * random_range(0, 7), 1 << 12);
        void'(send(0, q, 1, 1'b0, 1));
        drain("rule 4 pointer walked over lane 0");
      end
      a = qpns[252];
      c = 24'h07_91C0;
      single_segment_list(c, region(c) + 32 * random_range(0, 7), 1 << 16);
      // The install wrote message byte 0, so the first fragment of three one-line ones fills the rest of
      // that line and the message ends two lines later.
      write_hold[0] = 1'b1;
      void'(send(0, a, 31, 1'b0, 1));
      void'(send(0, a, 32, 1'b0, 1));
      void'(send(0, a, 32, 1'b1, 1));
      wait_streams();
      wait_cycles(100);
      void'(send(2, c, 20, 1'b0, 1));
      wait_streams();
      wait_cycles(100);
      moved = send(0, a, 96, 1'b1, 1);
      wait_cycles(300);
      write_hold[0] = 1'b0;
      drain("message after a move by rule 4");
      $display("[%0d] qpn 0x%0h: next message written by lane %0d, new queue pair in lane %0d, %0d failed checks", cycle,
               a, moved.lane, lane_of_qpn[c], failures - failures_before);
    endtask

    // A miss that waits behind its entry's busy holder. A steps into windows 1 and 2 while reads take
    // 35 cycles, and B, on A's directory entry, misses between two fragments of A. Each pair goes
    // after 0 to 3 fragments of other queue pairs on the same stream.
    task miss_behind_busy_entry();
      int x;
      int y;
      begin_case("miss_behind_busy_entry");
      read_latency_min = 35;
      x = 24'h07_8000 + 4;
      y = 24'h07_8000 + 8;
      for (int r = 0; r < 4; r++) begin
        longint unsigned lengths [$];
        longint unsigned sum4;
        longint unsigned sum8;
        longint unsigned total;
        int a;
        int b;
        a = 24'h07_4100 + 2 * r;
        b = a ^ 24'h00_0200;
        do begin
          lengths.delete();
          sum4 = 0;
          sum8 = 0;
          total = 0;
          for (int j = 0; j < 12; j++) begin
            lengths.push_back(random_range(29, 118));
            total += lengths[j];
            if (j < 4)
              sum4 += lengths[j];
            if (j < 8)
              sum8 += lengths[j];
          end
        end while (!(sum4 >= 163 && sum4 < 163 + 496 && sum8 < 163 + 496 && total >= 764));
        spread_list(a, lengths, 1'b1);
        single_segment_list(b, region(b) + 32 * random_range(0, 7), 1 << 16);
        void'(send(0, a, 163, 1'b0, 1));
        drain("A installed");
        for (int n = 0; n < r; n++)
          void'(send(0, n % 2 ? y : x, 1, 1'b0, 1));
        void'(send(0, a, 496, 1'b0, 1));
        void'(send(0, a, 12, 1'b0, 1));
        void'(send(0, b, 24, 1'b0, 1));
        void'(send(0, a, 93, 1'b1, 1));
        drain($sformatf("A, A, B, A on one directory entry (pair %0d)", r), 4000);
      end
      read_latency_min = 6;
    endtask

    // INVALIDATE of A while A's fragment walks four windows, then INVALIDATE of B, whose access
    // waits while A's entry drains. The next messages of A and B come 60 cycles into that access.
    task invalidate_while_draining();
      longint unsigned lengths [$];
      int candidates [4];
      int a;
      int b;
      bit second_done;
      int failures_before;
      fragment_c moved;
      begin_case("invalidate_while_draining");
      failures_before = failures;
      for (int j = 0; j < 16; j++)
        lengths.push_back(40);
      for (int i = 0; i < 4; i++) begin
        candidates[i] = 24'h09_0480 + i;
        spread_list(candidates[i], lengths, 1'b1);
        install_one(candidates[i], i);
      end
      a = -1;
      b = -1;
      foreach (candidates[i]) begin
        if (lane_of_qpn[candidates[i]] == 1)
          a = candidates[i];
        if (lane_of_qpn[candidates[i]] == 0)
          b = candidates[i];
      end
      if (a < 0 || b < 0) begin
        fail("bench error: four installs in a row did not reach lanes 0 and 1");
        return;
      end
      aim_install(3, 2);

      read_latency_min = 250;
      void'(send_own(a, 600, 1'b1, 1));
      void'(send_own(b, 600, 1'b1, 1));
      wait_streams();
      wait_cycles(100);
      apb_write(REG_INVALIDATE, a);
      second_done = 1'b0;
      fork
        begin
          apb_write(REG_INVALIDATE, b);
          second_done = 1'b1;
        end
      join_none
      wait_cycles(60);
      moved = send_own(a, 40, 1'b1, 1);
      void'(send_own(b, 40, 1'b1, 1));
      while (!second_done)
        @(posedge bus.clk);
      drain("two INVALIDATEs while an entry drains", 6000);
      read_latency_min = 6;
      $display("[%0d] INVALIDATE of B answered after the drain of A; next message of A written by lane %0d, %0d failed checks",
               cycle, moved.lane, failures - failures_before);
    endtask

    // ENABLE written 0 after 3 of a fragment's 10 beats, with the source paused, and STATUS read until
    // IDLE is 1. The open fragment must be taken whole, placed and counted by then, while first beats
    // offered behind it and on another stream wait for ENABLE at 1.
    task enable_off_until_idle();
      int        a;
      int        b;
      int        held;
      int        reads;
      int        beats_left;
      bit [31:0] status;
      bit [31:0] counted_before;
      fragment_c open_fragment;
      fragment_c behind;
      fragment_c other;
      a = 24'h09_06D0;
      b = a + 1;
      single_segment_list(a, region(a) + 32 * random_range(0, 7) + 5, 1 << 16);
      single_segment_list(b, region(b) + 17, 1 << 16);
      install_one(a, 0);
      install_one(b, 1);
      apb_read(REG_FRAGMENTS, counted_before);

      // ten beats, the source pausing after three, and a fragment behind them
      open_fragment = send(0, a, 300, 1'b0, 1);
      held = stream_queue[0].size() - 7;
      stream_queue[0][held].not_before = 64'h7FFF_FFFF_FFFF;
      behind = send(0, a, 40, 1'b1, 1);
      while (stream_queue[0].size() > 9)
        @(posedge bus.clk);
      apb_write(REG_CTRL, 0);
      other = send(1, b, 64, 1'b1, 1);
      stream_queue[0][0].not_before = 0;

      // poll STATUS.IDLE a bounded number of times
      reads = 0;
      status = 0;
      while (reads < IDLE_READS && !status[0]) begin
        apb_read(REG_STATUS, status);
        reads++;
      end
      beats_left = 0;
      foreach (stream_queue[0][k]) begin
        if (stream_queue[0][k].fragment == open_fragment.id)
          beats_left++;
      end
      if (!status[0])
        fail($sformatf("STATUS.IDLE still 0 after %0d reads with ENABLE at 0, %0d of the open fragment's 10 beats taken",
                       reads, 10 - beats_left));
      else if (open_fragment.bytes_written != open_fragment.bytes_expected)
        fail($sformatf("STATUS.IDLE read 1 with ENABLE at 0 while %0d of the open fragment's %0d bytes were written",
                       open_fragment.bytes_written, open_fragment.bytes_expected));
      if (behind.accept_edge >= 0 || other.accept_edge >= 0)
        fail($sformatf("a first beat was taken on stream %0d with ENABLE at 0", behind.accept_edge >= 0 ? 0 : 1));
      apb_check(REG_FRAGMENTS, counted_before + 1, "FRAGMENTS with ENABLE at 0, once STATUS.IDLE reads 1");
      $display("[%0d] ENABLE at 0 inside a fragment: STATUS.IDLE %0d after %0d reads, %0d of %0d bytes written", cycle,
               status[0], reads, open_fragment.bytes_written, open_fragment.bytes_expected);

      // traffic goes on
      apb_write(REG_CTRL, 1);
      void'(send(0, a, 200, 1'b0, 1));
      void'(send(1, b, 90, 1'b0, 2));
      drain("traffic after ENABLE at 0 and STATUS.IDLE", 4000);
    endtask

    // ENABLE written 0 while a fragment is open, then two INVALIDATEs and ENABLE written 1. The open
    // fragment must complete, so every access is answered.
    task enable_off_in_fragment();
      begin_case("enable_off_in_fragment");
      enable_off_until_idle();
      for (int t = 0; t < 2; t++) begin
        int a;
        int b;
        int held;
        fragment_c fragment;
        a = 24'h09_06C0 + 2 * t;
        b = a + 1;
        single_segment_list(a, region(a) + 32 * random_range(0, 7) + 3, 1 << 16);
        single_segment_list(b, region(b) + 9, 1 << 16);
        install_one(a, 0);
        install_one(b, 1);

        // ten beats, the source pausing after three
        fragment = send(0, a, 300, 1'b0, 1);
        held = stream_queue[0].size() - 7;
        stream_queue[0][held].not_before = 64'h7FFF_FFFF_FFFF;
        while (stream_queue[0].size() > 7)
          @(posedge bus.clk);
        apb_write(REG_CTRL, 0);
        apb_write(REG_INVALIDATE, a);
        stream_queue[0][0].not_before = 0;
        apb_write(REG_INVALIDATE, t == 0 ? b : a);
        apb_write(REG_CTRL, 1);
        drain("fragment open across ENABLE at 0");
        $display("[%0d] ENABLE at 0 inside a fragment, then INVALIDATE of A and of %s: every access answered", cycle,
                 t == 0 ? string'("B") : string'("A again"));
      end
    endtask

    // An APB reset during an INVALIDATE that waits while another entry drains, and then no access, a
    // read or a write. The next access must complete normally and traffic must go on.
    task apb_reset_over_invalidate();
      begin_case("apb_reset_over_invalidate");
      for (int t = 0; t < 3; t++) begin
        int a;
        int b;
        int c;
        int port;
        int copied [3];
        string variant;
        variant = t == 0 ? string'("a read") : t == 1 ? string'("a write") : string'("no access");
        a = 24'h05_0100 + 4 * t;
        b = a + 1;
        c = a + 2;
        copied = '{a, b, c};
        single_segment_list(a, region(a) + 32 * random_range(0, 7), 1 << 16);
        single_segment_list(b, region(b) + 13, 1 << 16);
        single_segment_list(c, region(c) + 21, 1 << 16);
        void'(send(0, a, 1, 1'b0, 1));
        void'(send(1, b, 1, 1'b0, 1));
        drain("install before an APB reset");
        port = lane_of_qpn[a] / 2;

        // four fragments of A wait behind the write port
        write_hold[port] = 1'b1;
        for (int n = 0; n < 4; n++)
          void'(send(0, a, 512, 1'b0, 1));
        wait_cycles(150);
        apb_write(REG_INVALIDATE, a);

        // INVALIDATE of B waits, and an APB reset cuts it
        @(posedge bus.pclk);
        #1ns;
        bus.apb_psel = 1'b1;
        bus.apb_penable = 1'b0;
        bus.apb_pwrite = 1'b1;
        bus.apb_paddr = REG_INVALIDATE;
        bus.apb_pwdata = b;
        @(posedge bus.pclk);
        #1ns;
        bus.apb_penable = 1'b1;
        wait_cycles(random_range(100, 600));
        @(posedge bus.pclk);
        #1ns;
        bus.presetn = 1'b0;
        bus.apb_psel = 1'b0;
        bus.apb_penable = 1'b0;
        repeat (4) @(posedge bus.pclk);
        #1ns;
        bus.presetn = 1'b1;
        wait_cycles(random_range(50, 500));
        write_hold[port] = 1'b0;

        // the next access
        if (t == 0) begin
          apb_check(REG_SGL_SHIFT, 12, "SGL_SHIFT in the first access after an APB reset over a waiting INVALIDATE");
        end else if (t == 1) begin
          // Move the list base only once A's fragments are placed, because a base written while a
          // message is in flight gives undefined placement. Where traffic has stopped, the lists stand
          // at both bases, so that the write's own check still runs.
          wait_quiet(3000);
          foreach (copied[i]) begin
            for (int j = 0; j < 16 * WINDOW_ENTRIES; j++)
              host_memory[model.list_address(copied[i]) + 32'h4000 + j] = host_read(model.list_address(copied[i]) + j);
          end
          apb_write(REG_SGL_BASE_LO, LIST_BASE[31:0] + 32'h4000);
          apb_check(REG_SGL_BASE_LO, LIST_BASE[31:0] + 32'h4000,
                    "SGL_BASE_LO written in the first access after an APB reset over a waiting INVALIDATE");
          apb_write(REG_SGL_BASE_LO, LIST_BASE[31:0]);
        end
        void'(send(2, c, 100, 1'b0, 1));
        void'(send(0, a, 40, 1'b0, 1));
        void'(send(1, b, 40, 1'b0, 1));
        drain($sformatf("traffic after an APB reset over a waiting INVALIDATE (then %s)", variant), 4000);
        $display("[%0d] APB reset over a waiting INVALIDATE, then %s: traffic goes on", cycle, variant);
      end
    endtask

    // ---------------------------------------------------------------
    // top

    // main cycle loop
    task cycle_loop();
      for (int s = 0; s < STREAMS; s++)
        last_transfer[s] = -100;
      forever begin
        @(negedge bus.clk);
        sample_edge();
        @(posedge bus.clk);
        cycle++;
        edge_time = $realtime;
        if (cycle > watchdog_cycles && !finished) begin
          fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles), 1'b1);
          finish_run();
        end
        #(drive_delay);
        drive_edge();
      end
    endtask


    task main();
      string period_text;
      model = new();
      if ($value$plusargs("period_ns=%s", period_text))
        half_period = period_text.atoreal() / 2.0;
      drive_delay = half_period / 2.0;
      bus.reset_delay = drive_delay;
      void'($value$plusargs("test=%s", test_name));
      trace = $test$plusargs("trace");
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h1000_0001);
      fork
        cycle_loop();
      join_none
      $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, 2.0 * half_period);
      case (test_name)
        "workload":   run_load(1'b1, 1000);
        "one_lane":   run_load(1'b0, 1000);
        "idle":       run_idle();
        "latency":    run_latency();
        "rates":      run_rates();
        "core_reset": run_core_reset();
        "apb_reset":  run_apb_reset();
        "refill":     run_refill();
        "evict":      run_evict();
        "residue":    run_residue();
        "errors":     run_errors();
        "random":     run_random();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  rsp_bench bench;

  initial begin
    bench = new(bus);
    bench.main();
  end

  // outputs driven on the rising edge of clk
  typedef struct packed {
    logic [3:0]        ing_ready;
    logic              ar_valid;
    logic [80:0]       ar;
    logic              r_ready;
    logic [1:0]        aw_valid;
    logic [1:0][80:0]  aw;
    logic [1:0]        w_valid;
    logic [1:0][288:0] w;
    logic [1:0]        b_ready;
  } core_outputs_t;

  // outputs driven on the rising edge of pclk
  typedef struct packed {
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
  } apb_outputs_t;

  // outputs as they stand
  core_outputs_t core_now;
  apb_outputs_t  apb_now;

  assign core_now = {bus.ing_ready,
                     bus.axr_arvalid,
                     bus.axr_arid, bus.axr_araddr, bus.axr_arlen, bus.axr_arsize, bus.axr_arburst,
                     bus.axr_rready,
                     bus.aw_valid[1], bus.aw_valid[0],
                     bus.aw_id[1], bus.aw_address[1], bus.aw_length[1], bus.aw_size[1], bus.aw_burst[1],
                     bus.aw_id[0], bus.aw_address[0], bus.aw_length[0], bus.aw_size[0], bus.aw_burst[0],
                     bus.w_valid[1], bus.w_valid[0],
                     bus.w_data[1], bus.w_strobe[1], bus.w_last[1],
                     bus.w_data[0], bus.w_strobe[0], bus.w_last[0],
                     bus.b_ready[1], bus.b_ready[0]};
  assign apb_now = {bus.apb_prdata, bus.apb_pready, bus.apb_pslverr};

  // name the outputs that differ between two samples
  function automatic string core_changes(core_outputs_t was, core_outputs_t now);
    string names;
    names = "";
    if (now.ing_ready !== was.ing_ready)
      names = {names, " ing_ready"};
    if (now.ar_valid !== was.ar_valid)
      names = {names, " axr_arvalid"};
    if (now.ar !== was.ar)
      names = {names, " axr_ar*"};
    if (now.r_ready !== was.r_ready)
      names = {names, " axr_rready"};
    for (int p = 0; p < PORTS; p++) begin
      if (now.aw_valid[p] !== was.aw_valid[p])
        names = {names, $sformatf(" axw%0d_awvalid", p)};
      if (now.aw[p] !== was.aw[p])
        names = {names, $sformatf(" axw%0d_aw*", p)};
      if (now.w_valid[p] !== was.w_valid[p])
        names = {names, $sformatf(" axw%0d_wvalid", p)};
      if (now.w[p] !== was.w[p])
        names = {names, $sformatf(" axw%0d_w*", p)};
      if (now.b_ready[p] !== was.b_ready[p])
        names = {names, $sformatf(" axw%0d_bready", p)};
    end
    return names;
  endfunction

  function automatic string apb_changes(apb_outputs_t was, apb_outputs_t now);
    string names;
    names = "";
    if (now.prdata !== was.prdata)
      names = {names, " apb_prdata"};
    if (now.pready !== was.pready)
      names = {names, " apb_pready"};
    if (now.pslverr !== was.pslverr)
      names = {names, " apb_pslverr"};
    return names;
  endfunction

  // Every output is driven on the rising edge of its clock, so it may change only in the time step of
  // that edge. The AXI request valids alone may fall between edges, while rst_n is low. The check wakes
  // on a change of the outputs and adds no time step of its own.
  localparam int EDGE_FAILURES_SHOWN = 4;
  int            edge_failures = 0;
  realtime       clk_rise_time = -1.0;
  realtime       pclk_rise_time = -1.0;
  core_outputs_t core_seen;
  apb_outputs_t  apb_seen;

  function automatic void edge_failure(string clock_name, realtime since, string names);
    edge_failures++;
    if (bench == null || edge_failures > EDGE_FAILURES_SHOWN)
      return;
    bench.fail($sformatf("%s changed %0.3f ns after a rising edge of %s, not at the edge%s",
                         names.substr(1, names.len() - 1), since, clock_name,
                         edge_failures == EDGE_FAILURES_SHOWN ? string'(" (later changes not shown)") : string'("")));
  endfunction

  always @(posedge bus.clk)
    clk_rise_time = $realtime;

  always @(posedge bus.pclk)
    pclk_rise_time = $realtime;

  always @(core_now) begin
    core_outputs_t allowed;
    string         names;
    if (clk_rise_time >= 0.0 && $realtime != clk_rise_time) begin
      allowed = core_seen;
      if (pin_rst_n !== 1'b1) begin
        allowed.ar_valid = core_seen.ar_valid & core_now.ar_valid;
        allowed.aw_valid = core_seen.aw_valid & core_now.aw_valid;
        allowed.w_valid = core_seen.w_valid & core_now.w_valid;
      end
      names = core_changes(allowed, core_now);
      if (names != "")
        edge_failure("clk", $realtime - clk_rise_time, names);
    end
    core_seen = core_now;
  end

  always @(apb_now) begin
    string names;
    if (pclk_rise_time >= 0.0 && $realtime != pclk_rise_time) begin
      names = apb_changes(apb_seen, apb_now);
      if (names != "")
        edge_failure("pclk", $realtime - pclk_rise_time, names);
    end
    apb_seen = apb_now;
  end

endmodule
