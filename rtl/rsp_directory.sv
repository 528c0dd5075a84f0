// Queue-pair directory, stages 2 and 3
module rsp_directory (
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          test_mode,
  input  logic                                          core_reset_n,
  input  logic                                          core_open,

  // stream lookups
  input  logic [rsp_pkg::STREAMS-1:0]                   lookup_request,
  input  logic [rsp_pkg::STREAMS*rsp_pkg::QPN_WIDTH-1:0] lookup_qpn,
  output logic [rsp_pkg::STREAMS-1:0]                   lookup_grant,
  output logic [rsp_pkg::STREAMS-1:0]                   result_valid,
  output logic [rsp_pkg::STREAMS-1:0]                   result_hit,
  output logic [rsp_pkg::STREAMS*rsp_pkg::LANE_WIDTH-1:0] result_lane,
  output logic [rsp_pkg::STREAMS*rsp_pkg::SLOT_WIDTH-1:0] result_slot,

  // allocator access, read or install write
  input  logic                                          access_request,
  input  logic                                          access_write,
  input  logic [8:0]                                    access_index,
  input  logic [14:0]                                   access_tag,
  input  logic [rsp_pkg::LANE_WIDTH-1:0]                access_lane,
  input  logic [rsp_pkg::SLOT_WIDTH-1:0]                access_slot,
  output logic                                          access_grant,
  output logic                                          read_valid,
  output logic                                          read_entry_valid,
  output logic [14:0]                                   read_tag,
  output logic [rsp_pkg::LANE_WIDTH-1:0]                read_lane,
  output logic [rsp_pkg::SLOT_WIDTH-1:0]                read_slot,

  // valid bit removal
  input  logic                                          remove_valid,
  input  logic [8:0]                                    remove_index,

  // writes seen by the last-lookup registers
  output logic                                          entry_clear,
  output logic [8:0]                                    entry_clear_index,

  output logic                                          directory_busy
);

  import rsp_pkg::*;

  localparam int ENTRY_WIDTH = 34;

  logic                        gated_clk;
  logic                        gate_enable;
  logic [1:0]                  bank_clk;

  logic [511:0]                entry_valid;
  logic [1:0][STREAMS-1:0]     bank_request;
  logic [1:0][STREAMS-1:0]     bank_grant;
  logic [1:0][1:0]             bank_pointer;
  logic [1:0]                  bank_engine;
  logic [1:0]                  bank_enable;
  logic [1:0]                  bank_write;
  logic [1:0][7:0]             bank_address;
  logic [ENTRY_WIDTH-1:0]      write_entry;
  logic [1:0][ENTRY_WIDTH-1:0] bank_data;

  logic [1:0]                  read2_valid;
  logic [1:0]                  read2_engine;
  logic [1:0][1:0]             read2_stream;
  logic [1:0][14:0]            read2_tag;
  logic [1:0][7:0]             read2_index;
  logic [1:0]                  bank_hit;
  logic [1:0]                  bank_valid_bit;

  logic                        install;

  // open the directory clock while lookups or updates are about
  assign gate_enable = (|lookup_request) | (|read2_valid) | access_request | remove_valid | core_open;

  rsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // arbitrate each bank, allocator first, then streams round-robin
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_engine[bank] = access_request & (access_index[0] == 1'(bank));
      for (int stream = 0; stream < STREAMS; stream++) begin
        bank_request[bank][stream] = lookup_request[stream]
                                   & (lookup_qpn[stream*QPN_WIDTH] == 1'(bank));
      end
      bank_grant[bank] = '0;
      if (!bank_engine[bank]) begin
        for (int step = STREAMS; step >= 1; step--) begin
          if (bank_request[bank][2'(bank_pointer[bank] + 2'(step))]) begin
            bank_grant[bank] = '0;
            bank_grant[bank][2'(bank_pointer[bank] + 2'(step))] = 1'b1;
          end
        end
      end
    end
  end

  assign lookup_grant = bank_grant[0] | bank_grant[1];
  assign access_grant = access_request;
  assign install = access_request & access_write;

  // drive each bank's address
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] = access_index[8:1];
      if (!bank_engine[bank]) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (bank_grant[bank][stream]) begin
            bank_address[bank] = lookup_qpn[stream*QPN_WIDTH+1 +: 8];
          end
        end
      end
      bank_enable[bank] = bank_engine[bank] | (|bank_grant[bank]);
      bank_write[bank] = bank_engine[bank] & access_write;
    end
  end

  // form the stored entry, unused bits zero
  assign write_entry = {11'd0, access_slot, access_lane, access_tag};

  // place the banks with their own clock gates
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rsp_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[bank])
    );
  end

  rsp_sram_sp #(.DEPTH(256), .WIDTH(ENTRY_WIDTH)) u_bank0 (
    .clk        (bank_clk[0]),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_entry),
    .read_data  (bank_data[0])
  );

  rsp_sram_sp #(.DEPTH(256), .WIDTH(ENTRY_WIDTH)) u_bank1 (
    .clk        (bank_clk[1]),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_entry),
    .read_data  (bank_data[1])
  );

  // move each bank's round-robin pointer to the granted stream
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      bank_pointer <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (bank_grant[bank][stream]) begin
            bank_pointer[bank] <= 2'(stream);
          end
        end
      end
    end
  end

  // register who read each bank
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      read2_valid <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read2_valid[bank] <= bank_enable[bank] & ~bank_write[bank];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_enable[bank]) begin
        read2_engine[bank] <= bank_engine[bank];
        read2_index[bank] <= bank_address[bank];
        read2_tag[bank] <= access_tag;
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (bank_grant[bank][stream]) begin
            read2_stream[bank] <= 2'(stream);
            read2_tag[bank] <= lookup_qpn[stream*QPN_WIDTH+9 +: 15];
          end
        end
      end
    end
  end

  // compare tags against the valid bits
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_valid_bit[bank] = entry_valid[{read2_index[bank], 1'(bank)}];
      bank_hit[bank] = bank_valid_bit[bank] & (bank_data[bank][14:0] == read2_tag[bank]);
    end
  end

  // return each result to its stream
  always_comb begin
    result_valid = '0;
    result_hit = '0;
    result_lane = '0;
    result_slot = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (read2_valid[bank] && !read2_engine[bank] && read2_stream[bank] == 2'(stream)) begin
          result_valid[stream] = 1'b1;
          result_hit[stream] = bank_hit[bank];
          result_lane[stream*LANE_WIDTH +: LANE_WIDTH] = bank_data[bank][16:15];
          result_slot[stream*SLOT_WIDTH +: SLOT_WIDTH] = bank_data[bank][22:17];
        end
      end
    end
  end

  // return the allocator's read
  always_comb begin
    read_valid = 1'b0;
    read_entry_valid = 1'b0;
    read_tag = '0;
    read_lane = '0;
    read_slot = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (read2_valid[bank] && read2_engine[bank]) begin
        read_valid = 1'b1;
        read_entry_valid = bank_valid_bit[bank];
        read_tag = bank_data[bank][14:0];
        read_lane = bank_data[bank][16:15];
        read_slot = bank_data[bank][22:17];
      end
    end
  end

  // set valid bits on install, clear them on removal
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      entry_valid <= '0;
    end else begin
      if (remove_valid) begin
        entry_valid[remove_index] <= 1'b0;
      end
      if (install) begin
        entry_valid[access_index] <= 1'b1;
      end
    end
  end

  assign entry_clear = remove_valid | install;
  assign entry_clear_index = install ? access_index : remove_index;
  assign directory_busy = |read2_valid;

endmodule
