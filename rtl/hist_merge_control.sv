// Sequencer for the merge pass and for the SRAM clear after reset.
module hist_merge_control (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            merge_start,
  output logic            merge_busy,
  output logic            merge_valid,
  output logic [2:0]      group_read,
  output logic [2:0][5:0] group_word,
  output logic            chain_enable
);

  // START
  logic start_q;
  logic init_q;      // first cycle after reset
  logic report_q;    // a merge has started since reset

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      init_q <= 1'b1;
      report_q <= 1'b0;
    end else begin
      start_q <= merge_start;
      init_q <= 1'b0;
      report_q <= report_q | start_q;
    end
  end

  // WORD SWEEP
  logic       sweep_q;
  logic [5:0] word_q;

  // merge_start comes at least one cycle after the last beat, so the first
  // read edge (three cycles after merge_start) follows the last lane write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_q <= 1'b0;
      word_q <= 6'd0;
    end else begin
      sweep_q <= start_q | init_q | (sweep_q & (word_q != 6'd63));
      word_q <= word_q + {5'd0, sweep_q};
    end
  end

  // LANE GROUPS
  logic       second_read_q;
  logic       third_read_q;
  logic [5:0] second_word_q;
  logic [5:0] third_word_q;
  logic       clear_tail_q;

  // Each lane group reads one cycle after the one before it, so that its data
  // reaches the adder chain in the cycle that adds it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_read_q <= 1'b0;
      third_read_q <= 1'b0;
      clear_tail_q <= 1'b0;
    end else begin
      second_read_q <= sweep_q;
      third_read_q <= second_read_q;
      clear_tail_q <= third_read_q;
    end
  end

  always_ff @(posedge clk) begin
    second_word_q <= word_q;
    third_word_q <= second_word_q;
  end

  assign group_read = {third_read_q, second_read_q, sweep_q};
  assign group_word = {third_word_q, second_word_q, word_q};

  // BUSY AND VALID
  logic merge_busy_q;
  logic valid_1_q;
  logic valid_2_q;
  logic merge_valid_q;

  // Busy covers the lanes' L1 and L2 stages behind the last group read, up to
  // the last clear write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_busy_q <= 1'b1;
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      merge_busy_q <= merge_start | start_q | init_q | sweep_q | second_read_q | third_read_q | clear_tail_q;
      valid_1_q <= clear_tail_q & report_q;
      valid_2_q <= valid_1_q;
      merge_valid_q <= valid_2_q;
    end
  end

  assign merge_busy = merge_busy_q;
  assign merge_valid = merge_valid_q;

  // CHAIN CLOCK ENABLE
  assign chain_enable = !reset_n | merge_valid_q | (report_q & merge_busy_q);

endmodule
