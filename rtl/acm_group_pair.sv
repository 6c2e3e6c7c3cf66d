module acm_group_pair (
  input  logic [4:0] cross_index,
  output logic [2:0] row,
  output logic [2:0] column
);

  logic [5:0] pair;

  // cross entries of a group of eight, column by column
  always_comb begin
    case (cross_index)
      5'd0:    pair = {3'd0, 3'd1};
      5'd1:    pair = {3'd0, 3'd2};
      5'd2:    pair = {3'd1, 3'd2};
      5'd3:    pair = {3'd0, 3'd3};
      5'd4:    pair = {3'd1, 3'd3};
      5'd5:    pair = {3'd2, 3'd3};
      5'd6:    pair = {3'd0, 3'd4};
      5'd7:    pair = {3'd1, 3'd4};
      5'd8:    pair = {3'd2, 3'd4};
      5'd9:    pair = {3'd3, 3'd4};
      5'd10:   pair = {3'd0, 3'd5};
      5'd11:   pair = {3'd1, 3'd5};
      5'd12:   pair = {3'd2, 3'd5};
      5'd13:   pair = {3'd3, 3'd5};
      5'd14:   pair = {3'd4, 3'd5};
      5'd15:   pair = {3'd0, 3'd6};
      5'd16:   pair = {3'd1, 3'd6};
      5'd17:   pair = {3'd2, 3'd6};
      5'd18:   pair = {3'd3, 3'd6};
      5'd19:   pair = {3'd4, 3'd6};
      5'd20:   pair = {3'd5, 3'd6};
      5'd21:   pair = {3'd0, 3'd7};
      5'd22:   pair = {3'd1, 3'd7};
      5'd23:   pair = {3'd2, 3'd7};
      5'd24:   pair = {3'd3, 3'd7};
      5'd25:   pair = {3'd4, 3'd7};
      5'd26:   pair = {3'd5, 3'd7};
      default: pair = {3'd6, 3'd7};
    endcase
  end

  assign row = pair[5:3];
  assign column = pair[2:0];

endmodule
