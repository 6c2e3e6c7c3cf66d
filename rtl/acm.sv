module acm #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [63:0] stream_in_data,
  input  logic [2:0]  stream_in_band,
  input  logic        stream_in_sos,
  input  logic        stream_in_valid,
  output logic [63:0] stream_out_data,
  output logic [2:0]  stream_out_band,
  output logic        stream_out_sos,
  output logic        stream_out_valid,

  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  acm_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  acm_reset_sync u_cfg_reset_sync (
    .clock       (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (cfg_reset_n)
  );

  // stream pass-through
  logic [63:0] beat_data;
  logic [2:0]  beat_band;
  logic        beat_sos;
  logic        beat_valid;

  acm_stream_pass u_stream_pass (
    .clock         (core_clk),
    .in_data       (stream_in_data),
    .in_band       (stream_in_band),
    .in_sos        (stream_in_sos),
    .in_valid      (stream_in_valid),
    .out_data      (stream_out_data),
    .out_band      (stream_out_band),
    .out_sos       (stream_out_sos),
    .out_valid     (stream_out_valid),
    .capture_data  (beat_data),
    .capture_band  (beat_band),
    .capture_sos   (beat_sos),
    .capture_valid (beat_valid)
  );

  // register port
  logic         registers_ack;
  logic [6:0]   core_status;
  logic         command_request;
  logic         command_window;
  logic [2:0]   command_opcode;
  logic         command_ack;
  logic         command_refused;
  logic [127:0] window_read_hold;
  logic [2:0]   config_band;
  logic [3:0]   config_strip;
  logic [11:0]  config_length;
  logic [4:0]   config_shift;
  logic         window_select;
  logic [7:0]   window_address;
  logic [127:0] window_data;
  logic         span_request;
  logic [15:0]  span_hold;
  logic         span_ack;

  acm_registers #(
    .LANES (LANES)
  ) u_registers (
    .clock            (cfg_clk),
    .reset_n          (cfg_reset_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (registers_ack),
    .reg_rdata        (reg_rdata),
    .core_reset_n     (core_reset_n),
    .core_status      (core_status),
    .command_request  (command_request),
    .command_window   (command_window),
    .command_opcode   (command_opcode),
    .command_ack      (command_ack),
    .command_refused  (command_refused),
    .window_read_hold (window_read_hold),
    .band             (config_band),
    .strip            (config_strip),
    .length           (config_length),
    .shift            (config_shift),
    .window_select    (window_select),
    .window_address   (window_address),
    .window_data      (window_data),
    .span_request     (span_request),
    .span_hold        (span_hold),
    .span_ack         (span_ack)
  );

  // reg_ack also falls with the reset pin, before the first cfg_clk edge
  assign reg_ack = registers_ack & cfg_reset_n;

  // core control
  logic         status_busy;
  logic [1:0]   status_operation;
  logic         status_integration_complete;
  logic         status_framing_error;
  logic         status_overrun;
  logic         status_aborted;
  logic         integrate_start;
  logic         integrator_abort;
  logic [2:0]   band;
  logic [3:0]   strip;
  logic [11:0]  length_minus_one;
  logic [4:0]   shift;
  logic         integrate_done;
  logic         framing_error;
  logic         overrun;
  logic         span_valid;
  logic [15:0]  span_cycles;
  logic         integrating;
  logic         solve_start;
  logic         readout_start;
  logic         calibrator_abort;
  logic         solve_done;
  logic         readout_done;
  logic         window_request;
  logic         window_write;
  logic [127:0] window_write_data;
  logic         window_done;
  logic [127:0] window_read_data;

  assign core_status = {
    status_aborted,
    status_overrun,
    status_framing_error,
    status_integration_complete,
    status_operation,
    status_busy
  };

  acm_core_control u_core_control (
    .clock                       (core_clk),
    .reset_n                     (core_reset_n),
    .scan_en                     (scan_en),
    .command_request             (command_request),
    .command_window              (command_window),
    .command_opcode              (command_opcode),
    .window_select               (window_select),
    .window_data                 (window_data),
    .config_band                 (config_band),
    .config_strip                (config_strip),
    .config_length               (config_length),
    .config_shift                (config_shift),
    .command_ack                 (command_ack),
    .command_refused             (command_refused),
    .window_read_hold            (window_read_hold),
    .status_busy                 (status_busy),
    .status_operation            (status_operation),
    .status_integration_complete (status_integration_complete),
    .status_framing_error        (status_framing_error),
    .status_overrun              (status_overrun),
    .status_aborted              (status_aborted),
    .span_request                (span_request),
    .span_hold                   (span_hold),
    .span_ack                    (span_ack),
    .integrate_start             (integrate_start),
    .integrator_abort            (integrator_abort),
    .band                        (band),
    .strip                       (strip),
    .length_minus_one            (length_minus_one),
    .shift                       (shift),
    .integrate_done              (integrate_done),
    .framing_error               (framing_error),
    .overrun                     (overrun),
    .span_valid                  (span_valid),
    .span_cycles                 (span_cycles),
    .integrating                 (integrating),
    .solve_start                 (solve_start),
    .readout_start               (readout_start),
    .calibrator_abort            (calibrator_abort),
    .solve_done                  (solve_done),
    .readout_done                (readout_done),
    .window_request              (window_request),
    .window_write                (window_write),
    .window_write_data           (window_write_data),
    .window_done                 (window_done),
    .window_read_data            (window_read_data)
  );

  // integration
  logic [3:0]   bank_read_request;
  logic [7:0]   bank_read_address [4];
  logic [127:0] bank_read_data [4];
  logic [3:0]   bank_read_valid;

  acm_integrator #(
    .LANES (LANES)
  ) u_integrator (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .beat_data         (beat_data),
    .beat_band         (beat_band),
    .beat_sos          (beat_sos),
    .beat_valid        (beat_valid),
    .integrate_start   (integrate_start),
    .abort             (integrator_abort),
    .band              (band),
    .strip             (strip),
    .length_minus_one  (length_minus_one),
    .integrate_done    (integrate_done),
    .framing_error     (framing_error),
    .overrun           (overrun),
    .span_valid        (span_valid),
    .span_cycles       (span_cycles),
    .integrating       (integrating),
    .bank_read_request (bank_read_request),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .bank_read_valid   (bank_read_valid)
  );

  // solve, correction and result port
  logic calibrator_res_valid;

  acm_calibrator u_calibrator (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .solve_start       (solve_start),
    .readout_start     (readout_start),
    .abort             (calibrator_abort),
    .strip             (strip),
    .shift             (shift),
    .solve_done        (solve_done),
    .readout_done      (readout_done),
    .calibrator_busy   (),
    .bank_read_request (bank_read_request),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .bank_read_valid   (bank_read_valid),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_select     (window_select),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_read_data  (window_read_data),
    .res_data          (res_data),
    .res_valid         (calibrator_res_valid),
    .res_last          (res_last),
    .res_ready         (res_ready)
  );

  // res_valid also falls with the reset pin, before the first core_clk edge
  assign res_valid = calibrator_res_valid & core_reset_n;

  // the chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
