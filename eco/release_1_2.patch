diff --git a/model/mer_model.py b/model/mer_model.py
index 24c2261..81ed510 100644
--- a/model/mer_model.py
+++ b/model/mer_model.py
@@ -4,7 +4,7 @@ import math
 
 WINDOW_SIZE = 4096
 MAP_SIZE = 8192
-ID_VALUE = 0x4D455201
+ID_VALUE = 0x4D455202
 PLC_PREAMBLE = 0xB5E319A64C7DF028
 
 REG_ID = 0x0000
@@ -282,6 +282,8 @@ class MerModel:
         self.symbol_number = 0
         self.symbol_count = 0
         self.symbols_since_reset = 0
+        self.summary_drops = 0
+        self.point_drops = 0
 
         self.locked = False
         self.next_c = 0
@@ -358,6 +360,8 @@ class MerModel:
         elif register == REG_COMMAND:
             if strobe & 1:
                 self._command(data & 0xF)
+        elif register == REG_DROP_COUNT:
+            self.summary_drops = self.point_drops = 0
         elif register not in (REG_ID, REG_STATUS, REG_SYMBOL_COUNT, REG_DROP_COUNT, REG_PHASE):
             return False
         return True
@@ -429,6 +433,8 @@ class MerModel:
             return self.symbol_count & 0xFFFF
         if register == REG_PHASE:
             return self.last_phase & 0xFFFF | (self.applied_phase & 0xFFFF) << 16
+        if register == REG_DROP_COUNT:
+            return self.summary_drops | self.point_drops << 16
         return 0
 
     def register_values(self):
@@ -448,6 +454,15 @@ class MerModel:
         records, self.records = self.records, []
         return records
 
+    def drop(self, summaries=0, points=0):
+        """Count records lost on a stalled result stream, which the model does not time.
+
+        Drops count in the measurement that runs at the call. That is also the rule for a
+        record lost after a measurement start whose symbol began before it.
+        """
+        self.summary_drops = min(self.summary_drops + summaries, 0xFFFF)
+        self.point_drops = min(self.point_drops + points, 0xFFFF)
+
     # Subcarrier stream
 
     def stream(self, beats):
@@ -494,6 +509,7 @@ class MerModel:
             self.symbol_number = 0
             self.symbol_count = 0
             self.first_visit = [True, True]
+            self.summary_drops = self.point_drops = 0
         self.pending_start = self.pending_stop = False
 
         # Take the registers
diff --git a/model/test_model.py b/model/test_model.py
index cbef6ba..2f61fb8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,8 @@ import pytest
 
 from channel import Channel, constellation, symbol_beats
 from mer_model import (COEF_BASE, PILOT_SIGNS, PROFILES, REG_COEF_INIT_VALUE, REG_COMMAND, REG_CONTROL,
-                       REG_PHASE, REG_PLC_START, REG_SP_OFFSET, REG_STATUS, SUM_BASE, SWEEP_SYMBOLS,
-                       MerModel, ModelError, clamp, cordic_angle, cordic_cos_sin, derotate, equalize,
+                       REG_DROP_COUNT, REG_ID, REG_PHASE, REG_PLC_START, REG_SP_OFFSET, REG_STATUS,
+                       REG_SYMBOL_COUNT, SUM_BASE, SWEEP_SYMBOLS, MerModel, ModelError, clamp, cordic_angle, cordic_cos_sin, derotate, equalize,
                        interpolate, lfsr_outputs, newton_update, own_pilot_symbol, slice_point,
                        unpack_coefficient, wrap)
 
@@ -238,6 +238,108 @@ def test_model_refuses_timing_dependent_outcomes():
         model.stream(symbol_beats(*channel.symbol(entries), 10))
 
 
