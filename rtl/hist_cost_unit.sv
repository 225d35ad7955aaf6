// Shannon cost of a merged block, N log2 N minus the sum of c log2 c.
module hist_cost_unit #(
  parameter int COST_LANES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       bank_request,   // bank in the cost state
  input  logic [1:0][20:0] bank_total,
  input  logic [31:0]      block_count,
  output logic             read_bank,
  output logic [3:0]       read_enable,
  output logic [5:0]       read_address,
  input  logic [3:0][20:0] read_data,
  output logic             busy,
  output logic             done,
  output logic [31:0]      cost,
  output logic [31:0]      cost_block
);

  localparam int LEVELS = $clog2(COST_LANES);         // pairwise lane-sum levels
  localparam int LOW_STAGE = 5 + LEVELS;               // low half of the lane total
  localparam int DEPTH = LOW_STAGE + 1;                // high half of the lane total
  localparam int TOTAL_HIGH_BITS = 16 + LEVELS;
  localparam logic [7:0] LAST_SYMBOL = 8'(256 - COST_LANES);
  localparam logic [1:0] COLUMN_MASK = 2'(~(COST_LANES - 1));

  // CLOCK GATE
  // Open while a bank waits for or is in its pass, and in reset so that the
  // registers behind it see the synchronous reset.
  logic gate_enable;
  logic unit_clk;

  assign gate_enable = (bank_request != 2'b00) | ~reset_n;

  hist_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // PASS CONTROL
  logic       busy_q;
  logic       bank_q;
  logic       reading_q;
  logic [7:0] symbol_q;       // first symbol of the next read
  logic       start;
  logic       start_bank;

  assign start = ~busy_q & (bank_request != 2'b00);
  assign start_bank = ~bank_request[0];

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      bank_q <= 1'b0;
      reading_q <= 1'b0;
      symbol_q <= 8'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      bank_q <= start_bank;
      reading_q <= 1'b1;
      symbol_q <= 8'd0;
    end else begin
      busy_q <= busy_q & ~done;
      reading_q <= reading_q & (symbol_q != LAST_SYMBOL);
      symbol_q <= symbol_q + (reading_q ? 8'(COST_LANES) : 8'd0);
    end
  end

  // BANK READ
  // A read takes the COST_LANES SRAMs of one column group at one address.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      read_enable[column] = reading_q & ((2'(column) & COLUMN_MASK) == symbol_q[1:0]);
    end
  end

  assign read_bank = bank_q;
  assign read_address = symbol_q[7:2];

  logic       returning_q;
  logic       returning_last_q;
  logic       total_slot_q;
  logic [1:0] returning_column_q;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      returning_q <= 1'b0;
      returning_last_q <= 1'b0;
      total_slot_q <= 1'b0;
    end else begin
      returning_q <= reading_q;
      returning_last_q <= reading_q & (symbol_q == LAST_SYMBOL);
      total_slot_q <= returning_last_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    returning_column_q <= symbol_q[1:0];
  end

  // COUNT REGISTERS
  // The slot after the last count carries N in lane 0, so the pass ends with
  // f(N) minus the sum of f(c). N is complete long before that slot.
  logic [COST_LANES-1:0][20:0] count_q;

  always_ff @(posedge unit_clk) begin
    for (int lane = 0; lane < COST_LANES; lane++) begin
      if (total_slot_q) begin
        count_q[lane] <= (lane == 0) ? bank_total[bank_q] : 21'd0;
      end else begin
        count_q[lane] <= read_data[returning_column_q + 2'(lane)];
      end
    end
  end

  // SLOT FLAGS
  // Bit 0 belongs to the count register, LOW_STAGE to the low half of the
  // lane total and DEPTH to its high half.
  logic [DEPTH:0] valid_q;
  logic [DEPTH:0] last_q;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:0], returning_q | total_slot_q};
      last_q <= {last_q[DEPTH-1:0], total_slot_q};
    end
  end

  // LANES
  // Every sum below is split at bit 22, the high half following the low half
  // one cycle later with its carry, to keep each carry chain short.
  logic [21:0]                low_sum [LEVELS+1][COST_LANES];
  logic [TOTAL_HIGH_BITS-1:0] high_sum [LEVELS+1][COST_LANES];

  for (genvar lane = 0; lane < COST_LANES; lane++) begin : gen_lane
    logic [21:0] product_low;
    logic [15:0] product_high;

    hist_cost_lane u_lane (
      .clk          (unit_clk),
      .count        (count_q[lane]),
      .product_low  (product_low),
      .product_high (product_high)
    );

    assign low_sum[0][lane] = product_low;
    assign high_sum[0][lane] = TOTAL_HIGH_BITS'(product_high);
  end

  // LANE SUM
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    for (genvar pair = 0; pair < (COST_LANES >> level); pair++) begin : gen_pair
      logic [21:0]                low_q;
      logic                       carry_q;
      logic [TOTAL_HIGH_BITS-1:0] high_q;

      always_ff @(posedge unit_clk) begin
        {carry_q, low_q} <= {1'b0, low_sum[level-1][2*pair]} + {1'b0, low_sum[level-1][2*pair+1]};
        high_q <= high_sum[level-1][2*pair] + high_sum[level-1][2*pair+1] + TOTAL_HIGH_BITS'(carry_q);
      end

      assign low_sum[level][pair] = low_q;
      assign high_sum[level][pair] = high_q;
    end
  end

  // ACCUMULATOR
  // The accumulator is cleared as a pass starts, counts add into it, and the
  // N slot takes f(N) minus the sum by adding f(N) to its complement plus one.
  // f(N) is never below the sum of f(c), so the result is positive and below
  // 2^38.
  logic [21:0] accumulator_low_q;
  logic        accumulator_carry_q;
  logic [21:0] accumulator_high_q;
  logic [21:0] low_term;
  logic [21:0] high_term;
  logic [21:0] high_result;

  assign low_term = accumulator_low_q ^ {22{last_q[LOW_STAGE]}};
  assign high_term = accumulator_high_q ^ {22{last_q[DEPTH]}};
  assign high_result = 22'(high_sum[LEVELS][0]) + high_term + {21'd0, accumulator_carry_q};
  assign done = valid_q[DEPTH] & last_q[DEPTH];

  always_ff @(posedge unit_clk) begin
    if (start) begin
      accumulator_low_q <= 22'd0;
      accumulator_carry_q <= 1'b0;
      accumulator_high_q <= 22'd0;
    end else begin
      if (valid_q[LOW_STAGE]) begin
        {accumulator_carry_q, accumulator_low_q} <= {1'b0, low_sum[LEVELS][0]} + {1'b0, low_term} + {22'd0, last_q[LOW_STAGE]};
      end
      if (valid_q[DEPTH]) begin
        accumulator_high_q <= high_result;
      end
    end
  end

  // RESULT
  // BLOCK_COUNT still holds this block's number, because the next block's
  // merge cannot end within a pass.
  logic [31:0] cost_q;
  logic [31:0] cost_block_q;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      cost_q <= 32'd0;
      cost_block_q <= 32'd0;
    end else if (done) begin
      cost_q <= {high_result[15:0], accumulator_low_q[21:6]};
      cost_block_q <= block_count;
    end
  end

  assign busy = busy_q;
  assign cost = cost_q;
  assign cost_block = cost_block_q;

endmodule
