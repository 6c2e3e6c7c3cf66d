module acm_scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int COMPARED = 512;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  acm dut (.*);

  // both clocks at the 100 MHz shift rate
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  int length [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("no length for chain %0d", chain);
        $display("scan shift: FAIL");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // A bit shifted in before edge n reaches scan_out after edge n + length - 1, inverted once by each flop because
    // the scan flops have only QN.
    for (int edge_count = 0; edge_count < longest + COMPARED; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && compared[chain] < COMPARED) begin
          automatic bit expected = sent[chain][edge_count - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d: bit %0d left as %b, expected %b", chain, edge_count - length[chain],
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
                 errors[chain]);
        if (errors[chain] != 0 || compared[chain] != COMPARED) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("scan shift: PASS");
      end else begin
        $display("scan shift: FAIL (%0d chains)", failed);
      end
    end
    $finish;
  end

endmodule
