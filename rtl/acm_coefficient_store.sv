module acm_coefficient_store (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         window_request,
  input  logic         window_write,
  input  logic         window_select,
  input  logic [7:0]   window_address,
  input  logic [127:0] window_write_data,
  output logic         window_done,
  output logic [127:0] window_read_data,
  input  logic         model_read_request,
  input  logic [7:0]   model_read_address,
  output logic [127:0] model_read_data,
  input  logic         gains_read_request,
  input  logic [7:0]   gains_read_address,
  output logic [63:0]  gains_read_data
);

  logic         window_model;
  logic         window_gains;
  logic         model_request;
  logic         model_write;
  logic [7:0]   model_address;
  logic         model_valid;
  logic         gains_request;
  logic         gains_write;
  logic [7:0]   gains_address;
  logic         gains_valid;
  logic [1:0]   window_writing;
  logic [2:0]   window_reading;
  logic         window_read_gains;

  // the control lets no window access meet a pass read of the same memory
  assign window_model = window_request & ~window_select;
  assign window_gains = window_request & window_select;

  assign model_request = window_model | model_read_request;
  assign model_write = window_model & window_write;
  assign model_address = window_model ? window_address : model_read_address;

  assign gains_request = window_gains | gains_read_request;
  assign gains_write = window_gains & window_write;
  assign gains_address = window_gains ? window_address : gains_read_address;

  acm_sram_256x128 u_model (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .request    (model_request),
    .write      (model_write),
    .address    (model_address),
    .write_data (window_write_data),
    .read_data  (model_read_data),
    .read_valid (model_valid)
  );

  acm_sram_256x64 u_gains (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .request    (gains_request),
    .write      (gains_write),
    .address    (gains_address),
    .write_data (window_write_data[63:0]),
    .read_data  (gains_read_data),
    .read_valid (gains_valid)
  );

  // window completion
  // a write has landed two cycles after the request and a read is back after three
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      window_writing <= '0;
      window_reading <= '0;
    end else begin
      window_writing <= {window_writing[0], window_request & window_write};
      window_reading <= {window_reading[1:0], window_request & ~window_write};
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_request & ~window_write) begin
      window_read_gains <= window_select;
    end
  end

  assign window_done = window_writing[1] | (window_reading[2] & (window_read_gains ? gains_valid : model_valid));
  assign window_read_data = window_read_gains ? {64'd0, gains_read_data} : model_read_data;

endmodule
