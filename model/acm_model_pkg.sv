package acm_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ELEMENTS = 256;
  localparam int ENTRIES = 2056;
  localparam int WORDS = 1024;
  localparam int BLOCK_SAMPLES = 8;
  localparam int SAMPLE_BEATS = 64;
  localparam int READOUT_BEATS = 1028;
  localparam int SUMS_BEATS = 768;
  localparam int VERSION = 'h0100;

  // one time sample of all elements, laid out as the stream carries it
  typedef bit [ELEMENTS*16-1:0] sample_t;

  typedef struct packed {
    bit [63:0] data;
    bit        last;
  } beat_t;

  function automatic int span_cycles(int lanes);
    return 8 * ((ENTRIES + lanes - 1) / lanes);
  endfunction

  // rounding and saturation

  function automatic longint round_even(longint value, int bits);
    longint quotient;
    longint remainder;
    longint half;
    if (bits == 0) begin
      return value;
    end
    quotient = value >>> bits;
    remainder = value & ((64'sd1 <<< bits) - 1);
    half = 64'sd1 <<< (bits - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint shift_round_saturate(int value, int shift);
    return saturate16(round_even(longint'(value), shift));
  endfunction

  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  // strip map and issue order

  function automatic void entry_pair(int strip, int entry, output int row, output int column);
    int group;
    int index;
    int step;
    int columns_a;
    if (entry < 72) begin
      group = (entry < 36) ? strip : 31 - strip;
      index = (entry < 36) ? entry : entry - 36;
      if (index < 8) begin
        row = 8 * group + index;
        column = row;
        return;
      end
      index = index - 8;
      step = 1;
      while (index >= step) begin
        index = index - step;
        step = step + 1;
      end
      row = 8 * group + index;
      column = 8 * group + step;
      return;
    end
    index = entry - 72;
    columns_a = 248 - 8 * strip;
    if (index < 8 * columns_a) begin
      row = 8 * strip + index % 8;
      column = 8 * strip + 8 + index / 8;
      return;
    end
    index = index - 8 * columns_a;
    row = 8 * (31 - strip) + index % 8;
    column = 8 * (31 - strip) + 8 + index / 8;
  endfunction

  function automatic void entry_slot(int entry, output int word, output int position, output bit auto_entry);
    auto_entry = 0;
    if (entry < 8) begin
      word = entry / 4;
      position = entry % 4;
      auto_entry = 1;
    end else if (entry < 36) begin
      word = 2 + (entry - 8) / 2;
      position = (entry - 8) % 2;
    end else if (entry < 44) begin
      word = 16 + (entry - 36) / 4;
      position = (entry - 36) % 4;
      auto_entry = 1;
    end else if (entry < 72) begin
      word = 18 + (entry - 44) / 2;
      position = (entry - 44) % 2;
    end else begin
      word = 32 + (entry - 72) / 2;
      position = (entry - 72) % 2;
    end
  endfunction

  function automatic int bank_of_word(int word);
    return word % 4;
  endfunction

  function automatic int address_of_word(int word);
    return word / 4;
  endfunction

  function automatic longint element_i(sample_t sample, int element);
    byte value;
    value = sample[16*element +: 8];
    return longint'(value);
  endfunction

  function automatic longint element_q(sample_t sample, int element);
    byte value;
    value = sample[16*element+8 +: 8];
    return longint'(value);
  endfunction

  function automatic longint part(bit [63:0] word, int index);
    shortint value;
    value = word[16*index +: 16];
    return longint'(value);
  endfunction

  class acm_model;

    bit [127:0] bank_word [WORDS];
    bit [127:0] sky_model [ELEMENTS];
    bit [63:0] gains [ELEMENTS];
    longint sums [ELEMENTS][3];
    bit sums_touched [ELEMENTS];
    beat_t beats [$];

    function new();
      foreach (bank_word[w]) begin
        bank_word[w] = '0;
      end
      foreach (sky_model[m]) begin
        sky_model[m] = '0;
      end
      foreach (gains[e]) begin
        gains[e] = '0;
      end
    endfunction

    function int field(int word, int index);
      return int'(bank_word[word][32*index +: 32]);
    endfunction

    // lanes and banks

    function void integrate_block(int strip, sample_t block [BLOCK_SAMPLES], bit first);
      int row;
      int column;
      int word;
      int position;
      bit auto_entry;
      int real_sum;
      int imag_sum;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_pair(strip, entry, row, column);
        entry_slot(entry, word, position, auto_entry);
        real_sum = 0;
        imag_sum = 0;
        for (int t = 0; t < BLOCK_SAMPLES; t++) begin
          real_sum += int'(element_i(block[t], row) * element_i(block[t], column)
                           + element_q(block[t], row) * element_q(block[t], column));
          imag_sum += int'(element_q(block[t], row) * element_i(block[t], column)
                           - element_i(block[t], row) * element_q(block[t], column));
        end
        if (auto_entry) begin
          if (!first) begin
            real_sum += field(word, position);
          end
          bank_word[word][32*position +: 32] = real_sum;
        end else begin
          if (!first) begin
            real_sum += field(word, 2 * position);
            imag_sum += field(word, 2 * position + 1);
          end
          bank_word[word][64*position +: 32] = real_sum;
          bank_word[word][64*position+32 +: 32] = imag_sum;
        end
      end
    endfunction

    function void entry_value(int entry, int shift, output longint value_i, output longint value_q);
      int word;
      int position;
      bit auto_entry;
      entry_slot(entry, word, position, auto_entry);
      if (auto_entry) begin
        value_i = shift_round_saturate(field(word, position), shift);
        value_q = 0;
      end else begin
        value_i = shift_round_saturate(field(word, 2 * position), shift);
        value_q = shift_round_saturate(field(word, 2 * position + 1), shift);
      end
    endfunction

    function void model_value(int entry, output longint value_i, output longint value_q);
      int word;
      int position;
      bit auto_entry;
      byte model_byte;
      bit [127:0] model_word;
      int base;
      entry_slot(entry, word, position, auto_entry);
      model_word = sky_model[word / 4];
      base = 4 * (word % 4);
      if (auto_entry) begin
        model_byte = model_word[8*(base + position) +: 8];
        value_i = longint'(model_byte);
        value_q = 0;
      end else begin
        model_byte = model_word[8*(base + 2 * position) +: 8];
        value_i = longint'(model_byte);
        model_byte = model_word[8*(base + 2 * position + 1) +: 8];
        value_q = longint'(model_byte);
      end
    endfunction

    // solve

    function void add_sums(int element, longint numerator_i, longint numerator_q, longint denominator);
      if (!sums_touched[element]) begin
        sums[element][0] = 0;
        sums[element][1] = 0;
        sums[element][2] = 0;
        sums_touched[element] = 1;
      end
      sums[element][0] = wrap40(sums[element][0] + numerator_i);
      sums[element][1] = wrap40(sums[element][1] + numerator_q);
      sums[element][2] = wrap40(sums[element][2] + denominator);
    endfunction

    function void solve_sums(int strip, int shift);
      int row;
      int column;
      int word;
      int position;
      bit auto_entry;
      longint r_i, r_q, m_i, m_q, x_i, x_q, power;
      longint g_row_i, g_row_q, g_column_i, g_column_q;
      foreach (sums_touched[e]) begin
        sums_touched[e] = 0;
        sums[e][0] = 0;
        sums[e][1] = 0;
        sums[e][2] = 0;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_pair(strip, entry, row, column);
        entry_slot(entry, word, position, auto_entry);
        entry_value(entry, shift, r_i, r_q);
        model_value(entry, m_i, m_q);
        x_i = r_i * m_i + r_q * m_q;
        x_q = r_q * m_i - r_i * m_q;
        power = m_i * m_i + m_q * m_q;
        g_row_i = part(gains[row], 0);
        g_row_q = part(gains[row], 1);
        g_column_i = part(gains[column], 0);
        g_column_q = part(gains[column], 1);
        add_sums(row,
                 round_even(x_i * g_column_i - x_q * g_column_q, 14),
                 round_even(x_i * g_column_q + x_q * g_column_i, 14),
                 round_even(power * (g_column_i * g_column_i + g_column_q * g_column_q), 28));
        if (!auto_entry) begin
          add_sums(column,
                   round_even(x_i * g_row_i + x_q * g_row_q, 14),
                   round_even(x_i * g_row_q - x_q * g_row_i, 14),
                   round_even(power * (g_row_i * g_row_i + g_row_q * g_row_q), 28));
        end
      end
    endfunction

    function void sums_beats();
      beats.delete();
      for (int i = 0; i < SUMS_BEATS; i++) begin
        beats.push_back('{data: sums[i / 3][i % 3], last: (i == SUMS_BEATS - 1)});
      end
    endfunction

    // correction and readout

    function bit [31:0] corrected_entry(int strip, int shift, int entry);
      int row;
      int column;
      longint r_i, r_q, y_i, y_q, z_i, z_q;
      longint h_row_i, h_row_q, h_column_i, h_column_q;
      entry_pair(strip, entry, row, column);
      entry_value(entry, shift, r_i, r_q);
      h_row_i = part(gains[row], 2);
      h_row_q = part(gains[row], 3);
      h_column_i = part(gains[column], 2);
      h_column_q = part(gains[column], 3);
      y_i = round_even(r_i * h_row_i - r_q * h_row_q, 14);
      y_q = round_even(r_i * h_row_q + r_q * h_row_i, 14);
      z_i = saturate16(round_even(y_i * h_column_i + y_q * h_column_q, 14));
      z_q = saturate16(round_even(y_q * h_column_i - y_i * h_column_q, 14));
      return {z_q[15:0], z_i[15:0]};
    endfunction

    function void readout_beats(int strip, int shift);
      beats.delete();
      for (int i = 0; i < READOUT_BEATS; i++) begin
        beats.push_back('{data: {corrected_entry(strip, shift, 2 * i + 1), corrected_entry(strip, shift, 2 * i)},
                          last: (i == READOUT_BEATS - 1)});
      end
    endfunction

  endclass

endpackage
