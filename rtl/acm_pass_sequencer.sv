module acm_pass_sequencer #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  first_block,
  input  logic                  abort,
  input  logic [3:0]            strip,
  input  logic                  banks_busy,
  output logic                  busy,
  output logic                  pass_done,
  output logic [15:0]           span_cycles,
  output logic                  read_request,
  output logic [7:0]            read_address,
  output logic                  tile_enable,
  output logic [1:0]            tile_load,
  output logic                  lane_enable,
  output logic                  lane_restart,
  output logic [LANES-1:0][1:0] row_source,
  output logic [LANES-1:0][2:0] row_element,
  output logic [LANES-1:0][1:0] column_source,
  output logic [LANES-1:0][2:0] column_element,
  output logic                  dump_valid,
  output logic                  dump_first_block,
  output logic [9:0]            dump_first_word,
  output logic                  dump_first_continued,
  output logic [LANES-1:0][2:0] dump_word_offset,
  output logic [LANES-1:0][1:0] dump_field,
  output logic [LANES-1:0]      dump_cross,
  output logic [LANES-1:0]      dump_active
);

  localparam int ENTRIES = 2056;
  localparam int SLOTS = (ENTRIES + LANES - 1) / LANES;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam logic [8:0] LAST_ISSUE = 9'(SLOTS);
  localparam logic [8:0] TAIL = 9'(SLOTS + 1);
  localparam logic [2:0] LAST_PAIR = 3'(PAIRS - 1);

  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_A = 2'd1;
  localparam logic [1:0] LOAD_B = 2'd2;

  // slot 0 of the timeline only walks the entries of the first issue slot,
  // slots 1 to SLOTS issue the store reads, and the tail slot lets the lanes finish
  logic       draining;
  logic       running;
  logic [8:0] slot;
  logic [2:0] cycle;
  logic       issuing;
  logic       slot_close;
  logic       table_load;

  assign running = busy & ~draining;
  assign issuing = running & (slot != 9'd0) & (slot <= LAST_ISSUE);

  // the lanes accumulate two cycles behind their operand select and restart in cycle 5
  always_ff @(posedge clock) begin
    lane_restart <= running & (cycle == 3'd4);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      draining <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
      draining <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      draining <= 1'b0;
    end else if (running) begin
      if ((cycle == 3'd7) && (slot == TAIL)) begin
        draining <= 1'b1;
      end
    end else if (draining && !banks_busy) begin
      busy <= 1'b0;
      draining <= 1'b0;
    end
  end

  logic timeline_clock;

  acm_clock_gate u_timeline_gate (
    .clock       (clock),
    .enable      (start | running),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (timeline_clock)
  );

  always_ff @(posedge timeline_clock) begin
    if (!reset_n || start) begin
      slot <= 9'd0;
      cycle <= 3'd0;
    end else begin
      cycle <= cycle + 3'd1;
      if (cycle == 3'd7) begin
        slot <= slot + 9'd1;
      end
    end
  end

  assign pass_done = draining & ~banks_busy;

  // strip constants, latched as the pass starts
  logic       constant_clock;
  logic [4:0] group_a;
  logic [4:0] group_b;
  logic [7:0] strip_a_column;
  logic [7:0] strip_b_column;
  logic       strip_b_empty;

  acm_clock_gate u_constant_gate (
    .clock       (clock),
    .enable      (start),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (constant_clock)
  );

  always_ff @(posedge constant_clock) begin
    dump_first_block <= first_block;
    group_a <= {1'b0, strip};
    group_b <= {1'b1, ~strip};
    strip_a_column <= {{1'b0, strip} + 5'd1, 3'b000};
    strip_b_column <= {{1'b1, ~strip} + 5'd1, 3'b000};
    strip_b_empty <= (strip == 4'd0);
  end

  // issue span
  logic span_clock;

  acm_clock_gate u_span_gate (
    .clock       (clock),
    .enable      (start | issuing),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (span_clock)
  );

  always_ff @(posedge span_clock) begin
    if (start) begin
      span_cycles <= 16'd0;
    end else begin
      span_cycles <= span_cycles + 16'd1;
    end
  end

  // entry walkers, one on the even and one on the odd entry of each lane pair
  logic [2:0] pair;
  logic       walk;
  logic       second;
  logic       walker_enable;
  logic       walker_clock;

  assign pair = cycle - 3'd2;
  assign walk = running & (slot < LAST_ISSUE) & (cycle >= 3'd2) & (pair <= LAST_PAIR);
  assign second = ((LANES % 2) == 0) | (pair != LAST_PAIR);

  // the summary of the walked slot is taken in cycle 0, while the walkers rest
  assign slot_close = issuing & (cycle == 3'd0);
  assign walker_enable = start | walk | slot_close;

  logic [2:0] region [2];
  logic [2:0] row [2];
  logic [7:0] column [2];
  logic [9:0] word [2];
  logic [1:0] position [2];
  logic       a_ready;
  logic       b_ready;
  logic       c_valid;
  logic [4:0] c_group;
  logic       slot_fetch;
  logic [4:0] slot_group;
  logic [1:0] slot_target;
  logic [9:0] slot_first_word;
  logic       slot_first_continued;

  logic [2:0] step_first_word;
  logic [1:0] entry_row_source [2];
  logic [2:0] entry_row_element [2];
  logic [1:0] entry_column_source [2];
  logic [2:0] entry_column_element [2];
  logic [2:0] entry_word_offset [2];
  logic [1:0] entry_field [2];
  logic       entry_cross [2];
  logic       entry_active [2];
  logic       entry_fetch [2];
  logic [4:0] entry_fetch_group [2];
  logic [1:0] entry_fetch_target [2];
  logic [2:0] step_region [2];
  logic [2:0] step_row [2];
  logic [7:0] step_column [2];
  logic [9:0] step_word [2];
  logic [1:0] step_position [2];

  assign step_first_word = (pair == 3'd0) ? word[0][2:0] : slot_first_word[2:0];

  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    acm_entry_step u_step (
      .region         (region[walker]),
      .row            (row[walker]),
      .column         (column[walker]),
      .word           (word[walker]),
      .position       (position[walker]),
      .group_a        (group_a),
      .group_b        (group_b),
      .strip_a_column (strip_a_column),
      .strip_b_column (strip_b_column),
      .strip_b_empty  (strip_b_empty),
      .a_ready        (a_ready),
      .b_ready        (b_ready),
      .c_valid        (c_valid),
      .c_group        (c_group),
      .first_word     (step_first_word),
      .active         (entry_active[walker]),
      .row_source     (entry_row_source[walker]),
      .row_element    (entry_row_element[walker]),
      .column_source  (entry_column_source[walker]),
      .column_element (entry_column_element[walker]),
      .word_offset    (entry_word_offset[walker]),
      .field          (entry_field[walker]),
      .cross_entry    (entry_cross[walker]),
      .fetch          (entry_fetch[walker]),
      .fetch_group    (entry_fetch_group[walker]),
      .fetch_target   (entry_fetch_target[walker]),
      .next_region    (step_region[walker]),
      .next_row       (step_row[walker]),
      .next_column    (step_column[walker]),
      .next_word      (step_word[walker]),
      .next_position  (step_position[walker])
    );
  end

  // slot summary as it stands after this cycle
  logic       fetch_first;
  logic       fetch_second;
  logic       slot_fetch_next;
  logic [4:0] slot_group_next;
  logic [1:0] slot_target_next;
  logic [9:0] slot_first_word_next;
  logic       slot_first_continued_next;

  assign fetch_first = walk & entry_fetch[0];
  assign fetch_second = walk & second & entry_fetch[1];

  always_comb begin
    slot_fetch_next = slot_fetch;
    slot_group_next = slot_group;
    slot_target_next = slot_target;
    slot_first_word_next = slot_first_word;
    slot_first_continued_next = slot_first_continued;
    if (walk && (pair == 3'd0)) begin
      slot_fetch_next = 1'b0;
      slot_first_word_next = word[0];
      slot_first_continued_next = (position[0] != 2'd0);
    end
    if (fetch_first) begin
      slot_fetch_next = 1'b1;
      slot_group_next = entry_fetch_group[0];
      slot_target_next = entry_fetch_target[0];
    end else if (fetch_second) begin
      slot_fetch_next = 1'b1;
      slot_group_next = entry_fetch_group[1];
      slot_target_next = entry_fetch_target[1];
    end
  end

  acm_clock_gate u_walker_gate (
    .clock       (clock),
    .enable      (walker_enable),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (walker_clock)
  );

  // a lone last lane moves the even walker on by one, onto the odd walker's entry
  always_ff @(posedge walker_clock) begin
    if (start) begin
      region[0] <= 3'd0;
      row[0] <= 3'd0;
      column[0] <= 8'd0;
      word[0] <= 10'd0;
      position[0] <= 2'd0;
      region[1] <= 3'd0;
      row[1] <= 3'd1;
      column[1] <= 8'd0;
      word[1] <= 10'd0;
      position[1] <= 2'd1;
      a_ready <= 1'b0;
      b_ready <= 1'b0;
      c_valid <= 1'b0;
      c_group <= 5'd0;
      slot_fetch <= 1'b0;
    end else begin
      if (walk && second) begin
        region[0] <= step_region[0];
        row[0] <= step_row[0];
        column[0] <= step_column[0];
        word[0] <= step_word[0];
        position[0] <= step_position[0];
        region[1] <= step_region[1];
        row[1] <= step_row[1];
        column[1] <= step_column[1];
        word[1] <= step_word[1];
        position[1] <= step_position[1];
      end else if (walk) begin
        region[0] <= region[1];
        row[0] <= row[1];
        column[0] <= column[1];
        word[0] <= word[1];
        position[0] <= position[1];
        region[1] <= step_region[0];
        row[1] <= step_row[0];
        column[1] <= step_column[0];
        word[1] <= step_word[0];
        position[1] <= step_position[0];
      end
      slot_fetch <= slot_fetch_next;
      slot_group <= slot_group_next;
      slot_target <= slot_target_next;
      slot_first_word <= slot_first_word_next;
      slot_first_continued <= slot_first_continued_next;

      // a group fetched in a slot is in its tile from the next slot on
      if (slot_close && slot_fetch) begin
        case (slot_target)
          LOAD_A: a_ready <= 1'b1;
          LOAD_B: b_ready <= 1'b1;
          default: begin
            c_valid <= 1'b1;
            c_group <= slot_group;
          end
        endcase
      end
    end
  end

  // walker table, written two lanes a cycle
  logic [16:0] entry_fields [2];
  logic [16:0] walker_table [LANES];

  for (genvar index = 0; index < 2; index++) begin : g_entry
    assign entry_fields[index] = {entry_active[index], entry_cross[index], entry_field[index],
                                  entry_word_offset[index], entry_column_element[index],
                                  entry_column_source[index], entry_row_element[index],
                                  entry_row_source[index]};
  end

  for (genvar lane_pair = 0; lane_pair < PAIRS; lane_pair++) begin : g_pair
    logic        pair_clock;
    logic [16:0] even_entry;

    acm_clock_gate u_gate (
      .clock       (clock),
      .enable      (walk & (pair == 3'(lane_pair))),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      even_entry <= entry_fields[0];
    end

    assign walker_table[2 * lane_pair] = even_entry;

    if (2 * lane_pair + 1 < LANES) begin : g_odd
      logic [16:0] odd_entry;

      always_ff @(posedge pair_clock) begin
        odd_entry <= entry_fields[1];
      end

      assign walker_table[2 * lane_pair + 1] = odd_entry;
    end
  end

  // issue registers, loaded from the summary after cycle 0
  logic       issue_clock;
  logic       issue_fetch;
  logic [4:0] issue_group;
  logic [1:0] issue_target;
  logic [9:0] issue_first_word;
  logic       issue_first_continued;

  acm_clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (slot_close),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_fetch <= slot_fetch;
    issue_group <= slot_group;
    issue_target <= slot_target;
    issue_first_word <= slot_first_word;
    issue_first_continued <= slot_first_continued;
  end

  assign read_request = issuing & ((cycle == 3'd0) ? slot_fetch : issue_fetch);
  assign read_address = {cycle, (cycle == 3'd0) ? slot_group : issue_group};

  // the lanes run three cycles behind the issue, so their slot starts at cycle 3
  logic                   lane_clock;
  logic [LANES-1:0][16:0] lane_table;
  logic [1:0]             operand_target;
  logic [9:0]             operand_first_word;
  logic                   operand_first_continued;

  assign table_load = running & (cycle == 3'd2);

  acm_clock_gate u_table_gate (
    .clock       (clock),
    .enable      (table_load),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    operand_target <= (issuing && issue_fetch) ? issue_target : LOAD_NONE;
    operand_first_word <= issue_first_word;
    operand_first_continued <= issue_first_continued;
    dump_first_word <= operand_first_word;
    dump_first_continued <= operand_first_continued;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_table[lane] <= walker_table[lane];
      dump_active[lane] <= lane_table[lane][16];
      dump_cross[lane] <= lane_table[lane][15];
      dump_field[lane] <= lane_table[lane][14:13];
      dump_word_offset[lane] <= lane_table[lane][12:10];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign column_element[lane] = lane_table[lane][9:7];
    assign column_source[lane] = lane_table[lane][6:5];
    assign row_element[lane] = lane_table[lane][4:2];
    assign row_source[lane] = lane_table[lane][1:0];
  end

  assign tile_enable = running;
  assign tile_load = operand_target;
  assign lane_enable = running;
  assign dump_valid = running & (cycle == 3'd5) & (slot >= 9'd2);

endmodule
