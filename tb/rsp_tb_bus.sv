// Signals between the testbench and the design
interface rsp_tb_bus;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  realtime reset_delay = 0.227;

  // ingress
  logic [3:0]    ing_valid = '0;
  logic [3:0]    ing_ready;
  logic [3:0]    ing_first = '0;
  logic [1023:0] ing_data = '0;
  logic [95:0]   ing_qpn = '0;
  logic [127:0]  ing_offset = '0;
  logic [51:0]   ing_length = '0;
  logic [3:0]    ing_last_frag = '0;

  // AXI read
  logic         axr_arvalid;
  logic         axr_arready = 1'b0;
  logic [3:0]   axr_arid;
  logic [63:0]  axr_araddr;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst;
  logic         axr_rvalid = 1'b0;
  logic         axr_rready;
  logic [3:0]   axr_rid = '0;
  logic [255:0] axr_rdata = '0;
  logic [1:0]   axr_rresp = '0;
  logic         axr_rlast = 1'b0;

  // AXI write ports
  logic         aw_valid [2];
  logic         aw_ready [2] = '{1'b0, 1'b0};
  logic [3:0]   aw_id [2];
  logic [63:0]  aw_address [2];
  logic [7:0]   aw_length [2];
  logic [2:0]   aw_size [2];
  logic [1:0]   aw_burst [2];
  logic         w_valid [2];
  logic         w_ready [2] = '{1'b0, 1'b0};
  logic [255:0] w_data [2];
  logic [31:0]  w_strobe [2];
  logic         w_last [2];
  logic         b_valid [2] = '{1'b0, 1'b0};
  logic         b_ready [2];
  logic [3:0]   b_id [2] = '{4'd0, 4'd0};
  logic [1:0]   b_response [2] = '{2'd0, 2'd0};

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // scan
  logic [20:0]  scan_out;


endinterface
