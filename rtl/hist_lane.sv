// Histogram lane that counts one byte of the slice in its own SRAM.
module hist_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  symbol,
  input  logic        count,
  input  logic        merge_read,
  input  logic [5:0]  merge_word,
  output logic [63:0] read_data
);

  // L0 WEST-EDGE REGISTER
  logic [7:0] l0_symbol_q;
  logic       l0_count_q;

  always_ff @(posedge clk) begin
    l0_symbol_q <= symbol;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l0_count_q <= 1'b0;
    end else begin
      l0_count_q <= count;
    end
  end

  // L1 READ
  logic [5:0] l1_word_q;
  logic [1:0] l1_field_q;
  logic       l1_count_q;
  logic       l1_clear_q;
  logic [3:0] l1_select;

  always_ff @(posedge clk) begin
    l1_word_q <= merge_read ? merge_word : l0_symbol_q[7:2];
    l1_field_q <= l0_symbol_q[1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_count_q <= 1'b0;
      l1_clear_q <= 1'b0;
    end else begin
      l1_count_q <= l0_count_q;
      l1_clear_q <= merge_read;
    end
  end

  assign l1_select = {4{l1_count_q}} & (4'b0001 << l1_field_q);

  // L2 REGISTERS
  logic [5:0]  l2_word_q;
  logic        l2_count_q;
  logic        l2_write_q;
  logic        l2_match_q;
  logic [3:0]  l2_select_q;   // field to increment, none on a clear
  logic [3:0]  l2_mask_q;     // fields to write, all on a clear
  logic [63:0] forward_q;

  always_ff @(posedge clk) begin
    l2_word_q <= l1_word_q;
  end

  // A match means that L1 reads the word that L2 writes at the same edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_count_q <= 1'b0;
      l2_write_q <= 1'b0;
      l2_match_q <= 1'b0;
      l2_select_q <= 4'b0000;
      l2_mask_q <= 4'b0000;
    end else begin
      l2_count_q <= l1_count_q;
      l2_write_q <= l1_count_q | l1_clear_q;
      l2_match_q <= l2_count_q & (l1_word_q == l2_word_q);
      l2_select_q <= l1_select;
      l2_mask_q <= l1_select | {4{l1_clear_q}};
    end
  end

  // FIELD UPDATE
  logic [3:0]  read_select;
  logic [3:0]  forward_select;
  logic [15:0] old_count;
  logic [15:0] carry;
  logic [15:0] new_count;
  logic [63:0] merged_word;

  // On a match the word was read at the edge that wrote it, so the read data
  // is undefined and never used. The word comes from the forward register.
  assign read_select = l2_select_q & ~{4{l2_match_q}};
  assign forward_select = l2_select_q & {4{l2_match_q}};

  always_comb begin
    old_count = 16'd0;
    for (int field = 0; field < 4; field++) begin
      old_count = old_count | (read_data[16*field +: 16] & {16{read_select[field]}});
      old_count = old_count | (forward_q[16*field +: 16] & {16{forward_select[field]}});
    end
  end

  // Each carry is written as one wide AND of the bits below it, which maps
  // shallower than an adder's carry tree. A clear selects no field and adds
  // zero, so it writes a zero word.
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      carry[position] = l2_count_q & (&(old_count | (16'hFFFF << position)));
    end
  end

  assign new_count = old_count ^ carry;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (l2_select_q[field]) begin
        merged_word[16*field +: 16] = new_count;
      end else if (l2_match_q) begin
        merged_word[16*field +: 16] = forward_q[16*field +: 16];
      end else begin
        merged_word[16*field +: 16] = read_data[16*field +: 16];
      end
    end
  end

  // FORWARD REGISTER
  always_ff @(posedge clk) begin
    forward_q <= merged_word;
  end

  // SRAM
  logic [63:0] write_mask;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      write_mask[16*field +: 16] = {16{l2_mask_q[field]}};
    end
  end

  hist_lane_ram u_ram (
    .clk           (clk),
    .read_enable   (l1_count_q | l1_clear_q),
    .read_address  (l1_word_q),
    .read_data     (read_data),
    .write_enable  (l2_write_q),
    .write_address (l2_word_q),
    .write_data    ({4{new_count}}),
    .write_mask    (write_mask)
  );

endmodule
