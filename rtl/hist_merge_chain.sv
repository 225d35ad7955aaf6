// Pipelined adder chain that sums the eight lanes' words during a merge.
module hist_merge_chain (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [7:0][63:0] lane_data,
  output logic [75:0]      merge_data
);

  // CLOCK GATE
  logic chain_clk;

  hist_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  // WEST HALF
  logic [3:0][16:0] west_sum_2_q;   // lanes 0 and 1
  logic [3:0][17:0] west_sum_3_q;   // lanes 0 to 2
  logic [3:0][17:0] west_sum_4_q;   // lanes 0 to 3

  always_ff @(posedge chain_clk) begin
    for (int field = 0; field < 4; field++) begin
      west_sum_2_q[field] <= {1'b0, lane_data[0][16*field +: 16]} + {1'b0, lane_data[1][16*field +: 16]};
      west_sum_3_q[field] <= {1'b0, west_sum_2_q[field]} + {2'b00, lane_data[2][16*field +: 16]};
      west_sum_4_q[field] <= west_sum_3_q[field] + {2'b00, lane_data[3][16*field +: 16]};
    end
  end

  // EAST HALF
  logic [3:0][16:0] east_sum_2_q;   // lanes 7 and 6
  logic [3:0][17:0] east_sum_3_q;   // lanes 7 to 5
  logic [3:0][17:0] east_sum_4_q;   // lanes 7 to 4

  always_ff @(posedge chain_clk) begin
    for (int field = 0; field < 4; field++) begin
      east_sum_2_q[field] <= {1'b0, lane_data[7][16*field +: 16]} + {1'b0, lane_data[6][16*field +: 16]};
      east_sum_3_q[field] <= {1'b0, east_sum_2_q[field]} + {2'b00, lane_data[5][16*field +: 16]};
      east_sum_4_q[field] <= east_sum_3_q[field] + {2'b00, lane_data[4][16*field +: 16]};
    end
  end

  // MERGE PINS
  logic [75:0] merge_data_q;

  always_ff @(posedge chain_clk) begin
    for (int field = 0; field < 4; field++) begin
      merge_data_q[19*field +: 19] <= {1'b0, west_sum_4_q[field]} + {1'b0, east_sum_4_q[field]};
    end
  end

  assign merge_data = merge_data_q;

endmodule
