module acm_round #(
  parameter int INPUT_WIDTH = 32,
  parameter int OUTPUT_WIDTH = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic [INPUT_WIDTH-1:0]  value,
  input  logic [4:0]              shift,
  output logic [OUTPUT_WIDTH-1:0] result
);

  localparam int HIGH_WIDTH = INPUT_WIDTH - OUTPUT_WIDTH + 1;

  logic [INPUT_WIDTH-1:0] quotient;
  logic [INPUT_WIDTH-1:0] half_mask;
  logic                   half_bit;
  logic                   sticky;
  logic                   round_up;
  logic [INPUT_WIDTH-1:0] rounded;
  logic [HIGH_WIDTH-1:0]  high_part;
  logic                   fits;
  logic [OUTPUT_WIDTH-1:0] limited;
  logic                   gated_clock;

  // round to nearest, ties to even
  assign quotient = $signed(value) >>> shift;

  always_comb begin
    half_mask = '0;
    if (shift != 5'd0) begin
      half_mask = INPUT_WIDTH'(1) << (shift - 5'd1);
    end
  end

  assign half_bit = |(value & half_mask);
  assign sticky = |(value & (half_mask - INPUT_WIDTH'(1)));
  assign round_up = half_bit & (sticky | quotient[0]);
  assign rounded = quotient + INPUT_WIDTH'(round_up);

  // saturate to the output range
  assign high_part = rounded[INPUT_WIDTH-1:OUTPUT_WIDTH-1];
  assign fits = (high_part == '0) | (high_part == '1);

  always_comb begin
    limited = rounded[OUTPUT_WIDTH-1:0];
    if (SATURATE && !fits) begin
      limited = {rounded[INPUT_WIDTH-1], {(OUTPUT_WIDTH-1){~rounded[INPUT_WIDTH-1]}}};
    end
  end

  acm_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    result <= limited;
  end

endmodule
