module acm_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic [1:0] stage;

  // asserts with the pin, releases two edges later
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_n_out = stage[1];

endmodule
