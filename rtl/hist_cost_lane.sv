// One lane of the cost pass, forming c log2 c with 12 fractional bits.
module hist_cost_lane (
  input  logic        clk,
  input  logic [20:0] count,
  output logic [21:0] product_low,    // bits 21:0, one cycle ahead of the high bits
  output logic [15:0] product_high    // bits 37:22
);

  // LEADING ONE
  // log2 c is the leading-one position p plus T[m], m being the six bits after
  // the leading one. c = 0 gives p = 0 and m = 0, so its product is zero.
  logic [4:0]  position;
  logic [20:0] shift_count_q;
  logic [4:0]  position_q;
  logic [5:0]  mantissa_q;

  always_comb begin
    position = 5'd0;
    for (int index = 1; index < 21; index++) begin
      if (count[index]) begin
        position = 5'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_count_q <= count;
    position_q <= position;
    mantissa_q <= 6'({count, 6'd0} >> position);
  end

  // LOG TABLE
  logic [11:0] fraction;
  logic [20:0] log_count_q;
  logic [16:0] logarithm_q;     // 4096 p + T[m]

  hist_log_table u_log_table (
    .index (mantissa_q),
    .value (fraction)
  );

  always_ff @(posedge clk) begin
    log_count_q <= shift_count_q;
    logarithm_q <= {position_q, fraction};
  end

  // PARTIAL PRODUCTS
  // The 17 rows of c times log2 c are reduced to two in two register stages,
  // three carry-save levels each, with no carry chain until the final add.
  logic [16:0][37:0] partial;
  logic [11:0][37:0] level_1;
  logic [7:0][37:0]  level_2;
  logic [5:0][37:0]  level_3;
  logic [5:0][37:0]  level_3_q;

  always_comb begin
    for (int row = 0; row < 17; row++) begin
      partial[row] = logarithm_q[row] ? ({17'd0, log_count_q} << row) : 38'd0;
    end
  end

  hist_carry_save #(
    .ROWS  (17),
    .WIDTH (38)
  ) u_level_1 (
    .rows    (partial),
    .reduced (level_1)
  );

  hist_carry_save #(
    .ROWS  (12),
    .WIDTH (38)
  ) u_level_2 (
    .rows    (level_1),
    .reduced (level_2)
  );

  hist_carry_save #(
    .ROWS  (8),
    .WIDTH (38)
  ) u_level_3 (
    .rows    (level_2),
    .reduced (level_3)
  );

  always_ff @(posedge clk) begin
    level_3_q <= level_3;
  end

  logic [3:0][37:0] level_4;
  logic [2:0][37:0] level_5;
  logic [1:0][37:0] level_6;
  logic [1:0][37:0] level_6_q;

  hist_carry_save #(
    .ROWS  (6),
    .WIDTH (38)
  ) u_level_4 (
    .rows    (level_3_q),
    .reduced (level_4)
  );

  hist_carry_save #(
    .ROWS  (4),
    .WIDTH (38)
  ) u_level_5 (
    .rows    (level_4),
    .reduced (level_5)
  );

  hist_carry_save #(
    .ROWS  (3),
    .WIDTH (38)
  ) u_level_6 (
    .rows    (level_5),
    .reduced (level_6)
  );

  always_ff @(posedge clk) begin
    level_6_q <= level_6;
  end

  // FINAL ADD
  // The carry-propagate add is split at bit 22 over two cycles.
  logic [21:0] low_q;
  logic        low_carry_q;
  logic [15:0] sum_high_q;
  logic [15:0] carry_high_q;
  logic [15:0] high_q;

  always_ff @(posedge clk) begin
    {low_carry_q, low_q} <= {1'b0, level_6_q[0][21:0]} + {1'b0, level_6_q[1][21:0]};
    sum_high_q <= level_6_q[0][37:22];
    carry_high_q <= level_6_q[1][37:22];
    high_q <= sum_high_q + carry_high_q + {15'd0, low_carry_q};
  end

  assign product_low = low_q;
  assign product_high = high_q;

endmodule
