module acm_sram_256x64 (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic         read_valid
);

  // pin registers
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [63:0] write_data_q;
  logic         read_pending;
  logic [63:0] macro_data;
  logic         input_clock;
  logic         output_clock;

  acm_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (request),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
      read_pending <= enable_q & ~write_q;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge input_clock) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .clk     (clock),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // output register, loaded only in the cycle after a read
  acm_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (read_pending),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= macro_data;
  end

endmodule
