// Adds the four partitions' merge buses into the bank and sums the block total.
module hist_merge_adder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       merge_valid,
  input  logic [3:0][75:0] merge_data,
  input  logic             merge_bank,
  output logic             write_enable,
  output logic [5:0]       write_address,
  output logic [3:0][20:0] write_data,
  output logic             last_write,
  output logic [1:0][20:0] bank_total
);

  // MERGE BUS REGISTERS
  logic             input_valid_q;
  logic [3:0][75:0] input_data_q;

  // The four partitions start together and run the same sequence, so their
  // valid bits agree.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= &merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= merge_data;
  end

  // PARTITION PAIRS
  logic                  pair_valid_q;
  logic [5:0]            pair_address_q;
  logic [3:0][1:0][19:0] pair_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid_q <= 1'b0;
      pair_address_q <= 6'd0;
    end else begin
      pair_valid_q <= input_valid_q;
      pair_address_q <= pair_address_q + {5'd0, pair_valid_q};
    end
  end

  for (genvar column = 0; column < 4; column++) begin : gen_pair
    always_ff @(posedge clk) begin
      pair_q[column][0] <= {1'b0, input_data_q[0][19*column +: 19]} + {1'b0, input_data_q[1][19*column +: 19]};
      pair_q[column][1] <= {1'b0, input_data_q[2][19*column +: 19]} + {1'b0, input_data_q[3][19*column +: 19]};
    end
  end

  // SYMBOL COUNTS
  logic             count_valid_q;
  logic             count_last_q;
  logic [5:0]       count_address_q;
  logic [3:0][20:0] count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_valid_q <= 1'b0;
      count_last_q <= 1'b0;
      count_address_q <= 6'd0;
    end else begin
      count_valid_q <= pair_valid_q;
      count_last_q <= pair_valid_q & (pair_address_q == 6'd63);
      count_address_q <= pair_address_q;
    end
  end

  for (genvar column = 0; column < 4; column++) begin : gen_count
    always_ff @(posedge clk) begin
      count_q[column] <= {1'b0, pair_q[column][0]} + {1'b0, pair_q[column][1]};
    end
  end

  // BLOCK TOTAL
  // N never exceeds 65535 x 32, so 21 bits hold every partial sum. The bank
  // travels with the words, because BLOCK_COUNT moves on at the last write.
  logic             total_pair_valid_q;
  logic             total_pair_first_q;
  logic             total_pair_bank_q;
  logic [1:0][20:0] total_pair_q;
  logic             word_total_valid_q;
  logic             word_total_first_q;
  logic             word_total_bank_q;
  logic [20:0]      word_total_q;
  logic [1:0][20:0] total_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_pair_valid_q <= 1'b0;
      word_total_valid_q <= 1'b0;
    end else begin
      total_pair_valid_q <= count_valid_q;
      word_total_valid_q <= total_pair_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    total_pair_first_q <= (count_address_q == 6'd0);
    total_pair_bank_q <= merge_bank;
    total_pair_q[0] <= count_q[0] + count_q[1];
    total_pair_q[1] <= count_q[2] + count_q[3];
    word_total_first_q <= total_pair_first_q;
    word_total_bank_q <= total_pair_bank_q;
    word_total_q <= total_pair_q[0] + total_pair_q[1];
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (word_total_valid_q && word_total_bank_q == bank[0]) begin
        total_q[bank] <= (word_total_first_q ? 21'd0 : total_q[bank]) + word_total_q;
      end
    end
  end

  // BANK WRITE
  assign write_enable = count_valid_q;
  assign write_address = count_address_q;
  assign write_data = count_q;
  assign last_write = count_last_q;
  assign bank_total = total_q;

endmodule
