module acm_entry_round (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [127:0] bank_read_data [4],
  input  logic [3:0]   bank_read_valid,
  input  logic         select_valid,
  input  logic         select_held,
  input  logic         hold_second,
  input  logic         autocorrelation,
  input  logic [1:0]   position,
  input  logic         round_valid,
  input  logic [4:0]   shift,
  output logic [15:0]  rounded_real,
  output logic [15:0]  rounded_imag
);

  logic [127:0] answered_word;
  logic [31:0]  selected_real;
  logic [31:0]  selected_imag;
  logic [31:0]  second_real;
  logic [31:0]  second_imag;
  logic [31:0]  held_real;
  logic [31:0]  held_imag;
  logic [31:0]  entry_real;
  logic [31:0]  entry_imag;
  logic         hold_clock;
  logic         select_clock;

  // entry select
  always_comb begin
    answered_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_valid[bank]) begin
        answered_word = answered_word | bank_read_data[bank];
      end
    end
  end

  always_comb begin
    if (autocorrelation) begin
      selected_real = answered_word[32*position +: 32];
      selected_imag = '0;
      second_real = answered_word[32*{position[1], 1'b1} +: 32];
      second_imag = '0;
    end else begin
      selected_real = answered_word[64*position[0] +: 32];
      selected_imag = answered_word[64*position[0]+32 +: 32];
      second_real = answered_word[95:64];
      second_imag = answered_word[127:96];
    end
  end

  // second entry of a pair
  // a readout reads each bank word once for the two entries of a beat and takes the second one here
  acm_clock_gate u_hold_gate (
    .clock       (core_clk),
    .enable      (hold_second),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_real <= second_real;
    held_imag <= second_imag;
  end

  acm_clock_gate u_select_gate (
    .clock       (core_clk),
    .enable      (select_valid | select_held),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (select_held) begin
      entry_real <= held_real;
      entry_imag <= held_imag;
    end else begin
      entry_real <= selected_real;
      entry_imag <= selected_imag;
    end
  end

  // shift, round and saturate
  acm_round #(
    .INPUT_WIDTH  (32),
    .OUTPUT_WIDTH (16),
    .SATURATE     (1'b1)
  ) u_round_real (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (round_valid),
    .value   (entry_real),
    .shift   (shift),
    .result  (rounded_real)
  );

  acm_round #(
    .INPUT_WIDTH  (32),
    .OUTPUT_WIDTH (16),
    .SATURATE     (1'b1)
  ) u_round_imag (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (round_valid),
    .value   (entry_imag),
    .shift   (shift),
    .result  (rounded_imag)
  );

endmodule
