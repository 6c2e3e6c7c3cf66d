// The cells that release 1.1 adds to the layout of release 1.0. Inputs named *_n are taken from the QN pins of
// the existing or new flops, so they carry the complement of the register.
module acm_eco_logic (
  input  logic [31:0] entry_real_n,
  input  logic [31:0] entry_imag_n,
  input  logic [4:0]  shift_n,
  input  logic        solve_round_n,
  input  logic        readout_round_n,
  input  logic        pair_valid_n,
  input  logic [26:15] product_real_n,
  input  logic [26:15] product_imag_n,
  input  logic        clipped_n,
  output logic        clipped_next,

  input  logic        core_in_reset,
  input  logic        solve_start_next,
  input  logic        readout_start_next,
  input  logic        status_clipped_n,
  output logic        status_clipped_next,

  input  logic        first_stage_n,
  output logic        first_stage_next,
  output logic        second_stage_next,
  input  logic        status_synced_n,

  input  logic [7:0]  reg_addr,
  input  logic        read_status_bit_old,
  input  logic        read_version_bit_old,
  output logic        read_status_bit_next,
  output logic        read_version_bit_next
);

  // the shift stage's saturation test, as acm_round makes it for 32 bits into 16
  function automatic logic saturates(input logic [31:0] value, input logic [4:0] shift);
    logic [31:0] quotient;
    logic [31:0] half_mask;
    logic        round_up;
    logic [31:0] rounded;
    quotient = $signed(value) >>> shift;
    half_mask = (shift != 5'd0) ? 32'd1 << (shift - 5'd1) : 32'd0;
    round_up = |(value & half_mask) & (|(value & (half_mask - 32'd1)) | quotient[0]);
    rounded = quotient + 32'(round_up);
    return (rounded[31:15] != '0) && (rounded[31:15] != '1);
  endfunction

  logic [31:0] entry_real;
  logic [31:0] entry_imag;
  logic [4:0]  shift;
  logic [26:15] product_real;
  logic [26:15] product_imag;
  logic        entry_clipped;
  logic        readout_clipped;

  assign entry_real = ~entry_real_n;
  assign entry_imag = ~entry_imag_n;
  assign shift = ~shift_n;
  assign product_real = ~product_real_n;
  assign product_imag = ~product_imag_n;

  // calibrator clamp flag
  assign entry_clipped = ~(solve_round_n & readout_round_n) & (saturates(entry_real, shift) | saturates(entry_imag, shift));
  assign readout_clipped = ~pair_valid_n & ((product_real[26:15] != '0 && product_real[26:15] != '1)
                                           | (product_imag[26:15] != '0 && product_imag[26:15] != '1));
  assign clipped_next = entry_clipped | readout_clipped;

  // sticky status in core control; the start flops' inputs already hold the core reset
  assign status_clipped_next = ~core_in_reset & ~solve_start_next & ~readout_start_next & (~status_clipped_n | ~clipped_n);

  // status synchronizer, bit 7
  assign first_stage_next = ~status_clipped_n;
  assign second_stage_next = ~first_stage_n;

  // STATUS bit 11 and INFO bit 16, both 0 in release 1.0
  assign read_status_bit_next = read_status_bit_old | (reg_addr == 8'h01 & ~status_synced_n);
  assign read_version_bit_next = read_version_bit_old | (reg_addr == 8'h00);

endmodule
