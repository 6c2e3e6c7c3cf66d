module acm_complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit CONJUGATE_A = 1'b0,
  parameter bit CONJUGATE_B = 1'b0,
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    product_enable,
  input  logic                    sum_enable,
  input  logic [A_WIDTH-1:0]      a_real,
  input  logic [A_WIDTH-1:0]      a_imag,
  input  logic [B_WIDTH-1:0]      b_real,
  input  logic [B_WIDTH-1:0]      b_imag,
  output logic [RESULT_WIDTH-1:0] result_real,
  output logic [RESULT_WIDTH-1:0] result_imag
);

  localparam bit CONJUGATE = CONJUGATE_A || CONJUGATE_B;

  logic [A_WIDTH-1:0] real_a [2];
  logic [B_WIDTH-1:0] real_b [2];
  logic [A_WIDTH-1:0] imag_a [2];
  logic [B_WIDTH-1:0] imag_b [2];

  // real part
  assign real_a[0] = a_real;
  assign real_b[0] = b_real;
  assign real_a[1] = a_imag;
  assign real_b[1] = b_imag;

  // imaginary part, in the order a conjugate needs
  assign imag_a[0] = CONJUGATE_B ? a_imag : a_real;
  assign imag_b[0] = CONJUGATE_B ? b_real : b_imag;
  assign imag_a[1] = CONJUGATE_B ? a_real : a_imag;
  assign imag_b[1] = CONJUGATE_B ? b_imag : b_real;

  acm_multiplier #(
    .A_WIDTH      (A_WIDTH),
    .B_WIDTH      (B_WIDTH),
    .TERMS        (2),
    .SUBTRACT     (!CONJUGATE),
    .RESULT_WIDTH (RESULT_WIDTH)
  ) u_real (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .product_enable (product_enable),
    .sum_enable     (sum_enable),
    .a              (real_a),
    .b              (real_b),
    .result         (result_real)
  );

  acm_multiplier #(
    .A_WIDTH      (A_WIDTH),
    .B_WIDTH      (B_WIDTH),
    .TERMS        (2),
    .SUBTRACT     (CONJUGATE),
    .RESULT_WIDTH (RESULT_WIDTH)
  ) u_imag (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .product_enable (product_enable),
    .sum_enable     (sum_enable),
    .a              (imag_a),
    .b              (imag_b),
    .result         (result_imag)
  );

endmodule
