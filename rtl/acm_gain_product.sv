module acm_gain_product (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        operand_load,
  input  logic        swap,
  input  logic [24:0] value_real,
  input  logic [24:0] value_imag,
  input  logic [31:0] gain,
  output logic [26:0] product_real,
  output logic [26:0] product_imag
);

  logic        operand_valid;
  logic        product_valid;
  logic        sum_valid;
  logic        operand_swap;
  logic        product_swap;
  logic        sum_swap;
  logic [24:0] operand_real;
  logic [24:0] operand_imag;
  logic [31:0] operand_gain;
  logic [40:0] sum_real;
  logic [40:0] sum_imag;
  logic [40:0] round_real;
  logic [40:0] round_imag;
  logic        operand_clock;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  // operands
  acm_clock_gate u_operand_gate (
    .clock       (core_clk),
    .enable      (operand_load),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_real <= value_real;
    operand_imag <= value_imag;
    operand_gain <= gain;
    operand_swap <= swap;
  end

  always_ff @(posedge core_clk) begin
    product_swap <= operand_swap;
    sum_swap <= product_swap;
  end

  // value times gain
  acm_complex_multiplier #(
    .A_WIDTH      (25),
    .B_WIDTH      (16),
    .RESULT_WIDTH (41)
  ) u_product (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (operand_valid),
    .sum_enable     (product_valid),
    .a_real         (operand_real),
    .a_imag         (operand_imag),
    .b_real         (operand_gain[15:0]),
    .b_imag         (operand_gain[31:16]),
    .result_real    (sum_real),
    .result_imag    (sum_imag)
  );

  // conjugate products
  // conj(a) * b equals a times b with the parts of b exchanged, and a * conj(b) equals b times a with the parts
  // of a exchanged, in both cases with the parts of the result exchanged. The swap puts them back.
  assign round_real = sum_swap ? sum_imag : sum_real;
  assign round_imag = sum_swap ? sum_real : sum_imag;

  // drop the gain fraction
  acm_round #(
    .INPUT_WIDTH  (41),
    .OUTPUT_WIDTH (27),
    .SATURATE     (1'b0)
  ) u_round_real (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (sum_valid),
    .value   (round_real),
    .shift   (5'd14),
    .result  (product_real)
  );

  acm_round #(
    .INPUT_WIDTH  (41),
    .OUTPUT_WIDTH (27),
    .SATURATE     (1'b0)
  ) u_round_imag (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (sum_valid),
    .value   (round_imag),
    .shift   (5'd14),
    .result  (product_imag)
  );

endmodule
