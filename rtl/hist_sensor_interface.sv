// Core and sensor sides of the sensor transfers, and the macro's pin registers.
module hist_sensor_interface (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        sensor_clk,
  input  logic        sensor_reset_n,
  input  logic        scan_en,
  input  logic        sensor_en,
  input  logic [7:0]  sensor_trim,
  input  logic        sensor_write,
  input  logic        alarm_clear,
  output logic [19:0] reading,
  output logic        reading_valid,
  output logic        alarm_sticky,
  output logic        alarm_live,
  output logic        transfer_busy,
  output logic        sensor_up,
  output logic        macro_clk,
  output logic        macro_enable,
  output logic [7:0]  macro_trim,
  input  logic [19:0] macro_reading,
  input  logic        macro_reading_valid,
  input  logic        macro_alarm,
  output logic        sensor_alarm
);

  // SENSOR TO CORE SYNCHRONISERS
  logic acknowledge_q;
  logic toggle_q;
  logic alarm_q;
  logic acknowledge_sync;
  logic toggle_sync;
  logic alarm_sync;
  logic up_sync;

  hist_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk       (core_clk),
    .data      ({acknowledge_q, toggle_q, alarm_q, sensor_reset_n}),
    .sync_data ({acknowledge_sync, toggle_sync, alarm_sync, up_sync})
  );

  // CORE SIDE TRANSFER
  // A write or the end of either reset leaves a transfer pending, and an idle
  // handshake then sends the latest CTRL.sensor_en and SENSOR_TRIM.
  logic       up_delay_q;
  logic       pending_q;
  logic       request_q;
  logic [8:0] transfer_q;
  logic       launch;

  // No launch in reset: the sensor side may still see an interrupted request,
  // and the transfer register must hold until that request has fallen there.
  // The acknowledge counts only while the sensor domain is up, because it is
  // unknown until sensor_clk has run through its reset.
  logic acknowledge_seen;

  assign acknowledge_seen = acknowledge_sync & up_sync;
  assign launch = core_reset_n & pending_q & ~request_q & ~acknowledge_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      up_delay_q <= 1'b0;
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      up_delay_q <= up_sync;
      pending_q <= sensor_write | (up_sync & ~up_delay_q) | (pending_q & ~launch);
      request_q <= launch | (request_q & ~acknowledge_seen);
    end
  end

  // The transfer register has no reset. It changes only at a launch, while the
  // sensor side is idle, and is stable whenever the sensor side loads it.
  always_ff @(posedge core_clk) begin
    if (launch) begin
      transfer_q <= {sensor_en, sensor_trim};
    end
  end

  assign transfer_busy = pending_q | request_q | acknowledge_sync;
  assign sensor_up = up_sync;

  // CORE SIDE READING AND ALARM
  // Readings and the alarm are taken only while the sensor domain is seen out
  // of reset. The toggle is followed all the time, so a toggle cleared by a
  // sensor reset does not load a reading.
  logic        toggle_seen_q;
  logic [19:0] reading_hold_q;
  logic [19:0] reading_q;
  logic        reading_valid_q;
  logic        alarm_sticky_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      toggle_seen_q <= 1'b0;
      reading_q <= 20'd0;
      reading_valid_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      if (up_sync && (toggle_sync != toggle_seen_q)) begin
        reading_q <= reading_hold_q;
        reading_valid_q <= 1'b1;
      end
    end
  end

  assign alarm_live = alarm_sync & up_sync;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      alarm_sticky_q <= 1'b0;
    end else begin
      alarm_sticky_q <= alarm_live | (alarm_sticky_q & ~alarm_clear);
    end
  end

  assign reading = reading_q;
  assign reading_valid = reading_valid_q;
  assign alarm_sticky = alarm_sticky_q;

  // SENSOR SIDE TRANSFER
  logic       request_sync;
  logic       sensor_enable_q;
  logic [7:0] sensor_trim_q;

  hist_sync #(
    .WIDTH (1)
  ) u_sensor_sync (
    .clk       (sensor_clk),
    .data      (request_q),
    .sync_data (request_sync)
  );

  always_ff @(posedge sensor_clk) begin
    if (!sensor_reset_n) begin
      acknowledge_q <= 1'b0;
      sensor_enable_q <= 1'b0;
      sensor_trim_q <= 8'h00;
    end else begin
      acknowledge_q <= request_sync;
      if (request_sync && !acknowledge_q) begin
        sensor_enable_q <= transfer_q[8];
        sensor_trim_q <= transfer_q[7:0];
      end
    end
  end

  // SENSOR SIDE READING AND ALARM
  always_ff @(posedge sensor_clk) begin
    if (!sensor_reset_n) begin
      toggle_q <= 1'b0;
      alarm_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ macro_reading_valid;
      alarm_q <= macro_alarm;
    end
  end

  always_ff @(posedge sensor_clk) begin
    if (sensor_reset_n && macro_reading_valid) begin
      reading_hold_q <= macro_reading;
    end
  end

  // MACRO PINS
  // enable and trim launch on the falling edge, half a period ahead of the
  // macro's rising edge, which covers its 4 ns setup and 1 ns hold.
  logic       pin_enable_q;
  logic [7:0] pin_trim_q;

  always_ff @(negedge sensor_clk) begin
    if (!sensor_reset_n) begin
      pin_enable_q <= 1'b0;
      pin_trim_q <= 8'h00;
    end else begin
      pin_enable_q <= sensor_enable_q;
      pin_trim_q <= sensor_trim_q;
    end
  end

  assign macro_enable = pin_enable_q;
  assign macro_trim = pin_trim_q;

  // The macro's clock stops in scan shift, where its pin timing cannot be met.
  hist_clock_gate u_macro_clock_gate (
    .clk         (sensor_clk),
    .enable      (~scan_en),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // ALARM PORT
  // Gated by the sensor reset synchroniser output, which falls without a clock,
  // and held low in scan shift.
  assign sensor_alarm = alarm_q & sensor_reset_n & ~scan_en;

endmodule
