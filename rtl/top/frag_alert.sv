// ----------------------------------------------------------------------
// frag_alert.sv
// Sensor alert register and slice stall fan-out
// ----------------------------------------------------------------------

module frag_alert #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sensor_alert,
  output logic [SLICES-1:0] stall,
  output logic              alert,
  output logic              alert_rise
);

  logic alert_q;
  logic alert_prev;

  // Alert capture beside the sensor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_q <= 1'b0;
    end else begin
      alert_q <= sensor_alert;
    end
  end

  // Rising edge for the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_prev <= 1'b0;
    end else begin
      alert_prev <= alert_q;
    end
  end

  assign stall      = {SLICES{alert_q}};
  assign alert      = alert_q;
  assign alert_rise = alert_q & ~alert_prev;

endmodule
