module acm_unknown_outputs;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [63:0] stream_in_data = '0;
  logic [2:0]  stream_in_band = '0;
  logic        stream_in_sos = 1'b0;
  logic        stream_in_valid = 1'b0;
  logic [63:0] stream_out_data;
  logic [2:0]  stream_out_band;
  logic        stream_out_sos;
  logic        stream_out_valid;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  acm dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // checks on every falling core_clk edge, once the condition of each output holds
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  int core_cycles = 0;
  int unknowns = 0;
  int samples = 0;
  int beats = 0;
  int last_beats = 0;
  bit start_unknown = 1'b0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("%s unknown at %0t", name, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_cycles == 1) begin
      start_unknown = $isunknown(res_valid);
    end
    if (core_cycles > 3) begin
      expect_known("stream_out_valid", stream_out_valid);
    end
    if (core_in_reset || core_checked) begin
      expect_known("res_valid", res_valid);
    end
    if (core_checked) begin
      expect_known("res_last", res_last);
    end
    if (cfg_in_reset || cfg_checked) begin
      expect_known("reg_ack", reg_ack);
    end
    samples++;
  end

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beats++;
      last_beats += (res_last === 1'b1);
    end
  end

  // the controller takes beats in bursts
  always @(posedge core_clk) begin
    res_ready <= ($urandom_range(3) != 0);
  end

  // other subbands pass by, or while feeding, back-to-back samples of subband 0
  bit feeding = 1'b0;
  int feed_beat = 0;

  always @(posedge core_clk) begin
    if (feeding) begin
      stream_in_valid <= 1'b1;
      stream_in_band <= 3'd0;
      stream_in_sos <= feed_beat == 0;
      feed_beat <= (feed_beat + 1) % 64;
    end else begin
      stream_in_valid <= 1'($urandom_range(1));
      stream_in_band <= 3'($urandom_range(4));
      stream_in_sos <= ($urandom_range(63) == 0);
      feed_beat <= 0;
    end
    stream_in_data <= {$urandom, $urandom};
  end

  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge cfg_clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic wait_idle(output bit [31:0] status);
    for (int poll = 0; poll < 100; poll++) begin
      repeat (20) @(posedge cfg_clk);
      access(1'b0, 8'h01, '0, status);
      if (!status[0]) begin
        break;
      end
    end
  endtask

  bit [31:0] value;
  bit refusing;
  bit outcome_wrong = 1'b0;
  int expected_beats;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // the reset pins fall from an unknown level, with every register unknown, away from a clock edge
    #1.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;

    // both resets for ten cfg_clk cycles, released apart
    repeat (10) @(posedge cfg_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    core_in_reset = 1'b0;
    core_checked = 1'b1;
    repeat (3) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
    cfg_in_reset = 1'b0;
    cfg_checked = 1'b1;

    // A readout of banks that were never written. From release 1.3 (version 0x0103) it is refused, because no
    // integration has ended, and takes no beat.
    repeat (4) @(posedge cfg_clk);
    access(1'b0, 8'h00, '0, value);
    $display("INFO reads %h", value);
    refusing = value[31:16] >= 16'h0103;
    access(1'b1, 8'h04, 32'd0, value);
    access(1'b1, 8'h05, 32'd3, value);
    access(1'b1, 8'h06, 32'd0, value);
    access(1'b1, 8'h07, 32'd4, value);
    access(1'b1, 8'h08, 32'd3, value);
    wait_idle(value);
    $display("STATUS reads %h after %0d beats, %0d with res_last", value, beats, last_beats);
    expected_beats = refusing ? 0 : 1028;
    if (beats != expected_beats || value[8] !== refusing) begin
      outcome_wrong = 1'b1;
    end

    // one block of subband 0, then a readout of its entries
    feeding = 1'b1;
    access(1'b1, 8'h08, 32'd1, value);
    wait_idle(value);
    feeding = 1'b0;
    $display("STATUS reads %h after the integration", value);
    if (value[4] !== 1'b1) begin
      outcome_wrong = 1'b1;
    end
    access(1'b1, 8'h08, 32'd3, value);
    wait_idle(value);
    $display("STATUS reads %h after %0d beats, %0d with res_last", value, beats, last_beats);
    expected_beats += 1028;

    $display("%0d samples, %0d unknown, res_valid %s before reset", samples, unknowns,
             start_unknown ? "unknown" : "known");
    if (!start_unknown || unknowns != 0 || outcome_wrong || beats != expected_beats || last_beats != expected_beats / 1028) begin
      $error("control outputs unknown after reset, a known start, or a command with the wrong outcome");
      $display("unknown outputs: FAIL");
    end else begin
      $display("unknown outputs: PASS");
    end
    $finish;
  end

endmodule
