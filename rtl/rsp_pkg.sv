// Valaam-RSP shared definitions
package rsp_pkg;

  // sizing
  localparam int WINDOW_DEPTH = 4;
  localparam int LANES = 4;
  localparam int STREAMS = 4;
  localparam int SLOTS = 64;

  // field widths
  localparam int DATA_WIDTH = 256;
  localparam int STROBE_WIDTH = DATA_WIDTH / 8;
  localparam int QPN_WIDTH = 24;
  localparam int OFFSET_WIDTH = 32;
  localparam int LENGTH_WIDTH = 13;
  localparam int SLOT_WIDTH = 6;
  localparam int LANE_WIDTH = 2;
  localparam int ADDRESS_WIDTH = 64;
  localparam int SEGMENT_LENGTH_WIDTH = 32;
  localparam int ENTRY_INDEX_WIDTH = 3;
  localparam int WINDOW_NUMBER_WIDTH = 14 - $clog2(WINDOW_DEPTH);
  localparam int BURST_LENGTH_WIDTH = 4;

  // AXI
  localparam int AXI_ID_WIDTH = 4;
  localparam int AXI_LEN_WIDTH = 8;
  localparam logic [2:0] AXI_SIZE_32_BYTES = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;

  // scatter list
  localparam int ENTRY_BYTES = 16;
  localparam int WINDOW_BYTES = WINDOW_DEPTH * ENTRY_BYTES;
  localparam int WINDOW_BEATS = WINDOW_BYTES / STROBE_WIDTH;

  // lane boundary credits
  localparam int INBOUND_CREDITS = 8;
  localparam int WRITE_ADDRESS_CREDITS = 4;
  localparam int WRITE_DATA_CREDITS = 4;

  // APB
  localparam int APB_ADDRESS_WIDTH = 12;
  localparam int APB_DATA_WIDTH = 32;

  // scan
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + 1 + LANES * LANE_SCAN_CHAINS;

  // carry-tree adder
  // The synthesis library's adders ripple through blocks, so the carry tree is written out. Callers pass
  // operands of their own width, zero-extended, so bit width of the sum is the carry out, and the top bit
  // of the result holds the group generate of the low width bits.
  localparam int ADDER_WIDTH = 64;

  function automatic logic [ADDER_WIDTH:0] prefix_add(input logic [ADDER_WIDTH-1:0] a,
                                                      input logic [ADDER_WIDTH-1:0] b,
                                                      input logic carry_in,
                                                      input int width);
    logic [ADDER_WIDTH-1:0] span_generate;
    logic [ADDER_WIDTH-1:0] span_propagate;
    logic [ADDER_WIDTH-1:0] next_generate;
    logic [ADDER_WIDTH-1:0] next_propagate;
    logic [ADDER_WIDTH:0]   carry;
    span_generate = a & b;
    span_propagate = a ^ b;
    for (int level = 1; level < ADDER_WIDTH; level = level * 2) begin
      for (int bit_index = 0; bit_index < ADDER_WIDTH; bit_index++) begin
        if (bit_index >= level) begin
          next_generate[bit_index] = span_generate[bit_index] | (span_propagate[bit_index] & span_generate[bit_index - level]);
          next_propagate[bit_index] = span_propagate[bit_index] & span_propagate[bit_index - level];
        end else begin
          next_generate[bit_index] = span_generate[bit_index];
          next_propagate[bit_index] = span_propagate[bit_index];
        end
      end
      span_generate = next_generate;
      span_propagate = next_propagate;
    end
    carry[0] = carry_in;
    for (int bit_index = 0; bit_index < ADDER_WIDTH; bit_index++) begin
      carry[bit_index+1] = span_generate[bit_index] | (span_propagate[bit_index] & carry_in);
    end
    return {span_generate[width-1], (a ^ b) ^ carry[ADDER_WIDTH-1:0]};
  endfunction

endpackage
