// Histogram stream of a bank to the table builder, four counts a beat.
module hist_hist_output (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       bank_request,   // bank in the histogram state
  output logic             read_bank,
  output logic             read_enable,
  output logic [5:0]       read_address,
  input  logic [3:0][20:0] read_data,
  output logic             busy,
  output logic             done,
  input  logic             hist_ready,
  output logic             hist_valid,
  output logic [95:0]      hist_data
);

  // STREAM CONTROL
  // done follows the last beat's transfer by one cycle, and the bank is freed at
  // the edge that ends busy, so the bank just read is never picked again.
  logic       busy_q;
  logic       bank_q;
  logic       done_q;
  logic       start;
  logic       last_pop;

  assign start = ~busy_q & (bank_request != 2'b00);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      bank_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & ~done_q);
      if (start) begin
        bank_q <= ~bank_request[0];
      end
      done_q <= last_pop;
    end
  end

  // BANK READ
  // A read is issued only when its word has room in the buffer even if no beat
  // leaves, so hist_ready never reaches the SRAM pins.
  logic [6:0] read_count_q;   // reads issued, 64 once all are out
  logic       in_flight_q;
  logic [1:0] fill_q;
  logic       issue;

  assign issue = busy_q & ~read_count_q[6] & ~((fill_q == 2'd3) | ((fill_q == 2'd2) & in_flight_q));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_count_q <= 7'd0;
      in_flight_q <= 1'b0;
    end else begin
      if (start) begin
        read_count_q <= 7'd0;
      end else begin
        read_count_q <= read_count_q + {6'd0, issue};
      end
      in_flight_q <= issue;
    end
  end

  assign read_bank = bank_q;
  assign read_enable = issue;
  assign read_address = read_count_q[5:0];

  // OUTPUT BUFFER
  // The head register drives the port and two skid entries behind it take the
  // words still arriving from the SRAM during a stall.
  logic             pop;
  logic             push;
  logic [1:0]       fill_next;
  logic             hist_valid_q;
  logic [3:0][20:0] head_q;
  logic [3:0][20:0] skid_1_q;
  logic [3:0][20:0] skid_2_q;

  assign pop = hist_valid_q & hist_ready;
  assign push = in_flight_q;
  assign last_pop = pop & (fill_q == 2'd1) & ~in_flight_q & read_count_q[6];

  always_comb begin
    fill_next = fill_q;
    if (push && !pop) begin
      fill_next = fill_q + 2'd1;
    end else if (pop && !push) begin
      fill_next = fill_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_q <= 2'd0;
      hist_valid_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      hist_valid_q <= (fill_next != 2'd0);
    end
  end

  // Entries move toward the head on a pop, and an arriving word lands in the
  // first free entry. Free entries may load it without a push.
  always_ff @(posedge clk) begin
    if (pop || fill_q == 2'd0) begin
      head_q <= fill_q[1] ? skid_1_q : read_data;
    end
    if (pop || !fill_q[1]) begin
      skid_1_q <= (fill_q == 2'd3) ? skid_2_q : read_data;
    end
    if (pop || fill_q != 2'd3) begin
      skid_2_q <= read_data;
    end
  end

  // PORT
  assign busy = busy_q;
  assign done = done_q;
  assign hist_valid = hist_valid_q;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      hist_data[24*column +: 24] = {3'd0, head_q[column]};
    end
  end

endmodule
