diff --git a/design.json b/design.json
index e35aaab..18123d1 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=core_reset +seed=4",
       "+test=core_reset +seed=6",
       "+test=sensor +seed=5",
-      "+test=enables +seed=7"
+      "+test=enables +seed=7",
+      "+test=symbols"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/hist_model.py b/model/hist_model.py
index 17a7f02..202e088 100755
--- a/model/hist_model.py
+++ b/model/hist_model.py
@@ -9,7 +9,7 @@ from gen_log_table import log_table  # noqa: E402
 PARTITIONS = 4
 LANES_PER_PARTITION = 8
 LANES = PARTITIONS * LANES_PER_PARTITION
-SYMBOLS = 256
+SYMBOL_VALUES = 256
 WORDS = 64
 COUNTER_MAX = (1 << 16) - 1
 MERGE_SUM_BITS = 19
@@ -19,6 +19,10 @@ BEAT_BITS = 256
 
 CTRL = 0x00
 BLOCK_BEATS = 0x04
+BLOCK_COUNT = 0x10
+COST = 0x14
+COST_BLOCK = 0x18
+SYMBOLS = 0x24
 
 TABLE = log_table()
 
@@ -51,7 +55,7 @@ def block_cost(counts):
 # HISTOGRAM STREAM
 def hist_beats(counts):
     beats = []
