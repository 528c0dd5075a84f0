// Lane held-line residue and merge
module rsp_lane_residue
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          phase,

  // read at stage 13
  input  logic                          read,
  input  logic [SLOT_WIDTH-1:0]         read_slot,

  // aligned line at stage 15
  input  logic                          aligned_valid,
  input  logic [DATA_WIDTH-1:0]         aligned_data,
  input  logic [STROBE_WIDTH-1:0]       aligned_own_mask,
  input  logic [STROBE_WIDTH-1:0]       aligned_held_mask,
  input  logic [SLOT_WIDTH-1:0]         aligned_slot,
  input  logic [ADDRESS_WIDTH-6:0]      aligned_address,
  input  logic                          aligned_write,
  input  logic                          aligned_hold,
  input  logic                          aligned_burst_first,
  input  logic [BURST_LENGTH_WIDTH-1:0] aligned_burst_length,
  input  logic                          aligned_burst_last,
  input  logic [1:0]                    aligned_done_count,

  // merged line at stage 16
  output logic                          merged_valid,
  output logic [DATA_WIDTH-1:0]         merged_data,
  output logic [STROBE_WIDTH-1:0]       merged_strobe,
  output logic [SLOT_WIDTH-1:0]         merged_slot,
  output logic [ADDRESS_WIDTH-6:0]      merged_address,
  output logic                          merged_write,
  output logic                          merged_burst_first,
  output logic [BURST_LENGTH_WIDTH-1:0] merged_burst_length,
  output logic                          merged_burst_last,
  output logic [1:0]                    merged_done_count,

  output logic                          idle
);

  // SRAM read pipeline
  logic                          read_pending;
  logic [DATA_WIDTH-1:0]         store_read_data;
  logic [DATA_WIDTH-1:0]         stored_line;

  // the two newest held lines
  logic                          history_valid [2];
  logic [SLOT_WIDTH-1:0]         history_slot [2];
  logic [DATA_WIDTH-1:0]         history_data [2];
  logic                          history_pending;
  logic                          store_write;

  // stage 16 register
  logic                          r16_valid;
  logic                          r16_hold;
  logic [DATA_WIDTH-1:0]         forwarded;
  logic [DATA_WIDTH-1:0]         merged;

  // write a held line in the free slot
  assign store_write = history_pending & phase;

  rsp_sram_sp #(
    .DEPTH (SLOTS),
    .WIDTH (DATA_WIDTH)
  ) u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read | store_write),
    .write      (store_write),
    .address    (store_write ? history_slot[0] : read_slot),
    .write_data (history_data[0]),
    .read_data  (store_read_data)
  );

  // register the residue at stage 14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      stored_line <= store_read_data;
    end
  end

  // A held line newer than the SRAM read comes from stage 16 or the history, newest first.
  always_comb begin
    if (r16_valid && r16_hold && merged_slot == aligned_slot) begin
      forwarded = merged_data;
    end else if (history_valid[0] && history_slot[0] == aligned_slot) begin
      forwarded = history_data[0];
    end else if (history_valid[1] && history_slot[1] == aligned_slot) begin
      forwarded = history_data[1];
    end else begin
      forwarded = stored_line;
    end
  end

  // merge held and new bytes
  always_comb begin
    for (int position = 0; position < STROBE_WIDTH; position++) begin
      merged[8*position +: 8] = aligned_held_mask[position] ? forwarded[8*position +: 8] : aligned_data[8*position +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r16_valid <= 1'b0;
    end else begin
      r16_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      r16_hold <= aligned_hold;
      merged_data <= merged;
      merged_strobe <= aligned_own_mask | aligned_held_mask;
      merged_slot <= aligned_slot;
      merged_address <= aligned_address;
      merged_write <= aligned_write;
      merged_burst_first <= aligned_burst_first;
      merged_burst_length <= aligned_burst_length;
      merged_burst_last <= aligned_burst_last;
      merged_done_count <= aligned_done_count;
    end
  end

  assign merged_valid = r16_valid;

  // keep the newest held lines until they are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
      history_pending <= 1'b0;
    end else if (r16_valid && r16_hold) begin
      history_valid[0] <= 1'b1;
      history_valid[1] <= history_valid[0];
      history_pending <= 1'b1;
    end else if (store_write) begin
      history_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r16_valid && r16_hold) begin
      history_slot[0] <= merged_slot;
      history_data[0] <= merged_data;
      history_slot[1] <= history_slot[0];
      history_data[1] <= history_data[0];
    end
  end

  assign idle = ~read_pending & ~r16_valid & ~history_pending;

endmodule
