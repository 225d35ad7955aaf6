package pm_sensor_stimulus;

  logic [19:0] reading_value = 20'h0;  // reported next, before the trim is applied
  logic alarm_level = 1'b0;
  int unsigned period_cycles = 8;      // sensor_clk cycles between readings

endpackage
