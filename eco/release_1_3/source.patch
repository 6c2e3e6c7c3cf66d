--- a/model/acm_model_pkg.sv
+++ b/model/acm_model_pkg.sv
@@ -10,7 +10,7 @@
   localparam int SAMPLE_BEATS = 64;
   localparam int READOUT_BEATS = 1028;
   localparam int SUMS_BEATS = 768;
-  localparam int VERSION = 'h0101;
+  localparam int VERSION = 'h0103;
 
   // one time sample of all elements, laid out as the stream carries it
   typedef bit [ELEMENTS*16-1:0] sample_t;
--- a/rtl/acm_core_control.sv
+++ b/rtl/acm_core_control.sv
@@ -112,8 +112,11 @@
   assign take_window = take & command_window;
 
   assign start_integrate = take_command & (command_opcode == OPCODE_INTEGRATE) & (operation == IDLE);
-  assign start_solve = take_command & (command_opcode == OPCODE_SOLVE) & (operation == IDLE);
-  assign start_readout = take_command & (command_opcode == OPCODE_READOUT) & (operation == IDLE);
+  // a solve or a readout is taken only while the last integration ended normally (release 1.3)
+  assign start_solve = take_command & (command_opcode == OPCODE_SOLVE) & (operation == IDLE)
+                     & status_integration_complete;
+  assign start_readout = take_command & (command_opcode == OPCODE_READOUT) & (operation == IDLE)
+                       & status_integration_complete;
   assign start_any = start_integrate | start_solve | start_readout;
   assign abort_accepted = take_command & (command_opcode == OPCODE_ABORT) & (operation != IDLE) & ~finishing;
 
@@ -126,7 +129,8 @@
       refuse = window_conflict;
     end else if (take_command) begin
       case (command_opcode)
-        OPCODE_INTEGRATE, OPCODE_SOLVE, OPCODE_READOUT: refuse = operation != IDLE;
+        OPCODE_INTEGRATE: refuse = operation != IDLE;
+        OPCODE_SOLVE, OPCODE_READOUT: refuse = (operation != IDLE) | ~status_integration_complete;
         OPCODE_ABORT: refuse = 1'b0;
         default: refuse = 1'b1;
       endcase
--- a/rtl/acm_registers.sv
+++ b/rtl/acm_registers.sv
@@ -50,7 +50,7 @@
   localparam logic [7:0] ADDRESS_WINDOW_DATA3 = 8'h14;
   localparam logic [7:0] ADDRESS_WINDOW_CMD = 8'h15;
 
-  localparam logic [15:0] VERSION = 16'h0101;
+  localparam logic [15:0] VERSION = 16'h0103;
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
 
   // crossings from the core
--- a/tb/acm_bench_pkg.sv
+++ b/tb/acm_bench_pkg.sv
@@ -11,6 +11,10 @@
   // the lanes are free this many cycles more than SPAN after a hand-over (interface, section Overrun)
   localparam int RELEASE_DELAY = 23;
   localparam int ABORT_BEATS = 32;
+  // trials of a solve requested as an integration ends, the first written SOLVE_LEAD cycles past SPAN after its
+  // block ends
+  localparam int SOLVE_TRIALS = 8;
+  localparam int SOLVE_LEAD = 16;
 
   localparam bit [7:0] ADDR_INFO = 8'h00;
   localparam bit [7:0] ADDR_STATUS = 8'h01;
@@ -668,6 +672,8 @@
     bit clip_exact = 1'b1;
     bit clip_final = 1'b0;
     bit clamp_due = 1'b0;
+    bit core_probes = 1'b0;
+    int first_idle_takes = 0;
     realtime clip_reset_time = 0.0;
     string clip_case = "";
 
@@ -956,6 +962,8 @@
     int integration_strip = 0;
     int integration_length = 0;
     bit banks_known = 1'b0;
+    // integration_complete as STATUS must show it, since a solve or readout is refused while it is clear
+    bit integration_complete = 1'b0;
 
     task automatic begin_integration(int band, int strip, int length_minus_one);
       bit [31:0] status;
@@ -967,6 +975,7 @@
       captured_end.delete();
       capture_band = band;
       banks_known = 1'b0;
