// Thermal and supply sensor hard macro.
module hist_sensor_macro (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  trim,
  output logic [19:0] reading,
  output logic        reading_valid,
  output logic        alarm
);

  pm_sensor u_macro (
    .clk           (clk),
    .enable        (enable),
    .trim          (trim),
    .reading       (reading),
    .reading_valid (reading_valid),
    .alarm         (alarm)
  );

endmodule
