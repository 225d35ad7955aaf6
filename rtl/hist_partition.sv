// Hardened partition with eight histogram lanes, the merge chain and one stream slice.
module hist_partition (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,       // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic [63:0] lit_in_data,
  input  logic        lit_in_valid,
  input  logic        lit_in_ready,
  input  logic        lit_count_en,
  input  logic        lit_out_ready,
  output logic [63:0] lit_out_data,
  input  logic        merge_start,
  output logic        merge_busy,
  output logic        merge_valid,
  output logic [75:0] merge_data
);

  // RESET
  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // SCAN
  assign scan_out = 2'b00;

  // PASS-THROUGH SLICE
  hist_pass_slice u_pass_slice (
    .clk           (core_clk),
    .reset_n       (reset_n_q),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_in_data   (lit_in_data),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (lit_out_data)
  );

  // MERGE CONTROL
  logic [2:0]      group_read;
  logic [2:0][5:0] group_word;
  logic            chain_enable;

  hist_merge_control u_merge_control (
    .clk          (core_clk),
    .reset_n      (reset_n_q),
    .merge_start  (merge_start),
    .merge_busy   (merge_busy),
    .merge_valid  (merge_valid),
    .group_read   (group_read),
    .group_word   (group_word),
    .chain_enable (chain_enable)
  );

  // LANES
  logic             count;
  logic [7:0][63:0] lane_data;

  assign count = lit_in_valid & lit_in_ready & lit_count_en;

  // Lanes are read from both ends toward the merge pins: group 0 is lanes 0,
  // 1, 6 and 7, group 1 lanes 2 and 5, group 2 lanes 3 and 4.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    localparam int EDGE_DISTANCE = (lane < 4) ? lane : 7 - lane;
    localparam int GROUP = (EDGE_DISTANCE == 0) ? 0 : EDGE_DISTANCE - 1;

    hist_lane u_lane (
      .clk        (core_clk),
      .reset_n    (reset_n_q),
      .symbol     (lit_in_data[8*lane +: 8]),
      .count      (count),
      .merge_read (group_read[GROUP]),
      .merge_word (group_word[GROUP]),
      .read_data  (lane_data[lane])
    );
  end

  // MERGE CHAIN
  hist_merge_chain u_merge_chain (
    .clk         (core_clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .lane_data   (lane_data),
    .merge_data  (merge_data)
  );

endmodule
