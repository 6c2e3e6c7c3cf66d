module acm_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_en,
  output logic gated_clock
);

  // held open during reset so that gated registers still see the edges that reset them
  logic open;
  assign open = enable | ~reset_n;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
