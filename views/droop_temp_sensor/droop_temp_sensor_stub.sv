// ----------------------------------------------------------------------
// droop_temp_sensor_stub.sv
// Droop and temperature sensor pins for synthesis
// ----------------------------------------------------------------------

module droop_temp_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [3:0] trim,
  output logic       alert,
  output logic [5:0] droop,
  output logic [9:0] temp,
  output logic       temp_valid
);

endmodule
