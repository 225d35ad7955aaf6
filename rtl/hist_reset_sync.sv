// Reset synchroniser that asserts at once and releases on the clock.
module hist_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q <= stage_q;
    end
  end

  assign sync_reset_n = sync_q;

endmodule
