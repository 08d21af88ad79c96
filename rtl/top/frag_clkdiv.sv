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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  // The gate opens as soon as the synchronized reset falls, so axi_clk passes
  // every edge at which the core reset acts, its first edge included, and an
  // AXI reset or the power-on reset still reaches the AXI registers.
  assign axi_phase = phase | ~rst_n;

  frag_clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
