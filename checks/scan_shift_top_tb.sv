// Scan shift through every chain of the top level's gate-level netlist, partitions included.
module scan_shift_top_tb;

  localparam int CHAINS = 11;
  localparam int EXTRA_BITS = 200;
  localparam int MAX_BITS = 8192;

  logic              core_clk = 1'b0;
  logic              sensor_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              lit_in_ready;
  logic              lit_out_valid;
  logic [255:0]      lit_out_data;
  logic              hist_valid;
  logic [95:0]       hist_data;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              sensor_alarm;

  hist_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .sensor_clk    (sensor_clk),
    .sensor_rst_n  (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lit_in_valid  (1'b0),
    .lit_in_data   (256'h0),
    .lit_in_ready  (lit_in_ready),
    .lit_out_valid (lit_out_valid),
    .lit_out_data  (lit_out_data),
    .lit_out_ready (1'b0),
    .hist_valid    (hist_valid),
    .hist_data     (hist_data),
    .hist_ready    (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'h00),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .sensor_alarm  (sensor_alarm)
  );

  // CHAIN FIGURES
  // Each chain's length and whether it inverts, from the netlist's trace.
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned seed = 1;
  int unsigned cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string       name;
      int unsigned value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $fatal(1, "no +invert%0d", chain);
      end
      invert[chain] = value[0];
      cycles = (length[chain] + EXTRA_BITS > cycles) ? length[chain] + EXTRA_BITS : cycles;
    end
    if (cycles >= MAX_BITS) begin
      $fatal(1, "a chain of %0d flops is longer than the testbench's pattern", cycles - EXTRA_BITS);
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // SHIFT
  // Shift mode runs core_clk and sensor_clk at one rate, so both take the
  // same edges here. The pattern enters on the falling edge, and after k
  // rising edges scan_out carries the bit that entered before edge
  // k - length.
  bit          pattern [CHAINS][MAX_BITS];
  int unsigned errors [CHAINS];
  int unsigned compared [CHAINS];

  initial begin
    void'($urandom(seed));
    #1;
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic wanted;
          wanted = pattern[chain][edge_count - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== wanted) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: scan_out %b after %0d edges, %b expected", chain, scan_out[chain], edge_count, wanted);
            end
            errors[chain]++;
          end
        end
        pattern[chain][edge_count] = $urandom_range(1);
        scan_in[chain] = pattern[chain][edge_count];
      end
      #5;
      core_clk = 1'b1;
      sensor_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      sensor_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= EXTRA_BITS) begin
        $display("PASS chain %0d: %0d flops, %0d bits arrived intact", chain, length[chain], compared[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], compared[chain]);
      end
    end
    $finish;
  end

endmodule
