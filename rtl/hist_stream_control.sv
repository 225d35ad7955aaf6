// Ready and valid bits of the literal pass-through stream.
module hist_stream_control (
  input  logic clk,
  input  logic reset_n,
  input  logic block_open,
  input  logic lit_in_valid,
  output logic lit_in_ready,
  output logic accept,
  input  logic lit_out_ready,
  output logic lit_out_valid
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

  // WEST PORT
  // reset_n is the core reset synchroniser output, which falls without a clock,
  // so no beat is taken in the cycle in which reset is asserted.
  assign lit_in_ready = enable_q & block_open & reset_n;
  assign accept = lit_in_valid & lit_in_ready;

  // STAGES A, B AND C
  logic stage_a_valid_q;
  logic stage_b_valid_q;
  logic stage_c_valid_q;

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

  // EAST FIFO
  // Only the occupancy is kept here. The partitions hold the data entries and
  // see the same push and pop.
  logic       push;
  logic       pop;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       out_valid_q;

  assign push = enable_q & stage_c_valid_q;
  assign pop = lit_out_ready & out_valid_q;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      out_valid_q <= (count_next != 2'd0);
    end
  end

  assign lit_out_valid = out_valid_q;

endmodule
