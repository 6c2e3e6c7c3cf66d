module acm_capture (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_band,
  input  logic         beat_sos,
  input  logic         beat_valid,
  input  logic         integrate_start,
  input  logic         abort,
  input  logic [2:0]   band,
  input  logic [11:0]  length_minus_one,
  input  logic         lanes_busy,
  output logic [1:0]   write_request,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         block_ready,
  output logic         block_first,
  output logic         block_last,
  output logic         block_buffer,
  output logic         framing_error,
  output logic         overrun
);

  logic        capturing;
  logic        in_sample;
  logic [6:0]  beat_count;
  logic [2:0]  sample_index;
  logic        fill_select;
  logic [11:0] blocks_handed;
  logic        long_reported;
  logic        waiting;

  // beat classification
  logic take;
  logic starts;
  logic continues;
  logic extra;
  logic short_end;
  logic block_complete;
  logic write_word;
  logic lanes_taken;
  logic handover;
  logic hand_waiting;
  logic drop;
  logic write_select;
  logic last_block;

  assign take = capturing & ~abort & beat_valid & (beat_band == band);
  assign starts = take & beat_sos;
  assign continues = take & ~beat_sos & in_sample & ~beat_count[6];
  assign extra = take & ~beat_sos & in_sample & beat_count[6];
  assign short_end = starts & in_sample & ~beat_count[6];
  assign block_complete = (sample_index == 3'd7) & ((continues & (beat_count == 7'd63)) | short_end);
  assign write_word = continues & beat_count[0];

  // a full buffer waits for the lanes, and is dropped only when the next block has a word for it
  assign lanes_taken = lanes_busy | block_ready;
  assign hand_waiting = waiting & ~abort & ~lanes_taken;
  assign handover = (block_complete & ~lanes_taken) | hand_waiting;
  assign drop = waiting & lanes_taken & (write_word | block_complete);
  assign last_block = (blocks_handed == length_minus_one);

  // even beats wait for their odd partner
  logic        hold_clock;
  logic [63:0] hold;

  acm_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (starts | (continues & ~beat_count[0])),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= beat_data;
  end

  // a word arriving as the waiting buffer is handed over goes to the buffer that the lanes have just freed
  assign write_select = fill_select ^ hand_waiting;
  assign write_request[0] = write_word & ~write_select;
  assign write_request[1] = write_word & write_select;
  assign write_address = {sample_index, beat_count[5:1]};
  assign write_data = {beat_data, hold};

  // beat and sample counters
  logic count_clock;

  acm_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (starts | continues),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (starts) begin
      beat_count <= 7'd1;
      sample_index <= in_sample ? sample_index + 3'd1 : 3'd0;
    end else begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // blocks are counted a cycle late to keep the increment off the beat path, which is safe
  // because blocks are hundreds of cycles apart
  logic block_clock;

  acm_clock_gate u_block_gate (
    .clock       (clock),
    .enable      (integrate_start | block_ready),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (integrate_start) begin
      blocks_handed <= 12'd0;
    end else begin
      blocks_handed <= blocks_handed + 12'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capturing <= 1'b0;
      in_sample <= 1'b0;
      fill_select <= 1'b0;
      long_reported <= 1'b0;
      waiting <= 1'b0;
      block_ready <= 1'b0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      block_buffer <= 1'b0;
      framing_error <= 1'b0;
      overrun <= 1'b0;
    end else begin
      block_ready <= handover;
      block_first <= (blocks_handed == 12'd0);
      block_last <= last_block;
      block_buffer <= fill_select;
      framing_error <= short_end | (extra & ~long_reported);
      overrun <= drop;

      if (integrate_start) begin
        capturing <= 1'b1;
        in_sample <= 1'b0;
        waiting <= 1'b0;
      end else if (abort) begin
        capturing <= 1'b0;
        in_sample <= 1'b0;
        waiting <= 1'b0;
      end else begin
        if (starts) begin
          in_sample <= 1'b1;
          long_reported <= 1'b0;
        end
        if (extra) begin
          long_reported <= 1'b1;
        end

        // a dropped block is refilled in the same buffer
        if (handover) begin
          fill_select <= ~fill_select;
          waiting <= 1'b0;
        end else if (block_complete) begin
          waiting <= 1'b1;
        end else if (drop) begin
          waiting <= 1'b0;
        end

        // the last block stops the capture once it is complete, even while it waits
        if (block_complete && last_block) begin
          capturing <= 1'b0;
          in_sample <= 1'b0;
        end
      end
    end
  end

endmodule
