// Simulation model of the power-management sensor, driven by the testbench's stimulus package.
module pm_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  trim,
  output logic [19:0] reading,
  output logic        reading_valid,
  output logic        alarm
);

  int unsigned cycle_count;

  always @(posedge clk) begin
    alarm <= pm_sensor_stimulus::alarm_level & enable;

    // READINGS
    // A period of 0 is taken as 1, a new reading in every cycle.
    if (enable === 1'b1) begin
      if (cycle_count + 1 >= pm_sensor_stimulus::period_cycles) begin
        cycle_count <= 0;
        reading <= pm_sensor_stimulus::reading_value ^ {12'h000, trim};
        reading_valid <= 1'b1;
      end else begin
        cycle_count <= cycle_count + 1;
        reading_valid <= 1'b0;
      end
    end else begin
      cycle_count <= 0;
      reading_valid <= (enable === 1'b0) ? 1'b0 : 1'bx;
    end
  end

endmodule
