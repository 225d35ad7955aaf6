// Proof harness that checks one lane's counts against a shadow count of one symbol.
module hist_lane_proof (
  input logic       clk,
  input logic       reset_n,
  input logic [7:0] symbol,
  input logic       count,
  input logic       merge_read,
  input logic [5:0] merge_word,
  input logic [7:0] watch_symbol   // held constant
);

  logic [63:0] read_data;

  hist_lane u_lane (
    .clk        (clk),
    .reset_n    (reset_n),
    .symbol     (symbol),
    .count      (count),
    .merge_read (merge_read),
    .merge_word (merge_word),
    .read_data  (read_data)
  );

  // WATCHED SYMBOL
  logic [5:0]  watch_word;
  logic [1:0]  watch_field;
  logic        watch_count;
  logic [15:0] stored_count;   // the watched counter in the SRAM model

  assign watch_word = watch_symbol[7:2];
  assign watch_field = watch_symbol[1:0];
  assign watch_count = count & (symbol == watch_symbol);
  assign stored_count = u_lane.u_ram.u_macro.memory[watch_word][16*watch_field +: 16];

  logic       started_q = 1'b0;
  logic [7:0] watch_symbol_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    watch_symbol_q <= watch_symbol;
  end

  always_comb begin
    if (started_q) begin
      assume (watch_symbol == watch_symbol_q);
    end
  end

  // RESET
  // Every reset lasts at least two cycles and the first cycle is in reset. The
  // partition holds its reset far longer, and the second cycle lets the write
  // that was in L2 at the first reset edge land before the shadow is loaded.
  logic reset_n_q = 1'b1;
  logic reset_n_2_q = 1'b1;
  logic tracking_q = 1'b0;   // the shadow count is valid

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
    reset_n_2_q <= reset_n_q;
    if (!reset_n) begin
      tracking_q <= !reset_n_q;
    end
  end

  always_comb begin
    if (!started_q) begin
      assume (!reset_n);
    end
    if (!reset_n_q && reset_n_2_q) begin
      assume (!reset_n);
    end
  end

  // UPDATES IN FLIGHT
  // Bit k of busy_q is a count accepted k+1 cycles ago, which the lane writes
  // at the end of the cycle in which it reaches bit 2.
  logic [2:0] busy_q;
  logic [2:0] watch_busy_q;
  logic [1:0] pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 3'b000;
      watch_busy_q <= 3'b000;
    end else begin
      busy_q <= {busy_q[1:0], count};
      watch_busy_q <= {watch_busy_q[1:0], watch_count};
    end
  end

  assign pending = 2'(watch_busy_q[0]) + 2'(watch_busy_q[1]) + 2'(watch_busy_q[2]);

  // CLEARS IN FLIGHT
  // A merge read is in L1 one cycle later and writes its zero word from L2.
  logic       clear_1_q;
  logic       clear_2_q;
  logic [5:0] clear_1_word_q;
  logic [5:0] clear_2_word_q;
  logic       watch_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_1_q <= 1'b0;
      clear_2_q <= 1'b0;
    end else begin
      clear_1_q <= merge_read;
      clear_2_q <= clear_1_q;
    end
    clear_1_word_q <= merge_word;
    clear_2_word_q <= clear_1_word_q;
  end

  assign watch_clear = clear_2_q & (clear_2_word_q == watch_word);

  // MERGE INTERFACE
  // The merge sweep starts only after the lanes have written their last
  // count, and no count is taken while it reads. It never reads a word at the
  // edge that clears it.
  always_comb begin
    if (merge_read) begin
      assume (!count);
      assume (!busy_q[0]);
      assume (!busy_q[1]);
      assume (!(clear_1_q && clear_1_word_q == merge_word));
    end
  end

  // SHADOW COUNT
  // A clear keeps the counts taken after its merge read, which are still in
  // L0 and L1 when it writes.
  logic [15:0] shadow_q;
  logic [15:0] kept_count;

  assign kept_count = watch_clear ? 16'(watch_busy_q[0]) + 16'(watch_busy_q[1]) : shadow_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_q <= stored_count;
    end else begin
      shadow_q <= kept_count + 16'(watch_count);
    end
  end

  // PROPERTIES
  // The stored counter plus the counts still in the pipeline equals the shadow
  // count in every cycle, and a merge read returns the stored counter.
  logic [15:0] read_count;

  assign read_count = read_data[16*watch_field +: 16];

  always_comb begin
    if (tracking_q) begin
      assert (shadow_q == stored_count + 16'(pending));
      if (watch_clear) begin
        assert (read_count == shadow_q - 16'(pending));
      end
    end
  end

  // FORWARDING INVARIANT
  // The word that L2 updates, from the read data or the forward register,
  // holds the stored counter. The induction needs it and the bounded check
  // runs faster with it. The forwarding_off run leaves it out, so that a lost
  // count shows on the properties above.
`ifdef FORWARDING_INVARIANT
  logic [15:0] update_source;

  assign update_source = u_lane.l2_match_q ? u_lane.forward_q[16*watch_field +: 16] : read_count;

  always_comb begin
    if (tracking_q && busy_q[2] && u_lane.l2_word_q == watch_word) begin
      assert (update_source == stored_count);
    end
  end
`endif

  // REACHABILITY
  logic [2:0][7:0] symbol_q;
  logic            cleared_q;
  logic            forwarded_q;   // L2 took the forward register for the watched word since the last clear

  always_ff @(posedge clk) begin
    symbol_q <= {symbol_q[1:0], symbol};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cleared_q <= 1'b0;
      forwarded_q <= 1'b0;
    end else begin
      cleared_q <= cleared_q | watch_clear;
      forwarded_q <= !watch_clear & (forwarded_q | (busy_q[2] & u_lane.l2_match_q & (u_lane.l2_word_q == watch_word)));
    end
  end

  always_comb begin
    if (tracking_q) begin
      cover (watch_busy_q == 3'b111);
      cover (watch_busy_q == 3'b101);
      cover (busy_q[1:0] == 2'b11 && symbol_q[0][7:2] == symbol_q[1][7:2] && symbol_q[0][1:0] != symbol_q[1][1:0]);
      cover (watch_clear && cleared_q && forwarded_q && read_count == 16'd2);
    end
  end

endmodule
