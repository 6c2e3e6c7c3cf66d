module acm_lane (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] tile_a,
  input  logic [127:0] tile_b,
  input  logic [127:0] tile_c,
  input  logic [127:0] direct,
  input  logic [1:0]   row_source,
  input  logic [2:0]   row_element,
  input  logic [1:0]   column_source,
  input  logic [2:0]   column_element,
  input  logic         restart,
  output logic [19:0]  real_sum,
  output logic [19:0]  imaginary_sum
);

  logic lane_clock;

  acm_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (lane_clock)
  );

  // operand select
  logic [127:0] row_word;
  logic [127:0] column_word;

  always_comb begin
    case (row_source)
      2'd0: row_word = tile_a;
      2'd1: row_word = tile_b;
      default: row_word = direct;
    endcase
  end

  always_comb begin
    case (column_source)
      2'd0: column_word = tile_a;
      2'd1: column_word = tile_b;
      2'd2: column_word = tile_c;
      default: column_word = direct;
    endcase
  end

  logic [15:0] row_operand;
  logic [15:0] column_operand;

  always_ff @(posedge lane_clock) begin
    row_operand <= row_word[16 * row_element +: 16];
    column_operand <= column_word[16 * column_element +: 16];
  end

  // partial products
  logic signed [7:0]  row_i;
  logic signed [7:0]  row_q;
  logic signed [7:0]  column_i;
  logic signed [7:0]  column_q;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  assign row_i = row_operand[7:0];
  assign row_q = row_operand[15:8];
  assign column_i = column_operand[7:0];
  assign column_q = column_operand[15:8];

  always_ff @(posedge lane_clock) begin
    product_ii <= row_i * column_i;
    product_qq <= row_q * column_q;
    product_qi <= row_q * column_i;
    product_iq <= row_i * column_q;
  end

  // x_row times the conjugate of x_column, summed over the slot
  logic [19:0] wide_ii;
  logic [19:0] wide_qq;
  logic [19:0] wide_qi;
  logic [19:0] wide_iq;
  logic [19:0] real_base;
  logic [19:0] imaginary_base;

  assign wide_ii = {{4{product_ii[15]}}, product_ii};
  assign wide_qq = {{4{product_qq[15]}}, product_qq};
  assign wide_qi = {{4{product_qi[15]}}, product_qi};
  assign wide_iq = {{4{product_iq[15]}}, product_iq};
  assign real_base = restart ? 20'd0 : real_sum;
  assign imaginary_base = restart ? 20'd0 : imaginary_sum;

  always_ff @(posedge lane_clock) begin
    real_sum <= real_base + wide_ii + wide_qq;
    imaginary_sum <= imaginary_base + wide_qi - wide_iq;
  end

endmodule
