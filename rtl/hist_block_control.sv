// Block boundaries, merge start and the ownership of the two histogram banks.
module hist_block_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        count_en,
  input  logic        count_en_next,      // CTRL.count_en after this edge
  input  logic        cost_en,
  input  logic        hist_en,
  input  logic [15:0] block_beats,
  input  logic        accept,
  output logic        block_open,
  output logic        lit_count_en,
  input  logic [3:0]  merge_busy,
  output logic        merge_start,
  input  logic        merge_last_write,
  output logic        merge_bank,
  output logic [1:0]  bank_merge,
  output logic [1:0]  bank_cost,
  output logic [1:0]  bank_hist,
  input  logic        cost_done,
  input  logic        hist_done,
  input  logic        hist_bank,
  output logic [31:0] block_count,
  output logic        init,
  output logic        block_active,
  output logic        merge_running,
  output logic        bank_wait,
  output logic [1:0]  bank_busy
);

  // BLOCK TRACKING
  logic        block_active_q;
  logic        last_beat_next_q;   // the next accepted beat ends the block
  logic [15:0] remaining_q;        // beats of the block still to come
  logic        block_start;
  logic        block_end;

  assign block_start = accept & ~block_active_q;
  assign block_end = accept & last_beat_next_q;

  // accept arrives late in the cycle, so the end of a block is decided one beat
  // ahead and accept only selects between ready values.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_active_q <= 1'b0;
      last_beat_next_q <= 1'b0;
      remaining_q <= 16'd0;
    end else if (accept) begin
      block_active_q <= ~last_beat_next_q;
      last_beat_next_q <= block_active_q & (remaining_q == 16'd2);
      remaining_q <= block_active_q ? remaining_q - 16'd1 : block_beats - 16'd1;
    end
  end

  // BLOCK SETTINGS
  logic block_count_en_q;
  logic block_cost_en_q;
  logic block_hist_en_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_count_en_q <= 1'b1;
      block_cost_en_q <= 1'b1;
      block_hist_en_q <= 1'b1;
    end else if (block_start) begin
      block_count_en_q <= count_en;
      block_cost_en_q <= cost_en;
      block_hist_en_q <= hist_en;
    end
  end

  // LANE COUNT ENABLE
  // The register holds in each cycle the count_en of a beat accepted in that
  // cycle: the block's own while a block is active, else the current CTRL bit.
  logic count_en_with_beat;
  logic count_en_without_beat;
  logic lit_count_en_q;

  assign count_en_with_beat = block_active_q ? (last_beat_next_q ? count_en_next : block_count_en_q) : count_en;
  assign count_en_without_beat = block_active_q ? block_count_en_q : count_en_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lit_count_en_q <= 1'b1;
    end else begin
      lit_count_en_q <= accept ? count_en_with_beat : count_en_without_beat;
    end
  end

  // PARTITION STATE
  logic [3:0] partition_busy_q;
  logic       partitions_active_q;   // init clear or merge under way
  logic       merge_start_q;
  logic       merge_started_q;
  logic       partitions_done;
  logic       init_q;
  logic       block_open_q;

  // merge_busy rises in the cycle after merge_start and reaches this side one
  // cycle later, so the cycle after merge_start is not taken as done.
  assign partitions_done = partitions_active_q & ~merge_started_q & (partition_busy_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_busy_q <= 4'b1111;
      partitions_active_q <= 1'b1;
      merge_started_q <= 1'b0;
      init_q <= 1'b1;
      block_open_q <= 1'b0;
    end else begin
      partition_busy_q <= merge_busy;
      partitions_active_q <= merge_start_q | (partitions_active_q & ~partitions_done);
      merge_started_q <= merge_start_q;
      init_q <= init_q & ~partitions_done;
      block_open_q <= partitions_done | (block_open_q & ~block_end);
    end
  end

  // BANK STATES
  // Each bank is owned in turn by the merge, the cost pass and the histogram
  // stream, and is free when none of the three flags is set.
  logic [1:0]  bank_merge_q;
  logic [1:0]  bank_cost_q;
  logic [1:0]  bank_hist_q;
  logic [1:0]  bank_cost_en_q;
  logic [1:0]  bank_hist_en_q;
  logic [1:0]  bank_merge_next;
  logic [1:0]  bank_cost_next;
  logic [1:0]  bank_hist_next;
  logic [1:0]  merge_bank_select;
  logic [1:0]  hist_bank_select;
  logic [31:0] block_count_q;

  // Block n goes to bank n mod 2, and block n is the one after BLOCK_COUNT n-1.
  assign merge_bank = ~block_count_q[0];
  assign merge_bank_select = {merge_bank, ~merge_bank};
  assign hist_bank_select = {hist_bank, ~hist_bank};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_merge_next[bank] = bank_merge_q[bank];
      bank_cost_next[bank] = bank_cost_q[bank];
      bank_hist_next[bank] = bank_hist_q[bank];
      if (merge_start_q && merge_bank_select[bank]) begin
        bank_merge_next[bank] = 1'b1;
      end
      if (merge_last_write && bank_merge_q[bank]) begin
        bank_merge_next[bank] = 1'b0;
        bank_cost_next[bank] = bank_cost_en_q[bank];
        bank_hist_next[bank] = ~bank_cost_en_q[bank] & bank_hist_en_q[bank];
      end
      if (cost_done && bank_cost_q[bank]) begin
        bank_cost_next[bank] = 1'b0;
        bank_hist_next[bank] = bank_hist_en_q[bank];
      end
      if (hist_done && hist_bank_select[bank]) begin
        bank_hist_next[bank] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_merge_q <= 2'b00;
      bank_cost_q <= 2'b00;
      bank_hist_q <= 2'b00;
    end else begin
      bank_merge_q <= bank_merge_next;
      bank_cost_q <= bank_cost_next;
      bank_hist_q <= bank_hist_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_cost_en_q <= 2'b00;
      bank_hist_en_q <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (merge_start_q && merge_bank_select[bank]) begin
          bank_cost_en_q[bank] <= block_cost_en_q;
          bank_hist_en_q[bank] <= block_hist_en_q;
        end
      end
    end
  end

  // MERGE START
  // merge_start is raised in the first cycle after the block's last beat in
  // which its bank is free, judged on the bank state of that cycle.
  logic merge_request;
  logic bank_free_next;
  logic merge_wait_q;

  assign merge_request = block_end | merge_wait_q;
  assign bank_free_next = ~(bank_merge_next[merge_bank] | bank_cost_next[merge_bank] | bank_hist_next[merge_bank]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_start_q <= 1'b0;
      merge_wait_q <= 1'b0;
    end else begin
      merge_start_q <= merge_request & bank_free_next;
      merge_wait_q <= merge_request & ~bank_free_next;
    end
  end

  // BLOCK COUNT
  // The upper half steps on the same edge as the lower half wraps, decided
  // from the lower half alone, so no carry runs through all 32 bits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_count_q <= 32'd0;
    end else if (merge_last_write) begin
      block_count_q[15:0] <= block_count_q[15:0] + 16'd1;
      block_count_q[31:16] <= block_count_q[31:16] + {15'd0, block_count_q[15:0] == 16'hFFFF};
    end
  end

  // OUTPUTS
  assign block_open = block_open_q;
  assign lit_count_en = lit_count_en_q;
  assign merge_start = merge_start_q;
  assign bank_merge = bank_merge_q;
  assign bank_cost = bank_cost_q;
  assign bank_hist = bank_hist_q;
  assign block_count = block_count_q;
  assign init = init_q;
  assign block_active = block_active_q;
  assign merge_running = merge_start_q | (bank_merge_q != 2'b00);
  assign bank_wait = merge_wait_q;
  assign bank_busy = bank_merge_q | bank_cost_q | bank_hist_q;

endmodule
