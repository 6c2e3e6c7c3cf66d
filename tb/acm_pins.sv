interface acm_pins;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [63:0] stream_in_data = '0;
  logic [2:0] stream_in_band = '0;
  logic stream_in_sos = 1'b0;
  logic stream_in_valid = 1'b0;
  logic [63:0] stream_out_data;
  logic [2:0] stream_out_band;
  logic stream_out_sos;
  logic stream_out_valid;
  logic [63:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

endinterface
