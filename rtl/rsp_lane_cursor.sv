// Lane cursor register file and update
module rsp_lane_cursor
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // stage 6 read
  input  logic                          read_enable,
  input  logic [SLOT_WIDTH-1:0]         read_slot,

  // stage 7 capture
  input  logic                          capture,
  input  logic [SLOT_WIDTH-1:0]         capture_slot,

  // stage 8 fragment
  input  logic [SLOT_WIDTH-1:0]         slot,
  input  logic [OFFSET_WIDTH-1:0]       offset,
  input  logic [OFFSET_WIDTH:0]         end_offset,
  input  logic                          last_frag,
  input  logic                          new_fragment,
  input  logic                          resumed,
  input  logic                          commit,

  // stage 8 results
  output logic                          order_error,
  output logic [OFFSET_WIDTH-1:0]       expected_next,
  output logic [OFFSET_WIDTH-1:0]       base,
  output logic [OFFSET_WIDTH:0]         relative,
  output logic [OFFSET_WIDTH+1:0]       relative_end,

  // window base update
  input  logic                          base_write,
  input  logic [SLOT_WIDTH-1:0]         base_write_slot,
  input  logic [OFFSET_WIDTH-1:0]       base_write_expected,
  input  logic [OFFSET_WIDTH-1:0]       base_write_base
);

  localparam int RELATIVE_WIDTH = OFFSET_WIDTH + 2;

  logic [63:0]              read_data;
  logic                     write_enable;
  logic [SLOT_WIDTH-1:0]    write_slot;
  logic [63:0]              write_data;
  logic                     last_write_valid;
  logic [SLOT_WIDTH-1:0]    last_write_slot;
  logic [63:0]              last_write_data;
  logic [63:0]              cursor;
  logic [OFFSET_WIDTH-1:0]  expected;
  logic [ADDER_WIDTH:0]      relative_total;
  logic [ADDER_WIDTH:0]      relative_end_total;


  // select the write
  assign write_enable = (commit & ~resumed) | base_write;
  assign write_slot = base_write ? base_write_slot : slot;
  assign write_data = base_write ? {base_write_base, base_write_expected} : {base, expected_next};

  rsp_rf_1r1w u_file (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_slot),
    .write_data    (write_data)
  );

  // remember the write of the previous edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_write_slot <= write_slot;
    last_write_data <= write_data;
  end

  // A read on the edge of a stage 8 write returns the old row, so the capture takes that write.
  always_ff @(posedge clk) begin
    if (capture) begin
      if (last_write_valid && last_write_slot == capture_slot) begin
        cursor <= last_write_data;
      end else begin
        cursor <= read_data;
      end
    end
  end

  assign expected = cursor[31:0];
  assign base = cursor[63:32];

  // check the order and advance
  assign order_error = ~resumed & ~new_fragment & (offset != expected);
  assign expected_next = resumed ? expected : (last_frag ? '0 : end_offset[OFFSET_WIDTH-1:0]);

  // offsets relative to the window
  assign relative_total = prefix_add({2'b00, offset}, ~{2'b00, base}, 1'b1, RELATIVE_WIDTH);
  assign relative = relative_total[OFFSET_WIDTH:0];
  assign relative_end_total = prefix_add({1'b0, end_offset}, ~{2'b00, base}, 1'b1, RELATIVE_WIDTH);
  assign relative_end = relative_end_total[OFFSET_WIDTH+1:0];

endmodule
