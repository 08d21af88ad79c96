// ----------------------------------------------------------------------
// droop_temp_sensor_model.sv
// Behavioural droop and temperature sensor for simulation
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

  int unsigned elapsed;

  // Input pins
  always @(posedge clk) begin
    droop_temp_sensor_pkg::enable_seen <= enable;
    droop_temp_sensor_pkg::trim_seen   <= trim;
  end

  // Alert and droop code; an unknown enable counts as off
  always @(posedge clk) begin
    if (enable === 1'b1) begin
      alert <= droop_temp_sensor_pkg::alert_level;
      droop <= droop_temp_sensor_pkg::droop_code;
    end else begin
      alert <= 1'b0;
      droop <= 6'd0;
    end
  end

  // Temperature reports
  always @(posedge clk) begin
    if (enable === 1'b1 && droop_temp_sensor_pkg::temp_period != 0) begin
      if (elapsed + 1 >= droop_temp_sensor_pkg::temp_period) begin
        elapsed    <= 0;
        temp       <= droop_temp_sensor_pkg::temp_code;
        temp_valid <= 1'b1;
      end else begin
        elapsed    <= elapsed + 1;
        temp_valid <= 1'b0;
      end
    end else begin
      elapsed    <= 0;
      temp       <= 10'd0;
      temp_valid <= 1'b0;
    end
  end

endmodule
