// ----------------------------------------------------------------------
// frag_clkdiv.sv
// AXI clock at half the core clock
// ----------------------------------------------------------------------

module frag_clkdiv (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  logic phase;

  // The reset value opens the gate, so axi_clk passes every clk edge while the
  // core reset acts and an AXI reset or power-on reset still reaches the AXI side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  frag_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = phase;

endmodule
