// Request and acknowledge register port on the core clock.
module hist_register_file (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,       // no register has writable bits above 15
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        count_en,
  output logic        count_en_next,   // count_en after this edge
  output logic        cost_en,
  output logic        hist_en,
  output logic        sensor_en,
  output logic [15:0] block_beats,
  output logic [7:0]  sensor_trim,
  output logic        sensor_write,    // CTRL or SENSOR_TRIM written
  output logic        alarm_clear,
  input  logic [9:0]  status,
  input  logic [31:0] block_count,
  input  logic [31:0] cost,
  input  logic [31:0] cost_block,
  input  logic [19:0] sensor_reading,
  input  logic        sensor_reading_valid,
  input  logic        alarm_sticky,
  input  logic        alarm_live
);

  localparam logic [7:0] CTRL_ADDRESS = 8'h00;
  localparam logic [7:0] BLOCK_BEATS_ADDRESS = 8'h04;
  localparam logic [7:0] SENSOR_TRIM_ADDRESS = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h0C;
  localparam logic [7:0] BLOCK_COUNT_ADDRESS = 8'h10;
  localparam logic [7:0] COST_ADDRESS = 8'h14;
  localparam logic [7:0] COST_BLOCK_ADDRESS = 8'h18;
  localparam logic [7:0] SENSOR_READING_ADDRESS = 8'h1C;
  localparam logic [7:0] ALARM_ADDRESS = 8'h20;

  // REQUEST REGISTERS
  // The port arrives late in the cycle, so every input is registered first and
  // decoded one cycle later.
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    write_data_q <= reg_wdata[15:0];
  end

  // ACCESS
  // The request is still held in the ack cycle, so its samples from the two
  // cycles that end with the ack are not a new request.
  logic ack_q;
  logic ack_delay_q;
  logic access;
  logic write_access;

  assign access = request_q & ~ack_q & ~ack_delay_q;
  assign write_access = access & write_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_q <= 1'b0;
      ack_delay_q <= 1'b0;
    end else begin
      ack_q <= access;
      ack_delay_q <= ack_q;
    end
  end

  // reset_n is the core reset synchroniser output, which falls without a clock.
  assign reg_ack = ack_q & reset_n;

  // WRITABLE REGISTERS
  logic [3:0]  control_q;
  logic [15:0] block_beats_q;
  logic [7:0]  sensor_trim_q;
  logic        control_write;

  assign control_write = write_access & (address_q == CTRL_ADDRESS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_q <= 4'h7;
      block_beats_q <= 16'd512;
      sensor_trim_q <= 8'h80;
    end else if (write_access) begin
      if (address_q == CTRL_ADDRESS) begin
        control_q <= write_data_q[3:0];
      end
      if (address_q == BLOCK_BEATS_ADDRESS) begin
        block_beats_q <= (write_data_q[15:0] < 16'd512) ? 16'd512 : write_data_q[15:0];
      end
      if (address_q == SENSOR_TRIM_ADDRESS) begin
        sensor_trim_q <= write_data_q[7:0];
      end
    end
  end

  assign count_en = control_q[0];
  assign count_en_next = control_write ? write_data_q[0] : control_q[0];
  assign cost_en = control_q[1];
  assign hist_en = control_q[2];
  assign sensor_en = control_q[3];
  assign block_beats = block_beats_q;
  assign sensor_trim = sensor_trim_q;
  assign sensor_write = control_write | (write_access & (address_q == SENSOR_TRIM_ADDRESS));
  assign alarm_clear = write_access & (address_q == ALARM_ADDRESS) & write_data_q[0];

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] read_data_q;

  always_comb begin
    case (address_q)
      CTRL_ADDRESS:           read_value = {28'd0, control_q};
      BLOCK_BEATS_ADDRESS:    read_value = {16'd0, block_beats_q};
      SENSOR_TRIM_ADDRESS:    read_value = {24'd0, sensor_trim_q};
      STATUS_ADDRESS:         read_value = {22'd0, status};
      BLOCK_COUNT_ADDRESS:    read_value = block_count;
      COST_ADDRESS:           read_value = cost;
      COST_BLOCK_ADDRESS:     read_value = cost_block;
      SENSOR_READING_ADDRESS: read_value = {sensor_reading_valid, 11'd0, sensor_reading};
      ALARM_ADDRESS:          read_value = {30'd0, alarm_live, alarm_sticky};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= (access & ~write_q) ? read_value : 32'd0;
    end
  end

  // Gated like reg_ack, so a read cut off by reset shows no data.
  assign reg_rdata = read_data_q & {32{reset_n}};

endmodule
