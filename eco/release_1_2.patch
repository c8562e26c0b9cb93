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
index e4160f6..6aa52e6 100644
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
@@ -1430,6 +1453,235 @@ module mer_analyzer_tb;
     $display("  %0d coefficients and map words checked after the stream", checked);
   endtask
 
+  // Drop counts across measurement starts
+  // With res_tready held low from an idle stream, the first point waits in the output register,
+  // eight more in the FIFO and the first summary in its holding register, and every later record
+  // is dropped. The counter takes a lost point 7 edges after its beat and a lost summary 11 edges
+  // after its window's last beat, so a point of beat 2046 counts at edge 6 after the last beat.
+  localparam int STALL_FIFO_DEPTH = 8;
+  localparam int LATE_POINT_FIRST = 4092;
+  localparam int LATE_POINT_COUNT = 2;
+  localparam int POINT_DROP_EDGE = 6;
+  localparam int SUMMARY_DROP_EDGE = 11;
+  localparam int SHORT_SYMBOLS = 16400;
+
+  logic [64:0] stall_output_beat;
+  logic [64:0] stall_held_beats [2];
+  logic [64:0] stall_fifo_beats [$];
+  bit stall_output_full = 0;
+  bit stall_summary_held = 0;
+  int stall_points_lost = 0;
+  int stall_summaries_lost = 0;
+
+  function automatic void stall_begin();
+    stall_output_full = 0;
+    stall_summary_held = 0;
+    stall_fifo_beats.delete();
+    stall_points_lost = 0;
+    stall_summaries_lost = 0;
+  endfunction
+
+  function automatic void stall_points(int number, int parity, int first, int count);
+    logic [64:0] beat;
+    for (int k = first; k < first + count; k++) begin
+      if (!serves(k, parity)) continue;
+      beat = {1'b1, 4'd3, 7'd0, 4'(number), map_bytes[k][3:0], 13'(k), 16'h0, 16'h0};
+      if (!stall_output_full) begin
+        stall_output_beat = beat;
+        stall_output_full = 1;
+      end else if (stall_fifo_beats.size() < STALL_FIFO_DEPTH) begin
+        stall_fifo_beats.push_back(beat);
+      end else begin
+        stall_points_lost++;
+      end
+    end
+  endfunction
+
+  // Note a summary that follows a gap of at least 65 cycles
+  function automatic void stall_summary(int number, int parity);
+    int count;
+    longint total;
+    if (stall_summary_held) begin
+      stall_summaries_lost++;
+      return;
+    end
+    count = 0;
+    total = 0;
+    for (int p = 0; p < 2; p++) begin
+      if (serves(p, parity)) begin
+        count += measured_count[p];
+        total += measured_total[p];
+      end
+    end
+    stall_held_beats[0] = {1'b0, 4'd1, 3'd0, 1'b0, 1'(parity), 1'b0, 1'b0, 13'(count), 40'(total)};
+    stall_held_beats[1] = {1'b1, 4'd2, 21'd0, 7'd0, idle_pilot_phase, 16'(number)};
+    stall_summary_held = 1;
+  endfunction
+
+  // A summary leaves ahead of the points still waiting
+  function automatic void expect_stall_release();
+    expected_beats.push_back(stall_output_beat);
+    expected_beats.push_back(stall_held_beats[0]);
+    expected_beats.push_back(stall_held_beats[1]);
+    foreach (stall_fifo_beats[i]) expected_beats.push_back(stall_fifo_beats[i]);
+  endfunction
+
+  function automatic logic [31:0] drop_value(int summaries, int points);
+    return {16'(points > 16'hFFFF ? 16'hFFFF : points), 16'(summaries > 16'hFFFF ? 16'hFFFF : summaries)};
+  endfunction
+
+  task automatic wait_symbol(int first_symbol, int symbol);
+    wait (symbols_started == first_symbol + symbol + 1 && current_k >= 1000);
+  endtask
+
+  task automatic expect_drop_state(logic [31:0] drops, int symbol_count, bit measuring, string what);
+    apb_expect(DROP_COUNT_ADDRESS, drops, 32'hFFFF_FFFF, what);
+    apb_expect(SYMBOL_COUNT_ADDRESS, 32'(symbol_count), 32'hFFFF_FFFF, what);
+    apb_expect(STATUS_ADDRESS, {29'd0, measuring, 2'd0}, 32'h4, what);
+  endtask
+
+  // A symbol cut short after subcarriers 0 to 7, which gives points and no summary
+  task automatic send_short_symbol();
+    for (int j = 0; j < 4; j++)
+      send_beat(0, {j == 0, 13'(2 * j)}, {lane_sample(2 * j + 1), lane_sample(2 * j)});
+  endtask
+
+  task automatic check_drop_clear();
+    int gaps [6] = '{4, 5, 6, 9, 10, 11};
+    logic [31:0] drops;
+    int first_symbol;
+    int late_points;
+
+    // Subcarriers 4092 and 4093 share beat 2046, so each lane loses one point of every symbol there
+    late_points = lane_count;
+
+    $display("apb: drops before a MEASURE_START, with res_tready held low");
+    wait_drain();
+    apb_write(POINT_COUNT_ADDRESS, 8);
+    stall_begin();
+    ready_force_low = 1;
+    apb_write(COMMAND_ADDRESS, MEASURE_START);
+    for (int n = 0; n < 3; n++) begin
+      stall_points(n, upcoming_parity(n), POINT_FIRST_VALUE, 8);
+      stall_summary(n, upcoming_parity(n));
+    end
+    core_align();
+    for (int n = 0; n < 3; n++) send_symbol(SYMBOL_GAP);
+    core_wait(50);
+    drops = drop_value(stall_summaries_lost, stall_points_lost);
+    expect_drop_state(drops, 3, 1, "(three symbols with res_tready low)");
+    if (stall_fifo_beats.size() != STALL_FIFO_DEPTH || !stall_summary_held || drops[15:0] == 0 || drops[31:16] == 0)
+      report_error("the stalled stream does not drop both kinds of record, so the restarts below prove nothing");
+
+    // The start waits for the next symbol, and the count stands until its first beat
+    apb_write(POINT_FIRST_ADDRESS, LATE_POINT_FIRST);
+    apb_write(POINT_COUNT_ADDRESS, LATE_POINT_COUNT);
+    apb_write(COMMAND_ADDRESS, MEASURE_START);
+    core_wait(20);
+    expect_drop_state(drops, 3, 1, "(MEASURE_START written, no symbol since)");
+
+    // Restart at every symbol after the first, each after a shorter gap
+    // The counters clear one edge after the first beat's, so a drop counted at the first beat's edge
+    // is wiped and one counted at the next edge belongs to the new measurement.
+    $display("apb: restarts with the first beat at edges %0d to %0d after the last beat", gaps[0] + 1, gaps[5] + 1);
+    first_symbol = symbols_started;
+    fork
+      begin
+        core_align();
+        send_symbol(SYMBOL_GAP);
+        foreach (gaps[i]) send_symbol(gaps[i]);
+      end
+      begin
+        wait_symbol(first_symbol, 0);
+        expect_drop_state(32'h0, 1, 1, "(first symbol after MEASURE_START)");
+        foreach (gaps[i]) begin
+          apb_write(COMMAND_ADDRESS, MEASURE_START);
+          wait_symbol(first_symbol, i + 1);
+          drops = drop_value(gaps[i] + 1 < SUMMARY_DROP_EDGE ? 1 : 0, gaps[i] + 1 < POINT_DROP_EDGE ? late_points : 0);
+          expect_drop_state(drops, 1, 1, $sformatf("(restart at edge %0d after the last beat)", gaps[i] + 1));
+        end
+      end
+    join
+    core_wait(50);
+    expect_drop_state(drop_value(1, late_points), 1, 1, "(drops after the last restart)");
+
+    $display("apb: records held through the restarts");
+    ready_force_low = 0;
+    expect_stall_release();
+    wait_drain();
+    compare_records("apb records held through the restarts");
+    expect_drop_state(drop_value(1, late_points), 1, 1, "(after the stall)");
+
+    // Saturate the point count on symbols cut short, then restart
+    $display("apb: MEASURE_START with the point count saturated");
+    apb_write(POINT_FIRST_ADDRESS, 0);
+    apb_write(POINT_COUNT_ADDRESS, 8);
+    stall_begin();
+    ready_force_low = 1;
+    for (int n = 0; n < 2; n++) begin
+      stall_points(1 + n, upcoming_parity(n), 0, 8);
+      stall_summary(1 + n, upcoming_parity(n));
+    end
+    for (int n = 0; n < SHORT_SYMBOLS; n++) stall_points(3 + n, upcoming_parity(2 + n), 0, 8);
+    core_align();
+    send_symbol(SYMBOL_GAP);
+    send_symbol(SYMBOL_GAP);
+    for (int n = 0; n < SHORT_SYMBOLS; n++) send_short_symbol();
+    core_wait(50);
+    drops = drop_value(1 + stall_summaries_lost, late_points + stall_points_lost);
+    expect_drop_state(drops, 3 + SHORT_SYMBOLS, 1, $sformatf("(after %0d symbols cut short)", SHORT_SYMBOLS));
+    if (drops[31:16] != 16'hFFFF) report_error("the point count did not reach saturation");
+
+    // Restart, then meet the start with a stop in three ways
+    apb_write(POINT_FIRST_ADDRESS, LATE_POINT_FIRST);
+    apb_write(POINT_COUNT_ADDRESS, LATE_POINT_COUNT);
+    apb_write(COMMAND_ADDRESS, MEASURE_START);
+    first_symbol = symbols_started;
+    fork
+      begin
+        core_align();
+        for (int n = 0; n < 7; n++) send_symbol(SYMBOL_GAP);
+      end
+      begin
+        wait_symbol(first_symbol, 0);
+        expect_drop_state(32'h0, 1, 1, "(first symbol after MEASURE_START with the point count saturated)");
+        wait_symbol(first_symbol, 1);
+        expect_drop_state(drop_value(1, late_points), 2, 1, "(drops after the start with the point count saturated)");
+
+        $display("apb: MEASURE_START written with MEASURE_STOP");
+        apb_write(COMMAND_ADDRESS, MEASURE_START | MEASURE_STOP);
+        wait_symbol(first_symbol, 2);
+        expect_drop_state(drop_value(2, 2 * late_points), 2, 0, "(after MEASURE_START written with MEASURE_STOP)");
+
+        $display("apb: MEASURE_STOP, then MEASURE_START");
+        apb_write(COMMAND_ADDRESS, MEASURE_START);
+        wait_symbol(first_symbol, 3);
+        expect_drop_state(32'h0, 1, 1, "(first symbol after MEASURE_START)");
+        apb_write(COMMAND_ADDRESS, MEASURE_STOP);
+        apb_write(COMMAND_ADDRESS, MEASURE_START);
+        wait_symbol(first_symbol, 4);
+        expect_drop_state(drop_value(1, late_points), 1, 0, "(after MEASURE_STOP, then MEASURE_START)");
+
+        $display("apb: MEASURE_START, then MEASURE_STOP");
+        apb_write(COMMAND_ADDRESS, MEASURE_START);
+        wait_symbol(first_symbol, 5);
+        expect_drop_state(32'h0, 1, 1, "(first symbol after MEASURE_START)");
+        apb_write(COMMAND_ADDRESS, MEASURE_START);
+        apb_write(COMMAND_ADDRESS, MEASURE_STOP);
+        wait_symbol(first_symbol, 6);
+        expect_drop_state(drop_value(1, late_points), 1, 0, "(after MEASURE_START, then MEASURE_STOP)");
+      end
+    join
+
+    ready_force_low = 0;
+    expect_stall_release();
+    wait_drain();
+    compare_records("apb records held through the saturated restart");
+    apb_write(DROP_COUNT_ADDRESS, 32'h0);
+    apb_write(POINT_FIRST_ADDRESS, POINT_FIRST_VALUE);
+    apb_write(POINT_COUNT_ADDRESS, POINT_COUNT_VALUE);
+  endtask
+
   task automatic run_apb();
     int first_symbol;
 
@@ -1490,6 +1742,8 @@ module mer_analyzer_tb;
 
     $display("apb: write data at every core_clk phase");
     check_write_phases();
+
+    check_drop_clear();
   endtask
 
   // Core reset in mid-traffic with a transfer pending
