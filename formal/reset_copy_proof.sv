// Proof harness that checks the port copy of the core reset synchroniser against its output.
module reset_copy_proof (
  input logic clk,
  input logic reset_n
);

  logic sync_reset_n;
  logic [4:0] port_reset_n;

  hist_reset_sync #(
    .PORT_COPY   (1'b1),
    .PORT_COPIES (5)
  ) u_reset_sync (
    .clk          (clk),
    .reset_n      (reset_n),
    .sync_reset_n (sync_reset_n),
    .port_reset_n (port_reset_n)
  );

  // Both registers power up unknown, so reset is asserted in the first step.
  // clk and reset_n are otherwise free at every step of the global clock, so
  // reset can be asserted and released between clock edges.
  always @* begin
    if ($initstate) begin
      assume (!reset_n);
    end
  end

  // The port copy is the synchroniser's output delayed by one clock edge,
  // and falls with the reset pin.
  logic sync_before_edge;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_before_edge <= 1'b0;
    end else begin
      sync_before_edge <= sync_reset_n;
    end
  end

  always @* begin
    assert (port_reset_n == {5{sync_before_edge}});
    if (!reset_n) begin
      assert (port_reset_n == '0);
    end
  end

endmodule
