diff --git a/model/acm_model_pkg.sv b/model/acm_model_pkg.sv
index dad49fb..3becdff 100644
--- a/model/acm_model_pkg.sv
+++ b/model/acm_model_pkg.sv
@@ -10,7 +10,7 @@ package acm_model_pkg;
   localparam int SAMPLE_BEATS = 64;
   localparam int READOUT_BEATS = 1028;
   localparam int SUMS_BEATS = 768;
-  localparam int VERSION = 'h0100;
+  localparam int VERSION = 'h0101;
 
   // one time sample of all elements, laid out as the stream carries it
   typedef bit [ELEMENTS*16-1:0] sample_t;
@@ -56,6 +56,14 @@ package acm_model_pkg;
     return saturate16(round_even(longint'(value), shift));
   endfunction
 
+  function automatic bit outside16(longint value);
+    return value > 32767 || value < -32768;
+  endfunction
+
+  function automatic bit shift_clamps(int value, int shift);
+    return outside16(round_even(longint'(value), shift));
+  endfunction
+
   function automatic longint wrap40(longint value);
     return (value <<< 24) >>> 24;
   endfunction
@@ -154,6 +162,11 @@ package acm_model_pkg;
     bit sums_touched [ELEMENTS];
     beat_t beats [$];
 
+    // clamps in the last solve or readout, by S() and by sat16, and in each readout beat
+    bit shift_clipped;
+    bit limit_clipped;
+    bit beat_clipped [$];
+
     function new();
       foreach (bank_word[w]) begin
         bank_word[w] = '0;
@@ -207,7 +220,8 @@ package acm_model_pkg;
       end
     endfunction
 
-    function void entry_value(int entry, int shift, output longint value_i, output longint value_q);
+    // returns whether S() clamped either part
+    function bit entry_value(int entry, int shift, output longint value_i, output longint value_q);
       int word;
       int position;
       bit auto_entry;
@@ -215,10 +229,24 @@ package acm_model_pkg;
       if (auto_entry) begin
         value_i = shift_round_saturate(field(word, position), shift);
         value_q = 0;
-      end else begin
-        value_i = shift_round_saturate(field(word, 2 * position), shift);
-        value_q = shift_round_saturate(field(word, 2 * position + 1), shift);
+        return shift_clamps(field(word, position), shift);
+      end
+      value_i = shift_round_saturate(field(word, 2 * position), shift);
+      value_q = shift_round_saturate(field(word, 2 * position + 1), shift);
+      return shift_clamps(field(word, 2 * position), shift) || shift_clamps(field(word, 2 * position + 1), shift);
+    endfunction
+
+    function bit clipped();
+      return shift_clipped || limit_clipped;
+    endfunction
+
+    function bit clipped_through(int beat_count);
+      for (int i = 0; i < beat_count && i < beat_clipped.size(); i++) begin
+        if (beat_clipped[i]) begin
+          return 1'b1;
+        end
       end
+      return 1'b0;
     endfunction
 
     function void model_value(int entry, output longint value_i, output longint value_q);
@@ -271,10 +299,13 @@ package acm_model_pkg;
         sums[e][1] = 0;
         sums[e][2] = 0;
       end
+      shift_clipped = 1'b0;
+      limit_clipped = 1'b0;
+      beat_clipped.delete();
       for (int entry = 0; entry < ENTRIES; entry++) begin
         entry_pair(strip, entry, row, column);
         entry_slot(entry, word, position, auto_entry);
-        entry_value(entry, shift, r_i, r_q);
+        shift_clipped |= entry_value(entry, shift, r_i, r_q);
         model_value(entry, m_i, m_q);
         x_i = r_i * m_i + r_q * m_q;
         x_q = r_q * m_i - r_i * m_q;
@@ -306,28 +337,50 @@ package acm_model_pkg;
     // correction and readout
 
     function bit [31:0] corrected_entry(int strip, int shift, int entry);
+      bit shift_clamp;
+      bit limit_clamp;
+      return correct_entry(strip, shift, entry, shift_clamp, limit_clamp);
+    endfunction
+
+    function bit [31:0] correct_entry(int strip, int shift, int entry, output bit shift_clamp, output bit limit_clamp);
       int row;
       int column;
       longint r_i, r_q, y_i, y_q, z_i, z_q;
       longint h_row_i, h_row_q, h_column_i, h_column_q;
       entry_pair(strip, entry, row, column);
-      entry_value(entry, shift, r_i, r_q);
+      shift_clamp = entry_value(entry, shift, r_i, r_q);
       h_row_i = part(gains[row], 2);
       h_row_q = part(gains[row], 3);
       h_column_i = part(gains[column], 2);
       h_column_q = part(gains[column], 3);
       y_i = round_even(r_i * h_row_i - r_q * h_row_q, 14);
       y_q = round_even(r_i * h_row_q + r_q * h_row_i, 14);
-      z_i = saturate16(round_even(y_i * h_column_i + y_q * h_column_q, 14));
-      z_q = saturate16(round_even(y_q * h_column_i - y_i * h_column_q, 14));
+      z_i = round_even(y_i * h_column_i + y_q * h_column_q, 14);
+      z_q = round_even(y_q * h_column_i - y_i * h_column_q, 14);
+      limit_clamp = outside16(z_i) || outside16(z_q);
+      z_i = saturate16(z_i);
+      z_q = saturate16(z_q);
       return {z_q[15:0], z_i[15:0]};
     endfunction
 
     function void readout_beats(int strip, int shift);
+      bit [31:0] low;
+      bit [31:0] high;
+      bit low_shift;
+      bit low_limit;
+      bit high_shift;
+      bit high_limit;
       beats.delete();
+      beat_clipped.delete();
+      shift_clipped = 1'b0;
+      limit_clipped = 1'b0;
       for (int i = 0; i < READOUT_BEATS; i++) begin
-        beats.push_back('{data: {corrected_entry(strip, shift, 2 * i + 1), corrected_entry(strip, shift, 2 * i)},
-                          last: (i == READOUT_BEATS - 1)});
+        low = correct_entry(strip, shift, 2 * i, low_shift, low_limit);
+        high = correct_entry(strip, shift, 2 * i + 1, high_shift, high_limit);
+        beats.push_back('{data: {high, low}, last: (i == READOUT_BEATS - 1)});
+        beat_clipped.push_back(low_shift || low_limit || high_shift || high_limit);
+        shift_clipped |= low_shift || high_shift;
+        limit_clipped |= low_limit || high_limit;
       end
     endfunction
 
diff --git a/rtl/acm.sv b/rtl/acm.sv
index 94c7276..0642430 100644
--- a/rtl/acm.sv
+++ b/rtl/acm.sv
@@ -72,7 +72,7 @@ module acm #(
 
   // register port
   logic         registers_ack;
-  logic [6:0]   core_status;
+  logic [7:0]   core_status;
   logic         command_request;
   logic         command_window;
   logic [2:0]   command_opcode;
@@ -132,6 +132,8 @@ module acm #(
   logic         status_framing_error;
   logic         status_overrun;
   logic         status_aborted;
+  logic         status_clipped;
+  logic         calibrator_clipped;
   logic         integrate_start;
   logic         integrator_abort;
   logic [2:0]   band;
@@ -156,6 +158,7 @@ module acm #(
   logic [127:0] window_read_data;
 
   assign core_status = {
+    status_clipped,
     status_aborted,
     status_overrun,
     status_framing_error,
@@ -186,6 +189,7 @@ module acm #(
     .status_framing_error        (status_framing_error),
     .status_overrun              (status_overrun),
     .status_aborted              (status_aborted),
+    .status_clipped              (status_clipped),
     .span_request                (span_request),
     .span_hold                   (span_hold),
     .span_ack                    (span_ack),
@@ -206,6 +210,7 @@ module acm #(
     .calibrator_abort            (calibrator_abort),
     .solve_done                  (solve_done),
     .readout_done                (readout_done),
+    .clipped                     (calibrator_clipped),
     .window_request              (window_request),
     .window_write                (window_write),
     .window_write_data           (window_write_data),
@@ -275,7 +280,8 @@ module acm #(
     .res_data          (res_data),
     .res_valid         (calibrator_res_valid),
     .res_last          (res_last),
-    .res_ready         (res_ready)
+    .res_ready         (res_ready),
+    .clipped           (calibrator_clipped)
   );
 
   // res_valid also falls with the reset pin, before the first core_clk edge
diff --git a/rtl/acm_calibrator.sv b/rtl/acm_calibrator.sv
index 8fa5ad4..ed78505 100644
--- a/rtl/acm_calibrator.sv
+++ b/rtl/acm_calibrator.sv
@@ -24,7 +24,8 @@ module acm_calibrator (
   output logic [63:0]  res_data,
   output logic         res_valid,
   output logic         res_last,
-  input  logic         res_ready
+  input  logic         res_ready,
+  output logic         clipped
 );
 
   logic         solve_busy;
@@ -92,6 +93,8 @@ module acm_calibrator (
   logic         result_push;
   logic [63:0]  result_data;
   logic         result_last;
+  logic         entry_clipped;
+  logic         readout_clipped;
 
   acm_solve u_solve (
     .core_clk              (core_clk),
@@ -165,7 +168,8 @@ module acm_calibrator (
     .result_push           (correct_push),
     .result_data           (correct_data),
     .result_last           (correct_last),
-    .result_idle           (result_idle)
+    .result_idle           (result_idle),
+    .clipped               (readout_clipped)
   );
 
   assign calibrator_busy = solve_busy | correct_busy;
@@ -210,9 +214,15 @@ module acm_calibrator (
     .round_valid     (entry_round),
     .shift           (shift),
     .rounded_real    (rounded_real),
-    .rounded_imag    (rounded_imag)
+    .rounded_imag    (rounded_imag),
+    .clipped         (entry_clipped)
   );
 
+  // a clamp by the shift of an entry or by the readout's 16-bit limit
+  always_ff @(posedge core_clk) begin
+    clipped <= entry_clipped | readout_clipped;
+  end
+
   acm_gain_product u_gain_product (
     .core_clk     (core_clk),
     .core_reset_n (core_reset_n),
diff --git a/rtl/acm_core_control.sv b/rtl/acm_core_control.sv
index a5b3ae4..f1954dc 100644
--- a/rtl/acm_core_control.sv
+++ b/rtl/acm_core_control.sv
@@ -22,6 +22,7 @@ module acm_core_control (
   output logic         status_framing_error,
   output logic         status_overrun,
   output logic         status_aborted,
+  output logic         status_clipped,
 
   output logic         span_request,
   output logic [15:0]  span_hold,
@@ -45,6 +46,7 @@ module acm_core_control (
   output logic         calibrator_abort,
   input  logic         solve_done,
   input  logic         readout_done,
+  input  logic         clipped,
 
   output logic         window_request,
   output logic         window_write,
@@ -223,6 +225,17 @@ module acm_core_control (
     end
   end
 
+  // clamp status, cleared by each solve and readout
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      status_clipped <= 1'b0;
+    end else if (start_solve || start_readout) begin
+      status_clipped <= 1'b0;
+    end else begin
+      status_clipped <= status_clipped | clipped;
+    end
+  end
+
   // configuration latched at start
   logic config_clock;
 
diff --git a/rtl/acm_correct.sv b/rtl/acm_correct.sv
index dacf0d2..a71ed7b 100644
--- a/rtl/acm_correct.sv
+++ b/rtl/acm_correct.sv
@@ -32,7 +32,8 @@ module acm_correct (
   output logic         result_push,
   output logic [63:0]  result_data,
   output logic         result_last,
-  input  logic         result_idle
+  input  logic         result_idle,
+  output logic         clipped
 );
 
   typedef enum logic [1:0] {
@@ -101,6 +102,8 @@ module acm_correct (
   logic         pair_second;
   logic [15:0]  corrected_real;
   logic [15:0]  corrected_imag;
+  logic         saturated_real;
+  logic         saturated_imag;
   logic [31:0]  low_entry;
 
   logic         scaled_clock;
@@ -327,17 +330,22 @@ module acm_correct (
   end
 
   // saturate z to 16 bits
+  assign saturated_real = product_real[26:15] != '0 && product_real[26:15] != '1;
+  assign saturated_imag = product_imag[26:15] != '0 && product_imag[26:15] != '1;
+
   always_comb begin
     corrected_real = product_real[15:0];
     corrected_imag = product_imag[15:0];
-    if (product_real[26:15] != '0 && product_real[26:15] != '1) begin
+    if (saturated_real) begin
       corrected_real = {product_real[26], {15{~product_real[26]}}};
     end
-    if (product_imag[26:15] != '0 && product_imag[26:15] != '1) begin
+    if (saturated_imag) begin
       corrected_imag = {product_imag[26], {15{~product_imag[26]}}};
     end
   end
 
+  assign clipped = tag_valid[AT_PAIR] & (saturated_real | saturated_imag);
+
   // beat assembly
   assign pair_first = tag_valid[AT_PAIR] & ~tag[AT_PAIR].position[0];
   assign pair_second = tag_valid[AT_PAIR] & tag[AT_PAIR].position[0];
diff --git a/rtl/acm_entry_round.sv b/rtl/acm_entry_round.sv
index 0e1591d..15e89c3 100644
--- a/rtl/acm_entry_round.sv
+++ b/rtl/acm_entry_round.sv
@@ -12,7 +12,8 @@ module acm_entry_round (
   input  logic         round_valid,
   input  logic [4:0]   shift,
   output logic [15:0]  rounded_real,
-  output logic [15:0]  rounded_imag
+  output logic [15:0]  rounded_imag,
+  output logic         clipped
 );
 
   logic [127:0] answered_word;
@@ -26,6 +27,8 @@ module acm_entry_round (
   logic [31:0]  entry_imag;
   logic         hold_clock;
   logic         select_clock;
+  logic         saturated_real;
+  logic         saturated_imag;
 
   // entry select
   always_comb begin
@@ -96,7 +99,8 @@ module acm_entry_round (
     .enable  (round_valid),
     .value   (entry_real),
     .shift   (shift),
-    .result  (rounded_real)
+    .result  (rounded_real),
+    .saturated (saturated_real)
   );
 
   acm_round #(
@@ -110,7 +114,11 @@ module acm_entry_round (
     .enable  (round_valid),
     .value   (entry_imag),
     .shift   (shift),
-    .result  (rounded_imag)
+    .result  (rounded_imag),
+    .saturated (saturated_imag)
   );
 
+  // an autocorrelation's imaginary part is zero, so it never saturates
+  assign clipped = round_valid & (saturated_real | saturated_imag);
+
 endmodule
diff --git a/rtl/acm_gain_product.sv b/rtl/acm_gain_product.sv
index 11d2412..ca9a6d1 100644
--- a/rtl/acm_gain_product.sv
+++ b/rtl/acm_gain_product.sv
@@ -96,7 +96,8 @@ module acm_gain_product (
     .enable  (sum_valid),
     .value   (round_real),
     .shift   (5'd14),
-    .result  (product_real)
+    .result  (product_real),
+    .saturated ()
   );
 
   acm_round #(
@@ -110,7 +111,8 @@ module acm_gain_product (
     .enable  (sum_valid),
     .value   (round_imag),
     .shift   (5'd14),
-    .result  (product_imag)
+    .result  (product_imag),
+    .saturated ()
   );
 
 endmodule
diff --git a/rtl/acm_registers.sv b/rtl/acm_registers.sv
index c0cd9ef..501da52 100644
--- a/rtl/acm_registers.sv
+++ b/rtl/acm_registers.sv
@@ -13,7 +13,7 @@ module acm_registers #(
   output logic [31:0]  reg_rdata,
 
   input  logic         core_reset_n,
-  input  logic [6:0]   core_status,
+  input  logic [7:0]   core_status,
 
   output logic         command_request,
   output logic         command_window,
@@ -50,13 +50,13 @@ module acm_registers #(
   localparam logic [7:0] ADDRESS_WINDOW_DATA3 = 8'h14;
   localparam logic [7:0] ADDRESS_WINDOW_CMD = 8'h15;
 
-  localparam logic [15:0] VERSION = 16'h0100;
+  localparam logic [15:0] VERSION = 16'h0101;
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
 
   // crossings from the core
   logic       core_reset_synced;
   logic       core_in_reset;
-  logic [6:0] status_synced;
+  logic [7:0] status_synced;
   logic       ack_synced;
   logic       span_request_synced;
 
@@ -66,7 +66,7 @@ module acm_registers #(
     .data_out (core_reset_synced)
   );
 
-  acm_sync #(.WIDTH(7)) u_status_sync (
+  acm_sync #(.WIDTH(8)) u_status_sync (
     .clock    (clock),
     .data_in  (core_status),
     .data_out (status_synced)
@@ -361,7 +361,7 @@ module acm_registers #(
   always_comb begin
     case (reg_addr)
       ADDRESS_INFO: read_value = {VERSION, 8'd0, LANE_COUNT};
-      ADDRESS_STATUS: read_value = {21'd0, core_in_reset, window_refused_sticky, command_refused_sticky, core_bits};
+      ADDRESS_STATUS: read_value = {20'd0, status_synced[7], core_in_reset, window_refused_sticky, command_refused_sticky, core_bits};
       ADDRESS_SPAN: read_value = {16'd0, span};
       ADDRESS_BAND: read_value = {29'd0, band};
       ADDRESS_STRIP: read_value = {28'd0, strip};
diff --git a/rtl/acm_round.sv b/rtl/acm_round.sv
index 805eebf..d944bbd 100644
--- a/rtl/acm_round.sv
+++ b/rtl/acm_round.sv
@@ -9,7 +9,8 @@ module acm_round #(
   input  logic                    enable,
   input  logic [INPUT_WIDTH-1:0]  value,
   input  logic [4:0]              shift,
-  output logic [OUTPUT_WIDTH-1:0] result
+  output logic [OUTPUT_WIDTH-1:0] result,
+  output logic                    saturated
 );
 
   localparam int HIGH_WIDTH = INPUT_WIDTH - OUTPUT_WIDTH + 1;
@@ -44,6 +45,8 @@ module acm_round #(
   assign high_part = rounded[INPUT_WIDTH-1:OUTPUT_WIDTH-1];
   assign fits = (high_part == '0) | (high_part == '1);
 
+  assign saturated = SATURATE & ~fits;
+
   always_comb begin
     limited = rounded[OUTPUT_WIDTH-1:0];
     if (SATURATE && !fits) begin
diff --git a/rtl/acm_solve.sv b/rtl/acm_solve.sv
index e0b25e8..cc7837f 100644
--- a/rtl/acm_solve.sv
+++ b/rtl/acm_solve.sv
@@ -664,7 +664,8 @@ module acm_solve (
     .enable  (slot_valid[AT_CONTRIBUTION]),
     .value   (energy_product),
     .shift   (5'd28),
-    .result  (denominator)
+    .result  (denominator),
+    .saturated ()
   );
 
   // accumulate
diff --git a/tb/acm_bench_pkg.sv b/tb/acm_bench_pkg.sv
index b2be9de..42cbb5c 100644
--- a/tb/acm_bench_pkg.sv
+++ b/tb/acm_bench_pkg.sv
@@ -37,6 +37,12 @@ package acm_bench_pkg;
   localparam int COMMAND_REFUSED = 8;
   localparam int WINDOW_REFUSED = 9;
   localparam int CORE_IN_RESET = 10;
+  localparam int CLIPPED = 11;
+
+  // how STATUS[11] is expected to read
+  localparam int CLIP_HELD = 0;
+  localparam int CLIP_RISING = 1;
+  localparam int CLIP_RESET = 2;
 
   function automatic real core_period_ns();
     real period;
@@ -161,11 +167,24 @@ package acm_bench_pkg;
       endcase
     endfunction
 
+    // Data mode 2 sets I = Q = 90 in the two groups of level_strip and I = 127, Q = -128 elsewhere. Entries among
+    // the first 72 then have a real part of 16,200 per sample and no imaginary part, and every later entry has an
+    // imaginary part of 22,950 per sample and a real part of -90.
+    int level_strip = 0;
+
+    function automatic bit [15:0] element_value(int element);
+      case (data_mode)
+        1: return extreme_element();
+        2: return (element / 8 == level_strip || element / 8 == 31 - level_strip) ? 16'h5a5a : 16'h807f;
+        default: return 16'(random32());
+      endcase
+    endfunction
+
     function automatic sample_t make_sample(bit capture, int index);
       sample_t sample;
       int position;
       for (int e = 0; e < ELEMENTS; e++) begin
-        sample[16*e +: 16] = (data_mode == 1) ? extreme_element() : 16'(random32());
+        sample[16*e +: 16] = element_value(e);
       end
       if (capture && fixed_enable) begin
         position = index % BLOCK_SAMPLES;
@@ -644,11 +663,82 @@ package acm_bench_pkg;
 
     // status and commands
 
+    int clip_mode = CLIP_HELD;
+    bit clip_value = 1'b0;
+    bit clip_exact = 1'b1;
+    bit clip_final = 1'b0;
+    realtime clip_reset_time = 0.0;
+    string clip_case = "";
+
+    function automatic void check_clipped(bit [31:0] status, realtime started);
+      string where;
+      where = (clip_case == "") ? "" : {" in the ", clip_case};
+      case (clip_mode)
+        CLIP_RISING: begin
+          if (status[CLIPPED] && !clip_value) begin
+            fail($sformatf("STATUS %h shows clipped, but no entry read so far clamps%s", status, where));
+          end
+          if (status[CLIPPED]) begin
+            clip_mode = CLIP_HELD;
+          end
+        end
+        CLIP_RESET: begin
+          // the first read showing core_in_reset, or one that starts before it must show, may still hold the old bit
+          if (status[CORE_IN_RESET] || started >= clip_reset_time + 4.0 * cfg_period_ns()) begin
+            if (!status[CORE_IN_RESET] && status[CLIPPED]) begin
+              fail($sformatf("STATUS %h after a core reset shows clipped", status));
+            end
+            clip_mode = CLIP_HELD;
+            clip_value = 1'b0;
+          end
+        end
+        default: begin
+          if (status[CLIPPED] !== clip_value) begin
+            fail($sformatf("STATUS %h: clipped expected %b%s", status, clip_value, where));
+          end
+        end
+      endcase
+    endfunction
+
+    // the command clears the bit, and the operation sets it if an entry that it reads clamps
+    function automatic void clip_start(bit known, bit final_value);
+      clip_mode = CLIP_RISING;
+      clip_exact = known;
+      clip_final = final_value;
+      clip_value = known ? final_value : 1'b1;
+    endfunction
+
+    function automatic void clip_core_reset();
+      clip_mode = CLIP_RESET;
+      clip_reset_time = $realtime;
+    endfunction
+
+    function automatic void require_case(bit condition, string what);
+      if (!condition) begin
+        fail({"the planned case did not arise: ", what});
+      end
+    endfunction
+
     task automatic read_status(output bit [31:0] status);
+      realtime started;
+      started = $realtime;
       read_register(ADDR_STATUS, status);
-      if (status[31:11] != 0 || status[3] || (status[COMPLETE] && status[ABORTED])) begin
+      if (status[31:12] != 0 || status[3] || (status[COMPLETE] && status[ABORTED])) begin
         fail($sformatf("STATUS %h is not a possible state", status));
       end
+      check_clipped(status, started);
+    endtask
+
+    // the STATUS read that follows the first one showing busy low shows the final clamp status
+    task automatic settle_clipped(bit exact, bit final_value);
+      bit [31:0] status;
+      if (exact) begin
+        clip_mode = CLIP_HELD;
+        clip_value = final_value;
+      end
+      read_status(status);
+      clip_mode = CLIP_HELD;
+      clip_value = status[CLIPPED];
     endtask
 
     task automatic check_status(bit [31:0] status, bit [31:0] mask, bit [31:0] value, string what);
@@ -657,12 +747,12 @@ package acm_bench_pkg;
       end
     endtask
 
-    task automatic wait_idle(int limit, string what, output bit [31:0] status);
+    task automatic wait_idle(int limit, string what, output bit [31:0] status, input int gap = 4);
       int polls;
       polls = 0;
       read_status(status);
       while (status[BUSY] && errors == 0) begin
-        repeat (4) @(negedge pins.cfg_clk);
+        repeat (gap) @(negedge pins.cfg_clk);
         read_status(status);
         polls++;
         if (polls > limit) begin
@@ -805,10 +895,22 @@ package acm_bench_pkg;
       return {random32(), random32(), random32(), random32()};
     endfunction
 
+    // Kind 1 takes the gain limits and kind 2 unit inverse gains. Kinds 3 and 4 set the inverse gains of the
+    // two groups of level_strip to 1 and 2, and those of all other elements to 2 and 1/4.
     task automatic load_gains(int kind);
       bit [31:0] status;
+      bit [63:0] gain;
+      bit own_group;
       for (int e = 0; e < ELEMENTS; e++) begin
-        window_write(1'b1, e, {64'h0, (kind == 1) ? gain_limits[(e * 7 + e / 16) % 16] : random_gain()});
+        own_group = (e / 8 == level_strip || e / 8 == 31 - level_strip);
+        case (kind)
+          1: gain = gain_limits[(e * 7 + e / 16) % 16];
+          2: gain = {32'h0000_4000, random32()};
+          3: gain = {own_group ? 32'h0000_4000 : 32'h0000_7fff, random32()};
+          4: gain = {own_group ? 32'h0000_7fff : 32'h0000_1000, random32()};
+          default: gain = random_gain();
+        endcase
+        window_write(1'b1, e, {64'h0, gain});
       end
       expect_register(ADDR_WINDOW_ADDR, 32'hffffffff, 32'h100, "WINDOW_ADDR after gains load");
       read_status(status);
@@ -905,6 +1007,7 @@ package acm_bench_pkg;
       end
       model.sums_beats();
       arm_result("sums", banks_known);
+      clip_start(banks_known, model.clipped());
       issue_command(OP_SOLVE, 1'b0, "solve", status);
       check_status(status, 32'h7, 32'h5, "solve taken");
     endtask
@@ -913,15 +1016,17 @@ package acm_bench_pkg;
       bit [31:0] status;
       model.readout_beats(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
       arm_result("readout", banks_known);
+      clip_start(banks_known, model.clipped());
       issue_command(OP_READOUT, 1'b0, "readout", status);
       check_status(status, 32'h7, 32'h7, "readout taken");
     endtask
 
-    task automatic end_output(string what);
+    task automatic end_output(string what, int gap = 4);
       bit [31:0] status;
-      wait_idle(2000, what, status);
+      wait_idle(2000, what, status, gap);
       check_status(status, 32'h7, 32'h0, {what, " done"});
       end_result(what);
+      settle_clipped(clip_exact, clip_final);
     endtask
 
     task automatic run_solve();
@@ -940,6 +1045,7 @@ package acm_bench_pkg;
       @(posedge pins.core_clk);
       #(core_period_ns() / 4.0);
       pins.core_rst_n = 1'b0;
+      clip_core_reset();
       #(0.01);
       if (pins.res_valid !== 1'b0) begin
         fail("res_valid did not fall at once with core_rst_n");
@@ -1022,6 +1128,7 @@ package acm_bench_pkg;
       #(0.1);
       pins.core_rst_n = 1'b0;
       pins.cfg_rst_n = 1'b0;
+      clip_core_reset();
       repeat (4) @(negedge pins.cfg_clk);
       core_checks = 1'b1;
       cfg_checks = 1'b1;
@@ -1050,6 +1157,9 @@ package acm_bench_pkg;
       bit seen [int];
       sample_t block [BLOCK_SAMPLES];
       acm_model probe;
+      bit [31:0] value;
+      bit shift_clamp;
+      bit limit_clamp;
       if (round_even(5, 1) != 2 || round_even(7, 1) != 4 || round_even(-5, 1) != -2 || round_even(-7, 1) != -4
           || round_even(6, 2) != 2 || round_even(10, 2) != 2 || round_even(-6, 2) != -2 || round_even(-10, 2) != -2
           || round_even(11, 2) != 3 || round_even(-11, 2) != -3 || round_even(-9, 0) != -9) begin
@@ -1061,6 +1171,11 @@ package acm_bench_pkg;
           || shift_round_saturate(1073741824, 31) != 0 || shift_round_saturate(-2147483648, 31) != -1) begin
         fail("model: shift, round and saturate");
       end
+      if (!shift_clamps(32768, 0) || shift_clamps(32767, 0) || shift_clamps(-32768, 0) || !shift_clamps(-32769, 0)
+          || !shift_clamps(65535, 1) || shift_clamps(65533, 1) || shift_clamps(-65537, 1) || !shift_clamps(-65538, 1)
+          || !shift_clamps(2147483647, 16) || shift_clamps(-2147483648, 16) || shift_clamps(2147483647, 17)) begin
+        fail("model: clamp of S()");
+      end
       if (span_cycles(8) != 2056 || span_cycles(7) != 2352 || span_cycles(12) != 1376) begin
         fail("model: span");
       end
@@ -1101,6 +1216,20 @@ package acm_bench_pkg;
       if (probe.corrected_entry(1, 1, 0) != {16'h0, 16'd13} || probe.corrected_entry(1, 0, 8) != {16'hffe4, 16'hfff6}) begin
         fail("model: correction with unit gains");
       end
+      probe.bank_word[0][31:0] = 20000;
+      probe.gains[8] = {16'h0000, 16'h7fff, 32'h0};
+      value = probe.correct_entry(1, 0, 0, shift_clamp, limit_clamp);
+      if (value != {16'h0, 16'h7fff} || shift_clamp || !limit_clamp) begin
+        fail("model: readout clamp of Z alone");
+      end
+      probe.bank_word[0][31:0] = -40000;
+      probe.gains[8] = {16'h0000, 16'h4000, 32'h0};
+      value = probe.correct_entry(1, 0, 0, shift_clamp, limit_clamp);
+      if (value != {16'h0, 16'h8000} || !shift_clamp || limit_clamp) begin
+        fail("model: readout clamp of S() alone");
+      end
+      probe.bank_word[0][31:0] = 26;
+      probe.gains[8] = {16'h0000, 16'h4000, 16'h0000, 16'h4000};
       probe.sky_model[0] = {48'h0, 8'h01, 8'h01, 56'h0, 8'h02};
       probe.solve_sums(1, 0);
       if (probe.sums[8][0] != 14 || probe.sums[8][1] != -18 || probe.sums[8][2] != 6 || probe.sums[9][0] != -38
@@ -1360,6 +1489,174 @@ package acm_bench_pkg;
       end
     endtask
 
+    // clamp edges
+
+    int edge_band = 0;
+    int edge_strip = 1;
+
+    function automatic int entry_of(int strip, int row, int column);
+      int pair_row;
+      int pair_column;
+      for (int e = 0; e < ENTRIES; e++) begin
+        entry_pair(strip, e, pair_row, pair_column);
+        if (pair_row == row && pair_column == column) begin
+          return e;
+        end
+      end
+      return -1;
+    endfunction
+
+    // The next single-block capture is zero but for the row and column elements, and the cross entry holds
+    // target in one part. For the targets placed here, the row's autocorrelation stays well inside 16 bits after
+    // the shift. The column must lie outside both groups of the strip, so that its autocorrelation is never read.
+    function automatic void place_entry(int row, int column, int target, bit imaginary);
+      int remainder;
+      int multiple;
+      int step;
+      int row_value [BLOCK_SAMPLES];
+      int column_value [BLOCK_SAMPLES];
+      remainder = target % 127;
+      if (remainder > 63) begin
+        remainder -= 127;
+      end else if (remainder < -63) begin
+        remainder += 127;
+      end
+      multiple = (target - remainder) / 127;
+      step = multiple / 6;
+      for (int t = 0; t < 6; t++) begin
+        row_value[t] = step;
+        column_value[t] = 127;
+      end
+      row_value[6] = multiple - 6 * step;
+      column_value[6] = 127;
+      row_value[7] = remainder;
+      column_value[7] = 1;
+
+      fixed_enable = 1'b1;
+      for (int t = 0; t < BLOCK_SAMPLES; t++) begin
+        fixed_from[t] = 0;
+        fixed_table[t] = '0;
+        fixed_table[t][16*row +: 16] = {8'h00, 8'(row_value[t])};
+        fixed_table[t][16*column +: 16] = imaginary ? {8'(-column_value[t]), 8'h00} : {8'h00, 8'(column_value[t])};
+      end
+    endfunction
+
+    task automatic set_inverse_gain(int element, bit [31:0] inverse);
+      window_write(1'b1, element, {64'h0, inverse, model.gains[element][31:0]});
+    endtask
+
+    task automatic integrate_edge(int row, int column, int target, bit imaginary, int shift, int landing, bit clamps,
+                                  output int entry);
+      int word;
+      int position;
+      bit auto_entry;
+      string part;
+      place_entry(row, column, target, imaginary);
+      set_inverse_gain(row, 32'h0000_4000);
+      set_inverse_gain(column, 32'h0000_4000);
+      begin_integration(edge_band, edge_strip, 0);
+      end_integration(1'b0, 1'b0);
+      fixed_enable = 1'b0;
+
+      entry = entry_of(edge_strip, row, column);
+      entry_slot(entry, word, position, auto_entry);
+      part = "real";
+      if (imaginary) begin
+        part = "imaginary";
+      end
+      require_case(entry >= 0 && !auto_entry && model.field(word, 2 * position + int'(imaginary)) == target
+                   && model.field(word, 2 * position + int'(!imaginary)) == 0,
+                   $sformatf("entry (%0d, %0d) integrated to %0d in its %s part", row, column, target, part));
+      require_case(round_even(target, shift) == landing && shift_clamps(target, shift) == clamps,
+                   $sformatf("rne(%0d, %0d) = %0d, clamp %b", target, shift, landing, clamps));
+      set_register(ADDR_SHIFT, shift);
+    endtask
+
+    // STATUS is polled back to back, so that the read after the first one showing busy low comes soon after
+    // busy falls and a clamp that lands late is seen
+    task automatic edge_operation(bit readout, int entry, bit clamps, string what);
+      int clamping [$];
+      bit shift_clamp;
+      bit limit_clamp;
+      if (readout) begin
+        clip_case = {"readout ", what};
+        begin_readout();
+      end else begin
+        clip_case = {"solve ", what};
+        begin_solve();
+      end
+      end_output(clip_case, 0);
+
+      // the model must agree that the placed entry alone decides the clamp
+      for (int e = 0; e < ENTRIES; e++) begin
+        void'(model.correct_entry(edge_strip, shadow[ADDR_SHIFT], e, shift_clamp, limit_clamp));
+        if (shift_clamp || (readout && limit_clamp)) begin
+          clamping.push_back(e);
+        end
+      end
+      require_case(model.clipped() == clamps && clamping.size() == int'(clamps) && (!clamps || clamping[0] == entry),
+                   $sformatf("%s, clipped %b from entry %0d alone", clip_case, clamps, entry));
+      clip_case = "";
+    endtask
+
+    task automatic edge_pair(int entry, bit clamps, string what);
+      edge_operation(1'b0, entry, clamps, what);
+      edge_operation(1'b1, entry, clamps, what);
+    endtask
+
+    // readout of the last entry at 24,576 and SHIFT 0, with the column's inverse gain changed
+    task automatic edge_limit(int entry, int column, bit [31:0] inverse, bit [31:0] corrected, bit clamps, string what);
+      bit shift_clamp;
+      bit limit_clamp;
+      set_inverse_gain(column, inverse);
+      require_case(model.correct_entry(edge_strip, 0, entry, shift_clamp, limit_clamp) == corrected && !shift_clamp
+                   && limit_clamp == clamps, $sformatf("%s gives ZQ, ZI %h by sat16 alone", what, corrected));
+      edge_operation(1'b1, entry, clamps, what);
+    endtask
+
+    task automatic clamp_edges(int band);
+      int group_a;
+      int group_b;
+      int entry;
+      int row;
+      int column;
+      int targets [7] = '{32767, -32768, 32768, -32769, 65535, -65537, 65533};
+      int shifts [7] = '{0, 0, 0, 0, 1, 1, 1};
+      int landings [7] = '{32767, -32768, 32768, -32769, 32768, -32768, 32766};
+      bit clamps [7] = '{0, 0, 1, 1, 1, 0, 0};
+      bit imaginary [7] = '{0, 0, 1, 1, 0, 1, 0};
+      edge_band = band;
+      edge_strip = random_range(1, 15);
+      group_a = 8 * edge_strip;
+      group_b = 8 * (31 - edge_strip);
+      ready_mode = 1;
+      ready_low_percent = 10;
+
+      // S() at its limits, and at SHIFT 1 on ties that round to even
+      foreach (targets[i]) begin
+        row = ((i % 2) ? group_b : group_a) + i;
+        column = random_range(group_b + 8, 255);
+        integrate_edge(row, column, targets[i], imaginary[i], shifts[i], landings[i], clamps[i], entry);
+        edge_pair(entry, clamps[i], $sformatf("of entry part %0d at SHIFT %0d", targets[i], shifts[i]));
+      end
+
+      // the last entry read clamps alone, with res_ready high so that its clamp comes just before busy falls
+      ready_mode = 0;
+      integrate_edge(group_b + 7, 255, 32768, 1'b0, 0, 32768, 1'b1, entry);
+      require_case(entry == ENTRIES - 1, "placed entry read last");
+      edge_pair(entry, 1'b1, "with the last entry at 32768");
+      integrate_edge(group_b + 7, 255, 24576, 1'b0, 0, 24576, 1'b0, entry);
+      edge_pair(entry, 1'b0, "with the last entry at 24576");
+
+      // sat16 of the last entry alone, where 24,576 * 21,845 / 2^14 is the tie 32,767.5
+      require_case(round_even(64'sd24576 * 21845, 14) == 32768 && round_even(-64'sd24576 * 21845, 14) == -32768
+                   && round_even(-64'sd24576 * 21846, 14) == -32769, "rne of the corrected last entry");
+      edge_limit(entry, 255, 32'h0000_5555, 32'h0000_7fff, 1'b1, "with ZI of the last entry at 32768");
+      edge_limit(entry, 255, 32'h5555_0000, 32'h8000_0000, 1'b0, "with ZQ of the last entry at -32768");
+      edge_limit(entry, 255, 32'h5556_0000, 32'h8000_0000, 1'b1, "with ZQ of the last entry at -32769");
+      set_inverse_gain(255, 32'h0000_4000);
+    endtask
+
     task automatic test_extremes();
       int band;
       int strip;
@@ -1395,13 +1692,26 @@ package acm_bench_pkg;
       run_readout();
       check_directed(strip);
       run_solve();
+      require_case(model.shift_clipped, "solve at SHIFT 0 clamped by S()");
       set_register(ADDR_SHIFT, 31);
-      run_readout();
       run_solve();
+      require_case(!model.clipped(), "solve at SHIFT 31 without a clamp");
+
+      // with at most 2^19 in an entry part, S() never clamps at SHIFT 5, but the gain limits take Z past 16 bits
+      set_register(ADDR_SHIFT, 5);
+      run_readout();
+      require_case(!model.shift_clipped && model.limit_clipped, "readout at SHIFT 5 clamped by sat16 alone");
+      set_register(ADDR_SHIFT, 31);
+      run_readout();
+      require_case(!model.clipped(), "readout at SHIFT 31 without a clamp");
       set_register(ADDR_SHIFT, 18);
       run_readout();
       set_register(ADDR_SHIFT, 1);
       run_readout();
+
+      directed.delete();
+      directed_gain.delete();
+      clamp_edges(band);
     endtask
 
     // waits until the output has started, so that an abort meets beats already read
@@ -1444,6 +1754,13 @@ package acm_bench_pkg;
       if (beats_seen - beats_before > ABORT_BEATS) begin
         fail($sformatf("%s: %0d beats left after the abort", what, beats_seen - beats_before));
       end
+
+      // every beat read before the abort leaves, and the sums leave only after the whole pass
+      if (banks_known && during_output) begin
+        settle_clipped(1'b1, sums ? model.clipped() : model.clipped_through(beats_seen));
+      end else begin
+        settle_clipped(1'b0, 1'b0);
+      end
       disarm_result();
     endtask
 
@@ -1457,9 +1774,9 @@ package acm_bench_pkg;
       int strip;
 
       // read-only and unlisted registers
-      expect_register(ADDR_INFO, 32'hffffffff, {16'h0100, 8'h0, 8'(lanes)}, "INFO");
+      expect_register(ADDR_INFO, 32'hffffffff, {16'(VERSION), 8'h0, 8'(lanes)}, "INFO");
       write_register(ADDR_INFO, 32'h5a5a5a5a);
-      expect_register(ADDR_INFO, 32'hffffffff, {16'h0100, 8'h0, 8'(lanes)}, "INFO after write");
+      expect_register(ADDR_INFO, 32'hffffffff, {16'(VERSION), 8'h0, 8'(lanes)}, "INFO after write");
       read_register(ADDR_SPAN, span_before);
       write_register(ADDR_SPAN, ~span_before);
       expect_register(ADDR_SPAN, 32'hffffffff, span_before, "SPAN after write");
@@ -1592,11 +1909,53 @@ package acm_bench_pkg;
       abort_output(1'b1, 1'b0);
       abort_output(1'b1, 1'b1);
       abort_output(1'b0, 1'b1);
+
+      // clamp status, with unit inverse gains so that only S() can clamp
+      load_gains(2);
       ready_mode = 1;
+      set_register(ADDR_SHIFT, 0);
+      run_readout();
+      require_case(model.shift_clipped && !model.limit_clipped, "readout at SHIFT 0 clamped by S() alone");
+      data_mode = 2;
+      level_strip = strip;
+      begin_integration(band, strip, 0);
+      refused_command(OP_SOLVE, "solve during integration");
+      end_integration(1'b0, 1'b0);
+      read_status(status);
+      check_status(status, 32'h800, 32'h800, "clipped after an integration");
+      set_register(ADDR_SHIFT, 31);
       run_solve();
+      require_case(!model.clipped(), "solve at SHIFT 31 without a clamp");
+
+      // autocorrelations clamp at SHIFT 0 and are read first, while at SHIFT 2 only the imaginary parts of entries
+      // from 72 on clamp
+      set_register(ADDR_SHIFT, 0);
+      abort_output(1'b0, 1'b1);
+      require_case(model.clipped_through(beats_seen), "readout aborted after a clamp");
+      set_register(ADDR_SHIFT, 2);
+      abort_output(1'b0, 1'b1);
+      require_case(model.clipped() && !model.clipped_through(beats_seen), "readout aborted before its first clamp");
+      ready_mode = 1;
       run_readout();
+      require_case(model.shift_clipped, "readout at SHIFT 2 clamped by S()");
+      run_solve();
+      write_register(ADDR_STATUS, 32'hfffffcff);
       issue_command(OP_ABORT, 1'b0, "abort while idle", status);
-      check_status(status, 32'h7, 32'h0, "abort while idle");
+      check_status(status, 32'h807, 32'h800, "abort while idle");
+      set_register(ADDR_SHIFT, 31);
+      run_readout();
+      require_case(!model.clipped(), "readout at SHIFT 31 without a clamp");
+
+      // At SHIFT 3 no entry part passes 16 bits. Gains of kind 3 then take ZQ past them in the entries from 72 on
+      // and kind 4 takes ZI past them in the first 72.
+      set_register(ADDR_SHIFT, 3);
+      load_gains(3);
+      run_readout();
+      require_case(!model.shift_clipped && model.limit_clipped, "readout at SHIFT 3 clamped in ZQ by sat16 alone");
+      load_gains(4);
+      run_readout();
+      require_case(!model.shift_clipped && model.limit_clipped, "readout at SHIFT 3 clamped in ZI by sat16 alone");
+      data_mode = 0;
     endtask
 
     // a command in flight may be taken or refused; the outcome must be consistent
@@ -1617,6 +1976,7 @@ package acm_bench_pkg;
       #(delay);
       asserted = $realtime;
       pins.core_rst_n = 1'b0;
+      clip_core_reset();
       disarm_result();
       capture_armed = 1'b0;
       #(RESET_CYCLES * cfg_period_ns());
@@ -1719,6 +2079,7 @@ package acm_bench_pkg;
       int band;
       int strip;
       int address;
+      int polls;
       band = random_range(0, 4);
       strip = random_range(0, 15);
       set_streams((1 << band) | (1 << ((band + 1) % BANDS)) | (1 << ((band + 4) % BANDS)), 320, 1'b1, 10);
@@ -1755,6 +2116,28 @@ package acm_bench_pkg;
       end
       end_integration(1'b0, 1'b0);
 
+      // reset in mid-solve once the clamp shows, the sums held back by res_ready
+      set_register(ADDR_SHIFT, 0);
+      ready_mode = 2;
+      begin_solve();
+      require_case(model.shift_clipped, "solve at SHIFT 0 clamped by S()");
+      polls = 0;
+      do begin
+        read_status(status);
+        polls++;
+      end while (!status[CLIPPED] && polls < 500 && errors == 0);
+      check_status(status, 32'h807, 32'h805, "solve running after a clamp");
+      assert_core_reset();
+      for (int read = 0; read < 3; read++) begin
+        read_status(status);
+      end
+      check_status(status, 32'h4ff, 32'h400, "STATUS in core reset after a clamp");
+      release_core_reset();
+      read_status(status);
+      check_status(status, 32'h8ff, 32'h0, "STATUS just after core reset");
+      wait_core_ready();
+      set_register(ADDR_SHIFT, 4);
+
       // reset in mid-readout with pins.res_ready low
       ready_mode = 2;
       begin_readout();
@@ -1780,6 +2163,7 @@ package acm_bench_pkg;
       check_status(status, 32'hff, 32'h0, "STATUS just after core reset");
       model.readout_beats(shadow[ADDR_STRIP], shadow[ADDR_SHIFT]);
       arm_result("readout after core reset", 1'b1);
+      clip_start(1'b1, model.clipped());
       command_outcome(OP_READOUT, taken);
       if (taken) begin
         end_output("readout after core reset");
@@ -1931,8 +2315,10 @@ package acm_bench_pkg;
       end
       end_integration(1'b0, 1'b0);
       ready_mode = 0;
-      run_readout();
       run_solve();
+      set_register(ADDR_SHIFT, 0);
+      run_readout();
+      require_case(model.shift_clipped, "readout at SHIFT 0 clamped by S()");
 
       // idle, with every configuration and window register holding a new value
       set_register(ADDR_BAND, random32());
@@ -1946,6 +2332,8 @@ package acm_bench_pkg;
       assert_cfg_reset();
       scramble_in_reset(100.0);
       release_cfg_reset();
+      read_status(status);
+      check_status(status, 32'hfff, 32'h810, "STATUS first read after cfg reset while idle");
       check_shadows("configuration after cfg reset while idle");
       expect_register(ADDR_SPAN, 32'hffffffff, span, "SPAN after cfg reset while idle");
     endtask
