module acm_crossbar #(
  parameter int LANES = 8,
  parameter int WORDS = 2
) (
  input  logic [LANES-1:0][19:0]      lane_real,
  input  logic [LANES-1:0][19:0]      lane_imaginary,
  input  logic                        dump_valid,
  input  logic                        first_block,
  input  logic [9:0]                  first_word,
  input  logic                        first_continued,
  input  logic [LANES-1:0][2:0]       word_offset,
  input  logic [LANES-1:0][1:0]       field,
  input  logic [LANES-1:0]            cross_entry,
  input  logic [LANES-1:0]            active,
  output logic [3:0]                  bank_load,
  output logic [3:0][WORDS-1:0]       entry_valid,
  output logic [3:0][WORDS-1:0]       entry_zero,
  output logic [3:0][7:0]             bank_address,
  output logic [3:0][WORDS-1:0][79:0] addend
);

  localparam int ENTRIES = 2056;
  localparam int SLOTS = (ENTRIES + LANES - 1) / LANES;

  // word and field of an entry in issue order
  function automatic int word_of(int entry);
    if (entry < 8) begin
      word_of = entry / 4;
    end else if (entry < 36) begin
      word_of = (entry - 4) / 2;
    end else if (entry < 44) begin
      word_of = entry / 4 + 7;
    end else begin
      word_of = (entry - 8) / 2;
    end
  endfunction

  function automatic logic autocorrelation_of(int entry);
    autocorrelation_of = (entry < 8) || ((entry >= 36) && (entry < 44));
  endfunction

  function automatic int field_of(int entry);
    if (autocorrelation_of(entry)) begin
      field_of = entry % 4;
    end else begin
      field_of = 2 * (entry % 2);
    end
  endfunction

  function automatic int route_index(int lane, int bank, int entry_index, int field_index, int part);
    route_index = (((lane * 4 + bank) * 2 + entry_index) * 4 + field_index) * 2 + part;
  endfunction

  // only routes that some slot of the pass uses get a multiplexer input
  function automatic logic [LANES*64-1:0] reachable_routes();
    int entry;
    int first;
    int word;
    int offset;
    int real_field;
    reachable_routes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first = word_of(slot * LANES);
      for (int lane = 0; lane < LANES; lane++) begin
        entry = slot * LANES + lane;
        if (entry < ENTRIES) begin
          word = word_of(entry);
          offset = word - first;
          real_field = field_of(entry);
          reachable_routes[route_index(lane, word % 4, offset / 4, real_field, 0)] = 1'b1;
          if (!autocorrelation_of(entry)) begin
            reachable_routes[route_index(lane, word % 4, offset / 4, real_field + 1, 1)] = 1'b1;
          end
        end
      end
    end
  endfunction

  localparam logic [LANES*64-1:0] ROUTES = reachable_routes();

  // destination of each lane
  logic [LANES-1:0][1:0] lane_bank;
  logic [LANES-1:0]      lane_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_bank[lane] = first_word[1:0] + word_offset[lane][1:0];
    assign lane_entry[lane] = word_offset[lane][2];
  end

  // banks below the first word's bank take their words from the next address
  logic [3:0] wrapped;

  always_comb begin
    case (first_word[1:0])
      2'd1: wrapped = 4'b0001;
      2'd2: wrapped = 4'b0011;
      2'd3: wrapped = 4'b0111;
      default: wrapped = 4'b0000;
    endcase
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_load[bank] = dump_valid;
    assign bank_address[bank] = first_word[9:2] + {7'd0, wrapped[bank]};

    // only the first word of a slot can have its first part in the slot before
    assign entry_zero[bank][0] = first_block & ~(first_continued & (first_word[1:0] == 2'(bank)));

    if (WORDS > 1) begin : g_second
      assign entry_zero[bank][1] = first_block;
    end

    for (genvar index = 0; index < WORDS; index++) begin : g_entry
      logic present;

      always_comb begin
        present = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (ROUTES[route_index(lane, bank, index, 0, 0)] | ROUTES[route_index(lane, bank, index, 1, 0)] |
              ROUTES[route_index(lane, bank, index, 2, 0)] | ROUTES[route_index(lane, bank, index, 3, 0)]) begin
            if (active[lane] && (lane_bank[lane] == 2'(bank)) && (lane_entry[lane] == 1'(index))) begin
              present = 1'b1;
            end
          end
        end
      end

      assign entry_valid[bank][index] = present;

      for (genvar field_index = 0; field_index < 4; field_index++) begin : g_field
        logic [19:0] sum;

        always_comb begin
          sum = 20'd0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (ROUTES[route_index(lane, bank, index, field_index, 0)]) begin
              if (active[lane] && (lane_bank[lane] == 2'(bank)) && (lane_entry[lane] == 1'(index)) &&
                  (field[lane] == 2'(field_index))) begin
                sum = sum | lane_real[lane];
              end
            end
            if (ROUTES[route_index(lane, bank, index, field_index, 1)]) begin
              if (active[lane] && cross_entry[lane] && (lane_bank[lane] == 2'(bank)) &&
                  (lane_entry[lane] == 1'(index)) && (field[lane] == 2'(field_index - 1))) begin
                sum = sum | lane_imaginary[lane];
              end
            end
          end
        end

        assign addend[bank][index][20 * field_index +: 20] = sum;
      end
    end
  end

endmodule
