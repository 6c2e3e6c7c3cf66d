module acm_correct (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [3:0]   strip,
  input  logic [4:0]   shift,
  output logic         done,
  output logic         busy,
  output logic [3:0]   bank_read_request,
  output logic [7:0]   bank_read_address,
  input  logic [127:0] bank_read_data [4],
  input  logic [3:0]   bank_read_valid,
  output logic         gains_read_request,
  output logic [7:0]   gains_read_address,
  input  logic [31:0]  gains_read_data,
  input  logic [3:0]   result_free,
  output logic [1:0]   result_reserve,
  output logic         result_push,
  output logic [63:0]  result_data,
  output logic         result_last,
  input  logic         result_idle
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_WORDS,
    PHASE_FINISH
  } phase_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [1:0] position;
    logic       autocorrelation;
    logic       column;
    logic [3:0] p_index;
    logic [3:0] q_index;
    logic       first;
    logic       last;
  } entry_tag_t;

  // tag index by pipeline stage
  localparam int AT_SELECT = 2;
  localparam int AT_ROUND = 3;
  localparam int AT_ROW_PRODUCT = 4;
  localparam int AT_ROW_SUM = 5;
  localparam int AT_ROW_ROUND = 6;
  localparam int AT_COLUMN_PRODUCT = 7;
  localparam int AT_COLUMN_SUM = 8;
  localparam int AT_COLUMN_ROUND = 9;
  localparam int AT_PAIR = 10;
  localparam int TAG_STAGES = 11;

  phase_t      phase;
  logic [9:0]  word;
  logic [1:0]  position;
  logic [3:0]  load_row;

  logic [7:0]  strip_base;
  logic [7:0]  group_b_base;
  logic        group_word;
  logic        autocorrelation_word;
  logic [4:0]  cross_index;
  logic [2:0]  cross_row;
  logic [2:0]  cross_column;
  logic        strip_b_word;
  logic        last_position;
  logic        even_position;
  logic        issue_valid;
  entry_tag_t  issue_tag;
  logic        load_issue;
  logic        drained;

  entry_tag_t  tag [TAG_STAGES];
  logic [TAG_STAGES-1:0] tag_valid;
  logic [2:0]  load_valid;
  logic [3:0]  load_target [3];

  logic [127:0] answered_word;
  logic [31:0]  selected_real;
  logic [31:0]  selected_imag;
  logic [31:0]  entry_real;
  logic [31:0]  entry_imag;
  logic [15:0]  rounded_real;
  logic [15:0]  rounded_imag;
  logic [31:0]  row_gain [16];
  logic [31:0]  column_gain;
  logic [31:0]  p_gain;
  logic [31:0]  q_gain;
  logic [32:0]  row_product_real;
  logic [32:0]  row_product_imag;
  logic [18:0]  scaled_real;
  logic [18:0]  scaled_imag;
  logic [35:0]  column_product_real;
  logic [35:0]  column_product_imag;
  logic [15:0]  corrected_real;
  logic [15:0]  corrected_imag;
  logic [31:0]  low_entry;

  logic         select_clock;
  logic         p_gain_clock;
  logic         q_gain_clock;
  logic         column_gain_clock;
  logic         low_entry_clock;

  assign strip_base = {1'b0, strip, 3'b000};
  assign group_b_base = 8'd248 - strip_base;
  assign busy = phase != PHASE_IDLE;

  // word kinds
  assign group_word = word[9:5] == 5'd0;
  assign autocorrelation_word = group_word & (word[3:1] == 3'd0);
  assign cross_index = 5'({word[3:0] - 4'd2, position[0]});
  assign strip_b_word = {1'b0, word[9:2]} >= {1'b0, group_b_base} + 9'd8;
  assign last_position = autocorrelation_word ? (position == 2'd3) : (position == 2'd1);
  assign even_position = ~position[0];

  acm_group_pair u_group_pair (
    .cross_index (cross_index),
    .row         (cross_row),
    .column      (cross_column)
  );

  // read issue
  // a beat is reserved at its first entry, so a stalled result port stops the reads at their source
  always_comb begin
    issue_tag = '0;
    issue_tag.bank = word[1:0];
    issue_tag.position = position;
    issue_tag.last = (word == 10'd1023) & (position == 2'd1);
    if (autocorrelation_word) begin
      issue_tag.autocorrelation = 1'b1;
      issue_tag.p_index = {word[4], word[0], position};
      issue_tag.q_index = {word[4], word[0], position};
    end else if (group_word) begin
      issue_tag.p_index = {word[4], cross_row};
      issue_tag.q_index = {word[4], cross_column};
    end else begin
      issue_tag.column = 1'b1;
      issue_tag.p_index = {strip_b_word, word[1:0], position[0]};
      issue_tag.first = (word[1:0] == 2'd0) & (position == 2'd0);
    end
  end

  // an abort lets the second entry of a started beat through, so no beat is left half read
  assign issue_valid = (phase == PHASE_WORDS) & (~even_position | ((result_free != 4'd0) & ~abort));
  assign load_issue = phase == PHASE_LOAD;

  assign bank_read_request = issue_valid ? (4'b0001 << word[1:0]) : 4'b0000;
  assign bank_read_address = word[9:2];
  assign gains_read_request = load_issue | (issue_valid & issue_tag.first);
  assign result_reserve = {1'b0, issue_valid & even_position};

  always_comb begin
    if (load_issue) begin
      gains_read_address = (load_row[3] ? group_b_base : strip_base) + {5'd0, load_row[2:0]};
    end else if (strip_b_word) begin
      gains_read_address = word[9:2];
    end else begin
      gains_read_address = word[9:2] + strip_base;
    end
  end

  assign drained = ~|tag_valid & ~|load_valid;

  // readout sequence
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= PHASE_IDLE;
      done <= 1'b0;
      word <= '0;
      position <= '0;
      load_row <= '0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LOAD;
            load_row <= '0;
            word <= '0;
            position <= '0;
          end
        end
        PHASE_LOAD: begin
          load_row <= load_row + 4'd1;
          if (load_row == 4'd15) begin
            phase <= PHASE_WORDS;
          end
        end
        PHASE_WORDS: begin
          if (issue_valid) begin
            position <= position + 2'd1;
            if (last_position) begin
              position <= '0;
              word <= word + 10'd1;
              if (word == 10'd1023) begin
                phase <= PHASE_FINISH;
              end
            end
          end
        end
        default: begin
          if (drained && result_idle) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
      if (abort && phase != PHASE_IDLE && phase != PHASE_FINISH) begin
        phase <= PHASE_FINISH;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tag[0] <= issue_tag;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
    load_target[0] <= load_row;
    load_target[1] <= load_target[0];
    load_target[2] <= load_target[1];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tag_valid <= '0;
      load_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue_valid};
      load_valid <= {load_valid[1:0], load_issue};
    end
  end

  // inverse gains of both groups, loaded at the start
  for (genvar row = 0; row < 16; row++) begin : g_row_gain
    logic        row_gain_clock;
    logic [31:0] gain;

    acm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (load_valid[2] && load_target[2] == 4'(row)),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .gated_clock (row_gain_clock)
    );

    always_ff @(posedge row_gain_clock) begin
      gain <= gains_read_data;
    end

    assign row_gain[row] = gain;
  end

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
    if (tag[AT_SELECT].autocorrelation) begin
      selected_real = answered_word[32*tag[AT_SELECT].position +: 32];
      selected_imag = '0;
    end else begin
      selected_real = answered_word[64*tag[AT_SELECT].position[0] +: 32];
      selected_imag = answered_word[64*tag[AT_SELECT].position[0]+32 +: 32];
    end
  end

  acm_clock_gate u_select_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_SELECT]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    entry_real <= selected_real;
    entry_imag <= selected_imag;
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
    .enable  (tag_valid[AT_ROUND]),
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
    .enable  (tag_valid[AT_ROUND]),
    .value   (entry_imag),
    .shift   (shift),
    .result  (rounded_imag)
  );

  acm_clock_gate u_p_gain_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_ROUND]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (p_gain_clock)
  );

  always_ff @(posedge p_gain_clock) begin
    p_gain <= row_gain[tag[AT_ROUND].p_index];
  end

  // y = r * h_p
  acm_complex_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .RESULT_WIDTH (33)
  ) u_row_product (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (tag_valid[AT_ROW_PRODUCT]),
    .sum_enable     (tag_valid[AT_ROW_SUM]),
    .a_real         (rounded_real),
    .a_imag         (rounded_imag),
    .b_real         (p_gain[15:0]),
    .b_imag         (p_gain[31:16]),
    .result_real    (row_product_real),
    .result_imag    (row_product_imag)
  );

  acm_round #(
    .INPUT_WIDTH  (33),
    .OUTPUT_WIDTH (19),
    .SATURATE     (1'b0)
  ) u_row_round_real (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (tag_valid[AT_ROW_ROUND]),
    .value   (row_product_real),
    .shift   (5'd14),
    .result  (scaled_real)
  );

  acm_round #(
    .INPUT_WIDTH  (33),
    .OUTPUT_WIDTH (19),
    .SATURATE     (1'b0)
  ) u_row_round_imag (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (tag_valid[AT_ROW_ROUND]),
    .value   (row_product_imag),
    .shift   (5'd14),
    .result  (scaled_imag)
  );

  // column gain
  // taken from the held read data two stages before use, before the next column's read can land
  acm_clock_gate u_column_gain_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_ROW_SUM] & tag[AT_ROW_SUM].first),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (column_gain_clock)
  );

  always_ff @(posedge column_gain_clock) begin
    column_gain <= gains_read_data;
  end

  acm_clock_gate u_q_gain_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_ROW_ROUND]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (q_gain_clock)
  );

  always_ff @(posedge q_gain_clock) begin
    if (tag[AT_ROW_ROUND].column) begin
      q_gain <= column_gain;
    end else begin
      q_gain <= row_gain[tag[AT_ROW_ROUND].q_index];
    end
  end

  // z = y * conj(h_q), saturated to 16 bits
  acm_complex_multiplier #(
    .A_WIDTH      (19),
    .B_WIDTH      (16),
    .CONJUGATE_B  (1'b1),
    .RESULT_WIDTH (36)
  ) u_column_product (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (tag_valid[AT_COLUMN_PRODUCT]),
    .sum_enable     (tag_valid[AT_COLUMN_SUM]),
    .a_real         (scaled_real),
    .a_imag         (scaled_imag),
    .b_real         (q_gain[15:0]),
    .b_imag         (q_gain[31:16]),
    .result_real    (column_product_real),
    .result_imag    (column_product_imag)
  );

  acm_round #(
    .INPUT_WIDTH  (36),
    .OUTPUT_WIDTH (16),
    .SATURATE     (1'b1)
  ) u_column_round_real (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (tag_valid[AT_COLUMN_ROUND]),
    .value   (column_product_real),
    .shift   (5'd14),
    .result  (corrected_real)
  );

  acm_round #(
    .INPUT_WIDTH  (36),
    .OUTPUT_WIDTH (16),
    .SATURATE     (1'b1)
  ) u_column_round_imag (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (tag_valid[AT_COLUMN_ROUND]),
    .value   (column_product_imag),
    .shift   (5'd14),
    .result  (corrected_imag)
  );

  // beat assembly
  acm_clock_gate u_low_entry_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_PAIR] & ~tag[AT_PAIR].position[0]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (low_entry_clock)
  );

  always_ff @(posedge low_entry_clock) begin
    low_entry <= {corrected_imag, corrected_real};
  end

  assign result_push = tag_valid[AT_PAIR] & tag[AT_PAIR].position[0];
  assign result_data = {corrected_imag, corrected_real, low_entry};
  assign result_last = tag[AT_PAIR].last;

endmodule
