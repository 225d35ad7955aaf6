// Histogram bank of four SRAMs, SRAM j holding the symbols with sym[1:0] = j.
module hist_bank (
  input  logic             clk,
  input  logic [3:0]       chip_enable,
  input  logic             write_enable,
  input  logic [5:0]       address,
  input  logic [3:0][20:0] write_data,
  output logic [3:0][20:0] read_data
);

  for (genvar column = 0; column < 4; column++) begin : gen_ram
    hist_bank_ram u_ram (
      .clk          (clk),
      .chip_enable  (chip_enable[column]),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[column]),
      .read_data    (read_data[column])
    );
  end

endmodule
