--- a/tb/acm_bench_pkg.sv
+++ b/tb/acm_bench_pkg.sv
@@ -11,10 +11,25 @@
   // the lanes are free this many cycles more than SPAN after a hand-over (interface, section Overrun)
   localparam int RELEASE_DELAY = 23;
   localparam int ABORT_BEATS = 32;
-  // trials of a solve requested as an integration ends, the first written SOLVE_LEAD cycles past SPAN after its
-  // block ends
+  // trials of a solve requested as an integration ends; in the first the core samples the request SOLVE_LEAD
+  // cycles past SPAN after its block ends
   localparam int SOLVE_TRIALS = 8;
-  localparam int SOLVE_LEAD = 16;
+  localparam int SOLVE_LEAD = 25;
+
+  // clock edges in ps, from which acm_tb drives both clocks
+  localparam longint CFG_OFFSET_PS = 237;
+
+  // the last cfg_clk falling edge, set by acm_tb before it drives the edge
+  longint cfg_fall_ps = 0;
+
+  function automatic longint period_ps(real period_ns);
+    return longint'(period_ns * 1000.0);
+  endfunction
+
+  // the low phase comes first, and is the longer one where a period is an odd number of ps
+  function automatic longint low_ps(real period_ns);
+    return period_ps(period_ns) - period_ps(period_ns) / 2;
+  endfunction
 
   localparam bit [7:0] ADDR_INFO = 8'h00;
   localparam bit [7:0] ADDR_STATUS = 8'h01;
@@ -1515,33 +1530,74 @@
       solve_as_integration_ends(band);
     endtask
 
-    // A solve is requested as a one-block integration ends. The COMMAND write keeps its place against cfg_clk
-    // while the block ends one core cycle later in each trial, so the request meets the end one cycle earlier
-    // each time. Taken while the core is idle and refused while it is busy, the outcome must change once, and the
+    // A solve is requested as a one-block integration ends. The COMMAND write is placed from the clocks' periods
+    // and phase so that the core first samples the request a known core cycle after the block's last beat, and
+    // the block ends one core cycle later in each trial, so the request meets the end one cycle earlier each
+    // time. Taken while the core is idle and refused while it is busy, the outcome must change once, and the
     // last solve taken is the one that the core took in its first idle cycle.
     task automatic solve_as_integration_ends(int band);
       bit [31:0] status;
       bit taken [SOLVE_TRIALS];
       bit clip_held;
       int changes;
-      longint origin;
+      longint core_ps;
+      longint core_low;
+      longint cfg_ps;
+      longint cfg_low;
+      longint fall;
+      longint write_fall;
+      longint request_rise;
+      longint request_cycle;
+      longint clearance;
       longint start_cycle;
+      core_ps = period_ps(core_period_ns());
+      core_low = low_ps(core_period_ns());
+      cfg_ps = period_ps(cfg_period_ns());
+      cfg_low = low_ps(cfg_period_ns());
       for (int trial = 0; trial < SOLVE_TRIALS; trial++) begin
         start_timed_stream(1'b0);
         begin_integration(band, random_range(0, 15), 0);
         @(negedge pins.cfg_clk);
-        origin = core_cycle;
-        start_cycle = origin + 100 + trial;
+
+        // cfg_clk falls at CFG_OFFSET_PS + m * cfg_ps and core_clk rises at core_low + j * core_ps, sampling the
+        // stream beat of core cycle j. reg_req rises on a cfg_clk fall, and the register port raises its request
+        // to the core on the second cfg_clk rise after it. The write is kept off any fall whose request rise lies
+        // within a quarter core period of a core_clk rise, so that the synchronizer's first stage takes it in
+        // the cycle computed here.
+        fall = cfg_fall_ps + (100 + BLOCK_SAMPLES * SAMPLE_BEATS + span + SOLVE_LEAD) * core_ps;
+        write_fall = CFG_OFFSET_PS + ((fall - CFG_OFFSET_PS + cfg_ps - 1) / cfg_ps) * cfg_ps;
+        forever begin
+          request_rise = write_fall + cfg_ps + cfg_low;
+          request_cycle = (request_rise - core_low) / core_ps + 1;
+          clearance = request_rise - (core_low + (request_cycle - 1) * core_ps);
+          if (clearance >= core_ps / 4 && core_low + request_cycle * core_ps - request_rise >= core_ps / 4) begin
+            break;
+          end
+          write_fall += cfg_ps;
+        end
+        start_cycle = request_cycle - (BLOCK_SAMPLES * SAMPLE_BEATS + span + SOLVE_LEAD) + trial;
         for (int n = 0; n < BLOCK_SAMPLES; n++) begin
           timed_start.push_back(start_cycle + n * SAMPLE_BEATS);
         end
-        wait_core_cycle(origin + 100 + BLOCK_SAMPLES * SAMPLE_BEATS + span + SOLVE_LEAD);
+
+        while (cfg_fall_ps < write_fall - cfg_ps) begin
+          @(negedge pins.cfg_clk);
+        end
+        if (cfg_fall_ps != write_fall - cfg_ps || (cfg_fall_ps % core_ps != 0 && core_cycle != cfg_fall_ps / core_ps)) begin
+          fail($sformatf("solve trial %0d: clock edges not where placed (cfg_clk fall at %0d ps, core cycle %0d, expected %0d ps and %0d)",
+                         trial, cfg_fall_ps, core_cycle, write_fall - cfg_ps, (write_fall - cfg_ps) / core_ps));
+        end
         clip_held = clip_value;
         clip_start(1'b0, 1'b0);
         write_register(ADDR_COMMAND, OP_SOLVE);
         read_status(status);
         taken[trial] = !status[COMMAND_REFUSED];
         if (taken[trial]) begin
+          $display("solve trial %0d: request sampled %0d cycles past SPAN after the block, taken", trial, SOLVE_LEAD - trial);
+        end else begin
+          $display("solve trial %0d: request sampled %0d cycles past SPAN after the block, refused", trial, SOLVE_LEAD - trial);
+        end
+        if (taken[trial]) begin
           check_status(status, 32'hf7, 32'h15, $sformatf("solve taken as the integration ends, trial %0d", trial));
           integrate_captured();
           model.solve_sums(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
--- a/tb/acm_tb.sv
+++ b/tb/acm_tb.sv
@@ -78,22 +78,33 @@
 
   // clocks
 
+  // whole ps, so that the bench can place an edge of one clock against the other
   initial begin
-    real half;
-    half = core_period_ns() / 2.0;
+    longint low;
+    longint high;
+    low = low_ps(core_period_ns());
+    high = period_ps(core_period_ns()) - low;
     forever begin
-      #(half);
+      #(low * 1ps);
+      pins.core_clk = ~pins.core_clk;
+      #(high * 1ps);
       pins.core_clk = ~pins.core_clk;
     end
   end
 
   // the offset keeps cfg_clk edges off core_clk edges
   initial begin
-    real half;
-    half = cfg_period_ns() / 2.0;
-    #(0.237);
+    longint low;
+    longint high;
+    low = low_ps(cfg_period_ns());
+    high = period_ps(cfg_period_ns()) - low;
+    #(CFG_OFFSET_PS * 1ps);
+    cfg_fall_ps = CFG_OFFSET_PS;
     forever begin
-      #(half);
+      #(low * 1ps);
+      pins.cfg_clk = ~pins.cfg_clk;
+      #(high * 1ps);
+      cfg_fall_ps += low + high;
       pins.cfg_clk = ~pins.cfg_clk;
     end
   end
