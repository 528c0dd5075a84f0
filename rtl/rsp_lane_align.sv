// Lane byte rotation and byte enables
module rsp_lane_align
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // line at stage 13
  input  logic                          line_valid,
  input  logic [DATA_WIDTH-1:0]         line_low,
  input  logic [DATA_WIDTH-1:0]         line_high,
  input  logic [4:0]                    line_shift,
  input  logic                          line_own,
  input  logic [4:0]                    line_own_first,
  input  logic [4:0]                    line_own_last,
  input  logic                          line_use_held,
  input  logic [4:0]                    line_held_first,
  input  logic [4:0]                    line_held_last,
  input  logic [SLOT_WIDTH-1:0]         line_slot,
  input  logic [ADDRESS_WIDTH-6:0]      line_address,
  input  logic                          line_write,
  input  logic                          line_hold,
  input  logic                          line_burst_first,
  input  logic [BURST_LENGTH_WIDTH-1:0] line_burst_length,
  input  logic                          line_burst_last,
  input  logic [1:0]                    line_done_count,

  // occupancy
  output logic                          stage14_valid,
  output logic                          stage14_burst,
  output logic                          stage15_valid_out,
  output logic                          stage15_burst,

  // aligned line at stage 15
  output logic                          aligned_valid,
  output logic [DATA_WIDTH-1:0]         aligned_data,
  output logic [STROBE_WIDTH-1:0]       aligned_own_mask,
  output logic [STROBE_WIDTH-1:0]       aligned_held_mask,
  output logic [SLOT_WIDTH-1:0]         aligned_slot,
  output logic [SLOT_WIDTH-1:0]         next_aligned_slot,
  output logic [ADDRESS_WIDTH-6:0]      aligned_address,
  output logic                          aligned_write,
  output logic                          aligned_hold,
  output logic                          aligned_burst_first,
  output logic [BURST_LENGTH_WIDTH-1:0] aligned_burst_length,
  output logic                          aligned_burst_last,
  output logic [1:0]                    aligned_done_count
);

  localparam int SLICES = DATA_WIDTH / 64;
  localparam int MIDDLE_WIDTH = DATA_WIDTH + 56;

  // masks of the line
  logic [STROBE_WIDTH-1:0]       own_mask;
  logic [STROBE_WIDTH-1:0]       held_mask;

  // stage 14 register
  logic                          s14_valid;
  logic [2*DATA_WIDTH-1:0]       s14_pair;
  logic [1:0]                    s14_coarse [SLICES];
  logic [2:0]                    s14_fine [SLICES];
  logic [STROBE_WIDTH-1:0]       s14_own_mask;
  logic [STROBE_WIDTH-1:0]       s14_held_mask;
  logic [SLOT_WIDTH-1:0]         s14_slot;
  logic [ADDRESS_WIDTH-6:0]      s14_address;
  logic                          s14_write;
  logic                          s14_hold;
  logic                          s14_burst_first;
  logic [BURST_LENGTH_WIDTH-1:0] s14_burst_length;
  logic                          s14_burst_last;
  logic [1:0]                    s14_done_count;
  logic [MIDDLE_WIDTH-1:0]       coarse_shifted;

  // stage 15 register
  logic                          s15_valid;
  logic [MIDDLE_WIDTH-1:0]       s15_middle;
  logic [2:0]                    s15_fine [SLICES];
  logic [STROBE_WIDTH-1:0]       s15_own_mask;
  logic [STROBE_WIDTH-1:0]       s15_held_mask;
  logic [SLOT_WIDTH-1:0]         s15_slot;
  logic [ADDRESS_WIDTH-6:0]      s15_address;
  logic                          s15_write;
  logic                          s15_hold;
  logic                          s15_burst_first;
  logic [BURST_LENGTH_WIDTH-1:0] s15_burst_length;
  logic                          s15_burst_last;
  logic [1:0]                    s15_done_count;

  // build the byte enables
  always_comb begin
    for (int position = 0; position < STROBE_WIDTH; position++) begin
      own_mask[position] = line_own & (5'(position) >= line_own_first) & (5'(position) <= line_own_last);
      held_mask[position] = line_use_held & (5'(position) >= line_held_first) & (5'(position) <= line_held_last);
    end
  end

  // register the line with a select copy per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s14_valid <= 1'b0;
    end else begin
      s14_valid <= line_valid;
    end
  end

  // Data registers load every cycle, and the valid bit marks a line.
  always_ff @(posedge clk) begin
    s14_pair <= {line_high, line_low};
    for (int slice = 0; slice < SLICES; slice++) begin
      s14_coarse[slice] <= line_shift[4:3];
      s14_fine[slice] <= line_shift[2:0];
    end
    s14_own_mask <= own_mask;
    s14_held_mask <= held_mask;
    s14_slot <= line_slot;
    s14_address <= line_address;
    s14_write <= line_write;
    s14_hold <= line_hold;
    s14_burst_first <= line_burst_first;
    s14_burst_length <= line_burst_length;
    s14_burst_last <= line_burst_last;
    s14_done_count <= line_done_count;
  end

  // rotate by whole words at stage 14
  always_comb begin
    for (int slice = 0; slice <= SLICES; slice++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (slice * 64 + bit_index < MIDDLE_WIDTH) begin
          coarse_shifted[slice * 64 + bit_index] =
            s14_pair[(slice + 32'(s14_coarse[(slice < SLICES) ? slice : SLICES - 1])) * 64 + bit_index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s15_valid <= 1'b0;
    end else begin
      s15_valid <= s14_valid;
    end
  end

  always_ff @(posedge clk) begin
    s15_middle <= coarse_shifted;
    s15_fine <= s14_fine;
    s15_own_mask <= s14_own_mask;
    s15_held_mask <= s14_held_mask;
    s15_slot <= s14_slot;
    s15_address <= s14_address;
    s15_write <= s14_write;
    s15_hold <= s14_hold;
    s15_burst_first <= s14_burst_first;
    s15_burst_length <= s14_burst_length;
    s15_burst_last <= s14_burst_last;
    s15_done_count <= s14_done_count;
  end

  // rotate by bytes at stage 15
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      aligned_data[slice * 64 +: 64] = s15_middle[slice * 64 + 8 * 32'(s15_fine[slice]) +: 64];
    end
  end

  assign aligned_valid = s15_valid;
  assign aligned_own_mask = s15_own_mask;
  assign aligned_held_mask = s15_held_mask;
  assign aligned_slot = s15_slot;
  assign next_aligned_slot = s14_slot;
  assign aligned_address = s15_address;
  assign aligned_write = s15_write;
  assign aligned_hold = s15_hold;
  assign aligned_burst_first = s15_burst_first;
  assign aligned_burst_length = s15_burst_length;
  assign aligned_burst_last = s15_burst_last;
  assign aligned_done_count = s15_done_count;

  assign stage14_valid = s14_valid;
  assign stage14_burst = s14_valid & s14_burst_first;
  assign stage15_valid_out = s15_valid;
  assign stage15_burst = s15_valid & s15_burst_first;

endmodule
