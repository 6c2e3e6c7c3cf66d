module acm_operand_tiles (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [1:0]   load,
  input  logic [127:0] direct,
  input  logic         direct_valid,
  output logic [127:0] head_a,
  output logic [127:0] head_b,
  output logic [127:0] head_c
);

  logic [127:0] heads [3];

  // each tile rotates one word a cycle, so its head holds sample t in cycle t of a slot
  for (genvar tile = 0; tile < 3; tile++) begin : g_tile
    logic         tile_clock;
    logic         refill;
    logic [127:0] words [8];

    acm_clock_gate u_gate (
      .clock       (clock),
      .enable      (enable),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .gated_clock (tile_clock)
    );

    assign refill = direct_valid & (load == 2'(tile + 1));

    always_ff @(posedge tile_clock) begin
      for (int index = 0; index < 7; index++) begin
        words[index] <= words[index + 1];
      end
      words[7] <= refill ? direct : words[0];
    end

    assign heads[tile] = words[0];
  end

  assign head_a = heads[0];
  assign head_b = heads[1];
  assign head_c = heads[2];

endmodule
