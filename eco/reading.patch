diff -ruN a/rtl/hist_sensor_interface.sv b/rtl/hist_sensor_interface.sv
--- a/rtl/hist_sensor_interface.sv
+++ b/rtl/hist_sensor_interface.sv
@@ -59,13 +59,17 @@
   assign acknowledge_seen = acknowledge_sync & up_sync;
   assign launch = core_reset_n & pending_q & ~request_q & ~acknowledge_seen;
 
+  // The delayed copy follows the sensor domain in core reset too, so that only
+  // the end of a sensor reset counts as a rising edge.
+  always_ff @(posedge core_clk) begin
+    up_delay_q <= up_sync;
+  end
+
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      up_delay_q <= 1'b0;
       pending_q <= 1'b1;
       request_q <= 1'b0;
     end else begin
-      up_delay_q <= up_sync;
       pending_q <= sensor_write | (up_sync & ~up_delay_q) | (pending_q & ~launch);
       request_q <= launch | (request_q & ~acknowledge_seen);
     end
@@ -84,8 +88,9 @@
 
   // CORE SIDE READING AND ALARM
   // Readings and the alarm are taken only while the sensor domain is seen out
-  // of reset. The toggle is followed all the time, so a toggle cleared by a
-  // sensor reset does not load a reading.
+  // of reset. The toggle is followed all the time, core reset included, so
+  // neither a toggle cleared by a sensor reset nor one left from before a core
+  // reset loads a reading.
   logic        toggle_seen_q;
   logic [19:0] reading_hold_q;
   logic [19:0] reading_q;
@@ -93,16 +98,16 @@
   logic        alarm_sticky_q;
 
   always_ff @(posedge core_clk) begin
+    toggle_seen_q <= toggle_sync;
+  end
+
+  always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      toggle_seen_q <= 1'b0;
       reading_q <= 20'd0;
       reading_valid_q <= 1'b0;
-    end else begin
-      toggle_seen_q <= toggle_sync;
-      if (up_sync && (toggle_sync != toggle_seen_q)) begin
-        reading_q <= reading_hold_q;
-        reading_valid_q <= 1'b1;
-      end
+    end else if (up_sync && (toggle_sync != toggle_seen_q)) begin
+      reading_q <= reading_hold_q;
+      reading_valid_q <= 1'b1;
     end
   end
 
diff -ruN a/tb/hist_engine_tb.sv b/tb/hist_engine_tb.sv
--- a/tb/hist_engine_tb.sv
+++ b/tb/hist_engine_tb.sv
@@ -1498,6 +1498,106 @@
     drain();
   endtask
 
