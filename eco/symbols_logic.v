// Logic that the SYMBOLS patch adds to release 1.0's top, cut at its nets.
module symbols_logic (
  input  wire        clk,              // the cost unit's gated clock
  input  wire        reset_n,          // core reset, from its buffer tree
  input  wire [41:0] count_n,          // u_cost_unit.count_q, both lanes, at QN
  input  wire        valid_first_n,    // u_cost_unit.valid_q[0] at QN
  input  wire        last_first_n,     // u_cost_unit.last_q[0] at QN
  input  wire        valid_last_n,     // u_cost_unit.valid_q[7] at QN
  input  wire        last_last_n,      // u_cost_unit.last_q[7] at QN
  input  wire        busy_n,           // cost_busy at QN
  input  wire [1:0]  bank_request_n,   // bank_cost at QN
  input  wire [7:0]  address_n,        // u_register_file.address_q at QN
  input  wire        request_n,        // u_register_file.request_q at QN
  input  wire        ack_n,            // u_register_file.ack_q at QN
  input  wire        ack_delay_n,      // u_register_file.ack_delay_q at QN
  input  wire        write_n,          // u_register_file.write_q at QN
  input  wire [8:0]  read_value_in,    // read_data_q[8:0] next state in release 1.0
  output wire [8:0]  read_value_out    // the same with SYMBOLS at 0x24
);

  // COST UNIT
  // The N slot carries last_q[0] and adds nothing.
  wire       count_slot = ~valid_first_n & last_first_n;
  wire       start = busy_n & ~(bank_request_n[0] & bank_request_n[1]);
  wire       done = ~valid_last_n & ~last_last_n;
  wire       lane_0_nonzero = ~&count_n[20:0];
  wire       lane_1_nonzero = ~&count_n[41:21];
  reg  [8:0] nonzero_count_q;
  reg  [8:0] symbols_q;

  always @(posedge clk) begin
    if (start) begin
      nonzero_count_q <= 9'd0;
    end else if (count_slot) begin
      nonzero_count_q <= nonzero_count_q + {8'd0, lane_0_nonzero} + {8'd0, lane_1_nonzero};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      symbols_q <= 9'd0;
    end else if (done) begin
      symbols_q <= nonzero_count_q;
    end
  end

  // READ PATH
  // Release 1.0 reads 0 at 0x24, so the new value is ORed into its next state
  // under the same access, write and reset terms.
  wire access = ~request_n & ack_n & ack_delay_n;
  wire select = reset_n & access & write_n & (~address_n == 8'h24);

  assign read_value_out = read_value_in | ({9{select}} & symbols_q);

endmodule