+      integration_complete = 1'b0;
       issue_command(OP_INTEGRATE, 1'b0, "integrate", status);
       check_status(status, 32'hf7, 32'h3, "integrate taken");
       capture_armed = 1'b1;
@@ -977,11 +986,17 @@
 
     task automatic end_integration(bit framing, bit overrun);
       bit [31:0] status;
-      int integrated;
-      sample_t block [BLOCK_SAMPLES];
       wait_idle(2000, "integration", status);
       check_status(status, 32'hf7, (1 << COMPLETE) | (32'(framing) << FRAMING) | (32'(overrun) << OVERRUN), "integration done");
+      integrate_captured();
+      expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after integration");
+    endtask
+
+    task automatic integrate_captured();
+      int integrated;
+      sample_t block [BLOCK_SAMPLES];
       capture_armed = 1'b0;
+      integration_complete = 1'b1;
       integrated = 0;
       for (int b = 0; integrated <= integration_length; b++) begin
         if (drops_planned && (b >= block_plan.size() || block_plan[b] == 0)) begin
@@ -998,13 +1013,13 @@
         integrated++;
       end
       banks_known = 1'b1;
-      expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after integration");
     endtask
 
     // solve and readout
 
     task automatic begin_solve();
       bit [31:0] status;
+      require_case(integration_complete, "solve after an integration that ended normally");
       if (banks_known) begin
         model.solve_sums(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
       end
@@ -1017,6 +1032,7 @@
 
     task automatic begin_readout();
       bit [31:0] status;
+      require_case(integration_complete, "readout after an integration that ended normally");
       model.readout_beats(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
       arm_result("readout", banks_known);
       clip_start(banks_known, model.clipped());
@@ -1042,6 +1058,43 @@
       end_output("readout");
     endtask
 
+    // Without a complete integration a solve or readout is refused and changes nothing. No beat may leave, since
+    // none is armed, and clipped keeps the value that read_status expects.
+    task automatic refused_operation(int opcode, string what);
+      bit [31:0] previous;
+      bit [31:0] status;
+      require_case(!integration_complete, {what, " with integration_complete clear"});
+      read_status(previous);
+      check_status(previous, 32'h11, 32'h0, {what, ", idle with integration_complete clear"});
+      issue_command(opcode, 1'b1, what, status);
+      check_status(status, 32'h8f7, previous, {what, ", STATUS after the refusal"});
+      repeat (3) begin
+        read_status(status);
+        check_status(status, 32'h8f7, previous, {what, ", STATUS after the refusal"});
+      end
+    endtask
+
+    task automatic refused_operations(string what);
+      refused_operation(OP_SOLVE, {"solve ", what});
+      refused_operation(OP_READOUT, {"readout ", what});
+    endtask
+
+    // opcodes 0 and 5 to 7 are refused whatever integration_complete shows, and an abort while idle is not
+    task automatic idle_opcodes(string what);
+      bit [31:0] previous;
+      bit [31:0] status;
+      int opcodes [4] = '{0, 5, 6, 7};
+      read_status(previous);
+      check_status(previous, 32'h1, 32'h0, {what, ", idle"});
+      check_status(previous, 32'h10, 32'(integration_complete) << COMPLETE, {what, ", integration_complete"});
+      foreach (opcodes[i]) begin
+        issue_command(opcodes[i], 1'b1, $sformatf("opcode %0d %s", opcodes[i], what), status);
+        check_status(status, 32'h8f7, previous, $sformatf("opcode %0d %s, STATUS", opcodes[i], what));
+      end
+      issue_command(OP_ABORT, 1'b0, {"abort while idle ", what}, status);
+      check_status(status, 32'h8f7, previous, {"abort while idle ", what, ", STATUS"});
+    endtask
+
     // resets
 
     task automatic assert_core_reset();
@@ -1049,6 +1102,7 @@
       #(core_period_ns() / 4.0);
       pins.core_rst_n = 1'b0;
       clip_core_reset();
+      integration_complete = 1'b0;
       #(0.01);
       if (pins.res_valid !== 1'b0) begin
         fail("res_valid did not fall at once with core_rst_n");
@@ -1378,6 +1432,7 @@
       band = random_range(0, 4);
       set_register(ADDR_SHIFT, 5);
       load_gains(0);
+      load_model(0);
 
       // specified stream, placed for the longest waits that its periods allow
       start_timed_stream(1'b1);
@@ -1429,6 +1484,7 @@
       drops_planned = 1'b0;
       stop_timed_stream();
       run_readout();
+      run_solve();
 
       // The lanes are free SPAN + RELEASE_DELAY cycles after a hand-over. Block 1 waits for the pass of block 0,
       // and beat 1 of block 2's sample 0 comes one cycle before that, which drops block 1, or just in time.
@@ -1455,6 +1511,65 @@
         stop_timed_stream();
         run_readout();
       end
+
+      solve_as_integration_ends(band);
+    endtask
+
+    // A solve is requested as a one-block integration ends. The COMMAND write keeps its place against cfg_clk
+    // while the block ends one core cycle later in each trial, so the request meets the end one cycle earlier
+    // each time. Taken while the core is idle and refused while it is busy, the outcome must change once, and the
+    // last solve taken is the one that the core took in its first idle cycle.
+    task automatic solve_as_integration_ends(int band);
+      bit [31:0] status;
+      bit taken [SOLVE_TRIALS];
+      bit clip_held;
+      int changes;
+      longint origin;
+      longint start_cycle;
+      for (int trial = 0; trial < SOLVE_TRIALS; trial++) begin
+        start_timed_stream(1'b0);
+        begin_integration(band, random_range(0, 15), 0);
+        @(negedge pins.cfg_clk);
+        origin = core_cycle;
+        start_cycle = origin + 100 + trial;
+        for (int n = 0; n < BLOCK_SAMPLES; n++) begin
+          timed_start.push_back(start_cycle + n * SAMPLE_BEATS);
+        end
+        wait_core_cycle(origin + 100 + BLOCK_SAMPLES * SAMPLE_BEATS + span + SOLVE_LEAD);
+        clip_held = clip_value;
+        clip_start(1'b0, 1'b0);
+        write_register(ADDR_COMMAND, OP_SOLVE);
+        read_status(status);
+        taken[trial] = !status[COMMAND_REFUSED];
+        if (taken[trial]) begin
+          check_status(status, 32'hf7, 32'h15, $sformatf("solve taken as the integration ends, trial %0d", trial));
+          integrate_captured();
+          model.solve_sums(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
+          model.sums_beats();
+          arm_result("sums as the integration ends", 1'b1);
+          clip_start(1'b1, model.clipped());
+          end_output("solve as the integration ends");
+          expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after the integration");
+        end else begin
+          clip_mode = CLIP_HELD;
+          clip_value = clip_held;
+          check_clipped(status, $realtime);
+          clear_refusals(status);
+          end_integration(1'b0, 1'b0);
+        end
+        stop_timed_stream();
+      end
+
+      changes = 0;
+      for (int trial = 1; trial < SOLVE_TRIALS; trial++) begin
+        changes += (taken[trial] != taken[trial - 1]);
+      end
+      require_case(taken[0] && !taken[SOLVE_TRIALS - 1] && changes == 1,
+                   "solves requested as the integration ends, taken and then refused");
+      if (core_probes) begin
+        require_case(first_idle_takes == 1, "a solve taken in the core's first idle cycle");
+      end
+      run_readout();
     endtask
 
     // the last readout's beats must hold the hand-worked Z of each directed entry, and so must the model
@@ -1869,6 +1984,21 @@
       end
     endtask
 
+    // the next read starts at least three cfg_clk cycles after the acknowledge, so busy must read low
+    task automatic abort_integration(int samples);
+      bit [31:0] status;
+      while (captured.size() < samples) begin
+        @(negedge pins.cfg_clk);
+      end
+      write_register(ADDR_COMMAND, OP_ABORT);
+      @(negedge pins.cfg_clk);
+      read_status(status);
+      check_status(status, 32'h3f7, 32'h80, "STATUS just after the abort of an integration");
+      capture_armed = 1'b0;
+      banks_known = 1'b0;
+      integration_complete = 1'b0;
+    endtask
+
     task automatic abort_output(bit sums, bit during_output);
       bit [31:0] status;
       int beats_before;
@@ -1893,6 +2023,7 @@
       end
       wait_idle(2000, what, status);
       check_status(status, 32'h7, 32'h0, {what, " done"});
+      check_status(status, 32'hf0, 32'h10, {what, ", integration status left as it was"});
       if (beats_seen - beats_before > ABORT_BEATS) begin
         fail($sformatf("%s: %0d beats left after the abort", what, beats_seen - beats_before));
       end
@@ -1949,6 +2080,8 @@
       refused_command(7, "opcode 7");
       issue_command(OP_ABORT, 1'b0, "abort while idle", status);
       check_status(status, 32'h7ff, 32'h0, "abort while idle");
+      refused_operations("before any integration since power-up");
+      idle_opcodes("before any integration since power-up");
       write_register(ADDR_WINDOW_CMD, 32'h0);
       write_register(ADDR_WINDOW_CMD, 32'h3);
       read_status(status);
@@ -1986,22 +2119,15 @@
       end_integration(1'b0, 1'b0);
       set_register(ADDR_STRIP, strip);
 
-      // aborted integration
+      // aborted integration, after which a solve or readout is refused
       begin_integration(band, strip, 3);
-      while (captured.size() < 12) begin
-        @(negedge pins.cfg_clk);
-      end
-      // the next read starts at least three cfg_clk cycles after the acknowledge, so busy must read low
-      write_register(ADDR_COMMAND, OP_ABORT);
-      @(negedge pins.cfg_clk);
-      read_status(status);
-      check_status(status, 32'h3f7, 32'h80, "STATUS just after the abort of an integration");
-      capture_armed = 1'b0;
-      banks_known = 1'b0;
+      abort_integration(12);
+      refused_operations("after an aborted integration");
+      idle_opcodes("after an aborted integration");
       ready_mode = 1;
-      run_readout();
       begin_integration(band, strip, 0);
       end_integration(1'b0, 1'b0);
+      idle_opcodes("after a complete integration");
 
       // solve with commands and the window refused
       ready_mode = 2;
@@ -2047,9 +2173,13 @@
       ready_mode = 0;
       end_output("solve");
 
-      // aborts
+      // aborts, each followed by a solve or readout on the same integration
       abort_output(1'b1, 1'b0);
+      run_solve();
       abort_output(1'b1, 1'b1);
+      run_readout();
+      abort_output(1'b0, 1'b1);
+      run_solve();
       abort_output(1'b0, 1'b1);
 
       // clamp status, with unit inverse gains so that only S() can clamp
@@ -2065,6 +2195,11 @@
       end_integration(1'b0, 1'b0);
       read_status(status);
       check_status(status, 32'h800, 32'h800, "clipped after an integration");
+      begin_integration(band, strip, 0);
+      abort_integration(4);
+      refused_operations("after an aborted integration, clipped set");
+      begin_integration(band, strip, 0);
+      end_integration(1'b0, 1'b0);
       set_register(ADDR_SHIFT, 31);
       run_solve();
       require_case(!model.clipped(), "solve at SHIFT 31 without a clamp");
@@ -2119,6 +2254,7 @@
       asserted = $realtime;
       pins.core_rst_n = 1'b0;
       clip_core_reset();
+      integration_complete = 1'b0;
       disarm_result();
       capture_armed = 1'b0;
       #(RESET_CYCLES * cfg_period_ns());
@@ -2279,6 +2415,9 @@
       check_status(status, 32'h8ff, 32'h0, "STATUS just after core reset");
       wait_core_ready();
       set_register(ADDR_SHIFT, 4);
+      refused_operations("after a core reset that followed a normal integration");
+      begin_integration(band, strip, 0);
+      end_integration(1'b0, 1'b0);
 
       // reset in mid-readout with pins.res_ready low
       ready_mode = 2;
@@ -2303,20 +2442,17 @@
       release_core_reset();
       read_status(status);
       check_status(status, 32'hff, 32'h0, "STATUS just after core reset");
-      model.readout_beats(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
-      arm_result("readout after core reset", 1'b1);
-      clip_start(1'b1, model.clipped());
+      // the reset cleared integration_complete, so the first readout after it is refused however it meets the
+      // release, and the banks are read again only after a new integration
       command_outcome(OP_READOUT, taken);
       if (taken) begin
-        end_output("readout after core reset");
-      end else begin
-        if (beats_seen != 0) begin
-          fail("beats left for a refused readout");
-        end
-        disarm_result();
-        wait_core_ready();
-        run_readout();
+        fail("readout taken after a core reset, without a new integration");
       end
+      wait_core_ready();
+      refused_operations("after a core reset in mid-readout");
+      begin_integration(band, strip, 0);
+      end_integration(1'b0, 1'b0);
+      run_readout();
       window_check(1'b0, address, "model word after refused write");
 
       // resets around the core's answer
@@ -2446,6 +2582,7 @@
       if (taken) begin
         check_status(status, 32'hf7, 32'h3, "integrate taken across cfg reset");
         banks_known = 1'b0;
+        integration_complete = 1'b0;
         capture_armed = 1'b1;
         band_hold[band] = 1'b0;
         integration_strip = shadow[ADDR_STRIP];
--- a/tb/acm_tb.sv
+++ b/tb/acm_tb.sv
@@ -140,6 +140,29 @@
   clamp_at_busy_fall: assert property (@(posedge pins.core_clk) disable iff (core_reset_n !== 1'b1)
     $fell(core_busy) && clamp_due |-> core_clipped)
     else bench.fail("busy fell in the core with clipped clear after an operation that clamps");
+
+  wire [1:0] core_operation = dut.u_core_control.operation;
+  wire core_complete = dut.u_core_control.status_integration_complete;
+  wire core_start_solve = dut.u_core_control.start_solve;
+  wire core_start_readout = dut.u_core_control.start_readout;
+  logic [1:0] operation_previous;
+  logic complete_previous;
+
+  operation_after_integration: assert property (@(posedge pins.core_clk) disable iff (core_reset_n !== 1'b1)
+    core_start_solve || core_start_readout |-> core_complete)
+    else bench.fail("the core took a solve or readout with integration_complete clear");
+
+  // a solve taken in the first idle cycle after an integration, whose end raised integration_complete
+  always @(posedge pins.core_clk) begin
+    if (bench != null) begin
+      bench.core_probes = 1'b1;
+      if (core_start_solve && operation_previous == 2'd1 && !complete_previous && core_complete) begin
+        bench.first_idle_takes++;
+      end
+    end
+    operation_previous <= core_operation;
+    complete_previous <= core_complete;
+  end
 `endif
 
 endmodule
