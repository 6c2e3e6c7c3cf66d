module acm_integrator #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_band,
  input  logic         beat_sos,
  input  logic         beat_valid,
  input  logic         integrate_start,
  input  logic         abort,
  input  logic [2:0]   band,
  input  logic [3:0]   strip,
  input  logic [11:0]  length_minus_one,
  output logic         integrate_done,
  output logic         framing_error,
  output logic         overrun,
  output logic         span_valid,
  output logic [15:0]  span_cycles,
  output logic         integrating,
  input  logic [3:0]   bank_read_request,
  input  logic [7:0]   bank_read_address [4],
  output logic [127:0] bank_read_data [4],
  output logic [3:0]   bank_read_valid
);

  // capture
  logic [1:0]   store_write;
  logic [7:0]   store_write_address;
  logic [127:0] store_write_data;
  logic         block_ready;
  logic         block_first;
  logic         block_last;
  logic         block_buffer;
  logic         sequencer_busy;

  acm_capture u_capture (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .beat_data        (beat_data),
    .beat_band        (beat_band),
    .beat_sos         (beat_sos),
    .beat_valid       (beat_valid),
    .integrate_start  (integrate_start),
    .abort            (abort),
    .band             (band),
    .length_minus_one (length_minus_one),
    .lanes_busy       (sequencer_busy),
    .write_request    (store_write),
    .write_address    (store_write_address),
    .write_data       (store_write_data),
    .block_ready      (block_ready),
    .block_first      (block_first),
    .block_last       (block_last),
    .block_buffer     (block_buffer),
    .framing_error    (framing_error),
    .overrun          (overrun)
  );

  // integration state
  logic running;
  logic aborting;
  logic final_pass;
  logic read_select;
  logic pass_done;
  logic banks_busy;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      aborting <= 1'b0;
      final_pass <= 1'b0;
      read_select <= 1'b0;
      integrate_done <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      integrate_done <= running & ~aborting & ~abort & pass_done & final_pass;
      span_valid <= running & ~aborting & ~abort & pass_done;
      if (block_ready) begin
        final_pass <= block_last;
        read_select <= block_buffer;
      end
      if (integrate_start) begin
        running <= 1'b1;
        aborting <= 1'b0;
        final_pass <= 1'b0;
      end else if (abort && running) begin
        aborting <= 1'b1;
      end else if (aborting && !banks_busy) begin
        running <= 1'b0;
        aborting <= 1'b0;
      end else if (pass_done && final_pass) begin
        running <= 1'b0;
      end
    end
  end

  // the bank port is handed to the calibrator only once every bank update has landed
  assign integrating = integrate_start | running;

  // sample store, double-buffered
  logic [1:0]   store_read;
  logic [127:0] store_data [2];
  logic [1:0]   store_valid;
  logic         read_request;
  logic [7:0]   read_address;
  logic [127:0] direct;
  logic         direct_valid;

  assign store_read[0] = read_request & ~read_select;
  assign store_read[1] = read_request & read_select;

  acm_sample_store u_store0 (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write_request (store_write[0]),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_request  (store_read[0]),
    .read_address  (read_address),
    .read_data     (store_data[0]),
    .read_valid    (store_valid[0])
  );

  acm_sample_store u_store1 (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write_request (store_write[1]),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_request  (store_read[1]),
    .read_address  (read_address),
    .read_data     (store_data[1]),
    .read_valid    (store_valid[1])
  );

  assign direct = read_select ? store_data[1] : store_data[0];
  assign direct_valid = read_select ? store_valid[1] : store_valid[0];

  // pass sequencer
  logic                  tile_enable;
  logic [1:0]            tile_load;
  logic                  lane_enable;
  logic                  lane_restart;
  logic [LANES-1:0][1:0] row_source;
  logic [LANES-1:0][2:0] row_element;
  logic [LANES-1:0][1:0] column_source;
  logic [LANES-1:0][2:0] column_element;
  logic                  dump_valid;
  logic                  dump_first_block;
  logic [9:0]            dump_first_word;
  logic                  dump_first_continued;
  logic [LANES-1:0][2:0] dump_word_offset;
  logic [LANES-1:0][1:0] dump_field;
  logic [LANES-1:0]      dump_cross;
  logic [LANES-1:0]      dump_active;

  acm_pass_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .start                (block_ready),
    .first_block          (block_first),
    .abort                (abort),
    .strip                (strip),
    .banks_busy           (banks_busy),
    .busy                 (sequencer_busy),
    .pass_done            (pass_done),
    .span_cycles          (span_cycles),
    .read_request         (read_request),
    .read_address         (read_address),
    .tile_enable          (tile_enable),
    .tile_load            (tile_load),
    .lane_enable          (lane_enable),
    .lane_restart         (lane_restart),
    .row_source           (row_source),
    .row_element          (row_element),
    .column_source        (column_source),
    .column_element       (column_element),
    .dump_valid           (dump_valid),
    .dump_first_block     (dump_first_block),
    .dump_first_word      (dump_first_word),
    .dump_first_continued (dump_first_continued),
    .dump_word_offset     (dump_word_offset),
    .dump_field           (dump_field),
    .dump_cross           (dump_cross),
    .dump_active          (dump_active)
  );

  // operand tiles
  logic [127:0] head_a;
  logic [127:0] head_b;
  logic [127:0] head_c;

  acm_operand_tiles u_tiles (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .enable       (tile_enable),
    .load         (tile_load),
    .direct       (direct),
    .direct_valid (direct_valid),
    .head_a       (head_a),
    .head_b       (head_b),
    .head_c       (head_c)
  );

  // lanes
  logic [LANES-1:0][19:0] lane_real;
  logic [LANES-1:0][19:0] lane_imaginary;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acm_lane u_lane (
      .clock          (core_clk),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .enable         (lane_enable),
      .tile_a         (head_a),
      .tile_b         (head_b),
      .tile_c         (head_c),
      .direct         (direct),
      .row_source     (row_source[lane]),
      .row_element    (row_element[lane]),
      .column_source  (column_source[lane]),
      .column_element (column_element[lane]),
      .restart        (lane_restart),
      .real_sum       (lane_real[lane]),
      .imaginary_sum  (lane_imaginary[lane])
    );
  end

  // crossbar
  // a slot of up to eight lanes spans at most four words, one to each bank, while more lanes
  // can reach five words and so put two in one bank
  localparam int BANK_WORDS = (LANES > 8) ? 2 : 1;

  logic [3:0]                       bank_load;
  logic [3:0][BANK_WORDS-1:0]       entry_valid;
  logic [3:0][BANK_WORDS-1:0]       entry_zero;
  logic [3:0][7:0]                  bank_address;
  logic [3:0][BANK_WORDS-1:0][79:0] addend;

  acm_crossbar #(
    .LANES (LANES),
    .WORDS (BANK_WORDS)
  ) u_crossbar (
    .lane_real       (lane_real),
    .lane_imaginary  (lane_imaginary),
    .dump_valid      (dump_valid),
    .first_block     (dump_first_block),
    .first_word      (dump_first_word),
    .first_continued (dump_first_continued),
    .word_offset     (dump_word_offset),
    .field           (dump_field),
    .cross_entry     (dump_cross),
    .active          (dump_active),
    .bank_load       (bank_load),
    .entry_valid     (entry_valid),
    .entry_zero      (entry_zero),
    .bank_address    (bank_address),
    .addend          (addend)
  );

  // accumulator banks
  logic [3:0] bank_busy;
  logic [3:0] bank_valid;

  acm_bank #(
    .WORDS (BANK_WORDS)
  ) u_bank0 (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .integrating  (running),
    .load         (bank_load[0]),
    .entry_valid  (entry_valid[0]),
    .entry_zero   (entry_zero[0]),
    .address      (bank_address[0]),
    .addend       (addend[0]),
    .busy         (bank_busy[0]),
    .read_request (bank_read_request[0]),
    .read_address (bank_read_address[0]),
    .read_data    (bank_read_data[0]),
    .read_valid   (bank_valid[0])
  );

  acm_bank #(
    .WORDS (BANK_WORDS)
  ) u_bank1 (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .integrating  (running),
    .load         (bank_load[1]),
    .entry_valid  (entry_valid[1]),
    .entry_zero   (entry_zero[1]),
    .address      (bank_address[1]),
    .addend       (addend[1]),
    .busy         (bank_busy[1]),
    .read_request (bank_read_request[1]),
    .read_address (bank_read_address[1]),
    .read_data    (bank_read_data[1]),
    .read_valid   (bank_valid[1])
  );

  acm_bank #(
    .WORDS (BANK_WORDS)
  ) u_bank2 (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .integrating  (running),
    .load         (bank_load[2]),
    .entry_valid  (entry_valid[2]),
    .entry_zero   (entry_zero[2]),
    .address      (bank_address[2]),
    .addend       (addend[2]),
    .busy         (bank_busy[2]),
    .read_request (bank_read_request[2]),
    .read_address (bank_read_address[2]),
    .read_data    (bank_read_data[2]),
    .read_valid   (bank_valid[2])
  );

  acm_bank #(
    .WORDS (BANK_WORDS)
  ) u_bank3 (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .integrating  (running),
    .load         (bank_load[3]),
    .entry_valid  (entry_valid[3]),
    .entry_zero   (entry_zero[3]),
    .address      (bank_address[3]),
    .addend       (addend[3]),
    .busy         (bank_busy[3]),
    .read_request (bank_read_request[3]),
    .read_address (bank_read_address[3]),
    .read_data    (bank_read_data[3]),
    .read_valid   (bank_valid[3])
  );

  assign banks_busy = |bank_busy;
  assign bank_read_valid = bank_valid & {4{~running}};

endmodule
