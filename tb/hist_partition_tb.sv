module hist_partition_tb;

  localparam int LANES        = 8;
  localparam int WORDS        = 64;
  localparam int COUNTER_MAX  = 65535;
  localparam int PASS_LATENCY = 4;
  localparam int VALID_DELAY  = 8;     // merge_valid from s+8, word 0 first
  localparam int BUSY_LAST    = 69;    // merge_busy high from s+1 to s+69
  localparam int INIT_CYCLES  = 70;    // merge_busy falls this long after the reset release
  localparam int RESET_CYCLES = 64;
  localparam int FOREVER      = 32'h7fff_ffff;

  // Stimulus generators
  localparam int GEN_RANDOM = 0;
  localparam int GEN_NARROW = 1;
  localparam int GEN_REPEAT = 2;
  localparam int GEN_SAME   = 3;
  localparam int GEN_TRIPLE = 4;
  localparam int GEN_APART  = 5;
  localparam int GEN_PAIR   = 6;
  localparam int GEN_FIELDS = 7;
  localparam int GEN_MIXED  = 8;
  localparam int GEN_VISITS = 9;

  // CLOCK
  real  period_ns = 1.0;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DESIGN
  logic        core_rst_n = 1'b1;
  logic [63:0] lit_in_data = '0;
  logic        lit_in_valid = 1'b0;
  logic        lit_in_ready = 1'b0;
  logic        lit_count_en = 1'b0;
  logic        lit_out_ready = 1'b0;
  logic [63:0] lit_out_data;
  logic        merge_start = 1'b0;
  logic        merge_busy;
  logic        merge_valid;
  logic [75:0] merge_data;
  logic [1:0]  scan_out;

  hist_partition dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .lit_in_data   (lit_in_data),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_count_en  (lit_count_en),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (lit_out_data),
    .merge_start   (merge_start),
    .merge_busy    (merge_busy),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data)
  );

  // RESULT
  string test_name = "workload";
  int    seed = 1;
  int    cycle = 0;
  int    errors = 0;
  int    watchdog_cycles = 100000;
  string first_error = "";

  task automatic error(input string what);
    string line = $sformatf("cycle %0d: %s", cycle, what);
    errors++;
    $display("ERROR %s", line);
    if (errors == 1)
      first_error = line;
    if (errors >= 8)
      finish_run();
  endtask

  task automatic finish_run();
    $display("NOTE %s ran %0d cycles, %0d merges checked, %0d beats checked at the east edge",
             test_name, cycle, merges_checked, east_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
    $finish;
  endtask

  // STIMULUS
  typedef struct {
    int generator;
    int beats;
    int word;            // first word of the pattern
    int other;           // second word of the pattern
    int rotation;        // field offset added to the lane number
    int spread;          // word step from lane to lane
    int symbol;
    int valid_percent;
    int count_percent;
    int idle_period;     // every idle_period-th cycle offers nothing
    int merge_gap;       // merge_start this many cycles after the last beat, 0 for random
  } segment_t;

  segment_t    segments[$];
  int          offer_position = 0;   // segment being offered, ahead of the one being accepted
  int          offer_count = 0;
  bit          holding = 1'b0;
  logic [63:0] held_beat;
  logic [7:0]  narrow[LANES][3];

  function automatic segment_t block(input int generator, input int beats, input int rotation = 0,
                                     input int word = -1, input int spread = 5);
    segment_t next;
    next.generator = generator;
    next.beats = beats;
    next.word = word < 0 ? $urandom_range(63) : word;
    next.other = (next.word + 1 + $urandom_range(61)) % 64;
    next.rotation = rotation;
    next.spread = spread;
    next.symbol = $urandom_range(255);
    next.valid_percent = 100;
    next.count_percent = 100;
    next.idle_period = 0;
    next.merge_gap = 1;
    return next;
  endfunction

  task automatic send(input segment_t next);
    segments.push_back(next);
  endtask

  // Lane l of a pattern uses word (word + spread l) mod 64 and field (l + rotation) mod 4.
  function automatic logic [7:0] lane_symbol(input segment_t seg, input int lane, input int index);
    int field = (lane + seg.rotation) % 4;
    int a = 4 * ((seg.word + seg.spread * lane) % 64) + field;
    int a_other = 4 * ((seg.word + seg.spread * lane) % 64) + (field + 1) % 4;
    int b = 4 * ((seg.other + seg.spread * lane) % 64) + (field + 2) % 4;
    int c = 4 * ((seg.other + 17 + seg.spread * lane) % 64) + (field + 3) % 4;
    case (seg.generator)
      GEN_RANDOM: return 8'($urandom);
      GEN_NARROW: return narrow[lane][$urandom_range(2)];
      GEN_REPEAT: return 8'(a);
      GEN_SAME:   return 8'(seg.symbol);
      GEN_TRIPLE: return 8'((index % 3) == 2 ? b : a);
      GEN_APART:  return 8'((index % 2) == 1 ? b : a);
      GEN_PAIR:   return 8'((index % 2) == 1 ? a_other : a);
      GEN_FIELDS: return 8'(4 * (a / 4) + (field + index) % 4);
      GEN_VISITS: begin
        case (index % 9)
          3, 6:    return 8'(b);
          5, 7:    return 8'(a_other);
          default: return 8'(a);
        endcase
      end
      default: begin
        case (index % 6)
          0, 1, 3: return 8'(a);
          2:       return 8'(b);
          4:       return 8'(a_other);
          default: return 8'(c);
        endcase
      end
    endcase
  endfunction

  function automatic void narrow_pick();
    for (int lane = 0; lane < LANES; lane++) begin
      int word = $urandom_range(63);
      int field = $urandom_range(3);
      narrow[lane][0] = 8'(4 * word + field);
      narrow[lane][1] = 8'(4 * word + (field + 1 + $urandom_range(2)) % 4);
      narrow[lane][2] = 8'(4 * ((word + 1 + $urandom_range(61)) % 64) + $urandom_range(3));
    end
  endfunction

  function automatic logic [63:0] make_beat(input segment_t seg, input int index);
    logic [63:0] beat;
    for (int lane = 0; lane < LANES; lane++)
      beat[8*lane +: 8] = lane_symbol(seg, lane, index);
    return beat;
  endfunction

  // SINK
  int out_ready_percent = 100;
  int out_burst_per_mille = 0;
  int out_stall_left = 0;
  int out_period = 0;

  // RESET CONTROL
  int reset_request = 0;
  int reset_left = 0;
  bit top_in_reset = 1'b0;
  int release_cycle = -1000;
  int judge_from = FOREVER;
  int reset_window_from = FOREVER;
  int reset_window_until = -1;

  // BLOCK AND MERGE CONTROL
  bit partition_idle = 1'b0;
  int idle_after = 0;
  bit block_closed = 1'b0;
  int block_seen = 0;
  int merge_at = -1;
  int last_merge_cycle = -1;
  int merges_started = 0;
  int merges_checked = 0;
  int resets_done = 0;

  // SCOREBOARD
  typedef struct {
    logic [63:0] data;
    int          accepted;
    int          lows;
    bit          shown;
  } east_beat_t;

  int unsigned       counts[LANES][256];
  logic [75:0]       valid_due[int];
  int                valid_word[int];
  bit                busy_due[int];
  east_beat_t        east_queue[$];
  logic [2:0]        stage_valid = '0;
  int                east_count = 0;
  bit                model_ready = 1'b0;
  bit                model_enable = 1'b0;
  int                low_total = 0;
  int                low_at[16];
  int                east_beats = 0;

  function automatic void counts_clear();
    for (int lane = 0; lane < LANES; lane++)
      for (int s = 0; s < 256; s++)
        counts[lane][s] = 0;
  endfunction

  function automatic void east_flush();
    east_queue.delete();
    stage_valid = '0;
    east_count = 0;
    model_ready = 1'b0;
    model_enable = 1'b0;
  endfunction

  // Expected sums of one merge, scheduled at the cycles in which they are due.
  function automatic void merge_schedule(input int start);
    for (int word = 0; word < WORDS; word++) begin
      logic [75:0] sums = '0;
      for (int j = 0; j < 4; j++) begin
        int unsigned sum = 0;
        for (int lane = 0; lane < LANES; lane++)
          sum += counts[lane][4 * word + j];
        sums[19*j +: 19] = 19'(sum);
      end
      valid_due[start + VALID_DELAY + word] = sums;
      valid_word[start + VALID_DELAY + word] = word;
    end
    for (int k = start + 1; k <= start + BUSY_LAST; k++)
      busy_due[k] = 1'b1;
    counts_clear();
  endfunction

  // A reset reaching the partition's registers cancels everything due from then on.
  function automatic void reset_takes(input int low);
    int keys[$];
    foreach (valid_due[k])
      if (k >= low + 2)
        keys.push_back(k);
    foreach (keys[i]) begin
      valid_due.delete(keys[i]);
      valid_word.delete(keys[i]);
    end
    keys.delete();
    foreach (busy_due[k])
      if (k >= low + 2)
        keys.push_back(k);
    foreach (keys[i])
      busy_due.delete(keys[i]);
    if (low + 2 > reset_window_until)
      reset_window_from = low + 2;
    reset_window_until = FOREVER;
    counts_clear();
  endfunction

  // CYCLE
  event ticked;

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    // Outputs are judged late in the cycle, so one that moves on the falling edge is seen.
    #(period_ns / 4.0);
    check_outputs();
    drive_inputs();
    -> ticked;
  end

  task automatic check_outputs();
    bit expect_busy;

    // MERGE PINS
    if (cycle >= judge_from) begin
      expect_busy = (cycle >= reset_window_from && cycle <= reset_window_until) || busy_due.exists(cycle);
      if (merge_busy !== expect_busy)
        error($sformatf("merge_busy %b, expected %b (last merge_start in cycle %0d, reset released in cycle %0d)",
                        merge_busy, expect_busy, last_merge_cycle, release_cycle));
      if (valid_due.exists(cycle)) begin
        if (merge_valid !== 1'b1)
          error($sformatf("merge_valid low for word %0d of the merge started in cycle %0d",
                          valid_word[cycle], last_merge_cycle));
        else if (merge_data !== valid_due[cycle])
          error($sformatf("merge_data of word %0d is %019x, expected %019x", valid_word[cycle],
                          merge_data, valid_due[cycle]));
        if (valid_word[cycle] == WORDS - 1)
          merges_checked++;
        valid_due.delete(cycle);
        valid_word.delete(cycle);
      end else if (merge_valid !== 1'b0) begin
        error($sformatf("merge_valid high outside a merge (last merge_start in cycle %0d, reset released in cycle %0d)",
                        last_merge_cycle, release_cycle));
      end
      busy_due.delete(cycle);
    end

    // EAST STREAM
    // The head is judged while the top's copy of the valid bit, kept here, is set.
    if (east_count > 0) begin
      if (lit_out_data !== east_queue[0].data) begin
        error($sformatf("lit_out_data %016x, expected the beat accepted in cycle %0d, %016x",
                        lit_out_data, east_queue[0].accepted, east_queue[0].data));
      end else if (!east_queue[0].shown) begin
        int latency = cycle - east_queue[0].accepted;
        east_queue[0].shown = 1'b1;
        if (latency < PASS_LATENCY)
          error($sformatf("beat accepted in cycle %0d left after %0d cycles", east_queue[0].accepted, latency));
        if (low_at[(cycle - 1) & 15] == east_queue[0].lows && latency != PASS_LATENCY)
          error($sformatf("beat accepted in cycle %0d left after %0d cycles with lit_out_ready high",
                          east_queue[0].accepted, latency));
      end
    end

    // Partition state as the top sees it
    if (!partition_idle && !top_in_reset && cycle >= idle_after && merge_busy === 1'b0)
      partition_idle = 1'b1;
  endtask

  task automatic drive_inputs();
    bit accept;
    bit push;
    bit pop;
    bit open;

    // RESET
    if (reset_request > 0) begin
      top_in_reset = 1'b1;
      reset_left = reset_request;
      reset_request = 0;
    end else if (reset_left > 0) begin
      if (core_rst_n) begin
        reset_takes(cycle);
        if (judge_from == FOREVER)
          judge_from = cycle + 2;
      end
      core_rst_n = 1'b0;
      reset_left--;
    end else if (top_in_reset) begin
      core_rst_n = 1'b1;
      top_in_reset = 1'b0;
      release_cycle = cycle;
      reset_window_until = cycle + INIT_CYCLES - 1;
      idle_after = cycle + 2;
      resets_done++;
    end
    if (top_in_reset) begin
      east_flush();
      partition_idle = 1'b0;
      block_closed = 1'b0;
      merge_at = -1;
      if (holding || block_seen > 0 || offer_count > 0)
        if (segments.size() > 0)
          void'(segments.pop_front());
      holding = 1'b0;
      block_seen = 0;
      offer_position = 0;
      offer_count = 0;
    end

    // An empty block ends as soon as the partition is idle.
    if (!top_in_reset && partition_idle && !block_closed && !holding && segments.size() > 0
        && segments[0].beats == 0) begin
      block_closed = 1'b1;
      merge_at = cycle + (segments[0].merge_gap > 0 ? segments[0].merge_gap : $urandom_range(12, 1));
      void'(segments.pop_front());
      offer_position = 0;
      offer_count = 0;
    end

    // LITERAL SOURCE
    if (!holding && !top_in_reset && offer_position < segments.size()) begin
      segment_t seg = segments[offer_position];
      if (offer_count < seg.beats
          && !(seg.idle_period > 0 && cycle % seg.idle_period == 0)
          && $urandom_range(99) < seg.valid_percent) begin
        if (offer_count == 0)
          narrow_pick();
        held_beat = make_beat(seg, offer_count);
        holding = 1'b1;
        offer_count++;
        if (offer_count == seg.beats) begin
          offer_position++;
          offer_count = 0;
        end
      end
    end
    lit_in_valid = holding;
    lit_in_data = holding ? held_beat : {$urandom, $urandom};
    lit_count_en = segments.size() > 0 ? $urandom_range(99) < segments[0].count_percent : 1'($urandom);

    // EAST SINK
    if (out_stall_left > 0) begin
      lit_out_ready = 1'b0;
      out_stall_left--;
    end else if (out_burst_per_mille > 0 && $urandom_range(999) < out_burst_per_mille) begin
      lit_out_ready = 1'b0;
      out_stall_left = $urandom_range(24, 1);
    end else if (out_period > 0) begin
      lit_out_ready = (cycle % out_period) != 0;
    end else begin
      lit_out_ready = $urandom_range(99) < out_ready_percent;
    end

    // TOP SIDE
    open = partition_idle && !block_closed && !top_in_reset;
    lit_in_ready = model_enable && open;
    merge_start = 1'b0;
    if (merge_at == cycle && !top_in_reset) begin
      merge_start = 1'b1;
      merge_schedule(cycle);
      last_merge_cycle = cycle;
      merges_started++;
      merge_at = -1;
      block_closed = 1'b0;
      partition_idle = 1'b0;
      idle_after = cycle + 1;
    end
    accept = lit_in_valid && lit_in_ready;

    // SCOREBOARD
    if (accept) begin
      east_beat_t beat;
      beat.data = lit_in_data;
      beat.accepted = cycle;
      beat.lows = low_at[(cycle - 3) & 15];
      beat.shown = 1'b0;
      east_queue.push_back(beat);
      holding = 1'b0;
      if (lit_count_en)
        for (int lane = 0; lane < LANES; lane++) begin
          counts[lane][lit_in_data[8*lane +: 8]]++;
          if (counts[lane][lit_in_data[8*lane +: 8]] > COUNTER_MAX)
            error("stimulus error: a lane counter would pass 65535");
        end
      block_seen++;
      if (block_seen == segments[0].beats) begin
        block_closed = 1'b1;
        merge_at = cycle + (segments[0].merge_gap > 0 ? segments[0].merge_gap : $urandom_range(12, 1));
        void'(segments.pop_front());
        offer_position--;
        block_seen = 0;
      end
    end

    // TOP'S COPY OF THE PASS-THROUGH VALID BITS
    pop = lit_out_ready && east_count > 0;
    push = model_enable && stage_valid[2];
    if (pop) begin
      east_count--;
      void'(east_queue.pop_front());
      east_beats++;
    end
    if (push)
      east_count++;
    if (east_count > 3)
      error("east buffer model holds more than three beats");
    if (model_enable)
      stage_valid = {stage_valid[1:0], accept};
    model_enable = model_ready;
    model_ready = lit_out_ready && !top_in_reset;
    if (!lit_out_ready)
      low_total++;
    low_at[cycle & 15] = low_total;
  endtask

  // TEST HELPERS
  task automatic tick(input int count = 1);
    repeat (count) @(ticked);
  endtask

  function automatic bit quiet();
    return segments.size() == 0 && !holding && !block_closed && merge_at < 0 && partition_idle
           && valid_due.size() == 0 && east_queue.size() == 0 && !top_in_reset;
  endfunction

  task automatic drain(input int limit = 200000);
    int start = cycle;
    while (!quiet()) begin
      if (cycle - start > limit) begin
        error($sformatf("not drained after %0d cycles: %0d segments, block closed %b, partition idle %b, %0d words due",
                        limit, segments.size(), block_closed, partition_idle, valid_due.size()));
        return;
      end
      tick();
    end
  endtask

  task automatic core_reset(input int length = RESET_CYCLES);
    reset_request = length;
    tick(length + 1);
  endtask

  task automatic wait_merge(input int number);
    while (merges_started < number)
      tick();
  endtask

  task automatic start_run();
    // Power-up reset: the top is in reset from the first cycle.
    reset_request = RESET_CYCLES + 8;
    lit_out_ready = 1'b1;
    tick(RESET_CYCLES + 9);
  endtask

  // TESTS
  task automatic run_workload();
    int generators[8] = '{GEN_RANDOM, GEN_NARROW, GEN_RANDOM, GEN_MIXED, GEN_RANDOM, GEN_SAME, GEN_APART, GEN_RANDOM};
    start_run();
    foreach (generators[g])
      send(block(generators[g], 512, g % 4));
    drain();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_forwarding();
    segment_t seg;
    int generators[6] = '{GEN_REPEAT, GEN_PAIR, GEN_APART, GEN_TRIPLE, GEN_FIELDS, GEN_MIXED};
    start_run();

    // Every field in every lane, back to back, two apart and within one word
    foreach (generators[g])
      for (int rotation = 0; rotation < 4; rotation++)
        send(block(generators[g], 96 + 7 * rotation, rotation));

    // The same patterns with one or two idle cycles between beats
    foreach (generators[g]) begin
      seg = block(generators[g], 120, g % 4);
      seg.idle_period = 2 + g % 2;
      send(seg);
    end
    for (int period = 2; period <= 4; period++) begin
      seg = block(GEN_NARROW, 200);
      seg.idle_period = period;
      send(seg);
    end

    // Beats that are accepted but not counted
    for (int rotation = 0; rotation < 4; rotation++) begin
      seg = block(rotation % 2 == 0 ? GEN_NARROW : GEN_MIXED, 300, rotation);
      seg.count_percent = 50;
      send(seg);
    end
    seg = block(GEN_REPEAT, 64, 1);
    seg.count_percent = 0;
    send(seg);

    // One symbol in every lane, and every symbol of the alphabet
    seg = block(GEN_SAME, 100);
    seg.symbol = 'h00;
    send(seg);
    seg = block(GEN_SAME, 100);
    seg.symbol = 'hff;
    send(seg);
    send(block(GEN_RANDOM, 512));

    // Merge started one to eight cycles after the last beat, and an empty block
    for (int gap = 1; gap <= 8; gap++) begin
      seg = block(GEN_NARROW, 40 + gap);
      seg.merge_gap = gap;
      send(seg);
    end
    send(block(GEN_NARROW, 0));
    send(block(GEN_NARROW, 1));
    send(block(GEN_REPEAT, 2, 3));
    drain();
  endtask

  task automatic run_random();
    int generators[9] = '{GEN_RANDOM, GEN_NARROW, GEN_REPEAT, GEN_SAME, GEN_TRIPLE,
                          GEN_APART, GEN_PAIR, GEN_FIELDS, GEN_MIXED};
    start_run();
    for (int phase = 0; phase < 4; phase++) begin
      out_ready_percent = $urandom_range(100, 50);
      out_burst_per_mille = $urandom_range(8);
      for (int i = 0; i < 10; i++) begin
        int       pick = $urandom_range(99);
        segment_t seg = block(generators[$urandom_range(8)],
                              pick < 5 ? 0 : pick < 15 ? $urandom_range(8, 1) : $urandom_range(700, 9),
                              $urandom_range(3), -1, $urandom_range(7));
        seg.valid_percent = $urandom_range(100, 30);
        seg.count_percent = $urandom_range(100, 40);
        seg.idle_period = $urandom_range(3) == 0 ? $urandom_range(5, 2) : 0;
        seg.merge_gap = 0;
        send(seg);
      end
      drain();
    end
  endtask

  // Blocks of 65,535 beats with one symbol a lane, first with the field moving from lane
  // to lane, then the same symbol everywhere, so that a merge sum reaches 524,280.
  task automatic run_repeats();
    segment_t seg;
    start_run();
    send(block(GEN_REPEAT, COUNTER_MAX, 0, 21, 0));
    seg = block(GEN_SAME, COUNTER_MAX);
    seg.symbol = 'hb7;
    send(seg);
    send(block(GEN_NARROW, 64));
    drain();
  endtask

  // Long blocks that set every counter bit of A on each way through the lane. In the
  // pattern A A A B A A' B A' A, A is read from the SRAM after B, taken from the forward
  // register after A, carried in the forward register as the other field of a word whose
  // A' is counted, and read from the SRAM as the other field of A' before A follows. A
  // reaches 36,409. Two runs cover the four turns of the field.
  task automatic run_counters();
    int turn = 0;
    void'($value$plusargs("turn=%d", turn));
    start_run();
    send(block(GEN_VISITS, COUNTER_MAX, turn, 42 - 13 * turn, 0));
    send(block(GEN_VISITS, COUNTER_MAX, turn + 1, 9 + 11 * turn, 0));
    send(block(GEN_NARROW, 64));
    drain();
  endtask

  task automatic run_resets();
    segment_t seg;
    int       number;
    int       offsets[19] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 30, 60, 67, 68, 69, 70, 71, 72};
    start_run();

    // Mid-traffic, at random points of a block
    for (int round = 0; round < 6; round++) begin
      out_ready_percent = $urandom_range(100, 70);
      seg = block(GEN_NARROW, 400);
      seg.valid_percent = 90;
      send(seg);
      tick($urandom_range(300, 1));
      core_reset(RESET_CYCLES + $urandom_range(3) * 5);
      send(block(GEN_MIXED, 200, round % 4));
      drain();
    end

    // Mid-merge, from the cycle of merge_start to just after the last word
    out_ready_percent = 100;
    foreach (offsets[i]) begin
      number = merges_started + 1;
      seg = block(i % 2 == 0 ? GEN_NARROW : GEN_RANDOM, 150);
      seg.merge_gap = 1 + i % 3;
      send(seg);
      wait_merge(number);
      tick(offsets[i]);
      core_reset();
      send(block(GEN_APART, 130, i % 4));
      drain();
    end

    // During the clear that follows a reset, and back to back
    for (int round = 0; round < 4; round++) begin
      send(block(GEN_NARROW, 300));
      tick($urandom_range(200, 50));
      core_reset();
      tick($urandom_range(68, 1));
      core_reset();
      send(block(GEN_PAIR, 100, round));
      drain();
    end
  endtask

  task automatic run_stalls();
    segment_t seg;
    start_run();
    for (int phase = 0; phase < 6; phase++) begin
      out_period = phase < 2 ? phase + 2 : 0;
      out_ready_percent = $urandom_range(90, 30);
      out_burst_per_mille = phase < 2 ? 0 : $urandom_range(20, 5);
      for (int i = 0; i < 4; i++) begin
        seg = block(i % 2 == 0 ? GEN_RANDOM : GEN_MIXED, $urandom_range(600, 100), i);
        seg.valid_percent = $urandom_range(100, 50);
        seg.count_percent = 90;
        seg.merge_gap = 0;
        send(seg);
      end
      drain();
    end
    out_period = 0;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    counts_clear();
    case (test_name)
      "workload":   watchdog_cycles = 20000;
      "forwarding": watchdog_cycles = 40000;
      "random":     watchdog_cycles = 60000;
      "repeats":    watchdog_cycles = 140000;
      "counters":   watchdog_cycles = 140000;
      "resets":     watchdog_cycles = 40000;
      "stalls":     watchdog_cycles = 60000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    case (test_name)
      "workload":   run_workload();
      "forwarding": run_forwarding();
      "random":     run_random();
      "repeats":    run_repeats();
      "counters":   run_counters();
      "resets":     run_resets();
      "stalls":     run_stalls();
      default: ;
    endcase
    if (merges_checked == 0)
      error("no merge was checked");
    finish_run();
  end

endmodule
