// Literal-statistics histogram engine of one compression pipe.
module hist_engine #(
  parameter int COST_LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sensor_clk,
  input  logic         sensor_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in,         // bits 10:8 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out,
  input  logic         lit_in_valid,
  input  logic [255:0] lit_in_data,
  output logic         lit_in_ready,
  output logic         lit_out_valid,
  output logic [255:0] lit_out_data,
  input  logic         lit_out_ready,
  output logic         hist_valid,
  output logic [95:0]  hist_data,
  input  logic         hist_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         sensor_alarm
);

  // RESETS
  logic core_reset_n;
  logic sensor_reset_n;
  logic partition_reset_n_q;

  hist_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .sync_reset_n (core_reset_n)
  );

  hist_reset_sync u_sensor_reset_sync (
    .clk          (sensor_clk),
    .reset_n      (sensor_rst_n),
    .sync_reset_n (sensor_reset_n)
  );

  // One register in front of the partitions lets their reset net be buffered
  // across the block in a full cycle.
  always_ff @(posedge core_clk) begin
    partition_reset_n_q <= core_reset_n;
  end

  // REGISTER FILE
  logic        count_en;
  logic        count_en_next;
  logic        cost_en;
  logic        hist_en;
  logic        sensor_en;
  logic [15:0] block_beats;
  logic [7:0]  sensor_trim;
  logic        sensor_write;
  logic        alarm_clear;
  logic [9:0]  status;
  logic [31:0] block_count;
  logic [31:0] cost;
  logic [31:0] cost_block;
  logic [19:0] sensor_reading;
  logic        sensor_reading_valid;
  logic        alarm_sticky;
  logic        alarm_live;

  hist_register_file u_register_file (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .count_en             (count_en),
    .count_en_next        (count_en_next),
    .cost_en              (cost_en),
    .hist_en              (hist_en),
    .sensor_en            (sensor_en),
    .block_beats          (block_beats),
    .sensor_trim          (sensor_trim),
    .sensor_write         (sensor_write),
    .alarm_clear          (alarm_clear),
    .status               (status),
    .block_count          (block_count),
    .cost                 (cost),
    .cost_block           (cost_block),
    .sensor_reading       (sensor_reading),
    .sensor_reading_valid (sensor_reading_valid),
    .alarm_sticky         (alarm_sticky),
    .alarm_live           (alarm_live)
  );

  // STREAM CONTROL
  logic block_open;
  logic accept;

  hist_stream_control u_stream_control (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .block_open    (block_open),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .accept        (accept),
    .lit_out_ready (lit_out_ready),
    .lit_out_valid (lit_out_valid)
  );

  // BLOCK CONTROL
  logic       lit_count_en;
  logic [3:0] merge_busy;
  logic       merge_start;
  logic       merge_last_write;
  logic       merge_bank;
  logic [1:0] bank_merge;
  logic [1:0] bank_cost;
  logic [1:0] bank_hist;
  logic       cost_done;
  logic       cost_busy;
  logic       hist_done;
  logic       hist_busy;
  logic       hist_bank;
  logic       init;
  logic       block_active;
  logic       merge_running;
  logic       bank_wait;
  logic [1:0] bank_busy;

  hist_block_control u_block_control (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .count_en         (count_en),
    .count_en_next    (count_en_next),
    .cost_en          (cost_en),
    .hist_en          (hist_en),
    .block_beats      (block_beats),
    .accept           (accept),
    .block_open       (block_open),
    .lit_count_en     (lit_count_en),
    .merge_busy       (merge_busy),
    .merge_start      (merge_start),
    .merge_last_write (merge_last_write),
    .merge_bank       (merge_bank),
    .bank_merge       (bank_merge),
    .bank_cost        (bank_cost),
    .bank_hist        (bank_hist),
    .cost_done        (cost_done),
    .hist_done        (hist_done),
    .hist_bank        (hist_bank),
    .block_count      (block_count),
    .init             (init),
    .block_active     (block_active),
    .merge_running    (merge_running),
    .bank_wait        (bank_wait),
    .bank_busy        (bank_busy)
  );

  // PARTITIONS
  logic [3:0]       merge_valid;
  logic [3:0][75:0] merge_data;

  hist_partition u_partition_0 (
    .core_clk      (core_clk),
    .core_rst_n    (partition_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .lit_in_data   (lit_in_data[63:0]),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_count_en  (lit_count_en),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (lit_out_data[63:0]),
    .merge_start   (merge_start),
    .merge_busy    (merge_busy[0]),
    .merge_valid   (merge_valid[0]),
    .merge_data    (merge_data[0])
  );

  hist_partition u_partition_1 (
    .core_clk      (core_clk),
    .core_rst_n    (partition_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .lit_in_data   (lit_in_data[127:64]),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_count_en  (lit_count_en),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (lit_out_data[127:64]),
    .merge_start   (merge_start),
    .merge_busy    (merge_busy[1]),
    .merge_valid   (merge_valid[1]),
    .merge_data    (merge_data[1])
  );

  hist_partition u_partition_2 (
    .core_clk      (core_clk),
    .core_rst_n    (partition_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lit_in_data   (lit_in_data[191:128]),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_count_en  (lit_count_en),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (lit_out_data[191:128]),
    .merge_start   (merge_start),
    .merge_busy    (merge_busy[2]),
    .merge_valid   (merge_valid[2]),
    .merge_data    (merge_data[2])
  );

  hist_partition u_partition_3 (
    .core_clk      (core_clk),
    .core_rst_n    (partition_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lit_in_data   (lit_in_data[255:192]),
    .lit_in_valid  (lit_in_valid),
    .lit_in_ready  (lit_in_ready),
    .lit_count_en  (lit_count_en),
    .lit_out_ready (lit_out_ready),
    .lit_out_data  (lit_out_data[255:192]),
    .merge_start   (merge_start),
    .merge_busy    (merge_busy[3]),
    .merge_valid   (merge_valid[3]),
    .merge_data    (merge_data[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[10:8] = 3'b000;

  // MERGE ADDER
  logic             merge_write;
  logic [5:0]       merge_address;
  logic [3:0][20:0] merge_counts;
  logic [1:0][20:0] bank_total;

  hist_merge_adder u_merge_adder (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data),
    .merge_bank    (merge_bank),
    .write_enable  (merge_write),
    .write_address (merge_address),
    .write_data    (merge_counts),
    .last_write    (merge_last_write),
    .bank_total    (bank_total)
  );

  // BANKS
  logic                  cost_bank;
  logic [3:0]            cost_read;
  logic [5:0]            cost_address;
  logic [3:0][20:0]      cost_data;
  logic                  hist_read;
  logic [5:0]            hist_address;
  logic [3:0][20:0]      hist_counts;
  logic [1:0][3:0]       bank_chip_enable;
  logic [1:0]            bank_write_enable;
  logic [1:0][5:0]       bank_address;
  logic [3:0][20:0]      bank_write_data;
  logic [1:0][3:0][20:0] bank_read_data;

  hist_bank_mux u_bank_mux (
    .bank_merge    (bank_merge),
    .bank_cost     (bank_cost),
    .bank_hist     (bank_hist),
    .merge_write   (merge_write),
    .merge_address (merge_address),
    .merge_data    (merge_counts),
    .cost_bank     (cost_bank),
    .cost_read     (cost_read),
    .cost_address  (cost_address),
    .cost_data     (cost_data),
    .hist_bank     (hist_bank),
    .hist_read     (hist_read),
    .hist_address  (hist_address),
    .hist_data     (hist_counts),
    .chip_enable   (bank_chip_enable),
    .write_enable  (bank_write_enable),
    .address       (bank_address),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data)
  );

  hist_bank u_bank_0 (
    .clk          (core_clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  hist_bank u_bank_1 (
    .clk          (core_clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  // COST UNIT
  hist_cost_unit #(
    .COST_LANES (COST_LANES)
  ) u_cost_unit (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .bank_request (bank_cost),
    .bank_total   (bank_total),
    .block_count  (block_count),
    .read_bank    (cost_bank),
    .read_enable  (cost_read),
    .read_address (cost_address),
    .read_data    (cost_data),
    .busy         (cost_busy),
    .done         (cost_done),
    .cost         (cost),
    .cost_block   (cost_block)
  );

  // HISTOGRAM OUTPUT
  hist_hist_output u_hist_output (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .bank_request (bank_hist),
    .read_bank    (hist_bank),
    .read_enable  (hist_read),
    .read_address (hist_address),
    .read_data    (hist_counts),
    .busy         (hist_busy),
    .done         (hist_done),
    .hist_ready   (hist_ready),
    .hist_valid   (hist_valid),
    .hist_data    (hist_data)
  );

  // SENSOR
  logic        transfer_busy;
  logic        sensor_up;
  logic        macro_clk;
  logic        macro_enable;
  logic [7:0]  macro_trim;
  logic [19:0] macro_reading;
  logic        macro_reading_valid;
  logic        macro_alarm;

  hist_sensor_interface u_sensor_interface (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .sensor_clk          (sensor_clk),
    .sensor_reset_n      (sensor_reset_n),
    .scan_en             (scan_en),
    .sensor_en           (sensor_en),
    .sensor_trim         (sensor_trim),
    .sensor_write        (sensor_write),
    .alarm_clear         (alarm_clear),
    .reading             (sensor_reading),
    .reading_valid       (sensor_reading_valid),
    .alarm_sticky        (alarm_sticky),
    .alarm_live          (alarm_live),
    .transfer_busy       (transfer_busy),
    .sensor_up           (sensor_up),
    .macro_clk           (macro_clk),
    .macro_enable        (macro_enable),
    .macro_trim          (macro_trim),
    .macro_reading       (macro_reading),
    .macro_reading_valid (macro_reading_valid),
    .macro_alarm         (macro_alarm),
    .sensor_alarm        (sensor_alarm)
  );

  hist_sensor_macro u_sensor (
    .clk           (macro_clk),
    .enable        (macro_enable),
    .trim          (macro_trim),
    .reading       (macro_reading),
    .reading_valid (macro_reading_valid),
    .alarm         (macro_alarm)
  );

  // STATUS
  assign status = {sensor_up, transfer_busy, hist_busy, cost_busy, bank_busy, bank_wait, merge_running, block_active, init};

endmodule