+
+# Identifier and drop counts
+
+def test_id_value():
+    assert MerModel(2).apb_read(REG_ID) == (0x4D455202, False)
+
+
+def measuring_model(start=True):
+    """Return a model with a loaded map and initialized coefficients, and a sender of one symbol."""
+    model = MerModel(2)
+    entries = small_map()
+    channel = Channel(seed=13)
+    load(model, entries)
+    model.apb_write(REG_COEF_INIT_VALUE, 0x4000)
+    model.apb_write(REG_COMMAND, 4)
+    model.wait(1100)
+    if start:
+        model.apb_write(REG_COMMAND, 1)
+
+    def send(first_beat_only=False):
+        beats = symbol_beats(*channel.symbol(entries), 92)
+        model.stream(beats[:1] if first_beat_only else beats)
+        if first_beat_only:
+            return beats[1:]
+        model.wait(256)
+        return []
+
+    return model, send
+
+
+def drop_fields(model):
+    value = model.register_value(REG_DROP_COUNT)
+    return value & 0xFFFF, value >> 16
+
+
+def status_measuring(model):
+    return model.apb_read(REG_STATUS)[0] >> 2 & 1
+
+
+def test_drop_counts_saturate_and_clear_on_write():
+    model, _ = measuring_model()
+    model.drop(summaries=3, points=70000)
+    assert drop_fields(model) == (3, 0xFFFF)
+    model.drop(summaries=0xFFFF)
+    assert drop_fields(model) == (0xFFFF, 0xFFFF)
+    model.apb_write(REG_DROP_COUNT, 0, strobe=0)
+    assert drop_fields(model) == (0, 0)
+
+
+def test_drop_counts_clear_at_the_first_measured_beat():
+    model, send = measuring_model()
+    send()
+    model.drop(summaries=2, points=5)
+    model.apb_write(REG_COMMAND, 1)
+    assert model.apb_read(REG_DROP_COUNT)[0] == 2 | 5 << 16
+
+    # Clear with the first beat of the next symbol, then count from zero
+    rest = send(first_beat_only=True)
+    assert drop_fields(model) == (0, 0)
+    assert model.register_value(REG_SYMBOL_COUNT) == 1
+    model.drop(summaries=1)
+    model.stream(rest)
+    model.wait(256)
+    model.drop(points=4)
+    assert drop_fields(model) == (1, 4)
+
+
+def test_saturated_drop_counts_clear_at_a_start():
+    model, send = measuring_model()
+    send()
+    model.drop(summaries=0x10000, points=0x10000)
+    model.apb_write(REG_COMMAND, 1)
+    send()
+    assert drop_fields(model) == (0, 0)
+
+
+@pytest.mark.parametrize("commands", [[3], [2, 1], [1, 2]], ids=["together", "stop_then_start", "start_then_stop"])
+def test_start_beaten_by_a_stop_clears_nothing(commands):
+    model, send = measuring_model()
+    send()
+    model.drop(summaries=2, points=7)
+    for bits in commands:
+        model.apb_write(REG_COMMAND, bits)
+    send()
+    assert drop_fields(model) == (2, 7)
+    assert status_measuring(model) == 0
+    assert model.apb_read(REG_SYMBOL_COUNT)[0] == 1
+
+
+def test_stop_keeps_drop_counts():
+    model, send = measuring_model()
+    send()
+    model.drop(points=9)
+    model.apb_write(REG_COMMAND, 2)
+    send()
+    model.apb_write(REG_COMMAND, 1)
+    assert drop_fields(model) == (0, 9)
+    send()
+    assert drop_fields(model) == (0, 0)
+    assert status_measuring(model) == 1
+
+
 # Acquisition rules
 
 PLC_START = 4088
diff --git a/rtl/mer_analyzer.sv b/rtl/mer_analyzer.sv
index b37570b..3d55e9d 100644
--- a/rtl/mer_analyzer.sv
+++ b/rtl/mer_analyzer.sv
@@ -106,6 +106,8 @@ module mer_analyzer #(
   logic        measure_stop;
   logic        plc_relock;
   logic        drop_count_clear;
+  logic        measurement_begins;
+  logic        drop_clear;
   logic        coef_init_active;
   logic [9:0]  coef_init_address;
   logic [31:0] coef_init_data;
@@ -246,6 +248,7 @@ module mer_analyzer #(
     .symbol_context       (symbol_context),
     .measuring            (measuring),
     .symbol_count         (symbol_count),
+    .measurement_begins   (measurement_begins),
     .sweep_active         (sweep_active),
     .sweep_index          (sweep_index),
     .pilot_cycle          (pilot_cycle)
@@ -608,6 +611,9 @@ module mer_analyzer #(
     .summary_beat1     (summary_beat1)
   );
 
+  // Clear the drop counters on a write to DROP_COUNT and at the start of each measurement
+  assign drop_clear = drop_count_clear | measurement_begins;
+
   result_stream u_result_stream (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
@@ -620,7 +626,7 @@ module mer_analyzer #(
     .res_tready       (res_tready),
     .res_tdata        (res_tdata),
     .res_tlast        (res_tlast),
-    .drop_count_clear (drop_count_clear),
+    .drop_count_clear (drop_clear),
     .summary_drops    (summary_drops),
     .point_drops      (point_drops)
   );
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index d527887..cf1d32a 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -68,7 +68,7 @@ module register_file (
   input  logic [31:0] table_host_read_data [2]
 );
 
-  localparam logic [31:0] BLOCK_ID        = 32'h4D45_5201;
+  localparam logic [31:0] BLOCK_ID        = 32'h4D45_5202;
   localparam logic [31:0] COEF_INIT_RESET = 32'h0000_1000;
 
   localparam logic [3:0] REG_ID              = 4'd0;
diff --git a/rtl/sc_input.sv b/rtl/sc_input.sv
index 966a42a..cb50b26 100644
--- a/rtl/sc_input.sv
+++ b/rtl/sc_input.sv
@@ -37,6 +37,7 @@ module sc_input #(
 
   output logic                     measuring,
   output logic [15:0]              symbol_count,
