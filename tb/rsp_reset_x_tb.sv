// Four-state reset testbench
module rsp_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 6;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int READY_WAIT_LIMIT = 200;
  localparam int SHOWN_PER_SIGNAL = 4;

  // ports of the design
  logic           clk = 1'b0;
  logic           rst_n = 1'b1;
  logic           pclk = 1'b0;
  logic           presetn = 1'b1;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [20:0]    scan_in = '0;
  logic [20:0]    scan_out;
  logic [3:0]     ing_valid = '0;
  logic [3:0]     ing_ready;
  logic [3:0]     ing_first = '0;
  logic [1023:0]  ing_data = '0;
  logic [95:0]    ing_qpn = '0;
  logic [127:0]   ing_offset = '0;
  logic [51:0]    ing_length = '0;
  logic [3:0]     ing_last_frag = '0;
  logic           axr_arvalid;
  logic           axr_arready = 1'b1;
  logic [3:0]     axr_arid;
  logic [63:0]    axr_araddr;
  logic [7:0]     axr_arlen;
  logic [2:0]     axr_arsize;
  logic [1:0]     axr_arburst;
  logic           axr_rvalid = 1'b0;
  logic           axr_rready;
  logic [3:0]     axr_rid = '0;
  logic [255:0]   axr_rdata = '0;
  logic [1:0]     axr_rresp = '0;
  logic           axr_rlast = 1'b0;
  logic           axw0_awvalid;
  logic           axw0_awready = 1'b1;
  logic [3:0]     axw0_awid;
  logic [63:0]    axw0_awaddr;
  logic [7:0]     axw0_awlen;
  logic [2:0]     axw0_awsize;
  logic [1:0]     axw0_awburst;
  logic           axw0_wvalid;
  logic           axw0_wready = 1'b1;
  logic [255:0]   axw0_wdata;
  logic [31:0]    axw0_wstrb;
  logic           axw0_wlast;
  logic           axw0_bvalid = 1'b0;
  logic           axw0_bready;
  logic [3:0]     axw0_bid = '0;
  logic [1:0]     axw0_bresp = '0;
  logic           axw1_awvalid;
  logic           axw1_awready = 1'b1;
  logic [3:0]     axw1_awid;
  logic [63:0]    axw1_awaddr;
  logic [7:0]     axw1_awlen;
  logic [2:0]     axw1_awsize;
  logic [1:0]     axw1_awburst;
  logic           axw1_wvalid;
  logic           axw1_wready = 1'b1;
  logic [255:0]   axw1_wdata;
  logic [31:0]    axw1_wstrb;
  logic           axw1_wlast;
  logic           axw1_bvalid = 1'b0;
  logic           axw1_bready;
  logic [3:0]     axw1_bid = '0;
  logic [1:0]     axw1_bresp = '0;
  logic           apb_psel = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite = 1'b0;
  logic [11:0]    apb_paddr = '0;
  logic [31:0]    apb_pwdata = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;

  rsp_top dut (.*);

  // free-running clocks, the APB clock off the core clock's phase
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(0.3);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // checks of the control outputs
  string test = "both";
  bit    check_core = 1'b0;
  bit    check_apb = 1'b0;
  int    core_samples = 0;
  int    apb_samples = 0;
  int    unknown_count [string];
  int    failures = 0;

  // transfers seen at the ports
  int    beats_taken = 0;
  int    reads_taken = 0;
  int    reads_after_reset = 0;

  always @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++)
      if (ing_valid[stream] === 1'b1 && ing_ready[stream] === 1'b1)
        beats_taken++;
    if (axr_arvalid === 1'b1 && axr_arready === 1'b1) begin
      reads_taken++;
      reads_after_reset++;
    end
    if (rst_n !== 1'b1)
      reads_after_reset = 0;
  end

  function automatic void note_unknown(string name, logic [1023:0] value, bit unknown);
    if (!unknown)
      return;
    if (!unknown_count.exists(name))
      unknown_count[name] = 0;
    unknown_count[name]++;
    if (unknown_count[name] <= SHOWN_PER_SIGNAL)
      $display("reset x: %s unknown at %0.3f ns (%b)", name, $realtime, value[31:0]);
  endfunction

  always @(negedge clk) begin
    if (check_core) begin
      core_samples++;
      note_unknown("ing_ready", ing_ready, $isunknown(ing_ready));
      note_unknown("axr_arvalid", axr_arvalid, $isunknown(axr_arvalid));
      note_unknown("axr_rready", axr_rready, $isunknown(axr_rready));
      note_unknown("axw0_awvalid", axw0_awvalid, $isunknown(axw0_awvalid));
      note_unknown("axw0_wvalid", axw0_wvalid, $isunknown(axw0_wvalid));
      note_unknown("axw0_bready", axw0_bready, $isunknown(axw0_bready));
      note_unknown("axw1_awvalid", axw1_awvalid, $isunknown(axw1_awvalid));
      note_unknown("axw1_wvalid", axw1_wvalid, $isunknown(axw1_wvalid));
      note_unknown("axw1_bready", axw1_bready, $isunknown(axw1_bready));
    end
  end

  always @(negedge pclk) begin
    if (check_apb) begin
      apb_samples++;
      note_unknown("apb_pready", apb_pready, $isunknown(apb_pready));
      note_unknown("apb_pslverr", apb_pslverr, $isunknown(apb_pslverr));
      note_unknown("apb_prdata", apb_prdata, $isunknown(apb_prdata));
    end
  end

  function automatic void fail(string text);
    failures++;
    $display("reset x: FAIL %s", text);
  endfunction

  // report what the ports show at the end of a reset hold
  task automatic report_in_reset(string label);
    $display("reset x: end of %s hold: ing_ready %b, arvalid %b, rready %b, awvalid %b%b, wvalid %b%b, bready %b%b",
             label, ing_ready, axr_arvalid, axr_rready, axw0_awvalid, axw1_awvalid, axw0_wvalid, axw1_wvalid,
             axw0_bready, axw1_bready);
    if (ing_ready !== 4'b0000)
      fail($sformatf("ing_ready is %b at the end of the %s hold, not low", ing_ready, label));
  endtask

  // hold the core reset for a number of cycles, then release it after a core edge
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b0;
    $display("reset x: rst_n low at %0.3f ns, after %0d ingress beats and %0d reads, none answered", $realtime,
             beats_taken, reads_taken);
    repeat (cycles - 1) @(posedge clk);
    @(negedge clk);
    check_core = 1'b1;
    #(CLK_PERIOD_NS / 8);
    report_in_reset("rst_n");
    @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b1;
    $display("reset x: rst_n high at %0.3f ns", $realtime);
  endtask

  // hold the APB reset with the select low, then release it after a pclk edge
  task automatic apb_reset();
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b0;
    $display("reset x: presetn low at %0.3f ns", $realtime);
    repeat (APB_RESET_CYCLES - 1) @(posedge pclk);
    @(negedge pclk);
    check_apb = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    $display("reset x: presetn high at %0.3f ns", $realtime);
  endtask

  // one APB transfer, started on the next pclk edge
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, string label);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      if (apb_pready !== 1'b1)
        waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of 0x%03h (%s) never completed", write ? "write" : "read", address, label));
    end else begin
      $display("reset x: APB %s of 0x%03h (%s): prdata 0x%08h, pslverr %b, %0d wait cycles",
               write ? "write" : "read", address, label, apb_prdata, apb_pslverr, waits);
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // one single-beat fragment on a stream, taken when ing_ready allows
  task automatic send_fragment(int stream, int qpn);
    int waits;
    @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    ing_valid[stream] = 1'b1;
    ing_first[stream] = 1'b1;
    ing_qpn[24 * stream +: 24] = 24'(qpn);
    ing_offset[32 * stream +: 32] = '0;
    ing_length[13 * stream +: 13] = 13'd16;
    ing_last_frag[stream] = 1'b1;
    ing_data[256 * stream +: 256] = {8{$urandom()}};
    waits = 0;
    forever begin
      @(negedge clk);
      if (ing_ready[stream] === 1'b1 || waits >= READY_WAIT_LIMIT)
        break;
      waits++;
    end
    @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    ing_valid[stream] = 1'b0;
    ing_first[stream] = 1'b0;
    if (waits >= READY_WAIT_LIMIT)
      $display("reset x: stream %0d not ready for queue pair %0d within %0d cycles", stream, qpn, waits);
  endtask

  // fragments on every stream
  task automatic traffic(int base);
    fork
      send_fragment(0, base + 0);
      send_fragment(1, base + 3);
      send_fragment(2, base + 4);
      send_fragment(3, base + 7);
    join
  endtask

  // power up with both resets asserted together, the core reset held for a number of cycles
  task automatic power_up(int core_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset x: both resets low from %0.3f ns, rst_n held %0d cycles", $realtime, core_cycles);
    fork
      core_reset(core_cycles);
      apb_reset();
    join
  endtask

  // registers and traffic after the resets
  task automatic bring_up();
    repeat (12) @(posedge clk);
    apb_access(1'b0, 12'h014, 0, "STATUS");
    apb_access(1'b0, 12'h000, 0, "CTRL");
    apb_access(1'b1, 12'h004, 32'h0010_0000, "SGL_BASE_LO");
    traffic(16);
    repeat (60) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("reset x: test %s", test);

    // Both resets are asserted together at power-up and may be released in either order. The core reset is
    // held 20 cycles to end first, 72 to end with the APB reset, or 120 to end after it.
    case (test)
      "both": begin
        power_up(72);
        bring_up();
      end

      "core_first": begin
        power_up(CORE_RESET_CYCLES);
        bring_up();
      end

      "apb_first": begin
        power_up(120);
        bring_up();
      end

      "core_reset": begin
        power_up(72);
        bring_up();

        // core reset alone with reads outstanding and an APB read in flight
        traffic(32);
        fork
          apb_access(1'b0, 12'h020, 0, "FRAGMENTS during the core reset");
          begin
            repeat (4) @(posedge clk);
            core_reset();
          end
        join

        // queue pairs cached before the reset, and an APB read, in the first cycle after it
        fork
          traffic(16);
          apb_access(1'b0, 12'h020, 0, "FRAGMENTS after the core reset");
        join
      end

      "apb_reset": begin
        power_up(72);
        bring_up();

        // APB reset alone in the middle of an access, with traffic running
        fork
          traffic(32);
          begin
            @(posedge pclk);
            #1;
            apb_psel = 1'b1;
            apb_paddr = 12'h014;
            apb_pwrite = 1'b0;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            repeat (2) @(posedge pclk);
            apb_reset();
          end
        join

        // read in the first pclk cycle after the reset
        apb_access(1'b0, 12'h014, 0, "STATUS after the APB reset");
        traffic(48);
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    // run on and judge
    repeat (200) @(posedge clk);
    $display("reset x: core outputs judged on %0d clk edges, APB outputs on %0d pclk edges, %0d ingress beats and %0d reads in all",
             core_samples, apb_samples, beats_taken, reads_taken);
    foreach (unknown_count[name])
      fail($sformatf("%s unknown on %0d edges", name, unknown_count[name]));

    // The directory is empty after a core reset, and no read is answered, so the first fragment that reaches
    // each of the four lanes reads its window once and the lane then waits. A stale or unknown directory
    // entry taken as a hit shows as a missing read.
    $display("reset x: %0d window reads since the last core reset", reads_after_reset);
    if (reads_after_reset != 4)
      fail($sformatf("%0d window reads since the last core reset, one for each of the 4 lanes expected",
                     reads_after_reset));
    if (core_samples == 0 || apb_samples == 0)
      fail("no edge judged");
    if (failures == 0) begin
      $display("RESET PASS test=%s", test);
    end else begin
      $display("RESET FAIL test=%s, %0d failures", test, failures);
      $error("reset x: %0d failures", failures);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(2ms);
    $display("RESET FAIL test=%s, watchdog", test);
    $error("reset x: watchdog");
    $finish;
  end

endmodule