+  // A transfer passes two synchronisers each way, so STATUS.sensor_transfer falls at most six
+  // sensor_clk cycles and six core cycles after its launch.
+  function automatic int transfer_cycles();
+    return 6 * $rtoi($ceil(SENSOR_PERIOD_NS / period_ns)) + 6;
+  endfunction
+
+  // Core reset with the sensor disabled after readings. The second round has exactly one reading
+  // more than the first, so one of them leaves the sensor side's reading toggle at 1.
+  task automatic reset_sensor_disabled();
+    logic [31:0] reading;
+    logic [31:0] status;
+    logic [7:0]  trim;
+    bit          ok;
+    int          when;
+    int          id;
+    int          start;
+    int          limit;
+    int          first_wrong;
+    logic [31:0] readings[$];
+    int          reading_cycles[$];
+
+    for (int round = 0; round < 2; round++) begin
+      step = $sformatf("core reset with the sensor disabled, round %0d", round);
+      trim = 8'($urandom);
+      allow_clear();
+      allow_trim(model_trim);
+      allow_trim(trim);
+      write_reg(ADDR_SENSOR_TRIM, {24'h0, trim});
+
+      // Readings, then the sensor disabled
+      if (round == 0) begin
+        write_reg(ADDR_CTRL, 32'hf);
+        settle_sensor(1'b1, trim, step);
+        write_reg(ADDR_CTRL, 32'h7);
+        settle_sensor(1'b0, trim, step);
+      end else begin
+        // Readings 32 sensor_clk cycles apart, so the disable lands before a second one.
+        period_cycles = 32;
+        write_reg(ADDR_CTRL, 32'hf);
+        start = cycle;
+        do
+          read_reg(ADDR_SENSOR_READING, reading, ok, when);
+        while (!(reading[31] && reading[19:8] != last_reading_sequence) && cycle - start < 4000);
+        if (!reading[31] || reading[19:8] == last_reading_sequence)
+          error($sformatf("no sensor reading within 4000 cycles of the enable (%08x)", reading));
+        write_reg(ADDR_CTRL, 32'h7);
+        settle_sensor(1'b0, trim, step);
+        if (last_reading_sequence != reading[19:8])
+          error("a second sensor reading arrived before the disable");
+        period_cycles = 2;
+      end
+      read_reg(ADDR_SENSOR_READING, reading, ok, when);
+      if (!reading[31])
+        error($sformatf("SENSOR_READING %08x before core reset, expected a reading", reading));
+
+      // Reads from cycle R on, SENSOR_READING and STATUS in turn
+      core_reset();
+      readings.delete();
+      reading_cycles.delete();
+      id = post(1'b0, ADDR_SENSOR_READING, 32'h0);
+      wait_access(id);
+      if (access_aborted[id] || access_issued[id] != core_release_cycle || access_ack_cycle[id] != core_release_cycle + 4)
+        error("read of SENSOR_READING in the first cycle after core reset not acknowledged four cycles later");
+      readings.push_back(access_data[id]);
+      reading_cycles.push_back(access_content_cycle[id]);
+      read_reg(ADDR_STATUS, status, ok, when);
+      if (!status[STATUS_SENSOR_TRANSFER])
+        error($sformatf("STATUS %08x shows no sensor transfer after core reset", status));
+      while ((status[STATUS_SENSOR_TRANSFER] || !status[STATUS_SENSOR_UP]) && cycle - core_release_cycle < 1000) begin
+        read_reg(ADDR_SENSOR_READING, reading, ok, when);
+        readings.push_back(reading);
+        reading_cycles.push_back(when);
+        read_reg(ADDR_STATUS, status, ok, when);
+      end
+
+      // One transfer's bound, plus three cycles to its launch at the end of cycle R+2 and six for the reads in turn
+      limit = transfer_cycles() + 3 + 6;
+      $display("NOTE %s: sensor transfer ends about %0d cycles after core reset", step, when - core_release_cycle);
+      if (status[STATUS_SENSOR_TRANSFER] || when - core_release_cycle > limit)
+        error($sformatf("STATUS %08x %0d cycles after core reset, one sensor transfer ends within %0d",
+                        status, when - core_release_cycle, limit));
+
+      // No reading can arrive while the sensor is disabled.
+      repeat (12) begin
+        tick(7);
+        read_reg(ADDR_SENSOR_READING, reading, ok, when);
+        readings.push_back(reading);
+        reading_cycles.push_back(when);
+      end
+      first_wrong = -1;
+      foreach (readings[i])
+        if (readings[i] !== 32'h0 && first_wrong < 0)
+          first_wrong = i;
+      if (first_wrong >= 0)
+        error($sformatf("SENSOR_READING %08x %0d cycles after core reset, expected 0 in every read until the sensor is enabled",
+                        readings[first_wrong], reading_cycles[first_wrong] - core_release_cycle));
+    end
+    step = "";
+  endtask
+
   task automatic run_core_reset();
     int id;
     start_run();
@@ -1544,6 +1644,7 @@
       drain(20000);
     end
     alarm_level = 1'b0;
+    reset_sensor_disabled();
   endtask
 
   task automatic run_sensor();
