module acm_pair (
  core_clk,
  cfg_clk,
  stream_in_data,
  stream_in_band,
  stream_in_sos,
  stream_in_valid,
  stream_out_data,
  stream_out_band,
  stream_out_sos,
  stream_out_valid,
  first_core_rst_n,
  first_cfg_rst_n,
  first_res_data,
  first_res_valid,
  first_res_last,
  first_res_ready,
  first_reg_req,
  first_reg_write,
  first_reg_addr,
  first_reg_wdata,
  first_reg_ack,
  first_reg_rdata,
  first_scan_en,
  first_scan_in,
  first_scan_out,
  second_core_rst_n,
  second_cfg_rst_n,
  second_res_data,
  second_res_valid,
  second_res_last,
  second_res_ready,
  second_reg_req,
  second_reg_write,
  second_reg_addr,
  second_reg_wdata,
  second_reg_ack,
  second_reg_rdata,
  second_scan_en,
  second_scan_in,
  second_scan_out
);
  input core_clk;
  input cfg_clk;
  input [63:0] stream_in_data;
  input [2:0] stream_in_band;
  input stream_in_sos;
  input stream_in_valid;
  output [63:0] stream_out_data;
  output [2:0] stream_out_band;
  output stream_out_sos;
  output stream_out_valid;
  input first_core_rst_n;
  input first_cfg_rst_n;
  output [63:0] first_res_data;
  output first_res_valid;
  output first_res_last;
  input first_res_ready;
  input first_reg_req;
  input first_reg_write;
  input [7:0] first_reg_addr;
  input [31:0] first_reg_wdata;
  output first_reg_ack;
  output [31:0] first_reg_rdata;
  input first_scan_en;
  input [7:0] first_scan_in;
  output [7:0] first_scan_out;
  input second_core_rst_n;
  input second_cfg_rst_n;
  output [63:0] second_res_data;
  output second_res_valid;
  output second_res_last;
  input second_res_ready;
  input second_reg_req;
  input second_reg_write;
  input [7:0] second_reg_addr;
  input [31:0] second_reg_wdata;
  output second_reg_ack;
  output [31:0] second_reg_rdata;
  input second_scan_en;
  input [7:0] second_scan_in;
  output [7:0] second_scan_out;

  wire [63:0] hop_data;
  wire [2:0] hop_band;
  wire hop_sos;
  wire hop_valid;

  acm u_first (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(first_core_rst_n),
    .cfg_rst_n(first_cfg_rst_n),
    .stream_in_data(stream_in_data),
    .stream_in_band(stream_in_band),
    .stream_in_sos(stream_in_sos),
    .stream_in_valid(stream_in_valid),
    .stream_out_data(hop_data),
    .stream_out_band(hop_band),
    .stream_out_sos(hop_sos),
    .stream_out_valid(hop_valid),
    .res_data(first_res_data),
    .res_valid(first_res_valid),
    .res_last(first_res_last),
    .res_ready(first_res_ready),
    .reg_req(first_reg_req),
    .reg_write(first_reg_write),
    .reg_addr(first_reg_addr),
    .reg_wdata(first_reg_wdata),
    .reg_ack(first_reg_ack),
    .reg_rdata(first_reg_rdata),
    .scan_en(first_scan_en),
    .scan_in(first_scan_in),
    .scan_out(first_scan_out)
  );

  acm u_second (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(second_core_rst_n),
    .cfg_rst_n(second_cfg_rst_n),
    .stream_in_data(hop_data),
    .stream_in_band(hop_band),
    .stream_in_sos(hop_sos),
    .stream_in_valid(hop_valid),
    .stream_out_data(stream_out_data),
    .stream_out_band(stream_out_band),
    .stream_out_sos(stream_out_sos),
    .stream_out_valid(stream_out_valid),
    .res_data(second_res_data),
    .res_valid(second_res_valid),
    .res_last(second_res_last),
    .res_ready(second_res_ready),
    .reg_req(second_reg_req),
    .reg_write(second_reg_write),
    .reg_addr(second_reg_addr),
    .reg_wdata(second_reg_wdata),
    .reg_ack(second_reg_ack),
    .reg_rdata(second_reg_rdata),
    .scan_en(second_scan_en),
    .scan_in(second_scan_in),
    .scan_out(second_scan_out)
  );

endmodule
