// One histogram bank SRAM, a 21-bit count in each word.
module hist_bank_ram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] read_word;   // bits 27:21 are always written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   ({7'd0, write_data}),
    .rd_out  (read_word)
  );

  assign read_data = read_word[20:0];

endmodule
