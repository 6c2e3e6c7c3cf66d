package acm_bench_pkg;

  import acm_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANDS = 5;
  localparam int SAMPLE_PERIOD = 320;
  localparam int RESET_CYCLES = 8;
  // the lanes are free this many cycles more than SPAN after a hand-over (interface, section Overrun)
  localparam int RELEASE_DELAY = 23;
  localparam int ABORT_BEATS = 32;

  localparam bit [7:0] ADDR_INFO = 8'h00;
  localparam bit [7:0] ADDR_STATUS = 8'h01;
  localparam bit [7:0] ADDR_SPAN = 8'h02;
  localparam bit [7:0] ADDR_BAND = 8'h04;
  localparam bit [7:0] ADDR_STRIP = 8'h05;
  localparam bit [7:0] ADDR_LENGTH = 8'h06;
  localparam bit [7:0] ADDR_SHIFT = 8'h07;
  localparam bit [7:0] ADDR_COMMAND = 8'h08;
  localparam bit [7:0] ADDR_WINDOW_ADDR = 8'h10;
  localparam bit [7:0] ADDR_WINDOW_DATA = 8'h11;
  localparam bit [7:0] ADDR_WINDOW_CMD = 8'h15;

  localparam int OP_INTEGRATE = 1;
  localparam int OP_SOLVE = 2;
  localparam int OP_READOUT = 3;
  localparam int OP_ABORT = 4;

  localparam int BUSY = 0;
  localparam int COMPLETE = 4;
  localparam int FRAMING = 5;
  localparam int OVERRUN = 6;
  localparam int ABORTED = 7;
  localparam int COMMAND_REFUSED = 8;
  localparam int WINDOW_REFUSED = 9;
  localparam int CORE_IN_RESET = 10;

  function automatic real core_period_ns();
    real period;
    period = 1.0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    return period;
  endfunction

  // cfg_clk may run faster than its real 10 ns, being asynchronous, except where the power activity is taken
  function automatic real cfg_period_ns();
    real period;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    period = (name == "workload" || name == "cfg_reset") ? 10.0 : 4.0;
    void'($value$plusargs("cfg_period_ns=%f", period));
    return period;
  endfunction

  class acm_bench;

    virtual acm_pins pins;

    function new(virtual acm_pins pins);
      this.pins = pins;
    endfunction

    // run settings

    string test_name = "workload";
    int seed = 0;
    int lanes = 0;
    int span = 0;
    int errors = 0;
    int max_errors = 5;
    longint core_cycle = 0;
    longint cfg_cycle = 0;
    bit core_checks = 1'b0;
    bit cfg_checks = 1'b0;
    acm_model model;

    // random numbers that do not depend on the simulator's own generator

    int unsigned random_state = 32'h2545f491;

    function automatic int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic void fail(string message);
      errors++;
      $display("BENCH ERROR %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    endfunction

    // sample stream

    bit band_enable [BANDS];
    bit band_hold [BANDS];
    bit band_active [BANDS];
    int band_beat [BANDS];
    int band_length [BANDS];
    int band_period [BANDS];
    longint band_next_start [BANDS];
    int band_capture_index [BANDS];
    sample_t band_sample [BANDS];
    int band_pointer = 0;
    bit pick_random = 1'b0;
    int idle_percent = 0;

    int capture_band = -1;
    bit capture_armed = 1'b0;
    sample_t captured [$];
    longint captured_end [$];
    int length_plan [int];
    int data_mode = 0;
    bit fixed_enable = 1'b0;
    int fixed_from [BLOCK_SAMPLES];
    sample_t fixed_table [BLOCK_SAMPLES];

    // directed cross entries, each formed in one captured sample with x_q = 1, and Z worked by hand for SHIFT 0
    typedef struct {
      int row;
      int column;
      int sample;
      bit [15:0] row_value;
      bit [31:0] expected;
    } directed_entry_t;

    directed_entry_t directed [$];
    bit [31:0] directed_gain [int];

    bit drops_planned = 1'b0;
    int block_plan [$];
    longint last_block_end = 0;

    logic [68:0] stream_history [3];
    int history_count = 0;

    function automatic bit [15:0] extreme_element();
      case (random32() % 8)
        0: return 16'h8080;
        1: return 16'h7f7f;
        2: return 16'h807f;
        3: return 16'h7f80;
        4: return 16'h0080;
        5: return 16'h8100;
        6: return 16'h0000;
        default: return 16'(random32());
      endcase
    endfunction

    function automatic sample_t make_sample(bit capture, int index);
      sample_t sample;
      int position;
      for (int e = 0; e < ELEMENTS; e++) begin
        sample[16*e +: 16] = (data_mode == 1) ? extreme_element() : 16'(random32());
      end
      if (capture && fixed_enable) begin
        position = index % BLOCK_SAMPLES;
        for (int e = fixed_from[position]; e < ELEMENTS; e++) begin
          sample[16*e +: 16] = fixed_table[position][16*e +: 16];
        end
      end
      if (capture && directed.size() != 0) begin
        foreach (directed_gain[e]) begin
          sample[16*e +: 16] = '0;
        end
        foreach (directed[d]) begin
          if (directed[d].sample == index) begin
            sample[16*directed[d].row +: 16] = directed[d].row_value;
            sample[16*directed[d].column +: 16] = 16'h0001;
          end
        end
      end
      return sample;
    endfunction

    // blocks that must be handed to the lanes wait until the previous pass is surely over
    function automatic bit pace_allows(int band);
      int index;
      int block;
      if (!capture_armed || band != capture_band) begin
        return 1'b1;
      end
      index = captured.size();
      block = index / BLOCK_SAMPLES;
      return index % BLOCK_SAMPLES != BLOCK_SAMPLES - 1 || block == 0
             || core_cycle + SAMPLE_BEATS >= last_block_end + span + 200;
    endfunction

    function automatic void start_sample(int band);
      int index;
      int length;
      index = -1;
      length = SAMPLE_BEATS;
      if (capture_armed && band == capture_band) begin
        index = captured.size();
        if (length_plan.exists(index)) begin
          length = length_plan[index];
        end
      end
      band_sample[band] = make_sample(index >= 0, index);
      if (index >= 0) begin
        captured.push_back(band_sample[band]);
        captured_end.push_back(-1);
      end

      // a short last sample ends its block only when the next sample starts
      if (index > 0 && index % BLOCK_SAMPLES == 0 && length_plan.exists(index - 1) && length_plan[index - 1] < SAMPLE_BEATS) begin
        last_block_end = core_cycle;
      end
      band_capture_index[band] = index;
      band_active[band] = 1'b1;
      band_beat[band] = 0;
      band_length[band] = length;
      if (band_next_start[band] < core_cycle) begin
        band_next_start[band] = core_cycle;
      end
      band_next_start[band] += band_period[band];
    endfunction

    function automatic void finish_sample(int band);
      int index;
      index = band_capture_index[band];
      if (index < 0) begin
        return;
      end
      captured_end[index] = core_cycle;
      if (index % BLOCK_SAMPLES == BLOCK_SAMPLES - 1) begin
        last_block_end = core_cycle;
      end
    endfunction

    // timed stream

    // the captured band sends whole samples from the cycles in timed_start, and the other bands share the rest
    // of each period, one sample each
    bit timed_stream = 1'b0;
    bit timed_others = 1'b0;
    longint timed_origin = 0;
    longint timed_start [$];
    int timed_next = 0;
    int timed_index = -1;
    longint timed_period = -1;
    int period_beats [BANDS];

    task automatic start_timed_stream(bit others);
      timed_start.delete();
      timed_next = 0;
      timed_origin = core_cycle + 1;
      timed_period = -1;
      timed_others = others;
      timed_stream = 1'b1;
    endtask

    task automatic stop_timed_stream();
      timed_stream = 1'b0;
      timed_start.delete();
      timed_next = 0;
    endtask

    function automatic longint period_start(longint period);
      return timed_origin + period * SAMPLE_PERIOD;
    endfunction

    function automatic bit [68:0] timed_beat();
      int beat;
      int chosen;
      longint period;
      bit [63:0] data;

      // captured band
      if (timed_next < timed_start.size() && core_cycle >= timed_start[timed_next]) begin
        beat = int'(core_cycle - timed_start[timed_next]);
        if (beat == 0) begin
          timed_index = capture_armed ? captured.size() : -1;
          band_sample[capture_band] = make_sample(timed_index >= 0, timed_index);
          if (timed_index >= 0) begin
            captured.push_back(band_sample[capture_band]);
            captured_end.push_back(-1);
          end
        end
        if (beat == SAMPLE_BEATS - 1) begin
          if (timed_index >= 0) begin
            captured_end[timed_index] = core_cycle;
          end
          timed_next++;
        end
        return {1'b1, beat == 0, 3'(capture_band), band_sample[capture_band][64*beat +: 64]};
      end

      // other bands
      period = (core_cycle - timed_origin) / SAMPLE_PERIOD;
      if (period != timed_period) begin
        timed_period = period;
        foreach (period_beats[b]) begin
          period_beats[b] = 0;
        end
      end
      chosen = -1;
      for (int step = 0; step < BANDS && timed_others && chosen < 0; step++) begin
        if ((band_pointer + step) % BANDS != capture_band && period_beats[(band_pointer + step) % BANDS] < SAMPLE_BEATS) begin
          chosen = (band_pointer + step) % BANDS;
        end
      end
      if (chosen < 0) begin
        return {1'b0, 1'(random32()), 3'(random32()), random32(), random32()};
      end
      band_pointer = (chosen + 1) % BANDS;
      if (period_beats[chosen] == 0) begin
        band_sample[chosen] = make_sample(1'b0, 0);
      end
      data = band_sample[chosen][64*period_beats[chosen] +: 64];
      period_beats[chosen]++;
      return {1'b1, period_beats[chosen] == 1, 3'(chosen), data};
    endfunction

    function automatic bit [68:0] next_beat();
      int candidates [$];
      int chosen;
      bit [63:0] data;
      if (timed_stream) begin
        return timed_beat();
      end
      for (int b = 0; b < BANDS; b++) begin
        if (band_enable[b] && !band_active[b] && !band_hold[b] && core_cycle >= band_next_start[b] && pace_allows(b)) begin
          start_sample(b);
        end
      end
      for (int b = 0; b < BANDS; b++) begin
        if (band_active[b]) begin
          candidates.push_back(b);
        end
      end
      if (candidates.size() == 0 || random_range(0, 99) < idle_percent) begin
        return {1'b0, 1'(random32()), 3'(random32()), random32(), random32()};
      end
      if (pick_random) begin
        chosen = candidates[random32() % candidates.size()];
      end else begin
        chosen = -1;
        for (int step = 0; step < BANDS && chosen < 0; step++) begin
          if (band_active[(band_pointer + step) % BANDS]) begin
            chosen = (band_pointer + step) % BANDS;
          end
        end
        band_pointer = (chosen + 1) % BANDS;
      end
      if (band_beat[chosen] < SAMPLE_BEATS) begin
        data = band_sample[chosen][64*band_beat[chosen] +: 64];
      end else begin
        data = {random32(), random32()};
      end
      band_beat[chosen]++;
      if (band_beat[chosen] == band_length[chosen]) begin
        band_active[chosen] = 1'b0;
        finish_sample(chosen);
      end
      return {1'b1, band_beat[chosen] == 1, 3'(chosen), data};
    endfunction

    function automatic void check_stream();
      logic [68:0] seen;
      seen = {pins.stream_out_valid, pins.stream_out_sos, pins.stream_out_band, pins.stream_out_data};
      if (history_count >= 3 && seen !== stream_history[2]) begin
        fail($sformatf("stream_out: expected %h, seen %h", stream_history[2], seen));
      end
    endfunction

    // result port

    int ready_mode = 0;
    int ready_low_percent = 30;
    int stall_left = 0;

    bit result_previous_valid = 1'b0;
    bit result_previous_transfer = 1'b0;
    logic [63:0] result_previous_data = '0;
    logic result_previous_last = 1'b0;
    bit result_seen_valid = 1'b0;

    int expect_state = 0;
    bit expect_values = 1'b0;
    string expect_name = "";
    int expect_total = 0;
    beat_t expect_queue [$];
    int beats_seen = 0;
    int beats_checked = 0;
    int beats_nonzero = 0;
    bit [63:0] beats_taken [$];
    int accesses = 0;

    function automatic bit next_ready();
      case (ready_mode)
        0: return 1'b1;
        1: return random_range(0, 99) >= ready_low_percent;
        2: return 1'b0;
        3: begin
          if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
          end
          if (random_range(0, 999) < 6) begin
            stall_left = random_range(20, 400);
          end
          return random_range(0, 99) >= ready_low_percent;
        end
        default: return core_cycle[0];
      endcase
    endfunction

    function automatic void check_result(bit ready_next);
      beat_t wanted;
      bit transfer;
      int number;
      if (pins.core_rst_n !== 1'b1) begin
        if (pins.res_valid !== 1'b0) begin
          fail($sformatf("res_valid is %b during core reset", pins.res_valid));
        end
        result_previous_valid = 1'b0;
        result_previous_transfer = 1'b0;
        return;
      end
      if (pins.res_valid !== 1'b0 && pins.res_valid !== 1'b1) begin
        fail("res_valid is unknown");
        return;
      end
      if (result_previous_valid && !result_previous_transfer) begin
        if (pins.res_valid !== 1'b1) begin
          fail("res_valid fell before its beat was accepted");
        end else if (pins.res_data !== result_previous_data || pins.res_last !== result_previous_last) begin
          fail($sformatf("res_data or res_last changed while stalled: expected %h/%b, seen %h/%b",
                         result_previous_data, result_previous_last, pins.res_data, pins.res_last));
        end
      end
      transfer = (pins.res_valid === 1'b1) && ready_next;
      if (pins.res_valid === 1'b1) begin
        result_seen_valid = 1'b1;
        if (expect_state == 0) begin
          fail($sformatf("res_valid high while no beat is expected (data %h)", pins.res_data));
        end else if (expect_queue.size() == 0) begin
          fail($sformatf("%s: res_valid high after the last beat (data %h)", expect_name, pins.res_data));
        end else if (transfer) begin
          number = expect_total - expect_queue.size();
          wanted = expect_queue.pop_front();
          beats_seen++;
          beats_taken.push_back(pins.res_data);
          if (expect_values) begin
            beats_checked++;
            beats_nonzero += (wanted.data != 0);
          end
          if (expect_values && pins.res_data !== wanted.data) begin
            fail($sformatf("%s beat %0d: expected %h, seen %h", expect_name, number, wanted.data, pins.res_data));
          end
          if (pins.res_last !== wanted.last) begin
            fail($sformatf("%s beat %0d: expected res_last %b, seen %b", expect_name, number, wanted.last, pins.res_last));
          end
        end
      end
      result_previous_valid = (pins.res_valid === 1'b1);
      result_previous_transfer = transfer;
      result_previous_data = pins.res_data;
      result_previous_last = pins.res_last;
    endfunction

    // one core_clk cycle, returning the stream beat and res_ready to drive next
    function bit [69:0] core_edge();
      bit [68:0] beat;
      bit ready_next;
      core_cycle++;
      check_stream();
      ready_next = next_ready();
      if (core_checks) begin
        check_result(ready_next);
      end
      beat = next_beat();
      stream_history[2] = stream_history[1];
      stream_history[1] = stream_history[0];
      stream_history[0] = beat;
      history_count++;
      return {ready_next, beat};
    endfunction

    // register port

    bit register_previous_ack = 1'b0;
    realtime ack_seen_time = 0.0;
    logic [31:0] register_previous_data = '0;

    function void cfg_edge();
      cfg_cycle++;
      if (cfg_checks) begin
        if (pins.cfg_rst_n !== 1'b1) begin
          if (pins.reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack is %b during cfg reset", pins.reg_ack));
          end
          register_previous_ack = 1'b0;
        end else if (pins.reg_ack !== 1'b0 && pins.reg_ack !== 1'b1) begin
          fail("reg_ack is unknown");
        end else begin
          if (pins.reg_ack === 1'b1 && !register_previous_ack && pins.reg_req !== 1'b1) begin
            fail("reg_ack rose without a request");
          end
          if (pins.reg_ack === 1'b0 && register_previous_ack && pins.reg_req === 1'b1) begin
            fail("reg_ack fell while reg_req was held");
          end
          if (pins.reg_ack === 1'b1 && register_previous_ack && pins.reg_req === 1'b1 && pins.reg_write === 1'b0
              && pins.reg_rdata !== register_previous_data) begin
            fail($sformatf("reg_rdata changed while reg_ack was high: %h then %h", register_previous_data, pins.reg_rdata));
          end
          register_previous_ack = (pins.reg_ack === 1'b1);
          register_previous_data = pins.reg_rdata;
        end
      end
    endfunction

    task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                   output bit [31:0] read_data, output bit completed);
      int waited;
      completed = 1'b0;
      read_data = '0;
      @(negedge pins.cfg_clk);
      pins.reg_write <= write;
      pins.reg_addr <= address;
      pins.reg_wdata <= data;
      pins.reg_req <= 1'b1;
      waited = 0;
      do begin
        @(negedge pins.cfg_clk);
        if (pins.cfg_rst_n !== 1'b1) begin
          pins.reg_req <= 1'b0;
          return;
        end
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
          pins.reg_req <= 1'b0;
          return;
        end
      end while (pins.reg_ack !== 1'b1);
      ack_seen_time = $realtime;
      read_data = pins.reg_rdata;
      pins.reg_req <= 1'b0;
      pins.reg_write <= 1'(random32());
      pins.reg_addr <= 8'(random32());
      pins.reg_wdata <= random32();
      waited = 0;
      do begin
        @(negedge pins.cfg_clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("reg_ack stayed high after reg_req fell (address %h)", address));
          return;
        end
      end while (pins.reg_ack === 1'b1);
      completed = 1'b1;
      accesses++;
    endtask

    // an access that a cfg reset may cut short
    task automatic try_access(bit write, bit [7:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit completed;
      register_access(write, address, data, unused, completed);
    endtask

    task automatic write_register(bit [7:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit completed;
      register_access(1'b1, address, data, unused, completed);
      if (!completed) begin
        fail($sformatf("write of address %h did not complete", address));
      end
    endtask

    task automatic read_register(bit [7:0] address, output bit [31:0] data);
      bit completed;
      register_access(1'b0, address, '0, data, completed);
      if (!completed) begin
        fail($sformatf("read of address %h did not complete", address));
      end
    endtask

    task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("%s: address %h expected %h under mask %h, seen %h", what, address, value & mask, mask, data));
      end
    endtask

    bit [63:0] gain_limits [16];
    bit [127:0] model_limits [8];
    int probe_strips [3] = '{0, 7, 15};

    // register shadows

    bit [31:0] shadow [256];
    bit shadow_known [256];

    function automatic bit [31:0] register_mask(bit [7:0] address);
      case (address)
        ADDR_BAND: return 32'h7;
        ADDR_STRIP: return 32'hf;
        ADDR_LENGTH: return 32'hfff;
        ADDR_SHIFT: return 32'h1f;
        ADDR_WINDOW_ADDR: return 32'h1ff;
        ADDR_WINDOW_DATA, ADDR_WINDOW_DATA + 1, ADDR_WINDOW_DATA + 2, ADDR_WINDOW_DATA + 3: return 32'hffffffff;
        default: return 32'h0;
      endcase
    endfunction

    task automatic set_register(bit [7:0] address, bit [31:0] value);
      value = value & register_mask(address);
      if (!shadow_known[address] || shadow[address] != value) begin
        write_register(address, value);
        shadow[address] = value;
        shadow_known[address] = 1'b1;
      end
    endtask

    task automatic check_shadows(string what);
      bit [7:0] addresses [9];
      addresses = '{ADDR_BAND, ADDR_STRIP, ADDR_LENGTH, ADDR_SHIFT, ADDR_WINDOW_ADDR,
                    ADDR_WINDOW_DATA, ADDR_WINDOW_DATA + 1, ADDR_WINDOW_DATA + 2, ADDR_WINDOW_DATA + 3};
      foreach (addresses[i]) begin
        if (shadow_known[addresses[i]]) begin
          expect_register(addresses[i], 32'hffffffff, shadow[addresses[i]], what);
        end
      end
    endtask

    // status and commands

    task automatic read_status(output bit [31:0] status);
      read_register(ADDR_STATUS, status);
      if (status[31:11] != 0 || status[3] || (status[COMPLETE] && status[ABORTED])) begin
        fail($sformatf("STATUS %h is not a possible state", status));
      end
    endtask

    task automatic check_status(bit [31:0] status, bit [31:0] mask, bit [31:0] value, string what);
      if ((status & mask) !== (value & mask)) begin
        fail($sformatf("%s: STATUS expected %h under mask %h, seen %h", what, value & mask, mask, status));
      end
    endtask

    task automatic wait_idle(int limit, string what, output bit [31:0] status);
      int polls;
      polls = 0;
      read_status(status);
      while (status[BUSY] && errors == 0) begin
        repeat (4) @(negedge pins.cfg_clk);
        read_status(status);
        polls++;
        if (polls > limit) begin
          fail($sformatf("%s: busy did not fall", what));
          return;
        end
      end
    endtask

    task automatic wait_core_ready();
      bit [31:0] status;
      int polls;
      polls = 0;
      read_status(status);
      while (status[CORE_IN_RESET]) begin
        read_status(status);
        polls++;
        if (polls > 50) begin
          fail("core_in_reset did not fall");
          return;
        end
      end
      check_status(status, 32'h7ff, 32'h0, "idle after reset");
    endtask

    task automatic clear_refusals(bit [31:0] status);
      if (status[COMMAND_REFUSED] || status[WINDOW_REFUSED]) begin
        write_register(ADDR_STATUS, status & 32'h300);
        read_status(status);
        check_status(status, 32'h300, 32'h0, "refusal bits after write one to clear");
      end
    endtask

    task automatic issue_command(int opcode, bit refused, string what, output bit [31:0] status);
      write_register(ADDR_COMMAND, 32'(opcode));
      read_status(status);
      if (status[COMMAND_REFUSED] !== refused) begin
        fail($sformatf("%s: command_refused expected %b, seen %b", what, refused, status[COMMAND_REFUSED]));
      end
      clear_refusals(status);
    endtask

    task automatic refused_command(int opcode, string what);
      bit [31:0] status;
      issue_command(opcode, 1'b1, what, status);
    endtask

    // result expectations

    task automatic arm_result(string name, bit values);
      expect_queue = model.beats;
      expect_total = model.beats.size();
      expect_values = values;
      expect_name = name;
      beats_seen = 0;
      beats_taken.delete();
      result_seen_valid = 1'b0;
      expect_state = 1;
    endtask

    task automatic disarm_result();
      expect_state = 0;
      expect_queue.delete();
    endtask

    task automatic end_result(string what);
      if (expect_queue.size() != 0) begin
        fail($sformatf("%s: %0d beats missing when busy fell", what, expect_queue.size()));
      end
      disarm_result();
    endtask

    // window

    task automatic window_write(bit select, int address, bit [127:0] data);
      set_register(ADDR_WINDOW_ADDR, {select, 8'(address)});
      for (int i = 0; i < (select ? 2 : 4); i++) begin
        set_register(ADDR_WINDOW_DATA + 8'(i), data[32*i +: 32]);
      end
      write_register(ADDR_WINDOW_CMD, 32'h1);
      shadow[ADDR_WINDOW_ADDR] = {select, 8'(address + 1)};
      if (select) begin
        model.gains[address] = data[63:0];
      end else begin
        model.sky_model[address] = data;
      end
    endtask

    task automatic window_read(bit select, int address, output bit [127:0] data);
      bit [31:0] part_data;
      set_register(ADDR_WINDOW_ADDR, {select, 8'(address)});
      write_register(ADDR_WINDOW_CMD, 32'h2);
      shadow[ADDR_WINDOW_ADDR] = {select, 8'(address + 1)};
      data = '0;
      for (int i = 0; i < (select ? 2 : 4); i++) begin
        read_register(ADDR_WINDOW_DATA + 8'(i), part_data);
        data[32*i +: 32] = part_data;
        shadow[ADDR_WINDOW_DATA + i] = part_data;
      end
      if (select) begin
        shadow_known[ADDR_WINDOW_DATA + 2] = 1'b0;
        shadow_known[ADDR_WINDOW_DATA + 3] = 1'b0;
      end
    endtask

    task automatic window_check(bit select, int address, string what);
      bit [127:0] data;
      bit [127:0] wanted;
      window_read(select, address, data);
      wanted = select ? {64'h0, model.gains[address]} : model.sky_model[address];
      if (data !== wanted) begin
        fail($sformatf("%s: window read of %s word %0d expected %h, seen %h", what, select ? "gains" : "model",
                       address, wanted, data));
      end
    endtask

    // a refused window operation moves neither WINDOW_ADDR nor WINDOW_DATA
    task automatic window_refused(bit select, bit write, string what);
      bit [31:0] status;
      bit [8:0] address;
      address = {select, 8'(random32())};
      set_register(ADDR_WINDOW_ADDR, address);
      write_register(ADDR_WINDOW_CMD, write ? 32'h1 : 32'h2);
      read_status(status);
      if (status[WINDOW_REFUSED] !== 1'b1) begin
        fail($sformatf("%s: window_refused expected 1, seen 0", what));
      end
      expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, address, {what, ", WINDOW_ADDR"});
      if (!write) begin
        check_shadows({what, ", WINDOW_DATA"});
      end
      clear_refusals(status);
    endtask

    function automatic bit [63:0] random_gain();
      return {random32(), random32()};
    endfunction

    function automatic bit [127:0] random_model_word();
      return {random32(), random32(), random32(), random32()};
    endfunction

    task automatic load_gains(int kind);
      bit [31:0] status;
      for (int e = 0; e < ELEMENTS; e++) begin
        window_write(1'b1, e, {64'h0, (kind == 1) ? gain_limits[(e * 7 + e / 16) % 16] : random_gain()});
      end
      expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, 32'h100, "WINDOW_ADDR after gains load");
      read_status(status);
      check_status(status, 32'h200, 32'h0, "gains load");
    endtask

    task automatic load_model(int kind);
      bit [31:0] status;
      for (int m = 0; m < ELEMENTS; m++) begin
        window_write(1'b0, m, (kind == 1) ? model_limits[(m * 3 + m / 8) % 8] : random_model_word());
      end
      expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, 32'h000, "WINDOW_ADDR after model load");
      read_status(status);
      check_status(status, 32'h200, 32'h0, "model load");
    endtask

    // streams

    task automatic set_streams(int bands_on, int period, bit random_pick, int idle);
      for (int b = 0; b < BANDS; b++) begin
        band_enable[b] = (bands_on >> b) & 1;
        band_period[b] = period;
      end
      pick_random = random_pick;
      idle_percent = idle;
    endtask

    // with whole_samples clear, a sample already started runs on across the command, and its beats must be ignored
    bit whole_samples = 1'b1;

    task automatic hold_band(int band);
      band_hold[band] = 1'b1;
      while (band_active[band] && whole_samples) begin
        @(negedge pins.cfg_clk);
      end
    endtask

    // integration

    int integration_strip = 0;
    int integration_length = 0;
    bit banks_known = 1'b0;

    task automatic begin_integration(int band, int strip, int length_minus_one);
      bit [31:0] status;
      set_register(ADDR_BAND, band);
      set_register(ADDR_STRIP, strip);
      set_register(ADDR_LENGTH, length_minus_one);
      hold_band(band);
      captured.delete();
      captured_end.delete();
      capture_band = band;
      banks_known = 1'b0;
      issue_command(OP_INTEGRATE, 1'b0, "integrate", status);
      check_status(status, 32'hf7, 32'h3, "integrate taken");
      capture_armed = 1'b1;
      band_hold[band] = 1'b0;
      integration_strip = strip;
      integration_length = length_minus_one;
    endtask

    task automatic end_integration(bit framing, bit overrun);
      bit [31:0] status;
      int integrated;
      sample_t block [BLOCK_SAMPLES];
      wait_idle(2000, "integration", status);
      check_status(status, 32'hf7, (1 << COMPLETE) | (32'(framing) << FRAMING) | (32'(overrun) << OVERRUN), "integration done");
      capture_armed = 1'b0;
      integrated = 0;
      for (int b = 0; integrated <= integration_length; b++) begin
        if (drops_planned && (b >= block_plan.size() || block_plan[b] == 0)) begin
          continue;
        end
        if (captured.size() < BLOCK_SAMPLES * (b + 1) || captured_end[BLOCK_SAMPLES * b + BLOCK_SAMPLES - 1] < 0) begin
          fail($sformatf("integration done before block %0d had been sent", b));
          return;
        end
        for (int t = 0; t < BLOCK_SAMPLES; t++) begin
          block[t] = captured[BLOCK_SAMPLES * b + t];
        end
        model.integrate_block(integration_strip, block, integrated == 0);
        integrated++;
      end
      banks_known = 1'b1;
      expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after integration");
    endtask

    // solve and readout

    task automatic begin_solve();
      bit [31:0] status;
      if (banks_known) begin
        model.solve_sums(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
      end
      model.sums_beats();
      arm_result("sums", banks_known);
      issue_command(OP_SOLVE, 1'b0, "solve", status);
      check_status(status, 32'h7, 32'h5, "solve taken");
    endtask

    task automatic begin_readout();
      bit [31:0] status;
      model.readout_beats(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
      arm_result("readout", banks_known);
      issue_command(OP_READOUT, 1'b0, "readout", status);
      check_status(status, 32'h7, 32'h7, "readout taken");
    endtask

    task automatic end_output(string what);
      bit [31:0] status;
      wait_idle(2000, what, status);
      check_status(status, 32'h7, 32'h0, {what, " done"});
      end_result(what);
    endtask

    task automatic run_solve();
      begin_solve();
      end_output("solve");
    endtask

    task automatic run_readout();
      begin_readout();
      end_output("readout");
    endtask

    // resets

    task automatic assert_core_reset();
      @(posedge pins.core_clk);
      #(core_period_ns() / 4.0);
      pins.core_rst_n = 1'b0;
      #(0.01);
      if (pins.res_valid !== 1'b0) begin
        fail("res_valid did not fall at once with core_rst_n");
      end
      disarm_result();
      capture_armed = 1'b0;
    endtask

    task automatic release_core_reset();
      @(posedge pins.core_clk);
      #(core_period_ns() / 4.0);
      pins.core_rst_n = 1'b1;
    endtask

    // with on_ack set, the reset meets reg_ack high while reg_req is still held
    task automatic assert_cfg_reset(bit on_ack = 1'b0);
      if (on_ack) begin
        @(posedge pins.reg_ack);
      end else begin
        @(posedge pins.cfg_clk);
      end
      #(cfg_period_ns() / 4.0);
      if (on_ack && (pins.reg_ack !== 1'b1 || pins.reg_req !== 1'b1)) begin
        fail("the cfg reset missed the acknowledge it was meant to cut");
      end
      pins.cfg_rst_n = 1'b0;
      #(0.01);
      if (pins.reg_ack !== 1'b0) begin
        fail("reg_ack did not fall at once with cfg_rst_n");
      end
    endtask

    task automatic release_cfg_reset();
      @(posedge pins.cfg_clk);
      #(cfg_period_ns() / 4.0);
      pins.cfg_rst_n = 1'b1;
    endtask

    task automatic hold_reset(real nanoseconds);
      #(nanoseconds);
    endtask

    // holds the cfg reset while the write inputs move to a register every cycle, reg_req low
    task automatic scramble_in_reset(real nanoseconds);
      realtime ending;
      bit [7:0] addresses [9];
      addresses = '{ADDR_BAND, ADDR_STRIP, ADDR_LENGTH, ADDR_SHIFT, ADDR_WINDOW_ADDR,
                    ADDR_WINDOW_DATA, ADDR_WINDOW_DATA + 1, ADDR_WINDOW_DATA + 2, ADDR_WINDOW_DATA + 3};
      ending = $realtime + nanoseconds;
      while ($realtime < ending) begin
        @(negedge pins.cfg_clk);
        pins.reg_req <= 1'b0;
        pins.reg_write <= 1'b1;
        pins.reg_addr <= addresses[random32() % 9];
        pins.reg_wdata <= random32();
      end
    endtask

    // run start

    task automatic start_run();
      bit [31:0] info;
      for (int b = 0; b < BANDS; b++) begin
        band_enable[b] = 1'b0;
        band_hold[b] = 1'b0;
        band_active[b] = 1'b0;
        band_beat[b] = 0;
        band_length[b] = SAMPLE_BEATS;
        band_period[b] = 320;
        band_next_start[b] = 0;
        band_capture_index[b] = -1;
      end
      for (int t = 0; t < BLOCK_SAMPLES; t++) begin
        fixed_from[t] = ELEMENTS;
      end
      foreach (shadow[a]) begin
        shadow[a] = '0;
        shadow_known[a] = 1'b0;
      end
      #(0.1);
      pins.core_rst_n = 1'b0;
      pins.cfg_rst_n = 1'b0;
      repeat (4) @(negedge pins.cfg_clk);
      core_checks = 1'b1;
      cfg_checks = 1'b1;
      repeat (6) @(negedge pins.cfg_clk);
      release_cfg_reset();
      release_core_reset();
      read_register(ADDR_INFO, info);
      lanes = info[7:0];
      if (lanes < 7 || lanes > 12 || info[15:8] != 0 || info[31:16] != VERSION) begin
        fail($sformatf("INFO expected LANES 7 to 12 and version %h, seen %h", VERSION, info));
        lanes = 8;
      end
      span = span_cycles(lanes);
      wait_core_ready();
    endtask

    // model hand cases

    task automatic check_model();
      int row;
      int column;
      int word;
      int position;
      bit auto_entry;
      int used [WORDS];
      bit seen [int];
      sample_t block [BLOCK_SAMPLES];
      acm_model probe;
      if (round_even(5, 1) != 2 || round_even(7, 1) != 4 || round_even(-5, 1) != -2 || round_even(-7, 1) != -4
          || round_even(6, 2) != 2 || round_even(10, 2) != 2 || round_even(-6, 2) != -2 || round_even(-10, 2) != -2
          || round_even(11, 2) != 3 || round_even(-11, 2) != -3 || round_even(-9, 0) != -9) begin
        fail("model: round to nearest even");
      end
      if (shift_round_saturate(40000, 0) != 32767 || shift_round_saturate(-40000, 0) != -32768
          || shift_round_saturate(65535, 1) != 32767 || shift_round_saturate(-65537, 1) != -32768
          || shift_round_saturate(-1073741824, 31) != 0 || shift_round_saturate(-1073741825, 31) != -1
          || shift_round_saturate(1073741824, 31) != 0 || shift_round_saturate(-2147483648, 31) != -1) begin
        fail("model: shift, round and saturate");
      end
      if (span_cycles(8) != 2056 || span_cycles(7) != 2352 || span_cycles(12) != 1376) begin
        fail("model: span");
      end
      foreach (probe_strips[s]) begin
        seen.delete();
        foreach (used[w]) begin
          used[w] = 0;
        end
        for (int e = 0; e < ENTRIES; e++) begin
          entry_pair(probe_strips[s], e, row, column);
          entry_slot(e, word, position, auto_entry);
          if (row > column || column > 255 || seen.exists(row * 256 + column) || auto_entry != (row == column)
              || (row / 8 != probe_strips[s] && row / 8 != 31 - probe_strips[s])) begin
            fail($sformatf("model: strip %0d entry %0d maps to (%0d, %0d)", probe_strips[s], e, row, column));
          end
          seen[row * 256 + column] = 1'b1;
          used[word] += auto_entry ? 1 : 2;
        end
        foreach (used[w]) begin
          if (used[w] != 4) begin
            fail($sformatf("model: word %0d holds %0d quarters", w, used[w]));
          end
        end
      end
      probe = new();
      foreach (block[t]) begin
        block[t] = '0;
      end
      block[3][16*8 +: 16] = {8'hfe, 8'h03};
      block[3][16*9 +: 16] = {8'h04, 8'h01};
      probe.integrate_block(1, block, 1'b1);
      probe.integrate_block(1, block, 1'b0);
      if (probe.field(0, 0) != 26 || probe.field(0, 1) != 34 || probe.field(2, 0) != -10 || probe.field(2, 1) != -28) begin
        fail("model: integration of a known sample");
      end
      probe.gains[8] = {16'h0000, 16'h4000, 16'h0000, 16'h4000};
      probe.gains[9] = {16'h0000, 16'h4000, 16'h0000, 16'h4000};
      if (probe.corrected_entry(1, 1, 0) != {16'h0, 16'd13} || probe.corrected_entry(1, 0, 8) != {16'hffe4, 16'hfff6}) begin
        fail("model: correction with unit gains");
      end
      probe.sky_model[0] = {48'h0, 8'h01, 8'h01, 56'h0, 8'h02};
      probe.solve_sums(1, 0);
      if (probe.sums[8][0] != 14 || probe.sums[8][1] != -18 || probe.sums[8][2] != 6 || probe.sums[9][0] != -38
          || probe.sums[9][1] != 18 || probe.sums[9][2] != 2 || probe.sums[7][2] != 0 || probe.sums_touched[7]) begin
        fail("model: solve with unit gains");
      end
    endtask

    // runs

    task automatic test_workload();
      bit [31:0] value;
      int band;
      band = random_range(0, 4);
      set_streams(5'b11111, 320, 1'b0, 0);
      whole_samples = 1'b0;
      ready_mode = 0;
      set_register(ADDR_SHIFT, 5);
      begin_integration(band, random_range(0, 15), 2);
      load_gains(0);
      load_model(0);
      window_check(1'b1, random_range(0, 255), "window during integration");
      window_check(1'b0, random_range(0, 255), "window during integration");
      end_integration(1'b0, 1'b0);
      read_register(ADDR_SPAN, value);
      $display("FIGURE sample_cycles %0d", value[15:0] / 8);
      $display("FIGURE lanes %0d", lanes);
      run_solve();
      run_readout();
    endtask

    task automatic test_strips();
      int strip;
      case (seed)
        1: strip = 0;
        2: strip = 15;
        default: strip = random_range(1, 14);
      endcase
      whole_samples = (seed != 3);
      set_streams(5'b11111, 320, 1'b1, 0);
      set_register(ADDR_SHIFT, random_range(0, 12));
      load_gains(0);
      load_model(0);
      begin_integration(random_range(0, 4), strip, random_range(0, 1));
      end_integration(1'b0, 1'b0);
      ready_mode = 1;
      ready_low_percent = 10;
      run_solve();
      run_readout();
    endtask

    task automatic test_stalls();
      int band;
      band = random_range(0, 4);
      set_streams((1 << band) | (1 << ((band + 2) % BANDS)), 320, 1'b1, 20);
      set_register(ADDR_SHIFT, 4);
      load_gains(0);
      load_model(0);
      begin_integration(band, random_range(0, 15), 0);
      end_integration(1'b0, 1'b0);
      ready_mode = 2;
      begin_readout();
      #(300 * core_period_ns());
      if (beats_seen != 0 || !result_seen_valid) begin
        fail("readout: with res_ready low, res_valid should rise and no beat leave");
      end
      ready_mode = 3;
      ready_low_percent = 40;
      end_output("readout");
      ready_mode = 3;
      ready_low_percent = 60;
      run_solve();
      ready_mode = 4;
      run_readout();
      ready_mode = 4;
      run_solve();
    endtask

    task automatic test_two_solves();
      int band;
      band = random_range(0, 4);
      set_streams(5'b11111, 320, 1'b1, 0);
      set_register(ADDR_SHIFT, 3);
      load_gains(0);
      load_model(0);
      begin_integration(band, random_range(0, 15), 1);
      end_integration(1'b0, 1'b0);
      ready_mode = 1;
      ready_low_percent = 20;
      run_solve();
      load_gains(0);
      run_solve();
      run_readout();
    endtask

    task automatic test_framing();
      int band;
      band = random_range(0, 4);
      set_streams((1 << band) | (1 << ((band + 1) % BANDS)) | (1 << ((band + 3) % BANDS)), 320, 1'b1, 5);
      fixed_enable = 1'b1;
      fixed_from[0] = 160;
      fixed_from[4] = 248;
      fixed_from[7] = 48;
      for (int t = 0; t < BLOCK_SAMPLES; t++) begin
        fixed_table[t] = make_sample(1'b0, 0);
      end
      length_plan[15] = 72;
      length_plan[16] = 40;
      length_plan[19] = 70;
      length_plan[23] = 12;
      length_plan[25] = 65;
      length_plan[28] = 62;
      set_register(ADDR_SHIFT, 5);
      load_gains(0);
      load_model(0);
      begin_integration(band, random_range(0, 15), 3);
      end_integration(1'b1, 1'b0);
      ready_mode = 1;
      run_readout();
      run_solve();
      length_plan.delete();
      fixed_enable = 1'b0;
      begin_integration(band, random_range(0, 15), 0);
      end_integration(1'b0, 1'b0);
      run_readout();
    endtask

    task automatic wait_core_cycle(longint cycle);
      while (core_cycle < cycle) begin
        @(negedge pins.cfg_clk);
      end
    endtask

    task automatic test_overrun();
      bit [31:0] status;
      int band;
      int offset;
      longint first_period;
      longint start_cycle;
      longint handover;
      longint third_start;
      longint last_start;
      band = random_range(0, 4);
      set_register(ADDR_SHIFT, 5);
      load_gains(0);

      // specified stream, placed for the longest waits that its periods allow
      start_timed_stream(1'b1);
      begin_integration(band, random_range(0, 15), 3);
      first_period = (core_cycle - timed_origin) / SAMPLE_PERIOD + 2;
      for (int n = 0; n < 6 * BLOCK_SAMPLES; n++) begin
        case (n % BLOCK_SAMPLES)
          0: offset = 0;
          BLOCK_SAMPLES - 1: offset = (n / BLOCK_SAMPLES) % 2 == 0 ? SAMPLE_PERIOD - SAMPLE_BEATS : 0;
          default: offset = random_range(0, SAMPLE_PERIOD - SAMPLE_BEATS);
        endcase
        timed_start.push_back(period_start(first_period + n) + offset);
      end
      wait_core_cycle(period_start(first_period + 4 * BLOCK_SAMPLES) + 20);
      read_status(status);
      check_status(status, 32'hf7, 32'h03, "specified stream after its last block");
      end_integration(1'b0, 1'b0);
      stop_timed_stream();
      ready_mode = 1;
      run_readout();

      // Faster than specified, with samples back to back. Block 1 waits for the pass of block 0. Block 2 waits
      // for the pass of block 1 and is dropped by the first word of block 3, which waits in turn. Block 4, the
      // last, waits for the pass of block 3 while the band runs on.
      start_timed_stream(1'b0);
      begin_integration(band, random_range(0, 15), 3);
      drops_planned = 1'b1;
      block_plan = '{1, 1, 0, 1, 1};
      start_cycle = core_cycle + 100;
      handover = start_cycle + BLOCK_SAMPLES * SAMPLE_BEATS - 1;
      third_start = handover + span + RELEASE_DELAY + 200;
      last_start = handover + 2 * (span + RELEASE_DELAY) + 200;
      for (int n = 0; n < 2 * BLOCK_SAMPLES; n++) begin
        timed_start.push_back(start_cycle + n * SAMPLE_BEATS);
      end
      for (int n = 0; n < 2 * BLOCK_SAMPLES; n++) begin
        timed_start.push_back(third_start + n * SAMPLE_BEATS);
      end
      for (int n = 0; n < 3 * BLOCK_SAMPLES; n++) begin
        timed_start.push_back(last_start + n * SAMPLE_BEATS);
      end
      wait_core_cycle(handover + span + RELEASE_DELAY + 20);
      read_status(status);
      check_status(status, 32'hf7, 32'h03, "block handed over after waiting for the lanes");
      wait_core_cycle(third_start + BLOCK_SAMPLES * SAMPLE_BEATS + 1 + 20);
      read_status(status);
      check_status(status, 32'hf7, 32'h43, "waiting block met by the first word of the next");
      end_integration(1'b0, 1'b1);
      drops_planned = 1'b0;
      stop_timed_stream();
      run_readout();

      // The lanes are free SPAN + RELEASE_DELAY cycles after a hand-over. Block 1 waits for the pass of block 0,
      // and beat 1 of block 2's sample 0 comes one cycle before that, which drops block 1, or just in time.
      for (int in_time = 0; in_time <= 1; in_time++) begin
        start_timed_stream(1'b0);
        begin_integration(band, random_range(0, 15), 2);
        drops_planned = 1'b1;
        if (in_time) begin
          block_plan = '{1, 1, 1};
        end else begin
          block_plan = '{1, 0, 1, 1};
        end
        start_cycle = core_cycle + 100;
        handover = start_cycle + BLOCK_SAMPLES * SAMPLE_BEATS - 1;
        third_start = handover + span + RELEASE_DELAY - 2 + in_time;
        for (int n = 0; n < 2 * BLOCK_SAMPLES; n++) begin
          timed_start.push_back(start_cycle + n * SAMPLE_BEATS);
        end
        for (int n = 0; n < (2 - in_time) * BLOCK_SAMPLES; n++) begin
          timed_start.push_back(third_start + n * SAMPLE_BEATS);
        end
        end_integration(1'b0, 1'(!in_time));
        drops_planned = 1'b0;
        stop_timed_stream();
        run_readout();
      end
    endtask

    // the last readout's beats must hold the hand-worked Z of each directed entry, and so must the model
    task automatic check_directed(int strip);
      int row;
      int column;
      int entry;
      bit [31:0] wanted;
      bit [31:0] seen;
      foreach (directed[d]) begin
        entry = -1;
        for (int e = 0; e < ENTRIES && entry < 0; e++) begin
          entry_pair(strip, e, row, column);
          if (row == directed[d].row && column == directed[d].column) begin
            entry = e;
          end
        end
        wanted = directed[d].expected;
        seen = model.corrected_entry(strip, 0, entry);
        if (seen !== wanted) begin
          fail($sformatf("model: directed entry (%0d, %0d) expected I %0d Q %0d, gives I %0d Q %0d", directed[d].row,
                         directed[d].column, $signed(wanted[15:0]), $signed(wanted[31:16]), $signed(seen[15:0]),
                         $signed(seen[31:16])));
        end
        if (entry / 2 >= beats_taken.size()) begin
          fail($sformatf("directed entry (%0d, %0d): beat %0d not taken", directed[d].row, directed[d].column, entry / 2));
          continue;
        end
        seen = beats_taken[entry / 2][32 * (entry % 2) +: 32];
        if (seen !== wanted) begin
          fail($sformatf("readout of directed entry (%0d, %0d), beat %0d: expected I %0d Q %0d, seen I %0d Q %0d",
                         directed[d].row, directed[d].column, entry / 2, $signed(wanted[15:0]), $signed(wanted[31:16]),
                         $signed(seen[15:0]), $signed(seen[31:16])));
        end
      end
    endtask

    task automatic test_extremes();
      int band;
      int strip;
      int base;
      band = random_range(0, 4);
      strip = random_range(0, 15);
      set_streams(5'b11111, 320, 1'b1, 0);
      data_mode = 1;
      set_register(ADDR_SHIFT, 0);
      load_gains(1);
      load_model(1);

      // inverse gains of 1 and j, and cross entries that take them in both orders (z = -j, j, 5 - 3j, -2 - 7j)
      base = 8 * strip;
      directed_gain[base] = 32'h0000_4000;
      directed_gain[base + 1] = 32'h4000_0000;
      directed_gain[base + 2] = 32'h4000_0000;
      directed_gain[base + 3] = 32'h0000_4000;
      directed_gain[base + 8] = 32'h0000_4000;
      directed_gain[base + 9] = 32'h4000_0000;
      directed.push_back('{row: base, column: base + 1, sample: 0, row_value: 16'h0001, expected: {16'hffff, 16'h0000}});
      directed.push_back('{row: base + 2, column: base + 3, sample: 1, row_value: 16'h0001, expected: {16'h0001, 16'h0000}});
      directed.push_back('{row: base, column: base + 9, sample: 2, row_value: 16'h0503, expected: {16'hfffd, 16'h0005}});
      directed.push_back('{row: base + 1, column: base + 8, sample: 3, row_value: 16'h02f9, expected: {16'hfff9, 16'hfffe}});
      foreach (directed_gain[e]) begin
        window_write(1'b1, e, {64'h0, directed_gain[e], model.gains[e][31:0]});
      end

      begin_integration(band, strip, 1);
      end_integration(1'b0, 1'b0);
      ready_mode = 1;
      ready_low_percent = 10;
      run_readout();
      check_directed(strip);
      run_solve();
      set_register(ADDR_SHIFT, 31);
      run_readout();
      run_solve();
      set_register(ADDR_SHIFT, 18);
      run_readout();
      set_register(ADDR_SHIFT, 1);
      run_readout();
    endtask

    // waits until the output has started, so that an abort meets beats already read
    task automatic wait_result_valid(string what);
      int waited;
      waited = 0;
      while (!result_seen_valid) begin
        @(negedge pins.cfg_clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s: res_valid never rose", what));
          return;
        end
      end
    endtask

    task automatic abort_output(bit sums, bit during_output);
      bit [31:0] status;
      int beats_before;
      string what;
      what = sums ? "solve abort" : "readout abort";
      ready_mode = during_output ? 2 : 0;
      if (sums) begin
        begin_solve();
      end else begin
        begin_readout();
      end
      if (during_output) begin
        wait_result_valid(what);
      end
      beats_before = beats_seen;
      issue_command(OP_ABORT, 1'b0, what, status);
      if (during_output) begin
        check_status(status, 32'h1, 32'h1, {what, " with beats waiting"});
        repeat (20) @(negedge pins.cfg_clk);
        ready_mode = 0;
      end
      wait_idle(2000, what, status);
      check_status(status, 32'h7, 32'h0, {what, " done"});
      if (beats_seen - beats_before > ABORT_BEATS) begin
        fail($sformatf("%s: %0d beats left after the abort", what, beats_seen - beats_before));
      end
      disarm_result();
    endtask

    task automatic test_commands();
      bit [31:0] value;
      bit [31:0] status;
      bit [31:0] span_before;
      bit [7:0] unlisted [10];
      bit [7:0] writable [9];
      int band;
      int strip;

      // read-only and unlisted registers
      expect_register(ADDR_INFO, 32'hffffffff, {16'h0100, 8'h0, 8'(lanes)}, "INFO");
      write_register(ADDR_INFO, 32'h5a5a5a5a);
      expect_register(ADDR_INFO, 32'hffffffff, {16'h0100, 8'h0, 8'(lanes)}, "INFO after write");
      read_register(ADDR_SPAN, span_before);
      write_register(ADDR_SPAN, ~span_before);
      expect_register(ADDR_SPAN, 32'hffffffff, span_before, "SPAN after write");
      write_register(ADDR_STATUS, 32'hfffffcff);
      expect_register(ADDR_STATUS, 32'hffffffff, 32'h0, "STATUS after write of zeros to its one to clear bits");
      writable = '{ADDR_BAND, ADDR_STRIP, ADDR_LENGTH, ADDR_SHIFT, ADDR_WINDOW_ADDR,
                   ADDR_WINDOW_DATA, ADDR_WINDOW_DATA + 1, ADDR_WINDOW_DATA + 2, ADDR_WINDOW_DATA + 3};
      foreach (writable[i]) begin
        write_register(writable[i], 32'hffffffff);
        expect_register(writable[i], 32'hffffffff, register_mask(writable[i]), "unused bits");
        value = random32();
        write_register(writable[i], value);
        shadow[writable[i]] = value & register_mask(writable[i]);
        shadow_known[writable[i]] = 1'b1;
      end
      check_shadows("read back");
      unlisted = '{8'h03, 8'h09, 8'h0a, 8'h0f, 8'h16, 8'h17, 8'h20, 8'h7f, 8'h80, 8'hff};
      foreach (unlisted[i]) begin
        write_register(unlisted[i], random32());
        expect_register(unlisted[i], 32'hffffffff, 32'h0, "unlisted address");
      end
      check_shadows("after writes to unlisted addresses");

      // opcodes, abort while idle, ignored window codes
      refused_command(0, "opcode 0");
      refused_command(5, "opcode 5");
      refused_command(6, "opcode 6");
      refused_command(7, "opcode 7");
      issue_command(OP_ABORT, 1'b0, "abort while idle", status);
      check_status(status, 32'h7ff, 32'h0, "abort while idle");
      write_register(ADDR_WINDOW_CMD, 32'h0);
      write_register(ADDR_WINDOW_CMD, 32'h3);
      read_status(status);
      check_status(status, 32'h7ff, 32'h0, "window codes 0 and 3");
      check_shadows("after window codes 0 and 3");

      // window read-back and address wrap
      window_write(1'b0, 254, random_model_word());
      window_write(1'b0, 255, random_model_word());
      expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, 32'h000, "model window address wrap");
      window_write(1'b1, 255, {64'h0, random_gain()});
      expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, 32'h100, "gains window address wrap");
      window_check(1'b0, 254, "model read-back");
      window_check(1'b0, 255, "model read-back");
      window_check(1'b1, 255, "gains read-back");
      load_gains(0);
      load_model(0);

      // integration with every command refused, and the window open
      band = random_range(0, 4);
      strip = random_range(0, 15);
      set_streams(5'b11111, 320, 1'b1, 0);
      set_register(ADDR_SHIFT, 4);
      begin_integration(band, strip, 1);
      refused_command(OP_INTEGRATE, "integrate during integration");
      refused_command(OP_SOLVE, "solve during integration");
      refused_command(OP_READOUT, "readout during integration");
      window_write(1'b0, random_range(0, 255), random_model_word());
      window_write(1'b1, random_range(0, 255), {64'h0, random_gain()});
      window_check(1'b0, random_range(0, 255), "model window during integration");
      window_check(1'b1, random_range(0, 255), "gains window during integration");
      set_register(ADDR_BAND, (band + 1) % BANDS);
      set_register(ADDR_LENGTH, 0);
      set_register(ADDR_STRIP, 15 - strip);
      end_integration(1'b0, 1'b0);
      set_register(ADDR_STRIP, strip);

      // aborted integration
      begin_integration(band, strip, 3);
      while (captured.size() < 12) begin
        @(negedge pins.cfg_clk);
      end
      // the next read starts at least three cfg_clk cycles after the acknowledge, so busy must read low
      write_register(ADDR_COMMAND, OP_ABORT);
      @(negedge pins.cfg_clk);
      read_status(status);
      check_status(status, 32'h3f7, 32'h80, "STATUS just after the abort of an integration");
      capture_armed = 1'b0;
      banks_known = 1'b0;
      ready_mode = 1;
      run_readout();
      begin_integration(band, strip, 0);
      end_integration(1'b0, 1'b0);

      // solve with commands and the window refused
      ready_mode = 2;
      begin_solve();
      refused_command(OP_INTEGRATE, "integrate during solve");
      refused_command(OP_SOLVE, "solve during solve");
      refused_command(OP_READOUT, "readout during solve");
      window_refused(1'b0, 1'b1, "model write during solve");
      window_refused(1'b1, 1'b1, "gains write during solve");
      window_refused(1'b0, 1'b0, "model read during solve");
      window_refused(1'b1, 1'b0, "gains read during solve");
      set_register(ADDR_SHIFT, 9);
      set_register(ADDR_STRIP, 15 - strip);
      ready_mode = 1;
      end_output("solve");

      // readout with the gains window refused and the model window open
      set_register(ADDR_STRIP, strip);
      ready_mode = 2;
      begin_readout();
      refused_command(OP_INTEGRATE, "integrate during readout");
      refused_command(OP_SOLVE, "solve during readout");
      refused_command(OP_READOUT, "readout during readout");
      window_refused(1'b1, 1'b1, "gains write during readout");
      window_refused(1'b1, 1'b0, "gains read during readout");
      window_write(1'b0, random_range(0, 255), random_model_word());
      window_check(1'b0, random_range(0, 255), "model window during readout");
      set_register(ADDR_SHIFT, 2);
      ready_mode = 1;
      end_output("readout");

      // window_refused stays until its own bit is written
      ready_mode = 2;
      begin_solve();
      set_register(ADDR_WINDOW_ADDR, 9'h005);
      write_register(ADDR_WINDOW_CMD, 32'h1);
      write_register(ADDR_STATUS, 32'h100);
      read_status(status);
      check_status(status, 32'h300, 32'h200, "window_refused after writing bit 8");
      write_register(ADDR_STATUS, 32'h200);
      read_status(status);
      check_status(status, 32'h300, 32'h000, "window_refused after writing bit 9");
      ready_mode = 0;
      end_output("solve");

      // aborts
      abort_output(1'b1, 1'b0);
      abort_output(1'b1, 1'b1);
      abort_output(1'b0, 1'b1);
      ready_mode = 1;
      run_solve();
      run_readout();
      issue_command(OP_ABORT, 1'b0, "abort while idle", status);
      check_status(status, 32'h7, 32'h0, "abort while idle");
    endtask

    // a command in flight may be taken or refused; the outcome must be consistent
    task automatic command_outcome(int opcode, output bit taken);
      bit [31:0] status;
      write_register(ADDR_COMMAND, 32'(opcode));
      read_status(status);
      taken = !status[COMMAND_REFUSED];
      if (taken && status[2:0] != {2'(opcode), 1'b1}) begin
        fail($sformatf("command %0d neither refused nor running: STATUS %h", opcode, status));
      end
      clear_refusals(status);
    endtask

    // shortest legal core reset, started a given time after reg_req rises
    task automatic reset_after_request(real delay, output realtime asserted);
      @(posedge pins.reg_req);
      #(delay);
      asserted = $realtime;
      pins.core_rst_n = 1'b0;
      disarm_result();
      capture_armed = 1'b0;
      #(RESET_CYCLES * cfg_period_ns());
      pins.core_rst_n = 1'b1;
    endtask

    task automatic command_across_reset(real delay);
      bit [31:0] status;
      bit [31:0] unused;
      bit completed;
      realtime asserted;
      realtime acknowledged;
      longint quiet_end;
      string what;
      what = $sformatf("integrate with a core reset %0.1f ns after reg_req", delay);
      fork
        register_access(1'b1, ADDR_COMMAND, OP_INTEGRATE, unused, completed);
        reset_after_request(delay, asserted);
      join
      acknowledged = ack_seen_time;
      if (!completed) begin
        fail({what, ": the access did not complete"});
      end
      read_status(status);
      if (status[COMMAND_REFUSED] && asserted > acknowledged) begin
        fail({what, ": refused after it had been acknowledged"});
      end
      clear_refusals(status);
      wait_core_ready();

      // the command must not come back once the core is out of reset
      quiet_end = core_cycle + 300;
      while (core_cycle < quiet_end) begin
        read_status(status);
        check_status(status, 32'h4ff, 32'h0, what);
      end
    endtask

    task automatic window_read_across_reset(real delay);
      bit [31:0] status;
      bit [31:0] unused;
      bit [31:0] value;
      bit [127:0] previous;
      bit [127:0] word;
      bit [127:0] seen;
      bit [8:0] address;
      bit [8:0] next_address;
      bit completed;
      bit refused;
      realtime asserted;
      realtime acknowledged;
      string what;
      address = {1'(random32()), 8'(random32())};
      previous = random_model_word();
      word = address[8] ? {64'h0, model.gains[address[7:0]]} : model.sky_model[address[7:0]];
      what = $sformatf("window read of %s word %0d with a core reset %0.2f ns after reg_req",
                       address[8] ? "gains" : "model", address[7:0], delay);
      set_register(ADDR_WINDOW_ADDR, address);
      for (int i = 0; i < 4; i++) begin
        set_register(ADDR_WINDOW_DATA + 8'(i), previous[32*i +: 32]);
      end
      fork
        register_access(1'b1, ADDR_WINDOW_CMD, 32'h2, unused, completed);
        reset_after_request(delay, asserted);
      join
      acknowledged = ack_seen_time;
      if (!completed) begin
        fail({what, ": the access did not complete"});
      end
      read_status(status);
      refused = status[WINDOW_REFUSED];
      if (refused && asserted > acknowledged) begin
        fail({what, ": refused after it had been acknowledged"});
      end
      clear_refusals(status);

      // a refused read leaves the window alone, a performed one loads the whole word and steps the address
      for (int i = 0; i < 4; i++) begin
        read_register(ADDR_WINDOW_DATA + 8'(i), value);
        seen[32*i +: 32] = value;
        shadow[ADDR_WINDOW_DATA + i] = value;
      end
      if (seen !== (refused ? previous : word)) begin
        fail($sformatf("%s: %s, expected WINDOW_DATA %h, seen %h", what, refused ? "refused" : "performed",
                       refused ? previous : word, seen));
      end
      next_address = refused ? address : {address[8], address[7:0] + 8'd1};
      read_register(ADDR_WINDOW_ADDR, value);
      shadow[ADDR_WINDOW_ADDR] = value;
      if (value !== 32'(next_address)) begin
        fail($sformatf("%s: %s, expected WINDOW_ADDR %h, seen %h", what, refused ? "refused" : "performed",
                       next_address, value));
      end
      wait_core_ready();
    endtask

    task automatic test_core_reset();
      bit [31:0] status;
      bit taken;
      int band;
      int strip;
      int address;
      band = random_range(0, 4);
      strip = random_range(0, 15);
      set_streams((1 << band) | (1 << ((band + 1) % BANDS)) | (1 << ((band + 4) % BANDS)), 320, 1'b1, 10);
      set_register(ADDR_SHIFT, 4);
      load_gains(0);
      load_model(0);

      // reset in mid-integration, with accesses during and just after it
      begin_integration(band, strip, 1);
      while (captured.size() < 10) begin
        @(negedge pins.cfg_clk);
      end
      assert_core_reset();
      banks_known = 1'b0;
      repeat (4) @(negedge pins.cfg_clk);
      read_status(status);
      check_status(status, 32'h4ff, 32'h400, "STATUS during core reset");
      refused_command(OP_READOUT, "readout during core reset");
      window_refused(1'b0, 1'b1, "model write during core reset");
      hold_band(band);
      release_core_reset();
      read_status(status);
      check_status(status, 32'hff, 32'h0, "STATUS just after core reset");
      captured.delete();
      captured_end.delete();
      command_outcome(OP_INTEGRATE, taken);
      if (taken) begin
        capture_armed = 1'b1;
        band_hold[band] = 1'b0;
      end else begin
        band_hold[band] = 1'b0;
        wait_core_ready();
        begin_integration(band, strip, 1);
      end
      end_integration(1'b0, 1'b0);

      // reset in mid-readout with pins.res_ready low
      ready_mode = 2;
      begin_readout();
      wait_result_valid("readout before core reset");
      #(50 * core_period_ns());
      if (beats_seen != 0) begin
        fail("readout: a beat left with res_ready low");
      end
      address = random_range(0, 255);
      set_register(ADDR_WINDOW_ADDR, {1'b0, 8'(address)});
      assert_core_reset();
      ready_mode = 0;
      write_register(ADDR_WINDOW_CMD, 32'h1);
      read_status(status);
      if (status[WINDOW_REFUSED] !== 1'b1) begin
        fail("window write waiting when the core entered reset was not refused");
      end
      expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, {1'b0, 8'(address)}, "WINDOW_ADDR after refused write");
      clear_refusals(status);
      hold_reset(60.0);
      release_core_reset();
      read_status(status);
      check_status(status, 32'hff, 32'h0, "STATUS just after core reset");
      model.readout_beats(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
      arm_result("readout after core reset", 1'b1);
      command_outcome(OP_READOUT, taken);
      if (taken) begin
        end_output("readout after core reset");
      end else begin
        if (beats_seen != 0) begin
          fail("beats left for a refused readout");
        end
        disarm_result();
        wait_core_ready();
        run_readout();
      end
      window_check(1'b0, address, "model word after refused write");

      // resets around the core's answer
      for (int step = 0; step <= 20; step++) begin
        command_across_reset(2.0 * step);
      end
      for (int step = 0; step <= 60; step++) begin
        window_read_across_reset(0.5 * step);
      end

      // full operation after the resets
      begin_integration(band, random_range(0, 15), 0);
      end_integration(1'b0, 1'b0);
      ready_mode = 1;
      run_readout();
      run_solve();
    endtask

    task automatic test_cfg_reset();
      bit [31:0] status;
      bit [31:0] value;
      bit [127:0] old_word;
      bit [127:0] new_word;
      bit [127:0] seen_word;
      bit taken;
      int band;
      int strip;
      int address;
      band = random_range(0, 4);
      strip = random_range(0, 15);
      set_streams((1 << band) | (1 << ((band + 2) % BANDS)), 320, 1'b1, 10);
      set_register(ADDR_SHIFT, 5);
      load_gains(0);
      load_model(0);
      begin_integration(band, strip, 1);

      // during a register read, with the integration running
      fork
        try_access(1'b0, ADDR_STATUS, 32'h0);
        begin
          @(posedge pins.reg_req);
          @(posedge pins.cfg_clk);
          assert_cfg_reset();
        end
      join
      scramble_in_reset(100.0);
      release_cfg_reset();
      expect_register(ADDR_BAND, 32'hffffffff, shadow[ADDR_BAND], "BAND after cfg reset");
      check_shadows("configuration after cfg reset");

      // while reg_ack is high, with the integration running
      fork
        try_access(1'b0, ADDR_STATUS, 32'h0);
        assert_cfg_reset(1'b1);
      join
      scramble_in_reset(100.0);
      release_cfg_reset();
      read_status(status);
      check_status(status, 32'h3ff, 32'h3, "integration running across cfg reset");
      check_shadows("configuration after cfg reset during an acknowledge");
      end_integration(1'b0, 1'b0);

      // during a window write, with a readout running
      ready_mode = 2;
      begin_readout();
      window_refused(1'b1, 1'b1, "gains write during readout");
      refused_command(7, "opcode 7");
      write_register(ADDR_COMMAND, 32'h7);
      set_register(ADDR_WINDOW_ADDR, 9'h1ff);
      write_register(ADDR_WINDOW_CMD, 32'h2);
      read_status(status);
      check_status(status, 32'h300, 32'h300, "sticky bits before cfg reset");
      address = random_range(0, 254);
      old_word = model.sky_model[address];
      new_word = random_model_word();
      set_register(ADDR_WINDOW_ADDR, {1'b0, 8'(address)});
      for (int i = 0; i < 4; i++) begin
        set_register(ADDR_WINDOW_DATA + 8'(i), new_word[32*i +: 32]);
      end
      fork
        try_access(1'b1, ADDR_WINDOW_CMD, 32'h1);
        begin
          @(posedge pins.reg_req);
          @(posedge pins.cfg_clk);
          assert_cfg_reset();
        end
      join
      scramble_in_reset(100.0);
      release_cfg_reset();
      read_register(ADDR_WINDOW_ADDR, value);
      if (value != {1'b0, 8'(address)} && value != {1'b0, 8'(address + 1)}) begin
        fail($sformatf("WINDOW_ADDR after cfg reset: expected %h or %h, seen %h", address, address + 1, value));
      end
      expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after cfg reset during a window write");
      read_status(status);
      check_status(status, 32'h300, 32'h0, "sticky bits after cfg reset");
      check_status(status, 32'h7, 32'h7, "readout running across cfg reset");
      shadow[ADDR_WINDOW_ADDR] = value;
      window_read(1'b0, address, seen_word);
      if (seen_word === new_word) begin
        model.sky_model[address] = new_word;
      end else if (seen_word !== old_word) begin
        fail($sformatf("model word %0d after cfg reset: expected %h or %h, seen %h", address, old_word, new_word, seen_word));
      end
      ready_mode = 1;
      ready_low_percent = 50;
      end_output("readout");

      // during a command
      hold_band(band);
      captured.delete();
      captured_end.delete();
      capture_band = band;
      fork
        try_access(1'b1, ADDR_COMMAND, OP_INTEGRATE);
        begin
          @(posedge pins.reg_req);
          repeat (random_range(0, 2)) @(posedge pins.cfg_clk);
          assert_cfg_reset();
        end
      join
      scramble_in_reset(100.0);
      release_cfg_reset();
      check_shadows("configuration after cfg reset during a command");
      read_status(status);
      taken = status[BUSY];
      if (taken) begin
        check_status(status, 32'hf7, 32'h3, "integrate taken across cfg reset");
        banks_known = 1'b0;
        capture_armed = 1'b1;
        band_hold[band] = 1'b0;
        integration_strip = shadow[ADDR_STRIP];
        integration_length = shadow[ADDR_LENGTH];
      end else begin
        check_status(status, 32'h7, 32'h0, "integrate lost in cfg reset");
        band_hold[band] = 1'b0;
        begin_integration(band, strip, 1);
      end
      end_integration(1'b0, 1'b0);
      ready_mode = 0;
      run_readout();
      run_solve();

      // idle, with every configuration and window register holding a new value
      set_register(ADDR_BAND, random32());
      set_register(ADDR_STRIP, random32());
      set_register(ADDR_LENGTH, random32());
      set_register(ADDR_SHIFT, random32());
      set_register(ADDR_WINDOW_ADDR, random32());
      for (int i = 0; i < 4; i++) begin
        set_register(ADDR_WINDOW_DATA + 8'(i), random32());
      end
      assert_cfg_reset();
      scramble_in_reset(100.0);
      release_cfg_reset();
      check_shadows("configuration after cfg reset while idle");
      expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after cfg reset while idle");
    endtask

    // watchdog

    task automatic watchdog();
      real limit;
      limit = 1.0e6;
      void'($value$plusargs("watchdog_ns=%f", limit));
      #(limit);
      $display("BENCH ERROR %s: watchdog after %0.0f ns", test_name, $realtime);
      $display("BENCH FAIL watchdog");
      $finish;
    endtask

    task automatic run();
      model = new();
      fork
        watchdog();
      join_none
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      random_state = random_state ^ (32'(seed) * 32'h9e3779b9) ^ 32'(test_name.len() * 7919);
      for (int i = 0; i < test_name.len(); i++) begin
        random_state = random_state * 31 + test_name[i];
      end
      if (random_state == 0) begin
        random_state = 1;
      end
      $readmemh("tests/cases/gain_limits.hex", gain_limits);
      $readmemh("tests/cases/model_limits.hex", model_limits);
      check_model();
      start_run();
      case (test_name)
        "workload": test_workload();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "stalls": test_stalls();
        "two_solves": test_two_solves();
        "framing": test_framing();
        "overrun": test_overrun();
        "commands": test_commands();
        "strips": test_strips();
        "extremes": test_extremes();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      repeat (20) @(negedge pins.cfg_clk);
      $display("checked %0d result beats (%0d nonzero), %0d register accesses, %0d stream cycles",
               beats_checked, beats_nonzero, accesses, history_count);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask

  endclass

endpackage
