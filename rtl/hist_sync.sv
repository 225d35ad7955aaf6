// Two-flop synchroniser for signals that come from another clock domain.
module hist_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] sync_data
);

  logic [WIDTH-1:0] stage_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    stage_q <= data;
    sync_q <= stage_q;
  end

  assign sync_data = sync_q;

endmodule
