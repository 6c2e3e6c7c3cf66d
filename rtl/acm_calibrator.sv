module acm_calibrator (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         solve_start,
  input  logic         readout_start,
  input  logic         abort,
  input  logic [3:0]   strip,
  input  logic [4:0]   shift,
  output logic         solve_done,
  output logic         readout_done,
  output logic         calibrator_busy,
  output logic [3:0]   bank_read_request,
  output logic [7:0]   bank_read_address [4],
  input  logic [127:0] bank_read_data [4],
  input  logic [3:0]   bank_read_valid,
  input  logic         window_request,
  input  logic         window_write,
  input  logic         window_select,
  input  logic [7:0]   window_address,
  input  logic [127:0] window_write_data,
  output logic         window_done,
  output logic [127:0] window_read_data,
  output logic [63:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready
);

  logic         solve_busy;
  logic [3:0]   solve_bank_request;
  logic [7:0]   solve_bank_address;
  logic         solve_select;
  logic         solve_autocorrelation;
  logic [1:0]   solve_position;
  logic         solve_round;
  logic         solve_product_load;
  logic         solve_product_swap;
  logic [24:0]  solve_value_real;
  logic [24:0]  solve_value_imag;
  logic [31:0]  solve_gain;
  logic         solve_gains_request;
  logic [7:0]   solve_gains_address;
  logic [1:0]   solve_reserve;
  logic         solve_push;
  logic [63:0]  solve_data;
  logic         solve_last;
  logic         correct_busy;
  logic [3:0]   correct_bank_request;
  logic [7:0]   correct_bank_address;
  logic         correct_select;
  logic         correct_held;
  logic         correct_hold;
  logic         correct_autocorrelation;
  logic [1:0]   correct_position;
  logic         correct_round;
  logic         correct_product_load;
  logic         correct_product_swap;
  logic [24:0]  correct_value_real;
  logic [24:0]  correct_value_imag;
  logic [31:0]  correct_gain;
  logic         correct_gains_request;
  logic [7:0]   correct_gains_address;
  logic [1:0]   correct_reserve;
  logic         correct_push;
  logic [63:0]  correct_data;
  logic         correct_last;
  logic         entry_select;
  logic         entry_held;
  logic         entry_hold;
  logic         entry_autocorrelation;
  logic [1:0]   entry_position;
  logic         entry_round;
  logic [15:0]  rounded_real;
  logic [15:0]  rounded_imag;
  logic         product_load;
  logic         product_swap;
  logic [24:0]  product_value_real;
  logic [24:0]  product_value_imag;
  logic [31:0]  product_gain;
  logic [26:0]  product_real;
  logic [26:0]  product_imag;
  logic         model_read_request;
  logic [7:0]   model_read_address;
  logic [127:0] model_read_data;
  logic         gains_read_request;
  logic [7:0]   gains_read_address;
  logic [63:0]  gains_read_data;
  logic [3:0]   result_free;
  logic         result_idle;
  logic [1:0]   result_reserve;
  logic         result_push;
  logic [63:0]  result_data;
  logic         result_last;

  acm_solve u_solve (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .start                 (solve_start),
    .abort                 (abort),
    .strip                 (strip),
    .done                  (solve_done),
    .busy                  (solve_busy),
    .bank_read_request     (solve_bank_request),
    .bank_read_address     (solve_bank_address),
    .entry_select          (solve_select),
    .entry_autocorrelation (solve_autocorrelation),
    .entry_position        (solve_position),
    .entry_round           (solve_round),
    .rounded_real          (rounded_real),
    .rounded_imag          (rounded_imag),
    .product_load          (solve_product_load),
    .product_swap          (solve_product_swap),
    .product_value_real    (solve_value_real),
    .product_value_imag    (solve_value_imag),
    .product_gain          (solve_gain),
    .product_real          (product_real),
    .product_imag          (product_imag),
    .model_read_request    (model_read_request),
    .model_read_address    (model_read_address),
    .model_read_data       (model_read_data),
    .gains_read_request    (solve_gains_request),
    .gains_read_address    (solve_gains_address),
    .gains_read_data       (gains_read_data[31:0]),
    .result_free           (result_free),
    .result_reserve        (solve_reserve),
    .result_push           (solve_push),
    .result_data           (solve_data),
    .result_last           (solve_last),
    .result_idle           (result_idle)
  );

  acm_correct u_correct (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .start                 (readout_start),
    .abort                 (abort),
    .strip                 (strip),
    .done                  (readout_done),
    .busy                  (correct_busy),
    .bank_read_request     (correct_bank_request),
    .bank_read_address     (correct_bank_address),
    .entry_select          (correct_select),
    .entry_held            (correct_held),
    .entry_hold            (correct_hold),
    .entry_autocorrelation (correct_autocorrelation),
    .entry_position        (correct_position),
    .entry_round           (correct_round),
    .rounded_real          (rounded_real),
    .rounded_imag          (rounded_imag),
    .product_load          (correct_product_load),
    .product_swap          (correct_product_swap),
    .product_value_real    (correct_value_real),
    .product_value_imag    (correct_value_imag),
    .product_gain          (correct_gain),
    .product_real          (product_real),
    .product_imag          (product_imag),
    .gains_read_request    (correct_gains_request),
    .gains_read_address    (correct_gains_address),
    .gains_read_data       (gains_read_data[63:32]),
    .result_free           (result_free),
    .result_reserve        (correct_reserve),
    .result_push           (correct_push),
    .result_data           (correct_data),
    .result_last           (correct_last),
    .result_idle           (result_idle)
  );

  assign calibrator_busy = solve_busy | correct_busy;

  // solve and readout never run together, so their requests merge
  assign bank_read_request = solve_bank_request | correct_bank_request;
  assign gains_read_request = solve_gains_request | correct_gains_request;
  assign gains_read_address = solve_busy ? solve_gains_address : correct_gains_address;
  assign result_reserve = solve_reserve | correct_reserve;
  assign result_push = solve_push | correct_push;
  assign result_data = solve_busy ? solve_data : correct_data;
  assign result_last = solve_busy ? solve_last : correct_last;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_address
    assign bank_read_address[bank] = solve_busy ? solve_bank_address : correct_bank_address;
  end

  // shared entry rounding and gain multiplier
  assign entry_select = solve_select | correct_select;
  assign entry_held = correct_held;
  assign entry_hold = correct_hold;
  assign entry_autocorrelation = solve_busy ? solve_autocorrelation : correct_autocorrelation;
  assign entry_position = solve_busy ? solve_position : correct_position;
  assign entry_round = solve_round | correct_round;
  assign product_load = solve_product_load | correct_product_load;
  assign product_swap = solve_busy ? solve_product_swap : correct_product_swap;
  assign product_value_real = solve_busy ? solve_value_real : correct_value_real;
  assign product_value_imag = solve_busy ? solve_value_imag : correct_value_imag;
  assign product_gain = solve_busy ? solve_gain : correct_gain;

  acm_entry_round u_entry_round (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data),
    .bank_read_valid (bank_read_valid),
    .select_valid    (entry_select),
    .select_held     (entry_held),
    .hold_second     (entry_hold),
    .autocorrelation (entry_autocorrelation),
    .position        (entry_position),
    .round_valid     (entry_round),
    .shift           (shift),
    .rounded_real    (rounded_real),
    .rounded_imag    (rounded_imag)
  );

  acm_gain_product u_gain_product (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .operand_load (product_load),
    .swap         (product_swap),
    .value_real   (product_value_real),
    .value_imag   (product_value_imag),
    .gain         (product_gain),
    .product_real (product_real),
    .product_imag (product_imag)
  );

  acm_coefficient_store u_coefficients (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_select      (window_select),
    .window_address     (window_address),
    .window_write_data  (window_write_data),
    .window_done        (window_done),
    .window_read_data   (window_read_data),
    .model_read_request (model_read_request),
    .model_read_address (model_read_address),
    .model_read_data    (model_read_data),
    .gains_read_request (gains_read_request),
    .gains_read_address (gains_read_address),
    .gains_read_data    (gains_read_data)
  );

  acm_result_port #(
    .DEPTH (8)
  ) u_result_port (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .reserve      (result_reserve),
    .free_places  (result_free),
    .push         (result_push),
    .push_data    (result_data),
    .push_last    (result_last),
    .idle         (result_idle),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (res_ready)
  );

endmodule