+  output logic                     measurement_begins,
   output logic                     sweep_active,
   output logic [7:0]               sweep_index,
   output logic [6:0]               pilot_cycle
@@ -159,6 +160,17 @@ module sc_input #(
   assign stop_request  = measure_stop | stop_pending;
   assign restart       = start_request & ~stop_request;
 
+  // Mark the start of a measurement for the drop counters
+  // Registered, because the counters' clear takes most of a cycle to reach them: the counters
+  // clear at the edge after the one at which SYMBOL_COUNT restarts.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      measurement_begins <= 1'b0;
+    end else begin
+      measurement_begins <= symbol_begins & restart;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       start_pending <= 1'b0;
diff --git a/tb/four_state_tb.sv b/tb/four_state_tb.sv
index 73ffb94..187077e 100644
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -14,7 +14,7 @@ module four_state_tb;
   localparam logic [15:0] PHASE_ADDRESS        = 16'h0030;
   localparam logic [15:0] MAP_BASE             = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4D45_5201;
+  localparam logic [31:0] ID_VALUE      = 32'h4D45_5202;
   localparam logic [31:0] CONTROL_VALUE = 32'h0000_0030;
   localparam logic [31:0] MEASURE_START = 32'h1;
   localparam logic [31:0] COEF_INIT     = 32'h4;
diff --git a/tb/mer_analyzer_tb.sv b/tb/mer_analyzer_tb.sv
index e4160f6..a18c8d8 100644
--- a/tb/mer_analyzer_tb.sv
+++ b/tb/mer_analyzer_tb.sv
@@ -22,7 +22,7 @@ module mer_analyzer_tb;
   localparam logic [15:0] COEF_BASE               = 16'h4000;
   localparam logic [15:0] SUM_BASE                = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4D45_5201;
+  localparam logic [31:0] ID_VALUE      = 32'h4D45_5202;
   localparam logic [31:0] MEASURE_START = 32'h1;
   localparam logic [31:0] MEASURE_STOP  = 32'h2;
   localparam logic [31:0] COEF_INIT     = 32'h4;
@@ -32,7 +32,7 @@ module mer_analyzer_tb;
     16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018,
     16'h001C, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030};
   localparam logic [31:0] REGISTER_RESETS [REGISTER_COUNT] = '{
-    32'h4D45_5201, 32'h0, 32'h0, 32'h0, 32'h0000_1000, 32'h0, 32'd52,
+    ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0000_1000, 32'h0, 32'd52,
     32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
 
   localparam int WRITABLE_COUNT = 7;
@@ -737,6 +737,22 @@ module mer_analyzer_tb;
   bit expected_used [$];
   longint summaries_dropped_total = 0;
 
+  // Take the drop counts off before a MEASURE_START
+  // The start clears DROP_COUNT at its first measured beat, and only when no stop outranks it,
+  // so the drops so far are read and cleared by a write first and added at the records check.
+  int summaries_before_start = 0;
+  int points_before_start = 0;
+
+  task automatic take_drops_before_start();
+    logic [31:0] drops;
+    wait_drain();
+    apb_read(DROP_COUNT_ADDRESS, drops);
+    apb_write(DROP_COUNT_ADDRESS, 32'h0);
+    summaries_before_start += int'(drops[15:0]);
+    points_before_start += int'(drops[31:16]);
+    $display("  %0d summaries and %0d points dropped before MEASURE_START", drops[15:0], drops[31:16]);
+  endtask
+
   function automatic int record_key(logic [129:0] record, int length);
     logic [63:0] first;
     logic [63:0] second;
@@ -844,6 +860,9 @@ module mer_analyzer_tb;
     end
     apb_read(DROP_COUNT_ADDRESS, drops);
     apb_write(DROP_COUNT_ADDRESS, 32'h0);
+    drops = {16'(int'(drops[31:16]) + points_before_start), 16'(int'(drops[15:0]) + summaries_before_start)};
+    summaries_before_start = 0;
+    points_before_start = 0;
     $display("%s: %0d records expected, %0d received; missing %0d summaries (DROP_COUNT %0d) and %0d points (DROP_COUNT %0d)",
              label, expected_records.size(), received_records.size(), missing_summaries, drops[15:0], missing_points, drops[31:16]);
     if (missing_summaries != int'(drops[15:0]))
@@ -1003,6 +1022,10 @@ module mer_analyzer_tb;
                              : $sscanf(line, "%s %h %h", command, address, data);
           if (count != words || words < 3 || words > 4) report_error($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
           else if (backpressure && address[15:0] == DROP_COUNT_ADDRESS) $display("  skipped: drops are accounted by the bench");
+          else if (backpressure && address[15:0] == COMMAND_ADDRESS && data[0] && (count != 4 || third[0])) begin
+            take_drops_before_start();
+            apb_write(address[15:0], data, count == 4 ? third[3:0] : 4'hF);
+          end
           else apb_write(address[15:0], data, count == 4 ? third[3:0] : 4'hF);
         end
         "apb_read": begin
