module acm_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int TERMS = 1,
  parameter bit SUBTRACT = 1'b0,
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH + TERMS - 1
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    product_enable,
  input  logic                    sum_enable,
  input  logic [A_WIDTH-1:0]      a [TERMS],
  input  logic [B_WIDTH-1:0]      b [TERMS],
  output logic [RESULT_WIDTH-1:0] result
);

  localparam int A_DIGITS = (A_WIDTH + 7) / 8;
  localparam int B_DIGITS = (B_WIDTH + 7) / 8;
  localparam int TERM_PRODUCTS = A_DIGITS * B_DIGITS;
  localparam int PRODUCTS = TERMS * TERM_PRODUCTS;

  logic                    product_clock;
  logic                    sum_clock;
  logic [RESULT_WIDTH-1:0] aligned [PRODUCTS];
  logic [RESULT_WIDTH-1:0] total;

  acm_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (product_enable),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  acm_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (sum_enable),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (sum_clock)
  );

  // digit products
  // digits are at most 8 bits wide, and only the top digit of a signed operand is signed
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    for (genvar i = 0; i < A_DIGITS; i++) begin : g_a_digit
      for (genvar j = 0; j < B_DIGITS; j++) begin : g_b_digit
        localparam int A_BITS = (i == A_DIGITS - 1) ? A_WIDTH - 8 * i : 8;
        localparam int B_BITS = (j == B_DIGITS - 1) ? B_WIDTH - 8 * j : 8;
        localparam bit A_TOP_SIGNED = A_SIGNED && (i == A_DIGITS - 1);
        localparam bit B_TOP_SIGNED = B_SIGNED && (j == B_DIGITS - 1);
        localparam int WIDTH = A_BITS + B_BITS;

        logic signed [A_BITS:0]  a_digit;
        logic signed [B_BITS:0]  b_digit;
        logic signed [WIDTH-1:0] digit_product;
        logic [WIDTH-1:0]        partial;
        logic [RESULT_WIDTH-1:0] extended;

        assign a_digit = {A_TOP_SIGNED & a[t][8*i+A_BITS-1], a[t][8*i +: A_BITS]};
        assign b_digit = {B_TOP_SIGNED & b[t][8*j+B_BITS-1], b[t][8*j +: B_BITS]};
        assign digit_product = a_digit * b_digit;

        always_ff @(posedge product_clock) begin
          partial <= digit_product;
        end

        if (A_TOP_SIGNED || B_TOP_SIGNED) begin : g_signed
          assign extended = RESULT_WIDTH'($signed(partial));
        end else begin : g_unsigned
          assign extended = RESULT_WIDTH'(partial);
        end

        assign aligned[t * TERM_PRODUCTS + i * B_DIGITS + j] = extended << (8 * (i + j));
      end
    end
  end

  // adder tree over all digit products
  always_comb begin
    total = '0;
    for (int k = 0; k < PRODUCTS; k++) begin
      if (SUBTRACT && k >= TERM_PRODUCTS) begin
        total = total - aligned[k];
      end else begin
        total = total + aligned[k];
      end
    end
  end

  always_ff @(posedge sum_clock) begin
    result <= total;
  end

endmodule
