// Miter of release 1.0's shifting east FIFO against the ring FIFO of the 1,200 MHz grade.
module pass_slice_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        lit_in_valid,
  input logic        lit_in_ready,
  input logic [63:0] lit_in_data,
  input logic        lit_out_ready
);

  // SLICES
  logic [63:0] shift_data;
  logic [63:0] ring_data;

  hist_pass_slice u_shift (
    .clk           (clk),
    .reset_n       (reset_n),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_in_data   (lit_in_data),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (shift_data)
  );

  hist_pass_slice_ring u_ring (
    .clk           (clk),
    .reset_n       (reset_n),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_in_data   (lit_in_data),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (ring_data)
  );

  // RESET AND LOAD HISTORY
  logic       started_q = 1'b0;
  logic       in_reset_q = 1'b0;       // reset_n was low in the previous cycle
  logic       reset_start_q = 1'b1;    // the previous cycle was the first of a reset
  logic [1:0] loads_q = 2'd0;          // enabled edges after the first cycle, up to 3
  logic       stage_c_loaded_q = 1'b0; // stage C agreed in both copies a cycle ago

  // The stage data registers have no reset, so the two copies hold the same
  // stage C only after three enabled edges.
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    in_reset_q <= !reset_n;
    reset_start_q <= !reset_n && !in_reset_q;
    if (started_q && u_shift.enable_q && loads_q != 2'd3) begin
      loads_q <= loads_q + 2'd1;
    end
    stage_c_loaded_q <= loads_q == 2'd3;
  end

  always_comb begin
    if (!started_q) begin
      assume (!reset_n);
    end
  end

  // PORT PROPERTIES
  logic [1:0] count;

  assign count = u_shift.count_q;

  always_comb begin
    if (started_q) begin
      assert (u_ring.count_q == count);
      if (count != 2'd0) begin
        assert (ring_data == shift_data);
      end
      assert (!(u_shift.push && count == 2'd3));
      assert (!(u_ring.push && u_ring.count_q == 2'd3));
    end
  end

  // An empty FIFO shows stage C as loaded at the last edge. That is not so
  // in the cycle after the first cycle of a reset, where the shifting FIFO
  // may hold its head and the ring has moved its read pointers, nor while the
  // two copies' stage C registers may still hold different start values.
  always_comb begin
    if (started_q && !reset_start_q && stage_c_loaded_q && count == 2'd0) begin
      assert (ring_data == shift_data);
    end
  end

  // INDUCTION INVARIANTS
  // Shared pipe state, the ring's nonempty flag, the read pointers moving
  // together, the write pointer count entries ahead of them, the credit that
  // keeps a push off a full FIFO, and the entries that hold data in both
  // copies. The mutant runs
  // leave them out, so that a fault must show at the port properties.
`ifdef INDUCTION_INVARIANTS
  // RING VIEW
  // The ring's entries as the shifting FIFO orders them, counted from the
  // entry under the read pointer of byte 0.
  logic [2:0]        read_0;
  logic [2:0]        read_1;
  logic [2:0]        read_2;
  logic [2:0][63:0]  ring_entry;
  logic [63:0]       ring_head;
  logic [63:0]       ring_second;
  logic [63:0]       ring_third;

  assign ring_entry = u_ring.entry_q;
  assign read_0 = u_ring.read_q[0];
  assign read_1 = {read_0[1:0], read_0[2]};
  assign read_2 = {read_1[1:0], read_1[2]};

  function automatic logic [63:0] select_entry(input logic [2:0][63:0] entries, input logic [2:0] pointer);
    select_entry = 64'd0;
    for (int entry = 0; entry < 3; entry++) begin
      select_entry |= entries[entry] & {64{pointer[entry]}};
    end
  endfunction

  assign ring_head = select_entry(ring_entry, read_0);
  assign ring_second = select_entry(ring_entry, read_1);
  assign ring_third = select_entry(ring_entry, read_2);

  logic [2:0] write_expected;

  always_comb begin
    case (count)
      2'd1: write_expected = read_1;
      2'd2: write_expected = read_2;
      default: write_expected = read_0;
    endcase
  end

  always_comb begin
    if (started_q) begin
      assert (u_ring.ready_q == u_shift.ready_q);
      assert (u_ring.enable_q == u_shift.enable_q);
      assert (u_ring.stage_a_valid_q == u_shift.stage_a_valid_q);
      assert (u_ring.stage_b_valid_q == u_shift.stage_b_valid_q);
      assert (u_ring.stage_c_valid_q == u_shift.stage_c_valid_q);
      if (u_shift.stage_a_valid_q || loads_q >= 2'd1) begin
        assert (u_ring.stage_a_data_q == u_shift.stage_a_data_q);
      end
      if (u_shift.stage_b_valid_q || loads_q >= 2'd2) begin
        assert (u_ring.stage_b_data_q == u_shift.stage_b_data_q);
      end
      if (u_shift.stage_c_valid_q || loads_q == 2'd3) begin
        assert (u_ring.stage_c_data_q == u_shift.stage_c_data_q);
      end

      assert (u_ring.nonempty_q == (count != 2'd0));
      assert (read_0 == 3'b001 || read_0 == 3'b010 || read_0 == 3'b100);
      for (int slice = 1; slice < 8; slice++) begin
        assert (u_ring.read_q[slice] == read_0);
      end
      assert (u_ring.write_q == write_expected);
      assert ({1'b0, count} + {2'b00, u_shift.enable_q} + {2'b00, u_shift.ready_q} <= 3'd3);

      if (count != 2'd0) begin
        assert (ring_head == u_shift.head_q);
      end
      if (count[1]) begin
        assert (ring_second == u_shift.entry_1_q);
      end
      if (count == 2'd3) begin
        assert (ring_third == u_shift.entry_2_q);
      end
    end
  end
`endif

endmodule
