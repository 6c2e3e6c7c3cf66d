module acm_registers #(
  parameter int LANES = 8
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         core_reset_n,
  input  logic [6:0]   core_status,

  output logic         command_request,
  output logic         command_window,
  output logic [2:0]   command_opcode,
  input  logic         command_ack,
  input  logic         command_refused,
  input  logic [127:0] window_read_hold,

  output logic [2:0]   band,
  output logic [3:0]   strip,
  output logic [11:0]  length,
  output logic [4:0]   shift,
  output logic         window_select,
  output logic [7:0]   window_address,
  output logic [127:0] window_data,

  input  logic         span_request,
  input  logic [15:0]  span_hold,
  output logic         span_ack
);

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SPAN = 8'h02;
  localparam logic [7:0] ADDRESS_BAND = 8'h04;
  localparam logic [7:0] ADDRESS_STRIP = 8'h05;
  localparam logic [7:0] ADDRESS_LENGTH = 8'h06;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h07;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOW_ADDR = 8'h10;
  localparam logic [7:0] ADDRESS_WINDOW_DATA0 = 8'h11;
  localparam logic [7:0] ADDRESS_WINDOW_DATA1 = 8'h12;
  localparam logic [7:0] ADDRESS_WINDOW_DATA2 = 8'h13;
  localparam logic [7:0] ADDRESS_WINDOW_DATA3 = 8'h14;
  localparam logic [7:0] ADDRESS_WINDOW_CMD = 8'h15;

  localparam logic [15:0] VERSION = 16'h0100;
  localparam logic [7:0] LANE_COUNT = 8'(LANES);

  // crossings from the core
  logic       core_reset_synced;
  logic       core_in_reset;
  logic [6:0] status_synced;
  logic       ack_synced;
  logic       span_request_synced;

  acm_sync u_core_reset_sync (
    .clock    (clock),
    .data_in  (core_reset_n),
    .data_out (core_reset_synced)
  );

  acm_sync #(.WIDTH(7)) u_status_sync (
    .clock    (clock),
    .data_in  (core_status),
    .data_out (status_synced)
  );

  acm_sync u_ack_sync (
    .clock    (clock),
    .data_in  (command_ack),
    .data_out (ack_synced)
  );

  acm_sync u_span_request_sync (
    .clock    (clock),
    .data_in  (span_request),
    .data_out (span_request_synced)
  );

  assign core_in_reset = ~core_reset_synced;

  // access decode
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_CHANNEL,
    ACCESS_WAIT_CORE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;

  logic start;
  logic write_start;
  logic read_start;
  logic window_valid;
  logic to_core;

  assign start = reg_req & (access_state == ACCESS_IDLE);
  assign write_start = start & reg_write;
  assign read_start = start & ~reg_write;

  assign window_valid = (reg_wdata[1:0] == 2'd1) | (reg_wdata[1:0] == 2'd2);

  // the core refuses unknown opcodes itself
  assign to_core = write_start & (reg_addr == ADDRESS_COMMAND | (reg_addr == ADDRESS_WINDOW_CMD & window_valid));

  // command channel
  logic waiting;
  logic answered;
  logic abandoned;
  logic performed;
  logic window_read_done;

  assign waiting = (access_state == ACCESS_WAIT_CHANNEL) | (access_state == ACCESS_WAIT_CORE);
  assign abandoned = waiting & core_in_reset;
  assign answered = (access_state == ACCESS_WAIT_CORE) & ack_synced & ~core_in_reset;
  assign performed = answered & ~command_refused;
  assign window_read_done = performed & command_window & (command_opcode[1:0] == 2'd2);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      command_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (to_core) begin
            access_state <= ACCESS_WAIT_CHANNEL;
          end else if (start) begin
            access_state <= ACCESS_DONE;
            reg_ack <= 1'b1;
          end
        end
        // a request waits until the answer to the one before has gone
        ACCESS_WAIT_CHANNEL: begin
          if (core_in_reset) begin
            access_state <= ACCESS_DONE;
            reg_ack <= 1'b1;
          end else if (!ack_synced) begin
            access_state <= ACCESS_WAIT_CORE;
            command_request <= 1'b1;
          end
        end
        ACCESS_WAIT_CORE: begin
          if (core_in_reset || ack_synced) begin
            access_state <= ACCESS_DONE;
            command_request <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        ACCESS_DONE: begin
          if (!reg_req) begin
            access_state <= ACCESS_IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  // request fields stay put while the request is up
  logic request_clock;

  acm_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (to_core & reset_n),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    command_window <= reg_addr == ADDRESS_WINDOW_CMD;
    command_opcode <= reg_wdata[2:0];
  end

  // sticky refusals
  logic command_refused_sticky;
  logic window_refused_sticky;
  logic core_refused;

  assign core_refused = abandoned | (answered & command_refused);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_refused_sticky <= 1'b0;
      window_refused_sticky <= 1'b0;
    end else begin
      if (write_start && reg_addr == ADDRESS_STATUS && reg_wdata[8]) begin
        command_refused_sticky <= 1'b0;
      end else if (core_refused && !command_window) begin
        command_refused_sticky <= 1'b1;
      end
      if (write_start && reg_addr == ADDRESS_STATUS && reg_wdata[9]) begin
        window_refused_sticky <= 1'b0;
      end else if (core_refused && command_window) begin
        window_refused_sticky <= 1'b1;
      end
    end
  end

  // configuration registers keep their values through a reset of this domain, so their gates stay shut in it
  logic band_write;
  logic strip_write;
  logic length_write;
  logic shift_write;
  logic band_clock;
  logic strip_clock;
  logic length_clock;
  logic shift_clock;

  assign band_write = write_start & reg_addr == ADDRESS_BAND & reset_n;
  assign strip_write = write_start & reg_addr == ADDRESS_STRIP & reset_n;
  assign length_write = write_start & reg_addr == ADDRESS_LENGTH & reset_n;
  assign shift_write = write_start & reg_addr == ADDRESS_SHIFT & reset_n;

  acm_clock_gate u_band_gate (
    .clock       (clock),
    .enable      (band_write),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (band_clock)
  );

  always_ff @(posedge band_clock) begin
    band <= reg_wdata[2:0];
  end

  acm_clock_gate u_strip_gate (
    .clock       (clock),
    .enable      (strip_write),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (strip_clock)
  );

  always_ff @(posedge strip_clock) begin
    strip <= reg_wdata[3:0];
  end

  acm_clock_gate u_length_gate (
    .clock       (clock),
    .enable      (length_write),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (length_clock)
  );

  always_ff @(posedge length_clock) begin
    length <= reg_wdata[11:0];
  end

  acm_clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (shift_write),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift <= reg_wdata[4:0];
  end

  // window address, stepped after each performed operation
  logic       window_address_write;
  logic       window_address_step;
  logic       window_address_clock;

  assign window_address_write = write_start & reg_addr == ADDRESS_WINDOW_ADDR & reset_n;
  assign window_address_step = performed & command_window & reset_n;

  acm_clock_gate u_window_address_gate (
    .clock       (clock),
    .enable      (window_address_write | window_address_step),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (window_address_clock)
  );

  always_ff @(posedge window_address_clock) begin
    if (window_address_step) begin
      window_address <= window_address + 8'd1;
    end else begin
      window_address <= reg_wdata[7:0];
      window_select <= reg_wdata[8];
    end
  end

  // window data words
  for (genvar word = 0; word < 4; word++) begin : g_window_data
    logic        data_write;
    logic        data_clock;
    logic [31:0] value;

    assign data_write = write_start & reg_addr == ADDRESS_WINDOW_DATA0 + 8'(word) & reset_n;

    acm_clock_gate u_data_gate (
      .clock       (clock),
      .enable      (data_write | (window_read_done & reset_n)),
      .reset_n     (1'b1),
      .scan_en     (scan_en),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (window_read_done) begin
        value <= window_read_hold[32*word+:32];
      end else begin
        value <= reg_wdata;
      end
    end

    assign window_data[32*word+:32] = value;
  end

  // issue span, taken on the rising request
  logic [15:0] span;
  logic        span_take;
  logic        span_clock;

  assign span_take = span_request_synced & ~span_ack & reset_n;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      span_ack <= 1'b0;
    end else begin
      span_ack <= span_request_synced;
    end
  end

  acm_clock_gate u_span_gate (
    .clock       (clock),
    .enable      (span_take),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (span_clock)
  );

  always_ff @(posedge span_clock) begin
    span <= span_hold;
  end

  // read data
  logic [31:0] read_value;
  logic [7:0]  core_bits;
  logic        read_clock;

  // bit 3 of STATUS is unused
  assign core_bits = {status_synced[6:3], 1'b0, status_synced[2:0]};

  always_comb begin
    case (reg_addr)
      ADDRESS_INFO: read_value = {VERSION, 8'd0, LANE_COUNT};
      ADDRESS_STATUS: read_value = {21'd0, core_in_reset, window_refused_sticky, command_refused_sticky, core_bits};
      ADDRESS_SPAN: read_value = {16'd0, span};
      ADDRESS_BAND: read_value = {29'd0, band};
      ADDRESS_STRIP: read_value = {28'd0, strip};
      ADDRESS_LENGTH: read_value = {20'd0, length};
      ADDRESS_SHIFT: read_value = {27'd0, shift};
      ADDRESS_WINDOW_ADDR: read_value = {23'd0, window_select, window_address};
      ADDRESS_WINDOW_DATA0: read_value = window_data[31:0];
      ADDRESS_WINDOW_DATA1: read_value = window_data[63:32];
      ADDRESS_WINDOW_DATA2: read_value = window_data[95:64];
      ADDRESS_WINDOW_DATA3: read_value = window_data[127:96];
      default: read_value = 32'd0;
    endcase
  end

  acm_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_start),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    reg_rdata <= read_value;
  end

endmodule
