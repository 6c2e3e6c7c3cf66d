module acm_result_port #(
  parameter int DEPTH = 8
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,
  input  logic [1:0]                 reserve,
  output logic [$clog2(DEPTH+1)-1:0] free_places,
  input  logic                       push,
  input  logic [63:0]                push_data,
  input  logic                       push_last,
  output logic                       idle,
  output logic [63:0]                res_data,
  output logic                       res_valid,
  output logic                       res_last,
  input  logic                       res_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [64:0]              buffer [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     pop;
  logic [64:0]              head;
  logic                     take;
  logic [63:0]              skid_data;
  logic                     skid_last;
  logic                     skid_valid;
  logic                     skid_clock;
  logic                     output_clock;

  // buffer places
  // a place is reserved when a read is issued and given back when its beat leaves the buffer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      free_places <= COUNT_WIDTH'(DEPTH);
    end else begin
      free_places <= free_places - COUNT_WIDTH'(reserve) + COUNT_WIDTH'(pop);
    end
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic        place_clock;
    logic [64:0] beat;

    acm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(place)),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .gated_clock (place_clock)
    );

    always_ff @(posedge place_clock) begin
      beat <= {push_last, push_data};
    end

    assign buffer[place] = beat;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  assign head = buffer[read_pointer];
  assign pop = (count != '0) & ~skid_valid;
  assign idle = (free_places == COUNT_WIDTH'(DEPTH)) & ~res_valid & ~skid_valid;

  // output stage
  // res_ready drives only the enables of this stage, because its input budget is short
  assign take = ~res_valid | res_ready;

  acm_clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (pop),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= head[63:0];
    skid_last <= head[64];
  end

  acm_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (take),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data <= skid_valid ? skid_data : head[63:0];
  end

  always_ff @(posedge output_clock) begin
    if (!core_reset_n) begin
      res_last <= 1'b0;
    end else begin
      res_last <= skid_valid ? skid_last : head[64] & pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        res_valid <= skid_valid | pop;
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
