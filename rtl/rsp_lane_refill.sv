// Lane window requests and refill writes
module rsp_lane_refill
  import rsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          phase,

  // request from the segment unit
  input  logic                          request_valid,
  input  logic [SLOT_WIDTH-1:0]         request_slot,
  input  logic [QPN_WIDTH-1:0]          request_qpn,
  input  logic [WINDOW_NUMBER_WIDTH-1:0] request_window,
  output logic                          request_taken,

  // request pins
  output logic                          refill_valid,
  output logic [QPN_WIDTH-1:0]          refill_qpn,
  output logic [SLOT_WIDTH-1:0]         refill_slot,
  output logic [WINDOW_NUMBER_WIDTH-1:0] refill_window,
  input  logic                          refill_ack,

  // entry pins
  input  logic                          entry_valid,
  input  logic [SLOT_WIDTH-1:0]         entry_slot,
  input  logic [ENTRY_INDEX_WIDTH-1:0]  entry_index,
  input  logic [ADDRESS_WIDTH-1:0]      entry_address,
  input  logic [SEGMENT_LENGTH_WIDTH-1:0] entry_length,
  input  logic                          entry_last,

  // address pair write
  output logic                          pair_write,
  output logic [7:0]                    pair_row,
  output logic [ADDRESS_WIDTH-1:0]      pair_even,
  output logic [ADDRESS_WIDTH-1:0]      pair_odd,

  // lengths row write
  output logic                          lengths_write,
  output logic [SLOT_WIDTH-1:0]         lengths_write_slot,
  output logic [WINDOW_DEPTH*32-1:0]    lengths_write_row,

  output logic                          idle
);

  localparam int ROWS_PER_SLOT = WINDOW_DEPTH / 2;

  // pin registers
  logic                          ack_pin;
  logic                          entry_pin_valid;
  logic [SLOT_WIDTH-1:0]         entry_pin_slot;
  logic [ENTRY_INDEX_WIDTH-1:0]  entry_pin_index;
  logic [ADDRESS_WIDTH-1:0]      entry_pin_address;
  logic [SEGMENT_LENGTH_WIDTH-1:0] entry_pin_length;
  logic                          entry_pin_last;

  // request state
  logic                          outstanding;

  // assembly
  logic [ADDRESS_WIDTH-1:0]      even_hold;
  logic                          pair_pending;
  logic                          row_pending;
  logic [SLOT_WIDTH-1:0]         row_slot;
  logic [WINDOW_DEPTH*32-1:0]    row;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pin <= 1'b0;
      entry_pin_valid <= 1'b0;
    end else begin
      ack_pin <= refill_ack;
      entry_pin_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_pin_slot <= entry_slot;
    entry_pin_index <= entry_index;
    entry_pin_address <= entry_address;
    entry_pin_length <= entry_length;
    entry_pin_last <= entry_last;
  end

  // Take a request only when none is open, so one window is in flight at a time.
  assign request_taken = request_valid & ~refill_valid & ~outstanding;

  // The acknowledge is registered at the pin, so the request falls one cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (request_taken) begin
        refill_valid <= 1'b1;
        outstanding <= 1'b1;
      end else if (refill_valid && ack_pin) begin
        refill_valid <= 1'b0;
      end
      if (lengths_write) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      refill_qpn <= request_qpn;
      refill_slot <= request_slot;
      refill_window <= request_window;
    end
  end

  // pair the entries and collect the lengths
  always_ff @(posedge clk) begin
    if (entry_pin_valid) begin
      // Synthesis reads an indexed part-select write as a shift with undefined fill, so each word is selected by a compare.
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        if (entry_pin_index == ENTRY_INDEX_WIDTH'(entry)) begin
          row[32*entry +: 32] <= entry_pin_length;
        end
      end
      if (!entry_pin_index[0]) begin
        even_hold <= entry_pin_address;
      end else begin
        pair_even <= even_hold;
        pair_odd <= entry_pin_address;
        pair_row <= 8'(entry_pin_slot * ROWS_PER_SLOT + 32'(entry_pin_index[ENTRY_INDEX_WIDTH-1:1]));
      end
      if (entry_pin_last) begin
        row_slot <= entry_pin_slot;
      end
    end
  end

  // write pairs and the row in the free slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_pending <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      if (entry_pin_valid && entry_pin_index[0]) begin
        pair_pending <= 1'b1;
      end else if (pair_write) begin
        pair_pending <= 1'b0;
      end
      if (entry_pin_valid && entry_pin_last) begin
        row_pending <= 1'b1;
      end else if (lengths_write) begin
        row_pending <= 1'b0;
      end
    end
  end

  assign pair_write = pair_pending & phase;
  assign lengths_write = row_pending & phase;
  assign lengths_write_slot = row_slot;
  assign lengths_write_row = row;

  assign idle = ~refill_valid & ~outstanding & ~entry_pin_valid & ~pair_pending & ~row_pending;

endmodule
