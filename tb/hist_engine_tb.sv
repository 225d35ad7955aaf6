module hist_engine_tb;

  import pm_sensor_stimulus::*;

  localparam logic [7:0] ADDR_CTRL           = 8'h00;
  localparam logic [7:0] ADDR_BLOCK_BEATS    = 8'h04;
  localparam logic [7:0] ADDR_SENSOR_TRIM    = 8'h08;
  localparam logic [7:0] ADDR_STATUS         = 8'h0C;
  localparam logic [7:0] ADDR_BLOCK_COUNT    = 8'h10;
  localparam logic [7:0] ADDR_COST           = 8'h14;
  localparam logic [7:0] ADDR_COST_BLOCK     = 8'h18;
  localparam logic [7:0] ADDR_SENSOR_READING = 8'h1C;
  localparam logic [7:0] ADDR_ALARM          = 8'h20;

  localparam int STATUS_INIT            = 0;
  localparam int STATUS_BANK_WAIT       = 3;
  localparam int STATUS_SENSOR_TRANSFER = 8;
  localparam int STATUS_SENSOR_UP       = 9;

  localparam int  CORE_RESET_CYCLES  = 64;
  localparam int  INIT_CYCLES        = 64;
  localparam int  PASS_LATENCY       = 4;
  localparam real SENSOR_PERIOD_NS   = 20.0;
  localparam int  SENSOR_RESET_EDGES = 4;

  // Stimulus generators
  localparam int GEN_RANDOM = 0;
  localparam int GEN_SKEWED = 1;
  localparam int GEN_TEXT   = 2;
  localparam int GEN_ONE    = 3;
  localparam int GEN_LANE   = 4;
  localparam int GEN_PAIR   = 5;
  localparam int GEN_MIXED  = 6;
  localparam int GEN_APART  = 7;
  localparam int GEN_TWO    = 8;
  localparam int GEN_RAMP   = 9;
  localparam int GEN_SPREAD = 10;

  // CLOCKS
  real  period_ns = 1.0;
  logic core_clk = 1'b0;
  logic sensor_clk = 1'b0;
  bit   sensor_clock_on = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The sensor clock starts off the core's edges, because the two are asynchronous.
  initial begin
    #3.37;
    forever begin
      #(SENSOR_PERIOD_NS / 2.0);
      if (sensor_clock_on || sensor_clk)
        sensor_clk = ~sensor_clk;
    end
  end

  // DESIGN
  logic         core_rst_n = 1'b1;
  logic         sensor_rst_n = 1'b1;
  logic         lit_in_valid = 1'b0;
  logic [255:0] lit_in_data = '0;
  logic         lit_in_ready;
  logic         lit_out_valid;
  logic [255:0] lit_out_data;
  logic         lit_out_ready = 1'b0;
  logic         hist_valid;
  logic [95:0]  hist_data;
  logic         hist_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         sensor_alarm;
  logic [10:0]  scan_out;

  hist_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sensor_clk    (sensor_clk),
    .sensor_rst_n  (sensor_rst_n),
    .scan_en       (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out),
    .lit_in_valid  (lit_in_valid),
    .lit_in_data   (lit_in_data),
    .lit_in_ready  (lit_in_ready),
    .lit_out_valid (lit_out_valid),
    .lit_out_data  (lit_out_data),
    .lit_out_ready (lit_out_ready),
    .hist_valid    (hist_valid),
    .hist_data     (hist_data),
    .hist_ready    (hist_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .sensor_alarm  (sensor_alarm)
  );

  // RESULT
  string test_name = "workload";
  int    seed = 1;
  int    cycle = 0;
  int    errors = 0;
  int    watchdog_cycles = 100000;
  string first_error = "";
  string step = "";

  task automatic error(input string what);
    string line = step == "" ? $sformatf("cycle %0d: %s", cycle, what) : $sformatf("cycle %0d (%s): %s", cycle, step, what);
    errors++;
    $display("ERROR %s", line);
    if (errors == 1)
      first_error = line;
    if (errors >= 8)
      finish_run();
  endtask

  task automatic finish_run();
    $display("NOTE %s ran %0d cycles", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
    $finish;
  endtask

  // LOG TABLE AND COST
  int unsigned log_table[64];
  bit          log_index_used[64];

  initial begin
    for (int m = 0; m < 64; m++)
      log_table[m] = $rtoi($floor(4096.0 * $ln(1.0 + real'(m) / 64.0) / $ln(2.0) + 0.5));
  end

  function automatic longint unsigned log_fixed(input int unsigned count);
    int          lead;
    int unsigned mantissa;
    if (count <= 1)
      return 0;
    lead = 31;
    while (!count[lead])
      lead--;
    if (lead >= 6)
      mantissa = (count >> (lead - 6)) & 63;
    else
      mantissa = (count << (6 - lead)) & 63;
    log_index_used[mantissa] = 1'b1;
    return longint'(lead) * 4096 + longint'(log_table[mantissa]);
  endfunction

  function automatic longint unsigned entropy_term(input int unsigned count);
    return longint'(count) * log_fixed(count);
  endfunction

  // STIMULUS
  typedef struct {
    int generator;
    int beats;
    int symbol;
    int valid_percent;
    int gap_period;
  } segment_t;

  segment_t     segments[$];
  segment_t     segment;
  int           source_left = 0;
  int           source_index = 0;
  bit           source_holding = 1'b0;
  logic [255:0] source_beat = '0;
  int           source_start_cycle = 0;
  bit           source_accepted = 1'b0;

  function automatic logic [7:0] skewed_symbol();
    int unsigned random = $urandom;
    int          zeros = 0;
    while (zeros < 28 && !random[zeros])
      zeros++;
    return 8'((zeros << 3) | (random >> 29));
  endfunction

  function automatic logic [7:0] text_symbol();
    int unsigned first = $urandom_range(26);
    int unsigned second = $urandom_range(26);
    int unsigned pick = first < second ? first : second;
    return pick == 0 ? 8'h20 : 8'(8'h60 + pick);
  endfunction

  // Lane k of the forwarding patterns works on word (5k + 1) mod 64.
  function automatic logic [7:0] pattern_symbol(input int generator, input int lane, input int index);
    int word = (5 * lane + 1) % 64;
    int field = lane % 4;
    int a = 4 * word + field;
    int a_other = 4 * word + (lane + 1) % 4;
    int b = 4 * ((word + 17) % 64) + field;
    int c = 4 * ((word + 33) % 64) + (lane + 2) % 4;
    int pair_word = (3 * lane + 7) % 64;
    case (generator)
      GEN_LANE:  return 8'((7 * lane + 3) % 256);
      GEN_PAIR:  return 8'(4 * pair_word + ((index % 2) == 0 ? lane % 4 : (lane + 2) % 4));
      GEN_APART: return 8'((index % 2) == 0 ? a : b);
      GEN_MIXED: begin
        case (index % 6)
          0, 1, 3: return 8'(a);
          2:       return 8'(b);
          4:       return 8'(a_other);
          default: return 8'(c);
        endcase
      end
      default:   return 8'h00;
    endcase
  endfunction

  // Lane k repeats A three times and then B twice, each in its own word. A returns after B,
  // so it is read from the SRAM as well as from the forward register, and reaches 39,321 in
  // a block of 65,535 beats. The turn moves both fields by that many places.
  function automatic logic [7:0] spread_symbol(input int lane, input int index, input int turn);
    int word = (7 * lane + 3) % 64;
    int field = (lane + turn) % 4;
    if ((index % 5) < 3)
      return 8'(4 * word + field);
    return 8'(4 * ((word + 32) % 64) + (field + 1) % 4);
  endfunction

  // Symbol s appears 64 + s times for s up to 63, so every log table entry is used once.
  function automatic logic [7:0] ramp_symbol(input int position);
    int start = 0;
    for (int s = 0; s < 64; s++) begin
      if (position < start + 64 + s)
        return 8'(s);
      start += 64 + s;
    end
    return 8'(128 + position % 128);
  endfunction

  function automatic logic [255:0] make_beat(input int generator, input int symbol, input int index);
    logic [255:0] beat;
    case (generator)
      GEN_RANDOM: for (int w = 0; w < 8; w++) beat[32*w +: 32] = $urandom;
      GEN_SKEWED: for (int k = 0; k < 32; k++) beat[8*k +: 8] = skewed_symbol();
      GEN_TEXT:   for (int k = 0; k < 32; k++) beat[8*k +: 8] = text_symbol();
      GEN_ONE:    beat = {32{symbol[7:0]}};
      GEN_TWO:    beat = {32{(index % 2) == 0 ? 8'h7e : 8'h41}};
      GEN_RAMP:   for (int k = 0; k < 32; k++) beat[8*k +: 8] = ramp_symbol(32 * index + k);
      GEN_SPREAD: for (int k = 0; k < 32; k++) beat[8*k +: 8] = spread_symbol(k, index, symbol);
      default:    for (int k = 0; k < 32; k++) beat[8*k +: 8] = pattern_symbol(generator, k, index);
    endcase
    return beat;
  endfunction

  task automatic send(input int generator, input int beats, input int symbol = 0,
                      input int valid_percent = 100, input int gap_period = 0);
    segment_t next;
    next.generator = generator;
    next.beats = beats;
    next.symbol = symbol;
    next.valid_percent = valid_percent;
    next.gap_period = gap_period;
    segments.push_back(next);
  endtask

  function automatic bit source_idle();
    return segments.size() == 0 && source_left == 0 && !source_holding;
  endfunction

  // SINKS
  int  out_ready_percent = 100;
  int  out_stall_left = 0;
  int  out_long_stall_per_mille = 0;
  int  out_stall_period = 0;
  int  hist_ready_percent = 100;
  bit  hist_hold_low = 1'b0;

  // REGISTER MASTER
  typedef struct {
    int         id;
    bit         write;
    logic [7:0] addr;
    logic [31:0] data;
  } access_t;

  access_t     access_queue[$];
  access_t     access_now;
  bit          access_busy = 1'b0;
  int          access_issue_cycle = 0;
  int          access_next_id = 1;
  bit          access_done[int];
  bit          access_aborted[int];
  logic [31:0] access_data[int];
  int          access_content_cycle[int];
  int          access_ack_cycle[int];

  // REGISTER MODEL
  logic [3:0]  model_ctrl;
  logic [15:0] model_block_beats;
  logic [7:0]  model_trim;
  int          model_epoch = 0;

  function automatic void model_reset();
    model_ctrl = 4'h7;
    model_block_beats = 16'd512;
    model_trim = 8'h80;
  endfunction

  function automatic void model_write(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_CTRL:         model_ctrl = data[3:0];
      ADDR_BLOCK_BEATS:  model_block_beats = data[15:0] < 16'd512 ? 16'd512 : data[15:0];
      ADDR_SENSOR_TRIM:  model_trim = data[7:0];
      default: ;
    endcase
  endfunction

  // RESET CONTROL
  int core_reset_left = 0;
  int sensor_reset_left = 0;
  bit sensor_reset_hold = 1'b0;
  bit in_core_reset = 1'b0;
  int core_release_cycle = -1000;
  bit init_wait = 1'b0;

  // SCOREBOARD
  typedef struct {
    logic [255:0] data;
    int           accepted;
    int           base;
    bit           shown;
  } pass_beat_t;

  typedef struct {
    logic [95:0] data;
    int          block;
    int          index;
  } hist_beat_t;

  pass_beat_t  pass_queue[$];
  hist_beat_t  hist_queue[$];
  int          low_ready_total = 0;
  int          low_ready_at[16];
  bit          ready_at[16];

  bit          block_active = 1'b0;
  logic [3:0]  block_ctrl;
  int          block_beats;
  int          block_seen;
  int          block_first_cycle;
  int unsigned block_counts[256];
  int          blocks_ended = 0;
  int          block_end_cycle[int];
  bit          block_cost_en[int];
  bit          block_hist_en[int];
  int unsigned block_cost[int];
  int unsigned block_total[int];
  int          last_cost_block = 0;

  int          hist_first_cycle[int];
  int          hist_blocks_done = 0;
  int unsigned seen_total = 0;
  int unsigned seen_digest = 0;
  int unsigned cost_read[int];
  bit          print_cases = 1'b0;

  // Figures
  int          latency_min = 1000000;
  int          latency_max = 0;
  int          in_block_stall = 0;
  bit          end_measuring = 1'b0;
  int          end_low = 0;
  int          block_end_max = 0;
  int          cost_pass_max = 0;
  int          pass_beats_out = 0;
  bit          judging = 1'b0;

  // Sensor expectations
  bit          expect_alarm_low = 1'b0;
  bit          expect_alarm_high = 1'b0;

  function automatic void core_reset_flush();
    pass_queue.delete();
    hist_queue.delete();
    block_active = 1'b0;
    blocks_ended = 0;
    last_cost_block = 0;
    block_end_cycle.delete();
    block_cost_en.delete();
    block_hist_en.delete();
    block_cost.delete();
    block_total.delete();
    hist_first_cycle.delete();
    cost_read.delete();
    seen_total = 0;
    seen_digest = 0;
    end_measuring = 1'b0;
    model_reset();
    model_epoch++;
  endfunction

  task automatic block_finish();
    longint unsigned sum = 0;
    longint unsigned total = 0;
    longint unsigned difference;
    int              number;
    blocks_ended++;
    number = blocks_ended;
    for (int s = 0; s < 256; s++) begin
      total += block_counts[s];
      sum += entropy_term(block_counts[s]);
    end
    if (entropy_term(int'(total)) < sum)
      error("reference cost is negative");
    difference = entropy_term(int'(total)) - sum;
    block_end_cycle[number] = cycle;
    block_cost_en[number] = block_ctrl[1];
    block_hist_en[number] = block_ctrl[2];
    block_cost[number] = 32'(difference >> 6);
    block_total[number] = 32'(total);
    if (block_ctrl[1])
      last_cost_block = number;
    if (block_ctrl[2]) begin
      for (int i = 0; i < 64; i++) begin
        hist_beat_t beat;
        beat.block = number;
        beat.index = i;
        for (int j = 0; j < 4; j++)
          beat.data[24*j +: 24] = 24'(block_counts[4*i + j]);
        hist_queue.push_back(beat);
      end
    end
    block_active = 1'b0;
    end_measuring = 1'b1;
    end_low = 0;
  endtask

  task automatic block_accept(input logic [255:0] data);
    if (!block_active) begin
      block_active = 1'b1;
      block_ctrl = model_ctrl;
      block_beats = int'(model_block_beats);
      block_seen = 0;
      block_first_cycle = cycle;
      for (int s = 0; s < 256; s++)
        block_counts[s] = 0;
    end
    if (block_ctrl[0])
      for (int k = 0; k < 32; k++)
        block_counts[data[8*k +: 8]]++;
    block_seen++;
    if (block_seen == block_beats)
      block_finish();
  endtask

  // CYCLE
  event sampled;

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // RESET INPUTS
    if (core_reset_left > 0) begin
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n = 1'b1;
    end
    if (sensor_reset_left > 0) begin
      sensor_rst_n = 1'b0;
      sensor_reset_left--;
    end else begin
      sensor_rst_n = !sensor_reset_hold;
    end

    // LITERAL SOURCE
    if (source_accepted)
      source_holding = 1'b0;
    if (!source_holding) begin
      if (source_left == 0 && segments.size() > 0) begin
        segment = segments.pop_front();
        source_left = segment.beats;
        source_index = 0;
      end
      if (source_left > 0 && cycle >= source_start_cycle
          && !(segment.gap_period > 0 && cycle % segment.gap_period == 0)
          && $urandom_range(99) < segment.valid_percent) begin
        source_beat = make_beat(segment.generator, segment.symbol, source_index);
        source_index++;
        source_left--;
        source_holding = 1'b1;
      end
    end
    lit_in_valid = source_holding;
    lit_in_data = source_holding ? source_beat : {8{$urandom}};

    // SINKS
    if (out_stall_left > 0) begin
      lit_out_ready = 1'b0;
      out_stall_left--;
    end else if (out_long_stall_per_mille > 0 && $urandom_range(999) < out_long_stall_per_mille) begin
      lit_out_ready = 1'b0;
      out_stall_left = $urandom_range(24, 1);
    end else if (out_stall_period > 0) begin
      lit_out_ready = (cycle % out_stall_period) != 0;
    end else begin
      lit_out_ready = $urandom_range(99) < out_ready_percent;
    end
    hist_ready = !hist_hold_low && $urandom_range(99) < hist_ready_percent;

    // REGISTER REQUEST
    if (core_rst_n || !in_core_reset) begin
      if (!access_busy && access_queue.size() > 0) begin
        access_now = access_queue.pop_front();
        access_busy = 1'b1;
        access_issue_cycle = cycle;
        reg_req = 1'b1;
        reg_write = access_now.write;
        reg_addr = access_now.addr;
        reg_wdata = access_now.data;
      end else if (!access_busy) begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'($urandom);
        reg_wdata = $urandom;
      end
    end

    #(period_ns / 4.0);
    sample();
    -> sampled;
  end

  task automatic sample();
    bit   accept;
    bit   ready_two_ago;
    int   low_before;
    bit   reset_starts;

    reset_starts = 1'b0;
    ready_two_ago = ready_at[(cycle - 2) & 15];
    low_before = low_ready_at[(cycle - 1) & 15];

    // Outputs are judged from the cycle after the first reset was asserted.
    if (!judging) begin
      if (!core_rst_n) begin
        judging = 1'b1;
        in_core_reset = 1'b1;
      end
      if (!lit_out_ready)
        low_ready_total++;
      low_ready_at[cycle & 15] = low_ready_total;
      ready_at[cycle & 15] = lit_out_ready;
      return;
    end

    // RESETS
    if (!core_rst_n) begin
      if (lit_in_ready)
        error("lit_in_ready high while core reset is asserted");
      if (reg_ack)
        error("reg_ack high while core reset is asserted");
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        reset_starts = 1'b1;
      end
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      core_release_cycle = cycle;
      init_wait = 1'b1;
    end
    if (init_wait && core_rst_n && lit_in_ready) begin
      init_wait = 1'b0;
      if (cycle - core_release_cycle < INIT_CYCLES)
        error($sformatf("lit_in_ready rose %0d cycles after core reset, before the lane memories can be cleared",
                        cycle - core_release_cycle));
    end
    if (!sensor_rst_n && sensor_alarm)
      error("sensor_alarm high while sensor reset is asserted");
    if (expect_alarm_low && sensor_alarm)
      error("sensor_alarm high");
    if (expect_alarm_high && !sensor_alarm)
      error("sensor_alarm low, although the sensor domain keeps its enable");

    // REGISTER PORT
    if (reg_ack) begin
      if (!access_busy) begin
        error("reg_ack without a request");
      end else begin
        if (access_issue_cycle > core_release_cycle + 4 && cycle != access_issue_cycle + 2)
          error($sformatf("reg_ack in cycle %0d for a request from cycle %0d", cycle, access_issue_cycle));
        if (access_now.write) begin
          if (reg_rdata != 0)
            error($sformatf("reg_rdata %08x in the ack cycle of a write", reg_rdata));
          model_write(access_now.addr, access_now.data);
        end
        access_data[access_now.id] = reg_rdata;
        access_content_cycle[access_now.id] = cycle - 1;
        access_ack_cycle[access_now.id] = cycle;
        access_done[access_now.id] = 1'b1;
        access_aborted[access_now.id] = 1'b0;
        access_busy = 1'b0;
      end
    end else begin
      // reg_rdata is a plain register, so a read whose ack is cut by the reset still shows it.
      if (reg_rdata != 0 && !reset_starts)
        error($sformatf("reg_rdata %08x outside a read's ack cycle", reg_rdata));
      if (access_busy && core_rst_n && cycle > access_issue_cycle + 12
          && cycle > core_release_cycle + 12)
        error($sformatf("no reg_ack for the request from cycle %0d", access_issue_cycle));
    end

    // STALLS
    if (block_active && core_rst_n && !lit_in_ready && ready_two_ago)
      in_block_stall++;
    if (end_measuring) begin
      if (lit_in_ready) begin
        end_measuring = 1'b0;
        if (end_low > block_end_max)
          block_end_max = end_low;
      end else begin
        end_low++;
      end
    end

    // LITERAL INPUT
    accept = lit_in_valid && lit_in_ready;
    source_accepted = accept;
    if (accept) begin
      pass_beat_t beat;
      beat.data = lit_in_data;
      beat.accepted = cycle;
      beat.base = low_ready_at[(cycle - 3) & 15];
      beat.shown = 1'b0;
      pass_queue.push_back(beat);
      block_accept(lit_in_data);
    end

    // LITERAL OUTPUT
    // A beat accepted in cycle t is due by cycle t + 4 plus the cycles from t - 2 in which
    // lit_out_ready was low, and never before t + 4.
    foreach (pass_queue[i]) begin
      if (i == 0 && lit_out_valid) begin
        if (lit_out_data !== pass_queue[0].data) begin
          error($sformatf("lit_out_data is not the beat accepted in cycle %0d", pass_queue[0].accepted));
        end else if (!pass_queue[0].shown) begin
          int latency = cycle - pass_queue[0].accepted;
          pass_queue[0].shown = 1'b1;
          if (latency < PASS_LATENCY)
            error($sformatf("beat accepted in cycle %0d left after %0d cycles", pass_queue[0].accepted, latency));
          if (low_before == pass_queue[0].base) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end else if (!pass_queue[i].shown) begin
        if (cycle - pass_queue[i].accepted >= PASS_LATENCY + low_before - pass_queue[i].base) begin
          error($sformatf("beat accepted in cycle %0d not offered after %0d cycles with %0d stall cycles",
                          pass_queue[i].accepted, cycle - pass_queue[i].accepted,
                          low_before - pass_queue[i].base));
          pass_queue[i].shown = 1'b1;
        end
      end
    end
    if (lit_out_valid && pass_queue.size() == 0)
      error("lit_out_valid with no beat in flight");
    if (lit_out_valid && lit_out_ready && pass_queue.size() > 0) begin
      void'(pass_queue.pop_front());
      pass_beats_out++;
    end

    // HISTOGRAM OUTPUT
    if (hist_valid) begin
      if (hist_queue.size() == 0) begin
        error("hist_valid with no histogram due");
      end else if (hist_data !== hist_queue[0].data) begin
        error($sformatf("block %0d histogram beat %0d is %024x, expected %024x",
                        hist_queue[0].block, hist_queue[0].index, hist_data, hist_queue[0].data));
      end else if (hist_ready) begin
        hist_beat_t beat = hist_queue.pop_front();
        if (beat.index == 0) begin
          hist_first_cycle[beat.block] = cycle;
          seen_total = 0;
          seen_digest = 0;
        end
        for (int j = 0; j < 4; j++) begin
          seen_total += int'(beat.data[24*j +: 24]);
          seen_digest += (4 * beat.index + j + 1) * int'(beat.data[24*j +: 24]);
        end
        if (beat.index == 63) begin
          hist_blocks_done++;
          if (print_cases)
            $display("CASE %s block %0d total %0d cost %s digest %08x", test_name, beat.block, seen_total,
                     cost_read.exists(beat.block) ? $sformatf("%0d", cost_read[beat.block]) : "-", seen_digest);
        end
      end
    end

    // READY HISTORY
    if (!lit_out_ready)
      low_ready_total++;
    low_ready_at[cycle & 15] = low_ready_total;
    ready_at[cycle & 15] = lit_out_ready;

    if (reset_starts) begin
      core_reset_flush();
      if (access_busy) begin
        access_done[access_now.id] = 1'b1;
        access_aborted[access_now.id] = 1'b1;
        access_busy = 1'b0;
      end
      foreach (access_queue[i]) begin
        access_done[access_queue[i].id] = 1'b1;
        access_aborted[access_queue[i].id] = 1'b1;
      end
      access_queue.delete();
      source_holding = 1'b0;
      source_accepted = 1'b0;
    end
  endtask

  // TEST HELPERS
  task automatic tick(input int count = 1);
    repeat (count) @(sampled);
  endtask

  function automatic int post(input bit write, input logic [7:0] addr, input logic [31:0] data);
    access_t access;
    access.id = access_next_id++;
    access.write = write;
    access.addr = addr;
    access.data = data;
    access_queue.push_back(access);
    return access.id;
  endfunction

  task automatic wait_access(input int id);
    while (!access_done.exists(id))
      tick();
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    wait_access(post(1'b1, addr, data));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data, output bit ok,
                          output int content_cycle);
    int id = post(1'b0, addr, 32'h0);
    wait_access(id);
    ok = !access_aborted[id];
    data = ok ? access_data[id] : 32'hx;
    content_cycle = ok ? access_content_cycle[id] : -1;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          ok;
    int          when;
    read_reg(addr, data, ok, when);
    if (!ok)
      error($sformatf("read of %s was dropped", what));
    else if (data !== expected)
      error($sformatf("%s reads %08x, expected %08x", what, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit ok;
    int when;
    read_reg(ADDR_STATUS, status, ok, when);
  endtask

  // COST AND BLOCK COUNT POLLER
  bit poll_enable = 1'b0;
  bit poll_idle = 1'b1;
  bit poll_continuous = 1'b0;
  int poll_epoch = 0;
  int count_seen = 0;
  int count_seen_cycle = 0;
  int count_change_cycle[int];
  int count_before_cycle[int];
  int cost_seen = 0;
  int cost_seen_cycle = 0;

  task automatic poll_reset();
    poll_epoch = model_epoch;
    poll_continuous = 1'b0;
    count_seen = 0;
    cost_seen = 0;
    count_change_cycle.delete();
    count_before_cycle.delete();
  endtask

  task automatic check_cost_order(input int value, input int when);
    for (int b = value + 1; b <= blocks_ended; b++)
      if (block_cost_en.exists(b) && block_cost_en[b] && hist_first_cycle.exists(b) && hist_first_cycle[b] < when)
        error($sformatf("block %0d streamed its histogram before its cost pass ended", b));
  endtask

  function automatic logic [31:0] expected_cost(input int number);
    if (number == 0)
      return 32'h0;
    return block_cost.exists(number) ? block_cost[number] : 32'hx;
  endfunction

  function automatic bit cost_due();
    for (int n = cost_seen + 1; n <= count_seen; n++)
      if (block_cost_en[n])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic poll_once();
    logic [31:0] value;
    logic [31:0] cost;
    logic [31:0] again;
    bit          ok;
    bit          ok_cost;
    bit          ok_again;
    int          when;
    int          when_cost;
    int          when_again;

    if (poll_epoch != model_epoch)
      poll_reset();

    // BLOCK_COUNT
    if (blocks_ended > count_seen || !cost_due()) begin
      read_reg(ADDR_BLOCK_COUNT, value, ok, when);
      if (!ok || poll_epoch != model_epoch)
        return;
      if (int'(value) < count_seen || int'(value) > blocks_ended) begin
        error($sformatf("BLOCK_COUNT %0d after %0d, with %0d blocks ended", value, count_seen, blocks_ended));
        return;
      end
      for (int n = count_seen + 1; n <= int'(value); n++) begin
        count_change_cycle[n] = when;
        count_before_cycle[n] = poll_continuous ? count_seen_cycle : -1;
      end
      count_seen = int'(value);
      count_seen_cycle = when;
      if (!cost_due()) begin
        poll_continuous = 1'b1;
        return;
      end
    end

    // COST_BLOCK, COST, COST_BLOCK
    read_reg(ADDR_COST_BLOCK, value, ok, when);
    read_reg(ADDR_COST, cost, ok_cost, when_cost);
    read_reg(ADDR_COST_BLOCK, again, ok_again, when_again);
    if (!ok || !ok_cost || !ok_again || poll_epoch != model_epoch)
      return;
    if (int'(value) < cost_seen || again < value || int'(again) > count_seen) begin
      error($sformatf("COST_BLOCK %0d then %0d after %0d, with %0d blocks merged", value, again, cost_seen, count_seen));
      return;
    end
    check_cost_order(int'(value), when);

    // A COST read as a pass ends gives the old or the new block's cost.
    if (value == again && cost !== expected_cost(int'(value)))
      error($sformatf("COST of block %0d is %0d, expected %0d", value, cost, expected_cost(int'(value))));
    if (value != again && cost !== expected_cost(int'(value)) && cost !== expected_cost(int'(again)))
      error($sformatf("COST %0d read between COST_BLOCK %0d and %0d matches neither", cost, value, again));
    if (value != again)
      return;
    if (int'(value) == cost_seen) begin
      cost_seen_cycle = when_again;
      poll_continuous = 1'b1;
      return;
    end

    if (!block_cost_en[int'(value)])
      error($sformatf("COST_BLOCK shows block %0d, which has cost_en off", value));
    if (poll_continuous)
      for (int n = cost_seen + 1; n < int'(value); n++)
        if (block_cost_en[n])
          error($sformatf("COST_BLOCK went from %0d to %0d, passing block %0d", cost_seen, value, n));
    cost_read[int'(value)] = cost;

    // Pass time: the BLOCK_COUNT and COST_BLOCK steps are each known to lie between two reads.
    if (poll_continuous && count_change_cycle.exists(int'(value)) && count_before_cycle[int'(value)] >= 0) begin
      int latest = when - count_before_cycle[int'(value)] - 1;
      int earliest = cost_seen_cycle + 1 - count_change_cycle[int'(value)];
      if (earliest > 512)
        error($sformatf("cost of block %0d readable at least %0d cycles after its merge", value, earliest));
      if (latest > cost_pass_max)
        cost_pass_max = latest;
    end
    cost_seen = int'(value);
    cost_seen_cycle = when_again;
    poll_continuous = 1'b1;
  endtask

  initial begin
    forever begin
      if (poll_enable && core_rst_n) begin
        poll_idle = 1'b0;
        poll_once();
        poll_idle = 1'b1;
      end else begin
        poll_continuous = 1'b0;
        tick();
      end
    end
  end

  task automatic poll_stop();
    poll_enable = 1'b0;
    while (!poll_idle)
      tick();
  endtask

  // DRAIN AND FINAL CHECKS
  task automatic drain(input int limit = 20000);
    int          start = cycle;
    bit          polled = poll_enable;
    logic [31:0] value;
    bit          ok;
    int          when;
    while (!(source_idle() && pass_queue.size() == 0 && !block_active && !init_wait && hist_queue.size() == 0
             && (!polled || (count_seen == blocks_ended && cost_seen == last_cost_block)))) begin
      if (cycle - start > limit) begin
        error($sformatf("not drained after %0d cycles: source %0d, pass %0d, block %0d, hist %0d, count %0d of %0d, cost %0d of %0d",
                        limit, !source_idle(), pass_queue.size(), block_active, hist_queue.size(),
                        count_seen, blocks_ended, cost_seen, last_cost_block));
        return;
      end
      tick();
    end
    poll_stop();
    if (!polled) begin
      do begin
        read_reg(ADDR_BLOCK_COUNT, value, ok, when);
        if (cycle - start > limit) begin
          error($sformatf("BLOCK_COUNT %0d, expected %0d", value, blocks_ended));
          return;
        end
      end while (value != blocks_ended);
      do begin
        read_reg(ADDR_COST_BLOCK, value, ok, when);
        if (cycle - start > limit) begin
          error($sformatf("COST_BLOCK %0d, expected %0d", value, last_cost_block));
          return;
        end
      end while (value != last_cost_block);
    end
    expect_reg(ADDR_BLOCK_COUNT, blocks_ended, "BLOCK_COUNT");
    expect_reg(ADDR_COST_BLOCK, last_cost_block, "COST_BLOCK");
    expect_reg(ADDR_COST, expected_cost(last_cost_block), "COST");
    if (polled)
      for (int n = 1; n <= blocks_ended; n++)
        if (block_cost_en[n] && !cost_read.exists(n))
          error($sformatf("the cost of block %0d was never seen", n));
    poll_enable = polled;
  endtask

  task automatic wait_open(input int limit = 1000);
    int start = cycle;
    while (!(core_rst_n && lit_in_ready && !init_wait)) begin
      if (cycle - start > limit) begin
        error("lit_in_ready did not rise");
        return;
      end
      tick();
    end
  endtask

  task automatic wait_source(input int limit = 200000);
    int start = cycle;
    while (!source_idle()) begin
      if (cycle - start > limit) begin
        error("source did not finish");
        return;
      end
      tick();
    end
  endtask

  task automatic wait_block_start(input int beats_in = 1, input int limit = 5000);
    int start = cycle;
    while (!(block_active && block_seen >= beats_in)) begin
      if (cycle - start > limit) begin
        error("no block started");
        return;
      end
      tick();
    end
  endtask

  // Reset lengths are counted in core cycles. The sensor minimum is four sensor_clk cycles.
  function automatic int sensor_reset_cycles();
    return $rtoi($ceil(SENSOR_RESET_EDGES * SENSOR_PERIOD_NS / period_ns));
  endfunction

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    core_reset_left = cycles;
    tick(cycles);
  endtask

  task automatic start_run(input bit late_sensor_clock = 1'b0);
    sensor_clock_on = !late_sensor_clock;
    sensor_reset_hold = late_sensor_clock;
    core_reset_left = CORE_RESET_CYCLES + 16;
    sensor_reset_left = sensor_reset_cycles() + 8;
    lit_out_ready = 1'b1;
    hist_ready = 1'b1;
    tick(CORE_RESET_CYCLES + 16);
    wait_open(400);
    if (!late_sensor_clock)
      wait_sensor_idle();
  endtask

  // SENSOR HELPERS
  int unsigned reading_sequence = 0;

  always @(negedge sensor_clk) begin
    reading_sequence++;
    reading_value = {reading_sequence[11:0], 8'h00};
  end

  task automatic wait_sensor_idle(input int limit = 4000);
    logic [31:0] status;
    int          start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_SENSOR_UP] && !status[STATUS_SENSOR_TRANSFER])
        return;
      if (cycle - start > limit) begin
        error($sformatf("sensor transfer not finished after %0d cycles (STATUS %08x)", limit, status));
        return;
      end
      tick(4);
    end
  endtask

  // Readings carry the trim in their low byte, because the stimulus keeps that byte zero.
  // Trims seen during a change must come from the written values, in the order written.
  logic [7:0]  allowed_trims[$];
  int          allowed_position = 0;
  logic [11:0] last_reading_sequence = 12'hfff;

  task automatic allow_clear();
    allowed_trims.delete();
    allowed_position = 0;
  endtask

  task automatic allow_trim(input logic [7:0] trim);
    allowed_trims.push_back(trim);
  endtask

  task automatic watch_reading(input string what);
    logic [31:0] data;
    bit          ok;
    int          when;
    bit          found;
    read_reg(ADDR_SENSOR_READING, data, ok, when);
    if (!ok || !data[31] || data[19:8] == last_reading_sequence)
      return;
    last_reading_sequence = data[19:8];
    found = 1'b0;
    for (int i = allowed_position; i < allowed_trims.size(); i++)
      if (!found && allowed_trims[i] == data[7:0]) begin
        allowed_position = i;
        found = 1'b1;
      end
    if (!found)
      error($sformatf("%s: sensor trim %02x seen, allowed %p from entry %0d", what, data[7:0],
                      allowed_trims, allowed_position));
  endtask

  // Once the transfer has ended, the sensor pins must show the latest values.
  task automatic settle_sensor(input bit enable, input logic [7:0] trim, input string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    bit          ok;
    int          when;
    int          start = cycle;
    int          idle_reads = 0;
    // Two idle reads in a row, since a transfer can be marked pending a cycle after the domain is seen up.
    while (idle_reads < 2) begin
      read_status(status);
      watch_reading(what);
      idle_reads = status[STATUS_SENSOR_UP] && !status[STATUS_SENSOR_TRANSFER] ? idle_reads + 1 : 0;
      if (cycle - start > 4000) begin
        error($sformatf("%s: sensor transfer not finished (STATUS %08x)", what, status));
        return;
      end
    end
    repeat (12) begin
      watch_reading(what);
      tick(4);
    end
    if (sensor_alarm !== (enable & alarm_level))
      error($sformatf("%s: sensor_alarm %b with sensor enable %b and alarm %b", what, sensor_alarm, enable, alarm_level));
    read_reg(ADDR_SENSOR_READING, first, ok, when);
    tick(3 * int'(period_cycles) * $rtoi($ceil(SENSOR_PERIOD_NS / period_ns)));
    read_reg(ADDR_SENSOR_READING, second, ok, when);
    if (enable) begin
      if (!second[31] || second[19:8] == first[19:8])
        error($sformatf("%s: no fresh sensor reading with enable 1 (%08x, %08x)", what, first, second));
      else if (second[7:0] != trim || first[7:0] != trim)
        error($sformatf("%s: sensor trim %02x and %02x, expected %02x", what, first[7:0], second[7:0], trim));
    end else if (second !== first) begin
      error($sformatf("%s: sensor reading changed with enable 0 (%08x, %08x)", what, first, second));
    end
    last_reading_sequence = second[19:8];
  endtask

  // Trim the source so that the active block gets exactly its remaining beats.
  task automatic complete_block();
    int remaining = block_beats - block_seen;
    if (source_holding && !source_accepted)
      remaining--;
    segments.delete();
    source_left = remaining > 0 ? remaining : 0;
  endtask

  task automatic wait_in_block(input int ended, input int beats_in, input int limit = 20000);
    int start = cycle;
    while (!(blocks_ended >= ended && block_active && block_seen >= beats_in)) begin
      if (cycle - start > limit) begin
        error($sformatf("block %0d did not reach beat %0d", ended + 1, beats_in));
        return;
      end
      tick();
    end
  endtask

  // TESTS
  task automatic run_workload();
    int generators[8] = '{GEN_RANDOM, GEN_SKEWED, GEN_TEXT, GEN_RAMP, GEN_ONE, GEN_LANE, GEN_SKEWED, GEN_RANDOM};
    int used = 0;
    start_run();
    poll_enable = 1'b1;
    foreach (generators[i])
      send(generators[i], 512, 'h3d);
    drain();
    if (blocks_ended != 8)
      error($sformatf("%0d blocks ended, expected 8", blocks_ended));
    if (latency_min != PASS_LATENCY || latency_max != PASS_LATENCY)
      error($sformatf("pass latency from %0d to %0d cycles", latency_min, latency_max));
    foreach (log_index_used[m])
      used += int'(log_index_used[m]);
    $display("NOTE log table entries used: %0d of 64", used);
    $display("FIGURE in_block_stall_cycles %0d", in_block_stall);
    $display("FIGURE block_end_cycles %0d", block_end_max);
    $display("FIGURE pass_latency_cycles %0d", latency_max);
    $display("FIGURE cost_pass_cycles %0d", cost_pass_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_forwarding();
    start_run();
    print_cases = 1'b1;
    poll_enable = 1'b1;
    send(GEN_ONE, 512, 'h00);
    send(GEN_ONE, 512, 'hff, 100, 2);
    send(GEN_LANE, 512);
    send(GEN_PAIR, 512);
    send(GEN_MIXED, 512);
    send(GEN_MIXED, 512, 0, 100, 3);
    send(GEN_APART, 512);
    send(GEN_TWO, 512);
    drain();
    // East stalls hold the pipe, never the lanes.
    out_stall_period = 5;
    send(GEN_MIXED, 512);
    send(GEN_PAIR, 512, 0, 100, 4);
    drain();
    out_stall_period = 0;
    if (cost_read[1] != 0 || cost_read[2] != 0)
      error("one-symbol blocks do not cost 0");
    if (cost_read[8] != 128 * 8192)
      error($sformatf("two symbols of 8192 each cost %0d, expected %0d", cost_read[8], 128 * 8192));
  endtask

  task automatic run_long();
    start_run();
    print_cases = 1'b1;
    poll_enable = 1'b1;
    write_reg(ADDR_BLOCK_BEATS, 65535);
    send(GEN_ONE, 65535, 'h5a);
    send(GEN_ONE, 512, 'ha5);
    wait_in_block(0, 100);
    // A length written during a block applies from the next one.
    write_reg(ADDR_BLOCK_BEATS, 512);
    drain(80000);
    if (block_total[1] != 65535 * 32 || cost_read[1] != 0 || cost_read[2] != 0)
      error("one-symbol blocks of 65535 and 512 beats do not cost 0");
    write_reg(ADDR_BLOCK_BEATS, 100);
    expect_reg(ADDR_BLOCK_BEATS, 512, "BLOCK_BEATS after writing 100");
    write_reg(ADDR_BLOCK_BEATS, 0);
    expect_reg(ADDR_BLOCK_BEATS, 512, "BLOCK_BEATS after writing 0");
    write_reg(ADDR_BLOCK_BEATS, 511);
    expect_reg(ADDR_BLOCK_BEATS, 512, "BLOCK_BEATS after writing 511");
    write_reg(ADDR_BLOCK_BEATS, 513);
    expect_reg(ADDR_BLOCK_BEATS, 513, "BLOCK_BEATS after writing 513");
    write_reg(ADDR_BLOCK_BEATS, 65535);
    expect_reg(ADDR_BLOCK_BEATS, 65535, "BLOCK_BEATS after writing 65535");
    write_reg(ADDR_BLOCK_BEATS, 512);
    expect_reg(ADDR_BLOCK_BEATS, 512, "BLOCK_BEATS after writing 512");

    // Two symbols in every lane, the second block on the other two fields
    write_reg(ADDR_BLOCK_BEATS, 65535);
    send(GEN_SPREAD, 65535, 0);
    send(GEN_SPREAD, 65535, 2);
    wait_in_block(3, 100, 80000);
    write_reg(ADDR_BLOCK_BEATS, 512);
    drain(80000);
    if (block_total[3] != 65535 * 32 || block_total[4] != 65535 * 32)
      error($sformatf("blocks of 65535 beats with two symbols a lane count %0d and %0d", block_total[3], block_total[4]));
    if (!cost_read.exists(3) || !cost_read.exists(4) || cost_read[3] != block_cost[3] || cost_read[4] != block_cost[4])
      error("the cost of a block of 65535 beats with two symbols a lane was not read back");
  endtask

  // cost_en and hist_en change from block to block, and each bank holds all four pairs.
  task automatic run_enables();
    logic [3:0] settings[8] = '{4'h7, 4'h5, 4'h1, 4'h3, 4'h3, 4'h7, 4'h5, 4'h1};
    start_run();
    poll_enable = 1'b1;
    hist_ready_percent = 60;

    // One block at a time, each checked when it has drained
    foreach (settings[i]) begin
      write_reg(ADDR_CTRL, {28'h0, settings[i]});
      send((i % 2) != 0 ? GEN_SKEWED : GEN_TEXT, 512);
      drain();
    end

    // Back to back, each setting written during the block before
    send(GEN_RANDOM, 1000000, 0, 95);
    foreach (settings[i]) begin
      wait_in_block(blocks_ended, $urandom_range(300, 20));
      write_reg(ADDR_CTRL, {28'h0, settings[7 - i]});
      wait_in_block(blocks_ended + 1, 1);
    end
    complete_block();
    drain();
    write_reg(ADDR_CTRL, 32'h7);
  endtask

  task automatic run_stalls();
    int lengths[4] = '{512, 512, 533, 700};
    int generators[4] = '{GEN_RANDOM, GEN_SKEWED, GEN_TEXT, GEN_MIXED};
    start_run();
    poll_enable = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      int length = lengths[$urandom_range(3)];
      out_ready_percent = $urandom_range(95, 40);
      out_long_stall_per_mille = $urandom_range(10);
      hist_ready_percent = $urandom_range(90, 20);
      write_reg(ADDR_BLOCK_BEATS, length);
      send(generators[$urandom_range(3)], length, 0, $urandom_range(100, 50));
      send(generators[$urandom_range(3)], length, 0, 100);
      wait_source();
    end
    drain(40000);
    out_long_stall_per_mille = 0;
    if (latency_max != PASS_LATENCY || latency_min != PASS_LATENCY)
      error($sformatf("pass latency with lit_out_ready high from %0d to %0d cycles", latency_min, latency_max));
    $display("NOTE stalls: %0d blocks, %0d beats checked at the east edge, %0d cycles with lit_out_ready low",
             blocks_ended, pass_beats_out, low_ready_total);
  endtask

  task automatic run_bank_wait();
    int          third_end;
    logic [31:0] status;
    start_run();
    poll_enable = 1'b1;
    hist_hold_low = 1'b1;
    send(GEN_RANDOM, 4 * 512);
    while (blocks_ended < 3)
      tick();
    third_end = cycle;
    // Block 3 needs bank 1, which still holds block 1.
    while (cycle < third_end + 600) begin
      tick();
      if (lit_in_ready)
        error("lit_in_ready rose while the merge of block 3 waits for its bank");
      if (cycle == third_end + 100) begin
        read_status(status);
        if (!status[STATUS_BANK_WAIT])
          error($sformatf("STATUS %08x does not show the merge waiting for a bank", status));
      end
    end
    if (cost_seen != 2)
      error($sformatf("cost passes stopped with hist_ready low: COST_BLOCK %0d", cost_seen));
    hist_hold_low = 1'b0;
    while (!lit_in_ready)
      tick();
    if (hist_blocks_done < 1)
      error("lit_in_ready rose before block 1 left its bank");
    $display("NOTE bank wait: lit_in_ready low for %0d cycles after block 3", cycle - third_end - 1);
    drain();
  endtask

  task automatic run_registers();
    int          id;
    int          ids[$];
    logic [7:0]  unmapped[12] = '{8'h24, 8'h28, 8'h3c, 8'h40, 8'h7c, 8'h80, 8'hfc, 8'h01, 8'h02, 8'h03, 8'h05, 8'h13};
    logic [3:0]  settings[6] = '{4'h6, 4'h5, 4'h3, 4'h1, 4'h0, 4'h7};
    int          lengths[6] = '{600, 512, 777, 512, 540, 512};
    start_run();

    // Reset values
    expect_reg(ADDR_CTRL, 32'h7, "CTRL after reset");
    expect_reg(ADDR_BLOCK_BEATS, 32'd512, "BLOCK_BEATS after reset");
    expect_reg(ADDR_SENSOR_TRIM, 32'h80, "SENSOR_TRIM after reset");
    expect_reg(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
    expect_reg(ADDR_COST, 32'h0, "COST after reset");
    expect_reg(ADDR_COST_BLOCK, 32'h0, "COST_BLOCK after reset");
    expect_reg(ADDR_SENSOR_READING, 32'h0, "SENSOR_READING after reset");
    expect_reg(ADDR_ALARM, 32'h0, "ALARM after reset");

    // Field widths, unmapped addresses and read-only registers
    write_reg(ADDR_CTRL, 32'hffff_fff7);
    expect_reg(ADDR_CTRL, 32'h7, "CTRL after writing fffffff7");
    write_reg(ADDR_SENSOR_TRIM, 32'hffff_ff5a);
    expect_reg(ADDR_SENSOR_TRIM, 32'h5a, "SENSOR_TRIM after writing ffffff5a");
    write_reg(ADDR_BLOCK_BEATS, 32'h0000_0300);
    expect_reg(ADDR_BLOCK_BEATS, 32'h300, "BLOCK_BEATS after writing 300");
    write_reg(ADDR_BLOCK_BEATS, 32'd512);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hffff_ffff);
      expect_reg(unmapped[i], 32'h0, $sformatf("unmapped address %02x", unmapped[i]));
    end
    write_reg(ADDR_BLOCK_COUNT, 32'hffff_ffff);
    write_reg(ADDR_COST, 32'hffff_ffff);
    write_reg(ADDR_COST_BLOCK, 32'hffff_ffff);
    write_reg(ADDR_SENSOR_READING, 32'hffff_ffff);
    write_reg(ADDR_STATUS, 32'hffff_ffff);
    expect_reg(ADDR_CTRL, 32'h7, "CTRL after writes elsewhere");
    expect_reg(ADDR_BLOCK_BEATS, 32'd512, "BLOCK_BEATS after writes elsewhere");
    expect_reg(ADDR_SENSOR_TRIM, 32'h5a, "SENSOR_TRIM after writes elsewhere");
    expect_reg(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    expect_reg(ADDR_COST, 32'h0, "COST after a write");
    expect_reg(ADDR_COST_BLOCK, 32'h0, "COST_BLOCK after a write");

    // A request held high after its ack is a new request.
    for (int i = 0; i < 5; i++)
      ids.push_back(post(1'b0, (i % 2) != 0 ? ADDR_SENSOR_TRIM : ADDR_CTRL, 32'h0));
    wait_access(ids[4]);
    for (int i = 1; i < 5; i++)
      if (access_ack_cycle[ids[i]] != access_ack_cycle[ids[i - 1]] + 3)
        error($sformatf("held request acknowledged %0d cycles after the one before",
                        access_ack_cycle[ids[i]] - access_ack_cycle[ids[i - 1]]));
    foreach (ids[i])
      if (access_data[ids[i]] !== ((i % 2) != 0 ? 32'h5a : 32'h7))
        error($sformatf("back-to-back read %0d returned %08x", i, access_data[ids[i]]));

    // Settings written during a block apply from the next block.
    poll_enable = 1'b1;
    hist_ready_percent = 70;
    send(GEN_RANDOM, 1000000, 0, 90);
    foreach (settings[i]) begin
      wait_in_block(i, $urandom_range(400, 10));
      write_reg(ADDR_BLOCK_BEATS, lengths[i]);
      write_reg(ADDR_CTRL, {28'h0, settings[i]});
    end
    wait_in_block(7, 1);
    complete_block();
    drain();

    // Writes acknowledged around the first beat of a block: the ack cycle is the boundary.
    for (int which = 0; which < 2; which++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        logic [7:0]  addr = which == 0 ? ADDR_BLOCK_BEATS : ADDR_CTRL;
        logic [31:0] value = which == 0 ? (model_block_beats == 16'd512 ? 32'd520 : 32'd512)
                                        : {28'h0, model_ctrl ^ 4'h1};
        string       name = which == 0 ? "BLOCK_BEATS" : "CTRL";
        string       outcome;
        poll_stop();
        wait_open();
        tick();
        id = post(1'b1, addr, value);
        source_start_cycle = cycle + 3 + offset;
        send(GEN_TEXT, 1000000);
        wait_in_block(blocks_ended, 1);
        complete_block();
        wait_access(id);
        outcome = (which == 0 ? block_beats == int'(value) : block_ctrl == value[3:0]) ? "applies" : "waits for the next block";
        $display("NOTE %s written, first beat %0d cycles after the ack: %s", name,
                 block_first_cycle - access_ack_cycle[id], outcome);
        poll_enable = 1'b1;
        drain();
      end
    end
    source_start_cycle = 0;
    write_reg(ADDR_CTRL, 32'h7);
    write_reg(ADDR_BLOCK_BEATS, 512);

    status_walk();

    // COST read while passes end, by the poller's COST_BLOCK, COST, COST_BLOCK reads
    poll_enable = 1'b1;
    hist_ready_percent = 100;
    send(GEN_SKEWED, 3 * 512);
    drain();
  endtask

  // STATUS through one block: active, merge, cost pass, a bank held by a stalled stream, then idle.
  task automatic status_walk();
    logic [31:0] status;
    bit          ok;
    int          when;
    int          number;
    int          end_cycle;
    bit          seen_merge = 1'b0;
    bit          seen_pass = 1'b0;
    bit          seen_stream = 1'b0;
    poll_stop();
    hist_hold_low = 1'b1;
    read_reg(ADDR_STATUS, status, ok, when);
    if ((status & 32'h2ff) !== 32'h200)
      error($sformatf("STATUS %08x between blocks, expected only sensor_up", status));
    number = blocks_ended + 1;
    send(GEN_RANDOM, 512);
    while (hist_hold_low || hist_queue.size() > 0 || !source_idle()) begin
      read_reg(ADDR_STATUS, status, ok, when);
      if (block_active && when > block_first_cycle + 10 && block_seen < block_beats - 10
          && (!status[1] || status[2] || status[0]))
        error($sformatf("STATUS %08x inside a block", status));
      if (blocks_ended >= number) begin
        end_cycle = block_end_cycle[number];
        if (when >= end_cycle + 15 && when <= end_cycle + 40 && (!status[2] || status[1]))
          error($sformatf("STATUS %08x %0d cycles after the block's last beat, expected a merge", status, when - end_cycle));
        seen_merge |= status[2];
        seen_pass |= status[6];
        seen_stream |= status[7];
        if (hist_hold_low && when > end_cycle + 600) begin
          if (status[6] || !status[7] || !status[4 + number % 2] || status[4 + (number + 1) % 2])
            error($sformatf("STATUS %08x with block %0d's stream stalled", status, number));
          hist_hold_low = 1'b0;
        end
      end
      tick();
    end
    tick(10);
    read_reg(ADDR_STATUS, status, ok, when);
    if ((status & 32'h2ff) !== 32'h200)
      error($sformatf("STATUS %08x after the stream, expected only sensor_up", status));
    if (!seen_merge || !seen_pass || !seen_stream)
      error($sformatf("STATUS never showed the merge (%b), the cost pass (%b) or the stream (%b)",
                      seen_merge, seen_pass, seen_stream));
    drain();
  endtask

  task automatic run_core_reset();
    int id;
    start_run();
    alarm_level = 1'b1;
    poll_enable = 1'b1;
    hist_ready_percent = 60;
    out_ready_percent = 85;
    allow_clear();
    allow_trim(8'h80);
    for (int round = 0; round < 9; round++) begin
      write_reg(ADDR_CTRL, 32'hf);
      settle_sensor(1'b1, 8'h80, "before core reset");
      send((round % 2) != 0 ? GEN_SKEWED : GEN_RANDOM, 1000000, 0, 95);
      tick($urandom_range(round * 150 + 200, 20));

      // Mid-access: reset in the request cycle, the cycle after it or the ack cycle.
      if (round < 3) begin
        id = post(1'b1, ADDR_BLOCK_BEATS, 700);
        tick(round);
      end
      expect_alarm_high = 1'b1;
      core_reset();

      // An access and a beat in the first cycle after the reset
      segments.delete();
      source_left = 0;
      source_holding = 1'b0;
      send(GEN_TEXT, 3 * 512 + 17);
      id = post(1'b0, ADDR_STATUS, 0);
      expect_alarm_high = 1'b0;
      wait_access(id);
      if (access_aborted[id])
        error("read in the first cycle after core reset was dropped");
      else if (!access_data[id][STATUS_INIT])
        error($sformatf("STATUS %08x does not show init after core reset", access_data[id]));
      expect_reg(ADDR_BLOCK_BEATS, 512, "BLOCK_BEATS after core reset");
      expect_reg(ADDR_CTRL, 32'h7, "CTRL after core reset");
      settle_sensor(1'b0, 8'h80, "after core reset");
      wait_source();
      send(GEN_TEXT, 512 - 17);
      drain(20000);
    end
    alarm_level = 1'b0;
  endtask

  task automatic run_sensor();
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    bit          ok;
    int          when;
    logic [7:0]  trim;
    int          span;
    int          start;
    string       reset_names[3] = '{"core", "sensor", "core and sensor"};

    // The sensor clock starts late, with both resets applied at power-up.
    alarm_level = 1'b1;
    expect_alarm_low = 1'b1;
    start_run(1'b1);
    sensor_reset_hold = 1'b0;
    tick(200);
    read_status(status);
    if (status[STATUS_SENSOR_UP])
      error("STATUS shows the sensor domain up before sensor_clk runs");
    expect_reg(ADDR_ALARM, 32'h0, "ALARM before sensor_clk runs");
    expect_reg(ADDR_SENSOR_READING, 32'h0, "SENSOR_READING before sensor_clk runs");
    send(GEN_RANDOM, 512);
    drain();
    sensor_clock_on = 1'b1;
    wait_sensor_idle();
    expect_alarm_low = 1'b0;
    expect_reg(ADDR_ALARM, 32'h0, "ALARM after sensor_clk starts");
    allow_clear();
    settle_sensor(1'b0, 8'h80, "sensor_clk started late");

    // Back-to-back trim and enable writes
    allow_clear();
    allow_trim(8'h3c);
    void'(post(1'b1, ADDR_SENSOR_TRIM, 32'h3c));
    void'(post(1'b1, ADDR_CTRL, 32'hf));
    settle_sensor(1'b1, 8'h3c, "trim then enable");
    expect_reg(ADDR_ALARM, 32'h3, "ALARM with the alarm high");
    for (int phase = 0; phase < 24; phase++) begin
      logic [7:0] trims[3];
      bit         enables[3];
      allow_clear();
      allow_trim(model_trim);
      foreach (trims[i]) begin
        trims[i] = 8'($urandom);
        enables[i] = i == 2 ? 1'b1 : 1'($urandom);
        allow_trim(trims[i]);
      end
      for (int i = 0; i < 3; i++) begin
        void'(post(1'b1, ADDR_SENSOR_TRIM, {24'h0, trims[i]}));
        void'(post(1'b1, ADDR_CTRL, {28'h0, enables[i], 3'h7}));
      end
      settle_sensor(1'b1, trims[2], $sformatf("back-to-back writes, phase %0d", phase));
      tick(phase);
    end

    // Sticky and live alarm
    alarm_level = 1'b0;
    tick(100);
    expect_reg(ADDR_ALARM, 32'h1, "ALARM after the alarm fell");
    write_reg(ADDR_ALARM, 32'h2);
    expect_reg(ADDR_ALARM, 32'h1, "ALARM after writing 1 to the live bit");
    write_reg(ADDR_ALARM, 32'h1);
    expect_reg(ADDR_ALARM, 32'h0, "ALARM after clearing");
    alarm_level = 1'b1;
    tick(100);
    expect_reg(ADDR_ALARM, 32'h3, "ALARM with the alarm high again");
    write_reg(ADDR_ALARM, 32'h1);
    expect_reg(ADDR_ALARM, 32'h3, "ALARM cleared while the alarm is high");

    // Sensor reset alone in mid-traffic
    poll_enable = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int stall_before = in_block_stall;
      trim = model_trim;
      send(GEN_SKEWED, 2 * 512);
      tick($urandom_range(900, 50));
      sensor_reset_left = sensor_reset_cycles();
      tick(10);
      read_reg(ADDR_SENSOR_READING, first, ok, when);
      read_status(status);
      if (status[STATUS_SENSOR_UP])
        error("STATUS shows the sensor domain up during its reset");
      tick(30);
      read_reg(ADDR_SENSOR_READING, second, ok, when);
      if (second !== first)
        error($sformatf("SENSOR_READING changed during sensor reset (%08x, %08x)", first, second));
      while (sensor_reset_left > 0)
        tick();
      allow_clear();
      allow_trim(trim);
      settle_sensor(1'b1, trim, "after sensor reset");
      wait_source();
      if (in_block_stall != stall_before)
        error("sensor reset stalled the literal stream");
    end
    drain();
    poll_stop();

    // Core, sensor and both resets in every core cycle of a trim transfer
    trim = model_trim ^ 8'h55;
    allow_clear();
    allow_trim(model_trim);
    allow_trim(trim);
    write_reg(ADDR_SENSOR_TRIM, {24'h0, trim});
    start = cycle;
    do
      read_status(status);
    while (status[STATUS_SENSOR_TRANSFER] && cycle - start < 4000);
    span = cycle - start;
    settle_sensor(1'b1, trim, "transfer span");
    $display("NOTE sensor transfer ends about %0d cycles after the trim write", span);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span + 10; offset++) begin
        logic [7:0] old_trim = model_trim;
        logic [7:0] new_trim = old_trim ^ 8'(1 + $urandom_range(254));
        logic [7:0] restore = 8'($urandom);
        string      what = $sformatf("%s reset %0d cycles after a trim write", reset_names[kind], offset);
        step = what;
        allow_clear();
        allow_trim(old_trim);
        allow_trim(new_trim);
        write_reg(ADDR_SENSOR_TRIM, {24'h0, new_trim});
        tick(offset);
        if (kind != 1)
          core_reset_left = CORE_RESET_CYCLES;
        if (kind != 0)
          sensor_reset_left = sensor_reset_cycles();
        tick(1);
        // The sensor domain keeps its enable through a core reset alone.
        expect_alarm_high = kind == 0;
        expect_alarm_low = kind != 0;
        tick(CORE_RESET_CYCLES - 1);
        expect_alarm_high = 1'b0;
        while (sensor_reset_left > 0)
          tick();
        expect_alarm_low = 1'b0;
        if (kind == 1) begin
          settle_sensor(1'b1, new_trim, what);
        end else begin
          wait_open();
          settle_sensor(1'b0, 8'h80, what);
          allow_clear();
          allow_trim(8'h80);
          allow_trim(restore);
          void'(post(1'b1, ADDR_CTRL, 32'hf));
          write_reg(ADDR_SENSOR_TRIM, {24'h0, restore});
          settle_sensor(1'b1, restore, {what, ", then restored"});
        end
      end
    end
    step = "";
    alarm_level = 1'b0;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();
    period_cycles = 2;
    foreach (log_index_used[m])
      log_index_used[m] = 1'b0;
    case (test_name)
      "workload":   watchdog_cycles = 20000;
      "forwarding": watchdog_cycles = 30000;
      "long":       watchdog_cycles = 240000;
      "stalls":     watchdog_cycles = 80000;
      "bank_wait":  watchdog_cycles = 20000;
      "registers":  watchdog_cycles = 60000;
      "enables":    watchdog_cycles = 40000;
      "core_reset": watchdog_cycles = 60000;
      "sensor":     watchdog_cycles = 600000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    case (test_name)
      "workload":   run_workload();
      "forwarding": run_forwarding();
      "long":       run_long();
      "stalls":     run_stalls();
      "bank_wait":  run_bank_wait();
      "registers":  run_registers();
      "enables":    run_enables();
      "core_reset": run_core_reset();
      "sensor":     run_sensor();
      default: ;
    endcase
    finish_run();
  end

endmodule