-    for i in range(SYMBOLS // 4):
+    for i in range(SYMBOL_VALUES // 4):
         beat = 0
         for j in range(4):
             beat |= counts[4 * i + j] << (24 * j)
@@ -92,6 +96,10 @@ class Partition:
         return sums
 
 
+def symbol_count(counts):
+    return sum(1 for count in counts if count)
+
+
 class Block:
     def __init__(self, number, counts, cost_en, hist_en, beats):
         self.number = number
@@ -100,19 +108,39 @@ class Block:
         self.digest = digest(counts)
         self.beats = beats
         self.cost = block_cost(counts) if cost_en else None
+        self.symbols = symbol_count(counts) if cost_en else None
         self.hist = hist_beats(counts) if hist_en else []
+        self.lost = False
+
+    # A core reset during the cost pass leaves the block without results or stream.
+    def lose(self):
+        self.cost = None
+        self.symbols = None
+        self.hist = []
+        self.lost = True
 
 
 class HistEngine:
     def __init__(self):
+        self.blocks = []
+        self.reset()
+
+    # Core reset: every core register, the lanes and the block in flight
+    def reset(self, in_pass=False):
+        if in_pass:
+            if not self.blocks or self.blocks[-1].lost:
+                raise ValueError("reset in a cost pass with no block ended before it")
+            self.blocks[-1].lose()
         self.partitions = [Partition() for _ in range(PARTITIONS)]
         self.banks = [[None] * WORDS, [None] * WORDS]
         self.totals = [0, 0]
         self.ctrl = 0x7
         self.block_beats = MIN_BLOCK_BEATS
         self.block_count = 0
+        self.cost = 0
+        self.cost_block = 0
+        self.symbols = 0
         self.active = None
-        self.blocks = []
 
     def write(self, address, value):
         if address == CTRL:
@@ -120,6 +148,17 @@ class HistEngine:
         elif address == BLOCK_BEATS:
             self.block_beats = max(value & 0xFFFF, MIN_BLOCK_BEATS)
 
+    def read(self, address):
+        values = {
+            CTRL: self.ctrl,
+            BLOCK_BEATS: self.block_beats,
+            BLOCK_COUNT: self.block_count,
+            COST: self.cost,
+            COST_BLOCK: self.cost_block,
+            SYMBOLS: self.symbols,
+        }
+        return values[address]
+
     def accept(self, beat):
         if self.active is None:
             self.active = {"ctrl": self.ctrl, "beats": self.block_beats, "seen": 0}
@@ -148,10 +187,17 @@ class HistEngine:
             total += sum(counts)
         self.totals[bank] = total
         self.block_count = number
-        counts = [self.banks[bank][s >> 2][s & 3] for s in range(SYMBOLS)]
+        counts = [self.banks[bank][s >> 2][s & 3] for s in range(SYMBOL_VALUES)]
         assert sum(counts) == total
         ctrl = settings["ctrl"]
-        self.blocks.append(Block(number, counts, bool(ctrl & 2), bool(ctrl & 4), settings["beats"]))
+        block = Block(number, counts, bool(ctrl & 2), bool(ctrl & 4), settings["beats"])
+        self.blocks.append(block)
+
+        # The cost pass writes all three results together, and without it they stay.
+        if block.cost is not None:
+            self.cost = block.cost
+            self.cost_block = number
+            self.symbols = block.symbols
 
 
 # STIMULUS FILES
@@ -175,6 +221,10 @@ def run_case(path):
                 name = arguments[0]
             elif command == "write":
                 engine.write(int(arguments[0], 0), int(arguments[1], 0))
+            elif command == "reset":
+                if arguments not in ([], ["pass"]):
+                    raise ValueError(f"reset takes no argument or pass, not {' '.join(arguments)}")
+                engine.reset(in_pass=arguments == ["pass"])
             elif command == "beat":
                 engine.accept(parse_beat(arguments[0]))
             elif command == "repeat":
@@ -196,7 +246,8 @@ def run_case(path):
 
 def case_line(name, block):
     cost = "-" if block.cost is None else str(block.cost)
-    return f"CASE {name} block {block.number} total {block.total} cost {cost} digest {block.digest:08x}"
+    symbols = "-" if block.symbols is None else str(block.symbols)
+    return f"CASE {name} block {block.number} total {block.total} cost {cost} symbols {symbols} digest {block.digest:08x}"
 
 
 # SELF-TEST
@@ -223,6 +274,7 @@ def self_test():
     expect("one-symbol total", block.total, 16384)
     expect("one-symbol cost", block.cost, 0)
     expect("one-symbol beat 16", block.hist[16], 16384 << 24)
+    expect("one-symbol SYMBOLS", engine.read(SYMBOLS), 1)
 
     # Two symbols of count c each: L(2c) = L(c) + 4096, so f(2c) - 2 f(c) = 8192 c
     # and the cost is 8192 c / 64 = 128 c, one bit per byte.
@@ -237,6 +289,7 @@ def self_test():
     expect("two-symbol cost", block.cost, 128 * c)
     expect("two-symbol beat 16", block.hist[16], c << 24)
     expect("two-symbol beat 31", block.hist[31], c << 48)
+    expect("two-symbol SYMBOLS", block.symbols, 2)
 
     # Count enable off: the block still merges, with nothing counted.
     engine.write(CTRL, 0x6)
@@ -246,6 +299,41 @@ def self_test():
     expect("count_en off block number", block.number, 2)
     expect("count_en off total", block.total, 0)
     expect("count_en off cost", block.cost, 0)
+    expect("count_en off SYMBOLS", engine.read(SYMBOLS), 0)
+
+    # Every byte value 64 times: 256 symbols, eight bits per byte, so the cost is
+    # 8 x 16384 with six fractional bits.
+    engine = HistEngine()
+    expect("SYMBOLS after reset", engine.read(SYMBOLS), 0)
+    beats = [sum((32 * index + k) << (8 * k) for k in range(32)) for index in range(8)]
+    for index in range(512):
+        engine.accept(beats[index % 8])
+    block = engine.blocks[0]
+    expect("every-value SYMBOLS", block.symbols, 256)
+    expect("every-value cost", block.cost, 8 * 16384 * 64)
+
+    # Cost enable off: BLOCK_COUNT moves on, the three results stay with block 1.
+    engine.write(CTRL, 0x5)
+    for _ in range(512):
+        engine.accept(int("41" * 32, 16))
+    expect("cost_en off SYMBOLS in its block", engine.blocks[1].symbols, None)
+    expect("cost_en off BLOCK_COUNT", engine.read(BLOCK_COUNT), 2)
+    expect("cost_en off COST_BLOCK", engine.read(COST_BLOCK), 1)
+    expect("cost_en off COST", engine.read(COST), 8 * 16384 * 64)
+    expect("cost_en off SYMBOLS", engine.read(SYMBOLS), 256)
+    engine.write(SYMBOLS, 0xFFFFFFFF)
+    expect("SYMBOLS after a write", engine.read(SYMBOLS), 256)
+
+    # Core reset during block 3's cost pass: the block is lost and all three read 0.
+    engine.write(CTRL, 0x7)
+    for _ in range(512):
+        engine.accept(int("41" * 32, 16))
+    engine.reset(in_pass=True)
+    expect("reset in pass block lost", engine.blocks[2].lost, True)
+    expect("reset in pass SYMBOLS", engine.read(SYMBOLS), 0)
+    expect("reset in pass COST", engine.read(COST), 0)
+    expect("reset in pass COST_BLOCK", engine.read(COST_BLOCK), 0)
+    expect("reset in pass BLOCK_COUNT", engine.read(BLOCK_COUNT), 0)
 
     for failure in failures:
         print(f"FAIL {failure}")
@@ -266,6 +354,8 @@ def main():
         parser.error("give a stimulus file or --self-test")
     name, blocks = run_case(args.case)
     for block in blocks:
+        if block.lost:
+            continue
         print(case_line(name, block))
         if args.hist and block.hist:
             for index, beat in enumerate(block.hist):
diff --git a/rtl/hist_cost_unit.sv b/rtl/hist_cost_unit.sv
index 99da5b5..22df784 100644
--- a/rtl/hist_cost_unit.sv
+++ b/rtl/hist_cost_unit.sv
@@ -15,7 +15,8 @@ module hist_cost_unit #(
   output logic             busy,
   output logic             done,
   output logic [31:0]      cost,
-  output logic [31:0]      cost_block
+  output logic [31:0]      cost_block,
+  output logic [8:0]       symbols         // symbol values whose count is not zero
 );
 
   localparam int LEVELS = $clog2(COST_LANES);         // pairwise lane-sum levels
@@ -218,8 +219,41 @@ module hist_cost_unit #(
     end
   end
 
+  // SYMBOL COUNT
+  // The N slot (last_q[0]) adds nothing. The count is complete eight cycles
+  // before SYMBOLS is loaded with COST and COST_BLOCK.
+  localparam int LANE_COUNT_BITS = $clog2(COST_LANES + 1);
+
+  logic [LANE_COUNT_BITS-1:0] nonzero_lanes;
+  logic [8:0]                 nonzero_count_q;
+  logic [8:0]                 symbols_q;
+
+  always_comb begin
+    nonzero_lanes = '0;
+    for (int lane = 0; lane < COST_LANES; lane++) begin
+      nonzero_lanes = nonzero_lanes + LANE_COUNT_BITS'(count_q[lane] != 21'd0);
+    end
+  end
+
+  always_ff @(posedge unit_clk) begin
+    if (start) begin
+      nonzero_count_q <= 9'd0;
+    end else if (valid_q[0] & ~last_q[0]) begin
+      nonzero_count_q <= nonzero_count_q + 9'(nonzero_lanes);
+    end
+  end
+
+  always_ff @(posedge unit_clk) begin
+    if (!reset_n) begin
+      symbols_q <= 9'd0;
+    end else if (done) begin
+      symbols_q <= nonzero_count_q;
+    end
+  end
+
   assign busy = busy_q;
   assign cost = cost_q;
   assign cost_block = cost_block_q;
