module acm_bank #(
  parameter int WORDS = 2
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   integrating,
  input  logic                   load,
  input  logic [WORDS-1:0]       entry_valid,
  input  logic [WORDS-1:0]       entry_zero,
  input  logic [7:0]             address,
  input  logic [WORDS-1:0][79:0] addend,
  output logic                   busy,
  input  logic                   read_request,
  input  logic [7:0]             read_address,
  output logic [127:0]           read_data,
  output logic                   read_valid
);

  // queue of one or two words
  logic                   queue_clock;
  logic [7:0]             queue_address;
  logic [WORDS-1:0]       queue_zero;
  logic [WORDS-1:0][79:0] queue_addend;
  logic [WORDS-1:0]       queue_valid;

  acm_clock_gate u_queue_gate (
    .clock       (clock),
    .enable      (load),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= entry_valid;
    end
    queue_address <= address;
    queue_zero <= entry_zero;
    queue_addend <= addend;
  end

  // entry 0 is read one cycle after the load and entry 1 the cycle after,
  // each written three cycles after its read, and the macro takes a write one cycle after its request
  logic [6:1] phase;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= 6'd0;
    end else begin
      phase <= {phase[5:1], load};
    end
  end

  assign busy = |phase;

  logic        read_first;
  logic        read_second;
  logic        write_first;
  logic        write_second;
  logic        second_entry;
  logic [7:0]  update_address;
  logic        update_zero;
  logic [79:0] update;

  assign read_first = phase[1] & queue_valid[0] & ~queue_zero[0];
  assign write_first = phase[4] & queue_valid[0];

  if (WORDS > 1) begin : g_second
    assign read_second = phase[2] & queue_valid[1] & ~queue_zero[1];
    assign write_second = phase[5] & queue_valid[1];
    assign second_entry = phase[2] | phase[5];
    assign update_zero = second_entry ? queue_zero[1] : queue_zero[0];
    assign update = second_entry ? queue_addend[1] : queue_addend[0];
  end else begin : g_first
    assign read_second = 1'b0;
    assign write_second = 1'b0;
    assign second_entry = 1'b0;
    assign update_zero = queue_zero[0];
    assign update = queue_addend[0];
  end

  assign update_address = second_entry ? queue_address + 8'd1 : queue_address;

  // add the dumps, sign-extended from 20 bits, field by field
  logic [127:0] base;
  logic [127:0] sum;

  assign base = update_zero ? 128'd0 : read_data;

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign sum[32 * field +: 32] = base[32 * field +: 32] +
                                   {{12{update[20 * field + 19]}}, update[20 * field +: 20]};
  end

  // the calibrator has the port whenever no integration runs
  logic       macro_request;
  logic       macro_write;
  logic [7:0] macro_address;

  assign macro_request = integrating ? (read_first | read_second | write_first | write_second) : read_request;
  assign macro_write = integrating & (write_first | write_second);
  assign macro_address = integrating ? update_address : read_address;

  acm_sram_256x128 u_sram (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .request    (macro_request),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (sum),
    .read_data  (read_data),
    .read_valid (read_valid)
  );

endmodule
