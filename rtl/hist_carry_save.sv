// One level of 3:2 carry-save compressors over a set of rows.
module hist_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 38,
  localparam int OUTPUTS = 2 * (ROWS / 3) + ROWS % 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // The carry out of the top bit is dropped. The rows always sum to less than
  // 2^WIDTH, so no carry vector can reach that bit.
  always_comb begin
    for (int group = 0; group < ROWS / 3; group++) begin
      reduced[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      reduced[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                              | (rows[3 * group] & rows[3 * group + 2])
                              | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end
    for (int row = 0; row < ROWS % 3; row++) begin
      reduced[2 * (ROWS / 3) + row] = rows[3 * (ROWS / 3) + row];
    end
  end

endmodule
