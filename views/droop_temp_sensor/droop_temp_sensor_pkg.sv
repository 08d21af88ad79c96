// ----------------------------------------------------------------------
// droop_temp_sensor_pkg.sv
// Sensor readings that the testbench sets
// ----------------------------------------------------------------------

package droop_temp_sensor_pkg;

  // Alert and droop code seen at the next clk edge while enabled
  logic        alert_level = 1'b0;
  logic [5:0]  droop_code  = 6'd0;

  // Temperature code, reported once every temp_period cycles (0 never)
  logic [9:0]  temp_code   = 10'd0;
  int unsigned temp_period = 0;

  // Input pins as last sampled, for the testbench to check
  logic        enable_seen;
  logic [3:0]  trim_seen;

endpackage
