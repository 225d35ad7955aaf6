// Connects each histogram bank to the unit that owns it.
module hist_bank_mux (
  input  logic [1:0]            bank_merge,
  input  logic [1:0]            bank_cost,
  input  logic [1:0]            bank_hist,
  input  logic                  merge_write,
  input  logic [5:0]            merge_address,
  input  logic [3:0][20:0]      merge_data,
  input  logic                  cost_bank,
  input  logic [3:0]            cost_read,
  input  logic [5:0]            cost_address,
  output logic [3:0][20:0]      cost_data,
  input  logic                  hist_bank,
  input  logic                  hist_read,
  input  logic [5:0]            hist_address,
  output logic [3:0][20:0]      hist_data,
  output logic [1:0][3:0]       chip_enable,
  output logic [1:0]            write_enable,
  output logic [1:0][5:0]       address,
  output logic [3:0][20:0]      write_data,
  input  logic [1:0][3:0][20:0] read_data
);

  // BANK PINS
  // Both banks can wait for the histogram stream at once, so the stream's own
  // bank selects it. Only one bank is ever in the cost state.
  logic [1:0] cost_select;
  logic [1:0] hist_select;

  assign cost_select = bank_cost & {cost_bank, ~cost_bank};
  assign hist_select = bank_hist & {hist_bank, ~hist_bank};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_merge[bank]) begin
        chip_enable[bank] = {4{merge_write}};
        address[bank] = merge_address;
      end else if (cost_select[bank]) begin
        chip_enable[bank] = cost_read;
        address[bank] = cost_address;
      end else begin
        chip_enable[bank] = {4{hist_select[bank] & hist_read}};
        address[bank] = hist_address;
      end
      write_enable[bank] = bank_merge[bank] & merge_write;
    end
  end

  assign write_data = merge_data;

  // READ DATA
  assign cost_data = read_data[cost_bank];
  assign hist_data = read_data[hist_bank];

endmodule
