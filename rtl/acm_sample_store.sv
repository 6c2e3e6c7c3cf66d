module acm_sample_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic         read_valid
);

  // capture and the sequencer always own opposite buffers, so their requests never meet here
  acm_sram_256x128 u_sram (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .request    (write_request | read_request),
    .write      (write_request),
    .address    (write_request ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data),
    .read_valid (read_valid)
  );

endmodule
