module acm_stream_pass (
  input  logic        clock,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_band,
  input  logic        in_sos,
  input  logic        in_valid,
  output logic [63:0] out_data,
  output logic [2:0]  out_band,
  output logic        out_sos,
  output logic        out_valid,
  output logic [63:0] capture_data,
  output logic [2:0]  capture_band,
  output logic        capture_sos,
  output logic        capture_valid
);

  // no reset on any stage, so that a reset of this instance never interrupts the stream
  logic [63:0] middle_data;
  logic [2:0]  middle_band;
  logic        middle_sos;
  logic        middle_valid;

  // capture stage at the west pins
  always_ff @(posedge clock) begin
    capture_data <= in_data;
    capture_band <= in_band;
    capture_sos <= in_sos;
    capture_valid <= in_valid;
  end

  // middle stage
  always_ff @(posedge clock) begin
    middle_data <= capture_data;
    middle_band <= capture_band;
    middle_sos <= capture_sos;
    middle_valid <= capture_valid;
  end

  // forward stage at the east pins
  always_ff @(posedge clock) begin
    out_data <= middle_data;
    out_band <= middle_band;
    out_sos <= middle_sos;
    out_valid <= middle_valid;
  end

endmodule
