// One 64-bit slice of the pass-through stream, ending in a three-entry FIFO.
module hist_pass_slice (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        lit_in_valid,
  input  logic        lit_in_ready,
  input  logic [63:0] lit_in_data,
  input  logic        lit_out_ready,
  output logic [63:0] lit_out_data
);

  // PIPE ENABLE
  logic ready_q;
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      ready_q <= lit_out_ready;
      enable_q <= ready_q;
    end
  end

  // STAGES A, B AND C
  logic        accept;
  logic        stage_a_valid_q;
  logic        stage_b_valid_q;
  logic        stage_c_valid_q;
  logic [63:0] stage_a_data_q;
  logic [63:0] stage_b_data_q;
  logic [63:0] stage_c_data_q;

  assign accept = lit_in_valid & lit_in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_a_valid_q <= 1'b0;
      stage_b_valid_q <= 1'b0;
      stage_c_valid_q <= 1'b0;
    end else if (enable_q) begin
      stage_a_valid_q <= accept;
      stage_b_valid_q <= stage_a_valid_q;
      stage_c_valid_q <= stage_b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_q) begin
      stage_a_data_q <= lit_in_data;
      stage_b_data_q <= stage_a_data_q;
      stage_c_data_q <= stage_b_data_q;
    end
  end

  // EAST FIFO
  logic        push;
  logic        pop;
  logic [1:0]  count_q;
  logic [63:0] head_q;
  logic [63:0] entry_1_q;
  logic [63:0] entry_2_q;

  assign push = enable_q & stage_c_valid_q;
  assign pop = lit_out_ready & (count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
    end else if (push && !pop) begin
      count_q <= count_q + 2'd1;
    end else if (pop && !push) begin
      count_q <= count_q - 2'd1;
    end
  end

  // Entries move toward the head on a pop and a push lands in the first free
  // entry. Free entries load stage C whether or not it is pushed, since they
  // are not read until written.
  always_ff @(posedge clk) begin
    if (pop || count_q == 2'd0) begin
      head_q <= count_q[1] ? entry_1_q : stage_c_data_q;
    end
    if (pop || !count_q[1]) begin
      entry_1_q <= (count_q == 2'd3) ? entry_2_q : stage_c_data_q;
    end
    if (pop || count_q != 2'd3) begin
      entry_2_q <= stage_c_data_q;
    end
  end

  assign lit_out_data = head_q;

endmodule
