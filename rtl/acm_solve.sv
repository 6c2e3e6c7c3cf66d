module acm_solve (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [3:0]   strip,
  output logic         done,
  output logic         busy,
  output logic [3:0]   bank_read_request,
  output logic [7:0]   bank_read_address,
  output logic         entry_select,
  output logic         entry_autocorrelation,
  output logic [1:0]   entry_position,
  output logic         entry_round,
  input  logic [15:0]  rounded_real,
  input  logic [15:0]  rounded_imag,
  output logic         product_load,
  output logic         product_swap,
  output logic [24:0]  product_value_real,
  output logic [24:0]  product_value_imag,
  output logic [31:0]  product_gain,
  input  logic [26:0]  product_real,
  input  logic [26:0]  product_imag,
  output logic         model_read_request,
  output logic [7:0]   model_read_address,
  input  logic [127:0] model_read_data,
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

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LOAD_A,
    PHASE_GROUP_A,
    PHASE_STRIP_A,
    PHASE_DRAIN_A,
    PHASE_WRITE_A,
    PHASE_LOAD_B,
    PHASE_GROUP_B,
    PHASE_STRIP_B,
    PHASE_DRAIN_B,
    PHASE_WRITE_B,
    PHASE_OUTPUT,
    PHASE_FINISH
  } phase_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [1:0] position;
    logic       autocorrelation;
    logic       column;
    logic [2:0] p_row;
    logic [2:0] q_row;
    logic       first;
    logic       last;
  } entry_tag_t;

  // tag index by pipeline stage of the p side
  // an entry is issued every second cycle, and its q side follows its p side one cycle later on the same
  // multipliers, so slot stage s serves the p side of the entry at tag stage s or the q side of the one at s + 1
  localparam int AT_SELECT = 2;
  localparam int AT_ROUND = 3;
  localparam int AT_PRODUCT = 4;
  localparam int AT_MODEL_SUM = 5;
  localparam int AT_LOAD = 6;
  localparam int AT_SCALE = 7;
  localparam int AT_SCALE_SUM = 8;
  localparam int AT_CONTRIBUTION = 9;
  localparam int AT_ACCUMULATE = 10;
  localparam int TAG_STAGES = 12;

  phase_t      phase;
  logic [5:0]  step;
  logic [7:0]  address;
  logic [1:0]  spacing;
  logic        issue_hold;
  logic        aborting;
  logic        second_half;
  logic [7:0]  row_valid;
  logic [7:0]  column_write_element;
  logic [7:0]  column_read_element;

  logic [7:0]  strip_base;
  logic [7:0]  group_b_base;
  logic [7:0]  strip_a_last;
  logic [7:0]  strip_b_first;
  logic        group_phase;
  logic        strip_phase;
  logic        load_phase;
  logic        write_phase;

  logic        issue_valid;
  entry_tag_t  issue_tag;
  logic [7:0]  issue_address;
  logic [4:0]  cross_index;
  logic [3:0]  group_word;
  logic [2:0]  cross_row;
  logic [2:0]  cross_column;
  logic        gain_issue;
  logic [3:0]  gain_issue_target;
  logic        row_read_issue;
  logic        element_issue;
  logic        element_zero;
  logic        drained;

  entry_tag_t  tag [TAG_STAGES];
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-2:0] slot_valid;
  logic        column_write_pending;

  logic [4:0]  gain_valid;
  logic [3:0]  gain_target [5];
  logic [4:0]  sums_valid;
  logic [4:0]  sums_element;
  logic [4:0]  sums_zero;
  logic [4:0]  sums_last;
  logic [2:0]  sums_row [5];

  logic [3:0]   model_byte;
  logic [3:0]   model_imag_byte;
  logic [7:0]   selected_model_real;
  logic [7:0]   selected_model_imag;
  logic [7:0]   model_real;
  logic [7:0]   model_imag;
  logic [7:0]   model_real_delayed;
  logic [7:0]   model_imag_delayed;
  logic [15:0]  model_square;
  logic [15:0]  model_square_delayed;
  logic [7:0]   model_square_a [2];
  logic [7:0]   model_square_b [2];

  logic [15:0]  gain_square_a [2];
  logic [15:0]  gain_square_b [2];
  logic [31:0]  gain_square_result;
  logic [31:0]  row_gain [8];
  logic [31:0]  row_gain_square [8];
  logic [31:0]  column_gain;
  logic [31:0]  column_gain_square;
  logic [31:0]  p_gain;
  logic [31:0]  gain_square;

  logic [15:0]  energy_a [1];
  logic [31:0]  energy_b [1];
  logic [47:0]  energy_product;
  logic [19:0]  denominator;

  logic [2:0]   next_row;
  logic         next_column;
  logic [7:0]   accumulate_row;
  logic         accumulate_column;
  logic         accumulate_last;
  logic         base_column;
  logic         base_memory;
  logic [119:0] row_sums [8];
  logic [119:0] column_sums;
  logic [119:0] base;
  logic [119:0] total;
  logic         row_load;

  logic         sums_request;
  logic         sums_write;
  logic [7:0]   sums_address;
  logic [127:0] sums_write_data;
  logic [127:0] sums_read_data;
  logic         base_read;
  logic         element_beat;
  logic         element_zero_beat;
  logic [39:0]  element_field;

  logic         select_clock;
  logic         model_clock;
  logic         square_clock;
  logic         gain_select_clock;

  assign strip_base = {1'b0, strip, 3'b000};
  assign group_b_base = 8'd248 - strip_base;
  assign strip_a_last = ~strip_base;
  assign strip_b_first = ~strip_base + 8'd1;
  assign group_phase = (phase == PHASE_GROUP_A) | (phase == PHASE_GROUP_B);
  assign strip_phase = (phase == PHASE_STRIP_A) | (phase == PHASE_STRIP_B);
  assign load_phase = (phase == PHASE_LOAD_A) | (phase == PHASE_LOAD_B);
  assign write_phase = (phase == PHASE_WRITE_A) | (phase == PHASE_WRITE_B);
  assign busy = phase != PHASE_IDLE;

  // cross entries inside a group
  assign cross_index = 5'(step - 6'd8);
  assign group_word = 4'd2 + 4'(cross_index[4:1]);

  acm_group_pair u_group_pair (
    .cross_index (cross_index),
    .row         (cross_row),
    .column      (cross_column)
  );

  // read issue
  always_comb begin
    issue_valid = 1'b0;
    issue_tag = '0;
    issue_address = address;
    gain_issue = 1'b0;
    gain_issue_target = {1'b0, step[2:0]};
    row_read_issue = 1'b0;
    element_issue = 1'b0;
    element_zero = address < strip_base;
    gains_read_address = ((phase == PHASE_LOAD_B) ? group_b_base : strip_base) + {5'd0, step[2:0]};
    if (group_phase) begin
      issue_valid = ~issue_hold;
      if (step < 6'd8) begin
        issue_tag.bank = {1'b0, step[2]};
        issue_tag.position = step[1:0];
        issue_tag.autocorrelation = 1'b1;
        issue_tag.p_row = step[2:0];
        issue_tag.q_row = step[2:0];
        issue_address = (phase == PHASE_GROUP_B) ? 8'd4 : 8'd0;
      end else begin
        issue_tag.bank = group_word[1:0];
        issue_tag.position = {1'b0, cross_index[0]};
        issue_tag.p_row = cross_row;
        issue_tag.q_row = cross_column;
        issue_address = {5'd0, (phase == PHASE_GROUP_B), group_word[3:2]};
      end
    end else if (strip_phase) begin
      issue_valid = ~issue_hold;
      issue_tag.bank = step[2:1];
      issue_tag.position = {1'b0, step[0]};
      issue_tag.column = 1'b1;
      issue_tag.p_row = step[2:0];
      issue_tag.first = step[2:0] == 3'd0;
      issue_tag.last = step[2:0] == 3'd7;
      gain_issue = ~issue_hold & (step[2:0] == 3'd0);
      gain_issue_target = 4'b1000;
      gains_read_address = (phase == PHASE_STRIP_B) ? address : address + strip_base;
    end else if (load_phase) begin
      gain_issue = spacing == 2'd0;
      row_read_issue = (spacing == 2'd0) & (phase == PHASE_LOAD_B);
    end else if (phase == PHASE_OUTPUT) begin
      element_issue = (spacing == 2'd0) & (result_free >= 4'd3);
    end
  end

  assign bank_read_request = issue_valid ? (4'b0001 << issue_tag.bank) : 4'b0000;
  assign bank_read_address = issue_address;
  assign model_read_request = issue_valid & (issue_tag.bank == 2'd0) & (issue_tag.position == 2'd0);
  assign model_read_address = issue_address;
  assign gains_read_request = gain_issue;
  assign result_reserve = element_issue ? 2'd3 : 2'd0;

  assign drained = ~|tag_valid & ~column_write_pending & ~|gain_valid & ~|sums_valid;

  // pass sequence
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= PHASE_IDLE;
      done <= 1'b0;
      aborting <= 1'b0;
      second_half <= 1'b0;
      issue_hold <= 1'b0;
      step <= '0;
      address <= '0;
      spacing <= '0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LOAD_A;
            step <= '0;
            spacing <= '0;
            aborting <= 1'b0;
            second_half <= 1'b0;
          end
        end
        PHASE_LOAD_A, PHASE_LOAD_B: begin
          issue_hold <= 1'b0;
          if (spacing == 2'd0) begin
            spacing <= 2'd2;
            step <= step + 6'd1;
            if (step == 6'd7) begin
              phase <= (phase == PHASE_LOAD_A) ? PHASE_GROUP_A : PHASE_GROUP_B;
              step <= '0;
            end
          end else begin
            spacing <= spacing - 2'd1;
          end
        end
        PHASE_GROUP_A, PHASE_GROUP_B: begin
          issue_hold <= ~issue_hold;
          if (!issue_hold) begin
            step <= step + 6'd1;
            if (step == 6'd35) begin
              step <= '0;
              if (phase == PHASE_GROUP_A) begin
                phase <= PHASE_STRIP_A;
                address <= 8'd8;
                column_write_element <= strip_base + 8'd8;
              end else if (strip == 4'd0) begin
                phase <= PHASE_DRAIN_B;
              end else begin
                phase <= PHASE_STRIP_B;
                address <= strip_b_first;
                column_write_element <= strip_b_first;
                column_read_element <= strip_b_first;
              end
            end
          end
        end
        PHASE_STRIP_A, PHASE_STRIP_B: begin
          issue_hold <= ~issue_hold;
          if (!issue_hold) begin
            step <= step + 6'd1;
            if (step == 6'd7) begin
              step <= '0;
              address <= address + 8'd1;
              if (phase == PHASE_STRIP_A && address == strip_a_last) begin
                phase <= PHASE_DRAIN_A;
              end
              if (phase == PHASE_STRIP_B && address == 8'd255) begin
                phase <= PHASE_DRAIN_B;
              end
            end
          end
        end
        PHASE_DRAIN_A, PHASE_DRAIN_B: begin
          if (drained) begin
            phase <= (phase == PHASE_DRAIN_A) ? PHASE_WRITE_A : PHASE_WRITE_B;
            step <= '0;
          end
        end
        PHASE_WRITE_A, PHASE_WRITE_B: begin
          step <= step + 6'd1;
          if (step == 6'd7) begin
            step <= '0;
            spacing <= '0;
            address <= '0;
            if (phase == PHASE_WRITE_A) begin
              phase <= PHASE_LOAD_B;
              second_half <= 1'b1;
            end else begin
              phase <= PHASE_OUTPUT;
            end
          end
        end
        PHASE_OUTPUT: begin
          if (element_issue) begin
            spacing <= 2'd2;
            address <= address + 8'd1;
            if (address == 8'd255) begin
              phase <= PHASE_FINISH;
            end
          end else if (spacing != 2'd0) begin
            spacing <= spacing - 2'd1;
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
        aborting <= 1'b1;
        phase <= PHASE_FINISH;
      end
      if (column_write_pending) begin
        column_write_element <= column_write_element + 8'd1;
      end
      if (base_read) begin
        column_read_element <= column_read_element + 8'd1;
      end
    end
  end

  // entry tags
  always_ff @(posedge core_clk) begin
    tag[0] <= issue_tag;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue_valid};
    end
  end

  for (genvar stage = 0; stage < TAG_STAGES - 1; stage++) begin : g_slot
    assign slot_valid[stage] = tag_valid[stage] | (tag_valid[stage+1] & ~tag[stage+1].autocorrelation);
  end

  // gain loads
  // gain reads are at least three cycles apart, so the read data still holds when the square lands
  always_ff @(posedge core_clk) begin
    gain_target[0] <= gain_issue_target;
    for (int stage = 1; stage < 5; stage++) begin
      gain_target[stage] <= gain_target[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      gain_valid <= '0;
    end else begin
      gain_valid <= {gain_valid[3:0], gain_issue};
    end
  end

  // sums read tokens
  always_ff @(posedge core_clk) begin
    sums_element[0] <= element_issue;
    sums_zero[0] <= element_zero;
    sums_last[0] <= address == 8'd255;
    sums_row[0] <= step[2:0];
    for (int stage = 1; stage < 5; stage++) begin
      sums_element[stage] <= sums_element[stage-1];
      sums_zero[stage] <= sums_zero[stage-1];
      sums_last[stage] <= sums_last[stage-1];
      sums_row[stage] <= sums_row[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sums_valid <= '0;
    end else begin
      sums_valid <= {sums_valid[3:0], element_issue | row_read_issue};
    end
  end

  // entry select and rounding, shared with the readout
  assign entry_select = tag_valid[AT_SELECT];
  assign entry_autocorrelation = tag[AT_SELECT].autocorrelation;
  assign entry_position = tag[AT_SELECT].position;
  assign entry_round = tag_valid[AT_ROUND];

  // model select
  always_comb begin
    if (tag[AT_SELECT].autocorrelation) begin
      model_byte = {tag[AT_SELECT].bank, tag[AT_SELECT].position};
      model_imag_byte = model_byte;
    end else begin
      model_byte = {tag[AT_SELECT].bank, tag[AT_SELECT].position[0], 1'b0};
      model_imag_byte = {tag[AT_SELECT].bank, tag[AT_SELECT].position[0], 1'b1};
    end
  end

  assign selected_model_real = model_read_data[8*model_byte +: 8];
  assign selected_model_imag = tag[AT_SELECT].autocorrelation ? 8'd0 : model_read_data[8*model_imag_byte +: 8];

  acm_clock_gate u_select_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_SELECT]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    model_real <= selected_model_real;
    model_imag <= selected_model_imag;
  end

  acm_clock_gate u_model_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_ROUND]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (model_clock)
  );

  always_ff @(posedge model_clock) begin
    model_real_delayed <= model_real;
    model_imag_delayed <= model_imag;
  end

  // model products
  acm_complex_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (8),
    .CONJUGATE_B  (1'b1),
    .RESULT_WIDTH (25)
  ) u_model_product (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (tag_valid[AT_PRODUCT]),
    .sum_enable     (tag_valid[AT_MODEL_SUM]),
    .a_real         (rounded_real),
    .a_imag         (rounded_imag),
    .b_real         (model_real_delayed),
    .b_imag         (model_imag_delayed),
    .result_real    (product_value_real),
    .result_imag    (product_value_imag)
  );

  assign model_square_a[0] = model_real_delayed;
  assign model_square_b[0] = model_real_delayed;
  assign model_square_a[1] = model_imag_delayed;
  assign model_square_b[1] = model_imag_delayed;

  acm_multiplier #(
    .A_WIDTH      (8),
    .B_WIDTH      (8),
    .TERMS        (2),
    .RESULT_WIDTH (16)
  ) u_model_square (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (tag_valid[AT_PRODUCT]),
    .sum_enable     (tag_valid[AT_MODEL_SUM]),
    .a              (model_square_a),
    .b              (model_square_b),
    .result         (model_square)
  );

  // gain squares
  assign gain_square_a[0] = gains_read_data[15:0];
  assign gain_square_b[0] = gains_read_data[15:0];
  assign gain_square_a[1] = gains_read_data[31:16];
  assign gain_square_b[1] = gains_read_data[31:16];

  acm_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .TERMS        (2),
    .RESULT_WIDTH (32)
  ) u_gain_square (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (gain_valid[2]),
    .sum_enable     (gain_valid[3]),
    .a              (gain_square_a),
    .b              (gain_square_b),
    .result         (gain_square_result)
  );

  for (genvar row = 0; row < 8; row++) begin : g_row_gain
    logic        row_gain_clock;
    logic [31:0] gain;
    logic [31:0] square;

    acm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (gain_valid[4] && gain_target[4] == 4'(row)),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .gated_clock (row_gain_clock)
    );

    always_ff @(posedge row_gain_clock) begin
      gain <= gains_read_data;
      square <= gain_square_result;
    end

    assign row_gain[row] = gain;
    assign row_gain_square[row] = square;
  end

  logic column_gain_clock;

  acm_clock_gate u_column_gain_gate (
    .clock       (core_clk),
    .enable      (gain_valid[4] & gain_target[4][3]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (column_gain_clock)
  );

  always_ff @(posedge column_gain_clock) begin
    column_gain <= gains_read_data;
    column_gain_square <= gain_square_result;
  end

  // gain of the other element
  // the q side takes conj(x) * g_p, which the shared multiplier forms from g_p with its parts exchanged
  assign p_gain = row_gain[tag[AT_SCALE].p_row];

  always_comb begin
    if (tag_valid[AT_SCALE]) begin
      product_gain = {p_gain[15:0], p_gain[31:16]};
    end else if (tag[AT_LOAD].column) begin
      product_gain = column_gain;
    end else begin
      product_gain = row_gain[tag[AT_LOAD].q_row];
    end
  end

  // numerator products x * g_q and conj(x) * g_p
  assign product_load = slot_valid[AT_LOAD];
  assign product_swap = tag_valid[AT_SCALE];

  // denominator products, in step with the numerator products
  acm_clock_gate u_square_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_LOAD]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (square_clock)
  );

  always_ff @(posedge square_clock) begin
    model_square_delayed <= model_square;
  end

  acm_clock_gate u_gain_select_gate (
    .clock       (core_clk),
    .enable      (slot_valid[AT_LOAD]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (gain_select_clock)
  );

  always_ff @(posedge gain_select_clock) begin
    if (tag_valid[AT_SCALE]) begin
      gain_square <= row_gain_square[tag[AT_SCALE].p_row];
    end else if (tag[AT_LOAD].column) begin
      gain_square <= column_gain_square;
    end else begin
      gain_square <= row_gain_square[tag[AT_LOAD].q_row];
    end
  end

  assign energy_a[0] = model_square_delayed;
  assign energy_b[0] = gain_square;

  acm_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (32),
    .A_SIGNED     (1'b0),
    .B_SIGNED     (1'b0),
    .RESULT_WIDTH (48)
  ) u_energy (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .product_enable (slot_valid[AT_SCALE]),
    .sum_enable     (slot_valid[AT_SCALE_SUM]),
    .a              (energy_a),
    .b              (energy_b),
    .result         (energy_product)
  );

  acm_round #(
    .INPUT_WIDTH  (48),
    .OUTPUT_WIDTH (20),
    .SATURATE     (1'b0)
  ) u_round_energy (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .enable  (slot_valid[AT_CONTRIBUTION]),
    .value   (energy_product),
    .shift   (5'd28),
    .result  (denominator)
  );

  // accumulate
  // p lands in a row register, and q in a row inside a group or in the column accumulator in a strip. The target
  // is decoded a cycle ahead to keep the row update to its add.
  assign next_column = tag_valid[AT_ACCUMULATE] & tag[AT_ACCUMULATE].column;
  assign next_row = tag_valid[AT_ACCUMULATE] ? tag[AT_ACCUMULATE].q_row : tag[AT_CONTRIBUTION].p_row;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      accumulate_row <= '0;
      accumulate_column <= 1'b0;
    end else begin
      accumulate_row <= (slot_valid[AT_CONTRIBUTION] & ~next_column) ? 8'b1 << next_row : 8'b0;
      accumulate_column <= slot_valid[AT_CONTRIBUTION] & next_column;
    end
  end

  always_ff @(posedge core_clk) begin
    accumulate_last <= tag[AT_ACCUMULATE].last;
    base_column <= next_column & ~tag[AT_ACCUMULATE].first;
    base_memory <= next_column & tag[AT_ACCUMULATE].first & second_half;
  end

  always_comb begin
    base = '0;
    for (int row = 0; row < 8; row++) begin
      if (accumulate_row[row] && row_valid[row]) begin
        base = base | row_sums[row];
      end
    end
    if (base_column) begin
      base = base | column_sums;
    end
    if (base_memory) begin
      base = base | sums_read_data[119:0];
    end
  end

  assign total[39:0] = base[39:0] + 40'($signed(product_real));
  assign total[79:40] = base[79:40] + 40'($signed(product_imag));
  assign total[119:80] = base[119:80] + 40'(denominator);
  assign row_load = sums_valid[2] & ~sums_element[2];

  for (genvar row = 0; row < 8; row++) begin : g_row_sums
    logic         load;
    logic         row_clock;
    logic [119:0] sums;

    assign load = row_load && sums_row[2] == 3'(row);

    acm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (accumulate_row[row] | load),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (load) begin
        sums <= sums_read_data[119:0];
      end else begin
        sums <= total;
      end
    end

    assign row_sums[row] = sums;

    always_ff @(posedge core_clk) begin
      if (phase == PHASE_IDLE) begin
        row_valid[row] <= 1'b0;
      end else if (accumulate_row[row] | load) begin
        row_valid[row] <= 1'b1;
      end
    end
  end

  logic column_clock;

  acm_clock_gate u_column_gate (
    .clock       (core_clk),
    .enable      (accumulate_column),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_sums <= total;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      column_write_pending <= 1'b0;
    end else begin
      column_write_pending <= accumulate_column & accumulate_last & ~aborting;
    end
  end

  // sums memory
  // a column base read lands a cycle before the q side of the column's first entry accumulates, and the column
  // before is written three cycles after the read, so reads and writes fall on different cycles of every column
  assign base_read = tag_valid[AT_SCALE] & tag[AT_SCALE].column & tag[AT_SCALE].first & second_half & ~aborting;
  assign sums_request = row_read_issue | (element_issue & ~element_zero) | write_phase | column_write_pending | base_read;
  assign sums_write = write_phase | column_write_pending;

  always_comb begin
    sums_address = address;
    sums_write_data = {8'd0, row_sums[step[2:0]]};
    if (column_write_pending) begin
      sums_address = column_write_element;
      sums_write_data = {8'd0, column_sums};
    end else if (base_read) begin
      sums_address = column_read_element;
    end else if (write_phase || load_phase) begin
      sums_address = ((phase == PHASE_WRITE_A) ? strip_base : group_b_base) + {5'd0, step[2:0]};
    end
  end

  acm_sram_256x128 u_sums (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .request    (sums_request),
    .write      (sums_write),
    .address    (sums_address),
    .write_data (sums_write_data),
    .read_data  (sums_read_data),
    .read_valid ()
  );

  // element beats
  assign element_beat = sums_valid[2] & sums_element[2] | sums_valid[3] & sums_element[3] | sums_valid[4] & sums_element[4];

  always_comb begin
    element_field = sums_read_data[39:0];
    if (sums_valid[3] & sums_element[3]) begin
      element_field = sums_read_data[79:40];
    end else if (sums_valid[4] & sums_element[4]) begin
      element_field = sums_read_data[119:80];
    end
  end

  assign element_zero_beat = sums_valid[2] & sums_element[2] & sums_zero[2] | sums_valid[3] & sums_element[3] & sums_zero[3] | sums_valid[4] & sums_element[4] & sums_zero[4];
  assign result_push = element_beat;
  assign result_data = element_zero_beat ? 64'd0 : 64'($signed(element_field));
  assign result_last = sums_valid[4] & sums_element[4] & sums_last[4];

endmodule
