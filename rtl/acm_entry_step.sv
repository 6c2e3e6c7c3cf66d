module acm_entry_step (
  input  logic [2:0] region,
  input  logic [2:0] row,
  input  logic [7:0] column,
  input  logic [9:0] word,
  input  logic [1:0] position,
  input  logic [4:0] group_a,
  input  logic [4:0] group_b,
  input  logic [7:0] strip_a_column,
  input  logic [7:0] strip_b_column,
  input  logic       strip_b_empty,
  input  logic       a_ready,
  input  logic       b_ready,
  input  logic       c_valid,
  input  logic [4:0] c_group,
  input  logic [2:0] first_word,
  output logic       active,
  output logic [1:0] row_source,
  output logic [2:0] row_element,
  output logic [1:0] column_source,
  output logic [2:0] column_element,
  output logic [2:0] word_offset,
  output logic [1:0] field,
  output logic       cross_entry,
  output logic       fetch,
  output logic [4:0] fetch_group,
  output logic [1:0] fetch_target,
  output logic [2:0] next_region,
  output logic [2:0] next_row,
  output logic [7:0] next_column,
  output logic [9:0] next_word,
  output logic [1:0] next_position
);

  localparam logic [2:0] AUTO_A = 3'd0;
  localparam logic [2:0] CROSS_A = 3'd1;
  localparam logic [2:0] AUTO_B = 3'd2;
  localparam logic [2:0] CROSS_B = 3'd3;
  localparam logic [2:0] STRIP_A = 3'd4;
  localparam logic [2:0] STRIP_B = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  localparam logic [1:0] TILE_A = 2'd0;
  localparam logic [1:0] TILE_B = 2'd1;
  localparam logic [1:0] TILE_C = 2'd2;
  localparam logic [1:0] DIRECT = 2'd3;

  localparam logic [1:0] LOAD_A = 2'd1;
  localparam logic [1:0] LOAD_B = 2'd2;
  localparam logic [1:0] LOAD_C = 2'd3;

  logic       autocorrelation;
  logic       strip;
  logic       rows_in_b;
  logic [4:0] row_group;
  logic [4:0] column_group;
  logic       row_ready;
  logic       column_in_c;

  // entry fields
  assign active = (region < DONE);
  assign autocorrelation = (region == AUTO_A) | (region == AUTO_B);
  assign strip = (region == STRIP_A) | (region == STRIP_B);
  assign rows_in_b = (region == AUTO_B) | (region == CROSS_B) | (region == STRIP_B);
  assign cross_entry = ~autocorrelation;

  assign row_group = rows_in_b ? group_b : group_a;
  assign column_group = strip ? column[7:3] : row_group;
  assign row_ready = rows_in_b ? b_ready : a_ready;
  assign column_in_c = c_valid & (c_group == column_group);

  always_comb begin
    if (!row_ready) begin
      row_source = DIRECT;
    end else if (rows_in_b) begin
      row_source = TILE_B;
    end else begin
      row_source = TILE_A;
    end
  end

  always_comb begin
    if (!strip) begin
      column_source = row_source;
    end else if (column_in_c) begin
      column_source = TILE_C;
    end else begin
      column_source = DIRECT;
    end
  end

  assign row_element = row;
  assign column_element = autocorrelation ? row : column[2:0];
  assign word_offset = word[2:0] - first_word;
  assign field = autocorrelation ? position : {position[0], 1'b0};

  // group missing from the tiles
  assign fetch = active & ((row_source == DIRECT) | (column_source == DIRECT));
  assign fetch_group = strip ? column_group : row_group;

  always_comb begin
    if (strip) begin
      fetch_target = LOAD_C;
    end else if (rows_in_b) begin
      fetch_target = LOAD_B;
    end else begin
      fetch_target = LOAD_A;
    end
  end

  // entry two places on in issue order, which crosses at most one region boundary
  // because no region is shorter than two entries
  logic [3:0] offset;
  logic [2:0] overflow;

  assign offset = {1'b0, row} + 4'd2;
  assign overflow = offset[2:0] - column[2:0];

  always_comb begin
    next_region = region;
    next_row = offset[2:0];
    next_column = column;
    case (region)
      AUTO_A, AUTO_B: begin
        if (row[2:1] == 2'b11) begin
          next_region = region + 3'd1;
          next_row = 3'd0;
          next_column = row[0] ? 8'd2 : 8'd1;
        end
      end
      CROSS_A, CROSS_B: begin
        if (offset >= {1'b0, column[2:0]}) begin
          next_row = overflow;
          if (column[2:0] != 3'd7) begin
            next_column = column + 8'd1;
          end else begin
            next_region = region + 3'd1;
            next_column = (region == CROSS_A) ? 8'd0 : strip_a_column;
          end
        end
      end
      STRIP_A, STRIP_B: begin
        if (row[2:1] == 2'b11) begin
          next_row = {2'b00, row[0]};
          if (column != 8'd255) begin
            next_column = column + 8'd1;
          end else if ((region == STRIP_A) && !strip_b_empty) begin
            next_region = STRIP_B;
            next_column = strip_b_column;
          end else begin
            next_region = DONE;
          end
        end
      end
      default: begin
        next_region = DONE;
      end
    endcase
  end

  // four autocorrelations or two cross entries to a word
  always_comb begin
    if (cross_entry) begin
      next_word = word + 10'd1;
      next_position = position;
    end else if (position[1]) begin
      next_word = word + 10'd1;
      next_position = {1'b0, position[0]};
    end else begin
      next_word = word;
      next_position = {1'b1, position[0]};
    end
  end

endmodule
