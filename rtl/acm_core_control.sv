module acm_core_control (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         command_request,
  input  logic         command_window,
  input  logic [2:0]   command_opcode,
  input  logic         window_select,
  input  logic [127:0] window_data,
  input  logic [2:0]   config_band,
  input  logic [3:0]   config_strip,
  input  logic [11:0]  config_length,
  input  logic [4:0]   config_shift,
  output logic         command_ack,
  output logic         command_refused,
  output logic [127:0] window_read_hold,

  output logic         status_busy,
  output logic [1:0]   status_operation,
  output logic         status_integration_complete,
  output logic         status_framing_error,
  output logic         status_overrun,
  output logic         status_aborted,

  output logic         span_request,
  output logic [15:0]  span_hold,
  input  logic         span_ack,

  output logic         integrate_start,
  output logic         integrator_abort,
  output logic [2:0]   band,
  output logic [3:0]   strip,
  output logic [11:0]  length_minus_one,
  output logic [4:0]   shift,
  input  logic         integrate_done,
  input  logic         framing_error,
  input  logic         overrun,
  input  logic         span_valid,
  input  logic [15:0]  span_cycles,
  input  logic         integrating,

  output logic         solve_start,
  output logic         readout_start,
  output logic         calibrator_abort,
  input  logic         solve_done,
  input  logic         readout_done,

  output logic         window_request,
  output logic         window_write,
  output logic [127:0] window_write_data,
  input  logic         window_done,
  input  logic [127:0] window_read_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] INTEGRATE = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;
  localparam logic [1:0] READOUT = 2'd3;

  localparam logic [2:0] OPCODE_INTEGRATE = 3'd1;
  localparam logic [2:0] OPCODE_SOLVE = 3'd2;
  localparam logic [2:0] OPCODE_READOUT = 3'd3;
  localparam logic [2:0] OPCODE_ABORT = 3'd4;
  localparam logic [1:0] WINDOW_WRITE = 2'd1;

  // request edge detection
  logic request_synced;
  logic request_previous;
  logic window_pending;
  logic take;

  acm_sync u_request_sync (
    .clock    (clock),
    .data_in  (command_request),
    .data_out (request_synced)
  );

  assign take = request_synced & ~request_previous;

  // the detector starts at 1 so that a request left high across a reset is not taken
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  // command decode
  logic [1:0] operation;
  logic       aborting;
  logic       finishing;
  logic       take_command;
  logic       take_window;
  logic       start_integrate;
  logic       start_solve;
  logic       start_readout;
  logic       start_any;
  logic       abort_accepted;
  logic       window_conflict;
  logic       window_accepted;
  logic       refuse;

  assign finishing = (operation == INTEGRATE & integrate_done & ~aborting)
                   | (operation == SOLVE & solve_done)
                   | (operation == READOUT & readout_done);

  assign take_command = take & ~command_window;
  assign take_window = take & command_window;

  assign start_integrate = take_command & (command_opcode == OPCODE_INTEGRATE) & (operation == IDLE);
  assign start_solve = take_command & (command_opcode == OPCODE_SOLVE) & (operation == IDLE);
  assign start_readout = take_command & (command_opcode == OPCODE_READOUT) & (operation == IDLE);
  assign start_any = start_integrate | start_solve | start_readout;
  assign abort_accepted = take_command & (command_opcode == OPCODE_ABORT) & (operation != IDLE) & ~finishing;

  assign window_conflict = (operation == SOLVE) | (operation == READOUT & window_select);
  assign window_accepted = take_window & ~window_conflict;

  always_comb begin
    refuse = 1'b0;
    if (take_window) begin
      refuse = window_conflict;
    end else if (take_command) begin
      case (command_opcode)
        OPCODE_INTEGRATE, OPCODE_SOLVE, OPCODE_READOUT: refuse = operation != IDLE;
        OPCODE_ABORT: refuse = 1'b0;
        default: refuse = 1'b1;
      endcase
    end
  end

  // operation state
  logic [1:0] next_operation;

  always_comb begin
    next_operation = operation;
    case (operation)
      IDLE: begin
        if (start_integrate) begin
          next_operation = INTEGRATE;
        end else if (start_solve) begin
          next_operation = SOLVE;
        end else if (start_readout) begin
          next_operation = READOUT;
        end
      end
      INTEGRATE: begin
        // after an abort the integrator signals the end only by dropping integrating
        if (aborting) begin
          if (!integrating) begin
            next_operation = IDLE;
          end
        end else if (integrate_done) begin
          next_operation = IDLE;
        end
      end
      SOLVE: begin
        if (solve_done) begin
          next_operation = IDLE;
        end
      end
      READOUT: begin
        if (readout_done) begin
          next_operation = IDLE;
        end
      end
      default: next_operation = IDLE;
    endcase
  end

  assign status_operation = operation;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operation <= IDLE;
      status_busy <= 1'b0;
      aborting <= 1'b0;
    end else begin
      operation <= next_operation;
      status_busy <= next_operation != IDLE;
      aborting <= (aborting | abort_accepted) & (next_operation != IDLE);
    end
  end

  // unit control pulses
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      integrate_start <= 1'b0;
      solve_start <= 1'b0;
      readout_start <= 1'b0;
      integrator_abort <= 1'b0;
      calibrator_abort <= 1'b0;
      window_request <= 1'b0;
    end else begin
      integrate_start <= start_integrate;
      solve_start <= start_solve;
      readout_start <= start_readout;
      integrator_abort <= abort_accepted & (operation == INTEGRATE);
      calibrator_abort <= abort_accepted & (operation != INTEGRATE);
      window_request <= window_accepted;
    end
  end

  // integration status, cleared by each integrate
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_integration_complete <= 1'b0;
      status_framing_error <= 1'b0;
      status_overrun <= 1'b0;
      status_aborted <= 1'b0;
    end else if (start_integrate) begin
      status_integration_complete <= 1'b0;
      status_framing_error <= 1'b0;
      status_overrun <= 1'b0;
      status_aborted <= 1'b0;
    end else begin
      status_integration_complete <= status_integration_complete | (operation == INTEGRATE & integrate_done & ~aborting);
      status_framing_error <= status_framing_error | framing_error;
      status_overrun <= status_overrun | overrun;
      status_aborted <= status_aborted | (abort_accepted & operation == INTEGRATE);
    end
  end

  // configuration latched at start
  logic config_clock;

  acm_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (start_any),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    band <= config_band;
    strip <= config_strip;
    length_minus_one <= config_length;
    shift <= config_shift;
  end

  // window operation
  always_ff @(posedge clock) begin
    if (take_window) begin
      window_write <= command_opcode[1:0] == WINDOW_WRITE;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window_pending <= 1'b0;
    end else begin
      window_pending <= window_accepted | (window_pending & ~window_done);
    end
  end

  // the memory's input register also loads on pass reads, so the word from the register port is
  // let through only while a window operation is pending, where the synchronized request qualifies it
  assign window_write_data = window_data & {128{window_pending}};

  // the holding registers that cross to cfg_clk keep their gates shut in reset, because a reset
  // edge must not change a word that the register port may be sampling
  logic hold_clock;

  acm_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (window_pending & window_done & ~window_write),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    window_read_hold <= window_read_data;
  end

  // answer to the register port
  logic answer_now;

  assign answer_now = (take & ~window_accepted) | (window_pending & window_done);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= answer_now | (command_ack & request_synced);
    end
  end

  always_ff @(posedge clock) begin
    if (answer_now && reset_n) begin
      command_refused <= refuse & take;
    end
  end

  // issue span handshake
  logic        span_ack_synced;
  logic        span_pending;
  logic        span_send;
  logic [15:0] span_latest;
  logic        latest_clock;
  logic        send_clock;

  acm_sync u_span_ack_sync (
    .clock    (clock),
    .data_in  (span_ack),
    .data_out (span_ack_synced)
  );

  assign span_send = span_pending & ~span_request & ~span_ack_synced;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      span_pending <= 1'b0;
      span_request <= 1'b0;
    end else begin
      span_pending <= span_valid | (span_pending & ~span_send);
      span_request <= span_send | (span_request & ~span_ack_synced);
    end
  end

  acm_clock_gate u_latest_gate (
    .clock       (clock),
    .enable      (span_valid),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (latest_clock)
  );

  always_ff @(posedge latest_clock) begin
    span_latest <= span_cycles;
  end

  acm_clock_gate u_send_gate (
    .clock       (clock),
    .enable      (span_send),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (send_clock)
  );

  always_ff @(posedge send_clock) begin
    span_hold <= span_latest;
  end

endmodule
