module acm_tb;

  import acm_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  acm_pins pins ();

  // The bench class writes these through its interface. A process copies each one, because the gate-level
  // simulation otherwise never re-evaluates netlist logic that reads such an input and nothing else.
  logic core_rst_n_in;
  logic cfg_rst_n_in;
  logic reg_req_in;
  logic reg_write_in;
  logic [7:0] reg_addr_in;
  logic [31:0] reg_wdata_in;

  always begin
    core_rst_n_in = pins.core_rst_n;
    @(pins.core_rst_n);
  end

  always begin
    cfg_rst_n_in = pins.cfg_rst_n;
    @(pins.cfg_rst_n);
  end

  always begin
    reg_req_in = pins.reg_req;
    @(pins.reg_req);
  end

  always begin
    reg_write_in = pins.reg_write;
    @(pins.reg_write);
  end

  always begin
    reg_addr_in = pins.reg_addr;
    @(pins.reg_addr);
  end

  always begin
    reg_wdata_in = pins.reg_wdata;
    @(pins.reg_wdata);
  end

  acm dut (
    .core_clk(pins.core_clk),
    .cfg_clk(pins.cfg_clk),
    .core_rst_n(core_rst_n_in),
    .cfg_rst_n(cfg_rst_n_in),
    .stream_in_data(pins.stream_in_data),
    .stream_in_band(pins.stream_in_band),
    .stream_in_sos(pins.stream_in_sos),
    .stream_in_valid(pins.stream_in_valid),
    .stream_out_data(pins.stream_out_data),
    .stream_out_band(pins.stream_out_band),
    .stream_out_sos(pins.stream_out_sos),
    .stream_out_valid(pins.stream_out_valid),
    .res_data(pins.res_data),
    .res_valid(pins.res_valid),
    .res_last(pins.res_last),
    .res_ready(pins.res_ready),
    .reg_req(reg_req_in),
    .reg_write(reg_write_in),
    .reg_addr(reg_addr_in),
    .reg_wdata(reg_wdata_in),
    .reg_ack(pins.reg_ack),
    .reg_rdata(pins.reg_rdata),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  acm_bench bench;

  // clocks

  initial begin
    real half;
    half = core_period_ns() / 2.0;
    forever begin
      #(half);
      pins.core_clk = ~pins.core_clk;
    end
  end

  // the offset keeps cfg_clk edges off core_clk edges
  initial begin
    real half;
    half = cfg_period_ns() / 2.0;
    #(0.237);
    forever begin
      #(half);
      pins.cfg_clk = ~pins.cfg_clk;
    end
  end

  always @(negedge pins.core_clk) begin
    bit [69:0] drive;
    if (bench != null) begin
      drive = bench.core_edge();
      pins.res_ready <= drive[69];
      pins.stream_in_valid <= drive[68];
      pins.stream_in_sos <= drive[67];
      pins.stream_in_band <= drive[66:64];
      pins.stream_in_data <= drive[63:0];
    end
  end

  always @(negedge pins.cfg_clk) begin
    if (bench != null) begin
      bench.cfg_edge();
    end
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
