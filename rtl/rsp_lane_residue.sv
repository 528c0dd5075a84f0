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
  input  logic [SLOT_WIDTH-1:0]         next_aligned_slot,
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

  localparam int SLICES = DATA_WIDTH / 64;

  // SRAM read pipeline
  logic                          read_pending;
  logic [DATA_WIDTH-1:0]         store_read_data;
  logic [DATA_WIDTH-1:0]         stored_line;

  // newest held line
  logic                          buffer_valid;
  logic [SLOT_WIDTH-1:0]         buffer_slot;
  logic [DATA_WIDTH-1:0]         buffer_data;
  logic                          buffer_pending;
  logic                          direct_write;
  logic                          store_write;
  logic [SLOT_WIDTH-1:0]         write_slot;
  logic [DATA_WIDTH-1:0]         write_data;

  // stage 16 register
  logic                          r16_valid;
  logic                          r16_hold;
  logic [DATA_WIDTH-1:0]         forwarded;
  logic                          buffer_valid_next;
  logic [SLOT_WIDTH-1:0]         buffer_slot_next;
  logic [SLICES-1:0]     from_merge;
  logic [SLICES-1:0]     from_buffer;
  logic [DATA_WIDTH-1:0]         merged;

  // A held line leaves stage 16 straight into a write slot, or waits one cycle in the buffer.
  assign direct_write = r16_valid & r16_hold & phase;
  assign store_write = direct_write | (buffer_pending & phase);
  assign write_slot = direct_write ? merged_slot : buffer_slot;
  assign write_data = direct_write ? merged_data : buffer_data;

  rsp_sram_sp #(
    .DEPTH (SLOTS),
    .WIDTH (DATA_WIDTH)
  ) u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read | store_write),
    .write      (store_write),
    .address    (store_write ? write_slot : read_slot),
    .write_data (write_data),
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
    stored_line <= store_read_data;
  end

  // A held line newer than the SRAM read comes from stage 16 or the buffer, newest first.
  // The choice is made a cycle ahead from the line behind, and kept once for each 64-bit slice.
  assign buffer_valid_next = buffer_valid | (r16_valid & r16_hold);
  assign buffer_slot_next = (r16_valid && r16_hold) ? merged_slot : buffer_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_merge <= '0;
      from_buffer <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        from_merge[slice] <= aligned_valid & aligned_hold & (aligned_slot == next_aligned_slot);
        from_buffer[slice] <= buffer_valid_next & (buffer_slot_next == next_aligned_slot);
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (from_merge[slice]) begin
        forwarded[64*slice +: 64] = merged_data[64*slice +: 64];
      end else if (from_buffer[slice]) begin
        forwarded[64*slice +: 64] = buffer_data[64*slice +: 64];
      end else begin
        forwarded[64*slice +: 64] = stored_line[64*slice +: 64];
      end
    end
  end

  // merge held and new bytes; where both have a byte, the new fragment's is later in message order
  always_comb begin
    for (int position = 0; position < STROBE_WIDTH; position++) begin
      merged[8*position +: 8] = (aligned_held_mask[position] & ~aligned_own_mask[position])
                              ? forwarded[8*position +: 8] : aligned_data[8*position +: 8];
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

  assign merged_valid = r16_valid;

  // keep the newest held line for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_pending <= 1'b0;
    end else if (r16_valid && r16_hold) begin
      buffer_valid <= 1'b1;
      buffer_pending <= ~phase;
    end else if (store_write) begin
      buffer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r16_valid && r16_hold) begin
      buffer_slot <= merged_slot;
      buffer_data <= merged_data;
    end
  end

  assign idle = ~read_pending & ~r16_valid & ~buffer_pending;

endmodule
