module acm_correct (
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
  output logic         entry_held,
  output logic         entry_hold,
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
  // y = r * h_p and z = y * conj(h_q) take turns on the shared multiplier. Entries are issued on even cycles
  // only, so row products load on odd cycles and column products, five cycles later, on even ones.
  localparam int AT_SELECT = 2;
  localparam int AT_ROUND = 3;
  localparam int AT_ROW_LOAD = 4;
  localparam int AT_HOLD = 8;
  localparam int AT_COLUMN_LOAD = 9;
  localparam int AT_PAIR = 13;
  localparam int TAG_STAGES = 14;

  phase_t      phase;
  logic [9:0]  word;
  logic [1:0]  position;
  logic [3:0]  load_row;
  logic        odd_cycle;
  logic        aborting;
  logic        stopping;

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
  logic        read_issue;
  entry_tag_t  issue_tag;
  logic        load_issue;
  logic        drained;

  entry_tag_t  tag [TAG_STAGES];
  logic [TAG_STAGES-1:0] tag_valid;
  logic [2:0]  load_valid;
  logic [3:0]  load_target [3];

  logic [31:0]  row_gain [16];
  logic [31:0]  column_gain;
  logic [18:0]  scaled_real;
  logic [18:0]  scaled_imag;
  logic         pair_first;
  logic         pair_second;
  logic [15:0]  corrected_real;
  logic [15:0]  corrected_imag;
  logic [31:0]  low_entry;

  logic         scaled_clock;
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
  // the two entries of a beat share a bank word, which is read once as the beat is reserved, so a stalled result
  // port stops the reads at their source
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

  // an abort still lets the second entry of a started beat through, so no beat is left half read
  assign stopping = abort | aborting;
  assign issue_valid = (phase == PHASE_WORDS) & ~odd_cycle & (~even_position | ((result_free != 4'd0) & ~stopping));
  assign read_issue = issue_valid & even_position;
  assign load_issue = phase == PHASE_LOAD;

  assign bank_read_request = read_issue ? (4'b0001 << word[1:0]) : 4'b0000;
  assign bank_read_address = word[9:2];
  assign gains_read_request = load_issue | (read_issue & issue_tag.first);
  assign result_reserve = {1'b0, read_issue};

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
      odd_cycle <= 1'b0;
      aborting <= 1'b0;
    end else begin
      done <= 1'b0;
      odd_cycle <= ~odd_cycle;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LOAD;
            load_row <= '0;
            word <= '0;
            position <= '0;
            aborting <= 1'b0;
          end
        end
        PHASE_LOAD: begin
          load_row <= load_row + 4'd1;
          if (load_row == 4'd15) begin
            phase <= PHASE_WORDS;
          end
          if (abort) begin
            phase <= PHASE_FINISH;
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
          if (abort) begin
            aborting <= 1'b1;
          end
          if (stopping && even_position) begin
            phase <= PHASE_FINISH;
          end
        end
        default: begin
          if (drained && result_idle) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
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

  // entry select and rounding, shared with the solve
  assign entry_select = tag_valid[AT_SELECT] & ~tag[AT_SELECT].position[0];
  assign entry_held = tag_valid[AT_SELECT] & tag[AT_SELECT].position[0];
  assign entry_hold = entry_select;
  assign entry_autocorrelation = tag[AT_SELECT].autocorrelation;
  assign entry_position = tag[AT_SELECT].position;
  assign entry_round = tag_valid[AT_ROUND];

  // column gain
  // taken from the held read data after the previous column's last entry has used its own
  acm_clock_gate u_column_gain_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_HOLD] & tag[AT_HOLD].first),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (column_gain_clock)
  );

  always_ff @(posedge column_gain_clock) begin
    column_gain <= gains_read_data;
  end

  // y is held until its column product loads
  acm_clock_gate u_scaled_gate (
    .clock       (core_clk),
    .enable      (tag_valid[AT_HOLD]),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_real <= product_real[18:0];
    scaled_imag <= product_imag[18:0];
  end

  // y = r * h_p, then z = y * conj(h_q) with the parts of y exchanged
  assign product_load = tag_valid[AT_ROW_LOAD] | tag_valid[AT_COLUMN_LOAD];
  assign product_swap = tag_valid[AT_COLUMN_LOAD];

  always_comb begin
    if (!tag_valid[AT_COLUMN_LOAD]) begin
      product_value_real = 25'($signed(rounded_real));
      product_value_imag = 25'($signed(rounded_imag));
      product_gain = row_gain[tag[AT_ROW_LOAD].p_index];
    end else begin
      product_value_real = 25'($signed(scaled_imag));
      product_value_imag = 25'($signed(scaled_real));
      if (tag[AT_COLUMN_LOAD].column) begin
        product_gain = column_gain;
      end else begin
        product_gain = row_gain[tag[AT_COLUMN_LOAD].q_index];
      end
    end
  end

  // saturate z to 16 bits
  always_comb begin
    corrected_real = product_real[15:0];
    corrected_imag = product_imag[15:0];
    if (product_real[26:15] != '0 && product_real[26:15] != '1) begin
      corrected_real = {product_real[26], {15{~product_real[26]}}};
    end
    if (product_imag[26:15] != '0 && product_imag[26:15] != '1) begin
      corrected_imag = {product_imag[26], {15{~product_imag[26]}}};
    end
  end

  // beat assembly
  assign pair_first = tag_valid[AT_PAIR] & ~tag[AT_PAIR].position[0];
  assign pair_second = tag_valid[AT_PAIR] & tag[AT_PAIR].position[0];

  acm_clock_gate u_low_entry_gate (
    .clock       (core_clk),
    .enable      (pair_first),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (low_entry_clock)
  );

  always_ff @(posedge low_entry_clock) begin
    low_entry <= {corrected_imag, corrected_real};
  end

  assign result_push = pair_second;
  assign result_data = {corrected_imag, corrected_real, low_entry};
  assign result_last = tag[AT_PAIR].last;

endmodule