+  assign symbols = symbols_q;
 
 endmodule
diff --git a/rtl/hist_engine.sv b/rtl/hist_engine.sv
index 9d1add9..2aa61c3 100644
--- a/rtl/hist_engine.sv
+++ b/rtl/hist_engine.sv
@@ -66,6 +66,7 @@ module hist_engine #(
   logic [31:0] block_count;
   logic [31:0] cost;
   logic [31:0] cost_block;
+  logic [8:0]  symbols;
   logic [19:0] sensor_reading;
   logic        sensor_reading_valid;
   logic        alarm_sticky;
@@ -93,6 +94,7 @@ module hist_engine #(
     .block_count          (block_count),
     .cost                 (cost),
     .cost_block           (cost_block),
+    .symbols              (symbols),
     .sensor_reading       (sensor_reading),
     .sensor_reading_valid (sensor_reading_valid),
     .alarm_sticky         (alarm_sticky),
@@ -332,7 +334,8 @@ module hist_engine #(
     .busy         (cost_busy),
     .done         (cost_done),
     .cost         (cost),
-    .cost_block   (cost_block)
+    .cost_block   (cost_block),
+    .symbols      (symbols)
   );
 
   // HISTOGRAM OUTPUT
diff --git a/rtl/hist_register_file.sv b/rtl/hist_register_file.sv
index fbc4d4a..131c941 100644
--- a/rtl/hist_register_file.sv
+++ b/rtl/hist_register_file.sv
@@ -23,6 +23,7 @@ module hist_register_file (
   input  logic [31:0] block_count,
   input  logic [31:0] cost,
   input  logic [31:0] cost_block,
+  input  logic [8:0]  symbols,
   input  logic [19:0] sensor_reading,
   input  logic        sensor_reading_valid,
   input  logic        alarm_sticky,
@@ -38,6 +39,7 @@ module hist_register_file (
   localparam logic [7:0] COST_BLOCK_ADDRESS = 8'h18;
   localparam logic [7:0] SENSOR_READING_ADDRESS = 8'h1C;
   localparam logic [7:0] ALARM_ADDRESS = 8'h20;
+  localparam logic [7:0] SYMBOLS_ADDRESS = 8'h24;
 
   // REQUEST REGISTERS
   // The port arrives late in the cycle, so every input is registered first and
@@ -136,6 +138,7 @@ module hist_register_file (
       COST_BLOCK_ADDRESS:     read_value = cost_block;
       SENSOR_READING_ADDRESS: read_value = {sensor_reading_valid, 11'd0, sensor_reading};
       ALARM_ADDRESS:          read_value = {30'd0, alarm_live, alarm_sticky};
+      SYMBOLS_ADDRESS:        read_value = {23'd0, symbols};
       default:                read_value = 32'd0;
     endcase
   end
diff --git a/tb/hist_engine_tb.sv b/tb/hist_engine_tb.sv
index 40f9bdd..6aef238 100644
--- a/tb/hist_engine_tb.sv
+++ b/tb/hist_engine_tb.sv
@@ -11,9 +11,11 @@ module hist_engine_tb;
   localparam logic [7:0] ADDR_COST_BLOCK     = 8'h18;
   localparam logic [7:0] ADDR_SENSOR_READING = 8'h1C;
   localparam logic [7:0] ADDR_ALARM          = 8'h20;
+  localparam logic [7:0] ADDR_SYMBOLS        = 8'h24;
 
   localparam int STATUS_INIT            = 0;
   localparam int STATUS_BANK_WAIT       = 3;
+  localparam int STATUS_COST_PASS       = 6;
   localparam int STATUS_SENSOR_TRANSFER = 8;
   localparam int STATUS_SENSOR_UP       = 9;
 
@@ -35,6 +37,7 @@ module hist_engine_tb;
   localparam int GEN_TWO    = 8;
   localparam int GEN_RAMP   = 9;
   localparam int GEN_SPREAD = 10;
+  localparam int GEN_EVERY  = 11;
 
   // CLOCKS
   real  period_ns = 1.0;
@@ -251,6 +254,7 @@ module hist_engine_tb;
       GEN_TWO:    beat = {32{(index % 2) == 0 ? 8'h7e : 8'h41}};
       GEN_RAMP:   for (int k = 0; k < 32; k++) beat[8*k +: 8] = ramp_symbol(32 * index + k);
       GEN_SPREAD: for (int k = 0; k < 32; k++) beat[8*k +: 8] = spread_symbol(k, index, symbol);
+      GEN_EVERY:  for (int k = 0; k < 32; k++) beat[8*k +: 8] = 8'(32 * (index % 8) + k);
       default:    for (int k = 0; k < 32; k++) beat[8*k +: 8] = pattern_symbol(generator, k, index);
     endcase
     return beat;
@@ -297,6 +301,7 @@ module hist_engine_tb;
   logic [31:0] access_data[int];
   int          access_content_cycle[int];
   int          access_ack_cycle[int];
+  int          access_issued[int];
 
   // REGISTER MODEL
   logic [3:0]  model_ctrl;
@@ -359,6 +364,7 @@ module hist_engine_tb;
   bit          block_hist_en[int];
   int unsigned block_cost[int];
   int unsigned block_total[int];
+  int unsigned block_symbols[int];
   int          last_cost_block = 0;
 
   int          hist_first_cycle[int];
@@ -366,6 +372,7 @@ module hist_engine_tb;
   int unsigned seen_total = 0;
   int unsigned seen_digest = 0;
   int unsigned cost_read[int];
+  int unsigned symbols_read[int];
   bit          print_cases = 1'b0;
 
   // Figures
@@ -394,8 +401,10 @@ module hist_engine_tb;
     block_hist_en.delete();
     block_cost.delete();
     block_total.delete();
+    block_symbols.delete();
     hist_first_cycle.delete();
     cost_read.delete();
+    symbols_read.delete();
     seen_total = 0;
     seen_digest = 0;
     end_measuring = 1'b0;
@@ -408,11 +417,14 @@ module hist_engine_tb;
     longint unsigned total = 0;
     longint unsigned difference;
     int              number;
+    int              symbols = 0;
     blocks_ended++;
     number = blocks_ended;
     for (int s = 0; s < 256; s++) begin
       total += block_counts[s];
       sum += entropy_term(block_counts[s]);
+      if (block_counts[s] != 0)
+        symbols++;
     end
     if (entropy_term(int'(total)) < sum)
       error("reference cost is negative");
@@ -422,6 +434,7 @@ module hist_engine_tb;
     block_hist_en[number] = block_ctrl[2];
     block_cost[number] = 32'(difference >> 6);
     block_total[number] = 32'(total);
+    block_symbols[number] = symbols;
     if (block_ctrl[1])
       last_cost_block = number;
     if (block_ctrl[2]) begin
@@ -522,6 +535,7 @@ module hist_engine_tb;
         access_now = access_queue.pop_front();
         access_busy = 1'b1;
         access_issue_cycle = cycle;
+        access_issued[access_now.id] = cycle;
         reg_req = 1'b1;
         reg_write = access_now.write;
         reg_addr = access_now.addr;
@@ -539,6 +553,13 @@ module hist_engine_tb;
     -> sampled;
   end
 
+  // The port sees core reset through the two-flop synchroniser, so it leaves reset two cycles
+  // after core_rst_n rises, and a request held from before counts from then.
+  function automatic int ack_due(input int issued);
+    int taken = issued > core_release_cycle + 2 ? issued : core_release_cycle + 2;
+    return taken + 2;
+  endfunction
+
   task automatic sample();
     bit   accept;
     bit   ready_two_ago;
@@ -595,8 +616,9 @@ module hist_engine_tb;
       if (!access_busy) begin
         error("reg_ack without a request");
       end else begin
-        if (access_issue_cycle > core_release_cycle + 4 && cycle != access_issue_cycle + 2)
-          error($sformatf("reg_ack in cycle %0d for a request from cycle %0d", cycle, access_issue_cycle));
+        if (cycle != ack_due(access_issue_cycle))
+          error($sformatf("reg_ack in cycle %0d for a request from cycle %0d, due in cycle %0d", cycle,
+                          access_issue_cycle, ack_due(access_issue_cycle)));
         if (access_now.write) begin
           if (reg_rdata != 0)
             error($sformatf("reg_rdata %08x in the ack cycle of a write", reg_rdata));
@@ -698,8 +720,9 @@ module hist_engine_tb;
         if (beat.index == 63) begin
           hist_blocks_done++;
           if (print_cases)
-            $display("CASE %s block %0d total %0d cost %s digest %08x", test_name, beat.block, seen_total,
-                     cost_read.exists(beat.block) ? $sformatf("%0d", cost_read[beat.block]) : "-", seen_digest);
+            $display("CASE %s block %0d total %0d cost %s symbols %s digest %08x", test_name, beat.block, seen_total,
+                     cost_read.exists(beat.block) ? $sformatf("%0d", cost_read[beat.block]) : "-",
+                     symbols_read.exists(beat.block) ? $sformatf("%0d", symbols_read[beat.block]) : "-", seen_digest);
         end
       end
     end
@@ -810,6 +833,12 @@ module hist_engine_tb;
     return block_cost.exists(number) ? block_cost[number] : 32'hx;
   endfunction
 
+  function automatic logic [31:0] expected_symbols(input int number);
+    if (number == 0)
+      return 32'h0;
+    return block_symbols.exists(number) ? block_symbols[number] : 32'hx;
+  endfunction
+
   function automatic bit cost_due();
     for (int n = cost_seen + 1; n <= count_seen; n++)
       if (block_cost_en[n])
@@ -820,12 +849,15 @@ module hist_engine_tb;
   task automatic poll_once();
     logic [31:0] value;
     logic [31:0] cost;
+    logic [31:0] symbols;
     logic [31:0] again;
     bit          ok;
     bit          ok_cost;
+    bit          ok_symbols;
     bit          ok_again;
     int          when;
     int          when_cost;
+    int          when_symbols;
     int          when_again;
 
     if (poll_epoch != model_epoch)
@@ -852,11 +884,12 @@ module hist_engine_tb;
       end
     end
 
-    // COST_BLOCK, COST, COST_BLOCK
+    // COST_BLOCK, COST, SYMBOLS, COST_BLOCK
     read_reg(ADDR_COST_BLOCK, value, ok, when);
     read_reg(ADDR_COST, cost, ok_cost, when_cost);
+    read_reg(ADDR_SYMBOLS, symbols, ok_symbols, when_symbols);
     read_reg(ADDR_COST_BLOCK, again, ok_again, when_again);
-    if (!ok || !ok_cost || !ok_again || poll_epoch != model_epoch)
+    if (!ok || !ok_cost || !ok_symbols || !ok_again || poll_epoch != model_epoch)
       return;
     if (int'(value) < cost_seen || again < value || int'(again) > count_seen) begin
       error($sformatf("COST_BLOCK %0d then %0d after %0d, with %0d blocks merged", value, again, cost_seen, count_seen));
@@ -869,6 +902,10 @@ module hist_engine_tb;
       error($sformatf("COST of block %0d is %0d, expected %0d", value, cost, expected_cost(int'(value))));
     if (value != again && cost !== expected_cost(int'(value)) && cost !== expected_cost(int'(again)))
       error($sformatf("COST %0d read between COST_BLOCK %0d and %0d matches neither", cost, value, again));
+    if (value == again && symbols !== expected_symbols(int'(value)))
+      error($sformatf("SYMBOLS of block %0d is %0d, expected %0d", value, symbols, expected_symbols(int'(value))));
+    if (value != again && symbols !== expected_symbols(int'(value)) && symbols !== expected_symbols(int'(again)))
+      error($sformatf("SYMBOLS %0d read between COST_BLOCK %0d and %0d matches neither", symbols, value, again));
     if (value != again)
       return;
     if (int'(value) == cost_seen) begin
@@ -884,6 +921,7 @@ module hist_engine_tb;
         if (block_cost_en[n])
           error($sformatf("COST_BLOCK went from %0d to %0d, passing block %0d", cost_seen, value, n));
     cost_read[int'(value)] = cost;
+    symbols_read[int'(value)] = symbols;
 
     // Pass time: the BLOCK_COUNT and COST_BLOCK steps are each known to lie between two reads.
     if (poll_continuous && count_change_cycle.exists(int'(value)) && count_before_cycle[int'(value)] >= 0) begin
@@ -955,6 +993,7 @@ module hist_engine_tb;
     expect_reg(ADDR_BLOCK_COUNT, blocks_ended, "BLOCK_COUNT");
     expect_reg(ADDR_COST_BLOCK, last_cost_block, "COST_BLOCK");
     expect_reg(ADDR_COST, expected_cost(last_cost_block), "COST");
+    expect_reg(ADDR_SYMBOLS, expected_symbols(last_cost_block), "SYMBOLS");
     if (polled)
       for (int n = 1; n <= blocks_ended; n++)
         if (block_cost_en[n] && !cost_read.exists(n))
@@ -1151,6 +1190,8 @@ module hist_engine_tb;
     foreach (log_index_used[m])
       used += int'(log_index_used[m]);
     $display("NOTE log table entries used: %0d of 64", used);
+    foreach (symbols_read[n])
+      $display("NOTE block %0d SYMBOLS %0d", n, symbols_read[n]);
     $display("FIGURE in_block_stall_cycles %0d", in_block_stall);
     $display("FIGURE block_end_cycles %0d", block_end_max);
     $display("FIGURE pass_latency_cycles %0d", latency_max);
@@ -1306,7 +1347,7 @@ module hist_engine_tb;
   task automatic run_registers();
     int          id;
     int          ids[$];
-    logic [7:0]  unmapped[12] = '{8'h24, 8'h28, 8'h3c, 8'h40, 8'h7c, 8'h80, 8'hfc, 8'h01, 8'h02, 8'h03, 8'h05, 8'h13};
+    logic [7:0]  unmapped[12] = '{8'h27, 8'h28, 8'h3c, 8'h40, 8'h7c, 8'h80, 8'hfc, 8'h01, 8'h02, 8'h03, 8'h05, 8'h13};
     logic [3:0]  settings[6] = '{4'h6, 4'h5, 4'h3, 4'h1, 4'h0, 4'h7};
     int          lengths[6] = '{600, 512, 777, 512, 540, 512};
     start_run();
@@ -1318,6 +1359,7 @@ module hist_engine_tb;
     expect_reg(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
     expect_reg(ADDR_COST, 32'h0, "COST after reset");
     expect_reg(ADDR_COST_BLOCK, 32'h0, "COST_BLOCK after reset");
+    expect_reg(ADDR_SYMBOLS, 32'h0, "SYMBOLS after reset");
     expect_reg(ADDR_SENSOR_READING, 32'h0, "SENSOR_READING after reset");
     expect_reg(ADDR_ALARM, 32'h0, "ALARM after reset");
 
@@ -1336,6 +1378,7 @@ module hist_engine_tb;
     write_reg(ADDR_BLOCK_COUNT, 32'hffff_ffff);
     write_reg(ADDR_COST, 32'hffff_ffff);
     write_reg(ADDR_COST_BLOCK, 32'hffff_ffff);
+    write_reg(ADDR_SYMBOLS, 32'hffff_ffff);
     write_reg(ADDR_SENSOR_READING, 32'hffff_ffff);
     write_reg(ADDR_STATUS, 32'hffff_ffff);
     expect_reg(ADDR_CTRL, 32'h7, "CTRL after writes elsewhere");
@@ -1344,6 +1387,7 @@ module hist_engine_tb;
     expect_reg(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
     expect_reg(ADDR_COST, 32'h0, "COST after a write");
     expect_reg(ADDR_COST_BLOCK, 32'h0, "COST_BLOCK after a write");
+    expect_reg(ADDR_SYMBOLS, 32'h0, "SYMBOLS after a write");
 
     // A request held high after its ack is a new request.
     for (int i = 0; i < 5; i++)
@@ -1491,6 +1535,9 @@ module hist_engine_tb;
         error($sformatf("STATUS %08x does not show init after core reset", access_data[id]));
       expect_reg(ADDR_BLOCK_BEATS, 512, "BLOCK_BEATS after core reset");
       expect_reg(ADDR_CTRL, 32'h7, "CTRL after core reset");
+      expect_reg(ADDR_COST_BLOCK, 32'h0, "COST_BLOCK after core reset");
+      expect_reg(ADDR_COST, 32'h0, "COST after core reset");
+      expect_reg(ADDR_SYMBOLS, 32'h0, "SYMBOLS after core reset");
       settle_sensor(1'b0, 8'h80, "after core reset");
       wait_source();
       send(GEN_TEXT, 512 - 17);
@@ -1654,6 +1701,285 @@ module hist_engine_tb;
     alarm_level = 1'b0;
   endtask
 
+  // SYMBOLS
+  // Blocks alternate one byte value (SYMBOLS 1, cost 0) and every byte value (SYMBOLS 256), so
+  // COST, COST_BLOCK and SYMBOLS all change at every pass end.
+  localparam logic [7:0] ONE_VALUE = 8'h3c;
+
+  int pass_end_offset = 0;   // first cycle after a block's last beat whose contents show its pass
+
+  task automatic send_symbols_block(input bit every);
+    if (every)
+      send(GEN_EVERY, 512);
+    else
+      send(GEN_ONE, 512, ONE_VALUE);
+  endtask
+
+  task automatic wait_block_end(input int number, input int limit = 5000);
+    int start = cycle;
+    while (blocks_ended < number) begin
+      if (cycle - start > limit) begin
+        error($sformatf("block %0d did not end", number));
+        return;
+      end
+      tick();
+    end
+  endtask
+
+  function automatic logic [31:0] expected_result(input logic [7:0] addr, input int number);
+    case (addr)
+      ADDR_COST_BLOCK: return 32'(number);
+      ADDR_COST:       return expected_cost(number);
+      default:         return expected_symbols(number);
+    endcase
+  endfunction
+
+  function automatic string register_name(input logic [7:0] addr);
+    case (addr)
+      ADDR_COST_BLOCK: return "COST_BLOCK";
+      ADDR_COST:       return "COST";
+      default:         return "SYMBOLS";
+    endcase
+  endfunction
+
+  // Accesses posted together run back to back, so the k-th reads the contents of cycle
+  // first_cycle + 3k. The master must be idle when the first is posted.
+  int train_ids[$];
+
+  task automatic post_train(input int first_cycle, input bit write, input logic [7:0] addr,
+                            input logic [31:0] data, input int count = 1);
+    if (cycle > first_cycle - 2 || access_busy || access_queue.size() > 0) begin
+      error($sformatf("access train for cycle %0d posted too late", first_cycle));
+      return;
+    end
+    while (cycle < first_cycle - 2)
+      tick();
+    for (int k = 0; k < count; k++)
+      train_ids.push_back(post(write, addr, data));
+  endtask
+
+  task automatic run_train(input int first_cycle);
+    wait_access(train_ids[$]);
+    foreach (train_ids[k])
+      if (access_aborted[train_ids[k]] || access_content_cycle[train_ids[k]] != first_cycle + 3 * k)
+        error($sformatf("access %0d of a train was not served for cycle %0d", k, first_cycle + 3 * k));
+  endtask
+
+  // Results of a block once its pass has ended; the reads stand in for the poller's.
+  task automatic read_results(input int number);
+    logic [31:0] value;
+    logic [31:0] cost;
+    logic [31:0] symbols;
+    bit          ok;
+    int          when;
+    read_reg(ADDR_COST_BLOCK, value, ok, when);
+    read_reg(ADDR_COST, cost, ok, when);
+    read_reg(ADDR_SYMBOLS, symbols, ok, when);
+    if (value != number || cost !== expected_cost(number) || symbols !== expected_symbols(number))
+      error($sformatf("COST_BLOCK %0d, COST %0d and SYMBOLS %0d, expected block %0d with %0d and %0d",
+                      value, cost, symbols, number, expected_cost(number), expected_symbols(number)));
+    cost_read[number] = cost;
+    symbols_read[number] = symbols;
+  endtask
+
+  // Finds the pass end of one block from back-to-back COST_BLOCK reads, then reads each of
+  // COST_BLOCK, COST and SYMBOLS in every cycle from three before to three after it, over
+  // three blocks each. Every read must give the old or the new value, and all three must
+  // change between the same two cycles.
+  task automatic pass_end_sweep();
+    logic [7:0]  addrs[3] = '{ADDR_COST_BLOCK, ADDR_COST, ADDR_SYMBOLS};
+    int          last_old[3] = '{-1000, -1000, -1000};
+    int          first_new[3] = '{1000, 1000, 1000};
+    int          number;
+    int          old_block;
+    int          end_cycle;
+    int          first;
+    int          window;
+    logic [31:0] value;
+    bit          ok;
+    int          when;
+
+    // Coarse search
+    old_block = last_cost_block;
+    number = blocks_ended + 1;
+    send_symbols_block(number % 2 == 1);
+    wait_block_end(number);
+    end_cycle = block_end_cycle[number];
+    do begin
+      read_reg(ADDR_COST_BLOCK, value, ok, when);
+      if (value == old_block && when - end_cycle > last_old[0])
+        last_old[0] = when - end_cycle;
+      else if (value != number)
+        error($sformatf("COST_BLOCK %0d during the pass of block %0d", value, number));
+    end while (value != number && cycle - end_cycle < 1000);
+    first_new[0] = when - end_cycle;
+    if (value != number)
+      error($sformatf("COST_BLOCK did not show block %0d within 1000 cycles of its last beat", number));
+    if (last_old[0] < 0)
+      error("COST_BLOCK changed before the first read after the block's last beat");
+    read_results(number);
+    window = last_old[0] - 2;
+
+    // Sweep
+    foreach (addrs[r]) begin
+      for (int phase = 0; phase < 3; phase++) begin
+        old_block = last_cost_block;
+        number = blocks_ended + 1;
+        send_symbols_block(number % 2 == 1);
+        wait_block_end(number);
+        end_cycle = block_end_cycle[number];
+        first = end_cycle + window + phase;
+        train_ids.delete();
+        post_train(first, 1'b0, addrs[r], 32'h0, 3);
+        run_train(first);
+        foreach (train_ids[k]) begin
+          int          offset = access_content_cycle[train_ids[k]] - end_cycle;
+          logic [31:0] data = access_data[train_ids[k]];
+          if (data === expected_result(addrs[r], number)) begin
+            if (offset < first_new[r])
+              first_new[r] = offset;
+          end else if (data === expected_result(addrs[r], old_block)) begin
+            if (offset > last_old[r])
+              last_old[r] = offset;
+          end else begin
+            error($sformatf("%s read %0d cycles after block %0d's last beat is %0d, neither %0d nor %0d",
+                            register_name(addrs[r]), offset, number, data,
+                            expected_result(addrs[r], old_block), expected_result(addrs[r], number)));
+          end
+        end
+        read_results(number);
+      end
+    end
+
+    foreach (addrs[r]) begin
+      if (first_new[r] != last_old[r] + 1)
+        error($sformatf("%s shows the old value up to %0d cycles and the new one from %0d cycles after a block's last beat",
+                        register_name(addrs[r]), last_old[r], first_new[r]));
+      if (first_new[r] != first_new[0])
+        error($sformatf("%s changes %0d cycles after a block's last beat, COST_BLOCK after %0d",
+                        register_name(addrs[r]), first_new[r], first_new[0]));
+    end
+    pass_end_offset = first_new[0];
+    $display("NOTE COST_BLOCK, COST and SYMBOLS show a block's pass from %0d, %0d and %0d cycles after its last beat",
+             first_new[0], first_new[1], first_new[2]);
+  endtask
+
+  task automatic run_symbols();
+    int          number;
+    int          old_block;
+    int          end_cycle;
+    int          reset_cycle;
+    int          id;
+    int          offsets[3];
+    logic [31:0] value;
+    bit          ok;
+    int          when;
+    logic [7:0]  aliases[8] = '{8'h25, 8'h26, 8'h27, 8'h2c, 8'h34, 8'h64, 8'ha4, 8'he4};
+
+    start_run();
+    print_cases = 1'b1;
+    poll_enable = 1'b1;
+
+    // One byte value, then every byte value
+    send_symbols_block(1'b0);
+    send_symbols_block(1'b1);
+    drain();
+    if (symbols_read[1] != 1 || symbols_read[2] != 256)
+      error($sformatf("SYMBOLS %0d for one byte value and %0d for every byte value", symbols_read[1], symbols_read[2]));
+    if (cost_read[2] != 8 * 16384 * 64)
+      error($sformatf("every byte value 64 times costs %0d, expected %0d", cost_read[2], 8 * 16384 * 64));
+    poll_stop();
+
+    // Writes to SYMBOLS, and the addresses one bit away from it
+    write_reg(ADDR_SYMBOLS, 32'h0);
+    expect_reg(ADDR_SYMBOLS, 32'd256, "SYMBOLS after writing 0");
+    write_reg(ADDR_SYMBOLS, 32'hffff_ffff);
+    expect_reg(ADDR_SYMBOLS, 32'd256, "SYMBOLS after writing ffffffff");
+    foreach (aliases[i])
+      expect_reg(aliases[i], 32'h0, $sformatf("address %02x beside SYMBOLS", aliases[i]));
+    expect_reg(ADDR_CTRL, 32'h7, "CTRL after writes to SYMBOLS");
+    expect_reg(ADDR_BLOCK_BEATS, 32'd512, "BLOCK_BEATS after writes to SYMBOLS");
+    expect_reg(ADDR_SENSOR_TRIM, 32'h80, "SENSOR_TRIM after writes to SYMBOLS");
+    expect_reg(ADDR_COST_BLOCK, 32'd2, "COST_BLOCK after writes to SYMBOLS");
+    expect_reg(ADDR_COST, 32'(8 * 16384 * 64), "COST after writes to SYMBOLS");
+
+    // Pass end
+    pass_end_sweep();
+
+    // Writes to SYMBOLS at the pass end, the first taking effect at the same edge as the pass
+    number = blocks_ended + 1;
+    send_symbols_block(number % 2 == 1);
+    wait_block_end(number);
+    end_cycle = block_end_cycle[number];
+    train_ids.delete();
+    post_train(end_cycle + pass_end_offset - 1, 1'b1, ADDR_SYMBOLS, 32'hffff_ffff);
+    train_ids.push_back(post(1'b1, ADDR_SYMBOLS, 32'h0));
+    train_ids.push_back(post(1'b0, ADDR_SYMBOLS, 32'h0));
+    run_train(end_cycle + pass_end_offset - 1);
+    if (access_data[train_ids[2]] !== expected_symbols(number))
+      error($sformatf("SYMBOLS %0d after writes at its update, expected %0d", access_data[train_ids[2]],
+                      expected_symbols(number)));
+    read_results(number);
+
+    // Cost enable off: SYMBOLS read in every third cycle until well past where the pass would end
+    write_reg(ADDR_CTRL, 32'h5);
+    old_block = last_cost_block;
+    number = blocks_ended + 1;
+    send(GEN_LANE, 512);
+    wait_block_end(number);
+    write_reg(ADDR_CTRL, 32'h7);
+    end_cycle = block_end_cycle[number];
+    while (cycle < end_cycle + pass_end_offset + 30) begin
+      read_reg(ADDR_SYMBOLS, value, ok, when);
+      if (value !== expected_symbols(old_block))
+        error($sformatf("SYMBOLS %0d after a block with cost_en 0, expected %0d", value, expected_symbols(old_block)));
+    end
+    expect_reg(ADDR_BLOCK_COUNT, number, "BLOCK_COUNT after a block with cost_en 0");
+    expect_reg(ADDR_COST_BLOCK, old_block, "COST_BLOCK after a block with cost_en 0");
+    expect_reg(ADDR_COST, expected_cost(old_block), "COST after a block with cost_en 0");
+    drain();
+
+    // Core reset in a pass, at its middle and in the last two cycles before its results show.
+    // A read of SYMBOLS follows in the first cycle after the reset.
+    offsets = '{pass_end_offset / 2, pass_end_offset - 2, pass_end_offset - 1};
+    foreach (offsets[i]) begin
+      step = $sformatf("core reset %0d cycles after a block's last beat", offsets[i]);
+      old_block = last_cost_block;
+      number = blocks_ended + 1;
+      send_symbols_block(i % 2 == 0);
+      wait_block_end(number);
+      end_cycle = block_end_cycle[number];
+      reset_cycle = end_cycle + offsets[i];
+      train_ids.delete();
+      post_train(reset_cycle - 6, 1'b0, ADDR_SYMBOLS, 32'h0);
+      train_ids.push_back(post(1'b0, ADDR_STATUS, 32'h0));
+      run_train(reset_cycle - 6);
+      if (access_data[train_ids[0]] !== expected_symbols(old_block) || !access_data[train_ids[1]][STATUS_COST_PASS])
+        error($sformatf("SYMBOLS %0d and STATUS %08x before the reset, expected %0d and the cost pass running",
+                        access_data[train_ids[0]], access_data[train_ids[1]], expected_symbols(old_block)));
+      while (cycle < reset_cycle - 1)
+        tick();
+      core_reset();
+      id = post(1'b0, ADDR_SYMBOLS, 32'h0);
+      wait_access(id);
+      if (access_aborted[id] || access_issued[id] != core_release_cycle || access_ack_cycle[id] != core_release_cycle + 4)
+        error("read of SYMBOLS in the first cycle after core reset not acknowledged four cycles later");
+      else if (access_data[id] !== 32'h0)
+        error($sformatf("SYMBOLS %0d after core reset", access_data[id]));
+      expect_reg(ADDR_COST_BLOCK, 32'h0, "COST_BLOCK after core reset");
+      expect_reg(ADDR_COST, 32'h0, "COST after core reset");
+      expect_reg(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after core reset");
+      wait_open();
+    end
+    step = "";
+
+    // Two blocks after the resets
+    poll_enable = 1'b1;
+    send_symbols_block(1'b1);
+    send_symbols_block(1'b0);
+    drain();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1673,10 +1999,8 @@ module hist_engine_tb;
       "enables":    watchdog_cycles = 40000;
       "core_reset": watchdog_cycles = 60000;
       "sensor":     watchdog_cycles = 600000;
-      default: begin
-        $display("BENCH FAIL unknown test %s", test_name);
-        $finish;
-      end
+      "symbols":    watchdog_cycles = 30000;
+      default:      error($sformatf("unknown test %s", test_name));
     endcase
     case (test_name)
       "workload":   run_workload();
@@ -1688,6 +2012,7 @@ module hist_engine_tb;
       "enables":    run_enables();
       "core_reset": run_core_reset();
       "sensor":     run_sensor();
+      "symbols":    run_symbols();
       default: ;
     endcase
     finish_run();
diff --git a/tests/cases/symbols.txt b/tests/cases/symbols.txt
new file mode 100644
index 0000000..5e7cd58
--- /dev/null
+++ b/tests/cases/symbols.txt
@@ -0,0 +1,38 @@
+name symbols
+# One byte value (SYMBOLS 1), then every byte value 64 times (SYMBOLS 256)
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+# Writes to SYMBOLS are acknowledged and change nothing
+write 0x24 0xffffffff
+write 0x24 0
+# The two blocks alternate for the pass end: COST_BLOCK is read back to back after the
+# first, and COST_BLOCK, COST and SYMBOLS each across the pass end of three more
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+# Writes to SYMBOLS, the first at the edge at which the pass loads it
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+write 0x24 0xffffffff
+write 0x24 0
+# cost_en at 0: COST, COST_BLOCK and SYMBOLS keep block 13's values
+write 0x00 0x5
+repeat 512 dcd5cec7c0b9b2aba49d968f88817a736c655e575049423b342d261f18110a03
+write 0x00 0x7
+# Core reset in the cost pass of three blocks, each followed by a read of SYMBOLS in the
+# first cycle after the reset
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+reset pass
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
+reset pass
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+reset pass
+# Two blocks after the resets
+pattern 512 1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100 3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120 5f5e5d5c5b5a595857565554535251504f4e4d4c4b4a49484746454443424140 7f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463626160 9f9e9d9c9b9a999897969594939291908f8e8d8c8b8a89888786858483828180 bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0afaeadacabaaa9a8a7a6a5a4a3a2a1a0 dfdedddcdbdad9d8d7d6d5d4d3d2d1d0cfcecdcccbcac9c8c7c6c5c4c3c2c1c0 fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0efeeedecebeae9e8e7e6e5e4e3e2e1e0
+repeat 512 3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c3c
