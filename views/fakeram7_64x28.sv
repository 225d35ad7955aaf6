// Simulation model of the kit's 64x28 single-port SRAM with its own pin names.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [0:63];

  // An unknown enable or address spoils the whole array, as it would in the
  // macro, so that a four-state run shows it.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
